#!/bin/sh
# ==============================================================================
# bank_activity.sh    Register bank activity of msd on the sign-off workload
# ==============================================================================
# Usage: tb/power/bank_activity.sh [--validate] [--no-flops] [--sv FILE] [--out DIR] [--extra ARGS]
# The bank list names release 1.1's registers, so the RTL is that release's,
# taken from its commit.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/power
sv=$root/tb/power/bank_activity.sv
validate=0
flops=1
extra=""
while [ $# -gt 0 ]; do
    case $1 in
        --validate) validate=1 ;;
        --no-flops) flops=0 ;;
        --sv)       sv=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift ;;
        --out)      out=$2; shift ;;
        --extra)    extra=$2; shift ;;
        *)          echo "usage: $0 [--validate] [--no-flops] [--sv FILE] [--out DIR] [--extra ARGS]"; exit 2 ;;
    esac
    shift
done
mkdir -p "$out"
cd "$root"
start=$(date +%s)

# ------------------------------------------------------------------------------
# Release 1.1's RTL
# ------------------------------------------------------------------------------
release=ec11190
rtl_root=$out/rtl_$release
rm -rf "$rtl_root"
mkdir -p "$rtl_root"
git -C "$root" archive "$release" rtl design.json | tar -x -C "$rtl_root" \
    || { echo "bank_activity: FAIL cannot read release 1.1's RTL at $release"; exit 1; }
files=$(cd "$rtl_root" && python3 -c "import json; print(' '.join('$rtl_root/' + f for f in json.load(open('design.json'))['files']))")
macros=$(ls "$rtl_root"/rtl/macros/*.sv)
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")

# ------------------------------------------------------------------------------
# Flop lists (RTL and generic synthesis), rebuilt when an RTL file is newer
# ------------------------------------------------------------------------------
flop_arg=""
if [ $flops -eq 1 ]; then
    mkdir -p "$out/flops"
    stale=0
    [ -f "$out/flops/flops_synth.txt" ] || stale=1
    [ "$(cat "$out/flops/release" 2>/dev/null)" = "$release" ] || stale=1
    [ tb/power/flop_count.tcl -nt "$out/flops/flops_synth.txt" ] && stale=1
    if [ $stale -eq 1 ]; then
        echo "bank_activity: flop lists (Yosys)"
        rm -f "$out/flops/flops_rtl.txt" "$out/flops/flops_synth.txt"
        RTL_FILES="$files" FLOP_OUT="$out/flops" yosys -c tb/power/flop_count.tcl > "$out/flops/yosys.log" 2>&1 \
            || { tail -n 5 "$out/flops/yosys.log"; echo "bank_activity: FAIL flop lists"; exit 1; }
        echo "$release" > "$out/flops/release"
    fi
    flop_arg="--flops $out/flops"
fi

# ------------------------------------------------------------------------------
# Build: the locked bench and RTL as sign-off compiles them, plus the monitor
# ------------------------------------------------------------------------------
echo "bank_activity: build"
rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL -DUNIT_DELAY= --top-module msd_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tb/unit/top_icg_model.sv $macros $files $bench tb/power/bank_counter.sv "$sv" \
    --Mdir "$out/obj" > "$out/build.log" 2>&1 \
    || { grep -m 10 '^%Error' "$out/build.log"; echo "bank_activity: FAIL build (see $out/build.log)"; exit 1; }

# ------------------------------------------------------------------------------
# One run and its verdict: the bench's last line must be its pass line
# ------------------------------------------------------------------------------
run_one() {  # log name, plusargs...
    run_name=$1
    shift
    log=$out/$run_name.log
    status=0
    timeout 600 "$out/obj/Vmsd_tb" "$@" > "$log" 2>&1 || status=$?
    last=$(grep -v -E '^(BANK|BANKVIOL|GATE|CYCLES)	|^- ' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
        echo "bank_activity: FAIL run $run_name (exit $status, last line: $last; see $log)"
        return 1
    fi
    return 0
}

echo "bank_activity: run +test=workload $extra"
# shellcheck disable=SC2086
run_one workload +test=workload $extra
python3 tb/power/bank_table.py "$out/workload.log" --out "$out" --source "$sv" $flop_arg

if [ $validate -eq 1 ]; then
    # Release 1.1's own bench list: the later runs test faults that it has.
    python3 -c "import json; [print(r) for r in json.load(open('$rtl_root/design.json'))['bench']['plusargs']]" |
    while read -r args; do
        name=$(echo "$args" | sed 's/+test=//; s/ +seed=/_seed/; s/[ +=]/_/g')
        [ "$name" = workload ] && continue
        # shellcheck disable=SC2086
        run_one "validate_$name" $args
        python3 tb/power/bank_table.py "$out/validate_$name.log" --source "$sv" --check-only --allow-idle \
            > "$out/validate_$name.check" || { cat "$out/validate_$name.check"; exit 1; }
        echo "bank_activity: validate $args: $(tail -n 1 "$out/validate_$name.check")"
    done
fi

echo "bank_activity: PASS in $(( $(date +%s) - start )) s"
