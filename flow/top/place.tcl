# ===========================================================================
# place.tcl : trf_top scan insertion and timing-driven placement
# ===========================================================================

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/common/scan_swap.tcl
source flow/common/scan_stitch.tcl
source flow/top/scan_stitch.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_flow_wires
set_dont_use $::env(FLOW_DONT_USE)
set reports $::env(FLOW_OUT)

# scan_en is left free in layout, so that repair builds its tree and times
# the shift paths. Sign-off holds it in each mode. It switches only in
# shift, at 5 ns, so its setup at the functional clock is not repaired here.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------

swap_scan_flops $scan_flop_pattern $scan_flop_master

# ---------------------------------------------------------------------------
# Placement regions
# ---------------------------------------------------------------------------

source flow/top/guide.tcl

# Spare-cell groups, placed and fixed ahead of the free cells (spare base)
if {[info exists spare_zones]} {
    source flow/top/spares.tcl
    place_spares
    global_connect
    spare_list $reports/spares.txt
}

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density \
    -random_seed $place_seed

# Repair adds its buffers to the group of their driver, and the legalizer
# keeps every other cell out of a region, so the buffers of a long net
# between two regions would pile up in the first. The regions are dropped
# once the cells have their places, and legalization then moves cells
# only locally.
guide_release

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chains are stitched by location once the flops have a place.
stitch_top_chains $tile_rows 3
global_connect

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
save_stage $::env(FLOW_OUT) trf_top
report_stage $::env(FLOW_OUT)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/worst_paths.rpt

# Congestion from a first global route, kept apart from the saved stage
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
