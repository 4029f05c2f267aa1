#!/usr/bin/env python3
import argparse
import glob
import re
import sys
from collections import defaultdict

from functional_eco import MASK, Model, Netlist, constant, group_bit, read_liberty, sinks, tcl_word, verilog_name

# A logical gate may take any spare whose pins give its function, the unused input staying
# on the tie that it already has: an inverter is also a NAND2 with B on its high tie or a
# NOR2 with B on its low tie.
SPARE_USES = {
    "inv": [("inv", ["A"]), ("nand2", ["A"]), ("nor2", ["A"])],
    "buf": [("buf", ["A"])],
    "nand2": [("nand2", ["A", "B"])],
    "nor2": [("nor2", ["A", "B"])],
    "aoi21": [("aoi21", ["A1", "A2", "B"])],
    "xor2": [("xor2", ["A", "B"])],
}
INPUT_COUNT = {"inv": 1, "buf": 1, "nand2": 2, "nor2": 2, "aoi21": 3, "xor2": 2}
OUTPUT_PIN = {"inv": "Y", "buf": "Y", "nand2": "Y", "nor2": "Y", "aoi21": "Y", "xor2": "Y", "flop": "QN"}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")
SCAN_ENABLE_FANOUT = 64
ROUNDS = 30


class EcoError(Exception):
    pass


# GATE FILE
def read_gates(path):
    gates, flops, rewires = {}, {}, []
    order = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split("#", 1)[0].split()
            if not fields:
                continue
            where = f"{path}:{number}"
            if fields[0] == "gate" and len(fields) >= 4:
                name, kind, inputs = fields[1], fields[2], fields[3:]
                if kind not in INPUT_COUNT or len(inputs) != INPUT_COUNT[kind]:
                    raise EcoError(f"{where}: {kind} with {len(inputs)} inputs")
                gates[name] = (kind, inputs)
                order.append(name)
            elif fields[0] == "flop" and len(fields) == 5:
                flops[fields[1]] = {"register": fields[2], "data": fields[3], "clock": fields[4]}
            elif fields[0] == "rewire" and len(fields) == 4:
                rewires.append((fields[1], fields[2], fields[3]))
            else:
                raise EcoError(f"{where}: unparsed line '{line.strip()}'")
            if fields[0] in ("gate", "flop") and fields[1] in ("tie0", "tie1"):
                raise EcoError(f"{where}: {fields[1]} is reserved")
    if set(gates) & set(flops):
        raise EcoError(f"names used twice: {sorted(set(gates) & set(flops))}")
    return gates, order, flops, rewires


# PLACEMENT
def read_positions(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    body = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M).group(1)
    positions = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for match in pattern.finditer(body):
        positions[match.group(1)] = (int(match.group(3)) / scale, int(match.group(4)) / scale)
    return positions


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description="Build a metal-only netlist patch from spare cells.")
    parser.add_argument("--routed", required=True, help="netlist of the routed release")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed release")
    parser.add_argument("--synth", required=True, help="netlist of the patched synthesis")
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--gates", required=True, help="the patch's logic in spare gates")
    parser.add_argument("--chains", required=True, help="chain report of the routed release")
    parser.add_argument("--chain", type=int, required=True, help="chain that takes the new flops")
    parser.add_argument("--patch", required=True, help="Tcl patch for the layout stage")
    parser.add_argument("--netlist", required=True, help="patched netlist for the formal check")
    parser.add_argument("--chains-out", required=True, help="chain report with the new flops")
    parser.add_argument("--used", required=True, help="list of the spare cells used")
    parser.add_argument("--renamed", required=True, help="spare flops and the registers that they implement")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        return run(args)
    except EcoError as error:
        print(f"metal eco: {error}", file=sys.stderr)
        return 1


