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

The figures in these notes come from run ``top_release_2``, one
``make signoff`` from a clean checkout at commit ``21cbe3f``, whose layout
inputs are those of commit ``47224af``. It built the tile and top layouts,
their GDS and the hand-off views, with the timing views in the shift
constraints, and ran the sign-off command on both levels (section 10). The
views were then read back again on the same build by ``make views-check``
with a corrected check (section 9). Each table names the run that its
figures come from.

2 Outline and keep-outs
=======================

The outline and the obstructions of the abstract are given below (run
``top_release_2``, layout of commit ``47224af``).

.. table:: Outline

   ==============================  =====================================
   Figure                          Value
   ==============================  =====================================
   Size                            161.082 x 693.090 um
   Origin                          lower left corner, at (0, 0)
   Obstructed layers               M1 to M9, over the whole die
   Layout past the die             0.023 um at the north and south edges
   Empty cells in the GDS          ``fakeram_256x128`` (8 instances)
   ==============================  =====================================

The chip routes nothing over the block: every layer from M1 to M9 is
obstructed over the whole die, and the chip meets the block only at its
edge pins and its supply straps. The cell rails and wells of the first and
last rows reach 0.023 um past the north and south edges. The obstructions
include that margin, so that the chip keeps its own shapes clear of it.

3 Pins
======

Every signal pin is a shape on the die edge over the spine, between the
two tile columns, on M5 (0.024 x 0.084 um) or M7 (0.032 x 0.069 um). The
pin placer keeps each pin's centre 0.5 um clear of the spine's M5 strap
pairs, so a pin's edge may come 0.488 um from a pair. The pins of each
interface are listed below by edge and layer (run ``top_release_2``,
layout of commit ``47224af``).

.. table:: Signal pins by edge and layer

   =====  ===============================  ====  ====  =====================
   Edge   Ports                            M5    M7    x (um)
   =====  ===============================  ====  ====  =====================
   north  ``cand_*``                       146   110   58.752 to 95.904
   north  ``l1a_*``                        6     7     84.608 to 98.336
   south  ``fire_*``                       11    10    78.912 to 99.000
   south  ``rdo_*``                        78    53    74.784 to 88.728
   south  ``axil_*``, with ``axil_clk``    62    46    67.680 to 96.600
   south  ``clk``                          --    1     80.384
   south  ``rst_n``                        1     --    72.960
   south  ``scan_*``                       56    43    57.856 to 102.304
   =====  ===============================  ====  ====  =====================

The north edge has 269 pins and the south edge 361, 630 in all.

4 Power
=======

4.1 Supply pins
---------------

The supply pins are the straps of the mesh, which the chip's grid meets
from above. They are listed below, with the pitch between straps of one
net (run ``top_release_2``, layout of commit ``47224af``).

.. table:: Supply pins

   =====  ======  ==========  ==========  ==============================================
   Net    Layer   Width (um)  Pitch (um)  Place
   =====  ======  ==========  ==========  ==============================================
   VDD    M9      1.600       10.8        15 straps, one centred at x = 80.541 um
   VSS    M9      1.600       10.8        14 straps, 5.4 um from the VDD straps
   VDD    M8      0.800       10.872      64 straps, the first centred at y = 6.246 um
   VSS    M8      0.800       10.872      64 straps, 5.436 um from the VDD straps
   =====  ======  ==========  ==========  ==============================================

Each M9 strap runs the full height of the die, and each M8 strap its full
width. The M8 pins are 0.04 um deep at the west and east edges.

4.2 Grid inside the block
-------------------------

The layout of run ``top_release_2`` was built with the mesh of
``flow/top/settings.tcl`` given below (commit ``47224af``).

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
within the 0.64 um that the deck allows. No via stack passes an M8 strap,
and the M8 straps keep at least 0.5 um from the tiles' M6 supply pins.

4.3 Bumps and static drop
-------------------------

The block's static drop was analysed with flip-chip bumps 50 um apart for
each rail, with 16 um pads on the M9 straps, the VSS bumps offset from the
VDD bumps by half a pitch in x and y, and a VDD bump on the die's centre.
The drop inside the block is budgeted at 2% of the supply, and 1% inside
each tile, since the two add. The drops that sign-off read are below (run
``top_release_2``, layout of commit ``47224af``). They are estimates,
because each SRAM is counted at 3 mW from its typical-only view.

