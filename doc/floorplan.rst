.. ===========================================================================
.. floorplan.rst : floorplan, power grid, scan and budgets
.. ===========================================================================

================================
Baalbek-TRF floorplan
================================

1 Tile
======

1.1 Core
--------

``trf_tile`` is hardened once and placed sixteen times, eight tiles a
column on each side of the spine. Its core is 1.5 times as tall as it is
wide and holds standard cells at 72% utilization. The core is sized from
the synthesized netlist at every run, so it follows the RTL: the area of
all cells, with each flop counted as its scan twin (``SDFH``), is divided
by 0.72 and shaped at 1.5:1. The width is rounded up to whole sites
(0.054 um) and the height to pairs of rows (0.54 um), so that both supply
rails close the core. A margin of 1.08 um (four rows) lies between core
and die on every side.

The figures of the first placement of the RTL (run ``tile_rtl_place``) are
below.

.. table:: Tile size at two lanes

   ================================  ==================
   Figure                            Value
   ================================  ==================
   Cell area, scan flops counted     3,158 um2
   Core                              54.108 x 81.540 um
   Die                               56.268 x 83.700 um
   Utilization at the floorplan      71.6%
   Utilization after placement       74.0%
   Rows                              302
   ================================  ==================

1.2 Pins
--------

Every signal pin lies on the east edge, which faces the spine in the west
column (the east column is mirrored), on M4 or M6. Pins form one band per
interface, north to south in the order below, each band in a share of the
edge that follows its pin count. The clock enters between the inputs and
the results, near the middle of the edge.

.. table:: Pin bands, north to south

   ===========  ==========================================  =====
   Band         Ports                                       Pins
   ===========  ==========================================  =====
   Broadcast    ``bc_valid``, ``bc_beat``, ``bc_obj0..3``   104
   Config       ``cfg_we``, ``cfg_addr``, ``cfg_wdata``     39
   Control      ``clk``, ``rst_n``, ``tile_id``             6
   Results      ``ret_*``                                   29
   Scan         ``scan_en``, ``scan_in``, ``scan_out``      7
   ===========  ==========================================  =====

1.3 Routing and power grid
--------------------------

Signals are routed on M1 to M6, and nothing of the tile lies above M6.
The grid has rails on M1 and M2 along every row, vertical straps on M5
and horizontal straps on M6. The M6 straps are the supply pins
(``VDD``, ``VSS``) that the top meets from above.

.. table:: Tile power grid

   =====  ============  ==========  ==========  ===========
   Layer  Direction     Width (um)  Pitch (um)  Offset (um)
   =====  ============  ==========  ==========  ===========
   M1     horizontal    0.018       row         rail
   M2     horizontal    0.018       row         rail
   M5     vertical      0.120       10.8        2.7
   M6     horizontal    0.288       5.4         1.35
   =====  ============  ==========  ==========  ===========

Taps (``TAPCELL_ASAP7_75t_L``) stand at both ends of every row and at most
25 um apart in it.

1.4 Scan
--------

Synthesis maps every flop to a ``DFFHQN``, since the flops without a scan
twin are barred. After the floorplan each one is replaced by the ``SDFH``
of its drive strength, with ``SE`` on ``scan_en``. After a first global
placement the flops are cut into three chains by place: the core is split
into three bands across its height, with equal flop counts, and each band
is walked in rows that turn at the ends. Chain *c* runs from
``scan_in[c]`` to ``scan_out[c]``. ``scan_en`` reaches every ``SE`` pin
and every clock gate's test enable through buffers alone.

1.5 Clock tree and routing
--------------------------

The tile's clock tree is built from LVT buffers (``BUFx4`` to ``BUFx12f``,
with a ``BUFx16f`` root) after placement. Its skew is bounded at 25 ps,
which keeps every port register within 30 ps of the mean arrival that the
port budgets count from, and its slew at a register pin is aimed at 50 ps
at SS, so that it stays under 60 ps at TT. The 70 clock gates are kept
and balanced against the free branches. The SDC is then read again, so
that the budgets count from the built tree.

Once the tree is built, each scan chain is ordered again so that the
flops of one clock leaf follow each other, keeping its first and last
flop. A link within a leaf needs no hold cell, and the three chains now
change leaf 273 times in place of 2,862.

Setup and hold are repaired at SS and FF together, after the tree and
again on the global routes. Hold is repaired 4 ps past the SDC's 8 ps of
uncertainty, which covers the slack lost in routing and the gap of at
most 1.0 ps between the flow and sign-off. The 150 registers behind input
ports are repaired to 12 ps, because routing took up to 4.7 ps from their
paths. The ``HB`` delay cells, barred elsewhere, serve the hold repair.

Signals are routed on M2 to M6 and the clock on M4 to M6, with 25% of
each layer held back at global routing. Fill cells of both threshold
flavors go in before detailed routing. The figures of the first routed
run (``tile_rtl_route``) and of the run with the present hold margins and
chain order (``tile_hold_margin``) are below.

