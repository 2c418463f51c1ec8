.. ===========================================================================
.. vt_share.rst : SLVT share of cells at each level
.. ===========================================================================

==================
Run vt_share
==================

1 Purpose
=========

At most 28% of the cells of each level may be SLVT, and of the whole
design with the tile counted sixteen times. ``make vt-share`` counts the
standard cells of the tile's routed netlist (``final/trf_tile.v``) and of
the netlist written from the top's last stage, ``TOP_LAST_STAGE``, which
is the stage that CI reaches. Taps, fill and decaps are not counted, nor
are the tile and SRAM macros at the top. A cell is SLVT when its name ends
in ``_SL``. CI runs the check.

2 Result
========

The run below was made at commit ``9faa247`` on the routed tile (netlist
sha256 ``7efa27743cab``) and the placed top (database ``441a6a5d489c``).
Every level is far under the limit.

.. table:: SLVT share by level

   ==================  =========  ======  ======
   Level               Cells      SLVT    Share
   ==================  =========  ======  ======
   trf_tile            21,326     1,203   5.64%
   trf_top             54,299     1,689   3.11%
   Design, 16 tiles    395,515    20,937  5.29%
   trf_top, cts        59,712     2,805   4.70%
   Design, top at cts  400,928    22,053  5.50%
   trf_top, routed     59,006     4,367   7.40%
   Design, routed top  400,222    23,615  5.90%
   ==================  =========  ======  ======

The tile's figure equals the ``slvt_pct`` of its routed timing run
(5.6%), and the top's count differs from its placement metrics (54,323)
by the 24 macros. The rows marked cts come from the same check on the top
after its clock tree and repair (``TOP_LAST_STAGE=cts``, database
``50d3211c8524``): the tree and repair added 5,413 cells, 1,116 of them
SLVT. The rows marked routed come from the routed top of run
``top_guide_route`` (``TOP_LAST_STAGE=route``, database ``1059181645de``,
commit ``7e19d12``), in which the top's own share is 7.4%.

3 Fault run
===========

``make vt-share-fault`` makes every third LVT cell of the tile's netlist
SLVT and passes only if the check fails:

::

   levels_faults: 6707 of 20123 LVT cells made SLVT in build/levels/faults_cts/trf_tile.v
   trf_tile                 21326      7910   37.09%  FAIL build/levels/faults_cts/trf_tile.v
   design (16 tiles)       395515    128249   32.43%  FAIL
   vt_share: FAIL

A row ``vt_share`` in ``signoff/pending`` turns a failure into OPEN (exit
0), and fails the check when nothing fails, so that a stale row is seen.
Both were tried once with a scratch pending file.

4 Not checked
=============

CI counts the top at placement until ``TOP_LAST_STAGE`` names ``route``,
once CI routes the top.