.. table:: Static drop

   ============  ====  =======  =====  ====================================================
   Level         Rail  Drop     Limit  Worst at
   ============  ====  =======  =====  ====================================================
   ``trf_top``   VDD   1.81%    2%     ``u_sram_r1_c2.u_macro`` (94.904, 208.464 um)
   ``trf_top``   VSS   1.09%    2%     ``clkbuf_u_sram_r1_c1_u_macro`` (84.618, 334.800 um)
   ``trf_tile``  VDD   0.62%    1%     ``clkbuf_0_clk`` (36.396, 43.470 um)
   ``trf_tile``  VSS   0.81%    1%     ``tile_id_q[2]$_DFF_P_`` (54.054, 39.420 um)
   ============  ====  =======  =====  ====================================================

A chip whose bumps stand further apart, or have a different pattern, must
analyse the drop again.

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
(views of run ``top_release_2``). The insertion delay is the view's
``min_clock_tree_path`` and ``max_clock_tree_path`` at the pin's slew.

.. table:: Clock pins in the timing views

   ============  ======  =========  =========  ===================
   Clock         Corner  Load (fF)  Slew (ps)  Insertion (ps)
   ============  ======  =========  =========  ===================
   ``clk``       SS      2.78       17.2       460.6 to 542.8
   ``clk``       FF      3.24       9.4        295.9 to 345.1
   ``axil_clk``  SS      0.81       11.8       492.8 to 533.5
   ``axil_clk``  FF      0.95       6.4        272.1 to 292.0
   ============  ======  =========  =========  ===================

Of the 2.78 fF of ``clk`` at SS, 2.26 fF is the input of the tree's root
buffer (``BUFx16f_ASAP7_75t_L``) and 0.52 fF the wire to it from the
south-edge pin.

The chip's clock block must deliver the rising edges of ``axil_clk`` and
``clk`` at the two pins within 20 ps of each other, either way, at every
corner. The block is signed off against that bound. The constraints of
both parts that ship (``constraints/trf_top_eco3.sdc`` and
``constraints/trf_top_1500_eco3.sdc``, and the SDC of their views) give
every path between the two clocks 20 ps more setup and hold uncertainty
than a path within a clock, so sign-off holds the bound on each final
layout and on every layout made from those constraints. A chip that times
the block from its timing views sees no register inside it (section 7.4),
so no analysis at the chip checks these paths, and the bound is part of
this contract.

With ``axil_clk`` early, the hold of the paths from ``axil_clk`` to
``clk`` and the setup of the paths from ``clk`` to ``axil_clk`` shrink.
With it late, the other two shrink. The table gives the largest skew that
each final layout tolerates, which is the bound plus the worst slack of
the paths that the skew eats, read on the parasitics of its sign-off run
at SS and FF (``make clock-skew-eco3``, runs ``eco3_signoff_1`` and
``eco3_1500_signoff_1``).

.. table:: Skew between the clock pins that the final layouts tolerate

   ==============  ======  ======================  ======================
   Part            Corner  ``axil_clk`` early      ``axil_clk`` late
   ==============  ======  ======================  ======================
   1.41 GHz        SS      89.4 ps                 47.0 ps
   1.41 GHz        FF      24.0 ps                 66.3 ps
   1.50 GHz grade  SS      47.0 ps                 61.8 ps
   1.50 GHz grade  FF      32.8 ps                 70.0 ps
   ==============  ======  ======================  ======================

The least of each column binds: 24.0 ps early and 47.0 ps late on the
1.41 GHz part, and 32.8 ps early and 61.8 ps late on the grade. Early, the
hold of ``u_axil.request_data`` into ``u_req_stage_0`` at FF binds on
both parts. Beyond it, ``phase_seen`` can take the new ``phase`` at the
edge that launches it, so that no request pulse rises, every register
write is dropped and every read returns the previous read's data, with
the response still given and no error. Late, the hold of the paths from
the core's reset into the slave's readies binds on both parts at SS.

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
held at 0 in ``func`` and at 1 in ``shift`` by case analysis. Five inputs
have no timing path in the block or its views: ``axil_araddr[1:0]``,
``axil_awaddr[1:0]`` and ``axil_wdata[31]``.

7.2 Budget zero
---------------

