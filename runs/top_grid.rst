.. ===========================================================================
.. top_grid.rst : top via stacks within the width rules, and the south band
.. ===========================================================================

==============================
Runs top_grid and top_south
==============================

1 Cause
=======

Sign-off run ``top_signoff_2`` failed the deck on two width rules, both at
the grid's via stacks:

::

   fail rule/M6.W.2: 731 of 'Max. vertical width of M6 : 640nm' at (75.90, 153.02) ...
   fail rule/M7.W.2: 72 of 'Max. horizontal width of M7 : 640nm' at (53.54, 366.53) ...

pdngen sizes the pads of a via stack on the layers that it passes to its
cut array, and the array fills the crossing of the two straps that it
joins. The pads were measured on the grid of ``top_final`` by a query of
every via's shapes on M6 and M7 (a scratch script, not kept):

.. table:: Pads on M6 and M7 at the grid's via stacks

   =====================================  =======  ===============  ======
   Stack                                  Layer    Pad across (um)  Stacks
   =====================================  =======  ===============  ======
   M5 to M8 in the spine and the SRAMs    M6       0.738            1,205
   Tile M6 pin to M9                      M7       1.392            2,400
   =====================================  =======  ===============  ======

The same run's global route used 116 tracks of the reserve. 105 of the
111 gcell edges over capacity lay on M6 over the SRAMs, within a micron of
their pin edges, where each SRAM's M5 strap 0.7 to 0.9 um from the edge
met the M8 straps through stacks whose M6 pads left 1 to 8 tracks.

2 Fix
=====

``add_pdn_connect`` takes ``-max_rows 5`` on the stacks from M5 to M8 and
``-max_columns 2`` on the stacks from the tiles' pins to M9. The straps
keep their widths (``doc/floorplan.rst`` section 3.6). The SRAM grid's
straps stand 6.48 um apart per net, 3.24 um between VDD and VSS, and keep
about 3 um from each macro's pin edge, with one macro grid per orientation.

Run ``top_grid`` (commit ``86dde59``) rebuilt the top from the floorplan
with this grid. Its global route still overflowed on a row of gcell edges
at y = 36.5 um, across the whole spine, which is the common edge of the
readout's placement region and the ring's. Run ``top_south`` (commit
``da7050c``) places the ring, the readout and the AXI4-Lite slave in one
region, and was built from placement in a build folder of its own.

3 Results
=========

Pads measured on the new grid (same query):

.. table:: Pads after the fix

   =====================================  =======  ===============
   Stack                                  Layer    Pad across (um)
   =====================================  =======  ===============
   M5 to M8                               M6, M7   0.510
   Tile M6 pin to M9                      M7       0.628
   =====================================  =======  ===============

.. table:: Flow figures (ps)

   ==================  ===========  =========  ==========  ==============
   Run                 Setup SS     Hold FF    Overflow    Router DRC
   ==================  ===========  =========  ==========  ==============
   top_final           +8.4         +10.6      116 (6)     0
   top_grid            +6.8         +13.1      20 (4)      0
   top_south           +11.1        +12.0      7 (1)       0
   ==================  ===========  =========  ==========  ==============

Overflow is in tracks of the global route's reserve, with the gcell
edges short of tracks in parentheses. Both runs route with 0 unrouted
nets and 0 wiring faults (``make route-check-top``). The 7 tracks of
``top_south`` lie on gcell edges beside the SRAMs' pin edges in the strip,
and they stay listed in ``signoff/pending``.

The drop was read by ``signoff run signoff/trf_top.toml --only
grid,power,ir`` on ``top_grid`` (output ``so-ir``): grid 7 of 7 items,
power 154.1 mW, drop 1.81% on VDD at ``u_sram_r1_c2`` and 1.14% on VSS,
against 2%. The SRAMs' fewer straps raised the VDD drop from 1.22%
(``top_signoff_2``), where the worst point is now.

Flat timing of ``top_south`` (``make levels``) passes: setup +11.1 ps at
SS and hold +9.9 ps at FF. The clock report fails at SS at the eight tiles
beside the SRAM block (rows 4 to 7): the spine registers on their ports,
in the strip, are clocked up to 51.7 ps after the tiles' mean register
arrival, against 35.5 ps. At FF every tile is within 25.0 ps. It is listed
in ``signoff/pending``.

4 The remaining overflow
=======================

A third change was tried on the last 7 tracks, which lie on gcell edges
beside the SRAMs' pin edges. The spine's M5 strap pairs stood 1.3 um
from the west column's pin edge, and their stacks to the rails put M3 and
M4 pads on every rail there. Moving the pairs to the middle of the strip
(``m5_offset`` 2.16 um, pairs 3.2 um from both pin edges) was taken from
the floorplan to global route at four threads in a scratch build (run
``top_m5_offset``). It gave 43 tracks on 43 gcell edges, 0 edges short of
tracks, 22 of the 40 reported at the east column's pin edge and 17 at the west one, so it was not kept. The
overflow moves between runs with the placement near the pins (7, 20 and
43 tracks in these three runs), and it stays listed.

On the layout of run ``top_strip`` the global route uses 8 tracks of the
reserve. Seven of the eight edges lie in the column of gcells that holds
an SRAM column's pin edge, four of them where two macros meet. The gcells
are 0.57 um wide from the die's origin, and the pin edges fall inside
them: the west column's at x = 74.538 um in the gcell from 74.10 to 74.67
um, the east column's at 86.544 um in the gcell from 86.07 to 86.64 um.
Most of the west gcell lies under the macro, which probably leaves it few
horizontal tracks in the router's count, while every pin's wire must pass
through it. This was reasoned from the report and not tested: columns
placed with their pin edges on gcell boundaries were not tried then.

