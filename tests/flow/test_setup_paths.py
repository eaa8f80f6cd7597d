import json
import os
import subprocess
import sys

import pytest

sys.path.insert(0, "scripts")
import check_hold  # noqa: E402
import setup_paths  # noqa: E402

BASE = "tests/flow/data/setup_two_registers.sdf"

SECOND_LAUNCH = """
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE side.flag_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
  )
"""


def variant(tmp_path, *edits, append=""):
    with open(BASE) as f:
        text = f.read()
    for old, new in edits:
        assert old in text, old
        text = text.replace(old, new)
    text = text.rstrip()[:-1] + append + ")\n"
    path = tmp_path / "design.sdf"
    path.write_text(text)
    return str(path)


def run(sdf, *options):
    return subprocess.run([sys.executable, "scripts/setup_paths.py", sdf, *options],
                          capture_output=True, text=True, timeout=60)


# Launch clock 0.120 + clock to Q 0.395 + route 0.300 + LUT 0.180 + route 0.118 = 1.113 ns of data arrival,
# against capture clock 0.100 + period - setup 0.070
def test_known_slack_passes():
    result = run(BASE, "--period", "pll/CLKOP=5.0")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| pll/CLKOP | 5.000 | gbuf/CLKO | 1 of 2 | 0 | 3.917 | 0.000 |" in result.stdout, result.stdout
    assert "FAIL" not in result.stdout


def test_failing_endpoint_is_listed_with_its_path(tmp_path):
    routed = tmp_path / "routed.json"
    routed.write_text(json.dumps({"modules": {"top": {
        "attributes": {"top": "1"}, "ports": {}, "netnames": {},
        "cells": {"back.total_TRELLIS_FF_Q": {"type": "TRELLIS_FF", "connections": {},
                                              "attributes": {"NEXTPNR_BEL": "X3/Y4/SLICEA.FF0"}}}}}}))
    result = run(BASE, "--period", "pll/CLKOP=1.0", "--routed", str(routed))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "| pll/CLKOP | 1.000 | gbuf/CLKO | 1 of 2 | 1 | -0.083 | -0.083 |" in result.stdout, result.stdout
    assert "| front | back | 1 | 1 | -0.083 | 1 | 0.575 | 0.418 |" in result.stdout
    assert "| front.count | back.total | 1 | 1 | -0.083 | 1 | 0.575 | 0.418 |" in result.stdout
    assert "   1.113  back.total_TRELLIS_FF_Q/DI  X3/Y4/SLICEA.FF0" in result.stdout
    assert "FAIL 1 endpoints miss setup" in result.stdout


