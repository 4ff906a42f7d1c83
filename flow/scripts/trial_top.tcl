# ==============================================================================
# trial_top.tcl    Trial chip top routed to the msd abstract
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl

set abstract $::env(TRIAL_LEF)
set report   $report_dir/trial_top.txt
set drc_file $report_dir/trial_top_drc.rpt
file delete -force $report $drc_file

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $abstract

set db     [ord::get_db]
set tech   [$db getTech]
set units  [$tech getDbUnitsPerMicron]
set master [$db findMaster $design_top]
if {$master eq "NULL"} { error "trial_top: no MACRO $design_top in $abstract" }

# ------------------------------------------------------------------------------
# Die and block
# ------------------------------------------------------------------------------
# The margin (8.64 um) is a whole number of every layer's track pitch and of
# the row height, so that the block's pins fall on the top's own tracks.
set margin [expr {round(8.64 * $units)}]
set width  [$master getWidth]
set height [$master getHeight]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip trial_top]
$block setDieArea  [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
$block setCoreArea [odb::new_Rect $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

set inst [odb::dbInst_create $block $master u_$design_top]
$inst setLocation $margin $margin
$inst setPlacementStatus FIRM

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# One port a block pin, of the pin's size and layer, on the same track at
# the facing die edge, so that each net is one straight wire.
set top_x [expr {$width + 2 * $margin}]
set top_y [expr {$height + 2 * $margin}]
set signal_nets {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set net [odb::dbNet_create $block $name]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]
    $bterm setSigType [$mterm getSigType]
    [$inst findITerm $name] connect $net
    lappend signal_nets $net

    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    set x1 [expr {[$box xMin] + $margin}]
    set y1 [expr {[$box yMin] + $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    if {[$box xMin] == 0} {
        set rect [list 0 $y1 [expr {$x2 - $x1}] $y2]
    } elseif {[$box xMax] == $width} {
        set rect [list [expr {$top_x - ($x2 - $x1)}] $y1 $top_x $y2]
    } elseif {[$box yMin] == 0} {
        set rect [list $x1 0 $x2 [expr {$y2 - $y1}]]
    } elseif {[$box yMax] == $height} {
        set rect [list $x1 [expr {$top_y - ($y2 - $y1)}] $x2 $top_y]
    } else {
        error "trial_top: pin $name does not touch the block's edge"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}$rect
    $bpin setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Supply grid
# ------------------------------------------------------------------------------
foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

proc pin_boxes {master name layer_name} {
    set boxes {}
    foreach mpin [[$master findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq $layer_name} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort -integer -index 0 $boxes]
}
proc microns {value} { expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])} }

# One M8 bar a net in the margin, VDD south and VSS north of the block,
# each running to both die edges, where it is the top's supply pin. Every
# block supply pin gets an M9 strap of its own width over it, from its
# net's bar to the far edge of the block, so that no strap crosses the bar
# of the other net. The grid is drawn here rather than by pdngen, which
# cuts its M9 stripes wherever the block has M9 shapes, its supply pins too.
set bar_layer   [$tech findLayer M8]
set strap_layer [$tech findLayer $pdn_pin_layer]
set via         [$tech findVia VIA89]
set bar_width   [expr {round(1.6 * $units)}]
set bar_gap     [expr {round(2.0 * $units)}]
foreach {lower upper pitch} $pdn_cut_pitch {
    if {$lower eq [$bar_layer getName] && $upper eq $pdn_pin_layer} {
        set cut_pitch [expr {round([lindex $pitch 0] * $units)}]
    }
}
set bars [dict create \
    VDD [list [expr {$margin - $bar_gap - $bar_width}] [expr {$margin - $bar_gap}]] \
    VSS [list [expr {$margin + $height + $bar_gap}] [expr {$margin + $height + $bar_gap + $bar_width}]]]

foreach name {VDD VSS} {
    set net [$block findNet $name]
    set swire [odb::dbSWire_create $net ROUTED]
    lassign [dict get $bars $name] bar_y1 bar_y2
    odb::dbSBox_create $swire $bar_layer 0 $bar_y1 $top_x $bar_y2 STRIPE

    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach edge [list 0 [expr {$top_x - $bar_width}]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $bar_layer $edge $bar_y1 [expr {$edge + $bar_width}] $bar_y2
        $bpin setPlacementStatus FIRM
    }

    set rects [pin_boxes $master $name $pdn_pin_layer]
    if {![llength $rects]} { error "trial_top: no $pdn_pin_layer shape of $name in $abstract" }
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set x1 [expr {$x1 + $margin}]
        set x2 [expr {$x2 + $margin}]
        if {$name eq "VDD"} {
            odb::dbSBox_create $swire $strap_layer $x1 $bar_y1 $x2 [expr {$margin + $height}] STRIPE
        } else {
            odb::dbSBox_create $swire $strap_layer $x1 $margin $x2 $bar_y2 STRIPE
        }
        # Cuts at the deck's pitch over the crossing, clear of its edges
        for {set x [expr {$x1 + $cut_pitch / 2}]} {$x + $cut_pitch / 2 <= $x2} {incr x $cut_pitch} {
            for {set y [expr {$bar_y1 + $cut_pitch / 2}]} {$y + $cut_pitch / 2 <= $bar_y2} {incr y $cut_pitch} {
                odb::dbSBox_create $swire $via $x $y STRIPE
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Signal route
# ------------------------------------------------------------------------------
# The router prints its count of violations only at verbose level 1, into
# a log of its own that the checks below read.
set route_log $report_dir/trial_top_route.log
set_routing_layers -signal [join $route_layers -]
global_route
utl::redirectFileBegin $route_log
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
utl::redirectFileEnd

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set failures {}
set lines {}

# Router violations
set file [open $route_log]
set route_text [read $file]
close $file
set counts [regexp -all -inline {Number of violations = (\d+)} $route_text]
if {![llength $counts]} {
    lappend failures "no count of violations in $route_log"
    set violations "none reported"
} else {
    set violations [lindex $counts end]
    if {$violations != 0} { lappend failures "$violations routing violations (see $drc_file)" }
}
lappend lines [format "%-34s %s" "Router violations" $violations]

# Every signal net connects its port to its block pin: wire shapes, vias and
# both pin shapes on one connected piece of metal.
proc box_list {box dx dy} {
    list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
}

proc wire_shapes {wire} {
    set shapes {}
    set links {}
    set length 0
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set point {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set point {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set next [lrange [$decoder getPoint] 0 1]
            set half [expr {[$layer getWidth] / 2}]
            if {[llength $point]} {
                lassign $point x1 y1
                lassign $next x2 y2
                incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
                lappend shapes [list [$layer getName] [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                    [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
            }
            set point $next
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set first [llength $shapes]
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getType] ne "ROUTING"} continue
                lappend shapes [box_list $box {*}$point]
            }
            for {set index [expr {$first + 1}]} {$index < [llength $shapes]} {incr index} {
                lappend links [list $first $index]
            }
            set layer [expr {[$layer getName] eq [[$via getBottomLayer] getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            lassign [$decoder getRect] x1 y1 x2 y2
            lassign $point x y
            lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return [list $shapes $links $length]
}

# Union of shapes that touch on one layer or share a via; 1 when every
# terminal shape lands on the same piece.
proc connected {shapes links terminals} {
    set count [llength $shapes]
    for {set index 0} {$index < $count} {incr index} { set parent($index) $index }
    proc find {index} {
        upvar parent parent
        while {$parent($index) != $index} { set index $parent($index) }
        return $index
    }
    foreach link $links { set parent([find [lindex $link 0]]) [find [lindex $link 1]] }
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $shapes $first] layer1 ax1 ay1 ax2 ay2
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $shapes $second] layer2 bx1 by1 bx2 by2
            if {$layer1 eq $layer2 && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                set parent([find $first]) [find $second]
            }
        }
    }
    set roots {}
    foreach index $terminals { lappend roots [find $index] }
    expr {[llength [lsort -unique $roots]] == 1}
}

set location [$inst getLocation]
set open_nets {}
set wire_length 0
foreach net $signal_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend open_nets [$net getName]
        continue
    }
    lassign [wire_shapes $wire] shapes links length
    incr wire_length $length
    set terminals {}
    foreach bpin [[lindex [$net getBTerms] 0] getBPins] {
        foreach box [$bpin getBoxes] {
            lappend terminals [llength $shapes]
            lappend shapes [box_list $box 0 0]
        }
    }
    foreach mpin [[[lindex [$net getITerms] 0] getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend terminals [llength $shapes]
            lappend shapes [box_list $box {*}$location]
        }
    }
    if {![connected $shapes $links $terminals]} { lappend open_nets [$net getName] }
}
lappend lines [format "%-34s %d" "Signal nets" [llength $signal_nets]]
lappend lines [format "%-34s %d" "Nets open or unrouted" [llength $open_nets]]
lappend lines [format "%-34s %.1f um" "Signal wire length" [microns $wire_length]]
if {[llength $open_nets]} {
    lappend failures "[llength $open_nets] nets open or unrouted (first [lindex $open_nets 0])"
}

# ------------------------------------------------------------------------------
# Supply checks
# ------------------------------------------------------------------------------
# Each supply pin shape of the block lies wholly under a top strap of its
# own net and under none of the other net.
set uncovered {}
set shorted {}
set pin_count 0
foreach {name other} {VDD VSS VSS VDD} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
        lappend failures "block pin $name is not on net $name"
        continue
    }
    foreach net_name [list $name $other] {
        set straps($net_name) {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $pdn_pin_layer} continue
                lappend straps($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach rect [pin_boxes $master $name $pdn_pin_layer] {
        incr pin_count
        lassign $rect x1 y1 x2 y2
        lassign $location dx dy
        set pin [odb::newSetFromRect [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
        set where "$name at x = [microns [expr {$x1 + $dx}]] um"
        set rest $pin
        foreach strap $straps($name) { set rest [odb::subtractSet $rest [odb::newSetFromRect {*}$strap]] }
        if {[llength [odb::getRectangles $rest]]} { lappend uncovered $where }
        foreach strap $straps($other) {
            if {[llength [odb::getRectangles [odb::andSet $pin [odb::newSetFromRect {*}$strap]]]]} {
                lappend shorted $where
            }
        }
    }
}
lappend lines [format "%-34s %d" "Block supply pin shapes ($pdn_pin_layer)" $pin_count]
lappend lines [format "%-34s %d" "Shapes not covered by own strap" [llength $uncovered]]
lappend lines [format "%-34s %d" "Shapes under the other net" [llength $shorted]]
if {$pin_count == 0} { lappend failures "no $pdn_pin_layer supply pin shapes on the block" }
if {[llength $uncovered]} { lappend failures "supply pin shapes not covered: [join $uncovered {, }]" }
if {[llength $shorted]} { lappend failures "supply pin shapes under the other net: [join $shorted {, }]" }

# The grid's own connectivity check, with the block's pins as its loads
foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name} message]} {
        lappend failures "check_power_grid -net $name: $message"
        set result failed
    } else {
        set result passed
    }
    lappend lines [format "%-34s %s" "check_power_grid $name" $result]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set file [open $report w]
puts $file "# Generated by 'make trial-top' (flow/scripts/trial_top.tcl)."
puts $file "# Top of one $design_top from [file tail $abstract], [microns $top_x] x [microns $top_y] um,\
    block at ([microns $margin], [microns $margin]) um"
puts $file [join $lines \n]
foreach failure $failures { puts $file "FAIL $failure" }
puts $file "trial_top: [expr {[llength $failures] ? {FAIL} : {PASS}}]"
close $file
if {[llength $failures]} {
    error "trial_top: [join $failures {; }]"
}
