# ===========================================================================
# abstract.tcl : trf_tile LEF and timing view of one corner
# ===========================================================================

source flow/common/platform.tcl

read_db $::env(FLOW_IN)
set_flow_wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $::env(FLOW_OUT)
set corner $::env(FLOW_CORNERS)
write_spef $::env(FLOW_OUT)/trf_tile_$corner.spef
read_spef $::env(FLOW_OUT)/trf_tile_$corner.spef

# The view leaves out the SDC's input drivers, whose delay it would count
# into every arc, and keeps the scan arcs, which the top times in shift.
set ::clock_tree_built 1
set timing_view 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]

write_timing_model -library_name trf_tile_$corner $::env(FLOW_OUT)/trf_tile_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)/trf_tile.lef
}
