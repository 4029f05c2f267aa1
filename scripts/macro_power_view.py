#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def strip_groups(text, name):
    out = []
    position = 0
    pattern = re.compile(rf"\b{name}\s*\([^)]*\)\s*{{")
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        line_start = text.rfind("\n", 0, match.start()) + 1
        out.append(text[position:line_start])
        depth = 1
        index = match.end()
        while depth:
            if index >= len(text):
                raise SystemExit(f"unbalanced braces after {name} at offset {match.start()}")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        line_end = text.find("\n", index)
        position = len(text) if line_end < 0 else line_end + 1
    return "".join(out)


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    groups = len(re.findall(r"\binternal_power\s*\(", text))
    if groups == 0:
        raise SystemExit(f"{source}: no internal_power group found")
    # The limits count each SRAM at a fixed power, so its view must add none of its own.
    stripped = strip_groups(text, "internal_power")
    if re.search(r"\binternal_power\s*\(", stripped) or stripped.count("{") != stripped.count("}"):
        raise SystemExit(f"{source}: internal power not removed cleanly")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(stripped)
    print(f"{target}: removed {groups} internal_power groups")


if __name__ == "__main__":
    main()
