#!/usr/bin/env python3
# Corner order of the timing models

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    """Words, strings and punctuation of a Liberty file, without its comments."""
    text = text.replace("\\\n", " ")
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                raise ValueError(f"unreadable text at offset {position}: {text[position:position + 40]!r}")
            return
        position = match.end()
        comment, string, symbol, word = match.groups()
        if comment:
            continue
        yield string[1:-1] if string else symbol or word


class Stream:
    """Tokens with one of look-ahead."""

    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def next(self):
        if self.position >= len(self.items):
            raise ValueError("the file ends inside a statement")
        self.position += 1
        return self.items[self.position - 1]

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None


def parse_group(stream):
    """Read a group's statements up to its closing brace, as (name, arguments, body or value)."""
    statements = []
    while True:
        name = stream.next()
        if name == "}":
            return statements
        mark = stream.next()
        if mark == ":":
            # A simple attribute may end at its line without the semicolon
            value = stream.next()
            if stream.peek() == ";":
                stream.next()
            statements.append((name, None, value))
        elif mark == "(":
            arguments = []
            while (item := stream.next()) != ")":
                if item != ",":
                    arguments.append(item)
            after = stream.next()
            if after == "{":
                statements.append((name, arguments, parse_group(stream)))
            elif after == ";":
                statements.append((name, arguments, None))
            else:
                raise ValueError(f"{name}(...) is followed by {after!r}")
        else:
            raise ValueError(f"{name} is followed by {mark!r}")


def read_model(path):
    """Clock-to-output delays of the model's only cell, keyed by output, clock and edge."""
    stream = Stream(path.read_text())
    if stream.next() != "library" or stream.next() != "(":
        raise ValueError("the file does not start with a library group")
    library = stream.next()
    if stream.next() != ")" or stream.next() != "{":
        raise ValueError("the library group does not open")
    body = parse_group(stream)
    if stream.peek() is not None:
        raise ValueError(f"text follows the library group: {stream.peek()!r}")
    cells = [statement for statement in body if statement[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"library {library} holds {len(cells)} cells, not one")

    delays = {}

    def visit(pin_name, statements):
        for name, arguments, content in statements:
            if name in ("pin", "bus") and isinstance(content, list):
                visit(arguments[0], content)
            elif name == "timing" and isinstance(content, list):
                attributes = {key: value for key, _, value in content if isinstance(value, str)}
                if attributes.get("timing_type") != "rising_edge" or attributes.get("related_pin") == pin_name:
                    continue
                for table, _, table_body in content:
                    if table in ("cell_rise", "cell_fall") and isinstance(table_body, list):
                        rows = [arguments for key, arguments, _ in table_body if key == "values"]
                        if len(rows) != 1:
                            raise ValueError(f"{pin_name} {table} has no values")
                        first = float(rows[0][0].split(",")[0])
                        delays[(pin_name, attributes["related_pin"], table)] = first

    visit(cells[0][1][0], cells[0][2])
    return library, delays


def main():
    parser = argparse.ArgumentParser(description="Check that clock-to-output delays fall from the slow to the fast model.")
    parser.add_argument("models", nargs=3, type=Path, help="the slow, typical and fast models, in that order")
    args = parser.parse_args()

    tables = []
    for path in args.models:
        try:
            library, delays = read_model(path)
        except (OSError, ValueError, IndexError) as error:
            print(f"FAIL: {path} cannot be read: {error}")
            sys.exit(1)
        print(f"views-corners: {path}: library {library}, {len(delays)} clock-to-output delays")
        if not delays:
            print(f"FAIL: {path} has no clock-to-output delay")
            sys.exit(1)
        tables.append(delays)

    # Every clock-to-output delay must shrink from slow to typical to fast
    failures = []
    slow, typical, fast = tables
    if not slow.keys() == typical.keys() == fast.keys():
        failures.append("the three models have different clock-to-output arcs")
    shared = sorted(slow.keys() & typical.keys() & fast.keys())
    for key in shared:
        output, clock, table = key
        if not slow[key] > typical[key] > fast[key]:
            failures.append(f"{clock} to {output} ({table}) does not fall from slow to fast: "
                            f"{slow[key]:.4f}, {typical[key]:.4f} and {fast[key]:.4f} ns")
    fast_share = [fast[key] / slow[key] for key in shared if slow[key] > 0]
    typical_share = [typical[key] / slow[key] for key in shared if slow[key] > 0]
    if fast_share:
        print(f"views-corners: {len(shared)} delays at the smallest load, fast {min(fast_share):.2f} to "
              f"{max(fast_share):.2f} and typical {min(typical_share):.2f} to {max(typical_share):.2f} of slow")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"views-corners: {len(failures)} failures")
        sys.exit(1)
    print("views-corners: every clock-to-output delay falls from slow to typical to fast")


if __name__ == "__main__":
    main()
