# Seal ring and fill

import collections
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.tech", "klayout")

# Cells that keep fill out of their whole outline: memories, pad cells,
# pad-ring fillers and bond pads
BLOCK_CELLS = re.compile(r"RM_IHPSG13_.*|bondpad_.*|sg13g2_(IOPad\w*|Corner|Filler\d+)$")

# Metal5 fill goes over the memories, whose layout draws nothing on Metal5.
# Without it the 800 um windows over the map banks stay under the kit's 25%
# minimum (M5Fil.h), with only the grid's straps above the macros.
MEMORY_CELLS = re.compile(r"RM_IHPSG13_.*")
OVER_MEMORY = ("Metal5",)

# Layers that rule out front-end fill near them
FRONT_END = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "nSD_block": (7, 21), "pSD": (14, 0),
             "TRANS": (26, 0), "SalBlock": (28, 0), "NWell": (31, 0), "nBuLay": (32, 0), "PWell_block": (46, 21)}
EDGE_SEAL, EDGE_SEAL_BOUNDARY, NO_METAL_FILL, OUTLINE = (39, 0), (39, 4), (160, 0), (189, 4)
FILL_DATATYPE, NO_FILL_DATATYPE = 22, 23

# Metal fill: squares of each size in turn, as (side, pitch, grid offset) in
# um, each in the room that the ones before left, and the clearance to drawn
# shapes of the same layer. Between the wires over the logic only the small
# squares fit; without them Metal1 to Metal5 stayed under the kit's 25% in the
# 800 um windows there (M1Fil.h to M5Fil.h), and Metal2 under its global 35%
# (M2.j). Metal3 to Metal5 take sparser first squares because the memories and
# pads already draw about 30% of the die on them, against a maximum of 60%, and
# Metal5 is also filled over the memories.
Metal = collections.namedtuple("Metal", "name number squares clearance strips")
SMALL = ((2.0, 2.6, (0.0, 0.0)), (2.0, 2.6, (1.3, 1.3)))
METALS = [
    Metal("Metal1", 8, ((4.0, 4.6, (0.0, 0.0)),) + SMALL, 0.5, None),
    Metal("Metal2", 10, ((4.0, 4.6, (0.0, 0.0)),) + SMALL, 0.5, "vertical"),
    Metal("Metal3", 30, ((3.0, 4.0, (0.0, 0.0)),) + SMALL, 0.5, "horizontal"),
    Metal("Metal4", 50, ((3.0, 4.0, (0.0, 0.0)),) + SMALL, 0.5, "vertical"),
    Metal("Metal5", 67, ((3.0, 5.0, (0.0, 0.0)),) + SMALL, 0.5, None),
    Metal("TopMetal1", 126, ((8.0, 11.5, (0.0, 0.0)),), 3.5, None),
    Metal("TopMetal2", 134, ((8.0, 11.5, (0.0, 0.0)),), 3.5, None),
]

# Metal2 to Metal4 also take strips of the minimum fill width along their
# routing direction, after the squares. Over the densest logic the gaps between
# parallel wires are too narrow for a 2 um square, and without the strips two
# 800 um windows there stayed under 25% on Metal2 and Metal3 (M2Fil.h, M3Fil.h,
# third full pass) and one on Metal4 (M4Fil.h, fifth full pass). The strips
# keep to the 1.0 um width and 0.42 um space that the kit's extra deck checks
# (M2Fil.a1, M2Fil.b), not to the 2.0 and 0.6 um of MFil_a1 and MFil_b in its
# rule file, which the squares follow.
STRIP_WIDTH = 1.0
STRIP_LENGTH = 5.0
STRIP_SPACE = 0.42
STRIP_CLEARANCE = 0.42

# Standard cells that draw no device: Metal1 fill may go over them, between
# their supply rails
FILLER_CELLS = re.compile(r"sg13g2_fill_\d+$")

# Front-end fill tile: an Activ square and a GatPoly bar above it, apart so
# that no filler gate forms
ACTIV_BOX = (0.0, 0.0, 4.0, 3.6)
GATPOLY_BOX = (0.0, 4.2, 4.0, 5.2)
FRONT_PITCH = (5.0, 5.8)
FRONT_CLEARANCE = 1.5

