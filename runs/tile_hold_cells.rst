.. ===========================================================================
.. tile_hold_cells.rst : hold repair cells of the routed tile
.. ===========================================================================

==========================
Run tile_hold_cells
==========================

1 Purpose
=========

The tile repairs hold at FF in the clock tree stage and again after
global route, with a margin of 12 ps past the SDC's 8 ps hold uncertainty
at every endpoint. The routed tile of run ``top_release`` (commit
``2b15f86``) holds 21,326 cells at 79.9% utilization, against 71.5% at
the floorplan. This record counts the cells that hold repair inserted,
sorts them by the endpoint they serve, and reads how much of the margin
each kind of endpoint needs. It is an analysis of the release build only.
No stage was rerun and nothing was rebuilt, so every saving in section 5
is an estimate.

2 Method
========

Two timing sessions were run at FF and one report was read, each on the
release build's own data:

- The routed tile (``build/trf_tile/route/trf_tile.odb``) with the SPEF
  of its ``timing`` stage and ``constraints/trf_tile.sdc``, in func and in
  shift.
- The top flat, as ``flow/levels/flat_timing.tcl`` builds it: the top's
  ECO netlist and SPEF, and the tile's routed netlist with its FF SPEF in
  each of the sixteen instances, timed with ``constraints/trf_top.sdc``.
- Sign-off's hold report of the tile at FF in func, from the release
  sign-off run.

Hold repair names its cells ``hold<n>``. From every such cell the query
walks forward through further hold cells to the pins that are not hold
cells, which are the endpoints that the cell serves. The clock leaf of a
flop is the cell that drives its ``CLK`` pin, a leaf buffer of the tree
or a clock gate. The chain predecessor of an ``SI`` pin is found by
walking back from it through hold cells to the driving flop. For every
endpoint the worst min path gives the slack, the startpoint and the delay
of the hold cells on the path. Subtracting that delay gives the slack the
endpoint would have without its cells, on the routed wires. The same walk
was made from all 5,225 ``SI`` pins, with or without hold cells.

Func and shift gave the same hold slack at every endpoint, in the tile
and flat, so the case value on ``scan_en`` does not remove the hold check
of ``SI`` in this timer. The figures below are those of func. The queries
were written for this record in a scratch folder and are not kept.

3 Count
=======

The repair logs account for all the cells: 4 and then 2,536 in the clock
tree stage, 13 and then 474 after global route, 3,027 in all. The cells
serve 2,927 endpoints, and no cell serves endpoints of two classes.
Besides its endpoint, 624 hold cells on scan links also drive a
functional inverter on the same ``QN`` net.

The classes and the cells they hold are given in the table below. Area is
the cells' footprint, and points are per cent of the 4,463.3 um2 core.

.. table:: Hold cells of the routed tile by endpoint class

   ==============================  =========  =====  ============================  ======  ======
   Endpoint class                  Endpoints  Cells  Cells by type                 um2     Points
   ==============================  =========  =====  ============================  ======  ======
   SI, predecessor on same leaf    0          0      none                          0       0
   SI, predecessor on other leaf   2,197      2,275  1,988 HB1, 281 HB2, 6 BUFx2   136.9   3.07
   D, launched inside the tile     582        604    592 HB1, 3 HB2, 9 BUFx2       35.4    0.79
   Port-facing (from an input)     148        148    107 HB4, 39 HB3, 2 HB2        14.5    0.32
   Total                           2,927      3,027                                186.7   4.18
   ==============================  =========  =====  ============================  ======  ======

No hold cell serves an output port. One port-facing endpoint is the
``SI`` of a chain's first flop, from ``scan_in``, and the other 147 are
``D`` pins fed from ``bc_obj0`` to ``bc_obj3``, ``cfg_wdata``,
``cfg_addr``, ``tile_id``, ``bc_beat``, ``bc_valid``, ``cfg_we`` and
``rst_n``. In addition, three input buffers (``cfg_we``, ``scan_in[0]``,
``scan_in[1]``) are ``HB`` cells. They keep their ``input`` names and are
not counted above.

The scan links explain the bulk. Of the 5,225 links, 2,326 join two flops
on the same leaf, and none of them holds a hold cell. Their least slack
is +12.7 ps with no cell at all. The other 2,823 links cross from one
leaf to another, and 2,196 of them carry cells. Without their cells
2,095 of these would sit below 12 ps, 500 below 2 ps and 329 below 0. The
remaining 76 links start at a port or behind a buffer and were not traced
to a leaf.

4 Slack and the margin each class needs
=======================================

The table below gives the hold slack at FF of the endpoints that carry
hold cells. The flat figure is the least over the sixteen instances, and
the last two columns are the tile's figures less the delay of the hold
cells on the path.

.. table:: Hold slack at FF of the repaired endpoints (ps)

   ==============================  =====  ======  =====  ======  ========  ========
   Endpoint class                  Tile           Flat           No cells
   ------------------------------  -------------  -------------  ------------------
   \                               Worst  Median  Worst  Median  Worst     Median
   ==============================  =====  ======  =====  ======  ========  ========
   SI, predecessor on other leaf   +11.5  +19.0   +11.5  +19.1   -10.5     +5.0
   D, launched inside the tile     +12.3  +22.4   +12.3  +22.4   -3.2      +9.9
   Port-facing                     +11.2  +17.1   +23.9  +87.2   -19.4     -16.6
   ==============================  =====  ======  =====  ======  ========  ========

