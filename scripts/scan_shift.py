#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = 8
SCAN_CELL_PREFIX = "sg13g2_sdf"
SPARE_PREFIX = "spare_"
CLOCK_GATE_MODEL = "tests/scan/sg13g2_slgcp_1.v"
TESTBENCH = "tb/scan_shift_tb.sv"
MAX_CYCLES = 65536


class CheckFailed(Exception):
    pass


class CannotRun(Exception):
    pass


def say(message):
    print(f"scan-shift: {message}", flush=True)


def run_logged(command, log_path, timeout):
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log_path}")


def read_chains(path):
    """Return the chain list as a list of instance lists, in shift order."""
    if not os.path.isfile(path):
        raise CannotRun(f"no chain list {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["chain", "position", "instance"]:
        raise CannotRun(f"{path}: the first line is not the header chain, position, instance")

    positions = {}
    seen = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            raise CannotRun(f"{path}:{number}: unparsed line: {line!r}")
        chain, position, name = int(fields[0]), int(fields[1]), netlist.plain_name(fields[2])
        if chain >= CHAINS:
            raise CheckFailed(f"{path}:{number}: chain {chain} does not exist, the design has {CHAINS}")
        if name in seen:
            raise CheckFailed(f"{path}:{number}: {name} is listed twice (first on line {seen[name]})")
        seen[name] = number
        if (chain, position) in positions:
            raise CheckFailed(f"{path}:{number}: chain {chain} position {position} is listed twice")
        positions[(chain, position)] = name

    chains = []
    for chain in range(CHAINS):
        length = sum(1 for key in positions if key[0] == chain)
        if length == 0:
            raise CheckFailed(f"{path}: chain {chain} is empty")
        missing = [position for position in range(length) if (chain, position) not in positions]
        if missing:
            raise CheckFailed(f"{path}: chain {chain} has a gap at position {missing[0]}")
        chains.append([positions[(chain, position)] for position in range(length)])
    return chains


def compare_flops(chains, design):
    listed = {name for chain in chains for name in chain}
    # Spare flops, named spare_*, are tied off and on no chain by design
    scan_flops = {instance.name: instance.cell for instance in design.instances
                  if instance.cell.startswith(SCAN_CELL_PREFIX) and not instance.name.startswith(SPARE_PREFIX)}
    instances = design.by_name()

    problems = []
    for name in sorted(set(scan_flops) - listed):
        problems.append(f"scan flop {name} ({scan_flops[name]}) is in no chain")
    for name in sorted(listed - set(scan_flops)):
        if name in instances:
            problems.append(f"listed {name} is a {instances[name].cell}, not a scan flop")
        else:
            problems.append(f"listed {name} is not in the netlist")
    return len(scan_flops), problems


def liberty_for_macro(pdk_root, cell):
    path = os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lib", f"{cell}_typ_1p20V_25C.lib")
    if not os.path.isfile(path):
        raise CannotRun(f"no Liberty for macro {cell} ({path})")
    return path


def cell_libraries(pdk_root):
    paths = [os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
             os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")]
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"no Liberty file {path}")
    return paths


def build_models(design, work, pdk_root):
    """Write cell models from Liberty, stubs for the macros and empty modules for physical cells."""
    stdcell_lib, io_lib = cell_libraries(pdk_root)

    # Read cells with a function; the clock gates have none and get the own model
    cells_v = os.path.join(work, "cells.v")
    script = (f"read_liberty -ignore_miss_func {stdcell_lib}; "
              f"read_liberty -ignore_miss_func {io_lib}; "
              f"write_verilog -noattr {cells_v}")
    run_logged(["yosys", "-q", "-p", script], os.path.join(work, "cells.log"), 300)
    with open(cells_v) as handle:
        defined = {line.split()[1].split("(")[0] for line in handle if line.startswith("module ")}
    defined.add("sg13g2_slgcp_1")

    used = {instance.cell for instance in design.instances}

    # Stub the macros, whose outputs shift does not read
    macros = sorted(cell for cell in used if cell.startswith("RM_IHPSG13_"))
    stubs_v = os.path.join(work, "macro_stubs.v")
    if macros:
        reads = "; ".join(f"read_liberty -lib {liberty_for_macro(pdk_root, cell)}" for cell in macros)
        run_logged(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr -blackboxes {stubs_v}"],
                   os.path.join(work, "macro_stubs.log"), 300)
    else:
        open(stubs_v, "w").close()
    defined.update(macros)

    # Give the cells without a function empty modules
    empty_v = os.path.join(work, "empty_cells.v")
    try:
        empty = netlist.empty_modules(design, defined, empty_v, "scripts/scan_shift.py")
    except ValueError as error:
        raise CannotRun(str(error))

    say(f"models: {len(defined) - len(macros)} cells from Liberty and the own clock gate, "
        f"{len(macros)} macro stubs, empty modules for {', '.join(empty) or 'no cell'}")
    return [cells_v, stubs_v, empty_v]


LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)")
LIBERTY_FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]+)\"")
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*+^()])")


