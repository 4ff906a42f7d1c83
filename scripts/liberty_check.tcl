# ==============================================================================
# liberty_check.tcl    Port timing of the block or of its Liberty model
# ==============================================================================
# CHECK_SIDE=block times the extracted database, CHECK_SIDE=model a one-cell
# top that holds only the model. Both read the same bare constraints, with
# zero port delays, so that every figure is measured from the clock port.
set side      $::env(CHECK_SIDE)
set corner    $::env(CHECK_CORNER)
set check_dir $::env(CHECK_DIR)
file mkdir $check_dir

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
if {$side eq "block"} {
    source $::env(FLOW_DIR)/scripts/flow_util.tcl
    set final $::env(FINAL_STAGE)
    source $platform_dir/liberty_suppressions.tcl
    define_corners $corner
    foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] { read_liberty -corner $corner $lib }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
    read_db $build_dir/$final.odb
    read_spef -corner $corner $build_dir/${final}_$corner.spef
} else {
    source $::env(SETTINGS)

    # The pair as the top reads it: earliest arcs for min, latest for max
    set lib_file $::env(CHECK_LIB)
    read_liberty -min $::env(CHECK_LIB_EARLY)
    read_liberty -max $lib_file

    # Wrapper with the model's ports, bus by bus
    set file [open $lib_file]
    set text [read $file]
    close $file
    set widths {}
    foreach {- type from to} [regexp -all -inline {type\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?bit_from\s*:\s*(\d+)\s*;\s*bit_to\s*:\s*(\d+)} $text] {
        dict set widths $type [list $from $to]
    }
    set declarations {}
    set connections {}
    foreach {- kind name body} [regexp -all -inline {\n\s*(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)} $text] {
        if {![regexp {direction\s*:\s*(\w+)} $body -> direction]} continue
        set range ""
        if {$kind eq "bus" && [regexp {bus_type\s*:\s*"?(\w+)} $body -> type]} {
            lassign [dict get $widths $type] from to
            set range "\[$from:$to\] "
        }
        lappend declarations "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    set names [lmap connection $connections { regsub {^\.(\w+)\(.*$} $connection {\1} }]
    set wrapper $check_dir/model_top_$corner.v
    set file [open $wrapper w]
    puts $file "module msd_model_top ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  msd u_msd ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design msd_model_top
}

# ------------------------------------------------------------------------------
# Bare constraints
# ------------------------------------------------------------------------------
# No uncertainty and no port delay. The block carries the SDC's own derates,
# which the model holds in its arcs, so the model side gets none.
set periods [list clk $grade rp_clk 5000]
foreach {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group rp_clk
set enables {scan_en test_mode}
set_case_analysis 0 [get_ports $enables]
set_load 5 [all_outputs]
# The resets have no hold relation, as in the SDC.
set_false_path -hold -from [get_ports {rst_n rp_rst_n}]

# A grade's SDC sets its period and sources msd.sdc, which holds the derates.
if {$side eq "block"} {
    set derates 0
    foreach line [sdc_lines $::env(FLOW_SDC)] {
        if {[regexp {^\s*set\s+\w+\s+\[get_lib_cells\M} $line]} { eval $line }
        if {[regexp {^\s*set_timing_derate\M} $line]} { eval $line; incr derates }
    }
    if {$derates < 4} { error "liberty_check: $::env(FLOW_SDC) sets $derates derates, not early and late on cells and nets" }
}

proc port_clock {name} {
    if {[string match rp_* $name] || $name in {scan_in[15] scan_out[15]}} { return rp_clk }
    return clk
}

# Every port is listed; all but the clocks are timed, the enables on their own.
set ports {}
set directions {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    lappend directions "$name direction $direction"
    if {$name in [concat [dict keys $periods] $enables] || $direction ni {input output}} continue
    lappend ports $port
    set clock [port_clock $name]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

# Mean clock arrival at the registers, which the port budgets count from
if {$side eq "block"} {
    source /opt/signoff/sdc.tcl
    set file [open $check_dir/latency_$corner.txt w]
    foreach clock {clk rp_clk} {
        puts $file [format "%s mean %.1f" $clock [mean_clock_arrival $clock]]
    }
    close $file
}

# ------------------------------------------------------------------------------
# Port figures
# ------------------------------------------------------------------------------
# Inputs: setup requirement (period less slack) and hold requirement (less
# slack). Outputs: latest and earliest arrival after the clock edge.
proc worst_slack {port min_max direction} {
    if {$direction eq "input"} {
        set paths [find_timing_paths -from $port -path_delay $min_max -group_path_count 1]
    } else {
        set paths [find_timing_paths -to $port -path_delay $min_max -group_path_count 1]
    }
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set file [open $check_dir/${side}_$corner.txt w]
puts $file [join $directions \n]
foreach port $ports {
    set name      [get_full_name $port]
    set direction [get_property $port direction]
    set period    [dict get $periods [port_clock $name]]
    set setup     [worst_slack $port max $direction]
    set hold      [worst_slack $port min $direction]
    if {$direction eq "input"} {
        set figures [list setup [expr {$setup eq "" ? "none" : $period - $setup}] \
                          hold  [expr {$hold eq "" ? "none" : -$hold}]]
    } else {
        set figures [list clock_to_output_max [expr {$setup eq "" ? "none" : $period - $setup}] \
                          clock_to_output_min [expr {$hold eq "" ? "none" : $hold}]]
    }
    foreach {quantity value} $figures {
        if {$value ne "none"} { set value [format %.2f $value] }
        puts $file "$name $quantity $value"
    }
}

# ------------------------------------------------------------------------------
# Enable figures
# ------------------------------------------------------------------------------
# The models time scan_en and test_mode free, as in the shift mode, against
# each clock whose registers they reach. Each clock in turn gets the input
# delay, and each line names the port and the clock (scan_en@rp_clk).
unset_case_analysis [get_ports $enables]
foreach {clock period} $periods {
    foreach name $enables {
        set port [get_ports $name]
        set_input_delay 0 -clock $clock $port
        set setup [worst_slack $port max input]
        set hold  [worst_slack $port min input]
        unset_input_delay -clock $clock $port
        foreach {quantity value} [list setup [expr {$setup eq "" ? "none" : $period - $setup}] \
                                       hold  [expr {$hold eq "" ? "none" : -$hold}]] {
            if {$value ne "none"} { set value [format %.2f $value] }
            puts $file "$name@$clock $quantity $value"
        }
    }
}
close $file
puts "liberty_check: $side $corner written"
