# ==============================================================================
# eco_util.tcl    Shared procedures of the ECO route and check
# ==============================================================================
# Sourced after flow_util.tcl, with the database read and block set.

# ------------------------------------------------------------------------------
# Net lists
# ------------------------------------------------------------------------------
# One net a line; lines that start with # are comments.
proc read_net_list {path} {
    global block
    if {![file readable $path]} { error "eco: cannot read the net list $path" }
    set file [open $path]
    set text [read $file]
    close $file
    set names {}
    foreach line [split $text \n] {
        set line [string trim $line]
        if {$line eq "" || [string match "#*" $line]} continue
        # The database escapes bus brackets in flat net names.
        if {[$block findNet $line] eq "NULL" && [string first "\\" $line] < 0} {
            set line [string map {\[ \\\[ \] \\\]} $line]
        }
        if {[$block findNet $line] eq "NULL"} { error "eco: $path names $line, which is no net" }
        lappend names $line
    }
    return $names
}

proc write_net_list {path title names} {
    set file [open $path.tmp w]
    puts $file "# $title"
    foreach name [lsort -unique $names] { puts $file $name }
    close $file
    file rename -force $path.tmp $path
}

# ------------------------------------------------------------------------------
# Wire shapes
# ------------------------------------------------------------------------------
# The path iterator reuses one shape, so each is copied out as it comes:
# kind, via or layer, layer name, box. It leaves out the router's patches
# (RECT in the DEF), which are read from the wire's own codes below.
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
    return [concat $records [wire_patches [$net getWire]]]
}

# Router patches of a wire. Each is written as a path of its own: a path
# code with the layer, the point's x and y, then the patch code with the
# box's four offsets from that point.
set wire_codes {path 0 x 4 y 5 patch 14 operand 11}
proc wire_patches {wire} {
    global wire_codes
    set tech [[[$wire getNet] getBlock] getTech]
    set patches {}
    set layer ""
    set x ""
    set y ""
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        set code [expr {[$wire getOpcode $index] & 31}]
        set data [$wire getData $index]
        if {$code == [dict get $wire_codes path]} {
            set layer [odb::dbTechLayer_getTechLayer $tech $data]
            set x ""
            set y ""
        } elseif {$code == [dict get $wire_codes x]} {
            set x $data
        } elseif {$code == [dict get $wire_codes y]} {
            set y $data
        } elseif {$code == [dict get $wire_codes patch]} {
            set offsets [list $data]
            for {set operand 1} {$operand <= 3} {incr operand} {
                if {[expr {[$wire getOpcode [expr {$index + $operand}]] & 31}] != [dict get $wire_codes operand]} {
                    error "eco: patch of [[$wire getNet] getName] without its four offsets"
                }
                lappend offsets [$wire getData [expr {$index + $operand}]]
            }
            if {$layer eq "" || $layer eq "NULL" || $x eq "" || $y eq ""} {
                error "eco: patch of [[$wire getNet] getName] without a path point"
            }
            lassign $offsets x1 y1 x2 y2
            lappend patches [list wire $layer [$layer getName] \
                [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            incr index 3
        }
    }
    return $patches
}

# ------------------------------------------------------------------------------
# Rule check round routed nets
# ------------------------------------------------------------------------------
# Boxes around the nets' wires, 2 um larger on each side, merged where they
# overlap, so that the checker reads a few regions and not the whole die (a
# check of the whole die ran out of the machine's memory). A box over
# 1/parts of the die is halved along its longer side.
proc check_boxes {names {parts 3}} {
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
    set boxes [merge_boxes $boxes]
    set limit [expr {([$die xMax] - [$die xMin]) * double([$die yMax] - [$die yMin]) / $parts}]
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

proc merge_boxes {boxes} {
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
    return $boxes
}

# Markers of one checker report between two signal nets, one of them in
# routed, each as {type layer nets x1 y1 x2 y2} in um. The checker also
# marks single nets and pairs at the supply straps, which the sign-off's
# routing check does not count and no route of these nets changes. A line
# of any other form stops the check.
proc check_markers {report routed} {
    global block
    if {![file readable $report]} { error "eco: the checker wrote no report $report" }
    set file [open $report]
    set lines [split [read $file] \n]
    close $file
    set number {(-?[0-9.]+)}
    set markers {}
    set type ""
    set sources ""
    foreach line $lines {
        if {[string trim $line] eq ""} continue
        if {[regexp {^violation type: (.+)$} $line -> value] && $type eq ""} {
            set type $value
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> value] && $type ne "" && $sources eq ""} {
            set sources [string trim $value]
            if {$sources eq ""} { set sources none }
        } elseif {[regexp {^\s*comment:} $line] && $sources ne ""} {
            continue
        } elseif {[regexp "^\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)\$" $line \
                       -> x1 y1 x2 y2 layer] && $sources ne ""} {
            set names {}
            foreach {all name} [regexp -all -inline {net:(\S+)} $sources] {
                set net [$block findNet $name]
                if {$net eq "NULL"} { error "eco: $report names net $name, which the database lacks" }
                if {[$net getSigType] in {POWER GROUND}} continue
                lappend names $name
            }
            set names [lsort -unique $names]
            set touches 0
            foreach name $names { if {[dict exists $routed $name]} { set touches 1 } }
            if {[llength $names] >= 2 && $touches} {
                lappend markers [list $type $layer $names $x1 $y1 $x2 $y2]
            }
            set type ""
            set sources ""
        } else {
            error "eco: $report: unparsed line: $line"
        }
    }
    if {$type ne ""} { error "eco: $report ends inside a marker" }
    return $markers
}

# Runs the checker over the boxes round names; returns the number of boxes
# and the markers that check_markers keeps, each once.
proc check_routed {names routed prefix {parts 3}} {
    set markers {}
    set boxes [check_boxes $names $parts]
    set index 0
    foreach box $boxes {
        incr index
        set report ${prefix}_$index.rpt
        file delete $report
        drt::check_drc -output_file $report -box $box
        lappend markers {*}[check_markers $report $routed]
    }
    return [list [llength $boxes] [lsort -unique $markers]]
}

# The nets of markers
proc marker_nets {markers} {
    set nets {}
    foreach marker $markers { lappend nets {*}[lindex $marker 2] }
    return [lsort -unique $nets]
}

# Signal nets of the router's own markers, from its report
proc router_marker_nets {report} {
    set block [ord::get_db_block]
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach source $sources {
            if {![regexp {^net:(.+)$} $source -> name]} continue
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
            lappend nets $name
        }
    }
    close $file
    return [lsort -unique $nets]
}
