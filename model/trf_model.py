# ===========================================================================
# trf_model.py : cycle model of trf_top at its ports
# ===========================================================================

from model.trf_pairs import (STREAM_BASE, STREAM_K, WINDOW_MASKS,
                             crossing_result, insert_sorted)

# ---------------------------------------------------------------------------
# Timing constants
# ---------------------------------------------------------------------------

# Latencies that the specification leaves open, measured at the RTL's ports
# (first fire_valid after a close, first GOOD accept, commit offset sweep)
L_FIRE = 56
L_WRITE = 56
K_COMMIT = -7

RST_DELAY = 3
# A reset sampled low in cycle n resets the port registers at edge n + 2, so
# the ports show it in cycle n + RST_DELAY
RST_EDGE = RST_DELAY - 1

IDLE_TIMEOUT = 17920
QUEUE_DEPTH = 16
OPEN_CYCLES = 16
HOLD_CYCLES = 35
SYNC_IDLE = 16

# Read cycle: at least READ_GAP_ACCEPT after the accept and READ_GAP_PACKET
# after the previous packet's last beat
READ_GAP_ACCEPT = 8
READ_GAP_PACKET = 1
# The specification leaves the bitmap beats' timing open: the first comes
# RDO_DATA_DELAY cycles after the read cycle at the earliest, the others
# one cycle after the beat before is taken
RDO_DATA_DELAY = 10

# AXI4-Lite slave as measured, in axil_clk cycles unless named
AXI_READY_DELAY = 1
AXI_RESP_DELAY = 4
AXI_FREE_DELAY = 1
AXIL_RST_DELAY = 3
# clk cycles from the handshake to the write or the read sample in the core
AXI_CORE_DELAY = 4

# clk cycles from the port event to the counter's increment, as measured
DROP_COUNT_DELAY = 2
CROSS_COUNT_DELAY = 0
LOST_COUNT_DELAY = 8
OVERFLOW_COUNT_DELAY = L_FIRE - 1

# ---------------------------------------------------------------------------
# Register map
# ---------------------------------------------------------------------------

ID_VALUE = 0x54524601
ORBIT_RESET = 3564
ORBIT_MIN = 512

ADDR_ID = 0x000
ADDR_STATUS = 0x004
ADDR_COMMIT = 0x008
ADDR_ORBIT = 0x00C
ADDR_LANES = 0x010
ADDR_DROPPED = 0x020
ADDR_CROSSINGS = 0x024
ADDR_LOST = 0x028
ADDR_OVERFLOWS = 0x02C
ADDR_WINDOW = 0x100

OKAY = 0
SLVERR = 2

GOOD = 0
UNWRITTEN = 1
STALE = 2


def window_address(window, word):
    return ADDR_WINDOW + 32 * window + 4 * word


def window_word_of(address):
    if ADDR_WINDOW <= address < ADDR_WINDOW + 256:
        window, word = (address - ADDR_WINDOW) // 32, ((address - ADDR_WINDOW) % 32) // 4
        if word < 5:
            return window, word
    return None


def strobe_merge(old, data, strobe):
    value = old
    for byte in range(4):
        if strobe >> byte & 1:
            value = (value & ~(0xFF << 8 * byte)) | (data & (0xFF << 8 * byte))
    return value & 0xFFFFFFFF


def orbit_mod(value, length):
    """Reduction of a difference of 12-bit values, as the specification computes it."""
    if value < 0:
        value += length
    elif value >= length:
        value -= length
    return value


# ---------------------------------------------------------------------------
# Stimulus
# ---------------------------------------------------------------------------

class Stimulus:
    """Port inputs of every clk cycle and the AXI4-Lite transactions of one run."""

    def __init__(self, cycles):
        self.cycles = cycles
        self.rst_n = [1] * cycles
        self.axil_rst_n = [1] * cycles
        self.rdo_ready = [1] * cycles
        self.bready = [1] * cycles
        self.rready = [1] * cycles
        self.l1a = [None] * cycles
        self.beats = [[None] * 4 for _ in range(cycles)]
        self.writes = []
        self.reads = []

    def beat(self, cycle, stream, bcid, obj0, obj1, last):
        self.beats[cycle][stream] = (bcid, obj0, obj1, last)

    def accept(self, cycle, bcid):
        self.l1a[cycle] = bcid

    def write(self, cycle, address, data, strobe=0xF):
        self.writes.append((cycle, address, data & 0xFFFFFFFF, strobe))

    def read(self, cycle, address):
        self.reads.append((cycle, address))


# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

