# ===========================================================================
# trf_pairs.py : objects, pair test, boxes and region accumulator
# ===========================================================================

from model.tables import COS, COSH

STREAM_K = (10, 8, 8, 6)
STREAM_BASE = (0, 10, 18, 26)
OBJECTS = 32
TILES = 16
ENTRIES = 4
WINDOWS = 8

# Stored bits of the five window words
WINDOW_MASKS = (0x000001FF, 0x03FF03FF, 0x03FFFFFF, 0x03FFFFFF, 0x7FFF7FFF)


# ---------------------------------------------------------------------------
# Object fields
# ---------------------------------------------------------------------------

def pt(obj):
    return (obj >> 15) & 0x3FF


def eta(obj):
    return (obj >> 8) & 0x7F


def phi(obj):
    return (obj >> 2) & 0x3F


def qual(obj):
    return obj & 0x3


def make_object(pt_value, eta_value, phi_value, qual_value=3):
    assert 0 <= pt_value < 1024 and 0 <= eta_value < 128 and 0 <= phi_value < 64 and 0 <= qual_value < 4
    return (pt_value << 15) | (eta_value << 8) | (phi_value << 2) | qual_value


def eta_cell(obj):
    return eta(obj) >> 3


def phi_cell(obj):
    return phi(obj) >> 1


def object_type(index):
    if index < 10:
        return 0
    if index < 18:
        return 1
    if index < 26:
        return 2
    return 3


# ---------------------------------------------------------------------------
# Sorting
# ---------------------------------------------------------------------------

def insert_sorted(entries, candidate):
    """Insert behind every entry of equal or higher pt; the last entry falls off."""
    if pt(candidate) == 0:
        return
    position = 0
    while position < len(entries) and pt(entries[position]) >= pt(candidate):
        position += 1
    if position < len(entries):
        entries.insert(position, candidate)
        entries.pop()


# ---------------------------------------------------------------------------
# Pair quantities
# ---------------------------------------------------------------------------

def differences(a, b):
    deta = abs(eta(a) - eta(b))
    raw = abs(phi(a) - phi(b))
    return deta, min(raw, 64 - raw)


def mass2(a, b):
    deta, dphi = differences(a, b)
    return (pt(a) * pt(b) * (COSH[deta] - COS[dphi])) >> 9


def dr2(a, b):
    deta, dphi = differences(a, b)
    return deta * deta + 6 * dphi * dphi


# ---------------------------------------------------------------------------
# Algorithm windows
# ---------------------------------------------------------------------------

def decode_window(words):
    w0, w1, w2, w3, w4 = words
    return {
        "enable": w0 & 1,
        "type_a": (w0 >> 1) & 3,
        "type_b": (w0 >> 3) & 3,
        "qual_min_a": (w0 >> 5) & 3,
        "qual_min_b": (w0 >> 7) & 3,
        "pt_min_a": w1 & 0x3FF,
        "pt_min_b": (w1 >> 16) & 0x3FF,
        "mass2_min": w2 & 0x3FFFFFF,
        "mass2_max": w3 & 0x3FFFFFF,
        "dr2_min": w4 & 0x7FFF,
        "dr2_max": (w4 >> 16) & 0x7FFF,
    }


def encode_window(enable=1, type_a=0, type_b=0, qual_min_a=0, qual_min_b=0,
                  pt_min_a=0, pt_min_b=0, mass2_min=0, mass2_max=0x3FFFFFF,
                  dr2_min=0, dr2_max=0x7FFF):
    return [
        enable | (type_a << 1) | (type_b << 3) | (qual_min_a << 5) | (qual_min_b << 7),
        pt_min_a | (pt_min_b << 16),
        mass2_min,
        mass2_max,
        dr2_min | (dr2_max << 16),
    ]


def leg(window, i, a, j, b):
    return (object_type(i) == window["type_a"] and object_type(j) == window["type_b"]
            and pt(a) >= window["pt_min_a"] and pt(b) >= window["pt_min_b"]
            and qual(a) >= window["qual_min_a"] and qual(b) >= window["qual_min_b"])


