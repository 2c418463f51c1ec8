# ===========================================================================
# grt_check.tcl : global route of a routed top, for its overflow
# ===========================================================================

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)

# The release's global route settings, on the cells as placed now. The
# routed wires are dropped in this session first, since the global router
# leaves routed nets alone, so that every net is routed as in the
# release's global route stage.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt -verbose
