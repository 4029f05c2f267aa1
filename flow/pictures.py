#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay
import numpy as np

UNIT_COLOURS = {
    "input": 0x1F77B4,
    "checksum": 0x17BECF,
    "scatter": 0xD62728,
    "bank": 0x2CA02C,
    "drain": 0xFF7F0E,
    "control": 0x9467BD,
    "clock": 0xFF00FF,
    "other": 0xD0D0D0,
}
MACRO_COLOUR = 0x707070
INK = 0x000000
WHITE = 0xFFFFFF
MICRONS_PER_PIXEL = 0.1

# Usage against capacity, blue through yellow to red at 100 %, and purple above.
HEAT_STEPS = [(0.0, 0x2B83BA), (0.4, 0xABDDA4), (0.6, 0xFFFFBF), (0.8, 0xFDAE61), (1.0, 0xD7191C)]
HEAT_OVERFLOW = 0x7B2F9E
HEAT_BIN = 0.05


def fail(message):
    sys.exit(f"pictures: {message}")


# LEF AND DEF


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.blocks = set()
        self.obstructions = {}
        self.directions = {}
        self.pitches = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        macro = layer = None
        obstruction = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                keyword = words[0]
                if keyword == "MACRO":
                    macro, layer, obstruction = words[1], None, None
                elif keyword == "LAYER" and macro is None and len(words) == 2:
                    layer = words[1]
                elif keyword == "DIRECTION" and layer:
                    self.directions[layer] = words[1]
                elif keyword == "PITCH" and layer and layer not in self.pitches:
                    self.pitches[layer] = float(words[1])
                elif keyword == "END" and layer and words[1:2] == [layer]:
                    layer = None
                elif macro and keyword == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif macro and keyword == "SIZE":
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and keyword == "OBS":
                    obstruction = []
                    self.obstructions[macro] = obstruction
                elif obstruction is not None and keyword == "LAYER":
                    obstruction_layer = words[1]
                elif obstruction is not None and keyword == "RECT":
                    obstruction.append((obstruction_layer, *map(float, words[1:5])))
                elif obstruction is not None and keyword == "END":
                    obstruction = None
                elif macro and keyword == "END" and words[1:2] == [macro]:
                    macro = None


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def def_statements(text, name):
    return [item.split() for item in def_section(text, name).split(";") if item.strip()]


def placement(words):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def place_rect(rect, width, height, orientation):
    x0, y0, x1, y1 = rect
    corners = {
        "N": (x0, y0, x1, y1),
        "FN": (width - x1, y0, width - x0, y1),
        "S": (width - x1, height - y1, width - x0, height - y0),
        "FS": (x0, height - y1, x1, height - y0),
        "E": (y0, width - x1, y1, width - x0),
        "FE": (y0, x0, y1, x1),
        "W": (height - y1, x0, height - y0, x1),
        "FW": (height - y1, width - x1, height - y0, width - x0),
    }
    return corners[orientation]


class Def:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", self.text, re.M)
        if not units or not die:
            fail(f"no UNITS or rectangular DIEAREA in {path}")
        self.units = int(units.group(1))
        self.die = tuple(int(value) for value in die.groups())

    def microns(self, value):
        return value / self.units

    def components(self):
        found = []
        for words in def_statements(self.text, "COMPONENTS"):
            place = placement(words)
            if place is None:
                fail(f"component {words[1]} is not placed")
            found.append((words[1], words[2], *place))
        return found

    def pins(self):
        found = []
        for words in def_statements(self.text, "PINS"):
            if "POWER" in words or "GROUND" in words:
                continue
            place = placement(words)
            if place:
                found.append((words[1], place[0], place[1]))
        return found


