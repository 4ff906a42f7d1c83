# ==============================================================================
# loop_report.tcl    Worst slack of the ACS and histogram loops
# ==============================================================================
# Sourced in an OpenROAD session with the design, constraints and parasitic
# estimates loaded. A loop is every register-to-register path that starts and
# ends on the same group of registers.

# Lanes are g_lane[N].u_lane (brackets may come escaped); the metric loop
# closes through the ACS candidate and metric registers, the histogram loop
# through msd_hist.
set loop_lane_regexp  {^g_lane\\?\[(\d+)\\?\]\.u_lane\.}
set loop_acs_pattern  {g_lane*.u_lane.u_acs.*}
set loop_hist_pattern {u_hist.*}

proc loop_registers {pattern} {
    set registers {}
    foreach inst [all_registers -cells] {
        if {[string match $pattern [get_full_name $inst]]} { lappend registers $inst }
    }
    return $registers
}

# Worst slack over the group's own paths, or "none" where no path exists
proc loop_slack {registers min_max corner} {
    set paths [find_timing_paths -from $registers -to $registers -path_delay $min_max \
        -scenes $corner -group_path_count 1 -sort_by_slack]
    set worst ""
    foreach path $paths {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} { return none }
    return [format %.1f $worst]
}

proc report_loops {file_name} {
    global loop_lane_regexp loop_acs_pattern loop_hist_pattern
    set groups {}
    foreach inst [loop_registers $loop_acs_pattern] {
        if {[regexp $loop_lane_regexp [get_full_name $inst] -> lane]} { dict lappend groups "lane$lane acs" $inst }
    }
    if {![dict size $groups]} { error "loops: no ACS registers match $loop_acs_pattern" }
    set hist [loop_registers $loop_hist_pattern]
    if {![llength $hist]} { error "loops: no histogram registers match $loop_hist_pattern" }
    dict set groups "hist rmw" $hist

    set file [open $file_name w]
    set header [format "%-12s %6s %12s %12s %12s %12s" loop regs setup_slow setup_fast hold_slow hold_fast]
    puts $file $header
    puts $header
    foreach name [lsort [dict keys $groups]] {
        set registers [dict get $groups $name]
        set line [format "%-12s %6d %12s %12s %12s %12s" $name [llength $registers] \
            [loop_slack $registers max slow] [loop_slack $registers max fast] \
            [loop_slack $registers min slow] [loop_slack $registers min fast]]
        puts $file $line
        puts $line
    }
    close $file
}
