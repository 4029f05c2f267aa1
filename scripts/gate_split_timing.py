#!/usr/bin/env python3
"""Setup and hold slack by path class, from the corner tables of scripts/gate_split_timing.tcl."""
import argparse
import re
import sys
from collections import defaultdict

TOLERANCE_PS = 0.01
SIDES = {"max": "setup", "min": "hold"}
UNIT = re.compile(r"g_(?:bank|arbiter)\[(\d+)\]")


class Failure(Exception):
    pass


def read_classes(path):
    """(name, start, end, pin, title) in table order, with groups expanded."""
    groups = []
    classes = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"^\s*(#|$)", line):
                continue
            fields = line.split()
            for name, pattern in groups:
                fields = [field.replace("{" + name + "}", pattern) for field in fields]
            if fields[0] == "group" and len(fields) == 3:
                groups.append((fields[1], fields[2]))
            elif fields[0] == "class" and len(fields) >= 6:
                classes.append((fields[1], fields[2], fields[3], fields[4], " ".join(fields[5:])))
            else:
                raise Failure(f"{path}:{number}: cannot read the line")
            unknown = re.search(r"\{[a-z0-9_]+\}", " ".join(fields[1:5]))
            if unknown:
                raise Failure(f"{path}:{number}: no group {unknown.group(0)} above")
    if not classes:
        raise Failure(f"{path} has no class")
    return classes


def split_end(name):
    instance, _, pin = name.rpartition("/")
    return (instance, pin) if instance else (name, "")


def class_of(classes, start, end):
    instance, pin = split_end(end)
    for name, start_pattern, end_pattern, pin_pattern, _ in classes:
        if start_pattern != "any" and not re.search(start_pattern, start):
            continue
        if end_pattern != "any" and not re.search(end_pattern, instance):
            continue
        if pin_pattern != "any" and not re.fullmatch(pin_pattern, pin):
            continue
        return name
    return None


FIELDS = {"corner": 2, "clock": 3, "endpoint": 7, "class": 4, "path": 9, "clock_path": 15, "end": 1}


