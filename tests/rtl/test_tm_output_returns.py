import pytest

from rtl_sim import icarus, passed

SOURCES = [
    "sim/primitives/CLKDIVF.v",
    "sim/primitives/ODDRX2F.v",
    "rtl/common/tm_crc16.v",
    "rtl/clock/tm_timeline.v",
    "rtl/output/tm_output.v",
    "tb/unit/output/tb_tm_output.v",
]
TOP = "tb_tm_output"

# Returns of E that land next to the start or the end of the frame period, and
# returns across its start, which put E later on the timeline. The testbench
# leaves out the launch and the frame of an event whose E is before that of
# the event before, as tm_launch and the Moves of E section do.
RETURNS = [(40, -40), (80, -80), (13, -13), (45, -40), (159, -80), (150, -40), (159, -1),
           (5, -40), (0, -1), (79, -80), (2, -80), (39, -40)]


@pytest.mark.parametrize("core_flag", [0, -1])
@pytest.mark.parametrize("e_pos,step", RETURNS)
def test_return_near_the_period_ends(e_pos, step, core_flag):
    log = icarus("tm_output_returns", SOURCES, TOP,
                 params={"E_POS": e_pos, "STEP_BITS": step, "WRAP": 1, "CORE_FLAG": core_flag},
                 plusargs=["seed=1"], tag=f"return_e{e_pos}_{step}_{core_flag}")
    assert passed(log, "tm_output"), log[-3000:]


@pytest.mark.parametrize("e_pos,step", [(40, -40), (5, -40)])
def test_return_with_the_flag_one_event_late_fails(e_pos, step):
    log = icarus("tm_output_returns", SOURCES, TOP,
                 params={"E_POS": e_pos, "STEP_BITS": step, "WRAP": 1, "FLAG_SHIFT": 1},
                 plusargs=["seed=1"], tag=f"return_e{e_pos}_{step}_late_flag")
    assert not passed(log, "tm_output") and "FAIL event" in log, log[-3000:]
