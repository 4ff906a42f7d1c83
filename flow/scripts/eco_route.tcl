# ==============================================================================
# eco_route.tcl    Routes only the nets that the ECO changed
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl

set input  [expr {[info exists ::env(ECO_INPUT)]  ? $::env(ECO_INPUT)  : "9_eco_placed"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco"}]

read_views notiming
read_db $build_dir/$input.odb
set block [ord::get_db_block]

set rerouted [dict create]
set file [open $build_dir/${input}_nets.txt]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    dict set rerouted $line 1
}
close $file

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------
# A detailed route on the whole routed die re-examines every net from the
# ends of its wires, and on run 08's layout it stopped three times on
# untouched scan-enable pins without an access point (DRT-1231). Each net
# that the ECO did not change is therefore held as a special net for the
# route: its shapes are copied into special wiring, which the router keeps
# as fixed obstructions. Its own wire is detached for the route, because
# special nets came out of the router without their wires. Afterwards the
# copies go, the wire is attached again and the net is an ordinary one, so
# its wiring is exactly the routed layout's. The router would read a held net's global route
# guides too and stop on them (DRT-0218), so they are cleared; the held
# wires need them no more.

# A held wire on M1 or M2 over a cell that the ECO placed can cover every
# access point of its pins, and the router cannot move it (two M2 shorts
# in the first trial). Nets with such a shape within one site of an ECO
# cell are routed again as well, on their own global route guides.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set bin_size 2000
set eco_boxes [dict create]
foreach inst [$block getInsts] {
    if {![string match eco_* [$inst getName]]} continue
    set box [$inst getBBox]
    set box [list [expr {[$box xMin] - $site_width}] [$box yMin] [expr {[$box xMax] + $site_width}] [$box yMax]]
    for {set x [expr {[lindex $box 0] / $bin_size}]} {$x <= [lindex $box 2] / $bin_size} {incr x} {
        for {set y [expr {[lindex $box 1] / $bin_size}]} {$y <= [lindex $box 3] / $bin_size} {incr y} {
            dict lappend eco_boxes $x,$y $box
        }
    }
}

proc over_eco_cell {record} {
    global eco_boxes bin_size
    lassign $record kind object layer_name x1 y1 x2 y2
    if {$layer_name ni {M1 M2 V1}} { return 0 }
    for {set x [expr {$x1 / $bin_size}]} {$x <= $x2 / $bin_size} {incr x} {
        for {set y [expr {$y1 / $bin_size}]} {$y <= $y2 / $bin_size} {incr y} {
            if {![dict exists $eco_boxes $x,$y]} continue
            foreach box [dict get $eco_boxes $x,$y] {
                lassign $box bx1 by1 bx2 by2
                if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { return 1 }
            }
        }
    }
    return 0
}

# The path iterator reuses one shape, so each is copied out as it comes:
# kind, via or layer, layer name, box.
proc net_shapes {net} {
    set records {}
    set path_iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set layer_name [[$via getBottomLayer] getName]
                if {$layer_name eq "M1"} { set layer_name V1 }
                lappend records [list via $via $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            } else {
                set layer [$shape getTechLayer]
                lappend records [list wire $layer [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    return $records
}

proc hold_net {net records} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach record $records {
        lassign $record kind object layer_name x1 y1 x2 y2
        if {$kind eq "via"} {
            set via_box [$object getBBox]
            odb::dbSBox_create $swire $object [expr {$x1 - [$via_box xMin]}] [expr {$y1 - [$via_box yMin]}] NONE
        } else {
            odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE
        }
    }
}

set held {}
set uncovered {}
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $rerouted [$net getName]]} continue
    set records [net_shapes $net]
    set covers 0
    foreach record $records {
        if {[over_eco_cell $record]} {
            set covers 1
            break
        }
    }
    if {$covers} {
        odb::dbWire_destroy [$net getWire]
        dict set rerouted [$net getName] 1
        lappend uncovered [$net getName]
        continue
    }
    hold_net $net $records
    incr held_shapes [llength $records]
    set wire [$net getWire]
    $wire detach
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire]
}
puts "eco_route: [llength $held] nets held with $held_shapes shapes, [dict size $rerouted] nets to route\
    ([llength $uncovered] of them for wires over ECO cells)"

# ------------------------------------------------------------------------------
# Pin access catalog
# ------------------------------------------------------------------------------
# The database keeps the main route's pin access, in which new and resized
# cells have no entry (index -1). A route on that mixed catalog ended, after
# routing clean, with no preferred access point for a pin (DRT-0300). The
# catalog is cleared, so that the router computes pin access afresh for
# every cell, as in the main route.
set masters [dict create]
set slots 1
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
    $inst setPinAccessIdx -1
}
set pin_access_slots 0
dict for {name master} $masters {
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            for {set index 0} {$index < $slots} {incr index} { $mpin clearPinAccess $index }
            incr pin_access_slots
        }
    }
}
foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
puts "eco_route: pin access cleared in $slots slots on $pin_access_slots pins of [dict size $masters] masters"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
set_routing_layers -signal M2-M7 -clock M4-M7
if {[dict size $rerouted] > 0} {
    detailed_route -output_drc $report_dir/${output}_drc.rpt -or_seed 1 -drc_report_iter_step 1 -verbose 1
}

# ------------------------------------------------------------------------------
# Release held nets
# ------------------------------------------------------------------------------
foreach entry $held {
    lassign $entry net wire
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
    $wire attach $net
}

set markers 0
if {[file exists $report_dir/${output}_drc.rpt]} {
    set file [open $report_dir/${output}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "eco_route: $markers router violations"
set file [open $report_dir/${output}_route.txt w]
puts $file [format "%-18s %6d" nets_held [llength $held]]
puts $file [format "%-18s %6d" nets_routed [dict size $rerouted]]
puts $file [format "%-18s %6d" nets_over_eco_cells [llength $uncovered]]
puts $file [format "%-18s %6d" router_violations $markers]
close $file
if {$markers > 0} {
    error "eco_route: $markers router violations (see ${output}_drc.rpt)"
}
if {![design_is_routed -verbose]} {
    error "eco_route: some nets are left unrouted"
}

global_connect_supplies
check_placement -verbose
check_supply_pins
save_stage $output
