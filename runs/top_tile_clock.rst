.. ===========================================================================
.. top_tile_clock.rst : tile clock pins against their port stages
.. ===========================================================================

=========================================================
Runs top_tile_clock, top_margin, top_tile_hold, top_strip
=========================================================

1 Cause
=======

On the release layout (run ``top_release``, commit ``2b15f86``) the clock
report failed at the two tiles of row 6. At SS the spine registers on
their ports were clocked up to 37.8 ps (``u_tile_w6``) and 36.8 ps
(``u_tile_e6``) after the tiles' own registers, against 5% of the period
(35.5 ps). Both tiles hang on one leaf buffer, ``clkbuf_leaf_7_clk``
(``BUFx12f``), which drives their two clock pins and nothing else. Their
pins came 325.3 ps after the edge, midway between early and late, the
earliest of all rows with row 3, while the late end of their window is
the first return stage beside ``w6`` and the fourth broadcast stage.

The window was read by the same query on three databases of that run.
Only the routed one agrees with sign-off's clock report, so the fix was
put on the routed layout.

.. table:: Late end of the w6 window at SS on the release layout (ps)

   ===================================  ===========
   Database and wires                   w6 late end
   ===================================  ===========
   Clock tree stage, placement wires    -2.4
   Global route, global-route wires     +58.6
   Routed, extracted                    +37.5
   Sign-off's clock report              +37.8
   ===================================  ===========

2 Change
========

The routed repair stage (``flow/top/eco.tcl``) now reads, before its
repair rounds, the window of every tile pair on extracted wires: the
spine registers on the tiles' ports against the tile pin's arrival plus
the view's insertion (154 ps), midway between early and late at SS, as
the clock report reads them. A leaf buffer whose tiles come within 5 ps
of the limit is tried as each clock buffer of the tree, and the one that
centres its tiles best is kept. The buffer's nets are then routed again
in an incremental route, and the wires are extracted again before the
repair.

On the release layout only the row 6 leaf qualified. The trial sizes
gave the windows below.

.. table:: Window of row 6 at SS by size of its leaf buffer (ps)

   ==============  ===========  ========
   Leaf buffer     Early end    Late end
   ==============  ===========  ========
   BUFx12f         +1.5         +35.8
   BUFx8           -12.5        +21.9
   BUFx6f          -6.1         +28.3
   BUFx4           -26.3        +8.1
   ==============  ===========  ========

``BUFx8`` was kept, and after the new route the window read -11.4 to
+24.4 ps.

3 Results
=========

Run ``top_tile_clock`` took the routed top of ``top_release`` through the
new repair stage (commit ``a391c70``). The clock report passed at every
tile (``make levels``), with row 6 at -4.8 to +24.0 ps (``w6``) and -11.9
to +23.0 ps (``e6``) at SS, and within 15.2 ps at FF. Flat timing passed
(setup +5.4 ps at SS, hold +9.9 ps at FF). Sign-off's slack items
(``signoff run signoff/trf_top.toml --only slack``, run
``top_tile_clock_slack``) failed one of 36 items:

::

   fail setup/func/SS: -0.001601 ns (at least 0), u_reset.north_port_rst_n$_DFF_P_/QN to u_l1a_stage_0.control_out$_DFF_P_/D

That path does not touch row 6. The flow read +5.8 ps as its worst, so
sign-off read setup 7.4 ps below the flow, against 5.1 ps on
``top_release`` (+9.8 ps against +4.7 ps). The routed repair aimed at
5 ps. Its setup margin was raised to 12 ps (commit ``b47af6b``), and run
``top_margin`` rebuilt the top from the floorplan with the release tile.

.. table:: Top runs with the tile clock step (ps)

   ==================  =============  ==============  =============  ============  ==============
   Run                 Flow setup SS  Flow hold FF    Sign-off       Sign-off      Clock report,
                                                      setup SS       hold FF       worst late end
   ==================  =============  ==============  =============  ============  ==============
   top_release         +9.8           +9.9            +4.7           +10.1         +37.8 (fail)
   top_tile_clock      +5.8           +10.0           -1.6           +10.4         +29.1
   top_margin          +13.6          +10.1           +6.5           +10.3         +29.4
   ==================  =============  ==============  =============  ============  ==============