# DRAWING


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.layers = {}
        self.colours = {}
        self.font = db.TextGenerator.default_generator()

    def layer(self, name, colour):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(len(self.layers) + 1, 0)
            self.colours[name] = colour
        return self.layers[name]

    def box(self, name, colour, x0, y0, x1, y1):
        box = db.DBox(x0, y0, x1, y1).to_itype(self.layout.dbu)
        self.top.shapes(self.layer(name, colour)).insert(box)

    def text(self, string, x, y, height, anchor="left", name="ink", colour=INK):
        magnification = height / (self.font.height() * self.font.dbu())
        region = self.font.text(string, self.layout.dbu, magnification)
        width = region.bbox().width()
        shift = {"left": 0, "centre": -width // 2, "right": -width}[anchor]
        region.move(int(round(x / self.layout.dbu)) + shift, int(round(y / self.layout.dbu)))
        self.top.shapes(self.layer(name, colour)).insert(region)
        return width * self.layout.dbu

    def frame(self, x0, y0, x1, y1, edge):
        self.box("ink", INK, x0 - edge, y0 - edge, x1 + edge, y0)
        self.box("ink", INK, x0 - edge, y1, x1 + edge, y1 + edge)
        self.box("ink", INK, x0 - edge, y0, x0, y1)
        self.box("ink", INK, x1, y0, x1 + edge, y1)

    def save(self, path, order, area):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for name in order + [name for name in self.layers if name not in order]:
            if name not in self.layers:
                continue
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(self.layers[name]).layer}/0@{index + 1}"
            properties.fill_color = self.colours[name]
            properties.frame_color = self.colours[name]
            properties.dither_pattern = 0
            properties.width = 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        width = int(area.width() / MICRONS_PER_PIXEL)
        height = int(area.height() / MICRONS_PER_PIXEL)
        view.save_image_with_options(path, width, height, 0, 1, 0, area, False)


def draw_die(canvas, design):
    x0, y0, x1, y1 = (design.microns(value) for value in design.die)
    edge = 0.3
    canvas.frame(x0, y0, x1, y1, edge)
    for tick in range(0, int(x1) + 1, 20):
        canvas.box("ink", INK, tick - 0.15, y1 + edge, tick + 0.15, y1 + 1.5)
        canvas.text(str(tick), tick, y1 + 2.0, 2.2, "centre")
    for tick in range(0, int(y1) + 1, 20):
        canvas.box("ink", INK, x0 - 1.5, tick - 0.15, x0 - edge, tick + 0.15)
        canvas.text(str(tick), x0 - 2.0, tick - 0.8, 2.2, "right")
    canvas.text("um", x1 + 2.0, y1 + 2.0, 2.2)

    # Pins are tiny at this scale, so each gets a marker outside the edge, and each bus group
    # a bracket and its prefix below.
    groups = {}
    for name, x, y in design.pins():
        x, y = design.microns(x), design.microns(y)
        if y <= y0 + 1.0:
            canvas.box("ink", INK, x - 0.15, y0 - 1.5, x + 0.15, y0 - edge)
        elif y >= y1 - 1.0:
            canvas.box("ink", INK, x - 0.15, y1 + edge, x + 0.15, y1 + 1.5)
        elif x <= x0 + 1.0:
            canvas.box("ink", INK, x0 - 1.5, y - 0.15, x0 - edge, y + 0.15)
        else:
            canvas.box("ink", INK, x1 + edge, y - 0.15, x1 + 1.5, y + 0.15)
        prefix = re.match(r"[a-z]+_?", name).group(0)
        low, high = groups.get(prefix, (x, x))
        groups[prefix] = (min(low, x), max(high, x))
    small = []
    for prefix, (low, high) in sorted(groups.items(), key=lambda item: item[1]):
        if high - low < 20.0:
            small.append(prefix.rstrip("_"))
            continue
        canvas.box("ink", INK, low, y0 - 2.4, high, y0 - 2.1)
        canvas.text(prefix + "*", (low + high) / 2, y0 - 5.6, 2.6, "centre")
    if small:
        canvas.text(" ".join(small), x1, y0 - 9.6, 2.6, "right")
    return x0, y0, x1, y1


def macro_boxes(design, lef, components):
    boxes = []
    for name, master, x, y, orientation in components:
        if master in lef.blocks:
            width, height = lef.sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = design.microns(x), design.microns(y)
            boxes.append((name, master, x, y, orientation, width, height))
    return boxes


