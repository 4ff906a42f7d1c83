# ==============================================================================
# 4_1_gpl.tcl    Timing-driven global placement and scan stitching
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source $::env(FLOW_DIR)/scripts/scan_stitch.tcl

load_stage $build_dir/3_pdn.odb
set_dont_use $dont_use_cells
# The placer's repair then builds trees, not chains, for scan_en and resets.
set_max_fanout $place_max_fanout [current_design]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# Synthesis buffers go first: the placer's own repair buffers nets better
# and much faster without them. One timing reweight keeps the stage within
# the CI budget.
remove_buffers
global_placement -timing_driven -timing_driven_net_reweight_overflow $place_td_overflow \
    -density $place_density -pad_left $place_pad_global -pad_right $place_pad_global
report_stage 4_1_gpl

# ------------------------------------------------------------------------------
# Scan chains and port buffers
# ------------------------------------------------------------------------------
# Ports are buffered after stitching, so that scan_in and scan_out get theirs.
stitch_scan_chains
estimate_parasitics -placement
buffer_ports -inputs -outputs
global_connect_supplies

save_stage 4_1_gpl
