# ==============================================================================
# loops.tcl    Loop report on the final database, one corner
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source scripts/loop_report.tcl

set final  [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "9_eco_final"}]
set corner $::env(LOOP_CORNER)

# ------------------------------------------------------------------------------
# Design at one corner, extracted
# ------------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] { read_liberty -corner $corner $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $build_dir/$final.odb
read_spef -corner $corner $build_dir/${final}_$corner.spef
set ::clock_tree_built 1
source [mode_sdc func]

# ------------------------------------------------------------------------------
# Worst path of each loop
# ------------------------------------------------------------------------------
# Stages are the cells between the launching and the capturing register.
proc worst_path {registers min_max} {
    set paths [find_timing_paths -from $registers -to $registers -path_delay $min_max \
        -group_path_count 1 -sort_by_slack]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {[llength $worst] && $slack >= [lindex $worst 0]} continue
        set stages -1
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "output"} { incr stages }
        }
        set worst [list $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]] $stages]
    }
    if {![llength $worst]} { return {none - - -} }
    lset worst 0 [format %.1f [lindex $worst 0]]
    return $worst
}

set groups {}
foreach inst [loop_registers $loop_acs_pattern] {
    if {[regexp $loop_lane_regexp [get_full_name $inst] -> lane] && $lane in {0 1 2}} {
        dict lappend groups "lane$lane acs" $inst
    }
}
set hist [loop_registers $loop_hist_pattern]
if {![dict size $groups] || ![llength $hist]} { error "loops: no loop registers found" }
dict set groups "hist rmw" $hist

set rows {}
set file [open $report_dir/${final}_loops_$corner.txt w]
puts $file "Loops of $final at $corner, extracted, mode func"
foreach name [lsort [dict keys $groups]] {
    set registers [dict get $groups $name]
    set setup [worst_path $registers max]
    set hold  [worst_path $registers min]
    lappend rows [list $name [llength $registers] $setup $hold]
    puts $file ""
    puts $file "$name ([llength $registers] registers)"
    foreach check {setup hold} path [list $setup $hold] {
        lassign $path slack start end stages
        puts $file [format "  %-5s slack %8s ps  stages %3s" $check $slack $stages]
        puts $file "        from $start"
        puts $file "        to   $end"
    }
}
close $file

set file [open $report_dir/${final}_loops_$corner.data w]
puts $file $rows
close $file

# ------------------------------------------------------------------------------
# Combined table, once both corners are in
# ------------------------------------------------------------------------------
proc read_rows {file_name} {
    set file [open $file_name]
    set rows [read $file]
    close $file
    return $rows
}

set other [dict get {slow fast fast slow} $corner]
if {$corner eq "fast" && [file exists $report_dir/${final}_loops_$other.data]} {
    set by_corner [dict create slow [read_rows $report_dir/${final}_loops_slow.data] fast $rows]
    set file [open $report_dir/${final}_loops.txt w]
    puts $file [format "%-12s %6s %12s %12s %12s %12s" loop regs setup_slow setup_fast hold_slow hold_fast]
    foreach slow_row [dict get $by_corner slow] fast_row [dict get $by_corner fast] {
        puts $file [format "%-12s %6d %12s %12s %12s %12s" [lindex $slow_row 0] [lindex $slow_row 1] \
            [lindex $slow_row 2 0] [lindex $fast_row 2 0] [lindex $slow_row 3 0] [lindex $fast_row 3 0]]
    }
    puts $file ""
    puts $file [format "%-10s %-6s %9s %9s %7s  %s" loop corner setup_ps hold_ps stages "worst setup path"]
    foreach corner_name {slow fast} {
        foreach row [dict get $by_corner $corner_name] {
            lassign $row name count setup hold
            puts $file [format "%-10s %-6s %9s %9s %7s  %s -> %s" $name $corner_name \
                [lindex $setup 0] [lindex $hold 0] [lindex $setup 3] [lindex $setup 1] [lindex $setup 2]]
        }
    }
    close $file
    puts [exec cat $report_dir/${final}_loops.txt]

    # The same table for the integration notes
    set rule "   ==========  ======  ==========  =========  ======"
    set file [open $report_dir/${final}_loops.rst w]
    puts $file $rule
    puts $file "   Loop        Corner  Setup (ps)  Hold (ps)  Stages"
    puts $file $rule
    foreach corner_name {slow fast} {
        foreach row [dict get $by_corner $corner_name] {
            lassign $row name count setup hold
            puts $file [format "   %-10s  %-6s  %-10s  %-9s  %s" $name [dict get {slow SS fast FF} $corner_name] \
                [lindex $setup 0] [lindex $hold 0] [lindex $setup 3]]
        }
    }
    puts $file $rule
    close $file
}
