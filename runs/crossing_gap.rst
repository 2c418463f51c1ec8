.. ===========================================================================
.. crossing_gap.rst : clk into axil_clk, flow against sign-off
.. ===========================================================================

============================================
Run crossing_gap: clk into axil_clk at setup
============================================

1 Gap
=====

The grade's routed repair gives the paths from ``clk`` into ``axil_clk``
35 ps more setup uncertainty (``crossing_setup_allowance`` in
``flow/top/settings_1500.tcl``), since sign-off read the worst of them
33.5 ps worse than the flow in run ``top_1500_5``. This run traces that
gap on the grade's layout and on the release's.

The release's layout is that of ``make eco-top`` in ``build/trf_top``, and
the grade's was built with ``make GRADE=1500 eco-top``, both from commit
``a6352e9``. The grade's top gave the figures of run ``top_1500_6`` (+16.5
ps at SS and +11.0 ps at FF in the repair stage). Sign-off's figures come
from ``signoff run signoff/trf_top_1500.toml --only slack -j 4 --out
build/signoff_gap/grade_base`` and the same for ``signoff/trf_top.toml``
into ``build/signoff_gap/release``. Both passed their slack check (36 of
36 items), the grade at +18.9 ps setup and +8.8 ps hold as in
``top_1500_signoff_2``, the release at +28.6 ps and +11.3 ps. The flow's
figures come from a session of the ``timing`` stage's kind on each
repaired database (SS alone, extraction, the constraints read after it,
outputs timed at their reference pins), and from the same session after
sign-off's SPEF of that layout had been read into it. The grade's
``timing`` stage (``make GRADE=1500 timing-top``) read the same, +76.1 ps
at ``u_axil.axil_rdata[2]``, +93.4 ps at ``u_axil.axil_rdata[21]`` and
+17.5 ps for the whole top at SS.

The table gives the ``clk`` to ``axil_clk`` endpoints, 41 on each layout,
as the flow's slack less sign-off's.

.. table:: Flow less sign-off, setup at SS, func (ps)

   ===========================  =========  ======  ======  ======
   Reading                      Layout     Least   Median  Most
   ===========================  =========  ======  ======  ======
   Flow's extraction            grade      +4.8    +21.3   +34.9
   Flow's timer, sign-off SPEF  grade      -0.7    -0.3    -0.1
   Flow's extraction            release    +0.5    +19.0   +28.0
   Flow's timer, sign-off SPEF  release    -4.1    -0.2    -0.0
   ===========================  =========  ======  ======  ======

On sign-off's parasitics the flow's timer reads every crossing endpoint
within 0.7 ps of sign-off on the grade and within 4.1 ps on the release,
and never better, so the gap lies in the parasitics. The same holds for
``axil_clk`` to ``axil_clk`` (within 0.1 ps) and ``axil_clk`` to ``clk``
(within 0.2 ps). The release's worst crossing endpoint
(``u_axil.axil_rdata[13]``, +63.5 ps in the flow and +63.0 ps in sign-off)
happens to carry almost none of it, which is why the release looked clean.

2 What was ruled out
====================

- Derates. The flow and sign-off read the same constraints and time with
  0.95 and 1.05 on cells and nets, and 0.90 and 1.10 on the SRAM, as
  their written constraints show (``constraints_read.sdc`` and sign-off's
  ``effective.sdc``).
- Clock latency and reconvergence credit. Both clocks are created on their
  own ports, propagated, with no source latency, and the crossing gets
  0.0 ps of credit in both readings.
- Corners in one session. Neither clock is a generated clock. The ECO
  stage's session with SS and FF loaded read the 41 crossing endpoints at
  SS exactly as the session with SS alone.
- The 9.2 ps at the ``clk`` port in the record of ``top_1500_5``. The two
  timers book the wire from the port to the root buffer on different
  lines. On one SPEF the arrival at ``clkbuf_0_clk/Y`` is 725.3 ps in both.

3 Cause
=======

Sign-off's extraction builds one resistor for each straight wire and hangs
all the coupling capacitance of that wire on its far end, while the
ground capacitance goes half to each end. The flow's extraction cuts
wires into resistors of at most 50 ohm and spreads both along them. Over
the grade's SPEF, the resistors of 300 ohm and more carry the following:

