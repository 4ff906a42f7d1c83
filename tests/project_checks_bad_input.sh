#!/usr/bin/env bash
# ==============================================================================
# project_checks_bad_input.sh    project_checks must fail on bad inputs
# ==============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

inputs=(--signoff-config "${SIGNOFF_CONFIG:-signoff/msd.toml}" --flow-build "${FLOW_BUILD:-build/flow}")
odb=${1:-$(python3 scripts/scan_shift_netlist.py odb "${inputs[@]}")}
synth=${2:-$(python3 scripts/scan_shift_netlist.py synth "${inputs[@]}")}
report=${SIGNOFF_REPORT_DIR:-build/signoff/msd}
work=${OWNCHECK_DIR:-build/owncheck}/project_checks_bad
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
cat >"$work/wide_die.tcl" <<TCL
read_db [file normalize $odb]
set block [ord::get_db_block]
set die [\$block getDieArea]
set wider [expr {[\$die xMax] + [ord::microns_to_dbu 2.592]}]
\$block setDieArea [odb::new_Rect [\$die xMin] [\$die yMin] \$wider [\$die yMax]]
puts "die widened by 2.592 um"
write_db [file normalize $work/wide_die.odb]
TCL
openroad -no_init -no_splash -threads 1 -exit "$work/swap_slvt.tcl" >"$work/swap_slvt.log" 2>&1
grep "swapped" "$work/swap_slvt.log"
openroad -no_init -no_splash -threads 1 -exit "$work/wide_die.tcl" >"$work/wide_die.log" 2>&1
grep "widened" "$work/wide_die.log"

# ------------------------------------------------------------------------------
# Each bad input must fail on its own row
# ------------------------------------------------------------------------------
status=0
expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if python3 scripts/project_checks.py "$@" --signoff-report "$report" --work "$work/$name" >"$work/$name.log" 2>&1; then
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
# A plan of a tenth of the real size puts the count far out of band.
# A die 2.592 um wider, the error of the first frozen outline, breaks the aspect.
expect_failure wide_die "^die aspect .*FAIL$" "$work/wide_die.odb" --synth "$synth"
expect_failure small_plan "^placed standard cells .*FAIL$" "$odb" --synth "$synth" --plan 12335

if [ $status -eq 0 ]; then
    echo "BAD INPUT TEST PASS"
else
    echo "BAD INPUT TEST FAIL"
fi
exit $status
