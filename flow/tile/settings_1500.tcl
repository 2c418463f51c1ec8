# ===========================================================================
# settings_1500.tcl : trf_tile layout settings of the 1.50 GHz grade
# ===========================================================================
# Read after settings.tcl when make is given GRADE=1500. Each setting here
# replaces the release's, with its reason and the run that gave it. The
# grade's constraints (constraints/trf_tile_1500.sdc) set the clock at
# 666 ps; synthesis and every repair then aim at it, and the repairs choose
# SLVT where sizing does not reach (doc/floorplan.rst, section 4).

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The core of the released tile, so that the die is the release's
# 56.538 x 84.240 um with its pins in the same places. Sized from the
# grade's own netlist at 72%, the core came out one site wider (run
# tile_1500_1: die 56.592 um, every east pin 0.054 um further out), which
# the top's floorplan cannot take.
set core_size {54.378 82.080}
