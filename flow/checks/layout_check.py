#!/usr/bin/env python3
# ===========================================================================
# layout_check.py : floorplan and scan rules on a placed DEF
# ===========================================================================

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
CELL_LEFS = [
    os.path.join(PLATFORM_DIR, "lef/asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(PLATFORM_DIR, "lef/asap7sc7p5t_28_SL_1x_220121a.lef"),
]

# ---------------------------------------------------------------------------
# Rules by level
# ---------------------------------------------------------------------------
# Each level names its files and the rules that hold for it. A rule is a
# function of this file and its arguments.
LEVELS = {
    "trf_tile": {
        "settings": "flow/tile/settings.tcl",
        "floorplan": "build/trf_tile/floorplan/trf_tile.def",
        "placed": "build/trf_tile/place/trf_tile.def",
        "rules": [
            ("floorplan_utilization", {"tolerance": 0.01}),
            ("placed_utilization", {"most": 0.80}),
            ("aspect", {"tolerance": 0.02}),
            ("pin_edge", {}),
            ("pin_layers", {}),
            ("pin_groups", {"interfaces": ["bc_", "cfg_", "clk|rst_n|tile_id", "ret_", "scan_"]}),
            ("supply_pins", {"nets": ["VDD", "VSS"]}),
            ("routing_layers", {}),
            ("scan_chains", {"domains": {"clk": 3}, "most_flops": 2000}),
            ("scan_enable", {"port": "scan_en"}),
        ],
    },
    "trf_top": {
        "settings": "flow/top/settings.tcl",
        "floorplan": "build/trf_top/floorplan/trf_top.def",
        "placed": "build/trf_top/place/trf_top.def",
        "macro_lefs": ["build/trf_tile/abstract/trf_tile.lef",
                       os.path.join(PLATFORM_DIR, "lef/fakeram_256x128.lef")],
        "rules": [
            ("top_die", {"tolerance": 0.06}),
            ("top_channels", {}),
            ("top_macros", {}),
            ("top_sram_block", {"tolerance": 0.06}),
            ("top_keep_outs", {}),
            ("top_pin_sides", {"north": ["cand_", "l1a_"],
                               "south": ["fire_", "rdo_", "axil_", "clk$", "rst_n$", "scan_"]}),
            ("pin_layers", {}),
            ("top_layers", {}),
            ("top_scan_chains", {"tile_def": "build/trf_tile/place/trf_tile.def", "tile_chains": 3,
                                 "domains": {"clk": 48, "axil_clk": 1}, "most_flops": 2000}),
            ("scan_enable", {"port": "scan_en"}),
        ],
    },
}


# ---------------------------------------------------------------------------
# Readers
# ---------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    cells[name] = {"size": (0.0, 0.0), "class": "", "outputs": set()}
                elif name and words[0] == "CLASS" and not cells[name]["class"]:
                    cells[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    cells[name]["outputs"].add(pin)
    return cells


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    layout = {"units": 1000, "die": None, "rows": [], "components": {}, "pins": {},
              "nets": {}, "special_layers": set(), "wire_layers": set()}
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match:
        layout["units"] = int(match.group(1))
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if match:
        layout["die"] = tuple(int(value) for value in match.groups())
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        layout["rows"].append((x, y, count_x, step_x))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    for entry in section("COMPONENTS").split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        layout["components"][unescape(words[1])] = {
            "master": words[2],
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }

    for entry in section("PINS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = unescape(words[1])
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        shapes = [(layer, int(a), int(b), int(c), int(d)) for layer, a, b, c, d in
                  re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        use = re.search(r"\+ USE (\S+)", entry)
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        net = re.search(r"\+ NET (\S+)", entry)
        layout["pins"][name] = {
            "net": unescape(net.group(1)) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "shapes": shapes,
        }

    for entry in section("SPECIALNETS").split(";"):
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+) \d+", entry))

    for entry in section("NETS").split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", entry)
        layout["nets"][unescape(words[1])] = [(unescape(inst), unescape(pin)) for inst, pin in connections]
        layout["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", entry))
    return layout


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------
def core_box(layout):
    xs = [x for x, y, count, step in layout["rows"]] + [x + count * step for x, y, count, step in layout["rows"]]
    ys = [y for x, y, count, step in layout["rows"]]
    height = layout["row_height"]
    return min(xs), min(ys), max(xs), max(ys) + height


def cell_area(layout, cells, scan_twins=False):
    area = 0.0
    for component in layout["components"].values():
        master = component["master"]
        if scan_twins:
            match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(L|SL)$", master)
            if match:
                master = "SDFHx%s_ASAP7_75t_L" % match.group(1)
        if master in cells:
            width, height = cells[master]["size"]
            area += width * height
    return area


def layer_number(layer):
    match = re.match(r"M(\d+)$", layer)
    return int(match.group(1)) if match else 0


class Netlist:
    """Connectivity of a DEF, with drivers from the cell LEFs."""

    def __init__(self, layout, cells):
        self.layout = layout
        self.pin_net = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inst_pins = defaultdict(dict)
        for net, connections in layout["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    port = layout["pins"].get(pin, {})
                    self.pin_net[("PIN", pin)] = net
                    if port.get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    else:
                        self.loads[net].append(("PIN", pin))
                    continue
                self.pin_net[(inst, pin)] = net
                self.inst_pins[inst][pin] = net
                master = layout["components"].get(inst, {}).get("master", "")
                if pin in cells.get(master, {}).get("outputs", set()):
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.layout["components"].get(inst, {}).get("master", "")

    def forward(self, net, through):
        """Scan inputs (SI) and ports reached forwards from a net through
        cells whose master matches through."""
        readers, ports, nets = [], [], [net]
        while nets:
            current = nets.pop()
            for inst, pin in self.loads.get(current, []):
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    readers.append(inst)
                elif any(re.match(pattern, self.master(inst)) and pin == input_pin for pattern, input_pin in through):
                    nets.extend(net_of for other, net_of in self.inst_pins[inst].items() if other != pin)
        return readers, ports

    def trace_back(self, inst, pin, through):
        """Port reached backwards from a pin through cells whose master
        matches through (input pin per pattern), else the blocking cell."""
        for _ in range(64):
            net = self.pin_net.get((inst, pin))
            if net is None:
                return None, "open"
            source = self.driver.get(net)
            if source is None:
                return None, "undriven net %s" % net
            if source[0] == "PIN":
                return source[1], None
            inst = source[0]
            master = self.master(inst)
            for pattern, input_pin in through:
                if re.match(pattern, master):
                    pin = input_pin
                    break
            else:
                return None, "%s (%s)" % (inst, master)
        return None, "too deep"


# ---------------------------------------------------------------------------
# Rules
# ---------------------------------------------------------------------------
BUFFERS = [(r"^(BUF|HB)", "A"), (r"^INV", "A")]
CLOCK_CELLS = BUFFERS + [(r"^ICG", "CLK")]


def rule_floorplan_utilization(context, tolerance):
    floorplan = context["floorplan"]
    x1, y1, x2, y2 = core_box(floorplan)
    units = floorplan["units"]
    core = (x2 - x1) * (y2 - y1) / units / units
    target = float(context["settings"]["utilization"])
    # Cells of synthesis with every flop as its scan twin, as the floorplan sized it
    area = sum(context["cells"][c["master"]]["size"][0] * context["cells"][c["master"]]["size"][1]
               for c in floorplan["components"].values()
               if c["master"] in context["cells"] and context["cells"][c["master"]]["class"] != "CORE WELLTAP")
    value = area / core
    return abs(value - target) <= tolerance, "cells over core %.1f%% at the floorplan, target %.1f%%" % (100 * value, 100 * target)


def rule_placed_utilization(context, most):
    placed = context["placed"]
    x1, y1, x2, y2 = core_box(placed)
    units = placed["units"]
    core = (x2 - x1) * (y2 - y1) / units / units
    value = cell_area(placed, context["cells"]) / core
    return value <= most, "cells and taps over core %.1f%% after placement, at most %.0f%%" % (100 * value, 100 * most)


def rule_aspect(context, tolerance):
    x1, y1, x2, y2 = core_box(context["placed"])
    value = (y2 - y1) / (x2 - x1)
    target = float(context["settings"]["aspect"])
    return abs(value - target) <= tolerance, "core height over width %.3f, target %.2f" % (value, target)


def signal_pins(layout):
    return {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


def pin_box(pin):
    x, y = pin["location"]
    return [(layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in pin["shapes"]]


def rule_pin_edge(context):
    layout = context["placed"]
    edge = context["settings"]["pin_edge"]
    die_x1, die_y1, die_x2, die_y2 = layout["die"]
    wrong = []
    for name, pin in signal_pins(layout).items():
        if pin["location"] is None:
            wrong.append(name + " (unplaced)")
            continue
        boxes = pin_box(pin)
        touches = {
            "right": any(x2 == die_x2 for _, x1, y1, x2, y2 in boxes),
            "left": any(x1 == die_x1 for _, x1, y1, x2, y2 in boxes),
            "top": any(y2 == die_y2 for _, x1, y1, x2, y2 in boxes),
            "bottom": any(y1 == die_y1 for _, x1, y1, x2, y2 in boxes),
        }
        if not touches[edge] or sum(touches.values()) != 1:
            wrong.append(name)
    count = len(signal_pins(layout))
    return not wrong and count > 0, "%d of %d signal pins off the %s edge%s" % (
        len(wrong), count, edge, (": " + ", ".join(sorted(wrong)[:8])) if wrong else "")


def rule_pin_layers(context):
    allowed = set(context["settings"]["pin_layers"].split())
    wrong = sorted(name for name, pin in signal_pins(context["placed"]).items()
                   if not pin["shapes"] or any(shape[0] not in allowed for shape in pin["shapes"]))
    return not wrong, "%d signal pins off %s%s" % (len(wrong), "/".join(sorted(allowed)),
                                                 (": " + ", ".join(wrong[:8])) if wrong else "")


def rule_pin_groups(context, interfaces):
    pins = signal_pins(context["placed"])
    ordered = sorted(pins, key=lambda name: -pins[name]["location"][1] if pins[name]["location"] else 0)
    labels = []
    for name in ordered:
        label = next((index for index, pattern in enumerate(interfaces)
                      if re.match(r"^(%s)" % pattern, name)), None)
        if label is None:
            return False, "pin %s belongs to no interface" % name
        if not labels or labels[-1] != label:
            labels.append(label)
    split = len(labels) - len(set(labels))
    return split == 0, "%d interfaces in %d bands along the edge (%s)" % (
        len(set(labels)), len(labels), ", ".join(interfaces[label] for label in labels))


def rule_supply_pins(context, nets):
    layer = context["settings"]["supply_layer"]
    found = {}
    for name, pin in context["placed"]["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            found[pin["net"]] = {shape[0] for shape in pin["shapes"]}
    wrong = [net for net in nets if found.get(net) != {layer}]
    return not wrong, "supply pins of %s on %s%s" % (", ".join(nets), layer,
                                                     (", not for " + ", ".join(wrong)) if wrong else "")


def rule_routing_layers(context):
    low, high = context["settings"]["routing_layers"].split("-")
    top = layer_number(high)
    used = context["placed"]["special_layers"] | context["placed"]["wire_layers"]
    used |= {shape[0] for pin in context["placed"]["pins"].values() for shape in pin["shapes"]}
    above = sorted(layer for layer in used if layer_number(layer) > top)
    ok = not above and top <= layer_number(context["limit_top_layer"])
    return ok, "settings route %s-%s, limit %s, layers used %s" % (
        low, high, context["limit_top_layer"], " ".join(sorted(used, key=layer_number)))


def rule_scan_chains(context, domains, most_flops):
    layout = context["placed"]
    netlist = context["netlist"]
    flops = {name for name, component in layout["components"].items() if component["master"].startswith("SDF")}
    plain = [name for name, component in layout["components"].items()
             if re.match(r"^DFF", component["master"])]
    problems = []
    if plain:
        problems.append("%d flops are not scan flops" % len(plain))
    seen = set()
    lengths = []
    chain = 0
    for clock, count in domains.items():
        for _ in range(count):
            net = netlist.pin_net.get(("PIN", "scan_in[%d]" % chain))
            length = 0
            while net is not None:
                readers, ends = netlist.forward(net, BUFFERS)
                if "scan_out[%d]" % chain in ends:
                    break
                if len(readers) != 1:
                    problems.append("chain %d breaks after %d flops" % (chain, length))
                    break
                inst = readers[0]
                if inst in seen:
                    problems.append("chain %d loops at %s" % (chain, inst))
                    break
                seen.add(inst)
                root, blocked = netlist.trace_back(inst, "CLK", CLOCK_CELLS)
                if root != clock:
                    problems.append("chain %d crosses from %s to %s at %s" % (chain, clock, root or blocked, inst))
                    break
                length += 1
                net = netlist.pin_net.get((inst, "QN"))
            lengths.append(length)
            if length > most_flops:
                problems.append("chain %d holds %d flops, over %d" % (chain, length, most_flops))
            chain += 1
    missing = len(flops - seen)
    if missing:
        problems.append("%d scan flops are in no chain" % missing)
    return not problems, "%d chains of %s flops%s" % (
        len(lengths), "/".join(str(length) for length in lengths), ("; " + "; ".join(problems[:6])) if problems else "")


def rule_scan_enable(context, port):
    layout = context["placed"]
    netlist = context["netlist"]
    wrong = []
    count = 0
    for name, component in layout["components"].items():
        master = component["master"]
        if not (master.startswith("SDF") or master.startswith("ICG")):
            continue
        count += 1
        root, blocked = netlist.trace_back(name, "SE", BUFFERS)
        if root != port:
            wrong.append("%s/SE from %s" % (name, root or blocked))
    return not wrong and count > 0, "%d of %d SE pins reach %s through buffers alone%s" % (
        count - len(wrong), count, port, (": " + "; ".join(wrong[:4])) if wrong else "")


# ---------------------------------------------------------------------------
# Rules of the top
# ---------------------------------------------------------------------------
def microns(layout, value):
    return value / layout["units"]


def macros_of(layout, cells, master):
    found = {}
    for name, component in layout["components"].items():
        if component["master"] == master and component["location"]:
            x, y = component["location"]
            width, height = cells[master]["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            found[name] = (x, y, x + round(width * layout["units"]), y + round(height * layout["units"]))
    return found


def top_geometry(context):
    """Sizes that the floorplan derives from the tile and SRAM views."""
    settings = context["settings"]
    tile_width, tile_height = context["cells"]["trf_tile"]["size"]
    sram_width, sram_height = context["cells"][settings["sram_master"]]["size"]
    halo = float(settings["tile_halo"])
    grid = float(settings["tile_grid"])
    pitch = -(-(tile_height + 2 * halo) // grid) * grid
    spine = 2 * (halo + sram_width) + float(settings["sram_strip"])
    rows = int(settings["tile_rows"])
    return {"tile": (tile_width, tile_height), "sram": (sram_width, sram_height), "halo": halo,
            "pitch": pitch, "spine": spine, "width": 2 * tile_width + spine,
            "height": (rows - 1) * pitch + tile_height}


def rule_top_die(context, tolerance):
    layout = context["placed"]
    geometry = top_geometry(context)
    x1, y1, x2, y2 = layout["die"]
    width, height = microns(layout, x2 - x1), microns(layout, y2 - y1)
    ok = abs(width - geometry["width"]) <= tolerance and abs(height - geometry["height"]) <= tolerance
    return ok, "die %.3f x %.3f um, derived %.3f x %.3f (tile %.3f x %.3f, spine %.2f, pitch %.2f)" % (
        width, height, geometry["width"], geometry["height"], geometry["tile"][0], geometry["tile"][1],
        geometry["spine"], geometry["pitch"])


def rule_top_channels(context):
    layout = context["placed"]
    settings = context["settings"]
    tiles = macros_of(layout, context["cells"], "trf_tile")
    most = float(settings["channel_max"])
    least = 2 * float(settings["tile_halo"])
    problems = []
    channels = []
    for side in "we":
        column = [tiles.get("u_tile_%s%d" % (side, row)) for row in range(int(settings["tile_rows"]))]
        if None in column:
            problems.append("column %s lacks tiles" % side)
            continue
        for upper, lower in zip(column, column[1:]):
            gap = microns(layout, upper[1] - lower[3])
            channels.append(gap)
            if not least <= gap <= most:
                problems.append("channel of %.2f um in column %s" % (gap, side))
    span = "%.2f to %.2f um" % (min(channels), max(channels)) if channels else "none"
    return not problems and len(channels) == 14, "%d channels of %s, allowed %.2f to %.2f%s" % (
        len(channels), span, least, most, ("; " + "; ".join(problems)) if problems else "")


def rule_top_macros(context):
    """Tiles in rows from the north, west R0 and east MY; SRAMs in
    wrappers, west MY and east R0; all inside the die and apart."""
    layout = context["placed"]
    cells = context["cells"]
    master = context["settings"]["sram_master"]
    tiles = macros_of(layout, cells, "trf_tile")
    srams = macros_of(layout, cells, master)
    x1, y1, x2, y2 = layout["die"]
    middle = (x1 + x2) / 2
    problems = []
    if len(tiles) != 16 or len(srams) != 8:
        problems.append("%d tiles and %d SRAMs placed" % (len(tiles), len(srams)))
    for name, box in tiles.items():
        match = re.match(r"u_tile_([we])([0-7])$", name)
        orient = layout["components"][name]["orient"]
        if not match:
            problems.append("tile %s is not named by column and row" % name)
            continue
        side, row = match.group(1), int(match.group(2))
        if orient != {"w": "N", "e": "FN"}[side]:
            problems.append("%s is %s" % (name, orient))
        if (side == "w") != (box[2] <= middle):
            problems.append("%s is in the wrong column" % name)
        if row and box[3] > tiles.get("u_tile_%s%d" % (side, row - 1), box)[1]:
            problems.append("%s is not south of row %d" % (name, row - 1))
    for name, box in srams.items():
        if not re.search(r"(^|[./])u_sram_r[01]_c[0-3][./]", name):
            problems.append("SRAM %s is in no u_sram_rR_cC wrapper" % name)
        orient = layout["components"][name]["orient"]
        if orient != ("FN" if box[2] <= middle else "N"):
            problems.append("%s is %s" % (name, orient))
    boxes = sorted(list(tiles.items()) + list(srams.items()), key=lambda item: item[1])
    for name, box in boxes:
        if box[0] < x1 or box[1] < y1 or box[2] > x2 or box[3] > y2:
            problems.append("%s leaves the die" % name)
    for index, (name, box) in enumerate(boxes):
        for other, second in boxes[index + 1:]:
            if second[0] >= box[2]:
                break
            if second[1] < box[3] and box[1] < second[3]:
                problems.append("%s overlaps %s" % (name, other))
    return not problems, "%d tiles and %d SRAMs%s" % (len(tiles), len(srams),
                                                   ("; " + "; ".join(problems[:6])) if problems else ", legal and turned to the spine")


def rule_top_sram_block(context, tolerance):
    layout = context["placed"]
    settings = context["settings"]
    cells = context["cells"]
    geometry = top_geometry(context)
    tiles = macros_of(layout, cells, "trf_tile")
    srams = macros_of(layout, cells, settings["sram_master"])
    x1, y1, x2, y2 = layout["die"]
    west = [box for box in srams.values() if box[2] <= (x1 + x2) / 2]
    east = [box for box in srams.values() if box[0] >= (x1 + x2) / 2]
    problems = []
    if len(west) != 4 or len(east) != 4:
        return False, "%d SRAMs west and %d east" % (len(west), len(east))
    west_edge = max(box[2] for name, box in tiles.items() if name.startswith("u_tile_w"))
    east_edge = min(box[0] for name, box in tiles.items() if name.startswith("u_tile_e"))
    if abs(microns(layout, min(box[0] for box in west) - west_edge) - geometry["halo"]) > tolerance:
        problems.append("west column is not flush with the tile halo")
    if abs(microns(layout, east_edge - max(box[2] for box in east)) - geometry["halo"]) > tolerance:
        problems.append("east column is not flush with the tile halo")
    strip = microns(layout, min(box[0] for box in east) - max(box[2] for box in west))
    if abs(strip - float(settings["sram_strip"])) > tolerance:
        problems.append("strip of %.2f um" % strip)
    top = max(box[3] for box in srams.values())
    bottom = min(box[1] for box in srams.values())
    row3 = tiles.get("u_tile_w3")
    row7 = tiles.get("u_tile_w7")
    if not row3 or not row7 or top > row3[3] or top < row3[1] or bottom < row7[1]:
        problems.append("block is not beside tile rows 3 to 7")
    if microns(layout, bottom - y1) < float(settings["south_band"]) - tolerance:
        problems.append("south band of %.2f um" % microns(layout, bottom - y1))
    return not problems, "block %.1f to %.1f um below the north edge, strip %.2f um%s" % (
        microns(layout, y2 - top), microns(layout, y2 - bottom), strip,
        ("; " + "; ".join(problems)) if problems else "")


def rule_top_keep_outs(context):
    """No standard cell within a halo of a macro, and none outside the
    spine, where the channels are."""
    layout = context["placed"]
    cells = context["cells"]
    halo = round(float(context["settings"]["tile_halo"]) * layout["units"])
    macros = list(macros_of(layout, cells, "trf_tile").values())
    macros += list(macros_of(layout, cells, context["settings"]["sram_master"]).values())
    tiles = macros_of(layout, cells, "trf_tile")
    spine_left = max(box[2] for name, box in tiles.items() if name.startswith("u_tile_w")) + halo
    spine_right = min(box[0] for name, box in tiles.items() if name.startswith("u_tile_e")) - halo
    near = []
    for name, component in layout["components"].items():
        master = component["master"]
        if component["location"] is None or cells.get(master, {}).get("class", "").startswith("BLOCK"):
            continue
        if master not in cells:
            continue
        x, y = component["location"]
        width, height = cells[master]["size"]
        box = (x, y, x + round(width * layout["units"]), y + round(height * layout["units"]))
        if box[0] < spine_left or box[2] > spine_right:
            near.append(name)
            continue
        for macro in macros:
            if box[0] < macro[2] + halo and macro[0] - halo < box[2] and box[1] < macro[3] + halo and macro[1] - halo < box[3]:
                near.append(name)
                break
    return not near, "%d cells within %.2f um of a macro or outside the spine%s" % (
        len(near), halo / layout["units"], (": " + ", ".join(sorted(near)[:6])) if near else "")


def rule_top_pin_sides(context, north, south):
    layout = context["placed"]
    x1, y1, x2, y2 = layout["die"]
    tiles = macros_of(layout, context["cells"], "trf_tile")
    spine_left = max(box[2] for name, box in tiles.items() if name.startswith("u_tile_w"))
    spine_right = min(box[0] for name, box in tiles.items() if name.startswith("u_tile_e"))
    wrong = []
    count = 0
    for name, pin in signal_pins(layout).items():
        count += 1
        if pin["location"] is None:
            wrong.append(name + " unplaced")
            continue
        boxes = pin_box(pin)
        side = "north" if any(box[4] == y2 for box in boxes) else "south" if any(box[2] == y1 for box in boxes) else "other"
        wanted = "north" if any(re.match(prefix, name) for prefix in north) else \
                 "south" if any(re.match(prefix, name) for prefix in south) else "none"
        inside = all(spine_left <= box[1] and box[3] <= spine_right for box in boxes)
        if side != wanted or not inside:
            wrong.append("%s on %s" % (name, side if inside else side + " beside the spine"))
    return not wrong and count > 0, "%d of %d signal pins on the wrong edge%s" % (
        len(wrong), count, (": " + ", ".join(sorted(wrong)[:6])) if wrong else "")


def rule_top_layers(context):
    """Signal wires and pins up to the limit's top layer, supply up to its
    supply layer, as the settings route them."""
    low, high = context["settings"]["routing_layers"].split("-")
    signal_top = layer_number(context["limit_top_layer"])
    supply_top = layer_number(context["limit_top_supply_layer"])
    placed = context["placed"]
    signal = placed["wire_layers"] | {shape[0] for pin in signal_pins(placed).values() for shape in pin["shapes"]}
    problems = []
    if layer_number(high) > signal_top:
        problems.append("settings route up to %s" % high)
    above = sorted(layer for layer in signal if layer_number(layer) > signal_top)
    if above:
        problems.append("signals on %s" % " ".join(above))
    supply = sorted(layer for layer in placed["special_layers"] if layer_number(layer) > supply_top)
    if supply:
        problems.append("supply on %s" % " ".join(supply))
    return not problems, "signals %s-%s (limit %s), supply layers %s (limit %s)%s" % (
        low, high, context["limit_top_layer"], " ".join(sorted(placed["special_layers"], key=layer_number)),
        context["limit_top_supply_layer"], ("; " + "; ".join(problems)) if problems else "")


def chain_walk(netlist, start_net, end_port, clock, seen, through_tiles=None):
    """Flops from a scan input net to end_port; a tile's scan_in[c] is
    crossed to its scan_out[c] and counts that tile chain's length."""
    length = 0
    tiles = []
    net = start_net
    for _ in range(100000):
        if net is None:
            return length, tiles, "ends in an open net"
        readers, ends = netlist.forward(net, BUFFERS)
        if end_port in ends:
            return length, tiles, None
        blocks = []
        if through_tiles:
            nets, visited = [net], set()
            while nets:
                current = nets.pop()
                visited.add(current)
                for inst, pin in netlist.loads.get(current, []):
                    master = netlist.master(inst)
                    if master == "trf_tile" and pin.startswith("scan_in["):
                        blocks.append((inst, pin))
                    elif any(re.match(pattern, master) and pin == input_pin for pattern, input_pin in BUFFERS):
                        nets.extend(n for other, n in netlist.inst_pins[inst].items() if other != pin and n not in visited)
        if blocks and not readers:
            inst, pin = blocks[0]
            index = int(pin[8:-1])
            tiles.append((inst, index))
            length += through_tiles[index]
            net = netlist.pin_net.get((inst, "scan_out[%d]" % index))
            continue
        if len(readers) != 1:
            return length, tiles, "breaks after %d flops" % length
        inst = readers[0]
        if inst in seen:
            return length, tiles, "loops at %s" % inst
        seen.add(inst)
        root, blocked = netlist.trace_back(inst, "CLK", CLOCK_CELLS)
        if root != clock:
            return length, tiles, "crosses from %s to %s at %s" % (clock, root or blocked, inst)
        length += 1
        net = netlist.pin_net.get((inst, "QN"))
    return length, tiles, "too long"


def rule_top_scan_chains(context, tile_def, tile_chains, domains, most_flops):
    if not os.path.exists(tile_def):
        return False, "no tile layout %s" % tile_def
    tile_layout = read_def(tile_def)
    tile_netlist = Netlist(tile_layout, context["cells"])
    tile_lengths = []
    for chain in range(tile_chains):
        length, _, problem = chain_walk(tile_netlist, tile_netlist.pin_net.get(("PIN", "scan_in[%d]" % chain)),
                                        "scan_out[%d]" % chain, "clk", set())
        if problem:
            return False, "tile chain %d %s" % (chain, problem)
        tile_lengths.append(length)

    layout = context["placed"]
    netlist = context["netlist"]
    flops = {name for name, component in layout["components"].items() if component["master"].startswith("SDF")}
    plain = [name for name, component in layout["components"].items() if re.match(r"^DFF", component["master"])]
    problems = ["%d flops are not scan flops" % len(plain)] if plain else []
    seen = set()
    lengths = []
    chain = 0
    for clock, count in domains.items():
        for _ in range(count):
            length, tiles, problem = chain_walk(netlist, netlist.pin_net.get(("PIN", "scan_in[%d]" % chain)),
                                                "scan_out[%d]" % chain, clock, seen,
                                                tile_lengths if clock == "clk" else None)
            if problem:
                problems.append("chain %d %s" % (chain, problem))
            if clock == "clk":
                tile = "u_tile_%s%d" % ("w" if chain // tile_chains < 8 else "e", (chain // tile_chains) % 8)
                if tiles != [(tile, chain % tile_chains)]:
                    problems.append("chain %d runs through %s, not %s chain %d" % (chain, tiles, tile, chain % tile_chains))
            if length > most_flops:
                problems.append("chain %d holds %d flops, over %d" % (chain, length, most_flops))
            lengths.append(length)
            chain += 1
    missing = len(flops - seen)
    if missing:
        problems.append("%d scan flops are in no chain" % missing)
    return not problems, "%d chains of %d to %d flops, tile chains %s%s" % (
        len(lengths), min(lengths) if lengths else 0, max(lengths) if lengths else 0,
        "/".join(str(length) for length in tile_lengths), ("; " + "; ".join(problems[:6])) if problems else "")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan rules.")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--placed", help="placed DEF in place of the level's own")
    parser.add_argument("--floorplan", help="floorplan DEF in place of the level's own")
    arguments = parser.parse_args()
    level = LEVELS[arguments.level]

    placed_path = arguments.placed or level["placed"]
    floorplan_path = arguments.floorplan or level["floorplan"]
    for path in [level["settings"], placed_path, floorplan_path] + level.get("macro_lefs", []):
        if not os.path.exists(path):
            print("FAIL  inputs: no file %s" % path)
            return 1

    cells = read_lef_cells(CELL_LEFS + level.get("macro_lefs", []))
    context = {"settings": read_settings(level["settings"]), "cells": cells}
    for key, path in (("placed", placed_path), ("floorplan", floorplan_path)):
        layout = read_def(path)
        layout["row_height"] = 0.27 * layout["units"]
        context[key] = layout
    context["netlist"] = Netlist(context["placed"], cells)
    limits = "signoff/%s.limits.toml" % arguments.level
    match = re.search(r'^top_layer\s*=\s*"(\S+)"', open(limits).read(), re.M) if os.path.exists(limits) else None
    if not match:
        print("FAIL  inputs: no routing top_layer in %s" % limits)
        return 1
    context["limit_top_layer"] = match.group(1)
    match = re.search(r'^top_supply_layer\s*=\s*"(\S+)"', open(limits).read(), re.M)
    context["limit_top_supply_layer"] = match.group(1) if match else context["limit_top_layer"]

    failed = 0
    for name, arguments_of_rule in level["rules"]:
        try:
            ok, text = globals()["rule_" + name](context, **arguments_of_rule)
        except Exception as error:
            ok, text = False, "could not run: %r" % error
        print("%-5s %-22s %s" % ("PASS" if ok else "FAIL", name, text))
        failed += not ok
    print("%s: %d of %d rules failed" % (arguments.level, failed, len(level["rules"])))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
