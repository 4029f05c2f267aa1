#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    with open(path) as handle:
        for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>", handle.read()):
            names[(int(layer), int(datatype))] = name.strip()
    return names


def read(path, library):
    """The layout's cell placements, and its own wiring and vias by layer, flattened."""
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    top = tops[0]
    placements = []
    for instance in list(top.each_inst()):
        name = layout.cell(instance.cell_index).name
        if name in library:
            placements.append(f"{name} {instance.dcplx_trans}")
            instance.delete()
    regions = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            regions[(info.layer, info.datatype)] = region
    # The regions read from the layout, which must outlive them.
    return sorted(placements), regions, layout


def library_cells(paths):
    cells = set()
    for path in paths:
        with open(path) as handle:
            cells.update(re.findall(r"^MACRO\s+(\S+)", handle.read(), re.M))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Layers whose shapes differ between two GDS files of one design.")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files whose macros are library cells")
    parser.add_argument("--layers", required=True, help="KLayout layer properties, for the layer names")
    args = parser.parse_args()
    try:
        library = library_cells(args.lef)
        names = layer_names(args.layers)
        before_cells, before, before_layout = read(args.before, library)
        after_cells, after, after_layout = read(args.after, library)
        dbu = before_layout.dbu
    except (OSError, ValueError, RuntimeError) as error:
        print(f"gds layer diff: {error}", file=sys.stderr)
        return 2
    if not library or not before_cells:
        print("gds layer diff: no library cell is placed", file=sys.stderr)
        return 2

    # CELLS
    same = len(before_cells) == len(after_cells) and before_cells == after_cells
    print(f"cells placed: {len(before_cells)} before, {len(after_cells)} after, "
          f"{'the same cells in the same places' if same else 'they differ'}")

    # LAYERS
    changed = []
    print(f"{'layer':<24} {'shapes before':>14} {'shapes after':>13} {'differing area um2':>19}")
    for key in sorted(set(before) | set(after)):
        one = before.get(key, db.Region())
        two = after.get(key, db.Region())
        difference = one ^ two
        area = difference.area() * dbu * dbu
        name = names.get(key, f"{key[0]}/{key[1]}")
        print(f"{name:<24} {one.count():>14} {two.count():>13} {area:>19.4f}")
        if not difference.is_empty():
            changed.append(name)
    print(f"layers that differ: {len(changed)}: {', '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