# Keep-out around the wires of the timing-critical nets, when a list of them
# is given. Fill keeps 1.5 um from such a wire, three times the squares'
# clearance, on the wire's own layer and on the layers directly above and
# below. The extraction rules' tables put the capacitance that a neighbour
# adds to a wire at 1.5 um at about an eighth of that at the strips' 0.48 um.
# Fill above or below the gap beside a wire counts too, as a ground plane for
# its fringe field. With only the wire grown by 0.5 um kept clear there,
# Metal3 and Metal5 fill 0.5 to 1.3 um to the side of a 717 um Metal4 wire
# still added 18 fF to it. TopMetal1 counts as the layer above Metal5.
CRITICAL_CLEARANCE = 1.5

# Nets with the least slack get a second, wider keep-out from a list of their
# own. On the seventh full pass the 1.5 um keep-out still cost the worst path
# 0.072 ns, from fill just beyond it and two layers away.
CRITICAL_TIGHT_CLEARANCE = 3.0
CRITICAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
CRITICAL_STACK = CRITICAL_LAYERS + ("TopMetal1",)

# Metal5 takes horizontal strips only in the 800 um windows, stepped by 400 um
# as the kit's density deck steps them, that its squares leave under 26%, and
# only in the first of the four passes, on every other band.
# With the keep-out around critical wires, one window over the densest logic
# read 24.58% on the seventh full pass (M5Fil.h), while strips everywhere take
# the global density near the kit's 60% (M5Fil.k).
WINDOW = 800.0
WINDOW_STEP = 400.0
WINDOW_TARGET = 26.0
WINDOW_STRIPS = {"Metal5": "horizontal"}

# Fill stays this far inside the seal ring, and so must the design
SEAL_CLEARANCE = 6.0

STARTED = time.time()


def say(text):
    print(f"gds_finish: {time.time() - STARTED:5.0f} s  {text}", flush=True)


def fail(problems):
    for problem in problems:
        print(f"gds_finish: ERROR: {problem}", flush=True)
    sys.exit(1)


def settings():
    """Paths and options, from klayout -rd variables or from the command line."""
    given = {key: globals()[key] for key in ("in_gds", "out_gds", "top", "work", "critical", "critical_tight") if key in globals()}
    if not given:
        import argparse
        parser = argparse.ArgumentParser(description="Add the kit's seal ring and metal and front-end fill to a GDS.")
        parser.add_argument("in_gds")
        parser.add_argument("out_gds")
        parser.add_argument("--top", default="hitclust_top")
        parser.add_argument("--work", default="build/gds")
        parser.add_argument("--critical", default="")
        parser.add_argument("--critical-tight", dest="critical_tight", default="")
        given = vars(parser.parse_args())
    missing = [key for key in ("in_gds", "out_gds") if not given.get(key)]
    if missing:
        fail([f"missing setting {key} (-rd {key}=PATH)" for key in missing])
    given.setdefault("top", "hitclust_top")
    given.setdefault("work", "build/gds")
    given.setdefault("critical", "")
    given.setdefault("critical_tight", "")
    return given


def critical_wires(path, dbu):
    """Wire boxes of the timing-critical nets, {layer: Region}, from the list that scripts/critical_wires.tcl writes."""
    wires = {name: db.Region() for name in CRITICAL_LAYERS}
    if not Path(path).is_file():
        fail([f"the list of critical wires {path} is missing"])
    scale = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#"):
                found = re.search(r"in units of 1/(\d+) um", line)
                if found:
                    scale = 1.0 / (int(found.group(1)) * dbu)
                continue
            fields = line.split()
            if scale is None:
                fail([f"{path}:{number}: a box comes before the line that gives the units"])
            if len(fields) != 5 or fields[0] not in wires or not all(re.fullmatch(r"-?\d+", field) for field in fields[1:]):
                fail([f"{path}:{number}: unparsed line: {line.strip()}"])
            x1, y1, x2, y2 = (round(int(field) * scale) for field in fields[1:])
            wires[fields[0]].insert(db.Box(x1, y1, x2, y2))
    if scale is None:
        fail([f"{path} does not give its units"])
    for region in wires.values():
        region.merge()
    return wires