In ``top_margin`` flat timing passed with setup +14.6 ps at SS and hold
+9.9 ps at FF, and every tile met the clock report (worst ``w5``, +29.4
ps at SS). Its layout up to the routed repair equals that of
``top_release``, so the global route's overflow is unchanged.

4 The top with the tile of reduced hold repair
==============================================

Run ``top_tile_hold`` rebuilt the top from synthesis on ``b47af6b`` with
the tile of run ``tile_hold_margin`` (``tile_hold_margin.rst``), whose
views differ in their port timing. The new synthesis and placement gave
a different clock tree, and the tile clock step resized four leaf
buffers (rows 4 to 7) to ``BUFx4``, which brought those rows from a late
end of up to +49.0 ps to +28.8 ps or less. The routed repair then
failed:

::

   [INFO RCX-0910] Routed: setup slack -38.997, total -200.636, hold slack -10.363
   [INFO RCX-0911] Round 1 kept: setup slack -39.739, total -223.624, hold slack 11.208
   [INFO RCX-0970] The rounds end short of the target (setup), since round 2 was undone for too little gain.

The routed layout read -48.4 ps before the step and the repair, so the
miss is not the step's. The worst paths run from the return stages of
row 7 to ``u_fire_stage_0`` and ``u_union``, and from chain stage 2 to
chain stage 3. Return stages and chain stages in the strip beside the
SRAM block have no placement region (``guide_lanes`` holds only the
north and south bands), and a chain of stages with equal buses costs the
same wire length wherever its stages sit between its ends. In this run
the placer left return stages 2 and 3 of ``u_tile_w7`` at y = 73 and
80 um, beside their tile, where ``top_release`` had them at 234 and 288
um, so the last hop to the union crosses about 400 um. The tile's flow
change was taken back out for a while (commits ``5c801c1`` and
``2dfe475``).

5 Regions for the strip's return stages
=======================================

A return chain runs from a tile row to the union, and its buses cost the
same wire length wherever its stages sit between the two, so only timing
holds the stages apart, and weakly. The return stages in the strip now get
placement regions at their sites, as those in the north and south bands
always had (``guide_strip_groups`` in ``flow/top/settings.tcl``). Each is
a band of 9 or 10 rows across the strip, 2.4 to 2.7 um high. The chain and
delay stages of the strip stay without regions, because with them too the
strip crowded at global route.

.. table:: Global route with the tile of reduced hold repair (ps, tracks)

   =============================  ===========  ==========  ========
   Strip regions                  Worst setup  TNS         Overflow
   =============================  ===========  ==========  ========
   Return and pair stages         -165.5       -11,823.2   68
   Return stages                  -106.4       -7,486.6    8
   =============================  ===========  ==========  ========

Timing on global routes reads far worse than routed on this top
(``top_release``: -71.8 ps there, +4.7 ps routed), so the variant with
return stages only was taken through the detailed route and the routed
repair as run ``top_strip`` (commit ``148af13``, tile of
``tile_hold_margin``). Its flow figures are setup +33.2 ps at SS and hold
+9.7 ps at FF, with 0 unrouted nets, 0 wiring faults and 8 tracks of the
global route's reserve used (``make route-check-top``, listed). Flat
timing passed with setup +25.4 ps at SS and hold +2.3 ps at FF, the
latter inside the tiles as in the tile alone, and the clock report passed
at every tile with a late end of 26.0 ps at most at SS (``make levels``).
Sign-off's slack items (run ``top_strip_slack``) passed 36 of 36, with
setup +28.6 ps at SS and hold +11.3 ps at FF. The tile's change was then
put back into the flow.

6 Not checked
=============

- The limit of the step (5 ps under the clock report's) and the tile
  insertion it assumes (154 ps, where the report reads 152.1 to 154.5 ps
  from each tile's view at its pin's slew) were not varied.
- The step resizes the leaf buffer only. A tile pair whose window is
  wider than the limit, or whose best size still breaks it, is left as it
  is, and the clock report then fails.
- Regions for the strip's transport stages alone were not tried, and
  the regions' height (the common fill of 0.65) was not varied.
