# Masks that a fix changed

import argparse
import collections
import re
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="sealed GDS of the release")
parser.add_argument("--fix", required=True, help="sealed GDS of the fix")
parser.add_argument("--layers", required=True, help="the platform's layer properties")
parser.add_argument("--allow", required=True, help="layers the fix may change, by name")
parser.add_argument("--report", required=True)
args = parser.parse_args()
start = time.time()


def say(text):
    print(f"eco-masks: {time.time() - start:5.0f} s  {text}", flush=True)


# Name layers as the platform's layer properties do, Activ.filler for 1/22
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


def layer_name(info):
    layer, purpose = names.get((info.layer, info.datatype), (f"{info.layer}/{info.datatype}", ""))
    return layer if purpose in ("", "drawing") else f"{layer}.{purpose}"


def read(path):
    layout = db.Layout()
    layout.read(path)
    say(f"read {path}: {layout.cells()} cells, top {layout.top_cell().name}")
    return layout


base = read(args.base)
fix = read(args.fix)
problems = []
top = base.top_cell().name
if fix.top_cell().name != top:
    problems.append(f"top cell {fix.top_cell().name}, not {top}")


def cell_content(layout, cell):
    content = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if not shapes.is_empty():
            content[(layout.get_info(index).layer, layout.get_info(index).datatype)] = \
                collections.Counter(str(shape) for shape in shapes.each())
    content["instances"] = collections.Counter(
        f"{layout.cell(inst.cell_index).name} {inst.cplx_trans} {inst.na} {inst.nb}" for inst in cell.each_inst())
    return content


# Every cell below the top must be the release's, shape for shape
for cell in base.each_cell():
    if cell.name == top:
        continue
    other = fix.cell(cell.name)
    if other is None:
        problems.append(f"cell {cell.name} is missing")
    elif cell_content(base, cell) != cell_content(fix, other):
        problems.append(f"cell {cell.name} differs")
for cell in fix.each_cell():
    if cell.name != top and base.cell(cell.name) is None:
        problems.append(f"cell {cell.name} is new")
say(f"{base.cells() - 1} cells below the top compared")

# Shapes of the top cell by layer, and the layers of each instance that
# differs, placed cells and vias alike
changes = collections.defaultdict(lambda: [0, 0])
base_top = cell_content(base, base.top_cell())
fix_top = cell_content(fix, fix.top_cell())
infos = {}
for index in list(base.layer_indexes()):
    info = base.get_info(index)
    infos[(info.layer, info.datatype)] = info
for index in list(fix.layer_indexes()):
    info = fix.get_info(index)
    infos[(info.layer, info.datatype)] = info
for key, info in infos.items():
    before = base_top.get(key, collections.Counter())
    after = fix_top.get(key, collections.Counter())
    changes[layer_name(info)][0] += sum((after - before).values())
    changes[layer_name(info)][1] += sum((before - after).values())


def instance_layers(layout, cell_name):
    cell = layout.cell(cell_name)
    return [layout.get_info(index) for index in layout.layer_indexes()
            if not cell.bbox_per_layer(index).empty()]


moved_cells = collections.Counter()
for side, layout, instances, column in (("added", fix, fix_top["instances"] - base_top["instances"], 0),
                                        ("removed", base, base_top["instances"] - fix_top["instances"], 1)):
    for instance, count in instances.items():
        cell_name = instance.split()[0]
        if not cell_name.lower().startswith("via") and "_cdns_" not in cell_name.lower():
            moved_cells[f"{cell_name} {side}"] += count
        for info in instance_layers(layout, cell_name):
            changes[layer_name(info)][column] += count
for cell_side, count in sorted(moved_cells.items()):
    say(f"{count} instances of {cell_side} in the top cell")

# Judge each changed layer against the allowed ones
allowed = set(args.allow.split())
lines = [f"# Layers changed from {args.base} to {args.fix}, written by scripts/eco_masks.py",
         "# layer\tshapes and instances added\tremoved\tallowed"]
changed = 0
for name, (added, removed) in sorted(changes.items()):
    if added == 0 and removed == 0:
        continue
    changed += 1
    ok = name.split(".")[0] in allowed
    lines.append(f"{name}\t{added}\t{removed}\t{'yes' if ok else 'no'}")
    say(f"{name}: {added} added, {removed} removed")
    if not ok:
        problems.append(f"layer {name} changed ({added} added, {removed} removed), which a metal-only fix may not")
with open(args.report, "w") as stream:
    stream.write("\n".join(lines) + "\n")
say(f"{changed} layers changed, report in {args.report}")

for problem in problems[:50]:
    print(f"FAIL: {problem}")
if problems:
    print(f"eco-masks: FAIL, {len(problems)} problems")
    sys.exit(1)
print(f"eco-masks: PASS, only {' '.join(sorted(allowed))} may differ and no other layer does")
