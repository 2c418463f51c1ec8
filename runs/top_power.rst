.. ===========================================================================
.. top_power.rst : top power grid joined to its tiles, bump sources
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

Each tile column's VDD was joined to the M9 straps above it but not to the
spine, and every tile's VSS pins were joined to nothing. pdngen cannot
stack a lower layer to M9 through an M8 strap of either net. The tile
grid's M8 straps (offset 2.7 um from the tile's foot, 0.64 um wide) lay
over every VSS pin of the tile (2.43 um plus multiples of 5.4 um), so every
VSS stack was dropped.

The same rule is the cause of PDN-0179. An M8 strap runs along the cell
rails, so it cuts off every rail within about 0.5 um of it, at every M9
pair that the rail crosses. Full-die M8 straps were tried at 0.64, 0.288
and 0.1 um wide, the narrow ones centred on a rail of their own net. Each
left 65 to 129 bands of rails unconnected (PDN-0178), and the 0.1 um
strap still cut off the rails of its own net 0.54 um away. An M8 blockage that keeps the straps off
one M9 pair also blocks that pair's rail stacks. A full-die M8 cannot be
built on this floorplan while the rails are stacked to M9.

2 Fix
=====

M8 stays over the tiles and SRAMs. Its straps over a tile now lie midway
between the tile's M6 pins, 1.35 um from each, and ``flow/top/pdn.tcl``
takes their offset from the tile's pins and stops if a strap comes within
0.5 um of one. pdngen then lengthens four block straps across the halos
between the tile and SRAM columns, which joins each supply into one piece:

::

   [INFO PDN-0255] 4 straps of blocks are lengthened to join parts of the grid.

Every tile pin now has its five stacks (2,400 in all). Via stacks take a
cut pitch of 0.114 um, and the stacks from the tiles' pins, whose V6 cuts
are bars 0.288 um long, 0.34 by 0.114 um. The smallest cut spacing in the
grid is now 52 nm on V6 (34 before) and 74 nm on V8.

The specification states no bump pitch, so the top is fed from 50 um
bumps of each rail with 16 um pads, as the floorplan document gives them.
``flow/top/power_sources.py`` writes the source points (on the M9 straps
under each pad, 4 um apart) into ``signoff/trf_top.toml``: 39 VDD bumps
with 325 points and 56 VSS bumps with 420 points. The sign-off
configuration now reads the routed DEF.

3 Result
========

The top was rebuilt from the floorplan at commit ``6ebc278``, four
threads, with the tile's views of the same content. The detailed route is
clean (0 violations, 0 unrouted nets). The table compares it with
``top_sram_clock``, the last run on the same scripts (SS and FF,
extracted, from ``make timing-top``).

.. table:: Routed top before and after

   ====================  =========  =========  ========  ========  ========  =====
   Run                   Setup SS   TNS SS     Hold SS   Hold FF   Overflow  DRC
   ====================  =========  =========  ========  ========  ========  =====
   top_sram_clock        -126.0     -5,116     +11.9     +4.2      548       0
   top_power             -116.5     -5,099     +19.0     +5.2      556       0
   ====================  =========  =========  ========  ========  ========  =====

The worst setup paths are the same family as before, from
``u_req_stage_1.control_out[0]`` to the register file's window clock
gates. Placement moved with the new stacks and the thread count (55,058
cells placed against 54,120), so the change in slack is noise of the
placer, not of the grid.

Sign-off ran ``--only grid,power,ir`` on the routed DEF (``signoff
1.6d``, output in the build folder's ``so-pwr``). The grid is one piece on
both supplies and the power is 154.7 mW, but the drop fails on both rails:

::

   PASS  grid         7 of 7 items passed, 200 s
   PASS  power        4 of 4 items passed, 752 s
   fail drop/VDD: 34.13 % (at most 2), 239 mV at u_sram_r0_c2.u_macro (66.178, 208.464)
   fail drop/VSS: 18.876 % (at most 2), 132 mV at clkbuf_leaf_21_clk (83.754, 245.16)

The worst drop in each part of the die, from the voltage files of that
run, is given below in percent of the 0.7 V supply.

.. table:: Static drop of top_power by region

   ======  =====  ============  =====  =====
   Rail    Tiles  Spine rows    Strip  SRAMs
   ======  =====  ============  =====  =====
   VDD     0.76   19.52         13.90  34.13
   VSS     0.89   2.92          18.88  1.69
   ======  =====  ============  =====  =====

Over the tile columns the M8 straps tie every M9 strap to those under the
pads, and the drop stays under 1%. In the spine nothing ties the M9 pairs
to each other, because M8 is kept off the rows, so a pair is only as good
as the pads above it. The VDD pads stand over the centre pair and the VSS
pads over the outer spine pairs, so the VDD straps over the SRAMs and the
VSS strap of the centre pair are fed only through the 18 nm rails of the
south and north bands. The spine needs M8 straps across it, which pdngen
allows only where the rows leave a gap under them. That changes the
floorplan and was not tried in this run.

4 Not run
=========

The DRC deck was not run, so the new cut pitches are checked only against
the technology LEF's spacing. Flat timing, the clock report and the
equivalence check were not rerun on this database. The drop rests on the
SRAMs' 3 mW each and the tiles' own power from ``tile_signoff_3``, so it is
an estimate.
