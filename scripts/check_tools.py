#!/usr/bin/env python3
# Tool check

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import tempfile
import time

# Requirements, each with the make targets that need it
TARGETS = ("signoff", "views", "ci")

COMMANDS = [
    # command, needed by, used for, how to get it
    ("python3", ("signoff", "ci"), "the design's file list, reference model", "Python 3.11"),
    ("openroad", TARGETS, "flow stages, own physical checks, views", "OpenROAD 26Q2"),
    ("sta", ("views",), "timing read-back of the views", "OpenROAD 26Q2, which installs sta beside openroad"),
    ("yosys", ("signoff", "ci"), "synthesis, netlists of the scan and reset checks", "Yosys 0.69 with read_slang built in"),
    ("verilator", ("signoff", "ci"), "testbench, coverage, mutants, scan shift", "Verilator 5.046"),
    ("iverilog", ("signoff",), "four-state reset simulation", "Icarus Verilog 13.0"),
    ("vvp", ("signoff",), "four-state reset simulation", "Icarus Verilog 13.0, which installs vvp beside iverilog"),
    ("klayout", ("signoff",), "flow GDS, seal ring and fill", "KLayout 0.30.8"),
    ("signoff", ("signoff", "ci"), "sign-off run", "signoff 1.6d"),
    ("patch", ("signoff", "ci"), "broken RTL copies for the assertion run", "the Debian package patch"),
    ("flock", ("signoff",), "lock around the sessions of timing with fill", "the Debian package util-linux"),
]

FEATURES = [
    # name, needed by, command, text its output holds, how to get it
    ("read_slang in yosys", ("signoff", "ci"), ["yosys", "-Q", "-p", "help read_slang"], "read_slang [options]",
     "Yosys 0.69 with read_slang built in"),
]

# Interpreters go by the make variable that names them. The flow's own scripts
# run in PYTHON_EXE, which the flow sets to /usr/bin/python3 when it is unset.
INTERPRETERS = [
    # name, needed by, used for
    ("PYTHON", ("signoff", "ci"), "reference model, scan shift and reset checks"),
    ("PHYS_PYTHON", ("signoff",), "current density and grid report"),
    ("VIEWS_PYTHON", ("views",), "view inputs and GDS read-back"),
    ("PYTHON_EXE", ("signoff", "ci"), "the flow's own scripts"),
    ("TIMING_FILL_PYTHON", ("signoff",), "fill shapes of the sealed GDS"),
]

# Python inside the tools, which runs a script given after these options
EMBEDDED = {
    "openroad -python": (["openroad", "-python", "-no_splash", "-exit"], "OpenROAD 26Q2 built with Python"),
    "klayout -b -r": (["klayout", "-b", "-r"], "KLayout 0.30.8 with its Python module"),
}

MODULES = [
    # interpreter, module, needed by, used for, Debian package, pip name
    ("PHYS_PYTHON", "matplotlib.pyplot", ("signoff",), "current density maps", "python3-matplotlib", "matplotlib"),
    ("VIEWS_PYTHON", "klayout.db", ("views",), "GDS read-back", None, "klayout"),
    ("PYTHON_EXE", "yaml", ("signoff", "ci"), "the flow's defaults", "python3-yaml", "PyYAML"),
    ("TIMING_FILL_PYTHON", "klayout.db", ("signoff",), "fill shapes for timing with fill", None, "klayout"),
    ("openroad -python", "odb", ("signoff",), "supply geometry for current density", None, None),
    ("klayout -b -r", "klayout.db", ("signoff",), "seal ring and fill", None, None),
    ("klayout -b -r", "pya", ("signoff",), "the flow's GDS", None, None),
]

# Kit and flow files, as config.mk, views.mk and the check scripts name them
PLATFORM = "platforms/ihp-sg13g2"
KIT = "ihp-sg13g2/libs.ref"
KLAYOUT_KIT = "ihp-sg13g2/libs.tech/klayout"
SRAMS = ("RM_IHPSG13_1P_2048x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist",
         "RM_IHPSG13_1P_1024x16_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist")
SRAM_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C")
CELL_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
IO_CORNERS = ("slow_1p08V_3p0V_125C", "typ_1p2V_3p3V_25C", "fast_1p32V_3p6V_m40C")

