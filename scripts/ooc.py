#!/usr/bin/env python3
"""Out-of-context synthesis, placement and timing of one unit."""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import flow  # noqa: E402


def run(cmd, log):
    with open(log, "w") as f:
        proc = subprocess.run(cmd, stdout=f, stderr=subprocess.STDOUT)
    if proc.returncode != 0:
        sys.exit(f"ooc: {cmd[0]} failed, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--freq", type=float, required=True, help="target in MHz")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--include", action="append", default=["rtl/core", "rtl/common"])
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    synthesized = os.path.join(args.out, "yosys.json")
    netlist = os.path.join(args.out, f"{args.top}.json")
    defines = " ".join(f"-D{d}" for d in args.define)
    includes = " ".join(f"-I{i}" for i in args.include)
    script = os.path.join(args.out, "run.ys")
    with open(script, "w") as f:
        f.write(f"read_verilog {defines} {includes} {' '.join(args.sources)}\n")
        f.write(flow.synth_commands(args.top, os.path.abspath(args.out)))
    run(["yosys", "-q", "-l", os.path.join(args.out, "yosys.log"), "-s", script],
        os.path.join(args.out, "yosys.out"))
    run([sys.executable, os.path.join(ROOT, "scripts", "tidy_netlist.py"), synthesized, "--top", args.top,
         "--out", netlist], os.path.join(args.out, "tidy.out"))

    report = os.path.join(args.out, "timing.json")
    run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
         "--out-of-context", "--placer", "static", "--seed", str(args.seed),
         "--freq", str(args.freq), "--json", netlist, "--report", report,
         "--log", os.path.join(args.out, "nextpnr.log")],
        os.path.join(args.out, "nextpnr.out"))

    with open(report) as f:
        data = json.load(f)
    util = data["utilization"]
    cells = {k: v["used"] for k, v in util.items() if v["used"]}
    print(f"unit {args.top} seed {args.seed} target {args.freq} MHz")
    for clock, fmax in data["fmax"].items():
        print(f"clock {clock}: achieved {fmax['achieved']:.1f} MHz, constraint {fmax['constraint']:.1f} MHz")
    print("cells " + " ".join(f"{k}={v}" for k, v in sorted(cells.items())))
    with open(os.path.join(args.out, "yosys.log")) as f:
        luts = re.findall(r"(\d+)\s+LUT4\b", f.read())
    if luts:
        print(f"LUT4 {luts[-1]}")
    if not data["fmax"]:
        sys.exit("ooc: no clock in the timing report")
    worst = min(v["achieved"] for v in data["fmax"].values())
    sys.exit(0 if worst >= args.freq else 1)


if __name__ == "__main__":
    main()
