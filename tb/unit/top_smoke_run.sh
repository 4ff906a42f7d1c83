#!/bin/sh
# ==============================================================================
# top_smoke_run.sh    Builds and runs the top-level smoke test
# ==============================================================================
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/frontend/top_smoke
mkdir -p "$out"
lanes=$(sed -n 's/^ *parameter int LANES *= *\([0-9]*\).*/\1/p' "$root/rtl/msd.sv" | head -n 1)
python3 "$root/tb/unit/top_smoke_gen.py" --out "$out/stim.hex" --lanes "$lanes"
files=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")
cd "$root"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -GLANES=$lanes --top-module top_smoke_tb \
    tb/unit/top_icg_model.sv rtl/macros/*.sv $files tb/unit/top_smoke_tb.sv \
    --Mdir "$out/obj" > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; exit 1; }
"$out/obj/Vtop_smoke_tb" +stim="$out/stim.hex" > "$out/run.log" 2>&1 || true
grep -v '^-' "$out/run.log" | tail -n 40
if [ "$(grep -c 'BENCH PASS' "$out/run.log")" -ne 1 ]; then
    echo "FAIL top_smoke"
    exit 1
fi
echo "pass top_smoke"
