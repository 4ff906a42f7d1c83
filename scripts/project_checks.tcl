# ==============================================================================
# project_checks.tcl    Database figures for project_checks.py
# ==============================================================================
# Prints one record a line; project_checks.py judges them.
read_db $::env(PROJECT_CHECKS_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "no block in $::env(PROJECT_CHECKS_ODB)" }

puts "RECORD dbu [$block getDbUnitsPerMicron]"
puts "RECORD top [$block getName]"

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set die [$block getDieArea]
puts "RECORD die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts "RECORD core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
puts "RECORD rows [llength [$block getRows]]"

# ------------------------------------------------------------------------------
# Hierarchy
# ------------------------------------------------------------------------------
puts "RECORD child_blocks [llength [$block getChildren]]"
set module_instances 0
set top_module [$block getTopModule]
if {$top_module ne "NULL"} {
    set module_instances [llength [$top_module getChildren]]
}
puts "RECORD module_instances $module_instances"
puts "RECORD modules [llength [$block getModules]]"

# ------------------------------------------------------------------------------
# Instances by master
# ------------------------------------------------------------------------------
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set key [$master getName]
    set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}}]
    dict incr counts "$key $placed"
}
# Every master of every library, so that the synthesized netlist can be sized
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set name [$master getName]
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
        }
        set placed   [expr {[dict exists $counts "$name 1"] ? [dict get $counts "$name 1"] : 0}]
        set unplaced [expr {[dict exists $counts "$name 0"] ? [dict get $counts "$name 0"] : 0}]
        puts "RECORD master $name [$master getType] [$master getWidth] [$master getHeight] $signal_pins $placed $unplaced"
    }
}
puts "RECORD end"