class Crossing:
    def __init__(self, opened, bcid):
        self.opened = opened
        self.bcid = bcid
        self.lists = [[0] * k for k in STREAM_K]
        self.done = [False] * 4
        self.closed = None
        self.result = None
        self.carries_commit = False
        self.last_beat = opened

    def objects(self):
        objects = [0] * 32
        for stream in range(4):
            for k, obj in enumerate(self.lists[stream]):
                objects[STREAM_BASE[stream] + k] = obj
        return objects


class Packet:
    def __init__(self, sampled, bcid, lost):
        self.sampled = sampled
        self.bcid = bcid
        self.lost = lost
        self.beats = None
        self.index = 0
        self.done = False


class TrfModel:
    def __init__(self, lanes=2):
        self.lanes = lanes
        self.fires = []
        self.beats = []
        self.aw_handshakes = []
        self.ar_handshakes = []
        self.b_responses = []
        self.r_responses = []
        self.crossings = []
        self.packets = []
        self.sram = {}
        self.reset_core()
        self.reset_slave()

    # -- core state ----------------------------------------------------------

    def reset_core(self):
        self.synced = False
        self.idle_count = 0
        self.open_crossing = None
        self.hold_until = -1
        self.in_flight = []
        self.last_open = None
        self.shadow = [[0] * 5 for _ in range(8)]
        self.active = [[0] * 5 for _ in range(8)]
        self.pending = None
        self.orbit = ORBIT_RESET
        self.counts = {name: [] for name in ("dropped", "crossings", "lost", "overflows")}
        self.head = 0
        self.head_bcid = 0
        self.written = [False] * 512
        self.queue = []
        self.lost_since = 0
        self.last_taken = None
        self.fire_out = None
        self.rdo_out = None

    def count(self, name, cycle, amount=1):
        self.counts[name].append((cycle, amount))

    def counter_value(self, name, cycle):
        return sum(amount for at, amount in self.counts[name] if at < cycle) & 0xFFFFFFFF

    def in_reset(self, stimulus, n):
        return n < RST_EDGE or not stimulus.rst_n[n - RST_EDGE]

    # -- AXI4-Lite slave -----------------------------------------------------

    def reset_slave(self):
        self.slave_free = 0
        self.slave_job = None
        self.actions = []
        self.write_index = 0
        self.read_index = 0

    def axil_in_reset(self, stimulus, n):
        back = 2 * AXIL_RST_DELAY
        return n < back or not stimulus.axil_rst_n[n - back]

    # -- run -----------------------------------------------------------------

    def run(self, stimulus):
        self.stimulus = stimulus
        for n in range(stimulus.cycles):
            self.cycle(stimulus, n)
        return self

    def cycle(self, stimulus, n):
        # Outputs of cycle n and their handshakes
        if self.fire_out is not None:
            self.fires.append((n,) + self.fire_out)
        taken = None
        if self.rdo_out is not None and stimulus.rdo_ready[n]:
            taken = self.rdo_out
            self.beats.append((n, taken[0], taken[1]))
        if n % 2 == 0:
            self.axil_edge(stimulus, n)
        actions = [action for action in self.actions if action["at"] == n]
        self.actions = [action for action in self.actions if action["at"] > n]

        # Edge n
        if self.in_reset(stimulus, n):
            self.reset_core()
            job = self.slave_job
            if job is not None and "response_at" in job and n < job["response_at"]:
                job["resp"], job["data"] = SLVERR, 0
            return
        for action in actions:
            if action["kind"] == "r":
                self.read_sample(action, n)
            else:
                self.write_action(action, n)
        self.input_edge(stimulus, n)
        self.fire_edge(n)
        self.readout_edge(stimulus, n, taken)
        self.ring_edge(n)

    # -- AXI4-Lite -----------------------------------------------------------

    def axil_edge(self, stimulus, n):
        writes, reads = stimulus.writes, stimulus.reads
        write_valid = self.write_index < len(writes) and writes[self.write_index][0] <= n
        read_valid = self.read_index < len(reads) and reads[self.read_index][0] <= n
        in_reset = self.axil_in_reset(stimulus, n)

        # Response handshake
        job = self.slave_job
        if job is not None and "response_at" in job and n >= job["response_at"] and not in_reset:
            ready = stimulus.bready[n] if job["kind"] == "w" else stimulus.rready[n]
            if ready:
                if job["kind"] == "w":
                    self.b_responses.append((n, job["resp"]))
                else:
                    self.r_responses.append((n, job["resp"], job["data"]))
                self.slave_job = None
                self.slave_free = n + 2 * AXI_FREE_DELAY

        # Slave reset drops everything outstanding
        if in_reset:
            job = self.slave_job
            if job is not None and job.get("bvalid_at", n) > n:
                job["bvalid_at"] = None
            self.slave_job = None
            self.slave_free = n + 2
            return

        # Decision on the next request, writes first. Its handshake comes two
        # cycles later, and none may come from RST_DELAY cycles after a core
        # reset is sampled, so the reset sampled in cycle n - 1 already counts.
        core_idle = not self.in_reset(stimulus, n) and not self.in_reset(stimulus, n + 1)
        if self.slave_job is None and n >= self.slave_free and core_idle:
            if write_valid:
                self.slave_job = {"kind": "w", "handshake": n + 2 * AXI_READY_DELAY, "resp": OKAY}
            elif read_valid:
                self.slave_job = {"kind": "r", "handshake": n + 2 * AXI_READY_DELAY,
                                  "resp": OKAY, "data": 0}

        # Request handshake
        job = self.slave_job
        if job is None or job["handshake"] != n:
            return
        action = {"kind": job["kind"], "at": n + AXI_CORE_DELAY, "job": job}
        if job["kind"] == "w":
            self.aw_handshakes.append(n)
            _, address, data, strobe = writes[self.write_index]
            self.write_index += 1
            action.update(address=address & 0xFFC, data=data, strobe=strobe)
        else:
            self.ar_handshakes.append(n)
            action.update(address=reads[self.read_index][1] & 0xFFC)
            self.read_index += 1
        job["response_at"] = n + 2 * AXI_RESP_DELAY
        job["bvalid_at"] = job["response_at"]
        self.actions.append(action)

    def read_sample(self, action, n):
        job = action["job"]
        job["resp"], job["data"] = self.register_read(action["address"], n)

    def register_read(self, address, n):
        if address == ADDR_ID:
            return OKAY, ID_VALUE
        if address == ADDR_STATUS:
            return OKAY, (1 if self.pending is not None else 0) | (2 if self.synced else 0)
        if address == ADDR_ORBIT:
            return OKAY, self.orbit
        if address == ADDR_LANES:
            return OKAY, self.lanes
        names = {ADDR_DROPPED: "dropped", ADDR_CROSSINGS: "crossings",
                 ADDR_LOST: "lost", ADDR_OVERFLOWS: "overflows"}
        if address in names:
            return OKAY, self.counter_value(names[address], n)
        place = window_word_of(address)
        if place is not None:
            return OKAY, self.shadow[place[0]][place[1]]
        return SLVERR, 0

    def write_action(self, action, n):
        job = action["job"]
        address, data, strobe = action["address"], action["data"], action["strobe"]
        place = window_word_of(address)
        resp = OKAY
        if address == ADDR_COMMIT:
            if self.pending is not None:
                resp = SLVERR
            else:
                self.pending = {"set": n, "windows": [list(w) for w in self.shadow],
                                "job": job, "crossing": None}
        elif address == ADDR_ORBIT:
            value = strobe_merge(self.orbit, data, strobe) & 0xFFF
            if value < ORBIT_MIN:
                resp = SLVERR
            else:
                self.orbit = value
        elif place is not None:
            if self.pending is not None:
                resp = SLVERR
            else:
                window, word = place
                value = strobe_merge(self.shadow[window][word], data, strobe)
                self.shadow[window][word] = value & WINDOW_MASKS[word]
        else:
            resp = SLVERR
        if job["resp"] == OKAY:
            job["resp"] = resp

    # -- input and crossings ---------------------------------------------------

    def input_edge(self, stimulus, n):
        beats = stimulus.beats[n]
        any_beat = any(beat is not None for beat in beats)

        if not self.synced:
            self.idle_count = 0 if any_beat else self.idle_count + 1
            if self.idle_count >= SYNC_IDLE:
                self.synced = True
            return

        crossing = self.open_crossing
        if crossing is None and n > self.hold_until and any_beat:
            first = next(beat for beat in beats if beat is not None)
            crossing = Crossing(n, first[0])
            self.open_crossing = crossing
            self.last_open = n
            self.hold_until = n + HOLD_CYCLES - 1

        dropped = 0
        for stream, beat in enumerate(beats):
            if beat is None:
                continue
            bcid, obj0, obj1, last = beat
            if (crossing is not None and n < crossing.opened + OPEN_CYCLES
                    and bcid == crossing.bcid and not crossing.done[stream]):
                insert_sorted(crossing.lists[stream], obj0)
                insert_sorted(crossing.lists[stream], obj1)
                crossing.done[stream] = bool(last)
                crossing.last_beat = n
            else:
                dropped += 1
        if dropped:
            self.count("dropped", n + DROP_COUNT_DELAY, dropped)

        if crossing is not None and n == crossing.opened + OPEN_CYCLES:
            self.close(crossing, n)
            self.open_crossing = None

    def close(self, crossing, n):
        crossing.closed = n
        self.count("crossings", n + CROSS_COUNT_DELAY)
        self.in_flight.append(crossing)
        self.crossings.append(crossing)

    def settle(self, crossing):
        """Windows and result of a crossing, once the commit rule can be decided."""
        if crossing.result is not None:
            return
        pending = self.pending
        if (pending is not None and pending["crossing"] is None
                and pending["job"].get("bvalid_at") is not None
                and crossing.closed >= pending["job"]["bvalid_at"] + K_COMMIT):
            self.active = [list(w) for w in pending["windows"]]
            pending["crossing"] = crossing
            crossing.carries_commit = True
        crossing.windows = [list(w) for w in self.active]
        crossing.result = crossing_result(crossing.objects(), crossing.windows, self.lanes)
        if crossing.result["overflow"]:
            self.count("overflows", crossing.closed + OVERFLOW_COUNT_DELAY)

    def fire_edge(self, n):
        self.fire_out = None
        for crossing in self.in_flight:
            if crossing.closed + L_FIRE == n + 1:
                self.settle(crossing)
                self.fire_out = (crossing.bcid, crossing.result["fired"])
                crossing.fire_cycle = n + 1
                if crossing.carries_commit:
                    self.pending = None

    # -- ring and readout ------------------------------------------------------

    def ring_write_at(self, n):
        for crossing in self.in_flight:
            if crossing.closed + L_WRITE == n:
                return crossing
        return None

    def ring_edge(self, n):
        crossing = self.ring_write_at(n)
        if crossing is not None:
            self.settle(crossing)
            step = orbit_mod(crossing.bcid - self.head_bcid, self.orbit)
            slot = (self.head + step) % 512
            if step >= 512:
                self.written = [False] * 512
            else:
                for k in range(1, step):
                    self.written[(self.head + k) % 512] = False
            self.written[slot] = True
            self.sram[slot] = crossing.result["bitmap"]
            self.head, self.head_bcid = slot, crossing.bcid
            crossing.write_cycle = n
            crossing.slot = slot
            self.in_flight.remove(crossing)
        if self.last_open is not None and n == self.last_open + IDLE_TIMEOUT:
            self.written = [False] * 512

    def readout_edge(self, stimulus, n, taken):
        # Take of the presented beat
        completed = None
        if taken is not None:
            packet = self.queue[0]
            packet.index += 1
            if packet.index == 5:
                completed = packet

        # Accept sampled in cycle n
        bcid = stimulus.l1a[n]
        if bcid is not None:
            if len(self.queue) >= QUEUE_DEPTH:
                self.count("lost", n + LOST_COUNT_DELAY)
                self.lost_since += 1
            else:
                packet = Packet(n, bcid, min(self.lost_since, 255))
                self.lost_since = 0
                self.queue.append(packet)
                self.packets.append(packet)

        if completed is not None:
            self.queue.pop(0)
            self.last_taken = n

        # Presented beat of cycle n + 1
        self.rdo_out = None
        if self.queue and self.queue[0].beats is not None:
            packet = self.queue[0]
            if packet.index != 1 or n + 1 >= packet.read_cycle + RDO_DATA_DELAY:
                self.rdo_out = packet.beats[packet.index]
            return
        if not self.queue:
            return
        packet = self.queue[0]
        if n < packet.sampled + READ_GAP_ACCEPT:
            return
        if self.last_taken is not None and n < self.last_taken + READ_GAP_PACKET:
            return
        status, slot = self.status_of(packet.bcid)
        write = self.ring_write_at(n)
        if write is not None and slot is not None:
            write_slot = (self.head + orbit_mod(write.bcid - self.head_bcid, self.orbit)) % 512
            if write_slot >> 8 == slot >> 8:
                return
        bitmap = self.sram.get(slot, 0) if status == GOOD else 0
        header = packet.bcid | (status << 12) | (packet.lost << 16)
        packet.read_cycle = n
        packet.status = status
        packet.beats = [(0, header)]
        for k in range(4):
            packet.beats.append((1 if k == 3 else 0, (bitmap >> (128 * k)) & ((1 << 128) - 1)))
        self.rdo_out = packet.beats[0]

    def status_of(self, bcid):
        age = orbit_mod(self.head_bcid - bcid, self.orbit)
        if age >= 512 or bcid >= self.orbit:
            return STALE, None
        slot = (self.head - age) % 512
        return (GOOD if self.written[slot] else UNWRITTEN), slot
