.. ===========================================================================
.. flat_timing.rst : the top and its sixteen tiles timed flat
.. ===========================================================================

==================
Run flat_timing
==================

1 Purpose
=========

Sign-off times the top with each tile as its Liberty view, and the tile
alone with budgets at its ports, so neither sees a path across the
boundary as it is. ``make flat-timing`` times the top's netlist with each
of the sixteen ``trf_tile`` instances bound to the tile's routed netlist,
the top's SPEF and the tile's SPEF read into each instance by its path,
and the top's SDC. Each mode (``func``, ``shift``) and corner (SS, FF)
runs in a session of its own, of about 20 s for the 400,936 cells. The
check reports setup and hold WNS and TNS and the worst slack through the
tiles' pins, and fails on negative slack unless ``signoff/pending`` lists
``flat_timing``. The same sessions give the accumulator group of each tile
instance, which has a check and record of its own
(``accumulator_group.rst``). The runs below were made before that check,
when this one printed the group's slack.

The top's stage is ``LEVELS_TOP_STAGE``, ``route`` by default, whose wires
are extracted. An earlier stage can be named while the top is not routed,
and ``LEVELS_OVER_FAULTS=1`` extracts a routed top that still has shorts.
The wires are then estimated from the global routes or the placement, or
extracted over the faults, and the report says so in its first lines.

2 Result on the routed top
==========================

The top of run ``top_guide_route`` routed without a router violation
(database ``1059181645de``), and ``make levels`` timed it with extracted
wires at commit ``7e19d12``. This is the first run on sign-off wires at
both levels, and it fails:

::

   top wires     extracted from the routed top
   mode   corner  setup WNS  setup TNS      worst   hold WNS   hold TNS      worst
   func   ss          -82.2    -3806.7      -82.2        0.0        0.0        6.7
   func   ff            0.0        0.0      153.3       -2.8       -8.0       -2.8
   shift  ss            0.0        0.0     1891.9        0.0        0.0        6.7
   shift  ff            0.0        0.0     2309.8       -2.8       -8.0       -2.8
       setup/func/ss slack -82.2 ps at 124 endpoints
       hold/func/ff slack -2.8 ps at 4 endpoints

The worst setup paths (-82.2 ps) run from ``u_req_stage_1`` to the word
clock gates of ``u_regs``, and the hold misses at FF from ``u_wr_stage_0``
into the SRAM ``u_sram_r1_c1``, as in the top's own routed report. One
miss is seen only across the levels: the broadcast stage ``g_chain[3]``
reaches the port registers ``bc_obj_q`` of tiles e7 and w7 with -15.1 ps
of setup slack at SS. Its data arrives at the tile pin 572 ps after the
tiles' mean clock edge (1,057.4 ps against 485.6 ps), where the tile's
budget allows 425 ps, and the tile's own part (port buffer, 53 ps hold
buffer, setup) fits its share.

::

   539.4  539.4   clock network delay (propagated)
   119.5  658.9 v g_chain[3].u_bc_stage.data_out[46]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    70.7 1057.4 ^ max_length22571/Y (BUFx2_ASAP7_75t_L)
    48.0 1105.4 ^ u_tile_e7/input877/Y (BUFx2_ASAP7_75t_L)
    53.0 1158.4 ^ u_tile_e7/hold1346/Y (HB3xp67_ASAP7_75t_L)
                    -15.1   slack (VIOLATED)

Paths out of the tiles meet (+83.1 ps setup at SS, +14.5 ps hold at FF).
The accumulator group keeps +40.9 ps setup at SS and +9.9 ps hold at FF
in each of the sixteen instances:

::

   Accumulator group, worst slack (ps) of the paths into the *u_acc* registers, func
   instance     registers   setup SS   setup FF    hold SS    hold FF
   u_tile_e0          178       40.9      330.0       30.9        9.9
   ...
   u_tile_w7          178       40.9      330.0       30.9        9.9

``signoff/pending`` lists ``flat_timing`` with these misses, so the check
reports OPEN. The routed run is compared below with those on the top's
earlier stages (section 3).

