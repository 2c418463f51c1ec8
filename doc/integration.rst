.. ===========================================================================
.. integration.rst : notes for integrating trf_top into the chip
.. ===========================================================================

==================================
Baalbek-TRF integration notes
==================================

1 Block
=======

``trf_top`` is a hard macro that holds sixteen ``trf_tile`` instances and
eight ``fakeram_256x128`` SRAMs. Its signals use M2 to M7, and M8 and M9
carry its supply mesh over the whole die. All signal pins lie on the north
and south edges, and the supply pins are the M8 and M9 straps. Ports and
registers are listed in the interface document, and the function and port
timing in the specification.

The layout figures in these notes come from run ``top_final`` (commit
``7ccbe7e``) and were read from its hand-off views by ``make views-check``
(section 9). The layout is being rebuilt with the via stacks of the new
grid (section 4), so these figures are to be renewed from its views.

2 Outline and keep-outs
=======================

The outline and the obstructions of the abstract are given below (run
``top_final``, to be renewed).

.. table:: Outline

   ==============================  ====================================
   Figure                          Value
   ==============================  ====================================
   Size                            161.082 x 693.090 um
   Origin                          lower left corner, at (0, 0)
   Obstructed layers               M1 to M9, over the whole die
   Layout past the die             0.023 um at the north and south edges
   Empty cells in the GDS          ``fakeram_256x128`` (8 instances)
   ==============================  ====================================

The chip routes nothing over the block: every layer from M1 to M9 is
obstructed over the whole die, and the chip meets the block only at its
edge pins and its supply straps. The cell rails and wells of the first and
last rows reach 0.023 um past the north and south edges. The obstructions
include that margin, so that the chip keeps its own shapes clear of it.

3 Pins
======

Every signal pin is a shape on the die edge over the spine, between the
two tile columns, on M5 (0.024 x 0.084 um) or M7 (0.032 x 0.069 um). The
pins keep 0.5 um clear of the M9 strap pairs. The pins of each interface
are listed below by edge and layer (run ``top_final``, to be renewed).

.. table:: Signal pins by edge and layer

   =====  ===============================  ====  ====  =====================
   Edge   Ports                            M5    M7    x (um)
   =====  ===============================  ====  ====  =====================
   north  ``cand_*``                       150   106   62.080 to 98.464
   north  ``l1a_*``                        9     4     85.152 to 98.808
   south  ``fire_*``                       11    10    84.960 to 98.616
   south  ``rdo_*``                        76    55    76.992 to 93.624
   south  ``axil_*``, with ``axil_clk``    62    46    64.416 to 96.600
   south  ``clk``                          --    1     82.944
   south  ``rst_n``                        --    1     68.480
   south  ``scan_*``                       56    43    57.856 to 102.304
   =====  ===============================  ====  ====  =====================

The north edge has 269 pins and the south edge 361, 630 in all.

4 Power
=======

4.1 Supply pins
---------------

The supply pins are the straps of the mesh, which the chip's grid meets
from above. They are listed below, with the pitch between straps of one
net (run ``top_final``, to be renewed).

.. table:: Supply pins

   =====  ======  ==========  ==========  ==========================================
   Net    Layer   Width (um)  Pitch (um)  Place
   =====  ======  ==========  ==========  ==========================================
   VDD    M9      1.600       10.8        15 straps, one centred at x = 80.541 um
   VSS    M9      1.600       10.8        14 straps, 5.4 um from the VDD straps
   VDD    M8      0.800       10.872      64 straps, pins at the west and east edges
   VSS    M8      0.800       10.872      64 straps, 5.436 um from the VDD straps
   =====  ======  ==========  ==========  ==========================================

Each M9 strap runs the full height of the die, and each M8 strap its full
width. The M8 pins are 0.04 um deep at the west and east edges.

4.2 Grid inside the block
-------------------------

The mesh below is that of ``flow/top/settings.tcl`` at commit ``86dde59``,
the grid that the layout is being rebuilt with. It changes only the via
stacks and the SRAMs' straps against run ``top_final``, so the supply pins
keep their widths and pitches.

.. table:: Top power grid

   =====  ==========  ==========  ==========  ======================================
   Layer  Direction   Width (um)  Pitch (um)  Where
   =====  ==========  ==========  ==========  ======================================
   M1     horizontal  0.018       row         cell rails
   M2     horizontal  0.018       row         cell rails
   M5     vertical    0.120       5.4         cell rows, VDD and VSS 0.072 um apart
   M5     vertical    0.120       6.48        over the SRAMs, 3 um from the pin edge
   M8     horizontal  0.800       10.872      whole die
   M9     vertical    1.600       10.8        whole die
   =====  ==========  ==========  ==========  ======================================

