.. ===========================================================================
.. accumulator_group.rst : accumulator path group in each tile instance
.. ===========================================================================

==========================
Run accumulator_group
==========================

1 Purpose
=========

The accumulator's merge loop sets the clock, so the tile's SDC puts every
path into its entry registers (``*u_acc*``, 178 registers a tile at two
lanes) into a path group of its own, ``accumulator``, with no timing
exception. Flat timing reads only the top's SDC, so
``flow/levels/flat_timing.tcl`` makes the same group again from the same
registers of each of the sixteen ``trf_tile`` instances. For every instance
it writes the worst setup and hold path of the group, with its ends, its
logic depth, and its delay split into cell and wire delay, to
``accumulator.txt`` in each mode and corner folder.

``make flat-timing`` then gathers them with the tile's own routed timing of
the same group at the same corner (the first ``accumulator`` path in the
tile's ``setup.rpt`` at SS and ``hold.rpt`` at FF) into
``accumulator_group.txt`` in the flat timing folder. The same tables are
written as RST to ``accumulator_group.rst`` beside it, which is where the
tables in section 3 come from. Depth counts the cells after the launching
register. Cell delay includes that register's clock to output, and wire
delay is the sum of the steps into input pins. The check fails when an
instance has no register or no path in the group, when instances hold
different register counts, when the tile's report has no path of the
group, when a line of either file cannot be parsed, and on negative slack
unless ``signoff/pending`` lists ``accumulator_group``.

2 Run
=====

The check was run at commit ``275e3a4`` on the top of run ``top_final``
(commit ``7ccbe7e``). This is the routed and repaired top, database sha256
``188c095cc728``, with its extracted SPEF. The tile is the routed tile,
netlist sha256 ``7efa27743cab``. The top's netlist and SPEF were copied
from the levels folder of that run into ``build/levels/top_eco``, and the
top's routed DEF into ``build/trf_top/eco``. The run was made with the
command below:

::

   make flat-timing THREADS=4 -o build/levels/top_eco/trf_top.spef -o build/levels/top_eco/trf_top.v

The two ``-o`` options stop make from extracting the top again. The stamp
of the top's parasitics names ``flow/top/settings.tcl``, which has changed
since ``7ccbe7e``, but the database it reads is the same. The same call
reran the tile's four routed timing sessions. Their stamp had changed with
``tools/tools.mk``, while the routed tile itself had not changed. Their
SPEF matches the one that flat timing reads into each instance, apart from
its header. The four flat sessions took about 40 s each on 4 threads. The
figures that the group does not touch match those of ``top_final`` exactly
(setup +9.1 ps at SS, hold +9.0 ps at FF, ``flat_timing: PASS``).

3 Result
========

The group passes in every instance and mode. The table below gives the
worst slack of the group in each of the sixteen instances, flat and in the
tile alone:

.. table:: Worst slack of the accumulator group by tile instance (ps)

   =============  ======  ======  ======  ======  =======  =======  ======  ======
                  func, setup SS  func, hold FF   shift, setup SS   shift, hold FF
   -------------  --------------  --------------  ----------------  --------------
   Instance       Flat    Tile    Flat    Tile    Flat     Tile     Flat    Tile
   =============  ======  ======  ======  ======  =======  =======  ======  ======
   ``u_tile_e0``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_e1``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_e2``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_e3``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_e4``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_e5``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_e6``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_e7``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_w0``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_w1``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_w2``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_w3``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_w4``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_w5``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_w6``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   ``u_tile_w7``  +40.9   +40.9   +9.9    +9.9    +4331.9  +4331.9  +9.9    +9.9
   =============  ======  ======  ======  ======  =======  =======  ======  ======

Every instance has the same slack as the tile alone, to 0.1 ps. The group's
paths start and end in one tile, so the top's clock path to the tile's
clock pin is common to launch and capture. On the worst setup path at SS
(in ``u_tile_e4``) it adds 356.7 ps to the launching clock and 313.7 ps to
the capturing clock, and its 5% derate is given back as clock
reconvergence pessimism (49.2 ps flat, 6.2 ps in the tile alone):

::

   530.8  530.8   clock network delay (propagated)
    95.3  626.1 ^ u_tile_e4/g_lane[0].u_lane.box_phi_lo8[0]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
     0.1 1136.5 v u_tile_e4/g_lane[0].u_lane.u_acc.entry_phi_end[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   457.1 1166.1   clock network delay (propagated)
   -21.0 1145.1   clock uncertainty
    49.2 1194.3   clock reconvergence pessimism
                    40.9   slack (MET)

The worst path of the group in each mode and check is given below. All
sixteen instances give the same figures to 0.1 ps, and the table names the
first of them.

.. table:: Worst path of the accumulator group, flat (ps)

   =====  =====  ======  =============  =======  =====  =====  ====
   Mode   Check  Corner  Instance       Slack    Depth  Cell   Wire
   =====  =====  ======  =============  =======  =====  =====  ====
   func   setup  SS      ``u_tile_e0``  +40.9    13     597.3  8.4
   func   hold   FF      ``u_tile_e0``  +9.9     0      33.3   0.3
   shift  setup  SS      ``u_tile_e0``  +4331.9  13     597.3  8.4
   shift  hold   FF      ``u_tile_e0``  +9.9     0      33.3   0.3
   =====  =====  ======  =============  =======  =====  =====  ====

.. table:: Ends of the worst paths, flat

   =====  =====  ===========================================================  ==================================================================
   Mode   Check  Start                                                        End
   =====  =====  ===========================================================  ==================================================================
   func   setup  ``u_tile_e0/g_lane[0].u_lane.box_phi_lo8[0]$_DFF_P_/QN``     ``u_tile_e0/g_lane[0].u_lane.u_acc.entry_phi_end[22]$_DFFE_PP_/D``
   func   hold   ``u_tile_e0/u_windows.g_window[7].word4[15]$_SDFF_PP0_/QN``  ``u_tile_e0/g_lane[1].u_lane.u_acc.entry_phi_lo[19]$_DFFE_PP_/SI``
   shift  setup  ``u_tile_e0/g_lane[0].u_lane.box_phi_lo8[0]$_DFF_P_/QN``     ``u_tile_e0/g_lane[0].u_lane.u_acc.entry_phi_end[22]$_DFFE_PP_/D``
   shift  hold   ``u_tile_e0/u_windows.g_window[7].word4[15]$_SDFF_PP0_/QN``  ``u_tile_e0/g_lane[1].u_lane.u_acc.entry_phi_lo[19]$_DFFE_PP_/SI``
   =====  =====  ===========================================================  ==================================================================

The worst setup path is the merge itself. It runs from the lane's box
register through the overlap test and the merge selection into the
``phi_end`` field of an entry, through 13 cells, with 597.3 ps of cell delay
and 8.4 ps of wire. The worst hold path of the group is not the merge loop.
It is a scan hop from a window word register straight into the SI pin of
an entry register, which is timed in ``func`` as well. The tile alone
reports the same ends at every check.

4 Fault run
===========

``make accumulator-group-fault`` runs ``func`` at SS again with the group's
registers named ``*u_accumulator*``, which matches no register, and passes
only if the check fails. It failed, as it must:

::

   group accumulator missing from u_tile_e0 in func setup at SS
   ...
   group accumulator missing from u_tile_w7 in func setup at SS
   group accumulator holds 0 or 178 registers in different instances
   accumulator_group: FAIL

Three more bad inputs were tried by hand on copies of the session files
and the tile's reports, and each made the check fail: a depth field of
``x13``, a line ``???`` inside the tile's worst setup path, and the deletion
of ``u_tile_w3``'s rows from the ``func`` FF session.
``make flat-timing-fault`` still fails on its own bad input (setup -269.9 ps
at 28,036 endpoints).

5 Not checked
=============

Crosstalk is not timed. The session files also hold hold slack at SS and
setup slack at FF, which the table leaves out. No path of the group touches
an SRAM, so no figure rests on the SRAM's typical-only view. 

6 Release layout
================

``make signoff`` at commit ``2b15f86`` (run ``top_release``) ran the same
table on the release layout, and the check passed. Every instance gave
the figures of section 3 again in both modes: setup +40.9 ps at SS and
hold +9.9 ps at FF, equal to the routed tile alone, with the same worst
paths (depth 13, 597.3 ps of cells and 8.4 ps of wire for setup).
