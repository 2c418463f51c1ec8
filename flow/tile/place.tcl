# ===========================================================================
# place.tcl : trf_tile placement, design repair and placed timing
# ===========================================================================

source flow/common/platform.tcl
source flow/common/report.tcl
source flow/tile/settings.tcl

read_db $::env(FLOW_IN)
read_sdc $::env(FLOW_SDC)
set_flow_wires
set_dont_use $::env(FLOW_DONT_USE)

# scan_en is left free in layout, so that repair builds its tree and times
# the shift paths. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
estimate_parasitics -placement
buffer_ports
repair_design

# ---------------------------------------------------------------------------
# Detailed placement
# ---------------------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Placed timing, SS with the SDC's derates
# ---------------------------------------------------------------------------
estimate_parasitics -placement
save_stage $::env(FLOW_OUT) trf_tile
report_stage $::env(FLOW_OUT)
