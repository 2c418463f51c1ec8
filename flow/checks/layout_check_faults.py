#!/usr/bin/env python3
# ===========================================================================
# layout_check_faults.py : the layout check must fail on broken DEFs
# ===========================================================================

import os
import re
import subprocess
import sys

CHECK = "flow/checks/layout_check.py"


def move_pin_north(text):
    """bc_valid leaves the spine edge for the north edge."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    top = int(die.group(4))
    middle = int(die.group(3)) // 2
    pin = re.search(r"(    - bc_valid \+ NET .*?\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)", text, re.S)
    y = top - int(pin.group(5))
    return text[:pin.start()] + pin.group(1) + "%d %d" % (middle, y) + pin.group(8) + text[pin.end():]


def register_scan_enable(text):
    """One SE pin is fed from a flop output, as if scan_en were registered."""
    se = re.search(r"\( (\S+) SE \)", text)
    text = text[:se.start()] + text[se.end():]
    qn = re.search(r"^    - \S+ \( \S+\$_DFF\S* QN \)", text, re.M)
    return text[:qn.end()] + " ( %s SE )" % se.group(1) + text[qn.end():]


def break_chain(text):
    """One SI pin is taken off its chain."""
    si = re.search(r" \( \S+ SI \)", text)
    return text[:si.start()] + text[si.end():]


def turn_east_tile(text):
    """u_tile_e3 is placed R0, with its pins away from the spine."""
    return re.sub(r"(- u_tile_e3 trf_tile \+ \w+ \( -?\d+ -?\d+ \) )FN", r"\1N", text)


def widen_channel(text):
    """u_tile_w7 moves 10 um south of its place, off the die's edge."""
    def move(match):
        return "%s%d %d%s" % (match.group(1), int(match.group(2)), int(match.group(3)) - 10000, match.group(4))
    return re.sub(r"(- u_tile_w7 trf_tile \+ \w+ \( )(-?\d+) (-?\d+)( \) )", move, text)


def move_pin_south(text):
    """cand_jet_valid leaves the north edge for the south edge."""
    pin = re.search(r"(    - cand_jet_valid \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\S+)( ;)", text, re.S)
    return text[:pin.start()] + pin.group(1) + "%s 0%s" % (pin.group(2), pin.group(4)) + "FS" + pin.group(6) + text[pin.end():]


FAULTS = {
    "trf_tile": [
        ("pin_north", move_pin_north, "pin_edge"),
        ("registered_scan_en", register_scan_enable, "scan_enable"),
        ("broken_chain", break_chain, "scan_chains"),
    ],
    "trf_top": [
        ("turned_tile", turn_east_tile, "top_macros"),
        ("wide_channel", widen_channel, "top_channels"),
        ("pin_south", move_pin_south, "top_pin_sides"),
        ("broken_chain", break_chain, "top_scan_chains"),
    ],
}


def main():
    level = sys.argv[1] if len(sys.argv) > 1 else "trf_tile"
    placed = "build/%s/place/%s.def" % (level, level)
    out = "build/%s/checks" % level
    os.makedirs(out, exist_ok=True)
    with open(placed) as handle:
        clean = handle.read()

    missed = 0
    for name, fault, rule in FAULTS[level]:
        path = os.path.join(out, name + ".def")
        broken = fault(clean)
        if broken == clean:
            print("MISSED  %-20s the fault changed nothing" % name)
            missed += 1
            continue
        with open(path, "w") as handle:
            handle.write(broken)
        result = subprocess.run([sys.executable, CHECK, level, "--placed", path],
                                capture_output=True, text=True)
        caught = result.returncode == 1 and re.search(r"^FAIL\s+%s\s" % rule, result.stdout, re.M)
        line = next((l for l in result.stdout.splitlines() if l.startswith("FAIL")), "no rule failed")
        print("%-7s %-20s %s" % ("CAUGHT" if caught else "MISSED", name, line))
        missed += not caught
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
