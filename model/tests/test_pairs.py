# ===========================================================================
# test_pairs.py : hand-worked cases of pair test, boxes and merge
# ===========================================================================

from model.trf_pairs import (Accumulator, box_cells, box_of_pair, crossing_result,
                             dr2, encode_window, insert_sorted, lane_of_pair,
                             lane_pairs, make_object, mass2, merge, object_type,
                             overlap, tile_pairs)


# ---------------------------------------------------------------------------
# Sorting
# ---------------------------------------------------------------------------

def test_ties_keep_arrival_order():
    entries = [0] * 3
    first = make_object(50, 1, 1)
    second = make_object(50, 2, 2)
    higher = make_object(60, 3, 3)
    for obj in (first, second, higher, make_object(0, 9, 9)):
        insert_sorted(entries, obj)
    assert entries == [higher, first, second]
    insert_sorted(entries, make_object(50, 4, 4))
    assert entries == [higher, first, second]


# ---------------------------------------------------------------------------
# Mass squared and distance
# ---------------------------------------------------------------------------

def test_mass2_truncates():
    a = make_object(100, 40, 0)
    b = make_object(50, 65, 32)
    # deta 25: COSH 395; dphi 32: COS -256; D = 651
    assert mass2(a, b) == (100 * 50 * 651) >> 9 == 6357


def test_mass2_zero_for_same_cell():
    assert mass2(make_object(1023, 7, 7), make_object(1023, 7, 7)) == 0


def test_dr2_phi_wrap():
    a = make_object(10, 20, 63)
    b = make_object(10, 23, 1)
    assert dr2(a, b) == 9 + 6 * 4


# ---------------------------------------------------------------------------
# Box of a pair
# ---------------------------------------------------------------------------

def test_box_shorter_arc_wraps():
    a = make_object(10, 8 * 5, 2 * 30)
    b = make_object(10, 8 * 2, 2 * 1)
    assert box_of_pair(a, b) == (2, 5, 30, 3)


def test_box_half_ring_starts_at_a():
    a = make_object(10, 0, 2 * 20)
    b = make_object(10, 0, 2 * 4)
    assert box_of_pair(a, b) == (0, 0, 20, 16)
    assert box_of_pair(b, a) == (0, 0, 4, 16)


def test_box_cells_wrap():
    assert box_cells((1, 1, 31, 1)) == {(1, 31), (1, 0)}


# ---------------------------------------------------------------------------
# Merge rule
# ---------------------------------------------------------------------------

def test_merge_box_starts_inside_entry():
    entry = (2, 4, 30, 3)
    box = (3, 6, 1, 2)
    assert overlap(box, entry)
    assert merge(box, entry) == (2, 6, 30, 5)


def test_merge_entry_starts_inside_box():
    entry = (2, 4, 30, 3)
    box = (4, 4, 28, 2)
    assert overlap(box, entry)
    assert merge(box, entry) == (2, 4, 28, 5)


def test_no_overlap_in_eta():
    assert not overlap((0, 1, 30, 3), (2, 4, 30, 3))


def test_merge_saturates_at_whole_ring():
    assert merge((0, 0, 18, 20), (0, 0, 0, 20)) == (0, 0, 0, 31)


def test_merged_box_exceeds_union():
    accumulator = Accumulator()
    accumulator.add((4, 6, 10, 2))
    accumulator.add((6, 9, 12, 3))
    assert accumulator.entries[0] == (4, 9, 10, 5)
    union = box_cells((4, 6, 10, 2)) | box_cells((6, 9, 12, 3))
    assert box_cells(accumulator.entries[0]) > union


def test_lowest_entry_takes_merge_and_entries_never_merge():
    accumulator = Accumulator()
    accumulator.add((0, 0, 0, 0))
    accumulator.add((0, 0, 2, 0))
    accumulator.add((0, 0, 0, 2))
    assert accumulator.entries == [(0, 0, 0, 2), (0, 0, 2, 0), None, None]


# ---------------------------------------------------------------------------
# Merges across the phi seam
# ---------------------------------------------------------------------------

def test_seam_box_after_seam_inside_wrapping_entry():
    # Entry covers cells 29 to 2, the box starts at 1
    assert overlap((3, 5, 1, 3), (2, 3, 29, 5))
    assert merge((3, 5, 1, 3), (2, 3, 29, 5)) == (2, 5, 29, 7)


def test_seam_wrapping_box_takes_entry_after_seam():
    # Box covers cells 30 to 2, the entry starts at 2
    assert overlap((6, 8, 30, 4), (4, 6, 2, 3))
    assert merge((6, 8, 30, 4), (4, 6, 2, 3)) == (4, 8, 30, 7)


