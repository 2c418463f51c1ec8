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

# Outputs whose budget counts from a register are timed against that
# register's late arrival for setup and its early one for hold, as sign-off
# and the flow's routed timing read them. Left as a reference pin, the timer
# takes that register's clock as a capture clock, early for setup, which
# read rdo_valid 64.7 ps worse than sign-off on the 1.50 GHz top.
source flow/common/report.tcl
time_outputs_at_reference $out

# The tile's SDC is not read here, so its accumulator group is made again
# from the same registers in every tile instance.
set group   $::env(LEVELS_GROUP)
set pattern $::env(LEVELS_GROUP_REGISTERS)
set group_registers [dict create]
foreach tile $tiles {
    dict set group_registers [get_full_name $tile] {}
}
foreach register [all_registers -edge_triggered -cells] {
    set name [get_full_name $register]
    set tile [lindex [split $name /] 0]
    set local [string range $name [string length $tile]+1 end]
    if {[dict exists $group_registers $tile] && [string match $pattern $local]} {
        dict lappend group_registers $tile $register
    }
}
set all_group_registers [concat {*}[dict values $group_registers]]
if {[llength $all_group_registers] > 0} {
    group_path -name $group -to $all_group_registers
}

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

# ---------------------------------------------------------------------------
# Accumulator group by tile instance (ps)
# ---------------------------------------------------------------------------
# Depth counts the cells after the launch register. Cell delay includes its
# clock to output, wire delay is the sum of the steps into input pins.
proc path_delays {path delay} {
    set points [get_property $path points]
    set first  [get_property [lindex $points 0] pin]
    set time   [get_property [lindex $points 0] arrival]
    set cell   0.0
    if {![get_property $first is_port]} {
        set clock [get_pins -of_objects [get_property $first instance] -filter "is_register_clock == true"]
        set cell  [expr {$time - [get_property $clock arrival_${delay}_rise]}]
    }
    set depth 0
    set wire  0.0
    foreach point [lrange $points 1 end] {
        set pin  [get_property $point pin]
        set step [expr {[get_property $point arrival] - $time}]
        set time [get_property $point arrival]
        if {[get_property $pin direction] eq "output"} {
            incr depth
            set cell [expr {$cell + $step}]
        } else {
            set wire [expr {$wire + $step}]
        }
    }
    list $depth $cell $wire
}

set rows [open $out/accumulator.txt w]
puts $rows "# group $group, registers $pattern, $::env(SIGNOFF_MODE) $corner"
puts $rows [format "# %-10s %-6s %9s %8s %6s %8s %8s %s %s" instance check registers slack depth cell wire start end]
set known [expr {$group in [sta::path_group_names]}]
foreach tile [lsort [dict keys $group_registers]] {
    set registers [dict get $group_registers $tile]
    foreach {check delay} {setup max hold min} {
        set paths {}
        if {$known && [llength $registers] > 0} {
            set paths [find_timing_paths -path_delay $delay -path_group $group -to $registers -group_path_count 1]
        }
        if {[llength $paths] == 0} {
            puts $rows [format "%-12s %-6s %9d %8s %6s %8s %8s %s %s" $tile $check [llength $registers] \
                none - - - - -]
            continue
        }
        set path [lindex $paths 0]
        lassign [path_delays $path $delay] depth cell wire
        puts $rows [format "%-12s %-6s %9d %8.1f %6d %8.1f %8.1f %s %s" $tile $check [llength $registers] \
            [get_property $path slack] $depth $cell $wire \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
close $rows

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/hold.rpt
if {$known} {
    report_checks -path_delay max -path_group $group -fields {input_pin fanout cap slew} -digits 1 \
        > $out/accumulator_setup.rpt
    report_checks -path_delay min -path_group $group -fields {input_pin} -digits 1 > $out/accumulator_hold.rpt
}
