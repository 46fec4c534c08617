#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Streams a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("def_file")
    parser.add_argument("gds")
    parser.add_argument("--tech", required=True, help="KLayout technology file with the LEF/DEF layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the standard cells")
    parser.add_argument("--empty", default="fake", help="prefix of macros that have no layout")
    args = parser.parse_args()

    # The technology's LEF paths are relative to its own folder, so they are replaced
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.macro_layout_files = args.cells
    config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if cell.name.startswith(args.empty):
            continue
        missing.append(cell.name)
    if missing:
        sys.exit(f"cells without layout: {' '.join(sorted(missing)[:10])}")

    # The SRAM macros ship a LEF only, so their cells are left empty
    for cell in layout.each_cell():
        if cell.name.startswith(args.empty):
            cell.clear_shapes()

    layout.write(args.gds)
    print(f"wrote {args.gds}: top {top.name}, {layout.cells()} cells")


if __name__ == "__main__":
    main()
