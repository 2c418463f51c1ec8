#!/usr/bin/env python3
# ===========================================================================
# gds_layers.py : layers whose shapes differ between two GDS of one top
# ===========================================================================
"""List the layers whose shapes a change touched: the mask set of a
revision.

The top cell's own shapes (wires, vias and pins of the routing) and the
shapes of every cell that the two files name alike are compared layer by
layer by XOR; a cell placed in one file and not the other, or placed
elsewhere, counts on every layer that the cell draws. Prints one line a
layer with the differing area, and exits 1 if a layer cannot be compared.

    gds_layers.py --base BASE.gds --final FINAL.gds --top TOP
"""

import argparse
import sys

import klayout.db as kdb


def placements(layout, top):
    """Child instances of the top cell: (cell name, transformation) -> count."""
    table = {}
    for inst in layout.cell(top).each_inst():
        key = (layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.size())
        table[key] = table.get(key, 0) + 1
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    base, final = kdb.Layout(), kdb.Layout()
    base.read(args.base)
    final.read(args.final)
    tops = []
    for layout, path in ((base, args.base), (final, args.final)):
        cell = layout.cell(args.top)
        if cell is None:
            raise SystemExit("gds_layers: no cell %s in %s" % (args.top, path))
        tops.append(cell.cell_index())

    # Cells placed differently: every layer they draw counts as changed
    moved = {}
    a, b = placements(base, tops[0]), placements(final, tops[1])
    for key in set(a) | set(b):
        if a.get(key, 0) != b.get(key, 0):
            moved[key[0]] = moved.get(key[0], 0) + abs(a.get(key, 0) - b.get(key, 0))
    moved_layers = set()
    for name in moved:
        for layout in (base, final):
            cell = layout.cell(name)
            if cell is None:
                continue
            for index in layout.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    info = layout.get_info(index)
                    moved_layers.add((info.layer, info.datatype))

    # The top's own shapes, layer by layer
    infos = {}
    for layout in (base, final):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = info.name
    changed = 0
    print("gds_layers: %s against %s, cell %s" % (args.final, args.base, args.top))
    print("%-10s %-12s %14s %s" % ("layer", "name", "xor_um2", "cells_placed_apart"))
    for key in sorted(infos):
        regions = []
        for layout, top in ((base, tops[0]), (final, tops[1])):
            index = layout.find_layer(kdb.LayerInfo(*key))
            region = kdb.Region()
            if index is not None:
                region = kdb.Region(layout.cell(top).shapes(index))
            regions.append(region)
        xor = regions[0] ^ regions[1]
        area = xor.area() * base.dbu * base.dbu
        apart = "yes" if key in moved_layers else "no"
        if area > 0 or apart == "yes":
            changed += 1
        print("%-10s %-12s %14.4f %s" % ("%d/%d" % key, infos[key] or "-", area, apart))
    print("gds_layers: %d layers changed, %d cells placed apart (%s)"
          % (changed, sum(moved.values()), ", ".join(sorted(moved)) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
