# ===========================================================================
# eco.tcl : trf_top timing repair on the routed layout
# ===========================================================================

source flow/common/platform.tcl
source $::env(FLOW_HOOKS)
source flow/common/report.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
set_flow_wires

# The constraints are read after extraction, since the port budgets count
# from the clock arrival that the routed wires give. Read before it, they
# set the output ports 28 ps easier than routed timing does.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT)/routed.spef
read_spef $::env(FLOW_OUT)/routed.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use $::env(FLOW_DONT_USE)
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Outputs and the axil_clk to clk crossing as sign-off reads them. With SS
# and FF in one session, the outputs take the SS latency for setup and the
# FF one for hold, so their setup at FF and hold at SS read easier here.
time_outputs_at_reference $::env(FLOW_OUT)
raise_hold_uncertainty $::env(FLOW_OUT) axil_clk clk $crossing_hold_allowance

# ---------------------------------------------------------------------------
# Repair rounds
# ---------------------------------------------------------------------------

# Each round repairs on extracted wires, routes the changed nets again and
# extracts them; a round that loses slack is taken back.
set eco_hold_margin [expr {$eco_hold_margin + $eco_hold_allowance}]

remove_fillers
unset_dont_use $hold_cells
repair_routed_layout $::env(PLATFORM_DIR)/rcx_patterns.rules $eco_setup_margin $eco_hold_margin $eco_rounds
set_dont_use $hold_cells

# ---------------------------------------------------------------------------
# Fill and checks
# ---------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(FLOW_OUT)/check_drc.rpt
set wiring_faults [count_wiring_faults]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# A net that keeps the name of a port it no longer reaches, as the scan
# stitch leaves behind the ports that it moves, is renamed: written out, it
# would drive that port beside the port's own net.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename "[string map {[ _ ] {}} $name]_link"
        puts "eco: net $name renamed, since port $name lies on [[$bterm getNet] getName]"
    }
}

save_stage $::env(FLOW_OUT) trf_top
write_verilog -remove_cells [concat $fill_cells TAPCELL_ASAP7_75t_L] $::env(FLOW_OUT)/trf_top.v
set summary [open $::env(FLOW_OUT)/route.txt w]
puts $summary [format "%-24s %s" unrouted_nets $unrouted]
puts $summary [format "%-24s %s" wiring_faults $wiring_faults]
close $summary

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage $::env(FLOW_OUT)
