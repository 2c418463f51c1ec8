# ===========================================================================
# clock_report.tcl : clock arrivals at registers and tile pins
# ===========================================================================

source flow/common/platform.tcl
if {$::env(LEVELS_LEVEL) eq "trf_top"} {
    source flow/top/views.tcl
}

read_db $::env(FLOW_IN)
read_spef $::env(LEVELS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set out $::env(FLOW_OUT)
file mkdir $out
set arrivals [open $out/arrivals.txt w]

# ---------------------------------------------------------------------------
# Registers of each clock
# ---------------------------------------------------------------------------
# Early and late arrival of the rising edge at each flop's clock pin (ps).
# Macros are left out: the tiles are reported by their clock pins below.
set block [ord::get_db_block]
set register_pins [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $arrivals [format "clock %s %.2f" $name [get_property $clock period]]
    foreach pin [all_registers -edge_triggered -clock_pins -rise_clock $clock] {
        set instance [get_full_name [get_cells -of_objects $pin]]
        if {[[[$block findInst $instance] getMaster] isBlock]} continue
        dict set register_pins $instance $pin
        puts $arrivals [format "register %s %s %.2f %.2f" $name [get_full_name $pin] \
            [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}

# ---------------------------------------------------------------------------
# Tile clock pins and the spine registers on the tile ports
# ---------------------------------------------------------------------------
# A tile's own insertion delay is taken from its timing view at the rise
# slew given here.
proc register_of {pin} {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $::register_pins $name]} {
        return [get_full_name [dict get $::register_pins $name]]
    }
    return ""
}

foreach tile [get_cells -filter "ref_name == trf_tile" *] {
    set tile_name [get_full_name $tile]
    set clock_pin [get_pins $tile_name/clk]
    puts $arrivals [format "tile %s %.2f %.2f %.2f %.2f" $tile_name \
        [get_property $clock_pin arrival_min_rise] [get_property $clock_pin arrival_max_rise] \
        [get_property $clock_pin slew_min_rise] [get_property $clock_pin slew_max_rise]]

    set inputs  [get_pins -filter "direction == input && name != clk" $tile_name/*]
    set outputs [get_pins -filter "direction == output" $tile_name/*]
    set feeds {}
    foreach pin [get_fanin -to $inputs -startpoints_only] {
        set register [register_of $pin]
        if {$register ne ""} { lappend feeds $register }
    }
    set takes {}
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        set register [register_of $pin]
        if {$register ne ""} { lappend takes $register }
    }
    foreach register [lsort -unique $feeds] { puts $arrivals "feeds $tile_name $register" }
    foreach register [lsort -unique $takes] { puts $arrivals "takes $tile_name $register" }
}
close $arrivals

report_clock_skew -digits 1 > $out/skew.rpt
report_clock_skew -hold -digits 1 >> $out/skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $out/latency.rpt
