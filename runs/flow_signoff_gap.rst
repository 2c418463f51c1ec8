.. ===========================================================================
.. flow_signoff_gap.rst : routed timing of the flow against sign-off
.. ===========================================================================

==================================
Run top_gap: flow against sign-off
==================================

1 Gap
=====

On the layout of run ``top_final`` the flow's routed timing and sign-off
run ``top_signoff_2`` disagreed, most of all in hold at FF:

.. table:: Worst slack of top_final (ps)

   ==================  ===========  ===========
   Check               Flow         Sign-off
   ==================  ===========  ===========
   Setup, func, SS     +8.4         +6.9
   Hold, func, FF      +10.6        +1.2
   Hold, shift, FF     +10.6        +1.2
   ==================  ===========  ===========

The ECO stage had added 6 ps to its hold margin to cover the difference.
Every endpoint within 60 ps of its limit was compared in both readings,
and the ten worst of each side are given below. The flow's figures come
from a timing session of the ``timing`` stage's kind on the ECO database,
which repeats the stage's own figures.

The ten worst hold endpoints of sign-off at FF (func, and the same ten in
shift) are all the AXI4-Lite request registers into ``u_req_stage_0``:

.. table:: Sign-off's ten worst hold endpoints, func, FF (ps)

   ==================================  ===============================  ========  =====
   Start (``u_axil.``)                 End (``u_req_stage_0.``)         Sign-off  Flow
   ==================================  ===============================  ========  =====
   ``request_data[7]``                 ``data_out[11]``                 +1.2      +11.4
   ``request_data[5]``                 ``data_out[9]``                  +1.4      +11.3
   ``request_address[10]``             ``data_out[44]``                 +1.4      +11.9
   ``request_data[23]``                ``data_out[27]``                 +1.4      +11.3
   ``request_strobe[1]``               ``data_out[1]``                  +1.8      +11.6
   ``request_data[15]``                ``data_out[19]``                 +1.8      +11.5
   ``request_strobe[0]``               ``data_out[0]``                  +2.1      +12.2
   ``request_data[25]``                ``data_out[29]``                 +2.2      +12.5
   ``request_strobe[2]``               ``data_out[2]``                  +2.5      +13.0
   ``request_data[30]``                ``data_out[34]``                 +2.6      +12.6
   ==================================  ===============================  ========  =====

The flow's ten worst hold endpoints at FF, by contrast, agree with
sign-off within 1.4 ps:

.. table:: Flow's ten worst hold endpoints, func, FF (ps)

   ========================================================  ======  ========
   End                                                       Flow    Sign-off
   ========================================================  ======  ========
   ``u_readout.rdo_valid`` (from ``rdo_ready``)              +10.6   +10.2
   ``u_regs.g_window[0].g_word[4].g_bit[9]`` field, SI       +11.1   +11.0
   ``u_union.bitmap[73]``, SI                                +11.1   +11.1
   ``u_regs.g_window[2].g_word[3].g_bit[22]`` field, SI      +11.1   +10.9
   ``u_sram_r0_c2.macro_addr[4]``                            +11.2   +10.6
   ``g_return[2].g_stage[3].u_ret_stage.data_out[10]``, SI   +11.2   +11.1
   ``u_wr_stage_0.data_out[185]``                            +11.2   +12.6
   ``u_wr_stage_0.data_out[434]``                            +11.2   +11.7
   ``g_rows[0].g_delay[2].u_cfg_stage.data_out[26]``, SI     +11.3   +11.6
   ``u_input.in_obj0[35]``, SI                               +11.3   +11.1
   ========================================================  ======  ========

In setup at SS the two sides rank different paths first. Three of the
flow's ten worst end at output ports, which sign-off reads about 60 ps
better:

.. table:: Ten worst setup endpoints at SS, func, both ways (ps)

   =====================================================  =====  ========
   End (start)                                            Flow   Sign-off
   =====================================================  =====  ========
   ``u_union.g_box[7].u_mask_gate.u_icg/ENA``             +10.2  +6.9
   ``u_wr_stage_0.data_out[408]``                         +9.7   +10.2
   ``u_input.in_bcid[32]`` (``cand_tau_bcid[8]``)         +12.4  +13.2
   ``u_readout.u_data_gate.u_icg/ENA`` (``rdo_ready``)    +12.3  +14.0
   ``u_input.in_bcid[11]`` (``cand_jet_bcid[11]``)        +12.7  +14.0
   ``u_input.in_obj1[48]`` (``cand_egm_obj1[23]``)        +11.7  +14.4
   ``u_input.in_obj0[76]`` (``cand_muo_obj0[1]``)         +13.4  +15.1
   ``u_ring.head_down[11]``                               +13.7  +15.1
   ``u_input.in_obj1[7]`` (``cand_jet_obj1[7]``)          +14.1  +15.2
   ``u_input.in_obj0[91]`` (``cand_muo_obj0[16]``)        +12.1  +15.2
   ``fire_bcid[4]`` (output)                              +8.4   +71.3
   ``u_readout.packet_good``                              +9.1   +20.7
   ``fire_bcid[10]`` (output)                             +9.7   +72.5
   ``u_tile_w7/bc_obj1[7]``                               +9.7   +18.1
   ``u_tile_e7/bc_obj1[7]``                               +10.1  +18.5
   ``g_chain[3].u_cfg_stage.data_out[36]``                +11.8  +24.4
   =====================================================  =====  ========

