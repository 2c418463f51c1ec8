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
unless ``signoff/pending`` lists ``clock_report``. The top's stage and
wires are chosen as for flat timing (``flat_timing.rst``).

2 Result on the routed top
==========================

The top of run ``top_guide_route`` routed without a router violation
(database ``1059181645de``), and ``make levels`` reported its clocks with
extracted wires at commit ``7e19d12``, beside the routed tile (database
``24d76ff2d257``). Arrivals at the registers are below.

.. table:: Clock arrival at the registers of the routed levels, func (ps)

   ========  ======  ========  =========  =====  =====  =====  =====
   Level     Corner  Clock     Registers  Least  Mean   Most   Skew
   ========  ======  ========  =========  =====  =====  =====  =====
   trf_tile  SS      clk       5,225      153.6  158.9  165.8  12.2
   trf_tile  FF      clk       5,225      90.2   94.5   100.3  10.0
   trf_top   SS      clk       10,963     475.9  491.0  554.7  78.9
   trf_top   SS      axil_clk  97         510.7  512.3  514.8  4.0
   trf_top   FF      clk       10,963     300.1  309.5  344.0  43.9
   trf_top   FF      axil_clk  97         280.7  282.1  282.7  2.1
   ========  ======  ========  =========  =====  =====  =====  =====

The tiles' clock pins see 321 to 341 ps at SS, and their views add 152 to
155 ps, so the tiles' registers lie at 473 to 496 ps, about the spine's
mean of 491 ps. The view's figure is 6 ps below the tile's own mean,
which is timed with the SDC's input buffer on ``clk``. Every tile meets
the limit at FF (the worst spine register is 31.2 ps late, at e6), and
eleven at SS. Five fail at SS:

::

   u_tile_e4     338.9   152.3   491.2    147     29     -7.5    +63.6  FAIL
   u_tile_e5     339.4   153.8   493.1    147     29     +3.1    +61.6  FAIL
   u_tile_e6     335.6   154.5   490.1    147     29     +0.8    +57.3  FAIL
   u_tile_w4     339.1   152.3   491.4    147     29     +6.3    +63.3  FAIL
   u_tile_w5     341.3   154.4   495.8    147     29     -3.3    +59.0  FAIL
       u_tile_e6/ss: g_return[14].g_stage[1].u_ret_stage.data_out[14]$_DFF_P_/CLK is +57.3 ps from the tile's mean arrival
   clock_report: OPEN (listed in signoff/pending: ...)

The late registers sit behind clock gates. Those of tiles e4, e5, w4 and
w5 belong to the broadcast delay stage ``g_rows[2].g_delay[1]``, whose
gate (``u_data_gate.u_icg``) drives its own leaves: they are clocked at
554.7 ps against about 510 ps at the other broadcast stages, as on the
clock tree stage. The one of tile e6 is the first return stage of row 14,
behind its gate at 547 ps against 508 ps in row 13. The tree builder
balances gated branches against the free ones only coarsely, and the fix
belongs in the top's clock tree. ``signoff/pending`` lists
``clock_report`` with these figures. The routed run is compared below
with those on the top's earlier stages (section 3).

.. table:: Clock arrivals by stage of the top (ps)

   =======  =============  ===========  ===========  =============  =======
   Stage    Top wires      clk spread   clk mean     Worst offset   Failing
                           at SS        at SS        of a spine     tiles,
                                                     register       SS / FF
   =======  =============  ===========  ===========  =============  =======
   cts      placement      51.6         482.5        +53.1          4 / 0
   grt      global routes  133.8        604.3        +97.6          12 / 10
   route    over faults    90.1         506.9        -34.4          0 / 0
   route    extracted      78.9         491.0        +63.6          5 / 0
   =======  =============  ===========  ===========  =============  =======

The third row is the first route, with 54 shorted nets.

3 Earlier stages of the top
===========================

The check was written while the top was being routed, and ran first on
its earlier stages, whose wires are estimates.

3.1 Clock tree stage
--------------------

On the top's clock tree database (commit ``d658bff``,
``LEVELS_TOP_STAGE=cts``, database ``50d3211c8524``, wires estimated from
the placement), ``clk`` reached the top's registers at 475.6 to 527.2 ps
at SS (mean 482.5, spread 51.6) and the tiles' registers at 473 to
485 ps. Twelve tiles met the limit at both corners, and the four fed by
the broadcast stage ``g_rows[2].g_delay[1]`` failed at SS, by the same
gated branch as on the routed top:

::

   u_tile_e4     326.9   153.1   480.0    147     29     -1.9    +47.2  FAIL
   u_tile_e5     322.4   153.3   475.8    147     29     +2.5    +51.4  FAIL
   u_tile_w4     325.6   152.6   478.2    147     29     +0.6    +49.0  FAIL
   u_tile_w5     321.2   152.9   474.1    147     29     +5.9    +53.1  FAIL
   clock_report: FAIL

Flat timing of that database still passed, since the late launch only
eats setup slack that the broadcast paths had in plenty.

3.2 Global route stage
----------------------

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

3.3 First route
---------------

On the first routed top, extracted over its 54 faulty nets
(``LEVELS_OVER_FAULTS=1``, database ``3f7d8abc269f``, commit ``e60b6bf``),
every tile meets the limit at both corners. The closest are ``u_tile_e5``
(a spine register 34.4 ps early at FF) and ``u_tile_e4`` (33.6 ps late at
SS). The spread of ``clk`` at the top's registers is 90.1 ps at SS.

4 Fault run
===========

``make clock-report-fault`` judges the sessions of the clock tree stage
against copies of the tile's views whose clock tree paths are 60 ps later, and passes only
if the check fails. Every tile then fails at both corners:

::

   levels_faults: 4 clock tree path tables made 60 ps later in build/levels/faults_cts/views/trf_tile_ss.lib
   u_tile_w7/ff: g_chain[3].u_bc_stage.data_out[44]$_DFF_P_/CLK is -74.8 ps from the tile's mean arrival
   clock_report: FAIL

5 Not checked
=============

Only ``func`` is reported, since ``shift`` differs in period alone. The
skew column is the spread of all arrivals of a clock, not the skew between
registers joined by a path, which ``skew.rpt`` in each session folder
gives. The SRAMs' clock pins are left out of the registers.
