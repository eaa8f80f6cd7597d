import pytest

from rtl_sim import icarus, passed

SOURCES = ["rtl/clock/tm_launch.v", "tb/unit/clock/tb_tm_launch.v"]
TOP = "tb_tm_launch"


def test_launch_every_position():
    log = icarus("tm_launch", SOURCES, TOP)
    assert passed(log, "tm_launch"), log[-3000:]


def test_core_a_cycle_early_fails():
    # a core timeline one cycle earlier than the one tm_launch assumes
    log = icarus("tm_launch", SOURCES, TOP, params={"CORE_OFFSET_PS": -6666}, tag="early")
    assert not passed(log, "tm_launch"), log[-3000:]


STEP_SOURCES = ["rtl/clock/tm_launch.v", "tb/unit/clock/tb_tm_launch_steps.v"]
STEP_TOP = "tb_tm_launch_steps"


# every E with steps of +2, +8, +40, +79, -2, -8, -40 and -80 bits, E moving at right slot 37,
# once with the 20 ns crossing bound added to its route
@pytest.mark.parametrize("delay_ps", [0, 20000])
def test_launch_steps(delay_ps):
    log = icarus("tm_launch", STEP_SOURCES, STEP_TOP, params={"MOVE_DELAY_PS": delay_ps}, tag=f"steps_{delay_ps}")
    assert passed(log, "tm_launch"), log[-3000:]
    assert "launches at least 48 core cycles apart" in log, log[-3000:]


def test_launch_steps_move_after_the_take_fails():
    # E arriving after core slot 4 of the next event must be caught as a launch at the old E
    log = icarus("tm_launch", STEP_SOURCES, STEP_TOP, params={"MOVE_DELAY_PS": 75000}, tag="steps_late")
    assert not passed(log, "tm_launch"), log[-3000:]
    assert "FAIL E" in log


def test_launch_spacing_check_fails():
    # the closest launches are a frame apart, so a 49-cycle rule must fail
    log = icarus("tm_launch", STEP_SOURCES, STEP_TOP, params={"MIN_SPACING": 49}, tag="steps_spacing")
    assert not passed(log, "tm_launch"), log[-3000:]
    assert "core cycles apart" in log
