.. ===========================================================================
.. release_1_5.rst : release 1.5, ECO 3 on both parts
.. ===========================================================================

=================
Release 1.5 runs
=================

1 What release 1.5 ships
========================

``make signoff`` signs off the four levels that ship: ``trf_tile`` and
ECO 3 on ECO 2 (``trf_top_eco3``, the 1.41 GHz part), and the grade's
``trf_tile_1500`` and ECO 3 on the grade's top (``trf_top_1500_eco3``),
each with ``--record``, and then the project's own checks on each
(``flow/signoff.mk``). The release 1.1 top, ECO 1, the spare base, ECO 2
and the grade's top are built on the way, and ``make signoff-bases`` and
``make signoff-release-tops`` sign them off.

2 What was run
==============

Run ``release_1_5`` is ``make signoff`` in a clean clone of ``9d58e1c``
with an empty build folder, from 02:38 to 05:13 UTC (154.7 minutes, 923
disk samples every 10 s in ``build/signoff_disk.txt``). While the levels
were building and signing off, the clone was moved on three times to
commits that change only checks that had not run yet: ``658db21`` (the
fault run of ECO 3's equivalence accepts an undecided proof that names
the planted register), ``bdf74ee`` (the views check of an ECO 3 top names
its constraints so that no sub-make hands them to the builds below) and
``24f1378`` (the views check reads the crossing's hold as the flow's
timing does). The last of them was taken at 03:37, and the first check
of an ECO 3 top ran after that top's sign-off, which ended at 04:13. The
development build's whole sign-offs ran on the same machine from 01:45
to 02:38, before this run, and its checks until 03:45, beside its builds
and tiles.

The build folder peaked at 16.96 GB (04:50), the planted copies at
2.66 GB in ``/var/tmp``, and the file system rose by 19.98 GB with every
other process on it counted. The free-disk check passed at its start
against its need of 30 GB and 5 GB of copies.

.. table:: Sign-off runs of run release_1_5

   =====================  =========================  ===========================================
   Configuration          Verdict                    Own checks after it
   =====================  =========================  ===========================================
   ``trf_tile``           SIGNOFF PASS, 27 passed    reset check, scan, route check,
                                                     equivalence: pass
   ``trf_top_eco3``       SIGNOFF PASS, 31 passed    clock-pin skew, model tests, reset check,
                                                     scan, route check, levels, equivalence
                                                     and its fault run, views, metal-only
                                                     check and its fault run, bench with
                                                     ``ring_idle``, skew fault run, supply
                                                     pins: pass
   ``trf_tile_1500``      SIGNOFF PASS, 28 passed    scan, route check, equivalence: pass
   ``trf_top_1500_eco3``  SIGNOFF PASS, 31 passed    as ``trf_top_eco3`` but the metal-only
                                                     check: pass
   =====================  =========================  ===========================================

``make signoff`` ended with exit 0. Every recorded figure equals the
development build's (``runs/signoff.csv`` unchanged by the run), and the
skew that each top tolerates equals the development build's reading
(24.0 and 47.0 ps on the 1.41 GHz part, 32.8 and 61.8 ps on the grade).

3 Open
======

- ``signoff run --release`` on the four configurations that ship was not
  run in this session.
- CI: ``.ci/run`` passed from a clean clone of ``8083778`` with an empty
  HOME, alone on the machine, in 3,790 s (05:13 to 06:16 UTC), over the
  30-minute aim and the hour, with coverage and mutants on both parts'
  RTL.
- The reserve overflow rows of ECO 3 on both parts (11 and 15 tracks).
- The ``tool:`` row on supply pins in sign-off's ``frozen`` check.
