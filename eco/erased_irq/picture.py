#!/usr/bin/env python3
"""Picture of release 1.3's change: the wiring on Metal2 to Metal4 round clusters c11 and c25, with what the
change added in red and what it took away in blue, against 1.2's layout."""
import argparse

import klayout.db as db
import klayout.lay as lay

WIRING = [(10, 0), (19, 0), (29, 0), (30, 0), (49, 0), (50, 0)]
CELLS = (189, 4)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, help="x0 y0 x1 y1 in um, the area searched for changes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = db.Layout()
    before.read(args.before)
    after = db.Layout()
    after.read(args.after)
    window = db.Region(db.DBox(*args.window).to_itype(after.dbu))

    def flat(layout, key):
        top = layout.top_cells()[0]
        index = layout.find_layer(*key)
        shapes = db.RecursiveShapeIterator(layout, top, index, window, False)
        return db.Region(shapes).merged() & window

    picture = db.Layout()
    picture.dbu = after.dbu
    top = picture.create_cell("change")
    layers = {name: picture.layer(number, 0) for number, name in
              enumerate(["cells", "wiring", "added", "removed"], 1)}
    top.shapes(layers["cells"]).insert(flat(after, CELLS))
    added = db.Region()
    removed = db.Region()
    for key in WIRING:
        old = flat(before, key)
        new = flat(after, key)
        top.shapes(layers["wiring"]).insert(new)
        added += new - old
        removed += old - new
    top.shapes(layers["added"]).insert(added.merged())
    top.shapes(layers["removed"]).insert(removed.merged())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(picture, False)
    view.clear_layers()
    styles = {"cells": ("#b0b0b0", 1, 1), "wiring": ("#e4e4e4", 0, 0),
              "added": ("#e00000", 0, 1), "removed": ("#0040ff", 0, 1)}
    for name, (color, dither, frame_width) in styles.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layers[name] + 1}/0@1"
        node.fill_color = int(color[1:], 16)
        node.frame_color = int(color[1:], 16)
        node.dither_pattern = dither
        node.width = frame_width
        view.insert_layer(view.end_layers(), node)
    # The picture shows the change's own extent, within the window searched.
    extent = (added + removed).bbox().to_dtype(after.dbu).enlarged(10.0, 10.0)
    view.zoom_box(extent)
    view.max_hier()
    view.save_image(args.out, 1200, int(1200 * extent.height() / extent.width()))
    print(f"picture: {added.count()} shapes added and {removed.count()} taken away on Metal2 to Metal4, in {args.out}")


if __name__ == "__main__":
    main()
