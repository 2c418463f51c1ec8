# ===========================================================================
# route.tcl : trf_tile fill, detailed route, routed netlist
# ===========================================================================

source flow/common/platform.tcl
source $::env(FLOW_HOOKS)
source flow/tile/settings.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_wires
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Fill goes in ahead of the router, so that its rails are routed around
# and no cell is added beside finished wires.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route -output_drc $::env(FLOW_OUT)/route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $::env(FLOW_OUT)/check_drc.rpt
set wiring_faults [count_wiring_faults]

# Signal nets with two pins or more and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# Database and DEF are written ahead of any extraction, which drops the
# router's patches.
save_stage $::env(FLOW_OUT) trf_tile
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $::env(FLOW_OUT)/trf_tile.v

set summary [open $::env(FLOW_OUT)/route.txt w]
puts $summary [format "%-24s %s" unrouted_nets $unrouted]
puts $summary [format "%-24s %s" wiring_faults $wiring_faults]
close $summary
