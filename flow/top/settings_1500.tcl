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
# Sign-off read the crossing from u_rsp_stage_1 (clk) into the AXI4-Lite
# slave's read data (axil_clk) 33.5 ps worse than the flow's routed timing
# in run top_1500_5 (-10.1 ps against +23.4 ps at SS): 9.2 ps at the clk
# port, 8 ps more along the launch clock's tree and 14 ps in the data path.
# The two clocks share no clock path, so no reconvergence credit offsets
# that, as it does on clk paths. The routed repair gives these paths this
# much more setup uncertainty, rounded up from the gap; the timing reports
# keep the plain reading. In run top_1500_6 the crossing read +93.4 ps in
# the flow and sign-off's worst setup +18.9 ps.
set crossing_setup_allowance 35
