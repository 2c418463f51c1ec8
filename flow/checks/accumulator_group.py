#!/usr/bin/env python3
# ===========================================================================
# accumulator_group.py : accumulator path group by tile instance
# ===========================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pending import PENDING, PendingError, pending_figure, pending_reason  # noqa: E402

KEY = "accumulator_group"
MODES = ("func", "shift")
INSTANCES = ["u_tile_%s%d" % (side, row) for side in "ew" for row in range(8)]

# Setup is read at SS and hold at FF, as sign-off times them
CHECKS = (("setup", "ss", "setup.rpt"), ("hold", "ff", "hold.rpt"))

ROW = re.compile(r"^(\S+)\s+(setup|hold)\s+(\d+)\s+(none|-?\d+\.\d)\s+(-|\d+)\s+(-|-?\d+\.\d)\s+"
                 r"(-|-?\d+\.\d)\s+(\S+)\s+(\S+)$")
HEADER = re.compile(r"^# group (\S+), registers (\S+), (\S+) (\S+)$")

# Lines of one path in a report of report_checks
REPORT_LINES = [
    re.compile(r"^(Startpoint|Endpoint): (\S+)"),
    re.compile(r"^\s+\((rising|falling) edge-triggered .*\)$"),
    re.compile(r"^\s+\((input|output) port clocked by \S+\)$"),
    re.compile(r"^Path (Group|Type): \S+$"),
    re.compile(r"^(\s*(Fanout|Cap|Slew|Delay|Time|Description))+\s*$"),
    re.compile(r"^-+$"),
    re.compile(r"^\s*(-?\d+(\.\d+)?\s+)+([\^v] )?\S.*$"),
    re.compile(r"^\s*$"),
]
SLACK = re.compile(r"^\s*(-?\d+\.\d)\s+slack \((MET|VIOLATED)\)$")


class ParseError(Exception):
    pass


def read_session(path, group):
    """Rows of one flat session, keyed by (instance, check)."""
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = HEADER.match(lines[0]) if lines else None
    if header is None:
        raise ParseError("%s:1: no group header" % path)
    if header.group(1) != group:
        raise ParseError("%s:1: group %s, not %s" % (path, header.group(1), group))
    for number, line in enumerate(lines[1:], start=2):
        if line.startswith("#"):
            continue
        match = ROW.match(line)
        if match is None:
            raise ParseError("%s:%d: cannot parse: %s" % (path, number, line))
        instance, check, registers, slack, depth, cell, wire, start, end = match.groups()
        rows[instance, check] = {
            "registers": int(registers),
            "slack": None if slack == "none" else float(slack),
            "depth": None if depth == "-" else int(depth),
            "cell": None if cell == "-" else float(cell),
            "wire": None if wire == "-" else float(wire),
            "start": start,
            "end": end,
        }
    return header.group(2), rows


