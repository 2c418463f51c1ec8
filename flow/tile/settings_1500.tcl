# ===========================================================================
# settings_1500.tcl : trf_tile layout settings of the 1.50 GHz grade
# ===========================================================================
# Read after settings.tcl when make is given GRADE=1500. Each setting here
# replaces the release's, with its reason and the run that gave it. The
# grade's constraints (constraints/trf_tile_1500.sdc) set the clock at
# 666 ps; synthesis and every repair then aim at it, and the repairs choose
# SLVT where sizing does not reach (doc/floorplan.rst, section 4).
