# Timing with fill: corner parasitics, report and verdict

import argparse
import bisect
import collections
import re
import sys
import time
from pathlib import Path

SIDES = ("setup", "hold")
UNIT_LINES = ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT")


class Failures(list):
    def add(self, message):
        print(f"FAIL: {message}")
        self.append(message)


def need(path):
    path = Path(path)
    if not path.is_file():
        print(f"FAIL: {path} is missing")
        sys.exit(1)
    return path


def spef_units(path):
    """The unit lines of a SPEF header."""
    units = {}
    with open(need(path)) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP") or line.startswith("*D_NET"):
                break
            words = line.split()
            if words and words[0] in UNIT_LINES:
                units[words[0]] = " ".join(words[1:])
    if set(units) != set(UNIT_LINES):
        print(f"FAIL: {path} lacks some of {', '.join(UNIT_LINES)}")
        sys.exit(1)
    return units


def scale(options):
    """Write the corner's SPEF from the nominal one with the units of sign-off's SPEF at that corner."""
    raw, reference = spef_units(options.raw), spef_units(options.signoff_spef)
    if raw["*C_UNIT"] != "1 PF":
        print(f"FAIL: {options.raw} has *C_UNIT {raw['*C_UNIT']}, not the nominal 1 PF")
        sys.exit(1)
    for key in ("*T_UNIT", "*R_UNIT", "*L_UNIT"):
        if raw[key] != reference[key]:
            print(f"FAIL: {options.raw} has {key} {raw[key]}, sign-off's {options.signoff_spef} {reference[key]}")
            sys.exit(1)
    output = Path(options.out)
    output.parent.mkdir(parents=True, exist_ok=True)
    with open(options.raw) as source, open(f"{output}.partial", "w") as target:
        for line in source:
            if line.startswith("*C_UNIT"):
                line = f"*C_UNIT {reference['*C_UNIT']}\n"
            target.write(line)
            if line.startswith("*NAME_MAP"):
                break
        target.writelines(source)
    Path(f"{output}.partial").rename(output)
    print(f"timing-fill: {output} with *C_UNIT {reference['*C_UNIT']} from {options.signoff_spef}")


def net_totals(path):
    """Total capacitance of each net in a nominal SPEF, in fF."""
    names, totals = {}, {}
    with open(need(path)) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, name, total = line.split()
                totals[names.get(name, name)] = float(total) * 1000.0
            elif line.startswith("*") and line[1:2].isdigit() and not totals:
                index, name = line.split()
                names[index] = name
    return totals


def same_extraction(ours, theirs):
    """Whether two SPEFs agree line for line, apart from their date and capacitance unit."""
    skip = ("*DATE", "*C_UNIT")
    with open(need(ours)) as first, open(need(theirs)) as second:
        for number, (left, right) in enumerate(zip(first, second), 1):
            if left != right and not (left.startswith(skip) and right.startswith(skip)):
                return f"line {number} differs"
        if first.readline() or second.readline():
            return "the files differ in length"
    return ""


def segments(path):
    """Per-layer capacitance of the signal nets, in fF, and the boxes of each net's segments."""
    layers, boxes, totals = collections.Counter(), collections.defaultdict(list), {}
    net = None
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net" and len(fields) == 3:
                net = fields[1]
                totals[net] = float(fields[2])
            elif fields[0] == "segment" and len(fields) == 7 and net is not None:
                layer, x1, y1, x2, y2, cap = fields[1], *map(int, fields[2:6]), float(fields[6])
                layers[layer] += cap
                boxes[net].append((layer, x1, y1, x2, y2, cap))
            else:
                print(f"FAIL: {path}:{number}: unparsed line: {line.strip()}")
                sys.exit(1)
    return layers, boxes, totals


