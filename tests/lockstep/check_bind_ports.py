#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from rename_modules import ports, source, strip_comments  # noqa: E402

CHECK = re.compile(r'\bcheck\s*\(\s*"(\w+)"\s*,\s*ref_(\w+)\s*,\s*(\w+)\s*,')
PARAMETER = re.compile(r"\bparameter\s+(?:int\s+)?(\w+)\s*=\s*([^,;)\n]+?)\s*(?=[,;)\n])")


def fail(message):
    sys.exit(f"check_bind_ports: {message}")


def parameters(path, module):
    header = re.search(rf"^\s*module\s+{module}\s*#\s*\((.*?)\)\s*\(", strip_comments(source(path)), re.MULTILINE | re.DOTALL)
    if not header:
        return {}
    found = dict(PARAMETER.findall(header.group(1)))
    if not found:
        fail(f"{path}: parameters of module {module} not understood")
    return found


def main():
    parser = argparse.ArgumentParser(description="Hold a bound lockstep checker to the ports of the top that it is bound to.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--top-file", required=True, type=Path, action="append",
                        help="a source of the top; every one must have the checker's ports")
    parser.add_argument("--checker", required=True, help="module name of the checker")
    parser.add_argument("checker_file", type=Path)
    args = parser.parse_args()

    # PORTS
    # The checker only observes, so every port of the top is one of its inputs, in the same order.
    # Widths and parameter defaults are held here, because the bind cannot pass the parameters on
    # and Verilator only warns where a bound port is wider or narrower.
    actual = ports(args.checker_file, args.checker)
    if driven := [name for direction, _, name in actual if direction != "input"]:
        fail(f"{args.checker_file}: {args.checker} must take every port as an input, not {', '.join(driven)}")
    observed = [(width, name) for _, width, name in actual]
    settings = parameters(args.checker_file, args.checker)
    for top_file in args.top_file:
        if parameters(top_file, args.top) != settings:
            fail(f"{args.checker_file}: the parameters of {args.checker} differ from {top_file}: "
                 f"{settings} against {parameters(top_file, args.top)}")
        expected = [(width, name) for _, width, name in ports(top_file, args.top)]
        if expected != observed:
            missing = [port for port in expected if port not in observed]
            extra = [port for port in observed if port not in expected]
            fail(f"{args.checker_file} ports differ from {top_file}: missing {missing}, extra {extra}, or out of order")

    # COMPARES
    code = strip_comments(source(args.checker_file))
    compared = set()
    for name, ref_name, design_name in CHECK.findall(code):
        if not name == ref_name == design_name:
            fail(f"{args.checker_file}: the check of {name} compares ref_{ref_name} with {design_name}")
        compared.add(name)
    outputs = {name for direction, _, name in ports(args.top_file[0], args.top) if direction != "input"}
    if outputs - compared:
        fail(f"{args.checker_file} does not compare {', '.join(sorted(outputs - compared))}")
    if compared - outputs:
        fail(f"{args.checker_file} compares {', '.join(sorted(compared - outputs))}, which are not outputs")

    # BINDING
    binds = re.findall(rf"^\s*bind\s+(\w+)\s+{args.checker}\b", code, re.MULTILINE)
    if binds != [args.top]:
        fail(f"{args.checker_file} must bind {args.checker} to {args.top} once; found {binds or 'none'}")
    print(f"{args.checker_file}: {len(actual)} ports as in {', '.join(map(str, args.top_file))}, "
          f"{len(outputs)} outputs compared, bound to {args.top}")


if __name__ == "__main__":
    main()
