.. ===========================================================================
.. design_review.rst : review findings of the plan and their fixes
.. ===========================================================================

==================================
Baalbek-TRF design review findings
==================================

1 Findings
==========

The plan was reviewed before the RTL was written, by working concrete cases
through it. Each finding below has its failing case, its severity, the fix
that is now in the specification (section numbers in parentheses), and the
test or run that covers it. No target was relaxed. Runs of the top-level
testbench are named by their plusarg (``test=NAME``).

.. table:: Review findings

   ====  ============================================  ==========  ============================================  ==========================
   ID    Failing case                                  Severity    Fix                                           Covered by
   ====  ============================================  ==========  ============================================  ==========================
   R1    A 16-beat crossing closes at cycle 15 and a   function    A crossing closes exactly 16 cycles after it  ``test=beats``,
         1-beat one 35 cycles later closes at 35: the  at 1 lane   opens, and every later step is a fixed        ``test=workload``, ``make
         closes are 20 cycles apart, and at one lane               offset from the close (2.2). Worst latency    tile-test``
         the 31-cycle pair issue overruns.                         is 72 cycles at 2 lanes and 83 at 1 (10).
   R2    A core reset released in mid-crossing leaves  function    After a reset the input waits for 16 idle     ``test=reset_core``
         the jets out of step with the other streams               cycles before it opens a crossing; beats
         for good.                                                 with another ``bcid`` or outside the window
                                                                   are dropped and counted (2.2, 2.3).
   R3    Window writes reach tile row 7 before row 0,  function    Shadow and active windows in every tile; a    ``test=commit``
         and a two-word window is half-written                     commit is copied at one common swap, and the
         between writes, so one crossing sees mixed                specification names the first crossing that
         windows.                                                  uses it (9.3).
   R4    A clock gate on the accumulator entries,      timing      Entries update through a data multiplexer;    accumulator path group at
         enabled by the loop's own selection, costs                only the lane's accumulator as a whole may    placement and routing of
         50 to 75 ps of the loop.                                  be gated by the registered box-valid of the   the tile
                                                                   stage before (5.1).
   R5    A clock-gated group gets no clock while its   function    Each gate's enable is its group's enable OR   ``make xcheck``;
         synchronous reset is asserted, so it keeps                its reset.                                    ``test=reset_core``
         old (or unknown) values.
   R6    A registered ``scan_en`` is itself shifted,   scan        ``scan_en``, ``scan_in`` and ``scan_out``     layout check; scan shift
         so after one shift clock the SE pins follow               bypass the port registers at both levels;     simulation
         chain data.                                               ``scan_en`` is a buffered tree.
   R7    A registered ``rdo_ready`` or AXI ready       function    Outputs come from registers and a handshake   ``test=readout``,
         makes each beat or response appear twice.                 input may drive its interface's load enables  ``test=axil``
                                                                   within the cycle.
   R8    The SRAM block (336 um) does not fit beside   floorplan   The SRAM block sits beside rows 3 to 7 with   layout check; placement of
         tile rows 4 to 7, leaving a 1.28 um spine                 a south band for the readout and register     the top
         beside it.                                                interface (``doc/floorplan.rst``).
   R9    Ring addressing by ``bcid`` fails at an       function    A 9-bit crossing count advanced by each       ``test=orbit``
         orbit wrap: an accept at age 14 is computed               crossing's step modulo ``ORBIT_LENGTH``; the
         as age 546 and called stale.                              slot follows from the age (7.1, 7.2).
   R10   Two chains per tile give top chains of about  scan        Three chains per tile, 48 core chains and     layout check
         2,100 flops, over the 2,000-flop limit.                   one ``axil_clk`` chain at the top.
   ====  ============================================  ==========  ============================================  ==========================

2 Second review
===============

A second reading of the plan found the cases S1 to S6 below. Each held for
the plan and is answered in the specification. S7 was found while the
model's tests were written, and changed the pair schedule of the plan.