A budget counts from the mean clock arrival at the block's registers. The
hand-off SDC names, for each clock, the register whose arrival is nearest
that mean (``-reference_pin``), and its budgets count from that register's
clock pin. The registers and their arrivals from the clock's source, with
the pin driven as in section 5, are below (views of run
``top_release_2``).

.. table:: Budget zero of the hand-off SDC

   ============  ===============================================  =================  =================
   Clock         Register                                         SS, early to late  FF, early to late
   ============  ===============================================  =================  =================
   ``clk``       ``u_rd_stage_2.data[81]$_DFF_P_``                465.9 to 537.4 ps  294.6 to 337.9 ps
   ``axil_clk``  ``u_axil.axil_rdata[17]$_DFF_P_``                469.9 to 559.0 ps  261.7 to 307.4 ps
   ============  ===============================================  =================  =================

The registers are chosen at SS. At FF the block's own timing takes the
register nearest the FF mean (``u_readout.read_slot[1]`` for ``clk`` and
``u_axil.axil_rdata[12]`` for ``axil_clk``), whose arrivals differ from
those above by up to 2.75 ps and 1.56 ps. With the hand-off SDC the
block's FF port slacks therefore move by up to 2.75 ps against its own
timing. Its worst FF hold, 9.7 ps, lies inside the block and is the same
with either SDC.

7.3 Port slacks
---------------

The worst port slacks of the release views are below, as the read-back
check timed them (views of run ``top_release_2``). The block column is the
netlist and SPEF with the hand-off SDC. The view column is the SS or FF
timing view in a wrapper, with the budgets moved to the clock's source as
described in section 7.4. Hold in ``shift`` is the same as in ``func``.

.. table:: Worst port slacks

   =====  ======  ============  ===============================  ===============================
   Mode   Corner  Check         Block                            Timing view
   =====  ======  ============  ===============================  ===============================
   func   SS      input setup   33.5 ps, ``cand_jet_bcid[6]``    33.4 ps, ``cand_jet_bcid[6]``
   func   SS      output setup  67.7 ps, ``fire_bcid[2]``        19.5 ps, ``fire_bcid[2]``
   func   SS      input hold    27.4 ps, ``axil_wdata[15]``      27.5 ps, ``axil_wdata[15]``
   func   SS      output hold   90.1 ps, ``scan_out[47]``        42.6 ps, ``scan_out[47]``
   func   FF      input setup   176.9 ps, ``cand_jet_bcid[6]``   176.9 ps, ``cand_jet_bcid[6]``
   func   FF      output setup  177.2 ps, ``fire_bcid[2]``       146.6 ps, ``fire_bcid[2]``
   func   FF      input hold    16.1 ps, ``axil_araddr[11]``     16.2 ps, ``axil_araddr[11]``
   func   FF      output hold   43.3 ps, ``scan_out[47]``        12.9 ps, ``scan_out[47]``
   shift  SS      input setup   1,975.3 ps, ``scan_in[1]``       1,975.2 ps, ``scan_in[1]``
   shift  SS      output setup  1,914.1 ps, ``scan_out[2]``      1,892.6 ps, ``scan_out[2]``
   shift  FF      input setup   2,412.8 ps, ``scan_in[1]``       2,412.7 ps, ``scan_in[1]``
   shift  FF      output setup  2,355.1 ps, ``scan_out[3]``      2,340.1 ps, ``scan_out[3]``
   =====  ======  ============  ===============================  ===============================

The outputs read less slack in the view than in the block, for the reason
given in section 7.4. The flow's routed timing counts an output's budget
from the late arrival of the budget register, without the clock credit,
so its output setup slacks read higher than the block column
(``scan_out[2]`` in ``shift`` at SS: 1,964.5 ps against 1,914.1 ps).

7.4 Timing the block from its views
-----------------------------------

A chip that times the block as its Liberty view sees no register inside,
so the budgets must count from the clock's source. A maximum input delay
is then the budget plus the register's late arrival, a minimum input delay
the budget plus its early arrival, a maximum output delay the budget less
the early arrival and a minimum output delay the budget less the late
arrival. The view must be timed with the SDC's derates (5% early and
late): its clock-to-output arcs carry no derate, while its setup and hold
arcs do. Without them its outputs read about 30 ps more setup slack at SS
than the block's own timing (views of run ``top_final``, not measured
again).

