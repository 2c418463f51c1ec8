# ===========================================================================
# clock_skew.tcl : skew between the clock pins that the crossing tolerates
# ===========================================================================
# The worst setup and hold slack of the paths from clk to axil_clk and from
# axil_clk to clk, on sign-off's parasitics of one corner, with the
# constraints that carry the bound on the pins' skew. Each slack is met with
# the bound already in its uncertainty, so the skew that a path tolerates is
# the bound plus its slack.

source flow/common/platform.tcl
source flow/top/settings.tcl
source flow/top/views.tcl

read_db $::env(FLOW_IN)
set_flow_wires
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
if {![info exists ::clock_pin_skew]} { error "clock_skew: $::env(FLOW_SDC) sets no clock_pin_skew" }

set record [open $::env(FLOW_OUT) w]
puts $record [format "%-8s %-20s %-6s %10s  %s" corner paths check slack_ps "startpoint -> endpoint"]
foreach {from to} {clk axil_clk axil_clk clk} {
    foreach {check kind} {setup max hold min} {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $kind \
                       -group_path_count 1]
        if {[llength $paths] == 0} { error "clock_skew: no $check path from $from to $to" }
        set path [lindex $paths 0]
        puts $record [format "%-8s %-20s %-6s %10.1f  %s -> %s" $::env(FLOW_CORNERS) "$from->$to" $check \
            [get_property $path slack] [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
}
puts $record [format "%-8s %-20s %-6s %10.1f" $::env(FLOW_CORNERS) bound skew $::clock_pin_skew]
close $record