.. table:: Second review findings

   ====  ============================================  ==========  ============================================  ==========================
   ID    Failing case                                  Severity    Fix                                           Covered by
   ====  ============================================  ==========  ============================================  ==========================
   S1    A window write after a commit but before the  function    ``COMMIT_PENDING`` is set from the commit     ``test=commit``
         copy changes the shadow, so the committed                 until the fired bits of the first crossing
         set goes active with one word of the next                 that uses it; window writes and commits
         set.                                                      meanwhile get SLVERR (9.3).
   S2    A full accept queue loses an accept, and      function    Every packet starts with a header beat        ``test=readout``
         every later packet is taken as the answer to              holding ``bcid``, status and the count of
         the one before.                                           lost accepts; the queue holds 16 (7.2, 7.3).
   S3    An accept waits while a crossing 512 later    function    Status and bitmap are taken in one read       ``test=readout``
         rewrites its slot, and the new bitmap is                  cycle against one state of the ring; a
         sent as the old one.                                      same-row write goes first (7.2).
   S4    At one lane, the last pairs of a crossing     function    The active copy is timed so that the new      ``make tile-test`` at
         reach the window compare after the next swap  at 1 lane   crossing's first pair is the first to see it  ``LANES`` 1, 2 and 3
         has copied a new commit.                                  (9.3).
   S5    After an idle orbit, a step of 3,569          function    Slots become unwritten 17,920 cycles after    ``test=orbit``
         crossings reads as 5, and old bitmaps look                the last opening (7.1).
         recent.
   S6    A late beat 20 cycles after an opening opens  function    No beat opens a crossing within 35 cycles of  ``test=beats``
         a false crossing and cuts the next good one               an opening; beats in cycles 16 to 34 are
         short.                                                    dropped and counted (2.2).
   S7    With each tile taking two whole rows of the   function    Tile ``t`` takes the pairs ``16p + t`` in     ``test=lanes``
         pair triangle, every box of a lane contains               row order, so that a lane sees pairs of many
         the cell of one of two objects, so at most                objects (4.1).
         two accumulator entries are used and the
         overflow of the specification can never
         occur.
   ====  ============================================  ==========  ============================================  ==========================

3 ECO 1 hazards
===============

ECO 1 adds the fired-bit mask to the released top as a patch on its
routed database (section 13 of the specification). Its hazards and the
runs that cover them are listed below. Make targets are named by their
target, and sign-off checks of the ECO's configuration
(``signoff/trf_top_eco1.toml``) by their check.

