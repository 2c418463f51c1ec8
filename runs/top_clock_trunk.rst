.. ===========================================================================
.. top_clock_trunk.rst : clk trunk against the builder's tree
.. ===========================================================================

==============================================
Runs top_clock_trunk and top_clock_sram_feed
==============================================

1 Trunk
=======

The trunk (``flow/top/clock_trunk.tcl``, ``clock_tree_style trunk``) is
a binary tree folded along the strip between the SRAM columns. It runs
from a buffer at the ``clk`` port through two repeaters to a root midway
between rows 3 and 4, and branches to a tap at the height of each tile
row's clock pins, so that every tap has the same wire and buffer count
from the port. Its wires have twice the width and spacing. Each tap
drives its row's two tiles behind a buffer of their own, the clock gates
of its row, and a buffer whose net the tree builder takes to the row's
free registers. The builder is given the row nets and every net behind a
clock gate (``-clk_nets``), so that it leaves the trunk alone. It then
balances no branch against another, so each branch is brought to the
latest with delay cells at its root, and each row's tiles are delayed to
come their insertion delay (154 ps) ahead of the registers.

Each step below came from the paths of the run before it, on the placed
top of commit ``86dde59``.

- With the tiles on the taps, the builder put up to nine levels under each
  tap to hold the registers 154 ps behind the tiles, and the gated
  registers came 560 to 864 ps after the edge. The tiles got a buffer of
  their own beside the tap.
- The trunk reached the taps at 376 ps. Twice the width took 82 ps off
  that (294 ps in the same session), and a buffer at the port took the
  port's driver off 110 um of wire.
- Gates hung under the row's register tree came two to three levels late.
  They now hang on the tap.
- The SRAM write stages (``u_wr_stage_0``, 512 registers over the length
  of the SRAM block) and ``u_orbit_stage_1`` still came 130 to 200 ps
  after the bulk, with their gates where the placer left them. Gates more
  than 20 um from the centre of their registers are moved there (54 of
  201), and a gate still later than 97% of the branches is clocked from
  the trunk node above its tap (11 gates, ``u_wr_stage_0`` two levels up).

The bulk of the branches then ends at 514 ps (SS, late), against a tap at
306 ps. Behind a gate, the builder working from a list of nets puts a
root buffer and a leaf (about 105 ps below the ``ICGx1``), where its own
tree sizes the gate up (``ICGx8DC``) and puts one level behind it (about
60 ps). The 35 ps that the trunk gains to the taps is lost there, and the
balance adds 278 delay cells.

2 SRAM clock feed
=================

