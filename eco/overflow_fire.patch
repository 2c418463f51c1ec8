# ===========================================================================
# overflow_fire.patch : ECO 2, overflowed crossings fire the enabled bits
# ===========================================================================
# For patch -p1 in a copy of rtl/, model/, tests/ and tb/ that already
# carries fire_mask.patch.

--- a/rtl/trf_regs.sv
+++ b/rtl/trf_regs.sv
@@ -34,7 +34,7 @@
   output logic [7:0]  fire_mask
 );
 
-  localparam logic [31:0] ID_VALUE    = 32'h54524602;
+  localparam logic [31:0] ID_VALUE    = 32'h54524603;
   localparam logic [11:0] ORBIT_RESET = 12'd3564;
   localparam logic [11:0] ORBIT_MIN   = 12'd512;
   localparam logic [5:0]  CFG_COMMIT  = 6'd63;
--- a/rtl/trf_union.sv
+++ b/rtl/trf_union.sv
@@ -182,9 +182,12 @@
     end
   end
 
-  // The fired bits leave with the last beat, toward the fire stages
+  // The fired bits leave with the last beat, toward the fire stages. An
+  // overflowed crossing, sent as the whole detector, fires every window.
+  // The term is last_overflow's next state, reset included: the base
+  // layout has no other net that carries it, and in reset no fire leaves.
   assign bitmap_coming = ret_last[0] && expected;
-  assign fire_bits     = fired_any;
+  assign fire_bits     = fired_any | {8{rst_n && overflow_any}};
 
   // ---------------------------------------------------------------------------
   // Bitmap
--- a/model/tests/test_fire_mask.py
+++ b/model/tests/test_fire_mask.py
@@ -55,7 +55,7 @@
     st.read(20, m.ADDR_FIRE_MASK)
     model = m.TrfModel().run(st)
     assert [(resp, data) for _, resp, data in model.r_responses] == \
-        [(m.OKAY, 0x54524602), (m.OKAY, 0xFF)]
+        [(m.OKAY, m.ID_VALUE), (m.OKAY, 0xFF)]
 
 
 def test_strobes_and_unused_bits():
