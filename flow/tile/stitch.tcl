# ===========================================================================
# stitch.tcl : trf_tile first placement and scan chains
# ===========================================================================

source flow/common/platform.tcl
source flow/common/scan_stitch.tcl
source flow/tile/settings.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_flow_wires
set_dont_use $::env(FLOW_DONT_USE)

# A first placement, without timing, gives the flops their places.
global_placement -density $place_density

stitch_scan_chains $scan_domains

save_stage $::env(FLOW_OUT) trf_tile
