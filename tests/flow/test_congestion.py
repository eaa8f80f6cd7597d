import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "congestion.py"

# SMALL HEATMAP
# Six columns (X) of five rows (Y). Every file agrees with the wire type table: the coordinate map sums to
# 2 x 8 + 3 x 1 = 19 bindings and the net list to 2 x 8 + 6 x 1 = 22.
WIRETYPES = """type,bound=0,bound=1,bound=2,bound=3,
WIRE_TYPE_SLICE,100,20,
WIRE_TYPE_H02,60,30,3,
WIRE_TYPE_V02,50,40,5,1,
"""
UTILISATION = """WIRE_TYPE_SLICE,20
WIRE_TYPE_H02,36
WIRE_TYPE_V02,53
"""
COORDINATES = """0,0,0,0,0,
0,2,0,0,0,
0,0,4,2,0,
0,0,3,6,0,
0,0,0,0,2,
0,0,0,0,0,
"""
NETS = """core.stack[0].finder.sum[3],5
core.stack[1].finder.sum[7]_TRELLIS_FF_Q_DI,4
core.stack[1].finder.sum[2]_LUT4_Z_1_B[0],3
slot_reader.load,6
odd,name$auto$12,2
$PACKER_VCC_NET,2
"""
QUIET = {
    "congestion_by_wiretype": "type,bound=0,bound=1,\nWIRE_TYPE_V02,70,25,\n",
    "utilisation_by_wiretype": "WIRE_TYPE_V02,25\n",
    "congestion_by_coordinate": "0,0,0,0,0,\n" * 6,
    "congestion_by_net": "",
}
OPTIONS = ["--block", "2", "--mult-rows", "1", "--ebr-rows", "3"]


def write_heatmap(folder, iteration, **replace):
    files = {"congestion_by_wiretype": WIRETYPES, "utilisation_by_wiretype": UTILISATION,
             "congestion_by_coordinate": COORDINATES, "congestion_by_net": NETS}
    files.update(replace)
    for kind, text in files.items():
        (folder / f"heat_{kind}_{iteration}.csv").write_text(text)


def cell(kind, bel, **ports):
    return {"type": kind, "attributes": {"NEXTPNR_BEL": bel},
            "port_directions": {port: direction for port, (direction, _) in ports.items()},
            "connections": {port: bits for port, (_, bits) in ports.items()}}


# Net 10 spans X 2-3, Y 2-3 (demand 4, all in the zone of the hottest block), net 11 spans X 0-3, Y 0-3 (demand 8, 2 in the
# zone) and net 12 spans X 5, Y 0-4 (demand 6, none in the zone). Net 13 has one cell and the clock net 14
# has 503, so both are left out.
def write_placed(folder, outside=False):
    cells = {
        "core.stack[0].finder.a_TRELLIS_FF_Q": cell("TRELLIS_FF", "X2/Y2/SLICEA.FF0", Q=("output", [10]),
                                                    CLK=("input", [14]), DI=("input", ["0"])),
        "core.stack[0].finder.b": cell("TRELLIS_COMB", "X3/Y3/SLICEB.LUT0", F=("output", []),
                                       A=("input", [10]), B=("input", [11])),
        "slot_reader.q": cell("TRELLIS_COMB", "X0/Y0/SLICEA.LUT0", F=("output", [11]), OFX=("output", [13])),
        "lanes[3].receiver.x": cell("TRELLIS_COMB", "X5/Y4/SLICEA.LUT0", F=("output", [12])),
        "spy_buffers.lane[3].y": cell("TRELLIS_COMB", "X5/Y0/SLICEA.LUT0", A=("input", [12])),
        "clocks.buffer": cell("DCCA", "X3/Y2/DCC0", CLKO=("output", [14])),
    }
    for index in range(501):
        cells[f"core.sort.flop_{index}"] = cell("TRELLIS_FF", "X2/Y3/SLICEC.FF1", CLK=("input", [14]))
    if outside:
        cells["core.sort.flop_7"]["attributes"]["NEXTPNR_BEL"] = "X6/Y3/SLICEC.FF1"
    path = folder / "placed.json"
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                                    "cells": cells}}}))
    return path


def run(folder, *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--prefix", f"{folder}/heat_", *options],
                          capture_output=True, text=True, timeout=60)


def failure(result):
    assert result.returncode == 1, result.stdout + result.stderr
    assert result.stdout == "", result.stdout
    return result.stderr


