.. ===========================================================================
.. grade_1500.rst : the 1.50 GHz grade, runs of the tile and the top
.. ===========================================================================

=====================================
Runs of the 1.50 GHz grade (666 ps)
=====================================

1 What was built
================

The grade is the function of release 1.2 at 666 ps on the released
outline, pins and grid: the tile from ``rtl/``, the top from ECO 1's
patched copy (``make eco1-src``) synthesized afresh, both with the
release's scripts (``make GRADE=1500 TARGET``, section 4 of
``doc/floorplan.rst``). Each run below was made on this machine at 8
threads in the development build, from the commits named. Slack is the
flow's own routed timing (``timing/func_ss`` and ``func_ff``) unless a
row names sign-off. Overflow is the total of the global route's final
congestion table, the tracks used of the tenth of each layer held in
reserve, as ``flow/checks/route_check.py`` reads it. The path classes are
those of ``flow/checks/path_classes.py``.

Before the grade's first run the release's scripts gained a hook for a
grade's settings and a report of each stage's worst endpoints. The
release was then rebuilt: its routed tile and its repaired top came out
byte for byte as before (the routed DEF of each), so the hook and the
report change nothing of the release.

2 Tile
======

.. table:: Tile runs at 666 ps

   ============  ==========================================  ========  =======  =====  =====  ===========
   Run           Change                                      Setup SS  Hold FF  SLVT   Util.  Hold cells
   ============  ==========================================  ========  =======  =====  =====  ===========
   (release)     709 ps, run top_release_4                   +25.5     +2.3     7.6%   76.3%  445
   tile_1500_1   the release's scripts at 666 ps             +20.3     +2.1     8.9%   76.1%  --
   tile_1500_2   core fixed to the release's, pins copied    +20.1     +4.2     7.8%   76.2%  301
   tile_1500_3   spine inputs at 470 ps (not kept)           +1.1      +2.1     9.7%   76.4%  --
   ============  ==========================================  ========  =======  =====  =====  ===========

``tile_1500_1`` sized its core from its own netlist at 72%, which came out
one site wider than the release's (die 56.592 um against 56.538 um), and
``place_pins`` put the pins elsewhere along the edge: sign-off's
``frozen`` check failed on the outline and on 185 pins. ``tile_1500_2``
takes the release's core (``core_size`` in ``flow/tile/settings_1500.tcl``)
and copies every signal pin, dbu for dbu, from the released tile's
floorplan DEF (``flow/common/pins_from_def.tcl``); its LEF equals the
release's, and ``frozen`` passes on ports, pins, pin order and outline.
A first copy by ``place_pin`` rounded the 42 M6 pins of odd width by one
dbu, which the check also caught.

``tile_1500_3`` raised the spine inputs' budget to 470 ps, after the tile's
setup arcs at its input pins read 10 to 23 ps larger than the release's
and the top's tile-port class read worse on the global routes. The input
paths got 14 to 23 ps shorter, but the tile's own port registers fell to
+1.1 ps (sign-off +3.8 ps, run ``so-tile1500-a``), and on the top's
floorplan pins (below) the class moved more with the placement than with
the tile. The budget went back to the plan's 425 ps.

Worst setup slack by class at SS, ps:

.. table:: Tile classes

   ========================  ==============  ==============  ===================
   Class                     Plan (709 - 43)  tile_1500_2 grt  tile_1500_2 routed
   ========================  ==============  ==============  ===================
   Tile lanes                -17.5           +19.1           +20.1
   Accumulator loop          +3.7            +17.2           +23.1
   Tile port registers       +32.8           +35.8           +39.1
   Tile buffer and drain     +53.7           +90.9           +95.1
   ========================  ==============  ==============  ===================

The plan's lever held: synthesized against 666 ps, the tile came out with
17,297 cells against the release's 17,203, and the repairs left the
lanes at +20.1 ps with 7.8% SLVT, about the release's share. Hold needed
301 cells against 445 at 709 ps.

3 Top
=====

.. table:: Top runs at 666 ps

   ============  =============================================  ========  ==============  ========  =======
   Run           Change                                         Overflow  Worst grt class  Routed    Hold FF
   ============  =============================================  ========  ==============  ========  =======
   (release)     709 ps, run top_release_4                      8         -106.4          +33.2     +9.7
   top_1500_0a   on tile_1500_1 (die 161.190 um)                17        -95.6           --        --
   top_1500_0b   as 0a, regions for all small transports        31        -140.5          --        --
   top_1500_1    tile_1500_2, release settings, floorplan pins  12        -143.9          --        --
   top_1500_2    tile_1500_3                                    18        -132.4          --        --
   top_1500_3    as 2, regions for three long-hop transports    27        -103.5          +13.0     +9.1
   top_1500_4    as 3, with the released top's placed pins      43        -112.8          +10.0     +9.3
   top_1500_5    tile_1500_2, release settings, placed pins     15        -131.5          +15.5     +11.5
   top_1500_6    as 5, crossing allowance in the routed repair  15        -131.5          +16.5     +11.0
   ============  =============================================  ========  ==============  ========  =======

