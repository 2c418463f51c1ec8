.. ===========================================================================
.. top_power.rst : top power grid joined to its tiles and across the spine
.. ===========================================================================

=================
Run top_power
=================

1 Cause
=======

The top's mesh was meant to reach over the whole die on M8 and M9. A first
full-die M8 stopped pdngen (PDN-0179), so M8 had been kept to the tiles and
SRAMs. The pdn log of every top run since then also carried these lines:

::

   Cut off from the main part of net VDD: 2 part(s) with 0 cell and 16 block pins ...
     (0.000, 0.000) - (56.538, 693.090) um, 0 cell and 8 block pins (first u_tile_w0/VDD), with a port
   Cut off from the main part of net VSS: 18 part(s) with 0 cell and 16 block pins ...
     (0.000, 0.000) - (56.538, 84.240) um, 0 cell and 1 block pins (first u_tile_w7/VSS)

pdngen cannot stack a lower layer to M9 through an M8 strap of either net.
The tile grid's M8 straps lay over every VSS pin of the tile, so every VSS
stack was dropped. The same rule is the cause of PDN-0179. The rails were
stacked straight to M9, and an M8 strap runs along the rails, so it cuts
off every rail within about 0.5 um of it. Full-die M8 straps of 0.64, 0.288
and 0.1 um each left 65 to 129 bands of rails unconnected (PDN-0178).

The first fix moved the tiles' M8 straps midway between the tile's M6
pins and let pdngen lengthen four block straps across the halos
(PDN-0255). The grid was then one piece and routed clean, but sign-off
(``--only grid,power,ir``, ``signoff 1.6d``, output ``so-pwr``) failed the
drop from 50 um bumps on both rails:

::

   PASS  grid         7 of 7 items passed, 200 s
   PASS  power        4 of 4 items passed, 752 s
   fail drop/VDD: 34.13 % (at most 2), 239 mV at u_sram_r0_c2.u_macro (66.178, 208.464)
   fail drop/VSS: 18.876 % (at most 2), 132 mV at clkbuf_leaf_21_clk (83.754, 245.16)

Over the tile columns the M8 straps tie every M9 strap to those under the
pads, and the drop stayed under 1%. Over the spine nothing tied the M9
pairs to each other, because M8 was kept off the rows, so a pair was only
as good as the pads above it. The VDD pads stand over the centre pair and
the VSS pads over the outer spine pairs, so the VDD straps over the SRAMs
and the VSS strap of the centre pair were fed only through the 18 nm rails
of the south and north bands.

2 Fix
=====

The spine now has the kit's own arrangement: the rails stop at vertical M5
straps, the M5 straps meet horizontal M8 straps over the whole die, and M8
meets M9. No via stack passes an M8 strap, so M8 can cross the cell rows.
The M2 to M9 stacks are gone. The layers that changed are listed below,
with width and pitch in um.

.. table:: Grid before and after

   =====  ==============================  ==============================
   Layer  top_power                       top_power_mesh
   =====  ==============================  ==============================
   M5     0.12 at 4.32 over the SRAMs     also pairs of 0.12 at 5.4
   M8     0.64 at 10.8, tiles and SRAMs   0.8 at 10.872, whole die
   M9     0.64 at 10.8, pairs 2 um apart  1.6 at 10.8, alternating
   Rails  stacked to M9                   stacked to M5
   =====  ==============================  ==============================

The M5 straps take the kit's width, spacing and pitch (0.12, 0.072 and
5.4 um). A pair takes 10 of the 0.048 um M5 tracks, 90 of the 946 tracks
of the spine's rows north and south of the SRAM block, and 20 of the 250
tracks of the strip.

The M8 straps must still clear the tiles' M6 pins, which stand 2.7 um
apart. The M8 pitch of 10.872 um is an eighth of the tile pitch, so every
tile row sees the same phase. ``flow/top/pdn.tcl`` searches that phase on
a 1 nm grid against the pins of all sixteen tiles, and stops if a strap
comes within 0.5 um of one:

