import os

import pytest

from rtl_sim import ROOT, build_dir, icarus, passed

SOURCES = ["tb/unit/lane/tb_tm_input_end_returns.v", "rtl/lane/tm_input_end.v"]
TOP = "tb_tm_input_end_returns"


def test_returns_holds_resets_and_slot_zero():
    log = icarus("tm_input_end_returns", SOURCES, TOP)
    assert passed(log, "tm_input_end"), log


# BROKEN COPIES
# Each replaces text of tm_input_end.v that must occur exactly once.
FAULTS = {
    # STEP_COUNT kept at a return
    "step_count_kept": ("e_return <= 1'b1;\n                    e_latch_toggle <= ~e_latch_toggle;\n"
                        "                    step_count <= 16'd0;\n",
                        "e_return <= 1'b1;\n                    e_latch_toggle <= ~e_latch_toggle;\n",
                        "FAIL step count after the first return"),
    # the wait goes on while the latest end is back at E
    "wait_not_cleared": ("            end else begin\n                below <= {RETURN_BITS{1'b0}};\n            end\n",
                         "            end\n",
                         "FAIL E while lane 8 is down"),
    # E held for RETURN_FRAMES although every lane is aligned
    "return_always_held": ("if (all_ready || below == RETURN_LAST) begin\n", "if (below == RETURN_LAST) begin\n",
                           "FAIL E after lane 20 moved back"),
    # E returns at once although an END_ENABLE lane is down
    "return_never_held": ("if (all_ready || below == RETURN_LAST) begin\n", "if (1'b1) begin\n",
                          "FAIL E held for lane 4"),
    # the latch toggle kept through a reset
    "toggle_kept_in_reset": ("            e_latch_toggle <= 1'b0;\n            e_step_toggle <= 1'b0;\n",
                             "            e_step_toggle <= 1'b0;\n",
                             "FAIL latch toggle in the reset"),
}


@pytest.mark.parametrize("name", sorted(FAULTS))
def test_broken_copy_fails(name):
    old, new, message = FAULTS[name]
    with open(os.path.join(ROOT, "rtl/lane/tm_input_end.v")) as handle:
        text = handle.read()
    assert text.count(old) == 1, name
    folder = build_dir(f"tm_input_end_returns_{name}")
    copy = os.path.join(folder, "tm_input_end.v")
    with open(copy, "w") as handle:
        handle.write(text.replace(old, new))
    log = icarus("tm_input_end_returns", [SOURCES[0], os.path.relpath(copy, ROOT)], TOP, tag=name, folder=folder)
    assert message in log and not passed(log, "tm_input_end"), log
