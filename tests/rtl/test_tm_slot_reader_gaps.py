import os
import random
import subprocess

from model.event import EventPathModel
from model.tables import default_tables
from rtl_sim import ROOT, build_dir, icarus, passed
from test_tm_slot_reader import expected_word, lane_frame, write_files

SOURCES = ["tb/unit/lane/tb_tm_slot_reader.v", "tb/unit/lane/tm_slot_reader_reference.v", "rtl/lane/tm_slot_reader.v",
           "rtl/lane/tm_lane_buffer.v"]
TOP = "tb_tm_slot_reader"
EVENTS = 64
FAULTS = ["crc", "tag", "count", "sync", "level", "status", "window", "disabled"]

# Windows that tm_launch leaves without a launch, around the other reasons to
# drop the held tag. The slots of every such event are written as usual.
GAPS = {9, 10,      # two windows in a row without a launch
        21,         # the window after a new latch of E
        30,         # a window in which E is latched again
        39,         # the window before a core reset
        45}         # the launch after it finds a wrong tag on lane 0
RELATCH = {20, 30, 52}
STEP = {22, 31}     # the testbench toggles the step in the event it expects the flag on
CORE_RESET = {40}
WRONG_LOWEST = 46

# Events whose lanes split their tags three ways, so that only a held tag
# can give the event a tag. After a gap the third group carries the tag that
# a held tag kept across the gap would expect. Event 15 has a held tag. The
# others follow a gap, a latch or a core reset, or event 11, which had no
# tag, and have none.
SPLIT = {11, 12, 15, 22, 31, 40}


def take_anew(n):
    if n in RELATCH or n in CORE_RESET:
        return True
    before = n - 1
    while before in GAPS:
        before -= 1
    return before != n - 1


def last_launch(n):
    before = n - 1
    while before in GAPS:
        before -= 1
    return before


def generate(tag, seed=7):
    rng = random.Random(seed)
    model = EventPathModel(default_tables())
    stim, expect = [], []
    for n in range(EVENTS):
        launched = n not in GAPS
        if launched and take_anew(n):
            model.relatch()
        frames, lanes = [], []
        for lane in range(30):
            fault = rng.choice(FAULTS) if rng.random() < 0.2 else None
            offset = None
            if lane == 0:
                fault = "tag" if n == WRONG_LOWEST else None
            if n in SPLIT:
                fault = None
                offset = (0, 3, last_launch(n) + 1 - n or 5)[lane % 3]
            frame, lane_status, word = lane_frame(rng, n, fault, offset=offset)
            frames.append(frame)
            lanes.append(lane_status)
            stim.append(word)
        stim.append(0)
        relatch, step, core_reset = n in RELATCH, n in STEP, n in CORE_RESET
        if not launched:
            expect.append((1 << 38) | (relatch << 35))
            continue
        result = model.process(frames, lanes)
        expect.append(expected_word(result.tag, result.dropped, step, core_reset, relatch))
    return write_files("tm_slot_reader_gaps", tag, stim, expect)


def simulate(tag, sources=SOURCES, extra=()):
    return icarus("tm_slot_reader_gaps", sources, TOP, params={"EVENTS": EVENTS}, tag=tag,
                  plusargs=generate(tag) + list(extra))


def test_gaps_next_to_relatches_steps_and_resets():
    log = simulate("gaps")
    assert passed(log, "tm_slot_reader"), log[-3000:]
    assert f"compared {EVENTS - len(GAPS)} events with the reference\n" in log, log[-3000:]


def test_gaps_at_the_closest_spacing():
    log = simulate("gaps_close", extra=["spacing=15"])
    assert passed(log, "tm_slot_reader") and "closest 15" in log, log[-3000:]


def wanted_words(tag):
    generate(tag)
    with open(os.path.join(build_dir("tm_slot_reader_gaps"), f"expect_{tag}.mem")) as handle:
        return [int(line, 16) for line in handle if not line.startswith("//")]


def test_wrong_lowest_tag_after_a_gap_is_dropped_alone():
    # The tag after a gap is the other lanes' majority, so lane 0 alone is
    # dropped for its wrong tag and every later event keeps the sequence.
    wanted = wanted_words("wrong_lowest")
    assert wanted[WRONG_LOWEST] & 1, wanted[WRONG_LOWEST]
    for n in range(WRONG_LOWEST, EVENTS):
        assert (wanted[n] >> 30) & 31 == (7 + n) % 32, n
        assert bin(wanted[n] & ((1 << 30) - 2)).count("1") < 15, n
    assert passed(simulate("wrong_lowest"), "tm_slot_reader")


def test_split_tags_take_only_a_held_tag():
    wanted = wanted_words("split")
    everyone = (1 << 30) - 1
    for n in SPLIT - {15}:
        assert (wanted[n] >> 30) & 31 == 0 and wanted[n] & everyone == everyone, n
    assert (wanted[15] >> 30) & 31 == (7 + 15) % 32
    assert wanted[15] & everyone == sum(1 << lane for lane in range(30) if lane % 3), wanted[15]


def test_slot_reader_before_the_return_fix_fails():
    folder = build_dir("tm_slot_reader_gaps_28bde2e")
    copy = os.path.join(folder, "tm_slot_reader.v")
    with open(copy, "w") as handle:
        handle.write(subprocess.run(["git", "show", "28bde2e:rtl/lane/tm_slot_reader.v"], cwd=ROOT, check=True,
                                    capture_output=True, text=True).stdout)
    sources = SOURCES[:2] + [os.path.relpath(copy, ROOT)] + SOURCES[3:]
    log = simulate("gaps_28bde2e", sources=sources)
    assert not passed(log, "tm_slot_reader"), log[-3000:]
    for n in (11, 22):
        assert f"FAIL event {n}: tag" in log, log[-3000:]
