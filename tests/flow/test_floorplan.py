import importlib.util
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def load_floorplan():
    spec = importlib.util.spec_from_file_location("floorplan", os.path.join(ROOT, "flow", "floorplan.py"))
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def instances(path):
    with open(os.path.join(ROOT, path)) as f:
        text = f.read()
    names = set(re.findall(r"^\s*tm_\w+\s*(?:#\(.*?\))?\s+(\w+)\s*\(", text, re.M | re.S))
    return names | set(re.findall(r"begin\s*:\s*(\w+)", text))


def test_regions_match_instance_names():
    floorplan = load_floorplan()
    top = instances("rtl/top/tm_top.v")
    core = instances("rtl/core/tm_core.v")
    spy = instances("rtl/spy/tm_spy.v")

    # Every name that the floorplan keys on must exist in the RTL.
    for name in ("lanes", "spy_buffers", "left_timeline", "left_regs", "left_bridge", "right_timeline",
                 "right_regs", "right_bridge", "input_end", "core", "output_path", "system_unit"):
        assert name in top, name
    for name in ("stack", "boundary", "resolve", "sort"):
        assert name in core, name
    assert "lane" in spy
    assert "grid" in instances("rtl/clock/tm_clocking.v")

    samples = {
        "lanes[3].receiver.align.tap_TRELLIS_FF_Q": "left_side",
        "lanes[15].buffer.memory.0.0": "right_side",
        "spy_buffers.lane[14].memory.0.0": "left_side",
        "spy_buffers.lane[31].read_q_TRELLIS_FF_Q": "right_side",
        "core.stack[2].finder.st_row[3]_TRELLIS_FF_Q": "stack2",
        "core.boundary[3].merger.diff_LUT4_Z": "boundary3",
        "core.sort.key_TRELLIS_FF_Q": "middle",
        "core.magnitude[7].key_TRELLIS_FF_Q": "middle",
        "output_path.frame_TRELLIS_FF_Q": "output",
        "system_unit.engine.state_TRELLIS_FF_Q": "top",
        "slot_reader.payload_TRELLIS_FF_Q": None,
        "clocks.grid.right_sample_TRELLIS_FF_Q_1": None,
        "clocks.monitor.window_count_TRELLIS_FF_Q_5": None,
    }
    for name, region in samples.items():
        assert floorplan.region_of(name) == region, name
        assert region is None or region in floorplan.REGIONS


def test_empty_region_is_reported():
    floorplan = load_floorplan()
    full = {f"cell{k}": region for k, region in enumerate(floorplan.REGIONS)}
    assert floorplan.empty_regions(full) == []
    del full["cell0"]
    assert floorplan.empty_regions(full) == [next(iter(floorplan.REGIONS))]


def test_regions_lie_on_the_device():
    floorplan = load_floorplan()
    for region, (x0, y0, x1, y1) in floorplan.REGIONS.items():
        assert 0 <= x0 <= x1 <= 126 and 0 <= y0 <= y1 <= 95, region


def test_grid_detector_sites():
    floorplan = load_floorplan()
    tiles = {}
    for name, site in floorplan.GRID_SITES.items():
        match = re.fullmatch(r"X(\d+)/Y(\d+)/SLICE([A-D])\.(K0|K1|FF0|FF1)", site)
        assert match, site
        edge = ("right" if ".right_" in name else "left", "_fall" in name)
        tiles.setdefault(match.group(1, 2), set()).add(edge)
    assert len(set(floorplan.GRID_SITES.values())) == len(floorplan.GRID_SITES)

    # one domain and clock edge to a tile, and every tile beside the others
    assert all(len(edges) == 1 for edges in tiles.values())
    xs = [int(x) for x, y in tiles]
    ys = [int(y) for x, y in tiles]
    assert max(xs) - min(xs) + max(ys) - min(ys) <= 4


def test_grid_detector_cells_must_match():
    floorplan = load_floorplan()
    names = list(floorplan.GRID_SITES) + ["clocks.monitor.window_count_TRELLIS_FF_Q"]
    assert floorplan.grid_cells(names) == sorted(floorplan.GRID_SITES)
    renamed = [name.replace("right_fall", "right_fall_copy") for name in names]
    try:
        floorplan.grid_cells(renamed)
    except RuntimeError as error:
        assert "right_fall" in str(error)
    else:
        raise AssertionError("a renamed grid detector cell was accepted")


def test_hard_cells_are_in_no_region():
    # Sparse sites in a region can leave the annealing refinement drawing
    # sites without end (flow/floorplan.py), so the regions hold logic only.
    floorplan = load_floorplan()
    import hard_sites
    assert not set(floorplan.PLACED_TYPES) & set(hard_sites.HARD_TYPES)
    assert {"TRELLIS_COMB", "TRELLIS_FF"} <= set(floorplan.PLACED_TYPES)
