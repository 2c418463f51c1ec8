# ===========================================================================
# abstract.tcl : trf_tile LEF and timing view of one corner
# ===========================================================================

source flow/common/platform.tcl

read_db $::env(FLOW_IN)
set timing_view 1
read_sdc $::env(FLOW_SDC)
set_flow_wires
estimate_parasitics -placement

set corner $::env(FLOW_CORNER)
file mkdir $::env(FLOW_OUT)
write_timing_model -library_name trf_tile_$corner $::env(FLOW_OUT)/trf_tile_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/trf_tile.lef
}
