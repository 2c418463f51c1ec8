#!/usr/bin/env python3
# ===========================================================================
# route_check.py : routed results of a level against the CI rules
# ===========================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys

from pending import pending_reason

PENDING = "signoff/pending"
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


def pending_keys(name):
    keys = []
    if os.path.exists(PENDING):
        with open(PENDING) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    keys.append(line.split()[0])
    return [key for key in keys if fnmatch.fnmatch(name, key.split(":")[0])]


def listed(keys, check, item):
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and parts[1] == check and (len(parts) == 2 or fnmatch.fnmatch(item, parts[2])):
            return key
    return None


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


def check_overflow(build, name):
    text = open(os.path.join(build, "grt/grt.log")).read()
    totals = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", text, re.M)
    if not totals:
        return ["grt.log has no congestion report"], "no report"
    overflow = int(totals[-1][2])
    # An open overflow stands in signoff/pending as the project's own row
    # route_overflow_NAME; a row with no overflow under it is stale.
    reason = pending_reason("route_overflow_%s" % name)
    if overflow and reason is None:
        return ["global route overflow %d, not in %s" % (overflow, PENDING)], "overflow %d" % overflow
    if not overflow and reason is not None:
        return ["route_overflow_%s is listed in %s with no overflow" % (name, PENDING)], "overflow 0"
    return [], "overflow %d%s" % (overflow, " (listed)" if overflow else "")


def check_slack(build, name):
    problems = []
    keys = pending_keys(name)
    seen = []
    for mode in MODES:
        for corner in CORNERS:
            figures = read_metrics(os.path.join(build, "timing/%s_%s/metrics.txt" % (mode, corner)))
            for kind in ("setup", "hold"):
                worst = float(figures["%s_%s_worst_ps" % (kind, corner)])
                seen.append("%s/%s/%s %+.1f" % (kind, mode, corner, worst))
                if worst < 0:
                    item = "%s/%s/%s" % (kind, mode, corner.upper())
                    key = listed(keys, "slack", item)
                    if key is None:
                        problems.append("%s slack %.1f ps, not in %s" % (item, worst, PENDING))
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
    args = parser.parse_args()

    rules = [
        ("routing", lambda: check_routing(args.build, args.stage)),
        ("overflow", lambda: check_overflow(args.build, args.name)),
        ("slack", lambda: check_slack(args.build, args.name)),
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
