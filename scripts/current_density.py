#!/usr/bin/env python3
# Current density check

import argparse
import csv
import math
import os
import subprocess
import sys
from collections import defaultdict

BUCKET = 10.0

# Cuts up to GAP apart form one array, and a via row up to REACH from an array belongs to it (um)
GAP = 2.5
REACH = 10.0


def dump_geometry(db_path, out_path):
    """Write the supply geometry of a database; runs inside openroad -python."""
    import odb

    database = odb.dbDatabase.create()
    database = odb.read_db(database, db_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def um(*values):
        return "\t".join(f"{value / dbu:.4f}" for value in values)

    with open(out_path, "w") as out:
        for name, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
            out.write(f"{name}\t{um(box.xMin(), box.yMin(), box.xMax(), box.yMax())}\n")

        # List wires, via enclosures and cuts of each supply net
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            net_name = net.getName()
            for swire in net.getSWires():
                for box in swire.getWires():
                    if not box.isVia():
                        out.write(f"wire\t{net_name}\t{box.getTechLayer().getName()}\t"
                                  f"{um(box.xMin(), box.yMin(), box.xMax(), box.yMax())}\n")
                        continue
                    x, y = box.getViaXY()
                    via = box.getBlockVia() or box.getTechVia()
                    for shape in via.getBoxes():
                        layer = shape.getTechLayer()
                        if layer.getType() == "CUT":
                            out.write(f"cut\t{net_name}\t{layer.getName()}\t"
                                      f"{um(x + (shape.xMin() + shape.xMax()) / 2, y + (shape.yMin() + shape.yMax()) / 2)}\n")
                        else:
                            out.write(f"via\t{net_name}\t{layer.getName()}\t"
                                      f"{um(x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())}\n")

        # List the supply ports' pin shapes, which the solver takes as metal of the net
        for net in block.getNets():
            if net.getSigType() not in ("POWER", "GROUND"):
                continue
            for bterm in net.getBTerms():
                for bpin in bterm.getBPins():
                    for box in bpin.getBoxes():
                        if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING":
                            out.write(f"pin\t{net.getName()}\t{box.getTechLayer().getName()}\t"
                                      f"{um(box.xMin(), box.yMin(), box.xMax(), box.yMax())}\n")

        # List the supply pins of every instance, and the core supply pads
        for inst in block.getInsts():
            master = inst.getMaster()
            for iterm in inst.getITerms():
                if iterm.getSigType() not in ("POWER", "GROUND") or iterm.getNet() is None:
                    continue
                for layer, rect in iterm.getGeometries():
                    if layer.getType() == "ROUTING":
                        out.write(f"pin\t{iterm.getNet().getName()}\t{layer.getName()}\t"
                                  f"{um(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())}\n")
            if master.getName() in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss"):
                pin = "vdd" if master.getName() == "sg13g2_IOPadVdd" else "vss"
                iterm = inst.findITerm(pin)
                net_name = iterm.getNet().getName() if iterm and iterm.getNet() else "-"
                box = inst.getBBox()
                out.write(f"pad\t{inst.getName()}\t{master.getName()}\t{net_name}\t"
                          f"{um(box.xMin(), box.yMin(), box.xMax(), box.yMax())}\n")


if os.environ.get("CURRENT_DUMP_DB"):
    dump_geometry(os.environ["CURRENT_DUMP_DB"], os.environ["CURRENT_DUMP_OUT"])
    sys.exit(0)


class CheckError(Exception):
    pass


def read_limits(lef_path):
    """Layer order, types and DC current density limits of the technology LEF."""
    layers, kinds, limits = [], {}, {}
    current = None
    with open(lef_path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = words[1]
                layers.append(current)
            elif words[0] == "END" and current is not None and words[1:2] == [current]:
                current = None
            elif current is not None and words[0] == "TYPE":
                kinds[current] = words[1]
            elif current is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) < 4 or words[1] != "AVERAGE" or words[-1] != ";":
                    raise CheckError(f"{lef_path}:{number}: DCCURRENTDENSITY of {current} is not a single AVERAGE value")
                limits[current] = float(words[2])
    order = [layer for layer in layers if kinds.get(layer) in ("ROUTING", "CUT")]
    return order, kinds, limits


def read_geometry(path):
    geometry = {"wire": [], "via": [], "pin": [], "cut": [], "pad": []}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            try:
                kind = fields[0]
                if kind in ("die", "core"):
                    geometry[kind] = tuple(float(value) for value in fields[1:5])
                elif kind in ("wire", "via", "pin"):
                    geometry[kind].append((fields[1], fields[2], *(float(value) for value in fields[3:7])))
                elif kind == "cut":
                    geometry[kind].append((fields[1], fields[2], float(fields[3]), float(fields[4])))
                elif kind == "pad":
                    geometry[kind].append((fields[1], fields[2], fields[3], *(float(value) for value in fields[4:8])))
                else:
                    raise ValueError(kind)
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()}")
    for key in ("die", "core"):
        if key not in geometry:
            raise CheckError(f"{path} gives no {key} area")
    return geometry


