.. ===========================================================================
.. design_review.rst : review findings of the plan and their fixes
.. ===========================================================================

======================================
Baalbek-TRF design review findings
======================================

1 Findings
==========

The plan was reviewed before the RTL was written, by working concrete cases
through it. Each finding below has its failing case, its severity, the fix
that is now in the specification, and the test or run that covers it. No
target was relaxed. Runs of the testbench are named by their plusarg
(``test=NAME``).

.. table:: Review findings

   =====  ==========================================================  ========  ==========================================================  ==========================================
   ID     Failing case                                                Severity  Fix                                                         Covered by
   =====  ==========================================================  ========  ==========================================================  ==========================================
   R1     A 16-beat crossing closes at cycle 15 and a 1-beat one      function  A crossing closes exactly 16 cycles after it opens, and     ``test=beats``, ``test=workload``
          35 cycles later closes at 35: the closes are 20 cycles      at 1      every later step is a fixed offset from the close (2.2).
          apart, and at one lane the 31-cycle pair issue overruns.    lane      Worst latency is 73 cycles at 2 lanes and 84 at 1.
   R2     A core reset released in mid-crossing leaves the jets out   function  After a reset the input waits for 16 idle cycles before    ``test=reset_core``
          of step with the other streams for good.                              it opens a crossing; beats with another ``bcid`` or
                                                                                outside the window are dropped and counted (2.2, 2.3).
   R3     Window writes reach tile row 7 before row 0, and a          function  Shadow and active windows in every tile; a commit is      ``test=commit``
          two-word window is half-written between writes, so one               copied at one common swap, and the specification names
          crossing sees mixed windows.                                          the first crossing that uses it (9.3).
   R4     A clock gate on the accumulator entries, enabled by the     timing    Entries update through a data multiplexer; only the      accumulator path group at placement and
          loop's own selection, costs 50 to 75 ps of the loop.                  lane's accumulator as a whole may be gated by the          routing in every tile instance
                                                                                registered box-valid of the stage before (5.1).
   R5     A clock-gated group gets no clock while its synchronous     function  Each gate's enable is its group's enable OR its reset.   four-state reset simulation;
          reset is asserted, so it keeps old (or unknown) values.                                                                          ``test=reset_core``
   R6     A registered ``scan_en`` is itself shifted, so after one    scan      ``scan_en``, ``scan_in`` and ``scan_out`` bypass the port   CI scan check; scan shift simulation
          shift clock the SE pins follow chain data.                            registers at both levels; ``scan_en`` is a buffered tree.
   R7     A registered ``rdo_ready`` or AXI ready makes each beat or  function  Outputs come from registers and a handshake input may     ``test=readout``, ``test=axil``
          response appear twice.                                                drive its interface's load enables within the cycle.
   R8     The SRAM block (336 um) does not fit beside tile rows 4 to  floorplan The SRAM block sits beside rows 3 to 7, 250 to 586 um      CI floorplan check; placement and global
          7, leaving a 1.28 um spine beside it.                                 below the north edge, with a 39 um south band.             route of the top
   R9     Ring addressing by ``bcid`` fails at an orbit wrap: an      function  A 9-bit crossing count advanced by each crossing's step    ``test=accepts``
          accept at age 14 is computed as age 546 and called stale.             modulo ``ORBIT_LENGTH``; the slot follows from the age
                                                                                (7.1, 7.2).
   R10    Two chains per tile give top chains of about 2,100 flops,   scan      Three chains per tile, 48 core chains and one            CI scan check
          over the 2,000-flop limit.                                            ``axil_clk`` chain at the top.
   =====  ==========================================================  ========  ==========================================================  ==========================================

2 Second review
===============

A second reading of the plan found the cases S1 to S6 below. Each held for
the plan and is answered in the specification. S7 was found while the
model's tests were written, and changed the pair schedule of the plan.

.. table:: Second review findings

   =====  ==========================================================  ========  ==========================================================  ==========================================
   ID     Failing case                                                Severity  Fix                                                         Covered by
   =====  ==========================================================  ========  ==========================================================  ==========================================
   S1     A window write after a commit but before the copy changes   function  ``COMMIT_PENDING`` is set from the commit until the fired  ``test=commit``
          the shadow, so the committed set goes active with one                 bits of the first crossing that uses it; window writes
          word of the next set.                                                 and commits meanwhile get SLVERR (9.3).
   S2     A full accept queue loses an accept, and every later        function  Every packet starts with a header beat holding ``bcid``,   ``test=readout``
          packet is taken as the answer to the one before.                      status and the count of lost accepts; the queue holds
                                                                                16 (7.2, 7.3).
   S3     An accept waits while a crossing 512 later rewrites its     function  Status and bitmap are taken in one read cycle against one  ``test=accepts``
          slot, and the new bitmap is sent as the old one.                      state of the ring; a same-row write goes first (7.2).
   S4     At one lane, the last pairs of a crossing reach the window  function  The active copy is timed so that the new crossing's first   tile unit bench at ``LANES = 1``; the
          compare after the next swap has copied a new commit.                  pair is the first to see it (9.3).                         top-level bench runs at the default
   S5     After an idle orbit, a step of 3,569 crossings reads as 5,  function  Slots become unwritten 17,920 cycles after the last        ``test=accepts``
          and old bitmaps look recent.                                          opening (7.1).
   S6     A late beat 20 cycles after an opening opens a false        function  No beat opens a crossing within 35 cycles of an opening;   ``test=beats``
          crossing and cuts the next good one short.                            beats in cycles 16 to 34 are dropped and counted (2.2).
   S7     With each tile taking two whole rows of the pair triangle,  function  Tile ``t`` takes the pairs ``16p + t`` in row order, so   ``test=lanes``, ``test=overflow``
          every box of a lane contains the cell of one of two                   that a lane sees pairs of many objects (4.1); the pair
          objects, so at most two accumulator entries are used and              issue computes row and column from the pair number.
          the overflow of the specification can never occur.
   =====  ==========================================================  ========  ==========================================================  ==========================================
