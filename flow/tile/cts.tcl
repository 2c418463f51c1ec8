# ===========================================================================
# cts.tcl : trf_tile clock tree, timing repair at SS and FF
# ===========================================================================

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/scan_order.tcl
source flow/common/hold_margin.tcl
source $::env(FLOW_HOOKS)
source flow/tile/settings.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_flow_wires
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $::env(FLOW_DONT_USE)
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The skew bound keeps the builder from spending skew on data paths, so
# that the port registers stay near the mean arrival that the budgets use.
estimate_parasitics -placement
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew

# Scan links within a leaf
order_scan_chains_by_leaf

# Port budgets now count from the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Repair behind the tree
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
# The delay cells, barred with the other weak cells, are freed for hold
# alone. Each does the work of two or three buffers on the scan links.
unset_dont_use $hold_cells
repair_hold_by_endpoint clk $hold_margin $port_hold_margin $::env(FLOW_OUT)
set_dont_use $hold_cells

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
save_stage $::env(FLOW_OUT) trf_tile
report_stage $::env(FLOW_OUT)
report_clock_skew -digits 1 > $::env(FLOW_OUT)/skew.rpt
report_clock_skew -hold -digits 1 >> $::env(FLOW_OUT)/skew.rpt
