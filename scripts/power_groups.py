#!/usr/bin/env python3
import argparse
import json
import math
import re
import shlex
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE = 0.001     # of power_mw, for the total and each part of sign-off's split

STD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TIE = re.compile(r"^TIE")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


class GroupError(Exception):
    pass


# REGISTER GROUPS
# Each register must match exactly one pattern. A pattern marked required must match at least
# one register, so a renamed register fails here instead of moving silently into another row.
BANK = r"u_tile\.g_bank\[(?P<bank>\d+)\]\.u_bank\."
QUEUE = r"u_scatter\.g_arbiter\[\d+\]\.u_queue\."
LANE = r"u_multiply\.g_lane\[\d+\]\.u_multiplier\."
FIFO = r"u_tile\.u_drain\.u_fifo\."
END = r"(?=[\[$]|$)"

PIPELINE = "bank pipelines X2-W1"
REGISTERS = [
    # group, row, pattern, required
    (PIPELINE, "stage", BANK + r"(?P<stage>x2|r0|r1|r2|w1)_[a-z0-9_]+" + END, True),
    ("multiply M1 and M2", "M1", LANE + r"(high_q|low_q|round_up_q)" + END, True),
    ("multiply M1 and M2", "M1", r"u_multiply\.m1_[a-z0-9_]+_q" + END, True),
    ("multiply M1 and M2", "M2", LANE + r"product" + END, True),
    ("multiply M1 and M2", "M2", r"u_multiply\.(out_index|out_mask|out_flip|out_camera|out_last|m2_valid_q)" + END, True),
    ("queue X1 output registers", "", QUEUE + r"x1_(row|products|valid)" + END, True),
    ("input registers", "output (out_beat_q)", r"u_input\.out_beat_q" + END, True),
    ("input registers", "skid (skid_beat_q)", r"u_input\.skid_beat_q" + END, True),
    ("beat slot", "", r"u_scatter\.(slot_[a-z_]+_q|g_same\[\d+\]\.same_q)" + END, True),
    ("queue entries", "", QUEUE + r"g_entry\[\d+\]\.stored_q" + END, True),
    ("beat buffers", "", r"u_scatter\.g_buffer\[\d+\]\.stored_q" + END, True),
    ("camera sums and checksum", "camera sums", r"u_checksum\.g_camera\[\d+\]\.sum_q" + END, True),
    ("camera sums and checksum", "snapshots", r"u_checksum\.(camera_sums|check_total|drain_total|sat_count)" + END, True),
    ("camera sums and checksum", "beat sums and running total", r"u_checksum\.(c1_[a-z_]+_q|running_total_q)" + END, True),
    ("drain", "bank drain registers", BANK + r"(drain_[a-z]+|shift_amount|accumulate_copy)" + END, True),
    ("drain", "sequencer and sums", r"u_tile\.u_drain\.[a-z_]+" + END, True),
    ("drain", "FIFO entries", FIFO + r"g_entry\[\d+\]\.(data|last)" + END, True),
    ("drain", "FIFO head and pointers", FIFO + r"(dr_data|dr_last|head_valid|read_pointer|write_pointer)" + END, True),
    ("register block (csr)", "", r"u_csr\.[a-z0-9_]+" + END, True),
    ("other registers", "pass counter", r"u_pass_control\.pass_count" + END, True),
    ("other registers", "pass control", r"u_pass_control\.(?!pass_count)[a-z_]+" + END, True),
    ("other registers", "queue pointers and room", QUEUE + r"(count_q|read_pointer_q|write_pointer_q|room1|room2)" + END, True),
    ("other registers", "beat buffer control", r"u_scatter\.(buffer_full_q|count_q|read_select_q|write_select_q|last_left)" + END, True),
    ("other registers", "input control", r"u_input\.(ready_q|out_valid_q|skid_valid_q|request_seen_q|inject_pending)" + END, True),
    ("other registers", "tile idle flag", r"u_tile\.banks_idle" + END, True),
    ("other registers", "reset synchronizers", r"u_(core|axi)_reset\.stage[12]_n" + END, True),
    ("other registers", "spare flops", r"spare_\d+_flop$", False),
    ("other registers", "scan lockup latches", r"scan_lockup_\d+$", False),
]
REGISTER_PATTERNS = [re.compile(rule[2]) for rule in REGISTERS]
STAGES = ["X2", "R0", "R1", "R2", "W1"]
BANKS = 8

