# ==============================================================================
# grade_plan.tcl    A built layout timed at another grade's period
# ==============================================================================
# Run with GRADE set to the new grade and BUILD_DIR at a built grade's
# folder. Writes reports/<final>_plan_<grade>.txt.
source $::env(FLOW_DIR)/scripts/flow_util.tcl

set final [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "9_eco_final"}]
set out   $report_dir/${final}_plan_$grade.txt

# ------------------------------------------------------------------------------
# Design at SS, extracted
# ------------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
define_corners slow
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $build_dir/$final.odb
read_spef -corner slow $build_dir/${final}_slow.spef
set ::clock_tree_built 1
source [mode_sdc func]

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------
# A path's class is the unit of its endpoint; the ACS registers of each lane
# are the metric loop, the histogram's registers its read-modify-write loop.
proc path_class {path} {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} { return "port $name" }
    if {[regexp {^g_lane\\?\[(\d)\\?\]\.u_lane\.u_acs\.} $name -> lane]} { return "lane$lane acs" }
    if {[regexp {^g_lane\\?\[(\d)\\?\]\.u_lane\.} $name -> lane]} { return "lane$lane other" }
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} { return $unit }
    return other
}

proc flavour {inst} {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} { return physical }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return $vt }
    return macro
}

# Data path of one path: stages, cell and wire delay by flavour
proc path_parts {path} {
    set points [get_property $path points]
    set parts [dict create stages 0 cell 0.0 wire 0.0 SL 0 L 0 R 0 insts {}]
    set last ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$last ne ""} {
            set delay [expr {$arrival - $last}]
            if {[get_property $pin direction] eq "output"} {
                dict incr parts stages
                dict set parts cell [expr {[dict get $parts cell] + $delay}]
                if {![get_property $pin is_port]} {
                    set inst [get_cells -of_objects $pin]
                    set vt [flavour $inst]
                    if {$vt in {SL L R}} {
                        dict incr parts $vt
                        dict lappend parts insts $inst
                    }
                }
            } else {
                dict set parts wire [expr {[dict get $parts wire] + $delay}]
            }
        }
        set last $arrival
    }
    return $parts
}

proc violating_paths {} {
    return [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
}

proc class_table {paths} {
    set classes [dict create]
    foreach path $paths {
        set class [path_class $path]
        if {[string match "port *" $class]} { set class ports }
        set slack [get_property $path slack]
        if {![dict exists $classes $class]} {
            dict set classes $class [list 0 0.0 $slack $path]
        }
        lassign [dict get $classes $class] count tns worst worst_path
        if {$slack < $worst} {
            set worst $slack
            set worst_path $path
        }
        dict set classes $class [list [expr {$count + 1}] [expr {$tns + $slack}] $worst $worst_path]
    }
    return $classes
}

# ------------------------------------------------------------------------------
# Endpoints that miss the grade, by class
# ------------------------------------------------------------------------------
set file [open $out w]
puts $file "Layout $final of [file tail $build_dir], SS extracted, mode func, timed at $grade ps"
set total_cells 0
set slvt_cells 0
foreach inst [get_cells *] {
    set vt [flavour $inst]
    if {$vt in {macro physical}} continue
    incr total_cells
    if {$vt eq "SL"} { incr slvt_cells }
}
puts $file [format "cells %d  SLVT %d (%.1f%%)" $total_cells $slvt_cells [expr {100.0 * $slvt_cells / $total_cells}]]

set paths [violating_paths]
set classes [class_table $paths]
puts $file ""
puts $file [format "%-14s %9s %10s %10s  %6s %8s %8s %8s  %3s %3s %3s" \
    class endpoints tns_ps worst_ps stages cell_ps wire_ps other_ps SL L R]
set swap [dict create]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count tns worst path
    set parts [path_parts $path]
    set data [expr {[dict get $parts cell] + [dict get $parts wire]}]
    puts $file [format "%-14s %9d %10.1f %10.1f  %6d %8.1f %8.1f %8.1f  %3d %3d %3d" \
        $class $count $tns $worst [dict get $parts stages] [dict get $parts cell] [dict get $parts wire] \
        [expr {$grade - $worst - $data}] [dict get $parts SL] [dict get $parts L] [dict get $parts R]]
    puts $file "    [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
}
puts $file "other_ps: the period less slack and data path (clock skew, uncertainty, setup, derates)"

# ------------------------------------------------------------------------------
# Every cell of every missing path in SLVT
# ------------------------------------------------------------------------------
# The cells of each missing endpoint's worst path take their SLVT twin, in
# this session only, and the design is timed again; paths that then miss
# are swapped in the next round, three rounds at most. Each class's worst
# endpoint of the first table is timed after each round.
# A path goes stale once a cell changes or the next search runs, so the
# cells of the missing paths and their table are taken at once.
proc path_insts {paths} {
    set insts [dict create]
    foreach path $paths {
        foreach inst [dict get [path_parts $path] insts] {
            if {[flavour $inst] ne "SL"} { dict set insts [get_full_name $inst] $inst }
        }
    }
    return $insts
}

proc swap_insts {insts} {
    set swapped 0
    dict for {name inst} $insts {
        regsub {_ASAP7_75t_(L|R)$} [get_property $inst ref_name] {_ASAP7_75t_SL} twin
        set cells [get_lib_cells -quiet */$twin]
        if {[llength $cells] == 0} continue
        replace_cell $inst [lindex $cells 0]
        incr swapped
    }
    return $swapped
}

set worst_endpoints {}
foreach class [lsort [dict keys $classes]] {
    lappend worst_endpoints $class [get_property [lindex [dict get $classes $class] 3] endpoint]
}
set insts [path_insts $paths]
set swapped_total 0
for {set round 1} {$round <= 3 && [dict size $insts]} {incr round} {
    incr swapped_total [swap_insts $insts]
    set paths [violating_paths]
    set missing {}
    dict for {class row} [class_table $paths] { lappend missing $class [lrange $row 0 2] }
    set count [llength $paths]
    set insts [path_insts $paths]
    set share [expr {100.0 * ($slvt_cells + $swapped_total) / $total_cells}]
    puts $file ""
    puts $file [format "Round %d: %d cells swapped in all, SLVT %.1f%% of cells, %d endpoints still missing" \
        $round $swapped_total $share $count]
    puts $file [format "%-14s %12s %12s" class first_worst now_worst]
    foreach {class endpoint} $worst_endpoints {
        set now [get_property [lindex [find_timing_paths -to $endpoint -path_delay max] 0] slack]
        puts $file [format "%-14s %12.1f %12.1f" $class [lindex [dict get $classes $class] 2] $now]
    }
    foreach {class row} $missing {
        puts $file [format "  missing: %-14s %5d endpoints, worst %.1f" $class [lindex $row 0] [lindex $row 2]]
    }
}
close $file
puts [exec cat $out]
