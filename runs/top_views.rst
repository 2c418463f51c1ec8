.. ===========================================================================
.. top_views.rst : read-back of the top's hand-off views
.. ===========================================================================

=====================
Run top_views
=====================

1 Cause
=======

The hand-off views of run ``top_final`` (commit ``7ccbe7e``) were read
back by ``make views-check`` for the first time, with ``VIEWS_TOP``
naming a folder of their files. Every item passed but the timing view in
``shift``, at both corners:

::

   views_check: liberty shift_ss FAIL  1195 slacks of 628 ports; ...
       scan_in[0] setup: 1718.52 ps in the block, unconstrained in the view
       scan_in[10] setup: 2090.09 ps in the block, unconstrained in the view
       ... 37 more
   views_check: FAIL (liberty shift_ss, liberty shift_ff)

``flow/top/abstract.tcl`` wrote each timing view with the ``func``
constraints, in which setup from ``scan_in`` is a false path. The view
leaves out the arcs of a false path that starts at a port, so it had no
setup arc on the 49 ``scan_in`` pins, and a chip timing scan shift with it
would have left those paths unconstrained.

2 Fix
=====

The views are now written with the ``shift`` constraints and ``scan_en``
then left free. The SS view written so from the same database has the 49
setup arcs more, and no other arc differs by more than 0.001 ps. The views
were written again from the database of ``top_final`` into a build folder
of their own, with the LEF and SDC unchanged, and the check was run on
them.

3 Result
========

The item and its slack counts are below (4 threads, about one minute a
check).

.. table:: Timing view in ``shift`` before and after

   ==================  ==============  ===============  ===========  ========
   Views               Item            Slacks compared  ``scan_in``  Result
   ==================  ==============  ===============  ===========  ========
   ``top_final``       liberty SS, FF  1,195            49 missing   FAIL
   written again       liberty SS, FF  1,244            compared     PASS
   ==================  ==============  ===============  ===========  ========

Every item passes on the views written again:

::

   views_check: outline          PASS  161.082 x 693.090 um in both; GDS shapes reach (0.000, -0.023) to (161.082, 693.113) um, within the obstructions
   views_check: pin places       PASS  973 LEF shapes on GDS pin shapes
   views_check: spef func_ff     PASS  netlist and SPEF: worst setup +134.5, hold +10.6 ps as the flow's; ...
   views_check: sdc func_ff      PASS  port slacks within 5.546 ps of the block's own SDC; budget zero moved axil_clk 0.80 ps, clk 5.55 ps
   views_check: clock pins func_ss PASS  axil_clk 0.84 fF, shift 0.01 ps, clk 15.92 fF, shift 4.43 ps
   views_check: liberty shift_ss PASS  1244 slacks of 628 ports; nearest the tolerance -1.00 of 1.51 ps at axil_rdata[30] setup, largest -4.61 of 5.93 ps at scan_out[13] setup
   views_check: PASS

``make views-check-fault`` on the same views moved ``l1a_valid`` 1 um in
the LEF and made its setup arc 20 ps larger in the SS view. The check
failed on exactly those items, and the target passed:

::

   views_check: pin places       FAIL  973 LEF shapes on GDS pin shapes
       l1a_valid on M5: LEF shape off the GDS pin at (86.152, 693.006) to (86.176, 693.090) um
   views_check: liberty func_ss  FAIL  1146 slacks of 628 ports; nearest the tolerance -17.42 of 5.93 ps at l1a_valid setup, ...
       l1a_valid setup: 43.14 ps in the view, 60.56 ps in the block, tolerance 5.93 ps
   views_check failed as expected on: pin places,liberty func_ss,liberty shift_ss

The check also found that the hand-off SDC counts its budgets from
registers chosen at SS, which arrive at FF up to 5.5 ps earlier than those
that the block's own FF timing takes, and that the view lacks up to
69.1 ps of clock credit at the outputs. Both are in the integration notes.
The TT view, the tile's views and the GDS's DRC and LVS were not checked,
and ``make views`` was not run from a clean checkout.
