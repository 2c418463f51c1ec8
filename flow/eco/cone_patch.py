#!/usr/bin/env python3
# ===========================================================================
# cone_patch.py : functional patch from a new netlist onto a routed one
# ===========================================================================
"""Find the registers whose next state differs between a routed netlist and
a netlist synthesized from changed RTL, and write the smallest patch that
copies the changed cones into the routed layout.

Both netlists are simulated on the same random words, with registers, macro
outputs and ports as the shared inputs (registers keep their names through
synthesis and layout). A net of the new netlist whose words equal those of
a routed net is taken from the layout as it stands, so only the gates that
compute something new are copied.

Usage: cone_patch.py --new NEW.v --routed ROUTED.v --lib LIB ... --out PATCH.tcl
"""

import argparse
import gzip
import itertools
import os
import subprocess
import tempfile
import random
import re
import sys
from collections import defaultdict

WORDS = 1024
WIDTH = 64 * WORDS
MASK = (1 << WIDTH) - 1
BUFFER_CELL = re.compile(r"^(BUF|HB)")
RARE = 64
SOLVER = os.environ.get("ECO_SOLVER", "z3")
SEED = 1

# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------


def read_liberty(paths):
    """Cell name -> {"outputs": {pin: expr}, "inputs": [pins], "kind": str}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            kind = "comb"
            if re.search(r"\b(ff|latch|statetable)\s*\(", body):
                kind = "seq"
            if re.search(r"\bclock_gating_integrated_cell\b", body):
                kind = "seq"
            if re.search(r"\bis_macro_cell\s*:\s*true", body) or "memory" in body[:2000]:
                kind = "macro"
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin_name] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin_name)
            buses = {}
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 2000])
                if direction:
                    buses[bus.group(1)] = direction.group(1)
            if buses:
                kind = "macro"
            if kind == "comb" and any(expr is None for expr in outputs.values()):
                kind = "macro"
            if name not in cells:
                cells[name] = {"outputs": outputs, "inputs": inputs, "kind": kind, "buses": buses}
    return cells


def is_output(info, pin):
    if pin in info["outputs"]:
        return True
    return info["buses"].get(pin.split("[")[0]) == "output"


def is_input(info, pin):
    if pin in info["inputs"]:
        return True
    return info["buses"].get(pin.split("[")[0]) == "input"


def compile_function(expr):
    """A Liberty function as a Python expression over a dict of words."""
    text = expr.strip()
    if text == "0":
        return "0"
    if text == "1":
        return "MASK"
    text = re.sub(r"[A-Za-z_]\w*", lambda match: f"v['{match.group(0)}']", text)
    text = text.replace("!", "~")
    text = text.replace("*", "&").replace("+", "|")
    return text


# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.aliases = {}
        text = open(path).read()
        module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, re.S).group(1)
        for direction, width, names in re.findall(
                r"\b(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]*);", module):
            for name in names.split(","):
                name = clean(name)
                if not name:
                    continue
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                else:
                    self.ports[name] = direction
        for target, source in re.findall(r"\bassign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", module):
            self.aliases[clean(target)] = clean(source)
        body = re.sub(r"\b(input|output|inout|wire)\b[^;]*;", "", module)
        body = re.sub(r"\bassign\b[^;]*;", "", body)
        for cell, name, pins in re.findall(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", body, re.S):
            if cell not in library:
                raise SystemExit(f"cone_patch: {path}: cell {cell} of {clean(name)} has no Liberty")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", pins):
                if net.startswith("{"):
                    items = [clean(item) for item in net.strip("{} \n").split(",")]
                    for index, item in enumerate(items):
                        if item:
                            connections[f"{pin}[{len(items) - 1 - index}]"] = item
                    continue
                net = clean(net)
                if net:
                    connections[pin] = net
            self.instances[clean(name)] = (cell, connections)
        self.library = library
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if is_output(library[cell], pin):
                    if net in self.driver:
                        raise SystemExit(f"cone_patch: {path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.aliases.items():
            self.loads[source].append(("=", target))

    def kind(self, name):
        return self.library[self.instances[name][0]]["kind"]


# ---------------------------------------------------------------------------
# Simulation on random words
# ---------------------------------------------------------------------------


def register_base(name):
    """A register's name without the suffix that names its mapped kind."""
    match = re.match(r"^(.*)\$_[A-Z]+_[A-Z0-9]*_$", name)
    return match.group(1) if match else name


