.. ===========================================================================
.. README.rst : runs of the Baalbek-TRF flow
.. ===========================================================================

==================
Baalbek-TRF runs
==================

1 Runs
======

Each run that decided something is listed below and has a record of its
own in this folder. Slack is setup at SS with 5% derates, in ps. Hold is at
SS on an ideal clock until the clock tree is built, and the worst of SS
and FF after it, on extracted parasitics once the tile is routed. Overflow
and DRC count are those of the router, and a dash marks a stage that was
not reached.

.. table:: Runs

   ====================  ==========  ==========  ==========  =====  ========  =====  =========
   Run                   Stage       WNS         TNS         Hold   Overflow  DRC    Area um2
   ====================  ==========  ==========  ==========  =====  ========  =====  =========
   tile_stub_place       placement   0 (+14.9)   0           +6.3   --        --     2,932
   tile_rtl_place        placement   0 (+20.8)   0           +6.4   --        --     3,240
   tile_rtl_route_h8     route       0 (+18.4)   0           +5.4   0         0      3,524
   tile_rtl_route        route       0 (+19.3)   0           +9.9   0         0      3,538
   tile_signoff_1        sign-off    0 (+26.3)   0           +9.7   --        0      3,538
   tile_signoff_3        sign-off    0 (+26.3)   0           +9.7   --        0      3,538
   tile_signoff_4        sign-off    0 (+26.3)   0           +9.7   --        0      3,538
   top_standin_place     placement   -1,337.6    -4,435,454  +7.4   --        --     6,964
   top_rtl_place_d60     placement   -4,949.2    -6,802,246  +8.7   --        --     7,413
   top_rtl_place_d85     placement   -2,464.3    -6,486,112  +6.8   --        --     7,649
   top_rtl_place_sefp    placement   -2,170.0    -1,183,366  +7.9   --        --     7,313
   top_rtl_place_w100    placement   -1,694.2    -906,708    +7.7   --        --     7,300
   top_rtl_place         placement   -1,188.4    -339,623    +10.1  65,637    --     7,724
   top_pipe_free_scan    placement   -255.4      -8,510      +10.8  234       --     8,142
   top_pipe_strip        placement   -263.1      -13,667     +15.2  210,353   --     9,392
   top_pipe_free         placement   -3.8        -3.8        +10.8  282       --     8,531
   top_guide_place       placement   0 (+59.6)   0           +11.2  280       --     8,428
   top_guide_route       route       -82.2       -3,806      -2.8   542       0      8,861
   top_guide_route_ctl   cts         +3.9        0           +12.0  7,959     --     --
   top_sram_clock        route       -126.0      -5,116      +4.2   548       0      8,885
   top_signoff           sign-off    -126.2      -5,041      +12.4  --        --     8,885
   top_power             route       -116.5      -5,099      +5.2   556       0      8,862
   top_eco               eco         -6.7        -39         +5.0   495       0      8,764
   top_power_mesh        eco         -8.3        -10         +10.7  78        0      8,792
   top_final             eco         0 (+8.4)    0           +10.6  116       0      8,916
   top_signoff_2         sign-off    0 (+6.9)    0           +1.2   --        803    8,916
   top_gap               eco         0 (+8.1)    0           +9.1   116       0      8,916
   top_gap_slack         sign-off    0 (+8.0)    0           +3.7   --        --     --
   top_grid              eco         0 (+6.8)    0           +13.1  20        0      9,042
   top_clock_builder     cts         0 (+23.9)   0           +12.0  --        --     8,754
   top_clock_trunk       eco         0 (+8.1)    0           +11.7  10        0      9,497
   top_clock_sram_feed   eco         0 (+8.7)    0           +13.3  21        0      9,038
   top_south             eco         0 (+11.1)   0           +12.0  7         0      9,149
   top_release           eco         0 (+9.8)    0           +9.9   4         0      9,122
   tile_signoff_5        sign-off    0 (+26.3)   0           +9.7   --        0      3,538
   top_signoff_3         sign-off    0 (+4.7)    0           +10.1  --        0      9,122
   tile_hold_pad         route       0 (+24.9)   0           +7.6   0         0      3,423
   tile_hold_flat4       route       0 (+25.7)   0           -1.0   0         0      3,377
   tile_hold_margin      route       0 (+25.5)   0           +2.3   0         0      3,381
   tile_hold_margin_so   sign-off    0 (+29.1)   0           +2.0   --        0      3,381
   top_tile_clock        eco         0 (+5.8)    0           +10.0  4         0      9,127
   top_tile_clock_slack  sign-off    -1.6        -1.6        +10.4  --        --     9,127
   top_margin            eco         0 (+13.6)   0           +10.1  4         0      9,128
   top_margin_slack      sign-off    0 (+6.5)    0           +10.3  --        --     9,128
   top_tile_hold         eco         -39.7       -218.3      +11.2  --        0      9,098
   top_strip             eco         0 (+33.2)   0           +9.7   8         0      9,133
   top_strip_slack       sign-off    0 (+28.6)   0           +11.3  --        --     9,133
   top_release_2         eco         0 (+33.2)   0           +9.7   8         0      9,133
   tile_signoff_6        sign-off    0 (+29.1)   0           +2.0   --        0      3,381
   top_signoff_4         sign-off    0 (+28.6)   0           +11.3  --        0      9,133
   top_gcell_align       grt         -124.2      -5,384      -49.2  14        --     8,679
   top_gap_block         grt         -106.4      -7,487      -39.9  8         --     8,899
   top_gap_obstruct      grt         -154.9      -12,565     -34.3  8         --     8,824
   top_eco1_dev          eco1        0 (+17.4)   0           +9.7   27        0      9,139.8
   top_eco1_signoff_1    sign-off    0 (+11.6)   0           +11.3  --        0      9,139.8
   top_eco1              eco1        0 (+33.2)   0           +9.7   18        0      9,141.4
   top_eco1_signoff_2    sign-off    0 (+26.7)   0           +11.3  --        0      9,141.4
   top_release_4         eco1        0 (+33.2)   0           +9.7   18        0      9,141.4
   tile_signoff_7        sign-off    0 (+29.1)   0           +2.0   --        0      3,381
   top_signoff_5         sign-off    0 (+28.6)   0           +11.3  --        0      9,133
   top_eco1_signoff_3    sign-off    0 (+26.7)   0           +11.3  --        0      9,141.4
   tile_1500_1           route       0 (+20.3)   0           +2.1   0         0      3,375
   tile_1500_2           route       0 (+20.1)   0           +4.2   0         0      3,374
   tile_1500_3           route       0 (+1.1)    0           +2.1   0         0      --
   tile_1500_signoff_1   sign-off    0 (+3.8)    0           +1.7   --        0      3,381
   tile_1500_signoff_2   sign-off    0 (+23.6)   0           +3.8   --        0      3,374
   top_1500_0a           grt         -95.6       --          -44.1  17        --     --
   top_1500_0b           grt         -140.5      -6,423      -55.2  31        --     --
   top_1500_1            grt         -143.9      -5,733      -15.6  12        --     8,543
   top_1500_2            grt         -132.4      -8,760      -60.3  18        --     8,486
   top_1500_3            eco         0 (+13.0)   0           +9.1   27        0      --
   top_1500_4            eco         0 (+10.0)   0           +9.3   43        0      --
   top_1500_5            eco         0 (+15.5)   0           +11.5  15        0      8,718
   top_1500_signoff_1    sign-off    -10.1       -10.1       --     --        --     8,718
   top_1500_6            eco         0 (+16.5)   0           +11.0  15        0      8,781
   top_1500_signoff_2    sign-off    0 (+18.9)   0           +8.8   --        0      8,781
   top_release_5         eco         0 (+33.2)   0           +9.7   8         0      9,133
   tile_signoff_8        sign-off    0 (+29.1)   0           +2.0   --        0      3,381
   top_signoff_6         sign-off    0 (+28.6)   0           +11.3  --        0      9,133
   top_eco1_signoff_4    sign-off    0 (+26.7)   0           +11.3  --        0      9,141.4
   tile_1500_signoff_3   sign-off    0 (+23.6)   0           +3.8   --        0      3,374
   top_1500_signoff_3    sign-off    0 (+18.9)   0           +8.8   --        0      8,781
   crossing_gap          sign-off    --          --          --     --        --     --
   spare_base_1          eco         0 (+17.1)   0           +11.3  12        0      --
   spare_base_2          eco         0 (+17.6)   0           +12.1  17        0      --
   spare_base_3          eco         0 (+31.6)   0           +12.0  17        0      8,860
   top_eco2_1            eco         0 (+8.4)    0           +12.1  --        0      --
   top_eco2_2            eco         -14.0       --          +12.0  --        0      --
   top_eco2_3            eco         0 (+1.8)    0           +12.0  --        0      --
   top_eco2_4            eco         -175.4      --          +12.0  --        0      --
   top_eco2_5            eco         0 (+1.2)    0           +12.0  16        0      8,860
   tile_signoff_9        sign-off    0 (+29.1)   0           +2.0   --        0      3,380
   spare_signoff_1       sign-off    0 (+17.7)   0           +10.9  --        0      8,860
   eco2_signoff_1        sign-off    0 (+17.7)   0           +10.9  --        0      8,860
   top_eco3_1            eco         0 (+1.2)    0           +3.7   11        0      8,860
   top_eco3_1500_1       eco         0 (+17.7)   0           +10.2  15        0      8,782
   eco3_signoff_1        sign-off    0 (+17.7)   0           +4.0   --        0      8,860
   eco3_1500_signoff_1   sign-off    0 (+18.9)   0           +8.8   --        0      8,782
   ====================  ==========  ==========  ==========  =====  ========  =====  =========

