# ==============================================================================
# eco_check.tcl    Rule check round the nets that the ECO routed
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source $::env(FLOW_DIR)/scripts/eco_util.tcl

set input     [expr {[info exists ::env(ECO_CHECK_INPUT)] ? $::env(ECO_CHECK_INPUT) : "9_eco"}]
set nets_file [expr {[info exists ::env(ECO_CHECK_NETS)]  ? $::env(ECO_CHECK_NETS)  : "$build_dir/${input}_routed_nets.txt"}]
set count_file $build_dir/${input}_markers.txt
set nets_out   $build_dir/${input}_marker_nets.txt
file delete $count_file $nets_out

# This session must read the routed database afresh. Inside the ECO route's
# session the checker only updates the router's own copy of the design, in
# which the held nets are still special, and it found none of the markers
# between routed and held wires that the sign-off's routing check failed.
read_views notiming
read_db $build_dir/$input.odb
set block [ord::get_db_block]

set routed [dict create]
foreach name [read_net_list $nets_file] { dict set routed $name 1 }
if {[dict size $routed] == 0} { error "eco_check: $nets_file names no net" }

# ------------------------------------------------------------------------------
# Checker tiles
# ------------------------------------------------------------------------------
# The checker works in tiles of 7 by 7 global routing cells. The database's
# own cells make 4 um tiles, on which a box of 51 by 117 um took over 12 GB
# and every two-net marker in the first box of release 1.1's ECO lay on a
# tile edge and was gone on 17 um tiles. The grid is therefore replaced in
# this session only. The check runs on 17 um tiles, and a marker counts only
# if a check on 13.1 um tiles, whose edges lie 0.3 um or more from the first
# ones on this die, finds it again.
proc set_checker_tiles {tile_um} {
    global block
    set grid [$block getGCellGrid]
    set die [$block getDieArea]
    set step [expr {int($tile_um * [$block getDbUnitsPerMicron] / 7)}]
    $grid resetGrid
    $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
}

# Same rule, layer and nets, and boxes that touch
proc found_again {marker others} {
    lassign $marker type layer nets x1 y1 x2 y2
    foreach other $others {
        lassign $other other_type other_layer other_nets a1 b1 a2 b2
        if {$type ne $other_type || $layer ne $other_layer || $nets ne $other_nets} continue
        if {$x1 <= $a2 && $x2 >= $a1 && $y1 <= $b2 && $y2 >= $b1} { return 1 }
    }
    return 0
}

# The check needs no route guides
foreach net [$block getNets] { $net clearGuides }

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
# Boxes of an eighth of the die kept release 1.1's check near 5 GB.
set_checker_tiles 17
lassign [check_routed [dict keys $routed] $routed $report_dir/${input}_markers 8] regions candidates

set markers {}
if {[llength $candidates] > 0} {
    set_checker_tiles 13.1
    set units [$block getDbUnitsPerMicron]
    set boxes {}
    foreach marker $candidates {
        lassign $marker type layer nets x1 y1 x2 y2
        lappend boxes [lmap value [list [expr {$x1 - 1}] [expr {$y1 - 1}] [expr {$x2 + 1}] [expr {$y2 + 1}]] \
            { expr {round($value * $units)} }]
    }
    set again {}
    set index 0
    foreach box [merge_boxes $boxes] {
        incr index
        set report $report_dir/${input}_markers_again_$index.rpt
        file delete $report
        drt::check_drc -output_file $report -box $box
        lappend again {*}[check_markers $report $routed]
    }
    foreach marker $candidates {
        if {[found_again $marker $again]} {
            lappend markers $marker
        } else {
            puts "eco_check: not found again on 13.1 um tiles: $marker"
        }
    }
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
# The count goes last, so that it stands only for a finished check.
foreach marker $markers { puts "eco_check: marker $marker" }
set nets [marker_nets $markers]
write_net_list $nets_out "Nets of the rule markers on $input.odb (written by eco_check.tcl)" $nets
set file [open $count_file.tmp w]
puts $file [format "%-13s %6d" nets_checked [dict size $routed]]
puts $file [format "%-13s %6d" regions $regions]
puts $file [format "%-13s %6d" candidates [llength $candidates]]
puts $file [format "%-13s %6d" markers [llength $markers]]
puts $file [format "%-13s %6d" marker_nets [llength $nets]]
close $file
file rename -force $count_file.tmp $count_file
puts "eco_check: $input: [llength $markers] markers on [llength $nets] nets ([llength $candidates] on 17 um tiles)\
    in $regions regions round [dict size $routed] nets"
