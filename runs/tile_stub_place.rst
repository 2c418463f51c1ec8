.. ===========================================================================
.. tile_stub_place.rst : first tile placement, on a stand-in netlist
.. ===========================================================================

==========================
Run tile_stub_place
==========================

1 Purpose
=========

The tile flow was brought up before the RTL was in, on a stand-in that has
the exact ports of the tile, two lanes with a 10-bit product, a table and
four-entry accumulators, a double buffer and window copies. It was kept in
the build folder and never committed. The run took synthesis, floorplan,
scan swap, stitching and placement to the end, with the committed scripts
of that time.

2 Result
========

The figures of the run are below.

.. table:: Stand-in figures

   ========================  =================
   Figure                    Value
   ========================  =================
   Synthesized cells         17,111
   Flops                     3,943
   SLVT share                11.4%
   Core                      51.2 x 77.2 um
   Placed cells              17,980
   Utilization, placed       74.7%
   Worst setup slack (SS)    +14.9 ps
   Accumulator group         +22.0 ps
   ========================  =================

3 Fault and fix
===============

The floorplan session printed that the accumulator path group had been
dropped:

::

   [WARNING STA-3294] group_path -name accumulator -to {instance ...
   ...} is dropped: instance g_lane[1].u_lane.u_acc.valid_q[3]$_SDFFE_PP0P___plain
   is gone, and -to names nothing else.

The SDC names the accumulator's registers as instances, and the scan swap
replaces every flop by a new instance of the same name, so the group lost
all its members in that session. The floorplan now reads the SDC after the
swap. Later stages read the database with the scan flops and were not
touched. Nothing else failed. Routing, the clock tree and hold were not run.
