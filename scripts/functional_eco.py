#!/usr/bin/env python3
import argparse
import glob
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

import numpy

# Functions are compared by parallel random simulation from matching register, input and
# macro values, so every net reused here is a candidate that the equivalence check of the
# finished layout must confirm.
PATTERNS = 16384
MASK = (1 << PATTERNS) - 1

# A net that is almost constant over the patterns can match a net that is
# only rarely different, so such nets are always copied.
MIN_ONES = 48

# A routed net with this many loads is tapped through a buffer of its own, so
# that the patch adds one load to it however many new cells read it.
TAP_LOADS = 8
TAP_BUFFER = "BUFx2_ASAP7_75t_R"


# LIBERTY

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                line = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = {"pins": {}, "kind": "comb"}
                    cells[match.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(2)] = pin
                    continue
                if line.startswith("ff (") or line.startswith("ff("):
                    cell["kind"] = "flop"
                elif line.startswith("latch (") or line.startswith("latch("):
                    cell["kind"] = "latch"
                elif line.startswith("clock_gating_integrated_cell"):
                    cell["kind"] = "gate"
                elif line.startswith("is_macro_cell") or re.match(r"memory\s*\(", line):
                    cell["kind"] = "macro"
                elif pin is not None and line.startswith("direction"):
                    pin["direction"] = line.split(":")[1].strip(" ;")
                elif pin is not None and line.startswith("function"):
                    pin["function"] = line.split(":", 1)[1].strip(" ;\"")
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % name, "v['%s']" % name, expression)
    if expression.strip() in ("1", "0"):
        constant = MASK if expression.strip() == "1" else 0
        return lambda v: constant
    code = compile(expression, "<function>", "eval")
    return lambda v: eval(code, {}, {"v": v}) & MASK


# NETLIST