def test_wire_types_rows_and_blocks(tmp_path):
    write_heatmap(tmp_path, 1)
    result = run(tmp_path, *OPTIONS)
    assert result.returncode == 0, result.stderr
    out = result.stdout
    assert "iteration 1 (the last one present), on a grid of 6 x 5 tiles" in out
    assert "9 of 99 used wires are overused, that is bound to two or more nets (9.1%)" in out
    assert "| V02 | 6 | 66.7% | 46 | 13.0% |\n| H02 | 3 | 33.3% | 33 | 9.1% |\n\n" in out
    assert "SLICE" not in out
    assert "19 in all" in out
    assert ("| 0 |  | 0 | 0.0 | 0.0% |\n| 1 | multipliers | 2 | 2.0 | 10.5% |\n| 2 |  | 7 | 7.0 | 36.8% |\n"
            "| 3 | block RAM | 8 | 8.0 | 42.1% |\n| 4 |  | 2 | 2.0 | 10.5% |\n") in out
    assert "| 2-3 | 2-3 | 15 | 78.9% |\n| 0-1 | 0-1 | 2 | 10.5% |\n| 4-5 | 4 | 2 | 10.5% |\n" in out
    assert "Driving unit" not in out


def test_bands_and_top(tmp_path):
    write_heatmap(tmp_path, 1)
    result = run(tmp_path, "--block", "3", "--mult-rows", "1", "--ebr-rows", "", "--top", "1")
    assert result.returncode == 0, result.stderr
    out = result.stdout
    assert "| 0 |  | 0 | 0.0 | 0.0% |\n| 1 | multipliers | 2 | 2.0 | 10.5% |\n| 2-4 |  | 17 | 5.7 | 89.5% |\n" in out
    assert "| V02 | 6 | 66.7% | 46 | 13.0% |\n| 1 other types | 3 | 33.3% | 33 | 9.1% |\n" in out
    assert "| 3-5 | 3-4 | 8 | 42.1% |\n| 3 other blocks |  | 11 | 57.9% |\n" in out
    assert "| core.stack[].finder.sum[] | 3 | 12 | 54.5% |\n| 3 other families | 3 | 10 | 45.5% |\n" in out


def test_net_families(tmp_path):
    write_heatmap(tmp_path, 1)
    result = run(tmp_path, *OPTIONS)
    assert result.returncode == 0, result.stderr
    assert "6 nets carry 22" in result.stdout
    assert ("| core.stack[].finder.sum[] | 3 | 12 | 54.5% |\n| slot_reader.load | 1 | 6 | 27.3% |\n"
            "| $PACKER_VCC_NET | 1 | 2 | 9.1% |\n| odd,name | 1 | 2 | 9.1% |\n") in result.stdout


def test_zone_demand(tmp_path):
    write_heatmap(tmp_path, 1)
    placed = write_placed(tmp_path)
    result = run(tmp_path, *OPTIONS, "--placed", str(placed), "--zone-blocks", "1")
    assert result.returncode == 0, result.stderr
    out = result.stdout
    assert "The hottest zone is X 2-3 and Y 2-3" in out
    assert "with 78.9% of the overuse" in out
    assert "for the 3 nets of 2 to 500 cells" in out
    assert "Demand in the zone is 1.50 per tile against a device mean of 0.60 (2.50 times)" in out
    assert "| core.stack[].finder | 4.0 | 66.7% |\n| slot_reader | 2.0 | 33.3% |\n" in out
    assert "lanes[]" not in out and "clocks" not in out


def test_zone_spans_the_hottest_blocks(tmp_path):
    write_heatmap(tmp_path, 1)
    placed = write_placed(tmp_path)
    result = run(tmp_path, *OPTIONS, "--placed", str(placed), "--zone-blocks", "2")
    assert result.returncode == 0, result.stderr
    assert "The hottest zone is X 0-3 and Y 0-3" in result.stdout
    assert "with 89.5% of the overuse" in result.stdout
    assert "Demand in the zone is 0.75 per tile against a device mean of 0.60 (1.25 times)" in result.stdout


def test_last_iteration_is_the_default(tmp_path):
    write_heatmap(tmp_path, 10)
    write_heatmap(tmp_path, 2, **QUIET)
    result = run(tmp_path, *OPTIONS)
    assert result.returncode == 0, result.stderr
    assert "iteration 10 (the last one present)" in result.stdout
    assert "9 of 99 used wires" in result.stdout
    result = run(tmp_path, *OPTIONS, "--iteration", "2", "--placed", str(write_placed(tmp_path)))
    assert result.returncode == 0, result.stderr
    assert "iteration 2 of 10" in result.stdout
    assert "0 of 25 used wires are overused" in result.stdout
    assert "No block holds overuse." in result.stdout
    assert "no zone to estimate" in result.stdout


