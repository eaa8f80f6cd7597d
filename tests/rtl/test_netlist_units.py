import fcntl
import json
import os
import re
import subprocess
import sys

import pytest

import test_tm_merger
import test_tm_projection
import test_tm_resolve
import test_tm_sort
from rtl_sim import ROOT, icarus, passed, require, verilator

sys.path.insert(0, os.path.join(ROOT, "scripts"))
import flow  # noqa: E402
import netlist_sim  # noqa: E402

# Sources and the parameters that the testbench sets on each unit. The netlist
# is synthesized with these values and declares them again, only so that the
# override in the testbench elaborates.
UNITS = {
    "tm_sort": (["rtl/core/tm_sort.v"], {}),
    "tm_merger": (["rtl/core/tm_mult18.v", "rtl/core/tm_merger.v"], {"BOUNDARY": 1}),
    "tm_resolve": (["rtl/core/tm_merger_links.v", "rtl/core/tm_resolve.v"], {"DUP_READY": 27, "LATENCY": 38}),
    "tm_spy": (["rtl/eth/tm_sys_sync.v", "rtl/spy/tm_spy.v"], {}),
    "tm_projection": (["rtl/core/tm_mult18.v", "rtl/core/tm_projection_path.v", "rtl/core/tm_projection.v"],
                      {"STACK": 2}),
}


# SYNTHESIS

def shared_folder(tmp_path_factory):
    # Workers of one xdist session share the parent of their temporary
    # folders, so each unit is synthesized once per session.
    base = tmp_path_factory.getbasetemp()
    if os.environ.get("PYTEST_XDIST_WORKER"):
        base = base.parent
    folder = base / "netlist_units"
    folder.mkdir(exist_ok=True)
    return folder


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        assert result.returncode == 0, f"{command[0]} failed:\n" + handle.read()[-3000:]


def synthesize(unit, folder):
    require("yosys")
    sources, params = UNITS[unit]
    settings = "".join(f"chparam -set {key} {value} {unit}\n" for key, value in params.items())
    synthesized = folder / "yosys.json"
    script = folder / "run.ys"
    with open(script, "w") as handle:
        handle.write(f"read_verilog -Irtl/core -Irtl/common {' '.join(sources)}\n{settings}")
        handle.write(flow.synth_commands(unit, str(folder)))
    run(["yosys", "-q", "-s", str(script)], folder / "yosys.log")

    tidied = folder / f"{unit}.json"
    run([sys.executable, "scripts/tidy_netlist.py", str(synthesized), "--top", unit, "--out", str(tidied)],
        folder / "tidy.log")

    # A carry output tied to x cannot be written as a Verilog connection.
    with open(tidied) as handle:
        netlist = json.load(handle)
    for module in netlist["modules"].values():
        for cell in module.get("cells", {}).values():
            if cell["connections"].get("COUT") == ["x"]:
                del cell["connections"]["COUT"]
    opened = folder / "opened.json"
    with open(opened, "w") as handle:
        json.dump(netlist, handle)
    verilog = folder / f"{unit}_netlist.v"
    run(["yosys", "-q", "-p", f"read_json {opened}; write_verilog -noattr {verilog}"], folder / "write.log")

    with open(verilog) as handle:
        text = handle.read()
    header = f"module {unit}("
    assert text.count(header) == 1, f"no module {unit} in {verilog}"
    if params:
        declared = ", ".join(f"parameter {key} = {value}" for key, value in params.items())
        text = text.replace(header, f"module {unit} #({declared}) (")
    with open(verilog, "w") as handle:
        handle.write(text)
    return str(verilog)


