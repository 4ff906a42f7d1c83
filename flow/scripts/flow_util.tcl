# ==============================================================================
# flow_util.tcl    Shared procedures of the OpenROAD stages
# ==============================================================================
source $::env(SETTINGS)

set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
proc read_views {{timing timing}} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    if {$timing eq "timing"} { read_corner_libs }
}

# Slow corner first: repair and reports name it as the setup corner.
proc read_corner_libs {} {
    global platform_dir
    source $platform_dir/liberty_suppressions.tcl
    define_corners slow fast
    foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
    foreach lib [corner_libs FF] { read_liberty -corner fast $lib }
}

proc load_stage {odb} {
    read_views
    read_db $odb
    read_constraints
    set_parasitic_estimates
}

# The flow SDC; STA warnings while reading it stop the stage, because each
# one is a constraint that matched nothing.
proc read_constraints {} {
    set sdc $::env(FLOW_SDC)
    set log $::build_dir/reports/sdc_read.log
    set ::sdc_mode flow
    set warnings [capture_messages { source $sdc } $log]
    if {$warnings ne ""} {
        puts $warnings
        error "constraints: warnings while reading $sdc (see $log)"
    }
}

# Runs a script and returns the STA and ODB warnings that it printed.
proc capture_messages {script log} {
    utl::redirectFileBegin $log
    set failed [catch {uplevel 1 $script} message]
    utl::redirectFileEnd
    set file [open $log]
    set text [read $file]
    close $file
    puts -nonewline $text
    if {$failed} { error $message }
    set found {}
    foreach line [split $text \n] {
        if {[regexp {\[WARNING (STA|ORD)-\d+\]} $line]} { lappend found $line }
    }
    return [join $found \n]
}

# ------------------------------------------------------------------------------
# Parasitic estimates
# ------------------------------------------------------------------------------
# The platform's clock estimate (51 ohm/um) is far above M5's; clock wires
# take M5 and signal wires M3.
proc set_parasitic_estimates {} {
    global platform_dir pdn_extra_rc wire_rc_signal_layer wire_rc_clock_layer
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $pdn_extra_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    set_wire_rc -signal -layer $wire_rc_signal_layer
    set_wire_rc -clock  -layer $wire_rc_clock_layer
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Before placement the cells all sit at the origin, so wires are left out.
proc report_stage {stage {placed placed}} {
    global report_dir
    if {$placed eq "placed"} { estimate_parasitics -placement }
    set file [open $report_dir/${stage}_timing.txt w]
    foreach corner {slow fast} {
        set setup_wns [sta::worst_slack -corner $corner -max]
        set setup_tns [sta::total_negative_slack -corner $corner -max]
        set hold_wns  [sta::worst_slack -corner $corner -min]
        set hold_tns  [sta::total_negative_slack -corner $corner -min]
        set line [format "%-8s %-5s setup_wns %9.1f setup_tns %11.1f hold_wns %9.1f hold_tns %11.1f" \
            $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        puts $file $line
        puts $line
    }
    close $file
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
        > $report_dir/${stage}_setup_slow.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
        > $report_dir/${stage}_hold_fast.rpt
    report_design_area
    report_design_area > $report_dir/${stage}_area.txt
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb.tmp
    file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
proc global_connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

# Every supply pin of every instance on a supply net
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 19] \n]
        error "supplies: [llength $open] supply pins unconnected"
    }
    puts "supplies: every supply pin connected"
}
