# ==============================================================================
# ci_checks.tcl    Constraint, macro and supply checks for CI
# ==============================================================================
# CHECK_DB names the database, CHECK_MODE the constraints (flow, func or
# shift). Each failure is listed in the report and fails the run.
source $::env(FLOW_DIR)/scripts/flow_util.tcl

set mode   $::env(CHECK_MODE)
set report $report_dir/ci_checks_$mode.txt
set failures {}
set passes   {}
proc check {name ok detail} {
    global failures passes
    if {$ok} { lappend passes "PASS $name $detail" } else { lappend failures "FAIL $name $detail" }
}

read_views
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set sdc [expr {$mode eq "flow" ? $::env(FLOW_SDC) : [mode_sdc $mode]}]
set ::sdc_mode $mode
set warnings [capture_messages { source $sdc } $report_dir/ci_sdc_$mode.log]
check "sdc-$mode" [expr {$warnings eq ""}] [expr {$warnings eq "" ? "read without warnings" : $warnings}]
set_parasitic_estimates

# Unconstrained endpoints, in every mode. OpenSTA passes no clock through an
# ICG whose SE is held at 1, so a mode that held scan_en at 1 would leave
# every gated register unclocked here.
set file $report_dir/ci_unconstrained_$mode.txt
check_setup -unconstrained_endpoints -verbose > $file
set text [string trim [exec cat $file]]
check "unconstrained-$mode" [expr {$text eq ""}] [expr {$text eq "" ? "every endpoint constrained" : "see $file"}]

if {$mode eq "flow"} {
    # --------------------------------------------------------------------------
    # Macros
    # --------------------------------------------------------------------------
    set core [$block getCoreArea]
    set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    check macro-count [expr {[llength $macros] == 9}] "[llength $macros] macros"
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        check "macro-placed $name" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
        check "macro-inside $name" [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
            [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "inside the core"
        check "macro-grid $name" [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "on the manufacturing grid"
        check "macro-orient $name" [expr {[$inst getOrient] in {R0 R180 MX MY}}] [$inst getOrient]
        foreach other $macros {
            if {$other eq $inst} continue
            set o [$other getBBox]
            set apart [expr {[$box xMax] <= [$o xMin] || [$o xMax] <= [$box xMin] ||
                [$box yMax] <= [$o yMin] || [$o yMax] <= [$box yMin]}]
            if {!$apart} { check "macro-overlap $name" 0 "overlaps [$other getName]" }
        }
    }

    # --------------------------------------------------------------------------
    # Supplies
    # --------------------------------------------------------------------------
    set open [catch {check_supply_pins} message]
    check supply-pins [expr {!$open}] [expr {$open ? $message : "every supply pin connected"}]
    # Globally placed cells are off their rows, so only the grid itself is
    # judged here; the placement stage checks every cell's rails.
    foreach net {VDD VSS} {
        set bad [catch {check_power_grid -net $net -floorplanning -error_file $report_dir/ci_grid_$net.rpt} message]
        check "power-grid $net" [expr {!$bad}] [expr {$bad ? $message : "connected"}]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set file [open $report w]
foreach line [concat $passes $failures] { puts $file $line }
close $file
puts [exec cat $report]
if {[llength $failures]} { error "ci checks: [llength $failures] failed in $mode mode" }
