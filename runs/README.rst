.. ===========================================================================
.. README.rst : runs of the Baalbek-TRF flow
.. ===========================================================================

==================
Baalbek-TRF runs
==================

1 Runs
======

Each run that decided something is listed below and has a record of its
own in this folder. Slack is setup at SS with 5% derates, in ps; hold is at
SS on an ideal clock until the clock tree is built. Overflow and DRC count
are those of the router, and a dash marks a stage that was not reached.

.. table:: Runs

   ==================  ==========  ==========  =====  =====  ========  =====  =========
   Run                 Stage       WNS         TNS    Hold   Overflow  DRC    Area um2
   ==================  ==========  ==========  =====  =====  ========  =====  =========
   tile_stub_place     placement   0 (+14.9)   0      +6.3   --        --     2,932
   tile_rtl_place      placement   0 (+20.8)   0      +6.4   --        --     3,240
   ==================  ==========  ==========  =====  =====  ========  =====  =========

The figure in parentheses is the worst slack where it is positive.