.. table:: Flat timing by stage of the top, func (ps)

   ========  =============  ========  =======  =======  ==========  ========  =======
   Stage     Top wires      Setup SS  Hold SS  Hold FF  Setup into  Hold out  Verdict
   ========  =============  ========  =======  =======  ==========  ========  =======
   cts       placement      +10.5     +14.1    +9.9     +79.6       +13.9     PASS
   grt       global routes  -277.9    -52.5    -73.2    -152.2      -67.4     FAIL
   route     over faults    -66.0     +10.3    -9.4     +16.0       +5.8      FAIL
   route     extracted      -82.2     +6.7     -2.8     -15.1       +14.5     FAIL
   ========  =============  ========  =======  =======  ==========  ========  =======

Setup into the tiles is at SS and hold out of them at FF. The third row
is the first route, with 54 shorted nets.

3 Earlier stages of the top
===========================

The check was written while the top was being routed, and ran first on
its earlier stages, whose wires are estimates.

3.1 Clock tree stage
--------------------

The run below was made at commit ``d658bff`` with ``LEVELS_TOP_STAGE=cts``, on the top's
clock tree database (sha256 ``50d3211c8524``) with estimated wires, and
the routed tile (netlist ``7efa27743cab``) with its extracted SPEF. Its
figures are estimates and no sign-off figures.

::

   top wires     ESTIMATED from the placement: the top is not routed, so these figures are no sign-off figures
   mode   corner  setup WNS  setup TNS      worst   hold WNS   hold TNS      worst
   func   ss            0.0        0.0       10.5        0.0        0.0       14.1
   func   ff            0.0        0.0      135.7        0.0        0.0        9.9
   shift  ss            0.0        0.0     2033.8        0.0        0.0       14.1
   shift  ff            0.0        0.0     2432.7        0.0        0.0        9.9
   flat_timing: PASS

The worst paths of each group in ``func`` are compared below with the
top's own timing of the same database, in which the tiles are their
views.

.. table:: Flat and top-level slack of the clock tree database (ps)

   ==================  ===========================================  ======  ==========
   Check               Worst path, flat                             Flat    Top alone
   ==================  ===========================================  ======  ==========
   Setup, SS           ``u_fire_stage_3`` to ``fire_bcid[10]``      +10.5   +12.1
   Hold, SS            ``g_return[7]`` stage 2 to stage 3           +14.1   +14.1
   Hold, FF            tile window word to ``u_acc`` entry          +9.9    +12.0
   Setup, SS, axil     ``u_rsp_stage_1`` to ``u_axil.axil_rdata``   +156.1  +156.1
   ==================  ===========================================  ======  ==========

The least hold slack at FF lies inside the tiles and equals the routed
tile's own (+9.9 ps), so the top's clock at the tile pins costs the tile
no hold margin. The port budgets of the top's SDC count from the mean
arrival of all ``clk`` registers, which in a flat run includes the
tiles' 83,600 flops. Their mean arrival lies within a few ps of the
spine's (``clock_report.rst``), and the output path to ``fire_bcid``
reads 1.6 ps worse than in the top's own report.

Paths across the boundary keep a wide margin, in the table below. The
worst path out of a tile ends at a clock gate enable of a return stage.

.. table:: Worst slack through the tiles' pins, func (ps)

   ======  ===========  ==========  ===========  ==========
   Corner  Setup into   Hold into   Setup out    Hold out
   ======  ===========  ==========  ===========  ==========
   SS      +79.6        +110.6      +73.9        +25.7
   FF      +368.4       +49.1       +345.0       +13.9
   ======  ===========  ==========  ===========  ==========

The accumulator group has the same slack in all sixteen instances, since
its paths start and end inside one tile and the clock path they share is
removed as reconvergence pessimism. The table below lists it.

.. table:: Accumulator group in each tile instance, func (ps)

   =====================  =========  ========  ========  =======  =======
   Instance               Registers  Setup SS  Setup FF  Hold SS  Hold FF
   =====================  =========  ========  ========  =======  =======
   ``u_tile_e0`` to e7    178 each   +40.9     +329.9    +30.9    +9.9
   ``u_tile_w0`` to w7    178 each   +40.9     +329.9    +30.9    +9.9
   =====================  =========  ========  ========  =======  =======

