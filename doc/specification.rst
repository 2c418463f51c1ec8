.. ===========================================================================
.. specification.rst : Baalbek-TRF region former specification
.. ===========================================================================

=======================================
Baalbek-TRF region former specification
=======================================

1 Design
========

Baalbek-TRF is the topological region former of the Level-1 trigger ASIC.
In every bunch crossing it takes up to 32 candidates per stream from four
streams (jets, e/gamma, taus and muons), keeps the leading 10 jets, 8
e/gamma, 8 taus and 6 muons, tests all 496 pairs of those 32 objects
against eight programmable algorithm windows, and turns every passing pair
into a box on a 16 x 32 eta-phi grid. The boxes of a crossing are merged
into a 512-bit bitmap, which is kept for 512 crossings and sent on a 128-bit
valid/ready link when a Level-1 accept asks for it. The OR of the window
results of each crossing, eight fired bits, goes to the global decision.

The block is closed at 709 ps (1.41 GHz) at the SS corner in ASAP7. It is
built as one top level, ``trf_top``, and sixteen instances of one hardened
partition, ``trf_tile``. The top holds the input sorting, the broadcast to
the tiles, the union of their boxes, the readout buffer in eight SRAM
macros, the readout link and the register interface. Each tile holds a
double buffer of the 32 objects and ``LANES`` pair-test lanes, each with a
four-entry region accumulator.

Results are bit-exact against the reference model in ``model/``. Ports and
registers are listed in the interface document; this document gives the
function and the timing that can be seen at the ports.

2 Objects and streams
=====================

2.1 Object format
-----------------

An object is 25 bits: ``pt`` [24:15], ``eta`` [14:8], ``phi`` [7:2] and
``qual`` [1:0]. An object with ``pt`` equal to 0 is empty. The grid cell of
an object is ``eta[6:3]`` in eta (0 to 15) and ``phi[5:1]`` in phi (0 to
31).

2.2 Beats and crossings
-----------------------

Each stream has the ports ``valid``, ``last``, ``bcid``, ``obj0`` and
``obj1``. A beat is a cycle with ``valid`` at 1 and carries two candidates,
``obj0`` ahead of ``obj1`` in arrival order. A stream sends 1 to 16 beats
per crossing, all with the crossing's ``bcid``, and flags its last beat.

The input is either idle, open or held off. A crossing opens in cycle ``O``,
the first cycle in the idle state in which some stream has a beat. Its
``bcid`` is that of the lowest-numbered stream with a beat in cycle ``O``,
in the order jets (0), e/gamma (1), taus (2), muons (3). The crossing is
open in cycles ``O`` to ``O + 15`` and closes at ``C = O + 16``. The input
is then held off through cycle ``O + 34`` and is idle again from cycle
``O + 35``. So closes, like openings, are at least 35 cycles apart.

A beat is accepted when the crossing is open, its ``bcid`` equals the
crossing's, and its stream has not yet had an accepted beat with ``last``
at 1 in this crossing. Every other beat is dropped and counted in
``DROPPED_BEATS``: beats with another ``bcid``, beats after the stream's
last beat, and every beat in cycles ``O + 16`` to ``O + 34``, whatever its
``bcid``. A stream that never flags ``last`` simply stops at the close.

2.3 Start after reset
---------------------

After the core reset (section 8) the input is unsynchronized. It ignores
every beat, without counting it, until it has seen 16 consecutive cycles
with no beat on any stream, all of them after the reset has ended. The next
beat then opens a crossing. Because a crossing keeps its streams busy at
most 16 cycles within 35, 16 idle cycles cannot fall inside a crossing, so
the first crossing that opens is whole. ``STATUS.INPUT_SYNCED`` is 1 in a
read performed in the cycle after the 16th idle cycle or later.

3 Sorting and broadcast
=======================

3.1 Sorting
-----------

Each stream keeps a list of ``K`` objects (``K`` is 10, 8, 8 and 6 for jets,
e/gamma, taus and muons), sorted by ``pt``, highest first. The list starts
each crossing with ``K`` empty objects. Every accepted candidate is inserted
behind every list entry whose ``pt`` is equal or higher, and the last entry
falls off. Ties are kept in arrival order, ``obj0`` of a beat ahead of its
``obj1``. An empty candidate is never kept. The lists are frozen at the
close.

