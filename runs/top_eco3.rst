.. ===========================================================================
.. top_eco3.rst : ECO 3, the ring's idle time-out, on both parts
.. ===========================================================================

=============================================
ECO 3: idle time-out of the ring, both parts
=============================================

1 Defect and change
===================

When no crossing opened for 17,920 cycles after a crossing opened in
cycle ``O``, the ring cleared every slot in cycle ``O + 17,920``. The
opening reaches the ring's idle count four cycles late (``OPEN_DELAY``:
the input register in ``trf_input`` and the accept path's three stages in
``trf_top``), and the count was preloaded so that the clear was asserted
in cycle ``O + 17,919``. An opening in cycles ``O + 17,915`` to
``O + 17,919`` arrived in the clear's cycle or later: it reloaded the
count, but ``written`` was cleared all the same, and the crossing of cycle
``O`` was lost to every later accept. With the input of the defect report
(LANES 2, ``ORBIT_LENGTH`` 3564, window 0 passing one jet pair, second
opening at ``O + 17,915``, accept at ``O2 + 76``) the packet read
0x00001064 (UNWRITTEN) with a zero bitmap, against 0x00000064 and the
bitmap expected. The delayed opening feeds the ring alone, so no other
unit takes a decision on it.

``eco/ring_idle.patch`` (ECO 3, specification sections 7.1 and 15)
restarts the count at 0 when ``crossing_open`` arrives, in place of
``OPEN_DELAY + 1``. The clear is still asserted when the count reaches
17,919, which is now in cycle ``O + 17,924``, so the slots become
unwritten in cycle ``O + 17,925``. Every opening up to ``O + 17,919``
arrives by cycle ``O + 17,923`` and restarts the count before the clear
is decided. An opening in cycle ``O + 17,920`` arrives in the clear's own
cycle and does not cancel it. The patch applies after ``fire_mask.patch``
(the grade) or after ``fire_mask.patch`` and ``overflow_fire.patch`` (the
1.41 GHz part), to copies in ``build/trf_top_1500_eco3/src`` and
``build/trf_top_eco3/src`` (``make eco3-src``).

A first form of the mend qualified the clear with ``crossing_open`` and
preloaded the count to 1, which lands the clear in cycle ``O + 17,924``.
Tried on both layouts (scratch runs, not kept), it put the far register
of ``crossing_open`` on the path to the 512 written bits through their
clear tree: setup -113.7 ps at SS on the 1.41 GHz part (``u_l1a_stage_3``
to ``u_ring.written[272]``, 265 ps of buffers from the register to the
ring before the clear's gate and 193 ps of the clear's tree after it) and
-52.6 ps on the grade. The form kept needs no new path from the opening:
only bits 0 and 2 of the count take ``AND NOT crossing_open`` at their
registers' D, on paths that already ran from the opening to the count.

2 Tests
=======

The model (``OPEN_DELAY``, ``IDLE_CLEAR = 17,925``) and 24 new model tests
(``model/tests/test_ring_idle.py``) give the rule: second openings at
``O + 17,914`` to ``O + 17,920``, reads on both sides of the clear, a
crossing that opens after a clear that it did not cancel, and a core
reset during the time-out. The case generator adds run ``ring_idle``, nine
chained episodes on the report's input (the second opening of each is the
first of the next, so the ``bcid`` steps by one from 0x064), 161,769
cycles; it fails its own generation unless the cases show both outcomes
at the clear. The table gives the headers of its packets in the
four-state simulator.

.. table:: Packets of run ring_idle

   =======  ===========================  ==========  ===============  ===============
   Episode  Second opening or read       ``bcid``    With ECO 3       Without ECO 3
   =======  ===========================  ==========  ===============  ===============
   1        second opening O + 17,914    0x064       0x00000064       0x00000064
   2        second opening O + 17,915    0x065       0x00000065       0x00001065
   3        second opening O + 17,916    0x066       0x00000066       0x00001066
   4        second opening O + 17,917    0x067       0x00000067       0x00001067
   5        second opening O + 17,918    0x068       0x00000068       0x00001068
   6        second opening O + 17,919    0x069       0x00000069       0x00001069
   7        second opening O + 17,920    0x06A       0x0000106A       0x0000106A
   8        read at O + 17,926           0x06B       0x0000106B       0x0000106B
   9        read at O + 17,925           0x06C       0x0000006C       0x0000106C
   =======  ===========================  ==========  ===============  ===============

