# ===========================================================================
# top_parasitics.tcl : trf_top netlist and SPEF for flat timing
# ===========================================================================

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
set_flow_wires
set out $::env(FLOW_OUT)
file mkdir $out

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A routed top is extracted. Before routing its wires are estimated from
# its global routes, or else from the placement with the clock on the
# layer that the tree builder assumed.
switch $::env(LEVELS_TOP_PARASITICS) {
    extracted - extracted_over_faults {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules \
            {*}$::env(LEVELS_EXTRACT_OPTIONS)
        write_spef $out/trf_top.spef
    }
    global_routes {
        estimate_parasitics -global_routing -spef_file $out/trf_top.spef
    }
    placement {
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement -spef_file $out/trf_top.spef
    }
}

# ---------------------------------------------------------------------------
# Netlist without physical cells
# ---------------------------------------------------------------------------
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
}
write_verilog -remove_cells [lsort -unique $physical] $out/trf_top.v