The via stacks from M5 to M8 have at most five rows of cuts at a pitch of
0.114 um, and the stacks from the tiles' M6 pins to M9 at most two columns
of V6 bar cuts at 0.34 by 0.114 um, so that their pads on M6 and M7 stay
within the 0.64 um that the deck allows.

4.3 Bumps and static drop
-------------------------

The block's static drop was analysed with flip-chip bumps 50 um apart for
each rail, with 16 um pads on the M9 straps, the VSS bumps offset from the
VDD bumps by half a pitch in x and y, and a VDD bump on the die's centre.
The drop inside the block is budgeted at 2% of the supply, and 1% inside
each tile. Sign-off read 1.22% on the layout of run ``top_final`` (run
``top_signoff_2``). That figure is an estimate, because each SRAM is
counted at 3 mW from its typical-only view. A chip whose bumps
stand further apart, or have a different pattern, must analyse the drop
again.

5 Clocks
========

The block has two clocks with aligned rising edges: ``clk`` and
``axil_clk``, a synchronous divide-by-two of ``clk`` from the chip's clock
block. They are timed together, so no crossing between them is excepted.
Both enter at the south edge.

.. table:: Clocks

   ============  ==========  ==========  ===========================
   Clock         ``func``    ``shift``   Uncertainty, setup and hold
   ============  ==========  ==========  ===========================
   ``clk``       709 ps      5,000 ps    21 ps and 8 ps
   ``axil_clk``  1,418 ps    5,000 ps    21 ps and 8 ps
   ============  ==========  ==========  ===========================

The clock pins and their insertion delay in the timing views are listed
below, with the port driven by ``BUFx4_ASAP7_75t_L`` as the SDC gives it
(run ``top_final``, to be renewed). The insertion delay is the view's
``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's slew.

.. table:: Clock pins in the timing views

   ============  ======  =========  =========  ===================
   Clock         Corner  Load (fF)  Slew (ps)  Insertion (ps)
   ============  ======  =========  =========  ===================
   ``clk``       SS      15.92      53.8       435.4 to 540.8
   ``clk``       FF      16.38      26.6       290.6 to 379.0
   ``axil_clk``  SS      0.84       11.9       466.5 to 500.9
   ``axil_clk``  FF      0.98       6.5        258.3 to 277.2
   ============  ======  =========  =========  ===================

Most of the ``clk`` load is the 13.7 fF wire from the south-edge pin to the
root buffer of the tree.

6 Resets
========

``rst_n`` and ``axil_rst_n`` are active low and synchronous to ``clk`` and
``axil_clk``. Each is registered at its port and acts 3 cycles
(``RST_DELAY``) after it is sampled. ``rst_n`` must be held for at least 8
``clk`` cycles and ``axil_rst_n`` for at least 4 ``axil_clk`` cycles.
Either may be applied alone, and the specification (section 8) says what
each does. Both are timed as data inputs of their clock.

7 Port timing
=============

7.1 Budgets by mode
-------------------

The port budgets of each mode are given below. Every input is driven by
``BUFx4_ASAP7_75t_L`` and every output drives 10 fF, in both modes. Every
minimum delay is 0.

.. table:: Port budgets (maximum delay)

   ==================================  =====  ============  ==========  ==========
   Ports                               Dir    Clock         ``func``    ``shift``
   ==================================  =====  ============  ==========  ==========
   ``cand_*``                          in     ``clk``       355 ps      2,000 ps
   ``l1a_*``                           in     ``clk``       320 ps      2,000 ps
   ``fire_*``                          out    ``clk``       390 ps      2,000 ps
   ``rdo_valid``, ``rdo_data``,        out    ``clk``       285 ps      2,000 ps
   ``rdo_last``
   ``rdo_ready``                       in     ``clk``       285 ps      2,000 ps
   ``rst_n``                           in     ``clk``       283.6 ps    2,000 ps
   ``axil_*``                          both   ``axil_clk``  567.2 ps    2,000 ps
   ``scan_in``, ``scan_out`` 0 to 47   both   ``clk``       283.6 ps    2,000 ps
   ``scan_in``, ``scan_out`` 48        both   ``axil_clk``  567.2 ps    2,000 ps
   ``scan_en``                         in     both          held at 0   2,000 ps
   ==================================  =====  ============  ==========  ==========