The figure in parentheses is the worst slack where it is positive. Run
``tile_rtl_route_h8`` is recorded in ``tile_rtl_route.rst``. The scan shift
simulation of the routed netlist is recorded in ``tile_scan_shift.rst``,
and that of the routed top, with its tiles as the tile's routed netlist, in
``top_scan_shift.rst``.
The sign-off runs of the routed tile, ``tile_signoff_1`` to
``tile_signoff_4``, are recorded in ``tile_signoff.rst``. Their DRC count
is that of the deck, and ``tile_signoff_3`` and ``tile_signoff_4`` gave
SIGNOFF PASS.
The area of a top run is the top's own cell area, without the tiles and
SRAMs. Runs ``top_grid`` and ``top_south`` are recorded in ``top_grid.rst``,
with the deck's other draws. Run ``top_release`` and its sign-off runs
``tile_signoff_5`` and ``top_signoff_3`` (SIGNOFF PASS at both levels)
come from one ``make signoff`` in a clean clone of ``2b15f86`` and are
recorded in ``release.rst``. The hold cells of that run's tile are counted
by endpoint class in ``tile_hold_cells.rst``, an analysis with nothing
rebuilt. The runs ``tile_hold_pad`` to ``tile_hold_margin``, which repair
hold by need and order the scan chains by clock leaf, and the sign-off
items run on the last of them (``tile_hold_margin_so``, no whole run) are
recorded in ``tile_hold_margin.rst``. The runs ``top_tile_clock`` and
``top_margin``, which size the leaf buffers on the tiles' clock pins on
the routed top and raise the routed repair's setup margin, their slack
items of sign-off (``--only slack``, no whole run), and ``top_tile_hold``,
the top rebuilt with the tile of ``tile_hold_margin``, and ``top_strip``,
which adds placement regions for the strip's return stages, are recorded
in ``top_tile_clock.rst``.
Run ``top_release_2`` and its sign-off runs ``tile_signoff_6`` and
``top_signoff_4`` (SIGNOFF PASS at both levels) come from one ``make
signoff`` in a clean clone of ``21cbe3f``, whose layout is that of
``top_strip``, and are recorded in ``release_1_1.rst``, with the repeat
``top_release_3`` at ``ccf0fe3``, which gave the same figures.
The runs ``top_gcell_align``, ``top_gap_block`` and ``top_gap_obstruct``,
three changes at the SRAM columns' pin edges and gaps taken to global
route, are recorded in ``top_grid.rst``; their slack and hold are the global route's estimates
ahead of the routed repair, which ``top_strip`` reads as -106.4 ps and
-39.9 ps at the same stage.
The runs ``top_rtl_place_d60`` to ``top_rtl_place_w100`` are
recorded in ``top_rtl_place.rst``. The runs ``top_pipe_free_scan`` to ``top_guide_place``
are recorded in ``top_guide_place.rst``. Runs ``top_guide_route`` and ``top_guide_route_ctl`` are recorded in
``top_guide_route.rst``; its overflow is the count of tracks over the tenth
of each layer that global routing keeps in hand. For a placement, overflow is the
count of gcell edges short of free tracks in the global route that follows
it. The equivalence checks of both
levels are recorded in ``equiv_check.rst``. The tile testbench at one, two and
three lanes, with its fault runs, is recorded in ``tile_bench.rst``.
The checks across the levels are recorded in ``vt_share.rst`` (SLVT
share), ``flat_timing.rst`` (the top and its tiles timed flat),
``accumulator_group.rst`` (the accumulator path group in each tile
instance, from the flat timing of ``top_final``) and ``clock_report.rst``
(clock arrivals at each level and at the tiles).
The rerun ``top_sram_clock``, after the equivalence check found an SRAM
clock on a gated leaf, is recorded in ``top_sram_clock.rst``.
The rerun ``top_power``, with the power grid joined to the tiles and the
bump sources for the drop, and ``top_power_mesh``, with the rails fed
through M5 to a full-die M8 mesh, are recorded in ``top_power.rst``.
The sign-off runs of the routed top, ``top_signoff`` and
``top_signoff_2`` (the final top), are recorded in ``top_signoff.rst``;
the DRC count of ``top_signoff_2`` is that of the deck in the rules that
stock blocks do not break. Its TNS is sign-off's sum over the failing endpoints,
and its DRC count is missing because the deck did not finish.
The runs ``top_eco`` and ``top_final``, with the SRAMs' own clock buffers
and the repair stage on the routed layout, are recorded in
``top_eco.rst``; ``top_final`` is the top that the second sign-off run
reads. The read-back of its hand-off views, ``top_views``, which found the
timing views without setup arcs on ``scan_in``, is recorded in
``top_views.rst``.
The runs ``top_clock_builder`` (the builder's tree on the top of the new
power grid, to the clock tree), ``top_clock_trunk`` (a trunk up the spine)
and ``top_clock_sram_feed`` (the builder's tree with the SRAMs' clock
buffers fed apart from the register leaves) are recorded in
``top_clock_trunk.rst``; the last two were taken to the repaired route.

