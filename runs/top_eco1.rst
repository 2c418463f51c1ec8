.. ===========================================================================
.. top_eco1.rst : ECO 1, the fired-bit mask, on the released top
.. ===========================================================================

=====================================
Run top_eco1 (ECO 1, fired-bit mask)
=====================================

1 Change
========

ECO 1 adds the register ``FIRE_MASK`` at 0x030, ANDs its bits into the
fired bits, and makes ``ID`` read 0x54524602 (specification section 13).
The RTL under ``rtl/`` stays that of release 1.1. The change is the patch
``eco/fire_mask.patch``, which ``make eco1-src`` applies to a copy of the
RTL, model, case generator and bench in ``build/trf_top_eco1/src``. In the
RTL it touches two files:

- ``trf_regs.sv``: the decode of 0x030, the mask register (reset 0xFF by
  the core reset, loaded with byte 0 under its strobe), its read source
  and the new ``ID``.
- ``trf_top.sv``: the fired bits ANDed with the mask at the union's output,
  ahead of fire stage 0.

The copy is synthesized with the release's script and settings. The
layout patch starts from the release's routed and repaired database
(``build/trf_top/eco``), which ``make`` rebuilds from the frozen inputs,
and the tile is not touched.

1.1 Tests
---------

The patch also changes the copy's model, case generator and bench, and
adds ``model/tests/test_fire_mask.py`` (47 unit tests pass in the copy,
35 in the release). The bench holds twelve runs at most, and the
release's twelve are all kept, so the new cases are added to four of
them. The copy's bench reads every run from the copy's cases, which its
own generator writes. ``tests/cases`` stays the release's.

.. table:: Cases of ECO 1 in the copy's bench

   ===========================  =================================================================
   Run                          New cases
   ===========================  =================================================================
   ``test=workload``            11 mask writes in traffic, 6 with a fire in cycle ``T`` and 5 in
                                ``T - 1``, each where the old and new masks give other bits; every
                                single-bit mask, 0x00, 0xFF and 0x5A seen on fires; still 35 and
                                72 cycles
   ``test=axil``                8 byte-strobed writes of ``FIRE_MASK``, each read back; 0x034
                                answered SLVERR
   ``test=reset_core``          ``rst_n`` alone with the mask at 0x00 (it reads 0xFF after, and
                                every fired bit passes), and a ``FIRE_MASK`` read and a write in the
                                first cycle that section 8 allows after the reset
   ``test=reset_axil``          the mask at 0x6B kept through the 17 slave resets of the run, and 6
                                more resets with a ``FIRE_MASK`` write outstanding
   ===========================  =================================================================

The four planted faults (``tests/cases/faults``) are caught by the bench
in sign-off's ``faults`` check: the AND dropped on bit 5 and the reset
value 0x7F by ``test=workload``, the mask acting a cycle early by
``test=workload`` at its five fires in ``T - 1``, and the read-back in
byte 1 by ``test=reset_core``.

2 Bounds of the patch
=====================

The goals of ``signoff/trf_top_eco1.toml`` were derived from the proved
patch (``flow/eco/cone_patch.py``, section 3), and written into the
configuration before the first sign-off run of the patched top. Two
development runs of the layout patch had been made by then, on which the
patch's cell counts below were read. The bounds were refined once, after
the mask nets were buffered (section 6), from a trial of the whole
buffered patch rather than of its global route alone, and were not
changed after.

.. table:: Goals of ECO 1

   ===============  =====  ==================================================================
   Figure           Bound  Derivation
   ===============  =====  ==================================================================
   cells_added      92     9 registers and 57 gates of the patch, and one buffer or repair
                           cell for each of the 26 inputs that the patch drives (17 changed
                           inputs of existing registers, 9 data inputs of new ones)
   cells_removed    31     the 17 drivers that the patch replaces and the 14 gates that fed
                           only them, counted on the routed netlist
   cells_resized    0      repair acts on the patch alone, every start cell held
   nets_rerouted    340    the 170 nets whose pins the patch changes (its own nets, the nets
                           that gain or lose a pin, the chain link, the clock and scan enable
                           nets of the new registers), and as many again for the router's
                           moves of neighbouring wires
   ===============  =====  ==================================================================

