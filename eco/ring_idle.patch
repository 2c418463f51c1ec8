# ===========================================================================
# ring_idle.patch : ECO 3, idle time-out of the ring
# ===========================================================================
# For patch -p1 in a copy of rtl/, model/, tests/ and tb/ that carries
# fire_mask.patch, with or without overflow_fire.patch.

--- a/rtl/trf_ring.sv
+++ b/rtl/trf_ring.sv
@@ -224,9 +224,10 @@
   // Idle time-out
   // ---------------------------------------------------------------------------
 
-  // crossing_open comes OPEN_DELAY cycles after the opening, so the count
-  // starts one above that and the clear lands exactly IDLE_CYCLES after the
-  // opening.
+  // crossing_open comes OPEN_DELAY cycles after the opening and restarts the
+  // count from 0, so the clear lands OPEN_DELAY + 1 cycles past IDLE_CYCLES.
+  // Every opening up to IDLE_CYCLES - 1 after the last restarts the count
+  // before the clear is decided, and so cancels it.
   logic [14:0] idle_count;
   logic        idle_running;
 
@@ -246,7 +247,7 @@
       idle_count   <= '0;
       idle_running <= 1'b0;
     end else if (crossing_open) begin
-      idle_count   <= 15'(OPEN_DELAY + 1);
+      idle_count   <= '0;
       idle_running <= 1'b1;
     end else begin
       idle_count   <= idle_count + 15'd1;
--- a/model/trf_model.py
+++ b/model/trf_model.py
@@ -21,6 +21,11 @@
 RST_EDGE = RST_DELAY - 1
 
 IDLE_TIMEOUT = 17920
+# An opening reaches the ring's idle count OPEN_DELAY cycles late and
+# restarts it, so the clear lands IDLE_CLEAR cycles after the opening. An
+# opening cancels the clear of an earlier one only within IDLE_TIMEOUT.
+OPEN_DELAY = 4
+IDLE_CLEAR = IDLE_TIMEOUT + OPEN_DELAY + 1
 QUEUE_DEPTH = 16
 OPEN_CYCLES = 16
 HOLD_CYCLES = 35
@@ -195,7 +199,7 @@
         self.open_crossing = None
         self.hold_until = -1
         self.in_flight = []
-        self.last_open = None
+        self.idle_clears = []
         self.shadow = [[0] * 5 for _ in range(8)]
         self.active = [[0] * 5 for _ in range(8)]
         self.pending = None
@@ -406,7 +410,8 @@
             first = next(beat for beat in beats if beat is not None)
             crossing = Crossing(n, first[0])
             self.open_crossing = crossing
-            self.last_open = n
+            self.idle_clears = [at for at in self.idle_clears if at - IDLE_CLEAR + IDLE_TIMEOUT <= n]
+            self.idle_clears.append(n + IDLE_CLEAR)
             self.hold_until = n + HOLD_CYCLES - 1
 
         dropped = 0
@@ -489,7 +494,8 @@
             crossing.write_cycle = n
             crossing.slot = slot
             self.in_flight.remove(crossing)
-        if self.last_open is not None and n == self.last_open + IDLE_TIMEOUT:
+        if self.idle_clears and self.idle_clears[0] == n:
+            self.idle_clears.pop(0)
             self.written = [False] * 512
 
     def readout_edge(self, stimulus, n, taken):