The runs ``top_1500_0a`` and ``0b`` stand on the wider tile of
``tile_1500_1``, which widened the top's die; they are readings only.
The runs ``top_1500_1`` to ``3`` took their pins from the released top's
floorplan DEF, but global placement moves the release's pins, and the ECO 1
top's pins are those of its placement: ``frozen`` failed on 533 pins and
on the pin order. From ``top_1500_4`` on, the pins come from the released
top's placement DEF, and ``frozen`` compares them with the ECO 1 top.

A fault of the flow also showed here: ``TILE_LEF`` and ``TILE_LIB`` were
set with ``?=``, so the release's make that a grade's make calls for the
pin source took the grade tile's views from the environment, and rebuilt
the release top's synthesis to placement on them. They are now set with
``:=`` (commit ``081f765``), and the release top was rebuilt on its own
tile.

What limited each run and what the next changed:

- ``top_1500_0a``: the fire stages (-95.6 ps) and the orbit stage into
  the ring (-89.4 ps) on the global routes. The placer left each
  transport stage's flops at one end of their two hops (``fire_stage_1``
  from y = 111 to 411 um, ``orbit_stage_1`` from 80 to 677 um), so one
  hop ran 300 to 600 um through repeaters. The release shows the same
  spread (1 to 425 um and 3 to 679 um).
- ``top_1500_0b``: regions for every small transport of the strip mended
  those hops, but drew the request and response stages into the SRAM
  band from the ends where the placer had packed them: 31 tracks over.
- ``top_1500_1`` to ``3``: with the release's settings the overflow was
  12, and the tile's ports read -82.6 ps; the 470 ps tile inputs gave 18
  and -77.1 ps, and the three long-hop regions with them 27 and -70.9 ps,
  with the best class readings of the series. ``top_1500_3`` was routed:
  +13.0 ps at SS and +9.1 ps at FF, router clean.
- ``top_1500_4``: the same with the release's placed pins gave 43 tracks
  over, around the north end of the SRAM block (east pin edge y = 324 to
  341 um, west 335 to 394 um), where the ``fire_stage_0`` region sits.
  Routed +10.0 ps, hold +9.3 ps.
- ``top_1500_5``: the release's settings and tile, the release's placed
  pins: 15 tracks over, routed and repaired +15.5 ps at SS and +11.5 ps
  at FF in the repair stage (+14.8 ps in the timing sessions). The regions
  were dropped. Its sign-off run (``top_1500_signoff_1``, stopped once its
  slack check had failed) read one endpoint at -10.1 ps: the crossing from
  ``u_rsp_stage_1.data_out[21]`` (``clk``) into
  ``u_axil.axil_rdata[21]`` (``axil_clk``), which the flow read at
  +23.4 ps. Sign-off's launch clock arrived 9.2 ps later at the ``clk``
  port and 17.2 ps later at the register, and its data path took 13.7 ps
  more; the two clocks share no clock path, so no reconvergence credit
  offsets that, as on ``clk`` paths.
- ``top_1500_6``: the same global route, with the routed repair giving the
  paths from ``clk`` into ``axil_clk`` 35 ps more setup uncertainty
  (``crossing_setup_allowance``); the timing sessions keep the plain
  reading. The crossing reads +93.4 ps in the flow, the top +17.5 ps at SS
  and +11.0 ps at FF in the timing sessions, and sign-off +18.9 ps and
  +8.8 ps (``top_1500_signoff_2``). This is the grade's layout.

The routing gate of section 4.5 was not met by any run: ``top_1500_5``
misses it on the overflow (15 tracks against 8) and on one class on the
global routes (AXI4-Lite, -131.5 ps against -128.9 ps, the hop from
``u_rsp_stage_1`` at the north end to the slave in the south band). Three
changes were tried against it (``top_1500_3``, ``4`` and ``5`` on the
placed pins, with ``0b`` and ``1`` to ``3`` on other pins); none brought
the overflow to 8, and the best on the released pins is 15, listed as
``route_overflow_trf_top_1500``. The top was routed on ``top_1500_5``,
since its global route was the closest to the gate and every earlier
routed run had met timing.

Worst setup slack by class at SS, ps, against the plan:

