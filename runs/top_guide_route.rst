.. ===========================================================================
.. top_guide_route.rst : top clock trees, global and detailed routes
.. ===========================================================================

==========================
Run top_guide_route
==========================

1 Purpose
=========

``top_guide_route`` takes the pipelined top (RTL of commit 67da97d) from
synthesis through the clock trees and global routing to detailed routing,
from ``make route-top timing-top THREADS=8``, with the tile's routed
views. It is the first top run past placement. Five faults of the
floorplan showed on the way and were mended before it, each in a run of
its own.

2 Floorplan faults
==================

Global routing of the first clock tree run, with the tiles on a 2.16 um
grid and a layer adjustment of 0.25 as in the tile, ended 1,458 gcell
edges short of tracks (26,856 tracks over capacity). Most of the overflow lay across the union's band
(2,456 of 3,111 tracks at an adjustment of 0.10): the union ORs sixteen
rasterized boxes into 512 bits. Its region now has half the fill of the
others, and global routing keeps a tenth of each layer in hand.

The detailed router then found no access point for 504 tile pins:

::

   [ERROR DRT-0073] No access point for u_tile_e6/scan_in[0] (trf_tile).
   504 pins have none (trf_tile/clk FN: 6, trf_tile/clk N: 6, ...

These are the 42 M6 pins of the twelve tiles in rows 0, 1, 2, 4, 5 and 6.
The tile pitch of 88.56 um is a multiple of the M4 pitch but not of the M6
pitch (0.064 um), so the M6 pins of only rows 3 and 7 lay on the top's
tracks. Extra M6 track patterns at the other three phases did not help.
The tiles now sit on a grid of 0.192 um (M4 and M6), counted from the
south edge, which gives a pitch of 86.976 um and a channel of 2.736 um.

With that floorplan global routing stalled 153 gcell edges short at the
SRAMs' pin edges beside the strip, also with no adjustment at all. The
strip is now 12 um wide, and the die 161.082 x 693.090 um. Global routing
then ends with no gcell edge short of tracks. 521 edges use 576 tracks of
the tenth kept in hand:

::

   [INFO GRT-9010] 521 gcell edges exceed the adjusted capacity by 576
   tracks; all have free tracks.

.. table:: Floorplan changes and global routing

   ==========================  ===========  ======  ==========  ==================
   Floorplan                   Adjustment   Union   Placed WNS  Global route
   ==========================  ===========  ======  ==========  ==================
   2.16 um grid, 10 um strip   0.25         0.65    +59.6       1,458 edges short
   2.16 um grid, 10 um strip   0.10         0.65    +59.6       264 edges short
   2.16 um grid, 10 um strip   0.10         0.32    +60.7       0, no pin access
   0.192 um grid, 10 um strip  0.10         0.32    +29.5       3,123 edges short
   0.192 um grid, 10 um strip  0            0.32    +29.5       153 edges short
   0.192 um grid, 12 um strip  0.10         0.32    -0.2        0 edges short
   as above, pins and SRAMs    0.10         0.32    +62.2       2 edges short
   ==========================  ===========  ======  ==========  ==================

The first detailed route, on the sixth floorplan, ended with 102 router
violations (55 shorts, 28 end-of-line keep-outs, 15 metal and 4 cut
spacings). 90 of them were pins on M5 and M7 at the north and south edges,
which the M5 and M7 pads of the M9 pairs' via stacks to the edge rows
touched, and 12 lay where the SRAMs of a column abut, between the wires to
a macro's lowest pins and the macro below:

::

   Short @ (102.5280,0.0000) net:scan_in[36] net:VSS bbox M7
   Metal Spacing @ (74.5140,166.0800) net:_11909_ inst:u_sram_r0_c3.u_macro M4

Pins now keep 0.5 um clear of every M9 pair, and the SRAMs of a column
stand ten M4 tracks (0.48 um) apart. The route of this run then ended
with no violation.

3 Clock trees
=============

The ``clk`` tree has 964 buffers in 14 levels and 34 mm of wire, with a
latency of 321 to 503 ps at SS. The spread includes the clock gates,
which the tree reaches up to 230 ps before their registers; the registers
themselves lie 91 ps apart, derates included. The tiles' clock pins are
balanced with their views' insertion delay: ``u_tile_e6/clk`` is reached
at 313 ps, and with the tile's 157 ps inside, its flops at about 470 ps.
Each SRAM clock pin joined a leaf 3 to 18 um from its driver.
``axil_clk`` came 393 ps ahead of ``clk`` at the slave and took seven
delay cells (HB4), which left it 39 ps behind.

Repair after the tree inserted 6,248 hold buffers for the SS and FF
corners together, most of them on scan links between flops of different
leaves. The tree is the builder's own: a trunk up the spine with a tap
beside each tile row was not built by hand.

4 Results
=========

The figures below are at SS with 5% derates, hold at SS and FF, on
placement parasitics until the clock tree, on global routes at the global
route stage, and on extracted wires (``rcx_patterns.rules``) after
detailed routing. Shift mode is timed at 5 ns and misses nothing in setup.

.. table:: Stages of top_guide_route

   ==============  ========  ===========  ========  ========  ========  ======
   Stage           WNS SS    TNS SS       WNS FF    Hold SS   Hold FF   Cells
   ==============  ========  ===========  ========  ========  ========  ======
   Placement       0 (+62.2) 0            --        +8.9      --        54,096
   Clock tree      -19.6     -245.5       +153.0    +23.5     +12.0     59,006
   Global route    -129.6    -18,387      --        -2.4      -50.3     59,006
   Detailed route  -82.2     -3,806       +170.9    +6.7      -2.8      59,006
   ==============  ========  ===========  ========  ========  ========  ======

Cells count the top's own, without the 16 tiles and 8 SRAMs. The routed
top has 8,861 um2 of cells (7.4% SLVT), 1,208 mm of signal wire and
972,958 vias. Detailed routing took 13 minutes on 8 threads and ended
with no router violation, no unrouted net and no wiring fault. Global
routing ended with 542 tracks over the tenth of each layer kept in hand,
on edges that all have free tracks but two.

The worst routed setup paths start at ``u_req_stage_1.control_out[0]``
and end at the enables of the register file's window word clock gates
(-82.2 ps). The stage is meant to sit beside SRAM column 0, about 190 um
south of the register file, but stands beside column 3 (y = 153.6 um),
445 um from the gates (y = 598.9 um), because the stages in the strip get
no region. The request valid also fans out to every word gate in that
cycle, and a gate's clock arrives ahead of its registers'. This is a fault
of the placement, not of the RTL: the next step is a region or a fixed
place for the request and response stages alone, which are few cells. The
worst hold paths run from ``u_wr_stage_0`` into the data pins of
``u_sram_r1_c1`` at FF (-2.8 ps), whose typical-only view carries a 10%
derate. After the tree the worst path had been the same request into the
same gates (-19.6 ps); the global and routed wires cost about 60 ps more
on it. Both misses are listed in ``signoff/pending``.

A run with regions for the few control stages in the strip (request,
response, orbit, accept, fired-bit and command stages), ``top_guide_route_ctl``,
placed the request stages at their sites and met setup after the tree
(+3.9 ps, hold +12.0 ps at FF). Its global route, though, left 7,959
tracks over the reserve, and detailed routing did not converge (46,418,
then 69,729 violations), so it was stopped and not committed.

.. table:: Regions for the strip's control stages

   ====================  ==========  ==========  ===========  =================
   Run                   Placed WNS  Tree WNS    GRT overflow Detailed route
   ====================  ==========  ==========  ===========  =================
   top_guide_route       +62.2       -19.6       542          0 violations
   top_guide_route_ctl   +64.5       +3.9        7,959        stopped, 69,729
   ====================  ==========  ==========  ===========  =================

No repair runs on global routes: ``repair_design`` there took 30,000
drivers for slew misses, inserted 102,627 buffers and filled the rows, so
it was stopped and taken out.

The layout check passed its ten rules on the placement (die, channels of
2.74 um, macros, SRAM block, keep-outs, pin sides and layers, 49 chains of
97 to 1,985 flops, scan enable), and each of its four fault runs failed
the rule it aims at. The early sign-off on the placed DEF gave SIGNOFF
PARTIAL, its best verdict, with lock, placement, exceptions, constrained
and sdc (21 of 21 items) passed in both modes.

5 Not run
=========

Repair on global or routed wires, the GDS merge (the kit has no layout of
``fakeram_256x128``), a mesh of M8 over the cell rows, the sign-off power
sources at the bump points and the whole sign-off run were not part of
this run. The route check of CI fails on the global route's overflow of
542 tracks against the reserve, although detailed routing is clean.