The runs ``top_gap`` and ``top_gap_slack`` repeat the repair stage of
``top_final`` on its routed database, with the outputs and the paths from
``axil_clk`` into ``clk`` timed as sign-off times them, and read the
result with sign-off's slack check alone. They are recorded in
``flow_signoff_gap.rst``. The area of ``top_gap`` is its cell area less
that of the tiles in ``top_final``.

The runs of ECO 1 (stage ``eco1``, the functional patch of the fired-bit
mask on the repaired top of release 1.1) are recorded in
``top_eco1.rst``. Their overflow is that of ``make grt-eco1``, the global
route of the patched placement from scratch, which gives 11 on the
release's placement. Run ``top_eco1_dev`` is the patch before its nets
were buffered, and its sign-off run ``top_eco1_signoff_1`` failed only the
``electrical`` check. Run ``top_eco1`` is the buffered patch, and
``top_eco1_signoff_2`` gave SIGNOFF PASS.
Run ``top_release_4`` is one ``make signoff`` in a clean clone of
``fc5f345``, which rebuilt the tile, the release top and ECO 1 and signed
off all three (``tile_signoff_7``, ``top_signoff_5``,
``top_eco1_signoff_3``, SIGNOFF PASS each). It is recorded in
``release_1_2.rst``. Its tile and release top equal those of
``top_release_2``, and its ECO 1 top that of ``top_eco1``.