def run(args):
    paths = []
    for pattern in args.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    library = read_liberty(paths)
    gates, order, flops, rewires = read_gates(args.gates)
    routed = Netlist(args.routed)
    synth = Netlist(args.synth)
    positions = read_positions(args.def_file)

    # SPARES
    spares = defaultdict(dict)
    for name, (master, pins) in routed.instances.items():
        match = SPARE_NAME.match(name)
        if match:
            spares[int(match.group(1))][match.group(2)] = name
    if not spares:
        raise EcoError("the routed netlist has no spare cells")
    old = Model(routed, library)

    def routed_net(net):
        if net not in old.driver and net not in routed.inputs:
            raise EcoError(f"net {net} has no driver in the routed netlist")
        if SPARE_NAME.match(old.driver.get(net, ("",))[0]):
            raise EcoError(f"net {net} is a spare cell's")
        return net

    for name, (kind, inputs) in gates.items():
        for source in inputs:
            if source not in gates and source not in flops and source not in ("tie0", "tie1"):
                routed_net(source)
    for name, flop in flops.items():
        if flop["data"] not in gates:
            raise EcoError(f"flop {name} reads {flop['data']}, which is no gate")
    for instance, pin, source in rewires:
        if instance not in routed.instances or pin not in routed.instances[instance][1]:
            raise EcoError(f"no pin {instance}/{pin} in the routed netlist")
        if source not in gates:
            raise EcoError(f"rewire of {instance}/{pin} from {source}, which is no gate")

    # ASSIGNMENT
    # Each gate goes to a free spare near the pins that it connects, and each flop to a free
    # spare flop. The targets follow the gates' neighbours over a number of rounds.
    def anchors(name):
        points = []
        if name in gates:
            for source in gates[name][1]:
                if source not in gates and source not in flops and source not in ("tie0", "tie1"):
                    points.append(net_point(source))
        else:
            points.extend(clock_points(name))
        for instance, pin, source in rewires:
            if source == name:
                points.append(positions[instance])
        return [point for point in points if point is not None]

    def net_point(net):
        driver = old.driver.get(net)
        if driver and driver[0] in positions:
            return positions[driver[0]]
        return None

    def clock_points(name):
        clock = flops[name]["clock"]
        if clock.startswith("leaf:"):
            return []
        if clock not in routed.instances:
            raise EcoError(f"flop {name} takes the clock of {clock}, which is not in the routed netlist")
        return [positions[clock]]

    neighbours = defaultdict(set)
    for name, (kind, inputs) in gates.items():
        for source in inputs:
            if source in gates or source in flops:
                neighbours[name].add(source)
                neighbours[source].add(name)
    for name, flop in flops.items():
        neighbours[name].add(flop["data"])
        neighbours[flop["data"]].add(name)

    fixed = {name: anchors(name) for name in list(gates) + list(flops)}
    everything = [point for points in fixed.values() for point in points]
    centre = (sum(p[0] for p in everything) / len(everything), sum(p[1] for p in everything) / len(everything))
    target = {name: mean(points) if points else centre for name, points in fixed.items()}

    def assign():
        choice = {}
        taken = set()
        wanted = []
        for name in gates:
            for cell_kind, pins in SPARE_USES[gates[name][0]]:
                for group, cells in spares.items():
                    if cell_kind in cells:
                        wanted.append((distance(target[name], positions[cells[cell_kind]]), name, cells[cell_kind],
                                       pins, cell_kind, group))
        for name in flops:
            for group, cells in spares.items():
                wanted.append((distance(target[name], positions[cells["flop"]]), name, cells["flop"], ["D"],
                               "flop", group))
        wanted.sort()
        for cost, name, cell, pins, cell_kind, group in wanted:
            if name in choice or cell in taken:
                continue
            choice[name] = (cell, pins, cell_kind, group)
            taken.add(cell)
        return choice

    def wire(choice):
        total = 0.0
        for name, points in fixed.items():
            place = positions[choice[name][0]]
            total += sum(distance(place, point) for point in points)
            total += sum(distance(place, positions[choice[other][0]]) for other in neighbours[name]) / 2
        return total

    best = None
    for _ in range(ROUNDS):
        choice = assign()
        length = wire(choice)
        if best is None or length < best[0] - 1e-9:
            best = (length, choice)
        for name in target:
            points = fixed[name] + [positions[choice[other][0]] for other in neighbours[name]]
            target[name] = mean(points) if points else centre
    length, choice = best

    # CONNECTIONS
    net_of = {name: f"eco_{name}" for name in list(gates) + list(flops)}
    connections = []        # (instance, pin, net)

    def source_net(source, group):
        if source in ("tie0", "tie1"):
            return f"spare_{group}_{'lo' if source == 'tie0' else 'hi'}"
        return net_of.get(source, source)

    for name in order:
        kind, inputs = gates[name]
        cell, pins, cell_kind, group = choice[name]
        for pin, source in zip(pins, inputs):
            connections.append((cell, pin, source_net(source, group)))
        connections.append((cell, OUTPUT_PIN[cell_kind], net_of[name]))

    # FLOPS AND SCAN
    # Each flop goes into the chain's part on its clock, between the two neighbours that add the
    # least wire, and takes the scan enable of the flop after it.
    chains = read_chain_report(args.chains)
    chain = chains[args.chain]
    leaf_nets = sorted({pins["CLK"][0] for _, pins in routed.instances.values() if "CLK" in pins})
    se_loads = defaultdict(int)
    for _, pins in routed.instances.values():
        if "SE" in pins:
            se_loads[pins["SE"][0]] += 1
    inserted = []
    scan_inputs = {}
    scan_enables = {}
    for name in sorted(flops):
        flop = flops[name]
        cell, _, _, group = choice[name]
        place = positions[cell]
        if flop["clock"].startswith("leaf:"):
            port = flop["clock"][5:]
            candidates = [net for net in leaf_nets if re.match(rf"^clknet_leaf_\d+_{re.escape(port)}$", net)]
            if not candidates:
                raise EcoError(f"no leaf net of {port}")
            clock_net = min(candidates, key=lambda net: distance(place, positions[old.driver[net][0]]))
            domain = port
        else:
            clock_net = routed.instances[flop["clock"]][1]["CLK"][0]
            domain = next(entry[3] for entry in chain if entry[2] == flop["clock"]) \
                if any(entry[2] == flop["clock"] for entry in chain) else "axi_clk"
        slots = []
        for index in range(1, len(chain)):
            before, after = chain[index - 1], chain[index]
            if before[1] == "lockup" or after[1] == "lockup":
                continue
            if before[3] != domain or after[3] != domain:
                continue
            added = distance(positions[before[2]], place) + distance(place, positions[after[2]]) \
                - distance(positions[before[2]], positions[after[2]])
            slots.append((added, index))
        if not slots:
            raise EcoError(f"chain {args.chain} has no {domain} part after its lockup latch")
        added, index = min(slots)
        after = chain[index][2]
        scan_in = scan_inputs.get(after, routed.instances[after][1]["SI"][0])
        enable = scan_enables.get(after, routed.instances[after][1]["SE"][0])
        if se_loads[enable] + 1 > SCAN_ENABLE_FANOUT:
            raise EcoError(f"scan enable net {enable} would drive {se_loads[enable] + 1} pins")
        se_loads[enable] += 1
        chain.insert(index, [args.chain, "new", cell, domain])
        scan_inputs[cell] = scan_in
        scan_enables[cell] = enable
        scan_inputs[after] = net_of[name]
        connections.extend([(cell, "CLK", clock_net), (cell, "D", net_of[flop["data"]]),
                            (cell, "SI", scan_in), (cell, "SE", enable), (cell, "QN", net_of[name]),
                            (after, "SI", net_of[name])])
        inserted.append((name, cell, clock_net, after, enable, added))
    for instance, pin, source in rewires:
        connections.append((instance, pin, net_of[source]))

    # PATCHED NETLIST
    instances = {name: (master, {pin: list(nets) for pin, nets in pins.items()})
                 for name, (master, pins) in routed.instances.items() if library.get(master) is not None}
    for instance, pin, net in connections:
        instances[instance][1][pin] = [net]
    patched = PatchedNetlist(routed, instances)

    # SIMULATION AGAINST THE PATCHED SYNTHESIS
    # Every compared point of the new synthesis must equal the patched netlist's over the random
    # patterns, the spare flops standing for the registers whose names they take.
    renamed = {choice[name][0]: flops[name]["register"] for name in flops}
    new = Model(synth, library)
    model = RenamedModel(patched, library, renamed)
    new_points = sinks(new)
    old_points = sinks(model)
    for cell, register in renamed.items():
        old_points["reg:" + register] = old_points.pop("reg:" + cell)
    mismatches = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            mismatches.append(f"{point} has no place in the patched netlist")
        elif new.value(net) != model.value(old_points[point]):
            mismatches.append(f"{point} differs from the patched synthesis")
    if mismatches:
        raise EcoError(f"{len(mismatches)} points differ, first: " + "; ".join(mismatches[:5]))

    # OUTPUTS
    used = sorted((choice[name][0], name) for name in list(gates) + list(flops))
    groups = sorted({choice[name][3] for name in choice})
    touched = sorted({net for _, _, net in connections if constant(net) is None}
                     | {routed.instances[instance][1][pin][0] for instance, pin, _ in connections
                        if pin in routed.instances[instance][1]})
    write_patch(args.patch, gates, flops, connections, touched)
    write_chains(args.chains_out, chains)
    with open(args.used, "w") as handle:
        handle.write(f"# Spare cells used by the metal-only ECO, written by scripts/metal_eco.py from "
                     f"{args.gates}.\n")
        for cell, name in used:
            handle.write(f"{cell} {name}\n")
    write_netlist(args.netlist, routed, instances)
    with open(args.renamed, "w") as handle:
        handle.write("# Spare flops and the registers of the patched RTL that they implement, written by "
                     "scripts/metal_eco.py.\n")
        for cell, register in sorted(renamed.items()):
            handle.write(f"{cell} {verilog_name(register).strip()}\n")

    kinds = defaultdict(int)
    for name in choice:
        kinds[choice[name][2]] += 1
    with open(args.report, "w") as handle:
        handle.write(f"points compared {len(new_points)}, all equal over the patterns\n")
        handle.write(f"gates {len(gates)}, flops {len(flops)}, rewired pins {len(rewires)}\n")
        handle.write("spares used " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + "\n")
        handle.write(f"groups used {len(groups)}: {' '.join(str(group) for group in groups)}\n")
        handle.write(f"wire estimate {length:.1f} um\n")
        handle.write(f"nets touched {len(touched)}\n")
        for name, cell, clock_net, after, enable, added in inserted:
            handle.write(f"flop {name} on {cell}, clock {clock_net}, chain {args.chain} ahead of {after}, "
                         f"scan enable {enable}, {added:.1f} um more chain wire\n")
        for name in list(order) + sorted(flops):
            cell, pins, cell_kind, group = choice[name]
            handle.write(f"cell {name} {cell} at {positions[cell][0]:.2f} {positions[cell][1]:.2f}\n")
    with open(args.report) as handle:
        print("".join(line for line in handle if not line.startswith("cell ")), end="")
    return 0


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class PatchedNetlist:
    def __init__(self, routed, instances):
        self.inputs = routed.inputs
        self.outputs = routed.outputs
        self.instances = instances


