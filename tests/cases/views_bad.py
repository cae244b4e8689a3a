#!/usr/bin/env python3
# Broken copies of the hand-off views

import argparse
import json
import re
import sys
from pathlib import Path


def say(message):
    print(f"views-bad: {message}", flush=True)


def truncate_lef(source, target):
    # Keep the first third of the lines, so that the macro never ends
    lines = source.read_text().splitlines(keepends=True)
    if len(lines) < 100:
        sys.exit(f"views-bad: {source} has only {len(lines)} lines")
    target.write_text("".join(lines[: len(lines) // 3]))
    say(f"{target}: first {len(lines) // 3} of {len(lines)} lines of {source}")


def drop_pin(source, target, pin):
    # Leave one pin out of the PINS section and lower its count to match
    text = source.read_text()
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS\n", text, re.M | re.S)
    if not section:
        sys.exit(f"views-bad: {source} has no PINS section")
    entries = re.split(r"(?m)^(?=\s*- )", section.group(2))
    kept = [entry for entry in entries if not re.match(rf"\s*- {re.escape(pin)} ", entry)]
    if len(kept) != len(entries) - 1:
        sys.exit(f"views-bad: {source} has no pin {pin}")
    count = int(section.group(1)) - 1
    body = f"PINS {count} ;\n" + "".join(kept) + "END PINS\n"
    target.write_text(text[: section.start()] + body + text[section.end():])
    say(f"{target}: {source} without pin {pin}, {count} pins")


def drop_cell(source, target):
    # Remove the model's only cell group, up to the library's closing brace
    text = source.read_text()
    start = text.find('cell ("')
    end = text.rstrip().rfind("}")
    if start < 0 or end < start:
        sys.exit(f"views-bad: {source} has no cell group")
    target.write_text(text[:start] + text[end:])
    say(f"{target}: {source} without its cell")


def drop_clocks(source, target):
    # Join continued lines, then leave out every command that creates or names a clock
    commands = source.read_text().replace("\\\n", " ").splitlines()
    kept = [line for line in commands if not re.search(r"create_clock|create_generated_clock|get_clocks|-clock\b", line)]
    if len(kept) == len(commands):
        sys.exit(f"views-bad: {source} names no clock")
    target.write_text("\n".join(kept) + "\n")
    say(f"{target}: {source} without its {len(commands) - len(kept)} clock commands")


def scale_capacitance(source, target, factor):
    # Scale the capacitance unit in the header and copy the rest unchanged
    with source.open() as reader, target.open("w") as writer:
        for number, line in enumerate(reader):
            match = re.match(r"\*C_UNIT ([0-9.eE+-]+) (\w+)", line)
            if match:
                line = f"*C_UNIT {float(match.group(1)) * factor:g} {match.group(2)}\n"
                say(f"{target}: {source} with {line.strip()}")
                factor = None
            writer.write(line)
            if number > 100 and factor is not None:
                sys.exit(f"views-bad: {source} has no *C_UNIT line in its header")


def slow_as_fast(source, target, library):
    # Give the slow model the fast corner's library name, as a session with both corners loaded would
    text, count = re.subn(r"^library \(\w+\)", f"library ({library})", source.read_text(), count=1)
    if count != 1:
        sys.exit(f"views-bad: {source} has no library group")
    target.write_text(text)
    say(f"{target}: {source} renamed to library {library}")


def other_layout(source, target, name):
    # Change one digit of the database's digest, as for a report of another
    # layout; a fix's report also lists its start database
    report = json.loads(source.read_text())
    names = [key for key in report.get("inputs", {}) if Path(key).name == name]
    if not names:
        sys.exit(f"views-bad: {source} lists no input named {name}")
    for key in names:
        digest = report["inputs"][key]
        report["inputs"][key] = ("0" if digest[0] != "0" else "1") + digest[1:]
    target.write_text(json.dumps(report, indent=1))
    say(f"{target}: {source} with another digest for {', '.join(names)}")


def truncate_binary(source, target, size):
    with source.open("rb") as reader:
        target.write_bytes(reader.read(size))
    say(f"{target}: first {size} bytes of {source}")


def main():
    parser = argparse.ArgumentParser(description="Broken copies of the hand-off views, for the read-back to reject.")
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--top", default="hitclust_top")
    parser.add_argument("--report", required=True, type=Path, help="report.json of the sign-off run")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--fast", default="fast_1p32V_m40C")
    args = parser.parse_args()

    views, out, top = args.views, args.out, args.top
    out.mkdir(parents=True, exist_ok=True)
    for name in [f"{top}.lef", f"{top}.def", f"{top}_{args.corner}.lib", f"{top}_func.sdc",
                 f"{top}_{args.corner}.spef", f"{top}.gds"]:
        if not (views / name).is_file():
            sys.exit(f"views-bad: {views / name} is missing; build the views first")

    truncate_lef(views / f"{top}.lef", out / f"{top}_truncated.lef")
    drop_pin(views / f"{top}.def", out / f"{top}_no_hl_clk.def", "hl_clk")
    drop_cell(views / f"{top}_{args.corner}.lib", out / f"{top}_{args.corner}_no_cell.lib")
    drop_clocks(views / f"{top}_func.sdc", out / f"{top}_func_no_clock.sdc")
    scale_capacitance(views / f"{top}_{args.corner}.spef", out / f"{top}_{args.corner}_half_cap.spef", 0.5)
    truncate_binary(views / f"{top}.gds", out / f"{top}_truncated.gds", 1 << 20)
    slow_as_fast(views / f"{top}_{args.corner}.lib", out / f"{top}_{args.fast}_slow_delays.lib", f"{top}_{args.fast}")
    other_layout(args.report, out / "report_other_layout.json", "6_final.odb")


if __name__ == "__main__":
    main()
