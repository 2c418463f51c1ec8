.. ===========================================================================
.. release_1_4.rst : release 1.4, the spare base, ECO 2 and the grade
.. ===========================================================================

======================================
Release 1.4 runs (not yet declared)
======================================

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

One ``make signoff`` from a clean checkout of the release 1.4 commit has
not been run. The runs below were made in the development build, each
level built by its own make target at 8 threads (views, GDS and timing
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

3 Open at this commit
=====================

Filled in as the runs end; see the README's release 1.4 section for the
figures at its commit.
