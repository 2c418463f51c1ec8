.. ===========================================================================
.. top_sram_clock.rst : top rerun with the SRAM clocks on ungated leaves
.. ===========================================================================

=====================
Run top_sram_clock
=====================

1 Cause
=======

The equivalence check of the routed top of ``top_guide_route`` against
the RTL failed at an SRAM clock pin:

::

   Found difference for PO: u_sram_r0_c0.u_macro.clk (index 0)
   diagnosis: suspect: g_rows[0].g_delay[3].u_bc_stage.control_out$_DFF_P_ ...
   equiv trf_top: NOT-EQUIVALENT (exit 1)

The clock tree step takes the SRAMs' clock pins off the clock net and hangs
each on the register leaf nearest it after the tree is built. It skipped
leaves driven by a clock gate, but not leaves a few tree buffers below a
gate, so ``u_sram_r0_c0`` was clocked through the clock gate of a
broadcast stage and would have run only in that stage's cycles.

2 Fix
=====

``flow/top/cts.tcl`` now follows each candidate leaf up through tree
buffers to the ``clk`` port and takes only leaves that reach it with no
clock gate on the way (61 of the 803 flop leaves). The top was rerun from
the clock tree stage at commit ``37775a6``, eight threads, with the tile's
views of the same content as before.

3 Result
========

The routed top is now proved equal to the RTL (``make equiv-top``, 16 s).
Timing moved as below (SS and FF, extracted, from ``make timing-top``).

.. table:: Routed top before and after

   ====================  =========  =========  ========  ========  ========  =====
   Run                   Setup SS   TNS SS     Hold SS   Hold FF   Overflow  DRC
   ====================  =========  =========  ========  ========  ========  =====
   top_guide_route       -82.2      -3,806     +6.7      -2.8      542       0
   top_sram_clock        -126.0     -5,116     +11.9     +4.2      548       0
   ====================  =========  =========  ========  ========  ========  =====

The worst setup paths are the same family in both runs: from
``u_req_stage_1.control_out[0]`` to the register file's window clock gates,
445 um apart. The SRAM clocks now hang on leaves further from their pins
(4 to 43 um), which moved the tree's balance; hold at FF is met again. The
setup miss, the reserve overflow, flat timing and the clock arrivals at
nine tiles stand in ``signoff/pending``. Nothing else was changed in this
run, and no timing repair ran on the routed wires.
