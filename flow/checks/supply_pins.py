#!/usr/bin/env python3
# ===========================================================================
# supply_pins.py : a drop-in layout's supply pins and top straps against
#                  the layout that it replaces
# ===========================================================================
# Sign-off's frozen check compares signal pins only. A layout that replaces
# another in the same floorplan must keep its supply pins too, and where
# the chip's bumps feed straps above the block's own grid, those straps.
# This check reads two DEFs and compares, for each supply net (USE POWER
# or GROUND):
#   pins   every shape of its pins in the PINS section, as absolute
#          rectangles on their layers
#   wires  every wire and via of its special wiring on the layers named
#          by --layers, as written (layer, width, shape, points, via)
# Anything that differs, a supply net that one side lacks, an empty side
# or a line that cannot be read fails.
#
#   supply_pins.py --start RELEASED.def --final NEW.def [--layers M8 M9]

import argparse
import collections
import re
import sys


class DefError(Exception):
    pass


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    end = re.search(r"^END %s" % name, text, re.M)
    if not start or not end:
        raise DefError("no %s section" % name)
    return text[start.end():end.start()]


def supply_pins(text):
    """{net: Counter of (layer, x0, y0, x1, y1)} of every supply pin shape"""
    pins = collections.defaultdict(collections.Counter)
    for entry in section(text, "PINS").split(";"):
        entry = entry.strip()
        if not entry:
            continue
        head = re.match(r"- (\S+) \+ NET (\S+)", entry)
        if not head:
            raise DefError("unread pin entry: %s" % entry[:80])
        if not re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        net = head.group(2)
        # A pin may hold several ports, each with its shapes and place
        for port in re.split(r"\+ PORT", entry)[1:]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                raise DefError("supply pin of %s has a port without a place" % net)
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient != "N":
                raise DefError("supply pin of %s has orientation %s" % (net, orient))
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not shapes:
                raise DefError("supply pin of %s has a port without shapes" % net)
            for layer, x0, y0, x1, y1 in shapes:
                pins[net][(layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1))] += 1
    return pins


def special_wires(text, layers):
    """{net: Counter of wire strings} of the supply nets' special wiring on
    the layers named"""
    wires = collections.defaultdict(collections.Counter)
    nets = {}
    for entry in section(text, "SPECIALNETS").split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        head = re.match(r"- (\S+)", entry)
        if not head:
            raise DefError("unread special net: %s" % entry[:80])
        net = head.group(1)
        use = re.search(r"\+ USE (\w+)", entry)
        nets[net] = use.group(1) if use else ""
        for chunk in re.split(r" (?:\+ ROUTED|NEW) ", " " + entry)[1:]:
            chunk = re.split(r" \+ USE | \+ (?:FIXED|COVER|SHIELD) ", chunk)[0].strip()
            parts = chunk.split()
            if len(parts) < 3:
                raise DefError("unread wire of %s: %s" % (net, chunk))
            if parts[0] not in layers:
                continue
            # Resolve '*' in points, which repeat the coordinate before
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", chunk)
            resolved = []
            last = None
            for px, py in points:
                x = last[0] if px == "*" else px
                y = last[1] if py == "*" else py
                last = (x, y)
                resolved.append("%s %s" % (x, y))
            shape = re.search(r"\+ SHAPE (\w+)", chunk)
            via = re.search(r"\)\s+(\S+)\s*$", chunk)
            wires[net]["%s %s %s | %s | %s" % (parts[0], parts[1], shape.group(1) if shape else "",
                                                 " / ".join(resolved), via.group(1) if via else "")] += 1
    return wires, nets


def compare(label, start, final):
    problems = []
    for net in sorted(set(start) | set(final)):
        if net not in start or net not in final:
            problems.append("%s: supply net %s only in the %s layout" % (label, net, "final" if net in final else "start"))
            continue
        lost = start[net] - final[net]
        added = final[net] - start[net]
        if lost or added:
            example = next(iter(lost or added))
            problems.append("%s: %s differs, %d shapes lost and %d added, such as %s" % (
                label, net, sum(lost.values()), sum(added.values()), example))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the layout that replaces it")
    parser.add_argument("--layers", nargs="*", default=[], help="layers whose supply wiring must stay")
    args = parser.parse_args()
    try:
        texts = [open(path).read() for path in (args.start, args.final)]
        pins = [supply_pins(text) for text in texts]
        if not pins[0] or not pins[1]:
            raise DefError("a layout has no supply pin")
        problems = compare("pins", *pins)
        summary = "pins: %s" % ", ".join("%s %d shapes" % (net, sum(shapes.values()))
                                         for net, shapes in sorted(pins[1].items()))
        if args.layers:
            wired = [special_wires(text, set(args.layers)) for text in texts]
            supplies = [{net: wires for net, wires in w.items() if nets.get(net) in ("POWER", "GROUND")}
                        for w, nets in wired]
            if not any(supplies[0].values()) or not any(supplies[1].values()):
                raise DefError("a layout has no supply wiring on %s" % " ".join(args.layers))
            problems += compare("wires", *supplies)
            summary += "; wires on %s: %s" % (" ".join(args.layers), ", ".join(
                "%s %d" % (net, sum(w.values())) for net, w in sorted(supplies[1].items())))
    except (OSError, DefError) as error:
        print("supply_pins: FAIL: cannot run: %s" % error)
        return 1
    print(summary)
    for problem in problems[:20]:
        print("    " + problem)
    print("supply_pins: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
