.. ===========================================================================
.. bench_mutants.rst : bench runs for the top's three control survivors
.. ===========================================================================

==========================================
Bench runs for the top's control survivors
==========================================

1 Survivors
===========

The mutant draw of ``top_signoff_2`` caught all 30 mutants of the whole
draw and 17 of the 20 in control logic (85.0%, against a bar of 70%). The
three survivors are listed below as the draw named them.

.. table:: Control survivors of top_signoff_2

   ===  =============================  ==================================================================
   No.  Place                          Change
   ===  =============================  ==================================================================
   93   ``rtl/trf_regs.sv:141``        ``!window_rst_n[w]`` stuck at 0 in the gate enable of window 2,
                                       word 4 (``north_rst_n`` stuck at 1)
   97   ``rtl/trf_accumulator.sv:71``  ``{1'b1, box_phi_lo} <= entry_phi_end[e]`` stuck at 0 in lane 0
                                       of ``u_tile_w0``, in the logic of ``merged_phi_end``
   102  ``rtl/trf_regs.sv:141``        the same as 93 in window 5, word 2
   ===  =============================  ==================================================================

2 Cause
=======

The register file keeps its own copy of every window word, which reads
return and which a write with cleared strobes merges with. Each word's
flops are clock gated, and the gate opens on a write of that word or on
the window's reset. With the reset taken out of the enable, the word keeps
its value through ``rst_n``. The ``reset_core`` run checks after each
reset that the tiles' windows are cleared, through the fired bits, but it
reads back only word 0 of window 0, so a stale copy in the register file
was never seen.

The compare of line 71 is true when a box starts in the part of an entry's
arc that lies past the phi seam (an entry over cells 29 to 2 and a box
starting at cell 1). The draw does not say which of the four entries it
took. Copies of the RTL with the compare stuck at 0 in lane 0 of
``u_tile_w0``, one entry at a time, failed the ``merges`` run for entries
0 and 1 and passed it for entries 2 and 3 when the overlap test and the
merged arc were both changed. With only the merged arc changed, they
failed it for every entry. No run placed a merge across the seam in
entries 2 and 3.

3 Tests
=======

Two runs were added to the top's bench, both written by
``tests/gen_cases.py``:

* ``reset_window`` writes every window word, then writes all 40 again in a
  rotated order with ``rst_n`` alone acting after 15 or 16 of them are
  taken, at six phases of the 12-cycle write spacing, with crossings every
  35 cycles. The next write is taken in the first cycle that the
  specification allows after the reset.
  All 40 words are then read back, and seven are written in one byte and
  read back before a commit. Over the six episodes every word is one that
  was written before the reset and not after it.
* ``seam`` runs seven box sequences through each of the 32 lanes. Entries
  that wrap take boxes that start past the seam, boxes that wrap take
  entries that start on either side of it, one merge closes the whole
  ring, and boxes far off in eta fill the entries below, so that the seam
  merge falls in each of the four entries.

The first version of ``reset_window`` failed on the unchanged RTL. The
model let the register slave give a handshake in cycle ``n + 3`` after a
core reset sampled in cycle ``n``, where the specification and the RTL
give none. The model now starts no transaction once the reset is sampled,
and a model test covers every phase. No other case changed with it.

Both runs were tried on copies of the RTL with each mutant applied by hand
and built with Verilator. The results are listed below.

.. table:: Hand-applied mutants, Verilator

   =====================================================  =================  ==============  ===============
   Mutant                                                 Copies             reset_core      New run
   =====================================================  =================  ==============  ===============
   window reset out of one word's gate enable             40 (every word)    PASS (w2.4,     FAIL, all 40
                                                                             w5.2)           (reset_window)
   line 71 stuck at 0, overlap test and merged arc        128 (32 lanes,     --              FAIL, all 128
                                                          4 entries)                         (seam)
   line 71 stuck at 0, merged arc only, lane w0.0         4 (entries)        --              FAIL, all 4
                                                                                             (seam)
   =====================================================  =================  ==============  ===============

4 Sign-off draw
===============

Sign-off's mutants check was run alone on the top at commit ``2e09bfe``
(``--only mutants -j 4``, 1,893 s). It drew the same 50 mutants as
``top_signoff_2`` and caught all of them:

.. code-block:: text

   100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   93,control,caught,test=reset_window,"rtl/trf_regs.sv:141: ... g_window[2].g_word[4].u_word_gate.enable"
   97,control,caught,test=seam,"rtl/trf_accumulator.sv:71: ... u_tile_w0.g_lane[0].u_lane.u_acc.merged_phi_end"
   102,control,caught,test=reset_window,"rtl/trf_regs.sv:141: ... g_window[5].g_word[2].u_word_gate.enable"

The figures before and after are compared below.

.. table:: Mutant figures of the top

   ====================  ====================  ====================
   Figure                top_signoff_2         commit 2e09bfe
   ====================  ====================  ====================
   All, caught           30 of 30 (100%)       30 of 30 (100%)
   Control, caught       17 of 20 (85.0%)      20 of 20 (100%)
   Survivors             93, 97, 102           none
   Bench runs            10                    12 (the most allowed)
   ====================  ====================  ====================

5 Coverage
==========

Sign-off's coverage check was run alone on the same commit, with the two
branches of ``trf_axil`` that only a protocol violation reaches left out
(``signoff/trf_top.toml``). It passed:

.. code-block:: text

   exclude/trf_axil/state_<=_write_take_?_WAIT_:_IDLE; | this exclusion matches 2 points
   exclude/trf_axil/state_<=_read_take_?_WAIT_:_IDLE; | this exclusion matches 2 points
   lines | 99.796 % (at least 90), 977 of 979 covered
   branches | 99.286 % (at least 90), 278 of 280 covered

An exclusion matches the text of a line, so each one also leaves out the
arm of its ``?:`` that a transfer takes, which the bench covers. An
exclusion that named only the idle arm matched nothing and failed. The
points still not covered are the ``default`` of the slave's state machine
and the ``else`` of ``box_valid`` in the accumulator, whose clock gate
opens only for a box, a clear or the reset.

6 Open
======

The draw was run on the RTL only. The two new runs have not been run on
the synthesized or routed netlists, which sign-off's ``gatesim`` check
does in a whole run. The twelve runs take 18 s together in Verilator,
against sign-off's limit of 40 s.