3.2 Object index
----------------

The 32 objects of a crossing are numbered from the lists, highest ``pt``
first: jets 0 to 9, e/gamma 10 to 17, taus 18 to 25 and muons 26 to 31. The
type of an object follows from its index: 0 for jets, 1 for e/gamma, 2 for
taus and 3 for muons.

3.3 Broadcast
-------------

The top sends the 32 objects to every tile in eight beats on consecutive
cycles. Beat ``b`` carries objects ``4b`` to ``4b + 3`` on ``bc_obj0`` to
``bc_obj3``. Every tile receives each beat in the same cycle. After beat 7
each tile swaps its two object banks; the objects of one crossing stay in
the bank that the pair lanes read until the next swap.

4 Pair test
===========

4.1 Pair schedule
-----------------

The 496 pairs ``(i, j)`` with ``i < j`` are numbered in row order, ``i``
first and then ``j``, from 0 to 495. Pair ``g`` has row ``i``, the largest
row with ``S(i) <= g``, where ``S(i) = 31i - i(i - 1)/2`` is the number of
the row's first pair, and ``j = g - S(i) + i + 1``.

Tile ``t`` (its ``tile_id``) tests the 31 pairs ``g = 16p + t`` for ``p``
from 0 to 30. Pair ``p`` goes to lane ``p mod LANES``, and each lane takes
its pairs in increasing ``p``.

The pairs are spread over the tiles in this way, and not by whole rows of
the triangle, because every box of one row contains the grid cell of that
row's object. A lane fed from two rows would never hold more than two
entries, and its overflow could not occur.

4.2 Differences
---------------

For a pair of objects ``a`` (index ``i``) and ``b`` (index ``j``):

* ``deta = |eta_a - eta_b|``, 0 to 127;
* ``dphi = min(|phi_a - phi_b|, 64 - |phi_a - phi_b|)``, 0 to 32.

4.3 Mass squared
----------------

Mass squared is ``2 pT_a pT_b (cosh deta - cos dphi)`` in fixed point, from
two tables of integers:

* ``COSH[d] = floor(256 cosh(d / 25) + 0.5)`` for ``d`` from 0 to 127
  (eta is 0.04 a step), 15 bits, 256 to 20,580;
* ``COS[d] = floor(256 cos(2 pi d / 64) + 0.5)`` for ``d`` from 0 to 32,
  signed, -256 to 256.

Then ``D = COSH[deta] - COS[dphi]`` (0 to 20,836, 15 bits) and
``mass2 = (pt_a * pt_b * D) >> 9``, 26 bits, in GeV squared. The product is
exact before the shift, and the shift truncates. The tables are written out
by ``model/tables.py``, which also writes the RTL's package of constants.

4.4 Distance
------------

``dr2 = deta * deta + 6 * dphi * dphi``, 15 bits, is Delta-R squared in
units of 0.0016. The factor 6 is the square of the ratio of the phi step
(0.098) to the eta step (0.04), rounded.

4.5 Algorithm windows
---------------------

There are eight windows, each of five 32-bit words.

.. table:: Window words

   ====  ===========  =========================================================
   Word  Bits         Field
   ====  ===========  =========================================================
   0     [0]          ``enable``
   0     [2:1]        ``type_a``
   0     [4:3]        ``type_b``
   0     [6:5]        ``qual_min_a``
   0     [8:7]        ``qual_min_b``
   1     [9:0]        ``pt_min_a``
   1     [25:16]      ``pt_min_b``
   2     [25:0]       ``mass2_min``
   3     [25:0]       ``mass2_max``
   4     [14:0]       ``dr2_min``
   4     [30:16]      ``dr2_max``
   ====  ===========  =========================================================

Other bits read as 0. A pair ``(a, b)`` passes window ``w`` when ``enable``
is 1, neither object is empty, ``mass2_min <= mass2 <= mass2_max``,
``dr2_min <= dr2 <= dr2_max``, and one of the two legs holds:

