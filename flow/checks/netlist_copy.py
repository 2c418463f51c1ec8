#!/usr/bin/env python3
# ===========================================================================
# netlist_copy.py : netlist copy for the equivalence check
# ===========================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    return name.strip().lstrip("\\").strip()


def module_span(text, top):
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        sys.exit("netlist_copy: no module %s" % top)
    return start.start(), text.index("endmodule", start.start())


# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------
def remove_ports(text, names):
    """Turn outputs into wires and drop them from the header."""
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in names]
    if len(ports) - len(kept) != len(names):
        sys.exit("netlist_copy: ports not in the header: %s" % " ".join(sorted(set(names) - set(ports))))
    text = text[:header.start(1)] + "\n    " + ",\n    ".join(kept) + text[header.end(1):]
    for name in names:
        text, count = re.subn(r"^(\s*)output(\s*\[\d+:\d+\])?\s+%s\s*;" % re.escape(name),
                              r"\1wire\2 %s;" % name, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("netlist_copy: %s is not an output" % name)
    return text


# ---------------------------------------------------------------------------
# Box pins
# ---------------------------------------------------------------------------
def reference_pins(path, top, cell, pin):
    text = open(path).read()
    start, end = module_span(text, top)
    pins = {}
    for master, name, body in INSTANCE.findall(text[start:end]):
        if master == cell:
            pins[plain(name)] = dict(PIN.findall(body)).get(pin, "")
    return pins


def connect_as_reference(text, top, reference, cell, pin):
    """Connect one pin of every instance of a cell as the reference does."""
    wanted = reference_pins(reference, top, cell, pin)
    if not wanted:
        sys.exit("netlist_copy: the reference has no %s" % cell)
    start, end = module_span(text, top)
    pieces = []
    position = start
    done = set()
    for match in INSTANCE.finditer(text, start, end):
        master, name, body = match.groups()
        if master != cell:
            continue
        name = plain(name)
        if name not in wanted:
            sys.exit("netlist_copy: %s is not in the reference" % name)
        body, count = re.subn(r"\.%s\(([^()]*)\)" % pin, ".%s(%s)" % (pin, wanted[name]), body)
        if count != 1:
            sys.exit("netlist_copy: %s has no pin %s" % (name, pin))
        pieces.append(text[position:match.start(3)])
        pieces.append(body)
        position = match.end(3)
        done.add(name)
    pieces.append(text[position:])
    missing = set(wanted) - done
    if missing:
        sys.exit("netlist_copy: not in the netlist: %s" % " ".join(sorted(missing)))
    print("netlist_copy: %s.%s of %d instances connected as in the reference" % (cell, pin, len(done)))
    return "".join(pieces)


# ---------------------------------------------------------------------------
# Gate swap
# ---------------------------------------------------------------------------
def swap_gate(text, top, prefix, old, new):
    """Change the gate of kind old nearest to the registers under prefix."""
    start, end = module_span(text, top)
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text, start, end):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances[plain(name)] = (master, pins, match.start(1))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net.strip()] = plain(name)

    def sequential(master):
        return master.startswith(("DFF", "SDF", "ICG", "DHL", "DLL"))

    frontier = [name for name in sorted(instances)
                if name.startswith(prefix) and sequential(instances[name][0])]
    if not frontier:
        sys.exit("netlist_copy: no registers under %s" % prefix)
    seen = set(frontier)
    while frontier:
        following = []
        for name in frontier:
            master, pins, _ = instances[name]
            for pin in sorted(pins):
                if pin in OUTPUT_PINS or pin in ("CLK", "SE", "SI"):
                    continue
                source = driver.get(pins[pin].strip())
                if source is None or source in seen:
                    continue
                seen.add(source)
                source_master = instances[source][0]
                if sequential(source_master):
                    continue
                if source_master.startswith(old + "_"):
                    position = instances[source][2]
                    swapped = new + source_master[len(old):]
                    print("netlist_copy: %s %s is now %s" % (source_master, source, swapped))
                    return text[:position] + swapped + text[position + len(source_master):]
                following.append(source)
        frontier = following
    sys.exit("netlist_copy: no %s in the fan-in of %s" % (old, prefix))


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Copy a gate netlist for the equivalence check.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[], metavar="PORT")
    parser.add_argument("--reference", help="reference netlist for --pin-as-reference")
    parser.add_argument("--pin-as-reference", action="append", default=[], metavar="CELL.PIN")
    parser.add_argument("--swap-gate", nargs=3, metavar=("PREFIX", "OLD", "NEW"))
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.remove_port:
        text = remove_ports(text, args.remove_port)
    for item in args.pin_as_reference:
        if not args.reference:
            sys.exit("netlist_copy: --pin-as-reference needs --reference")
        cell, pin = item.split(".")
        text = connect_as_reference(text, args.top, args.reference, cell, pin)
    if args.swap_gate:
        text = swap_gate(text, args.top, *args.swap_gate)
    with open(args.copy, "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
