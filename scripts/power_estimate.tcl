# ==============================================================================
# power_estimate.tcl    Workload power of one database at TT
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl

set odb        $::env(POWER_ODB)
set sdc        $::env(POWER_SDC)
set parasitics $::env(POWER_PARASITICS)
set spef_files $::env(POWER_SPEF)
set saif_files $::env(POWER_SAIF)
set saif_scope $::env(POWER_SCOPE)
set out        $::env(POWER_OUT)

# ------------------------------------------------------------------------------
# Design at TT
# ------------------------------------------------------------------------------
source $platform_dir/liberty_suppressions.tcl
define_corners typ
foreach lib [corner_libs TT] { read_liberty -corner typ $lib }
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $odb

# The clock is propagated once a tree exists, as the flow does from CTS on.
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
source $sdc
puts "power_estimate: clock tree [expr {$::clock_tree_built ? "propagated" : "ideal"}]"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
switch $parasitics {
    placement {
        set_parasitic_estimates
        estimate_parasitics -placement
    }
    groute {
        if {![grt::have_routes]} { error "power_estimate: $odb holds no global route" }
        set_parasitic_estimates
        estimate_parasitics -global_routing
    }
    spef {
        foreach spef $spef_files { read_spef $spef }
        report_parasitic_annotation -report_unannotated > $out/parasitic_annotation.txt
    }
    default { error "power_estimate: unknown parasitics $parasitics" }
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
foreach saif $saif_files { read_saif -scope $saif_scope $saif }
report_activity_annotation -report_unannotated > $out/activity_annotation.txt

# ------------------------------------------------------------------------------
# Power by group
# ------------------------------------------------------------------------------
report_power -digits 6 > $out/power_groups.txt
report_power -digits 6 -format json > $out/power_groups.json

# ------------------------------------------------------------------------------
# Power by instance
# ------------------------------------------------------------------------------
# Groups follow report_power: macro, clock network (every output a clock
# pin, so also a cell without outputs), sequential, combinational.
set registers [dict create]
foreach inst [all_registers -cells] { dict set registers [get_full_name $inst] 1 }

# Cells without Liberty (fill, taps) have no power and are left out.
set scene [sta::cmd_scene]
set modelled [dict create]
set file [open $out/power_instances.tsv w]
puts $file "instance\tmaster\tgroup\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![dict exists $modelled $master]} {
        dict set modelled $master [llength [get_lib_cells -quiet */$master]]
    }
    if {![dict get $modelled $master]} continue
    set name [get_full_name $inst]
    if {$master in $macro_masters} {
        set group macro
    } else {
        set outputs 0
        set clocked 0
        foreach pin [get_pins -of_objects $inst] {
            if {[get_property $pin direction] ne "output"} continue
            incr outputs
            if {[sta::is_clock $pin]} { incr clocked }
        }
        if {$clocked == $outputs} {
            set group clock
        } elseif {[dict exists $registers $name]} {
            set group sequential
        } else {
            set group combinational
        }
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $file [format "%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $name $master $group \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
close $file
puts "power_estimate: reports in $out"
