# ==============================================================================
# settings.tcl    Implementation settings for msd, by stage
# ==============================================================================

set design_top   msd

# ------------------------------------------------------------------------------
# Speed grade
# ------------------------------------------------------------------------------
# The core clock period in ps, from make's GRADE. 889 is release 1.1's grade
# and the default; 833 (1.2 GHz) is release 1.2's (Specification section 11).
# A grade other than 889 has its own constraints (constraints/msd_GRADE*.sdc)
# and its own build folder; the RTL, outline and pins are the same.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 889}]
if {$grade ni {889 833}} { error "settings: no speed grade $grade (889 or 833)" }
set grade_tag [expr {$grade == 889 ? "" : "_$grade"}]

# The constraints of one sign-off mode (func or shift) of this grade
proc mode_sdc {mode} {
    return constraints/msd${::grade_tag}_$mode.sdc
}

# The lines of an SDC with the files that it sources beside it in their place,
# for scripts that copy or scan the constraints
proc sdc_lines {file_name} {
    set file [open $file_name]
    set lines [split [read $file] \n]
    close $file
    set found {}
    foreach line $lines {
        if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]} $line -> name]} {
            lappend found {*}[sdc_lines [file join [file dirname $file_name] $name]]
        } else {
            lappend found $line
        }
    }
    return $found
}
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# The first flavour gives the flops and ties; the clock tree has its own below.
set vt_flavours {L R SL}
set macro_masters {fakeram7_64x256 fakeregfile_128x64 fakeram7_128x64 fakeram7_256x32}

