import collections
import fcntl
import os
import random
import sys

import pytest

from rtl_sim import ROOT, build_dir, icarus, passed, verilator
from stack_vectors import StackVectors, bus, read_hex

sys.path.insert(0, ROOT)
from model.finder import coef_entry, find  # noqa: E402
from model.fixed import sext  # noqa: E402
from model.projection import Projected  # noqa: E402
from model.tables import default_tables  # noqa: E402

SOURCES = ["rtl/core/tm_mult18.v", "rtl/core/tm_finder_match.v", "rtl/core/tm_finder.v",
           "tb/unit/core/finder/tb_tm_finder.v"]
TOP = "tb_tm_finder"
EVENTS = 4000     # even items come from generated events, odd ones are random stimulus
INPUTS = {"in_valid": 24, "in_yl": 336, "in_yr": 336, "in_a": 168, "in_row": 96,
          "win_y": 60, "win_a": 36}
OUTPUTS = {"cand_valid": 6, "cand_mask": 36, "cand_n": 18, "cand_y0": 84, "cand_c": 72,
           "cand_a": 42, "cand_z": 42, "cand_row": 24, "cand_chi2": 72, "overflow": 1}


# VECTORS

VECTORS = StackVectors("finder", EVENTS)
model_vectors, write_hex, short_copy = VECTORS.model_vectors, VECTORS.write_hex, VECTORS.short_copy


def unpack_item(columns, item):
    valid = columns["in_valid"][item]
    slots = []
    for i in range(24):
        if valid >> i & 1:
            slots.append(Projected(sext(columns["in_yl"][item] >> (14 * i), 14),
                                   sext(columns["in_yr"][item] >> (14 * i), 14),
                                   sext(columns["in_a"][item] >> (7 * i), 7),
                                   columns["in_row"][item] >> (4 * i) & 0xF))
        else:
            slots.append(None)
    wy = [columns["win_y"][item] >> (10 * layer) & 0x3FF for layer in range(6)]
    wa = [columns["win_a"][item] >> (6 * layer) & 0x3F for layer in range(6)]
    return slots, wy, wa


# COVERAGE OF THE FINDER RULES

def seed_outcomes(slots, wy, wa):
    """Replays the seed loop and names what happened to every seed slot."""
    used = [False] * 24
    outcome = []
    made = 0
    for s in range(12):
        seed = slots[s]
        if seed is None:
            outcome.append("empty")
            continue
        if used[s]:
            outcome.append("used")
            continue
        members = []
        for layer in range(6):
            if layer == s // 4:
                members.append(s)
                continue
            hits = [(abs(slots[4 * layer + k].yr - seed.yr), k) for k in range(4)
                    if slots[4 * layer + k] is not None
                    and abs(slots[4 * layer + k].yr - seed.yr) <= wy[layer]
                    and abs(slots[4 * layer + k].a - seed.a) <= wa[layer]]
            if hits:
                members.append(4 * layer + min(hits)[1])
        if len(members) < 4:
            outcome.append("short")
            continue
        for index in members:
            used[index] = True
        made += 1
        outcome.append("made" if made <= 6 else "dropped")
    return outcome