def kit_rules():
    """The kit's rule values, its process file over its defaults, as its decks read them."""
    rules = {}
    for path in (KIT / "tech/drc/rule_decks/sg13g2_tech_default.json", KIT / "python/sg13g2_pycell_lib/sg13g2_tech_mod.json"):
        if not path.exists():
            fail([f"the kit's rule file {path} is missing"])
        rules.update(json.loads(path.read_text())["drc_rules"])
    return rules


def extra_deck_rules():
    """Minimum fill width and space of Metal1 to Metal5 as the kit's extra deck checks them, {(layer, rule): um}."""
    deck = KIT / "tech/drc/rule_decks/sg13g2_maximal.drc"
    if not deck.exists():
        fail([f"the kit's extra rule deck {deck} is missing"])
    found = re.findall(r'output\("M(\d)Fil\.(a1|b)",\s*"[^"]*=\s*([0-9.]+)"\)', deck.read_text())
    return {(f"Metal{number}", rule): float(value) for number, rule, value in found}


def check_fill_rules(rules):
    """Hold the fill shapes above to the kit's fill rules."""
    problems = []
    deck = extra_deck_rules()

    def need(ok, text):
        if not ok:
            problems.append(f"the fill settings break the kit's rule {text}")

    for metal in METALS:
        for side, pitch, _ in metal.squares:
            if metal.name.startswith("TopMetal"):
                prefix = metal.name.replace("TopMetal", "TM") + "Fil"
                need(rules[f"{prefix}_a"] <= side <= rules[f"{prefix}_a1"], f"{prefix}.a ({metal.name} fill side)")
                need(round(pitch - side, 3) >= rules[f"{prefix}_b"], f"{prefix}.b ({metal.name} fill space)")
                need(metal.clearance >= rules[f"{prefix}_c"], f"{prefix}.c ({metal.name} clearance)")
            else:
                need(rules["MFil_a1"] <= side <= rules["MFil_a2"], f"MFil.a1 ({metal.name} fill side)")
                need(round(pitch - side, 3) >= rules["MFil_b"], f"MFil.b ({metal.name} fill space)")
                need(metal.clearance >= rules["MFil_c"], f"MFil.c ({metal.name} clearance)")
        if metal.strips:
            for rule in ("a1", "b"):
                if (metal.name, rule) not in deck:
                    problems.append(f"the kit's extra deck has no rule M{metal.name[-1]}Fil.{rule}")
            need(STRIP_WIDTH >= deck.get((metal.name, "a1"), float("inf")), f"M{metal.name[-1]}Fil.a1 ({metal.name} strip width)")
            need(STRIP_SPACE >= deck.get((metal.name, "b"), float("inf")), f"M{metal.name[-1]}Fil.b ({metal.name} strip space)")
            need(STRIP_LENGTH <= rules["MFil_a2"], f"MFil.a2 ({metal.name} strip length)")
            need(STRIP_CLEARANCE >= rules["MFil_c"], f"MFil.c ({metal.name} strip clearance)")
    activ = sorted((ACTIV_BOX[2] - ACTIV_BOX[0], ACTIV_BOX[3] - ACTIV_BOX[1]))
    poly = sorted((GATPOLY_BOX[2] - GATPOLY_BOX[0], GATPOLY_BOX[3] - GATPOLY_BOX[1]))
    need(rules["AFil_a1"] <= activ[0] and activ[1] <= rules["AFil_a"], "AFil.a (Activ fill size)")
    need(FRONT_PITCH[0] - (ACTIV_BOX[2] - ACTIV_BOX[0]) >= rules["AFil_b"], "AFil.b (Activ fill space)")
    need(rules["GFil_b"] <= poly[0] and poly[1] <= rules["GFil_a"], "GFil.a (GatPoly fill size)")
    need(FRONT_PITCH[0] - (GATPOLY_BOX[2] - GATPOLY_BOX[0]) >= rules["GFil_c"], "GFil.c (GatPoly fill space)")
    need(FRONT_CLEARANCE >= max(rules[key] for key in ("AFil_c", "AFil_c1", "AFil_d", "AFil_e", "AFil_i", "GFil_d", "GFil_e", "GFil_f")),
         "AFil.c to GFil.f (front-end clearance)")
    for layer_name in WINDOW_STRIPS:
        need(STRIP_WIDTH >= deck.get((layer_name, "a1"), float("inf")), f"M{layer_name[-1]}Fil.a1 ({layer_name} strip width)")
        need(STRIP_SPACE >= deck.get((layer_name, "b"), float("inf")), f"M{layer_name[-1]}Fil.b ({layer_name} strip space)")
    need(SEAL_CLEARANCE >= rules["Seal_b"], "Seal.b (seal ring clearance)")
    need(CRITICAL_CLEARANCE >= max(metal.clearance for metal in METALS if metal.name in CRITICAL_LAYERS),
         "MFil.c (clearance to critical wires)")
    need(CRITICAL_TIGHT_CLEARANCE >= CRITICAL_CLEARANCE, "MFil.c (clearance to the most critical wires)")
    if problems:
        fail(problems)


