# Local refill for a metal-only fix

import collections
import math
import sys
import time
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gds_finish as finish

STARTED = time.time()
FRONT_FILL = (finish.FRONT_END["Activ"][0], finish.FRONT_END["GatPoly"][0])

# Front-end windows are whole blocks of ten by ten fill tiles, so that each
# Activ square and its GatPoly bar always fall in the same window
FRONT_TILES = 10


def say(text):
    print(f"eco_fill: {time.time() - STARTED:5.0f} s  {text}", flush=True)


def fail(problems):
    for problem in problems:
        print(f"eco_fill: ERROR: {problem}", flush=True)
    sys.exit(1)


def settings():
    """Paths and options, from klayout -rd variables or from the command line."""
    keys = ("release_sealed", "release_gds", "fix_gds", "out_gds", "top", "critical", "critical_tight")
    given = {key: globals()[key] for key in keys if key in globals()}
    if not given:
        import argparse
        parser = argparse.ArgumentParser(description="Refill a metal-only fix around its changes only.")
        parser.add_argument("--release-sealed", dest="release_sealed", required=True)
        parser.add_argument("--release-gds", dest="release_gds", required=True)
        parser.add_argument("--fix-gds", dest="fix_gds", required=True)
        parser.add_argument("--out-gds", dest="out_gds", required=True)
        parser.add_argument("--top", default="hitclust_top")
        parser.add_argument("--critical", default="")
        parser.add_argument("--critical-tight", dest="critical_tight", default="")
        given = vars(parser.parse_args())
    missing = [key for key in keys[:4] if not given.get(key)]
    if missing:
        fail([f"missing setting {key} (-rd {key}=PATH)" for key in missing])
    given.setdefault("top", "hitclust_top")
    given.setdefault("critical", "")
    given.setdefault("critical_tight", "")
    return given


