# ===========================================================================
# fire_mask.patch : ECO 1, the fired-bit mask, on release 1.1's sources
# ===========================================================================
# For patch -p1 in a copy of rtl/, model/, tests/ and tb/ (flow/top_eco1.mk).

--- a/rtl/trf_regs.sv
+++ b/rtl/trf_regs.sv
@@ -30,13 +30,15 @@
   input  logic        accept_lost,
   input  logic        overflow_seen,
   output logic        orbit_changed,
-  output logic [11:0] orbit_length
+  output logic [11:0] orbit_length,
+  output logic [7:0]  fire_mask
 );
 
-  localparam logic [31:0] ID_VALUE    = 32'h54524601;
+  localparam logic [31:0] ID_VALUE    = 32'h54524602;
   localparam logic [11:0] ORBIT_RESET = 12'd3564;
   localparam logic [11:0] ORBIT_MIN   = 12'd512;
   localparam logic [5:0]  CFG_COMMIT  = 6'd63;
+  localparam logic [7:0]  MASK_RESET  = 8'hFF;
 
   // Words 5 to 7 of a window are unmapped and read as 0
   localparam logic [7:0][31:0] WORD_MASK = {
@@ -74,6 +76,7 @@
   logic        at_crossings;
   logic        at_lost;
   logic        at_overflows;
+  logic        at_fire_mask;
   logic        at_window;
   logic [2:0]  window;
   logic [2:0]  word;
@@ -88,6 +91,7 @@
   assign at_crossings = address == 12'h024;
   assign at_lost      = address == 12'h028;
   assign at_overflows = address == 12'h02C;
+  assign at_fire_mask = address == 12'h030;
   assign window       = address[7:5];
   assign word         = address[4:2];
   assign at_window    = address[11:8] == 4'h1 && word <= 3'd4;
@@ -106,6 +110,7 @@
   logic        write_commit;
   logic        write_orbit;
   logic        write_window;
+  logic        write_fire_mask;
   logic        write_error;
   logic        read_error;
 
@@ -116,11 +121,12 @@
 
   assign write_commit = perform && request_write && at_commit && !pending;
   assign write_orbit  = perform && request_write && at_orbit && orbit_merged >= ORBIT_MIN;
-  assign write_window = perform && request_write && at_window && !pending;
-  assign write_error  = !(write_commit || write_orbit || write_window);
+  assign write_window    = perform && request_write && at_window && !pending;
+  assign write_fire_mask = perform && request_write && at_fire_mask;
+  assign write_error     = !(write_commit || write_orbit || write_window || write_fire_mask);
 
   assign read_error = !(at_id || at_status || at_orbit || at_lanes || at_dropped
-                        || at_crossings || at_lost || at_overflows || at_window);
+                        || at_crossings || at_lost || at_overflows || at_fire_mask || at_window);
 
   // ---------------------------------------------------------------------------
   // Window readback copy
@@ -258,6 +264,18 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Fired-bit mask
+  // ---------------------------------------------------------------------------
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fire_mask <= MASK_RESET;
+    end else if (write_fire_mask && request_strobe[0]) begin
+      fire_mask <= request_data[7:0];
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Counters
   // ---------------------------------------------------------------------------
 
@@ -311,7 +329,7 @@
   // The perform registers the error, the source of the read data and the
   // readback word. The slave takes the data one clk cycle later, at its next
   // edge, from the registers that the source names.
-  localparam int SOURCES = 9;
+  localparam int SOURCES = 10;
 
   logic [SOURCES-1:0] read_source;
   logic [4:0]         word_select;
@@ -337,8 +355,8 @@
     if (!rst_n || request_write) begin
       read_source <= '0;
     end else begin
-      read_source <= {at_window, at_overflows, at_lost, at_crossings, at_dropped,
-                      at_lanes, at_orbit, at_status, at_id};
+      read_source <= {at_fire_mask, at_window, at_overflows, at_lost, at_crossings,
+                      at_dropped, at_lanes, at_orbit, at_status, at_id};
     end
     for (int k = 0; k < 5; k++) begin
       word_select[k] <= word == 3'(k);
@@ -384,6 +402,9 @@
     if (read_source[8]) begin
       response_data = response_data | window_read;
     end
+    if (read_source[9]) begin
+      response_data = response_data | {24'd0, fire_mask};
+    end
   end
 
 endmodule
--- a/rtl/trf_top.sv
+++ b/rtl/trf_top.sv
@@ -802,6 +802,7 @@
   logic         bitmap_coming;
   logic         bitmap_ready;
   logic [7:0]   fired;
+  logic [7:0]   fire_mask;
   logic [511:0] bitmap;
 
   trf_union #(
@@ -845,7 +846,7 @@
   logic [3:0][7:0]              fire_data;
 
   assign fire_control[0] = {bitmap_coming, write_bcid};
-  assign fire_data[0]    = fired;
+  assign fire_data[0]    = fired & fire_mask;
 
   trf_spine_stage #(
     .WIDTH   (8),
@@ -1484,7 +1485,8 @@
     .accept_lost     (request_control[2][1]),
     .overflow_seen   (overflow_seen),
     .orbit_changed   (orbit_changed),
-    .orbit_length    (orbit_length)
+    .orbit_length    (orbit_length),
+    .fire_mask       (fire_mask)
   );
 
 endmodule
