# Layer digest of a GDS

import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as db

# Each flat shape hashes to H(its outline moved to the origin) * g^(x + 2^24 y)
# modulo the prime 2^61 - 1, with (x, y) its lower left corner and g = 37, a
# primitive root. The position factor is multiplicative, so a cell's sum is
# found once per orientation and scaled by each placement instead of
# flattening hundreds of millions of shapes. Two places within 2^23 database
# units of the origin never share a factor, so one moved or missing shape
# always changes its layer's sum.
PRIME = (1 << 61) - 1
BASE = 37
ROW = 1 << 24
OUTLINE = (189, 4)

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--layers", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/sg13g2.lyp"),
                    help="the platform's layer properties")
parser.add_argument("--check", metavar="DIGEST", help="digest to compare the GDS with")
parser.add_argument("--out", help="file for the GDS's own digest")
parser.add_argument("--source", help="the GDS as the digest's header names it")
args = parser.parse_args()
start = time.time()


def say(text):
    print(f"gds-digest: {time.time() - start:5.0f} s  {text}", file=sys.stderr, flush=True)


def stop(text):
    print(f"gds-digest: ERROR, {text}")
    sys.exit(2)


# Name layers as the platform's layer properties do, Activ.filler for 1/22
if not os.path.isfile(args.layers):
    stop(f"no layer properties {args.layers}")
names = {}
with open(args.layers) as stream:
    name = None
    for line in stream:
        found = re.search(r"<name>([\w$]+)\.(\w+)</name>", line)
        if found:
            name = found.groups()
        found = re.search(r"<source>(\d+)/(\d+)", line)
        if found and name:
            names.setdefault((int(found.group(1)), int(found.group(2))), name)
            name = None
if not names:
    stop(f"no layers in {args.layers}")


def layer_name(key):
    layer, purpose = names.get(key, (f"{key[0]}/{key[1]}", ""))
    return layer if purpose in ("", "drawing") else f"{layer}.{purpose}"


# Read the committed digest before the long part
def read_digest(path):
    digest = {"layers": {}}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("top", "die") and len(fields) == 2:
                digest[fields[0]] = fields[1]
            elif re.fullmatch(r"\d+/\d+", fields[0]) and len(fields) == 4:
                layer, datatype = map(int, fields[0].split("/"))
                digest["layers"][(layer, datatype)] = (int(fields[2]), fields[3])
            else:
                stop(f"{path} line {number} is not a digest line")
    if "top" not in digest or "die" not in digest or not digest["layers"]:
        stop(f"{path} lacks the top cell, the die or any layer")
    return digest


if args.check:
    if not os.path.isfile(args.check):
        stop(f"no digest {args.check}")
    expected = read_digest(args.check)

