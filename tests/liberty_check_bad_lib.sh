#!/usr/bin/env bash
# ==============================================================================
# liberty_check_bad_lib.sh    liberty-check must fail on an edited arc
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

flow_build=${1:-build/flow}
views=${VIEWS_DIR:-$flow_build/views}
check_dir=${LIBERTY_CHECK_DIR:-$flow_build/liberty_check}
work=$flow_build/liberty_check_bad
mkdir -p "$work"
for file in "$views/msd_slow.lib" "$check_dir/block_slow.txt"; do
    [ -f "$file" ] || { echo "missing input: $file"; exit 1; }
done

# ------------------------------------------------------------------------------
# Model with the setup arc of smp_valid 40 ps longer
# ------------------------------------------------------------------------------
python3 - "$views/msd_slow.lib" "$work/msd_slow.lib" <<'PY'
import re
import sys

text = open(sys.argv[1]).read()
pin = text.index('pin("smp_valid")')
setup = text.index("timing_type : setup_rising", pin)
end = text.index("}\n      }", setup)
values = re.compile(r'values\("(-?[\d.]+)"\)')
arc = values.sub(lambda match: f'values("{float(match.group(1)) + 40.0:.5f}")', text[setup:end])
text = text[:setup] + arc + text[end:]
open(sys.argv[2], "w").write(text)
PY

cp "$check_dir/block_slow.txt" "$work/"
CHECK_SIDE=model CHECK_CORNER=slow CHECK_DIR=$work CHECK_LIB=$work/msd_slow.lib \
    sta -no_init -no_splash -exit scripts/liberty_check.tcl > "$work/model_slow.log" 2>&1

# ------------------------------------------------------------------------------
# Comparison must fail and name the port
# ------------------------------------------------------------------------------
if python3 scripts/liberty_compare.py --dir "$work" --corners slow > "$work/compare.txt"; then
    echo "FAIL liberty_check passed an edited arc"
    exit 1
fi
if ! grep -q "^FAIL samples setup slow: .*worst smp_valid" "$work/compare.txt"; then
    echo "FAIL liberty_check failed without naming smp_valid"
    cat "$work/compare.txt"
    exit 1
fi
grep "^FAIL samples" "$work/compare.txt"
echo "PASS liberty_check fails on an edited arc"
