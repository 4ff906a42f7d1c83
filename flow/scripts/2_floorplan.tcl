# ==============================================================================
# 2_floorplan.tcl    Outline, macros, pins, bands, taps and scan swap
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design_top
read_constraints
set_parasitic_estimates

set block [ord::get_db_block]
proc um {value} { return [ord::microns_to_dbu $value] }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
source $::env(OUTLINE)
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Instances are found by their own or their wrapper's name, whatever
# hierarchy the netlist flattened.
proc find_macro {leaf} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[regexp "(^|\\.)${leaf}(\\.|\$)" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "floorplan: [llength $found] macros match $leaf" }
    return [lindex $found 0]
}

# A macro that the RTL lacks stops the floorplan, unless ALLOW_MISSING_MACROS
# is set for a trial run on unfinished RTL; its place stays empty.
proc have_macro {leaf} {
    if {![catch {find_macro $leaf}]} { return 1 }
    if {[info exists ::env(ALLOW_MISSING_MACROS)] && $::env(ALLOW_MISSING_MACROS)} {
        puts "WARNING floorplan: macro $leaf missing, its place left empty"
        return 0
    }
    find_macro $leaf
}
proc macro_master {leaf} {
    foreach {name master orient region} $::macro_plan {
        if {$name eq $leaf} { return [[ord::get_db] findMaster $master] }
    }
    error "floorplan: $leaf is not in the macro plan"
}

proc macro_width  {leaf} { ord::dbu_to_microns [[macro_master $leaf] getWidth] }
proc macro_height {leaf} { ord::dbu_to_microns [[macro_master $leaf] getHeight] }

# Lower-left corner on the row and site grid, then fixed. Snapping goes
# down and west, so that a macro flush with the north edge stays inside.
proc put_macro {leaf x y} {
    global macro_orient site_name row_height core_x0 core_y0
    if {![have_macro $leaf]} return
    set inst [find_macro $leaf]
    set site_width 0.054
    set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} [dict get $macro_orient $leaf]]
    $inst setLocation [um $x] [um $y]
    set box [$inst getBBox]
    $inst setLocation [expr {2 * [um $x] - [$box xMin]}] [expr {2 * [um $y] - [$box yMin]}]
    snap_pins_to_tracks $inst
    $inst setPlacementStatus FIRM
}

# The macros' signal pins are M4 stubs on a 0.048 um pitch. The row grid
# leaves them between M4 tracks, where the router cannot reach them, so the
# macro moves down (up when at the core's south edge) onto the track grid.
proc snap_pins_to_tracks {inst} {
    global core_y0
    set pitch  [um 0.048]
    set offset [um 0.012]
    set pin {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { set pin $iterm; break }
    }
    if {$pin eq ""} { error "floorplan: [$inst getName] has no signal pin" }
    set box    [$pin getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    set error  [expr {($centre - $offset) % $pitch}]
    if {$error == 0} return
    lassign [$inst getLocation] x y
    set shift [expr {-$error}]
    if {[[$inst getBBox] yMin] + $shift < [um $core_y0]} { set shift [expr {$pitch - $error}] }
    $inst setLocation $x [expr {$y + $shift}]
    foreach iterm [$inst getITerms] {
        if {!([$iterm isInputSignal] || [$iterm isOutputSignal])} continue
        set box [$iterm getBBox]
        if {(([$box yMin] + [$box yMax]) / 2 - $offset) % $pitch} {
            error "floorplan: pin [$iterm getName] of [$inst getName] stays off the M4 tracks"
        }
    }
}

# West: the sample RAMs flush with the west edge in both corners, pins east
set sample_height [macro_height u_sample_ram0]
set sample_width  [macro_width  u_sample_ram0]
if {$core_height < 2 * $sample_height + $macro_channel} {
    error "floorplan: core too low to stack the sample RAMs"
}
put_macro u_sample_ram0 $core_x0 $core_y0
put_macro u_sample_ram1 $core_x0 [expr {$core_y1 - $sample_height}]

# East third, north: two histogram pairs, each facing its own channel
set east_x1      [expr {$core_x1 - $east_strip}]
set hist_width   [macro_width  u_hist_ram0a]
set hist_height  [macro_height u_hist_ram0a]
set hist_y       [expr {$core_y1 - $hist_height}]
set back_to_back [expr {2 * $macro_halo}]
set x [expr {$east_x1 - $hist_width}]
put_macro u_hist_ram1b $x $hist_y
set x [expr {$x - $macro_channel - $hist_width}]
put_macro u_hist_ram1a $x $hist_y
set x [expr {$x - $back_to_back - $hist_width}]
put_macro u_hist_ram0b $x $hist_y
set x [expr {$x - $macro_channel - $hist_width}]
put_macro u_hist_ram0a $x $hist_y

# East third, south: the region tables stacked, facing the bucket store
set bucket_width  [macro_width  u_bucket_ram]
set region_width  [macro_width  u_region_ram0]
set region_height [macro_height u_region_ram0]
set x [expr {$east_x1 - $bucket_width}]
put_macro u_bucket_ram $x $core_y0
set x [expr {$x - $macro_channel - $region_width}]
put_macro u_region_ram0 $x $core_y0
put_macro u_region_ram1 $x [expr {$core_y0 + $region_height + $back_to_back}]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
# Ports of each edge in plan order, bus bits in index order
proc edge_ports {edge} {
    global pin_plan
    set ports {}
    foreach {pattern side} $pin_plan {
        if {$side ne $edge} continue
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {[string match $pattern $name] && $name ni $ports} { lappend matched $name }
        }
        set keyed {}
        foreach name $matched {
            regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
            if {$index eq ""} { set index 0 }
            lappend keyed [list $base $index $name]
        }
        foreach entry [lsort -index 0 [lsort -integer -index 1 $keyed]] { lappend ports [lindex $entry 2] }
    }
    return $ports
}

