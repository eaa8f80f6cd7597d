#!/usr/bin/env python3
"""Generate the inputs of one top-level testbench case, build, run and judge it."""
import argparse
import copy
import hashlib
import math
import os
import random
import re
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tb", "top"))

LANES = 30
BIT_PS = 2500
FRAME_BITS = 160
FRAME_PS = BIT_PS * FRAME_BITS
REF_PERIOD_PS = 25000
LATENCY_BITS = 400
SENTINEL = 0x7B5E0C4D
EARLIEST_EVENT = 4

MAX_FRAMES = 32768
MAX_HOST_FRAMES = 256
MAX_HOST_BYTES = 65536
CASE_WORDS = 64

# Case word indices, shared with tb/top/tb_top.v.
W_SENTINEL, W_FRAMES, W_FRAME0_PS, W_REF_PHASE_PS, W_OSC_PERIOD_PS, W_OSC_PHASE_PS = 0, 1, 2, 3, 4, 5
W_FIRST_CHECK, W_LAST_CHECK, W_END_NS, W_XCHECK_NS, W_STEP_FLAGS = 6, 7, 8, 9, 10
W_REQUESTS, W_REPLIES, W_TX_DELAY_PS, W_OUTAGES, W_LEFT_DELAY_PS = 11, 12, 13, 14, 15
W_OUTAGE_TABLE, W_FORCE_TABLE, W_LOSS_LIMIT = 16, 32, 48

# Lane configuration fields, shared with tb/top/tb_lane_driver.v.
F_SKEW, F_JITTER, F_SEED, F_START, F_STOP_FIRST, F_STOP_LAST = 0, 1, 2, 3, 4, 5
F_SLIP_FIRST, F_SLIP_LAST, F_SLIP_BITS, F_DRIFT_FIRST, F_DRIFT_FRAMES, F_DRIFT_PS = 6, 7, 8, 9, 10, 11
F_DEAD = 12

# Event meta flags, shared with tb/top/tb_top.v.
CHECK_CONTENT, CHECK_LATENCY, STEP_ALLOWED, OPTIONAL, UNDEFINED, MAY_BE_LOST, WATCH = 1, 2, 4, 8, 16, 32, 64

# Watched events are printed whole by the testbench and judged here: the
# latency steps of a shift case and the events around a configuration write.
WATCH_LINE = re.compile(r"WATCH event (\d+) start (\d+) valid ([0-9a-fA-F]+) frames ([0-9a-fA-F]+)$")

# While an END_ENABLE lane is not aligned, E returns only after this many
# frames with the latest end before it (tm_input_end). A lane that lost its
# alignment scans 32 taps of at least three frames each, so E cannot follow
# it back sooner than REALIGN_MIN_FRAMES. The slot writes of a lane with
# stale slots stop this long after its frame end: after the status and
# frame-end words, before the next payload word.
RETURN_FRAMES = 4096
REALIGN_MIN_FRAMES = 96
STALE_AFTER_END_NS = 120

# Core registers read by the drop count check, and the events around a read
# whose drops may or may not be counted in it. The 30 counters are read one
# bridge access at a time, which took up to about 12 us (30 events) in the
# stale_slot runs, so the margin after a read is the larger.
DROP_COUNT = 0x100040
DROP_MARGIN_BEFORE = 6
DROP_MARGIN_AFTER = 48

# LANE_ENABLE writes that toggle one lane go out this many events apart by
# default. Events up to ENABLE_BEFORE before the one in which a write is
# sent were launched before it and keep the old value, and events from
# ENABLE_AFTER after it must have the new one, which leaves the time a
# request takes to reach the core.
ENABLE_SPACING = 13
ENABLE_BEFORE = 3
ENABLE_AFTER = 8

# Core register base of the configuration writes, and the events from three
# before a write that are judged apart.
CORE_BASE = 0x100000
CONFIG_SPAN = 26

# Expected outputs per event with the frames of lanes that may lose them
# dropped, shared with tb/top/tb_top.v: each lane alone, then both.
ALTERNATES = 3
LOSS_LANES_MAX = 2

# Drift tracking (specification, Lane receiver): a probe cycle every 1,000
# frames makes at most one step or wrap, and a step costs at most 3 frames.
PROBE_FRAMES = 1000
STEP_LOST_FRAMES = 3

# Header bits of the output frames that a flag occupies: (lane, bit).
FLAG_BITS = {"lane_dropped": (0, 1), "relock": (0, 0), "latency_step": (1, 1), "overflow": (1, 0),
             "table_written": (2, 1), "late": (2, 0), "truncated": (3, 1)}

TB_SOURCES = ["tb/top/tb_top.v", "tb/top/tb_lane_driver.v", "tb/top/tb_out_decoder.v",
              "tb/top/tb_rgmii_phy.v", "tb/top/tb_loopback.v"]

# The summary spacing monitor reads nets of the RTL hierarchy, so only RTL
# builds get it, and every RTL run must print its one summary line.
SPACING_SOURCE = "tb/top/tb_summary_spacing.v"
RELOCK_LINE = re.compile(r"RELOCK FLAGS (\d+) summaries$")
CROSSING_RULES_SOURCE = "tb/unit/cdc/tb_cdc_rules.v"
SPACING_LINE = re.compile(r"SPACING (\d+) captures checked, minimum (\S+) ns, (\d+) under \S+ ns, "
                          r"(\d+) without payload first, (\d+) with no write in their half, (\d+) of their own event$")


class CaseError(Exception):
    pass


def u32(value):
    return value & 0xFFFFFFFF


# CASE DESCRIPTION

def load_case(name):
    path = os.path.join(ROOT, "tests", "cases", name + ".toml")
    if not os.path.isfile(path):
        raise CaseError(f"no case file {os.path.relpath(path, ROOT)}")
    with open(path, "rb") as handle:
        case = tomllib.load(handle)
    case.setdefault("events", 24)
    case.setdefault("startup_frames", 500)
    case.setdefault("latest_lane", 20)
    case.setdefault("lead_bits", 2)
    case.setdefault("spread_bits", 6)
    case.setdefault("jitter_ps", 40)
    case.setdefault("drift_ps", 300)
    case.setdefault("realign_frames", 450)
    case.setdefault("settle_frames", 500)
    case.setdefault("left_input_delay_ps", 0)
    case.setdefault("fault", [])
    case["name"] = name

    # A sender that starts at a time from power-up begins with the frame of that time.
    for fault in case["fault"]:
        if fault["type"] == "late" and "start_us" in fault:
            fault["at"] = round(fault["start_us"] * 1000000) // FRAME_PS - case["startup_frames"]
    return case


# LANE TIMING

