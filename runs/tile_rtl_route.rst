.. ===========================================================================
.. tile_rtl_route.rst : tile clock tree, routes and extracted timing
.. ===========================================================================

==========================
Run tile_rtl_route
==========================

1 Purpose
=========

This is the first run of the tile from placement to GDS, at
``LANES = 2``. It was made with ``make views-tile timing-tile THREADS=8``,
which reran every stage from synthesis. The clock tree, hold repair and
routes are new in this run. It was run twice, with a hold margin of 8 ps
(``tile_rtl_route_h8``, tile RTL of commit 2c73e49) and then of 12 ps,
which stands (commit fbb8a73, the lane's new pair issue order). Both
netlists had 5,225 flops and the same count of cells other than buffers
and delay cells, and the core was the same, so the differences below are
the margin's.

2 Clock tree and repair
=======================

The tree is built from LVT buffers with a skew bound of 25 ps and a slew
aim of 50 ps, with clock wires estimated as M5. The 70 clock gates are
kept and balanced against the free branches. After the tree the SDC is
read again with ``::clock_tree_built`` set, so that the port budgets count
from the tree's mean arrival, and setup and hold are repaired at SS and
FF in one session.

::

   [INFO CTS-0018]     Created 264 clock buffers.
   [INFO CTS-0901]  Latency 173.8 - 183.5 ps, skew 9.7 ps, largest slew at a register 50.7 ps, wire 9090 um
   [WARNING CTS-0928] By the timer the registers of clk lie 40.7 ps apart, over all ways and edges, derates included.

Hold repair is the main cost of the stage. Most of the 1,808 ends that
missed hold are scan links, where a flop's ``QN`` meets the next ``SI``
with a few microns of wire and the two flops hang on different leaves of
the tree. With plain buffers the repair inserted 2,396 cells. Freeing the
``HB`` delay cells for the hold repair alone (they stay barred elsewhere)
cut that to 2,155 and the cell area by 51 um2.

3 Hold margin
=============

With a margin of 8 ps at both repairs, FF hold after extraction was
+5.4 ps, so the routed tile kept less than the 4 to 6 ps that flat timing
of the top loses inside a tile. Routing took about 3 ps of the margin.
The margin was raised to 12 ps, which leaves +9.9 ps at FF after
extraction for 196 more hold cells (14 um2).

.. table:: Hold margin, routed and extracted, SS and FF (ps)

   ==============================  ====================  ==================
   Figure                          tile_rtl_route_h8     tile_rtl_route
   ==============================  ====================  ==================
   Hold margin of repair           8                     12
   Setup, func, SS                 +18.4, TNS 0          +19.3, TNS 0
   Setup, func, FF                 +174.9                +177.6
   Hold, SS                        +16.7                 +28.6
   Hold, FF                        +5.4                  +9.9
   Accumulator group, SS           +39.7                 +40.9
   Cells (no taps or fill)         21,130                21,326
   Buffers and delay cells         3,703                 3,899
   Cell area                       3,524.0 um2           3,538.3 um2
   Utilization                     79.6%                 79.9%
   ==============================  ====================  ==================

4 Routes
========

Signals are routed on M2 to M6 and the clock on M4 to M6, with 25% of
every layer held back at global route. Global routing ended without
overflow after the repair as before it.

::

   [INFO GRT-9038] Overflow of the first routes: 821 tracks on 543 gcell edges, 27 edges short of tracks.
   Total           572431        156555           27.35%             0 /  0 /  0

Fill cells (``FILLER`` and ``FILLERxp5`` in LVT and SLVT) are placed
before detailed routing. The SLVT fillers are needed, since the fill step
stops without them (``DPL-0050 No fillers found for SLVTN``). The router
ended with no violation after nine iterations, and a check of the routed
database found none either. No signal net is left without wire.

.. table:: Routed tile

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   Synthesized cells               17,203
   Flops (all scan)                5,225
   Clock gates                     70
   Core                            54.378 x 82.080 um
   Utilization, floorplan          71.5%
   Utilization, placed             74.0%
   Utilization, routed             79.9%
   SLVT share, routed              5.6%
   Global route overflow           0
   Router violations               0
   Wire length                     89,366 um
   Vias                            213,518
   ==============================  ==================

5 Timing after extraction
=========================

Each mode and corner is timed in a session of its own, from parasitics
extracted with the platform's rules, as sign-off does. Every mode and
corner meets setup and hold, with TNS 0. ``check_setup`` is clean in all
four sessions. The worst setup path at SS is in the ``clk`` group, and
the accumulator group keeps +40.9 ps.

.. table:: Worst slack after extraction (ps)

   ======  ======  ========  =======
   Mode    Corner  Setup     Hold
   ======  ======  ========  =======
   func    SS      +19.3     +28.6
   func    FF      +177.6    +9.9
   shift   SS      +2727.2   +28.6
   shift   FF      +2841.2   +9.9
   ======  ======  ========  =======

6 Not run
=========

Flat timing of the top with this tile was not run. The clock reaches the
clock gates about 106 ps before the last register (``CTS-0927``), which
the timer reports as 128 ps of setup skew between a gate and a port
register. The gating checks meet it, and it passes the tree's skew bound,
which counts registers only.
