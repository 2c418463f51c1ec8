# ===========================================================================
# write_sdc.tcl : trf_top hand-off SDC of one mode
# ===========================================================================

source flow/common/platform.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
set_flow_wires

# The port budgets count from the mean clock arrival, so the constraints
# are read over the extracted wires and written out with those numbers.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $::env(FLOW_OUT)
set spef $::env(FLOW_OUT)/trf_top_sdc_$::env(SIGNOFF_MODE).spef
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp -digits 3 $::env(FLOW_OUT)/trf_top_$::env(SIGNOFF_MODE).sdc
file delete $spef