class RenamedModel(Model):
    def __init__(self, netlist, library, renamed):
        self.renamed = renamed
        super().__init__(netlist, library)

    def cut_value(self, instance, pin):
        if instance in self.renamed and self.kind(instance) == "flop":
            state = group_bit(self.renamed[instance])
            return (~state & MASK) if pin == "QN" else state
        return super().cut_value(instance, pin)


def read_chain_report(path):
    chains = defaultdict(list)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4 or not fields[0].isdigit():
                raise EcoError(f"{path}:{number}: unparsed line '{line.strip()}'")
            chains[int(fields[0])].append([int(fields[0]), "lockup" if fields[1] == "lockup" else "flop",
                                           fields[2], fields[3]])
    return chains


def write_chains(path, chains):
    with open(path, "w") as handle:
        for chain in sorted(chains):
            position = 0
            for number, kind, name, clock in chains[chain]:
                if kind == "lockup":
                    handle.write(f"{number} lockup {name} {clock}\n")
                else:
                    handle.write(f"{number} {position} {name} {clock}\n")
                    position += 1


def write_patch(path, gates, flops, connections, touched):
    with open(path, "w") as handle:
        handle.write("# Generated by scripts/metal_eco.py; do not edit.\n")
        handle.write("set eco_new_nets {\n")
        for name in list(gates) + sorted(flops):
            handle.write(f"  {tcl_word('eco_' + name)}\n")
        handle.write("}\nset eco_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"  {{{tcl_word(instance)} {pin} {tcl_word(net)}}}\n")
        handle.write("}\nset eco_touched_nets {\n")
        for net in touched:
            handle.write(f"  {tcl_word(net)}\n")
        handle.write("}\n")


def write_netlist(path, routed, instances):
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
        handle.write("// Generated by scripts/metal_eco.py for the formal check; do not edit.\n")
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