def liberty_functions(paths):
    """Map each cell to the function of each of its output pins."""
    functions = {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = LIBERTY_FUNCTION.match(line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = parse_function(match.group(1))
    return functions


def parse_function(text):
    """Turn a Liberty function into a callable on a pin lookup, with None for unknown."""
    tokens = TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CannotRun(f"unparsed Liberty function {text!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def combine(operator, operands):
        def evaluate(lookup):
            values = [operand(lookup) for operand in operands]
            if operator == "*":
                return 0 if 0 in values else (1 if None not in values else None)
            if operator == "+":
                return 1 if 1 in values else (0 if None not in values else None)
            if None in values:
                return None
            result = 0
            for value in values:
                result ^= value
            return result
        return evaluate

    def level(operator, lower):
        def parse():
            operands = [lower()]
            while peek() == operator:
                take()
                operands.append(lower())
            return operands[0] if len(operands) == 1 else combine(operator, operands)
        return parse

    def unary():
        token = take()
        if token == "!":
            operand = unary()
            return lambda lookup: None if operand(lookup) is None else 1 - operand(lookup)
        if token == "(":
            inner = either()
            if take() != ")":
                raise CannotRun(f"unparsed Liberty function {text!r}")
            return inner
        if token in ("0", "1"):
            return lambda lookup, constant=int(token): constant
        return lambda lookup, name=token: lookup(name)

    both = level("*", unary)
    exclusive = level("^", both)
    either = level("+", exclusive)
    function = either()
    if position != len(tokens):
        raise CannotRun(f"unparsed Liberty function {text!r}")
    return function


def shift_controls(design, functions):
    """List scan flops whose reset is not held off, or whose SCE is not high, in shift.
    Spare flops are tied off, on no chain, and left out."""
    drivers = design.drivers({pin for cell in functions.values() for pin in cell})
    aliases = dict(design.assigns)
    values = {"test_mode": 1, "scan_en": 1, "rst_n": 1}
    pending = set()

    def value(net):
        if net in values:
            return values[net]
        constant = re.fullmatch(r"1'[bh]([01])", net)
        if constant:
            return int(constant.group(1))
        if net in pending:
            return None
        pending.add(net)
        if net in aliases:
            result = value(aliases[net])
        elif net in drivers:
            instance, pin = drivers[net]
            function = functions.get(instance.cell, {}).get(pin)

            def lookup(name):
                connected = instance.pins.get(name, "")
                return value(netlist.net_key(connected)) if connected.strip() else None
            result = function(lookup) if function else None
        else:
            result = None
        pending.discard(net)
        values[net] = result
        return result

    problems = []
    limit = sys.getrecursionlimit()
    sys.setrecursionlimit(max(limit, 50000))
    try:
        for instance in design.instances:
            if not instance.cell.startswith(SCAN_CELL_PREFIX) or instance.name.startswith(SPARE_PREFIX):
                continue
            for pin, wanted in (("RESET_B", 1), ("SET_B", 1), ("SCE", 1)):
                if pin in instance.pins:
                    found = value(netlist.net_key(instance.pins[pin]))
                    if found != wanted:
                        shown = "unknown" if found is None else found
                        problems.append(f"{instance.name}: {pin} is {shown} in shift, not {wanted}")
    finally:
        sys.setrecursionlimit(limit)
    return problems


def clock_edges(design, chains):
    """Return, per chain, which flops capture on the falling edge of hl_clk in test mode."""
    drivers = design.drivers({"X", "Y", "GCLK", "p2c", "Q", "Q_N", "Z", "L_HI", "L_LO"})
    aliases = dict(design.assigns)
    instances = design.by_name()
    polarity = {}

    def falling(net):
        seen = []
        inverted = False
        while True:
            if net in polarity:
                result = polarity[net] ^ inverted
                break
            seen.append((net, inverted))
            if net == "hl_clk":
                result = inverted
                break
            if net in aliases:
                net = aliases[net]
                continue
            if net not in drivers:
                raise CannotRun(f"clock net {net} has no driver")
            instance, pin = drivers[net]
            cell = instance.cell
            if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate")) or cell == "sg13g2_IOPadIn":
                source = "A" if pin == "X" else "pad"
            elif cell.startswith("sg13g2_inv_"):
                source = "A"
                inverted = not inverted
            elif cell.startswith("sg13g2_slgcp_"):
                source = "CLK"
            elif cell.startswith("sg13g2_mux2_"):
                # Test mode selects the A1 input of the test clock mux
                source = "A1"
            else:
                raise CannotRun(f"clock net {net} is driven by {cell} {instance.name}, which the trace does not follow")
            net = netlist.net_key(instance.pins.get(source, ""))
            if len(seen) > 200:
                raise CannotRun(f"clock trace from {seen[0][0]} does not end")
        for visited, parity in seen:
            polarity[visited] = result ^ parity
        return result

    edges = []
    for chain in chains:
        edges.append([falling(netlist.net_key(instances[name].pins.get("CLK", ""))) for name in chain])
    return edges


def shift_latency(falling_edges):
    """Cycles from a scan input applied after a rising edge to the scan output seen before a rising edge."""
    time = 0
    for falling in falling_edges:
        time += 1
        if (time % 2 == 1) != falling:
            time += 1
    return (time + 1) // 2


def write_pattern(path, cycles, seed):
    generator = random.Random(seed)
    pattern = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    with open(path, "w") as handle:
        handle.write("".join(f"{value:02x}\n" for value in pattern))
    return pattern


def read_outputs(log_path, cycles):
    outputs = [None] * cycles
    ended = False
    with open(log_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "SHIFT":
                continue
            if fields[1] == "END":
                ended = True
                continue
            if len(fields) != 3:
                raise CannotRun(f"{log_path}: unparsed line {line.strip()!r}")
            try:
                outputs[int(fields[1])] = int(fields[2], 16)
            except ValueError:
                raise CannotRun(f"{log_path}: unparsed line {line.strip()!r}")
    if not ended or any(value is None for value in outputs[1:]):
        raise CannotRun(f"{log_path}: the simulation did not report every cycle")
    return outputs


def bit(value, index):
    return (value >> index) & 1


def explain(pattern, outputs, chain, minimum_overlap):
    """Name the scan input and delay that the output follows, if any."""
    cycles = len(outputs)
    for delay in range(0, cycles - minimum_overlap):
        for source in range(CHAINS):
            if all(bit(outputs[cycle], chain) == bit(pattern[cycle - delay], source)
                   for cycle in range(max(delay, 1), cycles)):
                return f"it follows scan input {source} after {delay} cycles"
    values = {bit(outputs[cycle], chain) for cycle in range(1, cycles)}
    if len(values) == 1:
        return f"it stays at {values.pop()}"
    return "it follows no scan input at any delay"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", default="build/sim/scan")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--extra", type=int, default=256, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    try:
        checks(arguments)
    except CannotRun as error:
        say(f"FAIL (could not run): {error}")
        return 2
    except CheckFailed as error:
        say(f"FAIL: {error}")
        return 1
    say("PASS")
    return 0


def checks(arguments):
    started = time.time()
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not installed")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CannotRun("PDK_ROOT is not set")
    for path in (arguments.netlist, CLOCK_GATE_MODEL, TESTBENCH):
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")
    os.makedirs(arguments.work, exist_ok=True)

    # Read the chain list and the netlist
    say(f"reading {arguments.chains}")
    chains = read_chains(arguments.chains)
    lengths = [len(chain) for chain in chains]
    say(f"{sum(lengths)} flops in {CHAINS} chains, lengths {', '.join(map(str, lengths))}")

    say(f"reading {arguments.netlist}")
    try:
        design = netlist.read(arguments.netlist, "hitclust_top")
    except ValueError as error:
        raise CannotRun(str(error))
    say(f"{len(design.instances)} instances")

    # Match the chain list with the scan flops
    scan_flops, problems = compare_flops(chains, design)
    spares = sum(1 for instance in design.instances
                 if instance.cell.startswith(SCAN_CELL_PREFIX) and instance.name.startswith(SPARE_PREFIX))
    say(f"{scan_flops} scan flops in the netlist and {spares} spare flops left out, {sum(lengths)} in the chain list")
    if problems:
        for problem in problems[:20]:
            say(f"  {problem}")
        if len(problems) > 20:
            say(f"  and {len(problems) - 20} more")
        raise CheckFailed(f"the chain list does not name exactly the scan flops ({len(problems)} differences)")

    # Evaluate the reset and scan enable pins with test_mode, scan_en and rst_n high
    functions = liberty_functions(cell_libraries(pdk_root))
    controls = shift_controls(design, functions)
    if controls:
        for problem in controls[:20]:
            say(f"  {problem}")
        if len(controls) > 20:
            say(f"  and {len(controls) - 20} more")
        say(f"{len(controls)} scan flop pins are not held in shift")
    else:
        say("every scan flop has its reset held off and SCE high in shift")

    # Find the flops on the falling edge, which shorten the shift by a cycle
    edges = clock_edges(design, chains)
    latencies = [shift_latency(chain_edges) for chain_edges in edges]
    for chain, chain_edges in enumerate(edges):
        if any(chain_edges):
            falling = [chains[chain][position] for position, edge in enumerate(chain_edges) if edge]
            say(f"chain {chain}: {len(falling)} flop(s) on the falling edge of hl_clk ({', '.join(falling[:4])}), "
                f"so {latencies[chain]} cycles from scan input to scan output")

    # Build the simulation
    models = build_models(design, arguments.work, pdk_root)
    cycles = max(latencies) + arguments.extra
    if cycles > MAX_CYCLES:
        raise CannotRun(f"{cycles} cycles exceed the testbench's {MAX_CYCLES}")
    pattern_path = os.path.join(arguments.work, "pattern.hex")
    pattern = write_pattern(pattern_path, cycles, arguments.seed)

    say(f"building with Verilator ({arguments.threads} threads), log {arguments.work}/build.log")
    object_dir = os.path.join(arguments.work, "obj")
    shutil.rmtree(object_dir, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_shift_tb", "-j", str(arguments.threads), "-Mdir", object_dir,
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0",
               *models, CLOCK_GATE_MODEL, arguments.netlist, TESTBENCH]
    run_logged(command, os.path.join(arguments.work, "build.log"), arguments.timeout)
    say(f"built in {time.time() - started:.0f} s")

    # Shift
    say(f"shifting {cycles} cycles at 50 ns, log {arguments.work}/run.log")
    run_log = os.path.join(arguments.work, "run.log")
    run_logged([os.path.join(object_dir, "Vscan_shift_tb"), f"+pattern={pattern_path}", f"+cycles={cycles}"],
               run_log, arguments.timeout)
    outputs = read_outputs(run_log, cycles)

    # Compare each scan output with its input, one chain length later
    failed = []
    for chain, length in enumerate(lengths):
        latency = latencies[chain]

        # Skip the first byte, which a falling-edge flop at position 0 never sees
        compared = range(latency + 1, cycles)
        mismatches = [cycle for cycle in compared
                      if bit(outputs[cycle], chain) != bit(pattern[cycle - latency], chain)]
        if mismatches:
            reason = explain(pattern, outputs, chain, arguments.extra // 2)
            say(f"chain {chain}: length {length}, expected after {latency} cycles, "
                f"{len(mismatches)} of {len(compared)} bits wrong, first at cycle {mismatches[0]}; {reason}")
            failed.append(chain)
        else:
            say(f"chain {chain}: length {length}, {len(compared)} bits out after {latency} cycles, all correct")

    say(f"finished in {time.time() - started:.0f} s")
    reasons = []
    if failed:
        reasons.append(f"chain{'s' if len(failed) > 1 else ''} {', '.join(map(str, failed))} "
                       "did not shift the pattern through with the listed length")
    if controls:
        reasons.append(f"{len(controls)} scan flop pins are not held in shift")
    if reasons:
        raise CheckFailed(", and ".join(reasons))


if __name__ == "__main__":
    sys.exit(main())
