# ===========================================================================
# test_cycles.py : port timing cases of the cycle model
# ===========================================================================

from model import trf_model as m
from model.trf_pairs import encode_window, make_object

START = 40


def stimulus(cycles):
    st = m.Stimulus(cycles)
    for n in range(8):
        st.rst_n[n] = 0
        st.axil_rst_n[n] = 0
    return st


def crossing(st, opened, bcid, objects=None, beats=1):
    objects = objects or [make_object(100, 40, 10), make_object(60, 60, 40)]
    for k in range(beats):
        st.beat(opened + k, 0, bcid, objects[0] if k == 0 else 0,
                objects[1] if k == 0 else 0, k == beats - 1)


def statuses(model):
    return [(p.bcid, p.status) for p in model.packets if hasattr(p, "status")]


def test_fire_and_write_timing():
    st = stimulus(300)
    crossing(st, START, 7, beats=3)
    close = START + m.OPEN_CYCLES
    write = close + m.L_WRITE
    first = write + 1 - m.READ_GAP_ACCEPT
    st.accept(first, 7)
    model = m.TrfModel().run(st)
    assert model.fires == [(close + m.L_FIRE, 7, 0)]
    assert model.crossings[0].last_beat == START + 2
    assert statuses(model) == [(7, m.GOOD)]
    assert model.packets[0].read_cycle == write + 1
    assert model.beats[0][0] == write + 2

    st.l1a[first] = None
    st.accept(first - 1, 7)
    model = m.TrfModel().run(st)
    assert statuses(model) == [(7, m.STALE)]


def test_ring_step_and_ages_across_wrap():
    st = stimulus(400)
    bcids = [3560, 5, 500]
    for k, bcid in enumerate(bcids):
        crossing(st, START + 35 * k, bcid)
    at = START + 35 * 2 + m.OPEN_CYCLES + m.L_WRITE + 2
    for bcid in (3560, 5, 1):
        st.accept(at, bcid)
        at += 20
    model = m.TrfModel().run(st)
    slots = [c.slot for c in model.crossings]
    # Steps of 3560 from 0, 9 across the wrap, then 495
    assert slots == [3560 % 512, (3560 + 9) % 512, (3560 + 9 + 495) % 512]
    # Ages 504, 495 and 499
    assert statuses(model) == [(3560, m.GOOD), (5, m.GOOD), (1, m.UNWRITTEN)]


def test_lost_accepts_reported_in_next_header():
    st = stimulus(450)
    for n in range(60, 450):
        st.rdo_ready[n] = 0
    for n in range(100, 100 + m.QUEUE_DEPTH + 3):
        st.accept(n, 1)
    for n in range(150, 200):
        st.rdo_ready[n] = 1
    st.accept(160, 2)
    for n in range(150, 450):
        st.rdo_ready[n] = 1
    model = m.TrfModel().run(st)
    assert model.packets[-1].lost == 3
    assert len(model.packets) == m.QUEUE_DEPTH + 1
    headers = [data for _, _, data in model.beats[::5]]
    assert headers[-1] == 2 | m.STALE << 12 | 3 << 16
    assert all(header >> 16 == 0 for header in headers[:-1])


def test_idle_timeout_clears_ring():
    st = stimulus(START + m.IDLE_TIMEOUT + 100)
    crossing(st, START, 9)
    st.accept(START + m.IDLE_TIMEOUT - m.READ_GAP_ACCEPT, 9)
    st.accept(START + m.IDLE_TIMEOUT + 10, 9)
    model = m.TrfModel().run(st)
    assert statuses(model) == [(9, m.GOOD), (9, m.UNWRITTEN)]


def test_late_beat_dropped_next_crossing_whole():
    st = stimulus(300)
    crossing(st, START, 20)
    st.beat(START + 20, 1, 20, make_object(300, 50, 50), 0, 1)
    crossing(st, START + 35, 21)
    st.read(250, m.ADDR_DROPPED)
    st.read(250, m.ADDR_CROSSINGS)
    model = m.TrfModel().run(st)
    assert [c.opened for c in model.crossings] == [START, START + 35]
    assert [c.bcid for c in model.crossings] == [20, 21]
    assert [r[2] for r in model.r_responses] == [1, 2]


def commit_run(lanes, close_gap):
    st = stimulus(600)
    for word, value in enumerate(encode_window(type_a=0, type_b=0)):
        st.write(START, m.window_address(0, word), value)
    st.write(START, m.ADDR_COMMIT, 1)
    st.write(START, m.window_address(1, 0), 1)
    st.read(START, m.ADDR_STATUS)
    model = m.TrfModel(lanes).run(st)
    commit_at = model.b_responses[5][0]
    first = commit_at + m.K_COMMIT - m.OPEN_CYCLES - close_gap
    st2 = stimulus(600)
    st2.writes, st2.reads = st.writes, st.reads
    crossing(st2, first, 1)
    crossing(st2, first + 35, 2)
    return m.TrfModel(lanes).run(st2)


def test_commit_takes_first_crossing_at_lead():
    model = commit_run(2, 0)
    assert [bits for _, _, bits in model.fires] == [1, 1]
    model = commit_run(2, 1)
    assert [bits for _, _, bits in model.fires] == [0, 1]


def test_commit_at_one_lane_spares_previous_crossing():
    model = commit_run(1, 1)
    assert [bits for _, _, bits in model.fires] == [0, 1]
    assert model.crossings[0].windows[0][0] == 0


def test_window_write_refused_while_commit_pending():
    model = commit_run(2, 1)
    assert [resp for _, resp in model.b_responses] == [0] * 6 + [m.SLVERR]
    assert model.r_responses[0][2] & 1 == 1


def test_accept_stale_when_slot_rewritten_while_waiting():
    st = stimulus(500)
    crossing(st, START, 100)
    for n in range(100, 500):
        st.rdo_ready[n] = 0
    st.accept(START + m.OPEN_CYCLES + m.L_WRITE + 5, 100)
    crossing(st, START + 100, 612)
    for n in range(300, 500):
        st.rdo_ready[n] = 1
    model = m.TrfModel().run(st)
    assert statuses(model) == [(100, m.GOOD)]
    st.rdo_ready[START + m.OPEN_CYCLES + m.L_WRITE + 6] = 0
    for n in range(START + 60, 300):
        st.rdo_ready[n] = 0
    model = m.TrfModel().run(st)
    assert model.packets[0].read_cycle < 300


def test_no_handshake_once_core_reset_is_sampled():
    # A write waits at every axil_clk edge around a core reset sampled low
    # from cycle low to high - 1
    for low in range(100, 108):
        high = low + 10
        st = stimulus(300)
        for n in range(low, high):
            st.rst_n[n] = 0
        st.write(96, m.window_address(0, 1), 0x00050005)
        st.write(96, m.window_address(0, 2), 5)
        st.read(96, m.window_address(0, 1))
        model = m.TrfModel().run(st)
        handshakes = sorted(model.aw_handshakes + model.ar_handshakes)
        assert all(h < low + m.RST_DELAY or h >= high + 4 for h in handshakes), (low, handshakes)
        assert len(model.b_responses) == 2 and len(model.r_responses) == 1
