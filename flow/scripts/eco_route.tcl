# ==============================================================================
# eco_route.tcl    Routes only the nets that the ECO changed
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source $::env(FLOW_DIR)/scripts/eco_util.tcl

proc env_or {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set input  [env_or ECO_INPUT 9_eco_placed]
set output [env_or ECO_OUTPUT 9_eco]
set routed_list $build_dir/${output}_routed_nets.txt
set router_list $build_dir/${output}_router_marker_nets.txt
file delete $routed_list $router_list

read_views notiming
read_db $build_dir/$input.odb
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------
# The ECO's own list first, or the nets of the markers that the check found
# on an earlier round's database (ECO_NETS).
set rerouted [dict create]
foreach name [read_net_list [env_or ECO_NETS $build_dir/${input}_nets.txt]] { dict set rerouted $name 1 }

# Extra nets from a file (ECO_EXTRA_NETS), none by default
set extra_file [env_or ECO_EXTRA_NETS ""]
set extra_nets 0
if {$extra_file ne ""} {
    foreach name [read_net_list $extra_file] {
        if {![dict exists $rerouted $name]} { incr extra_nets }
        dict set rerouted $name 1
    }
}

# Nets that an earlier round of the ECO routed (ECO_ROUTED)
set routed_before [dict create]
set routed_file [env_or ECO_ROUTED ""]
if {$routed_file ne ""} {
    foreach name [read_net_list $routed_file] { dict set routed_before $name 1 }
}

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
# cell are routed again as well, on their own global route guides. A net
# that an earlier round routed already has its wires clear of the ECO cells'
# access points, so it is held unless it has a marker.

# The router also routes every ordinary net without a wire, listed or not.
# Such nets join the routed nets so that they are counted and checked (the
# Vt swap of run 12 left two unlisted nets without a wire).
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

# The router keeps the held wiring as fixed shapes but does not check every
# rule against it: on run 11's layout its route was clean while sign-off
# found 32 corner-spacing and end-of-line markers between routed and held
# nets. After each pass the routed nets' surroundings are therefore checked
# with the router's own rule checker on the ordinary nets, and the nets of
# each marker that touches a routed net, both sides, are routed again in the
# next pass (if more than one is set) or in the next check round, with the
# rest held. A held net's guides are kept aside, so that it can be routed on
# them in a later pass.
proc save_guides {net} {
    global saved_guides
    set name [$net getName]
    if {[dict exists $saved_guides $name]} return
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set saved_guides $name $guides
}

proc restore_guides {net} {
    global saved_guides
    set name [$net getName]
    if {![dict exists $saved_guides $name] || [llength [$net getGuides]] > 0} return
    foreach guide [dict get $saved_guides $name] {
        lassign $guide layer via_layer x1 y1 x2 y2 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
}

proc clear_pin_access {} {
    global block
    set masters [dict create]
    set slots 1
    foreach inst [$block getInsts] {
        dict set masters [[$inst getMaster] getName] [$inst getMaster]
        set slots [expr {max($slots, [$inst getPinAccessIdx] + 1)}]
        $inst setPinAccessIdx -1
    }
    set pins 0
    dict for {name master} $masters {
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                for {set index 0} {$index < $slots} {incr index} { $mpin clearPinAccess $index }
                incr pins
            }
        }
    }
    foreach access_point [$block getAccessPoints] { odb::dbAccessPoint_destroy $access_point }
    puts "eco_route: pin access cleared in $slots slots on $pins pins of [dict size $masters] masters"
}

