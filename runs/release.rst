.. ===========================================================================
.. release.rst : make signoff from a clean checkout, release 1.0
.. ===========================================================================

=============================
Run top_release (release 1.0)
=============================

1 Run
=====

``make signoff`` ran as one command in a fresh clone of commit
``2b15f86`` with an empty build folder, at 8 threads and ``-j 8`` for
sign-off, from 06:11 to 08:01 UTC (110 minutes, with other runs on the
machine). It rebuilt the tile and the top from synthesis to GDS and
views, ran the tile's whole sign-off, then the top's, each with
``--record``, and then the project's own checks. The layout runs are
named ``top_release`` in ``runs/README.rst``, and the sign-off runs
``tile_signoff_5`` and ``top_signoff_3``.

::

   SIGNOFF PASS trf_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS trf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's own tree; it
passes at both levels in the working tree (``signoff run ... --only
lock``). ``record`` wrote the figures to ``runs/signoff.csv``; the tile's
were unchanged, and the top's are committed in ``e581e85``.

2 Figures
=========

.. table:: Sign-off figures of run top_release

   ============================  =====================  =====================
   Figure                        trf_tile               trf_top
   ============================  =====================  =====================
   Setup, func, SS (ps)          +26.3                  +4.7
   Hold, func and shift, FF (ps) +9.7                   +10.1
   Static drop, VDD / VSS        0.62% / 0.79%          1.81% / 1.06%
   Power (mW)                    5.41                   154.2
   DRC markers beyond stock      0 (36 of 54 windows)   0 (238 of 1,190 windows)
   LVS opens, shorts, ports      0, 0, 0                0, 0, 0
   Mutants, all / control        96.7% / 95.0%          100% / 85.0%
   Lines / branches covered      100% / 98.7%           99.8% / 98.6%
   Placed cells                  21,326                 63,897
   ============================  =====================  =====================

The top's drop on VDD is at ``u_sram_r1_c2``, and the power and drop rest
on the SRAM's typical-only Liberty, so both are estimates. The mutant and
coverage figures are those of the tests at ``2b15f86``.

3 Own checks
============

After both sign-offs the run made the four-state reset check (pass), scan
shift through the 3 chains of the routed tile and the 49 chains of the
routed top (pass, 94,660 flops), the route checks of both levels (pass,
top overflow 4 tracks, listed), the SLVT share (tile 5.64%, top 6.18%,
design 5.73%, pass), flat timing (setup +10.8 ps at SS, hold +9.9 ps at
FF, pass), the accumulator group table (+40.9 ps and +9.9 ps in every
instance, equal to the tile alone, pass), and the clock report, which
failed:

::

   u_tile_e6/ss: g_chain[3].u_bc_stage.control_out$_DFF_P_/CLK is +36.8 ps from the tile's mean arrival
   u_tile_w6/ss: g_return[6].g_stage[1].u_ret_stage.control_out[1]$_DFF_P_/CLK is +37.8 ps from the tile's mean arrival
   clock_report: FAIL

``make`` stopped there, so the equivalence proofs of both levels did not
run in this command. They were run next on the same build, at commit
``f861468`` (``make clock-report equiv-tile equiv-top``): both proofs
passed (routed tile in 13 s, repaired top in 15 s), and the clock report,
now listed, read OPEN. The top's equivalence check of sign-off passed in
the run itself (6 of 6 items).
The clock report now stands in ``signoff/pending`` with its figures: the
SRAM buffers fed apart from the leaves (``runs/top_clock_trunk.rst``)
brought the eight failing tiles of ``top_south`` down to these two, 1.3
and 2.3 ps over the limit.

4 After the run
===============

The commits after ``2b15f86`` change no layout input. They add the
tests that the top's mutants called for, the lane monitor, the coverage
exclusion of the AXI4-Lite idle return, the read-back of the views (with
the top's timing views written in shift mode, ``flow/top/abstract.tcl``),
documents and pictures. On the same build:

- ``signoff run signoff/trf_top.toml --only
  design,bench,coverage,mutants,gatesim -j 6`` at ``41cebea`` (output
  ``so-func-final``): mutants 30 of 30 and control 20 of 20 caught,
  lines 99.8%, branches 99.3% (278 of 280, with the 4 excluded points),
  gate simulation 24 of 24 items, bench 16 of 16;
- ``make views views-check`` at ``871d5f1`` on the views written again:
  every item passes (outline, pins, netlist and SPEF against the flow,
  hand-off SDC against the block's, Liberty at SS and FF in both modes);
- ``make views-check-fault`` failed as it must, on its two planted
  faults (pin places, and the Liberty items at SS);
- CI (``.ci/run``) passed from a clean clone at ``41cebea`` with an empty
  HOME in 50 minutes, run beside this one.

5 Not run
=========

``signoff run --release`` was not run: ``signoff/pending`` still lists
the clock report and the global route's 4 reserve tracks, which are the
project's own items. The deck's other draws (``--seed``) were run on the
layout of ``top_south``, which has the same grid (``runs/top_grid.rst``),
not on this one. The tile's hold cells were not reduced.
