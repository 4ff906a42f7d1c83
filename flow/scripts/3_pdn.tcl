# ==============================================================================
# 3_pdn.tcl    Power grid from M1 rails to M9 pins
# ==============================================================================
source $::env(FLOW_DIR)/scripts/flow_util.tcl

read_views lef_only
read_db $build_dir/2_floorplan.odb
global_connect_supplies

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layer

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer width spacing pitch offset} $pdn_straps {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
        -pitch $pitch -offset $offset
}

set straps [concat M1 M2 [lmap {layer width spacing pitch offset} $pdn_straps {set layer}]]
foreach lower [lrange $straps 0 end-1] upper [lrange $straps 1 end] {
    set cut_pitch {}
    foreach {from to pitch} $pdn_cut_pitch {
        if {$from eq $lower && $to eq $upper} { set cut_pitch [list -cut_pitch $pitch] }
    }
    add_pdn_connect -grid core -layers [list $lower $upper] {*}$cut_pitch
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The SRAMs' supply pins are M4 bars under the core grid's M5 straps.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $report_dir/3_pdn_${net}_grid.rpt
}
save_stage 3_pdn
