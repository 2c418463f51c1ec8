#!/usr/bin/env python3
# ===========================================================================
# vt_share.py : SLVT share of cells at each level
# ===========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pending import PENDING, PendingError, pending_figure, pending_reason  # noqa: E402

KEY = "vt_share"

# A standard cell of the kit, with its threshold flavour as suffix
CELL = re.compile(r"^\s*([A-Za-z]\w*_ASAP7_75t_([A-Z]+))\s+\S")
MACRO = re.compile(r"^\s*(trf_tile)\s+\S")

# Taps, fill and decaps have no function and are not counted.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SLVT = "SL"


def count(path):
    cells = slvt = tiles = 0
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if match:
                if match.group(1).startswith(PHYSICAL):
                    continue
                cells += 1
                slvt += match.group(2) == SLVT
            elif MACRO.match(line):
                tiles += 1
    return cells, slvt, tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="final netlist of trf_tile")
    parser.add_argument("--top", required=True, help="final netlist of trf_top")
    parser.add_argument("--max-pct", type=float, required=True)
    parser.add_argument("--pending", default=PENDING, help="pending list of the project's own rows")
    args = parser.parse_args()

    try:
        tile_cells, tile_slvt, _ = count(args.tile)
        top_cells, top_slvt, tiles = count(args.top)
    except OSError as error:
        print("vt_share: cannot run: %s" % error)
        return 1
    if not tile_cells or not top_cells or not tiles:
        print("vt_share: cannot run: %d tile cells, %d top cells, %d tile instances"
              % (tile_cells, top_cells, tiles))
        return 1

    rows = [
        ("trf_tile", args.tile, tile_cells, tile_slvt),
        ("trf_top", args.top, top_cells, top_slvt),
        ("design (%d tiles)" % tiles, "", top_cells + tiles * tile_cells, top_slvt + tiles * tile_slvt),
    ]
    failed = []
    worst = 0.0
    print("%-20s %9s %9s %8s  %s" % ("level", "cells", "slvt", "share", "netlist"))
    for name, path, cells, slvt in rows:
        share = 100.0 * slvt / cells
        verdict = "ok" if share <= args.max_pct else "FAIL"
        if verdict == "FAIL":
            failed.append(name)
            worst = max(worst, share)
        print("%-20s %9d %9d %7.2f%%  %s %s" % (name, cells, slvt, share, verdict, path))
    print("limit: SLVT at most %.0f%% of cells" % args.max_pct)

    # A listed row covers a share up to its own figure, in percent
    reason = pending_reason(KEY, args.pending)
    if failed and reason is not None:
        try:
            figure = pending_figure(KEY, "%", args.pending)
        except PendingError as error:
            print("vt_share: FAIL: %s" % error)
            return 1
        if worst > figure:
            print("vt_share: FAIL: %s SLVT share %.2f%% is above the %g%% that %s lists"
                  % (", ".join(failed), worst, figure, args.pending))
            return 1
        print("vt_share: OPEN (%s listed in %s: %s)" % (", ".join(failed), args.pending, reason))
        return 0
    if not failed and reason is not None:
        print("vt_share: FAIL: %s lists %s, which passes; remove the row" % (args.pending, KEY))
        return 1
    print("vt_share: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
