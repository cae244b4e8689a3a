# Metal fill of the sealed GDS as a shape list

import argparse
import sys
import time
from pathlib import Path

import klayout.db as db

METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
OUTLINE = (189, 4)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def fill_layers(map_file):
    """Layer and datatype of each metal's fill, from the kit's layer map."""
    found = {}
    for line in Path(map_file).read_text().splitlines():
        words = line.split()
        if len(words) == 4 and words[1] == "FILL" and words[0] in METALS:
            found[words[0]] = (int(words[2]), int(words[3]))
    missing = [name for name in METALS if name not in found]
    if missing:
        fail(f"{map_file} gives no fill layer for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the kit's layer map")
    parser.add_argument("--top", default="hitclust_top")
    parser.add_argument("--out", required=True, help="shape list to write")
    parser.add_argument("--counts", required=True, help="table of shapes per layer to write")
    options = parser.parse_args()
    start = time.time()

    # Read the layout
    layers = fill_layers(options.map)
    print(f"fill-shapes: reading {options.gds}")
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        fail(f"{options.gds} does not read: {error}")
    if not layout.has_cell(options.top):
        fail(f"{options.gds} has no cell {options.top}")
    top = layout.cell(options.top)
    units = round(1 / layout.dbu)

    # Take the die from the outline, which the database must share
    index = layout.find_layer(*OUTLINE)
    if index is None or top.bbox_per_layer(index).empty():
        fail(f"{options.gds} has no die outline on {OUTLINE[0]}/{OUTLINE[1]}")
    die = top.bbox_per_layer(index)

    # Write every fill box of the metals, flat, and count them per layer
    counts = {}
    output = Path(options.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(f"{output}.partial", "w") as listing:
        listing.write(f"# Metal fill of {options.gds}, written by scripts/fill_shapes.py\n")
        listing.write(f"# layer x1 y1 x2 y2 in units of 1/{units} um\n")
        for name in METALS:
            number, datatype = layers[name]
            index = layout.find_layer(number, datatype)
            counts[name] = 0
            if index is None:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                shape = shapes.shape()
                if not shape.is_box():
                    fail(f"a {name} fill shape at {shape.bbox().transformed(shapes.trans()).to_dtype(layout.dbu).center()} um is not a box")
                box = shape.box.transformed(shapes.trans())
                listing.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")
                counts[name] += 1
                shapes.next()
            print(f"fill-shapes: {name} ({number}/{datatype}): {counts[name]} shapes")
    Path(f"{output}.partial").rename(output)

    # Note the front-end fill, which extraction does not see
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if info.datatype == 22 and (info.layer, info.datatype) not in layers.values():
            print(f"fill-shapes: {info.layer}/{info.datatype}: {top.shapes(index).size()} shapes left out, not metal")

    with open(options.counts, "w") as table:
        table.write("# Fill shapes per layer, written by scripts/fill_shapes.py\n")
        table.write(f"units\t{units}\n")
        table.write(f"die\t{die.left}\t{die.bottom}\t{die.right}\t{die.top}\n")
        for name in METALS:
            table.write(f"gds\t{name}\t{counts[name]}\n")
    total = sum(counts.values())
    if total == 0:
        fail(f"{options.gds} holds no metal fill")
    print(f"fill-shapes: {total} metal fill shapes written to {output} in {time.time() - start:.0f} s")


main()