In ``func``, setup is not timed from ``scan_in`` or to ``scan_out``,
whose chains shift only in ``shift``, and hold stays timed. ``scan_en`` is
held at 0 in ``func`` and at 1 in ``shift`` by case analysis.

7.2 Budget zero
---------------

A budget counts from the mean clock arrival at the block's registers. The
hand-off SDC names, for each clock, the register whose arrival is nearest
that mean (``-reference_pin``), and its budgets count from that register's
clock pin. The registers and their arrivals from the clock's source, with
the pin driven as in section 5, are below (run ``top_final``, to be
renewed).

.. table:: Budget zero of the hand-off SDC

   ============  ===============================================  =================  =================
   Clock         Register                                         SS, early to late  FF, early to late
   ============  ===============================================  =================  =================
   ``clk``       ``g_chain[2].u_bc_stage.data_out[0]$_DFF_P_``    452.3 to 523.2 ps  293.9 to 338.0 ps
   ``axil_clk``  ``u_axil.request_data[15]$_DFF_P_``              444.7 to 526.4 ps  249.3 to 291.2 ps
   ============  ===============================================  =================  =================

The registers are chosen at SS. At FF the block's own timing takes the
register nearest the FF mean, whose ``clk`` arrival is up to 5.5 ps later,
so with the hand-off SDC the block's worst FF hold is 8.0 ps against the
10.6 ps of its own timing.

7.3 Timing the block from its views
-----------------------------------

A chip that times the block as its Liberty view sees no register inside,
so the budgets must count from the clock's source. A maximum input delay
is then the budget plus the register's late arrival, a minimum input delay
the budget plus its early arrival, a maximum output delay the budget less
the early arrival and a minimum output delay the budget less the late
arrival. The view must be timed with the SDC's derates (5% early and
late): its clock-to-output arcs carry no derate, while its setup and hold
arcs do. Without them its outputs read about 30 ps more setup slack at SS
than the block's own timing.

Timed so, the view is pessimistic against the block's own timing, because
it cannot credit the clock path that an output's register shares with the
budget-zero register. The difference reached 64.8 ps in ``func`` and
69.1 ps in ``shift`` at SS, on ``axil_rdata[30]`` and ``scan_out[12]``,
and 44.6 ps at FF (run ``top_final``). The block's own port slacks are
those of the flow's routed timing.

8 Scan
======

The block has 49 scan chains: chains 0 to 47 hold ``clk`` flops and chain
48 the ``axil_clk`` flops. Chain ``3t + c`` enters at ``scan_in[3t + c]``,
runs through chain *c* of tile *t*, then through a share of the top's
``clk`` flops, and leaves at ``scan_out[3t + c]``. Tiles 0 to 7 are
``u_tile_w0`` to ``u_tile_w7`` and tiles 8 to 15 ``u_tile_e0`` to
``u_tile_e7``. The chains of the hand-off netlist are listed below, as
traced by ``flow/checks/scan_shift.py`` (run ``top_final``, to be renewed).
Every flop is an ``SDFH`` whose ``QN`` feeds the chain, so a chain
inverts when it holds an odd number of inversions.

.. table:: Scan chains

   ==================  ============  =========  ==========  ==========
   Chains              Clock         Top flops  Flops       Output
   ==================  ============  =========  ==========  ==========
   0, 3 ... 21         ``clk``       236        1,978       as shifted in
   1, 4 ... 22         ``clk``       236        1,978       as shifted in
   2, 5 ... 20         ``clk``       236        1,977       inverted
   23                  ``clk``       219        1,960       as shifted in
   24, 27 ... 45       ``clk``       222        1,964       as shifted in
   25, 28 ... 46       ``clk``       222        1,964       as shifted in
   26, 29 ... 44       ``clk``       222        1,963       inverted
   47                  ``clk``       210        1,951       inverted
   48                  ``axil_clk``  97         97          inverted
   ==================  ============  =========  ==========  ==========

The chains hold 94,660 flops, the longest 1,978. To shift, ``scan_en`` is
held at 1 and both clocks run at 5 ns with their rising edges aligned.
``scan_in`` is sampled and ``scan_out`` is launched at the rising edge, so
``scan_out`` is read before the next rising edge. The clock gates pass
their clock while ``scan_en`` is 1, and the shift path bypasses the
synchronous resets, so the reset inputs may stay asserted. A full load
takes 1,978 cycles.

9 Views
=======

``make views`` builds the hand-off views of the final layout. They are
listed below, under ``build/trf_top/``.

