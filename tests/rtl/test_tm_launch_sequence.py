import os
import random
import subprocess

import pytest

from rtl_sim import ROOT, build_dir, icarus

SOURCES = ["rtl/clock/tm_launch.v", "tb/unit/clock/tb_tm_launch_sequence.v"]
TOP = "tb_tm_launch_sequence"

FRAME_CYCLES = 48
FIRST_SLOT = 11          # a launch window runs from core slot 11 of n to slot 10 of n + 1
LANE_RX = 10
STOP_SLOT = 20           # as in the testbench
LOAD_SLOT = 30
NUMBER_AHEAD = 4         # cycles that a launch's number is in place before it
SPACING = 48             # closest launches allowed by the Launch section

STOP, START = 1, 2


# STIMULUS
# A script holds one (core action, E valid, E) per right frame. E holds for
# the frames given, and None is a frame without E, as while lanes realign.

def script_of(steps, action_at=None):
    script = []
    for value, frames in steps:
        script += [(0, value is not None, value or 0)] * frames
    for frame, action in (action_at or {}).items():
        script[frame] = (action,) + script[frame][1:]
    return script


def moves_script():
    # the core starts before E is latched, as at power-up
    steps = [(None, 4), (80, 3)]
    directed = [
        # returns by 40 and 80 near the end and the start of the frame period
        [150, 110], [159, 79], [159, 119], [45, 5], [40, 0], [80, 0], [13, 0], [14, 13],
        # returns across the start of the frame period
        [5, 125], [0, 159], [79, 159], [30, 110], [2, 122],
        # two returns one frame apart, and a return, a step across the end
        # and a return, each one frame apart
        [120, 80, 40], [140, 100, 60], [150, 140, 10], [150, 10, 0], [100, 60, 20, 0],
        # forward steps across the end, to the first positions and from the last
        [159, 0], [159, 1], [159, 2], [150, 13], [100, 20], [81, 0], [159, 78],
        # forward steps inside the period
        [0, 2], [0, 79], [80, 159], [13, 14],
    ]
    for sequence in directed:
        for index, value in enumerate(sequence):
            steps.append((value, 3 if index in (0, len(sequence) - 1) else 1))
    # relocks: E lost for two to four frames and latched anew, earlier, later or equal
    for before, gap, after in [(120, 3, 30), (30, 2, 30), (10, 4, 140), (100, 2, 5), (5, 3, 0), (159, 2, 0)]:
        steps += [(before, 3), (None, gap), (after, 3)]
    rng = random.Random(11)
    value = 60
    for _ in range(400):
        if rng.random() < 0.05:
            steps.append((None, rng.randint(2, 4)))
            value = rng.randrange(160)
        else:
            value = (value + rng.choice([d for d in range(-80, 80) if d])) % 160
        steps.append((value, rng.choice([1, 1, 2, 3, 5])))
    return script_of(steps, {0: START})


def restart_script(values):
    # the core alone is reset and restarts while E holds
    steps = [(None, 4)]
    actions = {0: START}
    for value in values:
        frame = sum(frames for _, frames in steps)
        steps.append((value, 12))
        actions[frame + 4] = STOP
        actions[frame + 7] = START
    return script_of(steps, actions)


# SPECIFICATION
# Launch section: E(n) is E at right slot 0 of n, the launch of n is at core
# cycle 11 + floor(3 E(n) / 10) of n, a window whose E is before that of the
# window before sends no launch, and the number is that of the window up to
# its launch and the next one after it, or the next one from the first cycle
# of a window without a launch. The slot reader needs the number four cycles
# before the launch, and no two launches are less than 48 cycles apart.

def running_spans(script):
    spans, begun = [], None
    for frame, (action, _, _) in enumerate(script):
        if action == START and begun is None:
            begun = FRAME_CYCLES * frame + LOAD_SLOT
        if action == STOP and begun is not None:
            spans.append((begun, FRAME_CYCLES * frame + STOP_SLOT))
            begun = None
    if begun is not None:
        spans.append((begun, FRAME_CYCLES * len(script)))
    return spans


def window(n):
    return FRAME_CYCLES * n + FIRST_SLOT, FRAME_CYCLES * (n + 1) + FIRST_SLOT


def span_of(spans, first, end):
    for index, (begun, stopped) in enumerate(spans):
        if begun <= first and end <= stopped:
            return index
    return None


def launch_cycle(n, e):
    return FRAME_CYCLES * n + LANE_RX + 1 + 3 * e // 10