def coverage(directory, stack, coef):
    columns = {name: read_hex(directory, name) for name in INPUTS}
    seen = collections.Counter()
    for item in range(len(columns["in_valid"])):
        slots, wy, wa = unpack_item(columns, item)
        candidates, overflow = find(slots, (wy, wa), coef, stack)
        valid = columns["in_valid"][item]
        seen["empty event"] += valid == 0
        seen["full occupancy"] += valid == (1 << 24) - 1
        seen["overflow"] += overflow
        seen["six candidates"] += len(candidates) == 6
        seen["used seed skipped"] += "used" in seed_outcomes(slots, wy, wa)
        seen["seed 11 accepted"] += any(c.seed == 11 for c in candidates)
        seen["sixth from a layer 2 seed"] += len(candidates) == 6 and candidates[5].seed >= 8
        members = collections.Counter(m for c in candidates for m in c.members if m is not None)
        seen["shared member"] += any(count > 1 for count in members.values())
        for c in candidates:
            seen["C saturated"] += c.c in (-2048, 2047)
            seen["Y0 saturated"] += c.y0 in (-8192, 8191)
            seen["chi2f capped"] += c.chi2f == 4095
            seed = slots[c.seed]
            for layer in range(6):
                if layer == c.seed // 4:
                    continue
                distances = []
                for k in range(4):
                    slot = slots[4 * layer + k]
                    if slot is None:
                        continue
                    dy = abs(slot.yr - seed.yr)
                    da = abs(slot.a - seed.a)
                    seen["Yr one past the window"] += dy == wy[layer] + 1 and da <= wa[layer]
                    seen["A one past the window"] += da == wa[layer] + 1 and dy <= wy[layer]
                    if dy <= wy[layer] and da <= wa[layer]:
                        distances.append(dy)
                        seen["Yr on the window edge"] += dy == wy[layer]
                        seen["A on the window edge"] += da == wa[layer]
                if distances and distances.count(min(distances)) > 1:
                    seen["tie in a layer"] += 1
    return seen


PER_STACK = ("empty event", "full occupancy", "overflow", "six candidates", "used seed skipped",
             "seed 11 accepted", "sixth from a layer 2 seed", "shared member", "C saturated",
             "chi2f capped", "Yr one past the window", "A one past the window",
             "Yr on the window edge", "A on the window edge", "tie in a layer")


def test_vectors_reach_every_rule():
    vectors = model_vectors()
    tables = default_tables()
    total = collections.Counter()
    for stack in range(5):
        seen = coverage(os.path.join(vectors, f"s{stack}"), stack, tables.coef[stack])
        missing = [name for name in PER_STACK if not seen[name]]
        assert not missing, f"stack {stack} never reaches {missing}"
        total.update(seen)
    assert total["Y0 saturated"], "no saturated Y0 in any stack"


# SIMULATION

@pytest.mark.parametrize("stack", range(5))
def test_model_vectors_icarus(stack):
    vectors = os.path.join(model_vectors(), f"s{stack}")
    log = icarus("tm_finder", SOURCES, TOP, params={"STACK": stack},
                 plusargs=[f"vectors={vectors}"], tag=f"s{stack}")
    assert passed(log, "tm_finder"), log[-3000:]


def test_model_vectors_verilator():
    vectors = os.path.join(model_vectors(), "s4")
    log = verilator("tm_finder", SOURCES, TOP, params={"STACK": 4},
                    plusargs=[f"vectors={vectors}"], tag="vl_s4")
    assert passed(log, "tm_finder"), log[-3000:]


