"""Event path from received lane frames to output frames.

API
---
``LaneStatus(enabled, aligned, in_window, event_match)``
    acceptance inputs of one lane for one event, all True by default.
``OPTIONS``
    ``("exclusive", "pair_weights", "layer_test")``, rules of the event path
    that the RTL does not build yet. ``exclusive`` gives the finder
    exclusive members, ``pair_weights`` gives the merger weights by the
    layer counts of a pair with A and Z windows, and ``layer_test`` adds
    the layer test to it. No option is the event path of the RTL.
``check_options(options) -> tuple``
    the options in the order of OPTIONS; an unknown name, or the layer test
    without pair weights, raises ValueError.
``EventPathModel(tables, options=())``
    ``process(frames, lanes=None, relock=False, latency_step=False,
    table_written=False, late=False) -> EventResult`` takes the 30 received
    frames of one event (160-bit ints, lane ``6*stack + layer``) and their
    LaneStatus list, and returns every intermediate result.
    ``relatch()`` is called when E is latched again; it drops the held tag.
    ``expected_tag`` is the held tag, None when no tag is held.
``EventResult``
    dataclass: ``tag``, ``accepted[30]``, ``dropped[30]``, ``words[30]``
    (payload words of accepted lanes), ``slots[5][24]`` (Projected or None),
    ``candidates[5]``, ``overflow[5]``, ``dups[4]``, ``survive[30]``,
    ``tracks[30]`` (track word per global index, 0 where no candidate),
    ``rank_index``, ``rank_valid``, ``truncated``, ``flags`` and
    ``frames[4]``.

Lane rules. A lane that is not enabled contributes nothing and is not
counted as dropped. An enabled lane is dropped for the event when it is not
aligned, outside the skew window, carries a stale event number, fails its
CRC or sync, has a count above four, or carries a tag other than the
expected tag. The lane-dropped flag is set when any enabled lane is dropped.

Expected tag. The source lanes are those that are enabled, aligned, carry
the event's number and have a good CRC and sync. A tag carried by more than
half of them is the event's tag. Without such a majority the held tag is
used, and with no held tag the event has no tag, every enabled lane is
dropped and the output frames carry tag 0. The tag of an event plus one is
held for the next.

Late result. With ``late`` set the four frames are empty and carry the
event's tag with only the late flag.
"""
from collections import Counter, namedtuple
from dataclasses import dataclass

from .finder import find
from .frame import parse_frame
from .merger import dup_matrix, dup_matrix_pair, resolve
from .output import Flags, output_frames, track_word
from .projection import project
from .sort import sort_key, top16

LANES = 30
STACKS = 5
LAYERS = 6
OPTIONS = ("exclusive", "pair_weights", "layer_test")

LaneStatus = namedtuple("LaneStatus", "enabled aligned in_window event_match",
                        defaults=(True, True, True, True))


@dataclass
class EventResult:
    tag: int
    accepted: list
    dropped: list
    words: list
    slots: list
    candidates: list
    overflow: list
    dups: list
    survive: list
    tracks: list
    rank_index: list
    rank_valid: list
    truncated: bool
    flags: Flags
    frames: list


def _frame_good(check):
    return check.crc_ok and check.sync_ok


def check_options(options):
    unknown = set(options) - set(OPTIONS)
    if unknown:
        raise ValueError(f"unknown options {sorted(unknown)}")
    if "layer_test" in options and "pair_weights" not in options:
        raise ValueError("the layer test needs the pair weights")
    return tuple(name for name in OPTIONS if name in options)


def run_core(tables, words, options=()):
    """Projection to sort on the accepted payload words of every lane.

    Returns ``(slots, candidates, overflow, dups, survive, tracks,
    rank_index, rank_valid, truncated)``.
    """
    options = check_options(options)
    slots = []
    candidates = []
    overflow = []
    for stack in range(STACKS):
        stack_slots = [None] * 24
        for layer in range(LAYERS):
            for k, word in enumerate(words[6 * stack + layer]):
                stack_slots[4 * layer + k] = project(word, layer, tables.geometry[stack])
        found, over = find(stack_slots, tables.windows(), tables.coef[stack], stack,
                           exclusive="exclusive" in options)
        slots.append(stack_slots)
        candidates.append(found)
        overflow.append(over)

    if "pair_weights" in options:
        bounds = "layer_test" in options
        dups = [dup_matrix_pair(candidates[b], candidates[b + 1], tables.pw[b], tables.pthr[b],
                                tables.mwa[b], tables.mwz[b], tables.lb[b] if bounds else None)
                for b in range(STACKS - 1)]
    else:
        dups = [dup_matrix(candidates[b], candidates[b + 1], tables.sw[b], tables.thr[b])
                for b in range(STACKS - 1)]
    survive = resolve(candidates, dups)

    tracks = [0] * LANES
    keys = [0] * LANES
    for found in candidates:
        for candidate in found:
            tracks[candidate.index] = track_word(candidate)
            keys[candidate.index] = sort_key(candidate.c)
    rank_index, rank_valid, truncated = top16(survive, keys)
    return slots, candidates, overflow, dups, survive, tracks, rank_index, rank_valid, truncated


class EventPathModel:
    def __init__(self, tables, options=()):
        self.tables = tables
        self.options = check_options(options)
        self.expected_tag = None

    def relatch(self):
        self.expected_tag = None

    def process(self, frames, lanes=None, relock=False, latency_step=False,
                table_written=False, late=False):
        if lanes is None:
            lanes = [LaneStatus()] * LANES
        checks = [parse_frame(frame) for frame in frames]

        # expected tag
        votes = Counter(checks[lane].header.tag for lane in range(LANES)
                        if lanes[lane].enabled and lanes[lane].aligned and lanes[lane].event_match
                        and _frame_good(checks[lane]))
        tag = self.expected_tag
        if votes:
            leader, count = votes.most_common(1)[0]
            if 2 * count > sum(votes.values()):
                tag = leader

        # lane acceptance
        accepted = []
        for lane in range(LANES):
            status = lanes[lane]
            check = checks[lane]
            accepted.append(bool(
                status.enabled and status.aligned and status.in_window and status.event_match
                and _frame_good(check) and check.count_ok and tag is not None
                and check.header.tag == tag))
        dropped = [lanes[lane].enabled and not accepted[lane] for lane in range(LANES)]
        words = [checks[lane].words[:checks[lane].header.count] if accepted[lane] else []
                 for lane in range(LANES)]

        (slots, candidates, overflow, dups, survive, tracks,
         rank_index, rank_valid, truncated) = run_core(self.tables, words, self.options)

        flags = Flags(any(dropped), relock, latency_step, any(overflow), table_written, late,
                      truncated)
        out_tag = 0 if tag is None else tag
        if late:
            frames_out = output_frames([], out_tag, Flags(False, False, False, False, False,
                                                          True, False))
        else:
            ranked = [tracks[g] for g, ok in zip(rank_index, rank_valid) if ok]
            frames_out = output_frames(ranked, out_tag, flags)

        if tag is not None:
            self.expected_tag = (tag + 1) % 32
        return EventResult(out_tag, accepted, dropped, words, slots, candidates, overflow, dups,
                           survive, tracks, rank_index, rank_valid, truncated, flags, frames_out)
