#!/usr/bin/env python3
# Supply grid report

import argparse
import csv
import os
import re
import sys
import textwrap
from decimal import Decimal

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density  # noqa: E402
from current_density import CheckError  # noqa: E402

LOG_KEYS = {
    "Net": None,
    "Corner": None,
    "Total power": "W",
    "Supply voltage": "V",
    "Worstcase voltage": "V",
    "Average voltage": "V",
    "Average IR drop": "V",
    "Worstcase IR drop": "V",
    "Percentage drop": "%",
    "Maximum current": "A",
    "Average current": "A",
    "Number of resistors": "",
}
NEEDED_KEYS = ("Net", "Total power", "Supply voltage", "Average IR drop", "Worstcase IR drop", "Percentage drop")

NUMBER = r"[-+]?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"


def read_solver_log(path, net):
    """Figures of one rail from the static solver's log; every line must be known."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    figures, texts, notes = {}, {}, []
    finished = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text.strip() or re.fullmatch(r"#+(?: [A-Za-z ]+ #+)?", text):
                continue
            if text == "SCRIPT FINISHED":
                finished = True
                continue
            match = re.fullmatch(r"\[(INFO|WARNING) [A-Z]+-\d+\] .*", text)
            if match:
                if match.group(1) == "WARNING":
                    notes.append(text)
                continue
            match = re.fullmatch(r"([A-Za-z ]+?)\s*:\s*(\S+)(?: (\S+))?", text)
            if not match or match.group(1) not in LOG_KEYS:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            key, value, unit = match.group(1), match.group(2), match.group(3) or ""
            if LOG_KEYS[key] is None:
                figures[key] = value
                continue
            if unit != LOG_KEYS[key] or not re.fullmatch(NUMBER, value):
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            figures[key] = float(value)
            texts[key] = value
    if not finished:
        raise CheckError(f"{path} does not end with SCRIPT FINISHED; the solver did not complete")
    for key in NEEDED_KEYS:
        if key not in figures:
            raise CheckError(f"{path} gives no '{key}'")
    if figures["Net"] != net:
        raise CheckError(f"{path} reports net {figures['Net']}, expected {net}")
    return figures, texts, notes


def read_worst_pin(path, net, supply, ground):
    """The pin with the largest static drop in the voltage file."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    expected = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
    worst, count = None, 0
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != expected:
            raise CheckError(f"{path} has columns {header}, expected {expected}")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(expected):
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {','.join(row)}")
            drop = round(volts if ground else supply - volts, 9)
            count += 1
            # Prefer a cell that draws current over a filler cell on the same node
            rank = (drop, not row[0].startswith("FILLER_"))
            if worst is None or rank > worst[0]:
                worst = (rank, (drop, row[0], row[1], row[2], x, y))
    if worst is None:
        raise CheckError(f"{path} holds no pin voltages of {net}")
    return worst[1], count