.. table:: Routed tile

   ================================  ==================  ==================
   Figure                            tile_rtl_route      tile_hold_margin
   ================================  ==================  ==================
   Clock buffers                     264                 264
   Clock latency at SS               174 to 184 ps       --
   Hold cells                        3,027               449
   Cells, without taps and fill      21,326              18,657
   Utilization after routing         79.9%               76.3%
   Worst setup slack, SS             +19.3 ps            +25.5 ps
   Worst hold slack, FF              +9.9 ps             +2.3 ps
   ================================  ==================  ==================

2 Tile port budgets
===================

Each port of the tile is registered inside it and meets a spine register
of the top on the other side. A budget is counted from the mean clock
arrival at the tile's registers. Of the 709 ps period, 21 ps go to setup
uncertainty, which leaves 688 ps for each path from a spine register to a
tile register and back.

The top's part of an input path is the spine register's clock-to-output,
about 70 ps at SS, and the wire to the tile's pin. A spine stage serves two
tile rows, so its farthest pin lies about one tile height (84 um with the
channel) along the spine and half the spine's width (23 um) across it,
about 115 um in all, or about 140 ps of buffered wire at SS. With 5% of
derate and 25 ps of skew between the spine tap and the tile's mean arrival,
the top needs about 245 ps. The tile's part is the port buffer, at most the
core's width of wire to the port register, and that register's setup,
about 110 ps in all. Output paths are the same in reverse, with the tile
register's clock-to-output on the tile's side and the spine register's
setup on the top's. A budget of 425 ps on the top's side gives the top
180 ps of margin and the tile 153 ps.

.. table:: Tile port budgets in ``func``

   ====================================  =========  =========  =========
   Ports                                 Kind       Max (ps)   Min (ps)
   ====================================  =========  =========  =========
   ``rst_n``, ``tile_id``, ``bc_*``,     input      425        0
   ``cfg_*``
   ``ret_*``                             output     425        0
   ``scan_en``, ``scan_in``              input      284        0
   ``scan_out``                          output     284        0
   ====================================  =========  =========  =========

The minimum of 0 asks the top only that a spine register change no earlier
than the tile's mean clock edge, and leaves the hold margin of the port
registers to the tile. In ``shift`` every port has 40% of the 5 ns period
(2,000 ps). Each input is driven by ``BUFx4_ASAP7_75t_L`` and each output
drives 10 fF, as at the top's ports.

3 Top
=====

3.1 Die
-------

``trf_top`` holds two columns of eight tiles, with the spine between them.
Every size of the die is derived by ``flow/top/floorplan.tcl`` from the
tile's LEF and the SRAM's LEF at each run, so it follows the tile.

The spine holds the SRAM block, two SRAM columns with a strip between
their pin edges, and a halo on each side:
2 x (1.28 um halo + 16.72 um SRAM) + 12 um strip = 48.0 um. The die is two
tiles and the spine wide. Tile origins sit on a grid of 0.192 um, the least
common multiple of the M4 and M6 track pitches (0.048 and 0.064 um),
counted from the south edge, so that the tile's M4 and M6 pins meet the
top's tracks in every row. On the earlier grid of 2.16 um (rows and M4)
the M6 pins of the twelve tiles in rows 0, 1, 2, 4, 5 and 6 lay off the
top's M6 tracks and the router found no access point for them. The tile
pitch is the tile's height and two halos rounded up to the grid, and the
channel is what remains of the pitch. The die is seven pitches and one
tile tall, rounded up to whole rows.

The figures of run ``top_guide_route``, with the routed tile's views, are
below.

.. table:: Top die derivation

   ==========================  ====================================  ================
   Figure                      Derivation                            Value (um)
   ==========================  ====================================  ================
   Tile                        tile LEF                              56.538 x 84.240
   Tile halo                   settings                              1.28
   Tile pitch                  84.240 + 2 x 1.28, up to 0.192        86.976
   Channel                     86.976 - 84.24                        2.736
   Spine                       2 x (1.28 + 16.72) + 12               48.00
   Die width                   2 x 56.538 + 48.00, whole sites       161.082
   Die height                  7 x 86.976 + 84.24, whole rows        693.090
   ==========================  ====================================  ================

The plan's die of about 150 x 625 um assumed a tile of 50 x 75 um. With a
channel of 3.6 um and no grid the same tile would give 159.1 x 699.1 um.
A channel may reach 8 um before the flow stops. The core is the whole die. Rows stop one halo short of every macro
at its sides, and at least half a channel above and below it, so that a
channel holds no row.

3.2 Tiles
---------

Row 0 is at the north edge. The west column (``u_tile_w0`` north to
``u_tile_w7`` south) is placed R0 and the east column (``u_tile_e0`` to
``u_tile_e7``) MY, so that the pin edge of every tile faces the spine.
Tiles are found by master and placed by their names, flush with the west
and east die edges.

3.3 SRAM block
--------------