def leaf_key(netlist, net):
    """The shared name of a net that no gate of either netlist computes."""
    if net in ("1'b0", "1'h0"):
        return ("const", 0)
    if net in ("1'b1", "1'h1"):
        return ("const", 1)
    if net in netlist.aliases:
        return None
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        if netlist.kind(name) == "comb":
            return None
        return ("out", register_base(name), pin)
    if net in netlist.ports:
        return ("port", net)
    return ("undriven", netlist.path, net)


def random_word():
    """Half the patterns uniform, a quarter mostly 0 and a quarter mostly 1,
    so that wide decodes and enables are hit too."""
    half = WIDTH // 2
    quarter = WIDTH // 4
    uniform = random.getrandbits(half)
    sparse = random.getrandbits(quarter) & random.getrandbits(quarter) & random.getrandbits(quarter)
    dense = random.getrandbits(quarter) | random.getrandbits(quarter) | random.getrandbits(quarter)
    return uniform | (sparse << half) | (dense << (half + quarter))


def rare(words):
    """Words that the patterns set too seldom, or clear too seldom, to tell
    the net from another: such a net is copied, never matched."""
    ones = bin(words).count("1")
    return ones < RARE or ones > WIDTH - RARE


def source_key(netlist, net):
    """The leaf behind a chain of buffers, else None."""
    for _ in range(64):
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        key = leaf_key(netlist, net)
        if key is not None:
            return key
        name, pin = netlist.driver[net]
        cell, connections = netlist.instances[name]
        if not BUFFER_CELL.match(cell):
            return None
        net = connections[netlist.library[cell]["inputs"][0]]
    return None


class Simulator:
    def __init__(self, netlist, leaf_words):
        self.netlist = netlist
        self.leaf_words = leaf_words
        self.words = {}
        self.functions = {}

    def leaf(self, key):
        if key[0] == "const":
            return MASK if key[1] else 0
        if key not in self.leaf_words:
            self.leaf_words[key] = random_word()
        return self.leaf_words[key]

    def value(self, net):
        if net in self.words:
            return self.words[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.words:
                stack.pop()
                continue
            if current in self.netlist.aliases:
                source = self.netlist.aliases[current]
                if source in self.words:
                    self.words[current] = self.words[source]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            key = leaf_key(self.netlist, current)
            if key is not None:
                self.words[current] = self.leaf(key)
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            cell, connections = self.netlist.instances[name]
            missing = [n for p, n in connections.items()
                       if p in self.netlist.library[cell]["inputs"] and n not in self.words]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.words[n] for p, n in connections.items()
                      if p in self.netlist.library[cell]["inputs"]}
            for input_pin in self.netlist.library[cell]["inputs"]:
                inputs.setdefault(input_pin, 0)
            for output_pin, net_out in connections.items():
                expr = self.netlist.library[cell]["outputs"].get(output_pin)
                if expr is None:
                    continue
                code = self.functions.get((cell, output_pin))
                if code is None:
                    code = compile(compile_function(expr), cell, "eval")
                    self.functions[(cell, output_pin)] = code
                self.words[net_out] = eval(code, {"MASK": MASK}, {"v": inputs}) & MASK
            stack.pop()
        return self.words[net]


# ---------------------------------------------------------------------------
# Proofs
# ---------------------------------------------------------------------------


