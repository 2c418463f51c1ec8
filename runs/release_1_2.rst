.. ===========================================================================
.. release_1_2.rst : make signoff from a clean checkout, release 1.2
.. ===========================================================================

=================================
Run top_release_4 (release 1.2)
=================================

1 Run
=====

``make signoff THREADS=8 SO_CORES=8`` ran as one command in a fresh clone
of commit ``fc5f345`` with an empty build folder, from 22:09 UTC on
2026-12-21 to 23:40 (90 minutes), and ended with exit 0. It rebuilt the tile and the release top from
synthesis to GDS and views, then ECO 1 from the release's repaired top
(the patched copy, its synthesis, the proved patch and the layout patch),
ran the three whole sign-offs, each with ``--record``, and then the
project's own checks on both tops. The sign-off runs are named
``tile_signoff_7``, ``top_signoff_5`` and ``top_eco1_signoff_3`` in
``runs/README.rst``.

.. table:: Stages of run top_release_4

   ===============================================  ==============
   Stage                                            Ended (UTC)
   ===============================================  ==============
   Tile built and signed off                        22:19
   Release top built to GDS                         22:24
   Release top signed off                           22:55
   ECO 1 built to GDS                               22:58
   ECO 1 top signed off                             23:31
   Project's own checks on both tops                23:40
   ===============================================  ==============

The verdict lines were:

::

   SIGNOFF PASS trf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS trf_top_eco1: 31 passed; not applicable: antenna, rebuilt, record

``lock`` passed at all three levels in the clone and in the working tree
(``signoff run signoff/NAME.toml --only lock``). ``record`` wrote the
figures of each level to ``runs/signoff.csv``, which is committed with
this record. The layouts are those of the development builds: the DEF of
the release top and of the ECO 1 top equal those of runs
``top_release_2`` and ``top_eco1`` byte for byte.

2 Figures
=========

The sign-off figures of the three levels are given below.

.. table:: Sign-off figures of run top_release_4

   ============================  ==================  ==================  ==================
   Figure                        trf_tile            trf_top (1.1)       trf_top (ECO 1)
   ============================  ==================  ==================  ==================
   Setup, func, SS (ps)          +29.1               +28.6               +26.7
   Hold, FF (ps)                 +2.0                +11.3               +11.3
   Static drop, worst rail       0.81%               1.81%               1.81%
   Power (mW)                    5.39                154.63              154.65
   DRC markers beyond stock      0                   0                   0
   Mutants, all / control        96.7% / 95.0%       100% / 100%         100% / 100%
   Lines / branches covered      100% / 98.7%        99.8% / 99.3%       99.8% / 99.3%
   Placed cells                  18,657              65,740              65,800
   Cells added / removed         --                  --                  91 / 31
   Nets rerouted                 --                  --                  450
   ============================  ==================  ==================  ==================

3 Project checks
================

The project's own checks ran after the three sign-offs, in the order
below, and all passed.

.. table:: Project checks of run top_release_4

   ==============================  =========================  =========================
   Check                           Release top (and tile)     ECO 1 top
   ==============================  =========================  =========================
   Model tests                     35 pass (CI)               47 pass, patched copy
   Four-state reset check          pass                       pass, patched copy
   Scan shift                      tile 3 chains, top 49      49 chains, 94,669 flops
                                   chains, 94,660 flops
   Routed results                  0 router violations;       0 router violations;
                                   overflow 0 (tile), 8       overflow 18, listed
                                   (top), listed
   SLVT share                      pass, 7.07% of all         pass, 4.50% of the top
   Flat timing                     setup +25.4 ps (SS),       setup +25.4 ps (SS),
                                   hold +2.3 ps (FF)          hold +2.3 ps (FF)
   Accumulator group               pass, +46.6 ps (SS)        pass, +46.6 ps (SS)
   Clock report                    16 of 16 tiles             16 of 16 tiles
   Equivalence                     routed tile and repaired   patched RTL to synthesis,
                                   top to their RTL           synthesis to layout
   Views read back                 21 of 21 items             21 of 21 items
   ==============================  =========================  =========================

The hand-off SDC of the ECO 1 top moves the FF port slacks by up to
4.58 ps against the block's own timing, where release 1.1's moves them
by up to 2.75 ps (the read-back's ``sdc`` items, budget zero of ``clk``
moved 4.58 ps at FF). The read-back passes on both.

All three levels pass the sign-off command, and the project's checks pass
on both tops. The release top's 8 reserve tracks and the ECO 1 top's 18
stay listed in ``signoff/pending``, so by the project's own bar neither
top is signed off (``README.md``).
