import os

import pytest

from rtl_sim import ROOT, build_dir, icarus, passed

SOURCES = ["rtl/eth/tm_mdio.v", "rtl/eth/tm_sys_sync.v", "tb/unit/eth/tb_tm_mdio.v"]
CASES = ["frames", "reset", "random"]

# The release at the end of a frame is checked on its own, below.
END_RELEASE = ("FAIL mdio released at", "FAIL count end_release")


def run(case, tag, sources=SOURCES, name="tm_mdio", plusargs=()):
    return icarus(name, sources, "tb_tm_mdio", plusargs=[f"case={case}"] + list(plusargs), tag=tag)


def other_failures(log):
    return [line for line in log.splitlines()
            if line.startswith("FAIL") and not line.startswith(END_RELEASE + ("FAIL tm_mdio case",))]


def finished(log):
    return any(line.startswith(("PASS tm_mdio case", "FAIL tm_mdio case")) for line in log.splitlines())


@pytest.mark.parametrize("case", CASES)
def test_mdio(case):
    log = run(case, case)
    assert finished(log) and not other_failures(log), log[-3000:]


def run_finished(case, tag, plusargs=()):
    log = run(case, tag, plusargs=plusargs)
    if not finished(log):
        raise RuntimeError(log[-3000:])
    return log


@pytest.mark.parametrize("case", CASES)
def test_mdio_release_on_falling_edge(case):
    log = run_finished(case, case + "_strict")
    assert passed(log, "tm_mdio"), log[-3000:]


@pytest.mark.xfail(strict=True, raises=AssertionError,
                   reason="a PHY keeps a frame cut by the system reset and completes it from the next preamble")
def test_mdio_reset_with_phy_state():
    log = run_finished("reset", "reset_phy_state", plusargs=["phy_keeps_state"])
    assert not other_failures(log), log[-3000:]


# BROKEN COPIES

FAULTS = {
    # the master still drives the first turnaround bit of a read
    "turnaround": ("frames", [("bit_index >= 7'd46", "bit_index >= 7'd47")], "FAIL count contention"),
    # read bits taken from the pin at the rising edge instead of through the synchronizer
    "sample_edge": ("frames", [("{read_data[14:0], mdio_sync}", "{read_data[14:0], mdio_in}")],
                    "FAIL count read_value"),
    # the bit counter cleared at the end of a frame instead of at the load
    "index_at_end": ("reset", [("            bit_index <= 7'd0;\n", ""),
                               ("bit_index <= bit_index + 7'd1;",
                                "bit_index <= bit_index == 7'd63 ? 7'd0 : bit_index + 7'd1;"),
                               ("    // FRAME\n", "    // FRAME\n    initial bit_index = 7'd0;\n")],
                     "FAIL count frame"),
}


@pytest.mark.parametrize("name", sorted(FAULTS))
def test_broken_mdio_is_caught(name):
    case, edits, expected = FAULTS[name]
    out = build_dir(f"tm_mdio/broken_{name}")
    with open(os.path.join(ROOT, SOURCES[0])) as f:
        text = f.read()
    for old, new in edits:
        assert text.count(old) == 1, f"the fault no longer matches {SOURCES[0]}: {old!r}"
        text = text.replace(old, new)
    broken = os.path.join(out, os.path.basename(SOURCES[0]))
    with open(broken, "w") as f:
        f.write(text)
    sources = [os.path.relpath(broken, ROOT)] + SOURCES[1:]
    log = run(case, name, sources, f"tm_mdio/broken_{name}")
    assert finished(log) and not passed(log, "tm_mdio"), log[-3000:]
    assert any(line.startswith(expected) for line in log.splitlines()), log[-3000:]