class RectIndex:
    """Rectangles of one net and layer, bucketed for point queries."""

    def __init__(self):
        self.rects = []
        self.buckets = defaultdict(list)

    def add(self, rect):
        index = len(self.rects)
        self.rects.append(rect)
        x0, y0, x1, y1 = rect
        for i in range(math.floor(x0 / BUCKET), math.floor(x1 / BUCKET) + 1):
            for j in range(math.floor(y0 / BUCKET), math.floor(y1 / BUCKET) + 1):
                self.buckets[(i, j)].append(index)

    def at(self, x, y):
        tolerance = 1e-4
        for index in self.buckets.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), ()):
            x0, y0, x1, y1 = self.rects[index]
            if x0 - tolerance <= x <= x1 + tolerance and y0 - tolerance <= y <= y1 + tolerance:
                yield self.rects[index]


def segment_width(index, x0, y0, x1, y1):
    """Width across the segment, as the solver takes it from the shape that holds the segment."""
    along_x = abs(x1 - x0) > abs(y1 - y0)

    def across(rect):
        return rect[3] - rect[1] if along_x else rect[2] - rect[0]

    first = list(index.at(x0, y0)) if index else []
    second = list(index.at(x1, y1)) if index else []
    both = [rect for rect in first if rect in second]
    if both:
        return max(across(rect) for rect in both)
    either = first + second
    if either:
        return min(across(rect) for rect in either)
    return None


def cut_arrays(cuts):
    """Cuts of one net grouped by layer into arrays of neighbours at most GAP apart."""
    parent = list(range(len(cuts)))

    def root(k):
        while parent[k] != k:
            parent[k] = parent[parent[k]]
            k = parent[k]
        return k

    buckets = defaultdict(list)
    for k, (layer, x, y) in enumerate(cuts):
        buckets[(layer, math.floor(x / GAP), math.floor(y / GAP))].append(k)
    for (layer, i, j), members in buckets.items():
        for di in (-1, 0, 1):
            for dj in (-1, 0, 1):
                for other in buckets.get((layer, i + di, j + dj), ()):
                    for k in members:
                        if k < other and math.hypot(cuts[k][1] - cuts[other][1], cuts[k][2] - cuts[other][2]) <= GAP:
                            parent[root(k)] = root(other)
    groups = defaultdict(list)
    for k in range(len(cuts)):
        groups[root(k)].append(cuts[k])
    arrays = []
    for members in groups.values():
        xs = [x for _, x, _ in members]
        ys = [y for _, _, y in members]
        arrays.append((members[0][0], min(xs), min(ys), max(xs), max(ys), len(members)))
    return arrays


