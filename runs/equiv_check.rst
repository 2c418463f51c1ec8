.. ===========================================================================
.. equiv_check.rst : equivalence of the last netlists with the RTL
.. ===========================================================================

==========================
Run equiv_check
==========================

1 Purpose
=========

``make equiv-tile`` and ``make equiv-top`` prove the last netlist of each
level equal to its RTL, and CI runs both. The tile's netlist is the routed
one (``final/trf_tile.v``). The top is only placed, so its netlist is
written from the placed database. Scan is held off on both sides:
``scan_en`` is 0 and ``scan_out`` is taken out of the reference and out
of a copy of the netlist. Registers are free, so copies and moves made in
layout are accepted, and every power-up of the netlist must act as one of
the RTL. In the top, the sixteen ``trf_tile`` instances and the eight
``fakeram_256x128`` macros are compared at their pins, from their Liberty
views, as in synthesis. The top has two clocks (``clk`` and ``axil_clk``),
so its check runs without the pulse and crossing guard, and the crossing
is left to timing. Each check runs on 4 threads with a budget of 600 s.
Only a proof passes: a difference, no answer, a refused input or a
time-out fails the target.

The layout stitches the chains through the tiles, so each tile's
``scan_in`` pins are driven by top flops in the netlist and by the top's
``scan_in`` port in the RTL. The netlist copy connects them as the RTL
does. This is sound because ``equiv-tile`` proves that the tile ignores
``scan_in`` while ``scan_en`` is 0. The chains themselves are covered by
the scan shift simulation.

2 Results
=========

The runs below were made on the netlists in the build folders and the RTL
as committed in 636f62f (last change of the tile's RTL in fbb8a73, of the
top's in 4507279). The top's database was placed from that RTL. The time
is the wall time of the checker alone. The reference, the netlist copy
and, for the top, the netlist writing add about 5 s.

.. table:: Equivalence of the last netlists

   =====  ==========================  ============  ==========  ===========  =========  ========
   Level  Netlist (sha256)            Registers     Outputs     Box pins     Verdict    Time
   =====  ==========================  ============  ==========  ===========  =========  ========
   tile   routed, 7efa27743cab        5,302/5,295   29          --           equal      19 s
   top    placed, db d73076f2cb2b     8,945/8,944   192         3,560        equal      23 s
   =====  ==========================  ============  ==========  ===========  =========  ========

Registers are counted as reference/netlist. The checker's verdict lines:

::

   equiv trf_tile: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode
     replace, with registers free (not paired one to one), assuming inputs held at
     constants: scan_en=0; the golden powers up in whatever state serves
   equiv trf_top: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0;
     the golden powers up in whatever state serves; control_rule: off (glitches on clocks
     and resets are not looked for); boxes, compared at their pins alone: 24

3 Fault runs
============

``make equiv-tile-fault`` and ``make equiv-top-fault`` copy the checked
netlist with one ``AND2x2`` changed to ``OR2x2``, the one nearest to the
registers of lane 0 in the tile and of the union in the top, and pass only
when the checker proves a difference (exit 1). Both did:

::

   netlist_copy: AND2x2_ASAP7_75t_SL _28461_ is now OR2x2_ASAP7_75t_SL
   Found difference for PO: ret_eta_hi[2] (index 0)
   equiv trf_tile: exit 1 in 129 s

   netlist_copy: AND2x2_ASAP7_75t_L _59757_ is now OR2x2_ASAP7_75t_L
   Found difference for PO: fire_valid (index 0)
   equiv trf_top: exit 1 in 128 s

.. table:: Checked netlists and changed copies

   =====  ==================  =================  ==================
   Level  Netlist             Verdict (exit)     Time
   =====  ==================  =================  ==================
   tile   routed              equal (0)          19 s
   tile   one AND made OR     different (1)      129 s
   top    placed              equal (0)          23 s
   top    one AND made OR     different (1)      128 s
   =====  ==================  =================  ==================

4 Trial runs of the top
=======================

The first top run failed in 66 s with a difference at
``u_tile_w0.scan_in[2]``, the stitched chain described above, and with
1,823 unpaired registers, because the reference was read from the RTL in
the work tree, which had moved on from the placed netlist. The tile's
``scan_in`` pins were then connected as in the RTL, and the reference was
read from the committed RTL that the netlist was built from.

The second run gave no answer (exit 2) after 528 s of its 600 s budget.
The tile was a black box written from its RTL, but the synthesis stages
that guide the search name ``trf_tile`` as a cell of its Liberty view, so
none of them could be read. With the tile's view given to both the
reference and the check, as in synthesis, the stages served and the
proof took 23 s.

.. table:: Top runs

   ======================================  ================  ========
   Setup                                   Verdict (exit)    Time
   ======================================  ================  ========
   work-tree RTL, stitched tile scan_in    different (1)     66 s
   tile box from RTL, stages unread        no answer (2)     531 s
   tile Liberty view, stages read          equal (0)         23 s
   ======================================  ================  ========

5 Not checked
=============

The scan path is not proved, since ``scan_en`` is held at 0. The crossing
from ``clk`` to ``axil_clk`` and pulses on clocks and resets are not
checked at the top. The tiles and SRAMs are compared at their pins only,
so the top's proof rests on ``equiv-tile`` for the tile. The top's RTL is
being pipelined, and the placed netlist of these runs predates that work:
the top must be checked again once its flow has run on the new RTL, and
``TOP_LAST_STAGE`` in ``flow/equiv.mk`` must name ``route`` once the top
is routed.
