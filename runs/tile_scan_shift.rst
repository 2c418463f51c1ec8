.. ===========================================================================
.. tile_scan_shift.rst : scan shift simulation of the routed tile
.. ===========================================================================

==========================
Run tile_scan_shift
==========================

1 Purpose
=========

Sign-off does not trace scan chains, so the routed netlist of run
``tile_rtl_route`` is shifted in the simulator by ``make scan-tile``. The
testbench (``flow/checks/scan_shift_tb.sv``) holds ``scan_en`` at 1 and
every other input of the tile at 0, and clocks ``clk`` at 5 ns from X,
with the kit's cell models and no cell timing. It drives 4,016 random
bits into each ``scan_in`` and samples each ``scan_out`` at the falling
edge, so each chain is loaded and unloaded with a pattern longer than
itself. A chain passes when, at some lag of at most 2,000 cycles, every
bit that comes out equals the bit that went in at that lag, inverted once
for each ``SDFH`` flop (``QN`` only). The lags must add up to the netlist's
count of scan flops.

2 Result
========

All three chains pass, and together they hold every scan flop. The run
took 2 s.

::

   scan_shift: chain 0 passes 2274 bits through 1742 flops
   scan_shift: chain 1 passes 2274 bits through 1742 flops
   scan_shift: chain 2 passes 2275 bits through 1741 flops
   scan_shift: PASS, 3 chains, 5225 flops

3 Fault run
===========

``make scan-tile-fault`` cuts chain 1 at its middle flop in a copy of the
netlist, with ``SI`` tied to 0, and must see that chain fail. It did, and
the simulator exited with 1:

::

   scan_shift: chain 1 cut at \g_lane[0].u_lane.phi_cell_b6[0]$_DFF_P_, flop 872 of 1742
   scan_shift: chain 1 FAILED, no shift of up to 2000 flops returns the pattern
   ERROR: flow/checks/scan_shift_tb.sv:73: scan_shift: FAIL

.. table:: Scan shift, routed netlist and cut copy

   ===========================  ============  ================
   Figure                       Routed        Chain 1 cut
   ===========================  ============  ================
   Chains passed                3 of 3        2 of 3
   Flops found in chains        5,225         3,483
   Exit code                    0             1
   ===========================  ============  ================

4 Not run
=========

Capture is not simulated: the test shifts only, with ``scan_en`` held.
Shift timing is covered by the ``shift`` mode of the timing sessions and
of sign-off, not by this simulation, which has no cell delays.
