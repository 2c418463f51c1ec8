#!/usr/bin/env python3
# ===========================================================================
# route_check_faults.py : the route check must fail on broken results
# ===========================================================================

import glob
import os
import re
import shutil
import subprocess
import sys
import tempfile

CHECK = "flow/checks/route_check.py"
BUILD = "build/trf_tile"
NAME = "trf_tile"
PENDING = "signoff/pending"
FILES = ["route/route.txt", "route/check_drc.rpt", "grt/grt.log",
         "timing/*/metrics.txt", "timing/*/check_setup.rpt", "timing/*/timing.log"]


def edit(path, change):
    with open(path) as handle:
        text = handle.read()
    with open(path, "w") as handle:
        handle.write(change(text))


def unrouted_net(folder):
    edit(os.path.join(folder, "route/route.txt"), lambda text: re.sub(r"(unrouted_nets\s+)\d+", r"\g<1>1", text))


def router_violation(folder):
    edit(os.path.join(folder, "route/check_drc.rpt"), lambda text: text + (
        "violation type: Short\n\tsrcs: net1 net2\n\tbbox = ( 1.0, 1.0 ) - ( 1.1, 1.1 ) on Layer M2\n"))


def negative_slack(folder):
    edit(os.path.join(folder, "timing/func_ff/metrics.txt"),
         lambda text: re.sub(r"(hold_ff_worst_ps\s+)\S+", r"\g<1>-3.0", text))


def list_row(folder, key, figure):
    with open(os.path.join(folder, "pending"), "a") as handle:
        handle.write("%s  %s. Planted by the fault run.\n" % (key, figure))


def set_overflow(folder, overflow):
    path = os.path.join(folder, "grt/grt.log")
    with open(path) as handle:
        text, count = re.subn(r"^(Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*)\d+",
                              r"\g<1>%d" % overflow, handle.read(), flags=re.M)
    if not count:
        raise OSError("%s has no congestion report" % path)
    with open(path, "w") as handle:
        handle.write(text)


def overflow_above_row(folder):
    set_overflow(folder, 12)
    list_row(folder, "route_overflow_%s" % NAME, "8 tracks")


def overflow_at_row(folder):
    set_overflow(folder, 8)
    list_row(folder, "route_overflow_%s" % NAME, "8 tracks")


def slack_below_row(folder):
    negative_slack(folder)
    list_row(folder, "slack_%s_hold_func_ff" % NAME, "-2 ps")


def slack_within_row(folder):
    negative_slack(folder)
    list_row(folder, "slack_%s_hold_func_ff" % NAME, "-3 ps")


def slack_row_met(folder):
    list_row(folder, "slack_%s_hold_func_ff" % NAME, "-3 ps")


def unconstrained_endpoint(folder):
    edit(os.path.join(folder, "timing/func_ss/check_setup.rpt"),
         lambda text: text + "Warning: There is 1 unconstrained endpoint.\n  ret_valid\n")


def unmatched_constraint(folder):
    edit(os.path.join(folder, "timing/shift_ss/timing.log"),
         lambda text: text + "[WARNING STA-0337] port 'scan_enable' not found.\n")


FAULTS = [
    ("unrouted_net", unrouted_net, "routing"),
    ("router_violation", router_violation, "routing"),
    ("negative_slack", negative_slack, "slack"),
    ("unconstrained_endpoint", unconstrained_endpoint, "constraints"),
    ("unmatched_constraint", unmatched_constraint, "constraints"),
    ("overflow_above_row", overflow_above_row, "overflow"),
    ("slack_below_row", slack_below_row, "slack"),
    ("slack_row_met", slack_row_met, "slack"),
]

# Misses within their rows' figures, which the rule must pass
LISTED = [
    ("overflow_at_row", overflow_at_row, "overflow"),
    ("slack_within_row", slack_within_row, "slack"),
]


def rule_lines(output, rule):
    """The rule's verdict line and the problem lines under it."""
    lines = output.splitlines()
    for index, line in enumerate(lines):
        if re.match(r"^%s\s" % rule, line):
            block = [line]
            for problem in lines[index + 1:]:
                if not problem.startswith("    "):
                    break
                block.append(problem)
            return block
    return []


def run_case(fault):
    with tempfile.TemporaryDirectory() as folder:
        for pattern in FILES:
            paths = glob.glob(os.path.join(BUILD, pattern))
            if not paths:
                raise OSError("%s has no %s" % (BUILD, pattern))
            for path in paths:
                target = os.path.join(folder, os.path.relpath(path, BUILD))
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copy(path, target)
        shutil.copy(PENDING, os.path.join(folder, "pending"))
        fault(folder)
        return subprocess.run([sys.executable, CHECK, NAME, "--build", folder,
                               "--pending", os.path.join(folder, "pending")], capture_output=True, text=True)


def main():
    failed = 0
    try:
        # A fault is caught only by its own rule, and a rule that cannot run catches nothing.
        for name, fault, rule in FAULTS:
            run = run_case(fault)
            block = rule_lines(run.stdout, rule)
            caught = (run.returncode != 0 and block and block[0].split()[1] == "FAIL"
                      and not any("cannot run" in line for line in block))
            print("%-24s %s (rule %s)" % (name, "caught" if caught else "MISSED", rule))
            for line in block[1:] if caught else run.stdout.splitlines():
                print("    " + line.strip())
            failed += not caught

        for name, fault, rule in LISTED:
            run = run_case(fault)
            block = rule_lines(run.stdout, rule)
            passed = bool(block) and block[0].split()[1] == "ok"
            print("%-24s %s (rule %s)" % (name, "passed" if passed else "REFUSED", rule))
            for line in block if passed else run.stdout.splitlines():
                print("    " + line.strip())
            failed += not passed
    except OSError as error:
        print("route_check_faults: %s" % error)
        return 1
    print("route_check_faults: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
