#!/usr/bin/env python3
"""Stream a routed DEF to GDS on the seven-layer stack, with the cells' own layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology (.lyt) of the seven-layer stack")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="a cell LEF that the technology does not list")
    parser.add_argument("--allow-empty", default="", help="regular expression of cells that may have no layout")
    parser.add_argument("--out", required=True)
    parser.add_argument("cells", nargs="+", help="GDS files of the standard cells")
    args = parser.parse_args()

    # DEF through the technology's LEF files and layer map
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = list(options.lefdef_config.lef_files) + args.lef
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"merge_gds: {args.def_file} has no cell {args.top}")

    # The LEF views of the cells are dropped, vias kept, and the cells' GDS
    # read in their place.
    placed = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
            placed.add(cell.name)
    for path in args.cells:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = sorted(name for name in placed
                   if layout.cell(name).is_empty() and not (allowed and allowed.fullmatch(name)))
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} cells, first {', '.join(empty[:5])}")

    # Only the block and what it uses
    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)
    result.write(args.out)
    print(f"merge_gds: wrote {args.out} with {len(placed)} cell types")


if __name__ == "__main__":
    main()
