#!/usr/bin/env bash
# ==============================================================================
# liberty_check_bad_lib.sh    liberty-check must fail on a bad model pair
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

flow_build=${1:-build/flow}
views=${VIEWS_DIR:-$flow_build/views}
view=${VIEW_NAME:-msd}
check_dir=${LIBERTY_CHECK_DIR:-$flow_build/liberty_check}
work=$flow_build/liberty_check_bad
mkdir -p "$work"
for file in "$views/${view}_slow.lib" "$views/${view}_slow_early.lib" "$check_dir/block_slow.txt"; do
    [ -f "$file" ] || { echo "missing input: $file"; exit 1; }
done

# ------------------------------------------------------------------------------
# Bad models
# ------------------------------------------------------------------------------
# Each case: a name, the model to edit (slow or slow_early), the edit, and
# the failure line that the comparison must print.
edit() {
    python3 - "$@" <<'PY'
import re
import sys

source, target, action, pin = sys.argv[1:5]
text = open(source).read()
start = text.rindex("\n", 0, text.index(f'pin("{pin}")')) + 1
end = text.index("\n    }\n", start) + len("\n    }\n")
if action == "drop_pin":
    text = text[:start] + text[end:]
else:
    timing_type, shift = action.split(":")
    arc = text.index(f"timing_type : {timing_type};", start, end)
    arc_end = text.index("\n      }\n", arc)
    if shift == "drop":
        arc_start = text.rindex("      timing() {", start, arc)
        text = text[:arc_start] + text[arc_end + len("\n      }\n"):]
    else:
        tables = re.compile(r'((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w+\) \{[^}]*?values\(")([^"]+)')
        edited = tables.sub(lambda match: match.group(1) + ",".join(
            f"{float(value) + float(shift):.5f}" for value in match.group(2).split(",")), text[arc:arc_end])
        text = text[:arc] + edited + text[arc_end:]
open(target, "w").write(text)
PY
}

run_case() {
    local name=$1 file=$2 action=$3 pin=$4 expected=$5
    local case_dir=$work/$name
    mkdir -p "$case_dir"
    cp "$views/${view}_slow.lib" "$views/${view}_slow_early.lib" "$check_dir/block_slow.txt" "$case_dir/"
    edit "$views/${view}_$file.lib" "$case_dir/${view}_$file.lib" "$action" "$pin"
    CHECK_SIDE=model CHECK_CORNER=slow CHECK_DIR=$case_dir SETTINGS=${SETTINGS:-flow/settings.tcl} \
        CHECK_LIB=$case_dir/${view}_slow.lib CHECK_LIB_EARLY=$case_dir/${view}_slow_early.lib \
        sta -no_init -no_splash -exit scripts/liberty_check.tcl > "$case_dir/model_slow.log" 2>&1
    if python3 scripts/liberty_compare.py --dir "$case_dir" --corners slow > "$case_dir/compare.txt"; then
        echo "FAIL liberty_check passed a model with $name"
        exit 1
    fi
    if ! grep -q "^FAIL $expected" "$case_dir/compare.txt"; then
        echo "FAIL liberty_check failed on $name without the line: FAIL $expected"
        cat "$case_dir/compare.txt"
        exit 1
    fi
    echo "caught $name: $(grep -m 1 "^FAIL $expected" "$case_dir/compare.txt")"
}

run_case "setup_40ps_long" slow "setup_rising:40" smp_valid \
    "samples setup slow: .*worst smp_valid"
run_case "early_output_20ps_late" slow_early "rising_edge:20" "scan_out[6]" \
    "scan clock_to_output_min slow: .*worst scan_out\[6\]"
run_case "late_output_20ps_early" slow "rising_edge:-20" "dl_valid" \
    "defect list clock_to_output_max slow: .*worst dl_valid"
run_case "no_hold_arc" slow_early "hold_rising:drop" smp_sync \
    "samples hold slow: .*worst smp_sync (only one side"
run_case "no_port" slow "drop_pin" dl_ready \
    "slow: port dl_ready is missing from the model"

# The enables' arcs, timed free against each clock in turn
run_case "enable_setup_40ps_long" slow "setup_rising:40" scan_en \
    "scan setup slow: .*worst scan_en@[a-z_]* "
run_case "no_enable_hold_arc" slow_early "hold_rising:drop" test_mode \
    "other hold slow: .*worst test_mode@[a-z_]* (only one side"

# ------------------------------------------------------------------------------
# Unparsed figure line
# ------------------------------------------------------------------------------
case_dir=$work/unparsed_line
mkdir -p "$case_dir"
cp "$check_dir/block_slow.txt" "$work/setup_40ps_long/model_slow.txt" "$case_dir/"
echo "smp_valid setup 12.5 ps" >> "$case_dir/model_slow.txt"
if python3 scripts/liberty_compare.py --dir "$case_dir" --corners slow > "$case_dir/compare.txt"; then
    echo "FAIL liberty_check passed an unparsed line"
    exit 1
fi
grep -q "^FAIL model_slow.txt, line [0-9]*: unparsed line" "$case_dir/compare.txt" \
    || { echo "FAIL liberty_check failed on an unparsed line without saying so"; cat "$case_dir/compare.txt"; exit 1; }
echo "caught unparsed_line: $(grep -m 1 "^FAIL model_slow" "$case_dir/compare.txt")"
echo "PASS liberty_check fails on each bad model"
