#!/bin/bash
# ==============================================================================
# six_lane_bench.sh    Entry queue runs of the top-level bench at six lanes
# ==============================================================================
# SIX_LANE_OUT sets the build folder and SIX_LANE_RTL another RTL folder with
# the file names of design.json.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
out=${SIX_LANE_OUT:-$root/build/six_lanes}
rtl=${SIX_LANE_RTL:-$root/rtl}
cd "$root"

fail() {
    echo "six_lane_bench: FAIL $*"
    exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[ -d "$rtl" ] || fail "no RTL folder $rtl"

# ------------------------------------------------------------------------------
# Build at LANES = 6
# ------------------------------------------------------------------------------
files=$(python3 -c "
import json, sys
print(' '.join(f.replace('rtl/', sys.argv[1] + '/', 1) for f in json.load(open('design.json'))['files']))
" "$rtl") || fail "cannot read the file list of design.json"
mkdir -p "$out"
rm -rf "$out/obj"
echo "six_lane_bench: build"
verilator --binary --timing --timescale 1ns/1ps -j 3 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL -DUNIT_DELAY= -DMSD_TB_LANES=6 --top-module msd_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    tb/unit/top_icg_model.sv "$rtl"/macros/*.sv $files tb/msd_tb_pkg.sv tb/msd_tb.sv \
    --Mdir "$out/obj" -o bench > "$out/build.log" 2>&1 \
    || { grep -m 10 '^%Error' "$out/build.log"; fail "build (see $out/build.log)"; }

# ------------------------------------------------------------------------------
# Runs: each must end on its pass line
# ------------------------------------------------------------------------------
status=0
for args in "+test=queue_banks +seed=31" "+test=queue_drain +seed=32" "+test=flush_end_word +seed=33" \
            "+test=queue_two_entries +seed=34"; do
    name=$(echo "$args" | sed 's/+//g; s/ /,/g')
    log=$out/run.$name.log
    code=0
    # shellcheck disable=SC2086
    timeout 120 "$out/obj/bench" $args +period_ns=0.889 > "$log" 2>&1 || code=$?
    last=$(grep -v '^- ' "$log" | tail -n 1)
    lanes=$(sed -n 's/.*CAPABILITY 0x[0-9a-f]*: LANES \([0-9]*\),.*/\1/p' "$log")
    if [ "$lanes" != "6" ]; then
        echo "six_lane_bench: FAIL $name ran at LANES '${lanes}', not 6 (see $log)"
        status=1
    elif [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
        grep 'BENCH FAIL' "$log" | head -n 5
        echo "six_lane_bench: FAIL $name (exit $code, last line: $last; see $log)"
        status=1
    else
        echo "six_lane_bench: pass $name"
    fi
done
[ $status -eq 0 ] && echo "six_lane_bench: PASS"
exit $status