.. table:: Capacitance at the ends of resistors of 300 ohm and more (fF)

   ==============================  =========  ========  =========  ========
   Extraction                      Coupling   Coupling  Ground     Ground
                                   near end   far end   near end   far end
   ==============================  =========  ========  =========  ========
   Sign-off (6,239 resistors)      77         8,444     4,722      4,737
   Flow, ``-max_res 1000000``      39,850     36,396    46,711     43,550
   (18,888 resistors)
   ==============================  =========  ========  =========  ========

A wire's Elmore delay then reads higher in sign-off by half its resistance
times its coupling capacitance. The largest single step on the worst path
is the net ``clknet_2_0_0__12651_`` below the clock gate of
``u_rsp_stage_1``, at the north end of the spine: a wire of 1,550 ohm with
8.4 fF of coupling on its far end. Without pin loads or derates its
Elmore delay to ``clkbuf_3_1__f__12651_/A`` is 23.1 ps in sign-off's
SPEF, 16.8 ps in the same SPEF with each long wire's coupling split
between its ends, and 16.5 ps in the flow's.

The worst path of the grade shows where the time goes:

.. table:: ``u_rsp_stage_1.data_out[2]`` to ``u_axil.axil_rdata[2]``, grade (ps)

   ================================  ==========  ==============  ========
   Point                             Flow        Flow's timer    Sign-off
                                                 sign-off SPEF
   ================================  ==========  ==============  ========
   ``clkbuf_0_clk/Y``                723.2       725.3           725.3
   Launch register clock pin         1,182.7     1,199.8         1,199.7
   Data path                         464.1       474.0           473.7
   Capture register clock pin        1,772.7     1,770.7         1,770.7
   Reconvergence credit              0.0         0.0             0.0
   Slack                             +76.1       +47.0           +47.5
   ================================  ==========  ==============  ========

The launch clock climbs from the ``clk`` port on the south edge to
``u_rsp_stage_1`` at y = 682 um, and the data comes 613 um back to the
slave in the south band, while the capture tree (``axil_clk``) stays in
the band. Paths within ``clk`` share their trunk, so its part of the
difference comes back as reconvergence credit. Over the 25,144 ``clk``
endpoints the flow reads a median 2.4 ps worse than sign-off. The few that
read more than 12 ps better are transport stages across the die, up to
25.6 ps (``u_req_stage_0`` into ``u_req_stage_1``), and all of them hold
34 ps or more at sign-off. Paths from ``axil_clk`` into ``clk`` read the
other way round, 10.6 to 19.7 ps worse in the flow at setup, since the
long trunk is then on the capture side.

4 Fix
=====

The flow's timing setup is right, and its extraction places the coupling
along each wire, where it lies. The gap is sign-off's reading of long
wires, so the allowance stays at 35 ps, the largest gap measured (34.9 ps
at ``u_axil.axil_rdata[21]``). Its comment in
``flow/top/settings_1500.tcl`` now gives this cause in place of the clock
port and the missing credit. The value is unchanged. The grade was rebuilt
with the new settings from its floorplan, and its repaired database came
out byte for byte as the one measured above.

One option of the flow's extraction was tried against the gap.
``-max_res 1000000`` leaves one resistor for each wire, as sign-off does,
but splits the coupling between its ends. With it the crossing read
-11.4 to +21.8 ps against sign-off (+4.8 to +34.9 ps without), and the
``clk`` endpoints -33.3 to +16.7 ps (-26.2 to +25.6 ps without), so it
was not kept. No other option of the extraction places coupling.

5 Not checked
=============

- Only sign-off's slack check ran, on the two layouts measured, without
  a GDS. Only setup at SS in func was compared endpoint by endpoint.
- Hold at FF from ``axil_clk`` into
  ``clk`` has the long trunk on its capture side too, which fits the gap
  that ``crossing_hold_allowance`` (12 ps) covers, but it was not measured
  again.
- The transport stages within ``clk`` that cross the die get no
  allowance. The repair's setup margin (12 ps) covers half of the 25.6 ps
  seen there.
- The flow's extraction gives most nets more capacitance in total than
  sign-off's, a median of 5 to 19% by size of net, and its resistance
  is 1 to 2% lower. The cause was not looked into.
- On sign-off's SPEF the flow's timer still reads a few ``clk`` endpoints
  up to 20.4 ps worse than sign-off, as in ``runs/flow_signoff_gap.rst``.
  That side is pessimistic and was not looked into.
