#!/usr/bin/env bash
# ==============================================================================
# power_table_bad_input.sh    Power table refuses an incomplete instance list
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
folder=${1:-build/signoff/msd}
work=build/power/bad_input_table

[ -f "$folder/power/instances.tsv" ] || { echo "FAIL power_table_bad_input: no $folder/power/instances.tsv"; exit 1; }
rm -rf "$work"
mkdir -p "$work/power" "$work/layout"
cp "$folder/report.json" "$work/"
cp "$folder/power/clocks.log" "$work/power/"
cp "$folder/layout/final.v" "$work/layout/"

# The instance with the most power left out
sort -t "$(printf '\t')" -k6,6 -g -r <(tail -n +2 "$folder/power/instances.tsv") | head -n 1 | cut -f 1 > "$work/dropped.txt"
awk -F '\t' 'NR == FNR { drop[$1] = 1; next } !($1 in drop)' "$work/dropped.txt" "$folder/power/instances.tsv" \
    > "$work/power/instances.tsv"

if python3 scripts/power_table.py "$work" > "$work/table.log" 2>&1; then
    echo "FAIL power_table_bad_input: a list without $(cat "$work/dropped.txt") was accepted"
    exit 1
fi
if ! grep -q "the sign-off reports" "$work/table.log"; then
    echo "FAIL power_table_bad_input: failed, but not on the sums: $(tail -n 1 "$work/table.log")"
    exit 1
fi
echo "pass power_table_bad_input: $(tail -n 1 "$work/table.log")"
