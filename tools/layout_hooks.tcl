# ===========================================================================
# layout_hooks.tcl : layout steps on laypnr's own commands
# ===========================================================================

# Opens and shorts of the routed wires, as a count
proc count_wiring_faults {} {
    check_wiring
}

# Setup and hold repair on the extracted wires of a routed layout, in rounds
# that route the changed nets again and are taken back if they lose. Slew
# and load repair is left out, since on the routed top it buffered 7,814
# nets into the tiles for sharper edges, which no limit asks for.
proc repair_routed_layout {rules setup_margin hold_margin rounds} {
    repair_routed_timing \
        -extract_args [list -ext_model_file $rules] \
        -setup_margin $setup_margin \
        -hold_margin $hold_margin \
        -rounds $rounds \
        -all_gains \
        -more_rounds \
        -skip_design
}

# Hold repair to the margin alone. By default the repair also pads the ends
# that meet the margin narrowly, which gave 795 of the tile's 1,185 hold
# cells at a margin of 4 ps.
proc repair_hold_to_margin {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
