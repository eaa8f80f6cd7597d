#!/usr/bin/env python3
"""Release condition over the seeds of one `make release`.

The specification's closure rule: the committed seed and at least one other
seed meet every clock and hold, and the crossing check passes on every
reported seed. Each seed's verdict is read from the closure file that
scripts/pnr_report.py writes into the seed's finished run folder. A seed
without a finished run or without a readable closure file fails the release.
"""
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow  # noqa: E402
import pnr_report  # noqa: E402

KEYS = ("seed", "clocks_met", "crossing_status", "hold_status", "misses")


def read_status(path):
    """The closure file of one run, or None when it is missing or malformed"""
    try:
        with open(path) as f:
            status = json.load(f)
    except (OSError, ValueError):
        return None
    if not isinstance(status, dict) or any(k not in status for k in KEYS):
        return None
    return status


def closes(status):
    """The run's own rule (pnr_report.closure_misses) on the stored fields, and no stored miss"""
    return (status["misses"] == [] and
            not pnr_report.closure_misses(status["clocks_met"] is True, status["crossing_status"], status["hold_status"]))


def release_failures(committed, statuses):
    """Why the release does not close; statuses maps each seed to its closure status or None"""
    failures = []
    if committed not in statuses:
        failures.append(f"the committed seed {committed} was not run")
    for seed, status in statuses.items():
        if status is None:
            failures.append(f"seed {seed} has no readable closure status")
        elif status["seed"] != seed:
            failures.append(f"the closure status of seed {seed} names seed {status['seed']}")
        elif status["crossing_status"] != 0:
            failures.append(f"seed {seed} fails the crossing check (exit status {status['crossing_status']})")
    known = {s: st for s, st in statuses.items() if st is not None and st["seed"] == s}
    if committed in known and not closes(known[committed]):
        failures.append(f"the committed seed {committed} does not close: {', '.join(known[committed]['misses'])}")
    others = [s for s, st in known.items() if s != committed and closes(st)]
    if not others:
        failures.append("no seed other than the committed one meets every clock, hold and crossing")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", type=int, required=True)
    parser.add_argument("--seeds", type=int, nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=1, help="as given to the seeds' runs")
    args = parser.parse_args()
    statuses = {}
    for seed in args.seeds:
        out = flow.pnr(seed, threads=args.threads, start=False)
        statuses[seed] = read_status(os.path.join(out, pnr_report.CLOSURE_FILE))
        st = statuses[seed]
        verdict = "no closure status" if st is None else ("closes" if closes(st) else "; ".join(st["misses"]))
        print(f"release_check: seed {seed}: {verdict}")
    failures = release_failures(args.committed, statuses)
    if failures:
        sys.exit("release_check: FAIL: " + "; ".join(failures))
    print(f"release_check: PASS: seed {args.committed} and seeds "
          f"{', '.join(str(s) for s in args.seeds if s != args.committed and closes(statuses[s]))} meet every clock, "
          "hold and crossing, and every seed passes the crossing check")


if __name__ == "__main__":
    main()