--- a/model/trf_model.py
+++ b/model/trf_model.py
@@ -53,9 +53,10 @@
 # Register map
 # ---------------------------------------------------------------------------
 
-ID_VALUE = 0x54524601
+ID_VALUE = 0x54524602
 ORBIT_RESET = 3564
 ORBIT_MIN = 512
+MASK_RESET = 0xFF
 
 ADDR_ID = 0x000
 ADDR_STATUS = 0x004
@@ -66,6 +67,7 @@
 ADDR_CROSSINGS = 0x024
 ADDR_LOST = 0x028
 ADDR_OVERFLOWS = 0x02C
+ADDR_FIRE_MASK = 0x030
 ADDR_WINDOW = 0x100
 
 OKAY = 0
@@ -207,6 +209,9 @@
         self.last_taken = None
         self.fire_out = None
         self.rdo_out = None
+        self.fire_mask = MASK_RESET
+        self.mask_acting = MASK_RESET
+        self.mask_changes = []
 
     def count(self, name, cycle, amount=1):
         self.counts[name].append((cycle, amount))
@@ -339,6 +344,8 @@
             return OKAY, self.orbit
         if address == ADDR_LANES:
             return OKAY, self.lanes
+        if address == ADDR_FIRE_MASK:
+            return OKAY, self.fire_mask
         names = {ADDR_DROPPED: "dropped", ADDR_CROSSINGS: "crossings",
                  ADDR_LOST: "lost", ADDR_OVERFLOWS: "overflows"}
         if address in names:
@@ -365,6 +372,11 @@
                 resp = SLVERR
             else:
                 self.orbit = value
+        elif address == ADDR_FIRE_MASK:
+            self.fire_mask = strobe_merge(self.fire_mask, data, strobe) & 0xFF
+            # The fire path takes the new mask from the cycle in which bvalid
+            # is first due, whether or not the slave gets to give it
+            self.mask_changes.append((job["response_at"], self.fire_mask))
         elif place is not None:
             if self.pending is not None:
                 resp = SLVERR
@@ -441,10 +453,13 @@
 
     def fire_edge(self, n):
         self.fire_out = None
+        while self.mask_changes and self.mask_changes[0][0] <= n + 1:
+            self.mask_acting = self.mask_changes.pop(0)[1]
         for crossing in self.in_flight:
             if crossing.closed + L_FIRE == n + 1:
                 self.settle(crossing)
-                self.fire_out = (crossing.bcid, crossing.result["fired"])
+                crossing.fire_mask = self.mask_acting
+                self.fire_out = (crossing.bcid, crossing.result["fired"] & self.mask_acting)
                 crossing.fire_cycle = n + 1
                 if crossing.carries_commit:
                     self.pending = None
