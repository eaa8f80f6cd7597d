import glob
import json
import os
import subprocess
import sys

import pytest

from rtl_sim import ROOT, build_dir, require

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import flow  # noqa: E402

# LUT levels allowed between two registers of tm_sys's own logic
LIMIT = 4
SOURCE = "rtl/eth/tm_sys.v"
REGISTERED = {"TRELLIS_FF": ("Q",), "DP16KD": None}
PINS = ("DI", "CE", "LSR", "M")


def flop_levels(module, source):
    """LUT levels on the inputs of every flip-flop made from source. A carry
    chain counts as one level, and a register, block RAM output, input port
    or constant as none."""
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = name
    inputs = {b for port in module["ports"].values() if port["direction"] == "input" for b in port["bits"]}
    levels = {}

    def level(bit):
        if not isinstance(bit, int) or bit in inputs:
            return 0
        if bit in levels:
            return levels[bit]
        if bit not in driver:
            raise ValueError(f"net bit {bit} has no driver")
        cell = cells[driver[bit]]
        kind = cell["type"]
        if kind in REGISTERED:
            result = 0
        elif kind == "LUT4":
            result = 1 + max(level(cell["connections"][pin][0]) for pin in "ABCD")
        elif kind == "CCU2C":
            data = [level(cell["connections"][pin][0]) for pin in ("A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1")]
            result = max(1 + max(data), level(cell["connections"]["CIN"][0]))
        else:
            raise ValueError(f"cell {driver[bit]} of type {kind} is not counted")
        levels[bit] = result
        return result

    sys.setrecursionlimit(max(sys.getrecursionlimit(), 20000))
    found = {}
    for name, cell in cells.items():
        if cell["type"] != "TRELLIS_FF" or not cell["attributes"].get("src", "").startswith(source + ":"):
            continue
        found[name] = max(level(cell["connections"][pin][0]) for pin in PINS if pin in cell["connections"])
    return found


def synthesize(out):
    require("yosys")
    script = os.path.join(out, "run.ys")
    sources = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl/eth/*.v")))
    with open(script, "w") as f:
        f.write("read_verilog -DOUT_OF_CONTEXT -Irtl/core -Irtl/common " + " ".join(sources) + "\n")
        f.write(flow.synth_commands("tm_sys", out))
    run = subprocess.run(["yosys", "-q", "-l", os.path.join(out, "yosys.log"), "-s", script], cwd=ROOT,
                         capture_output=True, text=True, timeout=600)
    assert run.returncode == 0, run.stdout[-3000:] + run.stderr[-3000:]
    with open(os.path.join(out, "yosys.json")) as f:
        return json.load(f)["modules"]["tm_sys"]


def test_register_paths_are_shallow():
    """No flip-flop of tm_sys's own logic (decode, spy read side, local reads,
    response, configuration) has more than four LUT levels on its inputs."""
    found = flop_levels(synthesize(build_dir("tm_sys/levels")), SOURCE)
    assert len(found) > 500, f"only {len(found)} flip-flops of {SOURCE} found"
    deep = {name: count for name, count in found.items() if count > LIMIT}
    assert not deep, sorted(deep.items(), key=lambda item: -item[1])[:20]


def chain(length, kind="LUT4"):
    """A flip-flop driving another through length cells of one input each."""
    cells = {"first": {"type": "TRELLIS_FF", "port_directions": {"Q": "output", "DI": "input"},
                       "connections": {"Q": [2], "DI": [1]}, "attributes": {"src": "other.v:1.1-1.2"}}}
    for index in range(length):
        cells[f"lut{index}"] = {"type": kind, "port_directions": {"A": "input", "B": "input", "C": "input",
                                                                  "D": "input", "Z": "output"},
                                "connections": {"A": [2 + index], "B": ["0"], "C": ["0"], "D": ["0"],
                                                "Z": [3 + index]}, "attributes": {}}
    cells["last"] = {"type": "TRELLIS_FF", "port_directions": {"Q": "output", "DI": "input", "CE": "input"},
                     "connections": {"Q": [100], "DI": [2 + length], "CE": [1]},
                     "attributes": {"src": SOURCE + ":10.5-10.20"}}
    return {"cells": cells, "ports": {"clock_enable": {"direction": "input", "bits": [1]}}}


def test_level_count_catches_deep_path():
    """The count finds five levels on a chain of five LUTs, so the check above fails on it."""
    assert flop_levels(chain(LIMIT), SOURCE) == {"last": LIMIT}
    assert flop_levels(chain(LIMIT + 1), SOURCE) == {"last": LIMIT + 1}


def test_level_count_rejects_unknown_cell():
    with pytest.raises(ValueError, match="not counted"):
        flop_levels(chain(2, kind="PFUMX"), SOURCE)
