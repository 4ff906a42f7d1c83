# ==============================================================================
# 5_cts.tcl    Clock trees, SRAM clock hook-up and timing repair
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source $::env(FLOW_DIR)/scripts/5_clock_util.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
source $::env(FLOW_DIR)/scripts/scan_reorder.tcl

load_stage $build_dir/4_place.odb
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of their registers: take them off and hang them on the register
# tree afterwards.
set macro_clocks [detach_macro_clocks]

repair_clock_inverters

# Clock gates in the tree's flavour
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICGx\d+)_ASAP7_75t_(\w+)$} $master -> gate vt] && $vt ne $clock_vt} {
        replace_cell [$inst getName] [lindex [get_lib_cells */${gate}_ASAP7_75t_$clock_vt] 0]
    }
}

set clock_buffers [lmap size {4 8 12} { string cat BUFx${size}_ASAP7_75t_ $clock_vt }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_$clock_vt \
    -sink_clustering_enable -repair_clock_nets

hang_macro_clocks $macro_clocks

# ------------------------------------------------------------------------------
# Port budgets on the built tree
# ------------------------------------------------------------------------------
# The port delays now refer to the registers' mean arrival at each corner.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage 5_cts_tree
report_clocks 5_cts_tree

# ------------------------------------------------------------------------------
# Scan chain ends
# ------------------------------------------------------------------------------
# Chain ends are port registers: with the clock arrivals now known, an end
# further than 30 ps from its clock's mean arrival (two thirds of the 5% port
# skew limit at 889 ps) swaps with a member among the next 200. Done here,
# ahead of repair and routing, so that the ECO never changes a scan connection.
# The window is wide because a run of flops behind one bank gate shares its
# early arrival.
reorder_chain_ends 30 200 $report_dir/5_cts_scan_ends.txt

set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose

# No optimize_mirroring: in the installed OpenROAD it flips a few hold
# buffers differently from run to run, so the stage would not repeat.
detailed_placement
check_placement -verbose
global_connect_supplies

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_stage 5_cts
report_clocks 5_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/5_cts_electrical.txt
save_stage 5_cts