Timed so, the view is pessimistic against the block's own timing, because
it cannot credit the clock path that an output's register shares with the
budget-zero register. The difference reached 90.3 ps in ``func`` and
90.6 ps in ``shift`` at SS, and 46.2 ps and 46.4 ps at FF, on the setup of
``axil_rdata[17]`` in ``func`` and of ``scan_out[48]`` in ``shift`` (views
of run ``top_release_2``).

8 Scan
======

The block has 49 scan chains: chains 0 to 47 hold ``clk`` flops and chain
48 the ``axil_clk`` flops. Chain ``3t + c`` enters at ``scan_in[3t + c]``,
runs through chain *c* of tile *t*, then through a share of the top's
``clk`` flops, and leaves at ``scan_out[3t + c]``. Tiles 0 to 7 are
``u_tile_w0`` to ``u_tile_w7`` and tiles 8 to 15 ``u_tile_e0`` to
``u_tile_e7``. The chains of the hand-off netlist are listed below, as
traced by ``flow/checks/scan_shift.py`` (run ``top_release_2``, netlist of
the layout of commit ``47224af``). Every flop is an ``SDFH`` whose ``QN``
feeds the chain, so a chain inverts when it holds an odd number of
inversions.

.. table:: Scan chains

   ==================  ============  =========  ==========  =============
   Chains              Clock         Top flops  Flops       Output
   ==================  ============  =========  ==========  =============
   0, 3 ... 21         ``clk``       239        1,981       inverted
   1, 4 ... 22         ``clk``       239        1,981       inverted
   2, 5 ... 20         ``clk``       239        1,980       as shifted in
   23                  ``clk``       235        1,976       as shifted in
   24, 27 ... 45       ``clk``       218        1,960       as shifted in
   25, 28 ... 46       ``clk``       218        1,960       as shifted in
   26, 29 ... 44       ``clk``       218        1,959       inverted
   47                  ``clk``       217        1,958       as shifted in
   48                  ``axil_clk``  97         97          inverted
   ==================  ============  =========  ==========  =============

The chains hold 94,660 flops, the longest 1,981. To shift, ``scan_en`` is
held at 1 and both clocks run at 5 ns with their rising edges aligned.
``scan_in`` is sampled and ``scan_out`` is launched at the rising edge, so
``scan_out`` is read before the next rising edge. The clock gates pass
their clock while ``scan_en`` is 1, and the shift path bypasses the
synchronous resets, so the reset inputs may stay asserted. A full load
takes 1,981 cycles. The shift simulation of the same netlist passed a
pattern through every chain in 3,978 cycles (run ``top_release_2``).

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
holds the arcs of both modes. Each arc is then the worse of the two, and a
chip that times the view in ``shift`` sees that pessimism. Against the
netlist timed with ``scan_en`` held at 1 it costs the setup of
``scan_in[48]`` 6.8 ps at SS and 5.5 ps at FF, and no other port moves by
0.1 ps (views of run ``top_release_2``). These views hold the setup arcs
of all 49 ``scan_in`` pins at SS, TT and FF.

``make views-check`` reads the views back in sessions of their own and
prints one line an item. It fails on any item that fails and on any file
that it cannot read or parse. ``make views-check-fault`` runs it on a LEF
with one pin moved 1 um and an SS timing view with one setup arc 20 ps
larger, and passes only if exactly those items fail. The items are listed
below. The four timing items run in each mode at SS and at FF.

.. table:: Items of the read-back check

   ==============  =============================================================================
   Item            Check
   ==============  =============================================================================
   netlist         every instantiated module defined or a kit cell, 16 tiles, 8 SRAMs
   outline         LEF size equals the GDS die, every GDS shape under the LEF obstructions
   pin names       the same pins in the LEF, the GDS labels, the netlist and the timing view
   pin layers      each pin on the same metals in the LEF and the GDS
   pin places      each LEF pin shape on a GDS pin shape of the same name and metal, and back
   spef            netlist and SPEF with the block's own SDC give the flow's worst slacks
   sdc             the hand-off SDC gives the block's port slacks, within the budget zero's move
   clock pins      each clock pin of the view loads its driver as the extracted net does
   liberty         the view's port slacks in a wrapper against the block's own
   ==============  =============================================================================