def written_table_vectors(items, stack):
    """Random momentum tables written through the host port, dense random slots."""
    rng = random.Random(11)
    out = os.path.join(build_dir("tm_finder"), "table_write")
    os.makedirs(out, exist_ok=True)
    coef = [[coef_entry(rng.choice((-131072, 131071, rng.randint(-131072, 131071))),
                        rng.choice((-131072, 131071, rng.randint(-131072, 131071))))
             for _ in range(64)] for _ in range(6)]
    write_hex(os.path.join(out, "table.hex"), [entry for layer in coef for entry in layer], 36)

    columns = {name: [] for name in list(INPUTS) + list(OUTPUTS)}
    for _ in range(items):
        centre = rng.randint(-8192, 8191)
        slots = []
        for _ in range(24):
            if rng.random() < 0.15:
                slots.append(None)
                continue
            yr = max(-8192, min(8191, centre + rng.randint(-40, 40)))
            slots.append(Projected(rng.choice((-8192, 8191, rng.randint(-8192, 8191))), yr,
                                   rng.randint(-3, 3), rng.randrange(16)))
        wy = [rng.choice((30, 1023)) for _ in range(6)]
        wa = [rng.choice((2, 63)) for _ in range(6)]
        candidates, overflow = find(slots, (wy, wa), coef, stack)
        padded = candidates + [None] * (6 - len(candidates))
        empty = Projected(0, 0, 0, 0)
        columns["in_valid"].append(bus([s is not None for s in slots], 1))
        columns["in_yl"].append(bus([(s or empty).yl for s in slots], 14))
        columns["in_yr"].append(bus([(s or empty).yr for s in slots], 14))
        columns["in_a"].append(bus([(s or empty).a for s in slots], 7))
        columns["in_row"].append(bus([(s or empty).row for s in slots], 4))
        columns["win_y"].append(bus(wy, 10))
        columns["win_a"].append(bus(wa, 6))
        columns["cand_valid"].append(bus([c is not None for c in padded], 1))
        for name, field, width in (("cand_mask", "mask", 6), ("cand_n", "n", 3),
                                   ("cand_y0", "y0", 14), ("cand_c", "c", 12),
                                   ("cand_a", "a", 7), ("cand_z", "z", 7),
                                   ("cand_row", "row", 4), ("cand_chi2", "chi2f", 12)):
            columns[name].append(bus([getattr(c, field) if c else 0 for c in padded], width))
        columns["overflow"].append(int(overflow))
    widths = dict(INPUTS, **OUTPUTS)
    for name, values in columns.items():
        write_hex(os.path.join(out, f"{name}.hex"), values, widths[name])
    write_hex(os.path.join(out, "items.hex"), [items], 32)
    return out


def test_table_write_reaches_every_layer():
    # Another run of this test rewrites the same vector files, so the folder is locked.
    stack = 2
    with open(os.path.join(build_dir("tm_finder"), "table_write.lock"), "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        vectors = written_table_vectors(300, stack)
        table = os.path.join(vectors, "table.hex")
        log = icarus("tm_finder", SOURCES, TOP, params={"STACK": stack},
                     plusargs=[f"vectors={vectors}", f"table={table}"], tag="table_write")
    assert passed(log, "tm_finder"), log[-3000:]


def test_wrong_expectation_fails():
    bad = short_copy(os.path.join(model_vectors(), "s0"), "bad")

    # flip one chi-square bit of the first valid candidate
    valid = read_hex(bad, "cand_valid")
    with open(os.path.join(bad, "cand_chi2.hex")) as handle:
        lines = handle.read().split("\n")
    item = next(i for i, value in enumerate(valid[:50]) if value)
    text = lines[item + 1]
    lines[item + 1] = f"{int(text, 16) ^ 1:0{len(text)}X}"
    with open(os.path.join(bad, "cand_chi2.hex"), "w") as handle:
        handle.write("\n".join(lines))

    log = icarus("tm_finder", SOURCES, TOP, params={"STACK": 0},
                 plusargs=[f"vectors={bad}"], tag="bad")
    assert not passed(log, "tm_finder"), log[-3000:]
    assert f"FAIL item {item} " in log, log[-3000:]


def test_unknown_overflow_after_reset_fails():
    sources = VECTORS.broken_sources(SOURCES, "overflow   <= 1'b0;", "overflow   <= 1'bx;")
    vectors = short_copy(os.path.join(model_vectors(), "s0"), "short")
    log = icarus("tm_finder", sources, TOP, params={"STACK": 0},
                 plusargs=[f"vectors={vectors}"], tag="unknown_overflow")
    assert "FAIL unknown control output after reset" in log, log[-3000:]


def test_reset_in_mid_event_then_start_at_once():
    vectors = short_copy(os.path.join(model_vectors(), "s3"), "reset", items=700)
    log = icarus("tm_finder", SOURCES, TOP, params={"STACK": 3},
                 plusargs=[f"vectors={vectors}", "reset_every=7"], tag="reset")
    assert passed(log, "tm_finder"), log[-3000:]
    assert " resets 100" in log, log[-3000:]
