import pytest

from rtl_sim import icarus, passed, verilator

SOURCES = [
    "sim/primitives/CLKDIVF.v",
    "sim/primitives/ODDRX2F.v",
    "rtl/common/tm_crc16.v",
    "rtl/clock/tm_timeline.v",
    "rtl/output/tm_output.v",
    "tb/unit/output/tb_tm_output.v",
]
TOP = "tb_tm_output"


# every residual, both sides of the frame carry at e_pos 79 and 95, and the last positions
@pytest.mark.parametrize("e_pos", [0, 1, 2, 3, 37, 78, 79, 94, 95, 117, 156, 159])
def test_placement_icarus(e_pos):
    log = icarus("tm_output", SOURCES, TOP, params={"E_POS": e_pos}, plusargs=["seed=1"],
                 tag=f"e{e_pos}")
    assert passed(log, "tm_output"), log[-3000:]


# a step of E inside one group, where the residual changes between two frames back to back
@pytest.mark.parametrize("e_pos,step", [(136, 2), (136, 1), (2, 1)])
def test_step_inside_group_icarus(e_pos, step):
    log = icarus("tm_output", SOURCES, TOP, params={"E_POS": e_pos, "STEP_BITS": step}, plusargs=["seed=1"],
                 tag=f"e{e_pos}_step{step}")
    assert passed(log, "tm_output"), log[-3000:]


@pytest.mark.parametrize("e_pos", [2, 95])
def test_placement_verilator(e_pos):
    log = verilator("tm_output", SOURCES, TOP, params={"E_POS": e_pos}, plusargs=["seed=1"],
                    tag=f"vl_e{e_pos}")
    assert passed(log, "tm_output"), log[-3000:]


# the summary spacing at the core's own write time, for every E without a step
@pytest.mark.parametrize("e_pos", range(160))
def test_summary_spacing_icarus(e_pos):
    log = icarus("tm_output", SOURCES, TOP, params={"E_POS": e_pos, "STEP_BITS": 0}, plusargs=["seed=1"],
                 tag=f"spacing_e{e_pos}")
    assert passed(log, "tm_output"), log[-3000:]
    assert "SPACING" in log, log[-3000:]


def test_summary_one_cycle_late_fails():
    log = icarus("tm_output", SOURCES, TOP, params={"E_POS": 10, "STEP_BITS": 0, "WRITE_CYCLES": 101},
                 plusargs=["seed=1"], tag="spacing_late")
    assert not passed(log, "tm_output"), log[-3000:]
    assert "summaries captured less than 16667 ps" in log


def test_model_one_bit_late_fails():
    log = icarus("tm_output", SOURCES, TOP, params={"E_POS": 37, "PLACE_BIAS": 1},
                 plusargs=["seed=1"], tag="bias")
    assert not passed(log, "tm_output"), log[-3000:]
    assert "no frame at E + 400" in log


# E moves at right slot 37 before STEP_EVENT, forward and back, and the first frame at the
# new E must carry the latency-step flag while every frame stays at its own E + 400. The
# core's own step bit is put on the first event at the new E or on the one before.
@pytest.mark.parametrize("core_flag", [0, -1])
@pytest.mark.parametrize("e_pos,step", [(37, 2), (37, 8), (37, 40), (110, 40), (100, -2), (100, -8),
                                        (100, -40), (100, -80), (60, -80), (140, 79)])
def test_latency_step_icarus(e_pos, step, core_flag):
    log = icarus("tm_output", SOURCES, TOP,
                 params={"E_POS": e_pos, "STEP_BITS": step, "WRAP": 1, "CORE_FLAG": core_flag},
                 plusargs=["seed=1"], tag=f"step_e{e_pos}_{step}_{core_flag}")
    assert passed(log, "tm_output"), log[-3000:]


# a backward step across slot 0 of the frame period
def test_latency_step_back_across_period_icarus():
    log = icarus("tm_output", SOURCES, TOP, params={"E_POS": 3, "STEP_BITS": -8, "WRAP": 1},
                 plusargs=["seed=1"], tag="step_e3_wrap")
    assert passed(log, "tm_output"), log[-3000:]


def test_frame_where_none_is_expected_fails():
    log = icarus("tm_output", SOURCES, TOP, params={"E_POS": 37, "STEP_BITS": 8, "UNSENT": 16},
                 plusargs=["seed=1"], tag="unsent")
    assert not passed(log, "tm_output"), log[-3000:]
    assert "bits outside the expected frames are not idle" in log


def test_step_flag_one_event_late_fails():
    log = icarus("tm_output", SOURCES, TOP, params={"E_POS": 37, "STEP_BITS": 8, "FLAG_SHIFT": 1},
                 plusargs=["seed=1"], tag="flag_shift")
    assert not passed(log, "tm_output"), log[-3000:]
    assert "FAIL event 14: no frame at E + 400" in log


# A forward step across the end of the frame period numbers the next event two higher, so the
# halves of the track words follow the launches and not the event number.
@pytest.mark.parametrize("e_pos,step", [(159, 3), (150, 20)])
def test_latency_step_across_period_end_icarus(e_pos, step):
    log = icarus("tm_output", SOURCES, TOP, params={"E_POS": e_pos, "STEP_BITS": step, "WRAP": 1},
                 plusargs=["seed=1"], tag=f"step_e{e_pos}_{step}")
    assert passed(log, "tm_output"), log[-3000:]


# The other cases put every event's track words into the half that its number does not
# select. Here they are in step with the numbers.
def test_payload_half_with_number_icarus():
    log = icarus("tm_output", SOURCES, TOP, params={"E_POS": 37, "HALF_PHASE": 1}, plusargs=["seed=1"],
                 tag="half_phase")
    assert passed(log, "tm_output"), log[-3000:]


def test_payload_half_by_number_fails():
    log = icarus("tm_output", SOURCES, TOP, params={"E_POS": 37, "META_HALF_BY_NUMBER": 1},
                 plusargs=["seed=1"], tag="half_by_number")
    assert not passed(log, "tm_output"), log[-3000:]
    assert "no frame at E + 400" in log
