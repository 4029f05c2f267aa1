#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
USE_LINE = re.compile(r"^(\S+)\s+([A-Za-z_][A-Za-z0-9_]*)$")


def spare_cells(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not units or not components:
        raise ValueError(f"{path}: no UNITS or COMPONENTS")
    scale = float(units.group(1))
    cells = []
    for item in components.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match or not SPARE_NAME.match(match.group(1)):
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            raise ValueError(f"{path}: spare cell {name} is not placed")
        group, kind = SPARE_NAME.match(name).groups()
        cells.append((int(group), kind, name, master,
                      int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)))
    return cells


def read_used(path):
    used = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = USE_LINE.match(text)
        if not match:
            raise ValueError(f"{path} line {number}: expected an instance and its role, found '{text}'")
        name, role = match.groups()
        if name in used:
            raise ValueError(f"{path} line {number}: {name} is listed twice")
        used[name] = role
    return used


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a layout by group, type and position.")
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--used", help="spare cells used by a metal-only ECO, an instance and its role a line")
    parser.add_argument("--cell", default="bev_splat", help="name of the hard macro in the views")
    arguments = parser.parse_args()
    try:
        cells = spare_cells(arguments.def_file)
        used = read_used(arguments.used) if arguments.used is not None else None
    except (OSError, ValueError) as error:
        print(f"spare_list: {error}", file=sys.stderr)
        return 1
    if not cells:
        print(f"spare_list: {arguments.def_file} has no spare cells", file=sys.stderr)
        return 1
    if used is not None:
        strangers = sorted(set(used) - {cell[2] for cell in cells})
        if strangers:
            print(f"spare_list: {arguments.used} lists cells that are not spares of {arguments.def_file}: "
                  f"{', '.join(strangers)}", file=sys.stderr)
            return 1

    # HEADER
    groups = len({cell[0] for cell in cells})
    source = Path(arguments.def_file).name
    if used is None:
        print(f"# Spare cells of {arguments.cell}, {groups} groups and {len(cells)} cells, written by "
              f"scripts/spare_list.py from {source}.")
    else:
        print(f"# Spare cells of {arguments.cell}, {groups} groups and {len(cells)} cells, {len(used)} of them used, "
              f"written by scripts/spare_list.py from {source} and {Path(arguments.used).name}.")
    print("# Positions are the lower-left corners of the cells in um, from the die's lower-left corner.")
    if used is not None:
        print("# The use column names the ECO gate or register that a used cell implements, and is - for a free cell.")

    # TABLE
    columns = f"{'group':>5}  {'type':<6} {'instance':<18} {'cell':<22} {'x':>9} {'y':>9}  orientation"
    print(columns if used is None else f"{columns}  use")
    for group, kind, name, master, x, y, orientation in sorted(cells):
        row = f"{group:>5}  {kind:<6} {name:<18} {master:<22} {x:9.3f} {y:9.3f}  {orientation}"
        print(row if used is None else f"{row:<{len(columns)}}  {used.get(name, '-')}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
