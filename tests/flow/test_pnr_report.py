import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import flow  # noqa: E402
import pnr_report  # noqa: E402


def routed_design(routing):
    pll = {"type": "EHXPLLL", "attributes": {"NEXTPNR_BEL": "X0/Y95/EHXPLL_LL"}}
    other = {"type": "EHXPLLL", "attributes": {"NEXTPNR_BEL": "X126/Y0/EHXPLL_UR"}}
    return {"modules": {"tm_top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "cells": {"clocks.left_pll": pll, "clocks.reference_pll": other},
        "netnames": {"clocks.ref_copy": {"bits": [5], "attributes": {"ROUTING": routing}}}}}}


def test_llc_pll_input_and_route():
    routing = "X126/Y0/CLKOS3;;1;X60/Y48/G_HPBX0400;X60/Y48/G_VPRX0400->G_HPBX0400;1;X0/Y95/CLKI;X0/Y95/G_HPBX0400->CLKI;1;"
    routed = routed_design(routing)
    report = {"detailed_net_timings": [
        {"net": "clocks.ref_copy", "endpoints": [{"cell": "clocks.left_pll", "port": "CLKI", "delay": [2.1, 2.4]}]}]}
    assert pnr_report.llc_pll_input(report, routed) == ("clocks.left_pll", "X0/Y95/EHXPLL_LL", "clocks.ref_copy",
                                                        [2.1, 2.4])
    assert pnr_report.net_route(routed, "clocks.ref_copy") == [
        ("X126/Y0/CLKOS3", ""), ("X60/Y48/G_HPBX0400", "X60/Y48/G_VPRX0400->G_HPBX0400"),
        ("X0/Y95/CLKI", "X0/Y95/G_HPBX0400->CLKI")]


def test_llc_pll_input_missing_from_report():
    routed = routed_design("")
    assert pnr_report.llc_pll_input({"detailed_net_timings": []}, routed) == (
        "clocks.left_pll", "X0/Y95/EHXPLL_LL", None, None)
    assert pnr_report.net_route(routed, "clocks.ref_copy") == []


# CLOCK TARGETS
PLACE_LOG = """Info: Max frequency for clock                        'core_clk': 67.37 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 162.92 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                        'core_clk': 69.10 MHz (FAIL at 120.00 MHz)
"""


def test_clock_targets_from_placement_log():
    assert pnr_report.clock_targets(PLACE_LOG) == {"core_clk": 120.0, "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125.0}
    assert pnr_report.clock_targets("Info: Max frequency for clock 'core_clk': 67.37 MHz") == {}


def test_placement_log_is_the_last_pass(tmp_path):
    (tmp_path / "place0.log").write_text("first")
    (tmp_path / "place1.log").write_text("second")
    (tmp_path / "placed1.json").write_text("{}")
    assert pnr_report.placement_log(str(tmp_path)) == ("place1.log", "second")
    (tmp_path / "place10.log").write_text("eleventh")
    (tmp_path / "place2.log").write_text("third")
    assert pnr_report.placement_log(str(tmp_path)) == ("place10.log", "eleventh")


CRITICAL_LOG = """Info: Critical path report for clock 'core_clk' (posedge -> posedge):
Info:       type curr  total name
Info:   clk-to-q  0.40  0.40 Source slot_reader.tag_source.Q
Info:    routing  3.02  3.41 Net slot_reader.lane_good (29,24) -> (25,41)
Info:                          Defined in:
Info:      setup  0.00  3.41 Source slot_reader.first_tag_high.M
Info: 0.40 ns logic, 3.02 ns routing

Info: Critical path report for clock 'sys_clk' (posedge -> posedge):
Info:    routing  1.00  1.00 Net other
"""


def test_critical_path_of_one_clock():
    assert pnr_report.critical_path(CRITICAL_LOG, "core_clk") == [
        "clk-to-q  0.40  0.40 Source slot_reader.tag_source.Q",
        "routing  3.02  3.41 Net slot_reader.lane_good (29,24) -> (25,41)",
        "setup  0.00  3.41 Source slot_reader.first_tag_high.M",
        "0.40 ns logic, 3.02 ns routing"]
    assert pnr_report.critical_path(CRITICAL_LOG, "missing") == []


def test_llc_pll_input_net_without_timing():
    routed = routed_design("X2/Y94/G_HPBX0000;;5;")
    module = routed["modules"]["tm_top"]
    module["cells"]["clocks.left_pll"]["connections"] = {"CLKI": [5]}
    assert pnr_report.llc_pll_input({"detailed_net_timings": []}, routed) == (
        "clocks.left_pll", "X0/Y95/EHXPLL_LL", "clocks.ref_copy", None)


ROUTE_LOG = """Info: constraining clock net 'core_clk' to 120.00 MHz
ERROR: Max frequency for clock                        'core_clk': 93.10 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 175.90 MHz (PASS at 125.00 MHz)
"""
FMAX = {"fmax": {"core_clk": {"achieved": 93.1}, "$glbnet$rgmii_rxc$TRELLIS_IO_IN": {"achieved": 175.9}}}


def test_routing_targets_from_the_routing_log():
    assert pnr_report.routing_targets(FMAX, ROUTE_LOG, PLACE_LOG, "place1.log") == {
        "core_clk": 120.0, "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125.0}


@pytest.mark.parametrize("log", [
    # routed without the placement's targets: every clock at nextpnr's default
    ROUTE_LOG.replace("120.00 MHz)", "12.00 MHz)").replace("125.00 MHz)", "12.00 MHz)"),
    # one clock has no timing line in the routing log
    ROUTE_LOG.splitlines()[1],
    # routed against another target than the placement's
    ROUTE_LOG.replace("FAIL at 120.00", "FAIL at 100.00"),
])
def test_routing_targets_refused(log):
    with pytest.raises(SystemExit):
        pnr_report.routing_targets(FMAX, log, PLACE_LOG, "place1.log")


def test_placement_targets_for_the_route_step():
    assert flow.placement_clock_targets(PLACE_LOG) == {"core_clk": 120.0, "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125.0}
    with pytest.raises(SystemExit):
        flow.placement_clock_targets("Info: Program finished normally.")
    with pytest.raises(SystemExit):
        flow.placement_clock_targets(PLACE_LOG.replace("125.00 MHz)", "12.00 MHz)"))


def test_closure_needs_clocks_crossings_and_hold():
    assert pnr_report.closure_misses(True, 0, 0) == []
    assert pnr_report.closure_misses(True, 1, 0) == ["check_crossings.py exit status 1"]
    assert pnr_report.closure_misses(False, 0, 0) == ["a clock misses its target"]
    assert pnr_report.closure_misses(True, 0, None) == ["check_hold.py did not run"]
    assert pnr_report.closure_misses(True, 0, 2) == ["check_hold.py exit status 2"]
