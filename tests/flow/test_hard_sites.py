import itertools
import json
import os
import random
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))

import hard_sites  # noqa: E402

TOP = "00000000000000000000000000000001"


def total(cost, columns):
    return sum(cost[row][column] for row, column in enumerate(columns))


def brute_force(cost):
    return min(total(cost, columns) for columns in itertools.permutations(range(len(cost[0])), len(cost)))


def greedy(cost):
    taken = set()
    columns = []
    for row in cost:
        column = min((c for c in range(len(row)) if c not in taken), key=lambda c: row[c])
        taken.add(column)
        columns.append(column)
    return columns


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


# TILE NAMES

def test_tile_of():
    assert hard_sites.tile_of("X12/Y34/MULT18_0") == (12, 34)
    assert hard_sites.tile_of("X5/Y46/EBR") == (5, 46)
    assert hard_sites.tile_of("X0/Y0/SLICEA") == (0, 0)
    assert hard_sites.tile_of("X123/Y7/ALU54_1") == (123, 7)
    assert hard_sites.tile_of("MULT18_0") is None
    assert hard_sites.tile_of("") is None
    assert hard_sites.tile_of("Y34/X12/EBR") is None


# ASSIGNMENT

def test_min_cost_matches_brute_force():
    generator = random.Random(20261222)
    for trial in range(400):
        rows = generator.randint(1, 4)
        columns = generator.randint(rows, 5)
        # A narrow cost range makes ties common
        high = 3 if trial % 2 else 50
        cost = [[generator.randint(0, high) for _ in range(columns)] for _ in range(rows)]
        result = hard_sites.min_cost_assignment(cost)
        assert len(result) == rows, cost
        assert len(set(result)) == rows, (cost, result)
        assert all(0 <= column < columns for column in result), (cost, result)
        assert total(cost, result) == brute_force(cost), (cost, result)


def test_min_cost_small_cases():
    assert hard_sites.min_cost_assignment([[7]]) == [0]
    assert hard_sites.min_cost_assignment([[5, 1, 3]]) == [1]
    assert hard_sites.min_cost_assignment([[2, 2], [2, 2]]) in ([0, 1], [1, 0])
    assert hard_sites.min_cost_assignment([[4, 0, 9], [0, 4, 9]]) == [1, 0]
    assert hard_sites.min_cost_assignment([[0.5, 2.5], [1.5, 0.25]]) == [0, 1]


def test_min_cost_rejects_more_rows_than_columns():
    with pytest.raises(ValueError):
        hard_sites.min_cost_assignment([[1], [2]])
    with pytest.raises(ValueError):
        hard_sites.min_cost_assignment([[1, 2], [3, 4], [5, 6]])


def test_greedy_is_caught():
    # Row 0 takes column 0 first, which leaves row 1 the expensive column
    cost = [[1, 2], [1, 10]]
    assert total(cost, greedy(cost)) == 11
    assert brute_force(cost) == 3
    assert hard_sites.min_cost_assignment(cost) == [1, 0]

    cost = [[1, 2, 8], [1, 9, 9], [2, 3, 9]]
    assert total(cost, greedy(cost)) > brute_force(cost) == 12
    assert total(cost, hard_sites.min_cost_assignment(cost)) == 12


def test_assign_beats_greedy():
    # The nearest site of cell_a is also the only good one for cell_b
    targets = {"cell_a": (0, 0), "cell_b": (0, 5)}
    sites = {"site_1": (0, 1), "site_2": (9, 0)}
    assert hard_sites.assign(targets, sites) == {"cell_a": "site_2", "cell_b": "site_1"}


def test_assign_with_spare_sites():
    targets = {"mult_a": (0, 0), "mult_b": (10, 10), "ram": (4, 20)}
    sites = {"far": (50, 50), "near_a": (1, 0), "middle": (5, 5), "near_b": (10, 9),
             "near_ram": (4, 22), "corner": (0, 30)}
    assert hard_sites.assign(targets, sites) == {"mult_a": "near_a", "mult_b": "near_b", "ram": "near_ram"}


def test_assign_matches_brute_force():
    generator = random.Random(46)
    for _ in range(100):
        targets = {f"cell{i}": (generator.randint(0, 20), generator.randint(0, 20))
                   for i in range(generator.randint(1, 4))}
        sites = {f"site{i}": (generator.randint(0, 20), generator.randint(0, 20))
                 for i in range(generator.randint(len(targets), 5))}
        result = hard_sites.assign(targets, sites)
        assert sorted(result) == sorted(targets)
        assert len(set(result.values())) == len(targets)
        assert set(result.values()) <= set(sites)
        names = sorted(targets)
        best = min(sum(distance(targets[name], sites[site]) for name, site in zip(names, order))
                   for order in itertools.permutations(sorted(sites), len(names)))
        assert sum(distance(targets[name], sites[site]) for name, site in result.items()) == best


def test_assign_first_keeps_its_near_site():
    # For the least total distance lead would go to the far site and follow keep the near one
    targets = {"lead": (0, 0), "follow": (0, 1)}
    sites = {"near": (0, 1), "far": (0, -10)}
    assert hard_sites.assign(targets, sites) == {"lead": "far", "follow": "near"}
    assert hard_sites.assign(targets, sites, first={"lead"}) == {"lead": "near", "follow": "far"}
    assert hard_sites.assign(targets, sites, first={"lead", "follow"}) == {"lead": "far", "follow": "near"}
    assert hard_sites.assign({"lead": (0, 0)}, sites, first={"lead", "absent"}) == {"lead": "near"}