The eight ``fakeram_256x128`` macros, each inside its ``u_sram_rR_cC``
wrapper, are found by master and stacked in two columns of four, ten M4
tracks (0.48 um) apart (4 x 84 + 3 x 0.48 = 337.4 um). Abutted macros
left the wires to the pins on their lowest tracks shorted to the macro
below. Ring row 0 is the west column, placed MY, and ring row 1
the east column, placed R0, so that both pin edges face the strip. Ring
column *c* is the *c*-th macro from the north in both columns, so that the
two macros that share write data across the strip stand at one height.
Each column is flush with its tile column's halo. The strip is 12 um
wide, since at the plan's 10 um global routing stayed 153 gcell edges short
where the SRAMs' pins enter it. The block's south edge
lies on the first 2.16 um step above the 80 um south band, which holds the
ring, the readout, the AXI4-Lite slave, the fired-bit port register and the
clock entry. The plan's band of 39 um holds 1,680 um2 of rows, and the ring
and readout alone take about 1,400 um2 of cells since their read data and
command stages meet there, so the block stands 41 um higher. Its top edge
is still beside tile row 3.

.. table:: SRAM block

   ==============================  ==================
   Figure                          Value
   ==============================  ==================
   Block, below the north edge     273.6 to 611.0 um
   Beside tile rows                3 to 7
   South band                      82.1 um
   Strip between pin edges         12.0 um
   ==============================  ==================

3.4 Keep-outs and blockages
---------------------------

Rows are cut 1.28 um beside every macro and at least half a channel above
and below it, which keeps cells out of the halos and channels and out of
the notches where the spine narrows beside the SRAM block. The placer sees
all free die, so every stretch that is neither row nor macro gets a hard
placement blockage (56 in all). The strip has no density blockage: the
legalizer took a 50% blockage there for a full one, emptied the strip and
moved its cells up to 371 um, into the ends of the spine beside it. Taps
stand 25 um apart and at every row end, also in the strip's short rows.

3.5 Pins
--------

Signal pins lie only on the spine's stretch of the north and south edges,
on M5 and M7. The candidates (``cand_*``) and the Level-1 accept
(``l1a_*``) are on the north edge, where the input registers and sorters
are. The fired bits, the readout link, AXI4-Lite, ``clk``, ``rst_n`` and
the scan ports are on the south edge. Pins keep 0.5 um clear of every pair of M9
straps, whose via stacks reach the rails of the edge rows with pads on M5
and M7, which shorted 90 pins in the first route.

3.6 Routing and power grid
--------------------------

Signals are routed on M2 to M7. M1 holds the cells' pins and rails, and as
a routing layer it was 98% used at placement. The supply is a mesh of
horizontal M8 and vertical M9 straps over the whole die. The cell rails
(M1 and M2) reach it through vertical M5 straps in VDD and VSS pairs, as in
the kit's own grid, and the M5 straps meet the M8 straps, which meet M9.
The SRAMs' M4 supply pins are crossed by M5 straps of a macro grid, which
also meet the M8 straps. The tiles' M6 supply pins reach the M9 straps
through via stacks.

The deck allows M6 and M7 no wider than 0.64 um across their direction
(M6.W.2, M7.W.2). A via stack's pads on the layers that it passes are as
large as its cut array, so without a limit they take the width of the
strap above: 0.738 um of M6 under the 0.8 um M8 straps and 1.392 um of M7
under the 1.6 um M9 straps, which broke both rules at every stack. The
stacks from M5 to M8 are therefore held to five rows of cuts, which makes
their M6 and M7 pads 0.510 um tall, and the stacks from the tiles' pins to
M9 to two columns of bar cuts, which makes their M7 pads 0.628 um wide.
The straps keep their widths, so the drop is that of the full straps with
fewer cuts in each stack.

pdngen cannot stack a lower layer to M9 through an M8 strap of either net.
An M8 strap runs along the rails, so a rail stacked straight to M9 is cut
off wherever an M8 strap lies within about 0.5 um of it (PDN-0179). No via
stack in this grid passes an M8 strap: the rails stop at M5, and M5 stops
at M8. For the same reason the M8 straps must keep clear of the tiles' M6
pins, which lie 2.7 um apart. The M8 pitch of 10.872 um is an eighth of
the tile pitch (86.976 um), so every tile row sees the same phase, and
``flow/top/pdn.tcl`` searches the phase that keeps the straps furthest from
the pins of every tile. It stops if a strap comes within 0.5 um of a pin.
The straps then lie at least 0.57 um from every pin, and drift by 0.036 um
a strap against the pins' 5.4 um pitch.

pdngen keeps the core grid off the tiles and their halos and trims each
strap at its last via, so the M8 straps over the tiles are a macro grid of
the same phase, and the flow bridges the gaps on each line with M8 (256
bridges). The grid's layers are listed below.

.. table:: Top power grid

   =====  ==========  ==========  ==========  =================================
   Layer  Direction   Width (um)  Pitch (um)  Where
   =====  ==========  ==========  ==========  =================================
   M1     horizontal  0.018       row         rails
   M2     horizontal  0.018       row         rails
   M5     vertical    0.120       5.4         cell rows, pairs 0.072 um apart
   M5     vertical    0.120       6.48        over the SRAMs, 3 um from the pin edge
   M8     horizontal  0.800       10.872      whole die
   M9     vertical    1.600       10.8        whole die, VDD on the centre line
   =====  ==========  ==========  ==========  =================================

The SRAMs' straps keep about 3 um from each macro's pin edge, where the
wires to its pins leave M4. At 1 um from it, their stacks to M8 left 8 M6
tracks or fewer at each gcell edge there, and those edges held most of
the global route's overflow. VDD and VSS straps stand half a pitch apart,
3.24 um, so that no further strap fits between the last one and the pin
edge. The west column stands MY and the east column R0, and each
orientation has its own macro grid.