# Spreads the ports of one edge evenly over a span, on the layer's tracks.
proc place_edge {edge from to} {
    global pin_layer_horizontal pin_layer_vertical die_x1 die_y1
    set ports [edge_ports $edge]
    set count [llength $ports]
    if {!$count} return
    set pitch 0.048
    set offset 0.012
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        switch $edge {
            west  { set layer $pin_layer_horizontal; set location [list 0 $along];       set size {0.24 0.024} }
            east  { set layer $pin_layer_horizontal; set location [list $die_x1 $along]; set size {0.24 0.024} }
            south { set layer $pin_layer_vertical;   set location [list $along 0];       set size {0.024 0.24} }
            north { set layer $pin_layer_vertical;   set location [list $along $die_y1]; set size {0.024 0.24} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

# West pins sit in the channel between the sample RAMs.
place_edge west [expr {$core_y0 + $sample_height + $macro_halo}] \
                [expr {$core_y1 - $sample_height - $macro_halo}]
place_edge east [expr {$core_y0 + 2.0}] [expr {$core_y1 - 2.0}]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set half_span [expr {$pin_centre_span * $core_width / 2}]
place_edge north [expr {$centre_x - $half_span}] [expr {$centre_x + $half_span}]
place_edge south [expr {$centre_x - $half_span}] [expr {$centre_x + $half_span}]

# ------------------------------------------------------------------------------
# Pass-through bands
# ------------------------------------------------------------------------------
foreach {pattern edge width depth} $passthru_plan {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} { lappend flops $inst }
    }
    if {![llength $flops]} { error "floorplan: no pass-through flops match $pattern" }
    set x0 [expr {$centre_x - $width / 2}]
    set x1 [expr {$centre_x + $width / 2}]
    if {$edge eq "north"} {
        set y0 [expr {$core_y1 - $depth}]; set y1 $core_y1
    } else {
        set y0 $core_y0; set y1 [expr {$core_y0 + $depth}]
    }
    set region [odb::dbRegion_create $block passthru_$edge]
    odb::dbBox_create $region [um $x0] [um $y0] [um $x1] [um $y1]
    foreach inst $flops { $region addInst $inst }
    puts "floorplan: [llength $flops] flops in the $edge band"
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------
swap_scan_flops

# ------------------------------------------------------------------------------
# Taps and rows
# ------------------------------------------------------------------------------
# Row pieces under 14 um beside a macro would get no tap, so they go.
lassign $macro_rows_halo halo_x halo_y
tapcell -distance $tap_distance -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14.0 \
    -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L
global_connect_supplies

report_stage 2_floorplan unplaced
save_stage 2_floorplan