* ``type(a) = type_a``, ``type(b) = type_b``, ``pt_a >= pt_min_a``,
  ``pt_b >= pt_min_b``, ``qual_a >= qual_min_a`` and
  ``qual_b >= qual_min_b``;
* the same with ``a`` and ``b`` exchanged.

A pair that passes at least one window makes a box. The fired bits of a
crossing are the OR, over all 496 pairs, of the eight pass results (bit
``w`` for window ``w``).

4.6 Box of a pair
-----------------

The box of a pair spans the grid cells of both objects. In eta it runs from
the lower to the higher eta cell. In phi it is the shorter arc between the
two phi cells: with ``d = (phic_b - phic_a) mod 32``, it starts at
``phic_a`` with ``phi_len = d`` if ``d <= 16``, else it starts at
``phic_b`` with ``phi_len = 32 - d``. A box is held as ``eta_lo``,
``eta_hi``, ``phi_lo`` and ``phi_len``; it covers phi cells ``phi_lo`` to
``phi_lo + phi_len``, modulo 32.

5 Region accumulator
====================

5.1 Merge rule
--------------

Each lane holds four entries, each a box with a valid bit, and an overflow
flag. All are cleared at the start of each crossing. A new box ``B`` is
handled in one cycle:

1. ``B`` overlaps a valid entry ``E`` when their eta ranges share a cell and
   their phi arcs share a cell. With ``ob = (B.phi_lo - E.phi_lo) mod 32``
   and ``oe = (E.phi_lo - B.phi_lo) mod 32``, the arcs share a cell when
   ``ob <= E.phi_len`` or ``oe <= B.phi_len``.
2. If ``B`` overlaps one or more entries, it is merged into the
   lowest-numbered of them. The eta range becomes the union of both. In
   phi, if ``ob <= E.phi_len`` the arc starts at ``E.phi_lo`` with length
   ``max(E.phi_len, ob + B.phi_len)``, else it starts at ``B.phi_lo`` with
   length ``max(B.phi_len, oe + E.phi_len)``. A length over 31 becomes 31
   (the whole ring).
3. Otherwise ``B`` is written into the lowest-numbered free entry.
4. If all four entries are valid and none overlaps, the lane's overflow
   flag is set and ``B`` is dropped.

Entries are never merged with each other. A lane can take a box every
cycle, so boxes of consecutive pairs merge back to back.

5.2 Drain
---------