Each M5 pair takes 10 of the 0.048 um M5 tracks, counting the 0.072 um
spacing that the kit asks next to a wide wire. Nine pairs cross the spine
north and south of the SRAM block, which takes 90 of its 946 M5 tracks
(9.5%), and two pairs cross the 12 um strip, 20 of its 250 tracks. The
stacks from M5 to M8 take short stretches of M6 and M7 where the straps
cross. The pins on the north and south edges keep 0.5 um clear of the M5
pairs.

Via stacks from M5 to M9 have a cut pitch of 0.114 um, because pdngen's
own cuts stand 34 nm apart on V6, where the deck asks for 45, and too close
on V8. The stacks from the tiles' pins use V6 bar cuts 0.288 um long and a
cut pitch of 0.34 by 0.114 um.

The top is fed by the chip's flip-chip bumps on its M9 straps. The
specification states no bump pitch, so the top takes 50 um between the
bumps of each rail, a customary pitch for fine-pitch flip-chip bumps over
logic. It puts three or four bumps of each rail across the 161 um die, so
the drop does not hang on where a single bump column falls. The VSS bumps
are offset from the VDD bumps by half a pitch in x and y, and a VDD bump
stands on the die's centre. Each 16 um pad feeds the straps of its rail
beneath it. The static drop from these bumps must stay within 2% of the
supply in the top, which adds to the 1% allowed inside each tile.

3.7 Scan
--------

Every flop of the top is swapped to its ``SDFH`` after the floorplan. After
global placement the ``clk`` flops of each half of the die are sorted north
to south and cut into 24 equal shares, one for each chain of the tiles in
that column, so that a share lies near its tile. Chain ``3t + c`` runs from
``scan_in[3t + c]`` through its share into ``scan_in[c]`` of tile *t*, and
leaves that tile's ``scan_out[c]`` on ``scan_out[3t + c]``. The
``axil_clk`` flops form chain 48 alone.

3.8 Placement regions
---------------------

Global placement runs with a region for each unit and spine stage of the
north and south bands, at the site that its data flow gives it. A region's
group holds the unit's flops and clock gates, found by their names, and the
logic cone that feeds only them. Each region is a band across the spine,
centred on its site, as tall as its cells need at 65% of its rows after
25% growth by repair, and pushed clear of its neighbours.

.. table:: Sites of the regions

   ==================================  ====================================
   Group                               Site
   ==================================  ====================================
   Input registers, sorters, root      beside tile row 0
   ``l1a`` port register               north edge
   Register file                       beside tile row 1
   Union, ``l1a`` stage 1              beside tile row 2
   Broadcast chain and delay stages    between the two rows of their pair
   Return stage *j* of tile row *r*    row *r*, then steps towards row 2
   Ring, readout, AXI4-Lite slave      south band, one region
   Fired-bit stages 2 and 3            south band
   ==================================  ====================================

The ring, the readout and the AXI4-Lite slave share one region. As two
regions, the readout's cells and the ring's piled up against their common
edge, and the wires between them left a row of gcell edges across the
spine over capacity (run ``top_grid``: 20 tracks of overflow, 12 of them
on that row; one region: 7 tracks, none there).

The transport stages in the strip beside the SRAM block (read, write,
command, orbit, request, response and accept stages), the SRAM wrappers
and the chain and delay stages of rows 4 to 7 get no region. Bands for
all of them pinched the buses that pass the strip: 27% of the die was
over capacity in global routing, against 7% without them. Timing-driven
placement keeps these stages between their ends. The return stages in the
strip do get regions, each a band of a few rows. A return chain costs the
same wire length wherever its stages sit between the tile and the union,
and without regions the placer once left the last two stages of row 7
beside their tile, 300 um short of their sites, where the last hop missed
setup by 40 ps (``runs/top_tile_clock.rst``). The regions are dropped
once global placement is done, because repair adds its buffers to the
group of their driver and the legalizer keeps every other cell out of a
region.

3.9 Clock trees
---------------

``clk`` enters at the south edge and its tree is built from LVT buffers
over the whole spine, with a skew bound of 25 ps and a slew aim of 50 ps.
The tiles' clock pins are sinks of that tree, and each is balanced with
the tile's insertion delay from its timing view (``max_clock_tree_path``,
about 157 ps at SS), so that a tile's flops see the same clock as the
spine's. The SRAMs' clock pins are taken off the net before the tree is
built, because the builder would give them a macro tree of their own, and
each is then given a buffer of its own, level with the ungated leaf of the
register tree nearest its pin. That buffer is fed from a copy of the
buffer that drives the leaf, placed beside it on the same net, so that the
leaf keeps the load that the tree was balanced with. Hung on the leaf's
input net itself, two SRAM buffers loaded a ``BUFx4`` that had driven one
leaf, and the spine stages on that leaf, which feed the tiles of rows 4
to 7, were clocked late enough after routing to fail the clock report at
eight tiles. With the copy, the routed top of run ``top_release`` still
missed the report's 35.5 ps at the two tiles of row 6, by 2.3 ps at
``u_tile_w6`` and 1.3 ps at ``u_tile_e6`` at SS.

