import argparse
import re
import sys
from pathlib import Path


def read(path):
    return Path(path).read_text()


# NAMES IN EACH VIEW
def lef_names(path):
    text = read(path)
    names = re.findall(r"^MACRO\s+(\S+)\s*$", text, re.M)
    ends = [name for name in re.findall(r"^END\s+(\S+)\s*$", text, re.M) if not name.isupper()]
    foreign = re.findall(r"^\s+FOREIGN\s+(\S+)", text, re.M)
    return names + ends + foreign


def liberty_names(path):
    text = read(path)
    libraries = re.findall(r"^\s*library\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    cells = re.findall(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", text, re.M)
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    return cells, libraries[0]


def verilog_tops(path):
    text = read(path)
    modules = re.findall(r"^\s*module\s+(\S+?)\s*\(", text, re.M)
    instantiated = set()
    for module in modules:
        if re.search(rf"^\s*{re.escape(module)}\s+\S+\s*\(", text, re.M):
            instantiated.add(module)
    return [module for module in modules if module not in instantiated]


def spef_names(path):
    with open(path) as handle:
        for number, line in enumerate(handle):
            match = re.match(r'^\*DESIGN\s+"([^"]*)"', line)
            if match:
                return [match.group(1)]
            if number > 50:
                break
    return []


def gds_tops(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.top_cells()]


# PINS OF AN ABSTRACT
def lef_pins(path):
    """Pins in file order, each with direction, use and the centre of its first shape."""
    pins = []
    current = None
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) == 2:
            current = {"name": words[1], "direction": None, "use": None, "centre": None}
            pins.append(current)
        elif current is not None and words[0] == "DIRECTION":
            current["direction"] = words[1]
        elif current is not None and words[0] == "USE":
            current["use"] = words[1]
        elif current is not None and words[0] == "RECT" and current["centre"] is None:
            values = [word for word in words[1:] if word != ";"]
            if values[0] == "MASK":
                values = values[2:]
            x1, y1, x2, y2 = (float(value) for value in values[:4])
            current["centre"] = ((x1 + x2) / 2, (y1 + y2) / 2)
        elif current is not None and words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
            current = None
    return pins


def signal_order(pins):
    """Signal pins along the south edge, west to east."""
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND") and pin["centre"] is not None]
    lowest = min(pin["centre"][1] for pin in signals)
    south = [pin for pin in signals if pin["centre"][1] - lowest < 1.0]
    return [pin["name"] for pin in sorted(south, key=lambda pin: pin["centre"][0])]


def main():
    parser = argparse.ArgumentParser(description="Hold the hard macro's name equal across its views, "
                                     "and its abstract's pins and order to an earlier release's.")
    parser.add_argument("--name", required=True, help="the hard macro's name")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--verilog", action="append", default=[])
    parser.add_argument("--spef", action="append", default=[])
    parser.add_argument("--reference-lef", help="abstract whose pins and south-edge order must be kept")
    arguments = parser.parse_args()

    failures = []

    def judge(kind, path, names):
        shown = ", ".join(names) if names else "none"
        if names and all(name == arguments.name for name in names):
            print(f"name {kind} {path}: {shown}")
        else:
            print(f"name {kind} {path}: FAILED, names {shown}, expected {arguments.name}")
            failures.append(path)

    views = [("lef", path, lef_names) for path in arguments.lef] \
        + [("gds", path, gds_tops) for path in arguments.gds] \
        + [("netlist", path, verilog_tops) for path in arguments.verilog] \
        + [("spef", path, spef_names) for path in arguments.spef]
    for kind, path, reader in views:
        try:
            judge(kind, path, reader(path))
        except Exception as error:
            print(f"name {kind} {path}: FAILED, cannot read it ({error})")
            failures.append(path)
    for path in arguments.liberty:
        try:
            cells, library = liberty_names(path)
        except Exception as error:
            print(f"name liberty {path}: FAILED, cannot read it ({error})")
            failures.append(path)
            continue
        judge("liberty", path, cells)
        if not library.startswith(arguments.name + "_"):
            print(f"name liberty {path}: FAILED, library {library} is not named after {arguments.name}")
            failures.append(path)
    if not views and not arguments.liberty:
        print("check_view_names: no view given")
        return 1

    if arguments.reference_lef:
        for path in arguments.lef:
            try:
                reference = lef_pins(arguments.reference_lef)
                pins = lef_pins(path)
                order = signal_order(pins)
                reference_order = signal_order(reference)
            except Exception as error:
                print(f"pins {path}: FAILED, cannot read the pins ({error})")
                failures.append(path)
                continue
            listed = [(pin["name"], pin["direction"], pin["use"]) for pin in pins]
            expected = [(pin["name"], pin["direction"], pin["use"]) for pin in reference]
            if listed != expected:
                first = next((index for index, (a, b) in enumerate(zip(listed, expected)) if a != b),
                             min(len(listed), len(expected)))
                print(f"pins {path}: FAILED, {len(listed)} pins against {len(expected)} in "
                      f"{arguments.reference_lef}, first difference at pin {first + 1}")
                failures.append(path)
            elif order != reference_order:
                first = next((index for index, (a, b) in enumerate(zip(order, reference_order)) if a != b),
                             min(len(order), len(reference_order)))
                print(f"pins {path}: FAILED, south-edge order differs from {arguments.reference_lef} "
                      f"at position {first + 1} of {len(order)}")
                failures.append(path)
            else:
                print(f"pins {path}: {len(listed)} pins as in {arguments.reference_lef}, "
                      f"{len(order)} on the south edge in the same order")

    if failures:
        print(f"check_view_names: {len(failures)} views FAILED")
        return 1
    print(f"check_view_names: every view names {arguments.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
