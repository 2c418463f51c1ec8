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

4 Release views
===============

The views of run ``top_release`` were read back in the clone of that run.
``make signoff`` at commit ``2b15f86`` had built the layouts and run
both sign-offs there. The checkout was then moved to commit ``41cebea``, and
``make views views-check`` wrote the abstract stage again from the same
routed database (LEF, SPEF and timing views at SS, TT and FF, and the SDC
of each mode), with the timing views in the ``shift`` constraints. The GDS
and the netlist stayed as ``make signoff`` had written them. The target
took under two minutes with 8 threads, and ended with exit 2.

The check failed on the ``spef`` item in ``shift`` at both corners, and
every other item passed:

::

   views_check: netlist          PASS  modules trf_tile trf_top, fakeram_256x128 as the kit's macro
   views_check: outline          PASS  161.082 x 693.090 um in both; GDS shapes reach (0.000, -0.023) to (161.082, 693.113) um, within the obstructions
   views_check: pin names        PASS  630 signal and 2 supply pins
   views_check: pin layers       PASS  M5 364 pins, M7 266 pins, M8 2 pins, M9 2 pins
   views_check: pin places       PASS  973 LEF shapes on GDS pin shapes
   views_check: spef func_ss     PASS  netlist and SPEF: worst setup +9.8, hold +28.0 ps as the flow's; SRAM paths 62.730 and 69.993 ps (estimates)
   views_check: sdc func_ss      PASS  port slacks within 0.000 ps of the block's own SDC; budget zero moved axil_clk 0.00 ps, clk 0.00 ps
   views_check: clock pins func_ss PASS  axil_clk 0.84 fF, shift 0.01 ps, clk 10.89 fF, shift 2.08 ps
   views_check: liberty func_ss  PASS  1146 slacks of 628 ports; nearest the tolerance -1.17 of 1.51 ps at axil_rdata[14] setup, largest -2.43 of 3.58 ps at rdo_data[5] setup
   views_check: spef func_ff     PASS  netlist and SPEF: worst setup +168.8, hold +9.9 ps as the flow's; SRAM paths 238.355 and 20.967 ps (estimates)
   views_check: sdc func_ff      PASS  port slacks within 3.143 ps of the block's own SDC; budget zero moved axil_clk 1.08 ps, clk 3.14 ps
   views_check: clock pins func_ff PASS  axil_clk 0.97 fF, shift 0.01 ps, clk 11.35 fF, shift 2.13 ps
   views_check: liberty func_ff  PASS  1146 slacks of 628 ports; nearest the tolerance -0.63 of 1.51 ps at axil_rdata[28] setup, largest -2.42 of 3.63 ps at fire_bcid[8] setup
   views_check: spef shift_ss    FAIL  netlist and SPEF: worst setup +1937.9, hold +28.0 ps as the flow's; SRAM paths 4353.729 and 69.993 ps (estimates)
       worst setup 1937.94 ps from the views, 1985.6 ps in the flow
   views_check: sdc shift_ss     PASS  port slacks within 0.000 ps of the block's own SDC; budget zero moved axil_clk 0.00 ps, clk 0.00 ps
   views_check: clock pins shift_ss PASS  axil_clk 0.84 fF, shift 0.01 ps, clk 10.89 fF, shift 2.08 ps
   views_check: liberty shift_ss PASS  1244 slacks of 628 ports; nearest the tolerance -3.30 of 3.58 ps at scan_out[9] setup, largest -3.30 of 3.58 ps at scan_out[9] setup
   views_check: spef shift_ff    FAIL  netlist and SPEF: worst setup +2402.5, hold +9.9 ps as the flow's; SRAM paths 4529.355 and 20.967 ps (estimates)
       worst setup 2402.48 ps from the views, 2431.6 ps in the flow
   views_check: sdc shift_ff     PASS  port slacks within 3.143 ps of the block's own SDC; budget zero moved axil_clk 1.08 ps, clk 3.14 ps
   views_check: clock pins shift_ff PASS  axil_clk 0.97 fF, shift 0.01 ps, clk 11.35 fF, shift 2.13 ps
   views_check: liberty shift_ff PASS  1244 slacks of 628 ports; nearest the tolerance -0.63 of 1.51 ps at axil_rdata[28] setup, largest -2.46 of 3.63 ps at scan_out[2] setup
   views_check: FAIL (spef shift_ss, spef shift_ff)

