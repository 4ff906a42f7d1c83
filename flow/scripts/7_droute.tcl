# ==============================================================================
# 7_droute.tcl    Detailed routing
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl

set ::clock_tree_built 1
load_stage $build_dir/6_groute.odb

if {![grt::have_routes]} {
    error "droute: 6_groute.odb holds no global routes"
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------
# The seed is fixed and the thread count pinned, so a run repeats exactly.
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $report_dir/7_droute_drc.rpt \
    -or_seed 1 -drc_report_iter_step 10 -verbose 1

if {[check_antennas -report_file $report_dir/7_droute_antennas.txt]} {
    repair_antennas -iterations 5
    detailed_route -output_drc $report_dir/7_droute_drc.rpt -or_seed 1 -verbose 1
    check_antennas -report_file $report_dir/7_droute_antennas.txt
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
set markers 0
if {[file exists $report_dir/7_droute_drc.rpt]} {
    set file [open $report_dir/7_droute_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "droute: $markers router violations"
set summary [open $report_dir/7_droute_summary.txt w]
puts $summary "router_violations $markers"
close $summary

if {![design_is_routed -verbose]} {
    error "droute: some nets are left unrouted"
}
report_design_area
save_stage 7_droute
