.. ===========================================================================
.. spare_base.rst : the spare-cell base of the 1.41 GHz top, runs
.. ===========================================================================

===============================
Runs of the spare-cell base
===============================

1 What was built
================

The base is the top of release 1.2's function (the RTL with ECO 1's patch
in ``build/trf_top_eco1/src``, synthesized afresh with the release's
script and constraints) on the released tile, with the 72 spare groups of
the floorplan document's section 5 placed and fixed before global
placement (``make VARIANT=spare eco-top``, build ``build/trf_top_spare``).
Every run below was made at 8 threads on the layout scripts of the commit
named, from the same synthesis (37,890 cells, 11,069 flops).

2 Runs
======

.. table:: Runs of the base (flow figures at the routed repair, ps)

   ===============  ===========================================  =========  =========  ==========  ==========
   Run              Change                                       Setup SS   Hold FF    Overflow    Faults
   ===============  ===========================================  =========  =========  ==========  ==========
   spare_base_1     the plan of section 5                        +17.1      +11.3      12 tracks   1 loop
   spare_base_2     strip groups 6 um clear of the SRAM joints   +17.6      +12.1      17 tracks   0
   spare_base_3     routed repair aims at 30 ps (was 12)         +31.6      +12.0      17 tracks   0
   ===============  ===========================================  =========  =========  ==========  ==========

Overflow is that of the global route stage (reserve tracks, the tenth of
each layer held back), against 8 for the release 1.1 top at the same
stage. Faults are ``check_wiring``'s on the routed layout.

2.1 spare_base_1
----------------

Placement put 72 groups, 1,080 cells, 6.048 um wide each, with every
spare FIXED. The routed repair's check found one loop, in the low tie net
of group 53 (M3, at 78.45, 335.24 um). The group stood in the strip at
the height where two SRAMs of a column meet (y 335 um), where the
reserve overflow of the release and of this run lies. The strip's groups
now keep 6 um clear of those joints (``spare_joint_clearance``), and the
loop did not come back.

The trial of sign-off's checks on spare cells was made on this run's
layouts (section 3).

2.2 spare_base_2
----------------

The placement with the strip's groups moved off the joints. The global
route reads 17 reserve tracks on 17 gcell edges; the 12 edges that its
congestion report lists all lie at the SRAM columns' pin edges in the
strip (x 74.1 to 74.7 um and 86.07 to 86.64 um, at y 250, 296 to 308 and
335 um), and none of their nets is a spare's: the ties stay inside their
groups, and no spare clock pin lies on those edges. The release's own
placement reads 8 tracks at those edges, and the global router's reading
of the strip moves by several tracks between placements (runs
``top_eco1`` and ``grade_1500``), so the share of the spares is not
separable from that noise; their 84.7 um of the strip's rows is 2.5% of
its row length. The detailed route is clean. Listed as
``route_overflow_trf_top_spare`` in ``signoff/pending``.

2.3 spare_base_3
----------------

Sign-off's slack check on the layout of ``spare_base_1`` failed by
0.6 ps at SS, from ``u_orbit_stage_1.data_out[7]`` to
``u_ring.next_down[11]``, a transport stage that crosses the die, which
the flow read at +23.5 ps. Run ``crossing_gap`` traced such gaps to
sign-off's extraction, which hangs a straight wire's coupling at its far
end; the flow cannot model that, and the paths that cross the die read up
to 25.6 ps worse in sign-off. The base's routed repair so aims at 30 ps
(``eco_setup_margin`` in ``flow/top/settings_spare.tcl``) instead of the
release's 12. The routed repair then read +31.6 ps setup and +12.0 ps
hold, and sign-off's slack check on this layout (``--only slack``)
passed with +17.7 ps setup at SS and +10.9 ps hold at FF.

.. table:: The base of run spare_base_3

   ==================================  ==============================
   Figure                              Value
   ==================================  ==============================
   Placed cells (without taps, fill)   62,264, of them 1,080 spares
   Cell area of the top's cells        8,859.7 um2, of them 117.6 um2
                                       spares (1.3%)
   Flops                               11,141, of them 72 spares
   Flow, setup SS / hold FF            +31.6 / +12.0 ps
   Sign-off slack check                +17.7 / +10.9 ps
   Router violations, unrouted nets    0, 0
   Spares as placed at the repair      1,080 of 1,080 (``spares.txt``)
   ==================================  ==============================

3 Trial of the checks on spare cells
====================================

Sign-off meets spare cells here for the first time. Before the whole
base, these checks were run on the layouts of ``spare_base_1``:

.. table:: Trial runs

   ========================================================  ====================================================
   Run                                                       Result
   ========================================================  ====================================================
   ``--only structure,equiv,rtl,frozen -D stage=place``      equiv, rtl and frozen passed; structure failed its
   (placed database)                                         drivers item on six nets named ``scan_out[21]`` to
                                                             ``[23]`` and ``[45]`` to ``[47]``
   ``--only structure,constrained,clocks,slack``             structure 7 of 7, clocks 16 of 16, constrained 19
   (routed and repaired database)                            of 19; slack failed by 0.6 ps (section 2.3)
   ========================================================  ====================================================

The six nets of the placed database are the tile outputs that the
synthesis joined to the top's scan outputs by name. The scan stitch moves
the ports to the chains' last flops and leaves the old nets with the
ports' names, which the placed DEF of the release 1.1 top has too; the
routed repair renames them (``eco: net scan_out[21] renamed``), and the
structure check passes on the final layout. It is not a fault of the
spares.

What the checks said of the spares: open outputs, tied inputs and
registers that only the final netlist holds passed structure, equiv and
rtl as they are, with the notes of the release only; the spare flops, on
clock-tree leaves with D, SI and SE tied low, passed clocks and
constrained without an entry. No ``[[allow]]`` entry was needed, and the
spare flop's clock stays on the tree as planned.