def read_voltages(path):
    points = []
    nodes = set()
    with open(path) as stream:
        reader = csv.DictReader(stream)
        expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
        if reader.fieldnames != expected:
            raise CheckError(f"{path} has columns {reader.fieldnames}, expected {expected}")
        for number, row in enumerate(reader, 2):
            try:
                points.append((float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (TypeError, ValueError):
                raise CheckError(f"{path}:{number}: unparsed line")
            nodes.add((row["Layer"], row["X location"], row["Y location"]))
    return points, nodes


def judge_net(net, folder, geometry, order, kinds, limits, share):
    current_path = os.path.join(folder, f"{net}.current.csv")
    voltage_path = os.path.join(folder, f"{net}.voltage.csv")
    for path in (current_path, voltage_path):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist")
    print(f"Reading {current_path}")

    # Index the net's shapes by layer
    shapes = defaultdict(RectIndex)
    for kind in ("wire", "via", "pin"):
        for owner, layer, *rect in geometry[kind]:
            if owner == net:
                shapes[layer].add(tuple(rect))
    routing = [layer for layer in order if kinds[layer] == "ROUTING"]
    cut_between = {}
    for position, layer in enumerate(order):
        if kinds[layer] == "CUT" and 0 < position < len(order) - 1:
            cut_between[frozenset((order[position - 1], order[position + 1]))] = layer

    _, pin_nodes = read_voltages(voltage_path)

    # Sort each row into a segment, a via or a pin connection
    segments, vias, pins = [], [], []
    with open(current_path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        expected = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                    "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
        if header != expected:
            raise CheckError(f"{current_path} has columns {header}, expected {expected}")
        for number, row in enumerate(reader, 2):
            try:
                layer0, x0, y0, layer1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                raise CheckError(f"{current_path}:{number}: unparsed line: {','.join(row)}")
            for layer in (layer0, layer1):
                if layer not in routing:
                    raise CheckError(f"{current_path}:{number}: {layer} is no routing layer of the LEF")
            if layer0 == layer1 and (x0, y0) == (x1, y1):
                pins.append(amperes)
            elif layer0 == layer1:
                segments.append((layer0, x0, y0, x1, y1, amperes, number))
            elif frozenset((layer0, layer1)) in cut_between:
                vias.append((cut_between[frozenset((layer0, layer1))], x0, y0, x1, y1, amperes, number,
                             (layer0, row[1], row[2]) in pin_nodes or (layer1, row[4], row[5]) in pin_nodes))
            else:
                pins.append(amperes)

    # Group the net's cuts into via arrays; the solver merges nearby cut nodes, so its
    # via rows do not map onto single cuts, and each array is rated on its total current
    arrays = cut_arrays([(layer, x, y) for owner, layer, x, y in geometry["cut"] if owner == net])
    array_buckets = defaultdict(list)
    for position, (layer, x0, y0, x1, y1, count) in enumerate(arrays):
        for i in range(math.floor((x0 - REACH) / BUCKET), math.floor((x1 + REACH) / BUCKET) + 1):
            for j in range(math.floor((y0 - REACH) / BUCKET), math.floor((y1 + REACH) / BUCKET) + 1):
                array_buckets[(layer, i, j)].append(position)
    array_current = [0.0] * len(arrays)
    array_rows = [0] * len(arrays)
    unresolved = []
    for layer, x0, y0, x1, y1, amperes, number, at_pin in vias:
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        best = None
        for position in array_buckets.get((layer, math.floor(x / BUCKET), math.floor(y / BUCKET)), ()):
            ax0, ay0, ax1, ay1 = arrays[position][1:5]
            distance = math.hypot(max(ax0 - x, 0, x - ax1), max(ay0 - y, 0, y - ay1))
            if distance <= REACH and (best is None or distance < best[0]):
                best = (distance, position)
        if best is not None:
            array_current[best[1]] += amperes
            array_rows[best[1]] += 1
        elif at_pin:
            pins.append(amperes)
        else:
            unresolved.append(f"via on {layer} at ({x0:g}, {y0:g}), line {number}: no cut of {net} within {REACH:g} um")

    # Rate every segment and via against the LEF limit
    elements = []
    for layer, x0, y0, x1, y1, amperes, number in segments:
        if layer not in limits:
            raise CheckError(f"the LEF gives no DC current density limit for {layer}")
        width = segment_width(shapes.get(layer), x0, y0, x1, y1)
        if width is None or width <= 0:
            unresolved.append(f"segment on {layer} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), line {number}: no shape of {net} holds it")
            continue
        limit = limits[layer] * width
        elements.append(("segment", layer, (x0 + x1) / 2, (y0 + y1) / 2, amperes * 1e3, f"{width:.2f} um", limit,
                         amperes * 1e3 / limit, (x0, y0, x1, y1)))
    for position, (layer, x0, y0, x1, y1, count) in enumerate(arrays):
        if layer not in limits:
            raise CheckError(f"the LEF gives no DC current density limit for {layer}")
        limit = limits[layer] * count
        milliamperes = array_current[position] * 1e3
        elements.append(("via", layer, (x0 + x1) / 2, (y0 + y1) / 2, milliamperes, f"{count} cuts", limit,
                         milliamperes / limit, (x0, y0, x1, y1)))

    print(f"  {len(segments)} segments, {len(vias)} via rows on {sum(1 for rows in array_rows if rows)} of "
          f"{len(arrays)} via arrays ({sum(count for *_, count in arrays)} cuts), {len(pins)} pin connections (not rated)")
    return elements, unresolved


def pad_regions(net, geometry):
    """The pad straps of each core supply pad: the net's wires that touch the pad outside the core."""
    cx0, cy0, cx1, cy1 = geometry["core"]
    regions = []
    for name, master, owner, px0, py0, px1, py1 in geometry["pad"]:
        if owner != net:
            continue
        rects = []
        for wire_net, layer, x0, y0, x1, y1 in geometry["wire"]:
            if wire_net != net or x0 > px1 or x1 < px0 or y0 > py1 or y1 < py0:
                continue
            if cx0 <= x0 and x1 <= cx1 and cy0 <= y0 and y1 <= cy1:
                continue
            rects.append((x0, y0, x1, y1))
        if px1 <= cx0:
            side = "west"
        elif px0 >= cx1:
            side = "east"
        elif py1 <= cy0:
            side = "south"
        else:
            side = "north"
        regions.append((name, side, rects))
    return regions


def draw_maps(net, elements, voltages, supply, geometry, share, maps):
    import matplotlib
    matplotlib.use("Agg")
    import matplotlib.pyplot as plt
    from matplotlib.collections import LineCollection
    from matplotlib.patches import Rectangle

    os.makedirs(maps, exist_ok=True)

    def outline(axes):
        for key, style in (("die", "-"), ("core", "--")):
            x0, y0, x1, y1 = geometry[key]
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, linestyle=style, linewidth=0.6, color="0.4"))
        x0, y0, x1, y1 = geometry["die"]
        axes.set_xlim(x0, x1)
        axes.set_ylim(y0, y1)
        axes.set_aspect("equal")
        axes.set_xlabel("x (um)")
        axes.set_ylabel("y (um)")

    # Draw the static drop at each pin
    drops = [((supply - volts) if supply > 0 else volts) * 1e3 for _, _, volts in voltages]
    figure, axes = plt.subplots(figsize=(8, 7))
    order = sorted(range(len(voltages)), key=lambda k: drops[k])
    image = axes.scatter([voltages[k][0] for k in order], [voltages[k][1] for k in order], c=[drops[k] for k in order],
                         s=1, marker="s", linewidths=0, cmap="inferno")
    figure.colorbar(image, ax=axes, label="static drop (mV)")
    outline(axes)
    worst = max(drops) if drops else float("nan")
    axes.set_title(f"{net} static drop at the workload's power, worst {worst:.2f} mV")
    path = os.path.join(maps, f"{net}_ir_drop.png")
    figure.savefig(path, dpi=150, bbox_inches="tight")
    plt.close(figure)
    print(f"  wrote {path}")

    # Draw each segment and via by its share of the limit
    figure, axes = plt.subplots(figsize=(8, 7))
    ranked = sorted(elements, key=lambda element: element[7])
    top = 100 * max(share, max((element[7] for element in ranked), default=0))
    norm = matplotlib.colors.Normalize(vmin=0, vmax=top)
    lines = LineCollection([((e[8][0], e[8][1]), (e[8][2], e[8][3])) for e in ranked if e[0] == "segment"],
                           array=[100 * e[7] for e in ranked if e[0] == "segment"], cmap="viridis", norm=norm, linewidths=0.8)
    axes.add_collection(lines)
    points = [e for e in ranked if e[0] == "via"]
    axes.scatter([e[2] for e in points], [e[3] for e in points], c=[100 * e[7] for e in points], s=2, marker="s",
                 linewidths=0, cmap="viridis", norm=norm)
    figure.colorbar(lines, ax=axes, label="current density (% of the LEF limit)")
    outline(axes)
    worst = 100 * ranked[-1][7] if ranked else float("nan")
    axes.set_title(f"{net} current density, worst {worst:.1f}% of the limit (allowed {100 * share:.0f}%)")
    path = os.path.join(maps, f"{net}_current_density.png")
    figure.savefig(path, dpi=150, bbox_inches="tight")
    plt.close(figure)
    print(f"  wrote {path}")


def main():
    parser = argparse.ArgumentParser(description="Current density of the supply grid against the technology LEF")
    parser.add_argument("--ir", required=True, help="folder with NET.current.csv and NET.voltage.csv")
    parser.add_argument("--db", help="routed database to take the wires and vias from")
    parser.add_argument("--geometry", help="geometry listing instead of a database")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--share", type=float, default=0.56, help="largest allowed share of the limit")
    parser.add_argument("--supply", type=float, default=1.2, help="supply voltage of the power nets (V)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    parser.add_argument("--maps", required=True, help="folder for the PNG maps")
    parser.add_argument("--work", required=True, help="folder for the geometry listing")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.lef):
            raise CheckError(f"{args.lef} does not exist")
        order, kinds, limits = read_limits(args.lef)
        print(f"Reading limits from {args.lef}")
        for layer in order:
            if layer in limits:
                unit = "mA/um" if kinds[layer] == "ROUTING" else "mA/cut"
                print(f"  {layer:10s} {limits[layer]:6.2f} {unit}, allowed {limits[layer] * args.share:6.3f}")

        # List the geometry of the database
        if args.geometry:
            geometry_path = args.geometry
        else:
            if not args.db or not os.path.isfile(args.db):
                raise CheckError(f"{args.db} does not exist")
            os.makedirs(args.work, exist_ok=True)
            geometry_path = os.path.join(args.work, "supply_geometry.tsv")
            print(f"Listing supply wires and vias of {args.db}")
            environment = dict(os.environ, CURRENT_DUMP_DB=args.db, CURRENT_DUMP_OUT=geometry_path)
            result = subprocess.run(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__)],
                                    env=environment, capture_output=True, text=True, timeout=1800)
            if result.returncode != 0 or not os.path.isfile(geometry_path):
                sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
                raise CheckError(f"openroad could not list the geometry of {args.db}")
        geometry = read_geometry(geometry_path)
        print(f"  {len(geometry['wire'])} wires, {len(geometry['cut'])} cuts, {len(geometry['pad'])} core supply pads")

        failures = []
        for net in args.nets:
            elements, unresolved = judge_net(net, args.ir, geometry, order, kinds, limits, args.share)
            if not elements:
                raise CheckError(f"no segment or via of {net} could be rated")
            for text in unresolved[:10]:
                print(f"FAIL: {net} {text}")
            if unresolved:
                failures.append(f"{net}: {len(unresolved)} elements could not be rated")

            # Report the worst ten
            ranked = sorted(elements, key=lambda element: element[7], reverse=True)
            print(f"  {net}: worst ten of {len(elements)} segments and vias")
            print(f"    {'kind':8s} {'layer':10s} {'x (um)':>9s} {'y (um)':>9s} {'I (mA)':>9s} {'size':>11s} "
                  f"{'limit (mA)':>10s} {'ratio':>7s}")
            for kind, layer, x, y, milliamperes, size, limit, ratio, _ in ranked[:10]:
                print(f"    {kind:8s} {layer:10s} {x:9.2f} {y:9.2f} {milliamperes:9.4f} {size:>11s} {limit:10.3f} {100 * ratio:6.2f}%")

            # Report the pad straps
            regions = pad_regions(net, geometry)
            print(f"  {net}: pad connections")
            if not regions:
                failures.append(f"{net}: no core supply pad found")
            for name, side, rects in regions:
                inside = [element for element in elements
                          if any(x0 <= element[2] <= x1 and y0 <= element[3] <= y1 for x0, y0, x1, y1 in rects)]
                if not inside:
                    print(f"FAIL: {net} pad {name}: no rated segment or via in its straps")
                    failures.append(f"{net}: pad {name} has no rated strap")
                    continue
                kind, layer, x, y, milliamperes, size, limit, ratio, _ = max(inside, key=lambda element: element[7])
                print(f"    {name:14s} {side:6s} {len(inside):5d} elements, worst {kind} on {layer} at ({x:.2f}, {y:.2f}), "
                      f"{milliamperes:.3f} mA over {size}, {100 * ratio:.2f}%")

            over = [element for element in ranked if element[7] > args.share]
            for kind, layer, x, y, milliamperes, size, limit, ratio, _ in over[:20]:
                print(f"FAIL: {net} {kind} on {layer} at ({x:.2f}, {y:.2f}) carries {milliamperes:.4f} mA over {size}, "
                      f"{100 * ratio:.1f}% of the limit, allowed {100 * args.share:.0f}%")
            if over:
                failures.append(f"{net}: {len(over)} of {len(elements)} segments and vias over {100 * args.share:.0f}% of the limit")

            voltages, _ = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
            if not voltages:
                raise CheckError(f"{net}.voltage.csv holds no pin voltages")
            draw_maps(net, elements, voltages, 0.0 if net in args.ground else args.supply,
                      geometry, args.share, args.maps)
    except CheckError as error:
        print(f"FAIL: {error}")
        print("current_density: not checked")
        return 1

    if failures:
        for text in failures:
            print(f"FAIL: {text}")
        print(f"current_density: {len(failures)} failures")
        return 1
    print(f"current_density: every rated segment and via of {', '.join(args.nets)} is within {100 * args.share:.0f}% of its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
