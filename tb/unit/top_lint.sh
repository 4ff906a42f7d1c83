#!/bin/sh
# ==============================================================================
# top_lint.sh    Verilator lint of the whole RTL with the listed waivers
# ==============================================================================
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/frontend/lint
mkdir -p "$out"
cd "$root"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
status=0
verilator --lint-only -Wall --top-module msd tb/unit/top_lint.vlt tb/unit/top_icg_model.sv \
    rtl/macros/*.sv $files > "$out/lint.log" 2>&1 || status=$?
grep -E '^%(Warning|Error)' "$out/lint.log" | sed 's/:[0-9]*:[0-9]*:/:/' | sort | uniq -c | sort -rn || true
echo "lint exit status $status"
exit $status
