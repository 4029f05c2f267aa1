#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TITLE = re.compile(r"^(?P<check>setup|hold) at the ports, \S+ view ")
HEADER = re.compile(r"^group\s+side\s+ports\s+\|")
ROW = re.compile(
    r"^(?P<group>\S+)\s+(?P<side>input|output)\s+(?P<ports>\d+)\s+\|"
    r"\s+(?P<view_timed>\d+)\s+(?P<view>\S+)\s+(?P<origin>\S+)\s+(?P<view_port>\S+)\s+\|"
    r"\s+(?P<signoff_timed>\d+)\s+(?P<signoff>\S+)\s+(?P<signoff_port>\S+)\s+\|"
    r"\s+(?P<difference>\S+)$"
)


def read_rows(text, check):
    lines = text.splitlines()
    title = TITLE.match(lines[0]) if lines else None
    if not title:
        raise ValueError("no title line naming the check and the view")
    if title["check"] != check:
        raise ValueError(f"the table compares {title['check']}, not {check}")
    starts = [number for number, line in enumerate(lines) if HEADER.match(line)]
    if len(starts) != 1:
        raise ValueError(f"expected one table header, found {len(starts)}")
    rows = []
    for line in lines[starts[0] + 1:]:
        if not line.strip():
            break
        match = ROW.match(line)
        if not match:
            raise ValueError(f"cannot read '{line}'")
        rows.append(match.groupdict())
    if not rows:
        raise ValueError("the table has no port group")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Judge a view's slack at the ports against sign-off.")
    parser.add_argument("report", type=Path, help="table written by scripts/view_hold_compare.tcl")
    parser.add_argument("--check", choices=("setup", "hold"), required=True, help="check that the table compares")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="ps by which the view may read more slack than sign-off")
    args = parser.parse_args()
    label = f"view {args.check}"

    try:
        rows = read_rows(args.report.read_text(), args.check)
    except (OSError, ValueError) as error:
        print(f"{label}: FAILED, {args.report}: {error}")
        return 1

    failed = 0
    for row in rows:
        group = f"{row['group']} {row['side']}"
        if row["difference"] == "-":
            print(f"{label}: {group}: FAILED, no figure from the view or from sign-off")
            failed += 1
            continue
        difference = float(row["difference"])
        if difference > args.tolerance:
            print(f"{label}: {group}: FAILED, view {difference:+.1f} ps against sign-off at {row['view_port']}")
            failed += 1
        else:
            print(f"{label}: {group}: view {difference:+.1f} ps against sign-off")
    print(f"{label}: {len(rows) - failed} passed, {failed} failed "
          f"(at most {args.tolerance:.1f} ps more slack than sign-off)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
