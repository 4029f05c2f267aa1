#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
from pictures import (INK, MACRO_COLOUR, WHITE, Canvas, Def, Lef, bank_label, draw_die, fail,  # noqa: E402
                      macro_boxes)

START_COLOUR = 0xC8C8C8
NEW_COLOUR = 0xD62728


def main():
    parser = argparse.ArgumentParser(description="Cells that an ECO added to a layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="layout after the ECO")
    parser.add_argument("--start-def", required=True, help="layout before the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = Lef(args.lef)
    start = {name for name, *_ in Def(args.start_def).components()}
    design = Def(args.def_file)
    components = design.components()
    canvas = Canvas()

    # Fill is drawn neither way, since it is placed again after the ECO.
    count = {"start": 0, "new": 0}
    for name, master, x, y, orientation in components:
        if master not in lef.sizes:
            fail(f"no LEF size for {master}")
        if master in lef.blocks or master.startswith("FILLER"):
            continue
        width, height = lef.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        kind = "start" if name in start else "new"
        count[kind] += 1
        x, y = design.microns(x), design.microns(y)
        colour = START_COLOUR if kind == "start" else NEW_COLOUR
        # New cells are drawn a little larger, or single cells vanish at this scale.
        grow = 0.0 if kind == "start" else 0.25
        canvas.box(kind, colour, x - grow, y - grow, x + width + grow, y + height + grow)
    if count["new"] == 0:
        fail("the layout has no cell that the start layout lacks")

    macros = macro_boxes(design, lef, components)
    for name, master, x, y, orientation, width, height in macros:
        canvas.box("macro", MACRO_COLOUR, x, y, x + width, y + height)
        bank_label(canvas, name, x, y, width, height, WHITE)
    x0, y0, x1, y1 = draw_die(canvas, design)

    x = x0
    for kind, colour, label in (("start", START_COLOUR, f"release 1.0 ({count['start']})"),
                                ("new", NEW_COLOUR, f"added by the ECO ({count['new']})")):
        canvas.box(kind, colour, x, y0 - 9.6, x + 2.6, y0 - 7.0)
        x += 3.6 + canvas.text(label, x + 3.6, y0 - 9.6, 2.6) + 5.0
    canvas.box("macro", MACRO_COLOUR, x, y0 - 9.6, x + 2.6, y0 - 7.0)
    canvas.text("SRAM", x + 3.6, y0 - 9.6, 2.6, colour=INK)

    canvas.save(args.out, ["start", "new", "macro", "label", "ink"], db.DBox(x0 - 8.0, y0 - 11.0, x1 + 6.0, y1 + 5.0))
    print(f"eco picture: {count['start']} start cells, {count['new']} new cells, {len(macros)} macros")


if __name__ == "__main__":
    main()