In ``shift`` the worst setup path of the block ends at an output. The
flow's routed timing has counted an output's budget from the late arrival
of the budget register, without the clock credit, since commit
``2b15f86``, and its report gives for ``scan_out[2]`` at SS:

::

                        0.0 5000.0   clock network delay (propagated)
                      -21.0 4979.0   clock uncertainty
                        0.0 4979.0   clock reconvergence pessimism
                     -1478.4 3500.6   output external delay
                            3500.6   data required time
                            -1515.0   data arrival time
                            1985.6   slack (MET)

The output delay there is the 2,000 ps budget less the late arrival of
``u_ring.packet[128]`` (521.6 ps). The ``spef`` item times the netlist
and SPEF with the block's own SDC, which counts the budget from that
register's clock pin at the capturing edge, that is from its early
arrival (451.9 ps), and gives the clock credit (22.1 ps). The difference is 69.8 ps less 22.1 ps,
the 47.7 ps between the two figures, and at FF 43.4 ps less 14.3 ps gives
the 29.1 ps. In ``func`` the worst setup path lies inside the block, so
both read alike. The views of run ``top_final`` passed this item because
their flow timing was written before commit ``2b15f86``. Every other item
passes, so the fault lies in the figure that the item compares against
and not in the views. No script was changed for this record, and the
item fails until the check and the flow's routed timing count output
budgets alike.

The figures of the release views are compared below with those of the
views of ``top_final`` written again (section 3).

.. table:: Read-back of the views written again and of the release views

   ===================================  ==========================  ==========================
   Figure                               ``top_final``, again        ``top_release``
   ===================================  ==========================  ==========================
   Layout and netlist items             pass                        pass
   ``spef`` in ``func``                 pass                        pass
   ``spef`` in ``shift``                pass                        fail, 47.7 and 29.1 ps
   ``clk`` pin load at SS               15.92 fF                    10.89 fF
   ``clk`` pin move at SS               4.43 ps                     2.08 ps
   Largest difference, ``liberty``      4.61 of 5.93 ps             3.30 of 3.58 ps
   Budget zero move at FF               5.55 ps                     3.14 ps
   Clock credit lacking in the view     69.1 ps                     69.9 ps
   ``liberty`` items                    pass                        pass
   ===================================  ==========================  ==========================

``make views-check-fault`` was not run on the release views. The TT view,
the tile's views and the DRC and LVS of the GDS beyond sign-off's were not
checked.

5 Fix of the spef item
======================

The item now holds the session of the block's own SDC to the flow's
routed timing as the flow reads outputs (commit ``871d5f1``). After its
port table, which keeps the earlier reading for the comparison with the
hand-off SDC and the timing views, the session turns the clock credit on
again, times each output whose budget counts from a register against that
register's late arrival for setup and early one for hold (the procedure
``time_outputs_at_reference`` of ``flow/common/report.tcl``, which the
routed timing stage uses), and gives that worst slack for the item. A
first try that did so for the whole session moved the port slacks that
the Liberty items compare, and those items failed by up to 82 ps, so the
port table stays as it was.

``make views-check`` on the release views, in the same clone at the fixed
scripts, passed every item:

::

   views_check: spef func_ss     PASS  netlist and SPEF: worst setup +9.8, hold +28.0 ps as the flow's; SRAM paths 62.730 and 69.993 ps (estimates)
   views_check: spef func_ff     PASS  netlist and SPEF: worst setup +168.8, hold +9.9 ps as the flow's; SRAM paths 238.355 and 20.967 ps (estimates)
   views_check: spef shift_ss    PASS  netlist and SPEF: worst setup +1985.6, hold +28.0 ps as the flow's; SRAM paths 4353.729 and 69.993 ps (estimates)
   views_check: spef shift_ff    PASS  netlist and SPEF: worst setup +2431.6, hold +9.9 ps as the flow's; SRAM paths 4529.355 and 20.967 ps (estimates)
   views_check: PASS

The other 17 items gave the lines of section 4.