def read(path, name):
    say(f"reading {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:
        fail([f"can't read {path}: {error}"])
    if not layout.has_cell(name):
        fail([f"{path} has no cell {name}"])
    if [cell.name for cell in layout.top_cells()] != [name]:
        fail([f"the top cells of {path} are {', '.join(cell.name for cell in layout.top_cells())}, not {name} alone"])
    return layout


def top_shapes(layout, top):
    """Shapes of the top cell, {(layer, datatype): {text: [shape, ...]}}."""
    found = {}
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        shapes = collections.defaultdict(list)
        for shape in top.shapes(index).each():
            shapes[str(shape)].append(shape)
        if shapes:
            found[(info.layer, info.datatype)] = shapes
    return found


def top_instances(layout, top):
    found = collections.defaultdict(list)
    for instance in top.each_inst():
        found[f"{instance.cell.name} {instance.cplx_trans} {instance.na} {instance.nb}"].append(instance)
    return found


def surplus(more, less):
    """Shapes of more that less lacks, counted with repeats, as a flat list."""
    extra = []
    for text, items in more.items():
        extra += items[len(less.get(text, ())):]
    return extra


def changes(release, release_top, fix, fix_top):
    """Boxes that the fix added or removed, {(layer, datatype): Region}, and a count per layer."""
    boxes = collections.defaultdict(db.Region)
    counts = collections.Counter()
    outlines = db.Region()
    before, after = top_shapes(release, release_top), top_shapes(fix, fix_top)
    for key in set(before) | set(after):
        for side in (surplus(after.get(key, {}), before.get(key, {})), surplus(before.get(key, {}), after.get(key, {}))):
            for shape in side:
                boxes[key].insert(shape.bbox())
            counts[key] += len(side)

    # Count vias and cells on every layer that their masters draw
    before, after = top_instances(release, release_top), top_instances(fix, fix_top)
    for layout, side in ((fix, surplus(after, before)), (release, surplus(before, after))):
        for instance in side:
            for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
                if not instance.cell.bbox_per_layer(index).empty():
                    boxes[(info.layer, info.datatype)].insert(instance.bbox(index))
                    counts[(info.layer, info.datatype)] += 1
            if not instance.cell.name.startswith("VIA_"):
                outlines.insert(instance.bbox())
    return boxes, counts, outlines


def windows(changed, reach, die, tile):
    """Whole tiles of a grid tied to the die corner that the changed boxes, grown by reach, overlap."""
    found = set()
    for polygon in changed.sized(reach).merged().each():
        box = polygon.bbox()
        for column in range((box.left - die.left) // tile[0], (box.right - 1 - die.left) // tile[0] + 1):
            for row in range((box.bottom - die.bottom) // tile[1], (box.top - 1 - die.bottom) // tile[1] + 1):
                found.add((column, row))
    return found


def split(shapes, tiles, die, tile):
    """Fill shapes that overlap a window tile, and the others."""
    dropped, kept = [], []
    for shape in shapes:
        box = shape.bbox()
        columns = range((box.left - die.left) // tile[0], (box.right - 1 - die.left) // tile[0] + 1)
        rows = range((box.bottom - die.bottom) // tile[1], (box.top - 1 - die.bottom) // tile[1] + 1)
        (dropped if any((column, row) in tiles for column in columns for row in rows) else kept).append(shape)
    return dropped, kept


def refill_area(tiles, dropped, die, tile):
    area = db.Region()
    for column, row in tiles:
        x, y = die.left + column * tile[0], die.bottom + row * tile[1]
        area.insert(db.Box(x, y, x + tile[0], y + tile[1]))
    for shape in dropped:
        area.insert(shape.bbox())
    return area.merged()


def main():
    options = settings()
    rules = finish.kit_rules()
    finish.check_fill_rules(rules)
    name = options["top"]
    for key in ("critical", "critical_tight"):
        if options[key] and not Path(options[key]).is_file():
            fail([f"the list of critical wires {options[key]} is missing"])

    # Read the release, sealed and unsealed, and the fix
    release = read(options["release_gds"], name)
    sealed = read(options["release_sealed"], name)
    layout = read(options["fix_gds"], name)
    release_top, sealed_top, top = release.cell(name), sealed.cell(name), layout.cell(name)
    dbu = layout.dbu
    if release.dbu != dbu or sealed.dbu != dbu:
        fail([f"the database units differ: {release.dbu}, {sealed.dbu} and {dbu} um"])
    problems = finish.finished_layers(layout, top)

    # Split the release's additions into seal ring and fill
    plain_shapes = top_shapes(release, release_top)
    sealed_shapes = top_shapes(sealed, sealed_top)
    seal, release_fill = {}, {}
    for key, shapes in sealed_shapes.items():
        extra = surplus(shapes, plain_shapes.get(key, {}))
        if key[1] == finish.FILL_DATATYPE:
            release_fill[key[0]] = extra
        elif extra:
            seal[key] = extra
    for key, shapes in plain_shapes.items():
        missing = surplus(shapes, sealed_shapes.get(key, {}))
        if missing:
            problems.append(f"{len(missing)} shapes on {key[0]}/{key[1]} of {options['release_gds']} are not in "
                            f"{options['release_sealed']}, so it was not sealed from that layout")
    if top_instances(release, release_top).keys() != top_instances(sealed, sealed_top).keys():
        problems.append(f"the instances of {options['release_sealed']} are not those of {options['release_gds']}")
    unknown = sorted(set(release_fill) - {metal.number for metal in finish.METALS} - set(FRONT_FILL))
    if unknown:
        problems.append(f"the release holds fill on layers that gds_finish.py does not fill: {unknown}")
    if problems:
        fail(problems)
    say(f"release: {sum(len(shapes) for shapes in seal.values())} seal ring shapes, "
        f"{sum(len(shapes) for shapes in release_fill.values())} fill shapes")

    # Find what the fix changed
    changed, counts, outlines = changes(release, release_top, layout, top)
    for key in sorted(counts):
        if counts[key]:
            say(f"{key[0]}/{key[1]}: {counts[key]} shapes and instances changed")
    if outlines.count():
        say(f"{outlines.count()} cells or blocks changed, which count on every fill layer")

    # Take the die from the outline, as gds_finish.py does
    index = layout.find_layer(*finish.OUTLINE)
    outline = db.Region(top.shapes(index)) if index is not None else db.Region()
    die = outline.bbox() if not outline.is_empty() else top.bbox()
    say(f"die {die.to_dtype(dbu)} um")

    # Check that the fix stays inside the release's seal ring, then copy the ring
    def seal_region(key):
        return db.Region([shape.polygon for shape in seal.get(key, [])])

    boundary = seal_region(finish.EDGE_SEAL_BOUNDARY)
    if boundary.bbox() != die:
        fail([f"the release's seal ring boundary {boundary.bbox().to_dtype(dbu)} is not the die {die.to_dtype(dbu)}"])
    inside = seal_region(finish.EDGE_SEAL).holes().sized(-round(finish.SEAL_CLEARANCE / dbu))
    if inside.is_empty():
        fail(["the release's seal ring leaves no room inside it"])
    problems = finish.reaching_seal(layout, top, inside)
    if problems:
        fail(problems)
    for (number, datatype), shapes in seal.items():
        target = top.shapes(layout.layer(number, datatype))
        for shape in shapes:
            target.insert(shape)
    say("release seal ring copied")

    around = finish.surroundings(layout, top, options["fix_gds"])
    critical = finish.critical_zones(options, dbu)
    if options["critical_tight"]:
        critical_reach = finish.CRITICAL_TIGHT_CLEARANCE
    elif options["critical"]:
        critical_reach = finish.CRITICAL_CLEARANCE
    else:
        critical_reach = 0.0

    # Refill each metal layer around its changes, and keep the rest of its fill
    results = []
    for metal in finish.METALS:
        target = top.shapes(layout.layer(metal.number, finish.FILL_DATATYPE))
        fill_shapes = release_fill.get(metal.number, [])
        moved = changed.get((metal.number, 0), db.Region()) + changed.get((metal.number, 2), db.Region()) + outlines
        count = counts[(metal.number, 0)] + counts[(metal.number, 2)]
        if moved.is_empty():
            for shape in fill_shapes:
                target.insert(shape)
            say(f"{metal.name}: unchanged, {len(fill_shapes)} release fill shapes kept")
            results.append((metal.name, count, 0, 0, 0))
            continue

        # Take whole tiles of the squares' common pitch around the changes
        step = math.lcm(*(round(pitch / dbu) for _, pitch, _ in metal.squares))
        reach = round(max(metal.clearance, finish.STRIP_CLEARANCE, critical_reach) / dbu)
        tiles = windows(moved, reach, die, (step, step))
        dropped, kept = split(fill_shapes, tiles, die, (step, step))
        area = refill_area(tiles, dropped, die, (step, step))
        for shape in kept:
            target.insert(shape)
        say(f"{metal.name}: {count} shapes changed, {len(tiles)} tiles of {step * dbu:.1f} um in {area.count()} windows, "
            f"{len(dropped)} release fill shapes dropped")

        # Fill the windows by gds_finish.py's own rules
        finish.fill_metal(layout, top, metal, around, inside, die, critical, rules["grid"], area)
        added = target.size() - len(kept)
        results.append((metal.name, count, len(dropped), added, area.count()))

        # Check the kept fill against the changed shapes
        kept_region = db.Region()
        for shape in kept:
            if shape.bbox().overlaps(area.bbox().enlarged(reach, reach)):
                kept_region.insert(shape.bbox())
        near = kept_region.interacting(moved.sized(round(metal.clearance / dbu) - 1))
        if not near.is_empty():
            fail([f"{metal.name}: {near.count()} kept fill shapes lie within {metal.clearance} um of a changed shape"])

    # Warn of release fill in the fix's critical keep-out. It stays where no
    # shape of the layer changed, because a net that became critical without
    # being rerouted gets no window of its own.
    for metal in finish.METALS:
        zone = critical.get(metal.name, db.Region())
        fill_region = db.Region(top.shapes(layout.layer(metal.number, finish.FILL_DATATYPE)))
        intruding = fill_region.interacting(zone.sized(-1)) if not zone.is_empty() else db.Region()
        if not intruding.is_empty():
            say(f"{metal.name}: WARNING: {intruding.count()} fill shapes lie in the critical keep-out")

    # Refill Activ and GatPoly only where cells or front-end shapes changed
    moved = outlines.dup()
    for key, region in changed.items():
        if key in finish.FRONT_END.values():
            moved += region
    count = sum(counts[key] for key in finish.FRONT_END.values())
    front_shapes = {number: release_fill.get(number, []) for number in FRONT_FILL}
    if moved.is_empty():
        for number, shapes in front_shapes.items():
            target = top.shapes(layout.layer(number, finish.FILL_DATATYPE))
            for shape in shapes:
                target.insert(shape)
        say(f"Activ and GatPoly: unchanged, {sum(len(shapes) for shapes in front_shapes.values())} release fill shapes kept")
        results += [("Activ", count, 0, 0, 0), ("GatPoly", count, 0, 0, 0)]
    else:
        step = tuple(round(FRONT_TILES * pitch / dbu) for pitch in finish.FRONT_PITCH)
        tiles = windows(moved, round(finish.FRONT_CLEARANCE / dbu), die, step)
        area = db.Region()
        split_shapes = {}
        for number, shapes in front_shapes.items():
            split_shapes[number] = split(shapes, tiles, die, step)
            area += refill_area(tiles, split_shapes[number][0], die, step)
        area.merge()
        for number, (dropped, kept) in split_shapes.items():
            target = top.shapes(layout.layer(number, finish.FILL_DATATYPE))
            for shape in kept:
                target.insert(shape)
        finish.fill_front_end(layout, top, around, inside, die, area)
        for layer_name, number in zip(("Activ", "GatPoly"), FRONT_FILL):
            dropped, kept = split_shapes[number]
            added = top.shapes(layout.layer(number, finish.FILL_DATATYPE)).size() - len(kept)
            results.append((layer_name, count, len(dropped), added, area.count()))

    finish.write(layout, top, options["out_gds"])

    # Report each fill layer
    say("layer        changed  fill dropped  fill added  windows")
    for layer_name, count, dropped, added, window_count in results:
        say(f"{layer_name:<10} {count:9d} {dropped:13d} {added:11d} {window_count:8d}")
    fill_layers = {(metal.number, 0) for metal in finish.METALS} | {(metal.number, 2) for metal in finish.METALS}
    others = [f"{key[0]}/{key[1]} {counts[key]}" for key in sorted(counts) if counts[key] and key not in fill_layers]
    if others:
        say(f"changed on layers without fill: {', '.join(others)}")
    say("done")


if __name__ == "__main__":
    main()