On the routed top of commit ``86dde59`` (the builder's tree), the clock
report fails at the eight tiles of rows 4 to 7, all at SS:

::

   u_tile_w5     327.9   152.4   480.3    144     32    +14.5    +43.8  FAIL
       u_tile_w5/ss: g_rows[2].g_delay[1].u_cfg_stage.control_out[1]$_DFF_P_/CLK is +43.8 ps from the tile's mean arrival
       u_tile_e6/ss: g_chain[3].u_bc_stage.control_out$_DFF_P_/CLK is +38.4 ps from the tile's mean arrival

The latest register of each of those tiles is on the leaf
``clknet_leaf_114_clk``, as are the control registers of the first return
stage beside tile w5, whose data registers ``signoff/pending`` listed on
the earlier top. The leaf's input net, ``clknet_10_0__f_clk``, was driven
by a ``BUFx4`` with that leaf as its only load, and the clock tree step
hung the clock buffers of ``u_sram_r0_c3`` and ``u_sram_r1_c3`` on it,
21 um away. With the two buffers the leaf's registers came 18 ps later
after the tree (532 against 514 ps, SS late). Routed, the latest spine
registers of rows 4 to 7 were 38 to 44 ps after their tiles, and with the
fix below they are 19 to 24 ps after them (section 5).

``flow/top/cts.tcl`` now feeds the SRAM buffers from a copy of the
buffer that drives the leaf's input, placed beside it on the same net, so
that the leaf keeps the load that the tree was balanced with. One copy
serves both SRAMs of a pair (five copies).

3 Results at the clock tree stage
=================================

All runs start from the placed top of commit ``86dde59``, and their
stages ran at four threads, each with its own repair. Run ``top_clock_builder`` is the present tree
(folder ``build/trf_top/cts_stock``), ``top_clock_trunk`` the trunk
(``cts_trunk_final``) and ``top_clock_sram_feed`` the builder's tree with
the SRAM feed (``cts_builder_final``, then ``cts_feed_grt`` and
``cts_feed_eco``). Arrivals are those of ``make clock-report
LEVELS_TOP_STAGE=<run>``, on wires estimated from the placement. Clock
cells are the buffers and delay cells that drive clock nets. Clock power
is ``report_power``'s clock group at SS with the tool's default activity.
The runs are compared below.

.. table:: clk trees at the clock tree stage (ps, SS unless named)

   ==========================  ==============  ==================  ===============
   Figure                      Builder         Builder, SRAM feed  Trunk
                               cts_stock       cts_builder_final   cts_trunk_final
   ==========================  ==============  ==================  ===============
   Mean latency, registers     479.8           479.8               482.6
   Spread, registers           20.9            16.9                32.5
   Mean latency at FF          308.8           308.8               300.2
   Tile clock pins             318.6 to 331.9  318.6 to 331.9      328.3 to 359.5
   axil_clk spread             1.4             1.4                 74.2
   Clock cells                 1,056           1,061               1,457
   Clock power (mW)            10.29           10.32               11.51
   Hold buffers of the repair  6,298           6,260               7,885
   Setup after repair          +23.9           +4.7                +16.5
   Hold after repair, SS       +18.8           +18.8               +11.3
   Hold after repair, FF       +12.0           +12.0               +9.1
   Failing tiles, SS / FF      0 / 0           0 / 0               2 / 0
   Worst port register offset  +22.6           +14.4               -41.6
   ==========================  ==============  ==================  ===============

The worst setup path of the SRAM-feed run is the ``rdo_ready`` input
into ``u_readout.data_wait``, as in ``cts_stock``, with the same clock at
both ends. The hold repair put a hold cell of 66 ps on it there, against
48 ps in ``cts_stock``. The trunk's two failing tiles are
``u_tile_e0`` and ``u_tile_w0``, whose spine registers
(``g_rows[0].g_delay[3].u_cfg_stage``) come 41 ps before them, since the
tiles are aimed at the mean of all branches.

4 Global route
==============

Both new trees were taken on through the global route stage, whose
timing is a reading without repair. The present tree's figures are from
the same stage of commit ``86dde59``. The clock report was run with the
global routes' wires.

.. table:: The trees at global route (ps, SS unless named)

   =======================  =======  ==================  ===================
   Figure                   Builder  Builder, SRAM feed  Trunk
                            grt      cts_feed_grt        cts_trunk_final_grt
   =======================  =======  ==================  ===================
   Mean latency, registers  571.6    595.3               600.5
   Spread, registers        79.6     70.8                93.4
   Setup WNS                -139.7   -128.9              -97.6
   Setup TNS                -5,791   -6,144              -2,937
   Hold WNS at FF           -66.4    -77.6               -74.2
   Hold TNS at FF           -10,583  -7,464              -10,438
   Failing tiles, SS / FF   10 / 5   8 / 7               3 / 1
   Overflow (tracks)        29       21                  10
   =======================  =======  ==================  ===================

The global routes' estimates read every tree about 100 ps later than the
placement's and than the extracted wires (section 5), and they disagree
with the routed clock report on which tiles fail, so this stage decides
nothing between the trees.

5 Routed top
============

The SRAM-feed run and the trunk were routed and repaired (0 router
violations and 0 unrouted nets in each) and judged with extracted wires.
The routed top of commit ``86dde59`` is the builder's tree before the fix.

.. table:: Routed and repaired top (ps)

   ==============================  ===============  ==================  ===================
   Figure                          Builder, before  Builder, SRAM feed  Trunk
                                   eco              cts_feed_eco        cts_trunk_final_eco
   ==============================  ===============  ==================  ===================
   Mean latency, SS                484.1            490.6               576.9
   Spread, SS                      59.6             49.7                77.0
   Failing tiles, SS / FF          8 / 0            0 / 0               4 / 1
   Worst port register offset, SS  +44.1 (w5)       +23.4 (w6)          -40.8 (e5)
   Worst port register offset, FF  +33.2 (e6)       +19.4 (w3)          -39.9 (e5)
   Setup, SS                       +7.7             +8.7                +8.1
   Hold, FF                        +13.1            +13.3               +11.7
   ==============================  ===============  ==================  ===================

Routed, the trunk reached its taps at 418 ps (SS, late) against 306 ps
estimated after the tree, and its spine registers came up to 41 ps
before the tiles of rows 0, 3 and 5.

On ``cts_feed_eco`` flat timing passes: setup +8.7 ps at SS, hold +9.9 ps
at FF, and through the tiles' pins setup +20.9 ps into the tiles and
+27.2 ps out of them at SS, hold +29.7 ps and +20.8 ps at FF. The
equivalence proof of its netlist passes (20 s), the scan shift passes
through all 49 chains, and SLVT is 4.20% of the top's cells.

6 Decision
==========

The builder's tree is kept, with the SRAM feed, and ``clock_tree_style``
defaults to ``builder``. At the clock tree stage the trunk has the same
mean latency (482.6 against 479.8 ps), about twice the spread, 37% more
clock cells and 12% more clock power, 1,600 more hold buffers, and two
tiles outside the clock report's limit. Routed, its mean latency is 86 ps
above the builder's and four tiles fail. The latency floor at this
floorplan is set by the gated trees of the spine's widest register groups,
not by the way up the spine. The SRAM feed brings every tile within the
clock report's limit on the routed top, so ``signoff/pending`` no longer
lists ``clock_report``.

7 Not checked
=============

Sign-off was not run on either tree, nor the route check and the
per-mode routed timing sessions, nor any check of the trunk beyond the
clock report. Power uses the tool's default activity, not the bench's. In the trunk, the branches of ``axil_clk`` behind its two gates
are not balanced (74 ps of spread) and the tiles are aimed at the mean of
all branches rather than at their own port registers. Both would need
work before the trunk could be used.