def read_tile_report(path, group):
    """Worst path of a group in a report of the tile's own timing."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    path_lines = []
    for number, line in enumerate(lines, start=1):
        if line.startswith("Startpoint:"):
            path_lines = []
        path_lines.append((number, line))
        slack = SLACK.match(line)
        if slack is None:
            continue
        if ("Path Group: %s" % group) not in [text for _, text in path_lines]:
            continue
        figure = {"slack": float(slack.group(1))}
        for number, text in path_lines[:-1]:
            if not any(pattern.match(text) for pattern in REPORT_LINES):
                raise ParseError("%s:%d: cannot parse: %s" % (path, number, text))
            point = REPORT_LINES[0].match(text)
            if point:
                figure[point.group(1).lower()] = point.group(2)
        if "startpoint" not in figure or "endpoint" not in figure:
            raise ParseError("%s:%d: path without its start or end" % (path, number))
        return figure
    return None


def rst_table(title, header_rows, rows):
    """An RST simple table; header_rows hold (text, span) cells."""
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    for header in header_rows:
        column = 0
        for text, span in header:
            room = sum(widths[column:column + span]) + 2 * (span - 1)
            for index in range(column, column + span):
                widths[index] += -(-max(0, len(text) - room) // span)
            column += span
    rule = "  ".join("=" * width for width in widths)
    out = [".. table:: %s" % title, ""]
    out.append("   " + rule)
    for header in header_rows:
        cells = []
        spans = []
        column = 0
        for text, span in header:
            width = sum(widths[column:column + span]) + 2 * (span - 1)
            cells.append(text.ljust(width))
            spans.append("-" * width)
            column += span
        out.append(("   " + "  ".join(cells)).rstrip())
        if header is not header_rows[-1]:
            out.append("   " + "  ".join(spans))
    out.append("   " + rule)
    for row in rows:
        out.append(("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths))).rstrip())
    out.append("   " + rule)
    return "\n".join(out) + "\n"


def signed(value):
    return "%+.1f" % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="flat timing folder with one MODE_CORNER folder a session")
    parser.add_argument("--tile-timing", required=True, help="the tile's routed timing folder")
    parser.add_argument("--group", default="accumulator", help="path group of the tile's constraints")
    parser.add_argument("--rst", help="also write the tables as RST to this file")
    parser.add_argument("--pending", default=PENDING, help="pending list of the project's own rows")
    args = parser.parse_args()

    # Flat sessions and the tile's own reports
    flat = {}
    tile = {}
    failures = []
    try:
        for mode in MODES:
            for check, corner, report in CHECKS:
                session = os.path.join(args.folder, "%s_%s" % (mode, corner), "accumulator.txt")
                pattern, rows = read_session(session, args.group)
                for instance in INSTANCES:
                    flat[mode, check, instance] = rows.get((instance, check))
                report_path = os.path.join(args.tile_timing, "%s_%s" % (mode, corner), report)
                tile[mode, check] = read_tile_report(report_path, args.group)
    except (OSError, ParseError) as error:
        print("%s: cannot run: %s" % (KEY, error))
        print("%s: FAIL" % KEY)
        return 1

    # Every instance and the tile alone must have the group
    for mode in MODES:
        for check, corner, _ in CHECKS:
            if tile[mode, check] is None:
                failures.append("group %s missing from the tile's own %s %s report at %s" % (
                    args.group, mode, check, corner.upper()))
            for instance in INSTANCES:
                row = flat[mode, check, instance]
                if row is None or row["registers"] == 0 or row["slack"] is None:
                    failures.append("group %s missing from %s in %s %s at %s" % (
                        args.group, instance, mode, check, corner.upper()))
    counts = sorted({row["registers"] for row in flat.values() if row is not None})
    if len(counts) > 1:
        failures.append("group %s holds %s registers in different instances" % (
            args.group, " or ".join(str(count) for count in counts)))
    if failures:
        for failure in failures[:20]:
            print("    " + failure)
        if len(failures) > 20:
            print("    and %d more" % (len(failures) - 20))
        print("%s: FAIL" % KEY)
        return 1

    # Slack by instance
    print("Path group %s (%s), %d registers in each of %d tile instances" % (
        args.group, pattern, counts[0], len(INSTANCES)))
    print("Worst slack (ps): flat is the top timed with every tile on the tile's parasitics,")
    print("tile is the routed tile's own timing of the same group at the same corner")
    print()
    print("%-12s %19s %19s %19s %19s" % ("", "func setup SS", "func hold FF", "shift setup SS", "shift hold FF"))
    print("%-12s" % "instance" + " %9s %9s" % ("flat", "tile") * 4)
    table = []
    for instance in INSTANCES:
        cells = []
        for mode in MODES:
            for check, _, _ in CHECKS:
                cells += [flat[mode, check, instance]["slack"], tile[mode, check]["slack"]]
        table.append([instance] + cells)
        print("%-12s" % instance + " %9.1f %9.1f" * 4 % tuple(cells))
    print()

    # Worst path of the group, flat and alone
    worst = []
    print("Worst path of the group, flat (ps)")
    for mode in MODES:
        for check, corner, _ in CHECKS:
            instance = min(INSTANCES, key=lambda name: flat[mode, check, name]["slack"])
            row = flat[mode, check, instance]
            worst.append((mode, check, corner, instance, row))
            print("%-6s %-6s %-3s %-10s slack %7.1f  depth %2d  cell %6.1f  wire %5.1f" % (
                mode, check, corner.upper(), instance, row["slack"], row["depth"], row["cell"], row["wire"]))
            print("    from %s" % row["start"])
            print("    to   %s" % row["end"])
    print()
    print("Worst path of the group, tile alone (ps)")
    for mode in MODES:
        for check, corner, _ in CHECKS:
            figure = tile[mode, check]
            print("%-6s %-6s %-3s slack %7.1f" % (mode, check, corner.upper(), figure["slack"]))
            print("    from %s" % figure["startpoint"])
            print("    to   %s" % figure["endpoint"])
    print()

    if args.rst:
        header = [[("", 1)] + [("%s, %s %s" % (mode, check, corner.upper()), 2)
                               for mode in MODES for check, corner, _ in CHECKS],
                  [("Instance", 1)] + [("Flat", 1), ("Tile", 1)] * 4]
        rows = [["``%s``" % row[0]] + [signed(value) for value in row[1:]] for row in table]
        text = rst_table("Worst slack of the %s group by tile instance (ps)" % args.group, header, rows)
        header = [[(name, 1) for name in ("Mode", "Check", "Corner", "Instance", "Slack", "Depth",
                                          "Cell", "Wire")]]
        rows = [[mode, check, corner.upper(), "``%s``" % instance, signed(row["slack"]), str(row["depth"]),
                 "%.1f" % row["cell"], "%.1f" % row["wire"]] for mode, check, corner, instance, row in worst]
        text += "\n" + rst_table("Worst path of the %s group, flat (ps)" % args.group, header, rows)
        header = [[(name, 1) for name in ("Mode", "Check", "Start", "End")]]
        rows = [[mode, check, "``%s``" % row["start"], "``%s``" % row["end"]]
                for mode, check, corner, instance, row in worst]
        text += "\n" + rst_table("Ends of the worst paths, flat", header, rows)
        with open(args.rst, "w") as out:
            out.write(text)

    # Verdict. Only negative slack is left to fail here, and a row in the
    # pending list covers it down to the row's figure.
    for mode, check, corner, instance, row in worst:
        if row["slack"] < 0:
            failures.append("%s %s at %s: %.1f ps in %s" % (mode, check, corner.upper(), row["slack"], instance))
    for failure in failures:
        print("    " + failure)
    try:
        figure = pending_figure(KEY, "ps", args.pending)
    except PendingError as error:
        print("%s: FAIL: %s" % (KEY, error))
        return 1
    if failures and figure is not None:
        mode, check, corner, instance, row = min(worst, key=lambda entry: entry[4]["slack"])
        if row["slack"] < figure:
            print("%s: FAIL: %s %s at %s slack %.1f ps in %s is below the %g ps that %s lists for %s" % (
                KEY, mode, check, corner.upper(), row["slack"], instance, figure, args.pending, KEY))
            return 1
        print("%s: OPEN (listed in %s: %s)" % (KEY, args.pending, pending_reason(KEY, args.pending)))
        return 0
    if not failures and figure is not None:
        print("%s: FAIL: %s lists %s, which passes; remove the row" % (KEY, args.pending, KEY))
        return 1
    print("%s: %s" % (KEY, "FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
