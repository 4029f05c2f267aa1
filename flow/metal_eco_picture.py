#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pictures import INK, Canvas, Def, Lef, fail  # noqa: E402

CELL_COLOUR = 0xD8D8D8
BLOCK_COLOUR = 0x6BAED6
FREE_COLOUR = 0xFDD49E
USED_COLOUR = 0xD62728
WIRE_COLOUR = 0x67000D
WIRE_WIDTH = 0.12


def routed_segments(design, prefix):
    """Wire segments of the nets whose names start with prefix, as (x0, y0, x1, y1) in um."""
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", design.text, re.S | re.M)
    if not section:
        fail("no NETS section")
    segments = []
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or not words[1].startswith(prefix):
            continue
        text = " ".join(words)
        for path in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            points = []
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", path):
                last = points[-1] if points else (None, None)
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                points.append(point)
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                segments.append((design.microns(x0), design.microns(y0), design.microns(x1), design.microns(y1)))
    return segments


def main():
    parser = argparse.ArgumentParser(description="The register block's corner after a metal-only ECO.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", required=True, help="list of the spare cells that the ECO uses")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = Lef(args.lef)
    design = Def(args.def_file)
    used = set()
    for line in Path(args.used).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            used.add(line.split()[0])
    x0, y0, x1, y1 = args.window
    canvas = Canvas()

    # CELLS
    count = {"used": 0, "free": 0, "block": 0}
    for name, master, x, y, orientation in design.components():
        if master not in lef.sizes:
            fail(f"no LEF size for {master}")
        if master in lef.blocks or master.startswith(("FILLER", "TAPCELL")):
            continue
        width, height = lef.sizes[master]
        x, y = design.microns(x), design.microns(y)
        if x + width < x0 or x > x1 or y + height < y0 or y > y1:
            continue
        if name in used:
            kind, colour = "used", USED_COLOUR
        elif name.startswith("spare_"):
            kind, colour = "free", FREE_COLOUR
        elif name.startswith("u_csr."):
            kind, colour = "block", BLOCK_COLOUR
        else:
            kind, colour = "cell", CELL_COLOUR
        count[kind] = count.get(kind, 0) + 1
        # Used spares are drawn a little larger, above the wires, or they vanish at this scale.
        grow = 0.3 if kind == "used" else 0.0
        canvas.box(kind, colour, x - grow, y - grow, x + width + grow, y + height + grow)
    if count["used"] != len(used):
        fail(f"{len(used) - count['used']} used spares lie outside the window")

    # WIRES OF THE NEW NETS
    segments = routed_segments(design, "eco_")
    if not segments:
        fail("no routed wire on a net of the ECO")
    half = WIRE_WIDTH / 2
    for sx0, sy0, sx1, sy1 in segments:
        canvas.box("wire", WIRE_COLOUR, min(sx0, sx1) - half, min(sy0, sy1) - half,
                   max(sx0, sx1) + half, max(sy0, sy1) + half)

    canvas.frame(x0, y0, x1, y1, 0.3)
    x = x0
    for kind, colour, label in (("used", USED_COLOUR, f"used spares ({count['used']})"),
                                ("free", FREE_COLOUR, "free spares"),
                                ("block", BLOCK_COLOUR, "register block"),
                                ("wire", WIRE_COLOUR, "new nets")):
        canvas.box(kind, colour, x, y0 - 4.4, x + 1.6, y0 - 2.8)
        x += 2.4 + canvas.text(label, x + 2.4, y0 - 4.4, 1.6) + 3.0

    canvas.save(args.out, ["cell", "block", "free", "wire", "used", "ink"],
                db.DBox(x0 - 1.0, y0 - 5.5, x1 + 1.0, y1 + 1.0))
    print(f"eco picture: {count['used']} used spares, {count['free']} free spares, "
          f"{count['block']} register block cells, {len(segments)} wire segments")


if __name__ == "__main__":
    main()
