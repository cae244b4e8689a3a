#!/usr/bin/env python3
# Testbench with the RTL assertions enabled

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reset_x import CannotRun, run_logged, sram_models  # noqa: E402

CLOCK_GATE_MODEL = "tests/scan/sg13g2_slgcp_1.v"
SIGNOFF_CONFIG = "signoff/hitclust.toml"
LIBERTY = ("ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
           "ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib")

# Flags of the sign-off bench, plus --assert
VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
                   "-DFUNCTIONAL", "-DUNIT_DELAY=", "--assert",
                   "--cc", "--main", "--exe", "--prefix", "Vbench", "-o", "bench",
                   "--x-initial", "unique", "--x-assign", "unique",
                   "--output-groups", "4", "--output-split-cfuncs", "1000"]
RUN_LIMITS = ["prlimit", "--fsize=50000000", "--core=0", "--stack=1000000000"]

ASSERTION = re.compile(r"^\[(\d+)\]\s*%\w+:\s*(\S+?):(\d+):\s*Assertion failed in (\S+?):?\s")
MESSAGE = re.compile(r"%(Error|Fatal)|Assertion failed")


def say(message):
    print(f"bench-assert: {message}", flush=True)


def macro_models(pdk_root, macros):
    """Return the SRAM models: the model that a [[macro]] entry of the sign-off configuration names, else the kit's."""
    with open(SIGNOFF_CONFIG, "rb") as handle:
        entries = {entry["name"]: entry.get("model") for entry in tomllib.load(handle).get("macro", [])}
    own = []
    kit = []
    for macro in macros:
        model = entries.get(macro)
        if model is None:
            kit.append(macro)
        elif not os.path.isfile(model):
            raise CannotRun(f"no model {model} for macro {macro}")
        elif model not in own:
            own.append(model)
    return [*own, *sram_models(pdk_root, kit)]


def build_models(work, pdk_root, macros):
    """Return the model files: SRAM models as sign-off takes them, cells from Liberty and the own clock gate."""
    libraries = [os.path.join(pdk_root, path) for path in LIBERTY]
    for path in [*libraries, CLOCK_GATE_MODEL]:
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")

    # Write the pads and cells from Liberty; the clock gate has no function there
    cells_v = os.path.join(work, "cells.v")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in libraries)
    run_logged(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells_v}"],
               os.path.join(work, "cells.log"), 300)
    return [*macro_models(pdk_root, macros), cells_v, CLOCK_GATE_MODEL]


