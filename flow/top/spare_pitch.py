#!/usr/bin/env python3
"""Leg delay and slew of a spare cell's detour, for the spare pitch.

A series gate that a metal-only change takes from a spare group turns one
net into two legs: the existing driver to the spare, and the spare to the
old sink. Neither driver can be resized. For each driver and leg length
this prints the driver's delay and the slew at the far pin, from the slow
Liberty tables at the driver's load (wire and one pin) and the wire's own
Elmore delay with the flow's per-micron resistance and capacitance.

    spare_pitch.py LIB [LIB ...] [--lengths 10,20,...]

The figures of the floorplan document's section 5 were made by this
script on the LVT SS libraries (make spare-pitch).
"""

import argparse
import gzip
import math
import re
import sys

# Per-micron signal wire of the flow's estimates (ohm, fF)
WIRE_R = 32.3151
WIRE_C = 0.173323

# Input slew at the driver (ps) and the sink's pin (fF): an x1 gate input
IN_SLEW = 40.0
PIN_C = 0.6

# Drivers: the weakest existing drivers that a change may tap, and the
# weakest spare gates of a group
DRIVERS = [
    ("INVx1_ASAP7_75t_L", "A", "Y", "weakest existing driver"),
    ("NAND2x1_ASAP7_75t_L", "A", "Y", "existing x1 gate"),
    ("DFFHQNx1_ASAP7_75t_L", "CLK", "QN", "register output"),
    ("AOI21x1_ASAP7_75t_L", "A1", "Y", "spare AOI21x1"),
    ("NOR2x1_ASAP7_75t_L", "A", "Y", "spare NOR2x1"),
    ("BUFx4_ASAP7_75t_L", "A", "Y", "spare BUFx4"),
]


def read_lib(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_block(text, name):
    start = text.find("cell (%s)" % name)
    if start < 0:
        return None
    depth, i = 0, text.index("{", start)
    for j in range(i, len(text)):
        if text[j] == "{":
            depth += 1
        elif text[j] == "}":
            depth -= 1
            if depth == 0:
                return text[i:j]
    raise ValueError("unterminated cell %s" % name)


def tables(arc_text, kind):
    """Every kind(template) { index_1, index_2, values } in an arc."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\w+\)\s*\{" % kind, arc_text):
        body = arc_text[match.end():arc_text.index("}", match.end())]
        numbers = [
            [float(x) for x in re.findall(r"[-0-9.eE+]+", group)]
            for group in re.findall(r'"([^"]*)"', body)
        ]
        index_1, index_2, values = numbers[0], numbers[1], numbers[2:]
        if len(values) == 1 and len(values[0]) == len(index_1) * len(index_2):
            flat = values[0]
            values = [flat[k * len(index_2):(k + 1) * len(index_2)] for k in range(len(index_1))]
        found.append((index_1, index_2, values))
    if not found:
        raise ValueError("no %s table" % kind)
    return found


def lookup(table, slew, load):
    index_1, index_2, values = table

    def bracket(axis, x):
        for k in range(len(axis) - 1):
            if x <= axis[k + 1]:
                return k
        return len(axis) - 2

    i, j = bracket(index_1, slew), bracket(index_2, load)
    x0, x1, y0, y1 = index_1[i], index_1[i + 1], index_2[j], index_2[j + 1]
    tx, ty = (slew - x0) / (x1 - x0), (load - y0) / (y1 - y0)
    v00, v01 = values[i][j], values[i][j + 1]
    v10, v11 = values[i + 1][j], values[i + 1][j + 1]
    return (v00 * (1 - tx) * (1 - ty) + v01 * (1 - tx) * ty
            + v10 * tx * (1 - ty) + v11 * tx * ty)


def arc_text(cell, related, output):
    pin = re.search(r"pin \(%s\)\s*\{" % re.escape(output), cell)
    if not pin:
        raise ValueError("no pin %s" % output)
    body = cell[pin.end():]
    for match in re.finditer(r"timing \(\)\s*\{", body):
        depth, end = 0, match.end() - 1
        for k in range(end, len(body)):
            if body[k] == "{":
                depth += 1
            elif body[k] == "}":
                depth -= 1
                if depth == 0:
                    break
        text = body[match.end():k]
        if re.search(r'related_pin\s*:\s*"%s"' % related, text):
            return text
    raise ValueError("no arc %s to %s" % (related, output))


def leg(arc, length):
    """Driver delay, wire delay and far-end slew (ps) of a leg of length um."""
    wire_c = WIRE_C * length
    wire_r = WIRE_R * length
    load = wire_c + PIN_C
    delay = max(lookup(t, IN_SLEW, load) for t in tables(arc, "cell_rise") + tables(arc, "cell_fall"))
    slew = max(lookup(t, IN_SLEW, load) for t in tables(arc, "rise_transition") + tables(arc, "fall_transition"))
    # Elmore delay of the distributed wire into the pin, in ps (ohm x fF = 1e-3 ps)
    elmore = wire_r * (wire_c / 2 + PIN_C) * 1e-3
    far = math.sqrt(slew ** 2 + (2.2 * elmore) ** 2)
    return delay, elmore, far


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--lengths", default="10,20,30,40,60,80,100,150,250")
    args = parser.parse_args()
    text = "\n".join(read_lib(path) for path in args.libs)
    lengths = [float(x) for x in args.lengths.split(",")]

    print("spare_pitch: leg of L um and one x1 pin, SS, input slew %.0f ps" % IN_SLEW)
    print("%-24s %-26s %6s %8s %8s %8s" % ("driver", "role", "L_um", "cell_ps", "wire_ps", "slew_ps"))
    for name, related, output, role in DRIVERS:
        cell = cell_block(text, name)
        if cell is None:
            print("spare_pitch: cell %s not in the libraries" % name, file=sys.stderr)
            return 1
        arc = arc_text(cell, related, output)
        for length in lengths:
            delay, elmore, far = leg(arc, length)
            print("%-24s %-26s %6.0f %8.1f %8.1f %8.1f" % (name, role, length, delay, elmore, far))
    return 0


if __name__ == "__main__":
    sys.exit(main())
