import glob

import pytest

from rtl_sim import icarus, passed, verilator

SOURCES = sorted(glob.glob("sim/primitives/*.v")) + [
    "rtl/common/tm_sync.v",
    "rtl/common/tm_reset_sync.v",
    "rtl/clock/tm_clocking.v",
    "rtl/clock/tm_phase_detect.v",
    "rtl/clock/tm_ref_monitor.v",
    "rtl/clock/tm_timeline.v",
    "tb/unit/clock/tb_tm_clocking.v",
]
TOP = "tb_tm_clocking"


def plusargs(seed):
    return [f"seed={seed}", "pll_lock_cycles=20"]


def test_relocks_icarus():
    log = icarus("tm_clocking", SOURCES, TOP, plusargs=plusargs(3))
    assert passed(log, "tm_clocking"), log[-3000:]


# left PLL input delays in each of the three accepted skip differences and one folded back by 5 ns
@pytest.mark.parametrize("delay_ps", [1000, 5000, 7400])
def test_left_delays_icarus(delay_ps):
    log = icarus("tm_clocking", SOURCES, TOP, params={"LEFT_DELAY_PS": delay_ps}, plusargs=plusargs(3),
                 tag=f"delay{delay_ps}")
    assert passed(log, "tm_clocking"), log[-3000:]


# ALIGNMENT
# 24 left PLL input delays across the 10 ns lane period, and both sides of the
# skip difference boundary at 5 ns
ALIGN_DELAYS = [417 * step for step in range(24)] + [4900, 5100]


def align_params(delay_ps, **extra):
    return dict({"LEFT_DELAY_PS": delay_ps}, **extra)


@pytest.mark.parametrize("delay_ps", ALIGN_DELAYS)
def test_alignment_from_every_offset(delay_ps):
    log = icarus("tm_clocking", SOURCES, TOP, params=align_params(delay_ps), plusargs=plusargs(3),
                 tag=f"align{delay_ps}")
    assert passed(log, "tm_clocking"), log[-3000:]


# no simulation can check the PHASEDIR coding, so both must work
@pytest.mark.parametrize("delay_ps", [0, 1668, 3336, 5004, 6672, 8340])
def test_alignment_with_reversed_direction(delay_ps):
    log = icarus("tm_clocking", SOURCES, TOP, params=align_params(delay_ps, REVERSE=1), plusargs=plusargs(3),
                 tag=f"reverse{delay_ps}")
    assert passed(log, "tm_clocking"), log[-3000:]


@pytest.mark.parametrize("delay_ps", [1251, 4587, 7506])
def test_alignment_with_jitter(delay_ps):
    log = icarus("tm_clocking", SOURCES, TOP, params=align_params(delay_ps, JITTER_PS=30), plusargs=plusargs(3),
                 tag=f"jitter{delay_ps}")
    assert passed(log, "tm_clocking"), log[-3000:]


def test_unequal_launch_delays_fail():
    # the band centre moves by half the difference, 450 ps here
    log = icarus("tm_clocking", SOURCES, TOP, params=align_params(3500, LAUNCH_LEFT_PS=1500), plusargs=plusargs(3),
                 tag="launch_unequal")
    assert not passed(log, "tm_clocking"), log[-3000:]
    assert "FAIL left lane clock more than" in log


def test_narrow_band_limit_fails():
    # a band wider than the step limit ends in the alignment fault
    log = icarus("tm_clocking", SOURCES, TOP, params=align_params(3500, LAUNCH_LEFT_PS=1500, LAUNCH_RIGHT_PS=1500),
                 plusargs=plusargs(3), tag="band_limit")
    assert not passed(log, "tm_clocking"), log[-3000:]
    assert "FAIL alignment fault" in log


@pytest.mark.parametrize("seed", [1, 3, 7, 11])
def test_relocks_verilator(seed):
    log = verilator("tm_clocking", SOURCES, TOP, plusargs=plusargs(seed), tag=f"vl_seed{seed}")
    assert passed(log, "tm_clocking"), log[-3000:]


def test_unchecked_left_phase_fails():
    # accepting every skip difference lets the left divider come up in either phase
    log = icarus("tm_clocking", SOURCES, TOP, params={"LEFT_ACCEPT": "6'b111111"},
                 plusargs=plusargs(3), tag="accept_all")
    assert not passed(log, "tm_clocking"), log[-3000:]
    assert "FAIL timeline relation changed" in log


def test_phase_check_waits_for_ref_good():
    # eight monitor windows take longer than both PLL locks
    log = icarus("tm_clocking", SOURCES, TOP, params={"REF_GOOD": 8}, plusargs=plusargs(3), tag="ref_good8")
    assert passed(log, "tm_clocking"), log[-3000:]


def test_core_reset_with_running_clock_fails():
    log = icarus("tm_clocking", SOURCES, TOP, params={"NO_GATE": 1}, plusargs=plusargs(3), tag="no_gate")
    assert not passed(log, "tm_clocking"), log[-3000:]
    assert "FAIL core reset rose" in log


MONITOR_SOURCES = ["rtl/common/tm_sync.v", "rtl/clock/tm_ref_monitor.v", "tb/unit/clock/tb_tm_ref_monitor.v"]


# the monitor samples the reference pin at 8 ns, so each half period must be longer than that
@pytest.mark.parametrize("high_ps", [8500, 12500, 16500])
def test_reference_monitor_counts_every_edge(high_ps):
    log = icarus("tm_ref_monitor", MONITOR_SOURCES, "tb_tm_ref_monitor", params={"REF_HIGH_PS": high_ps},
                 tag=f"high{high_ps}")
    assert passed(log, "tm_ref_monitor"), log[-3000:]
    assert "reference loss seen" in log


@pytest.mark.parametrize("period_ps,high_ps", [(26000, 13000), (24000, 12000), (25000, 7000)])
def test_reference_monitor_rejects_a_bad_reference(period_ps, high_ps):
    # 4% off in frequency, or high for less than a system period
    log = icarus("tm_ref_monitor", MONITOR_SOURCES, "tb_tm_ref_monitor",
                 params={"REF_PERIOD_PS": period_ps, "REF_HIGH_PS": high_ps}, tag=f"bad{period_ps}_{high_ps}")
    assert not passed(log, "tm_ref_monitor"), log[-3000:]
    assert "not good after six windows" in log


DETECT_SOURCES = ["tb/unit/clock/tb_grid_detect.v", "rtl/clock/tm_phase_detect.v"]


def test_grid_detector_bands():
    log = icarus("tm_grid_detect", DETECT_SOURCES, "tb_grid_detect")
    assert passed(log, "tm_grid_detect"), log[-3000:]


def test_grid_detector_wrong_delay_fails():
    log = icarus("tm_grid_detect", DETECT_SOURCES, "tb_grid_detect", params={"EXPECT_LEFT_PS": 300}, tag="wrong")
    assert not passed(log, "tm_grid_detect"), log[-3000:]
