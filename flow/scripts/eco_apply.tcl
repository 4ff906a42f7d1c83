# ==============================================================================
# eco_apply.tcl    Makes the ECO's Vt swaps on the routed database
# ==============================================================================
# eco.tcl finds the swaps and writes them, one "instance master" a line. This
# session swaps each cell to its new flavour, which has the same pins and
# obstructions, so that every wire stays as it was routed.
source $::env(FLOW_DIR)/scripts/flow_util.tcl

set input  [expr {[info exists ::env(ECO_INPUT)]  ? $::env(ECO_INPUT)  : "8_finish"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "9_eco"}]

read_db $build_dir/$input.odb
set block [ord::get_db_block]
set db [ord::get_db]

set handle [open $build_dir/${output}_swaps.txt]
set count 0
foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    # Split, not a list: the names keep the netlist's escapes.
    lassign [split [string trim $line] " "] name master_name
    set inst [$block findInst $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: no cell $name or no master $master_name"
    }
    set old [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_(L|R|SL)$} $old {}] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master_name {}]} {
        error "eco_apply: $name would change from $old to $master_name, not only its Vt flavour"
    }
    $inst swapMaster $master
    puts "eco_apply: $name $old -> $master_name"
    incr count
}
close $handle
if {![design_is_routed -verbose]} {
    error "eco_apply: some nets are left unrouted"
}
puts "eco_apply: $count cells swapped"
save_stage $output
