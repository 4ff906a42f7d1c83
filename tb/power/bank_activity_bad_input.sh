#!/bin/sh
# ==============================================================================
# bank_activity_bad_input.sh    The bank monitor fails on bad input
# ==============================================================================
# Run tb/power/bank_activity.sh first: case 3 reads its workload log.
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/power/bad_input
rm -rf "$work"
mkdir -p "$work"
cd "$root"
failed=0

expect_fail() {  # label, log, pattern, command...
    label=$1; log=$2; pattern=$3
    shift 3
    if "$@" > "$log" 2>&1; then
        echo "FAIL $label: accepted (see $log)"
        failed=1
    elif grep -q -E "$pattern" "$log"; then
        echo "pass $label: rejected: $(grep -m 1 -E "$pattern" "$log" | cut -c 1-160)"
    else
        echo "FAIL $label: failed, but not on '$pattern' (see $log)"
        failed=1
    fi
}

# 1. A condition that misses a case
sed 's/`BANK(msd_lane_feed, fetch_step, clk, "msd_lane_feed.sv:211", fetch_load || grant,/`BANK(msd_lane_feed, fetch_step, clk, "msd_lane_feed.sv:211", grant,/' \
    tb/power/bank_activity.sv > "$work/bad_condition.sv"
cmp -s tb/power/bank_activity.sv "$work/bad_condition.sv" && { echo "FAIL: the condition was not changed"; exit 1; }
expect_fail "condition missing fetch_load" "$work/bad_condition.log" "changes without the load condition" \
    sh tb/power/bank_activity.sh --no-flops --sv "$work/bad_condition.sv" --out "$work/bad_condition"

# 2. A name that the RTL does not have
sed 's/u_rst_core\.stage1_q/u_rst_cor.stage1_q/' tb/power/bank_activity.sv > "$work/bad_name.sv"
cmp -s tb/power/bank_activity.sv "$work/bad_name.sv" && { echo "FAIL: the name was not changed"; exit 1; }
expect_fail "hierarchical name u_rst_cor" "$work/bad_name.log" "FAIL build" \
    sh tb/power/bank_activity.sh --no-flops --sv "$work/bad_name.sv" --out "$work/bad_name"

# 3. A bank line missing from the log
[ -f build/power/workload.log ] || { echo "FAIL: no build/power/workload.log, run bank_activity.sh first"; exit 1; }
awk '/^BANK\t/ && /name=queue_entry\t/ { next } { print }' build/power/workload.log > "$work/missing_line.log"
expect_fail "one bank line removed" "$work/missing_line.out" "counters built, [0-9]+ lines printed" \
    python3 tb/power/bank_table.py "$work/missing_line.log" --out "$work/missing_line"

# 4. A run that does not pass
expect_fail "workload stopped by a watchdog" "$work/no_pass.log" "FAIL run workload" \
    sh tb/power/bank_activity.sh --no-flops --extra "+max_cycles=3000" --out "$work/no_pass"

if [ $failed -ne 0 ]; then
    echo "bank_activity_bad_input: FAIL"
    exit 1
fi
echo "bank_activity_bad_input: PASS (4 bad inputs rejected)"
