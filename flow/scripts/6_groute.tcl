# ==============================================================================
# 6_groute.tcl    Global routing, repair on routed estimates
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source $::env(FLOW_DIR)/scripts/5_clock_util.tcl

set ::clock_tree_built 1
load_stage $build_dir/5_cts.odb
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# M8 and M9 carry power only. M2 loses most of its tracks to pin access
# beside the M1 pins and to the followpin rails, so it is derated hardest.
set_routing_layers -signal M2-M7 -clock M4-M7
set layer_adjustments {
    M2 0.50
    M3 0.30
    M4 0.20
    M5 0.20
    M6 0.20
    M7 0.20
}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
pin_access
global_route -congestion_report_file $report_dir/6_groute_congestion.rpt -verbose

estimate_parasitics -global_routing
report_stage 6_groute_initial routed

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------
set_placement_padding -global -left $place_pad_detail -right $place_pad_detail

repair_design -slew_margin $repair_slew_margin_pct -cap_margin $repair_cap_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $report_dir/6_groute_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin_ps -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental \
    -congestion_report_file $report_dir/6_groute_congestion_timing.rpt

check_placement -verbose
global_connect_supplies

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# The ASAP7 technology LEF has no antenna rules, so this normally finds nothing;
# the check stays so that a changed LEF is seen.
if {[check_antennas -report_file $report_dir/6_groute_antennas.txt]} {
    repair_antennas -iterations 5 -ratio_margin 10
    check_placement -verbose
    check_antennas -report_file $report_dir/6_groute_antennas.txt
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage 6_groute routed
report_clocks 6_groute
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/6_groute_electrical.txt
save_stage 6_groute
