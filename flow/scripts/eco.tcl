# ==============================================================================
# eco.tcl    Timing ECO on the routed database: repairs and placement
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl

set input  [expr {[info exists ::env(ECO_INPUT)]  ? $::env(ECO_INPUT)  : "8_finish"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco_placed"}]

set ::clock_tree_built 1
load_stage $build_dir/$input.odb
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Sign-off's own SPEF files may be named instead of the finish stage's.
foreach corner {slow fast} {
    set variable ECO_SPEF_[string toupper $corner]
    set spef [expr {[info exists ::env($variable)] && $::env($variable) ne "" \
        ? $::env($variable) : "$build_dir/${input}_$corner.spef"}]
    read_spef -corner $corner $spef
}
report_stage ${output}_before routed

# The flow's SDC repairs input hold against arrivals 20 ps ahead of the port
# budget, to allow for the change from estimated to routed wires. The wires
# are extracted here, so the ECO times the budget that sign-off times (the
# SDC's own mode "eco": both modes' paths, scan_en free, no allowance).
set ::sdc_mode eco
source $::env(FLOW_SDC)

# ------------------------------------------------------------------------------
# Block margins
# ------------------------------------------------------------------------------
# The specification's timing section asks 10 ps of hold beyond the 8 ps
# uncertainty at every SRAM input, whose views are typical only, and slew
# 5% under the 320 ps limit. The extra hold is set as clock uncertainty on
# the macros' clock pins, so that only their input checks carry it.
set sram_hold_extra_ps 10
set eco_slew_margin_pct 5
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend sram_clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
}
if {[llength $sram_clock_pins] == 0} {
    error "eco: no SRAM clock pins found"
}
set_clock_uncertainty -hold [expr {8 + $sram_hold_extra_ps}] $sram_clock_pins

# At 889 ps the same section holds setup to release 1.0's +19.3 ps and the
# loops to its +27.3 ps (lanes) and +34.4 ps (histogram), each less 2%. The
# repair's margin covers the first, with 8 ps more for the nets that the ECO
# changes, whose estimated parasitics came out 7.4 ps short of the routed ones
# on a register's output; each loop's capture registers carry the rest of
# their floor as setup uncertainty over the SDC's 27 ps. The 833 ps grade
# holds them to zero.
if {$grade == 889} {
    set eco_setup_margin_ps 27
    set loop_extra_ps {g_lane*.u_lane.u_acs.* 7 u_hist.* 14}
} else {
    set eco_setup_margin_ps $setup_margin_ps
    set loop_extra_ps {}
}
foreach {pattern extra} $loop_extra_ps {
    set clock_pins {}
    foreach pin [all_registers -clock_pins] {
        if {[string match $pattern [get_full_name $pin]]} { lappend clock_pins $pin }
    }
    if {[llength $clock_pins] == 0} {
        error "eco: no loop registers match $pattern"
    }
    set_clock_uncertainty -setup [expr {27 + $extra}] $clock_pins
    puts "eco: [llength $clock_pins] clock pins of $pattern carry $extra ps of extra setup uncertainty"
}

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------
# The kit's three Vt flavours of a cell differ only in their implant layers
# (their LEF pins and obstructions are the same), so a cell that changes
# only its flavour keeps its place and its wires.
proc footprint {master_name} {
    return [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]
}
proc instance_state {inst} {
    return [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}

remove_fillers
set before_insts [dict create]
set before_masters [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [instance_state $inst]
    dict set before_masters [$inst getName] [[$inst getMaster] getName]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_pins $net]
}

# Cells of each row, for the in-place check of resized cells
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# An existing cell may change its size only where the larger cell fits in
# place, so that no cell of the routed layout moves. One that does not fit
# is set back and kept dont_touch, and the repairs run once more around it.
proc resized_out_of_place {} {
    global block before_insts before_masters row_cells core
    set misfits {}
    dict for {name state} $before_insts {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [footprint [[$inst getMaster] getName]] eq [lindex $state 0]} continue
        set box [$inst getBBox]
        set fits [expr {[$box xMax] <= [$core xMax]}]
        foreach entry [dict get $row_cells [$box yMin]] {
            lassign $entry low high other
            if {$other eq $name || $high <= [$box xMin] || $low >= [$box xMax]} continue
            set fits 0
            break
        }
        if {!$fits} { lappend misfits $name }
    }
    return $misfits
}