def bank_label(canvas, name, x, y, width, height, colour):
    bank = re.search(r"g_bank\\?\[(\d+)", name)
    if bank:
        canvas.text(bank.group(1), x + width / 2, y + height / 2 - 1.5, 3.0, "centre", "label", colour)


# UNITS


def read_units(path):
    units = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 2 or words[1] not in UNIT_COLOURS:
                fail(f"{path}:{number}: expected an instance and a unit")
            units[words[0]] = words[1]
    return units


def picture_units(args):
    lef = Lef(args.lef)
    design = Def(args.def_file)
    units = read_units(args.units)
    components = design.components()
    canvas = Canvas()

    # Macros are absent from the unit map, and every other component must be in it.
    count = dict.fromkeys(UNIT_COLOURS, 0)
    missing = []
    for name, master, x, y, orientation in components:
        if master not in lef.sizes:
            fail(f"no LEF size for {master}")
        if master in lef.blocks:
            continue
        width, height = lef.sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        unit = units.pop(name, None)
        if unit is None:
            missing.append(name)
            continue
        count[unit] += 1
        x, y = design.microns(x), design.microns(y)
        canvas.box(unit, UNIT_COLOURS[unit], x, y, x + width, y + height)
    if missing or units:
        fail(
            f"the unit map and the DEF differ: {len(missing)} components without a unit "
            f"(such as {missing[:3]}), {len(units)} map entries without a component"
        )

    macros = macro_boxes(design, lef, components)
    for name, master, x, y, orientation, width, height in macros:
        canvas.box("macro", MACRO_COLOUR, x, y, x + width, y + height)
        bank_label(canvas, name, x, y, width, height, WHITE)
    x0, y0, x1, y1 = draw_die(canvas, design)

    x = x0
    for unit, colour in UNIT_COLOURS.items():
        canvas.box(unit, colour, x, y0 - 9.6, x + 2.6, y0 - 7.0)
        x += 3.6 + canvas.text(unit, x + 3.6, y0 - 9.6, 2.6) + 5.0
    canvas.box("macro", MACRO_COLOUR, x, y0 - 9.6, x + 2.6, y0 - 7.0)
    canvas.text("SRAM", x + 3.6, y0 - 9.6, 2.6)

    order = ["other"] + [unit for unit in UNIT_COLOURS if unit != "other"] + ["macro", "label", "ink"]
    canvas.save(args.out, order, db.DBox(x0 - 8.0, y0 - 11.0, x1 + 6.0, y1 + 5.0))
    print("units: " + ", ".join(f"{unit} {number}" for unit, number in count.items()) + f", {len(macros)} macros")


# CONGESTION


