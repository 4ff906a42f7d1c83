# ==============================================================================
# 5_clock_util.tcl    Clock procedures of the back-end stages
# ==============================================================================

set macro_clock_pins {clk rclk wclk}

# ------------------------------------------------------------------------------
# Netlist walks
# ------------------------------------------------------------------------------
proc is_register {inst} {
    regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]
}

# Buffers and inverters only: a walk through them stays on one signal.
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc repeater_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc clock_pin_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK CLKN}} { return $iterm }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Returns {instance pin net ...} for every macro clock pin and leaves it open.
proc detach_macro_clocks {} {
    global macro_masters macro_clock_pins
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} continue
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin ni $macro_clock_pins} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend detached [$inst getName] $pin [$net getName]
            $iterm disconnect
        }
    }
    puts "clock: [expr {[llength $detached] / 3}] macro clock pins detached"
    return $detached
}

# Nets below root, reached through tree buffers, that clock registers
proc register_leaf_nets {root} {
    set leaves {}
    set todo [list $root]
    set seen [dict create]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set clocks_registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_register $inst]} {
                set clocks_registers 1
            } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
                set out [repeater_output $inst]
                if {$out ne "NULL"} { lappend todo $out }
            }
        }
        if {$clocks_registers} { lappend leaves $net }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro gets a clock buffer of its own, fed from the net two buffers
# above its nearest register leaf: hung straight on a leaf, the SRAM clock
# pins (25 fF each) slowed that leaf by over 100 ps. One buffer stage ahead of
# its registers, the macro gets part of its 50 ps input hold from the tree;
# the register-to-macro paths have no logic and lose nothing that matters.
set macro_clock_buffer BUFx12_ASAP7_75t_$clock_vt
set macro_clock_levels 2

proc hang_macro_clocks {detached} {
    global macro_clock_buffer macro_clock_levels
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins_by_inst [dict create]
    foreach {inst_name pin net_name} $detached {
        dict lappend pins_by_inst $inst_name $pin $net_name
    }
    dict for {inst_name entries} $pins_by_inst {
        set inst [$block findInst $inst_name]
        set root [$block findNet [lindex $entries 1]]
        set first [$inst findITerm [lindex $entries 0]]
        lassign [iterm_centre $first] x y

        set leaf NULL
        set best_distance 0
        foreach net [register_leaf_nets $root] {
            set driver [net_driver $net]
            if {$driver eq "NULL"} continue
            lassign [iterm_centre $driver] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$leaf eq "NULL" || $distance < $best_distance} {
                set leaf $net
                set best_distance $distance
            }
        }
        # A clock that reaches no register keeps the macro on its own net.
        if {$leaf eq "NULL"} {
            puts "clock: no register leaf below [$root getName], $inst_name stays on it"
            set leaf $root
        }

        # Up the tree through its buffers, never past the root
        set branch $leaf
        for {set level 0} {$level < $macro_clock_levels} {incr level} {
            if {[$branch getName] eq [$root getName]} break
            set driver [net_driver $branch]
            if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} break
            set branch [repeater_input [$driver getInst]]
        }

        set load_pins {}
        foreach {pin net_name} $entries {
            set iterm [$inst findITerm $pin]
            $iterm connect $branch
            lappend load_pins [get_pins [iterm_name $iterm]]
        }
        set name [string map {. _ / _} clkbuf_macro_$inst_name]
        insert_buffer -buffer_cell $macro_clock_buffer \
            -load_pins $load_pins -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        puts [format "clock: %-24s from %-28s leaf %s %.1f um away" $inst_name \
            [$branch getName] [$leaf getName] [expr {double($best_distance) / $dbu}]]
    }
}

# ------------------------------------------------------------------------------
# Clock arrival reports
# ------------------------------------------------------------------------------
# Registers at the ports: the walk passes port buffers and hold buffers only.
# The scan and test enables are held by case analysis in the functional mode
# and the resets are asynchronous, so their registers are left out.
set port_report_skip {scan_en test_mode rst_n rp_rst_n}

