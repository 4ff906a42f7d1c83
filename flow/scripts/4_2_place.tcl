# ==============================================================================
# 4_2_place.tcl    Electrical repair and detailed placement
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl

load_stage $build_dir/4_1_gpl.odb
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
set_max_fanout $place_max_fanout [current_design]
repair_design
global_connect_supplies

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail
detailed_placement
optimize_mirroring
check_placement -verbose
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/4_place_${net}_grid.rpt
}

report_stage 4_place
source scripts/loop_report.tcl
report_loops $report_dir/4_place_loops.txt
save_stage 4_place
