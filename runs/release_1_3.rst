.. ===========================================================================
.. release_1_3.rst : make signoff from a clean checkout, release 1.3
.. ===========================================================================

=================================
Run top_release_5 (release 1.3)
=================================

1 Run
=====

``make signoff THREADS=8 SO_CORES=8`` ran in a fresh clone of commit
``3c68b25`` with an empty build folder, from 02:14 UTC on 2026-12-22. At
03:17, while the release top's sign-off ran and before any check that
they change had run, the clone was moved on to ``6dbd292``, whose two
commits correct two of the project's own checks (the scan shift check's
limit of buffers on one link, and flat timing's reading of outputs) and
change no layout input.

It rebuilt the tile and the release top to GDS and views, and ECO 1 from
the release's repaired top, and signed off the tile and the release top
(``tile_signoff_8``, ``top_signoff_6``, SIGNOFF PASS each). The ECO 1
sign-off then failed its ``faults`` check when the machine's disk filled
(``No space left on device`` in each planted fault's copy of the
project, at 03:50), and ``make`` stopped. Old scratch builds of this
machine were deleted, and the run was taken up in the same clone and
build folder at ``6dbd292``:

- ``signoff run signoff/trf_top_eco1.toml -j 8 --record``, the recipe of
  ``signoff-eco1`` (``top_eco1_signoff_4``), beside ``make GRADE=1500
  gds-tile views-tile timing-tile gds-top views-top timing-top``, which
  built the grade's tile and top;
- ``make signoff -o signoff-tile -o signoff-top -o signoff-eco1``, which
  runs the rest of ``make signoff`` in its order: the grade's tile and
  top sign-offs (``tile_1500_signoff_3``, ``top_1500_signoff_3``), then
  the project's own checks on the release and ECO 1, then on the grade.

The first part ran from 02:14 to 03:58 UTC (tile, release top and ECO 1
built; tile and release top signed off; the ECO 1 sign-off stopped). The
ECO 1 sign-off ran again from 03:58 to 04:34, beside the grade's builds
(03:58 to 04:08), and the resumed ``make signoff`` from 04:34: the
grade's tile signed off at 04:46 and its top at 05:22, and the project's
checks followed.

The verdict lines were:

::

   SIGNOFF PASS trf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL trf_top_eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, record
   SIGNOFF PASS trf_top_eco1: 31 passed; not applicable: antenna, rebuilt, record
   SIGNOFF PASS trf_tile_1500: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trf_top_1500: 30 passed; not applicable: antenna, rebuilt, faults, record

The third line is the ECO 1 sign-off that the full disk stopped (its
``faults`` check could not write its planted faults' reports), and the
fourth its run again.

``lock`` passed at all five levels. ``record`` wrote the figures of each
level to ``runs/signoff.csv``, which is committed with this record. The
release's tile and top rebuilt to the routed DEF of release 1.2 byte for
byte (compared with copies of that build kept on the machine), and the
figures written for the tile, the release top and the ECO 1 top equal
release 1.2's, so that ``runs/signoff.csv`` changed only by the grade's
rows. The ECO 1 top's DEF was not compared byte for byte: the copy of
release 1.2's build was among the scratch builds deleted to free the
disk. The grade's tile and top are those of runs ``tile_1500_2`` and
``top_1500_6`` (the same routed DEF as the development build).

2 Figures
=========

.. table:: Sign-off figures of run top_release_5

   ============================  ==============  ==============  ==============  ==============  ==============
   Figure                        trf_tile        trf_top (1.1)   trf_top (ECO 1) trf_tile_1500   trf_top_1500
   ============================  ==============  ==============  ==============  ==============  ==============
   Clock ``clk``                 709 ps          709 ps          709 ps          666 ps          666 ps
   Setup, func, SS (ps)          +29.1           +28.6           +26.7           +23.6           +18.9
   Hold, FF (ps)                 +2.0            +11.3           +11.3           +3.8            +8.8
   Static drop, worst rail       0.81%           1.81%           1.81%           0.99%           1.87%
   Power (mW)                    5.39            154.63          154.65          5.42            156.90
   DRC markers beyond stock      0               0               0               0               0
   Mutants, all / control        96.7% / 95.0%   100% / 100%     100% / 100%     96.7% / 95.0%   100% / 100%
   Lines / branches covered      100% / 98.7%    99.8% / 99.3%   99.8% / 99.3%   100% / 98.7%    99.8% / 99.3%
   Placed cells                  18,657          65,740          65,800          18,601          60,834
   Cells added / removed         --              --              91 / 31         --              --
   Nets rerouted                 --              --              450             --              --
   ============================  ==============  ==============  ==============  ==============  ==============

The grade's ``frozen`` items (ports, pins, pin order, outline) gave 0
changes against the released tile and the ECO 1 top; its ``levels``
check read ``build/signoff/trf_tile_1500/report.json`` (PASS).

3 Project checks
================

The project's own checks ran after the five sign-offs, first on the
release and ECO 1 (``make xcheck scan-tile scan-top route-check-tile
route-check-top levels equiv-tile equiv-top views-check checks-eco1``),
then on the grade (``make GRADE=1500 scan-tile scan-top route-check-tile
route-check-top levels equiv-tile equiv-top views-check bench supply-pins
supply-pins-fault``). Their results in this run are given below as they
came.

- Release: the four-state reset check passed (``XCHECK PASS``); scan
  shift passed on the tile (3 chains, 5,225 flops) and the release top
  (49 chains, 94,660 flops); the route checks of the tile and the top
  passed (the top's 8 tracks listed); the SLVT share passed; flat timing
  passed with setup +25.4 ps at SS and hold +2.3 ps at FF, as in release
  1.2, with outputs now read against their budget register's late
  arrival; the accumulator group and the clock report passed (worst late
  end +26.0 ps at ``u_tile_e3``, as before); both equivalence proofs and
  the views' read-back (21 of 21) passed; the ECO 1 top shifted all 49
  chains (94,669 flops).
- ECO 1 (``checks-eco1``): flat timing, the accumulator group and the
  clock report passed on the patched top; its two-step equivalence passed
  (patched RTL to its synthesis in 7 s, synthesis to layout in 41 s); its
  views' read-back passed.
- The grade: scan shift passed on its tile (3 chains, 5,225 flops) and
  top (49 chains, 94,669 flops, 3,984 cycles); the route checks of its
  tile (overflow 0) and top (15 tracks, listed) passed; the SLVT share
  passed (tile 7.85%, top 4.86%, design 7.34%); flat timing passed with
  setup +20.1 ps at SS and hold +4.2 ps at FF; the accumulator group
  passed in every tile instance (+23.1 ps setup at SS, +7.9 ps hold at
  FF, as the tile alone); the clock report passed at its bound of 33.3 ps
  (worst late end +32.3 ps at ``u_tile_e7``); both equivalence proofs
  passed (the top against ECO 1's patched RTL); the views' read-back
  passed (21 of 21 items); the bench on the patched copy at 666 ps passed
  all twelve runs with the lane monitor showing all 32 lanes; the supply
  pins of the tile and top equal the released levels', and the check
  failed on the moved strap and pin as it should.

The run ended at 06:31 UTC with exit 0.
