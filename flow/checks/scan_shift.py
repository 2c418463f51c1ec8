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
CLOCKS = ("clk", "axil_clk")
SCAN_PORTS = set(CLOCKS) | {"scan_en", "scan_in", "scan_out"}
LONGEST = 2000

CELL_OUTPUTS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
PASS_THROUGH = re.compile(r"(BUF|INV|HB|CKINV)")
INVERTING = re.compile(r"(INV|CKINV)")


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
def expand(pin, expression):
    """Pin bits of one connection, a concatenation taken MSB first."""
    expression = expression.strip()
    if not expression.startswith("{"):
        return {pin: expression}
    items = [item.strip() for item in expression[1:-1].split(",")]
    return {"%s[%d]" % (pin, len(items) - 1 - i): item for i, item in enumerate(items)}


class Netlist:
    """Ports, instances and pin nets of one flat module."""

    def __init__(self, path, top):
        self.top = top
        self.text = open(path).read()
        start = self.text.index("module %s " % top)
        body = self.text[start:self.text.index("endmodule", start)]
        self.ports = []
        self.width = {}
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            for name in names.split(","):
                self.ports.append((direction, width, name.strip()))
                self.width[name.strip()] = int(width[1:].split(":")[0]) + 1 if width else 0
        self.instances = {}
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", body, re.M | re.S):
            bits = {}
            for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", pins):
                bits.update(expand(pin, expression))
            self.instances[name] = (master, bits)
        self.loads = {}
        self.drivers = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in CELL_OUTPUTS or pin.startswith("scan_out["):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.flops = [name for name, (master, _) in self.instances.items() if master.startswith("SDF")]

        # A port that the writer joins to a net of another name
        self.aliases = {}
        for target, source in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.aliases.setdefault(source, []).append(target)

    # Buffers and inverters followed on one link at most. A scan input runs
    # up to 650 um to its tile, and the routed repair of the 1.50 GHz top
    # strung 17 buffers on scan_in[6], past the 16 that this once allowed.
    MAX_DEPTH = 64

    def reach(self, net, blocks, depth=0):
        """Scan ends that a net reaches through buffers and inverters, each
        with the inversions on its way."""
        found = []
        if net.startswith("scan_out["):
            found.append(("port", net, 0))
        for alias in self.aliases.get(net, []):
            if depth < self.MAX_DEPTH:
                found.extend(self.reach(alias, blocks, depth + 1))
        for name, pin in self.loads.get(net, []):
            master, pins = self.instances[name]
            if pin == "SI":
                found.append(("flop", name, 0))
            elif master in blocks and pin.startswith("scan_in["):
                found.append(("block", (name, pin), 0))
            elif pin == "A" and depth < self.MAX_DEPTH and PASS_THROUGH.match(master):
                inverted = 1 if INVERTING.match(master) else 0
                for kind, where, inversions in self.reach(pins["Y"], blocks, depth + 1):
                    found.append((kind, where, inversions + inverted))
        return found

    def clock_root(self, net, depth=0):
        """Port at the root of a clock net, through buffers and clock gates."""
        while net in self.drivers and depth < 64:
            name, pin = self.drivers[net]
            master, pins = self.instances[name]
            net = pins["CLK"] if master.startswith("ICG") else pins.get("A", "")
            depth += 1
        return net

    def chain(self, index, blocks):
        """One chain from scan_in[index] to scan_out[index], through its own
        scan flops and the chains of the blocks that it enters."""
        chain = Chain(index)
        net = "scan_in[%d]" % index
        while True:
            found = self.reach(net, blocks)
            if len(found) != 1:
                raise SystemExit("scan_shift: chain %d forks or ends at net %s after %d flops (%s)"
                                 % (index, net, chain.length, ", ".join(str(item[1]) for item in found) or "no load"))
            kind, where, inversions = found[0]
            chain.inversions += inversions
            if kind == "port":
                if where != "scan_out[%d]" % index:
                    raise SystemExit("scan_shift: chain %d leaves on %s" % (index, where))
                return chain
            if kind == "flop":
                master, pins = self.instances[where]
                chain.flops.append(where)
                chain.inversions += 1
                chain.domains.add(self.clock_root(pins["CLK"]))
                net = pins["QN"]
            else:
                name, pin = where
                master, pins = self.instances[name]
                inner = blocks[master][int(pin[8:-1])]
                chain.blocks.append((name, inner))
                chain.inversions += inner.inversions
                chain.domains.add(self.clock_root(pins["clk"]))
                net = pins["scan_out[%d]" % inner.index]
            if len(chain.flops) > len(self.flops):
                raise SystemExit("scan_shift: chain %d loops" % index)


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.blocks = []
        self.inversions = 0
        self.domains = set()

    @property
    def length(self):
        return len(self.flops) + sum(inner.length for _, inner in self.blocks)

    def route(self):
        parts = ["%d top flops" % len(self.flops)]
        for name, inner in self.blocks:
            parts.append("%s chain %d" % (name.lstrip("\\").strip(), inner.index))
        return "%s on %s" % (", ".join(parts), "/".join(sorted(self.domains)))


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


