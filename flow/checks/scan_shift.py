#!/usr/bin/env python3
# ===========================================================================
# scan_shift.py : inputs of the scan shift simulation of a netlist
# ===========================================================================

import argparse
import glob
import os
import re
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
CELL_MODELS = sorted(glob.glob(os.path.join(PLATFORM_DIR, "verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v")))
MODEL_FLAVOR = "_ASAP7_75t_R"
NETLIST_FLAVORS = ("_ASAP7_75t_L", "_ASAP7_75t_SL")
BENCH = "flow/checks/scan_shift_tb.sv"
SCAN_PORTS = {"clk", "scan_en", "scan_in", "scan_out"}


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
class Netlist:
    """Ports, instances and pin nets of one flat module."""

    def __init__(self, path, top):
        self.text = open(path).read()
        start = self.text.index("module %s " % top)
        body = self.text[start:self.text.index("endmodule", start)]
        self.ports = []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports.append((direction, width, name.strip()))
        self.instances = {}
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", body, re.M | re.S):
            self.instances[name] = (master, dict(re.findall(r"\.(\w+)\(([^()]*)\)", pins)))
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin not in ("Y", "QN", "GCLK"):
                    self.loads.setdefault(net.strip(), []).append((name, pin))

    def next_flop(self, net, depth=0):
        """The scan flop whose SI the net reaches through buffers and inverters."""
        loads = self.loads.get(net, [])
        for name, pin in loads:
            if pin == "SI":
                return name
        if depth < 16:
            for name, pin in loads:
                master, pins = self.instances[name]
                if pin == "A" and re.match(r"(BUF|INV|HB)", master):
                    found = self.next_flop(pins["Y"].strip(), depth + 1)
                    if found:
                        return found
        return None

    def chain(self, index):
        """Scan flops from scan_in[index] on."""
        flops = []
        flop = self.next_flop("scan_in[%d]" % index)
        while flop and len(flops) <= len(self.instances):
            flops.append(flop)
            flop = self.next_flop(self.instances[flop][1]["QN"].strip())
        return flops


# ---------------------------------------------------------------------------
# Files of the run
# ---------------------------------------------------------------------------
def write_models(out):
    """Kit models under the names of the netlist's threshold flavors."""
    # Each model file repeats the same primitives: keep the first copy.
    path = os.path.join(out, "cells.v")
    primitives = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b", re.M | re.S)
    kept = False
    with open(path, "w") as handle:
        for flavor in NETLIST_FLAVORS:
            for model in CELL_MODELS:
                text = open(model).read()
                if kept:
                    text = primitives.sub("", text)
                elif primitives.search(text):
                    kept = True
                handle.write(text.replace(MODEL_FLAVOR, flavor))
    return path


def write_wrapper(netlist, top, out):
    """The tile with every input but clock and scan held at 0."""
    lines = ["module scan_shift_dut (", "  input  logic       clk,", "  input  logic       scan_en,",
             "  input  logic [2:0] scan_in,", "  output logic [2:0] scan_out", ");"]
    connections = []
    for direction, width, name in netlist.ports:
        if name in SCAN_PORTS:
            connections.append(".%s(%s)" % (name, name))
        elif direction == "input":
            connections.append(".%s('0)" % name)
        else:
            connections.append(".%s()" % name)
    lines.append("  %s u_tile (" % top)
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("endmodule")
    path = os.path.join(out, "scan_shift_dut.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def write_facts(chains, flops, out):
    path = os.path.join(out, "scan_shift_facts.sv")
    with open(path, "w") as handle:
        handle.write("package scan_shift_facts;\n")
        handle.write("  localparam int CHAINS = %d;\n" % chains)
        handle.write("  localparam int FLOPS  = %d;\n" % flops)
        handle.write("endpackage\n")
    return path


def cut_chain(netlist, index, path):
    """A copy of the netlist whose chain index is cut at its middle flop."""
    flops = netlist.chain(index)
    victim = flops[len(flops) // 2]
    master, pins = netlist.instances[victim]
    text = netlist.text
    start = text.index(" %s " % victim)
    end = text.index(");", start)
    cell = text[start:end]
    cell = cell.replace(".SI(%s)" % pins["SI"], ".SI(1'b0)")
    with open(path, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print("scan_shift: chain %d cut at %s, flop %d of %d" % (index, victim, len(flops) // 2 + 1, len(flops)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", default="trf_tile")
    parser.add_argument("--chains", type=int, default=3)
    parser.add_argument("--cut-chain", type=int)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not CELL_MODELS:
        raise SystemExit("scan_shift: no cell models under %s" % PLATFORM_DIR)
    netlist = Netlist(args.netlist, args.top)
    flops = sum(1 for master, _ in netlist.instances.values() if master.startswith("SDF"))
    if not flops:
        raise SystemExit("scan_shift: %s has no scan flops" % args.netlist)

    netlist_path = args.netlist
    if args.cut_chain is not None:
        netlist_path = os.path.join(args.out, "netlist.v")
        cut_chain(netlist, args.cut_chain, netlist_path)

    files = [write_models(args.out), netlist_path, write_facts(args.chains, flops, args.out),
             write_wrapper(netlist, args.top, args.out), BENCH]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    print("scan_shift: %d scan flops, %d chains, files in %s" % (flops, args.chains, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
