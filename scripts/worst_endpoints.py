#!/usr/bin/env python3
"""List the worst endpoints of a sign-off timing run, with the unit of each end."""
import argparse
import re
import sys

UNITS = [
    (r"^u_input\.|^u_multiply\.", "input"),
    (r"^u_checksum\.", "checksum"),
    (r"^u_scatter\.", "scatter"),
    (r"^u_tile\.g_bank\[(\d+)\]", "bank"),
    (r"^u_tile\.u_drain\.", "drain"),
    (r"^u_csr\.|^u_pass_control\.|^u_core_reset\.|^u_axi_reset\.", "control"),
    (r"^scan_lockup_", "scan"),
]


def unit_of(pin):
    for pattern, unit in UNITS:
        match = re.match(pattern, pin)
        if match:
            return f"{unit} {match.group(1)}" if match.groups() else unit
    if "/" not in pin:
        return "port"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="sta.tsv of one mode and corner")
    parser.add_argument("--side", choices=["max", "min"], required=True)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--start-unit", help="keep paths that start in this unit only")
    parser.add_argument("--end-unit", help="keep paths that end in this unit only")
    args = parser.parse_args()

    rows = []
    try:
        with open(args.table) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] != "slack" or fields[1] != args.side:
                    continue
                if len(fields) < 7:
                    sys.exit(f"{args.table}:{number}: cannot read slack line: {line.strip()}")
                if args.start_unit and unit_of(fields[6]).split()[0] != args.start_unit:
                    continue
                if args.end_unit and unit_of(fields[5]).split()[0] != args.end_unit:
                    continue
                rows.append((float(fields[4]), fields[2], fields[5], fields[6]))
    except OSError as error:
        sys.exit(f"cannot read {args.table}: {error}")
    if not rows:
        sys.exit(f"{args.table}: no {args.side} slack lines")

    rows.sort()
    print(f"{'slack ps':>9}  {'check':8}  {'from':12} {'to':12} endpoint (startpoint)")
    for slack, check, endpoint, startpoint in rows[:args.count]:
        print(f"{slack * 1000:9.1f}  {check:8}  {unit_of(startpoint):12} {unit_of(endpoint):12} "
              f"{endpoint} ({startpoint})")


if __name__ == "__main__":
    main()