--- a/model/tests/test_fire_mask.py
+++ b/model/tests/test_fire_mask.py
@@ -0,0 +1,203 @@
+# ===========================================================================
+# test_fire_mask.py : FIRE_MASK register and its cycle of action
+# ===========================================================================
+
+import pytest
+
+from model import trf_model as m
+from model.trf_pairs import encode_window, make_object
+
+START = 40
+
+# Jet pair that passes windows 0, 2, 5 and 7
+PASSING = 0xA5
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
+    for w in range(8):
+        words = encode_window(type_a=0, type_b=0) if PASSING >> w & 1 else [0] * 5
+        for word, value in enumerate(words):
+            st.write(cycle, m.window_address(w, word), value)
+    st.write(cycle, m.ADDR_COMMIT, 1)
+
+
+def crossing(st, opened, bcid):
+    st.beat(opened, 0, bcid, make_object(100, 40, 10), make_object(60, 60, 40), 1)
+
+
+def traffic(cycles, first, count):
+    st = stimulus(cycles)
+    open_windows(st, 20)
+    for k in range(count):
+        crossing(st, first + 35 * k, 10 + k)
+    return st
+
+
+def fire_bits(model):
+    return [bits for _, _, bits in model.fires]
+
+
+# ---------------------------------------------------------------------------
+# Register
+# ---------------------------------------------------------------------------
+
+def test_reset_value_and_identifier():
+    st = stimulus(200)
+    st.read(20, m.ADDR_ID)
+    st.read(20, m.ADDR_FIRE_MASK)
+    model = m.TrfModel().run(st)
+    assert [(resp, data) for _, resp, data in model.r_responses] == \
+        [(m.OKAY, 0x54524602), (m.OKAY, 0xFF)]
+
+
+def test_strobes_and_unused_bits():
+    st = stimulus(400)
+    steps = [(0xFFFFFF5A, 0xF, 0x5A), (0x000000C3, 0xE, 0x5A), (0x0000003C, 0x1, 0x3C),
+             (0xFFFFFFFF, 0x0, 0x3C), (0x12345600, 0x9, 0x00)]
+    for k, (data, strobe, _) in enumerate(steps):
+        st.write(20 + 40 * k, m.ADDR_FIRE_MASK, data, strobe)
+        st.read(20 + 40 * k, m.ADDR_FIRE_MASK)
+    model = m.TrfModel().run(st)
+    assert [resp for _, resp in model.b_responses] == [m.OKAY] * len(steps)
+    assert [data for _, _, data in model.r_responses] == [value for _, _, value in steps]
+
+
+def test_next_address_unmapped():
+    st = stimulus(200)
+    st.write(20, 0x034, 0xFF)
+    st.read(20, 0x034)
+    st.read(20, m.ADDR_FIRE_MASK)
+    model = m.TrfModel().run(st)
+    assert [resp for _, resp in model.b_responses] == [m.SLVERR]
+    assert [(resp, data) for _, resp, data in model.r_responses] == \
+        [(m.SLVERR, 0), (m.OKAY, 0xFF)]
+
+
+def test_mask_not_held_off_by_commit():
+    st = stimulus(200)
+    st.write(20, m.ADDR_COMMIT, 1)
+    st.write(20, m.ADDR_FIRE_MASK, 0x0F)
+    st.read(20, m.ADDR_STATUS)
+    st.read(20, m.ADDR_FIRE_MASK)
+    model = m.TrfModel().run(st)
+    assert [resp for _, resp in model.b_responses] == [m.OKAY, m.OKAY]
+    assert [data for _, _, data in model.r_responses][1] == 0x0F
+    assert model.r_responses[0][2] & 1 == 1
+
+
+# ---------------------------------------------------------------------------
+# Fired bits
+# ---------------------------------------------------------------------------
+
+def test_masked_bits_with_fire_valid_kept():
+    st = traffic(1000, 600, 3)
+    st.write(680, m.ADDR_FIRE_MASK, 0x21)
+    st.write(700, m.ADDR_FIRE_MASK, 0x00)
+    model = m.TrfModel().run(st)
+    assert [c for c, _, _ in model.fires] == [600 + 35 * k + m.OPEN_CYCLES + m.L_FIRE for k in range(3)]
+    assert fire_bits(model) == [PASSING, 0x21, 0x00]
+
+
+def test_bitmap_and_counters_unmasked():
+    results = []
+    for mask in (0xFF, 0x00):
+        st = traffic(1000, 600, 2)
+        st.write(500, m.ADDR_FIRE_MASK, mask)
+        for k in range(2):
+            st.accept(600 + 35 * k + m.OPEN_CYCLES + m.L_WRITE + 1 - m.READ_GAP_ACCEPT, 10 + k)
+        st.read(900, m.ADDR_CROSSINGS)
+        st.read(900, m.ADDR_STATUS)
+        model = m.TrfModel().run(st)
+        assert fire_bits(model) == [PASSING & mask] * 2
+        results.append((model.beats, [data for _, _, data in model.r_responses]))
+    assert results[0] == results[1]
+    assert any(data for _, _, data in results[0][0][1:5])
+
+
+def boundary(opened, issue):
+    """Fire cycle, first bvalid cycle and fired bits with the mask written at issue."""
+    st = traffic(800, opened, 1)
+    st.write(issue, m.ADDR_FIRE_MASK, 0x0F)
+    model = m.TrfModel().run(st)
+    (fire, _, bits), = model.fires
+    bvalid = model.b_responses[-1][0]
+    handshake = model.aw_handshakes[-1]
+    assert bvalid == handshake + 2 * m.AXI_RESP_DELAY
+    return fire, bvalid, bits
+
+
+@pytest.mark.parametrize("opened", [600, 601])
+def test_cycle_of_action(opened):
+    fire = opened + m.OPEN_CYCLES + m.L_FIRE
+    seen = {}
+    for issue in range(fire - 16, fire - 4, 2):
+        _, bvalid, bits = boundary(opened, issue)
+        seen[bvalid - fire] = bits
+    assert all(bits == (PASSING & 0x0F if lead <= 0 else PASSING) for lead, bits in seen.items())
+    # An even fire meets bvalid in its own cycle, an odd one in the cycle after
+    assert (0 in seen) if fire % 2 == 0 else (1 in seen)
+
+
+# ---------------------------------------------------------------------------
+# Resets
+# ---------------------------------------------------------------------------
+
+def test_core_reset_restores_mask():
+    st = traffic(1600, 400, 2)
+    st.write(300, m.ADDR_FIRE_MASK, 0x00)
+    for n in range(600, 610):
+        st.rst_n[n] = 0
+    open_windows(st, 620)
+    crossing(st, 1200, 40)
+    st.read(1400, m.ADDR_FIRE_MASK)
+    model = m.TrfModel().run(st)
+    assert fire_bits(model) == [0x00, 0x00, PASSING]
+    assert model.r_responses[-1][2] == 0xFF
+
+
+def test_core_reset_drops_pending_mask():
+    # Performed before the reset acts, due in the fire path after it
+    st = traffic(1600, 1200, 1)
+    st.write(594, m.ADDR_FIRE_MASK, 0x00)
+    for n in range(600, 610):
+        st.rst_n[n] = 0
+    open_windows(st, 620)
+    model = m.TrfModel().run(st)
+    # The mask write is the one after the first 41 window writes
+    handshake = model.aw_handshakes[41]
+    assert handshake + m.AXI_CORE_DELAY < 600 + m.RST_EDGE <= handshake + 2 * m.AXI_RESP_DELAY
+    assert model.b_responses[41][1] == m.SLVERR
+    assert fire_bits(model) == [PASSING]
+
+
+def test_slave_reset_keeps_mask():
+    st = traffic(1200, 700, 3)
+    st.write(600, m.ADDR_FIRE_MASK, 0x3C)
+    for n in range(740, 748):
+        st.axil_rst_n[n] = 0
+    st.read(760, m.ADDR_FIRE_MASK)
+    model = m.TrfModel().run(st)
+    assert fire_bits(model) == [PASSING & 0x3C] * 3
+    assert model.r_responses[-1][1:] == (m.OKAY, 0x3C)
+
+
+def test_slave_reset_dropped_response_keeps_write():
+    # Handshake at the edge after the slave reset is sampled: performed, no response
+    st = traffic(1200, 700, 1)
+    st.write(736, m.ADDR_FIRE_MASK, 0x18)
+    for n in range(736, 744):
+        st.axil_rst_n[n] = 0
+    st.read(760, m.ADDR_FIRE_MASK)
+    model = m.TrfModel().run(st)
+    assert 738 in model.aw_handshakes
+    assert all(cycle < 738 for cycle, _ in model.b_responses)
+    assert fire_bits(model) == [PASSING & 0x18]
+    assert model.r_responses[-1][1:] == (m.OKAY, 0x18)
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -7,7 +7,9 @@
 Usage: python3 tests/gen_cases.py [RUN ...]
 """
 
+import functools
 import itertools
+import operator
 import pathlib
 import random
 import sys
@@ -220,6 +222,76 @@
 
 
 # ---------------------------------------------------------------------------
+# Fired-bit mask
+# ---------------------------------------------------------------------------
+
+# clk cycles from an idle slave seeing a write to its first bvalid cycle
+MASK_WRITE_LEAD = 2 * m.AXI_READY_DELAY + 2 * m.AXI_RESP_DELAY
+
+
+def fired_crossings(model):
+    return [crossing for crossing in model.crossings if hasattr(crossing, "fire_cycle")]
+
+
+def mask_shows(fired, mask):
+    """A fire tells the mask apart from all ones, or from all zeros for 0x00."""
+    return fired & mask != (fired if mask == 0 else 0)
+
+
+def mask_boundaries(run, model, masks, first, gap):
+    """Mask writes whose first bvalid cycle is the cycle of a fire or the one after it.
+
+    The two cases alternate. A boundary fire is only taken where the old and
+    the new mask give different bits, and once the old mask has shown on
+    some fire. bvalid falls on even cycles, so an even fire takes the new
+    mask in its own cycle and an odd one leaves it to the cycle after.
+    """
+    crossings = fired_crossings(model)
+    index, mask, shown = first, m.MASK_RESET, False
+    steps = []
+    for k, new in enumerate(masks):
+        at_fire = k % 2 == 0
+        while True:
+            crossing = crossings[index]
+            fired, fire = crossing.result["fired"], crossing.fire_cycle
+            index += 1
+            if (shown and (fire % 2 == 0) == at_fire and fired & mask != fired & new
+                    and index - first >= gap):
+                break
+            shown = shown or mask_shows(fired, mask)
+        due = fire if at_fire else fire + 1
+        run.st.write(due - MASK_WRITE_LEAD, m.ADDR_FIRE_MASK, new)
+        steps.append((due, crossing.bcid, mask, new))
+        mask, shown, first = new, at_fire and mask_shows(fired, new), index
+    return steps
+
+
+def check_boundaries(model, steps):
+    """Each boundary fire carries the old mask before bvalid and the new one from it."""
+    fires = {crossing.bcid: crossing for crossing in fired_crossings(model)}
+    due_cycles = [cycle for cycle, _ in model.b_responses]
+    for due, bcid, old, new in steps:
+        crossing = fires[bcid]
+        assert due in due_cycles, due
+        assert crossing.fire_cycle - due in (0, -1), (due, crossing.fire_cycle)
+        mask = new if crossing.fire_cycle >= due else old
+        assert crossing.fire_mask == mask and (crossing.result["fired"] & old
+                                               != crossing.result["fired"] & new), bcid
+
+
+def check_mask_cover(model, masks):
+    """Every mask shows on a fire, and every bit is seen masked and passed."""
+    crossings = fired_crossings(model)
+    for mask in masks:
+        assert any(c.fire_mask == mask and mask_shows(c.result["fired"], mask)
+                   for c in crossings), hex(mask)
+    for bit in range(8):
+        for state in (0, 1):
+            assert any(c.result["fired"] >> bit & 1 and c.fire_mask >> bit & 1 == state
+                       for c in crossings), (bit, state)
+
+
+# ---------------------------------------------------------------------------
 # Runs
 # ---------------------------------------------------------------------------
 
@@ -243,9 +315,17 @@
         if k % 3 == 1:
             older = (crossing.bcid - rng.choice([1, 5, 40, 300, 511, 512, 600])) % 3564
             run.accept(crossing.closed + m.L_WRITE + 8, older)
+    # Fired-bit masks changed in mid-traffic, each change due at a fire
+    steps = mask_boundaries(run, model, WORKLOAD_MASKS, 16, 12)
+    model = run.model()
+    check_boundaries(model, steps)
+    check_mask_cover(model, WORKLOAD_MASKS)
     return run
 
 
+WORKLOAD_MASKS = [1 << bit for bit in range(8)] + [0x00, 0x5A, 0xFF]
+
+
 def run_beats():
     count = 40
     run = Run("beats", START + 35 * count + 400, seed=12)
@@ -301,7 +381,8 @@
     offsets = list(range(-3, 17))
     block = 8 * 35
     probes = START + 100 + block * (len(offsets) + 1) + 150
-    run = Run("reset_core", probes + 4000, seed=13)
+    masks = probes + 3700
+    run = Run("reset_core", masks + 2 * MASK_EPISODE + 400, seed=13)
     rng = run.random
     reset_window_writes(run, 20)
     bcid = 200
@@ -325,9 +406,11 @@
         bcid += 8
     run.crossing(first + block * len(offsets), bcid, full_objects(rng))
     expected = window_reset_probes(run, probes, 900)
+    episodes = mask_reset_probes(run, masks, 1400)
     model = run.model()
-    fired = {crossing.bcid: crossing.result["fired"] for crossing in model.crossings if crossing.result}
+    fired = {bcid: bits for _, bcid, bits in model.fires}
     assert all(fired[b] == bits for b, bits in expected), (expected, fired)
+    check_mask_resets(model, episodes)
     for crossing in model.crossings:
         run.accept(crossing.closed + m.L_WRITE + 1 - m.READ_GAP_ACCEPT, crossing.bcid)
     for k in range(len(offsets)):
@@ -335,6 +418,57 @@
     return run
 
 
+MASK_EPISODE = 1300
+
+
+def mask_reset_probes(run, start, bcid):
+    """rst_n alone in traffic with the mask at 0x00, then FIRE_MASK accessed first.
+
+    The access is presented while the reset is on, so that it takes the
+    first handshake that the reset allows: a read, which must give 0xFF,
+    then in the second episode a write. The windows are then set again and
+    the mask read back, and the fires that follow show the mask in force.
+    """
+    episodes = []
+    cycle = start
+    for k, kind in enumerate(("r", "w")):
+        reset_window_writes(run, cycle)
+        run.st.write(cycle, m.ADDR_FIRE_MASK, 0x00)
+        run.st.read(cycle, m.ADDR_FIRE_MASK)
+        low = cycle + 500 + k
+        run.reset(low, 10, axil=False)
+        release = low + 10
+        if kind == "r":
+            run.st.read(low + 4, m.ADDR_FIRE_MASK)
+        else:
+            run.st.write(low + 4, m.ADDR_FIRE_MASK, 0x5A)
+        reset_window_writes(run, release + 6)
+        run.st.read(release + 6, m.ADDR_FIRE_MASK)
+        episodes.append((cycle, low, release, kind))
+        cycle += MASK_EPISODE
+    for opened in range(start + 20, cycle, 35):
+        run.crossing(opened, bcid, random_crossing_streams(run.random, 150.0))
+        bcid += 1
+    return episodes
+
+
+def check_mask_resets(model, episodes):
+    """Mask 0x00 seen before each reset, the first access right after it, 0xFF after it."""
+    handshakes = sorted([(n, "w") for n in model.aw_handshakes] + [(n, "r") for n in model.ar_handshakes])
+    reads = {n: data for n, _, data in model.r_responses}
+    fires = fired_crossings(model)
+    for start, low, release, kind in episodes:
+        before = [c for c in fires if start < c.fire_cycle < low]
+        assert any(c.fire_mask == 0 and c.result["fired"] for c in before), start
+        allowed = release + 4 + (release + 4) % 2
+        assert (allowed, kind) == min(h for h in handshakes if h[0] > low), (low, handshakes)
+        if kind == "r":
+            assert reads[allowed + 2 * m.AXI_RESP_DELAY] == m.MASK_RESET
+            after = [c.result["fired"] for c in fires
+                     if c.fire_cycle > release and c.fire_mask == m.MASK_RESET]
+            assert len(after) > 3 and functools.reduce(operator.or_, after) == 0xFF, after
+
+
 WINDOW_WORDS = [(w, k) for w in range(8) for k in range(5)]
 WRITE_SPACING = 12
 
@@ -388,40 +522,55 @@
 
 
 def run_reset_axil():
-    count = 72
+    count = 90
     run = Run("reset_axil", START + 35 * count + 300, seed=14)
     rng = run.random
     run.windows(20, workload_windows())
+    run.st.write(20, m.ADDR_FIRE_MASK, AXIL_RESET_MASKS[0])
     for k in range(count):
         run.crossing(START + 35 * k, 2000 + k, random_crossing_streams(rng))
     run.ready_random(START, run.st.cycles - 100, 0.8)
     model = run.model()
     probe_latency(run, model, model.crossings)
     # After the windows are set, slave resets released at every cycle 0 to 16
-    # of a crossing, each with a write outstanding and a read right after
-    for k in range(17):
+    # of a crossing, each with a write outstanding and a read right after.
+    # The first 17 hold a window write, the last six a FIRE_MASK write.
+    episodes = 17 + len(AXIL_RESET_MASKS) - 1
+    for k in range(episodes):
         index = 16 + 3 * k
-        release = START + 35 * index + k
+        release = START + 35 * index + k % 17
         if release % 2:
             release += 35
         low = release - 8
         issue = low - 2 * (k % 5)
-        run.st.write(issue, m.window_address(7, 1), 0x00010001 * (k + 1))
+        if k < 17:
+            run.st.write(issue, m.window_address(7, 1), 0x00010001 * (k + 1))
+        else:
+            run.st.write(issue, m.ADDR_FIRE_MASK, AXIL_RESET_MASKS[k - 16])
         run.reset(low, 8, core=False)
         if k % 3 == 2:
             for n in range(issue, release):
                 run.st.bready[n] = 0
         back = release + 2 * m.AXIL_RST_DELAY
-        run.st.read(back, m.window_address(7, 1))
+        run.st.read(back, m.window_address(7, 1) if k < 17 else m.ADDR_FIRE_MASK)
         run.st.read(back, m.ADDR_ID)
-    cycle = START + 35 * 68
+        run.st.read(back, m.ADDR_FIRE_MASK)
+    cycle = START + 35 * 86
     run.axil_ready_random(cycle, run.st.cycles)
     for k in range(10):
         run.st.read(cycle + 4 * k, m.ADDR_CROSSINGS)
         run.st.write(cycle + 4 * k, m.window_address(6, 4), rng.getrandbits(32))
+    model = run.model()
+    check_mask_cover(model, AXIL_RESET_MASKS)
+    reads = [data for n, resp, data in model.r_responses if n < cycle]
+    assert reads.count(AXIL_RESET_MASKS[0]) >= 17 and set(AXIL_RESET_MASKS) <= set(reads)
     return run
 
 
+# Held across the window episodes, then one written at each later slave reset
+AXIL_RESET_MASKS = [0x6B, 0x94, 0x3C, 0xC3, 0x00, 0xFF, 0x5A]
+
+
 def commit_objects(shift):
     """Two jet pairs far apart: masses 2 * 100 * 100 * D / 512 differ by deta."""
     a = make_object(200, 20 + shift, 8, 3)
@@ -1135,6 +1284,10 @@
 
 CARRY_CYCLES = 16800
 
+# Data and strobes: byte 0 alone decides, and the last write restores the reset value
+AXIL_MASK_WRITES = [(0xFFFFFF5A, 0xF), (0x000000C3, 0xE), (0x8765433C, 0x1), (0xFFFFFFFF, 0x0),
+                    (0xFFFFFFA5, 0x2), (0x00000081, 0x9), (0xFFFFFF00, 0x7), (0x000000FF, 0x1)]
+
 
 def run_axil():
     run = Run("axil", 2700 + CARRY_CYCLES + 300, seed=19)
@@ -1142,11 +1295,11 @@
     st = run.st
     at = 20
     # Every register, with the low address bits set on some
-    for address in (0x000, 0x004, 0x00C, 0x010, 0x020, 0x024, 0x028, 0x02C, 0x003, 0x011,
-                    0x014, 0x018, 0x01C, 0x030, 0x0FC, 0x114, 0x11C, 0x200, 0xFFC):
+    for address in (0x000, 0x004, 0x00C, 0x010, 0x020, 0x024, 0x028, 0x02C, 0x030, 0x003,
+                    0x011, 0x033, 0x014, 0x018, 0x01C, 0x034, 0x0FC, 0x114, 0x11C, 0x200, 0xFFC):
         st.read(at, address)
     # Writes that are refused
-    for address in (0x000, 0x004, 0x010, 0x020, 0x024, 0x028, 0x02C, 0x014, 0x114, 0x300):
+    for address in (0x000, 0x004, 0x010, 0x020, 0x024, 0x028, 0x02C, 0x014, 0x034, 0x114, 0x300):
         st.write(at, address, 0xFFFFFFFF)
     st.write(at, m.ADDR_ORBIT, 511)
     st.write(at, m.ADDR_ORBIT, 0x0000FFFF, 0x2)
@@ -1190,6 +1343,11 @@
     st.read(busy + 400, m.ADDR_DROPPED)
     st.read(busy + 400, m.ADDR_CROSSINGS)
     st.read(busy + 400, m.ADDR_OVERFLOWS)
+    # FIRE_MASK: unused bits, byte strobes, and a write and a read together
+    at = busy + 480
+    for k, (data, strobe) in enumerate(AXIL_MASK_WRITES):
+        st.write(at + 30 * k, m.ADDR_FIRE_MASK | k % 4, data, strobe)
+        st.read(at + 30 * k, m.ADDR_FIRE_MASK)
     # Resync seen in STATUS
     for n in range(24, 60, 2):
         st.read(n, m.ADDR_STATUS)
@@ -1203,6 +1361,13 @@
             st.beat(n, stream, bcid if opening and stream == 0 else 4000, 0, 0, 1)
     for n in range(first + 16000, first + CARRY_CYCLES + 200, 250):
         st.read(n, m.ADDR_DROPPED)
+    model = run.model()
+    mask, expected = m.MASK_RESET, []
+    for data, strobe in AXIL_MASK_WRITES:
+        mask = m.strobe_merge(mask, data, strobe) & 0xFF
+        expected.append((m.OKAY, mask))
+    reads = [(resp, data) for n, resp, data in model.r_responses if at <= n < first]
+    assert reads == expected, reads
     return run
 
 
--- a/tb/trf_tb.sv
+++ b/tb/trf_tb.sv
@@ -207,7 +207,7 @@
     trace     = $test$plusargs("trace");
     period_ns = 0.709;
     void'($value$plusargs("period_ns=%f", period_ns));
-    folder = {"tests/cases/", test};
+    folder = {"build/trf_top_eco1/src/tests/cases/", test};
 
     $readmemh({folder, "/meta.hex"}, meta);
     $readmemh({folder, "/stim.hex"}, stim);
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -14,6 +14,9 @@
 reference model. The vectors and the expected events of each run are in
 ``tests/cases/RUN/``. They are written by ``tests/gen_cases.py``, which
 builds the stimulus of each run and steps ``model/trf_model.py`` over it.
+This copy carries ECO 1 (the fired-bit mask) and is placed at
+``build/trf_top_eco1/src/``. Every bench runs from the project's root, so
+this bench reads ``build/trf_top_eco1/src/tests/cases/RUN/``.
 The bench reads them with ``$readmemh``, writes no files, uses no DPI and
 does not reach inside the design. A separate lane monitor, used only on
 RTL, shows the cycle of each back-to-back merge (section 3).
@@ -56,19 +59,24 @@
                           objects with window pass rates of 15 to 55%, random
                           ``rdo_ready``, an accept for every crossing at the first cycle
                           that can see its bitmap and accepts for older crossings;
-                          prints both figures
+                          ``FIRE_MASK`` set in traffic to each single bit, 0x00, 0x5A
+                          and 0xFF, each write due (section 6) in the cycle of a fire or
+                          the cycle after one; prints both figures
    beats         1,840    16-beat and 1-beat crossings alternating, with gaps inside the
                           window (R1); a late beat 20 cycles after an opening and the next
                           crossing at 35; beats of another ``bcid``, after ``last`` and in
                           the hold-off; prints ``latency_cycles``
-   reset_core    10,170   ``rst_n`` alone in traffic, released at cycles -3 to 16 of a
+   reset_core    12,870   ``rst_n`` alone in traffic, released at cycles -3 to 16 of a
                           16, 2, 2, 2 beat crossing (R2) while the lanes hold the boxes of
                           the crossing before, all four entries in a third to a half of
                           them (R5); a register read in the first cycle after the reset
                           ends; eight windows written again and the following crossings
                           and their bitmaps compared; then every window word set before a
                           reset and only some written after it, so that each shadow word
-                          and the active copy must read as 0
+                          and the active copy must read as 0; last, ``rst_n`` alone in
+                          traffic twice with ``FIRE_MASK`` at 0x00, a ``FIRE_MASK`` read
+                          (0xFF) and then a write taking the first handshake after the
+                          reset, and the fires after it showing all eight bits
    reset_window  11,840   ``rst_n`` alone, with ``axil_clk`` running and crossings every 35
                           cycles, in the middle of a stream of window writes: every word
                           written, then all 40 written again in a rotated order with the
@@ -77,10 +85,12 @@
                           cycle allowed; every word read back (0 unless written after the
                           reset), then one byte of seven words written by its strobe, read
                           back and committed
-   reset_axil    2,860    ``axil_rst_n`` alone in traffic, released at cycles 0 to 16 of a
-                          crossing, with a write outstanding or its response held; a read
-                          in the first cycle after the reset ends; random ``bready`` and
-                          ``rready``
+   reset_axil    3,490    ``axil_rst_n`` alone in traffic, released at cycles 0 to 16 of a
+                          crossing, with a window write outstanding or its response held,
+                          and ``FIRE_MASK`` at 0x6B throughout; six more with a
+                          ``FIRE_MASK`` write outstanding; a read in the first cycle after
+                          the reset ends and ``FIRE_MASK`` read back; random ``bready``
+                          and ``rready``
    commit        6,640    a two-word window change committed at 35 offsets around two
                           crossings (R3); writes and commits refused while
                           ``COMMIT_PENDING`` is set; the bitmap of every crossing shows
@@ -113,10 +123,12 @@
                           next to slot 370; reads just before and after a change of
                           ``ORBIT_LENGTH``; an orbit of 1024 with a wrapping step
    axil          19,800   ``bready`` and ``rready`` high; every register, unmapped
-                          addresses, refused writes, byte strobes, stored bits, a write and
-                          a read of one register together, and counters read while they
-                          count; ``DROPPED_BEATS`` read on both sides of 65,536 after
-                          16,800 cycles of beats on every stream
+                          addresses (0x034 among them), refused writes, byte strobes,
+                          stored bits, a write and a read of one register together, and
+                          counters read while they count; ``FIRE_MASK`` written with
+                          every kind of strobe and read back after each write;
+                          ``DROPPED_BEATS`` read on both sides of 65,536 after 16,800
+                          cycles of beats on every stream
    ============  =======  ==================================================================
 
 The workload prints ``FIGURE crossing_cycles N``, the mean spacing of
@@ -161,10 +173,11 @@
 
 .. code-block:: sh
 
+   src=build/trf_top_eco1/src
    verilator --binary --timing -Wno-fatal --top-module trf_tb -o trf_tb \
-       --Mdir build/verif/monitor rtl/trf_tables_pkg.sv \
-       $(ls rtl/*.sv | grep -v trf_tables_pkg) tb/models/*.v \
-       tb/trf_merge_pkg.sv tb/trf_merge_monitor.sv tb/trf_tb.sv
+       --Mdir build/verif/monitor $src/rtl/trf_tables_pkg.sv \
+       $(ls $src/rtl/*.sv | grep -v trf_tables_pkg) $src/tb/models/*.v \
+       $src/tb/trf_merge_pkg.sv $src/tb/trf_merge_monitor.sv $src/tb/trf_tb.sv
    build/verif/monitor/trf_tb +test=lanes +period_ns=0.709
 
 The table below gives the cycle of each lane's back-to-back merge in the
@@ -208,7 +221,8 @@
 4 Running
 =========
 
-The cases are generated again after any change of the model:
+The cases are generated again after any change of the model, from the
+root of this copy. The generator writes next to itself.
 
 .. code-block:: sh
 
@@ -219,18 +233,20 @@
 
 .. code-block:: sh
 
+   src=build/trf_top_eco1/src
    verilator --binary --timing -Wno-fatal --top-module trf_tb -o trf_tb \
-       --Mdir build/verif/obj rtl/trf_tables_pkg.sv \
-       $(ls rtl/*.sv | grep -v trf_tables_pkg) tb/models/*.v \
-       tb/trf_merge_pkg.sv tb/trf_tb.sv
-   build/verif/obj/trf_tb +test=workload +period_ns=0.709
+       --Mdir build/verif/eco1 $src/rtl/trf_tables_pkg.sv \
+       $(ls $src/rtl/*.sv | grep -v trf_tables_pkg) $src/tb/models/*.v \
+       $src/tb/trf_merge_pkg.sv $src/tb/trf_tb.sv
+   build/verif/eco1/trf_tb +test=workload +period_ns=0.709
 
 The four-state simulator takes the same files in the same order and the
 same plusargs. Its command line is kept with the tools (``tools/README.rst``).
+``designs/trf_top_eco1.json`` lists the files and the runs with every path
+from the project's root.
 
-``+trace`` lists every port event that the bench sees. The make targets
-``bench`` and ``model-test`` run the same commands. All twelve runs take
-about 18 seconds in Verilator.
+``+trace`` lists every port event that the bench sees. All twelve runs
+take about 14 seconds in Verilator.
 
 5 Tile testbench
 ================
@@ -280,3 +296,44 @@
 ``make tile-test`` checks the cases against the generator and runs the
 bench at ``LANES`` 1, 2 and 3. It takes about 15 seconds for each lane
 count, most of it the build.
+
+6 Fired-bit mask
+================
+
+ECO 1 adds ``FIRE_MASK`` at 0x030 (RW, reset 0xFF). Bit ``k`` of
+``fire_bits`` is the window-``k`` result ANDed with mask bit ``k``, and
+``fire_valid``, ``fire_bcid``, the bitmap, the packets, the counters and
+``COMMIT_PENDING`` are not changed by it. Only ``wstrb[0]`` has an effect,
+and bits [31:8] read 0. ``ID`` reads 0x54524602.
+
+A new mask acts from cycle ``T``, the first cycle in which ``axil_bvalid``
+of its write is sampled high (eight cycles after the handshake). Every
+``fire_valid`` sampled in cycle ``T`` or later carries the new mask, and
+every one before ``T`` the old one. The model applies the mask with that
+rule, also when a slave reset drops the response, and ``rst_n`` returns it
+to 0xFF. The ``workload`` run places each of its eleven mask writes so that
+``T`` falls on a fire (six writes) or on the cycle after one (five
+writes), and only where the old and the new mask give that crossing
+different bits. The generator also checks that every mask shows on some
+fire, and that every bit is seen both masked and passed.
+
+Each planted fault in ``tests/cases/faults/`` is a patch for ``patch -p1``
+in the root of this copy. The table below gives the runs that fail with
+each one applied, in Verilator. All twelve runs pass without them.
+
+.. table:: Planted faults
+
+   ========================  ============================================  ==================================
+   Patch                     Fault                                         Failing runs
+   ========================  ============================================  ==================================
+   ``eco1_and_bit5``         window 5 passes whatever mask bit 5 holds     workload, reset_core, reset_axil
+   ``eco1_reset_value``      mask resets to 0x7F                           all but reset_window, reset_axil
+                                                                           and lanes
+   ``eco1_early``            mask acts from ``T - 1``                      workload (its five fires in
+                                                                           ``T - 1``), reset_axil
+   ``eco1_read_byte``        mask read back in bits [15:8]                 axil, reset_core, reset_axil
+   ========================  ============================================  ==================================
+
+A mask that acts from ``T + 1`` (the AND fed from a copy of the mask one
+register later, tried on a scratch copy) fails only the ``workload`` run,
+at its six fires in cycle ``T``.
