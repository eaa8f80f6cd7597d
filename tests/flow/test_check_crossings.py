import os
import subprocess
import sys

import pytest

BUILD = "build/tests/check_crossings"


def route(name):
    out = os.path.join(BUILD, name)
    os.makedirs(out, exist_ok=True)
    netlist = os.path.join(out, "synth.json")
    subprocess.run(["yosys", "-q", "-p", f"read_verilog tests/cases/cdc/{name}.v; "
                    f"synth_ecp5 -top {name} -json {netlist}"], check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--out-of-context",
                    "--freq", "100", "--json", netlist, "--write", os.path.join(out, "routed.json"),
                    "--report", os.path.join(out, "report.json"), "--detailed-timing-report",
                    "--log", os.path.join(out, "nextpnr.log")], check=True, capture_output=True)
    return out


def check(name):
    out = route(name)
    return subprocess.run([sys.executable, "scripts/check_crossings.py", os.path.join(out, "routed.json"),
                           os.path.join(out, "report.json"), "--rtl", f"tests/cases/cdc/{name}.v"],
                          capture_output=True, text=True)


@pytest.mark.parametrize("name", ["cdc_good", "cdc_ebr"])
def test_marked_crossings_pass(name):
    result = check(name)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "0 unmarked" in result.stdout


@pytest.mark.parametrize("name,message", [("cdc_unmarked", "unmarked crossing"),
                                          ("cdc_bound", "exceeds its sync bound"),
                                          ("cdc_mult", "unmarked crossing")])
def test_bad_crossings_fail(name, message):
    result = check(name)
    assert result.returncode != 0
    assert message in result.stdout, result.stdout


# ACCEPTED BY NAME
sys.path.insert(0, "scripts")
import check_crossings  # noqa: E402


def test_gearing_reset_accepted_only_at_io_resets():
    assert check_crossings.accepted("gear_rst", "IOLOGIC", "LSR")
    assert check_crossings.accepted("gear_rst", "SIOLOGIC", "LSR")
    assert not check_crossings.accepted("gear_rst", "TRELLIS_FF", "LSR")
    assert not check_crossings.accepted("gear_rst", "IOLOGIC", "DI")
    assert not check_crossings.accepted("side_offset", "IOLOGIC", "LSR")