--- a/model/tests/test_overflow_fire.py
+++ b/model/tests/test_overflow_fire.py
@@ -0,0 +1,201 @@
+# ===========================================================================
+# test_overflow_fire.py : fired bits of crossings sent as the whole detector
+# ===========================================================================
+
+import pytest
+
+from model import trf_model as m
+from model.trf_pairs import crossing_result, encode_window, make_object, mass2
+
+# Five pairs of tile 0 lane 0 that pass windows 2 (jet, jet) and 5 (jet, e/gamma)
+PAIRS = ((0, 1), (2, 6), (3, 10), (4, 15), (8, 13))
+TYPES = {2: (0, 0), 5: (0, 1)}
+FIRED = 0x24
+PT = 312
+
+
+def pair_places(k):
+    return (8 + 24 * k, 4 + 12 * (k % 2)), (8 + 24 * k, 16 + 12 * (k % 2))
+
+
+def crossing_objects(boxes):
+    """Objects of the first boxes pairs, each pair in a box of its own."""
+    objects = [0] * 32
+    for k, (i, j) in enumerate(PAIRS[:boxes]):
+        for index, (eta_value, phi_value) in zip((i, j), pair_places(k)):
+            objects[index] = make_object(PT, eta_value, phi_value, 3)
+    # Fillers of quality 0 keep each target at its index and never pass
+    for base, count in ((0, 10), (10, 8)):
+        last = max(k for k in range(base, base + count) if objects[k])
+        for k in range(base, last):
+            if not objects[k]:
+                objects[k] = make_object(PT, 5 * k, 7, 0)
+    return objects
+
+
+def windows():
+    """Windows 2 and 5 at the exact mass of every pair, the others disabled."""
+    a, b = (make_object(PT, *place, 3) for place in pair_places(0))
+    band = mass2(a, b)
+    result = [[0] * 5 for _ in range(8)]
+    for w, (type_a, type_b) in TYPES.items():
+        result[w] = encode_window(type_a=type_a, type_b=type_b, qual_min_a=1, qual_min_b=1,
+                                  mass2_min=band, mass2_max=band)
+    return result
+
+
+# Boxes of an overflowed and of a normal crossing
+OVERFLOWED, NORMAL = 5, 4
+
+
+def stimulus(cycles):
+    st = m.Stimulus(cycles)
+    for n in range(8):
+        st.rst_n[n] = 0
+        st.axil_rst_n[n] = 0
+    return st
+
+
+def open_windows(st, cycle):
+    for w in TYPES:
+        for word, value in enumerate(windows()[w]):
+            st.write(cycle, m.window_address(w, word), value)
+    st.write(cycle, m.ADDR_COMMIT, 1)
+
+
+def crossing(st, opened, bcid, boxes):
+    objects = crossing_objects(boxes)
+    for stream, (base, count) in enumerate(((0, 10), (10, 8))):
+        present = [obj for obj in objects[base:base + count] if obj]
+        for k in range(0, len(present), 2):
+            pair = present[k:k + 2] + [0]
+            st.beat(opened + k // 2, stream, bcid, pair[0], pair[1], k + 2 >= len(present))
+
+
+def traffic(cycles, first, kinds):
+    st = stimulus(cycles)
+    open_windows(st, 20)
+    for k, boxes in enumerate(kinds):
+        crossing(st, first + 35 * k, 10 + k, boxes)
+    return st
+
+
+def fire_bits(model):
+    return [bits for _, _, bits in model.fires]
+
+
+# ---------------------------------------------------------------------------
+# Objects and identifier
+# ---------------------------------------------------------------------------
+
+def test_objects_overflow_one_lane():
+    overflowed = crossing_result(crossing_objects(OVERFLOWED), windows(), 2)
+    normal = crossing_result(crossing_objects(NORMAL), windows(), 2)
+    assert overflowed["overflow"] and not normal["overflow"]
+    assert overflowed["fired"] == normal["fired"] == FIRED
+    assert sum(entry is not None for entry in normal["lanes"][(0, 0)]) == 4
+    assert [key for key, entries in normal["lanes"].items() if any(entries)] == [(0, 0)]
+
+
+def test_identifier():
+    st = stimulus(200)
+    st.read(20, m.ADDR_ID)
+    model = m.TrfModel().run(st)
+    assert [(resp, data) for _, resp, data in model.r_responses] == [(m.OKAY, 0x54524603)]
+
+
+# ---------------------------------------------------------------------------
+# Fired bits
+# ---------------------------------------------------------------------------
+
+@pytest.mark.parametrize("mask", [0xFF, 0x96, 0x24, 0xDB, 0x00])
+def test_overflowed_crossing_fires_enabled_bits(mask):
+    st = traffic(1000, 600, [OVERFLOWED, NORMAL])
+    st.write(300, m.ADDR_FIRE_MASK, mask)
+    model = m.TrfModel().run(st)
+    assert [(c, b) for c, b, _ in model.fires] == \
+        [(600 + 35 * k + m.OPEN_CYCLES + m.L_FIRE, 10 + k) for k in range(2)]
+    assert fire_bits(model) == [mask, FIRED & mask]
+
+
+def test_bitmap_and_count_unchanged():
+    st = traffic(1000, 600, [OVERFLOWED, NORMAL])
+    st.write(300, m.ADDR_FIRE_MASK, 0x96)
+    for k in range(2):
+        st.accept(600 + 35 * k + m.OPEN_CYCLES + m.L_WRITE + 1 - m.READ_GAP_ACCEPT, 10 + k)
+    st.read(900, m.ADDR_OVERFLOWS)
+    model = m.TrfModel().run(st)
+    bitmaps = [model.sram[c.slot] for c in model.crossings]
+    assert bitmaps[0] == (1 << 512) - 1 and bitmaps[1] != bitmaps[0]
+    assert model.r_responses[-1][1:] == (m.OKAY, 1)
+
+
+def test_back_to_back_crossings():
+    kinds = [OVERFLOWED, NORMAL, OVERFLOWED, OVERFLOWED, NORMAL, NORMAL, OVERFLOWED]
+    st = traffic(1400, 600, kinds)
+    st.write(300, m.ADDR_FIRE_MASK, 0x5A)
+    model = m.TrfModel().run(st)
+    assert fire_bits(model) == [0x5A if kind == OVERFLOWED else FIRED & 0x5A for kind in kinds]
+
+
+def boundary(opened, issue):
+    """Fire cycle, first bvalid cycle and fired bits of an overflowed crossing."""
+    st = traffic(800, opened, [OVERFLOWED])
+    st.write(300, m.ADDR_FIRE_MASK, 0x3C)
+    st.write(issue, m.ADDR_FIRE_MASK, 0xC3)
+    model = m.TrfModel().run(st)
+    (fire, _, bits), = model.fires
+    return fire, model.b_responses[-1][0], bits
+
+
+@pytest.mark.parametrize("opened", [600, 601])
+def test_cycle_of_action(opened):
+    fire = opened + m.OPEN_CYCLES + m.L_FIRE
+    seen = {}
+    for issue in range(fire - 16, fire - 4, 2):
+        _, bvalid, bits = boundary(opened, issue)
+        seen[bvalid - fire] = bits
+    assert all(bits == (0xC3 if lead <= 0 else 0x3C) for lead, bits in seen.items())
+    assert (0 in seen) if fire % 2 == 0 else (1 in seen)
+
+
+# ---------------------------------------------------------------------------
+# Resets
+# ---------------------------------------------------------------------------
+
+def test_core_reset_loses_overflowed_crossing():
+    # The second crossing is in flight when the reset acts
+    st = traffic(1600, 400, [OVERFLOWED, OVERFLOWED])
+    st.write(300, m.ADDR_FIRE_MASK, 0x96)
+    low = 400 + 35 + m.OPEN_CYCLES + 20
+    for n in range(low, low + 10):
+        st.rst_n[n] = 0
+    crossing(st, low + 40, 40, OVERFLOWED)
+    open_windows(st, low + 80)
+    crossing(st, low + 700, 41, OVERFLOWED)
+    crossing(st, low + 735, 42, NORMAL)
+    model = m.TrfModel().run(st)
+    assert [(b, bits) for _, b, bits in model.fires] == \
+        [(10, 0x96), (40, 0x00), (41, 0xFF), (42, FIRED)]
+
+
+def test_core_reset_then_overflow_first():
+    st = traffic(1600, 400, [OVERFLOWED])
+    low = 600
+    for n in range(low, low + 10):
+        st.rst_n[n] = 0
+    st.write(low + 4, m.ADDR_FIRE_MASK, 0x69)
+    open_windows(st, low + 4)
+    crossing(st, low + 200, 40, OVERFLOWED)
+    model = m.TrfModel().run(st)
+    assert [(b, bits) for _, b, bits in model.fires] == [(10, 0xFF), (40, 0x69)]
+
+
+def test_slave_reset_keeps_overflow_fire():
+    st = traffic(1200, 700, [OVERFLOWED, NORMAL, OVERFLOWED])
+    st.write(600, m.ADDR_FIRE_MASK, 0x3C)
+    low = 700 + 35 + m.OPEN_CYCLES + m.L_FIRE - 6
+    for n in range(low, low + 8):
+        st.axil_rst_n[n] = 0
+    model = m.TrfModel().run(st)
+    assert fire_bits(model) == [0x3C, FIRED & 0x3C, 0x3C]
--- a/model/trf_model.py
+++ b/model/trf_model.py
@@ -53,7 +53,7 @@
 # Register map
 # ---------------------------------------------------------------------------
 
-ID_VALUE = 0x54524602
+ID_VALUE = 0x54524603
 ORBIT_RESET = 3564
 ORBIT_MIN = 512
 MASK_RESET = 0xFF
@@ -459,7 +459,11 @@
             if crossing.closed + L_FIRE == n + 1:
                 self.settle(crossing)
                 crossing.fire_mask = self.mask_acting
-                self.fire_out = (crossing.bcid, crossing.result["fired"] & self.mask_acting)
+                # A crossing sent as the whole detector fires every enabled bit
+                fired = crossing.result["fired"]
+                if crossing.result["overflow"]:
+                    fired = 0xFF
+                self.fire_out = (crossing.bcid, fired & self.mask_acting)
                 crossing.fire_cycle = n + 1
                 if crossing.carries_commit:
                     self.pending = None
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -20,8 +20,9 @@
 from model import trf_model as m  # noqa: E402
 from model.tables import COS, COSH  # noqa: E402
 from model.trf_pairs import (STREAM_BASE, STREAM_K, Accumulator, box_cells,  # noqa: E402
-                             box_of_pair, decode_window, dr2, encode_window, lane_pairs,
-                             make_object, mass2, object_type, pair_bits)
+                             box_of_pair, crossing_result, decode_window, dr2, encode_window,
+                             insert_sorted, lane_pairs, make_object, mass2, object_type,
+                             pair_bits)
 
 CASES = ROOT / "tests" / "cases"
 BANNER = "// Generated by tests/gen_cases.py from model/trf_model.py; do not edit."
