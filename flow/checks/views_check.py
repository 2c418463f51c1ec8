#!/usr/bin/env python3
# ===========================================================================
# views_check.py : hand-off views of trf_top read back
# ===========================================================================

import argparse
import os
import re
import sys

BLOCK = "trf_top"
WRAPPER = "trf_top_context"
TILE = "trf_tile"
TILES = 16
SRAM = "fakeram_256x128"
SRAMS = 8

# The flow's metrics give slacks to 0.1 ps.
FLOW_ROUNDING_PS = 0.051

# The hand-off SDC gives its budgets to 0.001 ps.
SDC_ROUNDING_PS = 0.002

# A port of the view may differ from the block by the shift of its clock
# pin (measured per clock) and by this much more, for what differs port by
# port: interpolation in the view's slew and load tables and the lumped
# load of each data pin. The AXI4-Lite outputs at SS, whose clock pin has
# no shift, came out 1.0 ps slower in the view than in the block, and on a
# later layout the setup of axil_awvalid at SS 1.52 ps slower, through
# eight cells to a register on a gated leaf.
PORT_TOLERANCE_PS = 2.0

# The hand-off SDCs hold scan_en in both modes; its own slacks are compared
# as held.
SCAN_ENABLE = "scan_en"

# The view's clock pin must load its driver as the extracted net does.
CAPACITANCE_SHARE = 0.01