def build(arguments, design, replace):
    started = time.time()
    for tool in ("verilator", "yosys", "make", "prlimit"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not installed")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CannotRun("PDK_ROOT is not set")
    os.makedirs(arguments.work, exist_ok=True)

    # Collect the sources, with any replaced RTL file
    bench = design["bench"]
    rtl_files = [replace.pop(path, path) for path in design["files"]]
    if replace:
        raise CannotRun(f"not an RTL file of design.json: {', '.join(replace)}")
    bench_files = bench["files"]
    for path in [*rtl_files, *bench_files]:
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")
    models = build_models(arguments.work, pdk_root, design.get("macros", []))
    includes = []
    for folder in [*(os.path.dirname(path) for path in bench_files + design["files"]), ".",
                   *design.get("inc", []), *bench.get("inc", [])]:
        if f"-I{folder or '.'}" not in includes:
            includes.append(f"-I{folder or '.'}")
    for path, original in zip(rtl_files, design["files"]):
        if path != original:
            say(f"{original} replaced by {path}")
    say(f"{len(rtl_files)} RTL files, {len(bench_files)} testbench file, {len(models)} model files")

    # Verilate
    obj = os.path.join(arguments.work, "obj")
    shutil.rmtree(obj, ignore_errors=True)
    command = ["verilator", *VERILATOR_FLAGS, "--Mdir", obj, "--top-module", bench["top"],
               *includes, *models, *rtl_files, *bench_files]
    say(f"verilating with --assert, log {arguments.work}/build.log")
    run_logged(command, os.path.join(arguments.work, "build.log"), 900)

    # Compile
    say(f"compiling with -j {arguments.jobs}, log {arguments.work}/compile.log")
    run_logged(["make", "-s", "-C", obj, "-f", "Vbench.mk", "-j", str(arguments.jobs),
                "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="],
               os.path.join(arguments.work, "compile.log"), 1800)
    binary = os.path.join(obj, "bench")
    if not os.access(binary, os.X_OK):
        raise CannotRun(f"no testbench binary {binary}")
    say(f"built in {time.time() - started:.0f} s")
    return binary


def judge(log_path, returncode, timed_out):
    """Return the failure reasons of one run and the assertions that fired in it."""
    reasons = []
    fired = []
    passed = False
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()
    for line in lines:
        match = ASSERTION.match(line)
        if match:
            stamp, source, number, scope = match.groups()
            name = scope.rsplit(".", 1)[-1]
            fired.append(name)
            reasons.append(f"assertion {name} at {int(stamp) / 1000:.0f} ns ({source}:{number})")
        elif MESSAGE.search(line):
            reasons.append(line.strip())
        elif line.startswith("BENCH FAIL"):
            reasons.append(line.strip())
        elif line.strip() == "BENCH PASS":
            passed = True
    if timed_out:
        reasons.append("time-out")
    elif returncode != 0:
        reasons.append(f"exit {returncode}")
    if not passed:
        reasons.append("no BENCH PASS line")
    return reasons, fired


def run_tests(arguments, design, binary):
    bench = design["bench"]
    tests = [plusarg for plusarg in bench["plusargs"] if plusarg.startswith("+test=")]
    if not tests or len(tests) != len(bench["plusargs"]):
        raise CannotRun("design.json bench plusargs are not all +test=NAME")
    period = design["clocks"][0]["period_ns"]
    limit = arguments.timeout or bench["seconds"]
    say(f"{len(tests)} tests from design.json, +period_ns={period}, time-out {limit} s each")

    results = {}
    width = max(len(plusarg) for plusarg in tests) - len("+test=")
    for plusarg in tests:
        name = plusarg.split("=", 1)[1]
        log_path = os.path.join(arguments.work, f"run.test={name}.log")
        command = [*RUN_LIMITS, binary, "+verilator+seed+1", plusarg, f"+period_ns={period}"]
        started = time.time()
        timed_out = False
        with open(log_path, "w") as log:
            log.write(" ".join(command) + "\n")
            log.flush()
            try:
                returncode = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=limit).returncode
            except subprocess.TimeoutExpired:
                returncode, timed_out = None, True
        seconds = time.time() - started
        reasons, fired = judge(log_path, returncode, timed_out)
        results[name] = (reasons, fired)
        verdict = "PASS" if not reasons else f"FAIL: {reasons[0]}"
        say(f"{name:<{width}} {seconds:6.1f} s  {verdict}")
    return results


def main():
    parser = argparse.ArgumentParser(description="Run every test of the sign-off bench with the RTL assertions on")
    parser.add_argument("--work", default="build/bench_assert/run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, help="seconds per test, design.json bench seconds by default")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="build with COPY in place of the RTL file RTL")
    parser.add_argument("--expect", metavar="ASSERTION",
                        help="pass only when this assertion rejects the run")
    arguments = parser.parse_args()

    try:
        with open("design.json") as handle:
            design = json.load(handle)
        replace = dict(item.split("=", 1) for item in arguments.replace)
        binary = build(arguments, design, replace)
        results = run_tests(arguments, design, binary)
    except CannotRun as error:
        say(f"FAIL (could not run): {error}")
        return 2
    except (OSError, KeyError, ValueError) as error:
        say(f"FAIL (could not run): {error!r}")
        return 2

    failed = [name for name, (reasons, _) in results.items() if reasons]
    passed = len(results) - len(failed)
    if arguments.expect:
        return expect_rejection(arguments.expect, results)
    if failed:
        say(f"FAIL: {passed} of {len(results)} tests passed, failed: {' '.join(failed)}, "
            f"logs in {arguments.work}")
        return 1
    say(f"PASS: {passed} of {len(results)} tests passed, no assertion fired")
    return 0


def expect_rejection(expected, results):
    """Judge a run on a broken copy, which must be stopped by the planted assertion."""
    rejected = [name for name, (_, fired) in results.items() if fired[:1] == [expected]]
    other = [name for name, (reasons, _) in results.items() if reasons and name not in rejected]

    # A broken copy can also fail a test through the scoreboard before the assertion sees it
    for name in other:
        say(f"{name} failed otherwise: {results[name][0][0]}")
    if not rejected:
        say(f"FAIL: no test was stopped by {expected}")
        return 1
    say(f"rejected by {expected} in {len(rejected)} of {len(results)} tests")
    return 0


if __name__ == "__main__":
    sys.exit(main())
