#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|TAPCELL_WITH_FILLER|DECAP)")  # no logic, not counted
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def masters_from_def(text):
    block = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
    if not block:
        raise ValueError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", block.group(2), re.M)
    if len(masters) != int(block.group(1)):
        raise ValueError(f"read {len(masters)} of {block.group(1)} components")
    return masters


def masters_from_verilog(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    masters = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    masters = [name for name in masters if name not in {"module", "input", "output", "wire", "inout", "assign"}]
    if not masters:
        raise ValueError("no cell instances found")
    return masters


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the logic cells.")
    parser.add_argument("layout", help="final DEF or netlist")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="percent")
    args = parser.parse_args()

    try:
        text = Path(args.layout).read_text()
        masters = masters_from_def(text) if args.layout.endswith(".def") else masters_from_verilog(text)
    except (OSError, ValueError) as error:
        print(f"check_slvt: cannot read {args.layout}: {error}", file=sys.stderr)
        return 2

    flavours = Counter()
    for master in masters:
        match = STANDARD_CELL.search(master)
        if match and not PHYSICAL_ONLY.match(master):
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        print(f"check_slvt: {args.layout} holds no standard logic cells", file=sys.stderr)
        return 2

    share = 100.0 * flavours["SL"] / cells
    print(f"cells {cells}: LVT {flavours['L']}, RVT {flavours['R']}, SLVT {flavours['SL']} ({share:.1f}%)")
    if share > args.limit:
        print(f"FAIL SLVT share {share:.1f}% is over {args.limit:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
