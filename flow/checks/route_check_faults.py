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
]


def main():
    failed = 0
    for name, fault, rule in FAULTS:
        with tempfile.TemporaryDirectory() as folder:
            for pattern in FILES:
                paths = glob.glob(os.path.join(BUILD, pattern))
                if not paths:
                    print("route_check_faults: %s has no %s" % (BUILD, pattern))
                    return 1
                for path in paths:
                    target = os.path.join(folder, os.path.relpath(path, BUILD))
                    os.makedirs(os.path.dirname(target), exist_ok=True)
                    shutil.copy(path, target)
            fault(folder)
            run = subprocess.run([sys.executable, CHECK, "--build", folder], capture_output=True, text=True)
            caught = run.returncode != 0 and re.search(r"^%s\s+FAIL" % rule, run.stdout, re.M)
            print("%-24s %s (rule %s)" % (name, "caught" if caught else "MISSED", rule))
            failed += not caught
    print("route_check_faults: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