def slack_table(path, failures):
    """Worst slack, total negative slack, endpoints below zero and worst path of each side."""
    found = {}
    if not Path(path).is_file():
        failures.add(f"{path} is missing")
        return None
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if line.startswith("#"):
            continue
        if fields[0] == "unannotated" and len(fields) == 2:
            found["unannotated"] = int(fields[1])
        elif fields[0] in SIDES and len(fields) == 6:
            found[fields[0]] = (float(fields[1]), float(fields[2]), int(fields[3]), fields[4], fields[5])
        else:
            failures.add(f"{path}:{number}: unparsed line: {line.strip()}")
            return None
    if set(found) != {"unannotated", *SIDES}:
        failures.add(f"{path} lacks a side or the annotation count")
        return None
    return found


def signoff_worst(path, failures):
    """Sign-off's worst setup and hold slack from its fact table."""
    worst = {}
    if not Path(path).is_file():
        failures.add(f"{path} is missing")
        return None
    with open(path) as facts:
        for line in facts:
            if line.startswith("worst\t"):
                _, side, value = line.rstrip("\n").split("\t")
                worst["setup" if side == "max" else "hold"] = float(value)
    if set(worst) != set(SIDES):
        failures.add(f"{path} holds no worst slack of each side")
        return None
    return worst


