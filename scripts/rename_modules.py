#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

KEYWORDS = {
    "always", "always_comb", "always_ff", "always_latch", "assert", "assign", "assume", "automatic",
    "begin", "case", "casex", "casez", "cover", "default", "disable", "do", "else", "end", "endcase",
    "endfunction", "endgenerate", "endmodule", "endtask", "for", "foreach", "forever", "function",
    "generate", "genvar", "if", "initial", "inout", "input", "int", "integer", "localparam", "logic",
    "module", "output", "parameter", "posedge", "negedge", "priority", "property", "reg", "repeat",
    "return", "task", "typedef", "unique", "unique0", "var", "void", "while", "wire",
}

MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:#\s*\(|[A-Za-z_]\w*\s*\()", re.MULTILINE)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire)?\s*((?:\[[^\]]*\]\s*)*)([A-Za-z_]\w*)\s*,?\s*$")
CHECK = re.compile(r'\bcheck\s*\(\s*"(\w+)"\s*,\s*ref_(\w+)\s*,\s*new_(\w+)\s*,')


def fail(message):
    sys.exit(f"rename_modules: {message}")


def source(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    return path.read_text()


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def declared(path):
    names = MODULE.findall(strip_comments(source(path)))
    if not names:
        fail(f"{path} declares no module")
    return names


def instantiated(text):
    return {name for name in INSTANCE.findall(strip_comments(text)) if name not in KEYWORDS}


def ports(path, module):
    header = re.search(rf"^\s*module\s+{module}\b(.*?)\);", strip_comments(source(path)), re.MULTILINE | re.DOTALL)
    if not header:
        fail(f"{path} has no header of module {module}")
    found = []
    for line in header.group(1).splitlines():
        match = PORT.match(line)
        if match:
            found.append((match.group(1), re.sub(r"\s+", "", match.group(2)), match.group(3)))
        elif re.search(r"\b(input|output|inout)\b", line):
            fail(f"{path}: port line not understood: {line.strip()}")
    if not found:
        fail(f"{path}: module {module} has no ports")
    return found


# The wrapper must declare the top's ports in the same order and with the same
# widths, and compare every output of the two copies.
def check_wrapper(top_file, top, wrapper):
    expected = ports(top_file, top)
    actual = ports(wrapper, top)
    if expected != actual:
        missing = [port for port in expected if port not in actual]
        extra = [port for port in actual if port not in expected]
        fail(f"{wrapper} ports differ from {top_file}: missing {missing}, extra {extra}")

    compared = set()
    for name, ref_name, new_name in CHECK.findall(strip_comments(source(wrapper))):
        if not name == ref_name == new_name:
            fail(f"{wrapper}: the check of {name} compares ref_{ref_name} with new_{new_name}")
        compared.add(name)
    outputs = {name for direction, _, name in expected if direction != "input"}
    if outputs - compared:
        fail(f"{wrapper} does not compare {', '.join(sorted(outputs - compared))}")
    if compared - outputs:
        fail(f"{wrapper} compares {', '.join(sorted(compared - outputs))}, which are not outputs")
    print(f"{wrapper}: {len(expected)} ports as in {top_file}, {len(outputs)} outputs compared")


def main():
    parser = argparse.ArgumentParser(description="Copy RTL files with every module they declare renamed by a prefix.")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--shared", type=Path, action="append", default=[],
                        help="model file whose modules keep their names")
    parser.add_argument("--wrapper", type=Path, help="lockstep wrapper to hold to the top's ports")
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    # DECLARED AND SHARED NAMES
    owner = {}
    for path in args.files:
        for name in declared(path):
            if name in owner:
                fail(f"module {name} is declared in {owner[name]} and {path}")
            owner[name] = path
    shared = {name for path in args.shared for name in declared(path)}
    if args.top not in owner:
        fail(f"top module {args.top} is not declared in the files given")
    if shared & owner.keys():
        fail(f"declared both in the RTL and in a shared model: {', '.join(sorted(shared & owner.keys()))}")

    # RENAME
    # Every whole-word use is renamed, comments and strings included, so that
    # no reference can keep the old name.
    word = re.compile(r"\b(" + "|".join(sorted(owner, key=len, reverse=True)) + r")\b")
    args.out.mkdir(parents=True, exist_ok=True)
    for path in args.files:
        text = source(path)
        unknown = instantiated(text) - owner.keys() - shared
        if unknown:
            fail(f"{path} instantiates {', '.join(sorted(unknown))}, declared neither in the RTL nor in a shared model")
        origin = f"// Generated by scripts/rename_modules.py --prefix {args.prefix} from {path}\n"
        (args.out / path.name).write_text(origin + word.sub(lambda match: args.prefix + match.group(1), text))
    print(f"{args.out}: {len(args.files)} files, {len(owner)} modules renamed with {args.prefix}, "
          f"shared {', '.join(sorted(shared)) or 'none'}")

    if args.wrapper:
        check_wrapper(owner[args.top], args.top, args.wrapper)


if __name__ == "__main__":
    main()