Each pair of tiles in a row hangs on a leaf buffer that drives only their
two clock pins. The routed repair stage sizes that buffer before its
rounds. On extracted wires it reads the spine registers on the tiles'
ports against the tile pin's arrival plus 154 ps of insertion, midway
between early and late at SS, and a pair that comes within 5 ps of the
report's limit gets the clock buffer that centres it best. The estimates
before routing are of no use for this, since on the release layout they
put the late end of ``u_tile_w6`` at -2.4 ps after the tree and +58.6 ps
on the global routes, against +37.5 ps routed. On that layout the row 6
buffer went from ``BUFx12f`` to ``BUFx8`` and every tile met the report,
with a late end of 29.4 ps at most (run ``top_margin``,
``runs/top_tile_clock.rst``). On the layout of release 1.1 the late end
is 26.0 ps at most, at ``u_tile_e3`` (run ``top_release_2``).

The ``clk`` tree can also be built as a trunk up the spine
(``clock_tree_style trunk`` in ``flow/top/settings.tcl``, script
``flow/top/clock_trunk.tcl``). The trunk is a binary tree folded along the
strip between the SRAM columns, from a buffer at the port to a tap at the
height of each tile row's clock pins, on wires of twice the width and
spacing. Each tap drives its row's tiles behind a buffer, the row's clock
gates, and the row's free registers behind a buffer whose net the builder
takes. The builder does not balance branches given to it by net, so every
branch is brought to the latest with delay cells at its root. At the clock
tree stage this trunk gave no lower latency than the builder's tree, with
a wider spread and more clock cells (``runs/top_clock_trunk.rst``), so the
builder's tree is the default.

``axil_clk`` feeds only the AXI4-Lite slave, whose tree is five levels
deep against about fourteen for ``clk``. Delay cells at its port hold it
back until its mean arrival at the slave's registers is within half a
delay cell (about 33 ps) of the mean ``clk`` arrival at the slave's core
side, where the two domains meet. After the tree the SDC is read again
with ``::clock_tree_built`` set, so that the port budgets count from the
trees' mean arrivals, and setup and hold are repaired at SS and FF in one
session, hold with a margin of 12 ps.

4 The 1.50 GHz grade
====================

The grade closes the function of release 1.2 at 666 ps (1.50 GHz) on the
released outline, ports and pins, with the same modes, scan and clock
gating. Its constraints are ``constraints/trf_tile_1500.sdc`` and
``constraints/trf_top_1500.sdc``: the release's, with ``clk`` at 666 ps
and ``axil_clk`` at 1,332 ps in ``func``. Its settings stand in
``flow/tile/settings_1500.tcl`` and ``flow/top/settings_1500.tcl``, each
with its reason, and its builds in ``build/trf_tile_1500`` and
``build/trf_top_1500`` (``make GRADE=1500 TARGET``). This section is the
plan, written before the first run of the grade; the runs and what they
changed are in ``runs/grade_1500.rst``.

4.1 Budget by path class
------------------------

The table gives each path class's worst setup slack at SS in the flow's
routed timing of the release (run ``top_release_4``'s layouts: the tile's
routed timing and the top's repaired one, ``func`` at SS), what the same
paths leave at 666 ps, which is that slack less 43 ps, and the lever
chosen for the class. The classes are those of
``flow/checks/path_classes.py``, which sorts the worst endpoints of each
stage (``endpoints.txt``) by startpoint and endpoint.

.. table:: Grade budget by path class (ps)

   ===============================  ========  ========  ==============================================
   Class                            709 ps    666 ps    Lever
   ===============================  ========  ========  ==============================================
   Tile lanes                       +25.5     -17.5     synthesis at 666 ps, sizing and SLVT in repair
   Accumulator loop (tile)          +46.7     +3.7      as the lanes; no lever of its own
   Tile port registers              +75.8     +32.8     none: the tile takes the 43 ps (4.3)
   Tile buffer and drain            +96.7     +53.7     none
   Candidate and accept inputs      +33.5     -9.5      SLVT and sizing in the repairs
   Broadcast and delay stages       +33.9     -9.1      SLVT and sizing in the repairs
   Tile ports, inputs (spine side)  +44.9     +1.9      as the broadcast stages
   Return stages in the strip       +34.7     -8.3      SLVT and stronger drivers, no more repeaters
   SRAM read stages                 +33.2     -9.8      SLVT and sizing in the repairs
   SRAM block (write side)          +34.7     -8.3      SLVT and sizing in the repairs
   Fire and response stages         +34.9     -8.1      SLVT and sizing in the repairs
   AXI4-Lite                        +50.8     +7.8      none: 40% of a period that shrinks too
   ===============================  ========  ========  ==============================================

Every class of the top reads 33 to 35 ps at 709 ps, because the routed
repair stops at its margin (12 ps, ``eco_setup_margin``) and routing then
gave back about 20 ps: these figures show where the repair stopped, not
how far a path could go. The grade asks every repair for 43 ps more. The
tile's lanes are the only class of the tile that falls short; its
utilization after routing was 76.3%, which leaves room for larger cells
in the fixed core.

Vt is the main lever. Synthesis maps against 666 ps and takes the SLVT
twin of a cell where its leak price (``SYNTH_LEAK_PRICE``, 0.04) is paid
back in time. The repairs after the tree, on the global routes (tile) and
on the routed top then size cells and swap them to SLVT as a path needs
it, and add buffers last. Flops, clock gates and clock buffers stay LVT
(``DONT_USE`` bars the SLVT sequential cells; the tree's buffer lists are
LVT), so the clock and the hold of short paths do not move with the
share. In the strip between the SRAM columns, whose vertical layers
already run at 85 to 95% of the free tracks, a repeater costs tracks and a
stronger driver or an SLVT twin costs none, so the routed repair there
takes sizing and Vt first; the record gives the strip's overflow at each
global route against the release's 8 reserve tracks.

The share of SLVT was 7.07% of the design's cells in release 1.2 (run
``top_release_4``, ``vt-share``). The grade's estimate is under 15%,
since only the paths within 43 ps of the clock swap; the cap is 28% of the
cells of each level and of the design, measured by ``make vt-share``.

