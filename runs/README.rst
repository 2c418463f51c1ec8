.. ===========================================================================
.. README.rst : runs of the Baalbek-TRF flow
.. ===========================================================================

==================
Baalbek-TRF runs
==================

1 Runs
======

Each run that decided something is listed below and has a record of its
own in this folder. Slack is setup at SS with 5% derates, in ps. Hold is at
SS on an ideal clock until the clock tree is built, and the worst of SS
and FF after it, on extracted parasitics once the tile is routed. Overflow
and DRC count are those of the router, and a dash marks a stage that was
not reached.

.. table:: Runs

   ====================  ==========  ==========  ==========  =====  ========  =====  ==
The figure in parentheses is the worst slack where it is positive. Run
``tile_rtl_route_h8`` is recorded in ``tile_rtl_route.rst``. The scan shift
simulation of the routed netlist is recorded in ``tile_scan_shift.rst``,
and that of the routed top, with its tiles as the tile's routed netlist, in
``top_scan_shift.rst``.
The sign-off runs of the routed tile, ``tile_signoff_1`` to
``tile_signoff_3``, are recorded in ``tile_signoff.rst``. Their DRC count
is that of the deck, and ``tile_signoff_3`` gave SIGNOFF PASS.
The area of a top run is the top's own cell area, without the tiles and
SRAMs. The runs ``top_rtl_place_d60`` to ``top_rtl_place_w100`` are
recorded in ``top_rtl_place.rst``. The runs ``top_pipe_free_scan`` to ``top_guide_place``
are recorded in ``top_guide_place.rst``. Runs ``top_guide_route`` and ``top_guide_route_ctl`` are recorded in
``top_guide_route.rst``; its overflow is the count of tracks over the tenth
of each layer that global routing keeps in hand. For a placement, overflow is the
count of gcell edges short of free tracks in the global route that follows
it. The equivalence checks of both
levels are recorded in ``equiv_check.rst``. The tile testbench at one, two and
three lanes, with its fault runs, is recorded in ``tile_bench.rst``.
The checks across the levels are recorded in ``vt_share.rst`` (SLVT
share), ``flat_timing.rst`` (the top and its tiles timed flat) and
``clock_report.rst`` (clock arrivals at each level and at the tiles).
The rerun ``top_sram_clock``, after the equivalence check found an SRAM
clock on a gated leaf, is recorded in ``top_sram_clock.rst``.
The rerun ``top_power``, with the power grid joined to the tiles and the
bump sources for the drop, and ``top_power_mesh``, with the rails fed
through M5 to a full-die M8 mesh, are recorded in ``top_power.rst``.
The first sign-off of the routed top, ``top_signoff``, is recorded in
``top_signoff.rst``. Its TNS is sign-off's sum over the failing endpoints,
and its DRC count is missing because the deck did not finish.