::

   pdn: M8 offset 0.810 um, at least 0.572 um from 480 tile pins

pdngen keeps the core grid off the tiles and their halos, and trims each
strap at its last via, so the tiles' straps (a macro grid of the same
phase) and the spine's stopped short of each other, and the tile columns
were cut off (PDN-0259). The flow bridges each gap with M8 that overlaps
both ends, and check_power_grid then finds each supply in one piece:

::

   pdn: 256 M8 gaps bridged
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The M9 straps are 1.6 um wide, as the closing notes found to pass, because
M9 carries the current between the bumps. Pins on the north and south
edges keep 0.5 um clear of the M5 pairs in place of the old M9 pairs. The
M5 to M8 and M8 to M9 stacks keep the cut pitch of 0.114 um.

3 Result
========

The top was rebuilt from the floorplan with the grid of commit
``67fafa4``, four threads, through the ECO stage and routed timing. Sign-off did not accept
the placed DEF (``extraction found no routed net``), so the drop was
judged on the ECO stage's DEF (``so-pwr-2``):

::

   PASS  grid         7 of 7 items passed, 162 s
   PASS  power        4 of 4 items passed, 718 s
   PASS  ir           2 of 2 items passed, 1016 s
   pass drop/VDD: 1.215 % (at most 2), 8.5 mV at u_sram_r1_c2.u_macro (94.904, 208.464)
   pass drop/VSS: 1.077 % (at most 2), 7.54 mV at clkbuf_u_sram_r1_c1_u_macro (84.618, 334.26)

The power was 154.3 mW (154.7 before). The worst drop in each part of the
die, from the voltage files of each run, is given below in percent of the
0.7 V supply. Spine rows are every standard cell outside the strip, and
the strip is the 12 um between the SRAM columns along the SRAM block.

.. table:: Static drop by region

   ===============  ====  =====  ============  =====  =====
   Run              Rail  Tiles  Spine rows    Strip  SRAMs
   ===============  ====  =====  ============  =====  =====
   top_power        VDD   0.76   19.52         4.35   34.13
   top_power        VSS   0.89   3.54          18.88  1.69
   top_power_mesh   VDD   0.39   0.84          1.06   1.21
   top_power_mesh   VSS   0.69   0.84          1.08   0.74
   ===============  ====  =====  ============  =====  =====

The routed figures are compared below with those of the main line's ECO
run (``top_eco``), at SS and FF on extracted wires from ``make
timing-top``. Overflow is the total of the global route's final congestion
report, with the gcell edges left short of tracks.

.. table:: Routed top before and after

   ===============  ========  ========  ========  ==============  =====
   Run              Setup SS  TNS SS    Hold FF   Overflow        DRC
   ===============  ========  ========  ========  ==============  =====
   top_eco          -6.7      -38.6     +5.0      495 (2 edges)   0
   top_power_mesh   -8.3      -10.4     +10.7     78 (1 edge)     0
   ===============  ========  ========  ========  ==============  =====

The grid takes fewer tracks than the M2 to M9 stacks did: global routing
found 9% more M3 and 4% more M5 capacity and ended 78 tracks over against
495. M6, which the M5 to M8 stacks cross, now holds 58 of them. Three
endpoints miss setup at SS: ``u_req_stage_1`` to the register file's orbit
clock gate (-8.3 ps), a union mask register (-1.3 ps) and the readout's
data clock gate from ``rdo_ready`` (-0.9 ps). The first is of the same
family as the main line's five misses. Hold at FF gained 5.7 ps.

4 Not run
=========

The DRC deck was not run, so the bridges, the new stacks and the M5 straps
are checked only against the technology LEF's spacing by the router's
checker. The M5 straps end 23 nm outside the die at its north and south
edges, where pdngen covers the edge rows' rails. Flat timing, the clock
report, the scan shift and the equivalence check were not rerun on this
database. The drop
rests on the SRAMs' 3 mW each and the tiles' own power from
``tile_signoff_3``, so it is an estimate.