.. table:: ECO 1 hazards

   ====  ============================================  ============================================  ==========================
   ID    Hazard                                        Fix                                           Covered by
   ====  ============================================  ============================================  ==========================
   E1    The release's runs ``axil``, ``reset_core``   The ECO's bench and generator are patched     ``make function-eco1``
         and ``reset_axil`` expect ``ID`` 0x54524601   in a copy (``eco/fire_mask.patch``), and      (bench), ``make
         and SLVERR at 0x030, so they fail on the      the copy's bench reads every run from the     function-top``, ``make
         ECO. Editing them would break the release's   copy's cases. ``tests/cases`` stays what      cases-check``
         own bench.                                    the release's generator writes.
   E2    The fired bits and the read data cross the    Each change is made upstream of the buffers   ``flow/eco1/patch_report.py``
         strip, whose global route already uses 8      that feed a changed input alone, and a new    (3 strip nets rerouted,
         reserve tracks. A patch at the stage inputs   gate takes the place of the driver it         none longer), ``make
         would replace the drivers of those long       replaces. The new nets stay north of the      grt-eco1``
         nets and reroute them there.                  SRAM block.
   E3    Cells swept under a frozen placement, or      Only gates whose outputs drive nothing after  ``frozen`` (placement),
         moved by legalisation or repair, break the    the patch are swept, and they are listed      ``make route-check-eco1``
         release's placement.                          under ``[frozen] except``. Every start cell
                                                       is locked while the new cells and the repair
                                                       cells are legalised.
   E4    Repair on the patched layout reaches paths    Repair runs with every start cell and         ``goals`` (cells added,
         outside the patch, and the patch grows        untouched net held by ``dont_touch``. The     removed and resized, nets
         without a bound.                              patch's own goals bound its cells and         rerouted)
                                                       rerouted nets.
   E5    Sign-off's mutants are drawn over the whole   Four faults of the patch are planted: the     ``faults``
         top and seldom hit the ECO's few lines.       AND dropped on bit 5, a reset value of
                                                       0x7F, the mask one cycle early, and the
                                                       read-back in the wrong byte.
   E6    A net of the layout taken for a net of the    Every match and every replacing gate is       ``make patch-eco1``,
         new synthesis by simulation alone can differ  proved by an SMT solver before the layout     ``make equiv-eco1``,
         on inputs that random words seldom set. The   takes it. The patched layout is proved        ``equiv``, ``rtl``
         first patch missed the change of the          against the patched RTL.
         response error and took two wrong matches.
   ====  ============================================  ============================================  ==========================

4 The 1.50 GHz grade
====================

The grade closes the function of release 1.2 at 666 ps on the released
outline (section 4 of the floorplan document). Its hazards and the runs
that cover them are listed below. Runs are those of
``runs/grade_1500.rst``, make targets are named by their target (with
``GRADE=1500``), and sign-off checks of the grade's configurations
(``signoff/trf_tile_1500.toml``, ``signoff/trf_top_1500.toml``) by their
check.

.. table:: Grade hazards

   ====  ============================================  ============================================  ==========================
   ID    Hazard                                        Fix                                           Covered by
   ====  ============================================  ============================================  ==========================
   G1    On this top the global routes read far        The gate compares each class with the         runs ``top_1500_1`` to
         worse than the routed and repaired layout     release's reading at the same stage less      ``top_1500_5`` (class
         (release: -106.4 ps against +33.2 ps), and    43 ps, and the overflow with the release's;   tables at both stages);
         the readings move by 30 to 50 ps a class      the timing is judged on the routed and        ``route-check-top``
         between runs that differ only in the tile's   repaired top, class by class. A gate missed   (overflow listed, slack);
         views, which the top's synthesis reads. A     after three changes is listed with its best   ``slack``
         gate at that stage alone could stop a top     figure, and the top routed on the run
         that routes clean and meets timing, or pass   closest to it.
         one that does not.
   G2    CI that stops a grade short of the detailed   CI builds both grade levels as the            ``make ci`` (``ci-1500``),
         route misses what only the routed and         release's: through the routed repair and      its time in the README
         repaired layout shows, and two more builds    detailed route, with the route check
         may take CI past its 30-minute aim.           (negative slack that ``signoff/pending``
                                                       does not list fails), the early sign-off of
                                                       each placement, both equivalence proofs, the
                                                       SLVT share and the supply pins.
   G3    The drop-in promise breaks unseen: a core     The tile's core is fixed to the release's     ``frozen`` (ports, pins,
         sized from the grade's own netlist came one   (``core_size``); both levels copy every       pin order, outline) in
         site wider (``tile_1500_1``), the pin         signal pin, dbu for dbu, from the released    both configurations;
         placer put the pins elsewhere, the top's      DEF (the top's from its placement); a         ``supply-pins`` and
         pins move in global placement, and the        change to the grid above M7 is not allowed.   ``supply-pins-fault``; the
         frozen check compares signal pins only, so                                                  LEFs of both levels equal
         a moved supply pin or M8/M9 strap would                                                     the release's byte for
         pass it.                                                                                    byte
   G4    A top configuration copied from               The grade top's ``trf_tile`` macro names the  ``levels`` of
         ``trf_top.toml`` finds the 709 ps tile's      grade tile's views and ``report =             ``trf_top_1500``
         passing run, and sign-off's ``levels``        build/signoff/trf_tile_1500/report.json``,
         check then signs the grade off on the         and ``make signoff`` signs the grade tile
         release tile's views.                         off ahead of the grade top.
   G5    A grade's make that calls the release's       The top's make sets the tile's views with     ``top_release_5``: the
         make (for the released pins) hands it its     ``:=`` (commit ``081f765``), and the          release's tile and top
         own exported tile views, which rebuilt the    release is rebuilt from scratch in the        rebuilt to the same
         release top on the grade's tile once.         release run.                                  routed DEF
   G6    SLVT on paths within 43 ps of the clock       Flops, clock gates and clock buffers stay     hold at FF in ``slack``
         also speeds them at FF, and the tile's hold   LVT; the swaps fall on long paths. The        and ``make levels``; hold
         was +2.0 ps in the release.                   record gives the hold cells and               cells in
                                                       utilization against the release's.            ``runs/grade_1500.rst``
   ====  ============================================  ============================================  ==========================

5 The spare-cell base and ECO 2
===============================

The base puts groups of spare cells into the 1.41 GHz top (section 5 of
the floorplan document), and ECO 2 is made on its routed database in the
metal layers alone. Their hazards and the runs that cover them are listed
below. Runs are those of ``runs/spare_base.rst``, ``runs/top_eco2.rst``
and ``runs/release_1_4.rst``.

.. table:: Spare base and ECO 2 hazards

   ====  ============================================  ============================================  ==========================
   ID    Hazard                                        Fix                                           Covered by
   ====  ============================================  ============================================  ==========================
   S1    A whole ``make signoff`` of five levels       The run checks free disk against its          ``make signoff`` (run
         filled the disk once (release 1.3, in ECO     measured need before it starts, runs the      ``release_1_4``): its
         1's ``faults`` check, whose planted copies    levels side by side where memory allows,      length and peak disk in
         each take space) and took about 4 h with a    keeps any two ``faults`` checks apart, and    the README;
         restart.                                      deletes a finished run's large scratch.       the disk check's fault run
   S2    The overflow term joined after fire stage 0   The term joins the fired bits ahead of fire   ``equiv`` and ``frozen``
         changes that stage's next state, which the    stage 0 in their own cycle. The base has no   of ``trf_top_eco2``;
         equivalence proof compares from any           net for ``overflow_any`` alone (synthesis     ``make equiv-eco2``
         matching state; and a patch written to a      merged it with the union's reset into
         term that the base lacks cannot be made in    ``last_overflow``'s next state), so the
         metal.                                        patch is written to that term,
                                                       ``rst_n && overflow_any``, which the
                                                       base carries as ``_39182_`` and its
                                                       complement ``_39181_``.
   S3    A spare too far from a likely endpoint        The pitch is derived from the legs of a       ``spare_pitch`` (floorplan
         makes a series gate miss timing or the kit's  series gate (floorplan 5.2): 15 um worst      document 5.2); run
         slew limit, and no metal-only change can      detour in the dense zones. ECO 2 took eight   ``top_eco2_3``: the worst
         resize the existing driver.                   OAI21 from eight groups up to 32 um away      path of the change +17.7
                                                       and a spare buffer on the term.               ps in sign-off; listed in
                                                                                                     the README
   S4    A frozen start without the fill (the DEF of   The start is the base's final DEF, repaired   ``frozen`` of
         detailed route) makes ``base_layers`` fail    and filled (``build/trf_top_spare/eco``).     ``trf_top_eco2``
         on every filler.                              ECO 2 keeps the fillers and taps, and
                                                       ``metal-only-eco2`` compares every
                                                       component.
   S5    Sign-off meets spare cells for the first      A trial of structure, equiv, rtl and frozen   runs ``spare_base_1``
         time: open outputs, tied inputs, registers    on a placed base, and of the timing checks    (trial), ``spare_base_3``
         that only the layout holds, flops that no     after routing, before the whole run.          and the whole run of the
         chain holds, possibly unclocked flops.                                                      base
   ====  ============================================  ============================================  ==========================

6 ECO 3 on both parts
=====================

The findings below came from the verification of release 1.4 and are
closed by release 1.5. Runs are those of ``runs/top_eco3.rst`` and
``runs/release_1_5.rst``.

.. table:: Release 1.5 findings

   ====  ============================================  ============================================  ==========================
   ID    Finding                                       Fix                                           Covered by
   ====  ============================================  ============================================  ==========================
   T1    The ring's idle clear ignored an opening in   ECO 3 restarts the idle count at 0, so the    run ``ring_idle`` (fails
         its last five cycles, which reached the ring  clear lands in ``O + 17,925`` and every       on the RTL without the
         four cycles late, and so lost the crossing    opening up to ``O + 17,919`` restarts the     change); five planted
         before it (specification 7.1 and 15.1).       count before the clear is decided. The form   faults; ``equiv`` of both
                                                       that ANDed the opening into the clear put a   ECO 3 tops
                                                       far register on the written bits' clear
                                                       tree, -114 ps at SS.
   T2    No bound on the skew between the ``clk`` and  Every path between the two clocks takes       ``slack`` of both ECO 3
         ``axil_clk`` pins: a chip timing the block    20 ps more uncertainty in the parts'          tops; ``make
         from its views checks nothing inside it, and  constraints. The integration notes (section   clock-skew-eco3`` and its
         an early ``axil_clk`` drops every register    5) give the bound and the skew that each      fault run
         write with no error.                          final layout tolerates.
   T3    The route check passed any overflow or slack  A row holds its figure (``8 tracks.``), and   ``route_check_faults.py``;
         under a listed row, as did flat timing, the   each check fails when the measured figure is  ``make
         accumulator group, the clock report and the   worse than the row's, or when the row cannot  levels-figure-faults``
         SLVT share.                                   be read.
   T4    CI ran no coverage, and no mutants on the     CI runs sign-off's coverage and mutants on    ``make ci``
         RTL that ships.                               the RTL of both parts
                                                       (``ci-function-eco3``).
   ====  ============================================  ============================================  ==========================
