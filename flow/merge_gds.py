#!/usr/bin/env python3
"""Streams a routed DEF to GDS with the kit's layer map, taking every cell from its own GDS."""
import argparse
import sys

import klayout.db as db


def signature(layout, cell):
    """What a cell is drawn of: its box, its shapes on each layer and its instances."""
    shapes = sorted(
        (layout.get_info(index).layer, layout.get_info(index).datatype, cell.shapes(index).size())
        for index in layout.layer_indexes()
        if not cell.shapes(index).is_empty()
    )
    children = sorted(layout.cell(inst.cell_index).name for inst in cell.each_inst())
    return str(cell.bbox()), shapes, children


def merge_block(layout, block_file):
    """Replaces the empty cell of a hardened block by the top cell of the block's own GDS.

    A cell of the block's GDS that the layout already holds under the same name, drawn alike (the kit's cells
    and vias), is shared. Any other is copied, under a new name where the name is taken."""
    source = db.Layout()
    source.read(block_file)
    block_top = source.top_cell()
    target = layout.cell(block_top.name)
    if target is None:
        sys.exit(f"merge_gds: {block_file} holds {block_top.name}, which the DEF does not place")
    target.clear()

    layers = {index: layout.layer(source.get_info(index)) for index in source.layer_indexes()}
    mapped = {block_top.cell_index(): target.cell_index()}
    shared = 0
    for index in block_top.called_cells():
        cell = source.cell(index)
        existing = layout.cell(cell.name)
        if existing is not None and signature(layout, existing) == signature(source, cell):
            mapped[index] = existing.cell_index()
            shared += 1

    # Cells are copied children first, so that each instance finds its copy.
    order = sorted(block_top.called_cells(), key=lambda i: source.cell(i).hierarchy_levels())
    for index in order + [block_top.cell_index()]:
        cell = source.cell(index)
        if index in mapped and index != block_top.cell_index():
            continue
        if index not in mapped:
            mapped[index] = layout.create_cell(layout.unique_cell_name(cell.name)).cell_index()
        copy = layout.cell(mapped[index])
        for layer, target_layer in layers.items():
            copy.shapes(target_layer).insert(cell.shapes(layer))
        for inst in cell.each_inst():
            array = inst.cell_inst.dup()
            array.cell_index = mapped[inst.cell_index]
            copy.insert(array)
    return shared, len(block_top.called_cells()) - shared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--cells", action="append", required=True, help="GDS of the cells and macros")
    parser.add_argument("--block", action="append", default=[], help="GDS of a hardened block")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Every macro is taken from the cell layouts, never from its LEF, so a missing layout shows as an empty
    # cell below. A hardened block comes in empty here and is filled from its own GDS.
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

    for block_file in args.block:
        shared, copied = merge_block(layout, block_file)
        print(f"merge_gds: {block_file}, {shared} cells shared with the layout, {copied} copied")

    # Cells without a layout
    used = {layout.cell(index).name for index in top.called_cells()}
    placed = {inst.cell.name for inst in top.each_inst()}
    empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
    if empty:
        sys.exit(f"merge_gds: no layout for {len(empty)} placed cells: {' '.join(empty[:20])}")

    # Without dates the same layout streams to the same bytes, so a rerun leaves the GDS's content stamp as it
    # was.
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    print(f"merge_gds: {top.name}, {len(placed)} placed cell kinds, {len(used)} cells in all, written to {args.out}")


if __name__ == "__main__":
    main()
