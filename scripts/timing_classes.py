#!/usr/bin/env python3
"""Sort the negative setup endpoints of a timing list by class and capture clock.

The list is the tab-separated output of scripts/timing_list.tcl. Each endpoint goes to the
first class whose test matches; an endpoint that no class takes is an error, so that a new
kind of path cannot pass unlisted. Prints a summary table and then every endpoint by class.
"""
import argparse
import re
import sys
from collections import defaultdict

# (class, test on (startpoint, endpoint, launch clock, capture clock))
CLASSES = [
    ("between clk and axi_clk", lambda s, e, lc, cc: lc not in ("-", cc) and cc != "-"),
    ("SRAM read", lambda s, e, lc, cc: re.search(r"\.u_macro/", s) is not None),
    ("SRAM write and address", lambda s, e, lc, cc: re.search(r"\.u_macro/", e) is not None),
    ("port to gate enable", lambda s, e, lc, cc: "/" not in s and e.endswith("/ENA")),
    ("port to register", lambda s, e, lc, cc: "/" not in s),
    ("register to port", lambda s, e, lc, cc: "/" not in e),
    ("drain half-row sums", lambda s, e, lc, cc: ".u_drain.half_sums[" in e),
    ("drain clipped-byte count", lambda s, e, lc, cc: re.search(r"\.u_drain\.(half_counts|drain_count)\[", e) is not None),
    ("bank drain shift and clip", lambda s, e, lc, cc: re.search(r"\.u_(bank|slot)\.(drain_bytes|drain_flags|drain_count)\[", e) is not None),
    ("bank forward and add", lambda s, e, lc, cc: re.search(r"\.u_bank\.r[0-9]_", e) is not None),
    ("checksum first adder stage", lambda s, e, lc, cc: "u_checksum.c1_" in e),
    ("checksum camera sums", lambda s, e, lc, cc: re.search(r"u_checksum\.g_camera\[", e) is not None),
    ("multiplier partial products", lambda s, e, lc, cc: re.search(r"u_multiply\.g_lane\[", e) is not None),
    ("scatter gate enable", lambda s, e, lc, cc: e.startswith("u_scatter.") and e.endswith("/ENA")),
    ("slot to queue", lambda s, e, lc, cc: e.startswith("u_tile.") and "u_queue" in e),
    ("other gate enable", lambda s, e, lc, cc: e.endswith("/ENA")),
    ("scan link", lambda s, e, lc, cc: e.endswith("/SI")),
]

# With --pipeline, the queue, bank and drain slot registers are split by stage ahead of the
# drain's half sums.
QUEUE = r"u_scatter\.g_arbiter\[\d+\]\.u_queue\."
PIPELINE_CLASSES = [
    ("lane into bank queue", lambda s, e, lc, cc: re.search(QUEUE + r"g_entry\[\d+\]\.stored_q", e) is not None),
    ("queue into X1", lambda s, e, lc, cc: re.search(QUEUE + r"(x1_row|x1_products)\[", e) is not None),
    ("X1 into X2", lambda s, e, lc, cc: re.search(QUEUE + r"(x1_row|x1_products)\[", s) is not None
     and re.search(r"\.u_bank\.(x2_row|x2_products)\[", e) is not None),
    ("accumulate loop", lambda s, e, lc, cc: re.search(r"\.u_bank\.r2_result\[", e) is not None),
    ("drain word into slot sums and scaling",
     lambda s, e, lc, cc: re.search(r"\.u_slot\.(drain_sums|drain_bytes|drain_flags|drain_count)\[", e) is not None),
]

# Endpoints of no class above go by their unit; one in no unit has no class.
UNITS = [
    (r"^u_input\.", "input"),
    (r"^u_multiply\.", "multiplier"),
    (r"^u_checksum\.", "checksum"),
    (r"^u_scatter\.", "scatter"),
    (r"^u_tile\.g_bank\[\d+\]", "bank"),
    (r"^u_tile\.u_drain\.|^u_tile\.g_slot\[\d+\]", "drain"),
    (r"^u_csr\.|^u_pass_control\.|^u_core_reset\.|^u_axi_reset\.", "control"),
    (r"^u_tile\.", "tile"),
    (r"^scan_lockup_", "scan"),
]


def short(pin):
    """The register or cell name without the synthesis suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_", "", pin)


def classify(start, end, launch, capture, classes=CLASSES):
    for name, test in classes:
        if test(start, end, launch, capture):
            return name
    for pattern, unit in UNITS:
        if re.match(pattern, end):
            return f"{unit}, other registers"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="output of scripts/timing_list.tcl")
    parser.add_argument("--title", default="negative setup endpoints")
    parser.add_argument("--limit", type=int, default=1000, help="endpoints printed for each class")
    parser.add_argument("--pipeline", action="store_true",
                        help="split the queue, bank and drain slot registers by pipeline stage")
    args = parser.parse_args()

    header = []
    rows = []
    try:
        with open(args.table) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if line.startswith("#"):
                    header.append(line)
                    continue
                fields = line.split("\t")
                if len(fields) != 8:
                    raise ValueError(f"line {number}: {len(fields)} fields, expected 8")
                rows.append((float(fields[0]), fields[1], fields[2], fields[3], fields[4]))
    except (OSError, ValueError) as error:
        print(f"FAIL cannot read the timing list: {error}")
        return 2
    if not any(line.startswith("# clock") for line in header):
        print("FAIL the timing list names no clock")
        return 2

    classes = CLASSES
    if args.pipeline:
        at = next(index for index, (name, test) in enumerate(CLASSES) if name == "drain half-row sums")
        classes = CLASSES[:at] + PIPELINE_CLASSES + CLASSES[at:]
    groups = defaultdict(list)
    for slack, launch, capture, start, end in rows:
        name = classify(start, end, launch, capture, classes)
        if name is None:
            print(f"FAIL no class for {start} -> {end} ({launch} to {capture})")
            return 1
        groups[(name, capture)].append((slack, start, end))

    print(args.title)
    for line in header:
        if line.startswith("# clock"):
            print(line[2:])
    limit = [line.split()[2] for line in header if line.startswith("# slack_max")]
    if not limit:
        print("FAIL the timing list gives no slack limit")
        return 2
    print(f"{len(rows)} setup endpoints below {limit[0]} ps\n")
    order = sorted(groups, key=lambda key: min(row[0] for row in groups[key]))
    width = max([len(name) for name, _ in order] + [5])
    print(f"{'class':<{width}}  capture  count  worst ps    sum ps")
    for key in order:
        slacks = [row[0] for row in groups[key]]
        print(f"{key[0]:<{width}}  {key[1]:<7}  {len(slacks):5d}  {min(slacks):8.1f}  {sum(slacks):8.1f}")
    for key in order:
        print(f"\n{key[0]} (captured on {key[1]})")
        for slack, start, end in sorted(groups[key])[: args.limit]:
            print(f"  {slack:7.1f}  {short(start)} -> {short(end)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
