import os

from rtl_sim import ROOT, build_dir, icarus, passed, verilator

SOURCES = ["rtl/eth/tm_sys_sync.v", "rtl/spy/tm_spy.v", "tb/unit/spy/tb_tm_spy.v"]


def test_freeze_icarus():
    log = icarus("tm_spy", SOURCES, "tb_tm_spy", params={"SEED": 1, "ROUNDS": 8, "ALL_LANES": 0}, tag="seed1")
    assert passed(log, "tm_spy"), log[-3000:]


def test_freeze_verilator():
    log = verilator("tm_spy", SOURCES, "tb_tm_spy", params={"SEED": 3, "ROUNDS": 40})
    assert passed(log, "tm_spy"), log[-3000:]


def test_torn_event_is_caught():
    """The spy check fails on a copy of tm_spy that takes the freeze in mid-event."""
    out = build_dir("tm_spy/broken")
    with open(os.path.join(ROOT, "rtl/spy/tm_spy.v")) as f:
        text = f.read()
    old = "wire skip     = boundary ? freeze_lane : hold;"
    assert old in text
    broken = os.path.join(out, "tm_spy.v")
    with open(broken, "w") as f:
        f.write(text.replace(old, "wire skip     = freeze_lane;"))
    sources = [SOURCES[0], os.path.relpath(broken, ROOT), SOURCES[2]]
    log = icarus("tm_spy/broken", sources, "tb_tm_spy", params={"ROUNDS": 6, "ALL_LANES": 0}, tag="broken")
    assert "tm_spy" in log and not passed(log, "tm_spy"), log[-3000:]