def test_assign_first_matches_brute_force():
    generator = random.Random(47)
    for _ in range(100):
        targets = {f"cell{i}": (generator.randint(0, 20), generator.randint(0, 20))
                   for i in range(generator.randint(1, 4))}
        sites = {f"site{i}": (generator.randint(0, 20), generator.randint(0, 20))
                 for i in range(generator.randint(len(targets), 6))}
        first = {name for name in targets if generator.random() < 0.5}
        result = hard_sites.assign(targets, sites, first)
        assert sorted(result) == sorted(targets)
        assert len(set(result.values())) == len(targets)
        leading = sorted(first)
        best = min(sum(distance(targets[name], sites[site]) for name, site in zip(leading, order))
                   for order in itertools.permutations(sorted(sites), len(leading)))
        assert sum(distance(targets[name], sites[result[name]]) for name in leading) == best


# OPERANDS

def netlist_cell(kind, inputs, outputs):
    directions = {port: "input" for port in inputs}
    directions.update({port: "output" for port in outputs})
    return {"type": kind, "attributes": {}, "parameters": {}, "port_directions": directions,
            "connections": {**inputs, **outputs}}


def test_logic_operands():
    cells = {
        "$PACKER_GND": netlist_cell("TRELLIS_COMB", {}, {"F": [1]}),
        "lut": netlist_cell("TRELLIS_COMB", {"A": [2]}, {"F": [3]}),
        "ff": netlist_cell("TRELLIS_FF", {"DI": [3]}, {"Q": [4]}),
        "ff_other": netlist_cell("TRELLIS_FF", {"DI": [4]}, {"Q": [5]}),
        "from_lut": netlist_cell("MULT18X18D", {"A0": [4], "B17": [3], "CE0": ["1"]}, {"P0": [6]}),
        "from_registers": netlist_cell("MULT18X18D", {"A0": [4], "B0": [5], "A1": ["0"]}, {"P0": [7]}),
        "from_constant": netlist_cell("MULT18X18D", {"A0": [1], "B0": [5]}, {"P0": [8]}),
        "lut_on_enable": netlist_cell("MULT18X18D", {"A0": [4], "CE0": [3], "SIGNEDA": [3]}, {"P0": [9]}),
        "from_multiplier": netlist_cell("MULT18X18D", {"A0": [6]}, {"P0": [10]}),
        "ram_from_lut": netlist_cell("DP16KD", {"DIA0": [3], "ADA0": [3]}, {"DOA0": [11]}),
    }
    assert hard_sites.logic_operands(cells) == {"from_lut"}


# CENTROIDS

def cell(kind, bel, connections):
    attributes = {"NEXTPNR_BEL": bel} if bel else {}
    return {"hide_name": 0, "type": kind, "parameters": {}, "attributes": attributes,
            "port_directions": {port: "input" for port in connections}, "connections": connections}


def write_placed(path, cells, top=TOP):
    module = {"attributes": {"top": top} if top else {}, "ports": {}, "cells": cells, "netnames": {}}
    with open(path, "w") as f:
        json.dump({"creator": "nextpnr-ecp5", "modules": {"tm_top": module}}, f)
    return str(path)


def placed_cells(wide_ends):
    cells = {
        "mult": cell("MULT18X18D", "X10/Y20/MULT18_0",
                     {"A0": [2], "A1": [3], "B0": [4], "P0": [5], "SIGNEDA": ["0"], "CE0": ["1"]}),
        "mult_other": cell("MULT18X18D", "X30/Y40/MULT18_1", {"A0": [5], "B0": ["x"]}),
        "ram": cell("DP16KD", "X5/Y46/EBR", {"ADA0": [6], "CEA": ["1"], "WEA": ["0"]}),
        "lut_a": cell("TRELLIS_SLICE", "X2/Y4/SLICEA", {"A0": [2]}),
        "lut_b": cell("TRELLIS_SLICE", "X6/Y8/SLICEB", {"F0": [2]}),
        "ff": cell("TRELLIS_FF", "X20/Y30/SLICEC", {"Q": [3]}),
        "unplaced": cell("TRELLIS_SLICE", None, {"A0": [3]}),
    }
    # The wide net pulls towards a far corner only if it is counted
    for index in range(wide_ends - 1):
        cells[f"fanout_{index}"] = cell("TRELLIS_SLICE", "X100/Y100/SLICED", {"A0": [4]})
    return cells


def test_centroids(tmp_path):
    result = hard_sites.centroids(write_placed(tmp_path / "placed.json", placed_cells(65)))
    assert set(result) == {"mult", "mult_other", "ram"}
    assert result["mult"] == pytest.approx((12.0, 18.0))
    assert result["mult_other"] == pytest.approx((30.0, 40.0))
    assert result["ram"] == pytest.approx((5.0, 46.0))


def test_centroids_fanout_limit(tmp_path):
    # Exactly 64 ends is still counted, so three nets average to ((4 + 20 + 100) / 3, (6 + 30 + 100) / 3)
    assert hard_sites.FANOUT_LIMIT == 64
    result = hard_sites.centroids(write_placed(tmp_path / "placed.json", placed_cells(64)))
    assert result["mult"] == pytest.approx((124 / 3, 136 / 3))


def test_centroids_needs_one_top(tmp_path):
    with pytest.raises(ValueError):
        hard_sites.centroids(write_placed(tmp_path / "none.json", placed_cells(65), top=None))

    path = tmp_path / "two.json"
    module = {"attributes": {"top": TOP}, "ports": {}, "cells": placed_cells(65), "netnames": {}}
    with open(path, "w") as f:
        json.dump({"modules": {"tm_top": module, "tm_copy": module}}, f)
    with pytest.raises(ValueError):
        hard_sites.centroids(str(path))