proc port_register_clock_pins {} {
    global port_report_skip
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getName] in $port_report_skip} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$bterm getIoType] eq "INPUT"} {
            set todo [list $net]
            while {[llength $todo]} {
                set net [lindex $todo 0]
                set todo [lrange $todo 1 end]
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    if {[is_register $inst]} {
                        set clock_pin [clock_pin_of $inst]
                        if {$clock_pin ne "NULL" && $clock_pin ne $iterm} { dict set found [iterm_name $clock_pin] 1 }
                    } elseif {[is_repeater $inst]} {
                        lappend todo [repeater_output $inst]
                    }
                }
            }
        } else {
            for {set depth 0} {$depth < 20} {incr depth} {
                set driver [net_driver $net]
                if {$driver eq "NULL"} break
                set inst [$driver getInst]
                if {[is_register $inst]} {
                    set clock_pin [clock_pin_of $inst]
                    if {$clock_pin ne "NULL"} { dict set found [iterm_name $clock_pin] 1 }
                    break
                }
                if {![is_repeater $inst]} break
                set net [repeater_input $inst]
                if {$net eq "NULL"} break
            }
        }
    }
    return [dict keys $found]
}

# Late arrival at the slow corner and early arrival at the fast one, by clock
proc clock_arrivals {pin_names} {
    set arrivals {}
    foreach name $pin_names {
        set pin [get_pins $name]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set clock [get_name $clocks]
        dict lappend arrivals $clock [list $name \
            [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
    return $arrivals
}

proc spread_line {label values} {
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set deviation [expr {max($high - $mean, $mean - $low)}]
    return [format "%-26s %5d  mean %7.1f  min %7.1f  max %7.1f  off mean %6.1f" \
        $label $count $mean $low $high $deviation]
}

proc report_clocks {stage} {
    global report_dir macro_masters macro_clock_pins
    set file [open $report_dir/${stage}_clocks.txt w]

    # all registers, then the port registers
    set register_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_register $inst]} continue
        set clock_pin [clock_pin_of $inst]
        if {$clock_pin ne "NULL"} { lappend register_pins [iterm_name $clock_pin] }
    }
    set lines {}
    set means {}
    foreach {group pins} [list registers $register_pins ports [port_register_clock_pins]] {
        dict for {clock entries} [clock_arrivals $pins] {
            set slow {}
            set fast {}
            foreach entry $entries {
                lappend slow [lindex $entry 1]
                lappend fast [lindex $entry 2]
            }
            lappend lines [spread_line "$group $clock slow late" $slow]
            lappend lines [spread_line "$group $clock fast early" $fast]
            if {$group eq "registers"} {
                dict set means $clock [list [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] \
                    [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
                continue
            }
            # Port registers farthest from their clock's register mean
            set ranked {}
            lassign [dict get $means $clock] slow_mean fast_mean
            foreach entry $entries {
                lassign $entry name late early
                lappend ranked [list [expr {max(abs($late - $slow_mean), abs($early - $fast_mean))}] $name $late $early]
            }
            foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
                lassign $entry off name late early
                lappend lines [format "  port register %-60s slow %7.1f  fast %7.1f  off register mean %6.1f" \
                    $name $late $early $off]
            }
        }
    }

    # macro clock pins against their clock's registers
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $macro_masters} continue
        foreach pin $macro_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set sta_pin [get_pins [iterm_name $iterm]]
            lappend lines [format "%-26s macro  slow %7.1f  fast %7.1f  net %s" \
                [iterm_name $iterm] [get_property $sta_pin arrival_max_rise] \
                [get_property $sta_pin arrival_min_rise] [[$iterm getNet] getName]]
        }
    }
    foreach line $lines {
        puts $line
        puts $file $line
    }
    close $file

    report_clock_skew -setup -scenes slow > $report_dir/${stage}_skew.txt
    report_clock_skew -hold  -scenes fast >> $report_dir/${stage}_skew.txt
    report_clock_latency -scenes slow > $report_dir/${stage}_latency.txt
    report_clock_latency -scenes fast >> $report_dir/${stage}_latency.txt
    report_clock_skew -setup -scenes slow
    report_clock_skew -hold -scenes fast
}
