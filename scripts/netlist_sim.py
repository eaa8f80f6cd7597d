#!/usr/bin/env python3
"""Run one top-level testbench case on the synthesized netlist instead of the RTL."""
import argparse
import fcntl
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import run_tb  # noqa: E402
from run_tb import CaseError  # noqa: E402

# The testbench sets the delay of the left PLL input through a path into the
# design, which flattening turns into one escaped instance name.
PLL_PATH_RTL = "dut.clocks.left_pll.input_delay_ps"
PLL_PATH_NETLIST = "dut.\\clocks.left_pll .input_delay_ps"

# Yosys internal cells that write_verilog leaves as instances.
YOSYS_GATES = {"$_TBUF_"}

# Yosys has no behaviour for these cells, so the netlist takes them from the
# project's models in sim/primitives.
NETLIST_MODELS = ("MULT18X18D", "DP16KD")

# LIBRARIES

def module_names(path):
    """Modules of a Verilog file and the files it includes, each with True when it has behaviour.

    A module marked (* blackbox *) has ports and parameters only.
    """
    names = {}
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^(\(\*[^)]*\*\)\s*)?module\s+(\\\S+|\w+)", text, re.M):
        names[match.group(2).lstrip("\\")] = "blackbox" not in (match.group(1) or "")
    for include in re.findall(r'^\s*`include\s+"([^"]+)"', text, re.M):
        candidate = os.path.join(os.path.dirname(path), include)
        if not os.path.isfile(candidate):
            raise CaseError(f"{path} includes {include}, which was not found")
        names.update(module_names(candidate))
    return names


def cell_types(netlist):
    """Instance types of the flat netlist written by write_verilog."""
    types = {}
    pattern = re.compile(r"^  (\\\S+|[A-Za-z_]\w*)\s+(?:#\(|\\|[A-Za-z_])")
    keywords = {"wire", "reg", "input", "output", "inout", "assign", "module", "endmodule", "always", "initial"}
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                name = match.group(1).lstrip("\\")
                types[name] = types.get(name, 0) + 1
    return types


def libraries(netlist):
    """Verilog files that model every cell of the netlist, checked for clashes.

    From Yosys, the ECP5 cells with behaviour (common_sim.vh and
    ccu2c_sim.vh, which cells_sim.v includes) and the tristate gate. The
    ECP5 cells_sim.v itself adds only a DP16KD without behaviour and
    includes the flip-flop and I/O cells twice, so it is not read, and the
    black boxes of cells_bb.v are replaced by the project's primitive
    models, MULT18X18D and DP16KD among them. A module defined twice, a cell of
    cells_sim.v with behaviour that is not read, and a netlist cell without
    a model stop the build.
    """
    run_tb.require("yosys-config")
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip()
    ecp5 = os.path.join(datdir, "ecp5")
    cells_sim = os.path.join(ecp5, "cells_sim.v")
    yosys_cells = [os.path.join(ecp5, "common_sim.vh"), os.path.join(ecp5, "ccu2c_sim.vh")]
    simcells = os.path.join(datdir, "simcells.v")
    for path in [cells_sim, simcells] + yosys_cells:
        if not os.path.isfile(path):
            raise CaseError(f"no Yosys cell library {path}")

    primitives = sorted(os.path.join(ROOT, "sim", "primitives", name)
                        for name in os.listdir(os.path.join(ROOT, "sim", "primitives")) if name.endswith(".v"))
    for cell in NETLIST_MODELS:
        if os.path.join(ROOT, "sim", "primitives", f"{cell}.v") not in primitives:
            raise CaseError(f"no model sim/primitives/{cell}.v")

    # CLASHES
    owners = {}
    clashes = []
    sources = [("yosys ecp5", path) for path in yosys_cells] + [("project", path) for path in primitives]
    for label, path in sources:
        for name, behaviour in module_names(path).items():
            if name in owners and owners[name][1] != path:
                clashes.append(f"{name} ({owners[name][0]} and {label})")
            owners[name] = (label, path)
    gates = module_names(simcells)
    for name in YOSYS_GATES:
        if name not in gates:
            raise CaseError(f"no {name} in {simcells}")
        if name in owners:
            clashes.append(f"{name} (yosys gates and {owners[name][0]})")
        owners[name] = ("yosys gates", simcells)
    skipped = [name for name, behaviour in module_names(cells_sim).items() if behaviour and name not in owners]
    if clashes:
        raise CaseError("cell models defined twice: " + ", ".join(sorted(clashes)))
    if skipped:
        raise CaseError("cells_sim.v models cells that are not read: " + ", ".join(sorted(skipped)))

    types = cell_types(netlist)
    unmodelled = sorted(name for name in types if name not in owners)
    if unmodelled:
        raise CaseError("netlist cells without a model: " + ", ".join(unmodelled))
    cells = {name: (count, owners[name][0]) for name, count in types.items()}
    return yosys_cells + [simcells], primitives, cells


