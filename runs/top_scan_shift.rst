.. ===========================================================================
.. top_scan_shift.rst : scan shift simulation of the routed top
.. ===========================================================================

==========================
Run top_scan_shift
==========================

1 Purpose
=========

Sign-off does not trace scan chains, so the routed and repaired top of
commit ``3e3d1e2`` (``build/trf_top/eco/trf_top.v``) is shifted in the
four-state simulator by ``make scan-top``. Each of the sixteen tile
instances is simulated as the tile's own routed netlist
(``build/trf_tile/route/trf_tile.v``), the SRAMs as the testbench's model
``tb/models/fakeram_256x128.v``, and every cell with the kit's model and no
cell timing. The testbench (``flow/checks/scan_shift_tb.sv``) holds
``scan_en`` at 1 and every other input at 0, so both resets stay asserted,
and runs ``clk`` and ``axil_clk`` at 5 ns with their rising edges aligned,
as in the ``shift`` mode.

Before the simulation, ``flow/checks/scan_shift.py`` traces each chain in
the netlists from ``scan_in[k]`` to ``scan_out[k]``, through buffers,
inverters and the tile's own chain, and counts its flops and inversions
(one for each ``SDFH``, since only ``QN`` is used, and one for each
inverter). The trace fails when a chain forks, ends elsewhere, mixes clock
domains or holds more than 2,000 flops. The testbench then drives random
bits for twice the longest chain plus 16 cycles (3,978), samples each
``scan_out`` at the falling edge, and passes a chain when every bit after
its length equals the bit driven that many cycles before, inverted when the
count of inversions is odd. The lengths must add up to every scan flop of
the design.

2 Chains
========

The traced chains are listed below. Chain ``3t + c`` runs through its
share of the top's ``clk`` flops into chain *c* of tile *t*, where tiles 0
to 7 are ``u_tile_w0`` to ``u_tile_w7`` and tiles 8 to 15 are
``u_tile_e0`` to ``u_tile_e7``. All inverters on the chains lie inside the
tile, an even number in each of its chains.

.. table:: Chains of the routed top

   ==============  ============  =====  ==========  =====  ==========  =========
   Chains          Domain        Top    Tile chain  Flops  Inversions  Output
   ==============  ============  =====  ==========  =====  ==========  =========
   0, 3 ... 21     ``clk``       239    1,742       1,981  1,983       inverted
   1, 4 ... 22     ``clk``       239    1,742       1,981  2,057       inverted
   2, 5 ... 20     ``clk``       239    1,741       1,980  1,986       as driven
   23              ``clk``       231    1,741       1,972  1,978       as driven
   24, 27 ... 45   ``clk``       219    1,742       1,961  1,963       inverted
   25, 28 ... 46   ``clk``       219    1,742       1,961  2,037       inverted
   26, 29 ... 44   ``clk``       219    1,741       1,960  1,966       as driven
   47              ``clk``       198    1,741       1,939  1,945       inverted
   48              ``axil_clk``  97     --          97     97          inverted
   ==============  ============  =====  ==========  =====  ==========  =========

The tile's chains hold 1,742, 1,742 and 1,741
flops with 2, 76 and 6 inverters. The top's own 11,060 flops and the
sixteen tiles' 83,600 make 94,660. The longest chain holds 1,981 flops.

3 Result
========

All 49 chains pass at their traced length and polarity, and together they
hold every scan flop (four of the 49 chain lines are shown):

::

   scan_shift: chain 0 passes 1997 bits through 1981 flops (239 top flops, u_tile_w0 chain 0 on clk)
   scan_shift: chain 23 passes 2006 bits through 1972 flops (231 top flops, u_tile_w7 chain 2 on clk)
   scan_shift: chain 47 passes 2039 bits through 1939 flops (198 top flops, u_tile_e7 chain 2 on clk)
   scan_shift: chain 48 passes 3881 bits through 97 flops (97 top flops on axil_clk)
   scan_shift: PASS, 49 chains, 94660 flops, 3978 cycles

The four-state simulator took seconds at 94,660 flops and 399,674 cells
(58,442 in the top and 21,327 in each tile), so a run in Verilator with the cell models was not needed and was
not tried. Times are wall clock on the shared machine.

.. table:: Run time of the top's scan shift

   =========================================  ==========
   Step                                       Time
   =========================================  ==========
   Chain trace and files (``scan_shift.py``)  2.9 s
   Simulation, compile and 3,978 cycles       5.5 s
   ``make scan-top`` in all                   9.7 s
   ``make scan-top-fault`` in all             8.9 s
   Peak memory of the simulation              0.9 GB
   =========================================  ==========

4 Fault run
===========

``make scan-top-fault`` cuts chain 25 (``SCAN_TOP_CUT``) in a copy of the
top's netlist at the middle flop of its top share, with ``SI`` tied to 0,
and must see that chain fail and no other. It did, and the simulator
exited with 1:

::

   scan_shift: chain 25 cut at \u_broadcast.bc_obj[36]$_DFF_P_, flop 110 of its 219 in trf_top
   scan_shift: chain 25 FAILED (219 top flops, u_tile_e0 chain 1 on clk), no shift of up to 2000 flops returns the pattern
   ERROR: flow/checks/scan_shift_tb.sv:92: scan_shift: FAIL, 1 of 49 chains

The testbench's other message, for a chain that returns the pattern at the
wrong length or polarity, was seen on the tile with its facts altered by
hand (chain 1 given odd polarity, chain 2 one flop less):

::

   scan_shift: chain 1 FAILED, the pattern returns after 1742 flops as driven, not 1742 inverted
   scan_shift: chain 2 FAILED, the pattern returns after 1741 flops inverted, not 1740 inverted

The tile's own runs, ``make scan-tile`` and ``make scan-tile-fault``, give
the same outcome with the new script as before, now at 3,500 cycles.

5 Not checked
=============

Capture is not simulated: the test shifts only, with ``scan_en`` held at 1.
The simulation has no cell or wire delays, so shift timing, and hold on
the links between the top's flops and the tiles in particular, rests on
the ``shift`` mode of the timing sessions and of sign-off. Both clocks come
from one waveform, so the separation of the ``axil_clk`` chain from the
``clk`` chains is checked only by the trace, which follows each flop's
clock back to its port through buffers and clock gates. The SRAMs hold no
scan flops and are not tested by the chains. The tiles are simulated from
the routed tile netlist that their views were written from, and a change
of the tile after the top was built is not detected here.
