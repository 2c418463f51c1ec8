.. ===========================================================================
.. top_guide_place.rst : top placement with regions, pipelined RTL
.. ===========================================================================

==========================
Run top_guide_place
==========================

1 Purpose
=========

``top_guide_place`` is the placement of the pipelined top RTL (commit
67da97d, with the transport stages of 6692c3c) from ``make place-top``,
with the tile's routed views. It follows ``top_rtl_place``, whose global
route at placement was over capacity in 26% of the die and whose worst
setup slack was -1,188 ps. The runs between them, each from one change of
the flow, are below. All are at SS with 5% derates, on placement
parasitics and ideal clocks.

2 Congestion
============

The global route of ``top_rtl_place`` was read as a map of the gcells over
capacity and per layer. Three causes showed, in this order of weight.

- M1 was a signal layer. It carries the cells' pins and rails, and the
  router used 98% of it, with 185,000 of the 494,000 gcells of overflow.
- The strip between the SRAM columns was empty. The floorplan held it to
  50% density by a partial blockage, which the legalizer took for a full
  one. It moved every strip cell out, up to 371 um, into the two ends of
  the spine beside the block (average displacement 28 um, wire length
  +68%). The worst gcells lay there: vertical overflow over the bottom
  SRAMs and, in the south band, horizontal detours over the tiles w7 and
  e7, where no horizontal layer is free (capacity 0).
- The 39 um south band was too small for what ends there.

Signals now route on M2 to M7, the strip has no density blockage, and
every stretch of die without rows gets a hard blockage so that the placer
puts nothing where the legalizer cannot. The pipelined RTL brings the ring
into the south band with its read and command stages, about 1,400 um2 of
cells in a band of 1,680 um2 of rows, so the SRAM block moved 41 um north
(south band 82 um; the block is still beside tile rows 3 to 7). The
placer's target density fell from 85% to 60%, which with the regions no
longer spreads the units along the spine.

Regions in the strip were tried and dropped. Each stage in the strip got a
band across its 7 um of rows, and the buses that pass the strip were
pinched at its mouth:

::

   [WARNING GRT-9012] 27% of the die asks for more than detailed routing
   can fill, up to 1579% near (53.6, 418.4) um. With 678694 tracks over
   115% and 210353 gcell edges short of free tracks

3 Regions
=========

``flow/top/guide.tcl`` builds a group for each unit and spine stage from
its flops' names and the logic cone that feeds only them, and a region at
its site in the north or south band (``doc/floorplan.rst``, section 3.8).
Global placement honours them, and they are dropped before repair: the
repair puts its buffers into the driver's group, and the legalizer keeps
all other cells out of a region, so that the buffers of a net between two
regions piled up in the first. The earlier fences of 2 um failed in
legalization for that reason (DPL-0036).

4 Runs
======

Each run changes one thing against the row above it. Overflow is the count
of gcell edges short of free tracks in the global route at placement, from
the router's summary.

.. table:: Top placements from top_rtl_place to top_guide_place

   ====================  ========================================  ========  ===========  =====  ========  =========
   Run                   Change                                    WNS (ps)  TNS (ps)     Hold   Overflow  Area um2
   ====================  ========================================  ========  ===========  =====  ========  =========
   top_rtl_place         old RTL, M1 to M7, strip blockage, 85%    -1,188.4  -339,623     +10.1  65,637    7,724
   top_pipe_free_scan    pipelined RTL, M2 to M7, 60%, no regions  -255.4    -8,510       +10.8  234       8,142
   top_pipe_strip        regions in all three lanes                -263.1    -13,667      +15.2  210,353   9,392
   top_pipe_free         no regions, scan ports not timed in func  -3.8      -3.8         +10.8  282       8,531
   top_guide_place       regions in the north and south bands      0 (+59.6) 0            +11.2  280       8,428
   ====================  ========================================  ========  ===========  =====  ========  =========

The worst paths of ``top_pipe_free_scan`` ended at the scan outputs: a
tile's last flop drives its ``scan_out`` port up to 650 um away, 255 ps
over the functional clock, and the repair gave up on the rest once it
judged the target out of reach. The chains shift only in shift mode, so
setup through the scan ports is no longer timed in func (hold still is).

The last paths of ``top_guide_place`` are below. None is over -35 ps, so
no RTL path is left open at placement.

.. table:: Worst paths of top_guide_place

   =======================================================  ========
   Path                                                     Slack
   =======================================================  ========
   ``u_fire_stage_2`` to ``u_readout.age_down``             +59.6
   ``g_return[4].g_stage[3]`` to ``u_union.g_box[4]``       +60.1
   ``u_fire_stage_2`` to ``u_readout.age_up``               +64.5
   =======================================================  ========

5 Not run
=========

The layout check, the early sign-off and the clock tree on this placement
are recorded with the clock tree run. The placements before
``top_guide_place`` were made in build folders of their own from the same
scripts with one setting changed, and are not kept.