# One pass a session. A second detailed route in the same session found no
# access point on pins that the first had reached: in run 17's second ECO
# trial the second pass stopped with DRT-0218 (guide not connected) on the
# one net that it routed again, and with 20 nets on seven of them, each after
# DRT-0215 (pin not covered by guide) on pins of unchanged cells. The check
# rounds of eco_converge.sh, each a session of its own, route the markers'
# nets again; ECO_ROUTE_PASSES sets more passes for a trial.
set saved_guides [dict create]
set max_passes [env_or ECO_ROUTE_PASSES 1]
set route_set $rerouted
set routed_any [dict create]
set uncovered {}
set unwired {}
set pass_lines {}
set check_left -1
set router_markers 0
set_routing_layers -signal M2-M7 -clock M4-M7
for {set pass 1} {$pass <= $max_passes} {incr pass} {
    set held {}
    set held_shapes 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $route_set $name]} {
            if {[$net getWire] ne "NULL" && $pass > 1} { odb::dbWire_destroy [$net getWire] }
            restore_guides $net
            continue
        }
        if {[$net getWire] eq "NULL"} {
            if {$pass == 1 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                dict set route_set $name 1
                lappend unwired $name
            }
            continue
        }
        set records [net_shapes $net]
        if {$pass == 1 && ![dict exists $routed_before $name]} {
            set covers 0
            foreach record $records {
                if {[over_eco_cell $record]} {
                    set covers 1
                    break
                }
            }
            if {$covers} {
                odb::dbWire_destroy [$net getWire]
                dict set route_set $name 1
                lappend uncovered $name
                continue
            }
        }
        hold_net $net $records
        incr held_shapes [llength $records]
        set wire [$net getWire]
        $wire detach
        save_guides $net
        $net clearGuides
        $net setSpecial
        lappend held [list $net $wire]
    }
    puts "eco_route: pass $pass: [llength $held] nets held with $held_shapes shapes, [dict size $route_set] nets to route\
        ([llength $uncovered] of them for wires over ECO cells, [llength $unwired] unlisted without a wire)"
    if {$pass == 1} { set nets_held_first [llength $held] }

    clear_pin_access
    # Markers against held wires outlast any number of iterations, and the
    # next pass or check round routes their nets, so the pass stops at 24.
    detailed_route -output_drc $report_dir/${output}_drc_$pass.rpt -or_seed 1 -drc_report_iter_step 1 -verbose 1 \
        -droute_end_iter 24

    foreach entry $held {
        lassign $entry net wire
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        $wire attach $net
    }
    set pass_markers 0
    if {[file exists $report_dir/${output}_drc_$pass.rpt]} {
        set file [open $report_dir/${output}_drc_$pass.rpt]
        set pass_markers [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
    }
    set router_markers $pass_markers
    dict for {name value} $route_set { dict set routed_any $name 1 }

    # Check the routed nets' surroundings with every net ordinary
    lassign [check_routed [dict keys $route_set] $route_set $report_dir/${output}_check_$pass] regions found_markers
    set found [llength $found_markers]
    lappend pass_lines [format "pass %d: %d nets routed, %d held, router markers %d, checked in %d regions, markers on routed nets %d" \
        $pass [dict size $route_set] [llength $held] $pass_markers $regions $found]
    puts "eco_route: [lindex $pass_lines end]"
    set check_left $found

    if {$pass_markers > 0} break
    if {$found == 0} break
    set route_set [dict create]
    foreach name [marker_nets $found_markers] { dict set route_set $name 1 }
}
# Every net takes its guides back, so that a later round can route a net
# that this one held.
dict for {name guides} $saved_guides { restore_guides [$block findNet $name] }

# Markers that the router leaves lie against held wires, which it cannot
# move. Their nets go to the check rounds of eco_converge.sh, which route
# both nets of each marker again in a session of their own.
set markers $router_markers
set router_nets {}
if {$markers > 0} {
    set router_nets [router_marker_nets $report_dir/${output}_drc_$pass.rpt]
    if {[llength $router_nets] == 0} {
        error "eco_route: $markers router violations on no signal net (see ${output}_drc_$pass.rpt)"
    }
}
write_net_list $router_list "Nets of the router's markers on $output.odb (written by eco_route.tcl)" $router_nets
puts "eco_route: $markers router violations on [llength $router_nets] nets"
set file [open $report_dir/${output}_route.txt w]
puts $file [format "%-18s %6d" nets_held $nets_held_first]
puts $file [format "%-18s %6d" nets_rerouted [dict size $routed_any]]
puts $file [format "%-18s %6d" nets_changed [expr {[dict size $rerouted] - $extra_nets}]]
puts $file [format "%-18s %6d" nets_from_signoff $extra_nets]
puts $file [format "%-18s %6d" nets_over_eco_cells [llength $uncovered]]
puts $file [format "%-18s %6d" nets_without_wire [llength $unwired]]
puts $file [format "%-18s %6d" router_violations $markers]
puts $file [format "%-18s %6d" check_markers_left $check_left]
foreach line $pass_lines { puts $file $line }
close $file
# This check misses markers against held wires, so the check in a session of
# its own (eco_check.tcl) decides whether the nets are routed again.
if {$check_left != 0} {
    puts "eco_route: $check_left checker markers on routed nets after $max_passes passes (see ${output}_check_*.rpt)"
}
if {![design_is_routed -verbose]} {
    error "eco_route: some nets are left unrouted"
}

global_connect_supplies
check_placement -verbose
check_supply_pins
save_stage $output
write_net_list $routed_list "Nets that eco_route.tcl routed into $output.odb (written by eco_route.tcl)" [dict keys $routed_any]