The column without ECO 3 was read from the 1.41 GHz part's copy with the
patch's RTL hunk reversed, which leaves the model, the cases and the
bench of ECO 3: the run failed with 12 mismatches (the header and bitmap
beat of episodes 2 to 6 and 9). With ECO 3 all thirteen runs pass in both copies in the
four-state simulator (``make bench-eco3``, ``make GRADE=1500 bench-eco3``).

``ring_idle`` is not among the sign-off bench's runs. The command takes
twelve runs at most and repeats them for gate simulation and mutants, and
nine time-outs of 17,920 cycles each do not fit that. The project's bench
and CI run it. Five faults of the change are planted
(``tests/cases/faults/eco3_*.patch``): the old restart value, a clear one
cycle late, bit 0 or bit 2 of the old restart value kept, and the count's
clock enable without the opening. Each fails ``ring_idle`` (``make
bench-eco3-faults``), and all but the late clear also fail ``orbit``, so
four of them stand in sign-off's ``faults`` check.

3 The 1.41 GHz part: metal-only on ECO 2
========================================

``flow/eco3/eco.tcl`` finds every object by query on ECO 2's final
database: ``u_l1a_stage_3.control_out[1]`` (``crossing_open``, whose
register gives its complement), the true opening as an inverter's output
after that register's buffers, and the D nets of ``u_ring.idle_count[0]``
and ``[2]``. Each D net becomes D AND NOT open as NOR(NOT D, open): a
spare INV on the old driver's output, which moves to a net of its own,
and a spare NOR2 with the true opening back onto the D net. Both spares
come from the free group nearest to the old driver. On ECO 2's layout the
D drivers are ``_57367_`` (OA21x2) and ``_57371_`` (AO32x1), the true
opening ``_14588_``, and the spares those of groups 63 and 60.

4 The 1.50 GHz grade: functional patch
======================================

The grade's top has no spares. ``flow/eco3/patch_grade.tcl``, sourced by
ECO 1's patch stage (``flow/eco1/eco.tcl``) in place of a generated
patch, finds the same objects by query and adds one AND2x2 on each D net
with the nearest buffered copy of the opening's complement (``net504``).
ECO 1's stage places the new gates beside their inputs, legalizes them
alone with every start cell locked, repairs only the patch, routes the
changed nets and fills. ECO 1's generated patch (``flow/eco/cone_patch.py``)
was tried first on the grade's final netlist: it found no net that equals
the mended clear term and copied the D logic of all 512 written bits (589
gates), so the patch is written by hand and proved by equivalence.

5 Bounds
========

Both were derived before the sign-off runs, from the cones above and the
trial layouts of the first form, and written into the configurations as
goals. The 1.41 GHz part: no cell added, removed, resized or moved, and
at most 30 nets rerouted (for each bit the old driver's output, its
complement and the D net, the true opening, the tie nets of the groups
taken, and up to two neighbours each). The grade: at most 6 cells added
(two gates and up to two buffers or repair cells each), none removed or
resized, and at most 20 nets rerouted.

6 Mask layers of the 1.41 GHz part's revision
=============================================

``make layers-eco3`` (``flow/eco2/gds_layers.py``) compares ECO 2's GDS
with ECO 3's, layer by layer. No standard cell, filler, tap, tile or SRAM
differs; 83 via cells differ (``VIA12`` to ``VIA56``).

.. table:: Layers whose shapes changed (ECO 2 against ECO 3)

   ==========  ================  ======================================
   Layer       Wires, XOR (um2)  Via cells placed apart
   ==========  ================  ======================================
   M1          0                 yes (``VIA12`` pads)
   V1          0                 yes
   M2          0.07              yes
   V2          0                 yes
   M3          0.33              yes
   V3          0                 yes
   M4          0.56              yes
   V4          0                 yes
   M5          0.70              yes
   V5          0                 yes
   M6          0.04              yes
   V6 to M9    0                 no
   ==========  ================  ======================================

