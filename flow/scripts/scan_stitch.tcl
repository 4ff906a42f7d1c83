# ==============================================================================
# scan_stitch.tcl    Stitches the scan chains by placed location
# ==============================================================================

# Clock port that reaches a flop's clock pin through buffers, inverters and
# clock gates; empty where the clock comes from logic.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} return
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin ne "NULL"} {
            set net [$clock_pin getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return
        }
    }
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc matches_any {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# Swaps a flop that may not sit at one end of a chain with the nearest flop,
# counted along the chain, that may.
proc fix_end {chain end_index step patterns} {
    if {![matches_any [lindex $chain $end_index] $patterns]} { return $chain }
    for {set index [expr {$end_index + $step}]} {$index >= 0 && $index < [llength $chain]} {incr index $step} {
        set other [lindex $chain $index]
        if {![matches_any $other $patterns]} {
            set chain [lreplace $chain $index $index [lindex $chain $end_index]]
            return [lreplace $chain $end_index $end_index $other]
        }
    }
    error "scan: no flop of the chain from [[lindex $chain 0] getName] may end it"
}

proc fix_ends {chain} {
    global scan_no_tail scan_no_end
    set chain [fix_end $chain 0 1 $scan_no_end]
    return [fix_end $chain [expr {[llength $chain] - 1}] -1 [concat $scan_no_tail $scan_no_end]]
}

# Removes a net that nothing reads any more, with buffers and ties feeding it.
proc drop_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { odb::dbNet_destroy $net; return }
    set upstream {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend upstream [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach other $upstream { drop_dangling $other }
}

proc stitch_scan_chains {} {
    global scan_chains scan_clock_chains report_dir
    set block [ord::get_db_block]

    # Scan flops by clock domain
    set domains {}
    foreach inst [$block getInsts] {
        set scan_in_pin [$inst findITerm SI]
        if {$scan_in_pin eq "NULL"} continue
        dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
    foreach clock [dict keys $domains] {
        if {![dict exists $scan_clock_chains $clock]} {
            error "scan: [llength [dict get $domains $clock]] scan flops on clock '$clock', which owns no chain"
        }
    }

    # Strips from south to north, each run west to east
    set chains {}
    foreach {clock range} $scan_clock_chains {
        lassign $range first last
        set count [expr {$last - $first + 1}]
        set flops {}
        foreach inst [dict get $domains $clock] { lappend flops [list {*}[inst_centre $inst] $inst] }
        set flops [lsort -integer -index 1 $flops]
        set total [llength $flops]
        for {set strip 0} {$strip < $count} {incr strip} {
            set from [expr {$strip * $total / $count}]
            set to   [expr {($strip + 1) * $total / $count - 1}]
            set chain {}
            foreach entry [lsort -integer -index 0 [lrange $flops $from $to]] { lappend chain [lindex $entry 2] }
            if {![llength $chain]} { error "scan: chain [expr {$first + $strip}] is empty" }
            dict set chains [expr {$first + $strip}] [fix_ends $chain]
        }
    }

    # Wiring: scan_in to the first SI, each QN to the next SI, the last QN
    # to scan_out in place of the RTL's constant
    set file [open $report_dir/scan_chains.txt w]
    for {set index 0} {$index < $scan_chains} {incr index} {
        set chain [dict get $chains $index]
        set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
        foreach inst $chain {
            set scan_in_pin [$inst findITerm SI]
            $scan_in_pin connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_${index}_[$inst getName]"]
                $output connect $previous
            }
        }
        set scan_out_port [$block findBTerm "scan_out\[$index\]"]
        set old_net [$scan_out_port getNet]
        $scan_out_port disconnect
        $scan_out_port connect $previous
        # The RTL's constant net may also feed tie loads elsewhere; keeping the
        # port's name on it would short it to the port in a written netlist.
        if {$old_net ne "NULL" && [llength [$old_net getITerms]]} {
            $old_net rename "scan_out_${index}_constant"
        }
        drop_dangling $old_net
        puts $file [format "chain %2d  %5d flops  first %s  last %s" $index [llength $chain] \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    }
    close $file
    puts [exec cat $report_dir/scan_chains.txt]
}