def drawn(cell, number, datatype):
    """Shapes of one layer in the cell and below it, flat."""
    index = cell.layout().find_layer(number, datatype)
    return db.Region(cell.begin_shapes_rec(index)) if index is not None else db.Region()


def drawn_in_memories(layout, top, number):
    """Outlines of the memories whose layout draws on the layer; fill over the others needs no keep-out."""
    found = db.Region()
    index = layout.find_layer(number, 0)
    for instance in top.each_inst():
        if MEMORY_CELLS.match(instance.cell.name) and index is not None and not instance.cell.bbox_per_layer(index).empty():
            found.insert(instance.bbox())
    return found


def make_seal_ring(die, work):
    """The kit's seal ring for the die, from the kit's own generator."""
    script = KIT / "tech/scripts/sealring.py"
    if not script.exists():
        fail([f"the kit's seal ring generator {script} is missing"])
    output = (Path(work) / "sealring.gds").resolve()
    output.unlink(missing_ok=True)
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=str(KIT))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(script), "-rd", f"width={die.width():.3f}",
               "-rd", f"height={die.height():.3f}", "-rd", f"offset_x={die.left:.3f}", "-rd", f"offset_y={die.bottom:.3f}",
               "-rd", f"output={output}"]
    say("running " + " ".join(command))
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not output.exists():
        fail([f"the seal ring generator failed (exit {result.returncode}): {(result.stdout + result.stderr)[-600:]}"])
    seal = db.Layout()
    seal.read(str(output))
    return seal


def fill(layout, top, allowed, pattern, footprint, pitch, origin):
    """Place the pattern cell on a fixed grid wherever its footprint fits, as flat shapes of the top cell, and drop it."""
    pattern_name = pattern.name
    scratch = layout.create_cell(f"{top.name}_fill_scratch")
    dbu = layout.dbu
    scratch.fill_region(allowed, pattern.cell_index(), footprint, db.Vector(round(pitch[0] / dbu), 0),
                        db.Vector(0, round(pitch[1] / dbu)), origin, None, db.Vector(), None)
    scratch.flatten(True)
    for index in layout.layer_indexes():
        if not scratch.shapes(index).is_empty():
            top.shapes(index).insert(scratch.shapes(index))
    layout.delete_cell(scratch.cell_index())
    if layout.has_cell(pattern_name):
        layout.delete_cell(layout.cell(pattern_name).cell_index())


