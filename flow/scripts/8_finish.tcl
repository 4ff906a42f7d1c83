# ==============================================================================
# 8_finish.tcl    Fill, final database, extraction and sign-off timing
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl
source $::env(FLOW_DIR)/scripts/5_clock_util.tcl

# The ECO stage reuses this script on its own database.
set input  [expr {[info exists ::env(FINISH_INPUT)]  ? $::env(FINISH_INPUT)  : "7_droute"}]
set output [expr {[info exists ::env(FINISH_OUTPUT)] ? $::env(FINISH_OUTPUT) : "8_finish"}]

set ::clock_tree_built 1
load_stage $build_dir/$input.odb

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------
# Decap cells are left out: placed after routing, their M1 can break spacing
# to the wires. The filler takes each gap's flavour from its neighbours, so
# every flavour needs its own fill cells.
set fill_cells {}
foreach flavour $vt_flavours {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
global_connect_supplies
check_placement -verbose
check_supply_pins

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------
# Written before extraction, which drops the router's patches.
save_stage $output
write_def $build_dir/$output.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical_masters [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_masters $build_dir/$output.v

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# ASAP7 has a single set of extraction rules, so both corners read the same
# parasitics; each corner still gets its own file and read_spef -corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $build_dir/${output}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/${output}_$corner.spef
}
report_parasitic_annotation -report_unannotated > $report_dir/${output}_annotation.txt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_stage $output extracted
report_clocks $output
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $report_dir/${output}_electrical.txt
report_cell_usage -file $report_dir/${output}_cells.txt
