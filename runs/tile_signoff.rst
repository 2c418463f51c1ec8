.. ===========================================================================
.. tile_signoff.rst : whole sign-off runs of the routed tile
.. ===========================================================================

==========================
Runs tile_signoff_1 to 3
==========================

1 Purpose
=========

These are the whole sign-off runs of the routed tile of run
``tile_rtl_route``, with ``signoff run signoff/trf_tile.toml -j 8``. They
read the routed DEF, the merged GDS and the synthesized netlist. The tile
is tested where it stands, in the top's testbench, so the function checks
(bench, coverage, mutants, gate simulation) and the workload behind power
and drop also run the top's RTL and testbench.

2 Run tile_signoff_1
====================

The first run failed in eight checks. Six of them did not run, because
the top's testbench did not build without the SRAM macro:

::

   ERROR bench        0 of 1 items passed, 77 s
           error run: the bench does not build: %Error-MODMISSING: rtl/trf_sram_256x128.sv:14:3:
           Cannot find file containing module: 'fakeram_256x128' (a macro needs its [[macro]] entry, ...)
   FAIL  structure    5 of 6 items passed, 90 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": cfg_wdata[31]
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for trf_tile: run once with --record, and commit it

The configuration now names ``fakeram_256x128`` under ``[[macro]]``, and
allows the unread ``cfg_wdata[31]``, which belongs to no field of any
window word. A partial run (``--only bench,structure,power,ir``) then
passed all four, with 5.41 mW and a static drop of 0.79% (5.5 mV)
against the tile's limit of 1%. Every layout, timing and deck check had
passed in the first run already.

3 Run tile_signoff_2
====================

The second run, with ``--record``, passed every check of the tile's own
layout, timing and decks, and power and drop. The function checks failed
on the top's RTL and testbench, which were being changed in the same
checkout during the run: the testbench did not build at first, and later
every test of the testbench missed an AXI4-Lite write response at cycle
30, on the RTL (mutants) and on both netlists of the tile (gate
simulation) alike.

::

   ERROR bench        0 of 1 items passed, 62 s
           error run: the bench does not build: %Error-PINNOTFOUND: rtl/trf_top.sv:89:6: Pin not found: 'core_port_rst_n'
   FAIL  gatesim      3 of 18 items passed, 1632 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
           MISMATCH run workload cycle 30: write response expected at cycle 26 resp 0, got resp 0
   SIGNOFF FAIL trf_tile (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim

Once those files were committed, the testbench alone passed again
(``--only bench``), and the third run was started on the same layout.

4 Run tile_signoff_3
====================

The third run, on the same routed tile and with ``--record``, gave
SIGNOFF PASS. Its figures went to ``runs/signoff.csv``.

::

   PASS  slack        30 of 30 items passed, 159 s
   PASS  clocks       10 of 10 items passed, 495 s
   PASS  gatesim      18 of 18 items passed, 916 s
   PASS  drc          3 of 3 items passed, 1029 s
           note: 13594 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1175 s
   PASS  ir           2 of 2 items passed, 1469 s
   SIGNOFF PASS trf_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The sign-off figures are compared with the flow's own timing sessions
of run ``tile_rtl_route`` in the table below. Setup at SS reads 7 ps
better at sign-off, and hold at FF within 0.2 ps.

.. table:: Sign-off and flow figures of the routed tile

   ==============================  ==================  ==================
   Figure                          Sign-off            Flow
   ==============================  ==================  ==================
   Setup, func, SS                 +26.3 ps            +19.3 ps
   Setup, func, TT                 +152.9 ps           --
   Setup, func, FF                 +179.4 ps           +177.6 ps
   Hold, SS                        +28.0 ps            +28.6 ps
   Hold, TT                        +17.7 ps            --
   Hold, FF                        +9.7 ps             +9.9 ps
   Clock latency, SS               158.4 ps            --
   Clock skew                      11.3 ps             --
   Port register skew, SS          4.2 ps (max 35.5)   --
   Clock slew at a register, TT    37.8 ps (max 60)    --
   Router violations               0                   0
   DRC markers judged              0                   --
   Static drop, VSS / VDD          0.79% / 0.62%       --
   Power, workload at TT           5.41 mW             --
   Placed cells                    21,326              21,326
   Utilization                     79.9%               79.9%
   Line and branch coverage        100% / 98.7%        --
   Mutants caught                  28 of 30            --
   ==============================  ==================  ==================

5 Run tile_signoff_4
====================

The GDS merge script changed after ``tile_signoff_3`` (black boxes, LEFs
by absolute path, no time stamps in the stream), so the tile's GDS was
written again from the same routed layout, and the tile was signed off
again on it at commit ``5d8a44e`` (``-j 8``, 23 minutes). The wiring
check of the route stage moved into a tool hook at the same time; the
rerun route gave a DEF of the same content. The run gave SIGNOFF PASS
with the same figures as ``tile_signoff_3`` (setup +26.3 ps at SS, hold
+9.7 ps at FF, drop 0.79%, port register skew 4.2 ps, mutants 96.7% and
95.0% of the control mutants).

::

   PASS  slack        30 of 30 items passed, 156 s
   PASS  drc          3 of 3 items passed, 1135 s
   PASS  mutants      2 of 2 items passed, 1204 s
   PASS  ir           2 of 2 items passed, 1360 s
   SIGNOFF PASS trf_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

6 Not run
=========

The deck ran on 36 of the die's 54 windows of 10 um, as sign-off draws
them. Flat timing of the top with this tile, and the top's own sign-off,
were not part of these runs.
