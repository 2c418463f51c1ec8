#!/usr/bin/env python3
# ===========================================================================
# levels_faults.py : bad inputs for the checks across levels
# ===========================================================================

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff")
TILES = ["u_tile_%s%d" % (side, row) for side in "ew" for row in range(8)]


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


# ---------------------------------------------------------------------------
# Small sessions with one miss, for the rows' figures
# ---------------------------------------------------------------------------
def write_lines(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_rows(folder, key, measured, exceeded, unit):
    """A pending list with a row at the measured figure, and one that it exceeds."""
    write_lines(os.path.join(folder, "met.pending"),
                ["%s  %g %s. Row at the planted miss." % (key, measured, unit)])
    write_lines(os.path.join(folder, "exceeded.pending"),
                ["%s  %g %s. Row that the planted miss exceeds." % (key, exceeded, unit)])


def write_parasitics(folder):
    write_lines(os.path.join(folder, "parasitics.txt"),
                ["database  planted.odb", "sha256    000000000000", "wires     extracted"])


def flat_sessions(folder, slack, row):
    """Flat sessions that meet timing but for func setup at SS."""
    for mode in MODES:
        for corner in CORNERS:
            setup = slack if (mode, corner) == ("func", "ss") else 20.0
            lines = ["mode %s" % mode, "corner %s" % corner, "top_wires extracted"]
            for kind, worst in (("setup", setup), ("hold", 5.0)):
                lines += ["%s_wns_ps %.1f" % (kind, min(0.0, worst)), "%s_tns_ps %.1f" % (kind, min(0.0, worst)),
                          "%s_worst_ps %.1f" % (kind, worst), "%s_failing_endpoints %d" % (kind, worst < 0)]
            for way in ("into_tiles", "from_tiles"):
                lines += ["%s_setup_ps %.1f" % (way, setup), "%s_hold_ps 5.0" % way]
            write_lines(os.path.join(folder, "%s_%s" % (mode, corner), "metrics.txt"), lines)
    write_parasitics(folder)
    write_rows(folder, "flat_timing", slack, row, "ps")


def group_sessions(folder, slack, row):
    """Accumulator group sessions that meet timing but for one instance's func setup at SS."""
    start = "u_lane0/u_acc/entry_reg[0]"
    end = "u_lane0/u_acc/entry_reg[1]"
    for mode in MODES:
        for check, corner, report in (("setup", "ss", "setup.rpt"), ("hold", "ff", "hold.rpt")):
            lines = ["# group accumulator, registers *u_acc*, %s %s" % (mode, corner)]
            for tile in TILES:
                figure = slack if (mode, check, tile) == ("func", "setup", "u_tile_e3") else 20.0
                lines.append("%-12s %-6s %9d %8.1f %6d %8.1f %8.1f %s/%s/CLK %s/%s/D" % (
                    tile, check, 96, figure, 12, 300.0, 20.0, tile, start, tile, end))
            write_lines(os.path.join(folder, "flat", "%s_%s" % (mode, corner), "accumulator.txt"), lines)
            write_lines(os.path.join(folder, "tile", "%s_%s" % (mode, corner), report), [
                "Startpoint: %s (rising edge-triggered flip-flop clocked by clk)" % start,
                "Endpoint: %s (rising edge-triggered flip-flop clocked by clk)" % end,
                "Path Group: accumulator",
                "Path Type: %s" % ("max" if check == "setup" else "min"),
                "",
                "  Delay    Time   Description",
                "-" * 40,
                "   0.0    0.0   clock clk (rise edge)",
                " 300.0  300.0 ^ %s/D (DFFHQNx1_ASAP7_75t_L)" % end,
                "        300.0   data arrival time",
                "",
                "  20.0   slack (MET)",
            ])
    write_rows(folder, "accumulator_group", slack, row, "ps")


def clock_sessions(folder, offset, row):
    """Clock arrivals with every tile's port registers at its mean arrival but one."""
    for corner in CORNERS:
        write_lines(os.path.join(folder, "arrivals", "trf_tile_%s" % corner, "arrivals.txt"), [
            "clock clk 709.00", "register clk u_lane0/u_acc/entry_reg[0]/CLK 50.00 50.00"])

        # A tile pin at 100 ps and 50 ps inside the view put the mean arrival at 150 ps
        lines = ["clock clk 709.00"]
        for tile in TILES:
            take = 150.0 + (offset if tile == "u_tile_e3" else 0.0)
            lines += ["tile %s 100.00 100.00 10.00 10.00" % tile,
                      "register clk u_spine/feed_%s_reg/CLK 150.00 150.00" % tile,
                      "register clk u_spine/take_%s_reg/CLK %.2f %.2f" % (tile, take, take),
                      "feeds %s u_spine/feed_%s_reg/CLK" % (tile, tile),
                      "takes %s u_spine/take_%s_reg/CLK" % (tile, tile)]
        write_lines(os.path.join(folder, "arrivals", "trf_top_%s" % corner, "arrivals.txt"), lines)

        write_lines(os.path.join(folder, "views", "trf_tile_%s.lib" % corner), [
            "library(trf_tile_%s) {" % corner,
            "  lu_table_template(slew_only) {",
            "    variable_1 : input_net_transition;",
            '    index_1("5,50");',
            "  }",
            "  cell(trf_tile) {",
            '    pin("clk") {',
            "      timing() {",
            "        timing_type : min_clock_tree_path;",
            '        cell_rise(slew_only) { values("50,50"); }',
            "      }",
            "      timing() {",
            "        timing_type : max_clock_tree_path;",
            '        cell_rise(slew_only) { values("50,50"); }',
            "      }",
            "    }",
            "  }",
            "}",
        ])
    write_parasitics(folder)
    write_rows(folder, "clock_report", offset, row, "ps")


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
    flat = commands.add_parser("flat-sessions")
    flat.add_argument("folder")
    flat.add_argument("--slack-ps", type=float, default=-25.0)
    flat.add_argument("--row-ps", type=float, default=-10.0)
    group = commands.add_parser("group-sessions")
    group.add_argument("folder")
    group.add_argument("--slack-ps", type=float, default=-25.0)
    group.add_argument("--row-ps", type=float, default=-10.0)
    clock = commands.add_parser("clock-sessions")
    clock.add_argument("folder")
    clock.add_argument("--offset-ps", type=float, default=45.0)
    clock.add_argument("--row-ps", type=float, default=40.0)
    args = parser.parse_args()

    if args.command == "flat-sessions":
        flat_sessions(args.folder, args.slack_ps, args.row_ps)
    elif args.command == "group-sessions":
        group_sessions(args.folder, args.slack_ps, args.row_ps)
    elif args.command == "clock-sessions":
        clock_sessions(args.folder, args.offset_ps, args.row_ps)
    elif args.command == "move-supply":
        move_supply(args.source, args.target, args.layer, args.dbu)
    elif args.command == "slvt-netlist":
        slvt_netlist(args.source, args.target, args.every)
    else:
        late_view(args.source, args.target, args.delay_ps)
    return 0


if __name__ == "__main__":
    sys.exit(main())
