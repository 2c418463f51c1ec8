#!/usr/bin/env python3
# ===========================================================================
# route_check.py : routed results of a level against the CI rules
# ===========================================================================

import argparse
import glob
import os
import re
import sys

from pending import PENDING, pending_figure

MODES = ("func", "shift")
CORNERS = ("ss", "ff")

# Warnings of the timer that name an SDC object which matches nothing
UNMATCHED = re.compile(r"\[WARNING (STA|SDC)-\d+\].*(not found|matches nothing|is dropped|does nothing)", re.I)


def read_metrics(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if len(parts) == 2:
                figures[parts[0]] = parts[1]
    return figures


# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------
def check_routing(build, stage):
    problems = []
    figures = read_metrics(os.path.join(build, stage, "route.txt"))
    for key in ("unrouted_nets", "wiring_faults"):
        if key not in figures:
            problems.append("route.txt has no %s" % key)
        elif int(figures[key]):
            problems.append("%s %s" % (key, figures[key]))
    with open(os.path.join(build, stage, "check_drc.rpt")) as handle:
        violations = sum(1 for line in handle if line.startswith("violation type"))
    if violations:
        problems.append("%d router DRC violations" % violations)
    return problems, "unrouted %s, wiring faults %s, router violations %d" % (
        figures.get("unrouted_nets"), figures.get("wiring_faults"), violations)


def check_overflow(build, name, pending):
    text = open(os.path.join(build, "grt/grt.log")).read()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
    if not totals:
        return ["grt.log has no congestion report"], "no report"
    overflow = int(totals[-1][2])

    # An open overflow stands in the pending list as the project's own row
    # route_overflow_NAME, whose figure is the most tracks it may reach.
    key = "route_overflow_%s" % name
    figure = pending_figure(key, "tracks", pending)
    summary = "overflow %d" % overflow
    if figure is None:
        if overflow:
            return ["global route overflow %d, not in %s" % (overflow, pending)], summary
        return [], summary
    if not overflow:
        return ["%s is listed in %s with no overflow" % (key, pending)], summary
    if overflow > figure:
        return ["global route overflow %d, above the %g tracks that %s lists in %s" % (
            overflow, figure, key, pending)], summary
    return [], "%s (listed, %g)" % (summary, figure)


def check_slack(build, name, pending):
    problems = []
    seen = []
    for mode in MODES:
        for corner in CORNERS:
            figures = read_metrics(os.path.join(build, "timing/%s_%s/metrics.txt" % (mode, corner)))
            for kind in ("setup", "hold"):
                worst = float(figures["%s_%s_worst_ps" % (kind, corner)])
                item = "%s/%s/%s" % (kind, mode, corner.upper())

                # A negative slack stands in the pending list as the row
                # slack_NAME_KIND_MODE_CORNER, whose figure is the least slack it may reach.
                key = "slack_%s_%s_%s_%s" % (name, kind, mode, corner)
                figure = pending_figure(key, "ps", pending)
                seen.append("%s/%s/%s %+.1f%s" % (kind, mode, corner, worst,
                                                  "" if figure is None else " (listed, %g)" % figure))
                if worst != worst:
                    problems.append("%s slack is not a number" % item)
                elif worst < 0 and figure is None:
                    problems.append("%s slack %.1f ps, not in %s" % (item, worst, pending))
                elif figure is not None and worst >= 0:
                    problems.append("%s is listed in %s with slack %+.1f ps" % (key, pending, worst))
                elif figure is not None and worst < figure:
                    problems.append("%s slack %.1f ps, below the %g ps that %s lists in %s" % (
                        item, worst, figure, key, pending))
    return problems, ", ".join(seen)


def check_constraints(build):
    problems = []
    for folder in sorted(glob.glob(os.path.join(build, "timing/*_*"))):
        label = os.path.basename(folder)
        with open(os.path.join(folder, "check_setup.rpt")) as handle:
            report = [line.strip() for line in handle if line.strip()]
        if report:
            problems.append("%s: check_setup: %s" % (label, report[0]))
        with open(os.path.join(folder, "timing.log")) as handle:
            for line in handle:
                if UNMATCHED.search(line):
                    problems.append("%s: %s" % (label, line.strip()))
    if not problems and len(glob.glob(os.path.join(build, "timing/*_*/check_setup.rpt"))) < len(MODES) * len(CORNERS):
        problems.append("timing reports missing")
    return problems, "%d timing sessions" % len(glob.glob(os.path.join(build, "timing/*_*")))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", nargs="?", default="trf_tile")
    parser.add_argument("--build", default="build/trf_tile")
    parser.add_argument("--stage", default="route", help="stage folder of the last routed database")
    parser.add_argument("--pending", default=PENDING, help="pending list of the project's own rows")
    args = parser.parse_args()

    rules = [
        ("routing", lambda: check_routing(args.build, args.stage)),
        ("overflow", lambda: check_overflow(args.build, args.name, args.pending)),
        ("slack", lambda: check_slack(args.build, args.name, args.pending)),
        ("constraints", lambda: check_constraints(args.build)),
    ]
    failed = 0
    for label, rule in rules:
        try:
            problems, summary = rule()
        except (OSError, KeyError, ValueError) as error:
            problems, summary = ["cannot run: %s" % error], ""
        print("%-12s %-4s %s" % (label, "FAIL" if problems else "ok", summary))
        for problem in problems[:20]:
            print("    " + problem)
        failed += bool(problems)
    print("route_check: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