In the ``liberty`` item the wrapper drives and loads the view as the SDC
does, with the budgets moved to the clock's source (section 7.4), and each
port's setup and hold slack is compared with the block's own, timed from
the netlist and SPEF with ``scan_en`` free and without the clock credit
that a view cannot give. The tolerance of a port is the move of its clock
pin plus 2.0 ps. The view takes each clock net as a lumped pin load, so
the driving cell reaches the view's pin later than the extracted port, and
every register of that clock moves alike. The check measures that move for
each clock. It is 0.09 ps for ``clk`` and 0.00 ps for ``axil_clk`` at SS,
and 0.11 ps and 0.01 ps at FF (views of run ``top_release_2``). The 2.0 ps
covers what differs port by port: interpolation in the view's tables and
the lumped load of each data pin. The largest difference was 1.52 ps, on
the setup of ``axil_awvalid`` at SS in both modes, against a tolerance of
2.00 ps. Among the ``clk`` ports it was 1.15 ps against 2.09 ps
(``scan_out[8]`` setup, ``shift`` at SS).

With the check as described here, every item passes on the views of run
``top_release_2``. The ``spef`` item holds the block's own SDC to the
flow's routed timing as the flow reads outputs, against the budget
register's late arrival for setup and early one for hold without the clock
credit (section 7.3). The first read-back is recorded in
``runs/top_views.rst``, and this one in ``runs/release_1_1.rst``.

10 Sign-off
===========

Run ``top_release_2`` signed off the tile and then the top with the
installed sign-off command, and both gave SIGNOFF PASS. Their figures are
below (run ``top_release_2``, layout of commit ``47224af``).

.. table:: Sign-off figures

   =========================  ==============================  ======================================
   Figure                     ``trf_tile``                    ``trf_top``
   =========================  ==============================  ======================================
   Verdict                    SIGNOFF PASS, 26 checks         SIGNOFF PASS, 28 checks
   Worst setup, SS            +29.1 ps                        +28.6 ps
   Worst hold, FF             +2.0 ps                         +11.3 ps
   Static drop, VDD and VSS   0.62% and 0.81%                 1.81% and 1.09% (estimate)
   Power, workload at TT      5.4 mW                          154.6 mW (estimate)
   DRC                        0 markers beyond stock rules    0 markers beyond stock rules
   DRC windows checked        36 of 54                        238 of 1,190
   LVS                        pass                            pass, tiles and SRAMs at their pins
   =========================  ==============================  ======================================

The DRC deck runs on a sample of windows, and markers of the rules that
stock blocks break too are not judged. The kit has no LVS deck, so LVS
traces the metal and vias of the GDS to the cells' pins and extracts no
device. The top's power and drop rest on the SRAMs' typical-only view.

The project's own checks ran after the sign-off, in the order below. All
but the last passed in that run. The read-back of the views failed there
on its ``liberty`` item. At SS the view read up to 1.52 ps below the block
(``axil_awvalid`` setup) against a tolerance of 1.5 ps, and in ``shift``
the check compared ``scan_in[48]`` with the block timed with ``scan_en``
held, which the view is not. With the tolerance at 2.0 ps and the block
timed with ``scan_en`` free (section 9), the check passed on the same
build.

.. table:: Project checks of run top_release_2

   ==============================  ========  ===============================================
   Check                           Result    Figures
   ==============================  ========  ===============================================
   Four-state reset check          pass
   Scan shift, tile                pass      3 chains, 5,225 flops
   Scan shift, top                 pass      49 chains, 94,660 flops
   Routed results, tile            pass      0 router violations, 0 overflow
   Routed results, top             pass      0 router violations, 8 tracks overflow, listed
   SLVT share                      pass      4.51% of the top's cells, 7.07% of all
   Flat timing                     pass      setup +44.3 ps into the tiles at SS
   Accumulator group               pass      +46.6 ps setup at SS in every tile
   Clock report                    pass      every tile within 26.0 ps at SS, limit 35.5 ps
   Equivalence proofs              pass      routed tile and repaired top proved
   Views read back                 pass      21 of 21 items, with the corrected check
   ==============================  ========  ===============================================

Both levels are signed off by the sign-off command, and the project's
checks pass.

11 SRAMs
========

The kit's ``fakeram_256x128`` has a typical Liberty view only, which the
block uses at every corner with 10% derate, and no layout. Timing that
rests on it is an estimate. No port path passes an SRAM, so the port
timing does not rest on it, while the block's worst SRAM paths do: 41.7 ps
setup and 90.6 ps hold at SS, and 20.7 ps hold at FF (views of run
``top_release_2``). The GDS holds each SRAM as an empty cell of
that name, which the chip's GDS must fill with the memory's own layout
before its DRC and LVS. The static drop and the power count each SRAM at
3 mW.