The report itself gives one row for each of the sixteen instances.

3.2 Global route stage
----------------------

After its global route and repair the top was timed again (commit
``cb31aea``, ``LEVELS_TOP_STAGE=grt``, database ``1e79840d1077``), with
wires estimated from the global routes. The check fails, and its figures
agree with the top's own report of that stage (setup -277.9 ps, hold
-51.8 ps at SS and -73.2 ps at FF):

::

   top wires     ESTIMATED from the global routes: the top is not routed, so these figures are no sign-off figures
   mode   corner  setup WNS  setup TNS      worst   hold WNS   hold TNS      worst
   func   ss         -277.9   -92715.8     -277.9      -52.5    -1869.8      -52.5
   func   ff          -35.8     -946.8      -35.8      -73.2   -11854.1      -73.2
   shift  ss            0.0        0.0     1919.8      -52.5    -1869.8      -52.5
   shift  ff            0.0        0.0     2359.1      -73.2   -11854.1      -73.2

The worst setup path runs from ``u_req_stage_1`` to the window fields of
``u_regs``, and the worst hold path at FF from ``u_axil.request_data`` to
``u_req_stage_0``, both inside the top. The least hold slack at SS
(-52.5 ps) crosses the boundary: from ``u_tile_w3/u_drain.ret_eta_lo[0]``
to the first return stage of row 3, whose clock comes about 90 ps after
the tile's registers (``clock_report.rst``). Paths into the tiles lose
setup at SS (-152.2 ps worst), paths out of them hold (-52.5 ps at SS,
-67.4 ps at FF). The accumulator group is unchanged in every instance
(+40.9 ps setup at SS, +9.9 ps hold at FF).

3.3 First route
---------------

The first routed top (database ``3f7d8abc269f``) still has 102 router
violations, 55 of them shorts, and extraction refuses it. It was timed
with ``LEVELS_OVER_FAULTS=1`` at commit ``e60b6bf``, which extracts over
the 54 faulty nets, so its figures are no sign-off figures either:

::

   top wires     EXTRACTED over the opens and shorts of a routed top that is not clean, so these figures are no sign-off figures
   mode   corner  setup WNS  setup TNS      worst   hold WNS   hold TNS      worst
   func   ss          -66.0    -1855.2      -66.0        0.0        0.0       10.3
   func   ff            0.0        0.0      141.6       -9.4     -150.9       -9.4
   shift  ss            0.0        0.0     1872.9        0.0        0.0       10.3
   shift  ff            0.0        0.0     2312.6       -9.4     -150.9       -9.4
       setup/func/ss slack -66.0 ps at 64 endpoints
       hold/func/ff slack -9.4 ps at 38 endpoints
   flat_timing: FAIL

Both misses lie inside the top. Setup misses end at the orbit clock gate
of ``u_regs`` (from ``u_req_stage_1``) and at ``u_ring.head_down`` (from
``u_orbit_stage_1``). Hold misses at FF run from ``u_axil``'s request
registers on ``axil_clk`` into ``u_req_stage_0`` on ``clk``. Paths across
the tile boundary meet at every corner, with the least margin at SS for
setup into the tiles (+16.0 ps) and out of them (+13.9 ps), and at FF for
hold out of them (+5.8 ps). The accumulator group keeps +40.9 ps setup at
SS and +9.9 ps hold at FF in all sixteen instances.

4 Fault run
===========

``make flat-timing-fault`` runs ``func`` at SS again with 300 ps more
setup uncertainty on ``clk`` and passes only if the check fails:

::

   u_tile_w7          178     -238.1      329.9       30.9        9.9
       setup/func/ss slack -268.5 ps at 28132 endpoints
   flat_timing: FAIL

5 Not checked
=============

Of the 400,000 cells of the routed run, 222 drivers have no parasitics:
unloaded outputs of adders, tie cells and unused input ports, 13 of them
in each tile. Crosstalk is not timed. The broadcast miss into tiles e7
and w7 is for the top's placement and repair to mend, since the tile
keeps to its budget.
