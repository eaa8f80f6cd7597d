import os
import random
import sys

import pytest

from rtl_sim import ROOT, build_dir, icarus, passed, verilator
from stack_vectors import StackVectors, bus, read_hex

SOURCES = ["rtl/core/tm_mult18.v", "rtl/core/tm_projection_path.v", "rtl/core/tm_projection.v",
           "tb/unit/core/projection/tb_tm_projection.v"]
TOP = "tb_tm_projection"
EVENTS = 4000     # even items come from generated events, odd ones are random stimulus

VECTORS = StackVectors("projection", EVENTS)
model_vectors, write_hex, short_copy = VECTORS.model_vectors, VECTORS.write_hex, VECTORS.short_copy


def written_table_vectors(items):
    """Random geometry written through the host port, with extreme fields."""
    sys.path.insert(0, ROOT)
    from model.projection import geometry_entry, project

    rng = random.Random(7)
    out = os.path.join(build_dir("tm_projection"), "table_write")
    os.makedirs(out, exist_ok=True)
    table = [geometry_entry(rng.choice((0, 4095, rng.randrange(4096))),
                            rng.choice((-8192, 8191, rng.randint(-8192, 8191))),
                            rng.choice((-512, 511, rng.randint(-512, 511))))
             for _ in range(128)]
    write_hex(os.path.join(out, "table.hex"), table, 36)

    columns = {name: [] for name in ("in_valid", "in_word", "out_valid", "out_yl", "out_yr",
                                     "out_a", "out_row")}
    saturated = {"Yl": 0, "Yr": 0}
    for _ in range(items):
        valid = [rng.random() < 0.8 for _ in range(24)]
        words = []
        for _ in range(24):
            y = rng.choice((-4096, 4095, rng.randint(-4096, 4095)))
            dy = rng.choice((-64, 63, rng.randint(-64, 63)))
            words.append(((y & 0x1FFF) << 19) | ((dy & 0x7F) << 12) | rng.getrandbits(12))
        projected = [project(words[i], i // 4, table) for i in range(24)]
        columns["in_valid"].append(bus(valid, 1))
        columns["in_word"].append(bus(words, 32))
        columns["out_valid"].append(bus(valid, 1))
        columns["out_yl"].append(bus([p.yl for p in projected], 14))
        columns["out_yr"].append(bus([p.yr for p in projected], 14))
        columns["out_a"].append(bus([p.a for p in projected], 7))
        columns["out_row"].append(bus([p.row for p in projected], 4))
        for slot, p in enumerate(projected):
            if valid[slot]:
                saturated["Yl"] += p.yl in (-8192, 8191)
                saturated["Yr"] += p.yr in (-8192, 8191)
    widths = {"in_valid": 24, "in_word": 768, "out_valid": 24, "out_yl": 336, "out_yr": 336,
              "out_a": 168, "out_row": 96}
    for name, values in columns.items():
        write_hex(os.path.join(out, f"{name}.hex"), values, widths[name])
    write_hex(os.path.join(out, "items.hex"), [items], 32)
    return out, saturated


def test_model_vectors_reach_empty_and_full_events():
    for stack in range(5):
        valid = read_hex(os.path.join(model_vectors(), f"s{stack}"), "in_valid")
        assert valid.count(0) and valid.count((1 << 24) - 1), f"stack {stack}"


@pytest.mark.parametrize("stack", range(5))
def test_model_vectors_icarus(stack):
    vectors = os.path.join(model_vectors(), f"s{stack}")
    log = icarus("tm_projection", SOURCES, TOP, params={"STACK": stack},
                 plusargs=[f"vectors={vectors}"], tag=f"s{stack}")
    assert passed(log, "tm_projection"), log[-3000:]


def test_model_vectors_verilator():
    vectors = os.path.join(model_vectors(), "s2")
    log = verilator("tm_projection", SOURCES, TOP, params={"STACK": 2},
                    plusargs=[f"vectors={vectors}"], tag="vl_s2")
    assert passed(log, "tm_projection"), log[-3000:]


def test_table_write_reaches_every_path():
    vectors, saturated = written_table_vectors(400)
    assert saturated["Yl"] and saturated["Yr"], saturated
    table = os.path.join(vectors, "table.hex")
    log = icarus("tm_projection", SOURCES, TOP, params={"STACK": 3},
                 plusargs=[f"vectors={vectors}", f"table={table}"], tag="table_write")
    assert passed(log, "tm_projection"), log[-3000:]


def test_wrong_expectation_fails():
    bad = short_copy(os.path.join(model_vectors(), "s1"), "bad")

    # flip one bit of the first valid position
    with open(os.path.join(bad, "out_valid.hex")) as handle:
        valid = [line for line in handle.read().split("\n") if line and not line.startswith("//")]
    with open(os.path.join(bad, "out_yr.hex")) as handle:
        lines = handle.read().split("\n")
    item = next(i for i, value in enumerate(valid[:50]) if int(value, 16))
    slot = (int(valid[item], 16) & -int(valid[item], 16)).bit_length() - 1
    text = lines[item + 1]
    lines[item + 1] = f"{int(text, 16) ^ (1 << (14 * slot)):0{len(text)}X}"
    with open(os.path.join(bad, "out_yr.hex"), "w") as handle:
        handle.write("\n".join(lines))

    log = icarus("tm_projection", SOURCES, TOP, params={"STACK": 1},
                 plusargs=[f"vectors={bad}"], tag="bad")
    assert not passed(log, "tm_projection"), log[-3000:]
    assert f"FAIL item {item} " in log, log[-3000:]


def test_unknown_done_after_reset_fails():
    sources = VECTORS.broken_sources(SOURCES, "done <= 1'b0;", "done <= 1'bx;")
    vectors = short_copy(os.path.join(model_vectors(), "s0"), "short")
    log = icarus("tm_projection", sources, TOP, params={"STACK": 0},
                 plusargs=[f"vectors={vectors}"], tag="unknown_done")
    assert "FAIL unknown control output after reset" in log, log[-3000:]


def test_reset_in_mid_event_then_start_at_once():
    vectors = short_copy(os.path.join(model_vectors(), "s3"), "reset", items=700)
    log = icarus("tm_projection", SOURCES, TOP, params={"STACK": 3},
                 plusargs=[f"vectors={vectors}", "reset_every=7"], tag="reset")
    assert passed(log, "tm_projection"), log[-3000:]
    assert " resets 100" in log, log[-3000:]
