.. ===========================================================================
.. tile_rtl_place.rst : tile placement of the committed RTL
.. ===========================================================================

==========================
Run tile_rtl_place
==========================

1 Purpose
=========

This is the first placement of the committed tile RTL (commit d832bff) at
``LANES = 2``, from a clean clone with ``make place-tile``. The same run in
the working checkout gave a DEF equal byte for byte.

2 Result
========

Synthesis kept every register and instantiated clock gate. All 5,159 flops
were swapped to ``SDFH`` and stitched into three chains of 1,720, 1,720
and 1,719 flops. The timing is at SS with 5% derates, on placement
parasitics and an ideal clock.

.. table:: Figures of tile_rtl_place

   ========================  =================
   Figure                    Value
   ========================  =================
   Synthesized cells         16,934
   Flops                     5,159
   Clock gates               70
   SLVT share, synthesis     8.7%
   Core                      54.1 x 81.5 um
   Placed cells              17,702
   SLVT share, placed        8.1%
   Cell area, placed         3,240 um2
   Utilization, placed       74.0%
   WNS / TNS                 0 / 0 ps
   Worst setup slack         +20.8 ps
   Accumulator group         +20.8 ps, TNS 0
   Worst hold slack (ideal)  +6.4 ps
   ========================  =================

The worst path runs from ``g_lane[0].u_lane.box_phi_lo8[0]`` to
``g_lane[0].u_lane.u_acc.entry_phi_len[10]``, through 20 cells of the
merge, most of them LVT:

::

   Startpoint: g_lane[0].u_lane.box_phi_lo8[0]$_DFF_P_
   Endpoint: g_lane[0].u_lane.u_acc.entry_phi_len[10]$_DFFE_PP_
   Path Group: accumulator
                                 20.8   slack (MET)

The layout check passed all ten rules, and its three fault runs (a pin
moved north, a registered ``SE``, a broken chain) each failed the rule
they aim at. The early sign-off run on the placed DEF gave SIGNOFF PARTIAL,
with lock, sdc, constrained, exceptions and taps passed in both modes.
It read a stand-in design file in the build folder
(``-D design=build/trf_tile/signoff/design.json``), since
``designs/trf_tile.json`` was not yet written.

3 Not run
=========

The clock tree, routing, hold repair, extraction and the whole sign-off
run were not part of this run. The slack above has no clock skew and no
routed wires in it.