Two more changes were then taken from the layout of ``top_strip``
(rebuilt at commit ``21cbe3f`` by run ``top_release_2``) to global route
at four threads in scratch builds, each with the tiles and the top's
netlist of that run. Neither was kept:

- ``top_gcell_align``: both columns moved east so that their pin edges
  lie on gcell boundaries (west 74.538 to 74.670 um, east 86.544 to
  86.640 um; the strip 11.97 um). The global route used 14 tracks of the
  reserve on 14 gcell edges (0 edges short of tracks) against 8, and its
  setup estimate at SS read -124.2 ps against -106.4 ps. Six of the
  edges now lie in the strip's gcell beside the east pin edge, which holds
  no part of a macro, so the partly covered gcell was not the cause.
- ``top_gap_block``: the global route's capacity on M2 to M4 taken away
  over the 0.48 um gaps between the macros of a column (six regions,
  ``set_global_routing_region_adjustment`` at 1.0), to test whether wires
  cross the SRAM columns through the gaps and meet the pin wires at the
  junctions. The route was the same as without the regions, edge for edge
  (8 tracks, the same 8 gcells), so no route used the gaps.

What is left, as reasoned from the congestion report and not measured
by net, is the horizontal capacity of the gcells beside the pin edges: 8
to 11 tracks after the reserve, where the pin wires, the M5 strap
pairs' stacks and the wires from the tiles over the SRAMs on M6 all pass.

The global route of ``top_release_3`` (``make signoff`` in a clean clone
of ``ccf0fe3``, the release layout) was then read by net: a scratch query
of the routing guides of every net listed at the eight edges, and of
every guide that crosses a gcell edge, not kept in the project. It
corrects the record of ``top_gap_block`` above: wires do cross the
columns in the gaps. 21 guides on M2 to M4 cross the middle of an SRAM
column between y = 82 and 420 um, all in the gcell rows of the three gaps
(y = 165.9, 250.2 to 251.4 and 335.2 um), and three of the eight edges lie
in those rows. The region adjustment of ``top_gap_block`` did not act on
gcells that a 0.48 um gap only partly covers, so that run tested nothing.

A sixth change took those wires off the gaps:

- ``top_gap_obstruct``: routing obstructions on M1 to M4 over each of the
  six gaps, from the column's outer edge to 1.5 um short of its pin edge,
  so that the wires to the lowest pins keep their access (24
  obstructions, added in the floorplan). Taken from the floorplan to
  global route at four threads in a scratch build of ``98c396c`` with the
  tiles of ``top_release_3``. No guide on M1 to M4 crosses a column's
  middle any more, but the global route again used 8 tracks of the reserve
  on 8 gcell edges (2 edges short of tracks). The congestion report
  lists seven of them: four at the west column's pin edge (two at the
  gap of y = 335 um, where wires now come down on M5 over the macro's
  edge and leave on M2 through the open 1.5 um), one at the east pin
  edge, and two on M6 over the west column (y = 191 and 370 um). Its setup estimate at SS read -154.9 ps against -106.4 ps. It
  was not kept.

The guides show the cause beneath the hops. Counted over 33 gcell rows
from y = 100 to 415 um, the mean number of wires that cross a gcell's
upper edge in the vertical layers is:

.. table:: Vertical wires per gcell column, global route of top_release_3

   =====  =========================  =========================  ============================
   Layer  Strip (x 74.7 to 86.1 um)  Over the macros, 3.5 um    Free tracks a gcell after
                                     beside each pin edge       the reserve
   =====  =========================  =========================  ============================
   M3     11.4 to 12.9               0 (blocked by the macro)   14.2
   M5     7.3 to 9.6                 5.9 to 8.5                 10.7
   M7     6.6 to 7.7                 5.4 to 7.6                 8.0
   =====  =========================  =========================  ============================

The gcells of the strip's two M5 strap pairs (x = 75.8 and 80.9 um) carry
1.5 and 3.6 wires on M5. Outside them, the strip's vertical layers run at
about 85 to 95% of the tracks left after the reserve, and the router moves
the rest onto M5 and M7 over the macros within a few microns of each pin
edge. Each such wire must cross the pin edge again to reach its cells in
the strip, and those crossings on M2, M4 and M6 meet the pin wires in the
gcells at the pin edges, where the macro blocks M1 to M4. The vertical
demand is the strip's buses (the 512-bit packet from the ring to the write
stages, the write data across to both columns, the 128-bit read chain, and
the tiles' broadcast and return stages of rows 3 to 7), which the frozen
RTL and the frozen outline (the strip is 12 um between the pin edges) both
fix. The overflow stays listed with this cause.

5 Other draws of the deck
========================

The deck runs on a fifth of the die's 10 um windows, drawn by a seed. On
the layout of ``top_south`` two other draws were run, each alone
(``signoff run signoff/trf_top.toml --only drc --seed N``, outputs
``so-drc-7`` and ``so-drc-19``):

.. table:: Deck draws on top_south

   ====  =======  ==============  ========================  =======
   Seed  Windows  Beyond stock    Markers in stock rules    Verdict
   ====  =======  ==============  ========================  =======
   7     238      0               162,964                   PASS
   19    238      0               158,253                   PASS
   ====  =======  ==============  ========================  =======

Neither found a class beyond the stock blocks' rules, so sign-off counted
none of the classes that run ``top_signoff`` had shown over the SRAM
columns. The default draw ran in the whole sign-off of the release layout
(``runs/release.rst``) and passed too.

6 Not checked here
==================

The deck's default draw was not run on ``top_grid`` or ``top_south``; it
ran in the whole sign-off of the release layout. The drop was not read on
``top_south``, whose grid is the same as ``top_grid``'s.