def test_every_failing_launch_of_an_endpoint_is_listed(tmp_path):
    sdf = variant(tmp_path,
                  ("        (INTERCONNECT back.total_LUT4_Z/F",
                   "        (INTERCONNECT gbuf/CLKO side.flag_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))\n"
                   "        (INTERCONNECT side.flag_TRELLIS_FF_Q/Q back.total_LUT4_Z/B (400:450:500) (400:450:500))\n"
                   "        (INTERCONNECT back.total_LUT4_Z/F"),
                  ("        (IOPATH A F (153:166:180) (153:166:180))",
                   "        (IOPATH A F (153:166:180) (153:166:180))\n"
                   "        (IOPATH B F (153:166:180) (153:166:180))"),
                  append=SECOND_LAUNCH)
    result = run(sdf, "--period", "pll/CLKOP=1.0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "| pll/CLKOP | 1.000 | gbuf/CLKO | 1 of 2 | 1 | -0.283 | -0.283 |" in result.stdout, result.stdout
    assert "| side.flag | back.total | 1 | 1 | -0.283 |" in result.stdout
    assert "| front.count | back.total | 1 | 1 | -0.083 |" in result.stdout


def test_negedge_capture_takes_half_a_period(tmp_path):
    sdf = variant(tmp_path, ("(posedge DI) (posedge CLK) (60:65:70)", "(posedge DI) (negedge CLK) (60:65:70)"),
                  ("(negedge DI) (posedge CLK) (60:65:70)", "(negedge DI) (negedge CLK) (60:65:70)"))
    result = run(sdf, "--period", "pll/CLKOP=5.0")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| pll/CLKOP | 5.000 | gbuf/CLKO | 1 of 2 | 0 | 1.417 | 0.000 |" in result.stdout, result.stdout


def test_root_without_period_fails():
    result = run(BASE)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL clock root pll/CLKOP has endpoints but no --period" in result.stdout, result.stdout


def test_period_of_unknown_root_fails():
    result = run(BASE, "--period", "pll/CLKOP=5.0", "--period", "pll/CLKOS=4.0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL --period given for pll/CLKOS, which is not a clock root" in result.stdout, result.stdout


@pytest.mark.parametrize("period", ["pll/CLKOP", "pll/CLKOP=fast", "pll/CLKOP=0"])
def test_malformed_period_fails(period):
    result = run(BASE, "--period", period)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "is not ROOT=NS" in result.stdout, result.stdout


@pytest.mark.parametrize("edit,append,message", [
    (("        (IOPATH A F", "        (PORT A (10:10:10) (10:10:10))\n        (IOPATH A F"), "",
     "(PORT inside (ABSOLUTE is not understood"),
    (("(TIMESCALE 1ps)", "(TIMESCALE 1ps)"), '  (CELL\n    (CELLTYPE "DCSC")\n    (INSTANCE select)\n  )\n',
     "FAIL cell types not known to the check: DCSC"),
    (("(IOPATH CLKI CLKO", "(IOPATH CLKI CLKOS"), "", "IOPATH CLKI -> CLKOS of clock buffer gbuf is not understood"),
])
def test_unknown_statement_or_cell_fails(tmp_path, edit, append, message):
    result = run(variant(tmp_path, edit, append=append), "--period", "pll/CLKOP=5.0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert message in result.stdout, result.stdout


def test_combinational_loop_fails(tmp_path):
    sdf = variant(tmp_path,
                  ("        (INTERCONNECT back.total_LUT4_Z/F",
                   "        (INTERCONNECT back.total_LUT4_Z/F back.spin_LUT4_Z/A (50:50:50) (50:50:50))\n"
                   "        (INTERCONNECT back.spin_LUT4_Z/F back.total_LUT4_Z/B (50:50:50) (50:50:50))\n"
                   "        (INTERCONNECT back.total_LUT4_Z/F"),
                  ("        (IOPATH A F (153:166:180) (153:166:180))",
                   "        (IOPATH A F (153:166:180) (153:166:180))\n"
                   "        (IOPATH B F (153:166:180) (153:166:180))"),
                  append='  (CELL\n    (CELLTYPE "TRELLIS_COMB")\n    (INSTANCE back.spin_LUT4_Z)\n    (DELAY\n'
                         '      (ABSOLUTE\n        (IOPATH A F (153:166:180) (153:166:180))\n      )\n    )\n  )\n')
    result = run(sdf, "--period", "pll/CLKOP=5.0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "sit on or behind a combinational loop" in result.stdout, result.stdout


def nextpnr_report(tmp_path, route_ns, skew=()):
    steps = [*skew, (0.395, "front.count_TRELLIS_FF_Q_1", "CLK", "front.count_TRELLIS_FF_Q_1", "Q", "clk-to-q"),
             (route_ns, "front.count_TRELLIS_FF_Q_1", "Q", "back.total_LUT4_Z", "A", "routing"),
             (0.180, "back.total_LUT4_Z", "A", "back.total_LUT4_Z", "F", "logic"),
             (0.118, "back.total_LUT4_Z", "F", "back.total_TRELLIS_FF_Q", "DI", "routing"),
             (0.070, "back.total_TRELLIS_FF_Q", "DI", "back.total_TRELLIS_FF_Q", "DI", "setup")]
    path = [{"delay": delay, "from": {"cell": a, "port": b}, "to": {"cell": c, "port": d}, "type": kind}
            for delay, a, b, c, d, kind in steps]
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"critical_paths": [
        {"from": "posedge clk", "to": "posedge clk", "path": path},
        {"from": "<async>", "to": "posedge clk", "path": path[1:]}]}))
    return str(report)


def test_worst_slack_agrees_with_nextpnr(tmp_path):
    # nextpnr leaves out the 0.020 ns of clock skew between the two registers
    result = run(BASE, "--period", "pll/CLKOP=5.0", "--report", nextpnr_report(tmp_path, 0.300))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| posedge clk -> posedge clk | 3.937 | 3.917 | agrees," in result.stdout, result.stdout


def test_clock_skew_step_of_nextpnr_is_counted(tmp_path):
    skew = [(0.020, "front.count_TRELLIS_FF_Q_1", "CLK", "back.total_TRELLIS_FF_Q", "CLK", "clk-skew")]
    result = run(BASE, "--period", "pll/CLKOP=5.0", "--report", nextpnr_report(tmp_path, 0.300, skew))
    assert result.returncode == 0, result.stdout + result.stderr
    assert "| posedge clk -> posedge clk | 3.917 | 3.917 | agrees," in result.stdout, result.stdout


def test_worst_slack_apart_from_nextpnr_fails(tmp_path):
    result = run(BASE, "--period", "pll/CLKOP=5.0", "--report", nextpnr_report(tmp_path, 0.500))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL posedge clk -> posedge clk: nextpnr slack 3.737 ns, here 3.917 ns" in result.stdout, result.stdout


def test_report_without_same_clock_path_fails(tmp_path):
    report = tmp_path / "report.json"
    report.write_text(json.dumps({"critical_paths": []}))
    result = run(BASE, "--period", "pll/CLKOP=5.0", "--report", str(report))
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL report.json has no same-clock critical path to compare" in result.stdout, result.stdout


def test_backward_search_that_disagrees_fails():
    analysis = setup_paths.Analysis(check_hold.read_sdf(BASE), None, {"pll/CLKOP": 1.0})
    analysis.launch_points()
    analysis.propagate()
    analysis.endpoints()
    analysis.fanout = [[(sink, delay / 2) for sink, delay in sinks] for sinks in analysis.fanout]
    analysis.failing_paths()
    assert any("backward search of back.total_TRELLIS_FF_Q" in failure for failure in analysis.failures), \
        analysis.failures


def test_setup_reader_keeps_the_hold_figure():
    design = check_hold.read_sdf(BASE)
    key = ("back.total_TRELLIS_FF_Q", "DI", "CLK", "posedge")
    assert design.setups[key] == pytest.approx(0.070)
    assert design.checks[key] == pytest.approx(0.030)


@pytest.mark.parametrize("cell,name,top", [
    ("core.stack[4].finder.phase_TRELLIS_FF_Q_3", "core.stack[4].finder.phase", "core.stack[N]"),
    ("core.stack[4].finder.g_lane[2].yl_op_TRELLIS_FF_Q", "core.stack[4].finder.g_lane[2].yl_op", "core.stack[N]"),
    ("core_regs.bus_rdata_TRELLIS_FF_Q_13", "core_regs.bus_rdata", "core_regs"),
    ("system_unit.rx_fifo.memory.0.0", "system_unit.rx_fifo.memory", "system_unit.rx_fifo"),
    ("output_path.summary_number.0.3$DPRAM_COMB3", "output_path.summary_number", "output_path"),
    ("out_data[3]$tr_io$IOL", "out_data", "out_data"),
    ("lanes[8].receiver.align.crc_match_LUT4_C", "lanes[8].receiver.align.crc_match", "lanes[N].receiver"),
])
def test_unit_names(cell, name, top):
    assert setup_paths.unit(cell) == name
    assert setup_paths.top_unit(cell) == top


def test_missing_sdf_fails(tmp_path):
    result = run(os.path.join(tmp_path, "missing.sdf"), "--period", "pll/CLKOP=5.0")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "FAIL cannot read input" in result.stdout, result.stdout
