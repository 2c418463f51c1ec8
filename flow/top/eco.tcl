# ===========================================================================
# eco.tcl : trf_top timing repair on the routed layout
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
# Repair rounds
# ---------------------------------------------------------------------------

# Each round repairs on extracted wires, routes the changed nets again and
# extracts them; a round that loses slack is taken back. Slew and load
# repair is left out: the routed top has no slew, load or fanout violation,
# and that repair buffered 7,814 nets into the tiles for sharper edges,
# which no limit asks for, and left the router 41,000 violations.
remove_fillers
unset_dont_use $hold_cells
repair_routed_timing \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -setup_margin $eco_setup_margin \
    -hold_margin $eco_hold_margin \
    -rounds $eco_rounds \
    -all_gains \
    -skip_design
set_dont_use $hold_cells

# ---------------------------------------------------------------------------
# Fill and checks
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(FLOW_OUT)/check_drc.rpt
set wiring_faults [check_wiring]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

save_stage $::env(FLOW_OUT) trf_top
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $::env(FLOW_OUT)/trf_top.v
set summary [open $::env(FLOW_OUT)/route.txt w]
puts $summary [format "%-24s %s" unrouted_nets $unrouted]
puts $summary [format "%-24s %s" wiring_faults $wiring_faults]
close $summary

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage $::env(FLOW_OUT)
