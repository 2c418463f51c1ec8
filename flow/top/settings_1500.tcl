# ===========================================================================
# settings_1500.tcl : trf_top layout settings of the 1.50 GHz grade
# ===========================================================================
# Read after settings.tcl when make is given GRADE=1500. Each setting here
# replaces the release's, with its reason and the run that gave it. The
# grade's constraints (constraints/trf_top_1500.sdc) set clk at 666 ps and
# axil_clk at 1,332 ps; synthesis and every repair then aim at them, and the
# repairs choose SLVT where sizing does not reach (doc/floorplan.rst,
# section 4).
