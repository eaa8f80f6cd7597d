import os
import random
import re

import pytest

from model.frame import build_frame, pack_header
from rtl_sim import ROOT, broken_copy, build_dir, icarus, passed, verilator

SOURCES = ["tb/unit/lane/tb_tm_lane_rx.v", "sim/primitives/DELAYF.v", "sim/primitives/IDDRX2F.v",
           "rtl/lane/tm_lane_rx.v", "rtl/lane/tm_lane_align.v", "rtl/common/tm_crc16.v"]


def frame_file(tag, frames=1200, seed=1):
    # every test writes its own file, because the tests run in parallel
    path = os.path.join(build_dir("tm_lane_rx"), f"frames_{tag}.mem")
    rng = random.Random(seed)
    with open(path + ".tmp", "w") as f:
        for n in range(frames):
            count = n % 5
            words = [rng.getrandbits(32) for _ in range(count)]
            header = pack_header(count, n % 32, rng.getrandbits(2))
            f.write(f"{build_frame(header, words):040x}\n")
    os.replace(path + ".tmp", path)
    return os.path.relpath(path, ROOT)


def run(tag, sources=SOURCES, folder=None, **settings):
    frames = max(1200, settings.get("frames", 0))
    args = [f"frames_file={frame_file(tag, frames)}"] + [f"{key}={value}" for key, value in settings.items()]
    return icarus("tm_lane_rx", sources, "tb_tm_lane_rx", plusargs=args, tag=tag, folder=folder)


def alignment(log):
    found = re.search(r"^aligned at frame (\d+), tap (\d+), edge (\d+), scans (\d+), frame_pos (\d+)$", log, re.M)
    assert found, log[-3000:]
    return dict(zip(("frame", "tap", "edge", "scans", "frame_pos"), map(int, found.groups())))


CASES = {
    # centred eye, one corrupted frame, events numbered against E
    "centred": dict(phase_ps=1700, frames=500, bad_frame=300, max_lost=1, use_e=1),
    # eye centres at taps 14 and 114 and a 2 ns drift towards the near end of the taps
    "edge_drift": dict(phase_ps=910, frames=1100, drift_ps=2000, drift_frames=600,
                       want_wrap=1, max_lost=60),
    # lane reset in the middle of a frame, then a new alignment at the same frame end
    "reset": dict(phase_ps=1700, frames=800, reset_frame=350),
    # edge jitter of 200 ps with a 1 ns drift
    "jitter_drift": dict(phase_ps=300, frames=700, jitter_ps=200, drift_ps=1000,
                         drift_frames=200, max_lost=40),
}


@pytest.mark.parametrize("case", sorted(CASES))
def test_lane_rx(case):
    log = run(case, **CASES[case])
    assert passed(log, "tm_lane_rx"), log


@pytest.mark.parametrize("phase", [0, 500, 1000, 1500, 2000])
def test_lane_rx_phase(phase):
    log = run(f"phase_{phase}", phase_ps=phase, jitter_ps=150, frames=450)
    assert passed(log, "tm_lane_rx"), log


def test_lane_rx_verilator():
    args = [f"frames_file={frame_file('verilator')}"] + [f"{key}={value}"
                                                        for key, value in CASES["edge_drift"].items()]
    log = verilator("tm_lane_rx", SOURCES, "tb_tm_lane_rx", plusargs=args)
    assert passed(log, "tm_lane_rx"), log


def test_early_probe_move_is_reported():
    # A receiver built for one lane cycle more of sampler latency starts every delay move a cycle
    # early, so each move reaches into the frame before it and no frame is whole at the probe tap.
    args = [f"frames_file={frame_file('early_move')}", "phase_ps=1700", "frames=400"]
    log = icarus("tm_lane_rx", SOURCES, "tb_tm_lane_rx", params={"IDDR_LATENCY": 3}, plusargs=args,
                 tag="early_move")
    assert any(line.startswith("FAIL probe at frame") for line in log.splitlines()), log
    assert not passed(log, "tm_lane_rx"), log


def test_missing_wrap_is_reported():
    log = run("no_wrap", phase_ps=1700, frames=400, want_wrap=1)
    assert "FAIL no delay wrap" in log and not passed(log, "tm_lane_rx"), log


# LATE SENDER
# A sender that starts while the receiver scans shows good taps only past
# its bit edge, and the scan sees no edge. The lane must scan again and
# align at the frame_pos of a lane of the same phase that was there from
# power-up. At phase 500 the lone scan would centre at tap 64 one bit early.
@pytest.mark.parametrize("phase, start", [(500, 300), (500, 350), (1700, 150)])
def test_late_sender_aligns_at_a_bit_edge(phase, start):
    first = run(f"from_start_{phase}_{start}", phase_ps=phase, frames=500)
    assert passed(first, "tm_lane_rx"), first[-3000:]
    log = run(f"late_{phase}_{start}", phase_ps=phase, frames=start + 900, start_frame=start, align_limit=start + 600,
              want_edge=1, want_pos=alignment(first)["frame_pos"])
    assert passed(log, "tm_lane_rx"), log[-3000:]


# SMALL TAPS
# With 20 ps taps the 124 scanned taps span just under one bit period. At
# phase 0 the bit edge lies at tap 2 and 127, so the taps next to it fail
# under jitter and every good tap shows the same position. The scan is
# repeated once and the lane then centres at tap 64.
def test_small_taps_without_an_edge_align_after_one_repeat():
    folder = build_dir("tm_lane_rx_small_taps")
    sources = broken_copy(folder, SOURCES, "sim/primitives/DELAYF.v", "localparam integer TAP_PS = 25;",
                          "localparam integer TAP_PS = 20;")
    log = run("small_taps", sources=sources, folder=folder, phase_ps=0, jitter_ps=150, frames=900, align_limit=600,
              want_edge=0, want_tap=64, want_scans=2)
    assert passed(log, "tm_lane_rx"), log[-3000:]