def lane_timing(case, rng, frames, first_check):
    """Per-lane driver configuration: phase, skew, drift, jitter and timing faults."""
    rows = []
    wholes = []
    latest = case["latest_lane"]
    for lane in range(LANES):
        row = [0] * 16
        # With its drift, every lane ends between 0.15 and 0.85 bit after a
        # bit boundary of the reference grid, so the design's rounding of its
        # frame end to the next boundary is never in doubt.
        phase = BIT_PS // 2 + rng.randint(-500, 500)
        whole = case["lead_bits"] + case["spread_bits"] if lane == latest else rng.randint(0, case["spread_bits"])
        wholes.append(whole)
        row[F_SKEW] = u32(whole * BIT_PS + phase)
        row[F_JITTER] = case["jitter_ps"]
        row[F_SEED] = rng.getrandbits(32) | 1
        row[F_STOP_FIRST] = row[F_STOP_LAST] = frames
        row[F_SLIP_FIRST] = row[F_SLIP_LAST] = frames
        # Every lane wanders slowly by less than a bit over the run.
        row[F_DRIFT_FIRST] = first_check // 2
        row[F_DRIFT_FRAMES] = max(1, frames - first_check // 2)
        row[F_DRIFT_PS] = u32(rng.randint(-case["drift_ps"], case["drift_ps"]))
        rows.append(row)

    for fault in case["fault"]:
        kind = fault["type"]
        at = first_check + fault.get("at", 0)
        for lane in fault_lanes(fault):
            row = rows[lane]
            if kind == "dead":
                row[F_DEAD] = 1
            elif kind == "late":
                row[F_START] = at
                row[F_SKEW] = u32(rows[latest][F_SKEW] + fault["after_latest_bits"] * BIT_PS
                                  if "after_latest_bits" in fault else row[F_SKEW])
                if "like" in fault:
                    # The phase and drift of another lane, at the lane's own whole-bit skew.
                    if "after_latest_bits" in fault:
                        raise CaseError(f"late lane {lane} has both like and after_latest_bits")
                    like = rows[fault["like"]]
                    row[F_SKEW] = u32(signed32(like[F_SKEW]) + (wholes[lane] - wholes[fault["like"]]) * BIT_PS)
                    row[F_DRIFT_PS] = like[F_DRIFT_PS]
            elif kind == "stop":
                row[F_STOP_FIRST] = at
                row[F_STOP_LAST] = at + fault["frames"]
            elif kind == "slip":
                row[F_SLIP_FIRST] = at
                row[F_SLIP_LAST] = at + fault["frames"]
                row[F_SLIP_BITS] = u32(fault.get("bits", 1))
            elif kind == "drift":
                row[F_DRIFT_FIRST] = at
                row[F_DRIFT_FRAMES] = fault["frames"]
                row[F_DRIFT_PS] = u32(fault["ps"])
            elif kind == "shift":
                # The lane moves to end this many whole bits after the latest
                # lane's own end, and back at "until" when given.
                if row[F_SLIP_FIRST] != frames:
                    raise CaseError(f"lane {lane} has two slips or shifts")
                row[F_SLIP_FIRST] = at
                row[F_SLIP_LAST] = first_check + fault["until"] if "until" in fault else frames
                row[F_SLIP_BITS] = u32(wholes[latest] + fault["after_latest_bits"] - wholes[lane])
    return rows


# STIMULUS

def fault_lanes(fault):
    return fault.get("lanes", [fault["lane"]] if "lane" in fault else [])


def empty_frames(n):
    from model.frame import build_frame, pack_header

    return [build_frame(pack_header(0, n % 32, 0), [])] * LANES


def retag(frames, tag):
    from model.frame import build_frame, pack_header, parse_frame

    out = []
    for frame in frames:
        check = parse_frame(frame)
        header = check.header
        out.append(build_frame(pack_header(header.count, tag, header.flags), check.words[:header.count]))
    return out


def has_tie(frames):
    """True when two survivors of the event share the sort key inside the top 16."""
    from model.event import EventPathModel
    from model.tables import default_tables

    model = EventPathModel(default_tables())
    result = model.process(frames)
    keys = {}
    for found in result.candidates:
        for candidate in found:
            keys[candidate.index] = abs(candidate.c)
    ranked = [keys[g] for g, ok in zip(result.rank_index, result.rank_valid) if ok]
    return len(ranked) != len(set(ranked))


def chain_event(seed, index, stacks):
    """Six particles, each seen in every stack of a chain, one per candidate slot.

    Every lane of the chain carries exactly four tracklets: particle p
    leaves out layers p and p+1 (mod 6), so every particle keeps a seed layer
    and four layers, and no sender has to truncate.
    """
    from model import generator as gen
    from model.frame import build_frame, pack_header

    rng = random.Random(f"tb-chain:{seed}:{index}")
    rows_by_position = ((13, 15), (7, 8), (0, 2)) if len(stacks) == 3 else ((13, 15), (0, 2))
    particles = []
    positions = sorted(rng.uniform(-0.8, 0.8) for _ in range(6))
    for number in range(6):
        while True:
            inverse_pt, _y = gen._draw_track(rng)
            y_ref = positions[number] * gen.geo.Y_ACCEPTANCE
            if gen._inside(inverse_pt, y_ref):
                break
        rows = {stack: rng.randint(*rows_by_position[k]) for k, stack in enumerate(stacks)}
        particles.append(gen.Particle(number, inverse_pt, y_ref, tuple(stacks), rows))

    lanes = [[] for _ in range(LANES)]
    for number, particle in enumerate(particles):
        for stack in particle.stacks:
            for layer in range(6):
                if layer not in (number % 6, (number + 1) % 6):
                    lanes[6 * stack + layer].append(gen._tracklet(rng, particle, stack, layer))
    return [build_frame(pack_header(len(words), index % 32, 0), words) for words in lanes]


def chain_ok(frames, stacks):
    from model.event import EventPathModel
    from model.tables import default_tables

    result = EventPathModel(default_tables()).process(frames)
    full = all(len(result.candidates[stack]) == 6 for stack in stacks)
    matched = all(bin(result.dups[boundary]).count("1") >= 6 for boundary in stacks[:-1])
    return full and matched


def event_frames(case, seed, n):
    """The 30 input frames of event n for the case's kind of traffic."""
    from model.generator import generate_event

    kind = case.get("kind")
    if kind == "chains":
        # Chains of two stacks on even events, of three on odd ones.
        boundary = case.get("boundary", 1)
        if boundary == "rotate":
            boundary = (n // 2) % 4 if n % 2 == 0 else (n // 2) % 3
        stacks = list(range(boundary, boundary + 2 + n % 2))
        for attempt in range(64):
            frames = chain_event(seed, 1000 * n + attempt, stacks)
            if chain_ok(frames, stacks):
                return retag(frames, n % 32)
        raise CaseError(f"no chain event with six duplicated candidates per stack found for event {n}")
    if kind == "ties":
        for attempt in range(400):
            event = generate_event(seed, 100000 + 1000 * n + attempt, "dense")
            if not event.truth.faults and has_tie(event.frames):
                return retag(event.frames, n % 32)
        raise CaseError(f"no event with a sort tie found for event {n}")
    if case.get("generator_faults", True):
        return generate_event(seed, n, kind).frames
    # Without the generator's own CRC and tag faults an event is drawn again
    # under another index and given its own tag back.
    for attempt in range(64):
        event = generate_event(seed, n + 1000003 * attempt, kind)
        if not event.truth.faults:
            return event.frames if attempt == 0 else retag(event.frames, n % 32)
    raise CaseError(f"no event without generator faults found for event {n}")


def build_frames(case, seed, total, first_check, quiet, emptied):
    """Input frames per event and lane, with the case's content faults applied.

    Start-up frames and frames around a relock are empty and fault-free,
    apart from a tag fault from power-up. A lane that realigns
    at a time only the design knows, or reads a table entry while it is
    rewritten, sends empty frames meanwhile, so the tracks do not depend on
    when the design takes it again or which entry it met.
    """
    from model.frame import build_frame, parse_frame, pack_header

    frames = []
    for n in range(total):
        frames.append(empty_frames(n) if n < first_check or n in quiet else event_frames(case, seed, n))
        for lane in emptied[n]:
            frames[n][lane] = empty_frames(n)[lane]

    for fault in case["fault"]:
        for lane in fault_lanes(fault):
            # A tag fault with "until" covers every frame from power-up, so the
            # first event after E is latched, which only the design knows, has it.
            events = range(-first_check, fault["until"]) if "until" in fault else fault.get("events", [])
            for n in [first_check + at for at in events if first_check + at < total]:
                if fault["type"] == "tag":
                    check = parse_frame(frames[n][lane])
                    header = check.header
                    wrong = (header.tag + fault.get("tag_offset", 5)) % 32
                    frames[n][lane] = build_frame(pack_header(header.count, wrong, header.flags),
                                                  check.words[:header.count])
                elif fault["type"] == "crc":
                    # Flip one payload bit, spread over the frame, so the CRC fails.
                    frames[n][lane] ^= 1 << (16 + (n * 31 + lane * 7) % 128)
    return frames


# EXPECTED OUTPUT

def lane_windows(case, first_check, frames):
    """Lane states per event, as seen from the design.

    ``silent`` lanes send nothing, ``unsure`` lanes are realigning at a time
    that only the design knows, ``never`` lanes are dead, ``step_lanes`` maps
    a late lane to its first frame, ``hold`` maps events to the latency in
    bits while E waits to return, ``blind`` events have no latency check
    because the latest lane is realigning, ``steps`` lists the windows in
    which one latency-step flag is expected, and ``flag_free`` holds events
    whose latency-step flag is not defined.
    """
    silent = [set() for _ in range(frames)]
    unsure = [set() for _ in range(frames)]
    never = set()
    step_lanes = {}
    hold = {}
    blind = set()
    steps = []
    flag_free = set()
    lost = set()
    realign = case["realign_frames"]
    for fault in case["fault"]:
        kind = fault["type"]
        at = first_check + fault.get("at", 0)
        for lane in fault_lanes(fault):
            if kind == "dead":
                never.add(lane)
            elif kind == "late":
                for n in range(0, min(at, frames)):
                    silent[n].add(lane)
                for n in range(at, min(at + realign, frames)):
                    unsure[n].add(lane)
                if "after_latest_bits" in fault:
                    step_lanes[lane] = at
                    blind.update(range(at, at + realign))
                    steps.append(range(at, at + realign))
            elif kind == "stop":
                for n in range(at, min(at + fault["frames"], frames)):
                    silent[n].add(lane)
                for n in range(at + fault["frames"], min(at + fault["frames"] + realign, frames)):
                    unsure[n].add(lane)
            elif kind == "slip":
                back = at + fault["frames"]
                for edge in (at, back):
                    for n in range(edge - 1, min(edge + realign, frames)):
                        unsure[n].add(lane)
                    blind.update(range(edge - 1, edge + realign))
                steps.append(range(at, at + realign))
                flag_free.update(range(back - 1, back + realign))
            elif kind == "shift":
                edges = [at] + ([first_check + fault["until"]] if "until" in fault else [])
                for edge in edges:
                    for n in range(edge - 1, min(edge + realign, frames)):
                        unsure[n].add(lane)

    # E moves back once the slipped lane is aligned again, which is known
    # only to a realignment window. While another lane is not aligned it
    # waits RETURN_FRAMES more, counted from the lane's move.
    for fault in case["fault"]:
        if fault["type"] != "slip":
            continue
        back = first_check + fault.get("at", 0) + fault["frames"]
        if return_held(fault["lane"], back, silent, unsure, never, realign):
            returned = back + RETURN_FRAMES
            for n in range(back + realign, returned - 2):
                hold[n] = LATENCY_BITS + fault.get("bits", 1)
            window = range(returned - 2, returned + realign + 2)
        else:
            window = range(back + REALIGN_MIN_FRAMES - 2, back + realign + 8)
        blind.update(window)
        flag_free.update(window)
        # The output stays idle for the rest of the frame when E moves back.
        lost.update(window)
    for window in steps:
        flag_free.update(window)
    return silent, unsure, never, step_lanes, hold, blind, steps, flag_free, lost


def return_held(lane, back, silent, unsure, never, realign):
    """True when E must wait RETURN_FRAMES before it follows a lane moved back at event back.

    The wait applies while another lane is not aligned. A case in which
    another lane realigns during the return has no defined return time.
    """
    frames = len(silent)
    others = [other for other in range(LANES) if other != lane]
    wait = range(max(0, back - 1), min(back + RETURN_FRAMES + realign + 8, frames))
    if any(other in never or wait and all(other in silent[n] for n in wait) for other in others):
        return True
    near = range(max(0, back - 1), min(back + realign + 8, frames))
    if any(other in silent[n] or other in unsure[n] for n in near for other in others):
        raise CaseError(f"another lane is silent or realigning when lane {lane} moves back at event {back}")
    return False


def loss_lanes(case, first_check, last_check):
    """Drifting lanes with the first event whose frame a probe may cost, and the loss limit per lane.

    Losses are allowed from the start of the drift to the last checked
    event. A stretch of N events meets at most ceil(N / PROBE_FRAMES) + 1
    probe cycles, and each cycle costs at most STEP_LOST_FRAMES frames.
    """
    first = {}
    for fault in case["fault"]:
        if fault["type"] == "drift":
            for lane in fault_lanes(fault):
                first[lane] = min(first.get(lane, last_check), first_check + fault.get("at", 0))
    if len(first) > LOSS_LANES_MAX:
        raise CaseError(f"at most {LOSS_LANES_MAX} drifting lanes per case")
    if not first:
        return first, 0
    span = max(0, last_check - min(first.values()))
    return first, STEP_LOST_FRAMES * (-(-span // PROBE_FRAMES) + 1)


def resolve_entries(case):
    """The new geometry entry of each table write: the default with its offset OY moved."""
    from model.fixed import mask, sext
    from model.tables import default_tables

    for fault in case["fault"]:
        if fault["type"] == "table_write" and "entry" not in fault:
            entry = default_tables().geometry[fault["stack"]][fault["address"]]
            offset = sext(entry >> 10, 14) + fault["offset_change"]
            fault["entry"] = (entry & ~(0x3FFF << 10)) | (mask(offset, 14) << 10)


def table_writes(case, first_check):
    """Table writes as (events that may see either table, lane, stack, address, entry).

    The write is sent at event ``at`` and commits a few microseconds later.
    Every event in the pipeline then carries the table-written flag, and the
    lane that reads the entry sends empty frames meanwhile, so those events
    do not depend on which table they met.
    """
    writes = []
    for fault in case["fault"]:
        if fault["type"] == "table_write":
            at = first_check + fault.get("at", 0)
            layer = fault["address"] // 16
            writes.append((range(at - 4, at + 29), 6 * fault["stack"] + layer, fault["stack"],
                           fault["address"], fault["entry"]))
    return writes


def config_writes(case, first_check):
    """Register writes of the finder windows, merger weights and thresholds.

    Each is (event of the write, address, value, events judged apart, and a
    function that applies the write to a copy of the model's tables). An
    event in the pipeline during the write carries the table-written flag
    and may have used the old or the new value (interface, Concurrent
    requests), so the events around the write are judged by run_tb.py.
    """
    writes = []
    for fault in case["fault"]:
        if fault["type"] != "config":
            continue
        at = first_check + fault.get("at", 0)
        if "window" in fault:
            layer, wy, wa = fault["window"]
            address, value = CORE_BASE + 0x08 + layer, wy | wa << 16

            def apply(tables, layer=layer, wy=wy, wa=wa):
                tables.wy[layer], tables.wa[layer] = wy, wa
        elif "weight_yc" in fault:
            boundary, y0, c = fault["weight_yc"]
            address, value = CORE_BASE + 0x10 + 4 * boundary, y0 | c << 16

            def apply(tables, boundary=boundary, y0=y0, c=c):
                tables.sw[boundary][0], tables.sw[boundary][1] = y0, c
        elif "weight_az" in fault:
            boundary, a, z = fault["weight_az"]
            address, value = CORE_BASE + 0x11 + 4 * boundary, a | z << 16

            def apply(tables, boundary=boundary, a=a, z=z):
                tables.sw[boundary][2], tables.sw[boundary][3] = a, z
        elif "threshold" in fault:
            boundary, threshold = fault["threshold"]
            address, value = CORE_BASE + 0x12 + 4 * boundary, threshold

            def apply(tables, boundary=boundary, threshold=threshold):
                tables.thr[boundary] = threshold
        else:
            raise CaseError("a config write names no window, weight_yc, weight_az or threshold")
        fault["address"], fault["value"] = address, value
        writes.append((at, address, value, range(at - 3, at + CONFIG_SPAN), apply))
    writes.sort(key=lambda write: write[0])
    for earlier, later in zip(writes, writes[1:]):
        if later[3].start < earlier[3].stop + 4:
            raise CaseError("config writes closer than their judged windows")
    return writes


def stale_slots(case, first_check):
    """Lanes per event whose slot still holds an older event, because the testbench stopped its writes."""
    stale = {}
    for fault in case["fault"]:
        if fault["type"] == "stale":
            at = first_check + fault["at"]
            for n in range(at, at + fault["frames"]):
                stale.setdefault(n, set()).add(fault["lane"])
    return stale


def enable_toggles(case, first_check):
    """Lane and watched events of every run of LANE_ENABLE writes that toggle one lane."""
    toggles = []
    for fault in case["fault"]:
        if fault["type"] == "enable_toggle":
            at = first_check + fault["at"]
            span = fault.get("writes", 100) * fault.get("spacing", ENABLE_SPACING)
            toggles.append((fault["lane"], range(at - ENABLE_BEFORE, at + span + ENABLE_AFTER)))
    return toggles


def shift_watch(case, first_check, last_check):
    """Events whose latency and latency-step flag are judged by the step rule, or an empty range."""
    starts = [first_check + fault["at"] for fault in case["fault"] if fault["type"] == "shift"]
    return range(min(starts) - 2, last_check) if starts else range(0)


def output_windows(case, first_check, frames):
    """Events with no defined output, and events in which the output may start.

    The output may start at any event from EARLIEST_EVENT on and must have
    started by the case's start-up limit. A reference outage leaves the
    events around it undefined, and the output must start again within the
    case's settle time after the reference returns.
    """
    skip = set(range(0, EARLIEST_EVENT))
    optional = set(range(EARLIEST_EVENT, first_check))
    for fault in case["fault"]:
        if fault["type"] in ("relock", "reset"):
            start = first_check + fault.get("at", 0)
            length = fault["frames"] if fault["type"] == "relock" else -(-fault["hold_ns"] * 1000 // FRAME_PS)
            back = start + length + 2
            skip.update(range(start - 3, min(back, frames)))
            optional.update(range(back, min(start + length + case["settle_frames"], frames)))
    return skip, optional - skip


def frame_mask(flags_unknown):
    """Masks of the four output frames with the given (lane, bit) header flags left out."""
    masks = [(1 << FRAME_BITS) - 1] * 4
    for lane, bit in flags_unknown:
        masks[lane] &= ~(1 << (144 + bit))
        masks[lane] &= ~0xFFFF
    return masks


def expected_events(case, frames, first_check, last_check):
    from model.event import EventPathModel, LaneStatus, LANES as MODEL_LANES
    from model.tables import default_tables

    if MODEL_LANES != LANES:
        raise CaseError(f"the model has {MODEL_LANES} lanes")
    model = EventPathModel(default_tables())
    total = len(frames)
    silent, unsure, never, step_lanes, hold, blind, steps, flag_free, lost = lane_windows(case, first_check, total)
    skip, optional = output_windows(case, first_check, total)
    writes = table_writes(case, first_check)
    configs = config_writes(case, first_check)
    stale = stale_slots(case, first_check)
    watch = shift_watch(case, first_check, last_check)
    toggles = enable_toggles(case, first_check)
    extras = {"drops": {}, "config": [], "changed": [0] * len(configs), "enable": {}}
    for _at, address, value, window, _apply in configs:
        extras["config"].append({"address": address, "value": value, "events": list(window), "frames": {}})

    loss_first, _limit = loss_lanes(case, first_check, last_check)
    expect = [[0] * 8 for _ in range(total)]
    meta = [[0, 0, 0, LATENCY_BITS] for _ in range(total)]
    alternates = {}
    compared = 0
    since_start = 0
    for n in range(EARLIEST_EVENT, last_check):
        if n in skip:
            meta[n][0] = UNDEFINED
            continue
        # E is latched somewhere in a start, which drops the held tag.
        if n in optional:
            model.relatch()
            since_start = 0
        else:
            since_start += 1

        statuses = [LaneStatus(enabled=True, aligned=lane not in never and lane not in silent[n],
                               event_match=lane not in stale.get(n, ()))
                    for lane in range(LANES)]
        for window, _lane, stack, address, entry in writes:
            if n == window.stop:
                tables = copy.deepcopy(model.tables)
                tables.geometry[stack][address] = entry
                model.tables = tables
        tag_before = model.expected_tag

        # Around a configuration write every variant is kept for the judge.
        # Up to the next write the old and new tables are also compared, so
        # that a write which changes no output is caught.
        judged = None
        for index, (_at, _address, _value, window, apply) in enumerate(configs):
            entry = extras["config"][index]
            if n >= window.start and "old" not in entry:
                entry["old"] = model.tables
                entry["new"] = copy.deepcopy(model.tables)
                apply(entry["new"])
            following = configs[index + 1][3].start if index + 1 < len(configs) else last_check
            if window.start <= n < following:
                outputs = {}
                for name in ("old", "new"):
                    for flag in (False, True):
                        model.expected_tag = tag_before
                        model.tables = entry[name]
                        outputs[(name, flag)] = tuple(model.process(frames[n], statuses, table_written=flag).frames)
                extras["changed"][index] += outputs[("old", False)] != outputs[("new", False)]
                model.tables = entry["old"] if n in window else entry["new"]
                if n in window:
                    judged = index
                    entry["frames"][n] = outputs
            if n == window.stop - 1:
                model.tables = entry["new"]
        model.expected_tag = tag_before
        result = model.process(frames[n], statuses)
        extras["drops"][n] = sum(1 << lane for lane in range(LANES) if result.dropped[lane])

        # While LANE_ENABLE is toggled the event may have either value, so
        # the output with the lane left out is kept for the judge as well.
        toggled = [lane for lane, window in toggles if n in window]
        for lane in toggled:
            if result.dropped[lane]:
                raise CaseError(f"lane {lane} is dropped in event {n - first_check}, while its enable is toggled")
            tag_after = model.expected_tag
            model.expected_tag = tag_before
            off = list(statuses)
            off[lane] = off[lane]._replace(enabled=False)
            extras["enable"][n] = (tuple(result.frames), tuple(model.process(frames[n], off).frames))
            model.expected_tag = tag_after

        unknown_flags = []
        if unsure[n]:
            unknown_flags.append(FLAG_BITS["lane_dropped"])
        if n in optional or since_start < 4:
            # Around a restart the design may still be realigning lanes.
            unknown_flags.append(FLAG_BITS["relock"])
            unknown_flags.append(FLAG_BITS["lane_dropped"])
        if n in flag_free:
            unknown_flags.append(FLAG_BITS["latency_step"])
        if any(n in window for window, *_rest in writes):
            unknown_flags.append(FLAG_BITS["table_written"])
        if n in watch:
            unknown_flags.append(FLAG_BITS["latency_step"])

        counted = 0
        for lane in range(LANES):
            if lane in never or lane in silent[n] or lane in unsure[n]:
                continue
            if lane in step_lanes and n < step_lanes[lane] + case["realign_frames"]:
                continue
            counted |= 1 << lane
        after_step = counted
        for lane in step_lanes:
            if lane not in silent[n] and lane not in unsure[n]:
                after_step |= 1 << lane

        flags = CHECK_CONTENT if n in blind else CHECK_CONTENT | CHECK_LATENCY
        compared += n not in optional
        if n in optional:
            flags |= OPTIONAL
        if any(n in window for window in steps):
            flags |= STEP_ALLOWED
        if n in lost:
            flags |= MAY_BE_LOST
        if n in watch:
            # The step rule judges the latency, the flag and a missing frame.
            flags = (flags & ~CHECK_LATENCY) | WATCH | MAY_BE_LOST
        if judged is not None or toggled:
            flags = (flags & ~CHECK_CONTENT) | WATCH
        meta[n] = [flags, counted, after_step, hold.get(n, LATENCY_BITS)]
        expect[n] = result.frames + frame_mask(unknown_flags)

        # The same event with the frame of one or both drifting lanes lost,
        # which the receiver marks with a bad CRC.
        drifting = [lane for lane, start in sorted(loss_first.items())
                    if n >= start and lane not in never and lane not in silent[n]]
        subsets = [[lane] for lane in drifting] + ([drifting] if len(drifting) == 2 else [])
        tag_after = model.expected_tag
        for subset in subsets:
            dropped = list(frames[n])
            for lane in subset:
                dropped[lane] ^= 1
            model.expected_tag = tag_before
            other = model.process(dropped, statuses)
            if other.frames != result.frames:
                alternates.setdefault(n, []).append((sum(1 << lane for lane in subset), other.frames))
        model.expected_tag = tag_after
    return expect, meta, compared, len(steps), alternates, extras


# RIGHT LANE RESET

def signed32(value):
    return value - (1 << 32) if value & 0x80000000 else value


def lane_end_ps(row, n, frame0):
    """End of frame n of one lane at the pins, as tb_lane_driver.v sends it."""
    first, frames, drift = row[F_DRIFT_FIRST], row[F_DRIFT_FRAMES], signed32(row[F_DRIFT_PS])
    if frames == 0 or n + 1 <= first:
        moved = 0
    elif n + 1 >= first + frames:
        moved = drift
    else:
        # Verilog division truncates toward zero.
        moved = abs((n + 1 - first) * drift) // frames * (1 if drift >= 0 else -1)
    slipped = signed32(row[F_SLIP_BITS]) * BIT_PS if row[F_SLIP_FIRST] <= n < row[F_SLIP_LAST] else 0
    return frame0 + (n + 1) * FRAME_PS + signed32(row[F_SKEW]) + moved + slipped


def cut_by_reset(meta, config, frame0, start, force_ps):
    """Let the output frame of an event before the reset window be lost if it may still be on the pins.

    The framer stops at once (specification, Resets), so a frame that has
    not ended when the reset is forced may be cut. A frame ends 560 bit
    periods after its input end E plus less than one bit of rounding to the
    output grid. The reset window already holds the events from the third
    before the reset's own event on, so this adds the fourth before exactly
    when the reset comes less than 561 bit periods after its input end.
    """
    for n in range(max(0, start - 8), start - 3):
        flags, counted = meta[n][0], meta[n][1]
        if flags & (UNDEFINED | OPTIONAL) or not flags & (CHECK_CONTENT | CHECK_LATENCY) or not counted:
            continue
        end = max(lane_end_ps(config[lane], n, frame0) for lane in range(LANES) if counted >> lane & 1)
        if end + (LATENCY_BITS + FRAME_BITS + 1) * BIT_PS > force_ps:
            meta[n][0] |= MAY_BE_LOST


# HOST TRAFFIC

def fill_spy_events(fault, frames, first_check):
    """The frames a spy lane received around its freeze, for the read-back check."""
    from model.frame import parse_frame

    at = first_check + fault.get("at", 0)
    for n in range(max(0, at - 300), min(len(frames), at + 60)):
        check = parse_frame(frames[n][fault["lane"]])
        fault["events"][n] = (check.words, check.header.tag, check.header.count, check.crc_ok)



def host_traffic(case, frame0, first_check):
    import host

    # Reset values of the registers the host reads back: TABLE_HIGH from the
    # register map and ALIGN_TIMEOUT from the specification's 2,500 frames.
    reset_values = {"core": 0, "lane_right": 2500}
    try:
        return host.traffic(case, (frame0 + first_check * FRAME_PS) // 1000, FRAME_PS // 1000, reset_values)
    except host.ProtocolError as error:
        raise CaseError(str(error))


# FILES

def write_atomic(path, lines):
    # Runs of the same case on two simulators may share the folder, so a
    # file is replaced whole, never rewritten in place.
    temporary = f"{path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        handle.writelines(lines)
    os.replace(temporary, path)


def write_words(path, values, digits, last_index):
    write_atomic(path, [f"{value:0{digits}X}\n" for value in values]
                 + [f"@{last_index:X}\n{SENTINEL:0{digits}X}\n"])


def write_bytes(path, values):
    write_atomic(path, [f"{value:02X}\n" for value in values])


def generate(case, out, seed, loopback):
    import host

    rng = random.Random(f"tb:{case['name']}:{seed}")
    first_check = case["startup_frames"]
    last_check = first_check + case["events"]
    if "four_state_us" in case:
        first_check = last_check = EARLIEST_EVENT
    ref_phase = rng.randint(0, REF_PERIOD_PS - 1)
    frame0 = ref_phase + 8 * REF_PERIOD_PS

    resolve_entries(case)
    config_writes(case, first_check)
    if loopback:
        # The loopback echoes requests, so it has no counters to read.
        case.pop("drop_counts", None)
        case.pop("lane_counters", None)
    if case.get("drop_counts") and case["drop_counts"][1] > case["events"] - DROP_MARGIN_AFTER:
        # A run shortened with --events reads the counters the margin before its end.
        case["drop_counts"] = [case["drop_counts"][0], case["events"] - DROP_MARGIN_AFTER]
    spy_faults = [fault for fault in case["fault"] if fault["type"] == "spy_freeze"]
    for fault in spy_faults:
        fault["offset_ns"] = rng.randint(0, FRAME_PS // 1000 - 1)
        fault["events"] = {}
    # Each LANE_ENABLE write goes out at a random time of its event period.
    for fault in case["fault"]:
        if fault["type"] == "enable_toggle":
            spacing = fault.get("spacing", ENABLE_SPACING)
            fault["offsets_ns"] = [(k * spacing * FRAME_PS + rng.randint(0, FRAME_PS - 1)) // 1000
                                   for k in range(fault.get("writes", 100))]
    requests, replies = host_traffic(case, frame0, first_check)
    if loopback:
        # The loopback echoes each request, with its clock centred on the data
        # already, and cannot echo a frame cut by a link drop.
        requests = [request for request in requests if not request["cut_after"]]
        replies = [{"bytes": request["bytes"], "mask": [0xFF] * len(request["bytes"]), "checks": []}
                   for request in requests]

    # The lanes run until the last event is out and every request is answered.
    end_ps = frame0 + (last_check + 1) * FRAME_PS + (LATENCY_BITS + 400) * BIT_PS
    if "four_state_us" in case:
        requests, replies = [], []
        end_ps = case["four_state_us"] * 1000000
    if requests:
        end_ps = max(end_ps, (max(request["time_ns"] for request in requests) + host.TURNAROUND_NS) * 1000)
    frames_total = (end_ps - frame0) // FRAME_PS + 2
    for fault in case["fault"]:
        if fault["type"] in ("relock", "reset"):
            frames_total = max(frames_total, first_check + fault.get("at", 0) + fault.get("frames", 0)
                               + case["settle_frames"] + 4)
    if frames_total > MAX_FRAMES:
        raise CaseError(f"{frames_total} frames exceed the testbench's {MAX_FRAMES}")

    skip, optional = output_windows(case, first_check, frames_total)
    emptied = lane_windows(case, first_check, frames_total)[1]
    for window, lane, *_rest in table_writes(case, first_check):
        for n in window:
            emptied[n].add(lane)
    frames = build_frames(case, seed, frames_total, first_check, skip | optional, emptied)
    expect, meta, compared, steps, alternates, extras = expected_events(case, frames, first_check, last_check)
    writes = sorted((fault for fault in case["fault"] if fault["type"] == "config"), key=lambda fault: fault["at"])
    for fault, changed in zip(writes, extras["changed"]):
        if not changed:
            raise CaseError(f"the config write at event {fault['at']} changes no output of the case")
    for fault in spy_faults:
        fill_spy_events(fault, frames, first_check)

    outages = []
    for fault in case["fault"]:
        if fault["type"] == "relock":
            start = frame0 + (first_check + fault.get("at", 0)) * FRAME_PS
            outages.append((start // 1000, (start + fault["frames"] * FRAME_PS) // 1000 + rng.randint(0, 400)))

    words_out = [0] * CASE_WORDS
    words_out[W_SENTINEL] = SENTINEL
    words_out[W_FRAMES] = frames_total
    words_out[W_FRAME0_PS] = frame0
    words_out[W_REF_PHASE_PS] = ref_phase
    words_out[W_OSC_PERIOD_PS] = 40001
    words_out[W_OSC_PHASE_PS] = rng.randint(0, 39999)
    words_out[W_FIRST_CHECK] = EARLIEST_EVENT
    words_out[W_LAST_CHECK] = last_check
    words_out[W_END_NS] = end_ps // 1000
    words_out[W_XCHECK_NS] = (frame0 + first_check * FRAME_PS) // 1000
    if "four_state_us" in case:
        # A short run that checks only for unknown outputs after the resets end.
        words_out[W_XCHECK_NS] = case["xcheck_us"] * 1000
    words_out[W_STEP_FLAGS] = steps
    words_out[W_REQUESTS] = len(requests)
    words_out[W_REPLIES] = len(replies)
    words_out[W_TX_DELAY_PS] = 0 if loopback else 2000
    words_out[W_OUTAGES] = len(outages)
    words_out[W_LEFT_DELAY_PS] = case["left_input_delay_ps"]
    for index, (start, stop) in enumerate(outages[:8]):
        words_out[W_OUTAGE_TABLE + 2 * index] = start
        words_out[W_OUTAGE_TABLE + 2 * index + 1] = stop
    words_out[W_LOSS_LIMIT] = loss_lanes(case, first_check, last_check)[1]
    resets = [fault for fault in case["fault"] if fault["type"] == "reset"]
    forced = []
    for index, fault in enumerate(resets[:8]):
        # The release lands at a random point of the frame, so it meets every clock phase.
        start = frame0 + (first_check + fault.get("at", 0)) * FRAME_PS + rng.randint(0, FRAME_PS - 1)
        words_out[W_FORCE_TABLE + 2 * index] = start // 1000
        words_out[W_FORCE_TABLE + 2 * index + 1] = fault["hold_ns"]
        forced.append((fault, start // 1000 * 1000))
    if len(outages) > 8 or len(resets) > 8:
        raise CaseError("at most eight relocks and eight resets per case")

    os.makedirs(out, exist_ok=True)
    config = lane_timing(case, rng, frames_total, first_check)
    for fault, force_ps in forced:
        if fault["domain"] == "lane_right":
            cut_by_reset(meta, config, frame0, first_check + fault.get("at", 0), force_ps)

    # Slot writes stop just after a frame end of the lane and start again
    # just after another, so no slot is left half written.
    stales = [fault for fault in case["fault"] if fault["type"] == "stale"]
    if len(resets) + len(stales) > 8:
        raise CaseError("at most eight resets and stale slot faults per case")
    for index, fault in enumerate(stales, start=len(resets)):
        first = first_check + fault["at"]
        begin = lane_end_ps(config[fault["lane"]], first - 1, frame0) // 1000 + STALE_AFTER_END_NS
        end = lane_end_ps(config[fault["lane"]], first + fault["frames"] - 1, frame0) // 1000 + STALE_AFTER_END_NS
        words_out[W_FORCE_TABLE + 2 * index] = begin
        words_out[W_FORCE_TABLE + 2 * index + 1] = end - begin
    write_words(os.path.join(out, "case.mem"), words_out, 8, CASE_WORDS)

    case["_judge"] = {"steps": event_tags(step_plan(case, config, frame0, first_check, last_check, frames_total),
                                          expect),
                      "config": extras["config"], "drops": drop_plan(case, extras["drops"], first_check),
                      "enable": None if loopback else enable_plan(case, extras["enable"], first_check),
                      "status": None if loopback else status_plan(case, config),
                      "counters": counters_plan(case, first_check)}
    write_words(os.path.join(out, "lane_config.mem"), [v for row in config for v in row], 8, LANES * 16)
    write_words(os.path.join(out, "lanes.mem"), [f for row in frames for f in row], 40, LANES * MAX_FRAMES)
    write_words(os.path.join(out, "expect.mem"), [f for row in expect for f in row], 40, 8 * MAX_FRAMES)
    write_words(os.path.join(out, "meta.mem"), [v for row in meta for v in row], 8, 4 * MAX_FRAMES)
    write_alternates(out, alternates, frames_total)
    case["_host_sizes"] = host_sizes(requests, replies)
    case["_judge"]["stream"] = stream_plan(requests, loopback)
    write_host(out, requests, replies, *case["_host_sizes"])
    return compared, words_out, replies


def write_alternates(out, alternates, total):
    """Lane masks of every event's alternatives, and their frames where they exist."""
    lanes = [0] * (ALTERNATES * total)
    blocks = []
    for n, options in sorted(alternates.items()):
        for index, (mask, frames) in enumerate(options):
            lanes[ALTERNATES * n + index] = mask
            blocks.append(f"@{4 * (ALTERNATES * n + index):X}\n")
            blocks += [f"{frame:040X}\n" for frame in frames]
    write_words(os.path.join(out, "alt_lanes.mem"), lanes, 8, ALTERNATES * MAX_FRAMES)
    write_atomic(os.path.join(out, "alt_frames.mem"),
                 blocks + [f"@{4 * ALTERNATES * MAX_FRAMES:X}\n{SENTINEL:040X}\n"])


def host_sizes(requests, replies):
    """Frame and byte limits of the PHY model's tables, grown in powers of two past the defaults."""
    frames = max(len(requests), len(replies))
    total = max(sum(len(request["bytes"]) for request in requests), sum(len(reply["bytes"]) for reply in replies))
    limits = [MAX_HOST_FRAMES, MAX_HOST_BYTES]
    for index, need in enumerate((frames, total)):
        while limits[index] < need:
            limits[index] *= 2
    return tuple(limits)


def stream_plan(requests, loopback):
    """(request number, reply number, address, count) of every spy stream request, in send order.

    The loopback echoes every request it is sent, and the board answers only
    those that expect a reply.
    """
    plan = []
    replies = 0
    for number, request in enumerate(requests):
        if request.get("stream"):
            plan.append((number, replies) + tuple(request["stream"]))
        replies += loopback or request.get("answered", True)
    return plan


def write_host(out, requests, replies, max_frames=MAX_HOST_FRAMES, max_bytes=MAX_HOST_BYTES):
    request_rows = []
    request_bytes = []
    for request in requests:
        request_rows += [request["time_ns"], len(request_bytes), len(request["bytes"]),
                         request.get("cut_after", 0), request.get("stop_ns", 0), 0, 0, 0]
        request_bytes += request["bytes"]
    reply_rows = []
    reply_bytes = []
    reply_mask = []
    for reply in replies:
        reply_rows += [len(reply_bytes), len(reply["bytes"]), int(reply.get("open_length", False)), 0]
        reply_bytes += reply["bytes"]
        reply_mask += reply["mask"]
    if len(requests) > max_frames or len(replies) > max_frames:
        raise CaseError("too many host frames for the testbench")
    if len(request_bytes) > max_bytes or len(reply_bytes) > max_bytes:
        raise CaseError("too many host bytes for the testbench")
    if requests:
        write_words(os.path.join(out, "host_requests.mem"), request_rows, 8, 8 * max_frames)
        write_bytes(os.path.join(out, "host_request_bytes.mem"), request_bytes)
    if replies:
        write_words(os.path.join(out, "host_replies.mem"), reply_rows, 8, 4 * max_frames)
        write_bytes(os.path.join(out, "host_reply_bytes.mem"), reply_bytes)
        write_bytes(os.path.join(out, "host_reply_mask.mem"), reply_mask)


# EVENTS JUDGED APART

def step_plan(case, config, frame0, first_check, last_check, frames):
    """The input end E of every state the shift faults can put the design in, per watched event.

    State 0 has no shift applied, and each change of a shifted lane, in
    event order, gives the next state. A forward change must reach the
    output within a realignment. A return must come after the lane is
    aligned again and within a realignment, or when another lane is not
    aligned, after RETURN_FRAMES and within a realignment more.
    """
    shifts = [fault for fault in case["fault"] if fault["type"] == "shift"]
    if not shifts:
        return None
    dead = {fault["lane"] for fault in case["fault"] if fault["type"] == "dead"}
    realign = case["realign_frames"]
    changes = []
    for fault in shifts:
        lane = fault["lane"]
        bits = signed32(config[lane][F_SLIP_BITS])
        changes.append((first_check + fault["at"], lane, bits, "forward"))
        if "until" in fault:
            changes.append((first_check + fault["until"], lane, -bits, "return"))
    changes.sort()

    base = []
    for row in config:
        row = list(row)
        row[F_SLIP_BITS] = 0
        base.append(row)
    applied = [0] * LANES
    states = [list(applied)]
    for _event, lane, bits, _kind in changes:
        applied[lane] += bits
        states.append(list(applied))

    watch = shift_watch(case, first_check, last_check)
    ends = {}
    for n in watch:
        plain = [lane_end_ps(base[lane], n, frame0) for lane in range(LANES)]
        ends[n] = [max(plain[lane] + state[lane] * BIT_PS for lane in range(LANES) if lane not in dead)
                   for state in states]
    silent, unsure, never = lane_windows(case, first_check, frames)[:3]
    transitions = []
    for index, (event, lane, _bits, kind) in enumerate(changes):
        moved = (ends[watch.start][index + 1] - ends[watch.start][index]) / BIT_PS
        if kind == "forward" and moved <= 0 or kind == "return" and moved >= 0:
            raise CaseError(f"the {kind} shift of lane {lane} at event {event - first_check} does not move E")
        if kind == "forward":
            first, last = event, event + realign + 4
        elif return_held(lane, event, silent, unsure, never, realign):
            first, last = event + RETURN_FRAMES, event + RETURN_FRAMES + realign + 8
        else:
            first, last = event + REALIGN_MIN_FRAMES, event + realign + 8
        transitions.append({"first": first, "last": last, "kind": kind, "lane": lane, "bits": round(moved),
                            "moved": event})
    return {"events": list(watch), "ends": ends, "transitions": transitions}


def event_tags(plan, expect):
    """The tag of every watched event's output, from the expected frames."""
    if plan:
        plan["tags"] = {n: (expect[n][0] >> 146) & 0x1F for n in plan["events"]}
    return plan


def watched_events(output):
    """Start, valid lanes and the four output frames of every watched event the testbench printed."""
    watched = {}
    for line in output.splitlines():
        found = WATCH_LINE.match(line)
        if found and int(found.group(1)) not in watched:
            frames = int(found.group(4), 16)
            watched[int(found.group(1))] = (int(found.group(2)), int(found.group(3), 16),
                                           tuple((frames >> (FRAME_BITS * q)) & ((1 << FRAME_BITS) - 1)
                                                 for q in range(4)))
    return watched


def header_flag(frames, name):
    lane, bit = FLAG_BITS[name]
    return (frames[lane] >> (144 + bit)) & 1


def judge_steps(plan, watched):
    """Messages for every break of the step rule, and a line per step.

    Every watched frame must start within one bit after E + 400 of one
    state. States follow in order, the first frame of each new state
    carries the latency-step flag and no other frame does, and the only
    frame that may be missing is the one just before a return.
    """
    messages, notes = [], []
    state = 0
    missing = []
    allowed = set()
    overdue = False
    transitions = plan["transitions"]
    for n in plan["events"]:
        if n not in watched:
            missing.append(n)
            continue
        start, _valid, frames = watched[n]
        tag = (frames[0] >> 146) & 0x1F
        if "tags" in plan and tag != plan["tags"][n]:
            # A frame of another event at this event's place is a whole frame off.
            messages.append(f"event {n}: the frame carries tag {tag}, expected {plan['tags'][n]}")
            continue
        offsets = [start - end - LATENCY_BITS * BIT_PS for end in plan["ends"][n]]
        matches = [index for index, offset in enumerate(offsets) if 0 <= offset < BIT_PS]
        flag = header_flag(frames, "latency_step")
        if not matches:
            messages.append(f"event {n}: output starts {offsets[state]} ps after E + 400 of state {state}, "
                            f"which matches no state")
            continue
        # A return can bring back the E of an earlier state, so the current
        # and the next state are tried first.
        found = state if state in matches else state + 1 if state + 1 in matches else matches[0]
        if found == state + 1:
            step = transitions[state]
            notes.append(f"event {n}: E {step['kind']} by {step['bits']} bits (lane {step['lane']} moved at "
                         f"event {step.get('moved', step['first'])}), latency-step flag {'set' if flag else 'clear'}")
            if not step["first"] <= n <= step["last"]:
                messages.append(f"event {n}: the {step['kind']} step comes outside events {step['first']} "
                                f"to {step['last']}")
            if not flag:
                messages.append(f"event {n}: first frame at the new E ({step['kind']} by {step['bits']} bits) "
                                f"without the latency-step flag")
            if step["kind"] == "return":
                allowed.add(n - 1)
            state = found
        elif found != state:
            messages.append(f"event {n}: output at the E of state {found} after state {state}")
        elif flag:
            messages.append(f"event {n}: latency-step flag set on a frame without a step")
        if found == state < len(transitions) and n > transitions[state]["last"] and not overdue:
            step = transitions[state]
            overdue = True
            messages.append(f"event {n}: output still at the E of state {state}, after event {step['last']}, "
                            f"the last for the {step['kind']} of lane {step['lane']}")
    for n in missing:
        if n not in allowed:
            messages.append(f"event {n}: no output frame")
    if state != len(transitions):
        messages.append(f"E went through {state} of the {len(transitions)} steps")
    return messages, notes


def judge_config(entries, watched):
    """Messages for every break of the configuration write rule, and a line per write.

    The events that carry the table-written flag form one run of at most
    ten events. Every event is the model's output with the old or the new
    value, unflagged events before the run with the old and after it with
    the new, and no event goes back to the old value.
    """
    messages, notes = [], []
    for entry in entries:
        seen = []
        for n in entry["events"]:
            if n not in watched:
                messages.append(f"event {n}: no output frame around the write of {entry['address']:#x}")
                continue
            frames = watched[n][2]
            flag = header_flag(frames, "table_written")
            names = [name for name in ("old", "new") if entry["frames"][n][(name, bool(flag))] == frames]
            if not names:
                messages.append(f"event {n}: output equals neither the old nor the new value of "
                                f"{entry['address']:#x} (table-written flag {flag})")
            seen.append((n, flag, names))
        flagged = [n for n, flag, _names in seen if flag]
        if not flagged:
            messages.append(f"no event carries the table-written flag after the write of {entry['address']:#x}")
            continue
        if flagged != list(range(flagged[0], flagged[-1] + 1)) or len(flagged) > 10:
            messages.append(f"the table-written flag of {entry['address']:#x} is on events {flagged}")
        first_new = None
        for n, flag, names in seen:
            if not names:
                continue
            if n < flagged[0] and "old" not in names or n > flagged[-1] and "new" not in names:
                messages.append(f"event {n}: an unflagged event with the wrong value of {entry['address']:#x}")
            if names == ["new"] and first_new is None:
                first_new = n
            if names == ["old"] and first_new is not None:
                messages.append(f"event {n}: the old value of {entry['address']:#x} after the new one at {first_new}")
        differ = sum(variants[("old", False)] != variants[("new", False)] for variants in entry["frames"].values())
        notes.append(f"write of {entry['value']:#x} to {entry['address']:#x}: flag on events {flagged[0]} to "
                     f"{flagged[-1]}, new value alone from event {first_new}, old and new output differ in "
                     f"{differ} of {len(entry['events'])} events")
    return messages, notes


def drop_plan(case, drops, first_check):
    """Bounds of every lane's DROP_COUNT rise between the two reads of the case.

    Drops of the events from DROP_MARGIN_BEFORE before a read to
    DROP_MARGIN_AFTER after it may fall either side of it.
    """
    if not case.get("drop_counts"):
        return None
    first, last = (first_check + at for at in case["drop_counts"])
    if last - first < DROP_MARGIN_AFTER + DROP_MARGIN_BEFORE:
        raise CaseError("the drop count reads are too close for their margins")
    low = [0] * LANES
    high = [0] * LANES
    for n, mask in drops.items():
        for lane in range(LANES):
            if mask >> lane & 1:
                low[lane] += first + DROP_MARGIN_AFTER <= n < last - DROP_MARGIN_BEFORE
                high[lane] += first - DROP_MARGIN_BEFORE <= n < last + DROP_MARGIN_AFTER
    drifting, limit = loss_lanes(case, first_check, first_check + case["events"])
    return {"first": first, "last": last, "low": low, "high": high, "drifting": sorted(drifting), "limit": limit}


LOST_LINE = re.compile(r"LOST event (\d+) lane (\d+): dropped and flagged$")
LOST_TOTAL = re.compile(r"LOST lane (\d+): (\d+) frames")
LOST_PRINTED = 100


def judge_drops(plan, output, counters):
    """Messages when a lane's drop counter disagrees with the losses seen at the pins.

    ``counters`` holds the two reads of DROP_COUNT[0..29]. A lane that may
    lose frames must have every loss the testbench saw on its own counter,
    and every other lane exactly the drops of the model, so each lost frame
    is placed on the drifting lane and on no other.
    """
    inner = [0] * LANES
    outer = [0] * LANES
    total = [0] * LANES
    printed = 0
    for line in output.splitlines():
        found = LOST_LINE.match(line)
        if found:
            n, lane = int(found.group(1)), int(found.group(2))
            printed += 1
            inner[lane] += plan["first"] + DROP_MARGIN_AFTER <= n < plan["last"] - DROP_MARGIN_BEFORE
            outer[lane] += plan["first"] - DROP_MARGIN_BEFORE <= n < plan["last"] + DROP_MARGIN_AFTER
        found = LOST_TOTAL.match(line)
        if found:
            total[int(found.group(1))] = int(found.group(2))
    if printed != sum(total) or printed >= LOST_PRINTED:
        return [f"{printed} lost frames printed of {sum(total)}, so they cannot all be placed"], []
    if counters is None or len(counters) != 2 or any(len(words) != LANES for words in counters):
        return ["the two reads of DROP_COUNT did not both return 30 words"], []
    messages = []
    notes = []
    for lane in range(LANES):
        rise = (counters[1][lane] - counters[0][lane]) & 0xFFFFFFFF
        low, high = plan["low"][lane], plan["high"][lane]
        if lane in plan["drifting"]:
            # A loss in an event whose plain output already shows the lane
            # dropped is invisible at the pins, so the limit bounds the rest.
            low, high = low + inner[lane], high + outer[lane] + plan["limit"]
            notes.append(f"lane {lane}: DROP_COUNT rose by {rise}, with {total[lane]} losses seen at the pins "
                         f"and {plan['low'][lane]} to {plan['high'][lane]} drops of the model")
        elif total[lane]:
            messages.append(f"lane {lane}: {total[lane]} losses seen at the pins on a lane that may not lose frames")
        if not low <= rise <= high:
            messages.append(f"lane {lane}: DROP_COUNT rose by {rise}, expected {low} to {high}")
    rises = [(lane, (counters[1][lane] - counters[0][lane]) & 0xFFFFFFFF) for lane in range(LANES)]
    notes.append("counter rises " + ", ".join(f"lane {lane} {rise}" for lane, rise in rises if rise))
    return messages, notes


def checked_results(replies_path, replies, kind):
    """Parsed results of every reply whose request carries a check of this kind, in order, or None."""
    import host

    numbers = [number for number, reply in enumerate(replies)
               if any(check["kind"] == kind for check in reply["checks"])]
    if not os.path.isfile(replies_path):
        return None
    with open(replies_path) as handle:
        frames = [bytes.fromhex(line.strip()) for line in handle if line.strip()]
    if any(number >= len(frames) for number in numbers):
        return None
    return [host.parse_results(frames[number]) for number in numbers]


def drop_counters(replies_path, replies):
    """The words of the replies that read DROP_COUNT for the drop check, in order, or None."""
    import host

    found = checked_results(replies_path, replies, "drops")
    if found is None:
        return None
    counters = []
    for results in found:
        if not results or results[0][1] != host.OK:
            return None
        counters.append(results[0][3])
    return counters


def enable_plan(case, variants, first_check):
    """Send times in events and new values of the LANE_ENABLE writes, and both outputs of every watched event."""
    writes = []
    for fault in case["fault"]:
        if fault["type"] != "enable_toggle":
            continue
        # Even writes clear the lane's bit and odd ones set it again.
        for k, offset_ns in enumerate(fault["offsets_ns"]):
            writes.append((fault["lane"], first_check + fault["at"] + offset_ns * 1000 / FRAME_PS, k % 2 == 1))
    if not writes:
        return None
    if len({lane for lane, _sent, _value in writes}) != 1:
        raise CaseError("enable_toggle faults of more than one lane")
    writes.sort()
    for (_lane, sent, _value), (_other, following, _next) in zip(writes, writes[1:]):
        if math.floor(following) - ENABLE_BEFORE < math.ceil(sent) + ENABLE_AFTER - 1:
            raise CaseError(f"LANE_ENABLE writes at events {sent:.2f} and {following:.2f} closer than their judged windows")
    return {"lane": writes[0][0], "writes": writes, "events": variants}


def judge_enable(plan, watched):
    """Messages for every break of the LANE_ENABLE rule, and a line on when the writes took effect.

    Every watched event equals the model's output with the lane taken or
    with it left out, so it never carries the lane-dropped flag. Events up
    to ENABLE_BEFORE before the one in which a write is sent have the old
    value, events from ENABLE_AFTER after it the new one, and in between
    the value changes once and never goes back.
    """
    messages, notes = [], []
    lane = plan["lane"]
    seen = {}
    for n, (taken, left_out) in sorted(plan["events"].items()):
        if n not in watched:
            messages.append(f"event {n}: no output frame while LANE_ENABLE bit {lane} is toggled")
            continue
        frames = watched[n][2]
        if header_flag(frames, "lane_dropped"):
            messages.append(f"event {n}: lane-dropped flag set with every lane good")
        seen[n] = {value for value, expected in ((True, taken), (False, left_out)) if expected == frames}
        if not seen[n]:
            messages.append(f"event {n}: the output equals neither the event with lane {lane} taken nor "
                            f"with it left out")

    # Each write leaves the events from ENABLE_BEFORE before its send to
    # ENABLE_AFTER after it free to change once.
    bounds = [(math.floor(sent) - ENABLE_BEFORE, math.ceil(sent) + ENABLE_AFTER, sent, new)
              for _lane, sent, new in plan["writes"]]
    changes = {index: [] for index in range(len(bounds))}
    for n, values in sorted(seen.items()):
        if len(values) != 1:
            continue
        taken = next(iter(values))
        free = [index for index, (before, after, _sent, _new) in enumerate(bounds) if before < n < after]
        if free:
            changes[free[0]].append((n, taken))
            continue
        settled = [(sent, new) for before, after, sent, new in bounds if n >= after]
        sent, value = settled[-1] if settled else (None, True)
        if taken != value:
            since = f"since the write sent at event {sent:.2f}" if sent is not None else "from reset"
            messages.append(f"event {n}: lane {lane} {'taken' if taken else 'left out'} while LANE_ENABLE "
                            f"bit {lane} is {int(value)} {since}")
    delays = []
    for index, seen_values in changes.items():
        _before, _after, sent, new = bounds[index]
        first = next((n for n, taken in seen_values if taken == new), None)
        if first is not None:
            delays.append(first - sent)
            back = [n for n, taken in seen_values if n > first and taken != new]
            if back:
                messages.append(f"event {back[0]}: LANE_ENABLE bit {lane} back to its old value after the write "
                                f"sent at event {sent:.2f} took effect at event {first}")
    if delays:
        notes.append(f"{len(bounds)} writes of LANE_ENABLE bit {lane}: {len(delays)} told apart in the output, "
                     f"each first seen {min(delays):.2f} to {max(delays):.2f} events after its send")
    else:
        notes.append(f"{len(bounds)} writes of LANE_ENABLE bit {lane}: none told apart in the output")
    return messages, notes


def status_plan(case, config):
    """Lane pairs whose status words are read, with the frame_pos difference their skews give."""
    if "lane_status" not in case:
        return None
    pairs = []
    for lane, like in case["lane_status"]["pairs"]:
        if (lane < 15) != (like < 15):
            raise CaseError(f"lanes {lane} and {like} are on different sides, so their frame_pos differ by SIDE_OFFSET")
        skew = signed32(config[lane][F_SKEW]) - signed32(config[like][F_SKEW])
        if skew % BIT_PS:
            raise CaseError(f"lanes {lane} and {like} differ in phase by {skew % BIT_PS} ps")
        pairs.append((lane, like, skew // BIT_PS))
    return {"pairs": pairs}


def status_reads(replies_path, replies):
    """(status, address, word) of every read of the lane status check, or None."""
    found = checked_results(replies_path, replies, "status")
    if found is None or len(found) != 1:
        return None
    return [(status, address, words[0] if words else None) for _opcode, status, address, words in found[0]]


def judge_status(plan, reads):
    """Messages where a lane's status word disagrees with that of its matching lane.

    Both lanes must be aligned with a bit edge found (LANE_STATUS bit 4),
    and their frame_pos must differ by exactly the whole bits between their
    skews, because they share one phase.
    """
    import host

    words = {}
    for status, address, word in reads or []:
        if status == 0 and word is not None:
            words[address] = word
    messages, notes = [], []
    for lane, like, bits in plan["pairs"]:
        got = [words.get(host.lane_status(number)) for number in (lane, like)]
        if None in got:
            messages.append(f"lanes {lane} and {like}: a LANE_STATUS read failed")
            continue
        for number, word in zip((lane, like), got):
            if word & 0xF != 0xC:
                messages.append(f"lane {number}: LANE_STATUS {word:#010x} is not aligned (state {word & 7})")
            if not word >> 4 & 1:
                messages.append(f"lane {number}: aligned at tap {word >> 8 & 0x7F} without a bit edge")
        positions = [word >> 24 & 0xFF for word in got]
        if (positions[0] - positions[1]) % FRAME_BITS != bits % FRAME_BITS:
            messages.append(f"lane {lane}: frame_pos {positions[0]}, expected {(positions[1] + bits) % FRAME_BITS} "
                            f"from lane {like} at frame_pos {positions[1]} and {bits} bits less skew")
        notes.append(f"lane {lane} tap {got[0] >> 8 & 0x7F} frame_pos {positions[0]} edge {got[0] >> 4 & 1}, "
                     f"lane {like} tap {got[1] >> 8 & 0x7F} frame_pos {positions[1]} edge {got[1] >> 4 & 1}")
    return messages, notes


def counters_plan(case, first_check):
    """Event of every read of LANE_COUNTERS and the losses of alignment each lane must have counted by then.

    A lane that the case does not name must count none.
    """
    plan = []
    for counters in case.get("lane_counters", []):
        # The reply must come back before the run ends.
        if not 0 <= counters["at"] <= case["events"] - DROP_MARGIN_AFTER:
            raise CaseError(f"the LANE_COUNTERS read at event {counters['at']} is not inside the run "
                            f"of {case['events']} events less {DROP_MARGIN_AFTER}")
        losses = [0] * LANES
        for lane, count in counters.get("losses", {}).items():
            if not 0 <= int(lane) < LANES or not 0 <= count < 256:
                raise CaseError(f"losses {count} of lane {lane} at event {counters['at']} cannot be counted")
            losses[int(lane)] = count
        plan.append((first_check + counters["at"], losses))
    return plan or None


def counter_reads(replies_path, replies):
    """LANE_COUNTERS of lanes 0 to 29 from every read of the counter check, in order, or None.

    A read whose block reads failed or came back short is None in the list.
    """
    import host

    found = checked_results(replies_path, replies, "counters")
    if found is None:
        return None
    reads = []
    for results in found:
        if len(results) != 2 or any(status != host.OK or len(words) != 30 for _opcode, status, _address, words in results):
            reads.append(None)
            continue
        # Lane n's LANE_COUNTERS is word 2n + 1 of the two blocks, left side first.
        words = results[0][3] + results[1][3]
        reads.append([words[2 * lane + 1] for lane in range(LANES)])
    return reads


def judge_counters(plan, reads):
    """Messages where a lane's count of losses of alignment (LANE_COUNTERS bits 23:16) is not the case's."""
    if reads is None or len(reads) != len(plan):
        return [f"{0 if reads is None else len(reads)} replies to the LANE_COUNTERS reads, expected {len(plan)}"], []
    messages, notes = [], []
    for (event, losses), words in zip(plan, reads):
        if words is None:
            messages.append(f"event {event}: a block read of LANE_STATUS and LANE_COUNTERS failed or came back short")
            continue
        got = [word >> 16 & 0xFF for word in words]
        for lane in range(LANES):
            if got[lane] != losses[lane]:
                messages.append(f"event {event}: lane {lane} counts {got[lane]} losses of alignment, "
                                f"expected {losses[lane]}")
        counted = ", ".join(f"lane {lane} {count}" for lane, count in enumerate(got) if count)
        notes.append(f"event {event}: losses of alignment {counted or 'none'}")
    return messages, notes


def judge_spy_stream(stream, replies_path, times_path):
    """The spy read stream's rate against the interface's figure, from the reply dump and the host times."""
    import host

    frames = []
    if os.path.isfile(replies_path):
        with open(replies_path) as handle:
            frames = [bytes.fromhex(line.strip()) for line in handle if line.strip()]
    try:
        times = host.read_times(times_path)
    except host.ProtocolError as error:
        return [str(error)], []
    return host.judge_stream(stream, frames, times)


def judge_apart(case, output, replies_path, replies, times_path=None):
    """Messages and notes of the rules that the testbench leaves to the runner."""
    plans = case.get("_judge", {})
    watched = watched_events(output)
    messages, notes = [], []
    stream = plans.get("stream") if "spy_stream" in case else None
    for prefix, outcome in (("STEP", judge_steps(plans["steps"], watched) if plans.get("steps") else None),
                            ("CONFIG", judge_config(plans["config"], watched) if plans.get("config") else None),
                            ("DROPS", judge_drops(plans["drops"], output, drop_counters(replies_path, replies))
                             if plans.get("drops") else None),
                            ("SPYRATE", judge_spy_stream(stream, replies_path, times_path)
                             if stream is not None else None),
                            ("ENABLE", judge_enable(plans["enable"], watched) if plans.get("enable") else None),
                            ("STATUS", judge_status(plans["status"], status_reads(replies_path, replies))
                             if plans.get("status") else None),
                            ("COUNTERS", judge_counters(plans["counters"], counter_reads(replies_path, replies))
                             if plans.get("counters") else None)):
        if outcome:
            messages += [f"{prefix} {message}" for message in outcome[0]]
            notes += [f"{prefix} {note}" for note in outcome[1]]
    return messages, notes


# CASE INCLUDE

def case_include(case, loopback):
    """Verilog for the case's parameter overrides and forced domain resets, or None.

    The loopback has none of the design's nets, so it gets neither.
    """
    if loopback:
        return None
    lines = []
    for setting in case.get("defparam", []):
        path, value = setting.split("=")
        lines.append(f"defparam {path.strip()} = {value.strip()};")
    resets = [fault for fault in case["fault"] if fault["type"] == "reset"]
    for index, fault in enumerate(resets):
        if "path" not in fault:
            raise CaseError(f"the {fault['domain']} reset names no reset net of the design to force")
        path = fault["path"]
        lines += [f"initial begin : forced_reset_{index}",
                  "    wait (ready);",
                  f"    #(case_words[W_FORCE_TABLE + {2 * index}] * 64'd1000 - $time);",
                  f"    force {path} = {fault.get('value', 1)};",
                  f"    #(case_words[W_FORCE_TABLE + {2 * index + 1}] * 64'd1000);",
                  f"    release {path};",
                  "end"]
    stales = [fault for fault in case["fault"] if fault["type"] == "stale"]
    for index, fault in enumerate(stales, start=len(resets)):
        path = f"dut.lanes[{fault['lane']}].receiver.buf_we"
        lines += [f"initial begin : stale_slots_{index}",
                  "    wait (ready);",
                  f"    #(case_words[W_FORCE_TABLE + {2 * index}] * 64'd1000 - $time);",
                  f"    force {path} = 1'b0;",
                  f"    #(case_words[W_FORCE_TABLE + {2 * index + 1}] * 64'd1000);",
                  f"    release {path};",
                  "end"]
    return "\n".join(lines) + "\n" if lines else None


# BUILD AND RUN

def design_sources(root):
    """Verilog of the design and the primitive models, relative to root."""
    sources = []
    for folder in ("rtl", os.path.join("sim", "primitives")):
        for base, _dirs, names in os.walk(os.path.join(root, folder)):
            sources += [os.path.relpath(os.path.join(base, name), root) for name in names
                        if name.endswith(".v")]
    return sorted(sources)


def include_files(root):
    found = []
    for folder in ("rtl/core", "rtl/common", "rtl/tables"):
        path = os.path.join(root, folder)
        if os.path.isdir(path):
            found += [os.path.join(folder, name) for name in sorted(os.listdir(path)) if name.endswith(".vh")]
    return found


def export_revision(revision):
    """The design and primitive models of a commit, apart from the working tree.

    Other work in progress in the tree then cannot break or change the build.
    """
    commit = subprocess.run(["git", "rev-parse", revision], cwd=ROOT, capture_output=True, text=True)
    if commit.returncode != 0:
        raise CaseError(f"no revision {revision}")
    sha = commit.stdout.strip()
    root = os.path.join(ROOT, "build", "tb", "revision", sha)
    if not os.path.isdir(os.path.join(root, "rtl")):
        staging = f"{root}.{os.getpid()}"
        os.makedirs(staging, exist_ok=True)
        archive = subprocess.run(["git", "archive", sha, "rtl", "sim"], cwd=ROOT, capture_output=True)
        if archive.returncode != 0:
            raise CaseError(f"git archive of {sha} failed")
        subprocess.run(["tar", "-x", "-C", staging], input=archive.stdout, check=True)
        try:
            os.rename(staging, root)
        except OSError:
            shutil.rmtree(staging, ignore_errors=True)
    return root, sha


def require(tool):
    if not shutil.which(tool):
        raise CaseError(f"{tool} not found")


def content_hash(paths, extra):
    digest = hashlib.sha256(extra.encode())
    for path in paths:
        digest.update(os.path.basename(path).encode())
        with open(path, "rb") as handle:
            digest.update(handle.read())
    return digest.hexdigest()[:16]


def build(simulator, loopback, log, root, include_dir=None, coverage=False,
          host_size=(MAX_HOST_FRAMES, MAX_HOST_BYTES)):
    """The simulation command, from the cache when the same inputs were built before.

    Runs that need the same build wait for each other on a lock file, so
    parallel cases compile the design once.
    """
    import fcntl

    lock_path = os.path.join(ROOT, "build", "tb", "build.lock")
    os.makedirs(os.path.dirname(lock_path), exist_ok=True)
    with open(lock_path, "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        return build_locked(simulator, loopback, log, root, include_dir, coverage, host_size)


def build_locked(simulator, loopback, log, root, include_dir, coverage, host_size):
    # Tools run in the design root, which is the working tree or an exported
    # commit, and the testbench always comes from the working tree.
    sources = [os.path.join(ROOT, path) for path in TB_SOURCES]
    if not loopback:
        if not os.path.isfile(os.path.join(root, "rtl", "top", "tm_top.v")):
            raise CaseError("rtl/top/tm_top.v does not exist")
        sources += [os.path.join(ROOT, SPACING_SOURCE), os.path.join(ROOT, CROSSING_RULES_SOURCE)] + design_sources(root)
    defines = ["TB_LOOPBACK"] if loopback else ["TB_SUMMARY_SPACING", "TB_RTL_HIERARCHY"]
    params = {"MAX_FRAMES": MAX_FRAMES, "MAX_HOST_FRAMES": host_size[0], "MAX_HOST_BYTES": host_size[1]}
    includes = ["-Irtl/core", "-Irtl/common"]
    hashed = [os.path.join(root, path) if not os.path.isabs(path) else path
              for path in sources + include_files(root)]
    if include_dir:
        defines.append("TB_CASE_INCLUDE")
        includes.append("-I" + include_dir)
        hashed.append(os.path.join(include_dir, "tb_case.vh"))

    if simulator == "verilator":
        require("verilator")
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
        key = content_hash(hashed, version + " ".join(defines) + repr(params) + (" coverage-line" if coverage else ""))
        folder = os.path.join(ROOT, "build", "tb", "coverage" if coverage else "", "verilator", key)
        binary = os.path.join(folder, "tb_top")
        staging = f"{folder}.{os.getpid()}"
        if os.path.isfile(binary):
            log.write(f"build: cached {os.path.relpath(folder, ROOT)}\n")
            return [binary]
        jobs = os.environ.get("TB_JOBS", "3")
        # The C++ of the whole design is compiled at -O1 and split for the
        # parallel jobs: -Os took 9 minutes to build for a run 10 s shorter.
        cmd = (["verilator", "--binary", "--timing", "-j", jobs, "-Wno-fatal", "-Wno-ZERODLY", "-Wno-lint", "-Wno-style",
                "-O3", "--x-assign", "unique", "--x-initial", "unique", "--output-split", "20000",
                "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                "--top-module", "tb_top", "--Mdir", staging, "-o", "tb_top"]
               + (["--coverage-line"] if coverage else [])
               + includes + [f"-D{d}" for d in defines] + [f"-G{k}={v}" for k, v in params.items()] + sources)
    else:
        require("iverilog")
        require("vvp")
        key = content_hash(hashed, "icarus " + " ".join(defines) + repr(params))
        folder = os.path.join(ROOT, "build", "tb", "icarus", key)
        binary = os.path.join(folder, "tb_top.vvp")
        staging = f"{folder}.{os.getpid()}"
        if os.path.isfile(binary):
            log.write(f"build: cached {os.path.relpath(folder, ROOT)}\n")
            return ["vvp", "-n", binary]
        cmd = (["iverilog", "-g2012", "-s", "tb_top", "-o", os.path.join(staging, "tb_top.vvp")]
               + includes + [f"-D{d}" for d in defines] + [f"-Ptb_top.{k}={v}" for k, v in params.items()]
               + sources)

    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    log.write("build: " + " ".join(cmd) + "\n")
    log.flush()
    result = subprocess.run(cmd, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CaseError(f"{simulator} build failed, see the log")
    # A parallel run may have finished the same build first, in which case ours is dropped.
    try:
        os.rename(staging, folder)
    except OSError:
        shutil.rmtree(staging, ignore_errors=True)
    return [binary] if simulator == "verilator" else ["vvp", "-n", binary]


def run_case(name, simulator, seed, loopback, extra_plusargs, timeout, events=None, four_state=None,
             revision=None, coverage=False):
    case = load_case(name)
    root, sha = export_revision(revision) if revision else (ROOT, None)
    if events is not None:
        case["events"] = events
    if four_state is not None:
        case["four_state_us"], case["xcheck_us"] = four_state
    # Inputs depend on the seed, and the log and reply dump also on the simulator.
    out = os.path.join(ROOT, "build", "tb", "coverage" if coverage else "", name,
                       f"seed{seed}" + ("_loopback" if loopback else "") + (f"_{sha[:8]}" if sha else ""))
    os.makedirs(out, exist_ok=True)
    log_path = os.path.join(out, f"{simulator}.log")
    replies_path = os.path.join(out, f"replies_{simulator}.txt")
    with open(log_path, "w") as log:
        log.write(f"case: {name}, {case.get('description', '')}\n")
        started = time.time()
        compared, _words, replies = generate(case, out, seed, loopback)
        include = case_include(case, loopback)
        include_dir = None
        if include:
            include_dir = os.path.join(out, "include")
            os.makedirs(include_dir, exist_ok=True)
            write_atomic(os.path.join(include_dir, "tb_case.vh"), [include])
        if sha:
            log.write(f"design: commit {sha}\n")
        command = build(simulator, loopback, log, root, include_dir, coverage, case["_host_sizes"])
        built = time.time()
        plusargs = [f"+dir={out}", f"+case={name}", f"+seed={seed}", f"+replies={replies_path}",
                    f"+frames={_words[W_FRAMES]}"] + [f"+{p}" for p in extra_plusargs]

        # A stale time file from an earlier run must not stand in for this one either.
        times_path = os.path.join(out, f"host_times_{simulator}.txt")
        if os.path.exists(times_path):
            os.remove(times_path)
        if "spy_stream" in case:
            plusargs.append(f"+host_times={times_path}")
        if simulator == "verilator":
            plusargs.append(f"+verilator+seed+{seed}")

        # A stale file from an earlier run must never stand in for this one.
        coverage_path = os.path.join(out, "coverage.dat")
        if coverage:
            if os.path.exists(coverage_path):
                os.remove(coverage_path)
            plusargs.append(f"+verilator+coverage+file+{coverage_path}")
        output, status = simulate(command + plusargs, root, timeout, log, "run_tb")
        finished = time.time()

    relocks = sum(1 for fault in case.get("fault", []) if fault["type"] == "relock")
    output, ok, summary = judge(name, output, status, replies_path, replies, spacing=not loopback, relocks=relocks)
    messages, notes = judge_apart(case, output, replies_path, replies, times_path)
    output += "".join(line + "\n" for line in notes + messages)
    with open(log_path, "a") as log:
        log.writelines(line + "\n" for line in notes + messages)
    if messages and ok:
        ok = False
        summary = f"TB FAIL {name}: {len(messages)} breaks of the rules judged after the simulation"
    if ok and coverage and not os.path.isfile(coverage_path):
        ok = False
        summary = f"TB FAIL {name}: the run wrote no coverage file {os.path.relpath(coverage_path, ROOT)}"
    timing = f"build {built - started:.0f} s, run {finished - built:.0f} s"
    return ok, summary, timing, compared, log_path, output


def simulate(command, cwd, timeout, log, tool):
    """Run the simulator, with its output in the log, and return the output and exit status."""
    log.write("run: " + " ".join(command) + "\n")
    log.flush()
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        output += f"\n{tool}: timeout after {timeout} s\n"
        status = -1
    log.write(output)
    return output, status


def summary_line(output, prefix, pattern, details=()):
    """The number of lines that start with prefix, other than detail lines,
    and the match of the one such line, or None unless there is exactly one
    and it parses."""
    lines = [line for line in output.splitlines() if line.startswith(prefix) and not line.startswith(details)]
    found = pattern.match(lines[0]) if len(lines) == 1 else None
    return len(lines), found


def judge(name, output, status, replies_path, replies, spacing=False, relocks=0):
    """Add the host's reply checks to the output and decide the case from the one verdict line.

    With ``spacing`` the output must also hold exactly one summary line of
    the summary spacing monitor, with captures checked and no violation.
    """
    import host

    for message in host.check_replies(replies_path, replies):
        output += f"REPLY {message}\n"
    for line in host.peeks(replies_path, replies):
        output += line + "\n"
    verdicts = [line for line in output.splitlines() if line.startswith("TB ")]
    reply_failures = sum(line.startswith("REPLY ") for line in output.splitlines())
    ok = (status == 0 and len(verdicts) == 1 and verdicts[0].startswith(f"TB PASS {name}:")
          and reply_failures == 0)
    summary = verdicts[-1] if verdicts else f"TB FAIL {name}: no verdict from the simulation (exit {status})"
    if verdicts and not ok and verdicts[0].startswith("TB PASS"):
        summary = (f"TB FAIL {name}: {reply_failures} reply checks failed after the simulation passed"
                   if reply_failures else f"TB FAIL {name}: simulation exit status {status} after a pass verdict")
    if spacing:
        # Detail lines name an event or a capture; every other SPACING line is
        # a summary line, and it must parse.
        count, found = summary_line(output, "SPACING ", SPACING_LINE, ("SPACING event ", "SPACING capture "))
        if not found:
            if ok:
                summary = (f"TB FAIL {name}: {count} summary spacing lines in the output, expected 1 that parses")
            ok = False
        else:
            checked, _minimum, short, unordered = (found.group(k) for k in (1, 2, 3, 4))
            if ok and (int(checked) == 0 or int(short) > 0 or int(unordered) > 0):
                ok = False
                summary = f"TB FAIL {name}: the summary spacing check failed after the simulation passed"

        # Every relock must flag at least one event summary.
        count, flags = summary_line(output, "RELOCK FLAGS", RELOCK_LINE)
        if not flags:
            if ok:
                summary = f"TB FAIL {name}: {count} relock flag lines in the output, expected 1 that parses"
            ok = False
        elif ok and int(flags.group(1)) < relocks:
            ok = False
            summary = (f"TB FAIL {name}: {flags.group(1)} event summaries carry the relock flag "
                       f"after {relocks} relocks")
    return output, ok, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--sim", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--loopback", action="store_true",
                        help="run against the testbench's own loopback instead of tm_top")
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--events", type=int, help="events checked after the start-up limit, for a shorter run")
    parser.add_argument("--rev", help="build the design of this commit instead of the working tree")
    parser.add_argument("--four-state", type=int, nargs=2, metavar=("END_US", "FROM_US"),
                        help="run to END_US and check only that no output is unknown from FROM_US on")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--coverage", action="store_true",
                        help="build with line coverage under build/tb/coverage and keep the run's coverage.dat")
    args = parser.parse_args()
    if args.coverage and args.sim != "verilator":
        parser.error("--coverage needs --sim verilator")

    try:
        ok, summary, timing, _compared, log_path, output = run_case(
            args.case, args.sim, args.seed, args.loopback, args.plusarg, args.timeout, args.events,
            args.four_state, args.rev, args.coverage)
    except CaseError as error:
        print(f"TB FAIL {args.case}: {error}")
        return 1
    except Exception as error:
        print(f"TB FAIL {args.case}: the runner stopped on {type(error).__name__}: {error}")
        raise
    for line in output.splitlines():
        if line.startswith(("MISMATCH", "LATENCY", "MISSING", "DECODE", "UNKNOWN", "RGMII", "STEP", "DUPLICATE",
                            "REPLY", "START", "PEEK", "LOST", "SPACING", "PHASE",
                            "CONFIG", "DROPS", "SPYRATE", "ENABLE", "STATUS", "COUNTERS")):
            print(line)
    print(f"{summary} ({args.sim}, seed {args.seed}, {timing}, log {os.path.relpath(log_path, ROOT)})")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
