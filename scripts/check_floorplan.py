#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

from spare_list import read_used

START_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 1.0
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.01
CHAIN_COUNT = 8
CHAIN_SPREAD = 0.05
MACRO_MASTER = "fakeregfile_128x64"
PIN_LAYERS = {"M5", "M7"}
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
SCAN_ENABLE_FANOUT = 64
RESET_PORTS = {"rst_n", "axi_rst_n"}
CLOCK_PORTS = {"clk", "axi_clk"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
SPARE_NAME = re.compile(r"^spare_(\d+)_\w+$")
SPARE_KINDS = [
    ("inverter", re.compile(r"^INV")),
    ("buffer", re.compile(r"^BUF")),
    ("NAND2", re.compile(r"^NAND2")),
    ("NOR2", re.compile(r"^NOR2")),
    ("AOI or OAI", re.compile(r"^(AOI|OAI)")),
    ("XOR2", re.compile(r"^XOR2")),
    ("scan flop", re.compile(r"^SDFH")),
    ("TIEHI", re.compile(r"^TIEHI")),
    ("TIELO", re.compile(r"^TIELO")),
]
SITE_SAMPLE = 0.27    # um between sampled points along a row


class CheckError(Exception):
    pass


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            pins = {}
            shapes = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (
                    direction.group(1) if direction else "INPUT",
                    use.group(1) if use else "SIGNAL",
                )
                layer = None
                for statement in pin.group(2).split(";"):
                    words = statement.split()
                    if "LAYER" in words:
                        layer = words[words.index("LAYER") + 1]
                    elif "RECT" in words and layer:
                        at = words.index("RECT") + 1
                        shapes.setdefault(pin.group(1), []).append((layer, *map(float, words[at:at + 4])))
            masters[name] = {
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "class": " ".join(kind.group(1).split()) if kind else "",
                "pins": pins,
                "shapes": shapes,
            }
    if not masters:
        raise CheckError("no cells found in the LEF files")
    return masters


# DEF
def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
    if not match:
        raise CheckError(f"DEF has no {name} section")
    return [item.strip() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design = {"die": [int(value) / scale for value in die.groups()], "scale": scale}

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    if not rows:
        raise CheckError(f"{path}: no ROW statements")
    design["rows"] = rows

    tracks = {}
    for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        axis, start, count, step, layer = match.groups()
        tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
    design["tracks"] = tracks

    components = {}
    for item in section(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for item in section(text, "PINS"):
        match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, net, rest = match.groups()
        layer = re.search(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        direction = re.search(r"DIRECTION\s+(\w+)", rest)
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        pins[name] = {
            "net": net,
            "direction": direction.group(1) if direction else "",
            "layer": layer.group(1) if layer else None,
            "box": [int(value) / scale for value in layer.groups()[1:]] if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
        }
    design["pins"] = pins

    nets = {}
    wired_layers = defaultdict(set)
    for item in section(text, "NETS"):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        nets[name] = [(owner, pin) for owner, pin in connections if not re.match(r"^-?\d+$", owner)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            wired_layers[layer].add(name)
    design["nets"] = nets
    design["wired_layers"] = wired_layers

    supply_layers = defaultdict(set)
    for item in section(text, "SPECIALNETS"):
        match = re.match(r"-\s+(\S+)(.*)", item, re.S)
        if not match:
            continue
        name, rest = match.groups()
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest):
            supply_layers[layer].add((name, use.group(1) if use else ""))
    design["supply_layers"] = supply_layers
    return design


def core_box(design):
    left = min(x for x, y, width in design["rows"])
    bottom = min(y for x, y, width in design["rows"])
    right = max(x + width for x, y, width in design["rows"])
    top = max(y for x, y, width in design["rows"])
    return left, bottom, right, top


def utilization(design, masters, row_height):
    left, bottom, right, top = core_box(design)
    top += row_height
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise CheckError(f"cell {component['master']} is in no LEF")
        if master["class"].startswith("CORE SPACER") or component["master"].startswith(("FILLER", "DECAP")):
            continue
        area += master["width"] * master["height"]
    return 100.0 * area / ((right - left) * (top - bottom)), (left, bottom, right, top)


def cell_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


# FLOW SETTINGS
def flow_setting(flow, file_name, pattern):
    text = (Path(flow) / file_name).read_text()
    match = re.search(pattern, text, re.M)
    if not match:
        raise CheckError(f"flow/{file_name} has no setting matching {pattern}")
    return match.group(1)


def check_layers(flow, design, failures):
    for path in sorted(Path(flow).glob("*.tcl")):
        for low, high in re.findall(r"set_routing_layers\s+.*?-(?:signal|clock)\s+(\S+)-(\S+)", path.read_text()):
            for layer in (low, high):
                if layer not in SIGNAL_LAYERS:
                    failures.append(f"{path.name}: routing layer {layer} is outside M1 to M7")
    for layer, net_names in design["wired_layers"].items():
        if layer in SUPPLY_ONLY_LAYERS:
            failures.append(f"signal nets routed on {layer}, such as {sorted(net_names)[:3]}")
    for layer, supply_nets in design["supply_layers"].items():
        for name, use in supply_nets:
            if layer in SUPPLY_ONLY_LAYERS and use not in ("POWER", "GROUND"):
                failures.append(f"special net {name} on {layer} is not a supply")
    if not any(layer in design["supply_layers"] for layer in SUPPLY_ONLY_LAYERS):
        failures.append("no supply mesh on M8 and M9")


# PINS
def check_pins(order_path, design, failures):
    ports = []
    for line in Path(order_path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            ports.append(line)
    if not ports:
        raise CheckError(f"{order_path} names no ports")

    bits = defaultdict(list)
    for name in design["pins"]:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            bits[match.group(1)].append((int(match.group(2)), name))
        else:
            bits[name].append((0, name))
    expected = []
    for port in ports:
        if port not in bits:
            failures.append(f"port {port} of the pin order is not in the design")
            continue
        expected.extend(name for index, name in sorted(bits.pop(port)))
    for port in bits:
        failures.append(f"port {port} is missing from the pin order")

    die_bottom = design["die"][1]
    placed = []
    for name in expected:
        pin = design["pins"][name]
        if pin["layer"] not in PIN_LAYERS:
            failures.append(f"pin {name} is on {pin['layer']}, not M5 or M7")
        if pin["x"] is None or pin["box"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        if abs(pin["y"] + pin["box"][1] - die_bottom) > 1e-6:
            failures.append(f"pin {name} is not on the south edge")
        placed.append((pin["x"], name))
    order = [name for x, name in sorted(placed)]
    placed_names = [name for x, name in placed]
    if order != placed_names:
        first = next(index for index, (a, b) in enumerate(zip(order, placed_names)) if a != b)
        failures.append(f"pins out of order from {placed_names[first]} (found {order[first]} there)")
    if len({x for x, name in placed}) != len(placed):
        failures.append("two pins share one position")
    return len(expected)


# MACROS
def banks_by_name(design, macro_master, count, failures):
    """The macros of one master by bank number, the one number in their names that runs over all banks."""
    macros = {name: component for name, component in design["components"].items()
              if component["master"] == macro_master}
    if len(macros) != count:
        failures.append(f"{len(macros)} {macro_master} macros, expected {count}")
        return None, None
    numbers = {name: [int(value) for value in re.findall(r"\d+", name)] for name in macros}
    field = next((index for index in range(min(len(value) for value in numbers.values()))
                  if sorted(value[index] for value in numbers.values()) == list(range(count))), None)
    if field is None:
        failures.append(f"no bank number 0 to {count - 1} in the macro names")
        return None, None
    return macros, {numbers[name][field]: name for name in macros}


def check_macros(flow, design, masters, core, failures, macro_master=MACRO_MASTER):
    macros, bank = banks_by_name(design, macro_master, 8, failures)
    if macros is None:
        return

    left, bottom, right, top = core
    master = masters[macro_master]
    channel = float(flow_setting(flow, "macros.tcl", r"^set channel ([\d.]+)"))
    for index in range(8):
        component = macros[bank[index]]
        if component["status"] not in ("FIXED", "FIRM"):
            failures.append(f"bank {index} macro is {component['status']}, not fixed")
        if abs(component["y"] + master["height"] - top) > 1e-6:
            failures.append(f"bank {index} macro is not flush with the core's top")
        wanted = "FN" if index % 2 == 0 else "N"
        if component["orient"] != wanted:
            failures.append(f"bank {index} macro is {component['orient']}, expected {wanted}")
        if index > 0 and component["x"] <= macros[bank[index - 1]]["x"]:
            failures.append(f"bank {index} macro is not east of bank {index - 1}")
        if component["x"] < left or component["x"] + master["width"] > right:
            failures.append(f"bank {index} macro lies outside the core")
    for pair in range(4):
        west = macros[bank[2 * pair]]
        east = macros[bank[2 * pair + 1]]
        gap = east["x"] - (west["x"] + master["width"])
        if abs(gap - channel) > 0.06:
            failures.append(f"pair {pair} channel is {gap:.3f} um, the flow sets {channel} um")


def on_track(value, tracks):
    """Whether a coordinate in DEF units lies on one of the track patterns of a layer and axis."""
    return any(0 <= value - start <= (count - 1) * step and (value - start) % step == 0
               for start, count, step in tracks)


def check_macro_groups(flow, macro_script, design, masters, core, failures, macro_master):
    """Sixteen macros in four groups along the north edge. Group j is two columns of two macros
    around one pin channel: banks 2j and 2j+8 in the west column (FN), banks 2j+1 and 2j+9 in the
    east one (N), banks 0 to 7 in the lower row. Every signal pin lies on an M4 track, and each
    pin column's outer edge on an M5 track."""
    macros, bank = banks_by_name(design, macro_master, 16, failures)
    if macros is None:
        return
    left, bottom, right, top = core
    master = masters[macro_master]
    width, height = master["width"], master["height"]
    channel = float(flow_setting(flow, macro_script, r"^set channel ([\d.]+)"))
    group_pitch = float(flow_setting(flow, macro_script, r"^set group_pitch ([\d.]+)"))
    scale = design["scale"]
    m4_rows = design["tracks"].get(("M4", "Y"))
    m5_columns = design["tracks"].get(("M5", "X"))
    if not m4_rows or not m5_columns:
        failures.append("the DEF has no M4 or M5 tracks for the macro pins")
        return

    off_track = []
    for index in range(16):
        component = macros[bank[index]]
        x, y = component["x"], component["y"]
        west = index % 8 % 2 == 0
        if component["status"] not in ("FIXED", "FIRM"):
            failures.append(f"bank {index} macro is {component['status']}, not fixed")
        wanted = "FN" if west else "N"
        if component["orient"] != wanted:
            failures.append(f"bank {index} macro is {component['orient']}, expected {wanted}")
        if x < left or x + width > right or y < bottom or y + height > top + 1e-6:
            failures.append(f"bank {index} macro lies outside the core")
        # Pins of the mirrored macro lie along its east edge, and the outer edge of a column is
        # the macro's edge on the pin side.
        sides = set()
        for pin, shapes in master["shapes"].items():
            if master["pins"][pin][1] != "SIGNAL":
                continue
            for layer, x0, y0, x1, y1 in shapes:
                if layer != "M4":
                    failures.append(f"{macro_master} pin {pin} is on {layer}, not M4")
                    continue
                if component["orient"] == "FN":
                    x0, x1 = width - x1, width - x0
                sides.add("east" if x0 > width / 2 else "west")
                centre = round((y + (y0 + y1) / 2) * scale)
                if not on_track(centre, m4_rows):
                    off_track.append(f"bank {index} at y {centre / scale:.3f}")
        if sides != {"east" if west else "west"}:
            failures.append(f"bank {index} macro has pins on its {' and '.join(sorted(sides))} side, "
                            "not only on the channel side")
        edge = round((x + width if west else x) * scale)
        if not on_track(edge, m5_columns):
            failures.append(f"bank {index} pin column edge at x {edge / scale:.3f} is not on an M5 track")
    if off_track:
        failures.append(f"{len(off_track)} macro pins are off the M4 tracks, such as {off_track[:3]}")

    stack_gap = float(flow_setting(flow, macro_script, r"^set stack_gap ([\d.]+)"))
    lower = {macros[bank[index]]["y"] for index in range(8)}
    upper = {macros[bank[index]]["y"] for index in range(8, 16)}
    if len(lower) != 1 or len(upper) != 1:
        failures.append("banks 0 to 7, or banks 8 to 15, do not stand in one row")
    elif not height + stack_gap - 1e-6 <= min(upper) - max(lower) < height + stack_gap + 0.048:
        failures.append(f"the upper row stands {min(upper) - max(lower):.3f} um above the lower one, "
                        f"not the next step of the M4 pitch at least {height + stack_gap:.3f} um")

    centres = []
    for group in range(4):
        west_banks = [macros[bank[2 * group]], macros[bank[2 * group + 8]]]
        east_banks = [macros[bank[2 * group + 1]], macros[bank[2 * group + 9]]]
        if len({macro["x"] for macro in west_banks}) != 1 or len({macro["x"] for macro in east_banks}) != 1:
            failures.append(f"group {group}: the banks of a slot do not stand one above the other")
            continue
        gap = east_banks[0]["x"] - (west_banks[0]["x"] + width)
        if abs(gap - channel) > 0.06:
            failures.append(f"group {group} channel is {gap:.3f} um, the flow sets {channel} um")
        centres.append((west_banks[0]["x"] + width + east_banks[0]["x"]) / 2)
        if group > 0 and west_banks[0]["x"] <= macros[bank[2 * group - 1]]["x"] + width:
            failures.append(f"group {group} does not stand east of group {group - 1}")
    if len(centres) == 4:
        for group in range(1, 4):
            if abs(centres[group] - centres[group - 1] - group_pitch) > 0.06:
                failures.append(f"channels of groups {group - 1} and {group} stand "
                                f"{centres[group] - centres[group - 1]:.3f} um apart, the flow sets {group_pitch} um")


def check_halos(flow, design, masters, failures, macro_master=MACRO_MASTER):
    halo_x = float(flow_setting(flow, "power.tcl", r"-halo_width_x\s+([\d.]+)"))
    halo_y = float(flow_setting(flow, "power.tcl", r"-halo_width_y\s+([\d.]+)"))
    keep_outs = []
    for name, component in design["components"].items():
        if component["master"] == macro_master:
            x0, y0, x1, y1 = cell_box(component, masters[macro_master])
            keep_outs.append((name, x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y))
    intruders = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if component["master"] == macro_master:
            continue
        if component["x"] is None:
            failures.append(f"cell {name} is not placed")
            continue
        x0, y0, x1, y1 = cell_box(component, master)
        for macro, left, bottom, right, top in keep_outs:
            if x0 < right - 1e-6 and x1 > left + 1e-6 and y0 < top - 1e-6 and y1 > bottom + 1e-6:
                intruders.append(f"{name} near {macro}")
    if intruders:
        failures.append(f"{len(intruders)} cells inside a macro keep-out, such as {intruders[:3]}")


# SCAN
class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.driver = {}
        self.loads = defaultdict(list)
        self.net_of = {}
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    direction = design["pins"].get(pin, {}).get("direction", "")
                    if direction == "INPUT":
                        self.driver[net] = (owner, pin)
                    else:
                        self.loads[net].append((owner, pin))
                    continue
                master = masters.get(self.components[owner]["master"], {"pins": {}})
                direction = master["pins"].get(pin, ("INPUT", "SIGNAL"))[0]
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, owner):
        return self.components[owner]["master"]

    def input_pins(self, owner):
        pins = self.masters[self.master(owner)]["pins"]
        return [pin for pin, (direction, use) in pins.items()
                if direction == "INPUT" and use == "SIGNAL" and (owner, pin) in self.net_of]

    def output_net(self, owner):
        pins = self.masters[self.master(owner)]["pins"]
        for pin, (direction, use) in pins.items():
            if direction == "OUTPUT" and (owner, pin) in self.net_of:
                return self.net_of[(owner, pin)]
        return None

    def root(self, net):
        for depth in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            owner, pin = driver
            if owner == "PIN":
                return pin
            master = self.master(owner)
            if master.startswith("ICG"):
                net = self.net_of.get((owner, "CLK"))
            else:
                inputs = self.input_pins(owner)
                if len(inputs) != 1:
                    return None
                net = self.net_of[(owner, inputs[0])]
        return None

    def scan_points(self, net):
        found = []
        queue = deque([net])
        seen = set()
        while queue:
            current = queue.popleft()
            if current in seen or current is None:
                continue
            seen.add(current)
            for owner, pin in self.loads[current]:
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("out", pin))
                    continue
                master = self.master(owner)
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", owner))
                elif master.startswith("DLL") and pin == "D":
                    found.append(("latch", owner))
                elif PASS_THROUGH.match(master) and self.is_scan_buffer(owner):
                    queue.append(self.output_net(owner))
        return found

    def is_scan_buffer(self, owner):
        net = self.output_net(owner)
        return net is not None and any(
            (load_owner == "PIN" and load_pin.startswith("scan_out["))
            or (load_owner != "PIN" and self.master(load_owner).startswith(("SDF", "DLL"))
                and load_pin in ("SI", "D"))
            or (load_owner != "PIN" and PASS_THROUGH.match(self.master(load_owner)))
            for load_owner, load_pin in self.loads[net])


def check_scan(design, masters, failures, used=()):
    netlist = Netlist(design, masters)
    flops = {name for name, component in design["components"].items()
             if component["master"].startswith("SDFH") and (not SPARE_NAME.match(name) or name in used)}
    spare_flops = sorted(name for name in flops if SPARE_NAME.match(name))
    plain = [name for name, component in design["components"].items()
             if re.match(r"^(DFF|SDFL|ASYNC)", component["master"])]
    if plain:
        failures.append(f"{len(plain)} registers are not scan flops, such as {plain[:3]}")
    if not flops:
        failures.append("no scan flops")
        return []

    def first_stage(flop):
        if re.search(r"stage1", flop):
            return True
        return netlist.root(netlist.net_of.get((flop, "D"))) in RESET_PORTS

    lengths = []
    chained = set()
    for k in range(CHAIN_COUNT):
        port = f"scan_in[{k}]"
        if port not in design["pins"]:
            failures.append(f"no port {port}")
            continue
        net = design["pins"][port]["net"]
        domain = None
        changes = 0
        length = 0
        last = None
        pending_latch = None
        while True:
            points = netlist.scan_points(net)
            if len(points) != 1:
                failures.append(f"chain {k} breaks after {last or port}: {len(points)} scan loads")
                break
            kind, name = points[0]
            if kind == "out":
                if name != f"scan_out[{k}]":
                    failures.append(f"chain {k} ends at {name}")
                if last is not None and first_stage(last):
                    failures.append(f"chain {k} ends on the synchronizer flop {last}")
                if pending_latch:
                    failures.append(f"chain {k} ends behind the latch {pending_latch}")
                break
            if kind == "latch":
                if pending_latch:
                    failures.append(f"chain {k} has two latches in a row")
                pending_latch = name
                net = netlist.output_net(name)
                continue
            if name in chained:
                failures.append(f"chain {k} loops at {name}")
                break
            chained.add(name)
            clock = netlist.root(netlist.net_of.get((name, "CLK")))
            if clock not in CLOCK_PORTS:
                failures.append(f"scan flop {name} is clocked from {clock}")
            if domain is not None and clock != domain:
                changes += 1
                if not pending_latch:
                    failures.append(f"chain {k} changes clock at {name} without a lockup latch")
            elif pending_latch:
                failures.append(f"chain {k} has a latch {pending_latch} where the clock does not change")
            pending_latch = None
            domain = clock
            length += 1
            last = name
            net = netlist.net_of.get((name, "QN"))
        if changes > 1:
            failures.append(f"chain {k} changes clock {changes} times")
        lengths.append(length)

    if len(lengths) == CHAIN_COUNT and min(lengths) < (1.0 - CHAIN_SPREAD) * max(lengths):
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")
    if chained != flops:
        failures.append(f"{len(flops - chained)} scan flops are on no chain")

    # Used spare flops off the chains
    for name in spare_flops:
        if name in chained:
            continue
        failures.append(f"used spare flop {name} is on no scan chain")
        clock = netlist.root(netlist.net_of.get((name, "CLK")))
        if clock not in CLOCK_PORTS:
            failures.append(f"used spare flop {name} is clocked from {clock}")

    # The enable must reach every scan flop through buffers only.
    enable_net = design["pins"].get("scan_en", {}).get("net")
    reached = set()
    widest = 0
    queue = deque([enable_net])
    seen = set()
    while queue:
        net = queue.popleft()
        if net is None or net in seen:
            continue
        seen.add(net)
        widest = max(widest, len(netlist.loads[net]))
        for owner, pin in netlist.loads[net]:
            if owner == "PIN":
                continue
            master = netlist.master(owner)
            if master.startswith("SDF") and pin == "SE":
                reached.add(owner)
            elif PASS_THROUGH.match(master):
                queue.append(netlist.output_net(owner))
    if reached != flops:
        failures.append(f"scan_en reaches {len(reached)} of {len(flops)} scan flops through buffers")
        for name in spare_flops:
            if name not in reached:
                failures.append(f"scan_en does not reach the used spare flop {name} through buffers")
    if widest > SCAN_ENABLE_FANOUT:
        failures.append(f"a scan_en tree net drives {widest} pins, more than {SCAN_ENABLE_FANOUT}")
    return lengths


# SPARE CELLS
def check_spares(design, masters, expected_groups, largest_distance, failures, used=None):
    netlist = Netlist(design, masters)
    groups = defaultdict(list)
    for name in design["components"]:
        match = SPARE_NAME.match(name)
        if match:
            groups[int(match.group(1))].append(name)
    if len(groups) != expected_groups:
        failures.append(f"{len(groups)} spare groups, expected {expected_groups}")
    spares = {name for names in groups.values() for name in names}
    all_ties = {name for name in spares if design["components"][name]["master"].startswith(("TIEHI", "TIELO"))}
    listed = set(used or ())
    for name in sorted(listed - spares):
        failures.append(f"{name} is on the used-spares list but is not a spare cell of the layout")
    used_counts = defaultdict(int)
    used_groups = set()

    counts = defaultdict(int)
    area = 0.0
    centres = []
    for group, names in sorted(groups.items()):
        kinds = defaultdict(list)
        for name in names:
            component = design["components"][name]
            master = component["master"]
            kind = next((kind for kind, pattern in SPARE_KINDS if pattern.match(master)), None)
            if kind is None:
                failures.append(f"spare cell {name} ({master}) is of no spare type")
                continue
            kinds[kind].append(name)
            counts[kind] += 1
            area += masters[master]["width"] * masters[master]["height"]
            if component["status"] != "FIXED":
                failures.append(f"spare cell {name} is {component['status']}, not FIXED")
        missing = [kind for kind, pattern in SPARE_KINDS if not kinds[kind]]
        if missing:
            failures.append(f"spare group {group} has no {', '.join(missing)}")
        if len(kinds["TIEHI"]) > 1 or len(kinds["TIELO"]) > 1:
            failures.append(f"spare group {group} has more than one TIEHI or TIELO")
        ties = set(kinds["TIEHI"] + kinds["TIELO"])

        boxes = [cell_box(design["components"][name], masters[design["components"][name]["master"]])
                 for name in names if design["components"][name]["x"] is not None]
        if boxes:
            centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))

        # Every input on the group's own ties, and no output with a load outside the group.
        # A cell on the used-spares list may take logic nets on its inputs and drive loads,
        # but its ties stay within its group.
        for name in names:
            master = masters[design["components"][name]["master"]]
            unlisted = "" if used is None else f", and {name} is not on the used-spares list"
            connected = False
            for pin, (direction, use) in master["pins"].items():
                if use in ("POWER", "GROUND"):
                    continue
                net = netlist.net_of.get((name, pin))
                if direction == "INPUT":
                    driver = netlist.driver.get(net) if net else None
                    if driver is not None and driver[0] in ties:
                        continue
                    if driver is not None and driver[0] not in all_ties:
                        if name in listed:
                            connected = True
                            continue
                        failures.append(f"spare input {name}/{pin} is not on a tie cell of its group{unlisted}")
                    elif driver is None and name in listed:
                        failures.append(f"spare input {name}/{pin} of a used cell has no driver")
                    else:
                        failures.append(f"spare input {name}/{pin} is not on a tie cell of its group")
                elif net is not None:
                    loads = [owner for owner, load_pin in netlist.loads[net]]
                    if name in ties:
                        connected = connected or any(owner in listed for owner in loads)
                        if any(owner not in names for owner in loads):
                            failures.append(f"spare output {name}/{pin} drives {loads[:3]}")
                    elif name in listed:
                        connected = connected or bool(loads)
                    elif loads:
                        failures.append(f"spare output {name}/{pin} drives {loads[:3]}{unlisted}")
            if name in listed:
                if not connected:
                    failures.append(f"spare cell {name} is listed as used but unconnected")
                kind = next((kind for kind, pattern in SPARE_KINDS
                             if pattern.match(design["components"][name]["master"])), "other")
                used_counts[kind] += 1
                used_groups.add(group)

    # The largest distance from a standard-cell site to the centre of a group, sampled along
    # every row.
    worst = (0.0, None)
    if centres:
        for x0, y0, width in design["rows"]:
            y = y0 + 0.135
            rows_centres = sorted(centres, key=lambda centre: abs(centre[1] - y))[:40]
            steps = max(1, int(width / SITE_SAMPLE))
            for step in range(steps + 1):
                x = x0 + width * step / steps
                nearest = min((x - cx) ** 2 + (y - cy) ** 2 for cx, cy in rows_centres)
                if nearest > worst[0]:
                    worst = (nearest, (x, y))
    distance = worst[0] ** 0.5
    if not centres:
        failures.append("no placed spare group, so no distance to one can be measured")
    elif distance > largest_distance:
        failures.append(f"the site at {worst[1][0]:.2f} {worst[1][1]:.2f} um lies {distance:.2f} um "
                        f"from the nearest spare group, more than {largest_distance} um")
    return len(groups), dict(counts), area, distance, dict(used_counts), len(used_groups)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed bev_splat.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--start-def", required=True, help="DEF after taps and grid, before placement")
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--flow", required=True, help="folder of the flow scripts")
    parser.add_argument("--utilization-ceiling", type=float,
                        help="largest starting utilization in percent, in place of the 46%% target; "
                             "for a build on the frozen outline whose ceiling a global route set")
    parser.add_argument("--utilization-floor", type=float,
                        help="smallest starting utilization in percent, with --utilization-ceiling")
    parser.add_argument("--spare-groups", type=int, help="number of spare groups expected")
    parser.add_argument("--spare-distance", type=float,
                        help="largest distance in um from a standard-cell site to a spare group")
    parser.add_argument("--used-spares", help="spare cells that a metal-only ECO used, with --spare-groups")
    parser.add_argument("--macro-master", default=MACRO_MASTER, help="cell of the SRAM macros")
    parser.add_argument("--macro-groups", metavar="SCRIPT",
                        help="macro stage script, under --flow, of a floorplan with sixteen macros in four "
                             "groups, in place of one row of eight")
    arguments = parser.parse_args()

    failures = []
    try:
        masters = read_lef(arguments.lef)
        start = read_def(arguments.start_def)
        placed = read_def(arguments.placed)
        row_height = masters["TAPCELL_ASAP7_75t_L"]["height"]
        used = None
        if arguments.used_spares is not None:
            if arguments.spare_groups is None:
                raise CheckError("--used-spares needs --spare-groups")
            used = read_used(arguments.used_spares)

        start_utilization, core = utilization(start, masters, row_height)
        placed_utilization, placed_core = utilization(placed, masters, row_height)
        if arguments.utilization_ceiling is not None:
            if start_utilization > arguments.utilization_ceiling:
                failures.append(f"starting utilization {start_utilization:.2f}%, "
                                f"ceiling {arguments.utilization_ceiling}%")
            if arguments.utilization_floor is not None and start_utilization < arguments.utilization_floor:
                failures.append(f"starting utilization {start_utilization:.2f}%, "
                                f"floor {arguments.utilization_floor}%")
        elif abs(start_utilization - START_UTILIZATION) > UTILIZATION_TOLERANCE:
            failures.append(f"starting utilization {start_utilization:.2f}%, target {START_UTILIZATION}%")
        if placed_core != core:
            failures.append("the core changed between the floorplan and placement")

        die_left, die_bottom, die_right, die_top = placed["die"]
        ratio = (die_right - die_left) / (die_top - die_bottom)
        if abs(ratio - ASPECT_RATIO) > ASPECT_TOLERANCE * ASPECT_RATIO:
            failures.append(f"die ratio {ratio:.3f}, expected 2:1 with the long edge south")

        pin_count = check_pins(arguments.pin_order, placed, failures)
        if arguments.macro_groups:
            check_macro_groups(arguments.flow, arguments.macro_groups, placed, masters, core, failures,
                               arguments.macro_master)
        else:
            check_macros(arguments.flow, placed, masters, core, failures, arguments.macro_master)
        check_halos(arguments.flow, placed, masters, failures, arguments.macro_master)
        lengths = check_scan(placed, masters, failures, used or ())
        check_layers(arguments.flow, placed, failures)
        spares = None
        if arguments.spare_groups is not None:
            spares = check_spares(placed, masters, arguments.spare_groups, arguments.spare_distance, failures, used)
        elif any(SPARE_NAME.match(name) for name in placed["components"]):
            failures.append("the layout has spare cells, but no spare groups are expected")
    except (OSError, CheckError, KeyError, ValueError) as error:
        print(f"FAIL cannot check: {error}")
        return 2

    print(f"die {die_right - die_left:.3f} x {die_top - die_bottom:.3f} um, ratio {ratio:.3f}")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um")
    print(f"utilization {start_utilization:.2f}% at the start, {placed_utilization:.2f}% placed")
    print(f"{pin_count} pins checked against the pin order")
    if lengths:
        print(f"scan chains: {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")
    if spares:
        groups, counts, area, distance, used_counts, used_groups = spares
        print(f"spare cells: {groups} groups, {sum(counts.values())} cells, {area:.1f} um2; "
              + ", ".join(f"{kind} {counts.get(kind, 0)}" for kind, pattern in SPARE_KINDS))
        print(f"spare cells: largest distance from a site to a group {distance:.2f} um")
        if used is not None:
            kinds = ", ".join(f"{kind} {used_counts[kind]}" for kind, pattern in SPARE_KINDS if kind in used_counts)
            print(f"spare cells: {sum(used_counts.values())} used by the ECO in {used_groups} "
                  f"group{'' if used_groups == 1 else 's'}"
                  + (f" ({kinds})" if kinds else "") + f", listed in {arguments.used_spares}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS floorplan and scan")
    return 0


if __name__ == "__main__":
    sys.exit(main())