--- a/model/tests/test_ring_idle.py
+++ b/model/tests/test_ring_idle.py
@@ -0,0 +1,152 @@
+# ===========================================================================
+# test_ring_idle.py : idle time-out of the ring near its clear
+# ===========================================================================
+
+import pytest
+
+from model import trf_model as m
+from model.trf_pairs import crossing_result, encode_window, make_object
+
+# Jet beat of every crossing and the box it makes in window 0
+OBJ0 = make_object(100, 10, 10, 1)
+OBJ1 = make_object(50, 20, 20, 1)
+BITMAP = sum(1 << (32 * eta + phi) for eta in (1, 2) for phi in range(5, 11))
+
+BCID = 0x064
+EARLIER = 300
+OPENED = 400
+CLEAR = m.IDLE_CLEAR
+
+
+def stimulus(cycles):
+    """Window 0 open to every jet pair, committed and taken by an earlier crossing."""
+    st = m.Stimulus(cycles)
+    for n in range(8):
+        st.rst_n[n] = 0
+        st.axil_rst_n[n] = 0
+    for word, value in enumerate(encode_window(type_a=0, type_b=0)):
+        st.write(40, m.window_address(0, word), value)
+    st.write(40, m.ADDR_COMMIT, 1)
+    crossing(st, EARLIER, BCID - 1)
+    return st
+
+
+def crossing(st, opened, bcid):
+    st.beat(opened, 0, bcid, OBJ0, OBJ1, 1)
+
+
+def read_at(st, cycle, bcid):
+    st.accept(cycle - m.READ_GAP_ACCEPT, bcid)
+
+
+def packets(model):
+    """Read cycle, header and bitmap of every packet."""
+    result = []
+    for k, packet in enumerate(model.packets):
+        beats = [data for _, _, data in model.beats[5 * k:5 * k + 5]]
+        bitmap = sum(data << (128 * i) for i, data in enumerate(beats[1:]))
+        result.append((packet.read_cycle, beats[0], bitmap))
+    return result
+
+
+def good(bcid):
+    return bcid | m.GOOD << 12, BITMAP
+
+
+def unwritten(bcid):
+    return bcid | m.UNWRITTEN << 12, 0
+
+
+# ---------------------------------------------------------------------------
+# Input of the report
+# ---------------------------------------------------------------------------
+
+def test_beat_makes_box_in_window_zero():
+    objects = [OBJ0, OBJ1] + [0] * 30
+    windows = [encode_window(type_a=0, type_b=0)] + [[0] * 5] * 7
+    result = crossing_result(objects, windows, 2)
+    assert result["bitmap"] == BITMAP and result["fired"] == 1
+
+
+def test_commit_taken_before_first_crossing():
+    st = stimulus(OPENED + 200)
+    crossing(st, OPENED, BCID)
+    model = m.TrfModel().run(st)
+    assert [c.carries_commit for c in model.crossings] == [True, False]
+    assert [bits for _, _, bits in model.fires] == [1, 1]
+
+
+# ---------------------------------------------------------------------------
+# Second opening near the clear
+# ---------------------------------------------------------------------------
+
+@pytest.mark.parametrize("gap", range(17914, 17921))
+def test_second_opening(gap):
+    second = OPENED + gap
+    st = stimulus(second + 200)
+    crossing(st, OPENED, BCID)
+    crossing(st, second, BCID + 1)
+    st.accept(second + 76, BCID)
+    model = m.TrfModel().run(st)
+    assert [c.write_cycle for c in model.crossings[1:]] == [OPENED + 72, second + 72]
+    (read, header, bitmap), = packets(model)
+    assert read == second + 76 + m.READ_GAP_ACCEPT
+    if gap < m.IDLE_TIMEOUT:
+        assert (header, bitmap) == (0x00000064, BITMAP)
+    else:
+        assert (header, bitmap) == (0x00001064, 0)
+
+
+# ---------------------------------------------------------------------------
+# No second opening
+# ---------------------------------------------------------------------------
+
+@pytest.mark.parametrize("offset, expected", [
+    (m.IDLE_TIMEOUT, good),
+    (m.IDLE_TIMEOUT + 1, good),
+    (CLEAR, good),
+    (CLEAR + 1, unwritten),
+])
+def test_reads_around_clear(offset, expected):
+    st = stimulus(OPENED + CLEAR + 100)
+    crossing(st, OPENED, BCID)
+    read_at(st, OPENED + offset, BCID)
+    model = m.TrfModel().run(st)
+    assert packets(model) == [(OPENED + offset,) + expected(BCID)]
+
+
+# ---------------------------------------------------------------------------
+# Later crossing after a clear it did not cancel
+# ---------------------------------------------------------------------------
+
+@pytest.mark.parametrize("late", range(5))
+@pytest.mark.parametrize("offset, expected", [(CLEAR, good), (CLEAR + 1, unwritten)])
+def test_later_crossing_own_timeout(late, offset, expected):
+    second = OPENED + m.IDLE_TIMEOUT + late
+    st = stimulus(second + CLEAR + 100)
+    crossing(st, OPENED, BCID)
+    crossing(st, second, BCID + 1)
+    read_at(st, second + 73, BCID)
+    read_at(st, second + 100, BCID + 1)
+    read_at(st, second + offset, BCID + 1)
+    model = m.TrfModel().run(st)
+    assert packets(model) == [
+        (second + 73,) + unwritten(BCID),
+        (second + 100,) + good(BCID + 1),
+        (second + offset,) + expected(BCID + 1),
+    ]
+
+
+def test_core_reset_drops_clear():
+    st = stimulus(OPENED + 2 * CLEAR)
+    crossing(st, OPENED, BCID)
+    low = OPENED + 1000
+    for n in range(low, low + 10):
+        st.rst_n[n] = 0
+    opened = OPENED + CLEAR - 200
+    crossing(st, opened, BCID + 1)
+    read_at(st, OPENED + CLEAR + 1, BCID + 1)
+    read_at(st, opened + CLEAR, BCID + 1)
+    read_at(st, opened + CLEAR + 20, BCID + 1)
+    model = m.TrfModel().run(st)
+    assert [p[1:] for p in packets(model)] == [(BCID + 1, 0), (BCID + 1, 0), unwritten(BCID + 1)]
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1282,6 +1282,78 @@
     return run
 
 
