#!/usr/bin/env python3
# Control flop with its D pin left floating

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "p2c", "GCLK", "L_HI", "L_LO"}


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the D pin of one output flop unconnected")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--port", default="cl_valid")
    arguments = parser.parse_args()

    design = netlist.read(arguments.netlist, "hitclust_top")
    drivers = design.drivers(OUTPUT_PINS)

    # Find the pad of the port and walk back through buffers and delay cells to the flop
    pads = [instance for instance in design.instances
            if netlist.net_key(instance.pins.get("pad", "")) == arguments.port and "c2p" in instance.pins]
    if len(pads) != 1:
        sys.exit(f"reset_x_bad_float: found {len(pads)} output pads on {arguments.port}")
    net = netlist.net_key(pads[0].pins["c2p"])
    for _ in range(20):
        if net not in drivers:
            sys.exit(f"reset_x_bad_float: net {net} has no driver")
        instance, pin = drivers[net]
        if "D" in instance.pins and pin == "Q":
            break
        if not re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", instance.cell):
            sys.exit(f"reset_x_bad_float: {arguments.port} is driven through {instance.cell} {instance.name}")
        net = netlist.net_key(instance.pins["A"])
    else:
        sys.exit(f"reset_x_bad_float: no flop found behind {arguments.port}")
    flop = instance

    # Disconnect its D pin
    with open(arguments.netlist) as handle:
        text = handle.read()
    start, end = netlist.statement_spans(text)[flop.name]
    statement, count = re.subn(r"\.D\s*\([^()]*\)", ".D()", text[start:end])
    if count != 1:
        sys.exit(f"reset_x_bad_float: no single D connection in the statement of {flop.name}")

    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text[:start] + statement + text[end:])
    print(f"reset_x_bad_float: left D of {flop.name} ({flop.cell}, drives {arguments.port}) floating, "
          f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