def read_check_log(path, nets):
    """The printed output of make current-density, line by line."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} does not exist")
    patterns = [
        ("limits", r"Reading limits from (\S+)"),
        ("limit", r"  (\w+)\s+" + NUMBER + r" mA/(?:um|cut), allowed\s+" + NUMBER),
        ("listing", r"Listing supply wires and vias of (\S+)"),
        ("geometry", r"  (\d+) wires, (\d+) cuts, (\d+) core supply pads"),
        ("reading", r"Reading (\S+)/(\w+)\.current\.csv"),
        ("counts", r"  (\d+) segments, (\d+) via rows on (\d+) of (\d+) via arrays \((\d+) cuts\), "
                   r"(\d+) pin connections \(not rated\)"),
        ("ranking", r"  (\w+): worst ten of (\d+) segments and vias"),
        ("heading", r"\s+kind\s+layer\s+x \(um\)\s+y \(um\)\s+I \(mA\)\s+size\s+limit \(mA\)\s+ratio"),
        ("worst", r"\s+(segment|via)\s+(\w+)\s+(" + NUMBER + r")\s+(" + NUMBER + r")\s+(" + NUMBER + r")\s+"
                  r"(" + NUMBER + r" um|\d+ cuts)\s+(" + NUMBER + r")\s+(" + NUMBER + r")%"),
        ("pads", r"  (\w+): pad connections"),
        ("pad", r"\s+(\S+)\s+(west|north|east|south)\s+(\d+) elements, worst (segment|via) on (\w+) at "
                r"\((" + NUMBER + r"), (" + NUMBER + r")\), (" + NUMBER + r") mA over (.+), (" + NUMBER + r")%"),
        ("map", r"  wrote (\S+\.png)"),
        ("fail", r"FAIL: (.*)"),
        ("verdict", r"current_density: (.*)"),
    ]
    log = {"nets": {}, "maps": [], "fails": [], "verdict": None, "geometry": None}
    net = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            for kind, pattern in patterns:
                match = re.fullmatch(pattern, text)
                if match:
                    break
            else:
                raise CheckError(f"{path}:{number}: unparsed line: {text}")
            if kind == "geometry":
                log["geometry"] = tuple(int(value) for value in match.groups())
            elif kind == "reading":
                net = match.group(2)
                log["nets"][net] = {"current": os.path.join(match.group(1), f"{net}.current.csv"),
                                    "worst": [], "pads": {}, "counts": None}
            elif kind in ("counts", "worst", "pad") and net is None:
                raise CheckError(f"{path}:{number}: figures before any net: {text}")
            elif kind == "counts":
                log["nets"][net]["counts"] = tuple(int(value) for value in match.groups())
            elif kind == "worst":
                log["nets"][net]["worst"].append((match.group(2), float(match.group(3)), float(match.group(4)),
                                                  float(match.group(8))))
            elif kind == "pad":
                log["nets"][net]["pads"][match.group(1)] = (match.group(5), float(match.group(10)))
            elif kind == "map":
                log["maps"].append(match.group(1))
            elif kind == "fail":
                log["fails"].append(match.group(1))
            elif kind == "verdict":
                log["verdict"] = match.group(1)
    if log["verdict"] is None:
        raise CheckError(f"{path} has no closing 'current_density:' line; the check did not complete")
    if log["verdict"] == "not checked":
        raise CheckError(f"{path}: the current density check could not run: {'; '.join(log['fails'])}")
    for name in nets:
        if name not in log["nets"] or not log["nets"][name]["worst"]:
            raise CheckError(f"{path} rates no segment or via of {name}")
    return log


def signoff_name(ir_path):
    """The sign-off run's folder name, so that the report holds no path of the machine that made it."""
    folder = os.path.normpath(os.path.abspath(ir_path))
    if os.path.basename(folder) == "ir":
        folder = os.path.dirname(folder)
    return os.path.basename(folder)


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def same_file(first, second):
    return os.path.exists(first) and os.path.exists(second) and os.path.samefile(first, second)


