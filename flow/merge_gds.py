#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's layer map, taking every cell from its own GDS."""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every macro is taken from the cell layouts, never from its LEF, so a missing layout shows as an empty
    # cell below.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = args.map
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layout_files = args.cells
    config.produce_cell_outlines = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cells without a layout
    # The SRAMs hold a few empty leaf cells of their own, which their layout uses only as markers.
    used = {layout.cell(index).name for index in top.called_cells()}
    placed = {inst.cell.name for inst in top.each_inst()}
    empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} placed cells: {' '.join(empty[:20])}")

    layout.write(args.out)
    print(f"merge_gds: {top.name}, {len(placed)} placed cell kinds, {len(used)} cells in all, written to {args.out}")


if __name__ == "__main__":
    main()
