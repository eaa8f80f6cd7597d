#!/usr/bin/env python3
"""Run record of one full-device place and route."""
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flow  # noqa: E402

CELLS = [("TRELLIS_COMB", "LUT4 and carry"), ("TRELLIS_FF", "FF"), ("DP16KD", "EBR"),
         ("MULT18X18D", "MULT18X18D"), ("EHXPLLL", "PLL"), ("TRELLIS_IO", "I/O")]


# Clock root in the SDF of each clock that nextpnr names
SDF_ROOTS = {
    "core_clk": "clocks.reference_pll/CLKOS",
    "clocks.core_clk_free": "clocks.reference_pll/CLKOS",
    "$glbnet$left_clk": "clocks.left_divider/CDIVX",
    "$glbnet$right_clk": "clocks.right_divider/CDIVX",
    "$glbnet$sys_clk": "clocks.system_pll/CLKOP",
    "$glbnet$rgmii_rxc$TRELLIS_IO_IN": "rgmii_rxc$tr_io/O",
}


def commit():
    out = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, cwd=flow.ROOT)
    dirty = subprocess.run(["git", "status", "--porcelain", "rtl", "constraints", "flow"],
                           capture_output=True, text=True, cwd=flow.ROOT).stdout.strip()
    return out.stdout.strip() + (" with uncommitted RTL changes" if dirty else "")


def llc_pll_input(report, routed):
    module = next(m for m in routed["modules"].values() if m.get("attributes", {}).get("top"))
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        if cell["type"] == "EHXPLLL" and bel.endswith("EHXPLL_LL"):
            for net in report.get("detailed_net_timings", []):
                for end in net["endpoints"]:
                    if end["cell"] == name and end["port"] == "CLKI":
                        return name, bel, net["net"], end["delay"]
            return name, bel, input_net(module, cell.get("connections", {}).get("CLKI", [])), None
    return None


def input_net(module, bits):
    for net, data in sorted(module["netnames"].items()):
        if bits and data["bits"] == bits:
            return net
    return None


PATH_TOTALS = re.compile(r"Info:\s+[\d.]+ ns logic, [\d.]+ ns routing")


def clock_targets(log):
    return flow.clock_targets(log)


# The route step applies the placement's clock targets again (flow/route_clocks.py), so the routing
# log states each clock's PASS or FAIL at its own target. A record takes its targets from that log and
# stops when a clock has none there, was timed at nextpnr's 12 MHz default, or was timed against
# another target than the placement's.
def routing_targets(report, log, place_log, log_name):
    targets = clock_targets(log)
    placed = clock_targets(place_log)
    for clock in sorted(report["fmax"]):
        if clock not in targets:
            sys.exit(f"pnr_report: the routing log states no target for clock {clock}")
        if targets[clock] == flow.NEXTPNR_DEFAULT_MHZ:
            sys.exit(f"pnr_report: clock {clock} was routed against nextpnr's default of "
                     f"{flow.NEXTPNR_DEFAULT_MHZ:.0f} MHz")
        if placed.get(clock) != targets[clock]:
            sys.exit(f"pnr_report: clock {clock} was routed against {targets[clock]} MHz, "
                     f"placed against {placed.get(clock)} MHz in {log_name}")
    return targets


def placement_log(out):
    logs = sorted((name for name in os.listdir(out) if re.fullmatch(r"place\d+\.log", name)),
                  key=lambda name: int(name[len("place"):-len(".log")]))
    if not logs:
        sys.exit(f"pnr_report: no placement log in {out}")
    with open(os.path.join(out, logs[-1])) as f:
        return logs[-1], f.read()


def critical_path(log, clock):
    path = []
    inside = False
    for line in log.splitlines():
        if line.startswith(f"Info: Critical path report for clock '{clock}'"):
            inside, path = True, []
        elif inside and not line.strip():
            inside = False
        elif inside and re.match(r"Info:\s+(clk-skew|clk-to-q|routing|logic|setup)\s", line):
            path.append(re.sub(r"^Info:\s+", "", line))
        elif inside and PATH_TOTALS.match(line):
            path.append(line.replace("Info: ", ""))
    return path


