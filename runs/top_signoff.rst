.. ===========================================================================
.. top_signoff.rst : first whole sign-off of the routed top
.. ===========================================================================

==================
Run top_signoff
==================

1 Run
=====

This is the top's first sign-off on its routed layout, the top of run
``top_sram_clock`` with no timing repair after routing. The route stage
places the fill, so the routed DEF is the final layout. ``make gds-top``
merged it with the kit's cells and the tile's GDS into a GDS of 180 MB in
26 s (0.6 GB), with ``fakeram_256x128`` as an empty cell, since the kit has
no layout of it. ``make views-top`` wrote the LEF, the Liberty and SPEF
at SS, TT and FF and the SDC of both modes in 92 s. The tile's views and
GDS are those that its own run ``tile_signoff_3`` passed on, whose
report stood where the check ``levels`` looks for it.

Two runs were made, at four and six cores:

::

   signoff run signoff/trf_top.toml -j 4 --only function,logic,timing,layout,lvs,project
   signoff run signoff/trf_top.toml -j 6

The first, without the DRC deck, found two faults of the configuration,
which were mended before the second: five AXI4-Lite inputs that no
register reads, and 164 paths between ``axil_clk`` and ``clk`` taken as
unlisted crossings.

::

   FAIL  structure    5 of 6 items passed, 109 s
           fail unread_input: 5 unread inputs not listed under [[allow]] what = "unread_input":
           axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], axil_wdata[31]
   FAIL  crossings    1 of 2 items passed, 276 s
           fail unlisted/func: 164 crossings with no [[crossing]] entry: u_axil.phase (axil_clk)
           to u_req_stage_0.u_data_gate.u_icg.ENA (clk), ...

The address bits 1 and 0 are ignored by the specification and bit 31 of
the write data belongs to no field, so they are allowed with those
reasons. ``axil_clk`` is ``clk`` divided by two with aligned edges, so the
two are declared related clocks and their paths are left to timing. Both
checks pass in the second run.

2 Results
=========

The whole run printed no verdict (see section 3), but its failures
alone make it a fail: the pending rows for them were added while it ran.
The table below gives every check of that run that did not pass, with its
figure and cause.

.. table:: Failing checks

   ===========  ==========================================  ==========================================
   Check        Figure                                      Cause
   ===========  ==========================================  ==========================================
   slack        setup at SS -126.2 ps, 73 of 25,650         the listed miss from ``u_req_stage_1`` to
                endpoints, -5,041 ps in all (listed)        the window clock gates; no repair yet
   grid         2,000 pins and shapes each of VDD and VSS   no via stack from the tiles' VSS M6 pins
                cut off, first ``u_tile_w7/VSS``            to the mesh (see below)
   lvs          ``VSS`` open: ``u_tile_e0/VSS`` on M6 at    the same missing stacks
                132.813 611.262 um reaches no port
   macros       8 tile VSS pins reach no VSS grid           the same missing stacks
   ir           not computed: VDD and VSS not in one piece  the same; no supply sources named yet
   clocks       clock slew at TT 203.7 ps (limit 60) at     two SRAMs and their stages on one leaf
                ``u_sram_r1_c1.read_done``, 25 pins over     buffer
   equiv        48 of 3,560 macro inputs differ: every      the chains feed each tile from top flops,
                tile's ``scan_in``                          where synthesis ties it to a port
   rtl          the same 48 pins differ, and 2 registers    the same; the two rest on random runs
                of ``u_readout`` are undecided              that the difference spoils
   ===========  ==========================================  ==========================================

The grid stage of the layout had already warned of the supply fault:

::

   [WARNING PSM-9098] Cut off from the main part of net VSS: 18 part(s) with 0 cell and
   16 block pins. The largest: (0.000, 0.000) - (56.538, 84.240) um, 0 cell and 1 block
   pins (first u_tile_w7/VSS); ...

In the routed DEF the VSS net has no via from M6 to M7 over any tile,
against 1,200 for VDD. The M8 straps over each tile start at 2.7 um and
repeat every 5.4 um, so they lie over or beside the tile's VSS pins (2.43
um and every 5.4 um), and the grid left out every VSS stack from M6 to M9.
The fix is to place those straps midway between the pins. The clock slew
comes from two SRAMs on one leaf buffer, and the fix is a buffer of its own
for each SRAM. Neither is a fault of the GDS or the views, and both need a
new layout.

The ``macros`` difference of ``equiv`` and ``rtl`` is the order of the
scan chains. In the RTL each tile's ``scan_in`` is a top port. The layout
stitches top flops ahead of each tile's chain, so with ``scan_en`` at 0 the
tile's scan input follows a functional flop, and sign-off compares macro
inputs as they are. Stitching each chain from its port into the tile
first, with the top's flops behind the tile, would make the two agree.

Hold is met at every corner in both modes, by 12.4 ps at FF at the
least. Every other check passed: lock, size, structure, placement, design,
crossings, parasitics, electrical, corners, exceptions, constrained, sdc,
routing, power, bench, coverage and gatesim. The merged GDS held the
database's cells and wires (``lvs`` items other than ``opens`` passed), and
the SRAMs were taken as black boxes by their LEF pins. These failures are
listed in ``signoff/pending``.

3 Time and memory
=================

The run without the deck had all but mutants and the project checks done
after 63 minutes, with 20.3 GB for the whole process tree at most and
11.9 GB for its largest process. It was then stopped, to free the machine
for the whole run. The whole run used 25.2 GB at most and passed
``gatesim`` after 47 minutes. After 60 minutes it was ended from outside
by a signal (SIGTERM in every open deck window), while the DRC deck had
finished 84 of the 238 windows that it draws from the die (a fifth of
1,104), and mutants were still running. It printed no verdict, and wrote
no report.

4 Not checked
=============

DRC has no verdict. In the 84 windows that the deck finished, it drew
183,811 markers in rules that stock blocks break, and these beyond them:

::

   M4.W.5        114 markers in 31 windows, at x = 65.7 and 95.4 um
   M5.W.5         28 markers in 10 windows
   M2.A.1         15 markers in 12 windows, at x = 66 and 95 um
   V1.M2.EN.2     13 markers in 4 windows, at x = 67 um
   M6.W.5         12 markers in 5 windows
   ACTIVE.AUX.1   12 markers in 5 windows, at x = 75 to 86 um
   M3.A.1, M7.W.5  2 markers each

Sign-off leaves out markers at window edges, so these counts are an upper
bound. The M4 and M2 markers lie over the middle of the SRAM columns,
where only the top's grid draws metal. They may be via landings on the
SRAMs' supply pins, which the empty black-box cell does not draw, and
need a look before the next run. ``levels``, ``goals``,
``mutants`` and ``record`` did not report. Static drop was not computed.
Sign-off does not judge the hand-off views. The SPEF of every corner
carries the same wires, since the kit has one set of extraction rules.
