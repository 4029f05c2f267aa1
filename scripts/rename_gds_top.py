import argparse
import sys

import klayout.db as kdb


def main():
    parser = argparse.ArgumentParser(description="Rename the top cell of a GDS file in place.")
    parser.add_argument("gds")
    parser.add_argument("--from", dest="old", required=True)
    parser.add_argument("--to", dest="new", required=True)
    arguments = parser.parse_args()

    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != arguments.old:
        names = ", ".join(cell.name for cell in tops)
        print(f"rename_gds_top: {arguments.gds} has top cells {names}, not {arguments.old} alone", file=sys.stderr)
        return 1
    if layout.has_cell(arguments.new):
        print(f"rename_gds_top: {arguments.gds} already has a cell {arguments.new}", file=sys.stderr)
        return 1
    tops[0].name = arguments.new
    layout.write(arguments.gds)
    print(f"rename_gds_top: {arguments.gds} top cell {arguments.old} renamed {arguments.new}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