FILES = [
    # variable, needed by, files in its folder
    ("FLOW_HOME", TARGETS, ["Makefile", f"{PLATFORM}/config.mk"]),
    ("FLOW_HOME", ("views",), [f"{PLATFORM}/lib/sg13g2_stdcell_{corner}.lib" for corner in CELL_CORNERS]
     + [f"{PLATFORM}/lef/{name}.lef" for name in ("sg13g2_tech", "sg13g2_stdcell", "sg13g2_io", "bondpad_70x70")]),
    ("PDK_ROOT", TARGETS, [f"{KIT}/sg13g2_sram/lef/{sram}.lef" for sram in SRAMS]
     + [f"{KIT}/sg13g2_sram/lib/{sram}_{corner}.lib" for sram in SRAMS for corner in SRAM_CORNERS]
     + [f"{KIT}/sg13g2_io/lib/sg13g2_io_{corner}.lib" for corner in IO_CORNERS]),
    ("PDK_ROOT", ("signoff", "ci"), [f"{KIT}/sg13g2_sram/gds/{sram}.gds" for sram in SRAMS]),
    ("PDK_ROOT", ("signoff",), [f"{KIT}/sg13g2_stdcell/lef/sg13g2_tech.lef", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
                                f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{KIT}/sg13g2_io/verilog/sg13g2_io.v",
                                f"{KLAYOUT_KIT}/tech/drc/rule_decks/sg13g2_tech_default.json",
                                f"{KLAYOUT_KIT}/tech/drc/rule_decks/sg13g2_maximal.drc",
                                f"{KLAYOUT_KIT}/python/sg13g2_pycell_lib/sg13g2_tech_mod.json",
                                f"{KLAYOUT_KIT}/tech/scripts/sealring.py"]),
]

FOLDERS = {
    "FLOW_HOME": "OpenROAD-flow-scripts as installed with OpenROAD 26Q2 (its flow folder)",
    "PDK_ROOT": "the IHP SG13G2 PDK 0.3.0 (the folder that holds ihp-sg13g2)",
}

PROBE = """\
import importlib, sys
print("probe: ready", sys.version.split()[0], flush=True)
for name in {modules!r}:
    try:
        importlib.import_module(name)
        print("probe: ok", name, flush=True)
    except BaseException as error:
        print("probe: missing", name, type(error).__name__, str(error).replace("\\n", " "), flush=True)
"""

PROBE_SECONDS = 120


def say(text):
    print(f"tools: {text}", flush=True)


def wanted(needed_by, targets):
    return any(target in targets for target in needed_by)


def check_commands(targets, problems):
    found = []
    for command, needed_by, used_for, install in COMMANDS:
        if not wanted(needed_by, targets):
            continue
        if shutil.which(command):
            found.append(command)
        else:
            problems.append(f"{command} is not on the PATH, for {used_for}; install: {install}")
    say(f"commands found: {' '.join(found) or 'none'}")

    for name, needed_by, command, expected, install in FEATURES:
        if not wanted(needed_by, targets) or not shutil.which(command[0]):
            continue
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=PROBE_SECONDS)
            output = result.stdout + result.stderr
        except (OSError, subprocess.TimeoutExpired) as error:
            output = str(error)
        if expected in output:
            say(f"{name}: present")
        else:
            problems.append(f"{name}: '{' '.join(command)}' does not show it; install: {install}")


def module_install(argv, debian, pip):
    """Debian's package for the system interpreter, pip for any other."""
    executable = os.path.realpath(shutil.which(argv[0]) or argv[0])
    system = executable.startswith("/usr/bin/")
    if system and debian:
        return f"apt-get install {debian}"
    if pip:
        return f"{argv[0]} -m pip install {pip}" + (" --break-system-packages" if system else "")
    return "an interpreter that has it"


def probe(argv, modules, script):
    """Import each module in the interpreter; returns its version, why it did not run, and {module: error or None}."""
    with open(script, "w") as handle:
        handle.write(PROBE.format(modules=list(modules)))
    environment = dict(os.environ, MPLBACKEND="Agg", QT_QPA_PLATFORM="offscreen")
    try:
        result = subprocess.run(argv + [script], capture_output=True, text=True, timeout=PROBE_SECONDS,
                                env=environment, stdin=subprocess.DEVNULL)
    except subprocess.TimeoutExpired:
        return None, f"gave no answer in {PROBE_SECONDS} s", {}
    except OSError as error:
        return None, str(error), {}
    output = result.stdout + result.stderr
    version = None
    answers = {}
    for line in output.splitlines():
        words = line.split(" ", 3)
        if line.startswith("probe: ready"):
            version = words[2] if len(words) > 2 else "?"
        elif line.startswith("probe: ok ") and len(words) > 2:
            answers[words[2]] = None
        elif line.startswith("probe: missing ") and len(words) > 2:
            answers[words[2]] = words[3] if len(words) > 3 else "import failed"
    if version is None:
        last = output.strip().splitlines()[-1] if output.strip() else f"exit {result.returncode}"
        return None, f"does not run ({last})", {}
    return version, None, answers


