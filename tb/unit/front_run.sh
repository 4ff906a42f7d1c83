#!/bin/sh
# ==============================================================================
# front_run.sh    Builds and runs the front-end unit testbench
# ==============================================================================
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/frontend/front
rtl="$root/rtl/msd_pkg.sv $root/rtl/macros/fakeram7_64x256.sv $root/rtl/msd_sram_64x256.sv
     $root/rtl/msd_sample_in.sv $root/rtl/msd_sample_store.sv $root/rtl/msd_dispatch.sv"
failed=0

# One run of the bench built for $lanes
run() {
    name=$1
    shift
    if ! "$out/l$lanes/obj/Vfront_tb" +dir="$out/l$lanes/$name" "$@" > "$out/l$lanes/$name.log" 2>&1 \
        || [ "$(grep -c 'BENCH PASS' "$out/l$lanes/$name.log")" -ne 1 ]; then
        echo "FAIL lanes=$lanes $name $*"
        failed=1
    else
        echo "pass lanes=$lanes $name $*"
    fi
}

for lanes in 3 4 5 6; do
    mkdir -p "$out/l$lanes"
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes \
        --top-module front_tb $rtl "$root/tb/unit/front_tb.sv" --Mdir "$out/l$lanes/obj" \
        > "$out/l$lanes/build.log" 2>&1
    gen="python3 $root/tb/unit/front_gen.py --lanes $lanes"
    $gen --out "$out/l$lanes/clean" --tracks 100 217 440 --seed 1
    $gen --out "$out/l$lanes/long" --tracks 3000 7 1 2000 --gaps --seed 5
    $gen --out "$out/l$lanes/over" --tracks 3000 2500 --seed 7
    run clean
    run long +stall=1 +bank_delay=300 +lane_cycles=2
    run over +exact=0 +lane_cycles=60
    run over +exact=0 +lane_cycles=30 +stall=1
done
exit $failed