The first ten rows are sign-off's ten worst. With the four shared ones
(``u_union.g_box[7]``, ``u_wr_stage_0.data_out[408]``,
``u_input.in_obj1[48]`` and ``u_input.in_obj0[91]``) and the last six
rows they are also the flow's ten worst.

2 Cause
=======

The gap has two causes, which were told apart by reading sign-off's own
SPEF into the flow's timing session. The timer then gave hold +1.2 ps at
FF and setup +6.7 ps at SS. No hold endpoint at FF read more than 0.2 ps
better than in sign-off, the outputs read 36.2 ps worse, and a few others
up to 14.0 ps worse.

2.1 Output ports
----------------

An output's delay counts from the clock arrival at a reference register
(``at_mean_arrival``). The router's timer takes that pin as a capture
clock: its early arrival for setup, its late one for hold, with credit for
the shared clock path. Sign-off takes the late arrival for setup and the
early one for hold, with no credit. At SS the reference pin
``u_sorter_jet.ahead_a[8]$_DFF_P_/CLK`` arrives at 458.2 ps early and
534.0 ps late, so with the credit of 15.0 ps the flow read every output
59.7 to 59.8 ps worse in setup, and 35.0 to 37.3 ps worse in hold at FF.
Input ports agree within 4.5 ps, since both tools take a launching clock
alike.

::

   flow, same SPEF as sign-off:   fire_bcid[4]   10.25 slack (MET)
   sign-off:                      fire_bcid[4]   0.071283

2.2 Parasitics of the clock trunk
---------------------------------

The flow's extraction and sign-off's give each net the same total
resistance and capacitance within 1%, but sign-off's places the
capacitance of the long trunk nets further from the driver. Weighted by
capacitance, its mean resistance from the driver is 7 to 22% larger
(``clknet_2_0_0_clk``: 1,300 against 1,068 ohm), and the Elmore delay to
``clkbuf_3_1_0_clk/A`` is 32.0 ps against 26.9 ps. Each trunk stage of
``clk`` thus reads 1 to 5 ps slower in sign-off, and over the 13 stages
to ``u_req_stage_0`` the capture clock comes 9.6 ps later at FF:

::

                                             flow     sign-off
   axil_clk at u_axil.request_data[7]/CLK    249.5    250.0
   clk at u_req_stage_0.data_out[11]/CLK     343.2    352.8
   hold slack                                 11.4      1.2

Paths within ``clk`` share most of that trunk, and the difference
cancels on them. A path from ``axil_clk`` into ``clk`` shares none of it,
since ``axil_clk`` enters at its own port through five delay cells. The
flow's extraction options (``-max_res`` of 5, 50 and 500 ohm, resistance
from the LEF, and each older engine version) gave the same Elmore delays
within 0.1 ps, so no setting of the flow's extraction matches
sign-off's.

3 Fix
=====

``flow/common/report.tcl`` gains two procedures, which the ECO and
routed timing stages call after reading the constraints:

- ``time_outputs_at_reference`` reads back the constraints as timed and
  sets each output delay that counts from a reference pin against the
  plain clock, less that pin's late arrival for setup and early arrival
  for hold, as sign-off reads it. With SS and FF in one ECO session the
  setup value takes the SS arrival and the hold value the FF one. The
  delays set are written to ``output_delays.sdc`` in the stage folder.
- ``raise_hold_uncertainty`` raises the hold uncertainty from
  ``axil_clk`` to ``clk`` by ``crossing_hold_allowance`` (12 ps) over
  the constraints' 8 ps.

The ECO's hold margin over the settings is now ``eco_hold_allowance``
(4 ps) in place of 6 ps.

4 Margin
========

The margins come from the difference that remains between the flow's
reading and sign-off's, endpoint by endpoint, on ``top_final`` at FF. The
table gives the flow's hold slack less sign-off's, over endpoints within
30 ps of the hold limit on either side (outputs within 100 ps, since
none comes closer once they are timed as sign-off times them):

