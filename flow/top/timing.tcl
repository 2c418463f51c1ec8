# ===========================================================================
# timing.tcl : trf_top routed timing of one mode and corner
# ===========================================================================

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
set_flow_wires

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# The constraints are read after the parasitics, since the port budgets
# count from the clock arrival that the wires give.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/trf_top.spef
read_spef $::env(FLOW_OUT)/trf_top.spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
time_outputs_at_reference $::env(FLOW_OUT)
raise_hold_uncertainty $::env(FLOW_OUT) axil_clk clk $crossing_hold_allowance

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

report_stage $::env(FLOW_OUT)
check_setup -verbose > $::env(FLOW_OUT)/check_setup.rpt
report_clock_skew -digits 1 > $::env(FLOW_OUT)/skew.rpt
report_clock_skew -hold -digits 1 >> $::env(FLOW_OUT)/skew.rpt