def smt_function(expr, inputs):
    """A Liberty function as an SMT-LIB term over the given input terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+()]|\S", expr)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return inputs[token]

    def conjunction():
        terms = [primary()]
        while peek() == "*" or (peek() not in (None, "+", ")")):
            if peek() == "*":
                take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def disjunction():
        terms = [conjunction()]
        while peek() == "+":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Prover:
    """Equality of nets of both netlists, proved by an SMT solver over the
    shared leaves. Every check must end unsat (equal) or sat (different);
    anything else stops the patch."""

    def __init__(self, netlists, library):
        self.netlists = netlists
        self.library = library
        self.defined = {}
        self.leaves = {}
        self.lines = []

    def leaf(self, key):
        if key[0] == "const":
            return "true" if key[1] else "false"
        if key not in self.leaves:
            self.leaves[key] = f"l{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[key]} Bool)")
        return self.leaves[key]

    def term(self, side, net):
        netlist = self.netlists[side]
        if (side, net) in self.defined:
            return self.defined[(side, net)]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.defined:
                stack.pop()
                continue
            if current in netlist.aliases:
                source = netlist.aliases[current]
                if (side, source) in self.defined:
                    self.defined[(side, current)] = self.defined[(side, source)]
                    stack.pop()
                else:
                    stack.append(source)
                continue
            key = leaf_key(netlist, current)
            if key is not None:
                self.defined[(side, current)] = self.leaf(key)
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            cell, connections = netlist.instances[name]
            info = self.library[cell]
            missing = [connections[p] for p in info["inputs"]
                       if p in connections and (side, connections[p]) not in self.defined]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.defined[(side, connections[p])] if p in connections else "false"
                      for p in info["inputs"]}
            symbol = f"{side}{len(self.defined)}"
            self.lines.append(f"(define-fun {symbol} () Bool {smt_function(info['outputs'][pin], inputs)})")
            self.defined[(side, current)] = symbol
            stack.pop()
        return self.defined[(side, net)]

    def gate(self, cell, output_pin, inputs):
        info = self.library[cell]
        return smt_function(info["outputs"][output_pin], inputs)

    def equal(self, pairs, timeout=600):
        """For each pair of terms, True when proved equal."""
        if not pairs:
            return []
        script = list(self.lines)
        for first, second in pairs:
            script += ["(push 1)", f"(assert (not (= {first} {second})))", "(check-sat)", "(pop 1)"]
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as handle:
            handle.write("\n".join(script) + "\n")
            path = handle.name
        try:
            result = subprocess.run([SOLVER, "-smt2", path], capture_output=True, text=True, timeout=timeout)
        finally:
            os.unlink(path)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            raise SystemExit(f"cone_patch: the solver gave {answers[:5]} for {len(pairs)} checks: "
                             f"{result.stderr.strip()[:300]}")
        return [answer == "unsat" for answer in answers]


# ---------------------------------------------------------------------------
# Patch
# ---------------------------------------------------------------------------


def endpoints(netlist):
    """Inputs of registers, clock gates and macros, and output ports."""
    points = {}
    for name, (cell, connections) in netlist.instances.items():
        info = netlist.library[cell]
        if info["kind"] == "comb":
            continue
        for pin, net in connections.items():
            if is_input(info, pin):
                points[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output":
            points[("port", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--scan-ports", nargs="*", default=["scan_out"])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    random.seed(SEED)
    library = read_liberty(args.lib)
    new = Netlist(args.new, library)
    routed = Netlist(args.routed, library)
    leaf_words = {}
    new_sim = Simulator(new, leaf_words)
    routed_sim = Simulator(routed, leaf_words)

    # Leaves of the routed netlist get their words first, so that a register
    # of the new netlist that the layout lacks is a fresh input.
    for name, (cell, connections) in routed.instances.items():
        if routed.kind(name) != "comb":
            for pin, net in connections.items():
                if is_output(library[cell], pin):
                    routed_sim.value(net)

    # Routed nets by their words, for reuse
    for net in list(routed.driver) + list(routed.ports):
        routed_sim.value(net)
    by_words = {}
    for net, words in routed_sim.words.items():
        if net in routed.aliases or rare(words):
            continue
        by_words.setdefault(words, net)

    # Endpoints whose function changed, and registers that are new. Words
    # that differ show a change; equal words are proved, unless both sides
    # are the same leaf behind buffers.
    prover = Prover({"a": new, "b": routed}, library)
    unproved = []
    changed = []
    added_registers = []
    new_points = endpoints(new)
    routed_names = {register_base(name): name for name in routed.instances}
    for (name, pin), net in sorted(new_points.items()):
        if name == "port":
            if any(net.startswith(prefix) for prefix in args.scan_ports):
                continue
            if net not in routed.ports:
                raise SystemExit(f"cone_patch: output port {net} is new")
            if new_sim.value(net) != routed_sim.value(net):
                changed.append((name, pin, net))
            continue
        if register_base(name) not in routed_names:
            if name not in added_registers:
                added_registers.append(name)
            continue
        routed_name = routed_names[register_base(name)]
        routed_cell, routed_connections = routed.instances[routed_name]
        if pin not in routed_connections:
            raise SystemExit(f"cone_patch: {name}/{pin} is not connected in the layout")
        if library[new.instances[name][0]]["kind"] == "seq" and pin in ("CLK",):
            continue
        if new_sim.value(net) != routed_sim.value(routed_connections[pin]):
            changed.append((routed_name, pin, net))
        elif source_key(new, net) is None or source_key(new, net) != source_key(routed, routed_connections[pin]):
            unproved.append((routed_name, pin, net, routed_connections[pin]))
    answers = prover.equal([(prover.term("a", net), prover.term("b", routed_net))
                            for _, _, net, routed_net in unproved])
    for (routed_name, pin, net, _), equal in zip(unproved, answers):
        if not equal:
            changed.append((routed_name, pin, net))
    print(f"cone_patch: {len(unproved)} endpoints of equal words proved, "
          f"{answers.count(False)} of them changed", file=sys.stderr)
    new_bases = {register_base(name) for name in new.instances}
    removed_registers = [name for name in routed.instances
                         if routed.kind(name) == "seq" and register_base(name) not in new_bases
                         and not BUFFER_CELL.match(routed.instances[name][0])]
    if removed_registers:
        raise SystemExit(f"cone_patch: registers missing from the new netlist: {removed_registers[:5]}")

    # The splice point of a changed endpoint lies upstream of the buffers
    # that feed it alone, so that repeaters on long nets keep their places.
    def splice_point(name, pin):
        net = routed.instances[name][1][pin]
        if len(routed.loads[net]) != 1 or net in routed.ports:
            return ("pin", name, pin)
        while True:
            driver = routed.driver.get(net)
            if driver is None:
                return ("net", net)
            driver_cell = routed.instances[driver[0]][0]
            if not BUFFER_CELL.match(driver_cell):
                return ("net", net)
            upstream = routed.instances[driver[0]][1][library[driver_cell]["inputs"][0]]
            if len(routed.loads[upstream]) != 1 or upstream in routed.ports \
                    or upstream not in routed.driver or routed.kind(routed.driver[upstream][0]) != "comb":
                return ("net", net)
            net = upstream

    def near(netlist, net, depth):
        nets = []
        frontier = [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                driver = netlist.driver.get(current)
                if driver is None or netlist.kind(driver[0]) != "comb":
                    continue
                cell, connections = netlist.instances[driver[0]]
                following += [connections[p] for p in library[cell]["inputs"] if p in connections]
            nets.extend(following)
            frontier = following
        return nets

    # Gates for rewrites: the smallest of each function with two or three
    # inputs, in the flavour of the cells around them
    small_gates = []
    seen_functions = set()
    for cell in sorted(library, key=lambda name: (len(name), name)):
        info = library[cell]
        if info["kind"] != "comb" or len(info["outputs"]) != 1 or not 2 <= len(info["inputs"]) <= 3:
            continue
        if not cell.endswith("_ASAP7_75t_L") or "xp" in cell or "x1p" in cell:
            continue
        expr = next(iter(info["outputs"].values()))
        if expr is None or (expr, len(info["inputs"])) in seen_functions:
            continue
        seen_functions.add((expr, len(info["inputs"])))
        small_gates.append((cell, next(iter(info["outputs"])), info["inputs"],
                            compile(compile_function(expr), cell, "eval")))

    low = (1 << 64) - 1

    def search(target, sources, required=None):
        for cell, output_pin, inputs, code in small_gates:
            count = len(inputs)
            for choice in itertools.permutations(range(len(sources)), count):
                if required is not None and required not in choice:
                    continue
                values = {inputs[k]: sources[choice[k]][1] & low for k in range(count)}
                if eval(code, {"MASK": low}, {"v": values}) & low != target & low:
                    continue
                values = {inputs[k]: sources[choice[k]][1] for k in range(count)}
                if eval(code, {"MASK": MASK}, {"v": values}) & MASK != target:
                    continue
                yield cell, output_pin, [(inputs[k], sources[choice[k]][0]) for k in range(count)]

    def rewrites_of(net, point, name, pin, limit=4):
        """Candidates of one gate, else two, over the new registers and the
        nets next to the splice point, whose words equal the target's."""
        target = new_sim.value(net)
        found = []
        if rare(target):
            return found
        old_net = None
        olds = []
        if point is not None:
            old_net = routed.instances[name][1][pin] if point[0] == "pin" else point[1]
            olds = ([old_net] if point[0] == "pin" else []) + near(routed, old_net, 2)
        support = set(near(new, net, 12))
        sources = []
        for register in added_registers:
            cell, connections = new.instances[register]
            for output_pin, output_net in connections.items():
                if is_output(library[cell], output_pin) and output_net in support:
                    sources.append((("register", f"{register}/{output_pin}"), new_sim.value(output_net)))
        for old in olds:
            if ("routed", old) not in [source for source, _ in sources]:
                sources.append((("routed", old), routed_sim.value(old)))
        for nearby in near(new, net, 3):
            words = new_sim.value(nearby)
            if words in by_words and ("routed", by_words[words]) not in [source for source, _ in sources]:
                sources.append((("routed", by_words[words]), words))
        sources = [source for source in sources if not rare(source[1])][:24]
        for gate in search(target, sources):
            found.append([gate])
            if len(found) >= limit:
                return found
        registers = [source for source in sources if source[0][0] == "register"]
        first_level = []
        if old_net is not None:
            first_level = [(("routed", n), routed_sim.value(n)) for n in near(routed, old_net, 1)]
            if point[0] == "pin":
                first_level.insert(0, (("routed", old_net), routed_sim.value(old_net)))
        first_level = [source for source in first_level if not rare(source[1])]
        pair_sources = registers + first_level
        for cell, output_pin, inputs, code in small_gates:
            if len(inputs) != 2:
                continue
            for first, second in itertools.permutations(range(len(pair_sources)), 2):
                values = {inputs[0]: pair_sources[first][1], inputs[1]: pair_sources[second][1]}
                words = eval(code, {"MASK": MASK}, {"v": values}) & MASK
                if rare(words):
                    continue
                inner = (cell, output_pin, [(inputs[0], pair_sources[first][0]),
                                            (inputs[1], pair_sources[second][0])])
                for gate in search(target, [(("inner", None), words)] + first_level + registers, required=0):
                    found.append([inner, gate])
                    if len(found) >= limit:
                        return found
        return found

    # Terms for proofs, on a prover of their own so that its script stays short
    patch_prover = Prover({"a": new, "b": routed}, library)

    def source_term(source, inner=None):
        kind, name = source
        if kind == "routed":
            return patch_prover.term("b", name)
        if kind == "register":
            register, pin = name.rsplit("/", 1)
            return patch_prover.leaf(("out", register_base(register), pin))
        if kind == "inner":
            return inner
        raise SystemExit(f"cone_patch: no term for {source}")

    def rewrite_term(candidate):
        term = None
        for cell, output_pin, inputs in candidate:
            term = patch_prover.gate(cell, output_pin, {p: source_term(source, term) for p, source in inputs})
        return term

    # Rewrites are tried first, each proved; a changed endpoint or new
    # register input without one gets its cone copied.
    targets = [(name, pin, net, splice_point(name, pin)) for name, pin, net in changed]
    for register in added_registers:
        cell, connections = new.instances[register]
        for pin, net in connections.items():
            if pin in library[cell]["inputs"] and pin != "CLK":
                targets.append((register, pin, net, None))
    candidates = [(index, candidate) for index, (name, pin, net, point) in enumerate(targets)
                  for candidate in rewrites_of(net, point, name, pin)]
    answers = patch_prover.equal([(patch_prover.term("a", targets[index][2]), rewrite_term(candidate))
                                  for index, candidate in candidates])
    chosen = {}
    for (index, candidate), equal in zip(candidates, answers):
        if equal and index not in chosen:
            chosen[index] = candidate
    print(f"cone_patch: {len(candidates)} rewrites tried, {answers.count(True)} proved, "
          f"{len(chosen)} of {len(targets)} inputs rewritten", file=sys.stderr)

    # Copy: a new net is taken from the layout where its words exist there
    # and the match is proved, else its gate is copied with its inputs
    # resolved the same way.
    blocked = set()
    for attempt in range(8):
        gates = []
        copied = {}
        counter = [0]
        matches = []

        def fresh(kind):
            counter[0] += 1
            return f"{args.prefix}{kind}{counter[0]}"

        def resolve(net):
            if net in copied:
                return copied[net]
            key = leaf_key(new, net)
            if key is not None and key[0] == "const":
                raise SystemExit(f"cone_patch: constant {net} in a copied cone")
            if key is not None and key[0] == "out" and new.driver[net][0] in added_registers:
                copied[net] = ("register", f"{new.driver[net][0]}/{key[2]}")
                return copied[net]
            words = new_sim.value(net)
            if words in by_words and not rare(words) and (net, by_words[words]) not in blocked:
                copied[net] = ("routed", by_words[words])
                if key is None or key != source_key(routed, by_words[words]):
                    matches.append((net, by_words[words]))
                return copied[net]
            if key is not None:
                raise SystemExit(f"cone_patch: input {net} of the new netlist has no match in the layout")
            name, pin = new.driver[net]
            cell, connections = new.instances[name]
            instance = fresh("g")
            output = fresh("n")
            copied[net] = ("new", output)
            inputs = [(p, resolve(connections[p])) for p in library[cell]["inputs"]]
            gates.append((instance, cell, pin, output, inputs, name))
            return copied[net]

        def place_rewrite(candidate):
            inner_output = None
            for cell, output_pin, inputs in candidate:
                instance = fresh("g")
                output = fresh("n")
                inputs = [(p, ("new", inner_output) if source[0] == "inner" else source) for p, source in inputs]
                gates.append((instance, cell, output_pin, output, inputs, f"rewrite in {len(candidate)}"))
                inner_output = output
            return ("new", inner_output)

        sources = {}
        for index, (name, pin, net, point) in enumerate(targets):
            if index in chosen:
                sources[index] = place_rewrite(chosen[index])
                if point is None:
                    copied[net] = sources[index]
        for index, (name, pin, net, point) in enumerate(targets):
            if index not in sources:
                sources[index] = resolve(net)
        answers = patch_prover.equal([(patch_prover.term("a", net), patch_prover.term("b", routed_net))
                                      for net, routed_net in matches])
        wrong = [match for match, equal in zip(matches, answers) if not equal]
        print(f"cone_patch: copy {attempt + 1}: {len(matches)} matches proved, {len(wrong)} wrong",
              file=sys.stderr)
        if not wrong:
            break
        blocked.update(wrong)
    else:
        raise SystemExit("cone_patch: matches still wrong after 8 rounds")

    with open(args.out, "w") as out:
        out.write("# Generated by flow/eco/cone_patch.py; do not edit.\n")
        out.write(f"# new netlist {args.new}\n# routed netlist {args.routed}\n")
        for name in added_registers:
            cell, connections = new.instances[name]
            clock = connections.get("CLK", "")
            reference = [other for other, (other_cell, other_connections) in sorted(new.instances.items())
                         if other != name and other not in added_registers
                         and other_connections.get("CLK") == clock and library[other_cell]["kind"] == "seq"
                         and other.split(".")[0] == name.split(".")[0]
                         and register_base(other) in routed_names]
            if not reference:
                raise SystemExit(f"cone_patch: no register shares the clock of {name}")
            outputs = [p for p in connections if is_output(library[cell], p)]
            out.write(f"eco_register {{{name}}} {cell} {{{routed_names[register_base(reference[0])]}}} "
                      f"{{{' '.join(outputs)}}}\n")
        for instance, cell, pin, output, inputs, origin in gates:
            out.write(f"eco_gate {instance} {cell} {pin} {output} {{")
            out.write(" ".join(f"{{{p} {kind} {{{net}}}}}" for p, (kind, net) in inputs))
            out.write(f"}} ;# {origin}\n")
        for index, (name, pin, net, point) in enumerate(targets):
            kind, source = sources[index]
            if point is None or point[0] == "pin":
                out.write(f"eco_pin {{{name}}} {pin} {kind} {{{source}}}\n")
            else:
                out.write(f"eco_splice {{{point[1]}}} {kind} {{{source}}} ;# {name}/{pin}\n")

    print(f"cone_patch: {len(added_registers)} new registers, {len(changed)} changed endpoints, "
          f"{len(gates)} gates copied")
    for name in added_registers:
        print(f"  new register {name}")
    for name, pin, net in changed:
        print(f"  changed {name}/{pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
