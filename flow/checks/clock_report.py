#!/usr/bin/env python3
# ===========================================================================
# clock_report.py : insertion delay, skew and tile port skew
# ===========================================================================

import argparse
import bisect
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pending import PENDING, PendingError, pending_figure, pending_reason  # noqa: E402

KEY = "clock_report"
LEVELS = ("trf_tile", "trf_top")
CORNERS = ("ss", "ff")
TILES = 16

# Registers on port paths must lie within 5% of the period or 30 ps of the
# mean arrival, whichever is wider (the specification's limit on ASAP7).
PORT_SKEW_PCT = 5.0
PORT_SKEW_PS = 30.0


# How the top's wires were found, as its parasitics file names it
WIRES = {
    "extracted": "extracted from the routed top",
    "extracted_over_faults": "EXTRACTED over the opens and shorts of a routed top that is not clean, "
                             "so these figures are no sign-off figures",
    "global_routes": "ESTIMATED from the global routes: the top is not routed, "
                     "so these figures are no sign-off figures",
    "placement": "ESTIMATED from the placement: the top is not routed, "
                 "so these figures are no sign-off figures",
}

def read_arrivals(path):
    session = {"clock": {}, "register": {}, "tile": {}, "feeds": {}, "takes": {}}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            kind = fields[0]
            if kind == "clock":
                session["clock"][fields[1]] = float(fields[2])
            elif kind == "register":
                clock, pin, early, late = fields[1], fields[2], float(fields[3]), float(fields[4])
                session["register"][pin] = (clock, (early + late) / 2)
            elif kind == "tile":
                early, late, slew_min, slew_max = map(float, fields[2:6])
                session["tile"][fields[1]] = ((early + late) / 2, (slew_min + slew_max) / 2)
            else:
                session[kind].setdefault(fields[1], []).append(fields[2])
    return session