@pytest.fixture(scope="session")
def netlist(tmp_path_factory):
    folder = shared_folder(tmp_path_factory)

    def build(unit):
        unit_folder = folder / unit
        unit_folder.mkdir(exist_ok=True)
        done = unit_folder / "done"
        with open(unit_folder / "lock", "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            if not done.exists():
                path = synthesize(unit, unit_folder)
                done.write_text(path)
            return done.read_text()
    return build


# SIMULATION

def cell_models(netlist_path, simulator):
    yosys_files, _primitives, cells = netlist_sim.libraries(netlist_path)
    libraries = yosys_files[:2] + (yosys_files[2:] if "$_TBUF_" in cells else [])
    models = ["-I" + os.path.dirname(yosys_files[0])]
    if simulator is verilator:
        # read as libraries, so only the cells of the netlist are elaborated
        models += [arg for path in libraries for arg in ("-v", path)]
    else:
        models += libraries
    for name, (_count, owner) in sorted(cells.items()):
        if owner == "project":
            models.append(f"sim/primitives/{name}.v")
    return models


def simulate(simulator, unit, netlist_path, testbench, top, folder, params=None, plusargs=None):
    sources = testbench + [netlist_path] + cell_models(netlist_path, simulator)
    return simulator(unit, sources, top, params=params, plusargs=plusargs, folder=str(folder))


def planted(netlist_path, folder, cell, instance, setting, change):
    """A copy of the netlist with one parameter or connection of one cell changed."""
    with open(netlist_path) as handle:
        text = handle.read()
    found = [match for match in re.finditer(rf"\n  {cell} #\(.*?\n  \);", text, re.S)
             if re.search(rf"\n  \) \\?{re.escape(instance)} +\(", match.group(0))]
    assert len(found) == 1, f"{len(found)} {cell} instances named {instance}"
    body = found[0].group(0)
    value = re.search(rf"\.{setting}\(([^)]*)\)", body)
    assert value, f"{instance} has no {setting}"
    new = change(value.group(1))
    assert new != value.group(1)
    body = body[:value.start(1)] + new + body[value.end(1):]
    path = os.path.join(folder, "planted_netlist.v")
    with open(path, "w") as handle:
        handle.write(text[:found[0].start()] + body + text[found[0].end():])
    return path


def inverted(init):
    width, digits = re.fullmatch(r"(\d+)'h([0-9a-f]+)", init).groups()
    return f"{width}'h{int(digits, 16) ^ ((1 << int(width)) - 1):0{len(digits)}x}"


def sort_run(simulator, netlist_path, folder, events):
    vectors = test_tm_sort.write_vectors("tm_sort_netlist", events, f"netlist{events}")
    return simulate(simulator, "tm_sort", netlist_path, test_tm_sort.SOURCES[1:], test_tm_sort.TOP, folder,
                    plusargs=[f"vectors={vectors}", f"events={events}"])


def merger_run(simulator, netlist_path, folder, events):
    vectors = test_tm_merger.write_vectors("tm_merger_netlist", events, f"netlist{events}")
    return simulate(simulator, "tm_merger", netlist_path, test_tm_merger.SOURCES[2:], test_tm_merger.TOP,
                    folder, plusargs=[f"vectors={vectors}", f"events={events}"])


def resolve_run(simulator, netlist_path, folder, events):
    vectors, _longest = test_tm_resolve.write_vectors("tm_resolve_netlist", events, f"netlist{events}")
    return simulate(simulator, "tm_resolve", netlist_path, test_tm_resolve.SOURCES[2:], test_tm_resolve.TOP,
                    folder, plusargs=[f"vectors={vectors}", f"events={events}"])


def spy_testbench(folder):
    # Generate blocks are flattened into escaped names in the netlist.
    with open(os.path.join(ROOT, "tb/unit/spy/tb_tm_spy.v")) as handle:
        text = handle.read()
    text, count = re.subn(r"\bdut\.(\w+\[\d+\]\.\w+)", r"dut.\\\1 ", text)
    assert count, "the spy testbench no longer reads the lane registers"
    path = os.path.join(folder, "tb_tm_spy.v")
    with open(path, "w") as handle:
        handle.write(text)
    return [path]


def spy_run(simulator, netlist_path, folder, rounds):
    return simulate(simulator, "tm_spy", netlist_path, spy_testbench(folder), "tb_tm_spy", folder,
                    params={"SEED": 1, "ROUNDS": rounds, "ALL_LANES": 1})


def projection_run(simulator, netlist_path, folder, items):
    vectors = test_tm_projection.short_copy(os.path.join(test_tm_projection.model_vectors(), "s2"),
                                            f"netlist{items}", items=items)
    return simulate(simulator, "tm_projection", netlist_path, test_tm_projection.SOURCES[3:],
                    test_tm_projection.TOP, folder, params={"STACK": 2}, plusargs=[f"vectors={vectors}"])


# NETLIST AGAINST THE MODEL

def test_sort_netlist(netlist, tmp_path):
    log = sort_run(verilator, netlist("tm_sort"), tmp_path, 2000)
    assert passed(log, "tm_sort"), log[-3000:]


def test_merger_netlist(netlist, tmp_path):
    log = merger_run(verilator, netlist("tm_merger"), tmp_path, 1200)
    assert passed(log, "tm_merger"), log[-3000:]


def test_resolve_netlist(netlist, tmp_path):
    log = resolve_run(verilator, netlist("tm_resolve"), tmp_path, 1200)
    assert passed(log, "tm_resolve"), log[-3000:]


def test_spy_netlist(netlist, tmp_path):
    log = spy_run(verilator, netlist("tm_spy"), tmp_path, 12)
    assert passed(log, "tm_spy"), log[-3000:]


def test_projection_netlist(netlist, tmp_path):
    log = projection_run(verilator, netlist("tm_projection"), tmp_path, 2000)
    assert passed(log, "tm_projection"), log[-3000:]


# PLANTED CELL CHANGES

def test_sort_compare_with_inverted_carry_init_fails(netlist, tmp_path):
    bad = planted(netlist("tm_sort"), tmp_path, "CCU2C", "entry[0].compare[0].slice[3].chain", "INIT0", inverted)
    log = sort_run(icarus, bad, tmp_path, 40)
    assert "FAIL" in log and not passed(log, "tm_sort"), log[-3000:]


def test_merger_without_product_register_fails(netlist, tmp_path):
    bad = planted(netlist("tm_merger"), tmp_path, "MULT18X18D", "side[0].term[1].mult.mult", "REG_OUTPUT_CLK",
                  lambda value: '"NONE"')
    log = merger_run(icarus, bad, tmp_path, 40)
    assert "FAIL" in log and not passed(log, "tm_merger"), log[-3000:]


def test_resolve_with_inverted_link_lut_fails(netlist, tmp_path):
    bad = planted(netlist("tm_resolve"), tmp_path, "LUT4", "forward_first.candidate[7].neighbour[8].present.lut",
                  "INIT", inverted)
    log = resolve_run(icarus, bad, tmp_path, 40)
    assert "FAIL" in log and not passed(log, "tm_resolve"), log[-3000:]


def test_spy_without_read_reset_fails(netlist, tmp_path):
    # With its output reset tied off, lane 5 keeps its last word on the OR
    # tree, and reads of the other lanes pick it up.
    bad = planted(netlist("tm_spy"), tmp_path, "DP16KD", "lane[5].memory.0.0", "RSTB", lambda value: "1'h0")
    log = spy_run(verilator, bad, tmp_path, 4)
    assert "FAIL" in log and not passed(log, "tm_spy"), log[-3000:]


def test_projection_without_pipeline_register_fails(netlist, tmp_path):
    bad = planted(netlist("tm_projection"), tmp_path, "MULT18X18D", "g_path[0].unit.g_mult[1].mult.mult",
                  "REG_PIPELINE_CLK", lambda value: '"NONE"')
    log = projection_run(icarus, bad, tmp_path, 50)
    assert "FAIL" in log and not passed(log, "tm_projection"), log[-3000:]