def path_excerpt(path, lines=14):
    """The report's header, the path's points of largest delay in order, and the slack."""
    text = Path(path).read_text().splitlines()
    header = [line for line in text[:6] if line.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type"))]
    try:
        columns = next(index for index, line in enumerate(text) if "Delay" in line and "Description" in line)
        arrival = next(index for index, line in enumerate(text) if "data arrival time" in line)
        slack = next(line for line in text if "slack (" in line)
    except StopIteration:
        return None
    end = text[columns].index("Delay") + len("Delay")
    points = text[columns + 2:arrival]

    def delay(line):
        try:
            return float(line[end - 9:end])
        except ValueError:
            return 0.0
    chosen = sorted(sorted(range(len(points)), key=lambda index: -delay(points[index]))[:lines])
    excerpt, last = header + [text[columns]], -1
    for index in chosen:
        if index != last + 1:
            excerpt.append("    ...")
        excerpt.append(points[index])
        last = index
    if last != len(points) - 1:
        excerpt.append("    ...")
    return excerpt + [text[arrival], slack.rstrip()]


# Rough plate figures for ranking fill shapes: oxide permittivity (fF/um), metal
# thickness and the dielectric below each layer (um)
PERMITTIVITY = 0.0345
THICKNESS = 0.49
SEPARATION = {"Metal2": 0.54, "Metal3": 0.54, "Metal4": 0.54, "Metal5": 0.54, "TopMetal1": 0.85, "TopMetal2": 2.0}


def fill_beside(nets, boxes, shapes_file, units, reach=1.0):
    """Fill shapes within reach of the nets' segments, ranked by a parallel-plate estimate of
    their capacitance to the segments: beside on the same layer, or above and below."""
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    wanted = collections.defaultdict(list)
    for net in nets:
        for layer, x1, y1, x2, y2, _ in boxes.get(net, ()):
            if layer in order:
                wanted[layer].append((net, x1, y1, x2, y2))
    margin = round(reach * units)
    scores = collections.defaultdict(float)
    where = {}
    by_layer = collections.defaultdict(list)
    with open(need(shapes_file)) as listing:
        for line in listing:
            if line.startswith("#"):
                continue
            layer, *box = line.split()
            by_layer[layer].append(tuple(map(int, box)))
    for layer, fill in by_layer.items():
        fill.sort()
        starts = [box[0] for box in fill]
        widest = max((box[2] - box[0] for box in fill), default=0)
        position = order.index(layer)
        for other in order[max(0, position - 1):position + 2]:
            for net, x1, y1, x2, y2 in wanted.get(other, ()):
                low = bisect.bisect_left(starts, x1 - margin - widest)
                high = bisect.bisect_right(starts, x2 + margin)
                for fx1, fy1, fx2, fy2 in fill[low:high]:
                    if fx2 < x1 - margin or fy2 < y1 - margin or fy1 > y2 + margin:
                        continue
                    run_x = min(x2, fx2) - max(x1, fx1)
                    run_y = min(y2, fy2) - max(y1, fy1)
                    if other == layer:
                        gap = max(fx1 - x2, x1 - fx2, fy1 - y2, y1 - fy2)
                        run = max(run_x, run_y)
                        if gap <= 0 or run <= 0:
                            continue
                        score = PERMITTIVITY * THICKNESS * run / gap
                        relation = f"{gap / units:.2f} um beside"
                    else:
                        if run_x <= 0 or run_y <= 0:
                            continue
                        score = PERMITTIVITY * run_x * run_y / units / units / SEPARATION[max(layer, other, key=order.index)]
                        relation = "above" if position > order.index(other) else "below"
                    key = (layer, fx1, fy1, fx2, fy2)
                    scores[key] += score
                    where.setdefault(key, (net, other, relation))
    ranked = sorted(scores, key=lambda key: -scores[key])
    return [(key, scores[key], *where[key]) for key in ranked]


def report(options):
    start = time.time()
    failures = Failures()
    work = Path(options.work)
    signoff = Path(options.signoff)
    lines = []

    def say(text=""):
        lines.append(text)

    # Fill shapes in the GDS and in the copy
    gds_counts, copy_counts = {}, {}
    for path, kind, counts in ((options.gds_counts, "gds", gds_counts), (options.copy_counts, "copy", copy_counts)):
        for number, line in enumerate(open(need(path)), 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] in ("die", "units"):
                continue
            if fields[0] != kind or len(fields) != 3:
                failures.add(f"{path}:{number}: unparsed line: {line.strip()}")
                continue
            counts[fields[1]] = int(fields[2])
    say("Fill shapes, GDS and database copy (grounded VSS wires)")
    say(f"  {'layer':<10} {'GDS':>9} {'copy':>9}")
    for layer in sorted(set(gds_counts) | set(copy_counts), key=lambda name: (len(name), name)):
        gds, copy = gds_counts.get(layer, 0), copy_counts.get(layer, 0)
        say(f"  {layer:<10} {gds:>9} {copy:>9}")
        if gds != copy:
            failures.add(f"{layer}: {copy} fill wires in the copy, {gds} fill shapes in the GDS")
    say(f"  {'total':<10} {sum(gds_counts.values()):>9} {sum(copy_counts.values()):>9}")
    say()

    # Extraction against sign-off's own
    slow = options.corners[0]
    difference = same_extraction(work / "unfilled.raw", signoff / "parasitics" / f"{slow}.spef")
    if difference:
        failures.add(f"the unfilled extraction is not sign-off's {slow}.spef: {difference}")
    say("Extraction: the unfilled nominal SPEF " + ("differs from" if difference else "equals") +
        f" sign-off's {slow}.spef apart from its date and capacitance unit")
    scaling = {corner: spef_units(signoff / "parasitics" / f"{corner}.spef")["*C_UNIT"] for corner in options.corners}
    for corner in options.corners:
        say(f"  {corner}: *C_UNIT {scaling[corner]} (sign-off's scaling)")
    say()

    # Sign-off's func slack again, from the unfilled parasitics and sign-off's effective constraints
    say("Reproduction of sign-off, func mode, unfilled parasitics (ns)")
    say(f"  {'corner':<18} {'side':<6} {'sign-off':>9} {'here':>9} {'diff':>8}")
    for corner in options.corners:
        ours = slack_table(work / "sta" / "reference" / "func" / corner / "slack.tsv", failures)
        theirs = signoff_worst(signoff / "timing" / "func" / corner / "sta.tsv", failures)
        if ours is None or theirs is None:
            continue
        for side in SIDES:
            gap = ours[side][0] - theirs[side]
            say(f"  {corner:<18} {side:<6} {theirs[side]:>9.4f} {ours[side][0]:>9.4f} {gap:>+8.4f}")
            if abs(gap) > options.tolerance:
                failures.add(f"func {corner} {side}: {ours[side][0]:.4f} ns here, {theirs[side]:.4f} ns at sign-off")
    say()

    # Slack with and without fill
    tables = {}
    for case in ("unfilled", "filled"):
        for mode in options.modes:
            for corner in options.corners:
                tables[case, mode, corner] = slack_table(work / "sta" / case / mode / corner / "slack.tsv", failures)
    summary = ["Slack without and with fill (ns); TNS is the total negative slack",
               f"  {'mode':<6} {'corner':<16} {'setup WNS':>19} {'setup TNS':>17} {'hold WNS':>17} {'hold TNS':>15}  {'verdict'}"]
    for mode in options.modes:
        for corner in options.corners:
            bare, filled = tables["unfilled", mode, corner], tables["filled", mode, corner]
            if bare is None or filled is None:
                summary.append(f"  {mode:<6} {corner:<16} missing")
                continue
            if bare["unannotated"] != filled["unannotated"]:
                failures.add(f"{mode} {corner}: {filled['unannotated']} unannotated drivers with fill, "
                             f"{bare['unannotated']} without")
            verdict = "pass"
            cells = []
            for side in SIDES:
                cells.append(f"{bare[side][0]:>8.4f} > {filled[side][0]:>8.4f}")
                cells.append(f"{bare[side][1]:>7.4f} > {filled[side][1]:>7.4f}")
                if filled[side][0] < 0:
                    verdict = "FAIL"
                    failures.add(f"{mode} {corner}: {side} slack {filled[side][0]:.4f} ns with fill "
                                 f"({filled[side][2]} endpoints below zero, worst {filled[side][3]} to {filled[side][4]})")
            summary.append(f"  {mode:<6} {corner:<16} {cells[0]:>19} {cells[1]:>17} {cells[2]:>17} {cells[3]:>15}  {verdict}")
    lines[0:0] = summary + [""]

    # Capacitance per layer
    bare_layers, bare_boxes, _ = segments(work / "unfilled_segments.tsv")
    filled_layers, filled_boxes, _ = segments(work / "filled_segments.tsv")
    bare_totals, filled_totals = net_totals(work / "unfilled.raw"), net_totals(work / "filled.raw")
    if set(bare_totals) != set(filled_totals) or not bare_totals:
        failures.add("the SPEFs with and without fill hold different nets")
    factors = ", ".join((f"x{scaling[corner][:-3]}" if scaling[corner].endswith(" PF") else scaling[corner]) +
                        f" at {corner.split('_')[0]}" for corner in options.corners)
    say(f"Signal-net capacitance per routing layer, nominal extraction (fF; {factors})")
    say(f"  {'layer':<10} {'unfilled':>12} {'filled':>12} {'change':>11} {'%':>7}")
    for layer in sorted(set(bare_layers) | set(filled_layers), key=lambda name: (name == "via", name)):
        before, after = bare_layers[layer], filled_layers[layer]
        say(f"  {layer:<10} {before:>12.1f} {after:>12.1f} {after - before:>+11.1f} {100 * (after - before) / before if before else 0:>+7.2f}")
    before, after = sum(bare_totals.values()), sum(filled_totals.values())
    say(f"  {'all nets':<10} {before:>12.1f} {after:>12.1f} {after - before:>+11.1f} {100 * (after - before) / before:>+7.2f}")
    covered = sum(filled_layers.values()) / after if after else 0
    say(f"  Each segment's ground and coupling capacitance is counted on its shape's layer; the segments carry "
        f"{100 * covered:.1f}% of the SPEF's total with fill, the rest sits on pin nodes.")
    say()

    # Nets that grow most
    growth = {net: filled_totals[net] - bare_totals[net] for net in bare_totals if net in filled_totals}
    for title, key in (("absolute", lambda net: -growth[net]),
                       ("relative", lambda net: -growth[net] / bare_totals[net] if bare_totals[net] > 0.5 else 0)):
        say(f"Ten nets whose total capacitance grows most, {title} (fF, nominal)")
        say(f"  {'net':<48} {'unfilled':>9} {'filled':>9} {'change':>9} {'%':>7}")
        for net in sorted(growth, key=key)[:10]:
            say(f"  {net:<48} {bare_totals[net]:>9.2f} {filled_totals[net]:>9.2f} {growth[net]:>+9.2f} "
                f"{100 * growth[net] / bare_totals[net]:>+7.1f}")
        say()

    # Worst setup path with fill, slow corner, func mode
    worst = work / "sta" / "filled" / "func" / slow
    excerpt = path_excerpt(worst / "setup.rpt") if (worst / "setup.rpt").is_file() else None
    if excerpt is None:
        failures.add(f"{worst / 'setup.rpt'} is missing or holds no path")
    else:
        say(f"Worst setup path with fill, func mode, {slow} (points of largest delay)")
        lines.extend("  " + line for line in excerpt)
        say()

    # A failing path's nets and the fill beside them
    filled_worst = tables.get(("filled", "func", slow))
    nets_file = worst / "setup_nets.txt"
    if filled_worst and filled_worst["setup"][0] < 0 and nets_file.is_file():
        nets = [name for name in nets_file.read_text().split("\n") if name]
        say(f"Nets of the failing path, func {slow} (fF, nominal)")
        say(f"  {'net':<48} {'unfilled':>9} {'filled':>9} {'change':>9}")
        for net in sorted(nets, key=lambda name: -growth.get(name, 0)):
            if net in growth:
                say(f"  {net:<48} {bare_totals[net]:>9.2f} {filled_totals[net]:>9.2f} {growth[net]:>+9.2f}")
        path_layers = collections.Counter()
        for net in nets:
            for layer, *_, cap in filled_boxes.get(net, ()):
                path_layers[layer] += cap
            for layer, *_, cap in bare_boxes.get(net, ()):
                path_layers[layer] -= cap
        say("  change per layer: " + ", ".join(f"{layer} {value:+.2f}" for layer, value in path_layers.most_common()))
        say()
        say("Fill shapes within 1 um of the failing path's wires, by a parallel-plate estimate of their")
        say("capacitance to the path (fF, nominal; a ranking, not an extraction)")
        say(f"  {'fill layer':<10} {'box (um)':<42} {'estimate':>8}  {'relation':<16} {'net (layer)'}")
        ranked = fill_beside(nets, filled_boxes, work / "fill_shapes.txt", options.units)
        for (layer, x1, y1, x2, y2), score, net, other, relation in ranked[:12]:
            box = f"({x1 / options.units:.2f} {y1 / options.units:.2f}) ({x2 / options.units:.2f} {y2 / options.units:.2f})"
            say(f"  {layer:<10} {box:<42} {score:>8.3f}  {relation:<16} {net} ({other})")
        estimate = collections.Counter()
        for key, score, *_ in ranked:
            estimate[key[0]] += score
        say("  estimate by fill layer: " + ", ".join(f"{layer} {value:.1f}" for layer, value in estimate.most_common()))
        by_layer = collections.Counter(key[0] for key, *_ in ranked)
        say(f"  {len(ranked)} fill shapes within 1 um of the path: " +
            ", ".join(f"{layer} {count}" for layer, count in sorted(by_layer.items())))
        say()

    # Write the report and the verdict
    verdict = f"timing-fill: FAIL, {len(failures)} failures" if failures else "timing-fill: PASS"
    say("Failures:" if failures else "No failures.")
    lines.extend(f"  {failure}" for failure in failures)
    header = [f"Timing with fill, written by scripts/timing_fill_report.py from {work}", ""]
    Path(options.out).write_text("\n".join(header + lines + ["", verdict]) + "\n")
    print("\n".join(summary))
    print(f"timing-fill: report in {options.out}, written in {time.time() - start:.0f} s")
    print(verdict)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    scaling = commands.add_parser("scale")
    scaling.add_argument("--raw", required=True)
    scaling.add_argument("--signoff-spef", required=True)
    scaling.add_argument("--out", required=True)
    reporting = commands.add_parser("report")
    reporting.add_argument("--work", required=True)
    reporting.add_argument("--signoff", required=True)
    reporting.add_argument("--gds-counts", required=True)
    reporting.add_argument("--copy-counts", required=True)
    reporting.add_argument("--modes", nargs="+", required=True)
    reporting.add_argument("--corners", nargs="+", required=True, help="the slow corner first")
    reporting.add_argument("--tolerance", type=float, default=0.005)
    reporting.add_argument("--units", type=int, default=1000)
    reporting.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.command == "scale":
        scale(options)
        return 0
    return report(options)


sys.exit(main())