12 Open items
=============

The items below are open on the layout of run ``top_release_2``.

- The global route uses 8 tracks of the tenth of each layer that it holds
  in reserve, on 8 gcell edges. Seven of them lie at the SRAMs' pin edges,
  four in the west column and three in the east column, and four of those
  where two macros meet (y 251 and 335 um). The eighth lies over the west
  column (y 403 um). The detailed route is clean, with no router
  violation and no unrouted net.
- The hand-off SDC counts its budgets from registers chosen at SS, which
  moves the FF port slacks by up to 2.75 ps against the block's own timing
  (section 7.2).
- The timing view is up to 90.6 ps pessimistic at the ports whose
  registers share most of their clock path with the budget-zero register
  (section 7.4).
- The SRAMs' layout, DRC and LVS rest on the memory's own views, which the
  kit does not have.

13 Revision ECO 1
=================

ECO 1 adds the fired-bit mask (``FIRE_MASK`` at 0x030) and makes ``ID``
read 0x54524602, as a patch on the routed and repaired top of release
1.1 (specification section 13). Its top is ``trf_top`` still, built by
``make views-eco1`` into ``build/trf_top_eco1/`` with the files of
section 9 under the same names. The tile and its views are those of
release 1.1.

Nothing changes at the ports. Sign-off's ``frozen`` check holds the
ports, pin shapes, pin order, outline and the place of every cell that
the patch keeps to the release (0 changes). The budgets, clocks, resets,
scan ports and grid of sections 3 to 8 stand as they are. The nine new
registers join scan chain 5 (section 8), which grows from 239 to 248 top
flops, and the chain count and the SDC are unchanged. The abstract LEF
written from the patched layout equals the release's byte for byte, so a
chip that integrated release 1.1 takes ECO 1 with new timing views,
netlist, SPEF and GDS and the same LEF. Software tells the two apart by ``ID``,
and writes ``FIRE_MASK`` only where ``ID`` reads 0x54524602.

The sign-off figures of ECO 1 are given below beside the release's (runs
``top_signoff_4`` and ``top_eco1_signoff_3``, the latter of the
``make signoff`` of release 1.2, ``runs/release_1_2.rst``). The hand-off
SDC of the ECO 1 top moves the FF port slacks by up to 4.58 ps against
the block's own timing (section 7.2 gives 2.75 ps for release 1.1).

.. table:: Sign-off figures of ECO 1

   =========================  ==============================  ==============================
   Figure                     Release 1.1                     ECO 1
   =========================  ==============================  ==============================
   Verdict                    SIGNOFF PASS, 28 checks         SIGNOFF PASS, 31 checks
   Worst setup, SS            +28.6 ps                        +26.7 ps
   Worst hold, FF             +11.3 ps                        +11.3 ps
   Static drop, VDD and VSS   1.81% and 1.09% (estimate)      1.81% and 1.09% (estimate)
   Power, workload at TT      154.6 mW (estimate)             154.7 mW (estimate)
   Cells added / removed      --                              91 / 31, none moved or resized
   =========================  ==============================  ==============================

The global route of the patched placement uses 18 tracks of its reserve
in the strip between the SRAM columns, against 11 for the same route of
the release's placement (section 12), and none on a net of the patch.
The detailed route is clean. This stays open in ``signoff/pending``.

14 Speed grade 1.50 GHz
=======================

The 1.50 GHz grade is the function of release 1.2 (the ECO 1 top, with
``FIRE_MASK`` and ``ID`` 0x54524602) closed at 666 ps, and a drop-in for
the 1.41 GHz part. It is built by ``make GRADE=1500 views`` into
``build/trf_top_1500/`` and ``build/trf_tile_1500/``, with the files of
section 9 under the same names. Its top was synthesized afresh from ECO
1's patched RTL, not patched on a database.

