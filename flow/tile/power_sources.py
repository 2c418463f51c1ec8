#!/usr/bin/env python3
# ===========================================================================
# power_sources.py : tile supply feed points for sign-off
# ===========================================================================

import argparse
import re
import sys

# The top joins each M6 strap of the tile from its M9 pairs, one stack a
# pair. Their place over a tile depends on the tile's column, so the first
# stack is taken half a pitch in from the tile's west edge.
TOP_SETTINGS = "flow/top/settings.tcl"


def top_setting(name):
    with open(TOP_SETTINGS) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+%s\s+(\S+)" % name, line)
            if match:
                return float(match.group(1))
    raise SystemExit("power_sources: %s has no %s" % (TOP_SETTINGS, name))


def straps(def_path, layer):
    """{net: [(x1, x2, y)]} of the horizontal stripes on layer, in um."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {}
    for block in section.split("\n    - ")[1:]:
        net = block.split()[0]
        for x1, y1, x2, y2 in re.findall(
                r"%s \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % layer, block):
            if y1 == y2:
                found.setdefault(net, []).append((int(x1) / units, int(x2) / units, int(y1) / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M6")
    args = parser.parse_args()

    pitch = top_setting("m9_pitch")
    gap = top_setting("m9_pair_gap")
    first = {"VDD": pitch / 2, "VSS": pitch / 2 + gap}

    found = straps(args.def_file, args.layer)
    for net in ("VDD", "VSS"):
        if net not in found:
            raise SystemExit("power_sources: no %s stripes of %s" % (args.layer, net))
        points = []
        for x1, x2, y in sorted(found[net], key=lambda strap: -strap[2]):
            x = first[net]
            while x <= x2:
                if x >= x1:
                    points.append('["%s", %.2f, %.3f]' % (args.layer, x, y))
                x += pitch
        print("sources.%s = [" % net)
        for start in range(0, len(points), 4):
            print("    " + ", ".join(points[start:start + 4]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
