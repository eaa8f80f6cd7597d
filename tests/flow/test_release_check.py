"""The release condition over the seeds of one release run (scripts/release_check.py)"""
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import pnr_report  # noqa: E402
import release_check  # noqa: E402


def status(seed, clocks=True, crossing=0, hold=0):
    """A closure status as scripts/pnr_report.py writes it"""
    return {"seed": seed, "clocks_met": clocks, "crossing_status": crossing, "hold_status": hold,
            "misses": pnr_report.closure_misses(clocks, crossing, hold)}


def test_committed_and_one_other_close():
    # seed 1 misses a clock, as core 118.96 MHz on seed 1 of e2d2d17: the release still closes
    statuses = {3: status(3), 1: status(1, clocks=False), 2: status(2), 7: status(7)}
    assert release_check.release_failures(3, statuses) == []


def test_committed_seed_missing_a_clock_fails():
    statuses = {3: status(3, clocks=False), 1: status(1), 2: status(2), 7: status(7)}
    assert release_check.release_failures(3, statuses) == [
        "the committed seed 3 does not close: a clock misses its target"]


def test_committed_seed_without_hold_fails():
    statuses = {3: status(3, hold=None), 1: status(1)}
    assert release_check.release_failures(3, statuses) == [
        "the committed seed 3 does not close: check_hold.py did not run"]


def test_no_other_seed_closes_fails():
    statuses = {3: status(3), 1: status(1, clocks=False), 2: status(2, hold=1), 7: status(7, clocks=False)}
    assert release_check.release_failures(3, statuses) == [
        "no seed other than the committed one meets every clock, hold and crossing"]


def test_crossing_failure_on_any_seed_fails():
    # as seed 3 of a9d8532 (run BQ), but on a seed other than the committed one
    statuses = {3: status(3), 1: status(1), 2: status(2, crossing=1), 7: status(7)}
    assert release_check.release_failures(3, statuses) == ["seed 2 fails the crossing check (exit status 1)"]


def test_missing_or_wrong_status_fails():
    statuses = {3: status(3), 1: None, 2: status(7)}
    assert release_check.release_failures(3, statuses) == [
        "seed 1 has no readable closure status", "the closure status of seed 2 names seed 7",
        "no seed other than the committed one meets every clock, hold and crossing"]
    assert release_check.release_failures(3, {1: status(1), 2: status(2)})[0] == "the committed seed 3 was not run"


def test_read_status(tmp_path):
    good = tmp_path / "good.json"
    good.write_text(json.dumps(status(3)))
    assert release_check.read_status(str(good)) == status(3)
    assert release_check.read_status(str(tmp_path / "absent.json")) is None
    bad = tmp_path / "bad.json"
    bad.write_text('{"seed": 3, "clocks_met": true')
    assert release_check.read_status(str(bad)) is None
    short = tmp_path / "short.json"
    short.write_text(json.dumps({"seed": 3, "clocks_met": True}))
    assert release_check.read_status(str(short)) is None
