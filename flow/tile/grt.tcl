# ===========================================================================
# grt.tcl : trf_tile global route and repair on routed wires
# ===========================================================================

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/hold_margin.tcl
source $::env(FLOW_HOOKS)
source flow/tile/settings.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_wires
set_dont_use $::env(FLOW_DONT_USE)
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
report_stage $::env(FLOW_OUT)/before_repair

repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_hold_by_endpoint clk $hold_margin $port_hold_margin $::env(FLOW_OUT)
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

# A full route again, whose report is the one that counts
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt -verbose

estimate_parasitics -global_routing
save_stage $::env(FLOW_OUT) trf_tile
report_stage $::env(FLOW_OUT)
