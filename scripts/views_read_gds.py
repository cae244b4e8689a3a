#!/usr/bin/env python3
# Read-back of the sealed GDS

import argparse
import filecmp
import re
import sys
from pathlib import Path

import klayout.db as db

# Seal ring and fill, as the sign-off GDS step draws them
EDGE_SEAL = (39, 0)
FILL_DATATYPE = 22
FILLED_METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def die_area(def_path):
    """The die of the DEF in microns, from its header."""
    units = die = None
    with open(def_path) as reader:
        for line in reader:
            if match := re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", line):
                units = int(match.group(1))
            elif match := re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line):
                die = [int(value) for value in match.groups()]
            elif line.startswith("COMPONENTS"):
                break
    if units is None or die is None:
        return None
    return db.DBox(*(value / units for value in die))


def main():
    parser = argparse.ArgumentParser(description="Read-back of the sealed and filled GDS.")
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--source", required=True, type=Path, help="the GDS that the view was copied from")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--top", default="hitclust_top")
    args = parser.parse_args()

    failures = []
    if not args.source.is_file() or not filecmp.cmp(args.gds, args.source, shallow=False):
        failures.append(f"{args.gds} differs from {args.source}")

    # Read the layout
    print(f"views: reading {args.gds}", flush=True)
    layout = db.Layout()
    try:
        layout.read(str(args.gds))
    except RuntimeError as error:
        print(f"FAIL: {args.gds} does not read: {error}")
        sys.exit(1)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"GDS: {layout.cells()} cells, {layout.layers()} layers, top cells {', '.join(tops) or 'none'}")
    if tops != [args.top]:
        print(f"FAIL: {args.gds} has the top cells {tops}, not {args.top} alone")
        sys.exit(1)
    top = layout.top_cell()

    # Compare the outline with the DEF's die
    box = top.dbbox()
    die = die_area(args.def_file)
    print(f"GDS: {args.top} spans {box}, the DEF's die is {die}")
    if die is None:
        failures.append(f"{args.def_file} gives no die area")
    elif box != die:
        failures.append(f"{args.top} spans {box}, not the die {die}")

    # Count the seal ring and the fill
    def shapes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return 0
        return sum(1 for _ in top.begin_shapes_rec(index))

    seal = shapes(*EDGE_SEAL)
    print(f"GDS: {seal} seal ring shapes on {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")
    if seal == 0:
        failures.append(f"{args.gds} has no seal ring on {EDGE_SEAL[0]}/{EDGE_SEAL[1]}")
    for metal, number in FILLED_METALS.items():
        count = shapes(number, FILL_DATATYPE)
        print(f"GDS: {count} fill shapes on {metal} ({number}/{FILL_DATATYPE})")
        if count == 0:
            failures.append(f"{args.gds} has no fill on {metal}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        print(f"views-read-gds: {len(failures)} failures in {args.gds}")
        sys.exit(1)
    print(f"views-read-gds: {args.gds} read back")


if __name__ == "__main__":
    main()
