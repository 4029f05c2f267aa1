#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path

BUMP_PITCH = 50.0     # um between bumps of one rail
PAD_SIZE = 16.0       # um, square pad over the M9 straps
POINT_STEP = 4.0      # um between feed points along a strap under the pad
RAILS = ("VDD", "VSS")


class SourceError(Exception):
    pass


# DEF
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    special = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not (units and die and special and components):
        raise SourceError(f"{path}: no UNITS, DIEAREA, SPECIALNETS or COMPONENTS")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]

    straps = {rail: [] for rail in RAILS}
    for entry in special.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or name.group(1) not in straps:
            continue
        for segment in re.finditer(r"(?:ROUTED|NEW)\s+M9\s+(\d+)(.*?)(?=\bNEW\b|$)", entry, re.S):
            width = int(segment.group(1)) / scale
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.group(2))
            if len(points) != 2 or width == 0:
                continue
            (x1, y1), (x2, y2) = points
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
            straps[name.group(1)].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width))
    for rail, found in straps.items():
        if not found:
            raise SourceError(f"{path}: no M9 straps on {rail}")

    macros = []
    block_masters = {"fakeregfile_128x64": (8.36, 33.6), "fakeregfile_64x64": (8.36, 28.0)}
    for entry in components.group(1).split(";"):
        match = re.match(r"\s*-\s+\S+\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match and match.group(1) in block_masters:
            width, height = block_masters[match.group(1)]
            if match.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
            macros.append((x, y, x + width, y + height))
    if not macros:
        raise SourceError(f"{path}: no SRAM macros placed")
    return box, straps, macros


# BUMPS
# Bumps alternate between the rails every half pitch along a row, and the next row starts on
# the other rail, so that each rail stands on a 50 um pitch. The first row lies over the macros.
def bumps(box, macros):
    x_min, y_min, x_max, y_max = box
    half = PAD_SIZE / 2
    macro_row = (min(m[1] for m in macros) + max(m[3] for m in macros)) / 2
    rows = []
    y = min(macro_row, y_max - half)
    while y >= y_min + half:
        rows.append(y)
        y -= BUMP_PITCH
    centre = (x_min + x_max) / 2
    columns = []
    step = BUMP_PITCH / 2
    index = -int((centre - x_min - half) // step)
    while centre + index * step <= x_max - half:
        columns.append((index, centre + index * step))
        index += 1
    placed = []
    for row_index, y in enumerate(rows):
        for column_index, x in columns:
            placed.append((RAILS[(column_index + row_index) % 2], x, y))
    return placed


def feed_points(rail_straps, x, y):
    half = PAD_SIZE / 2
    points = []
    for x1, y1, x2, y2, width in rail_straps:
        upright = x2 - x1 < y2 - y1
        if upright:
            if abs(x1 - x) > half - width / 2:
                continue
            low, high = max(y1, y - half), min(y2, y + half)
            at = low + POINT_STEP / 2
            while at <= high:
                points.append((x1, at))
                at += POINT_STEP
        else:
            if abs(y1 - y) > half - width / 2:
                continue
            low, high = max(x1, x - half), min(x2, x + half)
            at = low + POINT_STEP / 2
            while at <= high:
                points.append((at, y1))
                at += POINT_STEP
    return points


def main():
    parser = argparse.ArgumentParser(description="Feed points of the supply bumps for the IR drop check.")
    parser.add_argument("def_file", help="final DEF")
    args = parser.parse_args()

    try:
        box, straps, macros = read_def(args.def_file)
    except (OSError, SourceError) as error:
        print(f"power_sources: {error}", file=sys.stderr)
        return 2

    sources = {rail: [] for rail in RAILS}
    fed = {rail: 0 for rail in RAILS}
    for rail, x, y in bumps(box, macros):
        points = feed_points(straps[rail], x, y)
        if points:
            fed[rail] += 1
        sources[rail].extend(sorted(set(points)))
    for rail in RAILS:
        if not sources[rail]:
            print(f"power_sources: no {rail} bump lies over a {rail} strap", file=sys.stderr)
            return 1

    lines = [f"# {fed['VDD']} VDD and {fed['VSS']} VSS bumps of {PAD_SIZE:.0f} um on a {BUMP_PITCH:.0f} um pitch,"
             f" written by scripts/power_sources.py from {Path(args.def_file).name}",
             "[power]"]
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        lines.extend(f'  ["M9", {x:.3f}, {y:.3f}],' for x, y in sources[rail])
        lines.append("]")
    text = "\n".join(lines) + "\n"
    tomllib.loads(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
