#!/usr/bin/env python3
"""Mask-change list of a release: which layers of the GDS differ from the release before."""
import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db


def layer_names(lyp):
    names = {}
    text = Path(lyp).read_text()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)", block)
        name = re.search(r"<name>(.*?)</name>", block)
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    return names


def load(path):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask changes: {path} has {len(tops)} top cells")
    return layout, tops[0]


def child_cells_differ(before, after, top_name):
    """Names of the cells below the top that are missing or not equal in the layout after."""
    differ = []
    for cell in before.each_cell():
        if cell.name == top_name:
            continue
        other = after.cell(cell.name)
        if other is None or not db.LayoutDiff().compare(cell, other, 0):
            differ.append(cell.name)
    return differ


def top_window(before, before_top, after, after_top):
    """Boxes round every shape and instance of the top cell that is in one layout only, and the layers of those
    shapes. Outside them, with the cells below equal, the two layouts are the same."""
    window = db.Region()
    layers = set()
    for index in after.layer_indexes():
        info = after.get_info(index)
        old_index = before.find_layer(info)
        old = {str(shape): shape.bbox() for shape in before_top.shapes(old_index).each()} \
            if old_index is not None else {}
        new = {str(shape): shape.bbox() for shape in after_top.shapes(index).each()}
        for key in set(old) ^ set(new):
            window.insert((old.get(key) or new.get(key)))
            layers.add((info.layer, info.datatype))

    def instances(layout, top):
        # keyed by cell name and placement, since the two files number their cells differently
        return {f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.a} {inst.b} {inst.na} {inst.nb}": inst.bbox()
                for inst in top.each_inst()}

    old = instances(before, before_top)
    new = instances(after, after_top)
    for key in set(old) ^ set(new):
        window.insert(old.get(key) or new.get(key))
    return window.merged(), layers, len(set(old) ^ set(new))


def drawn_change(before, before_top, after, after_top, key, window):
    """Area of the merged layer that is in one layout only, inside the window."""
    def full(layout, top):
        index = layout.find_layer(*key)
        if index is None:
            return db.Region()
        shapes = db.RecursiveShapeIterator(layout, top, index, window, False)
        return db.Region(shapes).merged() & window

    old = full(before, before_top)
    new = full(after, after_top)
    return (new - old).area() * after.dbu ** 2, (old - new).area() * after.dbu ** 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the release before")
    parser.add_argument("--after", required=True, help="GDS of this release")
    parser.add_argument("--layers", required=True, help="the kit's layer properties, for the names")
    parser.add_argument("--allowed", nargs="*", help="masks that may change; any other fails the list")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    start = time.time()
    names = layer_names(args.layers)
    before, before_top = load(args.before)
    after, after_top = load(args.after)
    if before_top.name != after_top.name:
        sys.exit(f"mask changes: top cells {before_top.name} and {after_top.name} differ")

    def indices(layout):
        return {(info.layer, info.datatype): index for index, info in
                ((index, layout.get_info(index)) for index in layout.layer_indexes())}

    before_layers = indices(before)
    after_layers = indices(after)
    differ = child_cells_differ(before, after, after_top.name)
    if differ:
        sys.exit(f"mask changes: {len(differ)} cells below the top differ, first {differ[:5]}, which this list does "
                 f"not judge")
    window, top_layers, instances = top_window(before, before_top, after, after_top)
    rows = []
    for key in sorted(set(before_layers) | set(after_layers)):
        name = names.get(key, "unnamed")
        added, removed = drawn_change(before, before_top, after, after_top, key, window) \
            if not window.is_empty() else (0.0, 0.0)
        rows.append((key, name, key in top_layers, added, removed))

    # A mask is one layer number with all its datatypes.
    masks = {}
    for key, name, _, added, removed in rows:
        mask = name.split(".")[0] if name != "unnamed" else f"layer {key[0]}"
        masks.setdefault(mask, [key[0], False])
        masks[mask][1] |= bool(added or removed)

    with open(args.out, "w") as stream:
        stream.write(f"# generated by scripts/mask_changes.py from {args.before} and {args.after}\n")
        stream.write(f"# top cell {after_top.name}: every other cell equal; {instances} instances of the top and the "
                     f"top's own shapes on {len(top_layers)} layers differ, in {window.count()} windows; "
                     f"{time.time() - start:.0f} s\n")
        changed = sorted((number, mask) for mask, (number, change) in masks.items() if change)
        kept = sorted((number, mask) for mask, (number, change) in masks.items() if not change)
        stream.write("masks that change: " + (", ".join(mask for _, mask in changed) or "none") + "\n")
        stream.write("masks that do not change: " + (", ".join(mask for _, mask in kept) or "none") + "\n\n")
        stream.write(f"{'layer':<10} {'name':<22} {'changed':>8} {'added um2':>12} {'removed um2':>12}\n")
        for key, name, _, added, removed in rows:
            stream.write(f"{key[0]:>4}/{key[1]:<5} {name:<22} {('yes' if added or removed else 'no'):>8} "
                         f"{added:>12.3f} {removed:>12.3f}\n")
    outside = [mask for _, mask in changed if args.allowed is not None and mask not in args.allowed]
    print(f"mask changes: {len(changed)} masks change ({', '.join(mask for _, mask in changed)}), "
          f"{len(kept)} do not, in {args.out}")
    if outside:
        print(f"FAIL mask changes: {', '.join(outside)} outside the plan ({', '.join(args.allowed)})")
        sys.exit(1)


if __name__ == "__main__":
    main()