@@ -151,7 +152,8 @@
     stim = stim_words(st)
     writes = [(c << 48) | (s << 44) | ((a & 0xFFF) << 32) | d for c, a, d, s in st.writes]
     reads = [(c << 12) | (a & 0xFFF) for c, a in st.reads]
-    fires = [(c << 20) | (b << 8) | bits for c, b, bits in model.fires]
+    overflowed = {c.fire_cycle for c in fired_crossings(model) if c.result["overflow"]}
+    fires = [(int(c in overflowed) << 52) | (c << 20) | (b << 8) | bits for c, b, bits in model.fires]
 
     header_tags = {}
     for packet in model.packets:
@@ -176,7 +178,7 @@
     write_file(folder, "stim.hex", hex_lines(stim, 80))
     write_file(folder, "writes.hex", hex_lines(writes, 20))
     write_file(folder, "reads.hex", hex_lines(reads, 11))
-    write_file(folder, "fire.hex", hex_lines(fires, 13))
+    write_file(folder, "fire.hex", hex_lines(fires, 14))
     write_file(folder, "rdo.hex", hex_lines(beats, 43))
     write_file(folder, "aw.hex", hex_lines(model.aw_handshakes, 8))
     write_file(folder, "ar.hex", hex_lines(model.ar_handshakes, 8))
@@ -233,18 +235,24 @@
     return [crossing for crossing in model.crossings if hasattr(crossing, "fire_cycle")]
 
 
+def unmasked_bits(crossing):
+    """Fired bits ahead of the mask: all eight for a crossing that overflowed."""
+    return 0xFF if crossing.result["overflow"] else crossing.result["fired"]
+
+
 def mask_shows(fired, mask):
     """A fire tells the mask apart from all ones, or from all zeros for 0x00."""
     return fired & mask != (fired if mask == 0 else 0)
 
 
-def mask_boundaries(run, model, masks, first, gap):
+def mask_boundaries(run, model, masks, first, gap, chosen=None):
     """Mask writes whose first bvalid cycle is the cycle of a fire or the one after it.
 
     The two cases alternate. A boundary fire is only taken where the old and
     the new mask give different bits, and once the old mask has shown on
     some fire. bvalid falls on even cycles, so an even fire takes the new
     mask in its own cycle and an odd one leaves it to the cycle after.
+    chosen, where given, limits the boundary fires to the crossings it accepts.
     """
     crossings = fired_crossings(model)
     index, mask, shown = first, m.MASK_RESET, False
@@ -253,10 +261,10 @@
         at_fire = k % 2 == 0
         while True:
             crossing = crossings[index]
-            fired, fire = crossing.result["fired"], crossing.fire_cycle
+            fired, fire = unmasked_bits(crossing), crossing.fire_cycle
             index += 1
             if (shown and (fire % 2 == 0) == at_fire and fired & mask != fired & new
-                    and index - first >= gap):
+                    and index - first >= gap and (chosen is None or chosen(crossing))):
                 break
             shown = shown or mask_shows(fired, mask)
         due = fire if at_fire else fire + 1
@@ -275,23 +283,58 @@
         assert due in due_cycles, due
         assert crossing.fire_cycle - due in (0, -1), (due, crossing.fire_cycle)
         mask = new if crossing.fire_cycle >= due else old
-        assert crossing.fire_mask == mask and (crossing.result["fired"] & old
-                                               != crossing.result["fired"] & new), bcid
+        assert crossing.fire_mask == mask and (unmasked_bits(crossing) & old
+                                               != unmasked_bits(crossing) & new), bcid
 
 
 def check_mask_cover(model, masks):
     """Every mask shows on a fire, and every bit is seen masked and passed."""
     crossings = fired_crossings(model)
     for mask in masks:
-        assert any(c.fire_mask == mask and mask_shows(c.result["fired"], mask)
+        assert any(c.fire_mask == mask and mask_shows(unmasked_bits(c), mask)
                    for c in crossings), hex(mask)
     for bit in range(8):
         for state in (0, 1):
-            assert any(c.result["fired"] >> bit & 1 and c.fire_mask >> bit & 1 == state
+            assert any(unmasked_bits(c) >> bit & 1 and c.fire_mask >> bit & 1 == state
                        for c in crossings), (bit, state)
 
 
 # ---------------------------------------------------------------------------
+# Overflowed crossings
+# ---------------------------------------------------------------------------
+
+def sorted_objects(streams):
+    crossing = m.Crossing(0, 0)
+    for stream, candidates in enumerate(streams):
+        for obj in candidates:
+            insert_sorted(crossing.lists[stream], obj)
+    return crossing.objects()
+
+
+def overflow_streams(rng, windows, lanes=2):
+    """Objects over the whole grid whose crossing overflows and leaves a window unfired."""
+    while True:
+        streams = full_objects(rng)
+        result = crossing_result(sorted_objects(streams), windows, lanes)
+        if result["overflow"] and result["fired"] != 0xFF:
+            return streams
+
+
+def overflow_term_shows(crossing):
+    """The overflow sets a bit that the mask passes and the windows left clear."""
+    return (0xFF ^ crossing.result["fired"]) & crossing.fire_mask != 0
+
+
+def check_overflow_cover(crossings):
+    """Every bit set by the overflow alone on some crossing, and masked on another."""
+    overflowed = [c for c in crossings if c.result["overflow"]]
+    for bit in range(8):
+        assert any(not c.result["fired"] >> bit & 1 and c.fire_mask >> bit & 1
+                   for c in overflowed), bit
+        assert any(not c.fire_mask >> bit & 1 for c in overflowed), bit
+
+
+# ---------------------------------------------------------------------------
 # Runs
 # ---------------------------------------------------------------------------
 
@@ -382,7 +425,8 @@
     block = 8 * 35
     probes = START + 100 + block * (len(offsets) + 1) + 150
     masks = probes + 3700
-    run = Run("reset_core", masks + 2 * MASK_EPISODE + 400, seed=13)
+    overflows = masks + 2 * MASK_EPISODE + 200
+    run = Run("reset_core", overflows + 2 * OVERFLOW_EPISODE + 200, seed=13)
     rng = run.random
     reset_window_writes(run, 20)
     bcid = 200
@@ -407,10 +451,12 @@
     run.crossing(first + block * len(offsets), bcid, full_objects(rng))
     expected = window_reset_probes(run, probes, 900)
     episodes = mask_reset_probes(run, masks, 1400)
+    overflow_episodes = overflow_reset_probes(run, overflows, 1500)
     model = run.model()
     fired = {bcid: bits for _, bcid, bits in model.fires}
     assert all(fired[b] == bits for b, bits in expected), (expected, fired)
     check_mask_resets(model, episodes)
+    check_overflow_resets(model, overflow_episodes)
     for crossing in model.crossings:
         run.accept(crossing.closed + m.L_WRITE + 1 - m.READ_GAP_ACCEPT, crossing.bcid)
     for k in range(len(offsets)):
@@ -469,6 +515,86 @@
             assert len(after) > 3 and functools.reduce(operator.or_, after) == 0xFF, after
 
 
+OVERFLOW_EPISODE = 1000
+OVERFLOW_TYPES = [(0, 0), (0, 1)]
+
+
+def overflow_reset_probes(run, start, bcid):
+    """rst_n alone with an overflowed crossing in flight, and overflow first after it.
+
+    Only the windows of the overflowing pairs of tile 0 lane 0 are enabled.
+    Before each reset an overflowed crossing fires under mask 0x96 and the
+    next one is lost to the reset. After it the mask is written first (0x69)
+    or left at its reset value, the two windows are written again, and the
+    first crossing that can see them overflows, followed by normal and
+    overflowed ones. In the first episode a crossing that no window passes
+    comes ahead of it, right after the reset.
+    """
+    windows = [words if LANE_WINDOW_TYPES[w] in OVERFLOW_TYPES else None
+               for w, words in enumerate(lane_windows())]
+    overflowed = stream_lists(overflow_objects(0, 0, run.lanes, OVERFLOW_TYPES))
+    normal = stream_lists(overflow_objects(0, 0, run.lanes, OVERFLOW_TYPES, boxes=4))
+    episodes = []
+    for k, mask in enumerate((0x69, None)):
+        cycle = start + OVERFLOW_EPISODE * k
+        for w, words in enumerate(windows):
+            for word, value in enumerate(words or [0]):
+                run.st.write(cycle, m.window_address(w, word), value)
+        run.st.write(cycle, m.ADDR_COMMIT, 1)
+        run.st.write(cycle, m.ADDR_FIRE_MASK, 0x96)
+        run.crossing(cycle + 300, bcid, overflowed)
+        run.crossing(cycle + 335, bcid + 1, overflowed)
+        low = cycle + 380 + k
+        run.reset(low, 10, axil=False)
+        release = low + 10
+        batch = 0
+        if mask is not None:
+            run.st.write(low + 4, m.ADDR_FIRE_MASK, mask)
+            batch += 1
+        for w, words in enumerate(windows):
+            for word, value in enumerate(words or []):
+                if value:
+                    run.st.write(low + 4, m.window_address(w, word), value)
+                    batch += 1
+        run.st.write(low + 4, m.ADDR_COMMIT, 1)
+        batch += 1
+        if mask is not None:
+            run.crossing(release + 24, bcid + 2, overflowed)
+        episodes.append((low, release, batch, mask, bcid))
+        bcid += 8
+
+    # The first crossing that the commit reaches opens 16 cycles before its close
+    model = run.model()
+    for low, release, batch, mask, first in episodes:
+        commit = [n for n in model.aw_handshakes if n > low][batch - 1]
+        opened = commit + 2 * m.AXI_RESP_DELAY + m.K_COMMIT - m.OPEN_CYCLES
+        for k, streams in enumerate((overflowed, normal, overflowed, overflowed, normal)):
+            run.crossing(opened + 35 * k, first + 3 + k, streams)
+    return episodes
+
+
+def check_overflow_resets(model, episodes):
+    """Overflow shown before each reset, the crossing in flight lost, overflow first after it."""
+    crossings = {crossing.bcid: crossing for crossing in model.crossings}
+    fires = {bcid: (cycle, bits) for cycle, bcid, bits in model.fires}
+    for low, release, batch, mask, first in episodes:
+        before, lost, after = crossings[first], crossings[first + 1], crossings[first + 3]
+        assert before.result["overflow"] and overflow_term_shows(before), first
+        assert fires[first][0] < low + m.RST_DELAY and first + 1 not in fires, first
+        assert lost.closed + m.L_FIRE >= low + m.RST_DELAY, first
+        assert after.carries_commit and after.result["overflow"], first
+        assert fires[first + 3][1] == (m.MASK_RESET if mask is None else mask), first
+        later = sorted(cycle for cycle, bcid, _ in model.fires
+                       if cycle > release and bcid != first + 3)
+        if mask is None:
+            assert later[0] > fires[first + 3][0], first
+        else:
+            assert fires[first + 2][1] == 0 and later[1] > fires[first + 3][0], first
+        for k in range(5):
+            assert fires[first + 3 + k][1] == (0xFF if k in (0, 2, 3) else 0x03) & \
+                (m.MASK_RESET if mask is None else mask), (first, k)
+
+
 WINDOW_WORDS = [(w, k) for w in range(8) for k in range(5)]
 WRITE_SPACING = 12
 
@@ -522,13 +648,43 @@
 
 
 def run_reset_axil():
+    """Slave resets in traffic, with overflowed crossings where they can show a fault.
+
+    A first build gives the cycles. The crossings that then overflow are
+    the first to fire after each slave reset ends and the two on either
+    side of each change of the acting mask once the windows are set.
+    """
+    run, releases = reset_axil_build(set())
+    model = run.model()
+    crossings = fired_crossings(model)
+    chosen = set()
+    for release in releases:
+        first = min((c for c in crossings if c.fire_cycle >= release), key=lambda c: c.fire_cycle)
+        chosen.add(first.bcid)
+    for before, after in zip(crossings, crossings[1:]):
+        if before.fire_mask != after.fire_mask and before.windows == workload_windows():
+            chosen |= {before.bcid, after.bcid}
+    run, _ = reset_axil_build(chosen)
+    model = run.model()
+    crossings = fired_crossings(model)
+    assert {c.bcid for c in crossings if c.result["overflow"]} == chosen
+    shown = [c for c in crossings if c.bcid in chosen and overflow_term_shows(c)]
+    assert len(shown) >= len(releases), len(shown)
+    return run
+
+
+def reset_axil_build(overflowed):
     count = 90
     run = Run("reset_axil", START + 35 * count + 300, seed=14)
     rng = run.random
+    spread = random.Random(23)
     run.windows(20, workload_windows())
     run.st.write(20, m.ADDR_FIRE_MASK, AXIL_RESET_MASKS[0])
     for k in range(count):
-        run.crossing(START + 35 * k, 2000 + k, random_crossing_streams(rng))
+        streams = random_crossing_streams(rng)
+        if 2000 + k in overflowed:
+            streams = overflow_streams(spread, workload_windows())
+        run.crossing(START + 35 * k, 2000 + k, streams)
     run.ready_random(START, run.st.cycles - 100, 0.8)
     model = run.model()
     probe_latency(run, model, model.crossings)
@@ -536,6 +692,7 @@
     # of a crossing, each with a write outstanding and a read right after.
     # The first 17 hold a window write, the last six a FIRE_MASK write.
     episodes = 17 + len(AXIL_RESET_MASKS) - 1
+    releases = []
     for k in range(episodes):
         index = 16 + 3 * k
         release = START + 35 * index + k % 17
@@ -548,6 +705,7 @@
         else:
             run.st.write(issue, m.ADDR_FIRE_MASK, AXIL_RESET_MASKS[k - 16])
         run.reset(low, 8, core=False)
+        releases.append(release)
         if k % 3 == 2:
             for n in range(issue, release):
                 run.st.bready[n] = 0
@@ -564,7 +722,7 @@
     check_mask_cover(model, AXIL_RESET_MASKS)
     reads = [data for n, resp, data in model.r_responses if n < cycle]
     assert reads.count(AXIL_RESET_MASKS[0]) >= 17 and set(AXIL_RESET_MASKS) <= set(reads)
-    return run
+    return run, releases
 
 
 # Held across the window episodes, then one written at each later slave reset
@@ -683,17 +841,18 @@
             for a, b in LANE_WINDOW_TYPES]
 
 
-def overflow_objects(tile, lane, lanes):
-    """Five pairs of one lane with separate boxes, all in the mass window."""
-    covered = set(LANE_WINDOW_TYPES) | {(b, a) for a, b in LANE_WINDOW_TYPES}
+def overflow_objects(tile, lane, lanes, types=LANE_WINDOW_TYPES, boxes=5):
+    """Pairs of one lane with separate boxes, all in the mass window; five overflow it."""
+    covered = set(types) | {(b, a) for a, b in types}
     chosen, used = [], set()
     for i, j in lane_pairs(tile, lane, lanes):
         if i in used or j in used or (object_type(i), object_type(j)) not in covered:
             continue
         chosen.append((i, j))
         used |= {i, j}
-        if len(chosen) == 5:
+        if len(chosen) == boxes:
             break
+    assert len(chosen) == boxes, (tile, lane, types)
     targets = {}
     for k, (i, j) in enumerate(chosen):
         targets[i] = (WIDE_PT, 8 + 24 * k, 4 + 12 * (k % 2))
@@ -701,10 +860,30 @@
     return stream_objects(targets)
 
 
+def overflow_train():
+    """Tile, lane and overflow of each crossing: every tile overflows among normal ones.
+
+    Four tiles overflow a second time in their other lane, at the end, where
+    the masks that hide the overflow act.
+    """
+    train = []
+    for k in range(20):
+        tile = k % 16
+        train.append((tile, (tile + k // 16) % 2, True))
+        if k % 3 != 2:
+            train.append(((tile + 8) % 16, (tile + 1) % 2, False))
+    return train
+
+
+# Masks of the overflow train, each due at the fire of an overflowed crossing
+TRAIN_MASKS = [0x5A, 0xC3, 0xF0, 0x96, 0xE7, 0x00, 0xFF]
+
+
 def run_lanes():
     lanes = 2
     count = 16 * lanes
-    run = Run("lanes", START + 500 + 35 * (count + 4) + 400, lanes=lanes, seed=16)
+    train = overflow_train()
+    run = Run("lanes", START + 500 + 35 * (count + 2 + len(train)) + 400, lanes=lanes, seed=16)
     run.flags = FLAG_LANES | FLAG_MERGES
     run.windows(20, lane_windows())
     first = START + 500
@@ -718,6 +897,15 @@
     for k, (tile, lane) in enumerate(((5, 0), (12, 1))):
         objects = overflow_objects(tile, lane, lanes)
         run.crossing(overflow_at + 35 * k, 400 + k, stream_lists(objects))
+    # Overflowed and normal crossings back to back, under masks that change at them
+    kinds = [True, True]
+    for k, (tile, lane, overflowed) in enumerate(train):
+        if overflowed:
+            objects = overflow_objects(tile, lane, lanes)
+        else:
+            objects, _ = lane_objects(tile, lane, lanes, wrap=k % 2 == 1)
+        run.crossing(overflow_at + 70 + 35 * k, 402 + k, stream_lists(objects))
+        kinds.append(overflowed)
     model = run.model()
     for k, crossing in enumerate(model.crossings):
         if k < count:
@@ -731,10 +919,18 @@
             assert box_cells(held[(k // lanes, k % lanes)][0]) > union, k
             run.accept(crossing.closed + m.L_WRITE + 1 - m.READ_GAP_ACCEPT, crossing.bcid, tag=k + 1)
         else:
-            assert crossing.result["overflow"], k
+            assert crossing.result["overflow"] == kinds[k - count], k
             run.accept(crossing.closed + m.L_WRITE + 1 - m.READ_GAP_ACCEPT, crossing.bcid)
     run.st.read(model.crossings[-1].closed + 100, m.ADDR_OVERFLOWS)
     run.st.read(model.crossings[-1].closed + 100, m.ADDR_CROSSINGS)
+    steps = mask_boundaries(run, model, TRAIN_MASKS, count + 2, 2,
+                            chosen=lambda crossing: crossing.result["overflow"])
+    model = run.model()
+    check_boundaries(model, steps)
+    check_overflow_cover(fired_crossings(model)[count:])
+    shown = {train[c.bcid - 402][0] for c in fired_crossings(model)[count + 2:]
+             if c.result["overflow"] and overflow_term_shows(c)}
+    assert shown == set(range(16)), shown
     return run
 
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,9 +14,10 @@
 reference model. The vectors and the expected events of each run are in
 ``tests/cases/RUN/``. They are written by ``tests/gen_cases.py``, which
 builds the stimulus of each run and steps ``model/trf_model.py`` over it.
-This copy carries ECO 1 (the fired-bit mask) and is placed at
-``build/trf_top_eco1/src/``. Every bench runs from the project's root, so
-this bench reads ``build/trf_top_eco1/src/tests/cases/RUN/``.
+This copy carries ECO 1 (the fired-bit mask) and ECO 2 (the fired bits of
+overflowed crossings) and is placed at ``build/trf_top_eco2/src/``. Every
+bench runs from the project's root, so this bench reads
+``build/trf_top_eco2/src/tests/cases/RUN/``.
 The bench reads them with ``$readmemh``, writes no files, uses no DPI and
 does not reach inside the design. A separate lane monitor, used only on
 RTL, shows the cycle of each back-to-back merge (section 3).
@@ -31,7 +32,9 @@
 
 The following are compared, each at its exact cycle:
 
-* every ``fire_`` record (cycle, ``fire_bcid``, ``fire_bits``);
+* every ``fire_`` record (cycle, ``fire_bcid``, ``fire_bits``), with the
+  records of overflowed crossings marked by the generator and counted in
+  the run's ``CHECKED`` line;
 * every readout beat taken (cycle, ``rdo_last``, ``rdo_data``);
 * every write and read handshake, and every write and read response
   (cycle, response, read data).
@@ -66,7 +69,7 @@
                           window (R1); a late beat 20 cycles after an opening and the next
                           crossing at 35; beats of another ``bcid``, after ``last`` and in
                           the hold-off; prints ``latency_cycles``
-   reset_core    12,870   ``rst_n`` alone in traffic, released at cycles -3 to 16 of a
+   reset_core    14,870   ``rst_n`` alone in traffic, released at cycles -3 to 16 of a
                           16, 2, 2, 2 beat crossing (R2) while the lanes hold the boxes of
                           the crossing before, all four entries in a third to a half of
                           them (R5); a register read in the first cycle after the reset
@@ -76,7 +79,9 @@
                           and the active copy must read as 0; last, ``rst_n`` alone in
                           traffic twice with ``FIRE_MASK`` at 0x00, a ``FIRE_MASK`` read
                           (0xFF) and then a write taking the first handshake after the
-                          reset, and the fires after it showing all eight bits
+                          reset, and the fires after it showing all eight bits; then
+                          twice ``rst_n`` alone with an overflowed crossing in flight
+                          (section 7)
    reset_window  11,840   ``rst_n`` alone, with ``axil_clk`` running and crossings every 35
                           cycles, in the middle of a stream of window writes: every word
                           written, then all 40 written again in a rotated order with the
@@ -90,17 +95,20 @@
                           and ``FIRE_MASK`` at 0x6B throughout; six more with a
                           ``FIRE_MASK`` write outstanding; a read in the first cycle after
                           the reset ends and ``FIRE_MASK`` read back; random ``bready``
-                          and ``rready``
+                          and ``rready``; the first crossing to fire after each reset
+                          and the two around each change of the mask overflowed
    commit        6,640    a two-word window change committed at 35 offsets around two
                           crossings (R3); writes and commits refused while
                           ``COMMIT_PENDING`` is set; the bitmap of every crossing shows
                           which window set it saw; every window's pair at its ``pt`` and
                           Delta-R squared limits and one step outside them
-   lanes         2,200    each of the 32 lanes merging two consecutive boxes back to back
+   lanes         3,320    each of the 32 lanes merging two consecutive boxes back to back
                           into a box larger than their union, half of them across the phi
                           wrap, with one ``LANE`` line printed for each and a failure if a
                           lane is missing; two crossings in which a lane gets a fifth
-                          separate box (the whole detector, and ``OVERFLOWS``)
+                          separate box (the whole detector, and ``OVERFLOWS``); then 20
+                          overflowed crossings, at least one in each tile, back to back
+                          with 14 normal ones, under seven masks (section 7)
    merges        14,160   ten box sequences through each of the 32 lanes, in which every
                           entry is allocated, merged from either side of its arc, grown
                           in eta both ways, closed to the whole ring and met together
@@ -173,7 +181,7 @@
 
 .. code-block:: sh
 
-   src=build/trf_top_eco1/src
+   src=build/trf_top_eco2/src
    verilator --binary --timing -Wno-fatal --top-module trf_tb -o trf_tb \
        --Mdir build/verif/monitor $src/rtl/trf_tables_pkg.sv \
        $(ls $src/rtl/*.sv | grep -v trf_tables_pkg) $src/tb/models/*.v \
@@ -183,7 +191,9 @@
 The table below gives the cycle of each lane's back-to-back merge in the
 ``lanes`` run, on the RTL in the four-state simulator. Verilator gave the
 same cycles. Every one of these merges went into entry 0. Lane ``l`` of
-tile ``t`` has the crossing with ``bcid`` ``300 + 2t + l``.
+tile ``t`` has the crossing with ``bcid`` ``300 + 2t + l``. The normal
+crossings among the overflowed ones at the end of the run use the same
+objects, so 12 lanes show one or two more merges, after cycle 1800.
 
 .. table:: Back-to-back merges of the lanes run (cycle)
 
@@ -233,20 +243,22 @@
 
 .. code-block:: sh
 
-   src=build/trf_top_eco1/src
+   src=build/trf_top_eco2/src
    verilator --binary --timing -Wno-fatal --top-module trf_tb -o trf_tb \
-       --Mdir build/verif/eco1 $src/rtl/trf_tables_pkg.sv \
+       --Mdir build/verif/eco2 $src/rtl/trf_tables_pkg.sv \
        $(ls $src/rtl/*.sv | grep -v trf_tables_pkg) $src/tb/models/*.v \
        $src/tb/trf_merge_pkg.sv $src/tb/trf_tb.sv
-   build/verif/eco1/trf_tb +test=workload +period_ns=0.709
+   build/verif/eco2/trf_tb +test=workload +period_ns=0.709
 
 The four-state simulator takes the same files in the same order and the
 same plusargs. Its command line is kept with the tools (``tools/README.rst``).
-``designs/trf_top_eco1.json`` lists the files and the runs with every path
-from the project's root.
+``designs/trf_top_eco2.json`` lists the files and the runs with every path
+from the project's root. ``make bench-eco2`` runs all twelve in the
+four-state simulator with the lane monitor.
 
 ``+trace`` lists every port event that the bench sees. All twelve runs
-take about 14 seconds in Verilator.
+take about 12 seconds in Verilator and 10 seconds in the four-state
+simulator, after the build.
 
 5 Tile testbench
 ================
@@ -301,10 +313,11 @@
 ================
 
 ECO 1 adds ``FIRE_MASK`` at 0x030 (RW, reset 0xFF). Bit ``k`` of
-``fire_bits`` is the window-``k`` result ANDed with mask bit ``k``, and
+``fire_bits`` is the window-``k`` result ANDed with mask bit ``k`` (ECO 2
+sets the result of an overflowed crossing first, section 7), and
 ``fire_valid``, ``fire_bcid``, the bitmap, the packets, the counters and
 ``COMMIT_PENDING`` are not changed by it. Only ``wstrb[0]`` has an effect,
-and bits [31:8] read 0. ``ID`` reads 0x54524602.
+and bits [31:8] read 0. ``ID`` reads 0x54524602 (0x54524603 with ECO 2).
 
 A new mask acts from cycle ``T``, the first cycle in which ``axil_bvalid``
 of its write is sampled high (eight cycles after the handshake). Every
@@ -317,9 +330,10 @@
 different bits. The generator also checks that every mask shows on some
 fire, and that every bit is seen both masked and passed.
 
-Each planted fault in ``tests/cases/faults/`` is a patch for ``patch -p1``
-in the root of this copy. The table below gives the runs that fail with
-each one applied, in Verilator. All twelve runs pass without them.
+Each planted fault ``eco1_*`` in ``tests/cases/faults/`` is a patch for
+``patch -p1`` in the root of ECO 1's copy (``build/trf_top_eco1/src``).
+The table below gives the runs of that copy that fail with each one
+applied, in Verilator. All twelve runs pass without them.
 
 .. table:: Planted faults
 
@@ -337,3 +351,77 @@
 A mask that acts from ``T + 1`` (the AND fed from a copy of the mask one
 register later, tried on a scratch copy) fails only the ``workload`` run,
 at its six fires in cycle ``T``.
+
+7 Fired bits of overflowed crossings
+====================================
+
+ECO 2 sets every enabled fired bit of a crossing that is sent as the whole
+detector. With ``R`` the eight window results, ``V`` at 1 when any lane of
+any tile overflowed in the crossing, and ``M`` the mask that acts on its
+``fire_valid`` (section 6), ``fire_bits`` is ``(R | {8{V}}) & M``. Every
+crossing that fires does so in the same cycle as before, and
+``fire_bcid``, the bitmap, the packets and the counters do not change.
+``ID`` reads 0x54524603. A crossing lost to a core reset gives no
+``fire_valid``, overflowed or not.
+
+The overflow term can be seen only on a crossing that leaves some window
+unfired under a mask that passes that window, so the cases below are built
+that way. The generator marks the ``fire_`` record of every overflowed
+crossing, and the bench counts those it matched in the ``CHECKED`` line.
+The cases of ECO 2 are listed in the table below.
+
+.. table:: Cases of ECO 2
+
+   ============  ==============================================================================
+   Run           Cases
+   ============  ==============================================================================
+   lanes         20 overflowed crossings, one in each tile and four more in the other lane
+                 of tiles 0 to 3, back to back with 14 normal ones in the order O N O N O O
+                 N and so on, so that an overflowed crossing is followed by a normal one, by
+                 another overflowed one, and the reverse; seven masks (0x5A, 0xC3, 0xF0,
+                 0x96, 0xE7, 0x00, 0xFF), each due at an overflowed crossing, in the cycle
+                 of its fire or in the cycle after it, alternately; the generator checks
+                 that every bit is set by the overflow alone on some crossing and masked
+                 on another, and that the overflow of every tile shows
+   reset_core    two episodes of ``rst_n`` alone: an overflowed crossing fires under mask
+                 0x96 and the next one, in flight, is lost; after the reset the windows of
+                 the overflowing lane are written again, and the first crossing that their
+                 commit reaches overflows, under 0x69 written in the first handshake after
+                 the reset or under the reset value 0xFF; normal and overflowed crossings
+                 follow back to back; in the first episode a crossing that no window
+                 passes fires 0x00 right after the reset
+   reset_axil    the first crossing to fire after each of the 23 slave resets overflows,
+                 and so do the two crossings on either side of each change of the acting
+                 mask, some of them written with the response dropped by the reset
+   ============  ==============================================================================
+
+In the ``lanes`` run and the ``reset_core`` episodes the crossings
+overflow in one lane with five separate boxes, whose windows pass only
+their own pairs. In ``reset_axil`` the crossings have objects over the
+whole grid under the workload windows, chosen so that at least one window
+stays unfired. On the RTL of the patch, 22 records of overflowed crossings
+are matched in ``lanes``, 20 in ``reset_core`` and 29 in ``reset_axil``, in
+both simulators. The other runs have none.
+
+Each planted fault ``eco2_*`` in ``tests/cases/faults/`` is a patch for
+``patch -p1`` in the root of this copy. The table below gives the runs
+that fail with each one applied. Verilator and the four-state simulator
+failed the same runs, and all twelve runs pass without them.
+
+.. table:: Planted faults of ECO 2
+
+   ==================  =================================================  ===================================
+   Patch               Fault                                              Failing runs
+   ==================  =================================================  ===================================
+   ``eco2_term_bit3``  the overflow does not set bit 3                    reset_core, lanes
+   ``eco2_late``       the term is taken from the overflow registered     reset_core, reset_axil, lanes
+                       one cycle after the last beat
+   ``eco2_unmasked``   the term is ORed in after the mask                 reset_core, reset_axil, lanes
+   ``eco2_old_id``     ``ID`` reads 0x54524602                            reset_core, reset_axil, axil
+   ==================  =================================================  ===================================
+
+The overflow and the fired bits both come from the last return beats, and
+the bench cannot see which tile or lane overflowed. A term taken from some
+tiles only shows, because every tile's overflow sets an unfired bit that
+the mask passes in the ``lanes`` run. A term without tile 15, tried on a
+scratch copy, failed ``lanes`` at that tile's crossing.
--- a/tb/trf_tb.sv
+++ b/tb/trf_tb.sv
@@ -122,7 +122,7 @@
   logic [319:0] stim      [STIM_DEPTH];
   logic [79:0]  writes    [AXI_DEPTH];
   logic [43:0]  reads     [AXI_DEPTH];
-  logic [51:0]  fire_exp  [FIRE_DEPTH];
+  logic [52:0]  fire_exp  [FIRE_DEPTH];
   logic [171:0] rdo_exp   [RDO_DEPTH];
   logic [31:0]  aw_exp    [AXI_DEPTH];
   logic [31:0]  ar_exp    [AXI_DEPTH];
@@ -179,6 +179,7 @@
   int           packet_errors;
   logic [11:0]  packet_bcid;
   int           lanes_shown;
+  int           overflow_fires;
 
   // Figures
   int  last_beat   [4096];
@@ -207,7 +208,7 @@
     trace     = $test$plusargs("trace");
     period_ns = 0.709;
     void'($value$plusargs("period_ns=%f", period_ns));
-    folder = {"build/trf_top_eco1/src/tests/cases/", test};
+    folder = {"build/trf_top_eco2/src/tests/cases/", test};
 
     $readmemh({folder, "/meta.hex"}, meta);
     $readmemh({folder, "/stim.hex"}, stim);
@@ -297,7 +298,7 @@
   // -------------------------------------------------------------------------
 
   task automatic check_fire;
-    logic [51:0] expected;
+    logic [52:0] expected;
     if (fire_valid === 1'b0) begin
       return;
     end
@@ -321,8 +322,11 @@
     expected = fire_exp[fire_index];
     fire_index++;
     if (int'(expected[51:20]) != cycle || expected[19:8] !== fire_bcid || expected[7:0] !== fire_bits) begin
-      fail($sformatf("fire_ expected cycle %0d bcid %0d bits %02h, got bcid %0d bits %02h",
-                     expected[51:20], expected[19:8], expected[7:0], fire_bcid, fire_bits));
+      fail($sformatf("fire_ expected cycle %0d bcid %0d bits %02h%s, got bcid %0d bits %02h",
+                     expected[51:20], expected[19:8], expected[7:0],
+                     expected[52] ? " (overflowed)" : "", fire_bcid, fire_bits));
+    end else if (expected[52]) begin
+      overflow_fires++;
     end
   endtask
 
@@ -468,8 +472,8 @@
     if (ar_index != ar_count)     fail($sformatf("%0d of %0d reads taken", ar_index, ar_count));
     if (b_index != b_count)       fail($sformatf("%0d of %0d write responses seen", b_index, b_count));
     if (r_index != r_count)       fail($sformatf("%0d of %0d read responses seen", r_index, r_count));
-    $display("CHECKED run %s: %0d fire_ records, %0d rdo_ beats, %0d write and %0d read responses",
-             test, fire_index, rdo_index, b_index, r_index);
+    $display("CHECKED run %s: %0d fire_ records (%0d of overflowed crossings), %0d rdo_ beats, %0d write and %0d read responses",
+             test, fire_index, overflow_fires, rdo_index, b_index, r_index);
 
     // Every lane's merged box read out at the ports
     if (flags[2]) begin
@@ -554,6 +558,7 @@
     packet_errors    = 0;
     packet_bcid      = '0;
     lanes_shown      = 0;
+    overflow_fires   = 0;
     first_fire       = 0;
     final_fire       = 0;
     fires_seen       = 0;
