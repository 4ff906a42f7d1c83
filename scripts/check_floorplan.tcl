# ==============================================================================
# check_floorplan.tcl    Holds a placed msd to its floorplan and scan plan
# ==============================================================================
# Run in openroad with CHECK_DB (a database from global placement on) and the
# flow's environment. SETTINGS and OUTLINE name the plan it is held to. Every
# rule prints PASS or FAIL; any FAIL ends the run with an error.
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(OUTLINE)

# CHECK_STAGE gpl: before detailed placement, where cells may still overlap
set check_stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set results {}
set failed  0
proc rule {name ok detail} {
    global results failed
    set line [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    lappend results $line
    if {!$ok} { incr failed }
}
proc near {a b} { expr {abs($a - $b) < 0.0015} }

read_views lef_only
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set die  [$block getDieArea]
set cx0 [um [$core xMin]]; set cy0 [um [$core yMin]]
set cx1 [um [$core xMax]]; set cy1 [um [$core yMax]]
set width  [expr {$cx1 - $cx0}]
set height [expr {$cy1 - $cy0}]
rule outline-core [expr {[near $width $core_width] && [near $height $core_height]}] \
    [format "core %.3f x %.3f um, frozen %.3f x %.3f" $width $height $core_width $core_height]
rule outline-die [expr {[near [um [$die xMax]] [expr {$cx1 + $core_margin}]] &&
    [near [um [$die yMax]] [expr {$cy1 + $core_margin}]] && [near $cx0 $core_margin] && [near $cy0 $core_margin]}] \
    [format "die %.3f x %.3f um" [um [$die xMax]] [um [$die yMax]]]
# The die is the outline that the top receives, so it carries the aspect,
# to within one site in width and one row in height.
set die_width  [expr {[um [$die xMax]] - [um [$die xMin]]}]
set die_height [expr {[um [$die yMax]] - [um [$die yMin]]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set aspect_off [expr {abs($die_width - $fp_aspect * $die_height)}]
rule outline-aspect [expr {$aspect_off <= [um $site_width] + $fp_aspect * $row_height + 1e-6}] \
    [format "die aspect %.4f, plan %.2f (width off by %.3f um)" [expr {$die_width / $die_height}] $fp_aspect $aspect_off]

set used 0.0
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
}
set utilization [expr {$used / ($width * $height)}]
rule utilization [expr {$utilization <= $fp_utilization_max}] \
    [format "%.1f%% of the core, at most %.0f%%" [expr {100 * $utilization}] [expr {100 * $fp_utilization_max}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set orient_name {R0 N R180 S MY FN MX FS}
set mid_x [expr {$cx0 + $width / 2}]
set mid_y [expr {$cy0 + $height / 2}]
set east_third [expr {$cx0 + 2 * $width / 3}]
foreach {leaf master orient region} $macro_plan {
    set found {}
    foreach inst $macros {
        if {[regexp "(^|\\.)${leaf}(\\.|\$)" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        rule "macro $leaf" 0 "[llength $found] instances found"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set x0 [um [$box xMin]]; set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]; set y1 [um [$box yMax]]
    set xc [expr {($x0 + $x1) / 2}]; set yc [expr {($y0 + $y1) / 2}]
    set actual [dict get $orient_name [$inst getOrient]]
    rule "macro-orient $leaf" [expr {$actual eq $orient && $actual in {N FN S FS}}] "$actual, plan $orient"
    # Flush means within one row: the lower edge sits on the row grid.
    set flush_south [expr {abs($y0 - $cy0) < $row_height}]
    set flush_north [expr {abs($cy1 - $y1) < $row_height && $y1 <= $cy1 + 0.0005}]
    switch $region {
        west_south { set ok [expr {[near $x0 $cx0] && $flush_south}] }
        west_north { set ok [expr {[near $x0 $cx0] && $flush_north}] }
        east_north { set ok [expr {$xc >= $east_third && $yc >= $mid_y}] }
        east_south { set ok [expr {$xc >= $east_third && $yc < $mid_y}] }
    }
    rule "macro-region $leaf" $ok [format "%s at (%.2f %.2f)" $region $x0 $y0]
    set site_dbu [ord::microns_to_dbu 0.054]
    set row_dbu  [ord::microns_to_dbu $row_height]
    set grid_dbu [ord::microns_to_dbu $mfg_grid]
    # Macros sit on the site grid in x and on the M4 track grid (their pin
    # stubs' layer) in y, which the row grid does not meet.
    set pitch_dbu  [ord::microns_to_dbu 0.048]
    set offset_dbu [ord::microns_to_dbu 0.012]
    set off_track 0
    foreach iterm [$inst getITerms] {
        if {!([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
        set pin [$iterm getBBox]
        if {(([$pin yMin] + [$pin yMax]) / 2 - $offset_dbu) % $pitch_dbu} { incr off_track }
    }
    rule "macro-grid $leaf" [expr {([$box xMin] - [$core xMin]) % $site_dbu == 0 &&
        $off_track == 0 && [$box xMin] % $grid_dbu == 0 && [$box yMin] % $grid_dbu == 0}] \
        "on the site and manufacturing grid, $off_track signal pins off the M4 tracks"

    # Keep-out: no row and no cell centre within the halo
    set hx0 [expr {$x0 - [lindex $macro_rows_halo 0]}]; set hx1 [expr {$x1 + [lindex $macro_rows_halo 0]}]
    set hy0 [expr {$y0 - [lindex $macro_rows_halo 1]}]; set hy1 [expr {$y1 + [lindex $macro_rows_halo 1]}]
    set intruders 0
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[um [$r xMax]] > $hx0 + 0.001 && [um [$r xMin]] < $hx1 - 0.001 &&
            [um [$r yMax]] > $hy0 + 0.001 && [um [$r yMin]] < $hy1 - 0.001} { incr intruders }
    }
    rule "macro-keepout-rows $leaf" [expr {$intruders == 0}] "$intruders rows inside the halo"
    if {$check_stage ne "place"} {
        lappend results [format "SKIP %-28s %s" "macro-keepout-cells $leaf" \
            "cells are not legalized before detailed placement; the rows above hold the halo"]
        continue
    }
    set intruders 0
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} continue
        set c [$cell getBBox]
        set px [um [expr {([$c xMin] + [$c xMax]) / 2}]]
        set py [um [expr {([$c yMin] + [$c yMax]) / 2}]]
        if {$px > $hx0 && $px < $hx1 && $py > $hy0 && $py < $hy1} { incr intruders }
    }
    rule "macro-keepout-cells $leaf" [expr {$intruders == 0}] "$intruders cells inside the halo"
}
rule macro-count [expr {[llength $macros] == [llength $macro_plan] / 4}] \
    "[llength $macros] macros, plan [expr {[llength $macro_plan] / 4}]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
lassign $route_layers lowest highest
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set dx1 [um [$die xMax]]; set dy1 [um [$die yMax]]
set half_span [expr {$pin_centre_span * $width / 2}]
# Each pin must face rows: a probe just inside the core may not fall on a
# macro or its halo.
set blocked_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend blocked_boxes [list [expr {[um [$box xMin]] - [lindex $macro_rows_halo 0]}] \
        [expr {[um [$box yMin]] - [lindex $macro_rows_halo 1]}] \
        [expr {[um [$box xMax]] + [lindex $macro_rows_halo 0]}] \
        [expr {[um [$box yMax]] + [lindex $macro_rows_halo 1]}]]
}
proc probe_blocked {x y} {
    foreach box $::blocked_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}
set facing_macro {}
set wrong_side {}
set wrong_layer {}
set off_centre {}
set unplanned {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set plan ""
    foreach {pattern side} $pin_plan {
        if {$plan eq "" && [string match $pattern $name]} { set plan $side }
    }
    if {$plan eq ""} { lappend unplanned $name; continue }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set side [expr {$x < 0.5 ? "west" : $x > $dx1 - 0.5 ? "east" : $y < 0.5 ? "south" : $y > $dy1 - 0.5 ? "north" : "inside"}]
            if {$side ne $plan} { lappend wrong_side "$name ($side)" }
            set index [lsearch $layer_order $layer]
            if {$index < [lsearch $layer_order $lowest] || $index > [lsearch $layer_order $highest]} {
                lappend wrong_layer "$name ($layer)"
            }
            if {[string match pt_* $name] && abs($x - $mid_x) > $half_span} { lappend off_centre $name }
            switch $side {
                west    { set probe [list [expr {$cx0 + 0.5}] $y] }
                east    { set probe [list [expr {$cx1 - 0.5}] $y] }
                south   { set probe [list $x [expr {$cy0 + 0.5}]] }
                north   { set probe [list $x [expr {$cy1 - 0.5}]] }
                default { set probe [list $x $y] }
            }
            if {[probe_blocked {*}$probe]} { lappend facing_macro $name }
        }
    }
}
rule pins-planned [expr {![llength $unplanned]}] "[llength $unplanned] ports with no edge [lrange $unplanned 0 4]"
rule pins-side [expr {![llength $wrong_side]}] "[llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
rule pins-clear [expr {![llength $facing_macro]}] "[llength $facing_macro] facing a macro [lrange $facing_macro 0 4]"
rule pins-centre [expr {![llength $off_centre]}] "[llength $off_centre] pass-through pins off the centre"
rule pins-layer [expr {![llength $wrong_layer]}] "[llength $wrong_layer] outside $lowest-$highest [lrange $wrong_layer 0 4]"
set layers_ok [expr {[lsearch $layer_order $lowest] >= 1 && [lsearch $layer_order $highest] <= 6}]
rule route-layers $layers_ok "signals on $lowest-$highest"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Scan inputs and output ports reachable from a net through buffers alone
# (repair and port buffers); inverters belong to the functional logic.
proc reachable {net} {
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

set chained {}
set chain_errors {}
for {set index 0} {$index < $scan_chains} {incr index} {
    set clock ""
    foreach {name range} $scan_clock_chains {
        if {$index >= [lindex $range 0] && $index <= [lindex $range 1]} { set clock $name }
    }
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL"} { lappend chain_errors "scan_in\[$index\] missing"; continue }
    set net [$port getNet]
    set length 0
    set first ""
    set last ""
    set ended 0
    while {$length <= 100000} {
        set loads [reachable $net]
        set scan_pins {}
        set at_port 0
        foreach load $loads {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$index\]"} { set at_port 1 }
            } else {
                lappend scan_pins $load
            }
        }
        if {$at_port && ![llength $scan_pins]} {
            set ended 1
            break
        }
        if {[llength $scan_pins] != 1} {
            lappend chain_errors "chain $index breaks after $length flops ([llength $scan_pins] scan inputs follow)"
            break
        }
        set flop [[lindex $scan_pins 0] getInst]
        if {[dict exists $chained [$flop getName]]} {
            lappend chain_errors "chain $index reaches [$flop getName] twice"
            break
        }
        dict set chained [$flop getName] $index
        if {!$length} { set first $flop }
        set root [clock_root [$flop findITerm CLK]]
        if {$root ne $clock} { lappend chain_errors "chain $index: [$flop getName] on '$root', not $clock" }
        set last $flop
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} { lappend chain_errors "chain $index: [$flop getName] drives nothing"; break }
    }
    if {$ended && $last ne ""} {
        foreach pattern $scan_no_tail {
            if {[string match $pattern [$last getName]]} {
                lappend chain_errors "chain $index ends on synchroniser stage [$last getName]"
            }
        }
        foreach pattern $scan_no_end {
            foreach {end flop} [list starts $first ends $last] {
                if {[string match $pattern [$flop getName]]} {
                    lappend chain_errors "chain $index $end on SRAM wrapper register [$flop getName]"
                }
            }
        }
    }
    if {!$length} { lappend chain_errors "chain $index is empty" }
}
set unchained 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && ![dict exists $chained [$inst getName]]} { incr unchained }
}
rule scan-chains [expr {![llength $chain_errors]}] \
    "$scan_chains chains, [dict size $chained] flops; [llength $chain_errors] faults [lrange $chain_errors 0 2]"
rule scan-coverage [expr {$unchained == 0}] "$unchained scan flops on no chain"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
set file [open $report_dir/check_floorplan.txt w]
puts $file [join $results \n]
close $file
puts [join $results \n]
if {$failed} { error "floorplan: $failed rules failed" }
puts "floorplan: every rule holds"