After its last pair, each lane's entries and flag are copied aside and
cleared for the next crossing. The tile then sends ``4 * LANES`` beats on
consecutive cycles: beat ``4l + e`` carries entry ``e`` of lane ``l``, with
``ret_valid`` at 1 when that entry is valid. ``ret_last`` marks the final
beat, which also carries ``ret_overflow`` (OR of the lanes' flags) and
``ret_fired`` (OR of the tile's pass results).

6 Union and fired bits
======================

The top rasterizes every valid box of every tile onto the grid and ORs
them. Bit ``32 * eta + phi`` of the bitmap is cell (``eta``, ``phi``). If
any lane of any tile overflowed in the crossing, the bitmap is all ones
(the whole detector) and ``OVERFLOWS`` counts the crossing. The fired bits
leave on ``fire_valid``, ``fire_bcid`` and ``fire_bits`` for one cycle, in
cycle ``C + L_FIRE``.

7 Readout buffer and readout link
=================================

7.1 Ring
--------

The bitmaps are held in a ring of 512 slots in eight 256 x 128 SRAMs, two
rows of four. Slot ``s`` is address ``s[7:0]`` in row ``s[8]``, and column
``c`` holds bits ``128c`` to ``128c + 127``. The ring has a head, made of
a 9-bit crossing count ``H`` and a 12-bit head ``bcid`` ``HB``, and one
written bit per slot. After reset ``H`` and ``HB`` are 0 and every slot is
unwritten.

A crossing's bitmap is written in cycle ``W = C + L_WRITE``. With
``L = ORBIT_LENGTH``, the step is ``k = (bcid - HB) mod L``, computed on
12-bit values as ``bcid - HB``, plus ``L`` if negative, minus ``L`` if ``L``
or more. The bitmap goes to slot ``s = (H + k) mod 512``. The slots
strictly between ``H`` and ``s`` (all slots but ``s`` when ``k >= 512``)
become unwritten, slot ``s`` becomes written, ``H`` becomes ``s`` and
``HB`` becomes the crossing's ``bcid``. A step of 0 writes the head slot
again. If ``bcid - HB + L`` is still negative, which can follow a crossing
with a ``bcid`` above ``L`` or a length lowered below ``HB``, the slot and
the written bits are undefined until the next core reset.

The ring is cleared when no crossing has opened for 512 crossing periods.
Let a crossing open in cycle ``O``. If no crossing opens in cycles
``O + 1`` to ``O + 17,919`` (17,920 cycles, 512 crossings of 35 cycles,
counted from ``O``), every slot becomes unwritten in cycle ``O + 17,925``.
A crossing that opens in cycle ``O + 17,920`` or later does not cancel the
clear. Its bitmap is written after the clear, and its own time-out counts
from its opening. The head stays. The five cycles past ``O + 17,920`` are
those in which the opening reaches the ring and restarts its count.

7.2 Accepts
-----------

An accept is a cycle with ``l1a_valid`` at 1 outside reset. Accepts wait in
a queue of 16, counted from the cycle they are sampled until the last beat
of their packet is taken. An accept that finds 16 in the queue is lost. It
is counted in ``ACCEPTS_LOST``, and the header of the packet of the next
accept that is queued reports it.

Each queued accept is answered with one packet in arrival order. In the
packet's read cycle ``r`` its status and bitmap are taken together, against
the ring as written in cycles before ``r``:

* ``age = (HB - bcid) mod L``, computed as for the step;
* if ``age >= 512`` or ``bcid >= L``, the status is STALE;
* else with slot ``s = (H - age) mod 512``, the status is GOOD if ``s`` is
  written and UNWRITTEN if not.

The read cycle is the first cycle that is at least eight cycles after the
accept was sampled and at least one cycle after the previous packet's last
beat was taken, and in which the ring does not write the row of ``s``. A
STALE accept has no slot and is never delayed. A write to the other row in
the same cycle does not delay the read, and its effect is not seen. So
status and bitmap always belong to one state of the ring, however long the
accept waited.

An accept for a crossing ``d`` steps ahead of the head, whose bitmap is not
yet written, has age ``L - d``. It is answered STALE if ``L - d`` is 512 or
more, and otherwise from slot ``(H + d - L) mod 512``, which holds an older
crossing. A new ``ORBIT_LENGTH`` is used for steps and ages from at most
eight cycles after the write is performed in the core. A read cycle or
bitmap write in those eight cycles may use the old or the new length:
software changes the length only while no crossings arrive and no accepts
wait.

An accept sampled in the cycle in which a packet's last beat is taken
still finds that packet in the queue.

7.3 Packet
----------

A packet is five beats on ``rdo_data``, the last with ``rdo_last``. A beat
is taken in a cycle with ``rdo_valid`` and ``rdo_ready`` both at 1. The
header beat is presented in cycle ``r + 1``. Beat 1 is presented in cycle
``r + 10``, or in the cycle after the header is taken if that is later.
Each later beat is presented in the cycle after the one before is taken.

.. table:: Readout packet

   ====  ==========  ============================================================
   Beat  Bits        Content
   ====  ==========  ============================================================
   0     [11:0]      ``bcid`` of the accept
   0     [13:12]     status: 0 GOOD, 1 UNWRITTEN, 2 STALE
   0     [23:16]     accepts lost since the previous accepted one, at most 255
   0     others      0
   1-4   [127:0]     bitmap bits ``128(n-1)`` to ``128(n-1) + 127`` for beat ``n``;
                     0 unless the status is GOOD
   ====  ==========  ============================================================

8 Resets
========

``rst_n`` and ``axil_rst_n`` are active low and synchronous to ``clk`` and
``axil_clk``. Each is registered at its port and pipelined to its loads. A
core reset sampled low in cycle ``n`` acts on the port logic in cycle
``n + RST_DELAY``, and the first cycle sampled high ends it ``RST_DELAY``
cycles later in the same way. ``rst_n`` must be held low for at least 8
cycles, and ``axil_rst_n`` for at least 4 ``axil_clk`` cycles.

``rst_n`` alone returns the whole core domain to its reset state: every
register, the windows in the tiles (shadow and active, all disabled),
``ORBIT_LENGTH``, the counters, the ring's head and written bits, the accept
queue and every crossing in flight, whose fired bits and bitmap are lost. A
packet in progress is cut off. With ``rst_n`` sampled low in cycle ``n`` and
first sampled high in cycle ``m``, ``fire_valid`` and ``rdo_valid`` are 0
from cycle ``n + 3``, accepts sampled in cycles ``n + 3`` to ``m + 2`` are
ignored, and the register interface gives no handshake in those cycles. Its
first handshake can come at the first ``axil_clk`` edge at or after cycle
``m + 4``. The input starts unsynchronized in cycle ``m + 3``. A
transaction whose handshake came before the reset acted and whose response
is not yet given is answered SLVERR, with read data 0.

``axil_rst_n`` alone returns the AXI4-Lite slave to idle. With
``axil_rst_n`` sampled low at ``axil_clk`` edge ``n``, a handshake at edge
``n + 1`` is still performed but its response is dropped, no ready is given
from edge ``n + 2``, and waiting responses are dropped. ``axil_bvalid`` and
``axil_rvalid`` are 0 from edge ``n + 3``. A response can still show at edge
``n + 2``. After it is first sampled high at edge ``m``, the first handshake
can come at edge ``m + 3``.
A write that the core has performed keeps its effect. The core, its registers
and the windows are not touched, and traffic goes on.

9 Registers
===========

9.1 Access
----------

The AXI4-Lite slave takes one transaction at a time. A write needs both its
address and data, and both are taken in the same ``axil_clk`` cycle. When a
write and a read are both waiting, the write goes first, so the read
returns the written value. Bits ``[1:0]`` of the address are ignored. Byte
strobes apply to read-write registers; a cleared strobe keeps that byte.
Reads of unmapped addresses and writes to read-only or unmapped addresses
are answered SLVERR (read data 0) and change nothing. A counter read
performed in the cycle that section 9.4 gives for an event already includes
it.

9.2 Register map
----------------

.. table:: Registers

   ================  =================  ======  ==========  ====================================================
   Address           Name               Access  Reset       Content
   ================  =================  ======  ==========  ====================================================
   0x000             ``ID``             RO      0x54524601  block identifier
   0x004             ``STATUS``         RO      0           [0] ``COMMIT_PENDING``, [1] ``INPUT_SYNCED``
   0x008             ``COMMIT``         WO      --          any write commits the shadow windows
   0x00C             ``ORBIT_LENGTH``   RW      3564        [11:0] crossings per orbit, 512 to 4095
   0x010             ``LANES``          RO      2           lanes per tile
   0x020             ``DROPPED_BEATS``  RO      0           beats dropped, 32 bits, wraps
   0x024             ``CROSSINGS``      RO      0           crossings closed, 32 bits, wraps
   0x028             ``ACCEPTS_LOST``   RO      0           accepts lost to a full queue, 32 bits, wraps
   0x02C             ``OVERFLOWS``      RO      0           crossings sent as the whole detector, 32 bits, wraps
   0x100 + 32w + 4k  ``WINDOW``         RW      0           word ``k`` (0 to 4) of window ``w`` (0 to 7), shadow
   ================  =================  ======  ==========  ====================================================

A write of ``ORBIT_LENGTH`` whose value, after the byte strobes are
applied, is below 512 is answered SLVERR and discarded. Words 5 to 7 of
each window are unmapped. A read of ``COMMIT`` is answered SLVERR.

9.3 Window commit
-----------------

Window writes change the shadow copies in every tile and in the register
file, which is what a read returns. A write of ``COMMIT`` sets
``COMMIT_PENDING`` and sends a commit to the tiles behind all earlier
window writes. The tiles copy shadow to active for the first crossing whose
close ``C`` satisfies ``C >= T + K_COMMIT``, where ``T`` is the first cycle
in which ``axil_bvalid`` of the commit write is sampled high. Every pair of
that crossing, in every tile and lane, sees the new windows, and no pair of
an earlier crossing does. ``COMMIT_PENDING`` clears one cycle before that
crossing's ``fire_valid``. A transaction performed in cycle
``C + L_FIRE - 1`` or later finds it clear. While it is set, window writes
and further commits are answered SLVERR and discarded, so the committed set
becomes active unchanged.

9.4 Access timing
-----------------

The slave gives its ready signals one ``axil_clk`` cycle after it sees the
valid signals. A write counts as waiting only when ``axil_awvalid`` and
``axil_wvalid`` are both 1. A transaction is performed in the core three
``clk`` cycles after its handshake, and a read returns the registers as
they stand then. ``axil_bvalid`` or ``axil_rvalid`` is first sampled high
eight ``clk`` cycles after the handshake. Counters count an event from the
cycles below on: a dropped beat two cycles after it is sampled, a close in
the cycle after it, a lost accept eight cycles after it is sampled, and an
overflowed crossing at its bitmap write.

10 Timing at the ports
======================

The constants below are counted in core cycles at the ports. ``L_FIRE`` and
``L_WRITE`` are 22 cycles of the top (input register, sorting, broadcast of
eight beats, three spine stages each way and the union) plus the tile's own
latency of ``ceil(31 / LANES) + 10 + 4 LANES`` cycles, from the edge that
samples beat 7 to the edge that loads its last return beat. The fired bits leave in the cycle of the bitmap write.

.. table:: Port timing constants

   =============  ========  ========  ========  ===========================================
   Constant       LANES 1   LANES 2   LANES 3   Meaning
   =============  ========  ========  ========  ===========================================
   ``L_FIRE``     67        56        55        cycles from the close to ``fire_valid``
   ``L_WRITE``    67        56        55        cycles from the close to the bitmap write
   ``K_COMMIT``   -7        -7        -7        commit lead, section 9.3
   ``RST_DELAY``  3         3         3         cycles from ``rst_n`` at the port to its action
   =============  ========  ========  ========  ===========================================

A crossing's last beat comes no earlier than its opening, and its close 16
cycles after the opening, so the longest latency from a last beat to the
fired bits and the bitmap write is ``16 + L_WRITE``: 72 cycles at two lanes
and 83 at one, within the limit of 96. The sustained rate is one crossing
every 35 cycles, the smallest spacing of openings that section 2.2 allows.

11 Size and lane count
======================

The lane count was set from trial synthesis at the SS corner (commit
``2c73e49`` for the tile, ``c857be2`` for the top), against the plan of
about 340,000 placed cells in all.

.. table:: Synthesized cells by lane count

   =======  ==========  ===========  ===================
   LANES    Tile cells  Tile flops   Design (16 tiles)
   =======  ==========  ===========  ===================
   1        11,254      4,354        214,000
   2        17,019      5,225        306,000
   3        22,747      6,096        398,000
   =======  ==========  ===========  ===================

The top's own logic was 34,225 cells with 8,771 flops. Two lanes come
nearest the plan, so ``LANES`` is 2. With the register stages that carry
the top's transports across the die, the top synthesizes to 38,151 cells
with 11,060 flops. The placed cell counts at RTL freeze are given in
section 12.

12 RTL freeze
=============

The RTL is frozen at commit ``6692c3c``, the last change under ``rtl/``.
The first full pass of both levels through routing, repair and sign-off
(the tile's whole sign-off, the repaired top, its flat timing, scan shift
and equivalence proof) called for no further change to it. A later change needs a reason from a
report, a review or a failing test, and is recorded in the review table.

The outlines and cell counts at freeze are below. The tile's core is sized
by its flow for 72% utilization at the floorplan, and the top's die by the
two tile columns and the spine that the SRAM block sets (see the floorplan
document). Placed cells count every cell after placement and its repair,
without taps and fill.

.. table:: Outlines and placed cells at RTL freeze

   ==========  ===================  ===================  =============
   Level       Die (um)             Core (um)            Placed cells
   ==========  ===================  ===================  =============
   trf_tile    56.538 x 84.240      54.378 x 82.080      17,999
   trf_top     161.082 x 693.090    161.082 x 693.090    54,252
   Design      --                   --                   342,236
   ==========  ===================  ===================  =============

The design holds 16 x 17,999 + 54,252 = 342,236 placed cells, against the
plan's 340,000 (runs ``tile_signoff_4`` and ``top_final``). The tile's
utilization at the floorplan is 71.5%.

13 Revision ECO 1: fired-bit mask
=================================

ECO 1 is the first change to the released design, made as a functional
patch on the routed top (section 12 and the integration document). The
sections above describe release 1.1 and stay valid for it. This section
gives what ECO 1 changes, and holds for the top built by the ECO. The
tile is not changed.

13.1 Fired-bit mask
-------------------

A register ``FIRE_MASK`` holds one bit for each algorithm window. In
every crossing, ``fire_bits[k]`` is the result of window ``k`` (section 6)
ANDed with bit ``k`` of the mask. ``fire_valid`` and ``fire_bcid`` do not
depend on the mask, so a crossing whose bits are all masked still gives
``fire_valid``, with ``fire_bits`` at 0. The bitmap, the readout packet,
the counters and ``COMMIT_PENDING`` are not changed by the mask. An
algorithm under study can so be kept out of the global decision while its
boxes are still read out, without a disable and a commit.

13.2 Register map
-----------------

ECO 1 adds one register to the map of section 9.2 and changes the value
of ``ID``, so that software can tell the revisions apart. Both are given
in the table below. Every other register and the access rules of
section 9.1 are as released. Addresses from 0x034 to 0x0FC stay unmapped.

.. table:: Registers changed by ECO 1

   ================  =================  ======  ==========  ====================================================
   Address           Name               Access  Reset       Content
   ================  =================  ======  ==========  ====================================================
   0x000             ``ID``             RO      0x54524602  block identifier (release 1.1: 0x54524601)
   0x030             ``FIRE_MASK``      RW      0xFF        [7:0] mask of ``fire_bits``, one bit per window
   ================  =================  ======  ==========  ====================================================

Bits ``[31:8]`` of ``FIRE_MASK`` read as 0 and ignore writes. Byte
strobes apply as to every read-write register, so a write with
``axil_wstrb[0]`` at 0 keeps the mask. A write is never refused, and
``COMMIT_PENDING`` does not hold it off.

13.3 Cycle of action
--------------------

Let ``T`` be the first cycle in which ``axil_bvalid`` of a ``FIRE_MASK``
write is sampled high (section 9.4). Every ``fire_valid`` sampled in
cycle ``T`` or later uses the new mask, and every ``fire_valid`` sampled
before ``T`` uses the old one. The write is performed three cycles after
its handshake and the mask acts on the union's output, four register
stages ahead of ``fire_valid``, which gives this boundary.

13.4 Resets
-----------

``rst_n`` alone returns ``FIRE_MASK`` to 0xFF, with every other register
of the core domain (section 8). ``axil_rst_n`` alone keeps the mask, like
every write that the core has performed, and traffic goes on.

14 Revision ECO 2: overflowed crossings fire the enabled bits
=============================================================

ECO 2 is the second change to the released design and is made on top of
ECO 1. Sections 1 to 12 describe release 1.1, but for the idle time-out
of section 7.1 (section 15), and section 13 describes ECO 1 (release
1.2), and both stay valid for those revisions. This section
gives what ECO 2 changes. It holds for the top built by ECO 2, together
with section 13, whose rule for ``fire_bits`` in section 13.1 it
replaces. The tile is not changed.

14.1 Fired bits of an overflowed crossing
-----------------------------------------

A crossing whose bitmap is sent as the whole detector (section 6) sets
every fired bit that ``FIRE_MASK`` enables. For a crossing with close
``C``, let ``R`` be its eight window results of section 6, ``V`` be 1 if
any lane of any tile overflowed in the crossing (the condition under which
section 6 makes its bitmap all ones) and 0 otherwise, and ``M`` be the
value of ``FIRE_MASK`` that acts on its ``fire_valid`` (section 13.3).
The fired bits of the crossing are then:

.. code-block:: text

   fire_bits    = (R | {8{V}}) & M
   fire_bits[k] = (R[k] | V) & M[k]      for k = 0 to 7

With ``V`` at 1, ``fire_bits`` equals ``M`` whatever the windows, also
for a window that is disabled or that no pair of the crossing passed.
With ``V`` at 0, the bits are those of ECO 1. The crossings that give
``fire_valid`` are those of ECO 1, and ``fire_bcid``, the bitmap, the
readout packet, the counters and ``COMMIT_PENDING`` do not change.
``OVERFLOWS`` still counts each crossing with ``V`` at 1 at its bitmap
write.

14.2 Cycle
----------

``V`` is taken from the same last return beats as ``R`` (section 5.2) and
joins ``R`` at the output of the union, in the same cycle and ahead of
the mask. The bits therefore leave with the crossing's ``fire_valid`` in
cycle ``C + L_FIRE`` (section 10), and the cycle of action of
``FIRE_MASK`` in section 13.3 applies unchanged. The change is
combinational and adds no register, no port and no latency.

14.3 Register map
-----------------

ECO 2 changes only the value of ``ID``, given in the table below, so that
software can tell the revisions apart. ``FIRE_MASK`` and every other
register are as in section 13.2.

.. table:: Registers changed by ECO 2

   ================  =================  ======  ==========  ====================================================
   Address           Name               Access  Reset       Content
   ================  =================  ======  ==========  ====================================================
   0x000             ``ID``             RO      0x54524603  block identifier (release 1.2: 0x54524602)
   ================  =================  ======  ==========  ====================================================

14.4 Resets
-----------

A crossing lost to a reset stays lost. ``rst_n`` alone acts as in
sections 8 and 13.4. Every crossing in flight loses its fired bits and
bitmap and gives no ``fire_valid``, whether or not it overflowed, and
``FIRE_MASK`` returns to 0xFF. Because ``V`` comes from the same return
beats as ``R``, a crossing that gives ``fire_valid`` after the reset takes
both from its own last beats, and the lanes clear their overflow flags at
the start of each crossing (section 5.1). ``axil_rst_n`` alone acts as in
sections 8 and 13.4. It does not touch the fired bits, the overflow
condition or the mask, and traffic goes on.

Inside the union, ``V`` is taken as it enters the register that holds
the crossing's overflow for the bitmap, that is ANDed with the union's
own reset. While the union is held in reset no fire leaves, so this
gating is not seen at the ports; it lets the change be made in the metal
layers on a layout whose only net for ``V`` is that register's input.

15 Revision ECO 3: idle time-out of the ring
============================================

ECO 3 is the third change to the released design. It is made on both
parts that ship, on ECO 2 for the 1.41 GHz part and on ECO 1 for the
1.50 GHz grade, and it holds for the tops built by it. It mends the ring's
idle time-out, which section 7.1 gives as mended. The tile is not
changed.

15.1 Time-out before ECO 3
--------------------------

In release 1.1 and in ECO 1 and ECO 2 without ECO 3, every slot becomes
unwritten in cycle ``O + 17,920``. A crossing that opens in cycles
``O + 17,915`` to ``O + 17,919`` reaches the ring in the cycle of that
clear or after it, so it does not cancel the clear, and the crossing that
opened in cycle ``O`` is lost to every later accept (status UNWRITTEN,
bitmap 0). With ECO 3 such a crossing cancels the clear, as every opening
up to ``O + 17,919`` does.

15.2 Cycle and registers
------------------------

The clear lands five cycles later than before, in cycle ``O + 17,925``.
A packet whose read cycle is ``O + 17,925`` or earlier still finds the
slots written, and a later one finds them unwritten. ECO 3 adds no
register, port or latency, and no register of section 9 changes. ``ID``
keeps each part's value (0x54524603 for the 1.41 GHz part, 0x54524602 for
the grade), so software cannot tell ECO 3 from the revision below it by
``ID``.

15.3 Resets
-----------

``rst_n`` stops the time-out as in section 8: the count stops, no clear is
pending after the reset, and the first crossing that opens after it
starts the count again. ``axil_rst_n`` does not touch it.

