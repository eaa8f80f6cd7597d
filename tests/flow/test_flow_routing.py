import copy
import json
import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import flow  # noqa: E402

TRUE = "00000000000000000000000000000001"
FALSE = "00000000000000000000000000000000"
THREADS = {1: TRUE, 2: "00000000000000000000000000000010", 4: "00000000000000000000000000000100"}
CHANGED = ("timing_driven", "router", "router2/alt-weights", "threads",
           "router2/bbMargin/x", "router2/bbMargin/y")


# PLACED NETLIST
def placed_design(**settings):
    top_settings = {"arch.name": "ECP5", "arch.package": "CABGA381", "placer": "static",
                    "seed": TRUE, "timing_driven": TRUE, "router": "router1", "threads": TRUE}
    top_settings.update(settings)
    return {"creator": "Next Generation Place and Route", "modules": {
        "tm_top": {
            "settings": top_settings,
            "attributes": {"top": TRUE},
            "ports": {"clk_in": {"direction": "input", "bits": [2]}},
            "cells": {
                "merge.slot_q": {"type": "TRELLIS_FF", "attributes": {"NEXTPNR_BEL": "X12/Y30/FF0"},
                                 "connections": {"CLK": [2], "DI": [3], "Q": [4]}},
                "tables.rom": {"type": "DP16KD", "attributes": {"NEXTPNR_BEL": "X13/Y27/DP16KD"},
                               "connections": {"CLKA": [2]}}},
            "netnames": {"clk_in": {"bits": [2], "attributes": {}}}},
        "pll_wrapper": {"attributes": {"blackbox": TRUE}, "ports": {}, "cells": {}}}}


def convert(tmp_path, design, router, threads):
    placed = tmp_path / "placed.json"
    unrouted = tmp_path / "unrouted.json"
    placed.write_text(json.dumps(design))
    flow.routing_settings(str(placed), str(unrouted), router, threads)
    assert json.loads(placed.read_text()) == design, "placed netlist was modified"
    return json.loads(unrouted.read_text())


def check_unrouted(placed, unrouted, router, threads, margin=None):
    margin = str(flow.ROUTE_MARGIN) if margin is None else margin
    settings = unrouted["modules"]["tm_top"]["settings"]
    assert settings["timing_driven"] == (TRUE if router == "router1" else FALSE)
    assert settings["router"] == router
    assert settings["threads"] == THREADS[threads]
    assert settings["router2/bbMargin/x"] == margin
    assert settings["router2/bbMargin/y"] == margin
    if router == "router2":
        assert settings["router2/alt-weights"] == TRUE
    else:
        assert settings.get("router2/alt-weights", FALSE) == FALSE

    # everything else as placed
    expected = copy.deepcopy(placed)
    result = copy.deepcopy(unrouted)
    for design in (expected, result):
        for name in CHANGED:
            design["modules"]["tm_top"]["settings"].pop(name, None)
    assert result == expected


# CONVERSION
@pytest.mark.parametrize("router, threads", [("router2", 4), ("router1", 2)])
def test_routing_settings(tmp_path, router, threads):
    placed = placed_design()
    unrouted = convert(tmp_path, placed, router, threads)
    check_unrouted(placed, unrouted, router, threads)


def test_router1_clears_alt_weights(tmp_path):
    placed = placed_design(**{"router2/alt-weights": TRUE})
    unrouted = convert(tmp_path, placed, "router1", 2)
    check_unrouted(placed, unrouted, "router1", 2)


# REJECTED NETLISTS
def test_no_settings_module(tmp_path):
    design = placed_design()
    del design["modules"]["tm_top"]["settings"]
    with pytest.raises(SystemExit) as stop:
        convert(tmp_path, design, "router2", 4)
    assert isinstance(stop.value.code, str)


def test_two_settings_modules(tmp_path):
    design = placed_design()
    design["modules"]["pll_wrapper"]["settings"] = {"timing_driven": TRUE, "router": "router1", "threads": TRUE}
    with pytest.raises(SystemExit) as stop:
        convert(tmp_path, design, "router2", 4)
    assert isinstance(stop.value.code, str)


@pytest.mark.parametrize("missing", ["timing_driven", "router", "threads"])
def test_missing_setting(tmp_path, missing):
    design = placed_design()
    del design["modules"]["tm_top"]["settings"][missing]
    with pytest.raises(SystemExit) as stop:
        convert(tmp_path, design, "router2", 4)
    assert isinstance(stop.value.code, str)


# CHECK AGAINST A FAULTY ENCODER
# The encoder below writes a set bit for false, so the timing-driven flag survives and
# router1 gets the alternate weights. The checks above must reject its output.
@pytest.mark.parametrize("router, threads", [("router2", 4), ("router1", 2)])
def test_check_rejects_faulty_bool(tmp_path, monkeypatch, router, threads):
    monkeypatch.setattr(flow, "nextpnr_bool", lambda value: "0" * 31 + "1")
    placed = placed_design()
    unrouted = convert(tmp_path, placed, router, threads)
    with pytest.raises(AssertionError):
        check_unrouted(placed, unrouted, router, threads)


def test_check_rejects_decimal_threads(tmp_path):
    placed = placed_design()
    unrouted = convert(tmp_path, placed, "router2", 4)
    unrouted["modules"]["tm_top"]["settings"]["threads"] = "4"
    with pytest.raises(AssertionError):
        check_unrouted(placed, unrouted, "router2", 4)


@pytest.mark.parametrize("router, threads", [("router2", 4), ("router1", 2)])
def test_check_rejects_wrong_margin(tmp_path, monkeypatch, router, threads):
    monkeypatch.setattr(flow, "ROUTE_MARGIN", 3)
    placed = placed_design()
    unrouted = convert(tmp_path, placed, router, threads)
    with pytest.raises(AssertionError):
        check_unrouted(placed, unrouted, router, threads, margin="12")


def test_check_rejects_changed_cell(tmp_path):
    placed = placed_design()
    unrouted = convert(tmp_path, placed, "router2", 4)
    unrouted["modules"]["tm_top"]["cells"]["merge.slot_q"]["attributes"]["NEXTPNR_BEL"] = "X12/Y30/FF1"
    with pytest.raises(AssertionError):
        check_unrouted(placed, unrouted, "router2", 4)


def test_timing_weights_by_router(tmp_path):
    placed = placed_design(timing_driven=FALSE)
    assert convert(tmp_path, placed, "router1", 2)["modules"]["tm_top"]["settings"]["timing_driven"] == TRUE
    placed = placed_design(timing_driven=TRUE)
    assert convert(tmp_path, placed, "router2", 2)["modules"]["tm_top"]["settings"]["timing_driven"] == FALSE
