.. ===========================================================================
.. top_eco2.rst : ECO 2, metal-only, on the spare-cell base
.. ===========================================================================

====================================================
ECO 2: overflowed crossings fire the enabled bits
====================================================

1 Change
========

In a crossing whose bitmap is sent as the whole detector because a lane
overflowed, ``fire_bits`` carry every bit that ``FIRE_MASK`` enables, and
``ID`` reads 0x54524603 (specification section 14). The patch
``eco/overflow_fire.patch`` applies after ``eco/fire_mask.patch`` to a
copy of ``rtl``, ``model``, ``tests`` and ``tb`` (``make eco2-src``, in
``build/trf_top_eco2/src``):

- ``trf_union.sv``: ``fire_bits = fired_any | {8{rst_n && overflow_any}}``,
  ahead of fire stage 0, in the fired bits' own cycle;
- ``trf_regs.sv``: the new ``ID``;
- the model, its tests (``test_overflow_fire.py``, 14 tests), the case
  generator and the bench (runs ``lanes``, ``reset_core`` and
  ``reset_axil`` extended; ``tb/README.rst`` section 7).

The bench covers overflowed crossings with some bits masked and others
not (seven masks in ``lanes``, each bit set by the overflow alone
somewhere and masked elsewhere), an overflowed crossing as the first
after each ``rst_n`` and after each of the 23 slave resets, overflowed
and normal crossings back to back in both orders, and ``FIRE_MASK``
writes whose action lands on an overflowed crossing's fire and on the
cycle after. Four faults of the patch are planted in sign-off's
``faults`` check (``tests/cases/faults/eco2_*.patch``): the term dropped
on bit 3, the term taken a cycle late from ``last_overflow``, the term
ORed after the mask, and the old ``ID``. Each failed the bench in both
simulators when it was written.

2 Cone and bounds
=================

Derived from the base's final netlist (run ``spare_base_2``, the same
synthesis and cones as ``spare_base_3``) before the first layout run of
the change, and written into ``signoff/trf_top_eco2.toml`` as goals.

2.1 The base net of the overflow term
-------------------------------------

The base has no net that carries ``overflow_any`` alone. Synthesis merged
it with the union's reset into ``last_overflow``'s next state:
``last_overflow`` D is net ``_39182_``, driven by an inverter from
``_39181_``, the output of AO32 ``_65776_``, whose three A inputs are the
partial products of the 16 tiles' last-beat overflow terms (OA332 and
AND4 gates over the return stages' outputs) and whose B inputs are both
the complement of ``north_rst_n[3]``. ``_39182_`` is so ``overflow_any
AND rst_n`` and ``_39181_`` its complement. The patch was written to that
term (``rst_n && overflow_any``), which changes nothing at the ports,
since no fire leaves the union in reset, and lets the equivalence proof
match the change from any state.

2.2 Each fired bit
------------------