def window_passes(window, i, a, j, b):
    if not window["enable"] or pt(a) == 0 or pt(b) == 0:
        return False
    m = mass2(a, b)
    if m < window["mass2_min"] or m > window["mass2_max"]:
        return False
    d = dr2(a, b)
    if d < window["dr2_min"] or d > window["dr2_max"]:
        return False
    return leg(window, i, a, j, b) or leg(window, j, b, i, a)


def pair_bits(decoded, i, a, j, b):
    bits = 0
    for w, window in enumerate(decoded):
        if window_passes(window, i, a, j, b):
            bits |= 1 << w
    return bits


# ---------------------------------------------------------------------------
# Boxes
# ---------------------------------------------------------------------------

def box_of_pair(a, b):
    """Box as (eta_lo, eta_hi, phi_lo, phi_len) for objects a (lower index) and b."""
    ea, eb = eta_cell(a), eta_cell(b)
    pa, pb = phi_cell(a), phi_cell(b)
    d = (pb - pa) % 32
    if d <= 16:
        return (min(ea, eb), max(ea, eb), pa, d)
    return (min(ea, eb), max(ea, eb), pb, 32 - d)


def box_cells(box):
    eta_lo, eta_hi, phi_lo, phi_len = box
    return {(e, (phi_lo + k) % 32) for e in range(eta_lo, eta_hi + 1) for k in range(phi_len + 1)}


def overlap(box, entry):
    if box[1] < entry[0] or entry[1] < box[0]:
        return False
    ob = (box[2] - entry[2]) % 32
    oe = (entry[2] - box[2]) % 32
    return ob <= entry[3] or oe <= box[3]


def merge(box, entry):
    eta_lo = min(box[0], entry[0])
    eta_hi = max(box[1], entry[1])
    ob = (box[2] - entry[2]) % 32
    oe = (entry[2] - box[2]) % 32
    if ob <= entry[3]:
        phi_lo, phi_len = entry[2], max(entry[3], ob + box[3])
    else:
        phi_lo, phi_len = box[2], max(box[3], oe + entry[3])
    return (eta_lo, eta_hi, phi_lo, min(phi_len, 31))


class Accumulator:
    def __init__(self):
        self.entries = [None] * ENTRIES
        self.overflow = False

    def add(self, box):
        for e, entry in enumerate(self.entries):
            if entry is not None and overlap(box, entry):
                self.entries[e] = merge(box, entry)
                return
        for e, entry in enumerate(self.entries):
            if entry is None:
                self.entries[e] = box
                return
        self.overflow = True


# ---------------------------------------------------------------------------
# Pair schedule and crossing result
# ---------------------------------------------------------------------------

ALL_PAIRS = [(i, j) for i in range(OBJECTS) for j in range(i + 1, OBJECTS)]


def tile_pairs(tile):
    return [ALL_PAIRS[16 * p + tile] for p in range(31)]


def lane_pairs(tile, lane, lanes):
    return [pair for p, pair in enumerate(tile_pairs(tile)) if p % lanes == lane]


def lane_of_pair(i, j, lanes):
    """Tile, lane and position in the lane's order of pair (i, j)."""
    for tile in range(TILES):
        pairs = tile_pairs(tile)
        if (i, j) in pairs:
            p = pairs.index((i, j))
            return tile, p % lanes, p // lanes
    raise ValueError((i, j))


def rasterize(box):
    bits = 0
    for e, f in box_cells(box):
        bits |= 1 << (32 * e + f)
    return bits


ALL_ONES = (1 << 512) - 1


def crossing_result(objects, windows, lanes):
    """Fired bits, bitmap and overflow of one crossing; also every lane's entries."""
    decoded = [decode_window(words) for words in windows]
    fired = 0
    overflow = False
    bitmap = 0
    lane_entries = {}
    for tile in range(TILES):
        for lane in range(lanes):
            accumulator = Accumulator()
            for i, j in lane_pairs(tile, lane, lanes):
                bits = pair_bits(decoded, i, objects[i], j, objects[j])
                if bits:
                    fired |= bits
                    accumulator.add(box_of_pair(objects[i], objects[j]))
            lane_entries[(tile, lane)] = list(accumulator.entries)
            overflow |= accumulator.overflow
            for entry in accumulator.entries:
                if entry is not None:
                    bitmap |= rasterize(entry)
    if overflow:
        bitmap = ALL_ONES
    return {"fired": fired, "bitmap": bitmap, "overflow": overflow, "lanes": lane_entries}
