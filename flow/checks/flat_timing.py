#!/usr/bin/env python3
# ===========================================================================
# flat_timing.py : flat timing of top and tiles against pending
# ===========================================================================

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pending import PENDING, PendingError, pending_figure, pending_reason  # noqa: E402

KEY = "flat_timing"
MODES = ("func", "shift")
CORNERS = ("ss", "ff")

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

def read_metrics(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder with one MODE_CORNER folder a session")
    parser.add_argument("--parasitics", required=True, help="parasitics.txt of the top")
    parser.add_argument("--pending", default=PENDING, help="pending list of the project's own rows")
    args = parser.parse_args()

    sessions = {}
    try:
        wires = read_metrics(args.parasitics)
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(args.folder, "%s_%s" % (mode, corner))
                sessions[mode, corner] = read_metrics(os.path.join(folder, "metrics.txt"))
        top_wires = wires["wires"]
        database = "%s (sha256 %s)" % (wires["database"], wires["sha256"])
    except (OSError, KeyError, ValueError) as error:
        print("flat_timing: cannot run: %s" % error)
        return 1

    # Parasitics
    print("top database  %s" % database)
    print("top wires     %s" % WIRES.get(top_wires, "of unknown kind %s" % top_wires))
    print("tile wires    extracted from the routed tile, read into each instance")
    print()

    # Setup and hold by mode and corner. A row in the pending list covers
    # the negative slacks alone, each down to the row's figure.
    failures = []
    slacks = []
    print("Setup and hold slack (ps); worst is the least slack, WNS the least below 0")
    print("%-6s %-6s %10s %10s %10s %10s %10s %10s" % ("mode", "corner", "setup WNS", "setup TNS",
                                                    "worst", "hold WNS", "hold TNS", "worst"))
    for (mode, corner), figures in sessions.items():
        if figures.get("top_wires") != top_wires:
            failures.append("%s/%s was timed on %s top wires" % (mode, corner, figures.get("top_wires")))
        print("%-6s %-6s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" % (
            mode, corner, float(figures["setup_wns_ps"]), float(figures["setup_tns_ps"]),
            float(figures["setup_worst_ps"]), float(figures["hold_wns_ps"]),
            float(figures["hold_tns_ps"]), float(figures["hold_worst_ps"])))
        for kind in ("setup", "hold"):
            worst = float(figures["%s_worst_ps" % kind])
            if not math.isfinite(worst):
                failures.append("%s/%s/%s slack is %s" % (kind, mode, corner, figures["%s_worst_ps" % kind]))
            elif worst < 0:
                slacks.append(("%s/%s/%s" % (kind, mode, corner), worst))
                failures.append("%s/%s/%s slack %.1f ps at %s endpoints" % (
                    kind, mode, corner, worst, figures["%s_failing_endpoints" % kind]))
    print()

    # Paths across the tile boundary
    print("Worst slack (ps) of the paths through the tiles' pins, spine to tile and tile to spine")
    print("%-6s %-6s %12s %12s %12s %12s" % ("mode", "corner", "setup into", "hold into",
                                            "setup out", "hold out"))
    for (mode, corner), figures in sessions.items():
        print("%-6s %-6s %12.1f %12.1f %12.1f %12.1f" % (
            mode, corner, float(figures["into_tiles_setup_ps"]), float(figures["into_tiles_hold_ps"]),
            float(figures["from_tiles_setup_ps"]), float(figures["from_tiles_hold_ps"])))
    print()

    for failure in failures:
        print("    " + failure)
    try:
        figure = pending_figure(KEY, "ps", args.pending)
    except PendingError as error:
        print("flat_timing: FAIL: %s" % error)
        return 1
    if failures and figure is not None:
        if len(slacks) < len(failures):
            print("flat_timing: FAIL: %s lists %s, which covers negative slack only" % (args.pending, KEY))
            return 1
        item, worst = min(slacks, key=lambda pair: pair[1])
        if worst < figure:
            print("flat_timing: FAIL: %s slack %.1f ps is below the %g ps that %s lists for %s" % (
                item, worst, figure, args.pending, KEY))
            return 1
        print("flat_timing: OPEN (listed in %s: %s)" % (args.pending, pending_reason(KEY, args.pending)))
        return 0
    if not failures and figure is not None:
        print("flat_timing: FAIL: %s lists %s, which passes; remove the row" % (args.pending, KEY))
        return 1
    print("flat_timing: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