# Rows of the edge price below
CLOCKED_ROW = ("other registers", "pass counter")
CLOSED_ROW = ("drain", "FIFO entries")

ORDER = [
    PIPELINE, "multiply M1 and M2", "queue X1 output registers", "input registers",
    "beat slot", "queue entries", "beat buffers", "camera sums and checksum", "drain", "register block (csr)",
    "other registers", "clock gates (ICG)", "clock tree buffers", "SRAM macros", "buffers", "other combinational",
]
ROW_ORDER = [""] + STAGES + list(dict.fromkeys(rule[1] for rule in REGISTERS)) + [
    "spare flops, clocked", "spare flops, clock tied off", "clk tree", "axi_clk tree", "behind clock gates",
    "hold buffers", "data buffers", "logic", "spare cells", "tie cells", "fill and tap"]
PARTS = {
    "registers": ORDER[:11],
    "clock network": ["clock gates (ICG)", "clock tree buffers"],
    "SRAM macros": ["SRAM macros"],
    "combinational": ["buffers", "other combinational"],
}


# POWER TABLE
def read_power(path):
    path = Path(path)
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise GroupError(f"{path}: cannot read ({error})")
    if not text.endswith("\n"):
        raise GroupError(f"{path}: the last line has no newline, so the file is cut short")
    lines = text.split("\n")[:-1]
    if not lines or lines[0].split("\t") != HEADER:
        raise GroupError(f"{path}: line 1 is not the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            raise GroupError(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}: {line[:80]!r}")
        name, cell = fields[0], fields[1]
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            raise GroupError(f"{path}:{number}: a power field is not a number: {line[:80]!r}")
        if not name or not cell or not all(math.isfinite(value) for value in watts):
            raise GroupError(f"{path}:{number}: empty name or cell, or a power that is not finite")
        if abs(watts[3] - sum(watts[:3])) > 1e-6 * abs(watts[3]) + 1e-15:
            raise GroupError(f"{path}:{number}: total_w is not internal + switching + leakage")
        if name in rows:
            raise GroupError(f"{path}:{number}: {name} is listed twice")
        rows[name] = (cell, watts)
    return rows


