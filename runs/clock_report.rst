.. ===========================================================================
.. clock_report.rst : clock arrivals at each level and at the tiles
.. ===========================================================================

==================
Run clock_report
==================

1 Purpose
=========

The tile's port budgets count from the mean clock arrival at the tile's
registers, and the top's from the mean at its own. Sign-off judges the
skew of each level's port registers against its own mean, and never the
spine registers that meet a tile's pins against the tile's registers.
``make clock-report`` reads each level's database with its extracted
SPEF, at SS and at FF in sessions of their own, and reports the insertion
delay (least, mean, greatest) and skew of ``clk`` and ``axil_clk`` at the
registers. Each arrival is taken midway between its early and late value,
as the SDC's budgets take it.

At the top, a tile's registers see the arrival at its ``clk`` pin plus
the tile's own insertion delay, which its timing view gives at the pin's
slew (midway between its least and greatest clock tree path). Every spine
register that feeds a tile input or takes a tile output must lie within
the specification's port skew of that sum: 5% of the period or 30 ps,
whichever is wider, so 35.5 ps for ``clk``. The check fails otherwise,
unless ``signoff/pending`` lists ``clock_report``.

2 Result on the top's clock tree stage
======================================

The run below was made at commit ``d658bff`` with
``LEVELS_TOP_STAGE=cts``, on the top's clock tree database (sha256
``50d3211c8524``) with wires estimated from the placement, and the routed
tile (database ``24d76ff2d257``) with its extracted SPEF. The top's
figures are estimates. Arrivals at the registers are below.

.. table:: Clock arrival at the registers, func (ps)

   ========  ======  ========  =========  =====  =====  =====  =====
   Level     Corner  Clock     Registers  Least  Mean   Most   Skew
   ========  ======  ========  =========  =====  =====  =====  =====
   trf_tile  SS      clk       5,225      153.6  158.9  165.8  12.2
   trf_tile  FF      clk       5,225      90.2   94.5   100.3  10.0
   trf_top   SS      clk       10,963     475.6  482.5  527.2  51.6
   trf_top   SS      axil_clk  97         513.7  514.4  515.9  2.2
   trf_top   FF      clk       10,963     309.7  322.7  350.4  40.7
   trf_top   FF      axil_clk  97         283.3  284.0  284.5  1.2
   ========  ======  ========  =========  =====  =====  =====  =====

The tiles' clock pins see 321 to 331 ps at SS, and their views add 153 ps,
so the tiles' registers lie at 473 to 485 ps, beside the spine's mean of
482.5 ps. The view's figure is 6 ps below the tile's own mean, which is
timed with the SDC's input buffer on ``clk``. Twelve tiles meet the limit
at both corners, with their spine registers between -9 and +13 ps off
at SS. Four fail at SS:

::

   u_tile_e4     326.9   153.1   480.0    147     29     -1.9    +47.2  FAIL
   u_tile_e5     322.4   153.3   475.8    147     29     +2.5    +51.4  FAIL
   u_tile_w4     325.6   152.6   478.2    147     29     +0.6    +49.0  FAIL
   u_tile_w5     321.2   152.9   474.1    147     29     +5.9    +53.1  FAIL
       u_tile_w5/ss: g_rows[2].g_delay[1].u_bc_stage.data_out[96]$_DFF_P_/CLK is +53.1 ps from the tile's mean arrival
   clock_report: FAIL

All four are fed by the broadcast delay stage ``g_rows[2].g_delay[1]``,
whose registers hang on one leaf behind the stage's clock gate
(``u_data_gate.u_icg``) and are clocked about 45 ps after the free
branches at SS (up to 24 ps at FF, within the limit). Flat timing of the same
database still passes, since the late launch only eats setup slack that
the broadcast paths have in plenty (at least +79.6 ps into the tiles). The
fix belongs in the top's clock tree, where gated branches are balanced
against the free ones, and the check is to be run again on the routed
top.

3 Result on the top's global route stage
========================================

The top's global route and its repair moved the clock (commit
``cb31aea``, ``LEVELS_TOP_STAGE=grt``, database ``1e79840d1077``, wires
estimated from the global routes). The spread of ``clk`` at the top's
registers grew from 51.6 to 133.8 ps at SS, and twelve of the sixteen
tiles fail at SS, ten at FF:

::

   trf_top   ss     clk           10963    565.9    604.3    699.7    133.8
   u_tile_w3     416.8   155.2   572.0    147     29    +11.5    +97.6  FAIL
   u_tile_e2     462.8   153.1   615.9    147     29    -45.4    +34.4  FAIL
       u_tile_w3/ff: g_return[3].g_stage[1].u_ret_stage.data_out[10]$_DFF_P_/CLK is +81.1 ps from the tile's mean arrival
   clock_report: FAIL

Most misses are return stages clocked late against their tile, which is
where flat timing finds its hold misses out of the tiles, and the tiles
e2 and w2, whose clock pins come about 50 ps after their neighbours'.

4 Result on the first routed top
================================

On the first routed top, extracted over its 54 faulty nets
(``LEVELS_OVER_FAULTS=1``, database ``3f7d8abc269f``, commit ``e60b6bf``),
every tile meets the limit at both corners. The closest are ``u_tile_e5``
(a spine register 34.4 ps early at FF) and ``u_tile_e4`` (33.6 ps late at
SS). The spread of ``clk`` at the top's registers is 90.1 ps at SS. The
runs on the three stages are compared below.

.. table:: Clock arrivals by stage of the top (ps)

   =======  =============  ===========  ===========  =============  =======
   Stage    Top wires      clk spread   clk mean     Worst offset   Failing
                           at SS        at SS        of a spine     tiles,
                                                     register       SS / FF
   =======  =============  ===========  ===========  =============  =======
   cts      placement      51.6         482.5        +53.1          4 / 0
   grt      global routes  133.8        604.3        +97.6          12 / 10
   route    over faults    90.1         506.9        -34.4          0 / 0
   =======  =============  ===========  ===========  =============  =======

::

   clock_report: PASS

5 Fault run
===========

``make clock-report-fault`` judges the same sessions against copies of
the tile's views whose clock tree paths are 60 ps later, and passes only
if the check fails. Every tile then fails at both corners:

::

   levels_faults: 4 clock tree path tables made 60 ps later in build/levels/faults_cts/views/trf_tile_ss.lib
   u_tile_w7/ff: g_chain[3].u_bc_stage.data_out[44]$_DFF_P_/CLK is -74.8 ps from the tile's mean arrival
   clock_report: FAIL

6 Not checked
=============

No run has yet been made on a clean routed top, whose wires are extracted
without faults, which is the run that counts. Only
``func`` is reported, since ``shift`` differs in period alone. The skew
column is the spread of all arrivals of a clock, not the skew between
registers joined by a path, which ``skew.rpt`` in each session folder
gives.
