#!/usr/bin/env bash
# ==============================================================================
# project_checks_bad_input.sh    project_checks must fail on bad inputs
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-$(python3 scripts/scan_shift_netlist.py odb)}
synth=${2:-$(python3 scripts/scan_shift_netlist.py synth)}
work=build/owncheck/project_checks_bad
mkdir -p "$work"
[ -f "$odb" ] || { echo "missing input: $odb"; exit 1; }

# ------------------------------------------------------------------------------
# Copy with every logic cell swapped to SLVT
# ------------------------------------------------------------------------------
cat >"$work/swap_slvt.tcl" <<TCL
read_db [file normalize $odb]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[\$inst getMaster] getName]
    if {![regexp {^(.*)_(L|R)\$} \$name -> base]} continue
    set twin [[ord::get_db] findMaster \${base}_SL]
    if {\$twin eq "NULL"} continue
    if {[\$inst swapMaster \$twin]} { incr swapped }
}
puts "swapped \$swapped cells to SLVT"
write_db [file normalize $work/all_slvt.odb]
TCL
openroad -no_init -no_splash -threads 1 -exit "$work/swap_slvt.tcl" >"$work/swap_slvt.log" 2>&1
grep "swapped" "$work/swap_slvt.log"

# ------------------------------------------------------------------------------
# Each bad input must fail on its own row
# ------------------------------------------------------------------------------
status=0
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if python3 scripts/project_checks.py "$@" --work "$work/$name" >"$work/$name.log" 2>&1; then
        echo "NOT DETECTED: $name passed"
        status=1
    elif grep -Eq "$pattern" "$work/$name.log" && grep -q "PROJECT CHECKS FAIL" "$work/$name.log"; then
        echo "detected: $name"
        grep -E "$pattern" "$work/$name.log"
    else
        echo "WRONG FAILURE: $name, see $work/$name.log"
        status=1
    fi
}
expect_failure all_slvt "^SLVT share .*FAIL$" "$work/all_slvt.odb" --synth "$synth"
# A synthetic estimate of a tenth of the real one puts the count far out of band.
expect_failure small_estimate "^placed standard cells .*FAIL$" "$odb" --synth "$synth" --estimate 4800

if [ $status -eq 0 ]; then
    echo "BAD INPUT TEST PASS"
else
    echo "BAD INPUT TEST FAIL"
fi
exit $status