# NETLIST
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][\w$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<bad>.)
""", re.X | re.S)


def tokens(text, path):
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise GroupError(f"{path}:{line}: unexpected character {value!r}")
        if kind != "skip":
            yield kind, value, line
        line += value.count("\n")
    yield "end", "", line


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.stream = tokens(text, path)
        self.token = None
        self.next()

    def next(self):
        current = self.token
        self.token = next(self.stream)
        return current

    def error(self, what):
        kind, value, line = self.token
        return GroupError(f"{self.path}:{line}: {what}, found {value or 'the end of the file'!r}")

    def expect(self, value):
        if self.token[1] != value:
            raise self.error(f"expected {value!r}")
        self.next()

    def name(self):
        if self.token[0] != "name":
            raise self.error("expected a name")
        return self.next()[1].lstrip("\\")

    def skip_statement(self):
        while self.token[1] != ";":
            if self.token[0] == "end":
                raise self.error("expected ';'")
            self.next()
        self.next()

    def select(self):
        text = ""
        while self.token[1] == "[":
            self.next()
            inside = ""
            while self.token[1] != "]":
                if self.token[0] == "end" or self.token[1] == ";":
                    raise self.error("expected ']'")
                inside += self.next()[1]
            self.next()
            text += f"[{inside}]"
        return text

    def expression(self):
        if self.token[1] == "{":
            self.next()
            nets = self.expression()
            while self.token[1] == ",":
                self.next()
                nets += self.expression()
            self.expect("}")
            return nets
        if self.token[0] == "number":
            return [self.next()[1]]
        return [self.name() + self.select()]


def read_netlist(path):
    path = Path(path)
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise GroupError(f"{path}: cannot read ({error})")
    parser = Parser(text, path)
    parser.expect("module")
    top = parser.name()
    parser.skip_statement()
    inputs = set()
    instances = {}
    aliases = {}
    while parser.token[1] != "endmodule":
        kind, word, line = parser.token
        if kind == "end":
            raise parser.error(f"module {top} has no endmodule")
        if word in ("input", "output", "inout", "wire"):
            parser.next()
            parser.select()
            names = [parser.name()]
            while parser.token[1] == ",":
                parser.next()
                names.append(parser.name())
            parser.expect(";")
            if word == "input":
                inputs.update(names)
            continue
        if word == "assign":
            parser.next()
            left = parser.expression()
            parser.expect("=")
            right = parser.expression()
            parser.expect(";")
            if len(left) != 1 or len(right) != 1:
                raise GroupError(f"{path}:{line}: only one-bit assigns are followed")
            aliases[left[0]] = right[0]
            continue
        cell = parser.name()
        if parser.token[1] == "#":
            raise parser.error(f"parameters on instance of {cell}")
        name = parser.name()
        parser.expect("(")
        pins = {}
        while parser.token[1] != ")":
            parser.expect(".")
            pin = parser.name()
            parser.expect("(")
            pins[pin] = [] if parser.token[1] == ")" else parser.expression()
            parser.expect(")")
            if parser.token[1] != ")":
                parser.expect(",")
        parser.next()
        parser.expect(";")
        if name in instances:
            raise GroupError(f"{path}:{line}: instance {name} is declared twice")
        instances[name] = (cell, pins)
    parser.next()
    if parser.token[0] != "end":
        raise parser.error("a second module; the netlist must be flat")
    if aliases:
        for cell, pins in instances.values():
            for pin, nets in pins.items():
                pins[pin] = [resolve(aliases, net) for net in nets]
    return inputs, instances


def resolve(aliases, net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


# CLOCK NETWORK
# A clock port is an input port that some register clock pin traces back to. The clock network
# is every ICG cell, and every buffer or inverter on a net that a clock port reaches through
# buffers, inverters and ICG outputs. Sign-off's clock_power_mw should cover the same cells,
# and the comparison with report.json fails where it does not.
def trace_clocks(inputs, instances):
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS and STD_CELL.search(cell):
                    driver[net] = (name, pin)
                else:
                    loads[net].append((name, pin))

    def clock_pin(name):
        nets = instances[name][1].get("CLK", [])
        if len(nets) != 1:
            raise GroupError(f"{name}: the clock pin is not connected to one net")
        return nets[0]

    # Back from every register and gate to its port, nearest gate first
    found = {}

    def source(net, path=()):
        if net in found:
            return found[net]
        if net in path:
            raise GroupError(f"clock net {net} lies on a loop")
        if net in inputs or re.sub(r"\[\d+\]$", "", net) in inputs:
            found[net] = (net, None)
            return found[net]
        if net not in driver:
            raise GroupError(f"clock net {net} has no driver this script can follow")
        name, pin = driver[net]
        cell = instances[name][0]
        if TIE.match(cell):
            result = (None, None)
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "Y":
            result = source(instances[name][1]["A"][0], path + (net,))
        elif CLOCK_GATE.match(cell) and pin == "GCLK":
            result = (source(clock_pin(name), path + (net,))[0], name)
        else:
            raise GroupError(f"clock net {net} is driven by {name} ({cell}) pin {pin}, which this script does not follow")
        found[net] = result
        return result

    clocked = {}
    for name, (cell, pins) in instances.items():
        if SEQUENTIAL.match(cell) or CLOCK_GATE.match(cell) or ("CLK" in pins and STD_CELL.search(cell)):
            clocked[name] = source(clock_pin(name))
    roots = sorted({root for root, _ in clocked.values() if root})
    if not roots:
        raise GroupError("no register is clocked from an input port")

    # Forward from the ports over every load of the clock nets
    tree = {}
    children = defaultdict(list)
    sinks = defaultdict(list)
    todo = [(root, root) for root in roots]
    clock_nets = set()
    while todo:
        net, parent = todo.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for name, pin in loads[net]:
            cell = instances[name][0]
            if (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A":
                tree[name] = parent
                children[parent].append(name)
                todo.extend((out, name) for out in instances[name][1].get("Y", []))
            elif CLOCK_GATE.match(cell) and pin == "CLK":
                tree[name] = parent
                children[parent].append(name)
                todo.extend((out, name) for out in instances[name][1].get("GCLK", []))
            elif pin == "CLK" or not STD_CELL.search(cell):
                sinks[parent].append(name)
            else:
                raise GroupError(f"clock net {net} reaches pin {pin} of {name} ({cell}), which is not a clock pin")
    return roots, clocked, tree, children, sinks


def clock_shares(power, roots, children, sinks):
    below = {}

    def count(node):
        below[node] = len(sinks[node]) + sum(count(child) for child in children[node])
        return below[node]

    share = defaultdict(float)

    def spread(node, rate):
        if node not in roots and below[node]:
            rate += power[node] / below[node]
        for sink in sinks[node]:
            share[sink] += rate
        for child in children[node]:
            spread(child, rate)

    for root in roots:
        count(root)
        spread(root, 0.0)
    return share


# GROUPING
def register_row(name):
    hits = [index for index, pattern in enumerate(REGISTER_PATTERNS) if pattern.match(name)]
    if not hits:
        raise GroupError(f"register {name} matches no group")
    if len({REGISTERS[index][:2] for index in hits}) > 1:
        raise GroupError(f"register {name} matches more than one group: {', '.join(REGISTERS[i][2] for i in hits)}")
    group, row, _, _ = REGISTERS[hits[0]]
    match = REGISTER_PATTERNS[hits[0]].match(name)
    return hits[0], group, row, match


def gate_label(rows):
    if not rows:
        return "feeding no register"
    group, row = rows.most_common(1)[0][0]
    if len({name for name, _ in rows}) == 1 and len(rows) > 1:
        return f"for {group}"
    return f"for {group}, {row}" if row else f"for {group}"


def group_run(power_path, netlist_path, limits_path, report_path, period=None):
    power = read_power(power_path)
    inputs, instances = read_netlist(netlist_path)
    figures = read_report(report_path, period)
    macro_mw = read_limits(limits_path) if limits_path else {}

    missing = [name for name, (cell, _) in power.items() if name not in instances and not PHYSICAL.match(cell)]
    if missing:
        raise GroupError(f"{len(missing)} instances of {power_path} are not in {netlist_path}, such as {missing[0]}")
    absent = [name for name in instances if name not in power]
    if absent:
        raise GroupError(f"{len(absent)} instances of {netlist_path} have no power in {power_path}, such as {absent[0]}")
    for name, (cell, pins) in instances.items():
        if power[name][0] != cell:
            raise GroupError(f"{name} is {cell} in {netlist_path} and {power[name][0]} in {power_path}")
    macros = {cell for cell, _ in power.values() if not STD_CELL.search(cell)}
    for cell in macro_mw:
        if cell not in macros:
            raise GroupError(f"{limits_path}: macro_mw names {cell}, which is not a macro of the layout")

    roots, clocked, tree, children, sinks = trace_clocks(inputs, instances)
    watts = {name: values[3] + macro_mw.get(cell, 0.0) / 1e3 for name, (cell, values) in power.items()}
    share = clock_shares(watts, roots, children, sinks)

    rows = defaultdict(lambda: {"cells": 0, "flops": 0, "gated": 0, "internal": 0.0, "switching": 0.0,
                                "leakage": 0.0, "total": 0.0, "clock": 0.0})
    banks = defaultdict(lambda: {"flops": 0, "total": 0.0})
    matched = defaultdict(set)
    fed = defaultdict(Counter)
    where = {}
    for name, (cell, values) in power.items():
        if SEQUENTIAL.match(cell) or (name in clocked and not CLOCK_GATE.match(cell)):
            index, group, row, match = register_row(name)
            if group == PIPELINE:
                row = match["stage"].upper()
                matched[index].add((int(match["bank"]), row))
                banks[int(match["bank"])]["flops"] += 1
                banks[int(match["bank"])]["total"] += watts[name]
            elif row == "spare flops":
                row = "spare flops, clocked" if clocked[name][0] else "spare flops, clock tied off"
                matched[index].add(row)
            else:
                matched[index].add(row)
            where[name] = (group, row)
            gate = clocked[name][1]
            if gate:
                fed[gate][(group, row)] += 1
        elif CLOCK_GATE.match(cell):
            where[name] = None
        elif name in tree:
            root, gate = trace_root(name, tree, instances, roots)
            where[name] = ("clock tree buffers", "behind clock gates" if gate else f"{root} tree")
        elif not STD_CELL.search(cell):
            extra = f" (+{macro_mw[cell]:g} mW each)" if cell in macro_mw else ""
            where[name] = ("SRAM macros", f"{cell}{extra}")
        elif BUFFER.match(cell):
            where[name] = ("buffers", "hold buffers" if re.match(r"hold\d+$", name) else "data buffers")
        elif PHYSICAL.match(cell):
            where[name] = ("other combinational", "fill and tap")
        elif TIE.match(cell):
            where[name] = ("other combinational", "tie cells")
        elif name.startswith("spare_"):
            where[name] = ("other combinational", "spare cells")
        else:
            where[name] = ("other combinational", "logic")
    for name, (cell, values) in power.items():
        if where[name] is None:
            where[name] = ("clock gates (ICG)", gate_label(fed[name]))

    for name, (cell, values) in power.items():
        entry = rows[where[name]]
        entry["cells"] += 1
        entry["internal"] += values[0]
        entry["switching"] += values[1]
        entry["leakage"] += values[2]
        entry["total"] += watts[name]
        entry["clock"] += share.get(name, 0.0)
        if where[name][0] in PARTS["registers"]:
            entry["flops"] += 1
            entry["gated"] += bool(clocked[name][1])

    for index, (group, row, pattern, required) in enumerate(REGISTERS):
        if required and not matched[index]:
            raise GroupError(f"no register matches the pattern {pattern} of {group}")
    pipeline = set().union(*(matched[index] for index, rule in enumerate(REGISTERS) if rule[0] == PIPELINE))
    lacking = [f"bank {bank} {stage}" for bank in range(BANKS) for stage in STAGES if (bank, stage) not in pipeline]
    if lacking:
        raise GroupError(f"the bank pipelines have no registers in {', '.join(lacking)}")

    total = sum(watts.values())
    if abs(sum(entry["total"] for entry in rows.values()) - total) > 1e-12:
        raise GroupError("the groups do not add up to the instances")
    network = sum(entry["total"] for key, entry in rows.items() if key[0] in PARTS["clock network"])
    unshared = network - sum(share.values())
    if unshared < -1e-12:
        raise GroupError("the clock shares add up to more than the clock network")
    return {"rows": rows, "banks": banks, "figures": figures, "total": total, "unshared": unshared,
            "leakage": sum(values[2] for _, values in power.values()), "bare_macros": sorted(macros - set(macro_mw))}


def trace_root(name, tree, instances, roots):
    gate = None
    node = name
    while node not in roots:
        node = tree[node]
        if node not in roots and CLOCK_GATE.match(instances[node][0]) and gate is None:
            gate = node
    return node, gate


def read_report(path, period=None):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        needed = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                  "combinational_power_mw", "leakage_power_mw"]
        result = {key: float(figures[key]) for key in needed}
        # A run of the power check alone gives no period, which --period then gives.
        result["period_ns"] = float(figures["period_ns"]) if "period_ns" in figures else float(period)
        return result
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise GroupError(f"{path}: no sign-off power figures ({type(error).__name__}: {error})")


def read_limits(path):
    try:
        data = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise GroupError(f"{path}: cannot read ({error})")
    given = data.get("power", {}).get("macro_mw", {})
    if not isinstance(given, dict) or not all(isinstance(value, (int, float)) for value in given.values()):
        raise GroupError(f"{path}: power.macro_mw is not a table of numbers")
    return {cell: float(value) for cell, value in given.items()}


# REPORT
def milliwatts(value):
    return f"{value * 1e3:9.3f}"


def per_flop(entry, clock=False):
    if not entry["flops"]:
        return "        -"
    value = entry["total"] + (entry["clock"] if clock else 0.0)
    return f"{value / entry['flops'] * 1e6:9.2f}"


def row_key(row):
    return (ROW_ORDER.index(row), "") if row in ROW_ORDER else (len(ROW_ORDER), row)


def ordered(rows):
    for group in ORDER:
        subs = sorted((row for name, row in rows if name == group), key=row_key)
        if not subs:
            continue
        entry = combine(rows[(group, row)] for row in subs)
        yield group, "", entry, False
        if subs != [""]:
            for row in subs:
                yield group, row, rows[(group, row)], True


def combine(entries):
    out = defaultdict(float)
    for entry in entries:
        for key, value in entry.items():
            out[key] += value
    return out


def run_table(label, run):
    lines = [f"POWER BY GROUP: {label}", ""]
    head = (f"{'group':<46} {'cells':>7} {'flops':>6} {'gated':>6} {'internal':>9} {'switching':>9} "
            f"{'leakage':>9} {'total':>9} {'clock share':>11} {'uW/flop':>9} {'+clock':>9}")
    lines += [head, f"{'':<46} {'':>7} {'':>6} {'':>6} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>9} {'mW':>11}", "-" * len(head)]
    for group, row, entry, sub in ordered(run["rows"]):
        title = f"  {row}" if sub else group
        flops = f"{int(entry['flops']):6d}" if entry["flops"] else "     -"
        gated = f"{int(entry['gated']):6d}" if entry["flops"] else "     -"
        clock = f"{entry['clock'] * 1e3:11.3f}" if entry["clock"] else "          -"
        lines.append(f"{title:<46} {int(entry['cells']):7d} {flops} {gated} {milliwatts(entry['internal'])} "
                     f"{milliwatts(entry['switching'])} {milliwatts(entry['leakage'])} {milliwatts(entry['total'])} "
                     f"{clock} {per_flop(entry)} {per_flop(entry, True)}")
    lines.append("-" * len(head))
    for part, groups in PARTS.items():
        entry = combine(run["rows"][key] for key in run["rows"] if key[0] in groups)
        lines.append(f"{part:<46} {int(entry['cells']):7d} {'':>6} {'':>6} {milliwatts(entry['internal'])} "
                     f"{milliwatts(entry['switching'])} {milliwatts(entry['leakage'])} {milliwatts(entry['total'])}")
    everything = combine(run["rows"].values())
    macros = sum(entry["total"] for key, entry in run["rows"].items() if key[0] == "SRAM macros")
    lines.append(f"{'all instances':<46} {int(everything['cells']):7d} {'':>6} {'':>6} {milliwatts(everything['internal'])} "
                 f"{milliwatts(everything['switching'])} {milliwatts(everything['leakage'])} {milliwatts(everything['total'])}")
    lines.append(f"{'logic (all instances less SRAM macros)':<46} {'':>7} {'':>6} {'':>6} {'':>9} {'':>9} {'':>9} "
                 f"{milliwatts(everything['total'] - macros)}")
    lines.append("")

    lines.append("Bank pipelines X2-W1 by bank")
    for bank in sorted(run["banks"]):
        entry = run["banks"][bank]
        lines.append(f"  bank {bank}: {entry['flops']:5d} flops {milliwatts(entry['total'])} mW"
                     f" {entry['total'] / entry['flops'] * 1e6:7.2f} uW/flop")
    lines.append("")
    return lines


def reconcile(label, run):
    figures = run["figures"]
    parts = {part: sum(entry["total"] for key, entry in run["rows"].items() if key[0] in groups) * 1e3
             for part, groups in PARTS.items()}
    checks = [
        ("total", run["total"] * 1e3, figures["power_mw"]),
        ("clock network", parts["clock network"], figures["clock_power_mw"]),
        ("registers (sequential)", parts["registers"], figures["sequential_power_mw"]),
        ("SRAM macros (macro)", parts["SRAM macros"], figures["macro_power_mw"]),
        ("combinational", parts["combinational"], figures["combinational_power_mw"]),
        ("leakage, all instances", run["leakage"] * 1e3, figures["leakage_power_mw"]),
        ("logic (total less macros)", (run["total"] * 1e3 - parts["SRAM macros"]),
         figures["power_mw"] - figures["macro_power_mw"]),
    ]
    limit = TOLERANCE * figures["power_mw"]
    lines = [f"AGAINST SIGN-OFF'S REPORT: {label} (limit {limit:.4f} mW, 0.1% of power_mw)", ""]
    lines.append(f"{'':<30} {'groups mW':>10} {'report mW':>10} {'diff mW':>9}")
    failed = []
    for name, ours, theirs in checks:
        lines.append(f"{name:<30} {ours:10.4f} {theirs:10.4f} {ours - theirs:9.4f}")
        if abs(ours - theirs) > limit:
            failed.append(f"{name} differs from sign-off's report by {ours - theirs:.4f} mW ({ours:.4f} against {theirs:.4f})")
    if run["bare_macros"]:
        lines.append(f"No power.macro_mw is given for {', '.join(run['bare_macros'])}, so only its Liberty power counts.")
    if run["unshared"] > 1e-9:
        lines.append(f"{run['unshared'] * 1e3:.4f} mW of the clock network drives no register and is in no clock share.")
    lines.append("")
    return lines, failed


def edge_price(label, run):
    rows = run["rows"]
    if CLOCKED_ROW not in rows or CLOSED_ROW not in rows:
        return []
    clocked, closed = rows[CLOCKED_ROW], rows[CLOSED_ROW]
    period = run["figures"]["period_ns"]
    own = [entry["total"] / entry["flops"] * 1e6 for entry in (clocked, closed)]
    full = [(entry["total"] + entry["clock"]) / entry["flops"] * 1e6 for entry in (clocked, closed)]
    lines = [f"PRICE OF A CLOCK EDGE: {label} (period {period:g} ns)", ""]
    lines.append(f"{'':<44} {'uW/flop':>9} {'+clock':>9}")
    lines.append(f"{'pass counter, clocked every cycle':<44} {own[0]:9.3f} {full[0]:9.3f}")
    lines.append(f"{'drain FIFO entries, closed':<44} {own[1]:9.3f} {full[1]:9.3f}")
    lines.append(f"{'difference':<44} {own[0] - own[1]:9.3f} {full[0] - full[1]:9.3f}")
    lines.append(f"{'energy of one edge at one flop (fJ)':<44} {(own[0] - own[1]) * period:9.3f} "
                 f"{(full[0] - full[1]) * period:9.3f}")
    lines.append("")
    return lines


def compare(labels, runs):
    before, after = (run["rows"] for run in runs)
    keys = set(before) | set(after)
    lines = [f"DIFFERENCE: {labels[1]} less {labels[0]}", ""]
    head = (f"{'group':<46} {'count':>6} {'count':>6} {'mW':>9} {'mW':>9} {'diff mW':>9} {'uW/flop':>9} {'uW/flop':>9}")
    lines += [head, f"{'':<46} {'before':>6} {'after':>6} {'before':>9} {'after':>9} {'':>9} {'before':>9} {'after':>9}",
              "-" * len(head)]
    empty = defaultdict(float)
    merged = {key: (before.get(key, empty), after.get(key, empty)) for key in keys}
    for group in ORDER:
        subs = sorted((row for name, row in merged if name == group), key=row_key)
        if not subs:
            continue
        pairs = [(group, "", tuple(combine(merged[(group, row)][side] for row in subs) for side in (0, 1)), False)]
        if subs != [""]:
            pairs += [(group, row, merged[(group, row)], True) for row in subs]
        for group_name, row, (one, two), sub in pairs:
            title = f"  {row}" if sub else group_name
            flops = [f"{int(entry['flops'] or entry['cells']):6d}" if entry["cells"] else "     -" for entry in (one, two)]
            lines.append(f"{title:<46} {flops[0]} {flops[1]} {milliwatts(one['total'])} {milliwatts(two['total'])} "
                         f"{milliwatts(two['total'] - one['total'])} {per_flop(one)} {per_flop(two)}")
    lines.append("-" * len(head))
    totals = [run["total"] for run in runs]
    lines.append(f"{'all instances':<46} {'':>6} {'':>6} {milliwatts(totals[0])} {milliwatts(totals[1])} "
                 f"{milliwatts(totals[1] - totals[0])}")
    lines.append("Count is of flops in the register rows and of cells in the others.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Power of sign-off's per-instance table by register group, with flop counts and the clock "
                    "network, for one run or a before and an after run.")
    parser.add_argument("--power", nargs="+", required=True, help="power/instances.tsv of sign-off, one or two")
    parser.add_argument("--netlist", nargs="+", required=True, help="routed Verilog netlist of each run")
    parser.add_argument("--limits", nargs="+", default=[], help="limits TOML with power.macro_mw, one for all or one a run")
    parser.add_argument("--report", nargs="+", default=[], help="sign-off report.json (default: ../report.json of the table)")
    parser.add_argument("--label", nargs="+", default=[], help="name of each run")
    parser.add_argument("--period", type=float, help="core clock period in ns, for a report that gives none")
    parser.add_argument("--output", help="also write the tables to this file, only when every check passes")
    args = parser.parse_args()

    count = len(args.power)
    if count > 2 or len(args.netlist) != count:
        parser.error("give one or two power tables, and a netlist for each")
    for option in ("limits", "report", "label"):
        given = getattr(args, option)
        if len(given) not in (0, count) and not (option == "limits" and len(given) == 1):
            parser.error(f"give --{option} once for each run")
    limits = args.limits * count if len(args.limits) == 1 else args.limits or [None] * count
    reports = args.report or [str(Path(path).parent.parent / "report.json") for path in args.power]
    labels = args.label or [Path(path).parent.parent.name for path in args.power]

    command = "python3 " + shlex.join(["scripts/power_groups.py"] + sys.argv[1:])
    lines = [f"Generated by: {command}", ""]
    failed = []
    runs = []
    try:
        for index in range(count):
            run = group_run(args.power[index], args.netlist[index], limits[index], reports[index], args.period)
            runs.append(run)
            lines += run_table(labels[index], run)
            text, wrong = reconcile(labels[index], run)
            lines += text
            failed += [f"{labels[index]}: {message}" for message in wrong]
            lines += edge_price(labels[index], run)
        if count == 2:
            lines += compare(labels, runs)
    except GroupError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        return 1

    lines += [
        "Clock network: every ICG cell, and every buffer or inverter on a net that a clock port reaches through",
        "buffers, inverters and ICG outputs. A flop counts as gated where an ICG lies between it and the port,",
        "and a clock gate goes to the row of most of the registers behind it.",
        "Clock share: each clock network cell's power spread evenly over the register and macro clock pins",
        "below it, so the clock share column adds up to the clock network. SRAM macros include power.macro_mw",
        "of the limits file, as sign-off's power_mw does.",
    ]
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if failed:
        for message in failed:
            print(f"power_groups: {message}", file=sys.stderr)
        return 1
    if args.output:
        Path(args.output).parent.mkdir(parents=True, exist_ok=True)
        Path(args.output + ".new").write_text(text)
        Path(args.output + ".new").replace(args.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