# Liberty of every flavour at one corner (SS or FF). The macros come last:
# their files are in ns and pF, and the first file read sets the units.
proc corner_libs {corner {flavours {}}} {
    global vt_flavours lib_dir macro_masters
    if {$flavours eq ""} { set flavours $vt_flavours }
    set files {}
    foreach flavour $flavours {
        set vt ${flavour}VT
        foreach group {AO INVBUF OA SIMPLE} {
            # RVT FF SIMPLE has a later release beside it; the platform's is the older one.
            lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
        }
        lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    foreach master $macro_masters { lappend files $lib_dir/$master.lib }
    return $files
}

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour $vt_flavours { lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
set macro_lefs {}
foreach master $macro_masters { lappend macro_lefs $lef_dir/$master.lef }

# Small cells crowd the pins; flops without a scan twin would stay unscanned.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFHQNx2* DFFHQNx3*}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
set synth_period_ps $grade
set synth_tie_high  {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low   {TIELOx1_ASAP7_75t_L L}
set synth_buffer    {BUFx2_ASAP7_75t_L A Y}
set synth_driver    BUFx2_ASAP7_75t_L
set synth_load_ff   3.9

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# Outline proposal from the first netlist; flow/outline.tcl freezes it.
set fp_utilization  0.54
set fp_aspect       1.6
set fp_core_margin  1.08
set site_name       asap7sc7p5t
set row_height      0.270
set mfg_grid        0.001

# Macro halos (um): pin access on every side; rows never end in a sliver.
set macro_halo       1.08
set macro_rows_halo  {1.08 1.08}

# Placed utilization (cells, taps and macros over the core) allowed once
# scan, taps and repair have added to the first netlist
set fp_utilization_max 0.72

# Macros: instance (or wrapper) name, master, orientation and region. The
# kit's macros have their pins on the west edge, so FN and S face them east,
# N and FS west.
set macro_plan {
    u_sample_ram0  fakeram7_64x256     FN  west_south
    u_sample_ram1  fakeram7_64x256     S   west_north
    u_hist_ram0a   fakeregfile_128x64  FN  east_north
    u_hist_ram0b   fakeregfile_128x64  N   east_north
    u_hist_ram1a   fakeregfile_128x64  FN  east_north
    u_hist_ram1b   fakeregfile_128x64  N   east_north
    u_region_ram0  fakeram7_128x64     FN  east_south
    u_region_ram1  fakeram7_128x64     FN  east_south
    u_bucket_ram   fakeram7_256x32     N   east_south
}
set macro_orient {}
foreach {leaf master orient region} $macro_plan { dict set macro_orient $leaf $orient }

# Channel between facing pin edges: registers and hold buffers for both
# macros, and at least 14 um of row so that it gets taps.
set macro_channel    15.12
# Strip kept free along the east edge for the defect list and register port
set east_strip       16.2

# Pins by edge: port pattern and edge. Pins stay on M4 (west, east) or M5
# (north, south); both are inside the signal layers M2 to M7.
set pin_layer_horizontal M4
set pin_layer_vertical   M5
set pin_plan {
    clk        west
    rst_n      west
    smp_*      west
    scan_en    west
    test_mode  west
    scan_in*   west
    pt_in*     north
    pt_out*    south
    dl_*       east
    rp_*       east
    scan_out*  east
}
# Fraction of the edge that the pass-through pins share, centred; it must
# stay clear of the histogram macros in the north-east corner.
set pin_centre_span 0.34

# Pass-through bands: flop name pattern, edge, band width and depth (um)
set passthru_plan {
    *u_passthru*stage1* north 84.0 9.0
    *u_passthru*stage2* south 84.0 9.0
}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set pdn_pin_layer M9
set pdn_straps {
    M5 0.12  0.072 5.4   0.300
    M6 0.288 0.096 5.4   0.513
    M7 0.544 0.096 10.8  1.000
    M8 1.600 0.400 21.6  2.000
    M9 1.600 0.400 21.6  2.000
}
# Cut pitches keep the deck's via spacing on V6 and V8.
set pdn_cut_pitch {
    M6 M7 {0.078 0.078}
    M8 M9 {0.114 0.114}
}
# M8 and M9 have no resistance in the platform's RC table.
set pdn_extra_rc {M8 8.4e-3 M9 8.9e-3}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density    0.65
# One timing reweight keeps release 1.1's placement within the CI budget. At
# 833 ps the placed design misses on twice the endpoints, so the grade
# reweights the critical nets five times as the placement spreads.
set place_td_overflow [expr {$grade == 889 ? {40} : {79 64 49 29 21}}]
# Fanout bound for repair: scan_en and the resets then get buffer trees
# rather than chains.
set place_max_fanout  24
set place_pad_global 0
set place_pad_detail 0
set tap_distance     25
# Tie cells sit this far (um) from the pin that they drive.
set place_tie_separation 0.5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Clock buffers and clock gates take this flavour. A lane's clock gate is
# clocked ahead of the flops that start its enable paths by the gate's own
# delay and the latency of the tree below it (about 205 ps at SS in LVT), so
# those paths lose it whole. The 833 ps grade builds its tree and gates in
# SLVT, which shortens that latency and the gate's setup (44 ps against 58).
set clock_vt [expr {$grade == 889 ? "L" : "SL"}]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_swap     {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set scan_chains   16
# Chain 15 takes the register-port clock, all others the core clock.
set scan_clock_chains {clk {0 14} rp_clk {15 15}}
# Reset synchronisers stay plain flops.
set scan_exclude  {*u_rst_*}
# A chain never ends on the first stage of a synchroniser.
set scan_no_tail  {*sync*stage1* *sync*meta*}
# Neither end of a chain is an SRAM wrapper's register: those sit beside
# their macros, on the tree's latest leaves, and the chain ends are port
# registers, held to the mean clock arrival.
set scan_no_end   {*u_*_ram*}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# Signals stay on M2 to M7; M8 and M9 carry power only.
set route_layers {M2 M7}

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------
set wire_rc_signal_layer M3
set wire_rc_clock_layer  M5
set hold_margin_ps       10
set setup_margin_ps      0
# Electrical repair before routing aims this far (percent) inside the slew
# and capacitance limits. The estimates read a long net's far-end slew up to
# 30% under its extracted value: in run 06 a chain tail crossing 120 um to
# its scan output read 296 ps at global route and 421 ps after extraction,
# against the 320 ps limit.
set repair_slew_margin_pct 20
set repair_cap_margin_pct  20
# The ECO repairs hold only where it is missed on the extracted wires, plus
# this much (ps); a larger margin there adds cells and wires to a routed
# layout for slack that sign-off does not ask for.
set eco_hold_margin_ps    2