The refinement changed two bounds, with the reasons below. The other two
stayed.

.. table:: Refined goals of ECO 1

   ===============  =====  ==================================================================
   Figure           Bound  Reason
   ===============  =====  ==================================================================
   cells_added      116    the 24 buffers of the 8 mask nets (one per 100 um) added to the
                           92 above
   nets_rerouted    485    194 nets of the buffered patch, and 1.5 neighbours moved for each,
                           where the trial moved 256, 1.3 for each
   ===============  =====  ==================================================================

3 Patch
=======

No tool computes a functional patch, so ``flow/eco/cone_patch.py`` does.
It simulates the new synthesis and the routed netlist on the same random
words, with registers (by name), ports and macro pins as the shared
inputs, and proves by an SMT solver (z3) every endpoint whose words agree
unless both sides are one register or port behind buffers. 13,941 such
endpoints were proved unchanged, 17 changed, and 9 registers are new.
For each changed input, a gate or two over the new registers and the
nets next to the old driver are tried first, then the
new synthesis's cone is copied, and every net taken from the layout for a
net of the new synthesis is proved equal to it. A failed proof blocks that
match and the copy is made again.

.. table:: Inputs that the patch drives

   ===============================================  ====================================================
   Input                                            Patch
   ===============================================  ====================================================
   ``u_fire_stage_0.data_out[0..7]`` D              NOR2 of the old AND tree and the mask register's QN
   ``u_rsp_stage_0.data_out[2..7]`` D               OR2 of the two QNs and NAND3 in place of the NAND2
   ``u_rsp_stage_0.data_out[0..1]`` D               cones of the new synthesis, 3 and 5 gates (``ID``)
   ``u_regs.response_error`` D                      cone of the new synthesis, 10 gates (decode of 0x030)
   ``u_regs.fire_mask[0..7]`` D                     INV and AO221 each, with 2 shared gates
   ``u_regs.read_source[9]`` D                      AND2 over the shared decode
   ===============================================  ====================================================

Two matches were disproved and blocked. An early version that matched by
words alone missed the change of the response error (the decode of one
write address among 1,024, which random words seldom set) and rewrote
the mask's next
state as a NAND2 without its data, so every match and rewrite is now
proved before the layout takes it.

4 Layout patch
==============

``flow/eco1/eco.tcl`` reads the release's database and patches it as
follows. Times are of run ``top_eco1`` on 8 threads.

1. The patch's gates and registers are created, each changed net is
   spliced upstream of the buffers that feed its input alone, and gates
   that drive nothing after it are swept (31).
2. The new cells are placed beside the drivers of their inputs, a gate
   that replaces a driver in that driver's place, and legalised with every
   start cell locked.
3. The nine new registers, scan flops, are stitched into the ``clk`` chain
   that runs through the register file (chain 5, 239 to 248 top flops).
4. The nets that the new cells drive are buffered on estimated wires,
   with every other cell and net held (24 buffers on the 8 mask nets).
5. The changed nets are routed again: incremental global route, then the
   detailed router, which ends with no violation.
6. Setup and hold are repaired on extracted wires, with every start cell
   and untouched net held by ``dont_touch`` and every start cell locked.
7. Fill is put back, and the database, DEF and netlist are written.

5 Results
=========

The patched layout of run ``top_eco1`` (layout inputs of commit
``ba6daab``, 8 threads, 2 minutes 30 seconds from the repaired release
database) is compared below with the release's (run ``top_release_2``).
Sign-off figures are of the whole sign-off runs ``top_signoff_4`` and
``top_eco1_signoff_2``, flow figures of the routed timing of each layout.
The ``make signoff`` of release 1.2 (run ``top_release_4``) rebuilt this
layout byte for byte from a clean clone, and its sign-off run
``top_eco1_signoff_3`` gave the same figures.

