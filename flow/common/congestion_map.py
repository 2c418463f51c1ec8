# ===========================================================================
# congestion_map.py : units and global-route overflow over the floorplan
# ===========================================================================

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

# Cell colours by the first level of their name; cells that match none,
# such as repair buffers and the tree, are drawn grey
UNITS = [
    ("input and sorters", ("u_input", "u_sorter_", "u_broadcast"), 0x3060c0),
    ("register file", ("u_regs",), 0x9040b0),
    ("union", ("u_union",), 0xd07000),
    ("broadcast and delay stages", ("g_chain", "g_rows"), 0x20a0a0),
    ("return stages", ("g_return",), 0xc03060),
    ("SRAM wrappers", ("u_sram_",), 0x806020),
    ("ring", ("u_ring",), 0x208020),
    ("readout and AXI4-Lite", ("u_readout", "u_axil"), 0x60a000),
]
OTHER = ("buffers, clock tree and the rest", 0xb0b0b0)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def read_def(path, sizes):
    die = None
    units = None
    components = []
    in_components = False
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [float(n) for n in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = placed.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                if master not in sizes:
                    sys.exit("congestion_map: no LEF size for %s" % master)
                width, height = sizes[master]
                if orient in ("R90", "R270", "MXR90", "MYR90", "E", "W", "FE", "FW"):
                    width, height = height, width
                components.append((name, master, float(x) / units, float(y) / units, width, height))
    if die is None or units is None:
        sys.exit("congestion_map: no DIEAREA or UNITS in %s" % path)
    return [value / units for value in die], components


def read_overflow(path):
    boxes = []
    kind = None
    for line in open(path):
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match:
            if kind is None:
                sys.exit("congestion_map: bbox without a violation type in %s" % path)
            boxes.append((kind, [float(v) for v in match.groups()]))
            kind = None
    return boxes


def unit_of(name):
    for index, (label, prefixes, colour) in enumerate(UNITS):
        if name.startswith(prefixes):
            return index
    return len(UNITS)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--macros", nargs="+", default=["trf_tile", "fakeram_256x128"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=1600)
    parser.add_argument("--mark", type=float, default=3.0, help="least size of a marker (um)")
    args = parser.parse_args()

    die, components = read_def(args.def_path, macro_sizes(args.lef))
    overflow = read_overflow(args.report)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    styles = []

    def new_layer(frame, fill, dither):
        styles.append((layout.layer(len(styles) + 1, 0), frame, fill, dither))
        return styles[-1][0]

    die_layer = new_layer(0x000000, 0xffffff, 1)
    tile_layer = new_layer(0x4060a0, 0xdde6f5, 0)
    sram_layer = new_layer(0x806020, 0xf0e0b0, 0)
    unit_layers = [new_layer(colour, colour, 0) for label, prefixes, colour in UNITS]
    unit_layers.append(new_layer(OTHER[1], OTHER[1], 0))
    horizontal_layer = new_layer(0xff0000, 0xff0000, 0)
    vertical_layer = new_layer(0x000000, 0x000000, 0)

    top.shapes(die_layer).insert(kdb.DBox(*die))
    macros = 0
    cells = [0] * len(unit_layers)
    for name, master, x, y, width, height in components:
        box = kdb.DBox(x, y, x + width, y + height)
        if master in args.macros:
            macros += 1
            layer = sram_layer if master.startswith("fakeram") else tile_layer
            top.shapes(layer).insert(box)
            if layer == tile_layer:
                label = kdb.DText(name.replace("u_tile_", ""), x + width / 2, y + height / 2)
                label.halign = kdb.HAlign.HAlignCenter
                label.valign = kdb.VAlign.VAlignCenter
                top.shapes(layer).insert(label)
        elif not master.startswith(PHYSICAL):
            unit = unit_of(name)
            cells[unit] += 1
            top.shapes(unit_layers[unit]).insert(box)

    # Gcells are under a micron: each is drawn at least the marker size
    counts = {"horizontal": 0, "vertical": 0}
    for kind, (x0, y0, x1, y1) in overflow:
        direction = "vertical" if kind.lower().startswith("vertical") else "horizontal"
        counts[direction] += 1
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        half_x = max((x1 - x0) / 2, args.mark / 2)
        half_y = max((y1 - y0) / 2, args.mark / 2)
        layer = vertical_layer if direction == "vertical" else horizontal_layer
        top.shapes(layer).insert(kdb.DBox(cx - half_x, cy - half_y, cx + half_x, cy + half_y))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "8")
    index = view.show_layout(layout, False)
    for layer, frame, fill, dither in styles:
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kdb.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
    width = int(args.height * (die[2] - die[0] + 4) / (die[3] - die[1] + 4))
    view.save_image(args.out, width, args.height)

    for (label, prefixes, colour), count in zip(UNITS + [(OTHER[0], (), OTHER[1])], cells):
        print("congestion_map: #%06x %-34s %6d cells" % (colour, label, count))
    print("congestion_map: %d horizontal (red) and %d vertical (black) overflow gcells, %d macros, wrote %s"
          % (counts["horizontal"], counts["vertical"], macros, args.out))


if __name__ == "__main__":
    main()