+# ---------------------------------------------------------------------------
+# Idle time-out of the ring
+# ---------------------------------------------------------------------------
+
+# One jet beat opens every crossing. Window 0 passes its pair, whose box
+# covers eta cells 1 to 2 and phi cells 5 to 10.
+RING_OBJECTS = [make_object(100, 10, 10, 1), make_object(50, 20, 20, 1)]
+RING_BITMAP = sum(1 << (32 * eta + phi) for eta in (1, 2) for phi in range(5, 11))
+RING_CLEAR = m.IDLE_CLEAR
+RING_GAPS = list(range(m.IDLE_TIMEOUT - 6, m.IDLE_TIMEOUT + 1))
+RING_READS = [RING_CLEAR + 1, RING_CLEAR]
+RING_ACCEPT = 76
+
+
+def ring_expected(kind, value):
+    """Status of an episode's packet by the rule, from its gap or read offset."""
+    if kind == "gap":
+        return m.GOOD if value < m.IDLE_TIMEOUT else m.UNWRITTEN
+    return m.GOOD if value <= RING_CLEAR else m.UNWRITTEN
+
+
+def run_ring_idle():
+    """Second openings in the last cycles before the clear, and reads on both sides of it.
+
+    Each second opening is the first of the next episode, so the bcid steps
+    by one from 0x064. The first episode without a second opening starts at
+    the gap that does not cancel the clear, and so also shows that crossing's
+    own time-out.
+    """
+    opened = 400
+    length = opened + sum(RING_GAPS) + 2 * (RING_CLEAR + 50)
+    run = Run("ring_idle", length, seed=23)
+    run.windows(20, [encode_window(type_a=0, type_b=0)])
+    bcid = 0x064
+    run.crossing(300, bcid - 1, [RING_OBJECTS, [], [], []])
+    episodes = []
+    for gap in RING_GAPS:
+        run.crossing(opened, bcid, [RING_OBJECTS, [], [], []])
+        accept = opened + gap + RING_ACCEPT
+        run.accept(accept, bcid)
+        episodes.append(("gap", gap, accept, accept + m.READ_GAP_ACCEPT, bcid))
+        opened += gap
+        bcid += 1
+    for offset in RING_READS:
+        run.crossing(opened, bcid, [RING_OBJECTS, [], [], []])
+        accept = opened + offset - m.READ_GAP_ACCEPT
+        run.accept(accept, bcid)
+        episodes.append(("read", offset, accept, opened + offset, bcid))
+        opened += RING_CLEAR + 50
+        bcid += 1
+    model = run.model()
+    assert model.crossings[0].carries_commit
+    check_ring_idle(model, episodes)
+    return run
+
+
+def check_ring_idle(model, episodes):
+    """Each packet read as planned, and both outcomes at the clear by gap and by read cycle."""
+    packets = {packet.sampled: packet for packet in model.packets}
+    seen = set()
+    for kind, value, sampled, read, bcid in episodes:
+        packet = packets[sampled]
+        status = ring_expected(kind, value)
+        bitmap = sum(data << 128 * k for k, (_, data) in enumerate(packet.beats[1:]))
+        assert packet.read_cycle == read, (kind, value, packet.read_cycle)
+        assert packet.beats[0][1] == bcid | status << 12, (kind, value, packet.beats[0])
+        assert bitmap == (RING_BITMAP if status == m.GOOD else 0), (kind, value)
+        seen.add((kind, value, status))
+    assert {("gap", m.IDLE_TIMEOUT - 1, m.GOOD), ("gap", m.IDLE_TIMEOUT, m.UNWRITTEN),
+            ("read", RING_CLEAR, m.GOOD), ("read", RING_CLEAR + 1, m.UNWRITTEN)} <= seen, seen
+
+
 CARRY_CYCLES = 16800
 
 # Data and strobes: byte 0 alone decides, and the last write restores the reset value
@@ -1383,6 +1455,7 @@
     "seam": run_seam,
     "readout": run_readout,
     "orbit": run_orbit,
+    "ring_idle": run_ring_idle,
     "axil": run_axil,
 }
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -122,6 +122,13 @@
                           written in the lap before, wrapped and not, at block edges and
                           next to slot 370; reads just before and after a change of
                           ``ORBIT_LENGTH``; an orbit of 1024 with a wrapping step
+   ring_idle     161,767  the idle time-out with one jet beat per crossing, window 0 passing
+                          its pair, and a second opening 17,914 to 17,920 cycles after the
+                          first, each the first of the next episode, with an accept for
+                          the first crossing 76 cycles after the second opening; then
+                          reads in the first cycle after the clear and in the last before
+                          it without a second opening, the first of them by a crossing
+                          that opened after a clear it did not cancel
    axil          19,800   ``bready`` and ``rready`` high; every register, unmapped
                           addresses (0x034 among them), refused writes, byte strobes,
                           stored bits, a write and a read of one register together, and
@@ -131,6 +138,14 @@
                           cycles of beats on every stream
    ============  =======  ==================================================================
 
+Every episode of ``ring_idle`` waits out a whole time-out, so it is by far
+the longest run. It takes about 13 seconds in Verilator and 3 seconds in
+the four-state simulator, and the times of section 4 leave it out. The
+generator fails unless its cases show GOOD for the last second opening that
+cancels the clear and UNWRITTEN for the first that does not, and GOOD and
+UNWRITTEN for reads in the last cycle before the clear and the first after
+it.
+
 The workload prints ``FIGURE crossing_cycles N``, the mean spacing of
 consecutive ``fire_valid`` cycles when every driven crossing fired, and
 ``FIGURE latency_cycles N``. The latency of a crossing is counted from its
