# ===========================================================================
# flat_timing.tcl : top and tiles timed flat, one mode and corner
# ===========================================================================

set corner $::env(LEVELS_CORNER)
set out    $::env(FLOW_OUT)
file mkdir $out

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# No LEF is read, so the tile instances link to the tile's routed netlist
# and not to its abstract. The SRAM keeps its Liberty view.
foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_verilog $::env(LEVELS_TILE_NETLIST)
read_verilog $::env(LEVELS_TOP_NETLIST)
link_design trf_top

set tiles [get_cells -filter "ref_name == trf_tile" *]
if {[llength $tiles] != 16} {
    error "flat_timing: [llength $tiles] trf_tile instances, not 16"
}

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
read_spef $::env(LEVELS_TOP_SPEF)
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(LEVELS_TILE_SPEF)
}
report_parasitic_annotation -report_unannotated > $out/unannotated.rpt

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The tiles' accumulator entry registers, as the tile's own SDC groups them
set accumulator [dict create]
foreach register [all_registers -edge_triggered -cells] {
    set name [get_full_name $register]
    if {[string match */*u_acc* $name]} {
        dict lappend accumulator [lindex [split $name /] 0] $register
    }
}
group_path -name accumulator -to [concat {*}[dict values $accumulator]]

# ---------------------------------------------------------------------------
# Figures (ps)
# ---------------------------------------------------------------------------
proc failing_endpoints {delay} {
    llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
}

proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
    if {[llength $paths] == 0} { return "" }
    get_property [lindex $paths 0] slack
}

set metrics [open $out/metrics.txt w]
puts $metrics [format "%-24s %s" mode $::env(SIGNOFF_MODE)]
puts $metrics [format "%-24s %s" corner $corner]
puts $metrics [format "%-24s %s" top_wires $::env(LEVELS_TOP_PARASITICS)]
puts $metrics [format "%-24s %d" cells [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]]
foreach {kind delay} {setup max hold min} {
    set worst [expr {[sta::worst_slack_cmd $delay] * 1e12}]
    puts $metrics [format "%-24s %.1f" ${kind}_wns_ps [expr {min(0.0, $worst)}]]
    puts $metrics [format "%-24s %.1f" ${kind}_tns_ps [expr {[sta::total_negative_slack_cmd $delay] * 1e12}]]
    puts $metrics [format "%-24s %.1f" ${kind}_worst_ps $worst]
    puts $metrics [format "%-24s %d" ${kind}_failing_endpoints [failing_endpoints $delay]]
}

# Paths that cross the tile boundary, either way
set tile_inputs {}
set tile_outputs {}
foreach tile $tiles {
    lappend tile_inputs {*}[get_pins -filter "direction == input && name != clk" [get_full_name $tile]/*]
    lappend tile_outputs {*}[get_pins -filter "direction == output" [get_full_name $tile]/*]
}
foreach {kind delay} {setup max hold min} {
    puts $metrics [format "%-24s %.1f" into_tiles_${kind}_ps [worst_slack $delay -through $tile_inputs]]
    puts $metrics [format "%-24s %.1f" from_tiles_${kind}_ps [worst_slack $delay -through $tile_outputs]]
}
close $metrics

set table [open $out/accumulator.txt w]
foreach tile [lsort [dict keys $accumulator]] {
    set registers [dict get $accumulator $tile]
    puts $table [format "%-12s %6d %10.1f %10.1f" $tile [llength $registers] \
        [worst_slack max -to $registers] [worst_slack min -to $registers]]
}
close $table

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/hold.rpt
