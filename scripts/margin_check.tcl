# ==============================================================================
# margin_check.tcl    Block timing margins, one corner and mode
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source scripts/loop_report.tcl

set final  [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "9_eco_final"}]
set corner $::env(MARGIN_CORNER)
set mode   $::env(MARGIN_MODE)

# ------------------------------------------------------------------------------
# Margins
# ------------------------------------------------------------------------------
# Specification, timing section: hold at every SRAM input 10 ps beyond the
# 8 ps uncertainty at FF and TT, and slew 5% under the 320 ps limit. At
# 889 ps, release 1.0's setup slack and loop slacks stand as floors, less the
# record's 2%; the 833 ps grade holds setup and every loop to zero.
set sram_hold_ps [expr {[info exists ::env(MARGIN_SRAM_HOLD_PS)] ? $::env(MARGIN_SRAM_HOLD_PS) : 10.0}]
set slew_limit_ps [expr {[info exists ::env(MARGIN_SLEW_PS)] ? $::env(MARGIN_SLEW_PS) : 304.0}]
if {$grade == 889} {
    set setup_floor_ps [expr {19.3 * 0.98}]
    set lane_floor_ps  [expr {27.3 * 0.98}]
    set hist_floor_ps  [expr {34.4 * 0.98}]
} else {
    set setup_floor_ps 0.0
    set lane_floor_ps  0.0
    set hist_floor_ps  0.0
}

# ------------------------------------------------------------------------------
# Design at one corner, extracted
# ------------------------------------------------------------------------------
# ASAP7 has one set of extraction rules, so the typical corner reads the slow
# corner's parasitics, which are the same.
set lib_corner  [dict get {slow SS fast FF typ TT} $corner]
set spef_corner [dict get {slow slow fast fast typ slow} $corner]
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [corner_libs $lib_corner] { read_liberty -corner $corner $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $build_dir/$final.odb
read_spef -corner $corner $build_dir/${final}_$spef_corner.spef
set ::clock_tree_built 1
source [mode_sdc $mode]

set failures {}
set report [open $report_dir/${final}_margins_${corner}_$mode.txt w]
puts $report "Margins of $final at $corner, mode $mode, extracted"

# ------------------------------------------------------------------------------
# Hold at SRAM inputs
# ------------------------------------------------------------------------------
set sram_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin is_clock]} continue
        lappend sram_pins $pin
    }
}
if {[llength $sram_pins] == 0} { error "margins: no SRAM input pins found" }

set paths [find_timing_paths -to $sram_pins -path_delay min -group_path_count [llength $sram_pins] \
    -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} { error "margins: no hold path to an SRAM input" }
set short 0
set worst ""
foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq ""} {
        set worst $slack
        set worst_pin [get_full_name [get_property $path endpoint]]
        set worst_from [get_full_name [get_property $path startpoint]]
    }
    if {$slack < $sram_hold_ps} { incr short }
}
puts $report [format "%-22s %8.1f ps  at %s from %s" sram_hold_worst $worst $worst_pin $worst_from]
puts $report [format "%-22s %8d of %d pins with timed hold paths, %d pins in all" sram_hold_short $short \
    [llength $paths] [llength $sram_pins]]
if {$corner in {fast typ} && $short > 0} {
    lappend failures "$short SRAM inputs under $sram_hold_ps ps of hold slack (worst $worst ps at $worst_pin)"
}

# ------------------------------------------------------------------------------
# Slew
# ------------------------------------------------------------------------------
# The tighter limit is set on the design, so that the timer counts every
# pin over it, beside Liberty's own limits.
set_max_transition $slew_limit_ps [current_design]
set slew_slack [sta::max_slew_check_slack]
set slew_limit [sta::max_slew_check_limit]
if {$slew_limit > 1e29} { error "margins: no slew limit on any pin" }
set slew_count [sta::max_slew_violation_count]
set slew_file $report_dir/${final}_margins_${corner}_${mode}_slew.rpt
report_check_types -max_slew -violators > $slew_file
report_check_types -max_slew >> $slew_file
puts $report [format "%-22s %8.1f ps  limit %.1f ps, %d pins over it (%s)" slew_worst \
    [expr {$slew_limit - $slew_slack}] $slew_limit $slew_count [file tail $slew_file]]
if {$slew_count > 0} {
    lappend failures "$slew_count pins over $slew_limit_ps ps of slew (worst [format %.1f [expr {$slew_limit - $slew_slack}]] ps)"
}

# ------------------------------------------------------------------------------
# Setup floor
# ------------------------------------------------------------------------------
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
puts $report [format "%-22s %8.1f ps" setup_worst $setup]
puts $report [format "%-22s %8.1f ps" hold_worst $hold]
if {$corner eq "slow" && $mode eq "func" && $setup < $setup_floor_ps} {
    lappend failures "setup slack [format %.1f $setup] ps under the floor of [format %.1f $setup_floor_ps] ps"
}

if {$corner eq "slow" && $mode eq "func"} {
    set lanes {}
    foreach inst [loop_registers $loop_acs_pattern] {
        if {[regexp $loop_lane_regexp [get_full_name $inst] -> lane]} { dict lappend lanes $lane $inst }
    }
    if {[dict size $lanes] == 0} { error "margins: no lane loop registers found" }
    set loops {}
    dict for {lane registers} $lanes { lappend loops "lane$lane" $registers $lane_floor_ps }
    lappend loops hist [loop_registers $loop_hist_pattern] $hist_floor_ps
    foreach {name registers floor} $loops {
        set slack [loop_slack $registers max $corner]
        puts $report [format "%-22s %8s ps  floor %.1f ps" loop_$name $slack $floor]
        if {$slack eq "none" || $slack < $floor} {
            lappend failures "loop $name setup slack $slack ps under the floor of [format %.1f $floor] ps"
        }
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
foreach failure $failures { puts $report "FAIL $failure" }
if {[llength $failures] == 0} { puts $report "PASS" }
close $report
puts [exec cat $report_dir/${final}_margins_${corner}_$mode.txt]
if {[llength $failures] > 0} { error "margins: [join $failures {; }]" }