.. table:: Flow less sign-off, hold at FF, top_final (ps)

   ==============================  =========  =====  ======  =====
   Paths                           Endpoints  Least  Median  Most
   ==============================  =========  =====  ======  =====
   axil_clk to clk                 48         +9.4   +10.1   +11.8
   clk to clk, registers           13,880     -6.8   +0.4    +7.0
   clk to tile pins                60         -1.6   +2.1    +8.5
   axil_clk to axil_clk            98         -0.1   +0.3    +1.2
   inputs on axil_clk              55         -3.6   +0.7    +1.7
   inputs on clk                   98         -2.1   +1.8    +2.6
   clk outputs, before the fix     155        -40.1  -35.7   -33.6
   clk outputs, after the fix      158        -2.7   +1.7    +3.8
   ==============================  =========  =====  ======  =====

The crossing allowance of 12 ps covers the largest crossing difference
(11.8 ps), so the flow reads those paths as sign-off does or up to 2.6 ps
worse. Within ``clk``, 99% of the 14,038 endpoints read at most 3.4 ps
better in the flow, and the most is 8.5 ps (the first return stage behind
tile w5). A repair margin of 5 + 4 = 9 ps leaves at least 0.5 ps at
sign-off for the worst of them. Read with the new scripts, ``top_final``
gives hold -0.7 ps at FF in the flow (``u_req_stage_0.data_out[9]``)
against +1.2 ps in sign-off.

5 Result
========

The ECO stage ran again on the routed database of ``top_final`` (copied
into the build folder, four threads, 8 minutes), then the four sessions
of routed timing, and ``signoff run signoff/trf_top.toml --only slack -j
4`` on the ECO's DEF (16 minutes). Two rounds were kept, the router left
0 faults and 0 unrouted nets, and sign-off's slack check passed (36 of 36
items). Sign-off's figures come from that run, the flow's from the
``timing`` stage of run ``top_gap``.

.. table:: Before and after (ps)

   ======================  ==========  ==========  ==========  ==========
   Figure                  top_final   top_final   top_gap     top_gap
                           flow        sign-off    flow        sign-off
   ======================  ==========  ==========  ==========  ==========
   Setup, func, SS         +8.4        +6.9        +8.1        +8.0
   Setup, shift, SS        +1,718.5    --          +1,720.0    +1,747.7
   Hold, func, FF          +10.6       +1.2        +9.1        +3.7
   Hold, shift, FF         +10.6       +1.2        +9.1        +3.7
   Hold, axil_clk to clk   +11.3       +1.2        +12.3       +13.8
   Cells                   62,083      --          62,069      --
   ======================  ==========  ==========  ==========  ==========

The worst hold endpoint at sign-off is now
``g_return[7].g_stage[2].u_ret_stage.data_out[7]`` from the stage before
it (+3.7 ps), which the flow reads at +9.4 ps, within the 6.8 ps that the
table above gives for registers of ``clk``. It is also one of the flow's
ten worst, and the other nine read within 1.4 ps of sign-off. In setup at SS the worst
endpoint (``u_wr_stage_0.data_out[384]``) reads +8.2 ps in the flow and
+8.0 ps in sign-off.

6 Not checked
=============

- Only the slack check of sign-off ran on the new layout. Its other
  checks (clocks, electrical, routing, the deck, equivalence) and the scan
  shift were not run on it, and the GDS and hand-off views were not made.
- Setup at SS keeps a residual the other way round. A few paths within
  ``clk`` read up to 10.4 ps better in the flow than in sign-off
  (``u_wr_stage_0.data_out[407]``, ``u_req_stage_1`` from
  ``u_req_stage_0``), all with 25 ps or more at sign-off. The ECO's setup
  margin of 5 ps was left as it was, so a path at that margin could read
  down to -5 ps at sign-off. That happened on a later layout (run
  ``top_tile_clock``: -1.6 ps at sign-off against +5.8 ps in the flow),
  and the margin is now 12 ps (``top_tile_clock.rst``).
- With sign-off's SPEF, the flow's timer still reads some setup paths at
  SS up to 16 ps worse than sign-off (``u_union.last_overflow``,
  ``u_readout.packet_good``). The cause was not looked into.
- With SS and FF in one ECO session, the outputs take the SS arrival for
  setup and the FF one for hold, so their setup at FF and hold at SS read
  easier in the ECO stage's own figures. The ``timing`` stage times each
  corner alone.
- TT was not compared, and the top's timing views (``abstract.tcl``) still
  read the outputs against the reference pin as before.
- The endpoint comparisons were made by hand from the flow's sessions and
  sign-off's reports. ``time_outputs_at_reference`` was seen to stop with
  an error on constraints read before the clock tree, where no output
  counts from a reference pin.
