# ===========================================================================
# grt.tcl : trf_top global route and repair on routed wires
# ===========================================================================

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_flow_wires
set_dont_use $::env(FLOW_DONT_USE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
set_routing_layers -signal $routing_layers -clock $clock_layers
set_global_routing_layer_adjustment $routing_layers $layer_adjustment
global_route -congestion_report_file $::env(FLOW_OUT)/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Timing on global routes
# ---------------------------------------------------------------------------

# No repair here: on global routes repair_design took 30,000 drivers for
# slew misses, inserted 102,627 buffers and filled the rows. Timing is
# repaired after the tree and read here.
estimate_parasitics -global_routing
save_stage $::env(FLOW_OUT) trf_top
report_stage $::env(FLOW_OUT)