The runs of the 1.50 GHz grade (666 ps, ``make GRADE=1500``) are
recorded in ``runs/grade_1500.rst``. Their slack is at 666 ps. The tile
runs ``tile_1500_1`` to ``3`` and their sign-off runs (``so-tile1500-a``
on ``tile_1500_3``, without ``--record``, and the recorded run on
``tile_1500_2``) come first; ``tile_1500_2`` is the grade's tile. The top
runs ``top_1500_0a`` and ``0b`` stand on the wider tile of
``tile_1500_1``, and ``top_1500_1`` to ``3`` on pins taken from the
released top's floorplan rather than its placement, so none of them is a
drop-in; their figures are readings. ``top_1500_signoff_1`` is the
sign-off run of ``top_1500_5``, stopped after its slack check had failed
on one crossing, and ``top_1500_6``, the same layout with that crossing
repaired, is the grade's top; ``top_1500_signoff_2`` gathers the whole
sign-off run of it in the development build (SIGNOFF FAIL on ``record``
alone, since it ran without ``--record``) and its slack, power and drop
run.
The overflow of ``top_1500_0a`` is the router's count of tracks over on
its last iteration (its congestion table was not kept); every other is
the total of the global route's final congestion table. Areas of the top
runs are the top's own cells without the tiles and SRAMs, left out where
the tile's area differed or the figure was overwritten.