def read_table(path):
    table = {"clocks": {}, "endpoints": {}, "classes": [], "paths": [], "clock_paths": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended or FIELDS.get(kind) != len(fields):
                raise Failure(f"{path}:{number}: cannot read the line")
            if kind == "corner":
                table["corner"] = fields[1]
            elif kind == "clock":
                table["clocks"][fields[1]] = float(fields[2])
            elif kind == "endpoint":
                side, slack, end, start, launch, capture = fields[1:]
                table["endpoints"][(side, end)] = (float(slack), start, launch, capture)
            elif kind == "class":
                table["classes"].append(fields[1])
            elif kind == "path":
                name, side, slack, start, end, logic, buffers, pairs = fields[1:]
                table["paths"].append((name, side, float(slack), start, end, int(logic), int(buffers), int(pairs)))
            elif kind == "clock_path":
                table["clock_paths"][(fields[1], fields[2])] = fields[3:]
            else:
                ended = True
    if not ended:
        raise Failure(f"{path}: the table stops before its end line")
    return table


def read_signoff(path):
    """Sign-off's worst slack in ps by (side, endpoint), and its clock periods in ps."""
    slacks = {}
    clocks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                slacks[(fields[1], fields[5])] = float(fields[4]) * 1000.0
            elif fields[0] == "clock":
                clocks[fields[1]] = float(fields[2]) * 1000.0
    if not slacks or not clocks:
        raise Failure(f"{path} holds no slack or no clock")
    return slacks, clocks


def compare(table, signoff_path):
    """Largest difference in ps from sign-off's list; fails on any endpoint not in both."""
    slacks, clocks = read_signoff(signoff_path)
    for clock, period in clocks.items():
        if abs(table["clocks"].get(clock, -1.0) - period) > TOLERANCE_PS:
            raise Failure(f"{table['corner']}: clock {clock} is timed at {table['clocks'].get(clock)} ps, sign-off at {period:.3f} ps")
    ours = set(table["endpoints"])
    theirs = set(slacks)
    if ours != theirs:
        missing = sorted(theirs - ours)[:3]
        extra = sorted(ours - theirs)[:3]
        raise Failure(f"{table['corner']}: endpoints differ from sign-off's (missing {missing}, extra {extra})")
    largest = 0.0
    for key, (slack, *_) in table["endpoints"].items():
        difference = abs(slack - slacks[key])
        if difference > TOLERANCE_PS:
            raise Failure(f"{table['corner']}: {SIDES[key[0]]} slack at {key[1]} is {slack:.3f} ps, sign-off has {slacks[key]:.3f} ps")
        largest = max(largest, difference)
    return largest


def check_paths(table, classes):
    """Every class path is of its own class, and every endpoint's worst path of a class is in it."""
    names = [entry[0] for entry in classes]
    if table["classes"] != names:
        raise Failure(f"{table['corner']}: the table's classes {table['classes']} are not those of the class file")
    listed = {}
    for name, side, slack, start, end, *_ in table["paths"]:
        owner = class_of(classes, start, end)
        if owner != name:
            raise Failure(f"{table['corner']}: {start} -> {end} came from class {name} but belongs to {owner}")
        listed[(name, side, end)] = slack
    for (side, end), (slack, start, _, _) in table["endpoints"].items():
        owner = class_of(classes, start, end)
        if owner is not None and abs(listed.get((owner, side, end), float("inf")) - slack) > TOLERANCE_PS:
            raise Failure(f"{table['corner']}: the worst {SIDES[side]} path into {end} is of class {owner} but not listed there")


def other_paths(table, classes, side):
    return sorted((slack, start, end) for (path_side, end), (slack, start, _, _) in table["endpoints"].items()
                  if path_side == side and class_of(classes, start, end) is None)


def short(name):
    return re.sub(r"\$_[A-Z0-9_]+_", "", name)


def below(slacks, bins):
    return [sum(1 for slack in slacks if slack < limit) for limit in bins]


def class_rows(table, classes, side):
    rows = defaultdict(list)
    for name, path_side, slack, start, end, logic, buffers, pairs in table["paths"]:
        if path_side == side:
            rows[name].append((slack, start, end, logic, buffers, pairs))
    return [(entry, sorted(rows[entry[0]])) for entry in classes]


def setup_section(table, classes, bins, limit):
    lines = [f"Setup at {table['corner']}, worst path into each endpoint from the class's own starts. Pairs are",
             "start and end registers joined by logic, counted from the netlist.", ""]
    header = f"{'class':<18} {'endpoints':>9} {'pairs':>7} {'worst ps':>9}" + "".join(f" {'<' + str(b):>6}" for b in bins) + "  worst path"
    lines.append(header)
    for (name, *_, title), rows in class_rows(table, classes, "max"):
        if not rows:
            lines.append(f"{name:<18} {0:>9}")
            continue
        slacks = [row[0] for row in rows]
        counts = "".join(f" {count:>6}" for count in below(slacks, bins))
        worst = rows[0]
        lines.append(f"{name:<18} {len(rows):>9} {sum(row[5] for row in rows):>7} {worst[0]:>9.1f}{counts}  "
                     f"{short(worst[1])} -> {short(worst[2])}")
    other = other_paths(table, classes, "max")
    if other:
        counts = "".join(f" {count:>6}" for count in below([row[0] for row in other], bins))
        lines.append(f"{'other':<18} {len(other):>9} {'':>7} {other[0][0]:>9.1f}{counts}  {short(other[0][1])} -> {short(other[0][2])}")
    else:
        lines.append(f"{'other':<18} {0:>9}")
    lines += ["", *bank_matrix(table, classes, "max"), "", *other_units(other, "setup", limit)]
    return lines


def hold_section(table, classes, bins):
    lines = [f"Hold at {table['corner']}. Wire-only links have no cell on the data path but buffers and inverters;",
             "the logic column gives the fewest and most logic cells on the class's worst paths.", ""]
    label = "".join(f" {'<' + str(b):>5}" for b in bins)
    lines.append(f"{'class':<18} {'endpoints':>9} {'worst ps':>9}{label}  {'logic':>5}  {'wire-only':>9} {'worst ps':>9}{label}")
    for (name, *_), rows in class_rows(table, classes, "min"):
        if not rows:
            lines.append(f"{name:<18} {0:>9}")
            continue
        slacks = [row[0] for row in rows]
        logic = [row[3] for row in rows]
        wires = [row[0] for row in rows if row[3] == 0]
        text = f"{name:<18} {len(rows):>9} {slacks[0]:>9.1f}" + "".join(f" {count:>5}" for count in below(slacks, bins))
        text += f"  {str(min(logic)) + '-' + str(max(logic)):>5}  {len(wires):>9}"
        if wires:
            text += f" {min(wires):>9.1f}" + "".join(f" {count:>5}" for count in below(wires, bins))
        lines.append(text)
    other = other_paths(table, classes, "min")
    text = f"{'other':<18} {len(other):>9}"
    if other:
        text += f" {other[0][0]:>9.1f}" + "".join(f" {count:>5}" for count in below([row[0] for row in other], bins))
    lines += [text, "", *bank_matrix(table, classes, "min")]
    return lines


def bank_matrix(table, classes, side):
    """Worst slack of each bank-indexed class by bank (the queue of the same index for X1)."""
    worst = defaultdict(dict)
    for name, path_side, slack, start, end, *_ in table["paths"]:
        unit = UNIT.search(end)
        if path_side == side and unit and name != "scan_links":
            bank = int(unit.group(1))
            worst[name][bank] = min(slack, worst[name].get(bank, slack))
    banks = sorted({bank for units in worst.values() for bank in units})
    lines = [f"{SIDES[side].capitalize()} at {table['corner']}, worst ps by bank of the endpoint:",
             f"{'class':<18}" + "".join(f" {bank:>7}" for bank in banks)]
    for name, *_ in classes:
        if name in worst:
            lines.append(f"{name:<18}" + "".join(f" {worst[name].get(bank, float('nan')):>7.1f}" for bank in banks))
    return lines


def other_units(other, check, limit):
    """Other endpoints by the unit of their end, with the worst few."""
    units = defaultdict(list)
    for slack, start, end in other:
        match = re.match(r"^(u_[a-z_]+(?:\.g_bank\[\d+\]\.u_bank|\.u_drain|\.g_arbiter\[\d+\]\.u_queue)?)", end)
        units[re.sub(r"\[\d+\]", "[*]", match.group(1)) if match else "ports"].append((slack, start, end))
    lines = [f"Other {check} endpoints by unit:"]
    for unit, rows in sorted(units.items(), key=lambda item: min(item[1])[0]):
        lines.append(f"  {unit:<32} {len(rows):>6} {min(rows)[0]:>9.1f}")
    lines += ["", f"Worst other {check} paths:"]
    lines += [f"  {slack:>9.1f}  {short(start)} -> {short(end)}" for slack, start, end in other[:limit]]
    return lines


def clock_section(tables, classes):
    lines = ["Clock paths of each class's worst path: clock arrival at the launch and capture register",
             "pins (late and early for setup, early and late for hold), the tree cells (buffers and clock",
             "gates) that both clock paths share, and the pessimism removed for the shared part. Where",
             "the paths share a clock gate, the last column gives the pessimism that would be removed if",
             "they parted above it, at the gate's clock driver.", ""]
    lines.append(f"{'class':<18} {'check':<8} {'slack ps':>9} {'launch ps':>10} {'capture ps':>11} {'shared':>6} "
                 f"{'of launch':>9} {'of capture':>10} {'removed ps':>10}  {'last shared cell':<28} {'above gate ps':>13}")
    for table, side in tables:
        for name, *_ in classes:
            record = table["clock_paths"].get((name, side))
            if record is None:
                continue
            slack, start, end, launch, capture, removed, common, launch_cells, capture_cells, branch, gate, above = record
            above = f"{float(above):.1f}" if above != "-" else "-"
            lines.append(f"{name:<18} {SIDES[side] + ' ' + table['corner']:<8} {float(slack):>9.1f} {float(launch):>10.1f} "
                         f"{float(capture):>11.1f} {common:>6} {launch_cells:>9} {capture_cells:>10} {float(removed):>10.1f}  "
                         f"{branch:<28} {above:>13}")
    return lines


def worst_paths(table, classes, side, limit):
    lines = [f"Worst {SIDES[side]} paths at {table['corner']} by class (logic cells, buffers and inverters):"]
    for (name, *_, title), rows in class_rows(table, classes, side):
        lines.append(f"{name}: {title}")
        for slack, start, end, logic, buffers, _ in rows[:limit]:
            lines.append(f"  {slack:>9.1f}  {logic:>2} {buffers:>2}  {short(start)} -> {short(end)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("classes", help="the class file")
    parser.add_argument("tables", nargs="+", help="CORNER=TABLE, the output of scripts/gate_split_timing.tcl")
    parser.add_argument("--signoff", required=True, help="sign-off folder, whose timing/func/CORNER/sta.tsv is compared")
    parser.add_argument("--generated", required=True, help="first line of the report")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--setup-bins", default="50,100")
    parser.add_argument("--hold-bins", default="10,20,30")
    parser.add_argument("--limit", type=int, default=5, help="paths listed for each class")
    args = parser.parse_args()

    try:
        classes = read_classes(args.classes)
        tables = {}
        for item in args.tables:
            corner, _, path = item.partition("=")
            table = read_table(path)
            if table.get("corner") != corner:
                raise Failure(f"{path} is of corner {table.get('corner')}, not {corner}")
            table["difference"] = compare(table, f"{args.signoff}/timing/func/{corner}/sta.tsv")
            check_paths(table, classes)
            tables[corner] = table
        if args.setup_corner not in tables:
            raise Failure(f"no table of the setup corner {args.setup_corner}")
    except (OSError, ValueError, re.error, Failure) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    setup_bins = [float(value) for value in args.setup_bins.split(",")]
    hold_bins = [float(value) for value in args.hold_bins.split(",")]
    setup_bins = [int(value) if value.is_integer() else value for value in setup_bins]
    hold_bins = [int(value) if value.is_integer() else value for value in hold_bins]
    hold_corners = sorted(tables, key=lambda corner: corner != "FF")
    setup = tables[args.setup_corner]

    lines = [args.generated, ""]
    lines.append("Clock periods: " + ", ".join(f"{clock} {period:.2f} ps" for clock, period in setup["clocks"].items()) + ".")
    lines.append("Each corner was timed alone, as sign-off times it, and every endpoint's worst setup and hold")
    lines.append("slack was compared with sign-off's own list of that corner:")
    for corner, table in tables.items():
        setup_count = sum(1 for side, _ in table["endpoints"] if side == "max")
        hold_count = sum(1 for side, _ in table["endpoints"] if side == "min")
        lines.append(f"  {corner}: {setup_count} setup and {hold_count} hold endpoints, largest difference {table['difference']:.3f} ps")
    lines += ["", "1. SETUP BY CLASS", ""]
    lines += setup_section(setup, classes, setup_bins, args.limit)
    lines += ["", "2. HOLD BY CLASS"]
    for corner in hold_corners:
        lines += [""] + hold_section(tables[corner], classes, hold_bins)
    lines += ["", "3. CLOCK PATHS", ""]
    lines += clock_section([(setup, "max")] + [(tables[corner], "min") for corner in hold_corners], classes)
    lines += ["", "4. CLASSES", ""]
    lines += [f"{name:<18} {title}" for name, *_, title in classes]
    lines += ["", "5. WORST PATHS", ""]
    lines += worst_paths(setup, classes, "max", args.limit)
    for corner in hold_corners:
        lines += [""] + worst_paths(tables[corner], classes, "min", args.limit)
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
