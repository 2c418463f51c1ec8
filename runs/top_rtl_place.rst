.. ===========================================================================
.. top_rtl_place.rst : top placements of the committed RTL
.. ===========================================================================

==========================
Run top_rtl_place
==========================

1 Purpose
=========

``top_rtl_place`` is the placement of the top RTL at commit 4507279 with
the tile's placed views (``build/trf_tile/abstract``), from ``make
place-top``. Four runs on earlier commits of the RTL came before it, each
of which changed one setting of the flow. All are at SS with 5% derates,
on placement parasitics and ideal clocks.

2 Runs before it
================

In ``top_rtl_place_d60`` (RTL 57513ab) the placer ran at a target density
of 60%. The spine holds about 7,400 um2 of cells in about 17,000 um2 of
rows, so the placer spread every cone along the whole spine. Paths ran
through several 60 fF wires of 300 to 500 ps each:

::

   Startpoint: u_readout.head_bcid[1]$_DFF_P_
   Endpoint: u_readout.age_stale$_DFF_P_
        2   62.0  389.3  121.3  849.8 v _44094_/Y (OAI21x1_ASAP7_75t_SL)
        3   62.3  222.3  522.8 1372.7 v _44097_/Y (AO22x2_ASAP7_75t_L)
                            -4949.2   slack (VIOLATED)

At 85% (``top_rtl_place_d85``, RTL b76c7ab) the logic gathered beside tile
rows 2 and 3 and in the south band. The worst path was then ``scan_en`` to
the ``SE`` pins, timed at the functional clock because layout leaves
``scan_en`` free for hold repair. It switches only in shift, at 5 ns, so
its setup is no longer repaired in layout (``top_rtl_place_sefp``), and
sign-off's shift mode times it. The paths left were long wires again,
buffered only every 350 um or so, and repeaters at least every 100 um
(``top_rtl_place_w100``, RTL c9584ad) gained another 476 ps.

Between ``top_rtl_place_w100`` and this run the tile grew to
56.538 x 84.240 um. The tile grid of 8.64 um (rows, M4 and M6 tracks) then
gave a channel of 10.8 um, over the limit of 8, and the flow stopped. The
grid is now 2.16 um (rows and M4 tracks), which gives 4.32 um. A channel of
that width kept rows between the halos, so rows are now also cut half a
channel above and below every macro, and the layout check holds every cell
inside the spine.

.. table:: Placed timing of the top

   ====================  =======  =======  ========  ===========  =====  =====
   Run                   RTL      Density  WNS (ps)  TNS (ps)     Hold   SLVT
   ====================  =======  =======  ========  ===========  =====  =====
   top_rtl_place_d60     57513ab  60%      -4,949.2  -6,802,246   +8.7   13.1%
   top_rtl_place_d85     b76c7ab  85%      -2,464.3  -6,486,112   +6.8   27.3%
   top_rtl_place_sefp    b76c7ab  85%      -2,170.0  -1,183,366   +7.9   21.1%
   top_rtl_place_w100    c9584ad  85%      -1,694.2  -906,708     +7.7   15.5%
   top_rtl_place         4507279  85%      -1,188.4  -339,623     +10.1  25.9%
   ====================  =======  =======  ========  ===========  =====  =====

3 Result
========

Synthesis of the top with the tiles and SRAMs as macros gave the counts
below for the top's own logic, the 24 macros left out.

.. table:: Top's own logic in top_rtl_place

   ==========================  ====================
   Figure                      Value
   ==========================  ====================
   Cells, synthesis            33,700
   Cell area, synthesis        5,099 um2
   SLVT share, synthesis       1.6%
   Flops                       8,771
   Clock gates                 173
   Cells, placed               48,025
   Cell area, placed           7,724 um2
   SLVT share, placed          25.9%
   Die                         159.084 x 704.160 um
   SRAM block                  327.1 to 663.1 um below the north edge
   ==========================  ====================

The layout check passed all ten top rules, with 49 chains of 94 to 1,925
flops through tile chains of 1,742, and its four fault runs (a turned tile,
a channel of 14.3 um, a pin on the south edge, a broken chain) each failed
the rule they aim at. Global routing at placement ended with congestion, which was
not studied further.

The WNS misses the target of -35 ps by far. The worst paths are below.
Most are RTL paths that cross the die in one cycle, and the placement
cannot mend them.

.. table:: Worst paths of top_rtl_place

   =====================================================  ========  ================================================
   Path                                                   Slack     Cause
   =====================================================  ========  ================================================
   ``u_axil.request_address`` to ``u_regs.read_source``   -1,188    request decoded across the die in one cycle
   ``u_union.fire_bcid[8]`` to port ``fire_bcid[8]``      -1,090    union north of the SRAM block, pins south
   ``g_rows[2].g_delay[1].u_bc_stage`` to ``u_tile_w5``   -983      stage placed beside row 2, far from its tile
   ``u_regs.pending`` to ``u_regs.response_error``        -961      register file spread between north and south
   =====================================================  ========  ================================================

An attempt to fence the last broadcast stage and the first return stage of
each tile row into 2 um bands beside their tiles (``top_rtl_fence``, on the
database of ``top_rtl_place_w100``) stopped in detailed placement
(DPL-0036): repair buffers of the fenced nets could not be legalized inside
the fences. It was not committed.

The early sign-off run on the placed DEF gave SIGNOFF PARTIAL: lock,
taps, constrained and exceptions passed in both modes, and sdc is open on
one item, which ``signoff/pending`` lists:

::

   OPEN  sdc          19 of 21 items passed, 333 s
         fail derate/func: u_tile_e0, u_tile_e1, u_tile_e2 and 13 more:
         derated 5%, with a typical view only (at least 10% each way)

The tile flow writes SS and FF views and no TT view, which the check
needs. The run was given the FF view in its place
(``-D tile_tt=build/trf_tile/abstract/trf_tile_ff.lib``), and took the
tiles for typical-only macros all the same; with a copy of the SS view in
place of TT it did the same.

4 Not run
=========

The clock tree, routing, hold repair and the whole sign-off run were not
part of these runs. The slack has no clock skew and no routed wires in it.