Inside the tile the flat reading equals the tile's own within 0.1 ps at
every repaired endpoint, because launch and capture share the tile's tree
and the common path is removed. The settings comment that flat timing
reads hold inside a tile 4 to 6 ps worse is not borne out on this build.
At the ports the top is better by at least 1.1 ps, and by +12.7 ps at the
worst (+23.9 ps against +11.2 ps), and the median reads +87.2 ps flat
against +17.1 ps in the tile. The four ``tile_id`` endpoints have no path
in the top, where the ports are tied to constants.

The flow-to-sign-off gap was read on sign-off's ten worst hold endpoints
at FF. Sign-off's least is +9.7 ps at
``g_lane[1].u_lane.u_acc.entry_phi_lo[19]``, where the flow reads +9.9
ps. That endpoint is a scan link across leaves with no hold cell. Nine of
the ten are compared below. The tenth, the ``D`` pin of
``g_lane[1].u_lane.u_acc.fired[3]`` (+12.2 ps in sign-off), was not read
in the flow. The gap is the flow's slack less sign-off's.

.. table:: Flow against sign-off, hold at FF in func (ps)

   ==============================================  ==============  =====  ========  =====
   Endpoint                                        Class           Flow   Sign-off  Gap
   ==============================================  ==============  =====  ========  =====
   ``g_lane[1].u_lane.u_acc.entry_phi_lo[19]``     SI, no cell     +9.9   +9.7      0.2
   ``g_lane[0].u_lane.partial4[97]``               SI, no cell     +11.1  +10.9     0.2
   ``g_lane[1].u_lane.u_acc.entry_phi_end[20]``    SI, no cell     +11.5  +11.1     0.4
   ``g_lane[1].u_lane.u_acc.fired[5]``             SI, no cell     +11.8  +11.9     -0.1
   ``g_lane[0].u_lane.u_acc.entry_phi_lo[10]``     SI, no cell     +12.0  +12.1     -0.1
   ``g_lane[0].u_lane.phi_cell_a3[1]``             D, no cell      +11.2  +10.6     0.6
   ``cfg_addr_q[3]``                               Port, 1 cell    +11.6  +10.6     1.0
   ``cfg_addr_q[0]``                               Port, 1 cell    +11.6  +10.6     1.0
   ``cfg_addr_q[5]``                               Port, 1 cell    +11.7  +10.9     0.8
   ==============================================  ==============  =====  ========  =====

Routing itself took 1.7 ps of the worst slack (+11.6 ps on global-route
wires after repair, +9.9 ps extracted). So the reports show a need of
about 2 ps of routed slack for every class: up to 1.0 ps for sign-off and
none for the top. The port-facing registers are the one class whose
cells the top does not need. The tile's own sign-off still times them
with the port budgets of ``constraints/trf_tile.sdc``, which count a
minimum input delay of 0 from the mean clock arrival, so they keep their
cells in every estimate below.

5 Estimated savings
===================

The estimate keeps, at each endpoint, just enough of its hold cells for
the endpoint to reach a target routed slack, using the mean delay of its
own cells (13.7 ps median for a single cell). It assumes that removing a
cell takes away only that cell's delay. A repair margin is about the
target plus the 2 ps that routing takes. As a check, a target of +12.0 ps
still removes 235 cells, so the estimate is optimistic by roughly that
many, since the repair worked on global-route wires.

The table below gives the estimate for several targets.

.. table:: Hold cells removable by target routed slack at FF (estimate)

   ==========  ===========  =======  ====  =======  ======  ======
   Target      SI, across   D        Port  Cells    um2     Points
   ==========  ===========  =======  ====  =======  ======  ======
   +1.0 ps     1,896        526      0     2,422    144.9   3.25
   +2.0 ps     1,775        521      0     2,296    137.3   3.08
   +4.0 ps     1,422        470      0     1,892    113.1   2.53
   +9.9 ps     340          313      0     653      38.8    0.87
   ==========  ===========  =======  ====  =======  ======  ======

A target of +2 ps, which covers the largest sign-off gap seen with 1 ps
to spare, corresponds to a repair margin of about 4 ps. It would save
some 2,300 cells and 137 um2, and bring routed utilization from 79.9% to
about 76.8%.

Ordering the chain links within each leaf would remove most of the hold
paths, since no same-leaf link needs a cell. The tile has 219 clock
leaves (leaf buffers and clock gates). A stitch that visits the flops of
each leaf together would cross leaves about 220 times, against 2,823
crossings now. Even if every remaining crossing kept one cell, the scan
links would need about 220 cells in place of 2,275, which saves some
2,050 cells and 124 um2 (2.8 points). With a +2 ps target for the
``D`` class as well, the two together come to about 2,570 cells and
154 um2, or 76.4% routed utilization. These are estimates from one
database, not results of a rebuild.

6 Not checked
=============

The following was not run or not checked:

- No stage was rerun with a smaller margin or a leaf-ordered stitch, so
  the repair's actual cell count, setup at SS and congestion after such a
  change are unknown.
- The wire length and routing of a stitch ordered by leaf were not
  estimated. The tree clusters its leaves by location, but links between
  leaves could grow.
- Per-endpoint sign-off slack was read only for sign-off's ten worst
  endpoints, and none of the 2,275 scan-link cells is among them.
- Hold at SS was not analysed (the tile's routed hold at SS is +28.6 ps).
- The 624 hold cells that also delay a functional inverter were not
  checked for their share of setup.
- The 76 scan links that start at a port or behind a buffer were not
  classified by leaf.
