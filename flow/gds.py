#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Merge the routed DEF with the cells' GDS.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--allow-empty", default="", help="regular expression of cells with no layout")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # LEF AND DEF
    # The technology's own LEF paths count from the DEF's folder, so every LEF is named here
    # with its full path; a missing one would drop the vias with a warning only.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(args.top):
        sys.exit(f"gds: {args.def_file} has no cell {args.top}")
    top_index = layout.cell(args.top).cell_index()

    # CELL LAYOUTS
    # The abstracts that the DEF reader made for the cells are emptied, so that the cells'
    # own GDS fills them and every instance stays a reference to its cell.
    for index in list(layout.each_top_cell()):
        if index == top_index:
            continue
        name = layout.cell_name(index)
        if not name.startswith("VIA"):
            layout.cell(index).clear()
    for path in args.gds:
        layout.read(path)

    # TOP CELL ALONE
    merged = db.Layout()
    merged.dbu = layout.dbu
    top = merged.create_cell(args.top)
    top.copy_tree(layout.cell(args.top))

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() != top.cell_index() and cell.is_empty():
            if not (allowed and allowed.fullmatch(cell.name)):
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

    instances = sum(1 for _ in top.each_inst())
    if instances == 0:
        sys.exit("gds: the top cell holds no instances")
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    merged.write(args.out, save)
    print(f"gds: {args.out} with {instances} instances of {merged.cells() - 1} cells")


if __name__ == "__main__":
    main()
