#!/usr/bin/env python3
# ===========================================================================
# gds.py : routed DEF merged with the kit's cell layouts
# ===========================================================================

import argparse
import os
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reader settings of the platform, with the LEFs named by absolute path,
    # since the reader counts a relative one from the DEF's folder and drops
    # a LEF that it does not find there with a warning only.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    # Cells come from the kit's GDS as instances, never from LEF shapes.
    libraries = []
    for path in args.cells:
        library = db.Layout()
        library.read(path)
        libraries.append(library)
    config.macro_layouts = libraries
    config.macro_resolution_mode = 2

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells that are empty here have no layout in the kit. A black box stays
    # an empty cell, which sign-off reads as the macro's LEF pins.
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.cell_index() != top.cell_index() and cell.is_empty()
                   and cell.name not in args.black_box)
    if empty:
        print("gds: cells without layout: %s" % " ".join(empty[:20]))
        return 1

    # Pin shapes also go on the drawn metal, so that the top's wires meet
    # them wherever the router left no wire under a pin.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        shapes = top.shapes(index)
        copied += shapes.size()
        top.shapes(drawn).insert(shapes)

    # No time stamps, so that an unchanged layout streams to the same bytes
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print("gds: top %s, %d cells, %d instances, %d pin shapes copied to the drawn layers"
          % (top.name, layout.cells() - 1, top.child_instances(), copied))
    print("gds: wrote %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
