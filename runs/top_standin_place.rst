.. ===========================================================================
.. top_standin_place.rst : first top placement on a stand-in tile
.. ===========================================================================

==========================
Run top_standin_place
==========================

1 Purpose
=========

This run took the top's scripts from synthesis to placement for the first
time, before the tile's views existed. The tile was a stand-in abstract of
50.004 x 75.060 um with 185 pins on its east edge and flat timing arcs,
kept in the build folder and never committed. The top RTL was the version that
stood in the working tree just before its first commit (57513ab).

2 Result
========

The die came out at 146.016 x 619.380 um, with a channel of 2.70 um and
the SRAM block 242.3 to 578.3 um below the north edge. Placement of 42,711
cells gave a WNS of -1,337.6 ps and a TNS of -4,435,454 ps. The worst path
ran from ``u_axil.request_address[3]`` to ``u_regs.response_data[2]``,
from the south band to the north of the spine in one ``clk`` cycle.

Two faults of the scripts showed and were mended before the first
committed run. pdngen left rails unconnected in the SRAM strip and the
south band (PDN-0179), because M8 straps over the cell rows block the
stacks from the other supply's rails to M9; M8 now lies only over the
tiles and SRAMs, and one M9 pair is centred on the strip. The strip's
density blockage covered the endcaps of its rows, which check_placement
failed (DPL-0033); the blockage now stops inside the row ends.

3 Not run
=========

Nothing past placement was run, and the timing rests on a stand-in tile.