Run ``top_release_5`` is the ``make signoff`` of release 1.3 in a clean
clone of ``3c68b25`` (moved on to ``6dbd292`` before its checks ran),
taken up once in the same clone after the disk filled during the ECO 1
sign-off. Its row gives the release top; its sign-off runs are
``tile_signoff_8``, ``top_signoff_6``, ``top_eco1_signoff_4`` (the run
again after the stop), ``tile_1500_signoff_3`` and
``top_1500_signoff_3``, SIGNOFF PASS each. It is recorded in
``release_1_3.rst``.

Run ``crossing_gap`` traced the gap between the flow's and sign-off's
setup on the crossing from ``clk`` into ``axil_clk`` (``crossing_gap.rst``;
``--only slack`` runs of the grade's and the release's tops). The runs
``spare_base_1`` to ``spare_base_3`` are the spare-cell base
(``spare_base.rst``), and ``top_eco2_1`` to ``top_eco2_5`` ECO 2 on it
(``top_eco2.rst``); the overflow of an ECO 2 run is that of ``make
grt-eco2``, and a dash marks a run whose global route was not taken.
``tile_signoff_9``, ``spare_signoff_1`` and ``eco2_signoff_1`` are whole
sign-off runs in the development build, the last two with ``--record``
(``release_1_4.rst``).
Run ``release_1_4`` is the ``make signoff`` of release 1.4 in a clean
clone of ``58e4c62``; its sign-off runs gave the same figures as those
above, and ECO 2's was run again in the same clone after the machine's
memory stopped it (``release_1_4.rst``).
The runs ``top_eco3_1`` (the 1.41 GHz part, metal-only on ECO 2) and
``top_eco3_1500_1`` (the grade, a functional patch) are ECO 3
(``top_eco3.rst``); their hold is the flow's, with the 20 ps bound on the
clock pins' skew, and their overflow that of ``make grt-eco3``.
``eco3_signoff_1`` and ``eco3_1500_signoff_1`` are their whole sign-off
runs in the development build, with ``--record``. Run ``release_1_5`` is
the ``make signoff`` of release 1.5 (``release_1_5.rst``).