@pytest.mark.parametrize("kind,text,message", [
    pytest.param("congestion_by_wiretype", WIRETYPES.replace("bound=2", "bound=3", 1),
                 "congestion_by_wiretype_1.csv:1: bad header", id="header"),
    pytest.param("congestion_by_wiretype", "", "congestion_by_wiretype_1.csv:1: bad header", id="empty"),
    pytest.param("congestion_by_wiretype", WIRETYPES.replace("60,30,3,", "60,30,3,0,0,"),
                 "congestion_by_wiretype_1.csv:3: expected", id="long-row"),
    pytest.param("congestion_by_wiretype", WIRETYPES.replace("50,40,5,1,", "50,40,5,1"),
                 "congestion_by_wiretype_1.csv:4: expected", id="wiretype-comma"),
    pytest.param("congestion_by_coordinate", COORDINATES.replace("0,0,4,2,0,", "0,0,4,two,0,"),
                 "_coordinate_1.csv:3: expected counts", id="word"),
    pytest.param("congestion_by_coordinate", COORDINATES.replace("0,0,3,6,0,", "0,0,3,6,"),
                 "_coordinate_1.csv:4: 4 counts", id="short-line"),
    pytest.param("congestion_by_coordinate", COORDINATES.replace("0,0,0,0,2,", "0,0,0,0,2"),
                 "_coordinate_1.csv:5: expected", id="coordinate-comma"),
    pytest.param("congestion_by_net", NETS.replace("slot_reader.load,6", "slot_reader.load 6"),
                 "_net_1.csv:4: expected", id="net-comma"),
    pytest.param("congestion_by_net", NETS.replace("slot_reader.load,6", "6"), "_net_1.csv:4: expected",
                 id="net-name"),
    pytest.param("utilisation_by_wiretype", UTILISATION.replace("36", "-36"),
                 "utilisation_by_wiretype_1.csv:2: expected counts", id="negative"),
])
def test_malformed_file_fails(tmp_path, kind, text, message):
    write_heatmap(tmp_path, 1, **{kind: text})
    assert message in failure(run(tmp_path, *OPTIONS))


@pytest.mark.parametrize("kind,text,message", [
    pytest.param("utilisation_by_wiretype", UTILISATION.replace("53", "54"), "54 bindings for WIRE_TYPE_V02",
                 id="utilisation"),
    pytest.param("congestion_by_coordinate", COORDINATES.replace("0,2,0,0,0,", "0,4,0,0,0,"), "sums to 21",
                 id="coordinate"),
    pytest.param("congestion_by_net", NETS.replace("load,6", "load,7"), "sums to 23", id="net"),
])
def test_files_of_different_iterations_fail(tmp_path, kind, text, message):
    write_heatmap(tmp_path, 1, **{kind: text})
    error = failure(run(tmp_path, *OPTIONS))
    assert message in error and "not from one iteration" in error


def test_missing_file_fails(tmp_path):
    write_heatmap(tmp_path, 1)
    (tmp_path / "heat_utilisation_by_wiretype_1.csv").unlink()
    assert "cannot read " + str(tmp_path / "heat_utilisation_by_wiretype_1.csv") in failure(run(tmp_path, *OPTIONS))


def test_missing_iteration_fails(tmp_path):
    assert "no router2 heatmap files start with" in failure(run(tmp_path))
    write_heatmap(tmp_path, 1)
    assert "no heatmap files for iteration 3" in failure(run(tmp_path, "--iteration", "3"))


def test_bad_placed_design_fails(tmp_path):
    write_heatmap(tmp_path, 1)
    placed = write_placed(tmp_path, outside=True)
    error = failure(run(tmp_path, *OPTIONS, "--placed", str(placed)))
    assert "X6/Y3/SLICEC.FF1 is outside the 6 x 5 heatmap grid" in error
    assert "cannot read" in failure(run(tmp_path, *OPTIONS, "--placed", str(tmp_path / "missing.json")))
    (tmp_path / "broken.json").write_text('{"modules": {')
    assert "not JSON" in failure(run(tmp_path, *OPTIONS, "--placed", str(tmp_path / "broken.json")))


def test_hard_row_outside_the_grid_fails(tmp_path):
    write_heatmap(tmp_path, 1)
    assert "hard-block row 5 is outside the 5 rows" in failure(run(tmp_path, "--mult-rows", "1", "--ebr-rows", "5"))