def judge(script, log):
    assert any(line.startswith("END ") for line in log.splitlines()), log[-2000:]
    spans = running_spans(script)
    numbers, launches = {}, []
    for line in log.splitlines():
        fields = line.split()
        if fields and fields[0] == "NUMBER":
            numbers[int(fields[1])] = int(fields[2])
        elif fields and fields[0] == "LAUNCH":
            launches.append(tuple(int(field) for field in fields[1:]))
    errors = []

    # expected launches of the windows that lie wholly inside a run
    expected = {}
    for n in range(len(script) - 1):
        span = span_of(spans, *window(n))
        if span is None:
            continue
        _, valid, e = script[n]
        first = span_of(spans, *window(n - 1)) != span if n > 0 else True
        _, valid_before, e_before = script[n - 1]
        if valid and (first or not valid_before or e >= e_before):
            expected[n] = launch_cycle(n, e)
        else:
            expected[n] = None

    seen = {}
    for cycle, number, age in launches:
        n = (cycle - FIRST_SLOT) // FRAME_CYCLES
        _, valid, e = script[n]
        if n in seen:
            errors.append(f"window {n}: second launch at cycle {cycle}")
        seen[n] = cycle
        if number != n or not valid or cycle != launch_cycle(n, e):
            errors.append(f"window {n}: launch at cycle {cycle} with number {number}, E {e if valid else None}")
        elif n in expected and expected[n] is None:
            errors.append(f"window {n}: launch at cycle {cycle}, but its E {e} is before {script[n - 1][2]}")
        if age < NUMBER_AHEAD:
            errors.append(f"window {n}: number {number} in place {age} cycles before its launch at cycle {cycle}")
    for n, cycle in expected.items():
        if cycle is not None and n not in seen:
            errors.append(f"window {n}: no launch, expected at cycle {cycle}")

    ordered = sorted(seen.values())
    for before, after in zip(ordered, ordered[1:]):
        if span_of(spans, before, after + 1) is not None and after - before < SPACING:
            errors.append(f"launches at cycles {before} and {after}, {after - before} cycles apart")

    # the number in every cycle of the windows inside a run
    changes = sorted(numbers.items())
    index, current = 0, None
    for n in sorted(expected):
        first, end = window(n)
        for cycle in range(first, end):
            while index < len(changes) and changes[index][0] <= cycle:
                current = changes[index][1]
                index += 1
            wanted = n if expected[n] is not None and cycle <= expected[n] else n + 1
            if current != wanted:
                errors.append(f"window {n}: number {current} in cycle {cycle}, expected {wanted}")
                break
    launched = sum(cycle is not None for cycle in expected.values())
    return errors, launched, len(expected) - launched


def run(script, tag, sources=SOURCES, params=None):
    folder = build_dir("tm_launch_sequence")
    path = os.path.join(folder, f"script_{tag}.mem")
    with open(path, "w") as handle:
        handle.write("// generated by tests/rtl/test_tm_launch_sequence.py\n")
        handle.writelines(f"{(action << 9) | (valid << 8) | e:03x}\n" for action, valid, e in script)
    return icarus("tm_launch_sequence", sources, TOP, params=params, tag=tag,
                  plusargs=[f"script={os.path.relpath(path, ROOT)}", f"frames={len(script)}"])


@pytest.mark.parametrize("delay_ps", [0, 20000])
def test_moves_returns_and_relocks(delay_ps):
    script = moves_script()
    errors, launched, without = judge(script, run(script, f"moves_{delay_ps}", params={"MOVE_DELAY_PS": delay_ps}))
    assert not errors, "\n".join(errors[:20])
    assert launched > 900 and without > 200, (launched, without)


def test_moves_with_the_launch_rule_before_the_return_fix_fails():
    # the rule of 28bde2e launches after every return and leaves out only the steps across the period end
    folder = build_dir("tm_launch_sequence_28bde2e")
    copy = os.path.join(folder, "tm_launch.v")
    with open(copy, "w") as handle:
        handle.write(subprocess.run(["git", "show", "28bde2e:rtl/clock/tm_launch.v"], cwd=ROOT, check=True,
                                    capture_output=True, text=True).stdout)
    script = moves_script()
    errors, _, _ = judge(script, run(script, "moves_28bde2e", sources=[os.path.relpath(copy, ROOT), SOURCES[1]]))
    text = "\n".join(errors)
    assert "cycles apart" in text and "is before" in text, text[:3000]


# Before the window in progress at a restart counted as launched, the first launch at an E of 0 to
# 13 had its number in place only 0 to 3 cycles before it.
def test_core_restart_at_every_early_e():
    script = restart_script(list(range(0, 16)) + [20, 66, 100, 159])
    errors, launched, _ = judge(script, run(script, "restart"))
    assert launched >= 20 * 5, launched
    assert not errors, "\n".join(errors[:20])


def test_core_restart_at_later_e():
    script = restart_script([14, 15, 20, 66, 100, 133, 159])
    errors, launched, _ = judge(script, run(script, "restart_late"))
    assert not errors, "\n".join(errors[:20])
    assert launched >= 7 * 5, launched

