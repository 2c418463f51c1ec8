.. ===========================================================================
.. tile_bench.rst : tile testbench at one, two and three lanes
.. ===========================================================================

=====================================
Tile testbench at LANES 1, 2 and 3
=====================================

1 Run
=====

``make tile-test`` generates the tile's cases again, compares them with
``tests/cases/tile``, then builds ``tb/trf_tile_tb.sv`` around ``trf_tile``
once for each lane count and runs its six runs. The bench drives the
tile's ports as the top does and compares every return beat, its cycle and
the fixed latency from beat 7 to ``ret_last`` with the model. The record
below is of commit ``2076480``.

The results are listed below, one row for each lane count. Every run of
every lane count passed with no mismatch.

.. table:: Results of make tile-test

   =====  =======  =======  =====  =========  ==========  =============  ==========
   LANES  Latency  Returns  Boxes  Overflows  Mismatches  Build and run  Simulation
   =====  =======  =======  =====  =========  ==========  =============  ==========
   1      46       448      831    28         0           13.0 s         0.11 s
   2      35       452      1,775  27         0           14.9 s         0.11 s
   3      34       452      2,647  32         0           16.0 s         0.07 s
   =====  =======  =======  =====  =========  ==========  =============  ==========

Latency is in clock edges, from the edge that samples beat 7 to the edge
that samples ``ret_last``, and agrees with ``ceil(31 / LANES) + 11 + 4
LANES``. At one lane the crossings 35 cycles apart of run ``spacing``
return every box of their own objects, so all 31 pairs end before the next
crossing's swap. The commit run put a commit at each offset from -10 to
+10 cycles of a beat 7 in three groups of type pairs: each commit went to
that crossing up to offset 0 and to the next one from offset +1, and no
pair saw the other set. This includes the previous crossing's last pairs
at one lane, which reach the window compare after the next swap.

2 Fault runs
============

Three copies of the RTL, each with one change in ``build/tile-tb/``, were
run with ``TILE_BENCH_SOURCE`` pointing to them. The table below lists them.

.. table:: Fault runs

   ===============  =============================================  =======  =============================
   Copy             Change                                         LANES    Result
   ===============  =============================================  =======  =============================
   ``fault-late``   active windows taken one cycle later (one      1        FAIL, 57 mismatches
                    more stage on the commit delay line)
   ``fault-early``  active windows taken five cycles earlier       1, 2, 3  FAIL at 1 (22), PASS at 2, 3
                    (``apply`` from the first stage of the line)
   ``fault-edge``   a commit in the cycle of the swap left for     2        FAIL, 3 mismatches
                    the next crossing
   ===============  =============================================  =======  =============================

The first failing lines of ``fault-late`` are below. The crossing of beat 7
at cycle 280 is the first that carries a commit, and the first pair of the
lane compared against the windows that were active before it. The same
happens to the first pair of every committed crossing after it.

.. code-block:: text

   MISMATCH run commit LANES 1 cycle 323: crossing of beat 7 at 280: box eta 3-12 phi 17+18, expected 0-13 25+31
   MISMATCH run commit LANES 1 cycle 396: crossing of beat 7 at 350: overflow 0 fired f1, expected 0 f0
   RUN commit   LANES 1 cycles 9600  returns 262  boxes 507   overflows 11  latency 46 mismatches 51
   BENCH FAIL
   make: *** [flow/verify.mk:83: tile-test-1] Error 1

``fault-early`` is case S4 of the design review. The previous crossing's
last pair of type pair (2, 3) then passes window 7 of the new set, so the
fired bits of that crossing read ``8f`` instead of ``0f``. This fails at one
lane only, because at two and three lanes the last pairs have passed the
compare long before the next swap. ``fault-edge`` fails only on the three
commits at offset 0, once for each group.

The copy taken four cycles earlier passes at every lane count, because the
last pair at one lane is compared at the edge on which that copy is
loaded. The active copy has no margin on the late side, and four cycles on
the early side.

3 Open points
=============

The specification gives no reset timing at the tile's ports. The bench
leaves the returns unchecked for three cycles after ``rst_n`` is first
sampled low and requires them to be 0 from the fourth. The tile drops a cfg
write sampled in the first two cycles after ``rst_n`` is first sampled high.
A copy of the reset run with the first write one cycle earlier showed this. In a top-level run with a window write at the earliest handshake
after a core reset, the write reached tile 0 five cycles after its
``rst_n`` was first sampled high, so it was kept.

Every pair of a crossing cannot pass at once, because tile 0 has pairs of
nine type pairs and the other tiles of ten, against eight windows. Run
``spacing`` opens windows on the eight type pairs with the most pairs, and
chooses objects so that the final pair of every lane, at every lane count,
changes the tile's result both when it is lost and when it reads the next
crossing's objects.

The bench was run in Verilator only. The four-state simulator was not run
on it.