def strips(room, direction, die, dbu, grid, passes=4):
    """Fill strips along the direction wherever room holds their whole width, cut to the kit's maximum fill length."""
    width, space, longest, grid = (round(value / dbu) for value in (STRIP_WIDTH, STRIP_SPACE, STRIP_LENGTH, grid))
    vertical = direction == "vertical"
    start, end = (die.left, die.right) if vertical else (die.bottom, die.top)
    pitch = width + space
    placed = db.Region()

    # Lay bands on a grid of twice the strip pitch in each pass, so that a
    # blocked stretch grown across a band's width never reaches the next band.
    # The later passes shift the grid to catch gaps that the earlier ones
    # straddled. Each blocked stretch is the extent of a connected piece of a
    # band outside the room, which spans the whole stretch along the band.
    for offset in (0, pitch, pitch // 2, 3 * pitch // 2)[:passes]:
        offset -= offset % grid
        bands = db.Region()
        for low in range(start + offset, end - width + 1, 2 * pitch):
            bands.insert(db.Box(low, die.bottom, low + width, die.top) if vertical else db.Box(die.left, low, die.right, low + width))
        blocked = (bands - room).extents()

        # Give the corner mode, since sized(width, 0) would size by width in
        # both directions with mode 0
        free = bands - (blocked.sized(width, 0, 2) if vertical else blocked.sized(0, width, 2))

        # Cut each free run into equal strips of at most the maximum length
        found = db.Region()
        for polygon in free.merged().each():
            box = polygon.bbox()
            if not polygon.is_box():
                fail([f"a free strip run at {box.to_dtype(dbu).center()} um is not a rectangle"])
            low, high = (box.bottom, box.top) if vertical else (box.left, box.right)
            low, high = -(-low // grid) * grid, high // grid * grid
            length = high - low
            if length < width:
                continue
            count = -(-(length + space) // (longest + space))
            piece = (length - (count - 1) * space) // count // grid * grid
            for index in range(count):
                first = low + index * (piece + space)
                found.insert(db.Box(box.left, first, box.right, first + piece) if vertical
                             else db.Box(first, box.bottom, first + piece, box.top))
        placed += found
        room -= found.sized(space)
    return placed


def finished_layers(layout, top):
    """Layers that already hold seal ring or fill shapes in the top cell."""
    problems = []
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        if ((info.layer, info.datatype) in (EDGE_SEAL, EDGE_SEAL_BOUNDARY) or info.datatype == FILL_DATATYPE) \
                and not top.bbox_per_layer(index).empty():
            problems.append(f"the layout already holds seal ring or fill shapes on {info.layer}/{info.datatype}")
    return problems


def reaching_seal(layout, top, inside):
    """Cells and top-level shapes that reach into the seal ring's clearance."""
    problems = []
    dbu = layout.dbu
    outlines = db.Region()
    for instance in top.each_inst():
        outlines.insert(instance.bbox())
    for outside in (outlines - inside).each():
        problems.append(f"a cell at {outside.bbox().to_dtype(dbu).center()} reaches within {SEAL_CLEARANCE} um of the seal ring")
    for index, info in zip(layout.layer_indexes(), layout.layer_infos()):
        outside = db.Region(top.shapes(index)) - inside
        if (info.layer, info.datatype) != OUTLINE and not outside.is_empty():
            problems.append(f"a shape on {info.layer}/{info.datatype} at {outside.bbox().to_dtype(dbu).center()} reaches within "
                            f"{SEAL_CLEARANCE} um of the seal ring")
    return problems


Surroundings = collections.namedtuple("Surroundings", "plain plain_top blocks memories cells logic no_fill")


def surroundings(layout, top, path):
    """Instance outlines by kind, and the layout read again with outlines standing for cells, for the keep-outs."""
    # Sort the instances into blocks, memories and standard cells
    blocks, memories, cells, logic = db.Region(), db.Region(), db.Region(), db.Region()
    for instance in top.each_inst():
        master = instance.cell.name
        if MEMORY_CELLS.match(master):
            memories.insert(instance.bbox())
        elif BLOCK_CELLS.match(master):
            blocks.insert(instance.bbox())
        elif not master.startswith("VIA_"):
            cells.insert(instance.bbox())
            if not FILLER_CELLS.match(master):
                logic.insert(instance.bbox())
    cells.merge()
    logic.merge()

    # Read the layout again for the keep-outs. Outlines stand for the blocks,
    # and for the cells that draw nothing above Metal1, which spares flattening
    # the rows' Metal1.
    plain = db.Layout()
    plain.read(path)
    plain_top = plain.cell(top.name)
    upper = [index for index, info in zip(plain.layer_indexes(), plain.layer_infos())
             if info.layer in [metal.number for metal in METALS[1:]] and info.datatype in (0, 2)]
    outlined = [cell for cell in map(plain.cell, plain_top.each_child_cell()) if not cell.name.startswith("VIA_")
                and (BLOCK_CELLS.match(cell.name) or all(cell.bbox_per_layer(index).empty() for index in upper))]
    outlined_names = {cell.name for cell in outlined}
    for cell in outlined:
        plain.prune_cell(cell.cell_index(), -1)
    say(f"{memories.count()} memories, {blocks.count()} pad-ring blocks, {len(outlined_names)} masters taken by their outlines")

    # Collect the shapes that rule out fill on every layer
    no_fill = drawn(plain_top, *FRONT_END["TRANS"])
    for info in plain.layer_infos():
        if info.datatype == NO_FILL_DATATYPE:
            no_fill += drawn(plain_top, info.layer, info.datatype)
    no_fill.merge()
    return Surroundings(plain, plain_top, blocks, memories, cells, logic, no_fill)


def critical_zones(options, dbu):
    """Each layer's keep-out around the critical wires on it and on the layers above and below."""
    critical = {}
    for key, clearance in (("critical", CRITICAL_CLEARANCE), ("critical_tight", CRITICAL_TIGHT_CLEARANCE)):
        if not options[key]:
            continue
        wires = critical_wires(options[key], dbu)
        for position, layer_name in enumerate(CRITICAL_STACK):
            zone = db.Region()
            for neighbour in CRITICAL_STACK[max(position - 1, 0):position + 2]:
                zone += wires.get(neighbour, db.Region())
            critical[layer_name] = critical.get(layer_name, db.Region()) + zone.sized(round(clearance / dbu))
            critical[layer_name].merge()
            say(f"{layer_name}: {wires.get(layer_name, db.Region()).count()} critical wire boxes at {clearance:.1f} um, "
                f"keep-out now {critical[layer_name].area() * dbu * dbu / 1e6:.3f} mm2 with the layers above and below")
    return critical


def report(layout, top, die, layer_name, number, boxes):
    dbu = layout.dbu
    shapes = top.shapes(layout.layer(number, FILL_DATATYPE))
    area = db.Region(shapes).area()
    sizes = " and ".join(dict.fromkeys(f"{box.to_dtype(dbu).width():.1f} x {box.to_dtype(dbu).height():.1f}" for box in boxes))
    say(f"{layer_name}: {shapes.size()} fill shapes of {sizes} um, {100 * area / die.area():.1f}% of the die")


def fill_metal(layout, top, metal, around, inside, die, critical, grid, area=None):
    """Squares and strips on one metal layer, on grids tied to the die corner, optionally only within an area."""
    dbu = layout.dbu
    name = top.name
    metal_shapes = drawn(around.plain_top, metal.number, 0) + drawn(around.plain_top, metal.number, 2)

    def keep_out(distance):
        clearance = round(distance / dbu)
        shapes = metal_shapes.sized(clearance) + around.blocks.sized(clearance) + \
            around.no_fill.sized(max(clearance, round(1.1 / dbu)))
        if metal.name not in OVER_MEMORY:
            shapes += around.memories.sized(clearance)
        else:
            shapes += drawn_in_memories(layout, top, metal.number).sized(clearance)
        shapes += drawn(around.plain_top, *NO_METAL_FILL)

        # Keep Metal1 fill out of the logic cells. Over the fillers it goes
        # between the grid's Metal1 rails, which cover the fillers' own.
        if metal.name == "Metal1":
            shapes += around.logic.sized(clearance)
        return shapes

    # Refill only the area, and keep the new squares as far from the fill
    # around it as the first squares keep from the later ones
    room = inside - keep_out(metal.clearance)
    if area is not None:
        inside = inside & area
        side, pitch, _ = metal.squares[0]
        room = (room & area) - db.Region(top.shapes(layout.layer(metal.number, FILL_DATATYPE))).sized(round((pitch - side) / dbu))

    zone = critical.get(metal.name, db.Region())
    if metal.name in critical:
        withheld = room & zone
        room -= zone
        say(f"{metal.name}: {withheld.area() * dbu * dbu / 1e6:.3f} mm2 of fill room withheld from the critical wires")
    squares = []
    for side, pitch, offset in metal.squares:
        square = db.DBox(0, 0, side, side).to_itype(dbu)
        pattern = layout.create_cell(f"{name}_fill_{metal.name}_{len(squares)}")
        pattern.shapes(layout.layer(metal.number, FILL_DATATYPE)).insert(square)
        shift = db.Vector(round(offset[0] / dbu), round(offset[1] / dbu))
        fill(layout, top, room, pattern, square, (pitch, pitch), die.p1 + shift)
        placed = db.Region(top.shapes(layout.layer(metal.number, FILL_DATATYPE)))
        room -= placed.sized(round((pitch - side) / dbu))
        squares.append(square)
    report(layout, top, die, metal.name, metal.number, squares)

    # Add strips in the gaps that the squares left
    if metal.strips:
        placed = db.Region(top.shapes(layout.layer(metal.number, FILL_DATATYPE)))
        room = inside - keep_out(STRIP_CLEARANCE) - zone - placed.sized(round(STRIP_SPACE / dbu))
        found = strips(room, metal.strips, die, dbu, grid)
        top.shapes(layout.layer(metal.number, FILL_DATATYPE)).insert(found)
        say(f"{metal.name}: {found.count()} {metal.strips} strips {STRIP_WIDTH:.1f} um wide, "
            f"{100 * found.area() / die.area():.1f}% of the die")

    # Add strips in the windows that stay under the target
    if metal.name in WINDOW_STRIPS:
        covered = (drawn(top, metal.number, 0) + db.Region(top.shapes(layout.layer(metal.number, FILL_DATATYPE)))).merged()
        size, step = round(WINDOW / dbu), round(WINDOW_STEP / dbu)
        low = []
        for x in range(die.left, max(die.right - size, die.left) + 1, step):
            for y in range(die.bottom, max(die.top - size, die.bottom) + 1, step):
                window = db.Box(x, y, x + size, y + size) & die
                density = 100 * covered.area(window) / window.area()
                if density < WINDOW_TARGET:
                    low.append(window)
                    say(f"{metal.name}: window at ({x * dbu:.0f}, {y * dbu:.0f}) um at {density:.2f}%, "
                        f"under {WINDOW_TARGET:.0f}%")
        if low:
            placed = db.Region(top.shapes(layout.layer(metal.number, FILL_DATATYPE)))
            windows = db.Region()
            for window in low:
                windows.insert(window)
            room = (inside & windows.merged()) - keep_out(STRIP_CLEARANCE) - zone - placed.sized(round(STRIP_SPACE / dbu))
            found = strips(room, WINDOW_STRIPS[metal.name], die, dbu, grid, passes=1)
            top.shapes(layout.layer(metal.number, FILL_DATATYPE)).insert(found)
            covered = (covered + found).merged()
            lowest = min(100 * covered.area(window) / window.area() for window in low)
            say(f"{metal.name}: {found.count()} {WINDOW_STRIPS[metal.name]} strips in {len(low)} windows, "
                f"the lowest of them now at {lowest:.2f}%")


def fill_front_end(layout, top, around, inside, die, area=None):
    """Activ and GatPoly tiles outside every cell, block and front-end shape, optionally only within an area."""
    dbu = layout.dbu
    if area is not None:
        inside = inside & area
    front = db.Region()
    for number, datatype in FRONT_END.values():
        index = layout.find_layer(number, datatype)
        if index is not None:
            front += db.Region(top.shapes(index))
    allowed = inside - (around.cells + around.blocks + around.memories + front + around.no_fill).sized(round(FRONT_CLEARANCE / dbu))
    tile = layout.create_cell(f"{top.name}_fill_front_end")
    tile.shapes(layout.layer(FRONT_END["Activ"][0], FILL_DATATYPE)).insert(db.DBox(*ACTIV_BOX).to_itype(dbu))
    tile.shapes(layout.layer(FRONT_END["GatPoly"][0], FILL_DATATYPE)).insert(db.DBox(*GATPOLY_BOX).to_itype(dbu))
    fill(layout, top, allowed, tile, tile.bbox(), FRONT_PITCH, die.p1)
    for layer_name, box in (("Activ", ACTIV_BOX), ("GatPoly", GATPOLY_BOX)):
        report(layout, top, die, layer_name, FRONT_END[layer_name][0], [db.DBox(*box).to_itype(dbu)])


def write(layout, top, path):
    """Check that no helper cell is left and write the layout."""
    name = top.name
    left = [cell.name for cell in layout.each_cell() if cell.name.startswith(f"{name}_fill")]
    if left or [cell.name for cell in layout.top_cells()] != [name]:
        fail([f"helper cells are left in the layout: {', '.join(left)}"])
    save = db.SaveLayoutOptions()
    save.format, save.write_context_info = "GDS2", False
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    say(f"writing {path}")
    layout.write(path, save)


def main():
    options = settings()
    rules = kit_rules()
    check_fill_rules(rules)
    work = Path(options["work"])
    work.mkdir(parents=True, exist_ok=True)

    # Read the layout
    say(f"reading {options['in_gds']}")
    layout = db.Layout()
    layout.read(options["in_gds"])
    name = options["top"]
    if not layout.has_cell(name):
        fail([f"{options['in_gds']} has no cell {name}"])
    top = layout.cell(name)
    dbu = layout.dbu
    problems = []
    if [cell.name for cell in layout.top_cells()] != [name]:
        problems.append(f"the top cells are {', '.join(cell.name for cell in layout.top_cells())}, not {name} alone")

    # Take the die from the outline that the flow streams, else from the extent
    index = layout.find_layer(*OUTLINE)
    outline = db.Region(top.shapes(index)) if index is not None else db.Region()
    die = outline.bbox() if not outline.is_empty() else top.bbox()
    say(f"die {die.to_dtype(dbu)} um")

    # Refuse a layout that already has a seal ring or fill
    problems += finished_layers(layout, top)

    # Make the seal ring and check that it is the die's size
    seal = make_seal_ring(die.to_dtype(dbu), work)
    seal_top = seal.top_cell()
    boundary = drawn(seal_top, *EDGE_SEAL_BOUNDARY)
    if boundary.bbox() != die:
        problems.append(f"the seal ring boundary {boundary.bbox().to_dtype(dbu)} is not the die {die.to_dtype(dbu)}")
    inside = drawn(seal_top, *EDGE_SEAL).holes().sized(-round(SEAL_CLEARANCE / dbu))
    if inside.is_empty():
        fail(problems + ["the seal ring leaves no room inside it"])

    # Check that every cell and top-level shape stays inside the seal ring's clearance
    problems += reaching_seal(layout, top, inside)
    if problems:
        fail(problems)

    # Copy the seal ring flat into the top cell
    for index, info in zip(seal.layer_indexes(), seal.layer_infos()):
        shapes = drawn(seal_top, info.layer, info.datatype)
        if not shapes.is_empty():
            top.shapes(layout.layer(info)).insert(shapes)
    say("seal ring added")

    # Fill Metal1 to TopMetal2, then Activ and GatPoly
    around = surroundings(layout, top, options["in_gds"])
    critical = critical_zones(options, dbu)
    for metal in METALS:
        fill_metal(layout, top, metal, around, inside, die, critical, rules["grid"])
    fill_front_end(layout, top, around, inside, die)

    write(layout, top, options["out_gds"])
    say("done")


if __name__ == "__main__":
    main()