# Read the layout
if not os.path.isfile(args.gds):
    stop(f"no GDS {args.gds}")
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    stop(f"can't read {args.gds}: {error}")
tops = layout.top_cells()
if len(tops) != 1:
    stop(f"{args.gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu
say(f"read {args.gds}: {layout.cells()} cells, top {top.name}")

# Take the die from the top cell's outline, else from its extent
index = layout.find_layer(*OUTLINE)
boundary = db.Region(top.shapes(index)) if index is not None else db.Region()
die = boundary.bbox() if not boundary.is_empty() else top.bbox()
die_text = str(die.to_dtype(dbu))

layer_keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
orientations = [db.Trans(code % 4, code >= 4, 0, 0) for code in range(8)]
outline_hashes = {}
x_factors = {}
y_factors = {}


def outline_hash(text):
    value = outline_hashes.get(text)
    if value is None:
        value = int.from_bytes(hashlib.blake2b(text.encode(), digest_size=8).digest(), "little") % (PRIME - 1) + 1
        outline_hashes[text] = value
    return value


def place_factor(x, y):
    x_factor = x_factors.get(x)
    if x_factor is None:
        x_factor = x_factors[x] = pow(BASE, x, PRIME)
    y_factor = y_factors.get(y)
    if y_factor is None:
        y_factor = y_factors[y] = pow(BASE, ROW * y, PRIME)
    return x_factor * y_factor % PRIME


def shape_sum(shapes, orientation, key):
    total = 0
    count = 0
    turned = orientation.rot != 0
    for shape in shapes.each():
        count += 1
        if shape.is_text():
            text = shape.text.transformed(orientation) if turned else shape.text
            x, y = text.x, text.y
            outline = str(text.moved(-x, -y))
        else:
            if shape.is_box():
                box = shape.box
            else:
                polygon = shape.polygon
                if polygon is None:
                    stop(f"a shape that is neither text nor area on {layer_name(key)}")
                box = polygon.bbox() if polygon.is_box() else None
            if box is not None:
                if turned:
                    box = box.transformed(orientation)
                x, y = box.left, box.bottom
                outline = f"{box.width()} {box.height()}"
            else:
                if turned:
                    polygon = polygon.transformed(orientation)
                corner = polygon.bbox().p1
                x, y = corner.x, corner.y
                outline = str(polygon.moved(-x, -y))
        total += outline_hash(outline) * place_factor(x, y)
    return count, total % PRIME


def geometric(factor, count):
    total, term = 0, 1
    for _ in range(count):
        total += term
        term = term * factor % PRIME
    return total % PRIME


# Sum each cell's layers once for every orientation that it is placed in
cell_sums = {}


def sums(cell_index, code):
    found = cell_sums.get((cell_index, code))
    if found is not None:
        return found
    cell = layout.cell(cell_index)
    orientation = orientations[code]
    result = {}
    for index, key in layer_keys.items():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            result[key] = list(shape_sum(shapes, orientation, key))

    # Group the placements of each child by orientation
    placements = {}
    for instance in cell.each_inst():
        if instance.is_complex():
            stop(f"{cell.name} places {layout.cell(instance.cell_index).name} at an angle or scale that the digest does not handle")
        trans = orientation * instance.trans
        factor = place_factor(trans.disp.x, trans.disp.y)
        repeats = 1
        if instance.is_regular_array():
            step_a = orientation.trans(instance.a)
            step_b = orientation.trans(instance.b)
            factor = factor * geometric(place_factor(step_a.x, step_a.y), instance.na) % PRIME
            factor = factor * geometric(place_factor(step_b.x, step_b.y), instance.nb) % PRIME
            repeats = instance.na * instance.nb
        group = placements.setdefault((instance.cell_index, trans.rot), [0, 0])
        group[0] += repeats
        group[1] = (group[1] + factor) % PRIME

    # Scale each child's sums by its placements
    for (child, child_code), (repeats, factor) in placements.items():
        for key, (count, total) in sums(child, child_code).items():
            entry = result.setdefault(key, [0, 0])
            entry[0] += count * repeats
            entry[1] = (entry[1] + total * factor) % PRIME
    cell_sums[(cell_index, code)] = result
    return result


layers = {key: (count, f"{total:016x}") for key, (count, total) in sums(top.cell_index(), 0).items() if count}
say(f"{len(layers)} layers, {sum(count for count, _ in layers.values())} flat shapes, "
    f"{len(outline_hashes)} outlines, {len(cell_sums)} cell orientations")

# Write the digest
lines = [f"# Generated by scripts/gds_digest.py from {args.source or args.gds}, do not edit"]
if args.out:
    lines.append(f"# Command: $PYTHON_EXE scripts/gds_digest.py GDS --out {args.out}")
lines += [f"top\t{top.name}",
          f"die\t{die_text}",
          "# layer\tname\tflat shapes\tsum of shape hashes"]
for key in sorted(layers):
    count, total = layers[key]
    lines.append(f"{key[0]}/{key[1]}\t{layer_name(key)}\t{count}\t{total}")
text = "\n".join(lines) + "\n"
if args.out:
    with open(args.out + ".partial", "w") as stream:
        stream.write(text)
    os.replace(args.out + ".partial", args.out)
    say(f"digest in {args.out}")
elif not args.check:
    sys.stdout.write(text)
if not args.check:
    sys.exit(0)

# Compare with the committed digest
problems = []
if top.name != expected["top"]:
    problems.append(f"top cell {top.name}, the digest has {expected['top']}")
if die_text != expected["die"]:
    problems.append(f"die {die_text}, the digest has {expected['die']}")
for key in sorted(set(layers) | set(expected["layers"])):
    have = layers.get(key)
    want = expected["layers"].get(key)
    label = f"{layer_name(key)} ({key[0]}/{key[1]})"
    if want is None:
        problems.append(f"{label} has {have[0]} shapes, the digest has none")
    elif have is None:
        problems.append(f"{label} has no shapes, the digest has {want[0]}")
    elif have != want:
        problems.append(f"{label} has {have[0]} shapes with sum {have[1]}, the digest has {want[0]} with sum {want[1]}")
for problem in problems:
    print(f"FAIL: {problem}")
if problems:
    print(f"gds-digest: FAIL, {len(problems)} differences from {args.check}")
    sys.exit(1)
print(f"gds-digest: PASS, top cell, die and {len(layers)} layers equal to {args.check}")
