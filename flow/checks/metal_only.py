#!/usr/bin/env python3
"""Cells of a metal-only change against its base, from two DEFs.

Every component of the base (cells, fillers, taps, macros) must stand in
the final DEF with the same master, place, orientation and status, and the
final DEF may hold no other. Prints each difference and exits 1 on any.

    metal_only.py --base BASE.def --final FINAL.def
    metal_only.py --base BASE.def --final FINAL.def --plant BAD.def

--plant writes a copy of FINAL with its first spare cell moved by one site
and its second resized, for the check's own fault run.
"""

import argparse
import re
import sys

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s*(?:\+\s*SOURCE\s+\S+\s*)?"
    r"(?:\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?\s*(?:\+[^;]*)?;\s*$")


def components(path):
    """name -> (master, status, x, y, orient), with the raw lines."""
    table, lines = {}, []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                continue
            if not inside:
                continue
            lines.append(line)
            match = COMPONENT.match(line)
            if not match:
                raise SystemExit("metal_only: unparsed component line in %s: %s" % (path, line.strip()))
            name, master, status, x, y, orient = match.groups()
            table[name] = (master, status, x, y, orient)
    if not table:
        raise SystemExit("metal_only: no COMPONENTS section in %s" % path)
    return table


def plant(final, out):
    with open(final) as handle:
        text = handle.read()
    spares = [m for m in re.finditer(r"^(\s*-\s+)(spare_\S+)(\s+)(\S+)(.*?\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$",
                                     text, re.M)]
    if len(spares) < 2:
        raise SystemExit("metal_only: fewer than two spare cells to plant faults on")
    first, second = spares[0], spares[1]
    moved = "%s%s%s%s%s%d%s" % (first.group(1), first.group(2), first.group(3), first.group(4),
                                first.group(5), int(first.group(6)) + 54, first.group(7))
    master = second.group(4)
    bigger = re.sub(r"x(\d+)_ASAP7", lambda m: "x%d_ASAP7" % (int(m.group(1)) + 1), master, count=1)
    resized = "%s%s%s%s%s%s%s" % (second.group(1), second.group(2), second.group(3), bigger,
                                  second.group(5), second.group(6), second.group(7))
    text = text[:first.start()] + moved + text[first.end():second.start()] + resized + text[second.end():]
    with open(out, "w") as handle:
        handle.write(text)
    print("metal_only: planted %s moved by 54 dbu and %s resized to %s in %s"
          % (first.group(2), second.group(2), bigger, out))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--plant")
    args = parser.parse_args()
    if args.plant:
        plant(args.final, args.plant)
        return 0

    base, final = components(args.base), components(args.final)
    faults = 0
    for name, (master, status, x, y, orient) in sorted(base.items()):
        if name not in final:
            print("metal_only: %s removed" % name)
            faults += 1
            continue
        f_master, f_status, f_x, f_y, f_orient = final[name]
        if f_master != master:
            print("metal_only: %s resized, %s to %s" % (name, master, f_master))
            faults += 1
        if (f_x, f_y) != (x, y):
            print("metal_only: %s moved, (%s %s) to (%s %s)" % (name, x, y, f_x, f_y))
            faults += 1
        if f_orient != orient or f_status != status:
            print("metal_only: %s turned or unfixed, %s %s to %s %s" % (name, status, orient, f_status, f_orient))
            faults += 1
    for name in sorted(set(final) - set(base)):
        print("metal_only: %s added (%s)" % (name, final[name][0]))
        faults += 1
    print("metal_only: %d components of the base, %d in the final layout, %d differences"
          % (len(base), len(final), faults))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
