#!/usr/bin/env bash
# ==============================================================================
# views_check_bad_lef.sh    views_check must fail on a buried signal pin
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

flow_build=${1:-build/flow}
views=${VIEWS_DIR:-$flow_build/views}
view=${VIEW_NAME:-msd}
final=${FINAL_STAGE:-9_eco_final}
work=$flow_build/views_check_bad
rm -rf "$work"
mkdir -p "$work"
for file in $view.lef $view.gds ${view}_slow.lib ${view}_fast.lib ${view}_model_slow.sdc ${view}_model_fast.sdc; do
    [ -f "$views/$file" ] || { echo "missing input: $views/$file"; exit 1; }
    [ "$file" = $view.lef ] || ln -s "$(realpath "$views/$file")" "$work/$file"
done

# ------------------------------------------------------------------------------
# Abstract with the whole die obstructed on M4 again
# ------------------------------------------------------------------------------
python3 - "$views/$view.lef" "$work/$view.lef" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
width, height = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", text).groups()
start = text.index("\n    LAYER M4 ;", text.index("\n  OBS"))
end = text.index("\n    LAYER", start + 1)
text = text[:start] + f"\n    LAYER M4 ;\n     RECT  0 0 {width} {height} ;" + text[end:]
open(sys.argv[2], "w").write(text)
PY

# ------------------------------------------------------------------------------
# Check must fail and name the first west pin
# ------------------------------------------------------------------------------
if python3 scripts/views_check.py --views "$work" --name "$view" --odb-def "$flow_build/$final.def" > "$work/check.txt"; then
    echo "FAIL views_check passed a pin under an obstruction"
    exit 1
fi
if ! grep -q "^FAIL .* signal pins on M4 lie within .* (first clk)" "$work/check.txt"; then
    echo "FAIL views_check failed without naming clk"
    cat "$work/check.txt"
    exit 1
fi
grep "^FAIL" "$work/check.txt"
echo "PASS views_check fails on a pin under an obstruction"
