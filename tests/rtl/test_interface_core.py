import glob
import os

import pytest

from rtl_sim import ROOT, broken_copy, build_dir, icarus, passed

SOURCES = (["rtl/core/tm_core_regs.v", "rtl/core/tm_core.v", "rtl/core/tm_merger.v", "rtl/core/tm_merger_links.v",
            "rtl/core/tm_resolve.v", "rtl/core/tm_sort.v", "rtl/core/tm_mult18.v"]
           + sorted(glob.glob(os.path.join(ROOT, "rtl/core/tm_projection*.v")))
           + sorted(glob.glob(os.path.join(ROOT, "rtl/core/tm_finder*.v")))
           + ["tb/unit/interface/tb_interface_core.v"])
SOURCES = [os.path.relpath(os.path.join(ROOT, s), ROOT) for s in SOURCES]
TOP = "tb_interface_core"


def run(check, kind="coef", sources=SOURCES, name="interface_core"):
    return icarus(name, sources, TOP, plusargs=[f"check={check}", f"kind={kind}"], tag=f"{check}_{kind}")


@pytest.mark.parametrize("check,kind", [("level", "coef"), ("flags", "coef"), ("decode", "coef"),
                                        ("counters", "coef")])
def test_core_interface(check, kind):
    log = run(check, kind)
    assert passed(log, "tb_interface_core"), log[-3000:]


def test_flag_covers_merge_writes():
    log = run("flags", "merge")
    assert passed(log, "tb_interface_core"), log[-3000:]


def test_drop_count_follows_its_event():
    log = run("drops")
    assert passed(log, "tb_interface_core"), log[-3000:]


def test_core_control_has_no_aliases():
    log = run("alias")
    assert passed(log, "tb_interface_core"), log[-3000:]


# One fault per passing check that the check must catch.
BROKEN = {
    "level": ("rtl/core/tm_core_regs.v", "written_hold <= 8'd255;", "written_hold <= 8'd128;"),
    "flags": ("rtl/core/tm_core.v", "launch_table <= launch_table | table_written | (|geom_we) | (|coef_we);",
              "launch_table <= launch_table;"),
    "decode": ("rtl/core/tm_core_regs.v", "offset <= 12'h01F && offset[1:0] != 2'd3", "offset <= 12'h01F"),
    "counters": ("rtl/core/tm_core_regs.v", "if (counter_read && !walking && !pending_we) begin",
                 "if (counter_read) begin"),
}


@pytest.mark.parametrize("check", sorted(BROKEN))
def test_core_interface_catches_fault(check):
    path, old, new = BROKEN[check]
    sources = broken_copy(build_dir(f"interface_core_broken_{check}"), SOURCES, path, old, new)
    log = run(check, "coef", sources, f"interface_core_broken_{check}")
    assert "tb_interface_core" in log and not passed(log, "tb_interface_core"), log[-3000:]
