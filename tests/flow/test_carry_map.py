import importlib.util
import json
import os
import re
import subprocess

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def load_tidy():
    spec = importlib.util.spec_from_file_location("tidy_netlist", os.path.join(ROOT, "scripts/tidy_netlist.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def yosys_share():
    out = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True)
    assert out.returncode == 0, "yosys-config is missing"
    return out.stdout.strip()


def arithmetic_design(path):
    # every width around the LUT mapping limit, both signs, with and without carry in
    lines = ["module arith(input [15:0] a, input [15:0] b, input ci, output [699:0] y);"]
    pos = 0
    for width in range(3, 14):
        for signed in (0, 1):
            kind = "signed " if signed else ""
            lines.append(f"wire {kind}[{width-1}:0] a{width}_{signed} = a[{width-1}:0];")
            lines.append(f"wire {kind}[{width-1}:0] b{width}_{signed} = b[{width-1}:0];")
            terms = [(width + 1, f"a{width}_{signed} + b{width}_{signed} + ci"),
                     (width, f"a{width}_{signed} - b{width}_{signed}"),
                     (1, f"a{width}_{signed} < b{width}_{signed}"),
                     (1, f"a{width}_{signed} >= b{width}_{signed}"),
                     (1, f"a{width}_{signed} > {width * 3}"),
                     (width, f"a{width}_{signed} + 1'b1")]
            for size, term in terms:
                lines.append(f"assign y[{pos + size - 1}:{pos}] = {term};")
                pos += size
    assert pos < 700
    lines.append(f"assign y[699:{pos}] = 0;")
    lines.append("endmodule")
    with open(path, "w") as f:
        f.write("\n".join(lines) + "\n")


def run(cmd, cwd):
    result = subprocess.run(cmd, cwd=cwd, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def synthesize(tmp_path, carry_map):
    # the flow's own script, with the test design as top
    with open(os.path.join(ROOT, "flow/synth.ys")) as f:
        script = f.read().replace("tm_top", "arith").replace("@OUT@", str(tmp_path))
    script = script.replace("flow/carry_map.v", str(carry_map))
    with open(tmp_path / "synth.ys", "w") as f:
        f.write(f"read_verilog {tmp_path / 'arith.v'}\n" + script)
    status, log = run(["yosys", "-q", "-s", str(tmp_path / "synth.ys")], ROOT)
    assert status == 0, log[-3000:]
    with open(tmp_path / "yosys.json") as f:
        return json.load(f)


def proves_equal(tmp_path, netlist):
    share = yosys_share()
    module = json.loads(json.dumps(netlist["modules"]["arith"]))
    netlist = {"modules": {"arith": module}}

    # Yosys refuses an output tied to x, so opened carry outputs are left out.
    # Each opened carry input becomes an input of its own, so the proof holds
    # for any carry arriving there.
    next_bit = 1 + max(b for cell in module["cells"].values() for bits in cell["connections"].values()
                       for b in bits if isinstance(b, int))
    opened = []
    for cell in module["cells"].values():
        if cell["connections"].get("COUT") == ["x"]:
            del cell["connections"]["COUT"]
        if cell["connections"].get("CIN") == ["x"]:
            cell["connections"]["CIN"] = [next_bit]
            opened.append(next_bit)
            next_bit += 1
    with open(tmp_path / "arith.v") as f:
        gold = f.read()
    if opened:
        module["ports"]["open_pins"] = {"direction": "input", "bits": opened}
        gold = gold.replace("module arith(", f"module arith(input [{len(opened) - 1}:0] open_pins, ")
    with open(tmp_path / "tidy.json", "w") as f:
        json.dump(netlist, f)
    with open(tmp_path / "gold.v", "w") as f:
        f.write(gold)

    flatten = (f"read_json {tmp_path / 'tidy.json'}; "
               f"read_verilog {share}/lattice/common_sim.vh {share}/lattice/ccu2c_sim.vh; "
               "setattr -mod -unset whitebox -unset blackbox; hierarchy -top arith; proc; flatten; "
               "opt_clean; rename arith gate; "
               f"write_verilog -noattr {tmp_path / 'gate.v'}")
    status, log = run(["yosys", "-q", "-p", flatten], tmp_path)
    assert status == 0, log[-3000:]
    prove = (f"read_verilog {tmp_path / 'gold.v'}; rename arith gold; read_verilog {tmp_path / 'gate.v'}; proc; "
             "miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; "
             "sat -verify -prove-asserts miter")
    status, log = run(["yosys", "-p", prove], tmp_path)
    if "SUCCESS!" in log and status == 0:
        return True
    assert "proof did fail" in log, "the proof neither passed nor failed: " + log[-3000:]
    return False


def packed_logic_cells(tmp_path, netlist, name):
    path = tmp_path / f"{name}.json"
    with open(path, "w") as f:
        json.dump(netlist, f)
    status, log = run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--json", str(path), "--pack-only"], tmp_path)
    assert status == 0, log[-3000:]
    found = re.search(r"TRELLIS_COMB:\s+(\d+)/", log)
    assert found, "no logic cell count in the nextpnr log"
    return int(found.group(1))


@pytest.fixture
def design(tmp_path):
    arithmetic_design(tmp_path / "arith.v")
    return tmp_path


def test_mapped_and_tidied_netlist_is_equal(design):
    tidy = load_tidy()
    netlist = synthesize(design, os.path.join(ROOT, "flow/carry_map.v"))
    untouched = json.loads(json.dumps(netlist))
    outputs, inputs = tidy.tidy(netlist, "arith")
    assert outputs > 0 and inputs > 0
    assert tidy.unread_violations(untouched, netlist, "arith") == []
    assert proves_equal(design, netlist)
    assert packed_logic_cells(design, netlist, "tidy") < packed_logic_cells(design, untouched, "plain")


def test_wrong_carry_in_is_caught(design):
    with open(os.path.join(ROOT, "flow/carry_map.v")) as f:
        source = f.read()
    assert "16'h000A" in source
    with open(design / "bad_map.v", "w") as f:
        f.write(source.replace("16'h000A", "16'h0005"))
    netlist = synthesize(design, design / "bad_map.v")
    load_tidy().tidy(netlist, "arith")
    assert not proves_equal(design, netlist)


def test_carry_out_of_first_half_is_checked(design):
    with open(os.path.join(ROOT, "flow/carry_map.v")) as f:
        source = f.read()
    rebuilt = "(a[i] && b_used[i]) || (carry[(i-1)/2]"
    assert rebuilt in source
    with open(design / "bad_map.v", "w") as f:
        f.write(source.replace(rebuilt, "(a[i] || b_used[i]) || (carry[(i-1)/2]"))
    netlist = synthesize(design, design / "bad_map.v")
    load_tidy().tidy(netlist, "arith")
    assert not proves_equal(design, netlist)


def test_opening_a_used_carry_in_is_caught(design):
    tidy = load_tidy()
    netlist = synthesize(design, os.path.join(ROOT, "flow/carry_map.v"))
    tidy.first_half_ignores_carry = lambda cell, read: True
    tidy.tidy(netlist, "arith")
    assert not proves_equal(design, netlist)
