.. ===========================================================================
.. integration.rst : notes for integrating trf_top into the chip
.. ===========================================================================

==================================
Baalbek-TRF integration notes
==================================

1 Block
=======

``trf_top`` is a hard macro of 161.082 x 693.090 um (run ``top_final``)
that holds sixteen ``trf_tile`` instances and eight ``fakeram_256x128``
SRAMs. Signals use M2 to M7 inside it. M8 and M9 carry its supply mesh over
the whole die (M9 straps 1.6 um wide, VDD and VSS alternating at a 10.8 um
pitch), which the chip's grid meets from above. The cell rails of the spine
reach M8 through narrow M5 straps. Signal pins lie on the
north and south edges only, on M5 and M7, over the spine between the tile
columns. Ports and registers are listed in the interface document, and the
function and port timing in the specification.

2 Clocks and resets
===================

The block needs two clocks with aligned rising edges: ``clk`` at 709 ps
and ``axil_clk`` at twice that period, a synchronous divide-by-two from the
chip's clock block. The two are timed together, so the clock block must
keep their phase within the uncertainty of the specification's limits (21
ps for setup, 8 ps for hold). Both clocks enter at the south edge. The
block's SDC gives the clock definitions, port budgets, drivers and loads
by mode, in ``constraints/trf_top.sdc``. The port budgets count from the
mean clock arrival at the block's port registers.

``rst_n`` and ``axil_rst_n`` are synchronous, active low, and must be held
for at least 8 ``clk`` and 4 ``axil_clk`` cycles. Either may be applied
alone.

3 Port timing
=============

The budgets below are those of the specification's limits, in functional
mode. Every input is timed as driven by ``BUFx4_ASAP7_75t_L`` and every
output into 10 fF.

.. table:: Port budgets

   ====================  ==========  ==========================================
   Interface             Edge        Budget
   ====================  ==========  ==========================================
   ``cand_``             north       input delay at most 355 ps
   ``l1a_``              north       input delay at most 320 ps
   ``fire_``             south       output delay at most 390 ps
   ``rdo_``              south       input and output delay at most 285 ps
   ``axil_``             south       40% of 1.418 ns, input and output
   ``rst_n``             south       40% of 709 ps
   ``scan_``             south       40% of the mode's period
   ====================  ==========  ==========================================

In scan shift every port has 40% of the 5 ns period, and ``scan_en`` is
held at 1. In functional mode ``scan_en`` must be tied or driven to 0.

4 Power
=======

The block draws its current through its M9 straps, which are 1.6 um wide
and alternate VDD and VSS at a pitch of 10.8 um, with a VDD strap on the
block's vertical centre line. The static drop inside it is budgeted at 2%
of the supply at the top level and 1% inside each tile. The tile's own
drop was 0.79% in run ``tile_signoff_3``.

The top's drop was analysed from flip-chip bumps 50 um apart for each
rail, with 16 um pads, the VSS bumps offset by half a pitch in x and y and
a VDD bump on the block's centre. Each SRAM is counted at 3 mW and each
tile at its own 5.4 mW. The figures below are from run
``top_power_mesh`` at 154.3 mW, and are estimates because the SRAM model
is typical-only.

.. table:: Static drop of the top, percent of 0.7 V

   ====  =====  ==========  =====  =====  =====
   Rail  Tiles  Spine rows  Strip  SRAMs  Worst
   ====  =====  ==========  =====  =====  =====
   VDD   0.39   0.84        1.06   1.21   1.21
   VSS   0.69   0.84        1.08   0.74   1.08
   ====  =====  ==========  =====  =====  =====

A chip whose bumps stand further apart must analyse the drop again.

5 Views
=======

The tile's views (LEF, Liberty at SS, TT and FF, netlist, GDS) are built by
``make views-tile``, and the top's by ``make views-top``. Each Liberty view
is written in a session with its corner alone, from an SDC without the
driving-cell lines, so that the fast view carries the fast clock-to-output
delays. The views of the top are listed below.

.. table:: Hand-off views of the top

   ========================================  ==========================================
   File (under ``build/trf_top/``)           Content
   ========================================  ==========================================
   ``final/trf_top.gds``                     layout, tiles merged, SRAMs as empty cells
   ``final/trf_top.v``                       routed and repaired netlist
   ``abstract/trf_top.lef``                  abstract with pins and obstructions
   ``abstract/trf_top_{ss,tt,ff}.lib``       timing views, one per corner
   ``abstract/trf_top_{ss,tt,ff}.spef``      extracted parasitics, one per corner
   ``abstract/trf_top_{func,shift}.sdc``     constraints of each mode
   ========================================  ==========================================

The kit has no layout for ``fakeram_256x128``. The top's GDS holds each
SRAM as an empty cell of that name, which the chip's GDS must fill with the
memory's own layout before its DRC and LVS.

The GDS of run ``top_final`` is not signed off. The deck finds the pads of
the grid's via stacks too wide on M6 in the spine and on M7 over the tiles
(0.8 and 1.6 um against 0.64 um), and these views change once the grid is
mended.
