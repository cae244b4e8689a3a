#!/usr/bin/env python3
# Scan chain with two SI pins swapped

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the SCD nets of two scan flops swapped")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Pick a flop a quarter into chain 2 and one three quarters into chain 5
    with open(arguments.chains) as handle:
        rows = [line.split("\t") for line in handle.read().splitlines()[1:] if line.strip()]
    chains = {}
    for chain, position, name in rows:
        chains.setdefault(int(chain), {})[int(position)] = netlist.plain_name(name)
    first = chains[2][len(chains[2]) // 4]
    second = chains[5][3 * len(chains[5]) // 4]

    with open(arguments.netlist) as handle:
        text = handle.read()
    spans = netlist.statement_spans(text)
    design = netlist.read(arguments.netlist, "hitclust_top")
    instances = design.by_name()
    for name in (first, second):
        if name not in spans or "SCD" not in instances[name].pins:
            sys.exit(f"scan_bad_swap: {name} has no SCD pin in {arguments.netlist}")

    # Swap the two SCD connections in place
    def with_scd(name, net):
        start, end = spans[name]
        statement = text[start:end]
        old = instances[name].pins["SCD"]
        head, separator, tail = statement.partition(".SCD(")
        if not separator:
            sys.exit(f"scan_bad_swap: no .SCD( in the statement of {name}")
        close = tail.index(")")
        if tail[:close].strip() != old:
            sys.exit(f"scan_bad_swap: unexpected SCD connection of {name}")
        return start, end, f"{head}.SCD({net} {tail[close:]}"

    edits = sorted([with_scd(first, instances[second].pins["SCD"]),
                    with_scd(second, instances[first].pins["SCD"])])
    pieces = []
    position = 0
    for start, end, statement in edits:
        pieces.append(text[position:start])
        pieces.append(statement)
        position = end
    pieces.append(text[position:])

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"scan_bad_swap: swapped the SCD nets of {first} (chain 2) and {second} (chain 5), "
          f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