class Unparsed(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
def read_lef(path, macro):
    """Size, pin rectangles {pin: [(layer, x1, y1, x2, y2)]} and obstruction
    rectangles of one macro (um)."""
    size = None
    pins = {}
    obstructions = []
    inside = False
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "OBS":
                pin = "OBS"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin == "OBS":
                obstructions.append((layer,) + tuple(float(word) for word in words[1:5]))
            elif words[0] == "RECT" and pin is not None:
                pins[pin].append((layer,) + tuple(float(word) for word in words[1:5]))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    if size is None or not pins:
        raise Unparsed("%s: no macro %s with a size and pins" % (path, macro))
    return size, pins, obstructions


def lef_macros(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    return names


# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------
def read_layer_map(path):
    """{name: (layer, datatype)} from the kit's KLayout technology file."""
    layers = {}
    with open(path) as handle:
        for entry in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", handle.read()):
            layers[entry[0]] = (int(entry[1]), int(entry[2]))
    if "DIEAREA" not in layers:
        raise Unparsed("%s: no layer map with DIEAREA" % path)
    return layers


class Components:
    """Union of merged metal polygons, joined through the via cuts between them."""

    def __init__(self):
        self.parent = {}

    def find(self, key):
        self.parent.setdefault(key, key)
        while self.parent[key] != key:
            self.parent[key] = self.parent[self.parent[key]]
            key = self.parent[key]
        return key

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def polygon_at(polygons, box):
    """Index of the merged polygon that covers a box, or None."""
    import klayout.db as db
    for index, polygon in enumerate(polygons):
        if polygon.bbox().contains(box.p1) and polygon.bbox().contains(box.p2):
            if (db.Region(box) - db.Region(polygon)).is_empty():
                return index
    return None


def read_gds(path, layers, metals):
    """Die box and pin shapes {(metal, name): Region} of the top cell.

    A pin shape is named by the label inside it. Pin shapes without one
    (the supply straps) are named through the drawn metal and vias that
    join them to a labelled shape."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise Unparsed("%s: %d top cells" % (path, len(tops)))
    top = tops[0]
    dbu = layout.dbu

    def index(name):
        layer, datatype = layers[name]
        return layout.find_layer(layer, datatype)

    def flat(name):
        found = index(name)
        return db.Region(top.begin_shapes_rec(found)) if found is not None else db.Region()

    die = [shape.box for shape in top.shapes(index("DIEAREA")).each() if shape.is_box()] \
        if index("DIEAREA") is not None else []

    # Pin shapes and labels of each metal
    pin_shapes = {}
    labels = {}
    for metal in metals:
        pin_index = index(metal + ".PIN") if metal + ".PIN" in layers else None
        label_index = index(metal + ".LABEL") if metal + ".LABEL" in layers else None
        pin_shapes[metal] = [shape.bbox() for shape in top.shapes(pin_index).each()] \
            if pin_index is not None else []
        labels[metal] = [(shape.text_string, shape.text_pos) for shape in top.shapes(label_index).each()
                         if shape.is_text()] if label_index is not None else []

    # Names of pin shapes from the labels inside them
    named = {}
    unnamed = {}
    for metal in metals:
        for box in pin_shapes[metal]:
            inside = sorted({text for text, position in labels[metal] if box.contains(position)})
            if len(inside) > 1:
                raise Unparsed("%s: one pin shape on %s holds labels %s" % (path, metal, " ".join(inside)))
            if inside:
                named.setdefault((metal, inside[0]), []).append(box)
            else:
                unnamed.setdefault(metal, []).append(box)

    # Unlabelled pin shapes: connectivity of the metals that hold them
    stack = sorted(unnamed, key=lambda metal: int(metal[1:]))
    if stack:
        low, high = int(stack[0][1:]), int(stack[-1][1:])
        polygons = {}
        for level in range(low, high + 1):
            metal = "M%d" % level
            polygons[metal] = list((flat(metal) + flat(metal + ".PIN")).merged().each())
        components = Components()
        for level in range(low, high):
            lower, upper = polygons["M%d" % level], polygons["M%d" % (level + 1)]
            cuts = flat("V%d" % level)
            for upper_index, polygon in enumerate(upper):
                touched = cuts.interacting(db.Region(polygon))
                if touched.is_empty():
                    continue
                for lower_index, other in enumerate(lower):
                    if not touched.interacting(db.Region(other)).is_empty():
                        components.join(("M%d" % level, lower_index), ("M%d" % (level + 1), upper_index))
        names = {}
        for level in range(low, high + 1):
            metal = "M%d" % level
            for text, position in labels.get(metal, []):
                box = db.Box(position, position)
                found = polygon_at(polygons[metal], box)
                if found is None:
                    continue
                root = components.find((metal, found))
                if names.setdefault(root, text) != text:
                    raise Unparsed("%s: labels %s and %s on one net" % (path, names[root], text))
        for metal, boxes in unnamed.items():
            for box in boxes:
                found = polygon_at(polygons[metal], box)
                name = names.get(components.find((metal, found))) if found is not None else None
                named.setdefault((metal, name), []).append(box)

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
    return die, top.bbox(), dbu, named, labels, empty


def microns(box, dbu):
    return "(%.3f, %.3f) to (%.3f, %.3f) um" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)


def check_layout(args, report):
    import klayout.db as db

    size, lef_pins, obstructions = read_lef(args.lef, BLOCK)
    layers = read_layer_map(args.lyt)
    metals = sorted({name for name in layers if re.fullmatch(r"M\d+", name)}, key=lambda name: int(name[1:]))
    die, extent, dbu, gds_pins, labels, empty = read_gds(args.gds, layers, metals)
    scale = round(1 / dbu)

    # Outline: the die box, and every GDS shape under the LEF's obstructions
    expected = db.Box(0, 0, round(size[0] * scale), round(size[1] * scale))
    covered = db.Box()
    for rect in obstructions:
        covered += db.Box(*(round(value * scale) for value in rect[1:]))
    problems = []
    if len(die) != 1:
        problems.append("%d die boxes in the GDS" % len(die))
    elif die[0] != expected:
        problems.append("GDS die %s" % microns(die[0], dbu))
    if not covered.contains(extent.p1) or not covered.contains(extent.p2):
        problems.append("GDS shapes reach %s, past the LEF obstructions %s"
                        % (microns(extent, dbu), microns(covered, dbu)))
    report.item("outline", not problems, "%.3f x %.3f um in both; GDS shapes reach %s, within the obstructions"
                % (size[0], size[1], microns(extent, dbu)), problems)

    # Names: LEF pins, GDS labels, the netlist's and the timing view's ports
    label_names = {text for metal in metals for text, _ in labels[metal]}
    unnamed = sum(len(boxes) for (metal, name), boxes in gds_pins.items() if name is None)
    supply = {name for name, rects in lef_pins.items() if name in args.supply}
    problems = []
    if unnamed:
        problems.append("%d GDS pin shapes joined to no label" % unnamed)
    for title, names in (("GDS labels", label_names), ("netlist ports", args.netlist_ports),
                         ("timing view pins", args.liberty_pins)):
        if title != "GDS labels":
            names = names | supply
        missing = sorted(set(lef_pins) - names)
        extra = sorted(names - set(lef_pins))
        if missing:
            problems.append("LEF pins not among the %s: %s" % (title, " ".join(missing[:8])))
        if extra:
            problems.append("%s not in the LEF: %s" % (title, " ".join(extra[:8])))
    report.item("pin names", not problems, "%d signal and %d supply pins" % (len(lef_pins) - len(supply), len(supply)),
                problems)

    # Layers: each pin on the same metals in both views
    problems = []
    for name, rects in sorted(lef_pins.items()):
        lef_layers = sorted({rect[0] for rect in rects})
        gds_layers = sorted({metal for metal, pin in gds_pins if pin == name})
        if lef_layers != gds_layers:
            problems.append("%s: LEF %s, GDS %s" % (name, ",".join(lef_layers), ",".join(gds_layers) or "none"))
    layer_counts = {}
    for rects in lef_pins.values():
        for layer in {rect[0] for rect in rects}:
            layer_counts[layer] = layer_counts.get(layer, 0) + 1
    report.item("pin layers", not problems, ", ".join("%s %d pins" % item for item in sorted(layer_counts.items())),
                problems)

    # Places: every LEF rectangle on a GDS pin shape of its name and metal,
    # and every GDS pin shape under a LEF rectangle of its name and metal
    problems = []
    shapes = 0
    for name, rects in sorted(lef_pins.items()):
        for layer in sorted({rect[0] for rect in rects}):
            lef_region = db.Region()
            for rect in rects:
                if rect[0] == layer:
                    lef_region.insert(db.Box(*(round(value * scale) for value in rect[1:])))
            gds_region = db.Region()
            for box in gds_pins.get((layer, name), []):
                gds_region.insert(box)
            shapes += lef_region.count()
            outside = (lef_region - gds_region).merged()
            if not outside.is_empty():
                problems.append("%s on %s: LEF shape off the GDS pin at %s"
                                % (name, layer, microns(outside.bbox(), dbu)))
            extra = gds_region - lef_region
            if not extra.is_empty():
                problems.append("%s on %s: GDS pin shape outside the LEF pin at %s"
                                % (name, layer, microns(extra.bbox(), dbu)))
    report.item("pin places", not problems, "%d LEF shapes on GDS pin shapes" % shapes, problems)
    report.note("GDS: empty cells %s; their layout, DRC and LVS rest on the macro's own views"
                % (" ".join(empty) or "none"))


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def read_netlist(path):
    """{module: (ports, [instance masters])} of a structural netlist."""
    modules = {}
    current = None
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        match = re.match(r"\s*module\s+(\S+)\s*\(", line)
        if match:
            current = match.group(1)
            modules[current] = (set(), [])
            continue
        if current is None:
            continue
        declaration = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
        if declaration:
            name = declaration.group(3)
            if declaration.group(2):
                high, low = (int(value) for value in re.findall(r"\d+", declaration.group(2)))
                for bit in range(min(high, low), max(high, low) + 1):
                    modules[current][0].add("%s[%d]" % (name, bit))
            else:
                modules[current][0].add(name)
            continue
        instance = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", line)
        if instance and instance.group(1) not in KEYWORDS:
            modules[current][1].append(instance.group(1))
    if not modules:
        raise Unparsed("%s: no module" % path)
    return modules


def check_netlist(args, report):
    modules = read_netlist(args.netlist)
    cells = lef_macros(args.cell_lef)
    problems = []
    unknown = set()
    for name, (ports, masters) in modules.items():
        unknown.update(master for master in masters if master not in modules and master not in cells
                       and master != SRAM)
    if unknown:
        problems.append("masters without a module or kit cell: %s" % " ".join(sorted(unknown)[:8]))
    if BLOCK not in modules:
        problems.append("no module %s" % BLOCK)
    else:
        masters = modules[BLOCK][1]
        if masters.count(TILE) != TILES:
            problems.append("%d %s instances, not %d" % (masters.count(TILE), TILE, TILES))
        if masters.count(SRAM) != SRAMS:
            problems.append("%d %s instances, not %d" % (masters.count(SRAM), SRAM, SRAMS))
    if SRAM in modules:
        problems.append("%s has a body in the netlist" % SRAM)
    report.item("netlist", not problems, "modules %s, %s as the kit's macro"
                % (" ".join(sorted(modules)), SRAM), problems)
    args.netlist_ports = modules.get(BLOCK, (set(), []))[0]


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def cell_text(path, cell):
    """The whole file, and where the group of one cell starts in it."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r'^\s*cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(cell), text, re.M)
    if start is None:
        raise Unparsed("%s: no cell %s" % (path, cell))
    return text, start.end()


def pin_text(path, cell, pin):
    """The group of one pin of a cell, up to the next pin or bus."""
    text, start = cell_text(path, cell)
    found = re.compile(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin)).search(text, start)
    if found is None:
        raise Unparsed("%s: no pin %s" % (path, pin))
    end = re.compile(r'\n\s*(pin|bus)\s*\(').search(text, found.end())
    return text[found.end():end.start() if end else len(text)]


def liberty_ports(path, cell):
    """[(name, direction, (from, to) or None)] of one cell."""
    text, start = cell_text(path, cell)
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
        types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
    ports = []
    depth = 0
    current = None
    for line in text[start:].splitlines():
        match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if depth == 0 and match:
            current = [match.group(2), None, None]
            ports.append(current)
        elif current is not None and depth == 1:
            direction = re.match(r"\s*direction\s*:\s*(\w+)", line)
            bus = re.match(r'\s*bus_type\s*:\s*"?(\w+)"?', line)
            if direction:
                current[1] = direction.group(1)
            if bus:
                current[2] = types[bus.group(1)]
        depth += line.count("{") - line.count("}")
        if depth < 0:
            break
    if not ports or any(port[1] is None for port in ports):
        raise Unparsed("%s: ports of %s without a direction" % (path, cell))
    return ports


def liberty_pin_names(path, cell):
    names = set()
    for name, direction, bits in liberty_ports(path, cell):
        if bits is None:
            names.add(name)
        else:
            for bit in range(min(bits), max(bits) + 1):
                names.add("%s[%d]" % (name, bit))
    return names


def clock_tree_paths(path, cell, clock, slew):
    """Min and max clock insertion (ps) of a clock pin's rising edge at a slew."""
    with open(path) as handle:
        text = handle.read()
    templates = {}
    for match in re.finditer(r'lu_table_template\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        index = re.search(r'index_1\s*\(\s*"([^"]*)"', match.group(2))
        if index:
            templates[match.group(1)] = [float(value) for value in index.group(1).split(",")]
    body = pin_text(path, cell, clock)
    found = {}
    for kind in ("min", "max"):
        match = re.search(r"timing_type\s*:\s*%s_clock_tree_path;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*\"([^\"]*)\""
                          % kind, body)
        if match is None:
            raise Unparsed("%s: no %s_clock_tree_path on %s" % (path, kind, clock))
        index = templates[match.group(1)]
        values = [float(value) for value in match.group(2).split(",")]
        found[kind] = interpolate(index, values, slew)
    return found["min"], found["max"]


def interpolate(index, values, point):
    for low in range(len(index) - 1):
        if point <= index[low + 1] or low == len(index) - 2:
            share = (point - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


# ---------------------------------------------------------------------------
# Context: wrapper and constraints for the timing view
# ---------------------------------------------------------------------------
def read_figures(path):
    """Plain 'key value' lines, and the reference and clock lines."""
    figures = {}
    references = {}
    clocks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "reference":
                references[words[1]] = (words[2], float(words[3]), float(words[4]))
            elif words[0] == "clock":
                clocks[words[1]] = tuple(float(word) for word in words[2:])
            elif len(words) == 2:
                figures[words[0]] = words[1]
            else:
                raise Unparsed("%s: %s" % (path, line.strip()))
    return figures, references, clocks


def write_wrapper(ports, path):
    lines = ["module %s (%s);" % (WRAPPER, ", ".join(port[0] for port in ports))]
    for name, direction, bits in ports:
        width = "" if bits is None else "[%d:%d] " % bits
        lines.append("  %s %s%s;" % (direction, width, name))
    lines.append("  %s u_block (%s);" % (BLOCK, ", ".join(".%s(%s)" % (port[0], port[0]) for port in ports)))
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+(-?[\d.]+)\s+(.*?)"
                   r"-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]\s*(.*)$")


def context_sdc(source, target, references):
    """The block's SDC for a wrapper around its timing view.

    A port budget that counts from a register's clock arrival becomes a
    budget from the clock's source: the reference register's late arrival
    is added to a maximum input delay and its early arrival to a minimum,
    and for outputs the other way round. The view's delay arcs carry no
    derate, while its setup and hold arcs do, so the SDC's own derates
    stay. Those that name cells inside the block are dropped."""
    converted = 0
    lines = []
    with open(source) as handle:
        text = handle.read().replace("\\\n", " ")
    for line in text.splitlines():
        if line.startswith("current_design"):
            continue
        if line.startswith("set_timing_derate") and "get_lib_cells" in line:
            continue
        match = DELAY.match(line)
        if "-reference_pin" in line and match is None:
            raise Unparsed("%s: %s" % (source, line[:120]))
        if match:
            command, value, options, pin, rest = match.groups()
            if pin not in references:
                raise Unparsed("%s: no arrival for reference pin %s" % (source, pin))
            early, late = references[pin]
            words = options.split()
            if ("-max" in words) == ("-min" in words):
                raise Unparsed("%s: neither or both of -min and -max: %s" % (source, line[:120]))
            is_max = "-max" in words
            if command == "set_input_delay":
                delay = float(value) + (late if is_max else early)
            else:
                delay = float(value) - (early if is_max else late)
            line = "%s %.3f %s%s" % (command, delay, options, rest)
            converted += 1
        lines.append(line)
    with open(target, "w") as out:
        out.write("\n".join(lines) + "\n")
    return converted


def make_context(args):
    try:
        ports = liberty_ports(args.lib, BLOCK)
        figures, references, clocks = read_figures(os.path.join(args.block, "block.txt"))
        os.makedirs(args.out, exist_ok=True)
        write_wrapper(ports, os.path.join(args.out, WRAPPER + ".v"))
        arrivals = {pin: (early, late) for pin, early, late in references.values()}
        converted = context_sdc(args.sdc, os.path.join(args.out, "context.sdc"), arrivals)
    except (OSError, KeyError, ValueError, Unparsed) as error:
        print("views_check: cannot build the context: %s" % error)
        return 1
    print("views_check: wrapper of %d ports, %d port budgets moved to the clock source" % (len(ports), converted))
    return 0


# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
def read_ports(path, columns):
    table = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != columns:
                raise Unparsed("%s: %s" % (path, line.strip()))
            table[words[0]] = [None if word == "-" else float(word) for word in words[2:]]
    if not table:
        raise Unparsed("%s: no ports" % path)
    return table


def port_clocks(path):
    """{port: {clock}} of the port budgets in an SDC."""
    clocks = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            clock = re.search(r"-clock \[get_clocks \{([^}]+)\}\]", line)
            port = re.search(r"\[get_ports \{([^}]+)\}\]\s*$", line)
            if clock is None or port is None:
                raise Unparsed("%s: %s" % (path, line.strip()[:120]))
            clocks.setdefault(port.group(1), set()).add(clock.group(1))
    if not clocks:
        raise Unparsed("%s: no port budgets" % path)
    return clocks


def pin_capacitance(path, cell, pin):
    match = re.search(r"\bcapacitance\s*:\s*([\d.]+)", pin_text(path, cell, pin))
    if match is None:
        raise Unparsed("%s: no capacitance on pin %s" % (path, pin))
    return float(match.group(1))


def check_timing(args, report, mode, corner):
    session = "%s_%s" % (mode, corner)
    flow_dir = os.path.join(args.own_timing, session)
    block_dir = os.path.join(args.block_timing, session)
    context_dir = os.path.join(args.context_timing, session)
    lib = args.lib_pattern % corner
    own, own_references, _ = read_figures(os.path.join(flow_dir, "block.txt"))
    figures, references, drives = read_figures(os.path.join(block_dir, "block.txt"))
    _, _, pins = read_figures(os.path.join(context_dir, "pins.txt"))
    flow, _, _ = read_figures(os.path.join(args.flow_timing, session, "metrics.txt"))
    own_ports = read_ports(os.path.join(flow_dir, "ports.txt"), 6)
    block = read_ports(os.path.join(block_dir, "ports.txt"), 6)
    free = read_ports(os.path.join(block_dir, "ports_free.txt"), 4)
    context = read_ports(os.path.join(context_dir, "ports.txt"), 4)
    clocks_of = port_clocks(args.sdc_pattern % mode)

    # Netlist and SPEF views with the block's own SDC against the flow's
    # routed timing
    problems = []
    if int(own["unannotated_drivers"]) > 0:
        problems.append("%s loaded drivers without parasitics" % own["unannotated_drivers"])
    # The flow reads outputs against their budget register's late and early
    # arrival, which the session gives as flow_worst_*
    for kind in ("setup", "hold"):
        if "flow_worst_%s_ps" % kind not in own:
            raise Unparsed("%s: no flow_worst_%s_ps" % (os.path.join(flow_dir, "block.txt"), kind))
        view = float(own["flow_worst_%s_ps" % kind])
        reported = float(flow["worst_%s_ps" % kind])
        if abs(view - reported) > FLOW_ROUNDING_PS:
            problems.append("worst %s %.2f ps from the views, %.1f ps in the flow" % (kind, view, reported))
    report.item("spef %s" % session, not problems,
                "netlist and SPEF: worst setup %+.1f, hold %+.1f ps as the flow's; SRAM paths %s and %s ps (estimates)"
                % (float(own["flow_worst_setup_ps"]), float(own["flow_worst_hold_ps"]),
                   own["sram_setup_ps"], own["sram_hold_ps"]), problems)

    # Hand-off SDC against the block's own: the port budgets count from
    # the register that the SDC names, which the block's own SDC finds anew
    # at each corner. Slacks may move by the difference of their arrivals.
    problems = []
    zero_shift = {}
    for clock, (pin, early, late) in sorted(references.items()):
        if clock not in own_references:
            problems.append("no budget register of %s in the block's own SDC" % clock)
            continue
        _, own_early, own_late = own_references[clock]
        zero_shift[clock] = max(abs(early - own_early), abs(late - own_late))
    worst = 0.0
    for port in sorted(set(own_ports) | set(block)):
        if port not in own_ports or port not in block:
            problems.append("%s timed in one SDC only" % port)
            continue
        allowed = max((zero_shift.get(clock, 0.0) for clock in clocks_of.get(port, ())), default=0.0) \
            + SDC_ROUNDING_PS
        for kind, expected, found in zip(("setup", "hold"), own_ports[port][2:], block[port][2:]):
            if (expected is None) != (found is None):
                problems.append("%s %s: constrained in one SDC only" % (port, kind))
            elif expected is not None:
                worst = max(worst, abs(found - expected))
                if abs(found - expected) > allowed:
                    problems.append("%s %s: %.3f ps with the hand-off SDC, %.3f ps with the block's"
                                    % (port, kind, found, expected))
    report.item("sdc %s" % session, not problems,
                "port slacks within %.3f ps of the block's own SDC; budget zero moved %s"
                % (worst, ", ".join("%s %.2f ps" % item for item in sorted(zero_shift.items()))), problems)

    # Clock pins: the view lumps the net from each clock port to its first
    # buffer into the pin's capacitance, so the SDC's driving cell reaches
    # the view's pin later than the extracted port. Every port register of
    # that clock moves with it, which sets the tolerance of its ports.
    problems = []
    shifts = {}
    summary = []
    for clock, (early, late, slew, load) in sorted(drives.items()):
        if clock not in pins:
            problems.append("no clock pin %s in the view's context" % clock)
            continue
        capacitance = pin_capacitance(lib, BLOCK, clock)
        if abs(capacitance - load) > CAPACITANCE_SHARE * load:
            problems.append("%s: %.2f fF in the view, %.2f fF on the extracted net" % (clock, capacitance, load))
        shifts[clock] = max(abs(pins[clock][0] - early), abs(pins[clock][1] - late))
        low, high = clock_tree_paths(lib, BLOCK, clock, pins[clock][2])
        report.note("%s %s: port %.1f to %.1f ps after the source, insertion %.1f to %.1f ps in the view "
                    "(at %.1f ps slew)" % (session, clock, early, late, low, high, pins[clock][2]))
        summary.append("%s %.2f fF, shift %.2f ps" % (clock, capacitance, shifts[clock]))
    report.item("clock pins %s" % session, not problems, ", ".join(summary), problems)

    # Port slacks of the view against the block's with scan_en free, as
    # the view is written, and without the block's clock reconvergence
    # credit, which a view cannot give
    problems = []
    compared = 0
    worst = (0.0, "-", 0.0, -float("inf"))
    largest = (0.0, "-", 0.0)
    credit = (0.0, "-")
    merged = (0.0, "-")
    if set(block) != set(context) or set(free) != set(block):
        problems.append("ports differ: %s" % " ".join(sorted((set(block) ^ set(context)) | (set(free) ^ set(block)))[:8]))
    for port in sorted(set(block) & set(context) & set(free)):
        own_setup, own_hold, held_setup, held_hold = block[port]
        setup, hold = (held_setup, held_hold) if port == SCAN_ENABLE else free[port]
        view_setup, view_hold = context[port]
        for kind, held, found in (("setup", held_setup, setup), ("hold", held_hold, hold)):
            if held is not None and found is not None and held - found > merged[0]:
                merged = (held - found, "%s %s" % (port, kind))
        tolerance = max((shifts.get(clock, 0.0) for clock in clocks_of.get(port, ())), default=0.0) \
            + PORT_TOLERANCE_PS
        for kind, expected, credited, found in (("setup", setup, own_setup, view_setup),
                                                ("hold", hold, own_hold, view_hold)):
            if (expected is None) != (found is None):
                problems.append("%s %s: %s in the block, %s in the view" % (
                    port, kind, "unconstrained" if expected is None else "%.2f ps" % expected,
                    "unconstrained" if found is None else "%.2f ps" % found))
                continue
            if expected is None:
                continue
            compared += 1
            difference = found - expected
            if abs(difference) > abs(largest[0]):
                largest = (difference, "%s %s" % (port, kind), tolerance)
            if abs(difference) - tolerance > worst[3]:
                worst = (difference, "%s %s" % (port, kind), tolerance, abs(difference) - tolerance)
            if credited - found > credit[0]:
                credit = (credited - found, "%s %s" % (port, kind))
            if abs(difference) > tolerance:
                problems.append("%s %s: %.2f ps in the view, %.2f ps in the block, tolerance %.2f ps"
                                % (port, kind, found, expected, tolerance))
    through_sram = any(figures["%s_%s_ps" % (way, kind)] != "-"
                       for way in ("port_sram", "sram_port") for kind in ("setup", "hold"))
    report.item("liberty %s" % session, not problems and compared > 0,
                "%d slacks of %d ports; nearest the tolerance %+.2f of %.2f ps at %s, largest %+.2f of %.2f ps at %s"
                % (compared, len(context), worst[0], worst[2], worst[1], largest[0], largest[2], largest[1]),
                problems)
    report.note("%s: the view reads up to %.1f ps below the block's own slack (%s): the block's clock "
                "reconvergence credit, which a view cannot give, and what holding both modes costs"
                % (session, credit[0], credit[1]))
    report.note("%s: with scan_en free, as the view holds both modes, the block reads up to %.1f ps below "
                "its slack with scan_en held (%s)" % (session, merged[0], merged[1]))
    report.note("%s: %s" % (session, "some port paths pass an SRAM, so their slacks are estimates "
                                      "(typical-only SRAM view)" if through_sram else "no port path passes an SRAM"))
    for clock, (pin, early, late) in sorted(references.items()):
        report.note("%s %s budget zero %s: %.1f to %.1f ps after the source" % (session, clock, pin, early, late))


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = []
        self.notes = []

    def item(self, name, passed, summary, problems=()):
        print("views_check: %-16s %s  %s" % (name, "PASS" if passed else "FAIL", summary))
        for problem in list(problems)[:12]:
            print("    " + problem)
        if len(problems) > 12:
            print("    ... %d more" % (len(problems) - 12))
        if not passed:
            self.failed.append(name)

    def note(self, text):
        self.notes.append(text)


def check(args):
    report = Report()
    try:
        args.liberty_pins = liberty_pin_names(args.lib_pattern % args.corners[0], BLOCK)
        check_netlist(args, report)
        check_layout(args, report)
        for mode in args.modes:
            for corner in args.corners:
                check_timing(args, report, mode, corner)
    except (OSError, KeyError, ValueError, IndexError, Unparsed) as error:
        print("views_check: cannot run: %s: %s" % (type(error).__name__, error))
        return 1
    for note in report.notes:
        print("    " + note)
    print("views_check: %s" % ("FAIL (%s)" % ", ".join(report.failed) if report.failed else "PASS"))
    return 1 if report.failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    context = commands.add_parser("context", help="wrapper and SDC for the timing view")
    context.add_argument("--lib", required=True)
    context.add_argument("--sdc", required=True, help="hand-off SDC of the mode")
    context.add_argument("--block", required=True, help="folder of the block session")
    context.add_argument("--out", required=True)
    views = commands.add_parser("check", help="compare the views")
    views.add_argument("--lef", required=True)
    views.add_argument("--gds", required=True)
    views.add_argument("--lyt", required=True, help="KLayout technology file with the layer map")
    views.add_argument("--netlist", required=True, help="netlist with every module")
    views.add_argument("--cell-lef", nargs="+", required=True)
    views.add_argument("--lib-pattern", required=True, help="timing view path with %%s for the corner")
    views.add_argument("--own-timing", required=True, help="folder of the sessions with the block's own SDC")
    views.add_argument("--block-timing", required=True, help="folder of the sessions with the hand-off SDC")
    views.add_argument("--context-timing", required=True, help="folder of the view's context sessions")
    views.add_argument("--flow-timing", required=True, help="the flow's routed timing folder")
    views.add_argument("--sdc-pattern", required=True, help="hand-off SDC path with %%s for the mode")
    views.add_argument("--modes", nargs="+", default=["func", "shift"])
    views.add_argument("--corners", nargs="+", default=["ss", "ff"])
    views.add_argument("--supply", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    if args.command == "context":
        return make_context(args)
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