4.2 Clock latency under variation
---------------------------------

The top's ``clk`` tree reaches its registers 270 to 530 ps after the port
at SS, about 490 ps at the tiles' registers with their own insertion of
about 155 ps. The 5% derates lengthen the launch and shorten the capture
on the part of the two clock paths that they do not share. For registers
whose clocks part at the root, that is up to 10% of 490 ps, 49 ps; for
neighbours on one leaf, a few ps. The cost does not shrink with the
period, so at 666 ps it takes up to 7.4% of the cycle against 6.9% at
709 ps. The tree is the release's: the grade moves no clock buffer to
SLVT and adds no skew target, since the flow's repairs already count the
derated tree.

4.3 Tile port budgets
---------------------

The reasoning of section 2 holds with 666 ps. Of the period, 21 ps go to
setup uncertainty, which leaves 645 ps for each path from a spine register
to a tile register and back. The top's part is the same wire across the
same outline, about 245 ps; the tile's part about 110 ps. The spine's
wires do not get shorter and the top is the harder level, so its side
keeps the release's 425 ps, and its 180 ps of margin, and the tile takes
the 43 ps: 645 - 425 = 220 ps for its 110 ps, a margin of 110 ps in place
of 153 ps. The scan ports keep 40% of the period, 266.4 ps in ``func``
and 2,000 ps in ``shift``.

.. table:: Tile port budgets of the grade in ``func``

   ====================================  =========  =========  =========
   Ports                                 Kind       Max (ps)   Min (ps)
   ====================================  =========  =========  =========
   ``rst_n``, ``tile_id``, ``bc_*``,     input      425        0
   ``cfg_*``
   ``ret_*``                             output     425        0
   ``scan_en``, ``scan_in``              input      266.4      0
   ``scan_out``                          output     266.4      0
   ====================================  =========  =========  =========

4.4 Clock report, margins and hold
----------------------------------

The clock report's bound on the tiles' port registers is 5% of the period
or 30 ps, whichever is wider: 33.3 ps at 666 ps, against 35.5 ps at
709 ps. On the layout of release 1.1 the late end was 26.0 ps at most.

The repair margins are figures of the flow's error against sign-off, not
shares of the period, so they stay: setup 10 ps in both levels' repairs
and 12 ps in the top's routed repair; hold 4 ps in the tile (12 ps behind
its input ports) and 12 ps in the top. Hold at FF was +2.0 ps in the
released tile (sign-off) with 449 hold cells and 76.3% utilization after
routing. SLVT speeds a path at FF as at SS, but the swaps fall on paths
within 43 ps of the clock, which are far from hold; the short paths (scan
links between leaves, port registers) keep their LVT cells. The record
gives the grade's hold cells and routed utilization against the
release's.

4.5 Routing gate and drop
-------------------------

A top is routed when its global route uses no more reserve tracks than
the release's (8, listed as ``route_overflow_trf_top``) and its timing on
the global routes is no worse than the release's reading at that stage
less 43 ps, class by class; its timing is then judged on the routed and
repaired top. The release's global-route readings by class (``make
grt-top``, run ``top_release_4``'s layout) are:

.. table:: Release top on global routes, worst setup at SS (ps)

   ===============================  ===========  ===============
   Class                            709 ps       Gate at 666 ps
   ===============================  ===========  ===============
   SRAM read stages                 -106.4       -149.4
   AXI4-Lite                        -85.9        -128.9
   Broadcast and delay stages       -54.6        -97.6
   Fire and response stages         -54.2        -97.2
   SRAM block (write side)          -45.9        -88.9
   Tile ports, inputs               -28.6        -71.6
   Return stages in the strip       -18.4        -61.4
   Candidate and accept inputs      +19.1        -23.9
   ===============================  ===========  ===============

``route_overflow_trf_top_1500`` stands in ``signoff/pending`` from the
first run with its measured figure.

Only dynamic power scales with the clock. From the release's static drop
of 1.81% at the top and 0.81% in the tile, the grade's estimate is about
1.91% and 0.86%, within the shares of 2% and 1%. The grid keeps the
release's straps; it may change at M7 and below only, and the estimate
asks for no change.

