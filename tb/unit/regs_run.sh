#!/bin/sh
# ==============================================================================
# regs_run.sh    Builds and runs the register file unit testbench
# ==============================================================================
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/frontend/regs
mkdir -p "$out"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module regs_tb \
    "$root/rtl/msd_pkg.sv" "$root/rtl/msd_sync.sv" "$root/rtl/msd_regs_port.sv" \
    "$root/rtl/msd_regs.sv" "$root/tb/unit/regs_tb.sv" --Mdir "$out/obj" > "$out/build.log" 2>&1
"$out/obj/Vregs_tb" > "$out/run.log" 2>&1 || true
tail -n 40 "$out/run.log" | grep -v '^-'
if [ "$(grep -c 'BENCH PASS' "$out/run.log")" -ne 1 ]; then
    echo "FAIL regs"
    exit 1
fi
echo "pass regs"
