#!/usr/bin/env python3
# ===========================================================================
# change_map.py : picture of a metal-only change on the spine, from a DEF
# ===========================================================================
"""Draw a window of the changed layout: the base's cells in grey, the
spare cells still free in green, the spares that the change took in red,
and the changed nets as blue lines from each driver to its loads.

Usage: change_map.py --final FINAL.def --lef LEF ... --patch patch.txt
                     --nets nets.txt --window X1 Y1 X2 Y2 --out PNG
"""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, __file__.rsplit("/", 3)[0] + "/flow/common")
from congestion_map import macro_sizes, read_def  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("trf_tile", "fakeram_256x128")


def net_pins(path, names):
    """Instances on each named net, in the DEF's order (driver first)."""
    pins = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS"):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                current = match.group(1) if match.group(1) in names else None
                if current:
                    pins[current] = []
            if current:
                pins[current] += [inst for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)
                                  if inst != "PIN"]
            if ";" in line:
                current = None
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=1400)
    args = parser.parse_args()

    taken = set()
    with open(args.patch) as handle:
        for line in handle:
            spares = [field for field in line.split()[:3] if field.startswith("spare_g")]
            if spares:
                taken.add(spares[0])
    if not taken:
        raise SystemExit("change_map: no spare cell in %s" % args.patch)
    with open(args.nets) as handle:
        nets = {line.split()[1] for line in handle if line.startswith("rerouted")}

    sizes = macro_sizes(args.lef)
    die, final = read_def(args.final, sizes)
    centres = {}

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("change")
    styles = []

    def new_layer(frame, fill, dither):
        styles.append((layout.layer(len(styles) + 1, 0), frame, fill, dither))
        return styles[-1][0]

    die_layer = new_layer(0x000000, 0xffffff, 1)
    macro_layer = new_layer(0x806020, 0xf0e0b0, 0)
    cell_layer = new_layer(0xc8c8c8, 0xc8c8c8, 0)
    free_layer = new_layer(0x00a000, 0x00a000, 0)
    taken_layer = new_layer(0xe00000, 0xe00000, 0)
    net_layer = new_layer(0x0040ff, 0x0040ff, 0)

    top.shapes(die_layer).insert(kdb.DBox(*die))
    counts = {"free": 0, "taken": 0, "nets": 0}
    for name, master, x, y, width, height in final:
        name = name.replace("\\", "")
        centres[name] = (x + width / 2, y + height / 2)
        box = kdb.DBox(x, y, x + width, y + height)
        if master in MACROS:
            top.shapes(macro_layer).insert(box)
        elif name in taken:
            counts["taken"] += 1
            top.shapes(taken_layer).insert(box.enlarged(0.3, 0.3))
        elif name.startswith("spare_"):
            counts["free"] += 1
            top.shapes(free_layer).insert(box)
        elif not master.startswith(PHYSICAL):
            top.shapes(cell_layer).insert(box)
    missing = taken - set(centres)
    if missing:
        raise SystemExit("change_map: spare cells not in the layout: %s" % ", ".join(sorted(missing)))

    for net, insts in net_pins(args.final, nets).items():
        points = [centres[i.replace("\\", "")] for i in insts if i.replace("\\", "") in centres]
        if len(points) < 2:
            continue
        counts["nets"] += 1
        for point in points[1:]:
            top.shapes(net_layer).insert(kdb.DPath([kdb.DPoint(*points[0]), kdb.DPoint(*point)], 0.25))

    view = klay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    for layer, frame, fill, dither in styles:
        properties = klay.LayerPropertiesNode()
        properties.source = "%d/0@%d" % (layout.get_info(layer).layer, index + 1)
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    x1, y1, x2, y2 = args.window
    view.zoom_box(kdb.DBox(x1, y1, x2, y2))
    view.save_image(args.out, int(args.height * (x2 - x1) / (y2 - y1)), args.height)
    print("change_map: %d spare cells taken (red), %d free (green), %d changed nets (blue), wrote %s"
          % (counts["taken"], counts["free"], counts["nets"], args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