def main():
    parser = argparse.ArgumentParser(description="Static drop and current density of each supply rail as an RST table")
    parser.add_argument("--ir", required=True, help="sign-off IR folder with NET.log, NET.voltage.csv and NET.current.csv")
    parser.add_argument("--current-log", required=True, help="printed output of make current-density on that folder")
    parser.add_argument("--geometry", required=True, help="supply geometry listing that the check wrote")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--maps", required=True, help="folder of the check's maps")
    parser.add_argument("--run", required=True, help="the run that the figures come from")
    parser.add_argument("--out", required=True, help="RST file to write")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--ground", nargs="*", default=["VSS"])
    parser.add_argument("--supply", type=float, default=1.08, help="supply at the power corner (V)")
    parser.add_argument("--corner", default="slow corner (1.08 V, 125 C)", help="power corner of the IR run, as text")
    parser.add_argument("--scale", type=float, default=1.25, help="power factor of the limits")
    parser.add_argument("--ir-limit-mv", type=float, default=24.0, help="static drop limit at the scaled power (mV)")
    parser.add_argument("--density-limit", type=float, default=0.70, help="share of the LEF limit at the scaled power")
    args = parser.parse_args()

    try:
        if not args.run.strip():
            raise CheckError("--run names no run")
        for path in (args.ir, args.maps):
            if not os.path.isdir(path):
                raise CheckError(f"{path} is not a folder")

        # Read the solver logs and voltage files
        drops = {}
        for net in args.nets:
            ground = net in args.ground
            log_path = os.path.join(args.ir, f"{net}.log")
            print(f"Reading {log_path}")
            figures, texts, warnings = read_solver_log(log_path, net)
            if not ground and abs(figures["Supply voltage"] - args.supply) > 0.005:
                raise CheckError(f"{log_path} gives a supply of {figures['Supply voltage']} V, expected {args.supply} V")
            voltage_path = os.path.join(args.ir, f"{net}.voltage.csv")
            print(f"Reading {voltage_path}")
            worst, pins = read_worst_pin(voltage_path, net, args.supply, ground)
            printed = Decimal(texts["Worstcase IR drop"])
            tolerance = float(Decimal(5).scaleb(printed.as_tuple().exponent - 1)) + 1e-9
            if abs(worst[0] - float(printed)) > tolerance:
                raise CheckError(f"{voltage_path} gives a worst drop of {worst[0] * 1e3:.3f} mV, "
                                 f"its log {float(printed) * 1e3:.3f} mV")
            # Compare at the precision that the log prints
            printed = Decimal(texts["Percentage drop"])
            tolerance = float(Decimal(5).scaleb(printed.as_tuple().exponent - 1)) + 1e-9
            if abs(100 * worst[0] / args.supply - float(printed)) > tolerance:
                raise CheckError(f"{log_path} gives a drop of {printed}%, its voltage file "
                                 f"{100 * worst[0] / args.supply:.3f}%")
            drops[net] = (figures, worst, pins, warnings)
            print(f"  {net}: worst drop {worst[0] * 1e3:.3f} mV at {worst[1]} ({worst[4]:.2f}, {worst[5]:.2f}) "
                  f"over {pins} pins, {figures['Total power'] * 1e3:.1f} mW in the solver")

        # Read the check's output
        print(f"Reading {args.current_log}")
        check = read_check_log(args.current_log, args.nets)
        order, kinds, limits = current_density.read_limits(args.lef)
        print(f"Reading {args.geometry}")
        geometry = current_density.read_geometry(args.geometry)
        counts = (len(geometry["wire"]), len(geometry["cut"]), len(geometry["pad"]))
        if check["geometry"] != counts:
            raise CheckError(f"{args.geometry} lists {counts[0]} wires, {counts[1]} cuts and {counts[2]} pads, "
                             f"but the check's log names {check['geometry']}; the listing is from another database")

        maps = {}
        for net in args.nets:
            for kind in ("ir_drop", "current_density"):
                path = os.path.join(args.maps, f"{net}_{kind}.png")
                if not os.path.isfile(path):
                    raise CheckError(f"{path} does not exist")
                if not any(same_file(path, written) for written in check["maps"]):
                    raise CheckError(f"{path} was not written by the check's run in {args.current_log}")
                maps[(net, kind)] = os.path.relpath(path, os.path.dirname(os.path.abspath(args.out)))

        # Rate every element again, to sort the worst by layer
        density = {}
        for net in args.nets:
            logged = check["nets"][net]
            current_path = os.path.join(args.ir, f"{net}.current.csv")
            if not same_file(current_path, logged["current"]):
                raise CheckError(f"the check's log read {logged['current']}, not {current_path}")
            elements, unresolved = current_density.judge_net(net, args.ir, geometry, order, kinds, limits,
                                                             args.density_limit / args.scale)
            if not elements:
                raise CheckError(f"no segment or via of {net} could be rated")
            ranked = sorted(elements, key=lambda element: element[7], reverse=True)
            layer, x, y, percent = logged["worst"][0]
            top = ranked[0]
            if (top[1], float(f"{top[2]:.2f}"), float(f"{top[3]:.2f}")) != (layer, x, y) or abs(100 * top[7] - percent) > 0.01:
                raise CheckError(f"{net}: the worst element here is on {top[1]} at ({top[2]:.2f}, {top[3]:.2f}), "
                                 f"the check's log names {layer} at ({x:.2f}, {y:.2f})")
            by_layer = {}
            for element in ranked:
                by_layer.setdefault(element[1], [0, element])[0] += 1
            pads = []
            for name, side, rects in current_density.pad_regions(net, geometry):
                inside = [element for element in elements
                          if any(x0 <= element[2] <= x1 and y0 <= element[3] <= y1 for x0, y0, x1, y1 in rects)]
                if not inside:
                    raise CheckError(f"{net} pad {name}: no rated segment or via in its straps")
                worst = max(inside, key=lambda element: element[7])
                if name not in logged["pads"] or abs(100 * worst[7] - logged["pads"][name][1]) > 0.01:
                    raise CheckError(f"{net} pad {name}: {100 * worst[7]:.2f}% here differs from the check's log")
                pads.append((name, side, len(inside), worst))
            if not pads:
                raise CheckError(f"{net}: no core supply pad found")
            density[net] = (by_layer, pads, unresolved, logged["counts"])
            print(f"  {net}: worst {100 * top[7]:.2f}% of the LEF limit on {top[1]}, "
                  f"{100 * args.scale * top[7]:.2f}% at {args.scale:g} times the power")
    except CheckError as error:
        print(f"FAIL: {error}")
        print(f"grid_report: {args.out} not written")
        return 1

    # Write the report
    scale = args.scale
    limit_mv = args.ir_limit_mv
    over = [f"the static drop of {net}" for net in args.nets if scale * drops[net][1][0] * 1e3 > limit_mv]
    for net in args.nets:
        by_layer, pads = density[net][:2]
        over += [f"{layer} of {net}" for layer, (_, element) in by_layer.items()
                 if scale * element[7] > args.density_limit]
        over += [f"pad {name}" for name, _, _, element in pads if scale * element[7] > args.density_limit]
    verdict = ("Every figure below is within its limit." if not over
               else f"Over the limit: {', '.join(over)}.")
    lines = [".. Generated by make grid-report (scripts/grid_report.py). Do not edit.", "", "Supply grid", "===========", ""]
    lines += paragraph(f"Figures of the {args.run}. The static drop comes from the IR results of the sign-off "
                       f"run ``{signoff_name(args.ir)}``, and the current density from the output of "
                       f"``make current-density`` on the same results. {verdict}")
    lines += ["Static drop", "-----------", ""]
    lines += paragraph("Each rail is solved with ideal supplies at its core supply pads, on the workload's power at "
                       f"the {args.corner}. The grid is a linear resistive network fed by fixed currents, so the "
                       f"drop at {scale:g} times the power is exactly {scale:g} times the measured drop. The limit "
                       f"is {limit_mv:g} mV at {scale:g} times the power. Percentages are of {args.supply:.2f} V.")
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Power in the solver",
        "     - Average drop",
        "     - Worst drop",
        f"     - Worst drop at {scale:g} times",
        "     - Within limit",
        "     - Worst pin (x, y in um)",
    ]
    for net in args.nets:
        figures, worst, pins, _ = drops[net]
        drop_mv = worst[0] * 1e3
        scaled = scale * drop_mv
        lines += [
            f"   * - {net}",
            f"     - {figures['Total power'] * 1e3:.1f} mW",
            f"     - {figures['Average IR drop'] * 1e3:.2f} mV",
            f"     - {drop_mv:.2f} mV ({100 * drop_mv / (args.supply * 1e3):.3f}%)",
            f"     - {scaled:.2f} mV ({100 * scaled / (args.supply * 1e3):.3f}%)",
            f"     - {'yes' if scaled <= limit_mv else 'no'}",
            f"     - ``{worst[1].replace(chr(92), '')}/{worst[2]}`` on {worst[3]} ({worst[4]:.2f}, {worst[5]:.2f})",
        ]
    lines += [
        "",
        "Current density",
        "---------------",
        "",
    ]
    lines += paragraph(f"The currents scale with the power in the same way, so each share below is {scale:g} times "
                       "the share at the workload's power. The limit is "
                       f"{100 * args.density_limit:.0f}% of the technology LEF's DC limit (``DCCURRENTDENSITY "
                       "AVERAGE``) at that power. A metal segment is rated on the width of the shape that holds "
                       "it, and a via on the cuts of its array. The table gives the worst element of each layer.")
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Layer",
        "     - Elements rated",
        "     - Worst current",
        "     - Width or cuts",
        "     - LEF limit",
        f"     - Share at {scale:g} times",
        "     - Within limit",
        "     - Location (x, y in um)",
    ]
    for net in args.nets:
        by_layer = density[net][0]
        for layer in order:
            if layer not in by_layer:
                continue
            count, (kind, _, x, y, milliamperes, size, limit, ratio, _) = by_layer[layer]
            lines += [
                f"   * - {net}",
                f"     - {layer} ({'metal' if kind == 'segment' else 'via'})",
                f"     - {count:,}",
                f"     - {milliamperes:.4f} mA",
                f"     - {size}",
                f"     - {limit:.3f} mA",
                f"     - {100 * scale * ratio:.2f}%",
                f"     - {'yes' if scale * ratio <= args.density_limit else 'no'}",
                f"     - {x:.2f}, {y:.2f}",
            ]
    lines += [
        "",
        "Pad connections",
        "~~~~~~~~~~~~~~~",
        "",
    ]
    lines += paragraph("A pad connection is every rated strap segment and via that touches a core supply pad "
                       "outside the core. The table gives the worst element of each pad.")
    lines += [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Pad",
        "     - Side",
        "     - Elements",
        "     - Worst element",
        "     - Current",
        f"     - Share at {scale:g} times",
        "     - Within limit",
    ]
    for net in args.nets:
        for name, side, count, (kind, layer, x, y, milliamperes, size, limit, ratio, _) in density[net][1]:
            lines += [
                f"   * - {net}",
                f"     - ``{name}``",
                f"     - {side}",
                f"     - {count}",
                f"     - {kind} on {layer} at ({x:.2f}, {y:.2f}), {size}",
                f"     - {milliamperes:.3f} mA",
                f"     - {100 * scale * ratio:.2f}%",
                f"     - {'yes' if scale * ratio <= args.density_limit else 'no'}",
            ]
    lines += ["", "Maps", "----", ""]
    lines += paragraph(f"The maps show the workload's power. Multiply their scales by {scale:g} to compare them "
                       "with the limits above.")
    for net in args.nets:
        for kind, caption in (("ir_drop", "static drop at each pin"), ("current_density", "share of the LEF limit")):
            lines += [f".. figure:: {maps[(net, kind)]}", "   :width: 60%", "", f"   {net}, {caption}", ""]

    # Say what the figures leave out
    lines += ["Not covered", "-----------", ""]
    present = sorted(name[:-4] for name in os.listdir(args.ir) if name.endswith(".log"))
    others = [name for name in present if name not in args.nets]
    notes = ["The pad cells' own current is not in the solution, so the I/O current of the pad ring does not "
             "load the core grid.",
             f"Rails solved: {', '.join(args.nets)}. "
             + (f"The IR folder also holds {', '.join(others)}, which this report leaves out."
                if others else "IOVDD and IOVSS are not solved, since they feed no logic cell or macro.")]
    for net in args.nets:
        segments, via_rows, used, arrays, cuts, pin_rows = density[net][3]
        notes.append(f"{net}: {segments:,} segments and {arrays:,} via arrays ({cuts:,} cuts) rated, "
                     f"{pin_rows} pin connections not rated, {len(density[net][2])} elements that could not be rated.")
        notes += [f"{net} solver warning: ``{warning}``" for warning in drops[net][3]]
    notes.append(f"The current density check ended with ``current_density: {check['verdict']}``.")
    for note in notes:
        lines += textwrap.wrap(note, 78, initial_indent="* ", subsequent_indent="  ")
    lines.append("")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    for item in over:
        print(f"  over the limit: {item}")
    print(f"grid_report: {args.out} written for the {args.run}, {len(over)} figures over their limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
