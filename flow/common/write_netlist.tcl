# ===========================================================================
# write_netlist.tcl : gate netlist of a stage database
# ===========================================================================

read_db $::env(FLOW_IN)

# Masters without signal pins (taps, fill, decaps) have no function
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
}

write_verilog -remove_cells [lsort -unique $physical] $::env(FLOW_NETLIST)