.. table:: Top classes

   ===============================  ===============  ===============  ==============  ==============
   Class                            Plan (709 - 43)  top_1500_5 grt   5 routed        6 routed
   ===============================  ===============  ===============  ==============  ==============
   Candidate and accept inputs      -9.5             +13.4            +14.8           +19.9
   AXI4-Lite                        +7.8             -131.5           +23.4           +76.1
   Fire and response stages         -8.1             -70.9            +15.1           +17.5
   Tile ports, inputs               +1.9             -35.7            +49.0           +50.3
   Return stages in the strip       -8.3             +4.3             +39.8           +48.4
   Broadcast and delay stages       -9.1             +24.5            +25.3           +33.0
   SRAM read stages                 -9.8             -93.7            +23.5           +82.6
   SRAM block (write side)          -8.3             -50.6            +24.4           +21.7
   ===============================  ===============  ===============  ==============  ==============

The routed figures are those of the timing sessions at SS. The plan's
levers held: every class met 666 ps after the routed repair with the
release's settings, and sign-off found one crossing short, which the
allowance mended. The top's SLVT share is 4.86% of 60,834 cells in the
netlist of ``top_1500_6`` (4.5% of the release's 65,764), and 7.34% of
the whole design (``make GRADE=1500 vt-share``).

4 Sign-off and checks
=====================

The grade's tile (``tile_1500_2``) and top (``top_1500_6``) were signed
off in the development build, and again in run ``top_release_5`` from a
clean clone (``runs/release_1_3.rst``), where they rebuilt to the same
routed DEF. The figures below are those of run ``top_release_5``
(``tile_1500_signoff_3``, ``top_1500_signoff_3`` and the project's
checks of that run).

.. table:: Sign-off of the grade

   =========================  ==============================  ==============================
   Figure                     ``trf_tile_1500``               ``trf_top_1500``
   =========================  ==============================  ==============================
   Verdict                    SIGNOFF PASS, 28 checks         SIGNOFF PASS, 30 checks
   Worst setup, SS            +23.6 ps                        +18.9 ps
   Worst hold, FF             +3.8 ps                         +8.8 ps
   Static drop, VDD and VSS   0.63% and 0.99%                 1.87% and 1.23% (estimate)
   Power, workload at TT      5.4 mW                          156.9 mW (estimate)
   DRC                        0 markers beyond stock rules    0 markers beyond stock rules
   Frozen (ports, pins, pin   0 changes against the           0 changes against the ECO 1
   order, outline)            released tile                   top
   Mutants, all / control     96.7% / 95.0%                   100% / 100%
   =========================  ==============================  ==============================

Sign-off's ``frozen`` check compares signal pins only: its own script
skips every POWER and GROUND terminal. ``make GRADE=1500 supply-pins``
compares the supply pins instead: the tile's 15 VDD and 15 VSS shapes on
M6 with the released tile's, and the top's 173 VDD and 170 VSS pin shapes
(M8 and M9) and its 2,495 VDD and 2,430 VSS wires and vias on M8 and M9
with the ECO 1 top's, and all are equal. It fails on the top with one M9
strap and one VDD pin shape moved by 1 um (``supply-pins-fault``).

.. table:: Project checks of the grade

   ==============================  =========================================================
   Check                           Result
   ==============================  =========================================================
   Scan shift                      tile 3 chains; top 49 chains, 94,669 flops
   Routed results                  0 router violations; tile overflow 0, top 15 (listed)
   Flat timing                     setup +20.1 ps (SS), hold +4.2 ps (FF)
   Accumulator group               +23.1 ps setup (SS), +7.9 ps hold (FF) in all 16
   Clock report                    16 of 16 tiles, worst +32.3 ps (``u_tile_e7``), bound
                                   33.3 ps
   SLVT share                      tile 7.85%, top 4.86%, design 7.34%
   Equivalence                     routed tile and repaired top to their RTL
   Views read back                 21 of 21 items, LEF equal to the release's
   Lane monitor at 666 ps          32 of 32 lanes, on the patched copy
   Supply pins                     tile and top equal to the released levels
   ==============================  =========================================================

Two of these checks were corrected during the grade's work: the scan
shift check followed at most 16 buffers on one link and stopped at the
17 that the routed repair had strung on ``scan_in[6]``; and flat timing
took each output's budget register as a capture clock, early for setup,
which read ``rdo_valid`` at -7.6 ps against +57.1 ps at sign-off. Both
now fail on their bad inputs as before (``scan-top-fault``,
``flat-timing-fault``).

5 Not checked or not met
========================

- The routing gate was not met (section 3); the overflow stays listed.
- The global-route readings move by 30 to 50 ps per class between runs
  whose inputs differ only in the tile's views, since the top's synthesis
  reads them; the classes were judged routed.
- The clock report's worst tile is within 1.0 ps of its bound, and the
  tile's VSS drop within 0.01 points of its share.
- The crossing allowance rests on the gap of one path; the other paths
  from ``clk`` into ``axil_clk`` got the same allowance, not a measured
  one each.
- CI was timed only beside the release run on a loaded machine.