.. table:: Hand-off views of the top

   ========================================  ==================================================
   File                                      Content
   ========================================  ==================================================
   ``final/trf_top.gds``                     layout, tiles merged, SRAMs as empty cells
   ``final/trf_top.v``                       routed and repaired netlist of the top
   ``final/trf_top_hier.v``                  the same with the tile's routed netlist
   ``abstract/trf_top.lef``                  abstract with pins and obstructions
   ``abstract/trf_top_{ss,tt,ff}.lib``       timing views, one per corner
   ``abstract/trf_top_{ss,tt,ff}.spef``      extracted parasitics, one per corner
   ``abstract/trf_top_{func,shift}.sdc``     constraints of each mode
   ========================================  ==================================================

``trf_top_hier.v`` instantiates ``fakeram_256x128`` as the kit's macro,
without a body. Each timing view is written in a session of its own
corner, with the shift constraints and ``scan_en`` left free, so that it
holds the arcs of both modes. The views of run ``top_final`` lack the setup
arcs on the 49 ``scan_in`` pins, since they were written with the ``func``
constraints, and views written again from that layout hold them.

``make views-check`` reads the views back in sessions of their own and
prints one line an item. It fails on any item that fails and on any file
that it cannot read or parse. ``make views-check-fault`` runs it on a LEF
with one pin moved 1 um and an SS timing view with one setup arc 20 ps
larger, and passes only if exactly those items fail. The items are listed
below. The four timing items run in each mode at SS and at FF.

.. table:: Items of the read-back check

   ==============  ===========================================================================
   Item            Check
   ==============  ===========================================================================
   netlist         every instantiated module defined or a kit cell, 16 tiles, 8 SRAMs
   outline         LEF size equals the GDS die, every GDS shape under the LEF obstructions
   pin names       the same pins in the LEF, the GDS labels, the netlist and the timing view
   pin layers      each pin on the same metals in the LEF and the GDS
   pin places      each LEF pin shape on a GDS pin shape of the same name and metal, and back
   spef            netlist and SPEF with the block's own SDC give the flow's worst slacks
   sdc             the hand-off SDC gives the block's port slacks, within the budget zero's move
   clock pins      each clock pin of the view loads its driver as the extracted net does
   liberty         the view's port slacks in a wrapper against the block's own
   ==============  ===========================================================================

In the ``liberty`` item the wrapper drives and loads the view as the SDC
does, with the budgets moved to the clock's source (section 7.3), and each
port's setup and hold slack is compared with the block's own, timed from
the netlist and SPEF without the clock credit that a view cannot give. The
tolerance of a port is the move of its clock pin plus 1.5 ps. The view
takes each clock net as a lumped pin load, so the driving cell reaches the
view's pin later than the extracted port, and every register of that
clock moves alike. The check measures that move for each clock: at SS it
is 4.43 ps for ``clk`` and 0.01 ps for ``axil_clk`` (run ``top_final``).
The 1.5 ps covers what differs port by port: interpolation in the view's
tables and the lumped load of each data pin. The most seen was 1.0 ps, on
the AXI4-Lite outputs at SS. The largest difference was 4.61 ps (a
``scan_out`` setup at SS, against 5.93 ps).

10 SRAMs
========

The kit's ``fakeram_256x128`` has a typical Liberty view only, which the
block uses at every corner with 10% derate, and no layout. Timing that
rests on it is an estimate: no port path passes an SRAM, so the port
timing does not, while the block's worst SRAM paths (41.8 ps setup and
41.7 ps hold at SS, 12.5 ps hold at FF, run ``top_final``) do. The GDS
holds each SRAM as an empty cell of that name, which the chip's GDS must
fill with the memory's own layout before its DRC and LVS. The static drop
counts each SRAM at 3 mW.

11 Open items
=============

The items below are open at the time of these notes.

- The layout with the new grid's via stacks is being rebuilt, and every
  figure of run ``top_final`` here is to be renewed from its views.
- The GDS of run ``top_final`` is not signed off: the deck finds the pads
  of the grid's via stacks too wide on M6 and M7, which the new grid
  addresses.
- The hand-off SDC counts its budgets from registers chosen at SS, which
  moves the FF budgets by up to 5.5 ps against the block's own timing
  (section 7.2).
- The timing view is up to 69.1 ps pessimistic at the outputs whose
  registers share little clock path with the budget-zero register
  (section 7.3).
- The SRAMs' layout, DRC and LVS rest on the memory's own views, which the
  kit does not have.