def write_wrapper(netlist, top, chains, out):
    """The design with every input but clocks and scan held at 0."""
    lines = ["module scan_shift_dut ("]
    lines += ["  input  logic clk,", "  input  logic axil_clk,", "  input  logic scan_en,"]
    lines += ["  input  logic [%d:0] scan_in," % (chains - 1), "  output logic [%d:0] scan_out" % (chains - 1), ");"]
    connections = []
    for direction, width, name in netlist.ports:
        if name in SCAN_PORTS:
            connections.append(".%s(%s)" % (name, name))
        elif direction == "input":
            connections.append(".%s('0)" % name)
        else:
            connections.append(".%s()" % name)
    lines.append("  %s u_design (" % top)
    lines.append(",\n".join("    " + connection for connection in connections))
    lines.append("  );")
    lines.append("endmodule")
    path = os.path.join(out, "scan_shift_dut.sv")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def write_facts(chains, flops, described, out):
    longest = max(chain.length for chain in chains)
    values = lambda items: "'{%s}" % ", ".join(items)
    path = os.path.join(out, "scan_shift_facts.sv")
    with open(path, "w") as handle:
        handle.write("package scan_shift_facts;\n")
        handle.write("  localparam int    CHAINS = %d;\n" % len(chains))
        handle.write("  localparam int    FLOPS  = %d;\n" % flops)
        handle.write("  localparam int    CYCLES = %d;\n" % (2 * longest + 16))
        handle.write("  localparam int    LENGTH [CHAINS] = %s;\n" % values(str(chain.length) for chain in chains))
        handle.write("  localparam bit    INVERT [CHAINS] = %s;\n" % values(str(chain.inversions % 2) for chain in chains))
        handle.write("  localparam string ROUTE  [CHAINS] = %s;\n" % values('"%s"' % (chain.route() if described else "") for chain in chains))
        handle.write("endpackage\n")
    return path


def cut_chain(netlist, chain, path):
    """A copy of the netlist whose chain is cut at its middle own flop."""
    victim = chain.flops[len(chain.flops) // 2]
    master, pins = netlist.instances[victim]
    text = netlist.text
    start = text.index(" %s " % victim)
    end = text.index(");", start)
    cell = text[start:end]
    cell = cell.replace(".SI(%s)" % pins["SI"], ".SI(1'b0)")
    with open(path, "w") as handle:
        handle.write(text[:start] + cell + text[end:])
    print("scan_shift: chain %d cut at %s, flop %d of its %d in %s"
          % (chain.index, victim, len(chain.flops) // 2 + 1, len(chain.flops), netlist.top))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--top", default="trf_tile")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="a hardened block, simulated from its own netlist")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--cut-chain", type=int)
    parser.add_argument("--outside", metavar="PREFIX",
                        help="flops named so stand outside every chain by design (spare flops); "
                             "they are counted apart, and one in a chain fails")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    if not CELL_MODELS:
        raise SystemExit("scan_shift: no cell models under %s" % PLATFORM_DIR)
    for path in args.model:
        if not os.path.exists(path):
            raise SystemExit("scan_shift: no model %s" % path)

    # Block chains first, then the design's own
    blocks = {}
    block_flops = {}
    block_paths = []
    for item in args.block:
        module, path = item.split("=", 1)
        block = Netlist(path, module)
        blocks[module] = [block.chain(index, {}) for index in range(block.width["scan_in"])]
        block_flops[module] = len(block.flops)
        block_paths.append(path)
        for chain in blocks[module]:
            print("scan_shift: %s chain %d, %d flops, %d inversions" % (module, chain.index, chain.length, chain.inversions))

    netlist = Netlist(args.netlist, args.top)
    outside = [name for name in netlist.flops
               if args.outside and name.lstrip("\\").startswith(args.outside)]
    if args.outside and not outside:
        raise SystemExit("scan_shift: no flop named %s* in %s" % (args.outside, args.netlist))
    flops = len(netlist.flops) - len(outside)
    if outside:
        print("scan_shift: %d flops named %s* stand outside the chains" % (len(outside), args.outside))
    for master, _ in netlist.instances.values():
        flops += block_flops.get(master, 0)
    if not flops:
        raise SystemExit("scan_shift: %s has no scan flops" % args.netlist)
    chains = [netlist.chain(index, blocks) for index in range(netlist.width["scan_in"])]
    for chain in chains:
        inside = set(chain.flops) & set(outside)
        if inside:
            raise SystemExit("scan_shift: chain %d holds %s, named to stand outside the chains"
                             % (chain.index, ", ".join(sorted(inside))))
        if len(chain.domains) != 1 or not chain.domains <= set(CLOCKS):
            raise SystemExit("scan_shift: chain %d is clocked from %s" % (chain.index, " and ".join(sorted(chain.domains))))
        if chain.length > LONGEST:
            raise SystemExit("scan_shift: chain %d holds %d flops, over %d" % (chain.index, chain.length, LONGEST))
        if args.block:
            print("scan_shift: chain %d, %d flops, %d inversions, %s"
                  % (chain.index, chain.length, chain.inversions, chain.route()))

    netlist_path = args.netlist
    if args.cut_chain is not None:
        netlist_path = os.path.join(args.out, "netlist.v")
        cut_chain(netlist, chains[args.cut_chain], netlist_path)

    files = [write_models(args.out), netlist_path] + block_paths + args.model
    files += [write_facts(chains, flops, bool(args.block), args.out), write_wrapper(netlist, args.top, len(chains), args.out), BENCH]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    print("scan_shift: %d scan flops, %d chains, longest %d, files in %s"
          % (flops, len(chains), max(chain.length for chain in chains), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
