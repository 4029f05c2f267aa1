#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pictures  # noqa: E402
from pictures import INK, Canvas, Def, Lef, def_section, fail  # noqa: E402

STAGES = {
    "x2": ("x2_row", "x2_products"),
    "r0": ("r0_row", "r0_products"),
    "r1": ("r1_row", "r1_products", "r1_forward"),
    "base": ("r1_base",),
    "r2": ("r2_row", "r2_result"),
    "w1": ("w1_row", "w1_word"),
}
GATE_COLOURS = {
    "x2": 0x1F77B4,
    "r0": 0xFF7F0E,
    "r1": 0x2CA02C,
    "base": 0xD62728,
    "r2": 0x9467BD,
    "w1": 0x17BECF,
}
CELL_COLOUR = 0xF0F0F0
SRAM_COLOUR = 0x606060
CLUSTER_COLOUR = 0xFFD700
CLUSTER_WIRE_COLOUR = 0x000000
SOURCE_COLOUR = 0xFFF4B0
SOURCE_WIRE_COLOUR = 0x8C8C8C
FRAME_PIXELS = (1050, 1750)
OUTPUT_PINS = {"Y", "GCLK"}
FINDINGS = {
    "foreign": "registers of other names on its tree",
    "unreached": "of its registers on another tree",
    "stray": "other loads on its tree",
}


def plain(name):
    return name.replace("\\", "")


# CLOCK NETS


