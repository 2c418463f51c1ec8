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

   ==================  ==========  ==========  =====  =====  ========  =====  =========
   Run                 Stage       WNS         TNS    Hold   Overflow  DRC    Area um2
   ==================  ==========  ==========  =====  =====  ========  =====  =========
   tile_stub_place     placement   0 (+14.9)   0      +6.3   --        --     2,932
   tile_rtl_place      placement   0 (+20.8)   0      +6.4   --        --     3,240
   tile_rtl_route_h8   route       0 (+18.4)   0      +5.4   0         0      3,524
   tile_rtl_route      route       0 (+19.3)   0      +9.9   0         0      3,538
   ==================  ==========  ==========  =====  =====  ========  =====  =========

The figure in parentheses is the worst slack where it is positive. Run
``tile_rtl_route_h8`` is recorded in ``tile_rtl_route.rst``. The scan shift
simulation of the routed netlist is recorded in ``tile_scan_shift.rst``.
