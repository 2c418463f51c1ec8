#!/usr/bin/env python3
# ===========================================================================
# patch_map.py : picture of a layout patch's cells, from two DEFs
# ===========================================================================
"""Draw a window of the patched layout: the cells of the release in grey,
the patch's cells in red, the places of the cells that it removed as blue
frames, the macros, and the overflow marks of a global route report.

Usage: patch_map.py --start START.def --final FINAL.def --lef LEF ...
                    --report CONGESTION.rpt --window X1 Y1 X2 Y2 --out PNG
"""

import argparse
import sys

import klayout.db as kdb
import klayout.lay as klay

sys.path.insert(0, __file__.rsplit("/", 3)[0] + "/flow/common")
from congestion_map import macro_sizes, read_def, read_overflow  # noqa: E402

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("trf_tile", "fakeram_256x128")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--height", type=int, default=1400)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    _, start = read_def(args.start, sizes)
    die, final = read_def(args.final, sizes)
    final_names = {component[0] for component in final}
    start_names = {component[0] for component in start}
    removed = [component for component in start
               if component[0] not in final_names and not component[1].startswith(PHYSICAL)]
    overflow = read_overflow(args.report)

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("patch")
    styles = []

    def new_layer(frame, fill, dither):
        styles.append((layout.layer(len(styles) + 1, 0), frame, fill, dither))
        return styles[-1][0]

    die_layer = new_layer(0x000000, 0xffffff, 1)
    macro_layer = new_layer(0x806020, 0xf0e0b0, 0)
    cell_layer = new_layer(0xc8c8c8, 0xc8c8c8, 0)
    patch_layer = new_layer(0xe00000, 0xe00000, 0)
    removed_layer = new_layer(0x0040ff, 0xffffff, 1)
    overflow_layer = new_layer(0x000000, 0x000000, 0)

    top.shapes(die_layer).insert(kdb.DBox(*die))
    counts = {"patch": 0, "removed": len(removed), "overflow": 0}
    for name, master, x, y, width, height in final:
        box = kdb.DBox(x, y, x + width, y + height)
        if master in MACROS:
            top.shapes(macro_layer).insert(box)
        elif name not in start_names and not master.startswith(PHYSICAL):
            counts["patch"] += 1
            top.shapes(patch_layer).insert(box)
        elif not master.startswith(PHYSICAL):
            top.shapes(cell_layer).insert(box)
    for name, master, x, y, width, height in removed:
        top.shapes(removed_layer).insert(kdb.DBox(x, y, x + width, y + height).enlarged(0.4, 0.4))
    for kind, (x0, y0, x1, y1) in overflow:
        counts["overflow"] += 1
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        top.shapes(overflow_layer).insert(kdb.DBox(cx - 1.0, cy - 1.0, cx + 1.0, cy + 1.0))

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
        properties.width = 2 if layer == removed_layer else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    x1, y1, x2, y2 = args.window
    view.zoom_box(kdb.DBox(x1, y1, x2, y2))
    view.save_image(args.out, int(args.height * (x2 - x1) / (y2 - y1)), args.height)
    print("patch_map: %d patch cells (red), %d removed cells (blue frames), %d overflow gcells (black), wrote %s"
          % (counts["patch"], counts["removed"], counts["overflow"], args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