.. table:: Release top and ECO 1

   ==================================  ==================  ==================
   Figure                              Release 1.1         ECO 1
   ==================================  ==================  ==================
   Sign-off verdict                    PASS, 28 checks     PASS, 31 checks
   Setup, func, SS (ps)                +28.6               +26.7
   Setup, func, FF (ps)                +174.1              +174.0
   Hold, func, SS (ps)                 +22.1               +22.1
   Hold, func, FF (ps)                 +11.3               +11.3
   Flow setup SS / hold FF (ps)        +33.2 / +9.7        +33.2 / +9.7
   Power, workload at TT (mW)          154.63              154.65
   Static drop, VDD / VSS              1.81% / 1.09%       1.81% / 1.09%
   Placed cells                        65,740              65,800
   Cell area of the top (um2)          9,132.8             9,141.4
   Flops                               11,060              11,069
   Router violations, unrouted nets    0, 0                0, 0
   Reserve tracks, grt check           11                  18
   Scan chain 5, top flops             239                 248
   ==================================  ==================  ==================

The worst setup path at SS is the same in both, from request stage 0 to
stage 1 across the strip (``u_req_stage_0.data_out[1]`` to
``u_req_stage_1.data_out[1]``, a write strobe bit), and has 1.9 ps less
slack in ECO 1. The net at its endpoint and the endpoint's clock net are
not among the nets that the patch changed, and the cause of the 1.9 ps
was not traced. The worst paths through the new logic, in the flow's
routed timing of both corners, are below. The path
into ``u_rsp_stage_0.data_out[1]`` (``ID`` bit 1 through the copied cone)
was the only one that missed, by 20.5 ps, before repair, which sized one
of the patch's gates up.

.. table:: Worst paths through the patch (flow, run top_eco1)

   ==============================================  ==========  ==========
   Endpoint                                        Before      After
   ==============================================  ==========  ==========
   Setup, ``u_rsp_stage_0.data_out[1]`` D          -20.5 ps    +49.7 ps
   Setup, ``u_fire_stage_0.data_out[2]`` D         +65.7 ps    +65.9 ps
   Setup, ``u_rsp_stage_0.data_out[0]`` D          --          +70.2 ps
   Hold, ``u_regs.fire_mask[7]`` SI                +19.9 ps    +19.9 ps
   Hold, ``u_regs.fire_mask[5]`` SI                +25.0 ps    +25.0 ps
   ==============================================  ==========  ==========

5.1 Cells
---------

91 cells were added: the 9 registers and 57 gates of the patch, 24
buffers on the 8 mask nets (three each) and one hold buffer that repair
added. 31 start cells were removed: the 8 inverters that drove the fire
stage's inputs (each replaced in place by the patch's NOR2), the 8 NAND2
gates that drove read data bits 0 to 7 (replaced by NAND3 or by the copied
cones of bits 0 and 1), the inverter that drove the response error, and 14
gates and buffers that fed only those. No start cell was resized or
moved. The removed cells are listed under ``[frozen] except``. New cells
are not placement changes in sign-off's ``frozen`` check, and naming them
there fails its ``listed`` item, so ``except`` names the removed cells
only.

5.2 Nets
--------

The patch touched 194 nets (its own, the nets that gained or lost a pin,
the chain link, and the clock and scan enable nets of the new
registers). Sign-off counts 450 nets rerouted, and ``make report-eco1``
(``flow/eco1/patch_report.py``) finds the same 450 nets whose wires
changed: 74 new, 14 removed and 362 rerouted. The routers moved 256 nets
beside the patch's, most by a via or a short jog. Two nets of the strip between the SRAM
columns changed their wires, ``net2238`` (28.8 um, unchanged length) and
``net7645`` (16.0 to 16.9 um). No net of the fire stages or the response
stages in the strip was rerouted, and each of their drivers is kept.

