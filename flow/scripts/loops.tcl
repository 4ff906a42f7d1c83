# ==============================================================================
# loops.tcl    Loop report on the final database, extracted
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl

set final [expr {[info exists ::env(FINAL_STAGE)] ? $::env(FINAL_STAGE) : "8_finish"}]
set ::clock_tree_built 1
read_views
read_db $build_dir/$final.odb
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${final}_$corner.spef
}

source scripts/loop_report.tcl
report_loops $report_dir/${final}_loops.txt
puts [exec cat $report_dir/${final}_loops.txt]