proc repair_round {} {
    global eco_setup_margin_ps eco_slew_margin_pct hold_margin
    repair_design -slew_margin $eco_slew_margin_pct -cap_margin $eco_slew_margin_pct
    repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 \
        -skip_buffer_removal -verbose
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -verbose
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
# The chain ends were chosen in the clock-tree stage. The ECO changes no scan
# connection, and only reports an end that has drifted past 30 ps since.
reorder_chain_ends 30 40 $report_dir/${output}_scan_ends.txt 0

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] && $::env(ECO_HOLD_MARGIN_PS) ne "" \
    ? $::env(ECO_HOLD_MARGIN_PS) : $eco_hold_margin_ps}]
set kept_size {}
foreach round {1 2 3} {
    repair_round
    set misfits [resized_out_of_place]
    puts "eco: round $round, [llength $misfits] resized cells do not fit in place"
    if {[llength $misfits] == 0} break
    foreach name $misfits {
        set old [dict get $before_masters $name]
        # Each corner's library holds the cell, so take the first match.
        replace_cell [get_cells $name] [lindex [get_lib_cells $old] 0]
        puts "eco: $name set back to $old"
        set_dont_touch [get_cells $name]
        lappend kept_size $name
    }
}
if {[llength [resized_out_of_place]] > 0} {
    error "eco: resized cells still do not fit in place: [resized_out_of_place]"
}

# ------------------------------------------------------------------------------
# Placement of new cells
# ------------------------------------------------------------------------------
# Only new cells may move. They keep one site clear on each side, so that
# they take no access point from the pins of the cells beside them.
set locked {}
set fresh {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before_insts [$inst getName]]} {
        lappend fresh $inst
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
if {[llength $fresh]} {
    set_placement_padding -instances [lmap inst $fresh { get_cells [$inst getName] }] -left 1 -right 1
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The ECO's own cells carry its prefix, so that the frozen check of sign-off
# can name them.
set count 0
foreach inst $fresh {
    $inst rename eco_[$inst getName]
    incr count
}
puts "eco: $count cells inserted"

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------
set changed_insts [dict create]
set moved {}
set resized {}
set swapped {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name]} continue
    set old [dict get $before_insts $name]
    set new [instance_state $inst]
    if {[lrange $old 1 end] ne [lrange $new 1 end]} { lappend moved $name }
    if {[lindex $old 0] ne [lindex $new 0]} { lappend resized $name }
    if {[lindex $old 0] eq [lindex $new 0] && [dict get $before_masters $name] ne [[$inst getMaster] getName]} {
        lappend swapped $name
    }
    if {$old ne $new} { dict set changed_insts $name 1 }
}
if {[llength $moved] > 0} {
    error "eco: cells of the routed layout moved: $moved"
}
foreach inst $fresh { dict set changed_insts [$inst getName] 1 }

set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set redo [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    if {!$redo} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set redo 1
                break
            }
        }
    }
    if {!$redo} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}

# ------------------------------------------------------------------------------
# Guides and reports
# ------------------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $report_dir/${output}_congestion.rpt

set file [open $build_dir/${output}_nets.txt w]
puts $file "# Nets that the ECO routes again, one a line (written by eco.tcl)"
foreach name $rerouted { puts $file $name }
close $file

set file [open $report_dir/${output}_summary.txt w]
puts $file [format "%-16s %6d" cells_inserted $count]
puts $file [format "%-16s %6d" cells_resized  [llength $resized]]
puts $file [format "%-16s %6d" cells_vt_swap  [llength $swapped]]
puts $file [format "%-16s %6d" kept_size      [llength $kept_size]]
puts $file [format "%-16s %6d" nets_rerouted  [llength $rerouted]]
close $file
puts "eco: [llength $resized] resized, [llength $swapped] Vt swaps, [llength $rerouted] nets to route"

report_stage $output routed
save_stage $output