def router_table(path):
    """Per-layer resource and demand of the last congestion table in the router's log."""
    with open(path) as handle:
        text = handle.read()
    start = text.rfind("Final congestion report")
    if start < 0:
        fail(f"no final congestion report in {path}")
    table = {}
    for line in text[start:].splitlines()[3:]:
        match = re.match(r"(\S+)\s+(\d+)\s+(\d+)\s+[0-9.]+%", line)
        if not match:
            break
        table[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not table:
        fail(f"the final congestion report in {path} has no layer lines")
    return table


def grid_lines(design):
    lines = {}
    for axis, start, count, step in re.findall(r"^GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", design.text, re.M):
        lines[axis] = np.arange(int(start), int(start) + int(count) * int(step), int(step))
    if set(lines) != {"X", "Y"}:
        fail("the DEF has no GCELLGRID in X and Y")
    x_lines = np.append(lines["X"], design.die[2])
    y_lines = np.append(lines["Y"], design.die[3])
    if lines["X"][0] != design.die[0] or lines["Y"][0] != design.die[1]:
        fail("the gcell grid does not start at the die corner")
    return x_lines, y_lines


def tracks(design, layer, axis):
    found = [
        np.arange(int(start), int(start) + int(count) * int(step), int(step))
        for start, count, step in re.findall(rf"^TRACKS {axis} (-?\d+) DO (\d+) STEP (\d+) LAYER {layer} ;", design.text, re.M)
    ]
    if not found:
        fail(f"the DEF has no {axis} tracks on {layer}")
    return np.unique(np.concatenate(found))


def special_shapes(design):
    """Rectangles of the supply wiring and its vias, by layer, in database units."""
    vias = {}
    for words in def_statements(design.text, "VIAS"):
        name, rects = words[1], []
        text = " ".join(words)
        for layer, a, b, c, d in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            rects.append((layer, int(a), int(b), int(c), int(d)))
        rule = re.search(
            r"CUTSIZE (\d+) (\d+) +\+ LAYERS (\S+) \S+ (\S+) +\+ CUTSPACING (\d+) (\d+) +"
            r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) +\+ ROWCOL (\d+) (\d+)",
            text,
        )
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = (
                int(value) if value.isdigit() else value for value in rule.groups()
            )
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            rects.append((bottom, -half_x - bx, -half_y - by, half_x + bx, half_y + by))
            rects.append((top, -half_x - tx, -half_y - ty, half_x + tx, half_y + ty))
        vias[name] = rects

    shapes = {}
    point = r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)"
    any_point = r"\( (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? \)"
    segment = re.compile(
        rf"(?:ROUTED|NEW|FIXED|COVER) (\S+) (\d+)((?: \+ (?:SHAPE|MASK|STYLE) \S+)*)((?: {any_point})+)(?: (\S+))?"
    )
    text = " ".join(def_section(design.text, "SPECIALNETS").split())
    for layer, width, _, points, via in segment.findall(text):
        half = int(width) / 2
        coordinates = []
        for x, y in re.findall(point, points):
            last = coordinates[-1] if coordinates else (0, 0)
            coordinates.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        for (ax, ay), (bx, by) in zip(coordinates, coordinates[1:]):
            shapes.setdefault(layer, []).append((min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half))
        if via in vias:
            x, y = coordinates[-1]
            for via_layer, a, b, c, d in vias[via]:
                shapes.setdefault(via_layer, []).append((x + a, y + b, x + c, y + d))
    return shapes


