.. ===========================================================================
.. mutants.rst : ring and orbit survivors of the top's mutant draw
.. ===========================================================================

=====================
Run mutants
=====================

1 Survivors
===========

The sign-off mutant draw of ``trf_top`` caught 25 of 30 mutants over all
modules, one short of the bar of 26. Five survivors were in the ring's
written bits and in the spine stages of ``ORBIT_LENGTH``. The draw mutates
one bit of the ring's unrolled clear, so its netlist was read for the slot
of each: 326 for survivor 1 and 96 for survivor 25.

.. table:: Survivors

   ====  ==========================  ===================================================================
   No.   Place                       Change
   ====  ==========================  ===================================================================
   1     ``rtl/trf_ring.sv:182``     clear of a range that does not wrap stuck at 0, slot 326
   12    ``rtl/trf_spine_stage.sv``  ``u_orbit_stage_0.control_out`` inverted
   21    ``rtl/trf_data_stage.sv``   ``u_orbit_stage_1.data_out[3]`` stuck at 1
   22    ``rtl/trf_ring.sv:176``     ``u_ring.after_head[370]`` stuck at 1
   25    ``rtl/trf_ring.sv:182``     ``range_clear && after_head`` stuck at 1, slot 96
   ====  ==========================  ===================================================================

2 Tests
=======

The ``orbit`` run was extended by three parts after its idle time-out.
The run grew from 20,920 to 24,720 cycles.

* A core reset puts the head at slot 0. A first lap writes slots 0, 15,
  16, 31, 32, 96, 100, 326, 369, 370, 371, 400, 495, 496 and 511. A second
  lap wraps to slot 14, skips slots 15 to 32 (two block edges), skips 34 to
  368 (ending just before 370), steps to 370, skips 371 to 399 and wraps
  from 400 to 10. After each write, accepts read the skipped slots of the
  earlier lap, which must be UNWRITTEN, and the slots just outside each
  skip, which must stay GOOD.
* ``ORBIT_LENGTH`` is switched between 1024 and 3564 twenty times, with a
  read one cycle before the new length counts and five and six cycles
  after. The accepts (1030 behind a head of 1034, and 1000 behind a head
  of 5) are STALE at only one of the two lengths.
* An orbit of 1024, whose bit 3 is clear, with a wrapping step from 1020
  to 5 and accepts at ages 511 and 512, at 1023 and at ``bcid`` 1024 to
  1031.

3 Results
=========

Each mutant was applied by hand to a copy of the RTL and built with
Verilator as in ``tb/README.rst``. The unchanged RTL passes every run.
Each mutant fails the ``orbit`` run, as listed below with its first
mismatch (header beats, status in bits 13:12).

.. table:: Mutated copies, run orbit

   ====  ==========  ====================================================================
   No.   Result      First mismatch (cycle, expected header, header seen)
   ====  ==========  ====================================================================
   1     BENCH FAIL  21785, 0x1346 (838 UNWRITTEN), 0x0346 (GOOD)
   12    BENCH FAIL  22952, 0x2406 (1030 STALE), 0x1406 (UNWRITTEN)
   21    BENCH FAIL  22866, 0x2406 (1030 STALE), 0x1406 (UNWRITTEN)
   22    BENCH FAIL  21070, 0x0172 (370 GOOD), 0x1172 (UNWRITTEN)
   25    BENCH FAIL  21025, 0x0060 (96 GOOD), 0x1060 (UNWRITTEN)
   ====  ==========  ====================================================================

4 Open
======

The model applies a new ``ORBIT_LENGTH`` to reads from the cycle in which
the write is performed, and the design from five cycles later. Reads at
offsets 0 to 4 fail on the unchanged RTL, so the run leaves them out.
Section 7.2 of the specification takes the length as it stood seven
cycles before the read cycle, which agrees with neither. The model or the
specification must be settled before reads in that gap can be tested.
The mutant draw itself was not run again.