def clock_nets(design):
    """Pins of the clock nets and of any other net on a CLK pin, by net."""
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    nets = {}
    for statement in def_section(design.text, "NETS").split(";"):
        if "USE CLOCK" not in statement and " CLK )" not in statement:
            continue
        head = statement.split(" + ", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[plain(words[1])] = [(plain(inst), pin) for inst, pin in connection.findall(head)]
    if not nets:
        fail("the DEF has no clock nets")
    return nets


class ClockTree:
    def __init__(self, nets):
        self.loads = nets
        self.output = {}
        self.drivers = {}
        self.inputs = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                if pin in OUTPUT_PINS:
                    self.output[inst] = net
                    self.drivers[net] = inst
                else:
                    self.inputs[inst, pin] = net

    def driver(self, inst, pin):
        net = self.inputs.get((inst, pin))
        if net not in self.drivers:
            fail(f"nothing drives {inst}/{pin}")
        return self.drivers[net]

    def trace(self, start, ends):
        """Buffer edges from start down to the instances in ends, those instances by their
        driver, and any load that is neither."""
        edges, reached, stray = [], {}, []
        queue = [start]
        while queue:
            driver = queue.pop()
            net = self.output.get(driver)
            if net is None:
                fail(f"{driver} drives no clock net")
            for inst, pin in self.loads[net]:
                if pin in OUTPUT_PINS:
                    continue
                if inst in ends:
                    reached.setdefault(driver, []).append(inst)
                elif inst in self.output:
                    edges.append((driver, inst))
                    queue.append(inst)
                else:
                    stray.append(inst)
        return edges, reached, stray


# DRAWING


def polygon(canvas, name, colour, shape):
    canvas.top.shapes(canvas.layer(name, colour)).insert(shape.to_itype(canvas.layout.dbu))


def line(canvas, name, colour, points, width):
    polygon(canvas, name, colour, db.DPath([db.DPoint(x, y) for x, y in points], width))


def dot(canvas, name, colour, x, y, radius):
    polygon(canvas, name, colour, db.DPolygon.ellipse(db.DBox(x - radius, y - radius, x + radius, y + radius), 24))


def square(canvas, name, colour, x, y, half):
    canvas.box(name, colour, x - half, y - half, x + half, y + half)


def triangle(canvas, name, colour, x, y, half):
    corners = [db.DPoint(x - half, y - half), db.DPoint(x + half, y - half), db.DPoint(x, y + half)]
    polygon(canvas, name, colour, db.DPolygon(corners))


def diamond(canvas, name, colour, x, y, half):
    corners = [db.DPoint(x - half, y), db.DPoint(x, y - half), db.DPoint(x + half, y), db.DPoint(x, y + half)]
    polygon(canvas, name, colour, db.DPolygon(corners))


def outline(canvas, name, colour, x0, y0, x1, y1, edge):
    canvas.box(name, colour, x0, y0, x1, y0 + edge)
    canvas.box(name, colour, x0, y1 - edge, x1, y1)
    canvas.box(name, colour, x0, y0, x0 + edge, y1)
    canvas.box(name, colour, x1 - edge, y0, x1, y1)


def text_width(canvas, string, height):
    magnification = height / (canvas.font.height() * canvas.font.dbu())
    return canvas.font.text(string, canvas.layout.dbu, magnification).bbox().width() * canvas.layout.dbu


def place_label(canvas, string, colour, x, y, offset, height, taken, dots):
    # Gates can sit half a micron apart, so each label takes the nearest place, in rings around
    # its symbol, that covers no earlier label or symbol and few registers. A label pushed out
    # of the first ring gets a leader line, and every label is framed in its symbol's colour.
    width = text_width(canvas, string, height)
    pad = height * 0.3
    best = None
    for ring in range(4):
        reach = offset + ring * 1.8 * height
        for left, bottom in (
            (x + reach, y - height / 2),
            (x - reach - width, y - height / 2),
            (x - width / 2, y + reach),
            (x - width / 2, y - reach - height),
            (x + reach, y + reach * 0.6),
            (x + reach, y - reach * 0.6 - height),
            (x - reach - width, y + reach * 0.6),
            (x - reach - width, y - reach * 0.6 - height),
        ):
            box = db.DBox(left - pad, bottom - pad, left + width + pad, bottom + height + pad)
            cost = 1000 * sum(box.overlaps(other) for other in taken) + 3 * ring
            cost += sum(box.contains(point) for point in dots)
            if best is None or cost < best[0]:
                best = (cost, ring, box, left, bottom)
    _, ring, box, left, bottom = best
    taken.append(box)
    if ring:
        end = (min(max(x, box.left), box.right), min(max(y, box.bottom), box.top))
        line(canvas, "leader", colour, [(x, y), end], height * 0.1)
    canvas.box("label ground", 0xFFFFFF, box.left, box.bottom, box.right, box.top)
    outline(canvas, f"label frame {colour:06x}", colour, box.left, box.bottom, box.right, box.top, height * 0.12)
    canvas.text(string, left, bottom, height, "left", "label")


# PICTURE


def main():
    parser = argparse.ArgumentParser(description="One bank's clock gates, their cluster buffer and their registers.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--bank", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lef = Lef(args.lef)
    design = Def(args.def_file)
    prefix = f"u_tile.g_bank[{args.bank}].u_bank."
    cluster_name = f"clock_cluster_bank{args.bank}"
    gate_names = {stage: f"{prefix}u_{stage}_gate.u_cell" for stage in STAGES}
    sram_name = f"{prefix}u_sram.u_macro"

    # CELLS
    cells = {}
    for name, master, x, y, orientation in design.components():
        if master not in lef.sizes:
            fail(f"no LEF size for {master}")
        width, height = lef.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = design.microns(x), design.microns(y)
        cells[plain(name)] = (master, x, y, x + width, y + height)

    def centre(name):
        _, x0, y0, x1, y1 = cells[name]
        return (x0 + x1) / 2, (y0 + y1) / 2

    missing = [name for name in [cluster_name, sram_name, *gate_names.values()] if name not in cells]
    if missing:
        fail(f"bank {args.bank}: not in the DEF: {', '.join(missing)}")

    # REGISTERS BY NAME
    nets = clock_nets(design)
    tree = ClockTree(nets)
    clocked = {inst for pins in nets.values() for inst, pin in pins if pin == "CLK"}
    registers = {stage: [] for stage in STAGES}
    for name in clocked:
        if not name.startswith(prefix):
            continue
        rest = name[len(prefix):]
        for stage, starts in STAGES.items():
            if rest.startswith(starts):
                registers[stage].append(name)
    empty = [stage for stage, names in registers.items() if not names]
    if empty:
        fail(f"bank {args.bank}: no registers for the {', '.join(empty)} gate")
    stage_of = {name: stage for stage, names in registers.items() for name in names}

    # CLUSTER TREE
    # The tree builder can copy the cluster buffer and move gates onto the copies, so a gate
    # off the cluster buffer's tree is drawn from its own driver.
    cluster_edges, cluster_reached, _ = tree.trace(cluster_name, set(gate_names.values()))
    fed = {gate for gates in cluster_reached.values() for gate in gates}
    sources = {stage: tree.driver(gate, "CLK") for stage, gate in gate_names.items() if gate not in fed}

    # GATE TREES
    # Each tree is followed to any register, so one that carries a register of another name,
    # or misses one of its own, is reported.
    gate_trees = {}
    for stage, gate in gate_names.items():
        edges, reached, stray = tree.trace(gate, clocked)
        mine = {inst for insts in reached.values() for inst in insts}
        gate_trees[stage] = {
            "edges": edges,
            "leaves": [driver for driver in reached if driver != gate],
            "direct": gate in reached,
            "foreign": sorted(inst for inst in mine if stage_of.get(inst) != stage),
            "unreached": sorted(set(registers[stage]) - mine),
            "stray": stray,
        }

    cluster_x, cluster_y = centre(cluster_name)
    distance = {}
    for stage, gate in gate_names.items():
        x, y = centre(gate)
        distance[stage] = abs(x - cluster_x) + abs(y - cluster_y)

    # WINDOW
    points = [centre(name) for names in registers.values() for name in names]
    points += [centre(name) for name in [cluster_name, *gate_names.values()]]
    points += [centre(inst) for item in gate_trees.values() for pair in item["edges"] for inst in pair]
    points += [centre(inst) for pair in cluster_edges for inst in pair]
    points += [centre(inst) for inst in sources.values()]
    _, sram_x0, sram_y0, sram_x1, sram_y1 = cells[sram_name]
    margin = 3.0
    x0 = min([sram_x0] + [x for x, _ in points]) - margin
    y0 = min([sram_y0] + [y for _, y in points]) - margin
    x1 = max([sram_x1] + [x for x, _ in points]) + margin
    y1 = max([sram_y1] + [y for _, y in points]) + margin
    narrowest = (y1 - y0) * FRAME_PIXELS[0] / FRAME_PIXELS[1]
    if x1 - x0 < narrowest:
        x0, x1 = (x0 + x1 - narrowest) / 2, (x0 + x1 + narrowest) / 2

    # Sizes are set in pixels of the finished picture, so that a small bank and a large one
    # come out with the same text and symbols.
    pixel = (x1 - x0) / FRAME_PIXELS[0]
    text_height = 15 * pixel
    canvas = Canvas()

    # OTHER CELLS AND THE SRAM
    for master, cx0, cy0, cx1, cy1 in cells.values():
        if master in lef.blocks or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if cx1 < x0 or cx0 > x1 or cy1 < y0 or cy0 > y1:
            continue
        canvas.box("cell", CELL_COLOUR, max(cx0, x0), max(cy0, y0), min(cx1, x1), min(cy1, y1))
    outline(canvas, "sram", SRAM_COLOUR, sram_x0, sram_y0, sram_x1, sram_y1, 3 * pixel)
    canvas.text("SRAM", (sram_x0 + sram_x1) / 2, sram_y1 - 3 * text_height, text_height * 1.3, "centre", "sram",
                SRAM_COLOUR)

    # CLOCK LINES
    wire = 1.6 * pixel
    for driver, load in cluster_edges:
        line(canvas, "wire", CLUSTER_WIRE_COLOUR, [centre(driver), centre(load)], wire)
    for driver, gates in cluster_reached.items():
        for gate in gates:
            line(canvas, "wire", CLUSTER_WIRE_COLOUR, [centre(driver), centre(gate)], wire)
    for stage, source in sources.items():
        line(canvas, "wire", SOURCE_WIRE_COLOUR, [centre(source), centre(gate_names[stage])], wire)
    for stage, item in gate_trees.items():
        colour = GATE_COLOURS[stage]
        for driver, load in item["edges"]:
            line(canvas, f"wire {stage}", colour, [centre(driver), centre(load)], wire)
        if item["direct"]:
            xs, ys = zip(*(centre(name) for name in registers[stage]))
            centroid = (sum(xs) / len(xs), sum(ys) / len(ys))
            line(canvas, f"wire {stage}", colour, [centre(gate_names[stage]), centroid], wire)

    # REGISTERS
    dots = []
    for stage, names in registers.items():
        for name in names:
            dots.append(db.DPoint(*centre(name)))
            dot(canvas, f"register {stage}", GATE_COLOURS[stage], *centre(name), 5 * pixel)

    # BUFFERS, GATES AND LABELS
    edge = 2 * pixel
    taken = []

    def symbol(draw, layer, colour, x, y, half):
        draw(canvas, "symbol edge", INK, x, y, half + edge)
        draw(canvas, layer, colour, x, y, half)
        taken.append(db.DBox(x - half, y - half, x + half, y + half))

    for _, load in cluster_edges:
        symbol(triangle, "buffer", CLUSTER_WIRE_COLOUR, *centre(load), 8 * pixel)
    for stage, item in gate_trees.items():
        for _, load in item["edges"]:
            symbol(triangle, f"buffer {stage}", GATE_COLOURS[stage], *centre(load), 8 * pixel)
    for stage, gate in gate_names.items():
        symbol(square, f"gate {stage}", GATE_COLOURS[stage], *centre(gate), 11 * pixel)
    for source in set(sources.values()):
        symbol(diamond, "source", SOURCE_COLOUR, *centre(source), 14 * pixel)
    symbol(diamond, "cluster", CLUSTER_COLOUR, cluster_x, cluster_y, 20 * pixel)
    place_label(canvas, cluster_name, INK, cluster_x, cluster_y, 30 * pixel, text_height, taken, dots)
    for source in sorted(set(sources.values())):
        short = source.removesuffix(f"_{cluster_name}")
        place_label(canvas, short, SOURCE_WIRE_COLOUR, *centre(source), 22 * pixel, text_height, taken, dots)
    for stage, gate in gate_names.items():
        place_label(canvas, f"{stage} gate", GATE_COLOURS[stage], *centre(gate), 20 * pixel, text_height, taken, dots)

    # FRAME AND SCALE
    canvas.frame(x0, y0, x1, y1, pixel)
    for tick in range(int(x0 // 5 + 1) * 5, int(x1) + 1, 5):
        canvas.box("ink", INK, tick - pixel, y0 - 8 * pixel, tick + pixel, y0)
        canvas.text(str(tick), tick, y0 - 10 * pixel - text_height, text_height, "centre")
    for tick in range(int(y0 // 5 + 1) * 5, int(y1) + 1, 5):
        canvas.box("ink", INK, x0 - 8 * pixel, tick - pixel, x0, tick + pixel)
        canvas.text(str(tick), x0 - 10 * pixel, tick - text_height / 2, text_height, "right")
    canvas.text("um", x1 + 10 * pixel, y0 - 10 * pixel - text_height, text_height)

    # LEGEND
    # One column to the right of the frame, a line for each entry.
    left = x1 + 3 * text_height
    step = 2 * text_height
    middle = y1 - text_height
    canvas.text("registers of each gate", left, middle - text_height / 2, text_height)
    for stage, colour in GATE_COLOURS.items():
        middle -= step
        dot(canvas, f"register {stage}", colour, left + text_height / 2, middle, 5 * pixel)
        canvas.text(f"{stage}: {len(registers[stage])}", left + 1.5 * text_height, middle - text_height / 2, text_height)
    middle -= step
    for label, draw, layer, colour, half in (
        ("clock gate", square, "gate x2", GATE_COLOURS["x2"], 10 * pixel),
        ("clock tree buffer", triangle, "buffer x2", GATE_COLOURS["x2"], 8 * pixel),
        ("cluster buffer", diamond, "cluster", CLUSTER_COLOUR, 12 * pixel),
    ):
        middle -= step
        draw(canvas, "symbol edge", INK, left + text_height / 2, middle, half + edge)
        draw(canvas, layer, colour, left + text_height / 2, middle, half)
        canvas.text(label, left + 1.5 * text_height, middle - text_height / 2, text_height)
    if sources:
        middle -= step
        diamond(canvas, "symbol edge", INK, left + text_height / 2, middle, 10 * pixel + edge)
        diamond(canvas, "source", SOURCE_COLOUR, left + text_height / 2, middle, 10 * pixel)
        canvas.text("other gate driver", left + 1.5 * text_height, middle - text_height / 2, text_height)
    middle -= step
    line(canvas, "wire x2", GATE_COLOURS["x2"], [(left, middle), (left + text_height, middle)], wire)
    canvas.text("clock net", left + 1.5 * text_height, middle - text_height / 2, text_height)
    middle -= step
    outline(canvas, "sram", SRAM_COLOUR, left, middle - text_height / 2, left + text_height, middle + text_height / 2,
            2 * pixel)
    canvas.text("SRAM", left + 1.5 * text_height, middle - text_height / 2, text_height)
    middle -= step
    canvas.box("cell", CELL_COLOUR, left, middle - text_height / 2, left + text_height, middle + text_height / 2)
    canvas.text("other cells", left + 1.5 * text_height, middle - text_height / 2, text_height)
    right = left + 1.5 * text_height + text_width(canvas, "registers of each gate", text_height)

    # TITLE
    # The title is shrunk, if need be, to the width of the picture.
    title = f"bank {args.bank}: gate distance from {cluster_name} (um, Manhattan): " + ", ".join(
        f"{stage} {distance[stage]:.1f}" for stage in STAGES)
    if sources:
        title += f"; off its tree: {', '.join(sources)}"
    area = db.DBox(x0 - 4 * text_height, y0 - 3 * text_height, right + text_height, y1 + 3 * text_height)
    room = area.width() - 3 * text_height
    title_height = min(1.2 * text_height, text_height * room / text_width(canvas, title, text_height))
    canvas.text(title, area.left + text_height, y1 + text_height, title_height)

    order = ["cell", "sram", "wire", *[f"wire {stage}" for stage in STAGES], *[f"register {stage}" for stage in STAGES],
             "leader", "label ground",
             *[f"label frame {colour:06x}" for colour in (*GATE_COLOURS.values(), SOURCE_WIRE_COLOUR, INK)],
             "symbol edge", "buffer", *[f"buffer {stage}" for stage in STAGES],
             *[f"gate {stage}" for stage in STAGES], "source", "cluster", "label", "ink"]

    # Canvas.save takes its scale from the module, so it is set to this picture's own.
    pictures.MICRONS_PER_PIXEL = pixel
    canvas.save(args.out, order, area)

    # SUMMARY
    print(f"bank {args.bank}: cluster buffer at ({cluster_x:.1f}, {cluster_y:.1f}), "
          f"{len(cluster_edges)} tree buffers before the gates, {len(fed)} of {len(gate_names)} gates on its tree")
    for stage, item in gate_trees.items():
        driver = f", driven by {sources[stage]}" if stage in sources else ""
        print(f"  {stage:4s} {distance[stage]:5.1f} um, {len(registers[stage]):3d} registers, "
              f"{len(item['leaves'])} leaf buffers{driver}")
        for label in ("foreign", "unreached", "stray"):
            if item[label]:
                names = ", ".join(item[label][:3]) + (" ..." if len(item[label]) > 3 else "")
                print(f"       {len(item[label])} {FINDINGS[label]}: {names}")


if __name__ == "__main__":
    main()