Fire stage 0's register of bit *k* takes ``fired[k] AND mask[k]`` from an
inverter whose input ``X[k]`` is the output of an AO32 with the bit's
partial products on its A pins and a buffered copy of
``u_regs.fire_mask[k]``'s QN on both B pins. ECO 2 needs
``D[k] = NOT(X[k] AND (T' OR QN[k]))`` with ``T'`` the term's complement:
one OAI21 a bit (A1 ``T'``, A2 the mask copy, B ``X[k]``), in place of the
inverter, whose output is left open and whose input stays on ``X[k]``, so
that no input is left open. ``T'`` gets a spare BUFx4 near its driver,
since the AO32x1 cannot be resized.

2.3 ID bit 0
------------

``ID`` changes from 0x54524602 to 0x54524603, bit 0 from 0 to 1. The
derivation above left it out, and the first equivalence proof of the
changed layout against the patched copy's synthesis found it
(``axil_rdata[0]``). The response stage's bit 0 register
(``u_rsp_stage_0.data_out[0]``) takes its next state from an OAI21 of
the read sources. The change drives that register with
``NAND(NOT old, NOT select)``, ``old OR select``, where ``select`` is
``u_regs.read_source[0]``, the ID read's register, whose QN the base
already carries: a spare INV on the old driver's output, moved onto a net
of its own, and a spare NAND2 on the D net. The select's register stands
87 um south of the response stage (y 598.9 against 685.8 um), so its QN
is taken through a spare buffer beside it.

2.4 Bounds
----------

.. table:: Goals of the change

   ===================  =====  =====================================================
   Figure               Bound  Derivation
   ===================  =====  =====================================================
   cells_added          0      metal only
   cells_removed        0      metal only; the inverters stay in place
   cells_resized        0      spares as placed
   cells_moved          0      spares as placed
   nets_rerouted        110    43 nets of the change (8 D, 8 ``X``, 8 mask copies,
                               8 high ties and 1 low tie of the spares taken,
                               ``T'`` and its buffered copy; for ID bit 0 its D,
                               the old driver's output and its complement, the
                               select's complement and its buffered copy, and 3
                               ties) and up to 1.5 neighbours each that the
                               router moves, as in ECO 1 (194 nets, 450 counted)
   ===================  =====  =====================================================

The bound of ``nets_rerouted`` was first 90, for the 35 nets of the fired
bits, and was refined once, to 110, when the ID bit was added to the
change.

The layers needed: the spares stand within 25 um of the fire stage, so
the new wires fit on M2 to M5 beside the existing ones; the mask copies
and ``X[k]`` are rerouted whole, since their wires are destroyed and
routed again with the new pin.

3 Layout
========

``flow/eco2/eco.tcl`` (``make eco2``) reads the base's final database,
routed, repaired and filled, finds every object by query (the
``last_overflow`` register, each ``u_fire_stage_0.data_out[k]`` register,
each ``u_regs.fire_mask[k]`` register, the free spares by name), takes
for each bit the free OAI21 nearest to the round trip from ``X[k]``'s
driver to the register, the nearest pairs first, and the free BUFx4
nearest to ``T'``'s driver, rewires their pins, destroys the wires of the
35 changed nets, and routes them again (incremental global route, then
the detailed router). It stops if any cell of the base differs in master,
place or orientation, and records the spares taken (``patch.txt``), the
rerouted nets (``nets.txt``) and the route check (``route.txt``).

.. table:: Spares taken (run top_eco2_3)

   ====  =====================  ===============  ====================================
   Bit   Spare                  Place (um)       Pins
   ====  =====================  ===============  ====================================
   --    ``spare_g004_buf0``    82.2, 442.9      A ``_39181_``, Y ``eco2_overflow_n``
   0     ``spare_g000_oai210``  66.0, 428.4      A1 ``eco2_overflow_n``, A2 mask copy,
   1     ``spare_g005_oai210``  96.2, 442.9      B ``X[k]``, Y fire stage 0 D
   2     ``spare_g001_oai210``  80.4, 428.4
   3     ``spare_g007_oai210``  80.4, 457.5
   4     ``spare_g008_oai210``  96.2, 457.5
   5     ``spare_g003_oai210``  66.0, 442.9
   6     ``spare_g004_oai210``  80.4, 442.9
   7     ``spare_g002_oai210``  96.2, 428.4
   ====  =====================  ===============  ====================================

Fire stage 0's registers stand within 6 um of (81, 438). The group mix
holds one OAI21, so eight like bits took eight groups, the farthest 32 um
away by Manhattan distance: the plan's worst detour of 15 um holds for
one gate a change, not for eight of one kind.

.. table:: Runs of the change

   ===============  ===============================================  ==============  =====
   Run              Change                                           Fire paths SS   Nets
   ===============  ===============================================  ==============  =====
   top_eco2_1       one OAI21 a bit, on ``spare_base_2``             +8.4 to +44.7   35
   top_eco2_2       four bits a group from the two nearest groups    -14.0 to +53.5  41
                    (OR2, NOR2 and INV making the enable), on
                    ``spare_base_3``; not kept
   top_eco2_3       one OAI21 a bit, on ``spare_base_3``             +1.8 to +42.4   35
   top_eco2_4       and ID bit 0, its INV and NAND2 nearest to both  +1.8 to +42.4;  41
                    the register and the select (87 um apart)        ID bit -175.4
   top_eco2_5       and ID bit 0, INV and NAND2 beside the           +1.2 to +42.3;  43
                    register, a spare buffer on the select           ID bit +132.5
   ===============  ===============================================  ==============  =====

The fire paths' figures are the flow's routed setup slack at SS of the
eight fire stage 0 D pins. The worst path of each is the overflow term's,
from a return stage's ``control_out[1]`` through the OA332 and AO32 cone,
the buffer and the OAI21. Run ``top_eco2_2`` took four bits from each of
the two groups beside the fire stage, with the enable ``T' OR QN[k]``
made by an OR2 or by a NOR2 and an inverter; that put up to two more
gates on the term's path and bit 1 missed by 14 ps, so the single gate a
bit was kept. On the base the same D pins read +116.9 to +134.0 ps
(``spare_base_3``), so the change costs up to 132 ps of the term's path,
most of it in the buffer driving 8 pins over about 30 um (73 ps) and the
OAI21's leg back to the register (65 ps at 90 ps of slew).

Run ``top_eco2_4`` put the ID bit's INV and NAND2 between the response
stage and the select's register, 87 um apart; the read data's path then
ran to the NAND2 and back, and missed by 175.4 ps. In ``top_eco2_5`` both
stand in the group beside the response stage (group 41, about 14 um
away) and the select's complement takes a spare buffer beside its
register (group 37); the ID bit's path reads +132.5 ps. The ECO's layout
is that of ``top_eco2_5``; its equivalence proof against the copy's
synthesis passed (``make equiv-eco2``).

.. table:: Spares taken for ID bit 0 (run top_eco2_5)

   =====================  ===============  ==============================================
   Spare                  Place (um)       Pins
   =====================  ===============  ==============================================
   ``spare_g041_inv1``    68.1, 672.4      A the old driver's output, Y its complement
   ``spare_g041_nand20``  68.4, 672.4      A that complement, B the buffered select', Y D
   ``spare_g037_buf0``    83.0, 603.6      A ``read_source[0]``'s QN, Y the buffered copy
   =====================  ===============  ==============================================

Sign-off's slack check on ``top_eco2_3`` (``--only slack``) passed at
+17.7 ps setup at SS and +10.9 ps hold at FF; its worst setup path is
fire stage 0's bit 0 at +17.7 ps, and bits 4 and 3 follow at +22.4 and
+24.7 ps. Sign-off reads these paths 16 ps better than the flow.

In the whole sign-off run of ``top_eco2_5`` (``eco2_signoff_1``) the
fire paths read +21.4 ps (bit 4), +25.8 ps (bit 0) and +26.5 ps (bit 3)
at SS, and the design's worst setup, +17.7 ps, is the base's own path
from ``u_req_stage_0`` to ``u_req_stage_1``.

The frozen check (``--only frozen,goals`` on ``top_eco2_3``) passed its
five items, ``base_layers`` among them, with 0 cells added, removed,
resized or moved and 80 nets rerouted against the bound of 90.

4 Mask layers of the revision
=============================

``make layers-eco2`` (``flow/eco2/gds_layers.py``) compares the base's
GDS with ECO 2's, layer by layer: the top cell's own shapes by XOR, and
the cells placed in one and not the other. No standard cell, filler, tap,
tile or SRAM differs; 1,216 via cells differ (``VIA12`` to ``VIA67``).

.. table:: Layers whose shapes changed (base of spare_base_3 against top_eco2_5)

   ==========  ================  ======================================
   Layer       Wires, XOR (um2)  Via cells placed apart
   ==========  ================  ======================================
   M1          0                 yes (``VIA12`` pads)
   V1          0                 yes
   M2          1.45              yes
   V2          0                 yes
   M3          4.27              yes
   V3          0                 yes
   M4          5.13              yes
   V4          0                 yes
   M5          7.57              yes
   V5          0                 yes
   M6          3.84              yes
   V6          0                 yes
   M7          4.47              yes
   V7, M8, V8  0                 no
   M9          0                 no
   ==========  ================  ======================================

The revision's mask set is so M1 to M7 and V1 to V6, 13 layers, of which
M1 only for the pads of the first vias. The plan (section 2.4) expected
M2 to M5; the router took M6 and M7 for parts of the rerouted nets
(the mask copies and ``X[k]`` are rerouted whole, and the longest of
them run up to the register file). A tighter mask set would need the
changed nets held to the lower layers in the ECO's routing, which was
not tried. The supply layers (M8, M9 and V7, V8) do not change.
