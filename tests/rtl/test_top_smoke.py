import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run_tb(*args, timeout=900):
    result = subprocess.run([sys.executable, "scripts/run_tb.py", *args], cwd=ROOT,
                            capture_output=True, text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def test_smoke():
    status, output = run_tb("--case", "smoke")
    assert status == 0 and "TB PASS smoke:" in output, output


# Lane faults of the event path at the pins, one to two and a half minutes each.
@pytest.mark.parametrize("case", ["tag_after_latch", "lane_enable_writes", "late_sender", "return_realigned"])
def test_event_path_case(case):
    status, output = run_tb("--case", case)
    assert status == 0 and f"TB PASS {case}:" in output, output


# The four-state runs take seeds 2 and 3, so their case files never share
# build/tb/smoke/seed1 with test_smoke when both run at once.
def test_four_state_on_design():
    status, output = run_tb("--case", "smoke", "--sim", "icarus", "--seed", "2", "--four-state", "250", "100",
                            "--timeout", "900", timeout=1000)
    verdicts = [line for line in output.splitlines() if line.startswith("TB ")]
    assert status == 0 and len(verdicts) == 1, output
    assert re.match(r"TB PASS smoke: .*, 0 unknown outputs, ", verdicts[0]), output
    assert "UNKNOWN output" not in output, output

    # Only a build of tm_top prints the release of its right lane domain.
    assert "PHASE right lane release" in output, output


def test_four_state_fails_on_unknown_output():
    # Lane 0's output stream nibble is forced to 000x from 110 to 111 us.
    status, output = run_tb("--case", "smoke", "--sim", "icarus", "--seed", "3", "--four-state", "115", "100",
                            "--plusarg", "x_stream_ns=110000", "--timeout", "900", timeout=1000)
    assert status != 0 and re.search(r"^TB FAIL smoke: .*, [1-9]\d* unknown outputs, ", output, re.M), output
    times = [int(ps) for ps in re.findall(r"^UNKNOWN output at (\d+) ps: out_data 000x ", output, re.M)]
    assert times and len(times) == output.count("UNKNOWN output"), output
    assert all(110000000 <= ps < 111100000 for ps in times), output


def test_harness_on_loopback():
    status, output = run_tb("--case", "smoke", "--loopback")
    assert status == 0 and "TB PASS smoke:" in output, output

    # One bit late and one bit early must both fail the latency check.
    for error in (1, -1):
        status, output = run_tb("--case", "smoke", "--loopback", "--plusarg", f"loop_error_bits={error}")
        assert status != 0 and "LATENCY event" in output, output

    # A wrong momentum in one track with a good CRC must be reported by field.
    status, output = run_tb("--case", "smoke", "--loopback", "--plusarg", "loop_flip=70")
    assert status != 0 and "MISMATCH event 70 lane 0 track 0 qpt" in output, output

    # An unknown output after the resets must fail the short four-state run.
    status, output = run_tb("--case", "smoke", "--loopback", "--sim", "icarus", "--four-state", "30", "20")
    assert status == 0 and "TB PASS smoke:" in output, output
    status, output = run_tb("--case", "smoke", "--loopback", "--sim", "icarus", "--four-state", "30", "20",
                            "--plusarg", "loop_x_ns=25000")
    assert status != 0 and "UNKNOWN output" in output, output

    # A corrupted Ethernet reply must be reported.
    status, output = run_tb("--case", "smoke", "--loopback", "--plusarg", "loop_echo_flip")
    assert status != 0 and "RGMII reply 0" in output, output


def test_lane_loss_on_loopback():
    # With 100 events the drift covers events 504 to 599, which allows 3 x (1 + 1) = 6 lane 13 losses.
    def drift(*plusargs):
        extra = [arg for plusarg in plusargs for arg in ("--plusarg", plusarg)]
        return run_tb("--case", "drift", "--loopback", "--events", "100", *extra)

    # Losses at the limit, flagged and with the tracks without lane 13
    status, output = drift("loop_lose=550", "loop_lose_events=6")
    assert status == 0 and "LOST lane 13: 6 frames, at most 6 allowed" in output, output
    assert "TB PASS drift:" in output, output

    # The tracks without lane 13 but no lane-dropped flag
    status, output = drift("loop_lose=550", "loop_lose_mode=1")
    assert status != 0 and "MISMATCH event 550 lane 0 track" in output, output
    assert "LOST event 550" not in output, output

    # The lane-dropped flag with the plain tracks
    status, output = drift("loop_lose=550", "loop_lose_mode=2")
    assert status != 0 and "MISMATCH event 550 lane 0 header flag 1: got 0x1 expected 0x0" in output, output
    assert "LOST event 550" not in output, output

    # One loss over the limit
    status, output = drift("loop_lose=550", "loop_lose_events=7")
    assert status != 0 and "LOST lane 13: 7 frames, at most 6 allowed" in output, output
    assert "mismatched fields in 0 events" in output, output


def spy_frames(events, newest, slot, corrupt=None):
    """Reply frames of a pointer read and three block reads for a buffer of 96 events."""
    sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
    import host

    words = [0] * (5 * host.SPY_EVENTS)
    for k in range(host.SPY_EVENTS):
        payload, tag, count, crc_good = events[newest - host.SPY_EVENTS + 1 + k]
        base = 5 * ((slot + k) % host.SPY_EVENTS)
        words[base:base + 4] = payload
        words[base + 4] = tag << 7 | count << 4 | int(crc_good) << 3 | 1 << 2
    if corrupt is not None:
        index, bits = corrupt
        words[index] ^= bits
    halves = [half for word in words for half in (word & 0xFFFFFFFF, word >> 32)]
    frames = [host.register_exchange(1, [], [host.result(host.READ, host.SPY_POINTER, 0,
                                                         [0xC0000000 | slot])])[1]]
    for block in range(3):
        chunk = halves[host.SPY_BLOCK * block:host.SPY_BLOCK * (block + 1)]
        frames.append(host.register_exchange(1, [], [host.result(host.BLOCK, host.SPY_DATA, 0, chunk)])[1])
    return frames


def test_host_reply_checks():
    sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
    import host

    events = {n: ([n, 2 * n, 3 * n, 4 * n], n % 32, 4, True) for n in range(100, 300)}
    check = {"kind": "spy", "replies": [0, 1, 2, 3], "events": events}
    assert host.check_spy(spy_frames(events, 250, 17), check) is None
    # A payload bit and the tag of one stored event.
    assert host.check_spy(spy_frames(events, 250, 17, corrupt=(40, 1)), check) is not None
    assert host.check_spy(spy_frames(events, 250, 17, corrupt=(44, 1 << 7)), check) is not None

    def sweep(statuses):
        results = [host.result(host.READ, host.TABLE_HIGH, status, [7] if status == host.OK else [])
                   for status in statuses]
        return host.register_exchange(1, [], results, status=None)[1]

    # The statuses of two replies are judged as one sequence.
    check = {"kind": "sweep", "replies": [0, 1]}
    assert host.check_sweep([sweep([host.DOWN] * 2), sweep([host.DOWN, host.OK])], check) is None
    for first, second in (([host.OK], [host.OK]), ([host.DOWN], [host.DOWN]),
                          ([host.DOWN, host.OK], [host.DOWN])):
        assert host.check_sweep([sweep(first), sweep(second)], check) is not None


def runner():
    sys.path.insert(0, os.path.join(ROOT, "scripts"))
    import run_tb

    return run_tb


def flagged(run_tb, name, value=1, frames=(0, 0, 0, 0)):
    lane, bit = run_tb.FLAG_BITS[name]
    frames = list(frames)
    frames[lane] |= value << (144 + bit)
    return tuple(frames)


def test_step_rule():
    run_tb = runner()
    bit = run_tb.BIT_PS
    latency = run_tb.LATENCY_BITS * bit
    # Three states: E at 0, 2 bits later, and back to 0 by a return.
    ends = {n: [n * 400000, n * 400000 + 2 * bit, n * 400000] for n in range(10, 30)}
    plan = {"events": list(range(10, 30)), "ends": ends,
            "transitions": [{"first": 12, "last": 20, "kind": "forward", "lane": 20, "bits": 2},
                            {"first": 21, "last": 29, "kind": "return", "lane": 20, "bits": -2}],
            "tags": {n: 0 for n in range(10, 30)}}

    def watched(step_at=15, return_at=25, flags=(15, 25), offset=1000, missing=(24,), tagged=()):
        events = {}
        for n in range(10, 30):
            if n in missing:
                continue
            state = 0 if n < step_at else 1 if n < return_at else 2
            start = ends[n][state] + latency + offset
            frames = flagged(run_tb, "latency_step") if n in flags else (0, 0, 0, 0)
            if n in tagged:
                frames = (frames[0] | 1 << 146,) + frames[1:]
            events[n] = (start, 0xF, frames)
        return events

    assert run_tb.judge_steps(plan, watched())[0] == []
    # A missed flag, a stray flag, a frame one bit late, a frame lost at a
    # forward step, a step that never comes and a frame of another event.
    for bad in (watched(flags=(25,)), watched(flags=(15, 18, 25)), watched(offset=1000 + bit),
                watched(missing=(14, 24)), watched(return_at=40, flags=(15,), missing=()),
                watched(tagged=(27,))):
        assert run_tb.judge_steps(plan, bad)[0], bad


def test_config_rule():
    run_tb = runner()
    old, new = (1, 0, 0, 0), (2, 0, 0, 0)
    events = list(range(100, 110))
    variants = {n: {("old", False): old, ("new", False): new,
                    ("old", True): flagged(run_tb, "table_written", frames=old),
                    ("new", True): flagged(run_tb, "table_written", frames=new)} for n in events}
    entry = {"address": 0x100008, "value": 0x40018, "events": events, "frames": variants}

    def watched(choice):
        return {n: (0, 0xF, variants[n][choice[n - 100]]) for n in events}

    good = [("old", False)] * 3 + [("old", True), ("new", True), ("new", True)] + [("new", False)] * 4
    assert run_tb.judge_config([entry], watched(good))[0] == []
    bad = [good[:3] + [("old", True), ("old", False), ("new", True)] + good[6:],   # flag with a gap
           good[:6] + [("old", False)] + good[7:],                               # old value after the flag
           good[:3] + [("new", True), ("old", True), ("new", True)] + good[6:],   # back to the old value
           [("old", False)] * 10]                                                # no flag at all
    for choice in bad:
        assert run_tb.judge_config([entry], watched(choice))[0], choice


def test_drop_rule():
    run_tb = runner()
    plan = {"first": 100, "last": 5000, "low": [3] * 30, "high": [4] * 30, "drifting": [13], "limit": 9}
    output = "\n".join(["LOST event 1500 lane 13: dropped and flagged", "LOST event 2500 lane 13: dropped and flagged",
                        "LOST lane 13: 2 frames, at most 9 allowed"])
    before = [1000] * 30
    after = [1003] * 30
    after[13] = 1005
    assert run_tb.judge_drops(plan, output, [before, after])[0] == []
    # A loss counted on lane 5 instead of lane 13, and a counter read that failed.
    moved = list(after)
    moved[13], moved[5] = 1004, 1005
    assert run_tb.judge_drops(plan, output, [before, moved])[0]
    assert run_tb.judge_drops(plan, output, None)[0]


def test_enable_rule():
    run_tb = runner()
    # Lane 8 cleared by a write sent in event 100 and set again in event 113.
    # Events up to 97 must take it, 109 to 110 leave it out and 122 on take it.
    events = range(95, 126)
    variants = {n: ((1, n, 0, 0), (2, n, 0, 0)) for n in events}
    plan = {"lane": 8, "writes": [(8, 100.3, False), (8, 113.7, True)], "events": variants}

    def watched(taken=lambda n: n < 102 or n >= 116, missing=(), dropped=()):
        seen = {}
        for n in events:
            if n in missing:
                continue
            frames = variants[n][0 if taken(n) else 1]
            seen[n] = (0, 0xF, flagged(run_tb, "lane_dropped", frames=frames) if n in dropped else frames)
        return seen

    messages, notes = run_tb.judge_enable(plan, watched())
    assert messages == [] and "2 told apart" in notes[0], (messages, notes)
    # The flag on an event left out, a write that takes effect before it is
    # sent or too late, a value that goes back, and a missing frame.
    for bad in (watched(dropped=(104,)), watched(taken=lambda n: n < 97 or n >= 116),
                watched(taken=lambda n: n < 110 or n >= 116), watched(taken=lambda n: n < 102 or n in (104,) or n >= 116),
                watched(taken=lambda n: n < 102 or n >= 123), watched(missing=(120,))):
        assert run_tb.judge_enable(plan, bad)[0], bad


def test_lane_status_rule():
    run_tb = runner()
    sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
    import host

    # Lane 27 takes the phase of lane 17 and ends 7 bits later.
    plan = {"pairs": [(27, 17, 7)]}

    def reads(position=37, edge=1, status=0):
        late = position << 24 | 0x40 << 8 | edge << 4 | 0xC
        return [(status, host.lane_status(27), late if status == 0 else None),
                (0, host.lane_status(17), 30 << 24 | 0x12 << 8 | 0x1C)]

    assert run_tb.judge_status(plan, reads())[0] == []
    # One bit early, no bit edge, a failed read and no reads at all.
    for bad in (reads(position=36), reads(edge=0), reads(status=3), None):
        assert run_tb.judge_status(plan, bad)[0], bad


def test_config_write_that_changes_nothing(tmp_path):
    # Boundary 0 threshold written with its own reset value.
    run_tb = runner()
    case = run_tb.load_case("config_write")
    case["fault"] = [{"type": "config", "at": 10, "threshold": [0, 59]}]
    with pytest.raises(run_tb.CaseError, match="changes no output"):
        run_tb.generate(case, str(tmp_path), 1, False)


def stream_replies(host, count, reads, source=None):
    """Reply frames of ``count`` block reads of ``reads`` spy addresses, as the PHY model dumps them."""
    frames = []
    for number in range(count):
        address = host.SPY_DATA + reads * number
        frame = bytearray(host.register_exchange(number, [], [host.result(host.BLOCK, address, host.OK,
                                                                          [number] * reads)])[1])
        if source:
            frame[len(host.PREAMBLE) + 6:len(host.PREAMBLE) + 12] = source
        frames.append(bytes(frame))
    return frames


def test_spy_rate_rule(tmp_path):
    sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
    import host

    def judge(count=4, reads=364, period_us=20.0, service_us=16.6, frames=None, listed=None):
        stream = [(number, number, host.SPY_DATA + 364 * number, 364) for number in range(count)]
        times = {"request": {n: round(n * period_us * 1e6) for n in range(count)},
                 "reply": {n: round((n * period_us + service_us) * 1e6) for n in range(count)}}
        frames = stream_replies(host, count, reads) if frames is None else frames
        return host.judge_stream(stream if listed is None else listed, frames, times)

    messages, notes = judge()
    assert messages == [] and "against the stated 364 per 20 us (18.200 per us)" in notes[0], notes

    # Half the stated rate, a board that falls behind, a missing reply, a short
    # reply, an echo of the request and a stream too short to measure.
    assert any("below the stated 18.200" in message for message in judge(period_us=40.0)[0])
    late = judge(service_us=21.0)[0]
    assert any("after the next request" in message for message in late), late
    assert any("below the stated" in message for message in late), late
    assert judge(frames=stream_replies(host, 3, 364))[0]
    assert judge(reads=300)[0]
    assert judge(frames=stream_replies(host, 4, 364, source=host.HOST_MAC))[0]
    assert judge(listed=[(0, 0, host.SPY_DATA, 364)])[0]

    # The time file must parse whole.
    path = tmp_path / "host_times.txt"
    path.write_text("request 0 1000\nreply 0 17000000\n")
    assert host.read_times(str(path))["reply"][0] == 17000000
    path.write_text("request 0 1000\nreply 0 17 us\n")
    with pytest.raises(host.ProtocolError):
        host.read_times(str(path))
    with pytest.raises(host.ProtocolError):
        host.read_times(str(tmp_path / "missing.txt"))


def test_spy_rate_below_the_interface():
    # The design answers every request, but the host asks at half the stated rate.
    status, output = run_tb("--case", "full_rate_half_speed")
    assert status != 0 and "SPYRATE spy read rate" in output and "below the stated 18.200" in output, output
    assert "TB FAIL full_rate_half_speed: 1 breaks of the rules" in output, output

    # Everything else of the run passed in the simulation itself.
    with open(os.path.join(ROOT, "build", "tb", "full_rate_half_speed", "seed1", "verilator.log")) as handle:
        log = handle.read()
    assert "TB PASS full_rate_half_speed:" in log and "0 mismatched fields in 0 events" in log, log[-2000:]


def test_counter_rule(tmp_path):
    run_tb = runner()
    sys.path.insert(0, os.path.join(ROOT, "tb", "top"))
    import host

    case = {"events": 1100, "lane_counters": [{"at": 400, "losses": {"20": 1}}, {"at": 1040, "losses": {"20": 2}}]}
    plan = run_tb.counters_plan(case, 500)
    assert [event for event, _losses in plan] == [900, 1540]

    # Lane n's LANE_STATUS reads the aligned state and its LANE_COUNTERS n losses.
    def reply(right_status=host.OK, right_words=30):
        results = []
        for base, first, status, count in ((host.LANE_STATUS_LEFT, 0, host.OK, 30),
                                           (host.LANE_STATUS_RIGHT, 15, right_status, right_words)):
            words = [word for lane in range(first, first + 15)
                     for word in (0xC, 0xA5 << 24 | lane << 16 | 0x1234)][:count]
            results.append(host.result(host.BLOCK, base, status, words))
        return host.register_exchange(1, [], results)[1]

    def reads(*frames):
        path = tmp_path / "replies.hex"
        path.write_text("".join(frame.hex() + "\n" for frame in frames))
        replies = [{"checks": [{"kind": "counters"}]} for _frame in frames]
        return run_tb.counter_reads(str(path), replies)

    assert reads(reply()) == [[0xA5 << 24 | lane << 16 | 0x1234 for lane in range(30)]]
    assert reads(reply(right_status=host.TIMEOUT, right_words=0)) == [None]
    assert reads(reply(right_words=29)) == [None]

    def counted(*losses):
        return [[lane_losses.get(lane, 0) << 16 for lane in range(30)] for lane_losses in losses]

    assert run_tb.judge_counters(plan, counted({20: 1}, {20: 2}))[0] == []
    # No loss counted, one loss too many, a loss on another lane, a failed
    # read, a missing reply and no replies at all.
    for bad in (counted({}, {}), counted({20: 1}, {20: 3}), counted({20: 1}, {20: 2, 19: 1}),
                [None] + counted({20: 2}), counted({20: 1}), None):
        assert run_tb.judge_counters(plan, bad)[0], bad
    # A read whose reply cannot arrive before the run ends.
    with pytest.raises(run_tb.CaseError):
        run_tb.counters_plan({"events": 1100, "lane_counters": [{"at": 1080}]}, 500)