def unescape(name):
    """A name as the layout database keeps it: an escaped identifier keeps its
    brackets escaped, a bit of a bus does not."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].strip().replace("[", "\\[").replace("]", "\\]")
    return name


TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-F]+|[{}(),.;]")


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}          # name -> (master, {pin: [nets, MSB first]})
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//.*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "wire", "inout"):
                self.declare(word, statement)
                continue
            self.instance(statement)

    def declare(self, kind, statement):
        rest = statement[len(kind):].strip()
        width = None
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
        if match:
            width = (int(match.group(1)), int(match.group(2)))
            rest = match.group(3)
        for name in rest.split(","):
            name = unescape(name)
            if kind == "wire":
                continue
            bits = [name] if width is None else ["%s[%d]" % (name, i) for i in range(min(width), max(width) + 1)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

    def instance(self, statement):
        tokens = TOKEN.findall(statement + " ")
        master = tokens[0]
        name = unescape(tokens[1])
        pins = {}
        position = 3
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            position += 3
            nets = []
            depth = 0
            while position < len(tokens):
                token = tokens[position]
                if token == "{":
                    depth += 1
                elif token == "}":
                    depth -= 1
                elif token == ")" and depth == 0:
                    break
                elif token not in (",",):
                    nets.append(unescape(token))
                position += 1
            pins[pin] = nets
            position += 1
        self.instances[name] = (master, pins)


# SIMULATION

def seeded(name):
    seed = int.from_bytes(hashlib.sha256(name.encode()).digest()[:8], "little")
    return random.Random(seed).getrandbits(PATTERNS)


# Uniform patterns leave wide compares (an address decode, a count at its end)
# almost never true, so each group of bits (a bus or a register array) takes
# in every pattern one of: uniform, zero, all ones, a small value, a small
# signed value, the pattern's shared exponent e (0 to 15), or a value near a
# signed byte's limits scaled by 2^e. Wide groups are taken 16 bits at a time,
# the width of an accumulator word. The last two make shifts and the
# values they scale meet at their rounding and clipping edges in the same
# pattern. The choice is drawn per group and pattern from the group name. In a
# quarter of the patterns nearly every group is held at zero, and in another
# eighth at all ones, so that conditions needing many quiet signals at once
# (a register block at rest, a pipeline empty) are met as well.
GROUP = re.compile(r"^(.*?)\\?\[(\d+)\\?\](\$[^\[\]]*)?$")
_group_values = {}
EDGES = sorted({((limit ^ (1 << bit)) + 2 ** 15) % 2 ** 16 - 2 ** 15 for limit in (-129, -128, 127, 128)
                for bit in range(16)} | {-131, -130, -129, -128, -127, 126, 127, 128, 129})
_exponent = numpy.random.default_rng(7).integers(0, 16, PATTERNS).astype(numpy.uint64)
_quiet = numpy.random.default_rng(11).integers(0, 8, PATTERNS)


def group_bit(key):
    match = GROUP.match(key)
    if not match:
        return seeded(key)
    group = match.group(1)
    bit = int(match.group(2))
    chunk = (group, bit // 16)
    if chunk not in _group_values:
        generator = numpy.random.default_rng(int.from_bytes(hashlib.sha256(repr(chunk).encode()).digest()[:8], "little"))
        mode = generator.choice(7, PATTERNS, p=[0.1, 0.05, 0.05, 0.1, 0.1, 0.3, 0.3])
        held = generator.integers(0, 10, PATTERNS) > 0
        mode = numpy.where((_quiet < 2) & held, 1, numpy.where((_quiet == 2) & held, 2, mode))
        uniform = generator.integers(0, 2 ** 63, PATTERNS, dtype=numpy.uint64) * numpy.uint64(2) \
            + generator.integers(0, 2, PATTERNS, dtype=numpy.uint64)
        small = generator.integers(0, 64, PATTERNS).astype(numpy.uint64)
        signed = generator.integers(-300, 300, PATTERNS).astype(numpy.int64).view(numpy.uint64)
        ones = numpy.full(PATTERNS, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)
        # The limits of a signed byte and every value one bit away from them in 16 bits, with
        # the dropped bits at or next to a rounding tie.
        edge = generator.choice(EDGES, PATTERNS)
        exponent = _exponent.astype(numpy.int64)
        span = (1 << exponent) - 1
        half = (1 << exponent) >> 1
        rest = numpy.select([generator.integers(0, 6, PATTERNS) == k for k in range(5)],
                            [half, half - 1, half + 1, numpy.zeros(PATTERNS, dtype=numpy.int64), span],
                            generator.integers(0, 2 ** 16, PATTERNS).astype(numpy.int64)) & span
        boundary = ((edge << _exponent.astype(numpy.int64)) + rest).view(numpy.uint64)
        values = numpy.select([mode == 0, mode == 1, mode == 2, mode == 3, mode == 4, mode == 5],
                              [uniform, numpy.zeros(PATTERNS, dtype=numpy.uint64), ones, small, signed, _exponent],
                              boundary)
        _group_values[chunk] = values
    bits = ((_group_values[chunk] >> numpy.uint64(bit % 16)) & numpy.uint64(1)).astype(numpy.uint8)
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


_support_bits = {}


def support_bit(key):
    if key not in _support_bits:
        _support_bits[key] = 1 << len(_support_bits)
    return _support_bits[key]


def constant(net):
    match = re.match(r"\d+'b([01])$", net)
    if match:
        return MASK if match.group(1) == "1" else 0
    return None


class Model:
    """Net functions of one netlist over the shared random patterns."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}             # net -> (instance, pin)
        self.loads = defaultdict(list)
        for name, (master, pins) in netlist.instances.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, nets in pins.items():
                info = cell["pins"].get(pin)
                if info is None:
                    continue
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - index)
                    if info["direction"] == "output":
                        self.driver[net] = (name, bit)
                    elif info["direction"] == "input":
                        self.loads[net].append((name, bit))
        self.functions = {}
        self.values = {}
        self.supports = {}
        for net in netlist.inputs:
            self.values[net] = group_bit(net)

    def kind(self, instance):
        master = self.netlist.instances[instance][0]
        return self.library[master]["kind"]

    def cut_value(self, instance, pin):
        kind = self.kind(instance)
        if kind == "flop":
            state = group_bit(instance)
            return (~state & MASK) if pin == "QN" else state
        return group_bit("%s/%s" % (instance, pin))

    def function_of(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.library[master]
            inputs = [name for name, info in cell["pins"].items() if info["direction"] == "input"]
            text = cell["pins"][pin]["function"]
            if text is None and master.startswith("TIEHI"):
                text = "1"
            if text is None and master.startswith("TIELO"):
                text = "0"
            if text is None:
                raise SystemExit("eco: no function for %s/%s" % (master, pin))
            self.functions[key] = compile_function(text, inputs)
        return self.functions[key]

    def value(self, net):
        fixed = constant(net)
        if fixed is not None:
            return fixed
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values or constant(current) is not None:
                stack.pop()
                continue
            if current not in self.driver:
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if self.kind(instance) != "comb":
                self.values[current] = self.cut_value(instance, pin)
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            pending = [pins[name][0] for name, info in self.library[master]["pins"].items()
                       if info["direction"] == "input" and name in pins
                       and pins[name][0] not in self.values and constant(pins[name][0]) is None]
            if pending:
                stack.extend(pending)
                continue
            inputs = {}
            for name, info in self.library[master]["pins"].items():
                if info["direction"] == "input" and name in pins:
                    inputs[name] = self.value(pins[name][0])
            self.values[current] = self.function_of(master, pin)(inputs)
            stack.pop()
        return self.values[net]

    def support(self, net):
        """The registers, inputs and macro pins in the fan-in of a net, as a bit set."""
        if constant(net) is not None:
            return 0
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            if current not in self.driver:
                self.supports[current] = support_bit("port:" + current) if current in self.netlist.inputs else 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            if self.kind(instance) != "comb":
                key = "reg:" + instance if self.kind(instance) == "flop" else "cut:%s/%s" % (instance, pin)
                self.supports[current] = support_bit(key)
                stack.pop()
                continue
            master, pins = self.netlist.instances[instance]
            inputs = [pins[name][0] for name, info in self.library[master]["pins"].items()
                      if info["direction"] == "input" and name in pins and constant(pins[name][0]) is None]
            pending = [n for n in inputs if n not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            bits = 0
            for n in inputs:
                bits |= self.supports[n]
            self.supports[current] = bits
            stack.pop()
        return self.supports[net]

    def pin_net(self, instance, pin):
        nets = self.netlist.instances[instance][1].get(pin)
        return nets[0] if nets else None


# SINKS

def sinks(model):
    """Every compared point: register D, gate enable, macro input, output port."""
    points = {}
    for name, (master, pins) in model.netlist.instances.items():
        cell = model.library.get(master)
        if cell is None:
            continue
        if cell["kind"] == "flop":
            points["reg:" + name] = pins["D"][0]
        elif cell["kind"] == "gate":
            points["gate:" + name] = pins["ENA"][0]
        elif cell["kind"] == "macro":
            for pin, nets in pins.items():
                if cell["pins"].get(pin, {}).get("direction") != "input":
                    continue
                for index, net in enumerate(nets):
                    points["macro:%s/%s[%d]" % (name, pin, len(nets) - 1 - index)] = net
    for port in model.netlist.outputs:
        if not port.startswith("scan_out"):
            points["port:" + port] = port
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed release")
    parser.add_argument("--synth", required=True, help="netlist of the new synthesis")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout stage")
    parser.add_argument("--netlist", required=True, help="patched netlist for the formal check")
    parser.add_argument("--report", required=True)
    parser.add_argument("--removed", required=True, help="sign-off's list of the removed cells, as TOML")
    parser.add_argument("--prefix", default="eco_")
    args = parser.parse_args()

    paths = []
    for pattern in args.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    library = read_liberty(paths)

    routed = Netlist(args.routed)
    synth = Netlist(args.synth)
    old = Model(routed, library)
    new = Model(synth, library)
    for model in (old, new):
        missing = sorted({master for master, _ in model.netlist.instances.values()} - set(library))
        physical = [m for m in missing if m.startswith(("FILLER", "TAPCELL", "DECAP"))]
        if set(missing) - set(physical):
            raise SystemExit("eco: no Liberty for %s" % ", ".join(sorted(set(missing) - set(physical))))

    # COMPARE
    old_points = sinks(old)
    new_points = sinks(new)
    changed = []
    added = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            added.append(point)
        elif new.value(net) != old.value(old_points[point]):
            changed.append(point)
    dropped = sorted(set(old_points) - set(new_points))
    if dropped:
        raise SystemExit("eco: points of the release missing from the new synthesis: %s" % ", ".join(dropped[:10]))

    # INDEX OF ROUTED NETS
    # Clock, scan and tie nets are left out, since no data cone may tap them. A net is found by
    # its values over the patterns and by the registers, inputs and macro pins that it reads.
    # The second key keeps out a net that differs from the one sought only in a case that the
    # patterns never meet, such as a reset term ORed with a rare condition.
    index = {}
    for net, (instance, pin) in old.driver.items():
        kind = old.kind(instance)
        master = routed.instances[instance][0]
        if kind == "gate" or master.startswith(("TIE", "CKINV")) or net.startswith("clknet"):
            continue
        value = old.value(net)
        ones = bin(value).count("1")
        if ones < MIN_ONES or PATTERNS - ones < MIN_ONES:
            continue
        rank = (master.startswith(("BUF", "HB")), len(old.loads[net]))
        key = (value, old.support(net))
        if key not in index or rank < index[key][0]:
            index[key] = (rank, net)

    # CONE COPY
    counter = [0]
    new_cells = []
    new_nets = []
    resolved = {}
    reused = {"net": 0, "inverted": 0, "register": 0, "tapped": 0}
    taps = {}

    def tap(net):
        if len(old.loads.get(net, [])) < TAP_LOADS:
            return net
        if net not in taps:
            taps[net] = fresh_net()
            fresh_cell(TAP_BUFFER, {"A": net, "Y": taps[net]})
            reused["tapped"] += 1
        return taps[net]

    def fresh_net():
        counter[0] += 1
        name = "%snet_%d" % (args.prefix, counter[0])
        new_nets.append(name)
        return name

    def fresh_cell(master, pins):
        counter[0] += 1
        name = "%scell_%d" % (args.prefix, counter[0])
        new_cells.append((name, master, pins))
        return name

    new_flops = {}
    for point in added:
        if point.startswith("reg:"):
            name = point[4:]
            new_flops[name] = fresh_net()

    def resolve(net):
        fixed = constant(net)
        if fixed is not None:
            return net
        if net in resolved:
            return resolved[net]
        result = None
        value = new.value(net)
        key = (value, new.support(net))
        inverse = (~value & MASK, key[1])
        if net in synth.inputs:
            result = tap(index[key][1]) if key in index else net
        elif net in new.driver:
            instance, pin = new.driver[net]
            kind = new.kind(instance)
            if kind == "flop":
                if instance in new_flops:
                    result = new_flops[instance]
                elif instance in routed.instances:
                    result = tap(old.pin_net(instance, "QN"))
                    reused["register"] += 1
                else:
                    raise SystemExit("eco: register %s has no place in either netlist" % instance)
            elif kind != "comb":
                if instance not in routed.instances:
                    raise SystemExit("eco: %s %s is new, which the patch does not support" % (kind, instance))
                result = old.pin_net(instance, pin)
        if result is None:
            if key in index:
                result = tap(index[key][1])
                reused["net"] += 1
            elif inverse in index:
                result = fresh_net()
                fresh_cell("INVx1_ASAP7_75t_R", {"A": index[inverse][1], "Y": result})
                reused["inverted"] += 1
        if result is None:
            instance, pin = new.driver[net]
            master, pins = synth.instances[instance]
            result = fresh_net()
            resolved[net] = result
            connections = {pin: result}
            for name, info in library[master]["pins"].items():
                if info["direction"] == "input" and name in pins:
                    connections[name] = resolve(pins[name][0])
            fresh_cell(master, connections)
        resolved[net] = result
        return result

    rewire = []
    for point in changed + added:
        net = new_points[point]
        target = resolve(net)
        kind, name = point.split(":", 1)
        if kind == "reg" and name in new_flops:
            continue
        if kind == "reg":
            rewire.append((name, "D", target))
        elif kind == "gate":
            rewire.append((name, "ENA", target))
        else:
            raise SystemExit("eco: changed %s needs a rewire that the patch does not support" % point)

    flops = []
    for name, output in sorted(new_flops.items()):
        data = resolve(new_points["reg:" + name])
        master, pins = synth.instances[name]
        clock_net = pins["CLK"][0]
        source = clock_source(new, clock_net)
        siblings = sorted(other for other, (m, p) in routed.instances.items()
                          if library.get(m, {}).get("kind") == "flop"
                          and clock_source(old, p["CLK"][0]) == source)
        if not siblings:
            raise SystemExit("eco: no register of the release shares the clock of %s (%s)" % (name, source))
        flops.append((name, data, output, source, siblings))

    # DEAD LOGIC
    loads = {net: set(pins) for net, pins in old.loads.items()}
    for instance, pin, _ in rewire:
        net = old.pin_net(instance, pin)
        loads[net].discard((instance, pin))
    used = set()
    for _, _, pins in new_cells:
        used.update(pins.values())
    for _, data, _, _, _ in flops:
        used.add(data)
    removed = []
    queue = [old.pin_net(instance, pin) for instance, pin, _ in rewire]
    while queue:
        net = queue.pop()
        if net is None or net in used or net in routed.outputs or loads.get(net) or net not in old.driver:
            continue
        instance, _ = old.driver[net]
        if instance in removed or old.kind(instance) != "comb":
            continue
        master, pins = routed.instances[instance]
        outputs = [n for name, info in library[master]["pins"].items()
                   if info["direction"] == "output" for n in pins.get(name, [])]
        if any(loads.get(n) or n in used or n in routed.outputs for n in outputs):
            continue
        removed.append(instance)
        for name, info in library[master]["pins"].items():
            if info["direction"] == "input" and name in pins:
                source = pins[name][0]
                loads[source].discard((instance, name))
                queue.append(source)

    write_patch(args.patch, new_nets, new_cells, rewire, flops, removed)
    write_removed(args.removed, removed)
    write_netlist(args.netlist, routed, library, new_cells, rewire, flops, removed)

    with open(args.report, "w") as handle:
        handle.write("points compared %d\n" % len(new_points))
        handle.write("points changed %d\n" % len(changed))
        handle.write("points added %d\n" % len(added))
        handle.write("registers added %d\n" % len(flops))
        handle.write("cells copied %d\n" % len(new_cells))
        handle.write("nets reused %d\n" % reused["net"])
        handle.write("nets reused inverted %d\n" % reused["inverted"])
        handle.write("register outputs reused %d\n" % reused["register"])
        handle.write("routed nets tapped through a buffer %d\n" % reused["tapped"])
        handle.write("cells removed %d\n" % len(removed))
        for point in changed:
            handle.write("changed %s\n" % point)
        for point in added:
            handle.write("added %s\n" % point)
    with open(args.report) as handle:
        print("".join(line for line in handle if not line.startswith(("changed ", "added "))), end="")


def clock_source(model, net):
    """The clock gate or port that a clock net comes from, through the tree."""
    seen = 0
    while net in model.driver and seen < 64:
        instance, _ = model.driver[net]
        master, pins = model.netlist.instances[instance]
        kind = model.library[master]["kind"]
        if kind == "gate":
            return "gate:" + instance
        data = [pins[name][0] for name, info in model.library[master]["pins"].items()
                if info["direction"] == "input" and name in pins]
        if len(data) != 1:
            return "cell:" + instance
        net = data[0]
        seen += 1
    return "port:" + net


def write_removed(path, removed):
    names = sorted(name.replace("\\", "") for name in removed)
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/functional_eco.py (make eco-frozen-update); do not edit.\n")
        handle.write("# Start cells that the ECO removes: logic of release 1.0 that drives nothing once the\n")
        handle.write("# changed registers read the new logic.\n")
        handle.write("[frozen]\nexcept = [\n")
        for name in names:
            handle.write('  "%s",\n' % name)
        handle.write("]\n")


def tcl_word(text):
    return "{%s}" % text


def write_patch(path, nets, cells, rewire, flops, removed):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/functional_eco.py; do not edit.\n")
        handle.write("set eco_nets {\n")
        for net in nets:
            handle.write("  %s\n" % tcl_word(net))
        handle.write("}\nset eco_cells {\n")
        for name, master, pins in cells:
            pairs = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()))
            handle.write("  {%s %s {%s}}\n" % (tcl_word(name), master, pairs))
        handle.write("}\nset eco_rewire {\n")
        for instance, pin, net in rewire:
            handle.write("  {%s %s %s}\n" % (tcl_word(instance), pin, tcl_word(net)))
        handle.write("}\nset eco_flops {\n")
        for name, data, output, source, siblings in flops:
            handle.write("  {%s %s %s {%s}}\n" % (tcl_word(name), tcl_word(data), tcl_word(output),
                                                " ".join(tcl_word(s) for s in siblings)))
        handle.write("}\nset eco_removed {\n")
        for instance in removed:
            handle.write("  %s\n" % tcl_word(instance))
        handle.write("}\n")


