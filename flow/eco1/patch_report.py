#!/usr/bin/env python3
# ===========================================================================
# patch_report.py : nets that a layout patch rerouted, and where
# ===========================================================================
"""Compare the routed nets of two DEFs of one block and list each net whose
wires changed, with its routed length before and after and whether its
wires enter a box (the strip between the SRAM columns).

Usage: patch_report.py START.def FINAL.def --box X1 Y1 X2 Y2 [--out FILE]
"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def routed_nets(path):
    """{net: (wiring text, [(x1, y1, x2, y2) segments in DBU])} of NETS."""
    nets = {}
    units = 1000
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        raise SystemExit(f"patch_report: {path} has no NETS section")
    for entry in re.split(r"\n\s*- ", text[start:end])[1:]:
        name = entry.split(None, 1)[0].replace("\\", "")
        wiring = ""
        index = entry.find("+ ROUTED")
        if index >= 0:
            wiring = " ".join(entry[index:].split())
        segments = []
        for statement in re.split(r"\+ ROUTED|\bNEW\b", wiring):
            points = []
            last = None
            for x, y in POINT.findall(statement):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                points.append((x, y))
                last = (x, y)
            for first, second in zip(points, points[1:]):
                segments.append((min(first[0], second[0]), min(first[1], second[1]),
                                 max(first[0], second[0]), max(first[1], second[1])))
            if len(points) == 1:
                segments.append((points[0][0], points[0][1], points[0][0], points[0][1]))
        nets[name] = (wiring, segments)
    return nets, units


def length(segments, units):
    return sum((x2 - x1) + (y2 - y1) for x1, y1, x2, y2 in segments) / units


def enters(segments, box):
    x1, y1, x2, y2 = box
    return any(a <= x2 and c >= x1 and b <= y2 and d >= y1 for a, b, c, d in segments)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--out")
    args = parser.parse_args()

    before, units = routed_nets(args.start)
    after, _ = routed_nets(args.final)
    box = [int(value * units) for value in args.box]
    lines = []
    changed = 0
    in_box = 0
    for name in sorted(set(before) | set(after)):
        old = before.get(name, ("", []))
        new = after.get(name, ("", []))
        if old[0] == new[0]:
            continue
        changed += 1
        strip = enters(old[1], box) or enters(new[1], box)
        in_box += strip
        kind = "new" if name not in before else "removed" if name not in after else "rerouted"
        lines.append("%-9s %-48s %9.1f %9.1f %s" % (kind, name, length(old[1], units), length(new[1], units),
                                                     "strip" if strip else ""))
    report = ["%-9s %-48s %9s %9s %s" % ("change", "net", "before", "after", "where")] + lines
    report.append("patch_report: %d nets changed their wires, %d of them in the box" % (changed, in_box))
    text = "\n".join(report) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(report[-1] + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