4.6 Outcome
-----------

The runs are recorded in ``runs/grade_1500.rst``; what they changed
against this plan is, in short:

- The tile's core is fixed to the released one (``core_size``), since a
  core sized from the grade's netlist came out one site wider, and both
  levels copy every signal pin from the released layouts (the top's from
  its placement, where global placement moves the floorplan's pins).
- The tile's budgets stand as planned (425 ps). A trial at 470 ps on the
  inputs shortened the tile's input paths but left its port registers at
  +1.1 ps, and the top's tile-port class moved more with its placement.
- The top keeps the release's placement settings. Regions for the
  strip's long-hop transport stages mended their hops on the global
  routes but raised the overflow from 15 to 43 tracks.
- The routed repair gives the paths from ``clk`` into ``axil_clk`` 35 ps
  more setup uncertainty, since sign-off read that crossing 33.5 ps worse
  than the flow. No other margin changed.
- The routing gate was not met: the overflow is 15 tracks against 8, and
  one class (AXI4-Lite) read 2.6 ps under its gate on the global routes.
  The routed top meets timing in every class.
- SLVT came out at 7.34% of the design (estimate under 15%). The tile's
  VSS drop is 0.99% against the estimate of 0.86%, and the top's 1.87%
  against 1.91%; both are within their shares.

5 The spare-cell base
=====================

The released tops carry no spare cells, so a change after tape-out could
only be made with new cells and new masks for every layer. The spare-cell
base (``trf_top_spare``) is the 1.41 GHz top of release 1.2's function
(the RTL with ECO 1's patch, synthesized afresh) with groups of spare
cells placed in the spine before global placement, so that later changes
can be made in the metal layers alone. Its constraints, tile, floorplan,
pins and grid are the release's; its settings stand in
``flow/top/settings_spare.tcl`` and its build in ``build/trf_top_spare``
(``make VARIANT=spare TARGET``). This section is the plan, written before
the first run of the base; its outcome is in section 5.7 and the runs in
``runs/spare_base.rst``.

5.1 Mix and count
-----------------

ECO 1 took 9 registers, 57 gates and 24 buffers (``runs/top_eco1.rst``).
By kind its gates were 10 inverters, 8 NOR2, 8 AO221, 6 OR2, 6 NAND3 and
19 other gates (wide AND and OR, and OA and AO gates), which two-level
NAND, NOR and AOI/OAI gates rebuild. Each group holds the same mix:

.. table:: Spare group

   ==========================  =====  ==========================================
   Cell                        Count  Use
   ==========================  =====  ==========================================
   ``SDFHx1``                  1      a register (scan flop, out of the chains)
   ``INVx1``                   2      inversions, polarity of a tapped net
   ``NAND2x1``                 1      two-level logic
   ``NOR2x1``                  2      ECO 1's gate at the fire stage
   ``AOI21x1``, ``OAI21x1``    1, 1   a term joined into an existing AND or OR
   ``AO221x1``                 1      ECO 1's register next state
   ``NAND3x1``, ``OR2x2``      1, 1   decodes and read-back
   ``BUFx4``                   2      a leg that a change lengthens
   ``TIELOx1``, ``TIEHIx1``    1, 1   the group's ties
   ==========================  =====  ==========================================

A group is 15 cells, 6.048 um of one row (1.633 um2). The grid below gives
72 groups: 72 registers, 720 gates and 144 buffers. The lower 190 um of
the north band, which holds the register file, the union and fire stage 0,
has 39 groups, 39 registers, 390 gates and 78 buffers, twice ECO 1's 9,
57 and 24 and more, so that two changes of ECO 1's size fit there without
new cells; the south band adds 15 groups for the ring, the readout and the
AXI4-Lite slave.

5.2 Pattern and pitch
---------------------

A metal-only change that puts a gate in series with an existing net makes
two legs: the existing driver to the spare, which the change cannot
resize, and the spare to the old sink, driven by the spare as placed. The
cost is the spare's delay and the extra wire on both legs, the round
trip. ``flow/top/spare_pitch.py`` gives each leg's delay and slew at SS
from the kit's slow Liberty and the flow's wire estimates (``make
spare-pitch``):

.. table:: Legs of an x1 driver into one pin, SS, 40 ps input slew

   =========  ================  ==============  ==============  ============
   Leg (um)   ``INVx1`` (ps)    ``NAND2x1``     ``AOI21x1``     Slew (ps)
   =========  ================  ==============  ==============  ============
   10         26.4              31.4            25.2            37 to 42
   20         35.9              40.5            34.2            55 to 61
   40         53.5              58.0            51.2            93 to 100
   80         88.4              93.1            84.8            173 to 182
   150        150.0             154.7           143.7           334 to 348
   =========  ================  ==============  ==============  ============

An x1 leg costs about 0.9 ps a micron and reaches the kit's 320 ps slew
limit near 140 um, so a spare taken at a detour of *d* um costs about
26 + 1.8 *d* ps. ECO 1's unbuffered mask nets (242 to 257 um, 0.95 ns of
slew) are the case to avoid. The likely endpoints had, in the ECO 1 top,
+65.7 ps at the fire stage 0 D pins and +49.7 to +70.2 ps at the response
stage's bits 0 and 1 after repair. A detour of at most 15 um (about
53 ps, 50 ps of slew) fits those slacks; a spare ``BUFx4`` drives 60 um
in 52 ps at 47 ps of slew, and restores a leg that must be longer.

