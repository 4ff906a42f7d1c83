# ==============================================================================
# leakage.tcl    Leakage power of the final database, one corner
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl

set final  [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "9_eco_final"}]
set corner $::env(LEAKAGE_CORNER)
set out    $report_dir/${final}_leakage_$corner.txt

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [corner_libs [dict get {slow SS typ TT fast FF} $corner]] { read_liberty -corner $corner $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $build_dir/$final.odb
set ::clock_tree_built 1
source [mode_sdc func]

# ------------------------------------------------------------------------------
# Leakage by group
# ------------------------------------------------------------------------------
# Leakage does not depend on activity; the tool's default activity stands.
set raw $report_dir/${final}_leakage_${corner}_power.txt
report_power -corner $corner > $raw
set file [open $raw]
set text [read $file]
close $file

set groups {Sequential Combinational Clock Macro Pad Total}
set found [dict create]
foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 5 || [lindex $words 0] ni $groups} continue
    lassign $words group internal switching leakage total
    if {![string is double -strict $leakage]} { error "leakage: unparsed line in $raw: $line" }
    dict set found $group $leakage
}
foreach group $groups {
    if {![dict exists $found $group]} { error "leakage: no $group row in $raw" }
}

set file [open $out w]
puts $file "Leakage of $final at $corner (mW)"
set cells 0
set slvt 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr cells
    if {$vt eq "SL"} { incr slvt }
}
foreach group $groups {
    puts $file [format "%-14s %10.4f" $group [expr {[dict get $found $group] * 1e3}]]
}
puts $file [format "%-14s %10d" cells $cells]
puts $file [format "%-14s %10.2f" slvt_pct [expr {100.0 * $slvt / $cells}]]
close $file
puts [exec cat $out]