The new nets are short but for the mask registers' outputs, which run
from the register file (y 642 um) to the fire stage's NOR2 gates
(y 423 um) and to the read-back gates (y 600 to 680 um): 242 to 257 um of
wire each unbuffered (run ``top_eco1_dev``), and in four pieces of at most
96 um after buffering. The other new nets are up to 76 um long, the
longest in the copied cones of read data bits 0 and 1, whose last gates
stand in the place of the NAND2 gates beside the response stage.

5.3 Global route
----------------

``make grt-eco1`` routes the patched placement from scratch with the
release's global route settings (``flow/eco1/grt_check.tcl``), and the
release's routed placement the same way. The release's placement uses 11
reserve tracks there (its global route stage, on the placement before
the clock tree and repair, used 8), and the patched one 18, on 16 gcell
edges. 14 of them lie at the SRAM columns' pin edges in the strip
(y 126 to 336 um), as the release's do, and none of their nets belongs to
the patch. The patch's nets stay north of the SRAM block, so the patch
adds no demand in the strip, and the change is the global router's
solution moving with the set of nets. The 18 tracks are listed as
``route_overflow_trf_top_eco1`` in ``signoff/pending``. The detailed
route is clean.

5.4 Scan, equivalence and views
-------------------------------

The new registers were stitched into chain 5 between
``u_regs.orbit_length[4]`` and the register that followed it. ``make
scan-eco1`` shifts all 49 chains of the patched netlist (94,669 flops)
and passes. ``make equiv-eco1`` proves the patched RTL equal to its
synthesis (7 s) and that synthesis equal to the patched layout's netlist
(36 s). In one step from the RTL the search found no pairing of the
registers within its 600 s budget (exit 2, no answer), so the proof runs
in the two steps. Sign-off's ``equiv`` and ``rtl`` checks prove the same
(11,069 registers). ``make views-check-eco1`` reads the patched top's
hand-off views back, 21 of 21 items passing.

6 Failures on the way
=====================

- Matching by random words alone took two nets of the layout for nets of
  the new synthesis that differ on rare inputs, and missed the change of
  the response error. Every match and rewrite is now proved by z3.
- The scan link was first searched among registers on the new registers'
  own clock net, which no pair shares. It is now chosen by the clock port
  behind each register.
- The first whole sign-off of the patch (``top_eco1_signoff_1``, on the
  unbuffered layout of run ``top_eco1_dev``) passed 30 checks and failed
  ``electrical``: the unbuffered mask nets reached
  0.95 ns of slew against 0.32 ns, and 64.6 fF against 46.1 fF at
  ``u_regs.fire_mask[1]``. The patch's own nets are now buffered before
  routing (section 4).
- Repair legalised its hold buffer with the start cells free, and moved
  two of them by 0.16 and 0.43 um. Start cells are now locked during
  repair as during placement.
- The bounds of section 2 held the first patch (67 cells added, 308 nets
  rerouted), but not the buffered one (91 and 450). They were refined
  once, after the trial of the whole buffered patch, to 116 cells added
  (the 24 buffers added to the allowance) and 485 nets rerouted (194
  nets of the patch, and 1.5 neighbours for each, where the trial moved
  1.3). The trial was a whole layout patch, not a global route alone.
- Global routing with congestion allowed (``-allow_congestion``) was tried
  on the buffered patch to keep the router from rerouting the nets around
  the patch. It gave the same 450 nets and is not used.

7 Time
======

From the repaired release database, ``make eco1-timed`` builds the copy,
synthesizes it, computes and proves the patch, patches the layout
through detailed routing and repair, and proves it equal in two steps.
It took 217 s in CI (``.ci/run`` with an empty HOME in a clean clone of
``bb7e057``, alone on the machine), against an aim of 30 minutes, and the
whole CI run passed in 885 s. An earlier CI run of ``fc5f345``, beside a
whole sign-off, took 199 s for it and 17 minutes in all.