def verilog_name(name):
    if re.match(r"^[A-Za-z_][\w]*$", name) or re.match(r"^[A-Za-z_][\w]*\[\d+\]$", name):
        return name
    return "\\%s " % name.replace("\\[", "[").replace("\\]", "]")


def write_netlist(path, routed, library, cells, rewire, flops, removed):
    instances = {name: (master, {pin: list(nets) for pin, nets in pins.items()})
                 for name, (master, pins) in routed.instances.items()
                 if name not in set(removed) and library.get(master) is not None}
    for instance, pin, net in rewire:
        instances[instance][1][pin] = [net]
    scan_enable = "scan_en"
    for name, master, pins in cells:
        instances[name] = (master, {pin: [net] for pin, net in pins.items()})
    for name, data, output, _, siblings in flops:
        sibling = routed.instances[siblings[0]][1]
        instances[name] = ("SDFHx1_ASAP7_75t_L", {"CLK": sibling["CLK"], "D": [data], "QN": [output],
                                                  "SE": sibling["SE"], "SI": [scan_enable]})
    nets = set()
    for _, pins in instances.values():
        for values in pins.values():
            nets.update(n for n in values if constant(n) is None)
    ports = routed.inputs + routed.outputs
    buses = defaultdict(list)
    for port in ports:
        match = re.match(r"(.*)\[(\d+)\]$", port)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[port] = None
    with open(path, "w") as handle:
        handle.write("// Generated by scripts/functional_eco.py for the formal check; do not edit.\n")
        handle.write("module bev_splat (%s);\n" % ", ".join(sorted(buses)))
        for direction, names in (("input", routed.inputs), ("output", routed.outputs)):
            done = set()
            for port in names:
                base = re.sub(r"\[\d+\]$", "", port)
                if base in done:
                    continue
                done.add(base)
                if buses[base] is None:
                    handle.write("  %s %s;\n" % (direction, base))
                else:
                    handle.write("  %s [%d:%d] %s;\n" % (direction, max(buses[base]), min(buses[base]), base))
        for net in sorted(nets - set(ports)):
            handle.write("  wire %s;\n" % verilog_name(net))
        for name, (master, pins) in sorted(instances.items()):
            connections = []
            for pin, values in sorted(pins.items()):
                if len(values) == 1:
                    connections.append(".%s(%s)" % (pin, verilog_name(values[0])))
                else:
                    connections.append(".%s({%s})" % (pin, ", ".join(verilog_name(v) for v in values)))
            handle.write("  %s %s (%s);\n" % (master, verilog_name(name), ", ".join(connections)))
        handle.write("endmodule\n")


if __name__ == "__main__":
    sys.exit(main())