def test_seam_wrapping_box_takes_entry_before_seam():
    assert overlap((1, 2, 30, 4), (0, 1, 27, 3))
    assert merge((1, 2, 30, 4), (0, 1, 27, 3)) == (0, 2, 27, 7)


def test_seam_both_wrap():
    assert merge((9, 10, 30, 4), (8, 9, 31, 2)) == (8, 10, 30, 4)


def test_seam_touching_cells_only_at_zero():
    # Cells 28 to 0 against 0 to 2 meet in cell 0 alone, just past the seam
    assert overlap((6, 7, 28, 4), (5, 6, 0, 2))
    assert not overlap((6, 7, 28, 3), (5, 6, 0, 2))
    assert merge((6, 7, 28, 4), (5, 6, 0, 2)) == (5, 7, 28, 6)


def test_seam_merge_closes_whole_ring():
    assert merge((11, 12, 2, 16), (10, 11, 18, 16)) == (10, 12, 18, 31)


def test_seam_box_meets_entries_on_both_sides():
    accumulator = Accumulator()
    for box in ((2, 3, 29, 1), (12, 13, 1, 1), (3, 12, 31, 2), (2, 2, 30, 2)):
        accumulator.add(box)
    assert accumulator.entries == [(2, 3, 29, 3), (3, 13, 31, 3), None, None]
    # A box just past the seam that overlaps both: the lower entry takes it
    assert overlap((3, 12, 0, 1), (3, 13, 31, 3))
    accumulator.add((3, 12, 0, 1))
    assert accumulator.entries == [(2, 12, 29, 4), (3, 13, 31, 3), None, None]


def test_seam_merge_into_each_entry():
    fill = [(14, 15, 10, 1), (14, 15, 14, 1), (12, 13, 20, 1)]
    for e in range(4):
        accumulator = Accumulator()
        for box in fill[:e] + [(2, 3, 29, 5), (3, 5, 1, 3)]:
            accumulator.add(box)
        assert accumulator.entries[e] == (2, 5, 29, 7)
        assert box_cells(accumulator.entries[e]) > box_cells((2, 3, 29, 5)) | box_cells((3, 5, 1, 3))


def test_fifth_disjoint_box_overflows():
    accumulator = Accumulator()
    for k in range(5):
        accumulator.add((k, k, 0, 0))
    assert accumulator.overflow
    assert accumulator.entries[3] == (3, 3, 0, 0)


# ---------------------------------------------------------------------------
# Schedule and crossing
# ---------------------------------------------------------------------------

def test_schedule_covers_every_pair_once():
    seen = [pair for tile in range(16) for pair in tile_pairs(tile)]
    assert len(seen) == 496 == len(set(seen))
    assert all(len(tile_pairs(tile)) == 31 for tile in range(16))


def test_lane_order():
    # Pair g = 16p + t in row order; row i starts at S(i) = 31i - i(i - 1)/2
    assert tile_pairs(0)[:5] == [(0, 1), (0, 17), (1, 3), (1, 19), (2, 6)]
    assert lane_pairs(0, 0, 2)[:3] == [(0, 1), (1, 3), (2, 6)]
    assert lane_pairs(15, 1, 2)[:2] == [(1, 2), (2, 5)]
    assert tile_pairs(15)[-1] == (30, 31)
    assert lane_of_pair(2, 6, 2) == (0, 0, 2)
    assert lane_of_pair(1, 19, 1) == (0, 0, 3)


def disjoint_pairs(tile, lane, lanes, count):
    chosen, used = [], set()
    for i, j in lane_pairs(tile, lane, lanes):
        if i not in used and j not in used:
            chosen.append((i, j))
            used |= {i, j}
        if len(chosen) == count:
            return chosen
    raise ValueError(count)


def test_fifth_disjoint_box_of_a_lane_overflows():
    for count, expected in ((4, False), (5, True)):
        objects = [0] * 32
        pairs = disjoint_pairs(3, 1, 2, count)
        for k, (i, j) in enumerate(pairs):
            objects[i] = objects[j] = make_object(300, 24 * k, 12 * k, 3)
        windows = [encode_window(type_a=object_type(i), type_b=object_type(j), dr2_max=10)
                   for i, j in pairs]
        windows += [encode_window(enable=0)] * (8 - count)
        result = crossing_result(objects, windows, 2)
        assert result["fired"] == (1 << count) - 1
        assert result["overflow"] == expected
        held = [entry for entry in result["lanes"][(3, 1)] if entry]
        assert len(held) == 4
        if expected:
            assert result["bitmap"] == (1 << 512) - 1