# ---------------------------------------------------------------------------
# Tile insertion delay from its timing view
# ---------------------------------------------------------------------------
def group_body(text, start):
    """Text of the brace group that opens at or after start."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced group")


def numbers(text):
    return [float(value) for value in re.sub(r"[\"\\\s]", "", text).split(",")]


def clock_tree_tables(path):
    """{min, max}: (slews, delays) of the rising clock tree path at pin clk."""
    text = open(path).read()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        body = group_body(text, match.end())
        index = re.search(r"index_1\s*\(([^)]*)\)", body)
        if index:
            templates[match.group(1)] = numbers(index.group(1))
    pin = re.search(r'pin\(\s*"?clk"?\s*\)', text)
    if not pin:
        raise ValueError("%s has no pin clk" % path)
    body = group_body(text, pin.end())
    tables = {}
    for match in re.finditer(r"timing\s*\(\s*\)", body):
        timing = group_body(body, match.end())
        kind = re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", timing)
        rise = re.search(r"cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)", timing)
        if kind and rise:
            tables[kind.group(1)] = (templates[rise.group(1)], numbers(rise.group(2)))
    if set(tables) != {"min", "max"}:
        raise ValueError("%s has no min and max clock tree path at clk" % path)
    return tables


def interpolate(table, slew):
    slews, delays = table
    at = min(max(bisect.bisect_left(slews, slew), 1), len(slews) - 1)
    x0, x1, y0, y1 = slews[at - 1], slews[at], delays[at - 1], delays[at]
    return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


def insertion(tables, slew):
    return (interpolate(tables["min"], slew) + interpolate(tables["max"], slew)) / 2


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with one LEVEL_CORNER folder a session")
    parser.add_argument("--views", required=True, help="folder of the tile's timing views")
    parser.add_argument("--parasitics", required=True, help="parasitics.txt of the top")
    parser.add_argument("--pending", default=PENDING, help="pending list of the project's own rows")
    args = parser.parse_args()

    sessions = {}
    tables = {}
    try:
        with open(args.parasitics) as handle:
            wires = dict(line.split(None, 1) for line in handle if line.strip())
        for level in LEVELS:
            for corner in CORNERS:
                sessions[level, corner] = read_arrivals(os.path.join(args.folder, "%s_%s" % (level, corner),
                                                                     "arrivals.txt"))
        for corner in CORNERS:
            tables[corner] = clock_tree_tables(os.path.join(args.views, "trf_tile_%s.lib" % corner))
        top_wires = wires["wires"].strip()
        print("top database  %s (sha256 %s)" % (wires["database"].strip(), wires["sha256"].strip()))
    except (OSError, KeyError, ValueError, IndexError) as error:
        print("clock_report: cannot run: %s" % error)
        return 1
    print("top wires     %s" % WIRES.get(top_wires, "of unknown kind %s" % top_wires))
    print("tile wires    extracted from the routed tile")
    print()

    # A row in the pending list covers the offsets from the tiles' mean
    # arrivals alone, each up to the row's figure.
    failures = []
    offsets_over = []

    # Insertion delay and skew at the registers
    print("Clock arrival at the registers (ps), midway between early and late, func")
    print("%-9s %-6s %-9s %9s %8s %8s %8s %8s" % ("level", "corner", "clock", "registers",
                                                   "min", "mean", "max", "skew"))
    for (level, corner), session in sessions.items():
        for clock in session["clock"]:
            times = [time for name, time in session["register"].values() if name == clock]
            if not times:
                failures.append("%s/%s: no registers on %s" % (level, corner, clock))
                continue
            print("%-9s %-6s %-9s %9d %8.1f %8.1f %8.1f %8.1f" % (
                level, corner, clock, len(times), min(times), statistics.mean(times), max(times),
                max(times) - min(times)))
    print()

    # Tile pins against the spine registers on the tile ports
    for corner in CORNERS:
        session = sessions["trf_top", corner]
        limit = max(PORT_SKEW_PCT / 100 * session["clock"]["clk"], PORT_SKEW_PS)
        if len(session["tile"]) != TILES:
            failures.append("%s: %d tile instances, not %d" % (corner, len(session["tile"]), TILES))
        print("Tiles at %s: register arrival inside the tile (pin plus view) against the spine "
              "registers on its ports, limit %.1f ps" % (corner.upper(), limit))
        print("%-11s %7s %7s %7s %6s %6s %8s %8s  %s" % ("instance", "pin", "view", "tile", "feeds",
                                                      "takes", "early", "late", "verdict"))
        for tile in sorted(session["tile"]):
            pin, slew = session["tile"][tile]
            inside = insertion(tables[corner], slew)
            mean = pin + inside
            registers = session["feeds"].get(tile, []) + session["takes"].get(tile, [])
            if not registers:
                failures.append("%s/%s: no spine registers on its ports" % (tile, corner))
                continue
            offsets = [session["register"][register][1] - mean for register in registers]
            worst, register = max(zip(offsets, registers), key=lambda pair: abs(pair[0]))
            verdict = "ok" if abs(worst) <= limit else "FAIL"
            if verdict == "FAIL":
                offsets_over.append(("%s/%s: %s" % (tile, corner, register), worst))
                failures.append("%s/%s: %s is %+.1f ps from the tile's mean arrival" % (
                    tile, corner, register, worst))
            print("%-11s %7.1f %7.1f %7.1f %6d %6d %+8.1f %+8.1f  %s" % (
                tile, pin, inside, mean, len(session["feeds"].get(tile, [])),
                len(session["takes"].get(tile, [])), min(offsets), max(offsets), verdict))
        print()

    for failure in failures:
        print("    " + failure)
    try:
        figure = pending_figure(KEY, "ps", args.pending)
    except PendingError as error:
        print("clock_report: FAIL: %s" % error)
        return 1
    if failures and figure is not None:
        if len(offsets_over) < len(failures):
            print("clock_report: FAIL: %s lists %s, which covers port skew only" % (args.pending, KEY))
            return 1
        beyond = [(item, offset) for item, offset in offsets_over if not abs(offset) <= figure]
        if beyond:
            item, offset = max(beyond, key=lambda pair: math.inf if math.isnan(pair[1]) else abs(pair[1]))
            print("clock_report: FAIL: %s is %+.1f ps from the tile's mean arrival, beyond the %g ps "
                  "that %s lists for %s" % (item, offset, figure, args.pending, KEY))
            return 1
        print("clock_report: OPEN (listed in %s: %s)" % (args.pending, pending_reason(KEY, args.pending)))
        return 0
    if not failures and figure is not None:
        print("clock_report: FAIL: %s lists %s, which passes; remove the row" % (args.pending, KEY))
        return 1
    print("clock_report: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