def check_interpreters(targets, commands, problems, work):
    runs = []
    for name, needed_by, used_for in INTERPRETERS:
        if not wanted(needed_by, targets):
            continue
        command = commands[name]
        argv = shlex.split(command)
        if not argv:
            problems.append(f"{name} is empty, for {used_for}; set it to a Python 3 interpreter")
            continue
        runs.append((name, f"{name} ({command})", argv, None))
    for name, (argv, install) in EMBEDDED.items():
        if any(module[0] == name and wanted(module[2], targets) for module in MODULES) and shutil.which(argv[0]):
            runs.append((name, name, argv, install))

    for name, label, argv, tool_install in runs:
        modules = [module for module in MODULES if module[0] == name and wanted(module[2], targets)]
        if not shutil.which(argv[0]):
            install = "apt-get install python3" if argv[0].startswith("/usr/bin/") else "a Python 3 interpreter"
            problems.append(f"{label} is not installed; install: {install}, or set {name}")
            continue
        script = os.path.join(work, f"probe_{len(os.listdir(work))}.py")
        version, failure, answers = probe(argv, [module[1] for module in modules], script)
        if failure:
            names = ", ".join(module[1] for module in modules)
            problems.append(f"{label} {failure}" + (f"; it must import {names}" if names else ""))
            continue
        for _, module, _, used_for, debian, pip in modules:
            if module not in answers:
                problems.append(f"{module} in {label}, for {used_for}: the interpreter gave no answer for it")
            elif answers[module] is not None:
                install = tool_install or module_install(argv, debian, pip)
                problems.append(f"{module} in {label}, for {used_for}: {answers[module]}; install: {install}")
        present = [module[1] for module in modules if answers.get(module[1], "") is None]
        say(f"{label}: Python {version}" + (f", imports {' '.join(present)}" if present else ""))


def check_files(targets, problems):
    for variable in FOLDERS:
        paths = [path for name, needed_by, files in FILES if name == variable and wanted(needed_by, targets)
                 for path in files]
        if not paths:
            continue
        folder = os.environ.get(variable)
        if not folder:
            problems.append(f"{variable} is not set: set it to {FOLDERS[variable]}")
            continue
        if not os.path.isdir(folder):
            problems.append(f"{variable} ({folder}) is not a folder: set it to {FOLDERS[variable]}")
            continue
        missing = [path for path in paths if not os.path.isfile(os.path.join(folder, path))]
        if missing and len(missing) == len(paths):
            problems.append(f"{variable} ({folder}) holds none of its {len(paths)} files, such as {paths[0]}: "
                            f"set it to {FOLDERS[variable]}")
        else:
            for path in missing:
                problems.append(f"${variable}/{path} is missing ({variable}={folder})")
        say(f"{variable} ({folder}): {len(paths) - len(missing)} of {len(paths)} files present")


def main():
    parser = argparse.ArgumentParser(description="Check the tools, Python modules and kit files that the build needs. "
                                                 "Installs nothing.")
    parser.add_argument("--for", dest="targets", default=",".join(TARGETS),
                        help=f"comma-separated make targets whose needs are checked: {', '.join(TARGETS)}")
    parser.add_argument("--python", action="append", default=[], metavar="NAME=COMMAND",
                        help="the interpreter that a make variable names, for example PHYS_PYTHON=/usr/bin/python3")
    arguments = parser.parse_args()

    targets = [target for target in arguments.targets.split(",") if target]
    unknown = [target for target in targets if target not in TARGETS]
    if unknown or not targets:
        parser.error(f"--for takes {', '.join(TARGETS)}, not {arguments.targets}")
    commands = {}
    for given in arguments.python:
        name, equals, command = given.partition("=")
        if not equals:
            parser.error(f"--python takes NAME=COMMAND, not {given}")
        commands[name] = command
    for name, needed_by, _ in INTERPRETERS:
        if wanted(needed_by, targets) and name not in commands:
            parser.error(f"no command given for {name} (--python {name}=COMMAND)")

    started = time.time()
    say(f"checking what make {', '.join(targets)} needs")
    problems = []
    check_commands(targets, problems)
    with tempfile.TemporaryDirectory(prefix="check_tools_") as work:
        check_interpreters(targets, commands, problems, work)
    check_files(targets, problems)

    # List every miss at the end, where make's output stops
    elapsed = time.time() - started
    for problem in problems:
        print(f"MISSING: {problem}")
    if problems:
        say(f"{len(problems)} missing, nothing installed ({elapsed:.1f} s)")
        return 1
    say(f"everything is in place ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
