# ==============================================================================
# scan_swap.tcl    Swaps plain flops for their scan twins
# ==============================================================================
# SDFH has the pins of DFFHQN plus SI and SE, so each flop is rebuilt under
# its own name. SE joins scan_en; SI stays open until the chains are stitched.
proc swap_scan_flops {} {
    global scan_swap scan_exclude
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped  0
    set excluded 0

    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $scan_swap $master_name]} continue
        set name [$inst getName]
        set skip 0
        foreach pattern $scan_exclude {
            if {[string match $pattern $name]} { set skip 1 }
        }
        if {$skip} { incr excluded; continue }

        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_swap $master_name]] $name]
        foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped, $excluded excluded"
    return $swapped
}
