.. ===========================================================================
.. release_1_4.rst : release 1.4, the spare base, ECO 2 and the grade
.. ===========================================================================

=================
Release 1.4 runs
=================

1 What release 1.4 ships
========================

``make signoff`` signs off five levels: ``trf_tile``, the spare-cell base
``trf_top_spare``, ECO 2 on the base ``trf_top_eco2``, and the grade's
``trf_tile_1500`` and ``trf_top_1500``, each with ``--record``, and then
the project's own checks on each (``flow/signoff.mk``). The release 1.1
and ECO 1 tops are still built, since the base's and the grade's frozen
checks start from the ECO 1 top's final DEF, and ``make
signoff-release-tops`` signs them off.

2 What was run
==============

Run ``release_1_4`` is ``make signoff`` in a clean clone of ``58e4c62``
with an empty build folder, from 15:37 to 18:09 UTC (151 minutes, 898
disk samples every 10 s in ``build/signoff_disk.txt``). The build folder
started empty and peaked at 22.9 GB (17:43), the planted copies of ECO 2's
faults check at 2.13 GB in ``/var/tmp``, and the file system rose by
33.4 GB with every other process on it counted. The free-disk check
passed at its start against its need of 26 GB and 3 GB of copies.

.. table:: Sign-off runs of run release_1_4

   =================  =========================================  ===================================
   Configuration      Verdict                                    Own checks after it
   =================  =========================================  ===================================
   ``trf_tile``       SIGNOFF PASS, 27 passed                    reset check, scan, route check,
                                                                 equivalence: pass
   ``trf_top_spare``  SIGNOFF PASS, 30 passed                    scan, route check, levels,
                                                                 equivalence, views, lane monitor,
                                                                 supply pins and fault run: pass
   ``trf_top_eco2``   SIGNOFF PASS, 31 passed (run again, see    model tests, reset check, scan, route
                      below)                                     check, levels, equivalence and its
                                                                 fault run, views, metal-only check
                                                                 and its fault run, bench (32 of 32
                                                                 lanes), supply pins: pass (1,332 s)
   ``trf_tile_1500``  SIGNOFF PASS, 28 passed                    as the grade's: pass
   ``trf_top_1500``   SIGNOFF PASS, 30 passed                    as the grade's: pass
   =================  =========================================  ===================================

ECO 2's run was stopped 502 s in by the machine's out-of-memory killer
(10 to 12.5 GB a top run), while the development build's whole sign-offs
of the base and ECO 2 and a CI run worked beside the release run; the
base's and the grade's runs and every build went on, and ``make
signoff`` ended with exit 2 for that run alone. It was run again in the
same clone with the same command (``signoff run signoff/trf_top_eco2.toml
-j 5 --record``), which passed, and ECO 2's own checks then ran with
``make checks-eco2 bench-eco2 supply-pins-eco2``, as ``make signoff``
runs them. Every recorded figure equals the development build's
(``runs/signoff.csv`` unchanged).

``signoff run --release`` ran on the tile, the grade's tile and the base
of that build, each with its own ``--out``: trf_tile SIGNOFF PASS (28),
trf_tile_1500 SIGNOFF PASS (29), trf_top_spare SIGNOFF PASS (31). A first
release run of the base beside two other top runs was killed for memory.
ECO 2's and the grade top's release runs were not made: side by side
they do not fit the memory, and one after the other they did not fit
the session.

The runs below were made before, in the development build, each level
built by its own make target at 8 threads (views, GDS and timing
sessions at 4), and signed off by its own ``signoff run``.

.. table:: Sign-off runs of release 1.4's new levels

   ===================  ===================  ===============================================  ==========
   Run                  Configuration        Verdict                                          Layout of
   ===================  ===================  ===============================================  ==========
   tile_signoff_9       ``trf_tile``         SIGNOFF PASS, 28 checks (record compared,        0326e7d
                                             every figure as release 1.3's)
   spare_signoff_1      ``trf_top_spare``    SIGNOFF PASS, 30 checks (``--record``)           0326e7d
   eco2_signoff_1       ``trf_top_eco2``     SIGNOFF PASS, 31 checks (``--record``)           95ae359
   ===================  ===================  ===============================================  ==========

The grade's tile and top were not signed off again. Their layout inputs
changed only in a comment of ``flow/top/settings_1500.tcl``, and run
``crossing_gap`` rebuilt the grade's top to a byte-identical repaired
database; their sign-off is that of run ``top_release_5`` (release 1.3).

.. table:: The project's own checks on the base and ECO 2 (development build)

   ====================================  =========================================  ======================================
   Check                                 Base (``spare_base_3``)                    ECO 2 (``top_eco2_5``)
   ====================================  =========================================  ======================================
   Scan shift, every chain               49 of 49, 94,669 flops, 72 spare flops     49 of 49, 94,669 flops, 72 spare flops
                                         outside the chains                         outside the chains
   Route check                           pass, overflow 17 listed                   pass, overflow 16 listed
   Equivalence                           pass, against ECO 1's patched RTL          pass, in two steps against the copy
                                                                                    with both patches; the fault run
                                                                                    finds an OAI21 made an AOI21
   Flat timing, top with its tiles       +25.4 ps setup SS, +2.3 ps hold FF         +1.2 ps setup SS (fire stage 0),
                                                                                    +2.3 ps hold FF
   Accumulator group, 16 tiles           +46.6 / +10.8 ps, as the tile alone        +46.6 / +10.8 ps, as the tile alone
   Clock report                          16 of 16, worst late +29.7 ps              16 of 16, worst late +29.7 ps
                                         (``u_tile_e5``, SS) against 35.5 ps        (``u_tile_e5``, SS)
   SLVT share                            top 3.35%, design 6.90%                    top 3.35%, design 6.90%
   Views read back                       pass                                       pass (``make views-check-eco2``)  
   Lane monitor, bench on the RTL        pass (``make VARIANT=spare bench``)        32 of 32 lanes, 12 runs pass
                                                                                    (``make bench-eco2``)
   Model tests, reset check              as release 1.2                             61 tests pass, reset check passes
   Supply pins and M8/M9 straps          equal to the ECO 1 top's; the fault run    equal to the ECO 1 top's
                                         finds a moved strap and pin
   Metal-only check of the two DEFs      --                                         0 of 426,289 components differ;
                                                                                    the fault run finds a moved and a
                                                                                    resized spare
   ====================================  =========================================  ======================================

3 Open
======

- ``signoff run --release`` on ECO 2 and the grade's top.
- CI timed alone: ``.ci/run`` passed from a clean clone of ``b6134a9`` in
  4,415 s, niced beside this run and two whole sign-offs, against the
  30-minute aim and the hour's bound; it was not timed alone.
- The reserve overflow rows of the base (17 tracks) and ECO 2 (16).
