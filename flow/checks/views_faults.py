#!/usr/bin/env python3
# ===========================================================================
# views_faults.py : bad hand-off views for the read-back check
# ===========================================================================

import argparse
import re
import sys


def move_pin(source, target, pin, distance):
    """A LEF whose pin has every shape moved along x (um)."""
    inside = False
    moved = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            words = line.split()
            if words[:2] == ["PIN", pin]:
                inside = True
            elif words[:2] == ["END", pin]:
                inside = False
            elif inside and words and words[0] == "RECT":
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                indent = line[:len(line) - len(line.lstrip())]
                line = "%sRECT  %.3f %.3f %.3f %.3f ;\n" % (indent, x1 + distance, y1, x2 + distance, y2)
                moved += 1
            out.write(line)
    print("views_faults: %d shapes of %s moved %.3f um in %s" % (moved, pin, distance, target))
    return 0 if moved else 1


def shift_arc(source, target, pin, arc, delay):
    """A timing view whose arc of one pin is larger by delay (ps)."""
    text = open(source).read()
    start = re.search(r'pin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if start is None:
        print("views_faults: no pin %s in %s" % (pin, source))
        return 1
    end = re.compile(r'\n\s*(pin|bus)\s*\(').search(text, start.end())
    end = end.start() if end else len(text)
    body = text[start.end():end]
    group = re.search(r"timing_type\s*:\s*%s;" % arc, body)
    if group is None:
        print("views_faults: no %s arc on %s in %s" % (arc, pin, source))
        return 1
    stop = body.find("timing()", group.end())
    stop = stop if stop >= 0 else len(body)

    def shift(match):
        rows = ['"%s"' % ",".join("%g" % (float(value) + delay) for value in row.split(","))
                for row in re.findall(r'"([^"]*)"', match.group(1))]
        return "values(%s)" % (",\\\n ".join(rows))

    changed, tables = re.subn(r"values\s*\(((?:\s*\"[^\"]*\"\s*,?\s*\\?\s*)+)\)", shift, body[group.end():stop])
    body = body[:group.end()] + changed + body[stop:]
    with open(target, "w") as out:
        out.write(text[:start.end()] + body + text[end:])
    print("views_faults: %d %s tables of %s made %g ps larger in %s" % (tables, arc, pin, delay, target))
    return 0 if tables else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("move-pin")
    lef.add_argument("source")
    lef.add_argument("target")
    lef.add_argument("--pin", required=True)
    lef.add_argument("--distance-um", type=float, default=1.0)
    lib = commands.add_parser("shift-arc")
    lib.add_argument("source")
    lib.add_argument("target")
    lib.add_argument("--pin", required=True)
    lib.add_argument("--arc", default="setup_rising")
    lib.add_argument("--delay-ps", type=float, default=20.0)
    args = parser.parse_args()

    if args.command == "move-pin":
        return move_pin(args.source, args.target, args.pin, args.distance_um)
    return shift_arc(args.source, args.target, args.pin, args.arc, args.delay_ps)


if __name__ == "__main__":
    sys.exit(main())
