#!/usr/bin/env python3
# ===========================================================================
# clock_skew.py : skew between clk and axil_clk that the block tolerates
# ===========================================================================
"""Read the crossing slacks that clock_skew.tcl wrote for each corner and
give the largest skew between the clk and axil_clk pins that the block
tolerates, for axil_clk early and for axil_clk late.

With axil_clk early by d, paths from axil_clk to clk lose d of hold and
paths from clk to axil_clk lose d of setup; late, the other two. Each slack
was read with the bound already in its uncertainty, so a path tolerates the
bound plus its slack.

Usage: clock_skew.py CORNER_FILE ...
"""

import re
import sys

LINE = re.compile(r"^(\S+)\s+(clk->axil_clk|axil_clk->clk|bound)\s+(setup|hold|skew)\s+(-?[\d.]+)")
NEEDED = [(paths, check) for paths in ("clk->axil_clk", "axil_clk->clk") for check in ("setup", "hold")]
LOSES = {"early": [("axil_clk->clk", "hold"), ("clk->axil_clk", "setup")],
         "late": [("clk->axil_clk", "hold"), ("axil_clk->clk", "setup")]}


def read(path):
    slacks = {}
    corner = None
    bound = None
    with open(path) as handle:
        for line in handle.readlines()[1:]:
            match = LINE.match(line)
            if not match:
                raise ValueError("%s: unparsed line: %s" % (path, line.rstrip()))
            corner, paths, check, value = match.groups()
            if paths == "bound":
                bound = float(value)
            else:
                slacks[(paths, check)] = float(value)
    missing = [item for item in NEEDED if item not in slacks]
    if missing or bound is None:
        raise ValueError("%s: no figure for %s" % (path, ", ".join("%s %s" % item for item in missing) or "the bound"))
    return corner, bound, slacks


def main(paths):
    if not paths:
        print("clock_skew: FAIL: no corner file given")
        return 1
    failed = False
    print("%-8s %-6s %10s  %s" % ("corner", "axil", "skew_ps", "bound by"))
    for path in paths:
        try:
            corner, bound, slacks = read(path)
        except (OSError, ValueError) as error:
            print("clock_skew: FAIL: %s" % error)
            return 1
        for side, items in LOSES.items():
            slack, paths_check = min((slacks[item], item) for item in items)
            print("%-8s %-6s %10.1f  %s %s slack %+.1f ps over the bound of %.1f ps" % (
                corner, side, bound + slack, paths_check[0], paths_check[1], slack, bound))
            if slack < 0:
                failed = True
                print("    %s %s at %s misses the bound by %.1f ps" % (paths_check[0], paths_check[1], corner, -slack))
    print("clock_skew: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
