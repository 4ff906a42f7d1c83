# ==============================================================================
# scan_reorder.tcl    Moves late or early scan chain ends
# ==============================================================================
# The ends of a chain are port registers, whose clock arrival must stay near
# the mean of their clock's registers. Where the built tree leaves an end too
# far off, the nearest chain member within a short window that is well inside
# the limit moves to that end. The shift order changes, the function does not.

# Scan inputs reached from a net through buffers, in the order found
proc scan_loads {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst findITerm SI] ne "NULL"} {
                if {[[$iterm getMTerm] getName] eq "SI"} { lappend found $iterm }
                continue
            }
            if {![string match {BUF*} [[$inst getMaster] getName]]} continue
            foreach pin [$inst getITerms] {
                if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend queue [$pin getNet] }
            }
        }
    }
    return $found
}

# Flops of chain INDEX from scan_in to scan_out
proc chain_flops {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while {[llength $flops] <= 100000} {
        set loads [scan_loads $net]
        set next ""
        foreach load $loads {
            if {[string match *dbITerm* $load]} { set next [$load getInst] }
        }
        if {$next eq ""} break
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    return $flops
}

# Input pin or port that carries the chain's last QN towards scan_out
proc scan_out_sink {index} {
    set block [ord::get_db_block]
    set port [$block findBTerm "scan_out\[$index\]"]
    set sink $port
    set net [$port getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]]} break
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { set sink $pin }
        }
        set net [$sink getNet]
    }
    return $sink
}

proc reconnect {pin net} {
    $pin disconnect
    $pin connect $net
}

# Buffers that fed only a moved scan input, back to the first loaded net
proc drop_unloaded_buffers {net} {
    set dropped 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { return $dropped }
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match {BUF*} [[$driver getMaster] getName]]} { return $dropped }
        set upstream NULL
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal]} { set upstream [$pin getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr dropped
        set net $upstream
    }
    return $dropped
}

# Clock arrival of every register, off its clock's mean at the worst corner
proc register_offsets {} {
    set offsets {}
    foreach clock [all_clocks] {
        lassign [::clock_arrival::measure $clock] name pins means
        dict for {pin corners} $pins {
            set off 0.0
            dict for {corner time} $corners {
                set off [expr {max($off, abs($time - [dict get $means $corner]))}]
            }
            dict set offsets [[sta::sta_to_db_inst [$pin instance]] getName] [sta::time_sta_ui $off]
        }
    }
    return $offsets
}

proc reorder_chain_ends {limit_ps window file_name {apply 1}} {
    global scan_chains scan_no_tail scan_no_end
    set offsets [register_offsets]
    set file [open $file_name w]
    set moves 0
    set dropped 0
    for {set index 0} {$index < $scan_chains} {incr index} {
        set flops [chain_flops $index]
        set count [llength $flops]
        if {$count < 3} { error "scan reorder: chain $index has $count flops" }
        foreach {end step patterns} [list 0 1 $scan_no_end [expr {$count - 1}] -1 [concat $scan_no_tail $scan_no_end]] {
            set flop [lindex $flops $end]
            set name [$flop getName]
            if {![dict exists $offsets $name]} { error "scan reorder: no clock arrival for $name" }
            set off [dict get $offsets $name]
            if {$off <= $limit_ps} continue
            set best ""
            for {set step_count 1} {$step_count <= $window} {incr step_count} {
                set position [expr {$end + $step * $step_count}]
                if {$position <= 0 || $position >= $count - 1} break
                set other [lindex $flops $position]
                if {[matches_any $other $patterns] || ![dict exists $offsets [$other getName]]} continue
                set other_off [dict get $offsets [$other getName]]
                # The nearest member well inside the limit keeps the wires short.
                if {$other_off <= $limit_ps / 2.0} {
                    set best [list $position $other_off]
                    break
                }
                if {$best eq "" || $other_off < [lindex $best 1]} { set best [list $position $other_off] }
            }
            if {$best eq "" || [lindex $best 1] >= $limit_ps} {
                puts $file [format "chain %2d %s %s %.1f ps off the mean, no member within %d is nearer" \
                    $index [expr {$end ? "tail" : "head"}] $name $off $window]
                continue
            }
            lassign $best position other_off
            set moved [lindex $flops $position]
            if {!$apply} {
                incr moves
                puts $file [format "chain %2d %s %s %.1f ps off the mean, %s at %.1f ps would replace it" \
                    $index [expr {$end ? "tail" : "head"}] $name $off [$moved getName] $other_off]
                continue
            }
            set before [[$moved findITerm SI] getNet]
            set after_pin [[lindex $flops [expr {$position + 1}]] findITerm SI]
            set after_old [$after_pin getNet]
            if {$end == 0} {
                # scan_in -> moved -> old head ... -> member before -> member after
                set head_net [[$flop findITerm SI] getNet]
                reconnect $after_pin $before
                reconnect [$moved findITerm SI] $head_net
                reconnect [$flop findITerm SI] [[$moved findITerm QN] getNet]
                set flops [linsert [lreplace $flops $position $position] 0 $moved]
            } else {
                # ... member before -> member after ... old tail -> moved -> scan_out
                set sink [scan_out_sink $index]
                set tail_net [$sink getNet]
                reconnect $after_pin $before
                reconnect [$moved findITerm SI] $tail_net
                reconnect $sink [[$moved findITerm QN] getNet]
                set flops [lreplace $flops $position $position]
                lappend flops $moved
            }
            incr dropped [drop_unloaded_buffers $after_old]
            incr moves
            puts $file [format "chain %2d %s %s %.1f ps off the mean, replaced by %s at %.1f ps" \
                $index [expr {$end ? "tail" : "head"}] $name $off [$moved getName] $other_off]
        }
    }
    if {$apply} {
        puts $file "$moves chain ends moved, $dropped unloaded buffers removed"
    } else {
        puts $file "$moves chain ends would move, none moved"
    }
    close $file
    puts [exec cat $file_name]
    return $moves
}