def read_guides(path, layers, x_lines, y_lines):
    """Wire usage of every gcell edge: a net whose guide runs across an edge on a layer's own
    direction takes one track there. Arrays are indexed [layer][row, column] of the edge."""
    index = {layer: number for number, layer in enumerate(layers)}
    horizontal = [direction == "HORIZONTAL" for direction in layers.values()]
    columns, rows = len(x_lines) - 1, len(y_lines) - 1
    step_x, step_y = int(x_lines[1] - x_lines[0]), int(y_lines[1] - y_lines[0])
    keys = []
    net = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                number = index.get(words[4])
                if number is None:
                    continue
                x0, y0, x1, y1 = (int(value) for value in words[:4])
                column0, column1 = min(x0 // step_x, columns - 1), min((x1 - 1) // step_x, columns - 1)
                row0, row1 = min(y0 // step_y, rows - 1), min((y1 - 1) // step_y, rows - 1)
                if horizontal[number]:
                    for row in range(row0, row1 + 1):
                        base = (number * rows + row) * columns
                        net.update(range(base + column0, base + column1))
                else:
                    for column in range(column0, column1 + 1):
                        base = number * rows * columns + column
                        net.update(range(base + row0 * columns, base + row1 * columns, columns))
            elif words == [")"]:
                keys.extend(net)
                net = set()
            elif len(words) > 1:
                fail(f"unexpected guide line: {line.strip()}")
    if not keys:
        fail(f"no guide in {path} crosses a gcell edge")
    usage = np.bincount(np.array(keys, dtype=np.int64), minlength=len(layers) * rows * columns)
    return usage.reshape(len(layers), rows, columns)


def edge_capacity(horizontal, track_coordinates, obstacles, x_lines, y_lines, pitch):
    """Free tracks across every gcell edge of one layer, [row, column] of the edge. An obstacle
    on a track takes the share of it that it covers between the two gcell centres."""
    along, across = (x_lines, y_lines) if horizontal else (y_lines, x_lines)
    centres = (along[:-1] + along[1:]) / 2
    starts, ends = centres[:-1], centres[1:]
    blocked = np.zeros((len(track_coordinates), len(starts)))
    for x0, y0, x1, y1 in obstacles:
        low, high = (x0, x1) if horizontal else (y0, y1)
        side_low, side_high = (y0, y1) if horizontal else (x0, x1)
        first = int(np.searchsorted(track_coordinates, side_low - pitch / 2, "right"))
        last = int(np.searchsorted(track_coordinates, side_high + pitch / 2, "left"))
        edge_first = max(int(np.searchsorted(ends, low, "right")), 0)
        edge_last = min(int(np.searchsorted(starts, high, "left")), len(starts))
        if first >= last or edge_first >= edge_last:
            continue
        span = slice(edge_first, edge_last)
        covered = np.minimum(ends[span], high) - np.maximum(starts[span], low)
        blocked[first:last, span] += np.clip(covered, 0, None) / (ends[span] - starts[span])
    band = np.clip(np.searchsorted(across, track_coordinates, "right") - 1, 0, len(across) - 2)
    free = np.zeros((len(across) - 1, len(starts)))
    np.add.at(free, band, 1.0 - np.minimum(blocked, 1.0))
    return free if horizontal else free.T


def heat_colour(value):
    if value > 1.0:
        return HEAT_OVERFLOW
    for (low, low_colour), (high, high_colour) in zip(HEAT_STEPS, HEAT_STEPS[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            channels = [
                round(((low_colour >> shift) & 0xFF) * (1 - share) + ((high_colour >> shift) & 0xFF) * share)
                for shift in (16, 8, 0)
            ]
            return (channels[0] << 16) | (channels[1] << 8) | channels[2]
    return HEAT_STEPS[-1][1]


def picture_congestion(args):
    lef = Lef(args.lef)
    design = Def(args.def_file)
    table = router_table(args.log)
    layers = {layer: lef.directions[layer] for layer, (resource, _) in table.items() if resource > 0}
    if not layers:
        fail("the router's table gives no layer with capacity")
    x_lines, y_lines = grid_lines(design)
    columns, rows = len(x_lines) - 1, len(y_lines) - 1

    # CAPACITY
    # Tracks less macro obstructions and supply wiring, scaled per layer to the resource in the
    # router's table, which also holds its layer adjustments.
    obstacles = special_shapes(design)
    components = design.components()
    for name, master, x, y, orientation in components:
        for layer, *rect in lef.obstructions.get(master, []) if master in lef.blocks else []:
            a, b, c, d = (value * design.units for value in place_rect(rect, *lef.sizes[master], orientation))
            obstacles.setdefault(layer, []).append((x + a, y + b, x + c, y + d))
    usage = read_guides(args.guide, layers, x_lines, y_lines)
    capacity = []
    print("layer  direction  tracks free  router resource  guide demand  router demand")
    for number, (layer, direction) in enumerate(layers.items()):
        horizontal = direction == "HORIZONTAL"
        coordinates = tracks(design, layer, "Y" if horizontal else "X")
        pitch = lef.pitches[layer] * design.units
        free = edge_capacity(horizontal, coordinates, obstacles.get(layer, []), x_lines, y_lines, pitch)
        resource, demand = table[layer]
        scaled = free * (resource / free.sum())
        full = np.zeros((rows, columns))
        if horizontal:
            full[:, :-1] = scaled
        else:
            full[:-1, :] = scaled
        capacity.append(full)
        print(f"{layer:5s}  {direction:10s} {int(free.sum()):11d}  {resource:15d}  {int(usage[number].sum()):12d}  {demand:13d}")
    capacity = np.array(capacity)

    # GCELL VALUES
    # A gcell's value is the usage over the capacity of the edges on its two sides, summed over
    # the layers of each direction, and the larger of the two directions.
    values = np.zeros((rows, columns))
    for want in (True, False):
        chosen = [number for number, direction in enumerate(layers.values()) if (direction == "HORIZONTAL") == want]
        use = usage[chosen].sum(axis=0)
        room = capacity[chosen].sum(axis=0)
        axis = 1 if want else 0
        use_sides = use + np.roll(use, 1, axis=axis)
        room_sides = room + np.roll(room, 1, axis=axis)
        if want:
            use_sides[:, 0], room_sides[:, 0] = use[:, 0], room[:, 0]
        else:
            use_sides[0, :], room_sides[0, :] = use[0, :], room[0, :]
        ratio = np.divide(use_sides, room_sides, out=np.zeros_like(use_sides, dtype=float), where=room_sides > 0)
        values = np.maximum(values, ratio)

    # PICTURE
    canvas = Canvas()
    levels = int(round(1.0 / HEAT_BIN))
    bins = np.minimum(np.floor(values / HEAT_BIN).astype(int), levels - 1)
    bins[values > 1.0] = levels
    colours = [heat_colour((level + 0.5) * HEAT_BIN) for level in range(levels)] + [HEAT_OVERFLOW]
    scale = 1.0 / design.units
    for row in range(rows):
        for column in range(columns):
            level = int(bins[row, column])
            canvas.box(f"heat {level:02d}", colours[level], x_lines[column] * scale, y_lines[row] * scale,
                       x_lines[column + 1] * scale, y_lines[row + 1] * scale)
    macros = macro_boxes(design, lef, components)
    for name, master, x, y, orientation, width, height in macros:
        edge = 0.25
        canvas.frame(x + edge, y + edge, x + width - edge, y + height - edge, edge)
        bank_label(canvas, name, x, y, width, height, INK)
    x0, y0, x1, y1 = draw_die(canvas, design)

    peak_row, peak_column = np.unravel_index(np.argmax(values), values.shape)
    peak_x = (x_lines[peak_column] + x_lines[peak_column + 1]) / 2 * scale
    peak_y = (y_lines[peak_row] + y_lines[peak_row + 1]) / 2 * scale
    x = x0
    canvas.text("usage/capacity", x, y0 - 9.6, 2.6)
    x += 42.0
    for level in range(levels + 1):
        percent = round(level * HEAT_BIN * 100)
        if percent % 25 == 0:
            canvas.text(f"{percent}", x, y0 - 12.8, 2.2, "centre")
        if level < levels:
            canvas.box(f"heat {level:02d}", colours[level], x, y0 - 9.6, x + 2.0, y0 - 7.0)
            x += 2.0
    canvas.box(f"heat {levels:02d}", HEAT_OVERFLOW, x + 1.0, y0 - 9.6, x + 3.0, y0 - 7.0)
    canvas.text(">100 %", x + 4.0, y0 - 9.6, 2.6)
    summary = f"peak {values.max() * 100:.0f} % at ({peak_x:.0f}, {peak_y:.0f}) um"
    canvas.text(summary, x + 22.0, y0 - 9.6, 2.6)

    order = sorted(name for name in canvas.layers if name.startswith("heat")) + ["ink", "label"]
    canvas.save(args.out, order, db.DBox(x0 - 8.0, y0 - 14.0, x1 + 6.0, y1 + 5.0))
    shares = ", ".join(f"{(values >= level).mean() * 100:.1f} % at {level * 100:.0f} % or more" for level in (0.6, 0.8, 0.9, 1.0))
    print(f"congestion: {summary}; gcells {shares}")


def main():
    parser = argparse.ArgumentParser(description="Pictures of the placed and routed block.")
    commands = parser.add_subparsers(dest="command", required=True)

    units = commands.add_parser("units", help="placed cells in the colour of their unit")
    units.add_argument("--def", dest="def_file", required=True)
    units.add_argument("--lef", action="append", required=True)
    units.add_argument("--units", required=True, help="file of instance and unit, one pair a line")
    units.add_argument("--out", required=True)

    congestion = commands.add_parser("congestion", help="global route usage against capacity")
    congestion.add_argument("--def", dest="def_file", required=True)
    congestion.add_argument("--lef", action="append", required=True)
    congestion.add_argument("--guide", required=True)
    congestion.add_argument("--log", required=True, help="log of the global route, for its congestion table")
    congestion.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "units":
        picture_units(args)
    else:
        picture_congestion(args)


if __name__ == "__main__":
    main()
