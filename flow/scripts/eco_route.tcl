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

# Nets that the sign-off's routing check named on an earlier round of this
# ECO are routed again as well (committed list, ECO_EXTRA_NETS).
set extra_file [expr {[info exists ::env(ECO_EXTRA_NETS)] ? $::env(ECO_EXTRA_NETS) : "flow/eco_route_nets.txt"}]
set extra_nets 0
if {[file exists $extra_file]} {
    set file [open $extra_file]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        # The database escapes bus brackets in flat net names.
        if {[$block findNet $line] eq "NULL" && [string first "\\" $line] < 0} {
            set line [string map {\[ \\\[ \] \\\]} $line]
        }
        if {[$block findNet $line] eq "NULL"} { error "eco_route: $extra_file names $line, which is no net" }
        if {![dict exists $rerouted $line]} { incr extra_nets }
        dict set rerouted $line 1
    }
    close $file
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

# The router keeps the held wiring as fixed shapes but does not check every
# rule against it: on run 11's layout its route was clean while sign-off
# found 32 corner-spacing and end-of-line markers between routed and held
# nets. After each pass the routed nets' surroundings are therefore checked
# with the router's own rule checker on the ordinary nets, and the nets of
# each marker that touches a routed net, both sides, are routed again in the
# next pass with the rest held. A held net's guides are kept aside, so that
# it can be routed on them in a later pass.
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

# Boxes around the routed nets' wires, 2 um larger on each side, merged
# where they overlap, so that the checker reads a few regions and not the
# whole die (a check of the whole die ran out of the machine's memory).
proc check_boxes {names} {
    global block
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    set die [$block getDieArea]
    set boxes {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
        set records [net_shapes $net]
        if {[llength $records] == 0} continue
        set x1 [lindex $records 0 3]
        set y1 [lindex $records 0 4]
        set x2 [lindex $records 0 5]
        set y2 [lindex $records 0 6]
        foreach record $records {
            lassign $record kind object layer_name a1 b1 a2 b2
            set x1 [expr {min($x1, $a1)}]
            set y1 [expr {min($y1, $b1)}]
            set x2 [expr {max($x2, $a2)}]
            set y2 [expr {max($y2, $b2)}]
        }
        lappend boxes [list [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
            [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
    }
    set merged 1
    while {$merged} {
        set merged 0
        set out {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set joined 0
            for {set i 0} {$i < [llength $out]} {incr i} {
                lassign [lindex $out $i] a1 b1 a2 b2
                if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} {
                    lset out $i [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
                    set joined 1
                    set merged 1
                    break
                }
            }
            if {!$joined} { lappend out $box }
        }
        set boxes $out
    }
    # A box over a third of the die is halved along its longer side.
    set limit [expr {([$die xMax] - [$die xMin]) * double([$die yMax] - [$die yMin]) / 3.0}]
    set out {}
    while {[llength $boxes] > 0} {
        set box [lindex $boxes 0]
        set boxes [lrange $boxes 1 end]
        lassign $box x1 y1 x2 y2
        if {($x2 - $x1) * double($y2 - $y1) <= $limit} {
            lappend out $box
        } elseif {$x2 - $x1 >= $y2 - $y1} {
            set xm [expr {($x1 + $x2) / 2}]
            lappend boxes [list $x1 $y1 $xm $y2] [list $xm $y1 $x2 $y2]
        } else {
            set ym [expr {($y1 + $y2) / 2}]
            lappend boxes [list $x1 $y1 $x2 $ym] [list $x1 $ym $x2 $y2]
        }
    }
    return $out
}

# Markers of the checker that name a net in routed, with every signal net
# that each names
proc check_markers {report routed} {
    set file [open $report]
    set text [read $file]
    close $file
    set markers 0
    set nets [dict create]
    foreach chunk [regexp -all -inline -line {^\s*srcs:.*$} $text] {
        set names {}
        foreach {all name} [regexp -all -inline {net:(\S+)} $chunk] {
            if {$name in {VDD VSS}} continue
            lappend names $name
        }
        # Spacing between two nets only: the checker also marks single nets
        # and pairs at the supply straps that the sign-off check does not
        # count, and that no route of these nets changes.
        set names [lsort -unique $names]
        if {[llength $names] < 2} continue
        set touches 0
        foreach name $names { if {[dict exists $routed $name]} { set touches 1 } }
        if {!$touches} continue
        incr markers
        foreach name $names { dict set nets $name 1 }
    }
    return [list $markers $nets]
}

set saved_guides [dict create]
set max_passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 3}]
set route_set $rerouted
set routed_any [dict create]
set uncovered {}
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
        if {[$net getWire] eq "NULL"} continue
        set records [net_shapes $net]
        if {$pass == 1} {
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
        ([llength $uncovered] of them for wires over ECO cells)"
    if {$pass == 1} { set nets_held_first [llength $held] }

    clear_pin_access
    detailed_route -output_drc $report_dir/${output}_drc_$pass.rpt -or_seed 1 -drc_report_iter_step 1 -verbose 1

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
    set found 0
    set next [dict create]
    set boxes [check_boxes [dict keys $route_set]]
    set index 0
    foreach box $boxes {
        incr index
        set report $report_dir/${output}_check_${pass}_$index.rpt
        file delete $report
        drt::check_drc -output_file $report -box $box
        if {![file exists $report]} { error "eco_route: the checker wrote no $report" }
        lassign [check_markers $report $route_set] markers nets
        incr found $markers
        dict for {name value} $nets { dict set next $name 1 }
    }
    lappend pass_lines [format "pass %d: %d nets routed, %d held, router markers %d, checked in %d regions, markers on routed nets %d" \
        $pass [dict size $route_set] [llength $held] $pass_markers [llength $boxes] $found]
    puts "eco_route: [lindex $pass_lines end]"
    set check_left $found
    if {$found == 0 || $pass_markers > 0} break
    set route_set $next
}
set markers $router_markers
puts "eco_route: $markers router violations"
set file [open $report_dir/${output}_route.txt w]
puts $file [format "%-18s %6d" nets_held $nets_held_first]
puts $file [format "%-18s %6d" nets_rerouted [dict size $routed_any]]
puts $file [format "%-18s %6d" nets_changed [expr {[dict size $rerouted] - $extra_nets}]]
puts $file [format "%-18s %6d" nets_from_signoff $extra_nets]
puts $file [format "%-18s %6d" nets_over_eco_cells [llength $uncovered]]
puts $file [format "%-18s %6d" router_violations $markers]
puts $file [format "%-18s %6d" check_markers_left $check_left]
foreach line $pass_lines { puts $file $line }
close $file
if {$markers > 0} {
    error "eco_route: $markers router violations (see ${output}_drc_*.rpt)"
}
# Markers that the checker still finds are reported and left to the
# sign-off's routing check, which judges the layout.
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