# NETLIST

def synth_netlist():
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "flow.py"), "synth"], cwd=ROOT,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise CaseError("the synthesis stage failed")
    folder = result.stdout.strip().splitlines()[-1]
    return os.path.join(folder, "tm_top.json")


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:16]


def write_netlist(json_path, folder, plant):
    """The netlist as Verilog, with one multiplier parameter changed when planted."""
    if not os.path.isfile(json_path):
        raise CaseError(f"no netlist {json_path}")
    out = os.path.join(folder, "tm_top_netlist.v")
    key = file_hash(json_path) + (f" {plant}" if plant else "")
    stamp = os.path.join(folder, "netlist.key")
    if os.path.isfile(out) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == key:
                return out
    run_tb.require("yosys")

    # The tidy step ties unread carry outputs to x, which a Verilog output
    # connection cannot take, so they are left unconnected here.
    with open(json_path) as handle:
        netlist = json.load(handle)
    for module in netlist["modules"].values():
        for cell in module.get("cells", {}).values():
            if cell["connections"].get("COUT") == ["x"]:
                del cell["connections"]["COUT"]
    opened = os.path.join(folder, "tm_top_opened.json")
    with open(opened, "w") as handle:
        json.dump(netlist, handle)
    result = subprocess.run(["yosys", "-q", "-p", f"read_json {opened}; write_verilog -noattr {out}"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(out):
        raise CaseError("yosys could not write the netlist as Verilog: " + result.stderr.strip()[-500:])
    if plant:
        plant_parameter(out, plant)
    with open(stamp, "w") as handle:
        handle.write(key)
    return out


def plant_parameter(path, plant):
    """Change one parameter of the first MULT18X18D whose instance name contains a string.

    The plant is INSTANCE:PARAMETER=VALUE, so a run on the changed netlist
    shows that the case sees the multiplier configuration.
    """
    match = re.fullmatch(r"([^:]+):(\w+)=(\w+)", plant)
    if not match:
        raise CaseError(f"plant {plant} is not INSTANCE:PARAMETER=VALUE")
    instance, parameter, value = match.groups()
    with open(path) as handle:
        text = handle.read()
    for cell in re.finditer(r"  MULT18X18D #\((.*?)\n  \) (\\\S+)", text, re.S):
        if instance in cell.group(2):
            body = cell.group(1)
            changed, count = re.subn(rf'\.{parameter}\("[^"]*"\)', f'.{parameter}("{value}")', body)
            if count != 1:
                raise CaseError(f"{cell.group(2)} has no parameter {parameter}")
            text = text[:cell.start(1)] + changed + text[cell.end(1):]
            with open(path, "w") as handle:
                handle.write(text)
            print(f"plant: {cell.group(2)} {parameter} = {value}")
            return
    raise CaseError(f"no MULT18X18D instance matching {instance}")


def testbench(folder):
    """The testbench sources, with the PLL path of tb_top.v rewritten for the flat netlist."""
    sources = [os.path.join(ROOT, path) for path in run_tb.TB_SOURCES]
    with open(sources[0]) as handle:
        text = handle.read()
    if text.count(PLL_PATH_RTL) != 1:
        raise CaseError(f"tb_top.v does not set {PLL_PATH_RTL} exactly once")
    top = os.path.join(folder, "tb_top.v")
    with open(top, "w") as handle:
        handle.write(text.replace(PLL_PATH_RTL, PLL_PATH_NETLIST))
    return [top] + sources[1:]


# BUILD AND RUN

def build(folder, netlist, log):
    yosys, models, cells = libraries(netlist)
    for name, (count, owner) in sorted(cells.items()):
        log.write(f"cell: {name} {count} ({owner})\n")
    sources = testbench(folder) + [netlist] + models
    params = {"MAX_FRAMES": run_tb.MAX_FRAMES, "MAX_HOST_FRAMES": run_tb.MAX_HOST_FRAMES,
              "MAX_HOST_BYTES": run_tb.MAX_HOST_BYTES}

    run_tb.require("verilator")
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    key = run_tb.content_hash(sources + yosys, version + repr(params))
    target = os.path.join(folder, "verilator", key)
    binary = os.path.join(target, "tb_top")
    if os.path.isfile(binary):
        log.write(f"build: cached {target}\n")
        return [binary]
    staging = target + ".build"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)

    # The RTL build options, with the Yosys cell files read as libraries, so
    # that only the cells of the netlist are elaborated
    jobs = os.environ.get("TB_JOBS", "8")
    cmd = (["verilator", "--binary", "--timing", "-j", jobs, "-Wno-fatal", "-Wno-ZERODLY", "-Wno-lint",
            "-Wno-style", "-O3", "--x-assign", "unique", "--x-initial", "unique", "--output-split", "20000",
            "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
            "--top-module", "tb_top", "--Mdir", staging, "-o", "tb_top", "-I" + os.path.dirname(yosys[0])]
           + [f"-G{k}={v}" for k, v in params.items()] + sources + [arg for path in yosys for arg in ("-v", path)])

    log.write("build: " + " ".join(cmd) + "\n")
    log.flush()
    result = subprocess.run(cmd, cwd=folder, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(os.path.join(staging, "tb_top")):
        raise CaseError("verilator build of the netlist failed, see the log")
    shutil.rmtree(target, ignore_errors=True)
    os.rename(staging, target)
    return [binary]


def run_case(name, seed, json_path, folder, plant, timeout):
    case = run_tb.load_case(name)
    if run_tb.case_include(case, False):
        raise CaseError("the case forces nets or parameters of the RTL hierarchy, which the flat netlist does not have")
    out = os.path.join(folder, name, f"seed{seed}" + ("_planted" if plant else ""))
    os.makedirs(out, exist_ok=True)
    log_path = os.path.join(out, "verilator.log")
    replies_path = os.path.join(out, "replies_verilator.txt")
    with open(log_path, "w") as log:
        log.write(f"case: {name}, {case.get('description', '')}\n")
        log.write(f"netlist: {json_path}\n")
        started = time.time()
        _compared, words, replies = run_tb.generate(case, out, seed, False)

        # Runs that share a build folder wait for each other, so the netlist
        # and the simulator are built once.
        with open(os.path.join(folder, "build.lock"), "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            netlist = write_netlist(json_path, out if plant else folder, plant)
            command = build(os.path.dirname(netlist), netlist, log)
        built = time.time()
        plusargs = [f"+dir={out}", f"+case={name}", f"+seed={seed}", f"+replies={replies_path}",
                    f"+frames={words[run_tb.W_FRAMES]}", f"+verilator+seed+{seed}"]
        output, status = run_tb.simulate(command + plusargs, out, timeout, log, "netlist_sim")
        finished = time.time()

    output, ok, summary = run_tb.judge(name, output, status, replies_path, replies)
    timing = f"build {built - started:.0f} s, run {finished - built:.0f} s"
    return ok, summary, timing, log_path, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", default="smoke")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--netlist", help="a synthesized tm_top.json instead of the synthesis stage of the flow")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "netlist"),
                        help="folder for the Verilog netlist, the simulator build and the case files")
    parser.add_argument("--plant", metavar="INSTANCE:PARAMETER=VALUE",
                        help="change one parameter of a MULT18X18D, for a run that must fail")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    try:
        json_path = os.path.abspath(args.netlist) if args.netlist else synth_netlist()
        folder = os.path.abspath(args.build)
        os.makedirs(folder, exist_ok=True)
        ok, summary, timing, log_path, output = run_case(args.case, args.seed, json_path, folder,
                                                         args.plant, args.timeout)
    except CaseError as error:
        print(f"TB FAIL {args.case}: {error}")
        return 1
    except Exception as error:
        print(f"TB FAIL {args.case}: the runner stopped on {type(error).__name__}: {error}")
        raise
    for line in output.splitlines():
        if line.startswith(("MISMATCH", "LATENCY", "MISSING", "DECODE", "UNKNOWN", "RGMII", "STEP", "DUPLICATE",
                            "REPLY", "START", "LOST", "%Error", "%Fatal")):
            print(line)
    print(f"{summary} (netlist, verilator, seed {args.seed}, {timing}, log {log_path})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
