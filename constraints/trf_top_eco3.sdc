# ===========================================================================
# trf_top_eco3.sdc : trf_top constraints with the clock-pin skew bound
# ===========================================================================
# The constraints of trf_top.sdc, and the bound on the skew between the
# clk and axil_clk pins that the chip's clock block must hold (section 5 of
# the integration notes). Every path between the two clocks, either way,
# takes the bound as uncertainty on top of its own clock's 21 ps of setup
# and 8 ps of hold, so that an edge of either pin may come that much early
# or late against the other.

source constraints/trf_top.sdc

set ::clock_pin_skew 20

foreach {from to} {clk axil_clk axil_clk clk} {
    set_clock_uncertainty -setup [expr {21 + $::clock_pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold [expr {8 + $::clock_pin_skew}] -from [get_clocks $from] -to [get_clocks $to]
}
