#!/usr/bin/env python3
# ===========================================================================
# levels_faults.py : bad inputs for the checks across levels
# ===========================================================================

import argparse
import re
import sys


def slvt_netlist(source, target, every):
    """Every n-th LVT cell of a netlist made its SLVT twin."""
    count = 0
    changed = 0
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            match = re.match(r"^(\s*\w+_ASAP7_75t_)L(\s)", line)
            if match and not line.lstrip().startswith(("TAPCELL", "FILLER", "DECAP")):
                count += 1
                if count % every == 0:
                    line = match.group(1) + "SL" + line[match.end() - 1:]
                    changed += 1
            out.write(line)
    print("levels_faults: %d of %d LVT cells made SLVT in %s" % (changed, count, target))


def late_view(source, target, delay):
    """A timing view whose clock tree paths are later by delay (ps)."""
    text = open(source).read()

    def shift(match):
        values = [float(value) + delay for value in match.group(1).split(",")]
        return 'values("%s")' % ",".join("%g" % value for value in values)

    pieces = []
    tables = 0
    position = 0
    for match in re.finditer(r"timing_type\s*:\s*(min|max)_clock_tree_path", text):
        end = min(index for index in (text.find("timing()", match.end()), text.find("pin(", match.end()),
                                      len(text)) if index >= 0)
        span, count = re.subn(r'values\("([^"]*)"\)', shift, text[match.end():end])
        pieces += [text[position:match.end()], span]
        tables += count
        position = end
    pieces.append(text[position:])
    with open(target, "w") as out:
        out.write("".join(pieces))
    print("levels_faults: %d clock tree path tables made %g ps later in %s" % (tables, delay, target))
    if tables == 0:
        sys.exit(1)


def move_supply(source, target, layer, dbu):
    """The first supply wire on LAYER, and the first shape of the first
    supply pin, moved by DBU in y"""
    with open(source) as handle:
        text = handle.read()
    wire = re.compile(r"(NEW %s \d+ \+ SHAPE STRIPE \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \))" % layer)
    found = wire.search(text)
    pins = text.index("\nPINS ")
    pin = re.compile(r"(- VDD \+ NET VDD[^;]*?\+ LAYER \S+ \( -?\d+ )(-?\d+)( \) \( -?\d+ )(-?\d+)( \))")
    shape = pin.search(text, pins)
    if not found or not shape:
        print("move-supply: no %s stripe or no VDD pin shape in %s" % (layer, source))
        sys.exit(1)
    def move(match):
        return "%s%d%s%d%s" % (match.group(1), int(match.group(2)) + dbu, match.group(3),
                               int(match.group(4)) + dbu, match.group(5))
    text = text[:found.start()] + move(found) + text[found.end():]
    shape = pin.search(text, text.index("\nPINS "))
    text = text[:shape.start()] + move(shape) + text[shape.end():]
    with open(target, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("slvt-netlist")
    netlist.add_argument("source")
    netlist.add_argument("target")
    netlist.add_argument("--every", type=int, default=3)
    view = commands.add_parser("late-view")
    view.add_argument("source")
    view.add_argument("target")
    view.add_argument("--delay-ps", type=float, default=60.0)
    supply = commands.add_parser("move-supply")
    supply.add_argument("source")
    supply.add_argument("target")
    supply.add_argument("--layer", default="M9")
    supply.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    if args.command == "move-supply":
        move_supply(args.source, args.target, args.layer, args.dbu)
    elif args.command == "slvt-netlist":
        slvt_netlist(args.source, args.target, args.every)
    else:
        late_view(args.source, args.target, args.delay_ps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
