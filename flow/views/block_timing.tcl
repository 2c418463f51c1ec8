# ===========================================================================
# block_timing.tcl : trf_top timed from its netlist, SPEF and SDC views
# ===========================================================================

set corner $::env(VIEWS_CORNER)
set out    $::env(FLOW_OUT)
file mkdir $out

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
# The tiles and SRAMs link to their timing views, as in the flow's own
# routed timing. No LEF is read: the design links from netlist and Liberty.
foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SRAM_LIB)
read_liberty [regsub {_ss\.lib$} $::env(TILE_LIB) "_$corner.lib"]
read_verilog $::env(VIEWS_NETLIST)
link_design trf_top

# A driver without parasitics counts only where its net has a load. The
# netlist holds a few adder outputs that drive nothing and have no wire.
read_spef $::env(VIEWS_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
foreach name [regexp -all -inline -line {^ \S+$} $annotation] {
    set net [get_nets -quiet -of_objects [get_pins [string trim $name]]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        incr unannotated
    }
}

# The SDC is either a hand-off SDC or the block's own, whose port budgets
# count from the clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ---------------------------------------------------------------------------
# Block figures (ps)
# ---------------------------------------------------------------------------
# Slacks in the time unit of the first library (ps); an unconstrained
# port reads as infinite.
proc ps {slack} {
    if {![string is double -strict $slack] || abs($slack) > 1e20} { return "-" }
    format "%.3f" $slack
}

proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1]
    if {[llength $paths] == 0} { return "-" }
    format "%.3f" [get_property [lindex $paths 0] slack]
}

set sram_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]]

set block [open $out/block.txt w]
puts $block [format "%-24s %s" corner $corner]
puts $block [format "%-24s %s" mode $::env(SIGNOFF_MODE)]
puts $block [format "%-24s %d" unannotated_drivers $unannotated]
puts $block [format "%-24s %d" srams [llength [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]]]
puts $block [format "%-24s %s" worst_setup_ps [ps [expr {[sta::worst_slack_cmd max] * 1e12}]]]
puts $block [format "%-24s %s" worst_hold_ps [ps [expr {[sta::worst_slack_cmd min] * 1e12}]]]
puts $block [format "%-24s %s" sram_setup_ps [worst_slack max -through $sram_pins]]
puts $block [format "%-24s %s" sram_hold_ps [worst_slack min -through $sram_pins]]
foreach {kind delay} {setup max hold min} {
    puts $block [format "%-24s %s" port_sram_${kind}_ps [worst_slack $delay -from [all_inputs] -through $sram_pins]]
    puts $block [format "%-24s %s" sram_port_${kind}_ps [worst_slack $delay -through $sram_pins -to [all_outputs]]]
}

# Arrival of the rising edge at each register that the budgets count
# from: named in a hand-off SDC, found by the block's own SDC at read time
set references {}
if {[info commands at_mean_arrival] ne ""} {
    foreach clock [all_clocks] {
        set found [at_mean_arrival [get_name $clock]]
        set at [lsearch -exact $found -reference_pin]
        if {$at < 0} {
            error "block_timing: no register for the budgets of [get_name $clock]"
        }
        lappend references [get_full_name [lindex $found $at+1]]
    }
} else {
    set sdc_file [open $::env(VIEWS_SDC)]
    set sdc_text [read $sdc_file]
    close $sdc_file
    foreach reference [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $sdc_text]] {
        regexp -- {\{([^\}]+)\}} $reference -> name
        lappend references $name
    }
}

# Each register's arrival, and its clock port as the register's launch
# path reaches it: arrival after the driving cell, slew and the net's load
set drives [dict create]
foreach name $references {
    foreach delay {min max} {
        with_output_to_variable json { report_checks -from [get_pins $name] -path_delay $delay -format json }
        set source [string range $json [string first {"source_clock_path"} $json] end]
        if {![regexp {"source_clock": "([^"]+)"} $json -> clock]
            || ![regexp {"arrival": ([-0-9.e]+),\s*"capacitance": ([-0-9.e]+),\s*"slew": ([-0-9.e]+)} \
                     $source -> arrival load slew]} {
            error "block_timing: no clock port in the path from $name"
        }
        dict set drives $clock $delay [list [expr {$arrival * 1e12}] [expr {$slew * 1e12}] [expr {$load * 1e15}]]
    }
    set pin [get_pins $name]
    puts $block [format "reference %s %s %.3f %.3f" $clock $name \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
dict for {clock found} $drives {
    lassign [dict get $found min] early
    lassign [dict get $found max] late slew load
    puts $block [format "clock %s %.3f %.3f %.3f %.3f" $clock $early $late $slew $load]
}
close $block

# ---------------------------------------------------------------------------
# Port slacks (ps)
# ---------------------------------------------------------------------------
# Each port's worst setup and hold slack, first as the flow times it, then
# without the credit for the clock path that an output shares with the
# register that its budget counts from. A timing view cannot give that
# credit, since it knows no register inside.
set clock_ports [get_ports [lmap clock [all_clocks] { get_name $clock }]]
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    lappend ports $port
}

set slacks [dict create]
foreach port $ports {
    dict set slacks [get_full_name $port] [list [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]]
}
set sta_crpr_enabled 0
set table [open $out/ports.txt w]
foreach port $ports {
    set name [get_full_name $port]
    puts $table [format "%-20s %-6s %10s %10s %10s %10s" $name [get_property $port direction] \
        {*}[dict get $slacks $name] [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]]
}
close $table

# ---------------------------------------------------------------------------
# Port slacks with scan_en free (ps)
# ---------------------------------------------------------------------------
# The timing view is written with scan_en free (flow/top/abstract.tcl), so
# that one view holds the arcs of both modes: where scan_en selects a scan
# flop's input, each arc is the worse of the two. The view is read back
# against these slacks, without the clock credit, and the mode's own ones
# above give what that costs in each mode.
set held [expr {$::env(SIGNOFF_MODE) eq "shift" ? 1 : 0}]
unset_case_analysis [get_ports scan_en]
set table [open $out/ports_free.txt w]
foreach port $ports {
    puts $table [format "%-20s %-6s %10s %10s" [get_full_name $port] [get_property $port direction] \
        [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]]
}
close $table
set_case_analysis $held [get_ports scan_en]

# ---------------------------------------------------------------------------
# Worst slack as the flow's routed timing reads it
# ---------------------------------------------------------------------------
# The flow times an output whose budget counts from a register against that
# register's late arrival for setup and early one for hold, with no clock
# credit, and gives the crossing into clk its hold allowance. The session of the block's own SDC gives its worst slack that way
# too, for the comparison with the flow, after the port table above and
# with the clock credit that the table left out.
if {[info exists ::env(VIEWS_FLOW_READING)]} {
    set sta_crpr_enabled 1
    source flow/common/report.tcl
    source flow/top/settings.tcl
    time_outputs_at_reference $out
    raise_hold_uncertainty $out axil_clk clk $crossing_hold_allowance
    set block [open $out/block.txt a]
    puts $block [format "%-24s %s" flow_worst_setup_ps [ps [expr {[sta::worst_slack_cmd max] * 1e12}]]]
    puts $block [format "%-24s %s" flow_worst_hold_ps [ps [expr {[sta::worst_slack_cmd min] * 1e12}]]]
    close $block
}
