# ==============================================================================
# views.tcl    Abstract LEF and Liberty model at one corner
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl

set final     $::env(FINAL_STAGE)
set corner    $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# ------------------------------------------------------------------------------
# One corner only
# ------------------------------------------------------------------------------
# With both corners loaded, the fast model would get the slow clock-to-output
# and hide hold misses at the top.
set lib_corner [dict get {slow SS fast FF} $corner]
define_corners $corner
foreach lib [corner_libs $lib_corner] { read_liberty -corner $corner $lib }
read_db $build_dir/$final.odb

# The model would count the clock ports' driving cell into every arc,
# and OpenSTA can't unset one: the SDC is read with the clock ports
# left out of set_driving_cell, so that the top's own tree drives them.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set ports {}
    foreach port [get_ports [lindex $args end]] {
        if {[get_full_name $port] ni $clock_ports} { lappend ports $port }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

set_parasitic_estimates
read_spef -corner $corner $build_dir/${final}_$corner.spef

# ------------------------------------------------------------------------------
# Liberty model
# ------------------------------------------------------------------------------
# Source latency is the top's to add.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name ${design_top}_$corner \
    -cell_name $design_top $views_dir/${design_top}_$corner.lib

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
}
