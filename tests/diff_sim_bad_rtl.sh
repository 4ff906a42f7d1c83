#!/usr/bin/env bash
# ==============================================================================
# diff_sim_bad_rtl.sh    Differential run must fail on an edited RTL copy
# ==============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

# One line of one current RTL file is changed in a copy. The sed expression
# must change exactly one line of edit_file.
# The default cuts the clear (start) from the enable of the class counters' gates.
edit_file=${EDIT_FILE:-rtl/msd_regs.sv}
edit_expression=${EDIT_EXPRESSION:-'s/assign class_enable\[c\] = rst || start || /assign class_enable[c] = rst || /'}
run=${DIFF_RUN:-regs,seed=21}
check_plain=${CHECK_PLAIN:-1}
work=build/diff_bad

fail() {
    echo "FAIL diff_sim_bad_rtl: $*"
    exit 1
}

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------
# Both copies come from the same snapshot of the working tree, so that the
# plain run shows that the failure comes from the edit alone.
[ -f "$edit_file" ] || fail "no file $edit_file"
rm -rf "$work"
mkdir -p "$work/plain"
cp design.json "$work/plain/"
cp -r rtl "$work/plain/"
cp -r "$work/plain" "$work/edited"
sed -e "$edit_expression" "$work/plain/$edit_file" > "$work/edited/$edit_file" || fail "sed failed on $edit_file"
changed=$(diff "$work/plain/$edit_file" "$work/edited/$edit_file" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "the edit changed $changed lines of $edit_file, expected exactly one"
echo "edit of $edit_file:"
diff "$work/plain/$edit_file" "$work/edited/$edit_file" | sed 's/^/    /'

# ------------------------------------------------------------------------------
# Plain copy
# ------------------------------------------------------------------------------
if [ "$check_plain" = 1 ]; then
    tb/diff/diff_run.sh --current "$work/plain" --out "$work/plain_run" --only "$run" > "$work/plain_run.log" 2>&1
    status=$?
    tail -n 2 "$work/plain_run.log" | sed 's/^/    /'
    [ $status -eq 0 ] || fail "run $run fails on the unedited copy (see $work/plain_run.log)"
fi

# ------------------------------------------------------------------------------
# Edited copy
# ------------------------------------------------------------------------------
tb/diff/diff_run.sh --current "$work/edited" --out "$work/edited_run" --only "$run" > "$work/edited_run.log" 2>&1
status=$?
tail -n 6 "$work/edited_run.log" | sed 's/^/    /'
log=$work/edited_run/runs/$run.log
grep -q '^built in' "$work/edited_run.log" || fail "the edited copy did not build (see $work/edited_run.log)"
[ -f "$log" ] || fail "run $run left no log"
[ $status -ne 0 ] || fail "the differential run passed on the edited copy"
grep -q 'DIFF FAIL' "$log" || fail "run $run printed no DIFF FAIL line"
grep -q '^DIFF MISMATCH' "$log" || fail "run $run failed without an output mismatch (see $log)"
echo "pass diff_sim_bad_rtl: $(grep -m 1 '^DIFF MISMATCH' "$log")"
