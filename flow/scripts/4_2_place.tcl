# ==============================================================================
# 4_2_place.tcl    Electrical repair and detailed placement
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl

load_stage $build_dir/4_1_gpl.odb
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Synthesis leaves one tie cell of each kind for the whole design; each
# constant pin gets its own tie beside it, so no tie net crosses the die.
foreach {cell port} [concat $synth_tie_low $synth_tie_high] {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation $place_tie_separation $library/$cell/$port
}

estimate_parasitics -placement
set_max_fanout $place_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_cap_margin_pct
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
