#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


# OVERFLOW
def read_overflow(path):
    counts = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise CheckError(f"{path}: line not understood: {line!r}")
        counts[fields[0]] = int(fields[1])
    missing = {"horizontal", "vertical", "total"} - counts.keys()
    if missing:
        raise CheckError(f"{path}: no count for {', '.join(sorted(missing))}")
    return counts


# PIN ORDER
def expected_pins(order_path, ports):
    names = []
    for line in Path(order_path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if not names:
        raise CheckError(f"{order_path}: no ports listed")
    buses = {}
    for pin in ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, 0)
        buses.setdefault(base, []).append((index, pin))
    pins = []
    for name in names:
        if name not in buses:
            raise CheckError(f"port {name} of the pin order is not in the layout")
        pins.extend(pin for _, pin in sorted(buses.pop(name)))
    if buses:
        raise CheckError(f"ports missing from the pin order: {', '.join(sorted(buses))}")
    return pins


def read_def_pins(path):
    text = Path(path).read_text()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    block = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END\s+PINS", text, re.S | re.M)
    if not die or not units or not block:
        raise CheckError(f"{path}: no DIEAREA, UNITS or PINS section")
    scale = int(units.group(1))
    bottom = int(die.group(2))
    pins = {}
    for entry in block.group(2).split(";"):
        entry = entry.strip()
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            continue
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        placed = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not placed:
            raise CheckError(f"{path}: pin {name.group(1)} is not placed")
        pins[name.group(1).replace("\\", "")] = (int(placed.group(1)), int(placed.group(2)))
    entries = len(re.findall(r"^\s*-\s+\S+", block.group(2), re.M))
    if entries != int(block.group(1)):
        raise CheckError(f"{path}: read {entries} of {block.group(1)} pins")
    return pins, bottom, scale


def main():
    parser = argparse.ArgumentParser(description="Global route overflow and the south pin order.")
    parser.add_argument("--overflow", required=True, help="overflow counts written by the global route")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-order", required=True)
    args = parser.parse_args()

    failures = []
    try:
        counts = read_overflow(args.overflow)
        for key in ("horizontal", "vertical", "total"):
            if counts[key]:
                failures.append(f"global route overflow {key}: {counts[key]}")
        print(f"overflow: {counts['total']} (horizontal {counts['horizontal']}, vertical {counts['vertical']})")

        pins, bottom, scale = read_def_pins(args.def_file)
        order = expected_pins(args.pin_order, pins)
        off_edge = [name for name, (_, y) in pins.items() if y - bottom > scale]
        if off_edge:
            failures.append(f"{len(off_edge)} pins are off the south edge, such as {', '.join(sorted(off_edge)[:5])}")
        placed = sorted(pins, key=lambda name: pins[name][0])
        if placed != order:
            at = next(index for index, (seen, wanted) in enumerate(zip(placed, order)) if seen != wanted)
            failures.append(f"pin order differs from position {at}: {placed[at]} stands where {order[at]} belongs")
        else:
            print(f"pins: {len(placed)} on the south edge in the recorded order")
    except (OSError, CheckError) as error:
        print(f"check_overflow_pins: cannot check: {error}", file=sys.stderr)
        return 2

    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
