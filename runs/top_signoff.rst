.. ===========================================================================
.. top_signoff.rst : whole sign-off runs of the routed top
.. ===========================================================================

=========================================
Runs top_signoff and top_signoff_2
=========================================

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


5 Run top_signoff_2
===================

The second whole run read the final top of run ``top_final`` (commit
``7ccbe7e``), its GDS from ``make gds-top`` with the tile's GDS of
``tile_signoff_4``, at ``-j 8``, and took 70 minutes, most of it in the
deck. Three earlier starts on the final layout were stopped within 20
minutes and their causes mended before this run: rows in
``signoff/pending`` for items that now passed (sign-off fails such a
row), the tiles' scan inputs entering from the ports without a
``[[crossing]]`` entry for functional mode, six scan output nets whose old
names stayed on the nets that the stitch had left (written out, two
drivers of one port), and a hold miss of 0.3 ps at FF from ``u_axil`` into
``u_req_stage_0``, which the repair stage now covers with more margin.

::

   PASS  slack        36 of 36 items passed, 601 s
   PASS  clocks       16 of 16 items passed, 1465 s
   PASS  routing      6 of 6 items passed, 1861 s
   PASS  ir           2 of 2 items passed, 2542 s
   PASS  mutants      2 of 2 items passed, 3590 s
   FAIL  drc          3 of 5 items passed, 4186 s
           fail rule/M6.W.2: 731 of 'Max. vertical width of M6 : 640nm' at (75.90, 153.02) ...
           fail rule/M7.W.2: 72 of 'Max. horizontal width of M7 : 640nm' at (53.54, 366.53) ...
           note: the deck ran on 238 of the die's 1190 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for trf_top: run once with --record, and commit it
   SIGNOFF FAIL trf_top (not signed off): 28 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, faults

The figures of the run are below, with the flow's own reading of the same
layout where it has one.

.. table:: Sign-off and flow figures of the final top

   ==============================  ==================  ==================
   Figure                          Sign-off            Flow
   ==============================  ==================  ==================
   Setup, func, SS                 +6.9 ps             +8.4 ps
   Setup, func, TT                 +112.1 ps           --
   Setup, func, FF                 +166.0 ps           +134.5 ps
   Hold, SS                        +19.9 ps            +19.8 ps
   Hold, TT                        +14.6 ps            --
   Hold, FF                        +1.2 ps             +10.6 ps
   Clock latency, SS               496.1 ps            --
   Clock skew of the top's flops   77.1 ps             --
   Port register skew              26.0 ps (max 35.5)  --
   Clock slew at a register        42.3 ps (max 60)    --
   Static drop                     1.22%               --
   Power, workload at TT           154.5 mW            --
   Placed cells of the top         62,059              62,059
   Own cell area                   8,916 um2           8,916 um2
   Mutants caught, all / control   100% / 85.0%        --
   ==============================  ==================  ==================

Every check but ``drc`` and ``record`` passed, in both modes at every
corner: the grid in one piece with every tile and SRAM joined, LVS of the
merged GDS with the SRAMs as black boxes, the crossings, both equivalence
and RTL checks, and ``levels`` on the tile's passing run. The two deck
rules come from the grid's via stacks, whose pads on the middle layers
take the size of the straps they join. In the spine the M6 pads of the
stacks from the 0.12 um M5 straps to the 0.8 um M8 straps are 0.8 um tall,
and over the tiles the M7 pads of the stacks from the tiles' M6 pins to
the 1.6 um M9 straps are 1.6 um wide, against 0.64 um for both layers.
Straps of at most 0.64 um, in pairs where the drop needs the metal, or
stacks held to that size, would clear both; this needs a new power grid,
routing and a third whole run, which were not made. The markers of the
earlier run's 84 windows in rules beyond the stock blocks' (M4.W.5 and
others over the SRAM columns) did not appear in this run's windows. The
deck ran on 238 of the 1,190 windows that sign-off draws, so both counts
are those of a sample.

``record`` needs the main figures in ``runs/signoff.csv``. They were
written by a run of the checks that give them (``--only
bench,size,placement,routing,power,slack,constrained,exceptions
--record``) on the same layout, and the file is committed.

Three control mutants survived within the bar of 70%: two in
``rtl/trf_regs.sv`` line 141 (``u_reset.north_rst_n[0]`` stuck at 1 in the
window-word gate enable of windows 2 and 5), and one in
``rtl/trf_accumulator.sv`` line 71 (the phi-end compare of a merge stuck at
0 in tile w0). They need tests that reset the north reset domain alone
in mid-write and that merge boxes across the phi seam; none was written.
