# ==============================================================================
# eco.tcl    Timing ECO on the routed database
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl

set input  [expr {[info exists ::env(ECO_INPUT)]  ? $::env(ECO_INPUT)  : "8_finish"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco"}]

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

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# ECO_ROUTE = 1 routes new and changed cells: the incremental global route
# ends after the repairs, and the detailed route runs over the whole die. On
# run 08's layout that route stopped three times on untouched scan-enable
# pins without an access point (DRT-1231), and the end of the incremental
# global route took the wires of a cell that changed only its Vt flavour.
# With ECO_ROUTE = 0 (the default) the incremental global route is opened,
# since the resizer's cell swaps report to it (and crash without it), and
# the ECO fails if its repairs changed more than Vt flavours. The resizer's
# swaps took their cells' wires even so, so this session only writes the Vt
# swaps, and eco_apply.tcl makes them on the input database in a session of
# its own, which keeps every wire.
set eco_route [expr {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "1"}]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
# A chain end further than 30 ps from its clock's mean arrival (two thirds of
# sign-off's 5% of the period) swaps with a member among the next 40.
reorder_chain_ends 30 40 $report_dir/${output}_scan_ends.txt

# The extracted wires slow some nets past the slew limit that the estimates
# kept, such as chain tails that also drive an output buffer.
repair_design
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
# Each cell that the ECO inserts costs a detailed route over the whole die,
# whose pin access failed on untouched scan-enable pins three times in run 08
# (DRT-1231), so the margin can be set by ECO_HOLD_MARGIN_PS.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] && $::env(ECO_HOLD_MARGIN_PS) ne "" \
    ? $::env(ECO_HOLD_MARGIN_PS) : $eco_hold_margin_ps}]
repair_timing -hold -hold_margin $hold_margin -verbose

# Only new and resized cells may move; the rest keep their wires. New and
# resized cells keep one site clear on each side, so that they take no
# access point from the pins of the cells beside them (run 06's ECO route
# stopped with DRT-1231 on a scan input next to a new buffer).
set locked {}
set fresh {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $before_insts $name] ||
        [lindex [dict get $before_insts $name] 0] ne [footprint [[$inst getMaster] getName]]} {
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

# ------------------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------------------
set changed_insts [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_insts $name] || [dict get $before_insts $name] ne [instance_state $inst]} {
        dict set changed_insts $name 1
    }
}
set rerouted [dict create]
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
    dict set rerouted $name 1
}

# The cells that abut a new or moved cell in its row lose access points to
# it; their signal nets are routed again too (clock nets keep their wires), so that the router looks for new
# access to their pins rather than stopping on the old wires (DRT-1231).
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set by_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set neighbours 0
foreach name [dict keys $changed_insts] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    if {![dict exists $by_row [$box yMin]]} continue
    set low  [expr {[$box xMin] - $site_width}]
    set high [expr {[$box xMax] + $site_width}]
    foreach entry [dict get $by_row [$box yMin]] {
        lassign $entry other_low other_high other
        if {$other_high < $low || $other_low > $high} continue
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" ||
                [dict exists $rerouted [$net getName]]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            dict set rerouted [$net getName] 1
            incr neighbours
        }
    }
}
# Pins that the router found without an access point in an earlier try of
# this ECO (DRT-1231, one "inst/pin" a line, as the router prints them): the
# signal nets of their cells are routed again too, when there is a route.
set access_nets 0
if {[dict size $rerouted] > 0 && [info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
    set handle [open $::env(ECO_REROUTE_PINS)]
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        # The database keeps the escapes of the netlist's names, as the router prints them.
        set inst_name [string range $line 0 [expr {[string last / $line] - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "eco: no cell $inst_name for the pin $line" }
        # The pin's own net, and the cell's other signal nets but its clock
        set pin_name [string range $line [expr {[string last / $line] + 1}] end]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted [$net getName]]} continue
            if {[$net getSigType] eq "CLOCK" && [[$iterm getMTerm] getName] ne $pin_name} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            dict set rerouted [$net getName] 1
            incr access_nets
        }
    }
    close $handle
}
set touched [dict size $rerouted]
puts "eco: [dict size $changed_insts] cells new, moved or resized, $touched nets to reroute\
    ($neighbours of them on the cells beside those, $access_nets on cells whose pins had no access point)"

# ------------------------------------------------------------------------------
# Reroute
# ------------------------------------------------------------------------------
if {!$eco_route && $touched > 0} {
    error "eco: the repairs changed [dict size $changed_insts] cells beyond their Vt flavour\
        and $touched nets need a route, which runs only with ECO_ROUTE=1"
}
if {!$eco_route} {
    set swaps {}
    dict for {name master} $before_masters {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
            lappend swaps "$name [[$inst getMaster] getName]"
        }
    }
    set file [open $build_dir/${output}_swaps.txt w]
    puts $file "# Vt swaps of the ECO on $input, one \"instance master\" a line (written by eco.tcl)"
    foreach swap $swaps { puts $file $swap }
    close $file
    puts "eco: [llength $swaps] Vt swaps written to ${output}_swaps.txt"
    exit 0
}
global_route -end_incremental -congestion_report_file $report_dir/${output}_congestion.rpt
# A round that changed nothing keeps the finish stage's wiring as it is.
if {$touched > 0} {
    detailed_route -output_drc $report_dir/${output}_drc.rpt -or_seed 1 -verbose 1
} else {
    puts "eco: nothing changed, no detailed route"
}
if {![design_is_routed -verbose]} {
    error "eco: some nets are left unrouted"
}

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------
set fill_cells {}
foreach flavour $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect_supplies
check_placement -verbose
check_supply_pins
save_stage $output