def net_route(routed, net):
    module = next(m for m in routed["modules"].values() if m.get("attributes", {}).get("top"))
    routing = module["netnames"].get(net, {}).get("attributes", {}).get("ROUTING", "")
    fields = routing.split(";")
    return [(fields[i], fields[i + 1]) for i in range(0, len(fields) - 2, 3)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--router", default="router1", choices=["router1", "router2"])
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--run", help="record this finished run folder instead of running the flow")
    parser.add_argument("--finished", action="store_true",
                        help="record the flow's finished run of the seed and fail if there is none")
    parser.add_argument("--commit", help="commit of the design of that run")
    parser.add_argument("--command", help="nextpnr options of that run, for the record")
    parser.add_argument("--name", help="record name in runs/, pnr_seedN by default")
    args = parser.parse_args()
    out = args.run or flow.pnr(args.seed, args.router, args.threads, start=not args.finished)
    status_file = os.path.join(out, CLOSURE_FILE)
    if os.path.exists(status_file):
        os.remove(status_file)
    with open(os.path.join(out, "report.json")) as f:
        report = json.load(f)
    with open(os.path.join(out, "routed.json")) as f:
        routed = json.load(f)
    with open(os.path.join(out, "nextpnr.log")) as f:
        log = f.read()

    options = args.command or (f"--pre-place {flow.FLOORPLAN} --placer static --seed {args.seed} "
                               f"--threads {args.threads} --no-route, placed {1 + flow.HARD_SITE_PASSES} times "
                               "with the multipliers and block RAMs of each later pass fixed near their logic in the "
                               "pass before, then routed from the last placement with "
                               f"--no-pack --no-place --router {args.router}"
                               + (" --router2-alt-weights" if args.router == "router2" else "")
                               + (", timing-driven" if flow.timing_driven(args.router) else
                                  ", the placement's timing_driven setting cleared")
                               + (f" and a router2 box margin of {flow.ROUTE_MARGIN} tiles"
                                  if args.router == "router2" else ""))
    lines = [f"# Full place and route, seed {args.seed}", "",
             f"Commit {args.commit or commit()}, nextpnr-ecp5 --85k --package CABGA381 --speed 8 {options}, "
             "no allow-fail or allow-unconstrained option.", "",
             "## Utilization", "", "| Resource | Used | Available |", "|---|---|---|"]
    util = report["utilization"]
    for cell, label in CELLS:
        if cell in util:
            lines.append(f"| {label} | {util[cell]['used']} | {util[cell]['available']} |")
    lines += ["", "## Clocks", "", "| Clock | Achieved MHz | Target MHz | Met |", "|---|---|---|---|"]
    log_name, place_log = placement_log(out)
    targets = routing_targets(report, log, place_log, log_name)
    worst_met = True
    for clock, fmax in sorted(report["fmax"].items()):
        met = fmax["achieved"] >= targets[clock]
        worst_met &= met
        lines.append(f"| {clock} | {fmax['achieved']:.1f} | {targets[clock]:.1f} | {'yes' if met else 'no'} |")
    lines += ["", "The targets are those that the routing log (nextpnr.log) states for each clock, the same as "
              f"the placement's ({log_name}); flow/route_clocks.py applies them to the placed netlist before routing.", ""]
    lines += ["nextpnr does not time paths between clocks and gives no hold analysis for ECP5. "
              "Paths between clocks are bounded by scripts/check_crossings.py and hold is checked by "
              "scripts/check_hold.py, in the sections below.", ""]

    pll = llc_pll_input(report, routed)
    lines += ["## LLC PLL input", ""]
    if pll and pll[2]:
        if pll[3]:
            lines.append(f"PLL {pll[0]} at {pll[1]}, input net {pll[2]}, routed delay {pll[3][0]:.3f} to "
                         f"{pll[3][1]:.3f} ns.")
        else:
            lines.append(f"PLL {pll[0]} at {pll[1]}, input net {pll[2]}. The detailed timing report gives no delay "
                         "for it, as for every net on the global network.")
        lines += ["", "Routed wires of the net, each with the pip that drives it:", "", "```"]
        lines += [f"{wire}  {pip or '(source)'}" for wire, pip in net_route(routed, pll[2])]
        lines += ["```"]
    else:
        lines.append(f"The LLC PLL input route was not found in the detailed timing report ({pll}).")
    offset = subprocess.run([sys.executable, os.path.join(flow.ROOT, "scripts/llc_offset.py"),
                             os.path.join(out, "routed.json")], capture_output=True, text=True)
    verdict = "passed" if offset.returncode == 0 else f"FAILED with exit status {offset.returncode}"
    lines += ["", f"scripts/llc_offset.py {verdict}:", "", "```",
              *(offset.stdout + offset.stderr).strip().splitlines()[-12:], "```"]
    lines += ["", "## Critical paths (report excerpt)", "", "```"]
    crit = [l for l in log.splitlines() if "Critical path report for" in l or PATH_TOTALS.match(l)]
    lines += [l.replace("Info: ", "") for l in crit[:60]]
    lines += ["```", ""]
    worst = min(report["fmax"], key=lambda clock: report["fmax"][clock]["achieved"] / targets[clock])
    path = critical_path(log, worst)
    lines += [f"Worst clock against its target, {worst}:", "", "```", *path[:40], "```", ""]
    freq = [l.replace("Info: ", "") for l in log.splitlines() if "Max frequency for clock" in l]
    lines += ["## Final timing lines", "", "```", *freq[-12:], "```", ""]

    # SETUP OVER THE SDF
    # nextpnr prints one path per clock, so every failing endpoint is listed from the SDF
    sdf = os.path.join(out, "tm_top.sdf")
    lines += ["## Setup endpoints", ""]
    missing = sorted(clock for clock in report["fmax"] if clock not in SDF_ROOTS)
    if not os.path.exists(sdf) or missing:
        lines += [f"Setup was not analysed over the SDF: {'no SDF' if missing == [] else 'no clock root for ' + ', '.join(missing)}.", ""]
    else:
        periods = {}
        for clock, root in SDF_ROOTS.items():
            if clock in targets:
                periods[root] = min(periods.get(root, 1e9), 1000.0 / targets[clock])
        setup = subprocess.run([sys.executable, os.path.join(flow.ROOT, "scripts/setup_paths.py"), sdf,
                                "--routed", os.path.join(out, "routed.json"), "--report", os.path.join(out, "report.json"),
                                "--top", "0", *[f"--period={root}={period:.3f}" for root, period in sorted(periods.items())]],
                               capture_output=True, text=True, timeout=3600)
        output = setup.stdout.splitlines()
        verdict = "passed" if setup.returncode == 0 else f"exit status {setup.returncode}"
        summary = [l for l in output if l.startswith("| ") and "|---" not in l][:1]
        table_end = next((i for i, l in enumerate(output) if i > 2 and not l.startswith("|")), len(output))
        lines += [f"scripts/setup_paths.py {verdict}. Its table of clock roots, the failing paths of each clock by "
                  "top-level unit pair, its comparison with nextpnr and its verdict:", ""]
        lines += output[2:table_end] + [""]
        for start, line in enumerate(output):
            if line.startswith("Failing paths of") and "by top-level unit pair" in line:
                block = [line, ""]
                for row in output[start + 2:]:
                    if not row.startswith("|"):
                        break
                    block.append(row)
                lines += block[:26] + [""]
        compare = next((i for i, l in enumerate(output) if l.startswith("Worst slack of each clock net pair")), None)
        if compare is not None:
            lines += ["```", *[l for l in output[compare:] if l and not l.startswith("FAIL")][:14], "```", ""]
        lines += ["```", *[l for l in output if l.startswith("FAIL")][:10], *setup.stderr.strip().splitlines()[-5:], "```", ""]

    crossing = subprocess.run([sys.executable, os.path.join(flow.ROOT, "scripts/check_crossings.py"),
                               os.path.join(out, "routed.json"), os.path.join(out, "report.json"),
                               "--sdf", os.path.join(out, "tm_top.sdf"), "--rtl", os.path.join(flow.ROOT, "rtl"), "--out", os.path.join(out, "crossings.md")],
                              capture_output=True, text=True)
    crossing_lines = (crossing.stdout + crossing.stderr).strip().splitlines()
    groups = [line for line in crossing_lines if line.startswith("GROUP ")]
    failures = [line for line in crossing_lines if line.startswith("FAIL ")]
    lines += ["## Clock crossings", "", f"scripts/check_crossings.py exit status {crossing.returncode}. Its summary, "
              "its failures grouped by net with bus indices removed, and the first ten failures:", "", "```",
              *crossing_lines[:1], *groups, *failures[:10], "```", ""]

    lines += ["## Hold", ""]
    hold_status = None
    if not os.path.exists(sdf):
        lines += [f"Hold was not checked: the run left no SDF ({os.path.relpath(sdf, flow.ROOT)}).", ""]
    else:
        try:
            hold = subprocess.run([sys.executable, os.path.join(flow.ROOT, "scripts/check_hold.py"), sdf,
                                   "--routed", os.path.join(out, "routed.json")],
                                  capture_output=True, text=True, timeout=3600)
            output = hold.stdout.strip().splitlines()
            hold_status = hold.returncode
            verdict = "passed" if hold.returncode == 0 else f"FAILED with exit status {hold.returncode}"
            table = [l for l in output if l.startswith("|")]
            rest = [l for l in output[1:] if l and not l.startswith("|")] + hold.stderr.strip().splitlines()[-20:]
            lines += [f"scripts/check_hold.py {verdict}.", "", *output[:1], ""]
            lines += [*table, ""] if table else []
            lines += ["```", *rest, "```", ""] if rest else []
        except subprocess.TimeoutExpired:
            lines += ["scripts/check_hold.py did not finish in an hour, so hold is not known for this run.", ""]

    runs = os.path.join(flow.ROOT, "runs")
    name = args.name or f"pnr_seed{args.seed}"
    png = os.path.join(runs, name + ".png")
    legend = subprocess.run([sys.executable, os.path.join(flow.ROOT, "scripts/placement_png.py"),
                             os.path.join(out, "routed.json"), png], capture_output=True, text=True)
    lines += ["## Placement", "", f"![placement]({name}.png)", "", "Colours by top-level instance:", ""]
    lines += [f"- {l}" for l in legend.stdout.splitlines()]
    with open(os.path.join(runs, name + ".md"), "w") as f:
        f.write("\n".join(lines) + "\n")
    print(f"pnr_report: runs/{name}.md, every clock met: {worst_met}")
    misses = closure_misses(worst_met, crossing.returncode, hold_status)
    with open(status_file, "w") as f:
        json.dump({"seed": args.seed, "clocks_met": bool(worst_met), "crossing_status": crossing.returncode,
                   "hold_status": hold_status, "misses": misses}, f, indent=1)
    if misses:
        sys.exit(f"pnr_report: seed {args.seed} does not close: {', '.join(misses)}")


# Written into the run folder after the record, read by scripts/release_check.py
CLOSURE_FILE = "closure.json"


def closure_misses(clocks_met, crossing_status, hold_status):
    """What keeps a routed run from closing: a missed clock, a failed or absent crossing or hold check"""
    misses = []
    if not clocks_met:
        misses.append("a clock misses its target")
    if crossing_status != 0:
        misses.append(f"check_crossings.py exit status {crossing_status}")
    if hold_status != 0:
        misses.append("check_hold.py did not run" if hold_status is None else f"check_hold.py exit status {hold_status}")
    return misses


if __name__ == "__main__":
    main()
