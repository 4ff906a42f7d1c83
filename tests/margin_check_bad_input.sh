#!/usr/bin/env bash
# ==============================================================================
# margin_check_bad_input.sh    margins must fail on margins the layout lacks
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

flow_build=${1:-build/flow}
final=${FINAL_STAGE:-9_eco_final}
work=$flow_build/margin_check_bad
mkdir -p "$work/reports"
for file in "$flow_build/$final.odb" "$flow_build/${final}_fast.spef"; do
    [ -f "$file" ] || { echo "missing input: $file"; exit 1; }
done
ln -sf "$(realpath "$flow_build/$final.odb")" "$work/$final.odb"
ln -sf "$(realpath "$flow_build/${final}_fast.spef")" "$work/${final}_fast.spef"

# ------------------------------------------------------------------------------
# Hold and slew margins that no layout has
# ------------------------------------------------------------------------------
if FLOW_DIR=flow BUILD_DIR=$work SETTINGS=flow/settings.tcl THREADS=2 FINAL_STAGE=$final \
    MARGIN_CORNER=fast MARGIN_MODE=func MARGIN_SRAM_HOLD_PS=1000 MARGIN_SLEW_PS=1 \
    openroad -no_init -no_splash -exit scripts/margin_check.tcl > "$work/margins.log" 2>&1; then
    echo "FAIL margin_check passed a 1000 ps hold margin and a 1 ps slew limit"
    exit 1
fi
report=$work/reports/${final}_margins_fast_func.txt
for pattern in "^FAIL .* SRAM inputs under 1000" "^FAIL .* pins over 1 ps of slew"; do
    if ! grep -q "$pattern" "$report"; then
        echo "FAIL margin_check failed without the line '$pattern'"
        tail -n 20 "$work/margins.log"
        exit 1
    fi
done
grep "^FAIL" "$report"
echo "PASS margin_check fails on margins that the layout lacks"
