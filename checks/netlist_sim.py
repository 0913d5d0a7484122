"""Gate-level simulation of tse netlists with the kit's Verilog cell models."""

import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "rtl", "models", "*.v")))
FLOP_DELAY = os.path.join(ROOT, "checks", "flop_delay.v")
DELAYED_FLOPS = r"\b((?:DFFHQNx[1-3]|SDFHx[1-4]|DFFASRHQNx1)_ASAP7_75t_R)(\s)"


def fail(check, message):
    print(f"FAIL {check}: {message}")
    sys.exit(1)


def cell_models(check):
    """The kit's behavioural models, read where they are installed."""
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail(check, "FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = []
    for group in ("AO", "OA", "SIMPLE", "INVBUF", "SEQ"):
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_*.v")))
        if not found:
            fail(check, f"no {group} cell models in {folder}")
        files.append(found[-1])
    # Tap, filler and decap cells are empty modules there
    files.append(os.path.join(folder, "empty.v"))
    if not MACRO_MODELS:
        fail(check, "no macro models in rtl/models")
    return files + MACRO_MODELS + [FLOP_DELAY]


def prepare_netlist(check, netlist, work, edit=None):
    """Copy the netlist into the work folder with every cell on its RVT model.

    The kit installs Verilog models of the RVT cells only. The threshold flavours share their functions, so the
    LVT and SLVT cells are renamed in the copy. Flops then take their delayed wrappers. An optional edit (a
    function of the text) injects a fault.
    """
    if not os.path.isfile(netlist):
        fail(check, f"netlist {netlist} does not exist")
    with open(netlist) as handle:
        text = handle.read()
    text = re.sub(r"_ASAP7_75t_(?:SL|L)\b", "_ASAP7_75t_R", text)
    text = re.sub(DELAYED_FLOPS, r"\1_delayed\2", text)
    if edit is not None:
        text = edit(text)
    os.makedirs(work, exist_ok=True)
    copy = os.path.join(work, "netlist.v")
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def run(check, command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(check, f"{command[0]} timed out after {timeout} s (log {log})")
        except FileNotFoundError:
            fail(check, f"{command[0]} is not installed")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-10:]
        print("\n".join(tail))
        fail(check, f"{command[0]} exited with {result.returncode} (log {log})")
    return time.time() - start


def icarus(check, top, testbench, netlist, work, plusargs=(), timeout=3600):
    """Compile and run under Icarus. Returns the simulation log's lines."""
    image = os.path.join(work, f"{top}.vvp")
    compile_log = os.path.join(work, "compile.log")
    run(check, ["iverilog", "-g2012", "-o", image, "-s", top, testbench, netlist] + cell_models(check),
        compile_log, timeout)
    log = os.path.join(work, "simulation.log")
    seconds = run(check, ["vvp", "-n", image] + list(plusargs), log, timeout)
    with open(log) as handle:
        return handle.read().splitlines(), seconds


def verilator(check, top, testbench, netlist, work, plusargs=(), threads=8, timeout=3600):
    """Build and run under Verilator, two-state. Returns the simulation log's lines."""
    build = os.path.join(work, "verilator")
    compile_log = os.path.join(work, "compile.log")
    # The models' timing checks are ignored, and the netlist's unused outputs raise warnings only. The run takes a
    # minute, so the C++ is compiled without optimization.
    run(check, ["verilator", "--binary", "--timing", "-j", str(threads), "--Mdir", build,
                "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                "--top-module", top, "-o", top, "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                "-Wno-TIMESCALEMOD", testbench, netlist] + cell_models(check), compile_log, timeout)
    log = os.path.join(work, "simulation.log")
    seconds = run(check, [os.path.join(build, top)] + list(plusargs), log, timeout)
    with open(log) as handle:
        return handle.read().splitlines(), seconds


def verdict(check, lines):
    """The testbench prints PASS or FAIL with the check's name; anything else fails."""
    if f"PASS {check}" in lines:
        return True
    if not any(line.startswith(f"FAIL {check}") for line in lines):
        print("\n".join(lines[-10:]))
        print(f"FAIL {check}: the testbench printed no verdict")
    return False
