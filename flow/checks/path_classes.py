#!/usr/bin/env python3
# ===========================================================================
# path_classes.py : worst setup endpoints of a stage, sorted by path class
# ===========================================================================
# Reads the endpoints.txt that each layout stage writes (slack in ps,
# startpoint, endpoint; the worst endpoints of each path group) and gives,
# for each path class of the level, the count of endpoints read, the worst
# slack, the count below zero and their sum. A class with no endpoint in
# the file is shown as such, since the file holds only the worst ones.
#
#   path_classes.py LEVEL STAGE_FOLDER [STAGE_FOLDER ...] [--margin PS]
#
# LEVEL is tile or top. With --margin, each slack is also given less PS
# (the release's slack less the grade's 43 ps, say).

import argparse
import os
import re
import sys

# (class, startpoint pattern, endpoint pattern), first match wins; None
# matches anything. Ports have no '/' in their name.
TILE_CLASSES = [
    ("accumulator loop", None, r"u_acc\."),
    ("tile port registers", r"^[^/]+$", None),
    ("tile port registers", None, r"^[^/]+$"),
    ("tile lanes", None, r"^g_lane\["),
    ("tile lanes", r"^g_lane\[", None),
    ("tile buffer and drain", None, None),
]

TOP_CLASSES = [
    ("candidate and accept inputs", r"^(cand_|l1a_)", None),
    ("AXI4-Lite", r"^(axil_|u_axil|u_regs)", None),
    ("AXI4-Lite", None, r"^(axil_|u_axil|u_regs)"),
    ("fire and response stages", None, r"^(fire_|rdo_)"),
    ("tile ports, inputs", None, r"^u_tile_[ew]\d/"),
    ("tile ports, outputs", r"^u_tile_[ew]\d/", r"^(g_\w+\[\d+\]\.)*u_ret_stage"),
    ("return stages in the strip", None, r"^(g_\w+\[\d+\]\.)*u_ret_stage|^u_union"),
    ("broadcast and delay stages", None, r"^(g_\w+\[\d+\]\.)*u_(bc|cfg)_stage|^u_broadcast|^u_(cmd|orbit)_"),
    ("candidate and accept inputs", None, r"^u_(input|sorter|l1a_stage)"),
    ("SRAM read stages", None, r"^u_rd_stage"),
    ("fire and response stages", None, r"^u_(fire|rsp|req)_stage|^u_readout"),
    ("SRAM block", None, r"^u_(sram|ring|wr_stage)"),
    ("tile ports, outputs", r"^u_tile_[ew]\d/", None),
    ("other", None, None),
]


def classify(rules, start, end):
    for name, start_pattern, end_pattern in rules:
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    raise ValueError("no class for %s -> %s" % (start, end))


def read_endpoints(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 3:
                raise ValueError("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
            rows.append((float(parts[0]), parts[1], parts[2]))
    if not rows:
        raise ValueError("%s holds no endpoint" % path)
    return rows


def table(level, folder, margin):
    rules = TILE_CLASSES if level == "tile" else TOP_CLASSES
    names = []
    for name, _, _ in rules:
        if name not in names:
            names.append(name)
    worst = {}
    seen = {}
    for slack, start, end in read_endpoints(os.path.join(folder, "endpoints.txt")):
        name = classify(rules, start, end)
        # One line per endpoint: a later group's line for the same endpoint
        # counts only if it is worse
        if end in seen and seen[end][0] <= slack:
            continue
        seen[end] = (slack, name, start)
    for end, (slack, name, start) in seen.items():
        entry = worst.setdefault(name, {"count": 0, "worst": None, "failing": 0, "tns": 0.0, "path": ""})
        entry["count"] += 1
        if entry["worst"] is None or slack < entry["worst"]:
            entry["worst"] = slack
            entry["path"] = "%s -> %s" % (start, end)
        if slack - margin < 0:
            entry["failing"] += 1
            entry["tns"] += slack - margin
    print("%s (%s)%s" % (folder, level, "" if not margin else ", slack less %.1f ps" % margin))
    print("  %-30s %9s %10s %9s %11s  %s" % ("class", "endpoints", "worst ps", "below 0", "sum ps", "worst path"))
    for name in names:
        entry = worst.get(name)
        if entry is None:
            print("  %-30s %9s" % (name, "none read"))
            continue
        print("  %-30s %9d %10.1f %9d %11.1f  %s" % (name, entry["count"], entry["worst"] - margin,
                                                   entry["failing"], entry["tns"], entry["path"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=("tile", "top"))
    parser.add_argument("folders", nargs="+", help="stage folders that hold endpoints.txt")
    parser.add_argument("--margin", type=float, default=0.0, help="ps taken off every slack")
    args = parser.parse_args()
    try:
        for folder in args.folders:
            table(args.level, folder, args.margin)
    except (OSError, ValueError) as error:
        print("path_classes: FAIL: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
