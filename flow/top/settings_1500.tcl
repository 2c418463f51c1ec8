# ===========================================================================
# settings_1500.tcl : trf_top layout settings of the 1.50 GHz grade
# ===========================================================================
# Read after settings.tcl when make is given GRADE=1500. Each setting here
# replaces the release's, with its reason and the run that gave it. The
# grade's constraints (constraints/trf_top_1500.sdc) set clk at 666 ps and
# axil_clk at 1,332 ps; synthesis and every repair then aim at them, and the
# repairs choose SLVT where sizing does not reach (doc/floorplan.rst,
# section 4).
#
# The placement keeps the release's settings (runs top_1500_5 and 6).
# Regions for the strip's long-hop transport stages (run top_1500_4)
# mended their hops on the global routes, but raised the global route's
# overflow from 15 to 43 reserve tracks at the SRAM columns' pin edges,
# and the routed and repaired top came out at +10.0 ps against +15.5 ps
# without them (runs/grade_1500.rst).

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
# Sign-off reads the paths from u_rsp_stage_1 (clk) into the AXI4-Lite
# slave's read data (axil_clk) 5 to 35 ps worse than the flow's routed
# timing (runs/crossing_gap.rst, on the layout of run top_1500_6). The
# cause is sign-off's extraction, which builds one resistor for each
# straight wire and hangs all of that wire's coupling capacitance on its far
# end. The flow's extraction spreads it along the wire, so each long wire
# on the launch side (the gated tree of u_rsp_stage_1 at the north end and
# the data wires back to the south band) reads later in sign-off by about
# half its resistance times its coupling capacitance. On sign-off's
# parasitics the flow's timer reads these paths within 0.7 ps of sign-off,
# and no option of the flow's extraction places the coupling that way.
# Paths within clk get the tree's part of it back as reconvergence credit,
# but these share no clock path. The routed repair therefore gives them
# this much more setup uncertainty, the largest gap measured; the timing
# reports keep the flow's own reading.
set crossing_setup_allowance 35