The groups stand on a grid of rows across each lane of the spine, with
columns at equal shares of the lane's width:

.. table:: Spare grid

   ================================  =====  =======  ======  ===============
   Zone                              Pitch  Columns  Groups  Worst detour
   ================================  =====  =======  ======  ===============
   North band, lowest 190 um         14 um  3        39      7 + 8 = 15 um
   North band, rest (inputs)         28 um  2        4       14 + 12 = 26 um
   Strip between the SRAM columns    24 um  1        14      12 + 5 = 17 um
   South band                        14 um  3        15      7 + 8 = 15 um
   ================================  =====  =======  ======  ===============

A spare buffer may also be used in place, as a repeater on a long new net
(one every 24 um in the strip).

5.3 Ties, clocks and scan
-------------------------

Every input of a group is tied through the group's own ties: the NAND and
OAI inputs to ``TIEHIx1``, the others and the flop's D, SI and SE to
``TIELOx1``, so each tie drives about a dozen pins within 6 um. Outputs
are left open. A change cuts a tie connection and wires the pin in.

The spare flop's clock pin is on a clock-tree leaf: ``clk`` in every
group but the middle column of the south band, whose flops take
``axil_clk`` beside the AXI4-Lite slave. Clock pins joined to the tree
before it is built are balanced with the other sinks, whereas a flop
whose clock a metal-only change wires in later hangs unbalanced on a
leaf. The flop has no reset, as no scan flop of the kit has; a change
that needs one takes the reset term into D. The spare flops are left out
of the scan chains, since a chain through them would change the chains'
lengths and the scan shift of the base. A spare flop that a change takes
is so not scanned, unless the same change stitches it in (its SI and SE
are tied, and can be cut and wired to a chain's neighbour and
``scan_en``). In the base, the spares drive nothing, so they take no
coverage of the function; their own faults are untestable by design.

5.4 How they are kept
---------------------

``flow/top/spares.tcl`` places the groups after the scan swap and before
global placement, each in the first free run of sites of the row nearest
its grid point, clear of taps and hard blockages, and marks every cell
FIXED, so that no placer or legalizer moves it. Every instance and tie
net is named ``spare_g``\ *NNN*\ ``_``\ *kind*\ *i*, and
``set_dont_touch`` holds them from repair, sizing and removal. The scan
stitch skips cells named ``spare_*``. The placement stage writes
``spares.txt`` (each spare's master, place and status), and the routed
repair stops if any spare differs from it.

5.5 Cost
--------

.. table:: Cost of the spares (estimates from the kit's views)

   ==================================  ======================================
   Figure                              Estimate
   ==================================  ======================================
   Cell area                           117.6 um2, 72 x 1.633 um2, about 1.3%
                                       of the top's 9,141 um2 of cells
   Cells                               1,080, against the 70,000 of the
                                       specification's cell count
   Leakage at TT                       0.61 uW, state-averaged from the
                                       Liberty (the top's total is about
                                       155 mW)
   Clock load                          72 flop clock pins on the trees
   Routing                             two tie nets of about a dozen pins in
                                       6 um per group (M1, M2), one clock pin
   ==================================  ======================================

The strip's reserve overflow in the release was 8 tracks at global route
(at the SRAM columns' pin edges). The strip's 14 groups take 84.7 um of
its rows' length and add one clock pin each; their share of the base's
overflow is measured at global route against the release.

5.6 Trial of the checks
-----------------------

Sign-off's structure, equivalence, RTL and frozen checks were run on the
first base's placed database, and its structure, constraint, clock and
slack checks on its routed and repaired one, before any whole run
(``runs/spare_base.rst``, section 3). Open outputs, tied inputs,
registers that only the layout holds and the spare flops on clock-tree
leaves passed as they are, so the configuration has no ``[[allow]]``
entry for the spares and the flops' clocks stay on the tree.

5.7 Outcome
-----------

The runs are recorded in ``runs/spare_base.rst``; what they changed
against this plan is, in short:

- The groups in the strip keep 6 um clear of the heights where two SRAMs
  of a column meet, since the first base routed a loop into a tie net
  there, where the strip's reserve overflow lies.
- The base's routed repair aims at 30 ps instead of 12, since sign-off
  read a transport stage that crosses the die 24 ps worse than the flow
  (``runs/crossing_gap.rst``).
- The base's global route reads 17 reserve tracks against the release's
  8, all at the SRAM columns' pin edges, with no spare net among them.
- ECO 2 needed eight gates of one kind beside fire stage 0. The mix holds
  one OAI21 a group, so the change took eight groups, the farthest 32 um
  away, and its worst path lost 132 ps of the base's slack; sign-off
  read it at +17.7 ps (``runs/top_eco2.rst``). The worst detour of 15 um
  holds for one gate of a kind a change; a change of eight like bits
  needs a mix with more of that kind, or groups placed at the registers
  that are likely to change.
