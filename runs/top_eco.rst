.. ===========================================================================
.. top_eco.rst : SRAM clock buffers and repair on the routed top
.. ===========================================================================

==============================
Runs top_eco and top_final
==============================

1 Cause
=======

The worst setup path of ``top_sram_clock`` (-126.0 ps at SS) started at
``u_req_stage_1.control_out[0]``, whose clock came 605 ps after the edge
with a slew of 186 ps, against about 490 ps and 30 ps at its neighbours:

::

   3   57.0  185.2  108.9  598.3 ^ clkbuf_leaf_174_clk/Y (BUFx4_ASAP7_75t_L)
            185.9    6.7  605.0 ^ u_req_stage_1.control_out[0]$_DFF_P_/CLK
   2   17.7   62.9  101.6  706.6 v u_req_stage_1.control_out[0]$_DFF_P_/QN

The clock tree step had hung ``u_sram_r0_c3`` and ``u_sram_r1_c3`` (25 fF
of clock pin each) on that leaf after the tree was built, so one BUFx4
drove 57 fF. The other SRAM pairs loaded their leaves the same way. The
remaining 82 failing endpoints missed by up to 52 ps on data paths
(return stages into the union, read and fire stages), and no timing repair
ran on the routed wires.

2 Fix
=====

- ``flow/top/cts.tcl`` gives each SRAM a BUFx12f of its own, 1 um from its
  clock pin, driven from the net above the nearest ungated leaf, so that
  the SRAM stands level with that leaf and no flop shares its load.
- A new stage, ``eco`` (``flow/top/eco.tcl``), takes the routed database,
  removes fill, repairs setup and hold on extracted wires in rounds that
  reroute the changed nets and are taken back if they lose, then places
  fill again and checks the route. Slew and load repair is left out of
  it: on the routed top it buffered 7,814 nets into the tiles for sharper
  edges, which no limit asks for, and left the router 41,000 violations
  (a trial on the ``top_sram_clock`` database, stopped).
- Routed timing, the route check, flat timing, the clock report, the SLVT
  check, the scan shift and the equivalence proof read the ``eco`` stage.

The top was rebuilt from its floorplan at commit ``3e3d1e2``, eight
threads, since the settings file that every stage reads changed.

3 Result of top_eco
===================

Figures from ``make timing-top`` (extracted, one session a corner and
mode) and the router.

.. table:: Routed top before and after

   ==================  =========  =========  ========  ========  ========  =====
   Run                 Setup SS   TNS SS     Hold SS   Hold FF   Overflow  DRC
   ==================  =========  =========  ========  ========  ========  =====
   top_sram_clock      -126.0     -5,116     +11.9     +4.2      548       0
   top_eco, routed     -49.8      -1,441     --        +2.8      --        0
   top_eco, repaired   -6.7       -38.6      +17.5     +5.0      495       0
   ==================  =========  =========  ========  ========  ========  =====

The routed line is the repair step's own first reading. Three rounds of
repair kept 56 resized cells, 33 buffers and 5 hold buffers. Five
endpoints still missed, all from ``u_req_stage_1.control_out[0]`` to the
window words' clock gates in ``u_regs``: the stage stood beside the south
band, about 500 um from the register file, and the path's eight
repeaters, address decode and the gate's setup of 82 ps meet a gate clock
that comes about 100 ps ahead of the registers'.

4 Run top_final
===============

The final top adds five changes to ``top_eco``:

- ``u_req_stage_1`` gets its site in the north band beside the register
  file (``flow/top/guide.tcl``), so that the long hop is the plain
  register-to-register one from ``u_req_stage_0``.
- The repair takes extra rounds where a miss is closing (tool hook
  ``repair_routed_layout``), which closed the last 7 to 12 ps.
- The ECO stage reads its constraints after extraction, as routed timing
  does. Read before it, the port budgets left the ``fire_bcid`` outputs
  28 ps easier than routed timing found them (-20.2 ps there).
- The power grid of ``top_power_mesh`` (M5 straps in the spine, full-die
  M8, 1.6 um M9), recorded in ``top_power.rst``.
- Each scan chain enters its tile first and leaves through the top's
  share of flops, so that the tiles' scan inputs stay on the ports as in
  the RTL; nets that kept the name of a port the stitch had moved are
  renamed in the ECO stage.

- After the first whole sign-off of this top read a hold miss of 0.3 ps
  at FF on a path from ``u_axil`` into ``u_req_stage_0`` (+5.2 ps in the
  flow), the repair gets 6 ps more hold margin than the other stages.

The top was rebuilt from synthesis at commit ``fde0fd1`` and its repair
stage again at ``7ccbe7e``, eight threads.

.. table:: Routed and repaired top, final

   ====================  =========  ========  ========  =========
   Mode and corner       Setup      TNS       Hold      Hold TNS
   ====================  =========  ========  ========  =========
   func, SS              +8.4       0         +19.8     0
   func, FF              +134.5     0         +10.6     0
   shift, SS             +1,718.5   0         +19.8     0
   shift, FF             +2,250.5   0         +10.6     0
   ====================  =========  ========  ========  =========

The route has 0 router violations and 0 unrouted nets, and global
routing left 116 tracks of the reserve in use (6 gcell edges short).
Repair took the routed reading from -44.5 ps of setup and -38.7 ps of
hold to +9.1 ps and +11.1 ps in two rounds. The top holds 54,252 cells
after placement and 62,059 after repair, 5.6% of them SLVT. On this
database the route check, the equivalence proof (22 s), the scan shift
of all 49 chains with its cut-chain fault run, flat timing (setup +9.1
ps at SS, hold +9.0 ps at FF, paths through the tiles' pins +9.2 ps and
+11.9 ps) and the SLVT check pass. The clock report passes at every tile
but w5, where the first return stage is clocked 57.4 ps after the tile's
mean register arrival at SS (61.2 ps at FF), against 35.5 ps; the
repair's clock moves are the likely cause, and the row stands in
``signoff/pending``.

5 Trials dropped
================

Setting thirteen point-to-point stages of the strip at their sites after
global placement routed with 78 router violations and a hold miss of 37
ps, and its repair stopped on the opens. Repair on the routed layout with
slew and load repair included buffered 7,814 nets into the tiles for
sharper edges, which no limit asks for, and left the router 41,000
violations. Both were stopped and dropped.
