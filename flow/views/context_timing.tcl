# ===========================================================================
# context_timing.tcl : trf_top timing view in a wrapper, port slacks
# ===========================================================================

set corner $::env(VIEWS_CORNER)
set out    $::env(FLOW_OUT)
file mkdir $out

# The kit's libraries give the driving cell of the SDC.
foreach lib $::env(FLOW_[string toupper $corner]_LIBS) {
    read_liberty $lib
}
read_liberty $::env(VIEWS_LIB)
read_verilog $::env(VIEWS_WRAPPER)
link_design trf_top_context

set blocks [get_cells -filter "ref_name == trf_top" *]
if {[llength $blocks] != 1} {
    error "context_timing: [llength $blocks] trf_top instances, not 1"
}
read_sdc $::env(VIEWS_CONTEXT_SDC)

proc ps {slack} {
    if {![string is double -strict $slack] || abs($slack) > 1e20} { return "-" }
    format "%.3f" $slack
}

# ---------------------------------------------------------------------------
# Clock pins of the view
# ---------------------------------------------------------------------------
# Arrival and slew of the rising edge, after the SDC's driving cell
set pins [open $out/pins.txt w]
puts $pins [format "%-24s %s" corner $corner]
puts $pins [format "%-24s %s" mode $::env(SIGNOFF_MODE)]
foreach clock [all_clocks] {
    set pin [get_pins [get_full_name $blocks]/[get_name $clock]]
    puts $pins [format "clock %s %.3f %.3f %.3f" [get_name $clock] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}
close $pins

# ---------------------------------------------------------------------------
# Port slacks (ps)
# ---------------------------------------------------------------------------
set clock_ports [get_ports [lmap clock [all_clocks] { get_name $clock }]]
set table [open $out/ports.txt w]
foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $clock_ports $port] >= 0} continue
    puts $table [format "%-20s %-6s %10s %10s" [get_full_name $port] [get_property $port direction] \
        [ps [get_property $port slack_max]] [ps [get_property $port slack_min]]]
}
close $table
