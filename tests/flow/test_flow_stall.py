import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import flow  # noqa: E402


def test_silent_tool_is_stopped(tmp_path, monkeypatch):
    monkeypatch.setattr(flow, "STALL_SECONDS", 10)
    log = str(tmp_path / "silent.out")
    with pytest.raises(SystemExit, match="wrote nothing to .* for 10 s and was stopped"):
        flow.run(["sh", "-c", "echo placing; sleep 60; echo done"], log)


def test_tool_that_keeps_writing_runs_to_its_end(tmp_path, monkeypatch):
    monkeypatch.setattr(flow, "STALL_SECONDS", 10)
    log = str(tmp_path / "busy.out")
    flow.run(["sh", "-c", "for i in 1 2 3 4 5 6 7 8; do echo $i; sleep 3; done"], log)
    with open(log) as f:
        assert f.read().split() == [str(i) for i in range(1, 9)]


def test_report_of_an_unfinished_seed_starts_nothing(tmp_path, monkeypatch):
    monkeypatch.setattr(flow, "BUILD", str(tmp_path))
    monkeypatch.setattr(flow, "run", lambda *args: pytest.fail("a tool was started"))
    with pytest.raises(SystemExit, match="no finished synthesis"):
        flow.pnr(3, start=False)

    # a synthesis that finished, and a seed folder left by a stopped run
    synth_out, cached = flow.stage_dir("synth", flow.digest(
        flow.design_inputs() + ["flow/synth.ys", "flow/carry_map.v", "scripts/tidy_netlist.py"],
        flow.tool_version("yosys")))
    os.makedirs(synth_out)
    open(os.path.join(synth_out, "done"), "w").close()
    os.makedirs(tmp_path / "pnr-s3-stopped")
    with pytest.raises(SystemExit, match="seed 3 has no finished run"):
        flow.pnr(3, start=False)