The revision's mask set is M1 to M6 and V1 to V5, 11 layers, of which M1
only for the pads of the first vias.

7 Layouts and sign-off
======================

The two layout runs below were made in the development build at 8
threads on the release 1.4 layouts, which this build rebuilt identically
(the grade top's routed repair at +16.5 ps and +11.0 ps, the spare base's
at +31.6 ps and +12.0 ps, as recorded). The flow's figures are its routed
timing with the skew bound and its own crossing allowances.

.. table:: ECO 3 layout runs

   ===============  ==============================  ===============================
   Figure           ``top_eco3_1`` (1.41 GHz)       ``top_eco3_1500_1`` (grade)
   ===============  ==============================  ===============================
   Cells            4 spares taken, none changed    2 AND2x2 added, none moved
   Nets rerouted    9                               5
   Router DRC       0, 0 unrouted                   0, 0 unrouted
   Flow setup, SS   +1.2 ps (ECO 2's fire path)     +17.7 ps
   Flow hold, FF    +3.7 ps (crossing, with bound)  +10.2 ps
   Count paths      +75.6 and +84.3 ps (bits 2, 0)  +107.8 ps (bit 2)
   Global route     11 tracks of the reserve        15 tracks of the reserve
   ===============  ==============================  ===============================

Sign-off runs ``eco3_signoff_1`` and ``eco3_1500_signoff_1`` are whole
runs with ``--record``, side by side, after the tiles' whole runs (SIGNOFF
PASS, 27 and 28 checks, with their recorded figures):

.. code-block:: text

   SIGNOFF PASS trf_top_eco3: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS trf_top_1500_eco3: 31 passed; not applicable: antenna, rebuilt, record

.. table:: Sign-off figures of the ECO 3 tops

   ========================  ======================  ======================
   Figure                    ``trf_top_eco3``        ``trf_top_1500_eco3``
   ========================  ======================  ======================
   Setup, SS                 +17.7 ps                +18.9 ps
   Hold, FF                  +4.0 ps                 +8.8 ps
   Static drop               1.80%                   1.87%
   Power, workload at TT     153.7 mW                156.9 mW
   Cells added / removed     0 / 0                   2 / 0
   Cells resized / moved     0 / 0                   0 / 0
   Nets rerouted             9 (at most 30)          5 (at most 20)
   Faults caught             8 of 8                  8 of 8
   Lines / branches          99.8% / 99.3%           99.8% / 99.3%
   Mutants, all / control    100% / 100%             100% / 100%
   ========================  ======================  ======================

The 1.41 GHz part's worst hold is the crossing from ``u_axil.request_data``
into ``u_req_stage_0`` at FF, which now carries the 20 ps bound; ECO 2's
+10.9 ps was read without it. Its setup is ECO 2's, and the change's own
paths lie far from it. The grade's figures equal its release 1.4 top's.

8 Skew between the clock pins
=============================

``make clock-skew-eco3`` times the crossing paths on each run's SS and FF
parasitics with the constraints that carry the bound, and adds the
bound to the worst slack that each direction of skew eats.

.. code-block:: text

   trf_top_eco3
   corner   axil      skew_ps  bound by
   ss       early        89.4  clk->axil_clk setup slack +69.4 ps over the bound of 20.0 ps
   ss       late         47.0  clk->axil_clk hold slack +27.0 ps over the bound of 20.0 ps
   ff       early        24.0  axil_clk->clk hold slack +4.0 ps over the bound of 20.0 ps
   ff       late         66.3  clk->axil_clk hold slack +46.3 ps over the bound of 20.0 ps

   trf_top_1500_eco3
   ss       early        47.0  clk->axil_clk setup slack +27.0 ps over the bound of 20.0 ps
   ss       late         61.8  clk->axil_clk hold slack +41.8 ps over the bound of 20.0 ps
   ff       early        32.8  axil_clk->clk hold slack +12.8 ps over the bound of 20.0 ps
   ff       late         70.0  clk->axil_clk hold slack +50.0 ps over the bound of 20.0 ps

The bound of 20 ps sits 4.0 ps inside the 1.41 GHz part's early limit at
FF, the thinnest figure of the release. Its fault run fails on a hold
slack made negative and on a missing figure.