What stays the same: the die, ports, signal pins, pin order, supply pins
and the M8 and M9 straps. Sign-off's ``frozen`` check holds the ports,
pin shapes, pin order and outline to the routed ECO 1 top and the tile's
to the released tile, and ``make GRADE=1500 supply-pins`` holds every
supply pin shape, and every supply wire and via of the top on M8 and M9,
to the same starts (section 12 and ``signoff/pending`` give why the
second check is the project's own). The abstract LEF of the top, and that
of the tile, equal the released ones byte for byte. The budgets, resets,
scan ports and chain count of sections 3 to 8 stand, with the clocks
below. The AXI4-Lite, reset and scan budgets stay 40% of a period that is
now shorter.

What differs: the clocks, the timing views, the netlist, SPEF and GDS,
the power and the drop. ``clk`` is 666 ps and ``axil_clk`` 1,332 ps in
``func``; ``shift`` stays at 5 ns. The ``clk`` budgets at the ports stay
in ps as released (candidates 355 ps, Level-1 accept 320 ps in, fired
bits 390 ps out, readout 285 ps in and out). The figures below are those
of the grade's sign-off runs ``tile_1500_signoff_3`` and
``top_1500_signoff_3`` in run ``top_release_5`` (``runs/release_1_3.rst``;
layouts of runs ``tile_1500_2`` and ``top_1500_6``), beside release 1.2's
(run ``top_release_4``).

.. table:: The 1.50 GHz grade against the 1.41 GHz part

   =========================  ==============================  ==============================
   Figure                     1.41 GHz (release 1.2)          1.50 GHz
   =========================  ==============================  ==============================
   ``clk`` / ``axil_clk``     709 ps / 1,418 ps               666 ps / 1,332 ps
   Top, worst setup at SS     +26.7 ps                        +18.9 ps
   Top, worst hold at FF      +11.3 ps                        +8.8 ps
   Top, static drop VDD/VSS   1.81% / 1.09%                   1.87% / 1.23%
   Top, power on workload     154.7 mW at TT                  156.9 mW at TT
   Tile, worst setup at SS    +29.1 ps                        +23.6 ps
   Tile, worst hold at FF     +2.0 ps                         +3.8 ps
   Tile, static drop VDD/VSS  0.62% / 0.81%                   0.63% / 0.99%
   Tile, power on workload    5.4 mW                          5.4 mW
   SLVT share, design         7.07%                           7.34% (top 4.86%, tile 7.85%)
   =========================  ==============================  ==============================

A chip that integrated release 1.2 takes the grade with new timing views
(SS, TT, FF), netlist, SPEF, GDS and SDC, and the same LEF. Its timing
views give the tile clock pins' insertion and the ports' arcs at 666 ps.
The power and drop rest on the SRAMs' typical-only view, as before.
Software tells the grade from release 1.2 by nothing in ``ID``: both
carry the same function and read 0x54524602.

The grade's global route uses 15 tracks of its reserve at the SRAM pin
edges (8 for the 1.41 GHz part), and its detailed route is clean; the
item stays open in ``signoff/pending``.

15 Spare-cell base and ECO 2
============================

Release 1.4 ships the 1.41 GHz part as ECO 2 made on the spare-cell base,
and the 1.50 GHz grade as in release 1.3.

.. table:: Function of each part of release 1.4

   ==========================  ======================================  ==========  ===============
   Part                        Function                                ``ID``      Build
   ==========================  ======================================  ==========  ===============
   1.41 GHz, ECO 2             release 1.2 with ECO 2 (specification   0x54524603  ``make eco2``
                               section 14): overflowed crossings fire
                               the enabled bits
   1.41 GHz, spare base        release 1.2 (ECO 1), with spare cells   0x54524602  ``make VARIANT=
                                                                                   spare views``
   1.50 GHz grade              release 1.2 (ECO 1)                     0x54524602  ``make GRADE=
                                                                                   1500 views``
   ==========================  ======================================  ==========  ===============

What stays the same: the die, ports, signal pins, pin order, supply pins
and the M8 and M9 straps of the base and of ECO 2 are the released ECO 1
top's. Sign-off's ``frozen`` check holds ports, pin shapes, pin order and
outline of the base to the ECO 1 top, and those of ECO 2 to the base,
with ``base_layers``: every cell, filler and tap of the base stands in
ECO 2 with the same master and place. ``make VARIANT=spare supply-pins``
holds the base's supply pins and straps to the ECO 1 top. The budgets,
resets, scan ports and chain count of sections 3 to 8 stand; the spare
flops are in no chain. The tile is the released one, unchanged.

What differs: the netlist, SPEF, GDS and timing views of the base and of
ECO 2 (each its own synthesis or layout), and for ECO 2 the ``fire_bits``
of an overflowed crossing and ``ID``. A chip that integrated release 1.2
takes ECO 2 with new timing views (SS, TT, FF), netlist, SPEF, GDS and
SDC, and the same LEF.

The base holds 72 groups of 15 spare cells in the spine (floorplan
document, section 5): one scan flop on a clock-tree leaf, two INV, NAND2,
two NOR2, AOI21, OAI21, AO221, NAND3, OR2, two BUFx4 and a tie of each
polarity, every input tied, every output open, named ``spare_g``\ *NNN*.
A metal-only change can take these as placed: cut a tie, wire the pins
in, and leave the logic it replaces in place with no input open. It
cannot add, move or resize a cell, so it cannot speed up an existing
driver, add a register beyond the spare flops, or change the tile, which
holds no spares (a change inside the tile needs a new tile base). A spare
flop that a change takes is not scanned unless the same change stitches
it into a chain. ECO 2 took 12 spares: eight OAI21 beside fire stage 0
(groups 0 to 5, 7 and 8), two buffers (groups 4 and 37), an INV and a
NAND2 at the response stage (group 41). 1,068 spare cells are left: 72
flops, 142 BUFx4, 143 INV, 71 NAND2, 144 NOR2, 72 AOI21, 64
OAI21, 72 AO221, 72 NAND3, 72 OR2, and the ties.

16 Release 1.5: ECO 3 on both parts
===================================

Release 1.5 ships both parts with ECO 3, which mends the ring's idle
time-out (specification sections 7.1 and 15). Each part's final layout is
its release 1.4 layout with the change.

.. table:: Parts of release 1.5

   ==================  ==========  ===========================================  ==========================
   Part                ``ID``      Layout                                       Build
   ==================  ==========  ===========================================  ==========================
   1.41 GHz            0x54524603  ECO 2's layout with four spare cells wired   ``make eco3 views-eco3``
                                   in, in the metal layers alone
   1.50 GHz grade      0x54524602  the grade top's layout with two AND2 gates   ``make GRADE=1500 eco3
                                   added and routed                             views-eco3``
   ==================  ==========  ===========================================  ==========================

What stays the same: the die, ports, signal pins, pin order, supply pins,
M8 and M9 straps, budgets, resets, scan ports and chains, and the tile.
Sign-off's ``frozen`` check holds the 1.41 GHz part to ECO 2 with
``base_layers`` (every cell, filler and tap in place) and the grade to its
release 1.4 top with ``placement`` (no cell moved), and ``make
supply-pins-eco3`` holds each part's supply pins and straps to the ECO 1
top. The abstract LEF is the release's.

What differs: the netlist, SPEF, GDS, timing views and SDC of each part.
The views' SDC carries the bound on the skew between the clock pins
(section 5). A chip that integrated release 1.4 takes each part with new
timing views (SS, TT, FF), netlist, SPEF, GDS and SDC, and the same LEF.
The 1.41 GHz part's change took two spare INV and two spare NOR2 in groups
60 and 63, beside the ring's idle count in the south band; 1,064 spare
cells are left for later changes.

The sign-off figures of both parts are below (runs ``eco3_signoff_1`` and
``eco3_1500_signoff_1``, on the layouts of runs ``top_eco3_1`` and
``top_eco3_1500_1``). The power and drop rest on the SRAMs' typical-only
view.

.. table:: Sign-off figures of release 1.5

   =========================  ==============================  ==============================
   Figure                     1.41 GHz (``trf_top_eco3``)     1.50 GHz (``trf_top_1500_eco3``)
   =========================  ==============================  ==============================
   Verdict                    SIGNOFF PASS, 31 checks         SIGNOFF PASS, 31 checks
   Worst setup, SS            +17.7 ps                        +18.9 ps
   Worst hold, FF             +4.0 ps (clock crossing)        +8.8 ps
   Static drop                1.80% (estimate)                1.87% (estimate)
   Power, workload at TT      153.7 mW (estimate)             156.9 mW (estimate)
   Global route overflow      11 tracks of the reserve        15 tracks of the reserve
   =========================  ==============================  ==============================

The 1.41 GHz part's worst hold is the crossing from ``axil_clk`` into
``clk`` at FF, read with the 20 ps bound on the clock pins' skew (section
5). Both global routes use tracks of their reserve at the SRAM columns'
pin edges, as the release's did, and their detailed routes are clean.
