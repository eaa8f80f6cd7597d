#!/usr/bin/env python3
"""Full-device flow stages, cached by the content of their inputs."""
import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "flow")
LPF = "constraints/track_merger.lpf"
FLOORPLAN = "flow/floorplan.py"
ROUTE_CLOCKS = "flow/route_clocks.py"
NEXTPNR_DEFAULT_MHZ = 12.0
FMAX_LINE = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HARD_SITE_PASSES = 1
ROUTE_MARGIN = 12
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]


def rtl_sources():
    files = sorted(glob.glob("rtl/**/*.v", recursive=True))
    return [f for f in files if not f.startswith("rtl/tables/")]


def design_inputs():
    return rtl_sources() + sorted(glob.glob("rtl/**/*.vh", recursive=True)) + \
        sorted(glob.glob("rtl/tables/*", recursive=True))


def tool_version(tool):
    out = subprocess.run([tool, "--version"] if tool != "yosys" else [tool, "-V"],
                         capture_output=True, text=True)
    return out.stdout.strip().splitlines()[0] if out.stdout.strip() else out.stderr.strip()


def digest(paths, extra):
    h = hashlib.sha256()
    for p in paths:
        h.update(p.encode())
        with open(os.path.join(ROOT, p), "rb") as f:
            h.update(hashlib.sha256(f.read()).digest())
    h.update(extra.encode())
    return h.hexdigest()[:16]


# nextpnr's annealing placer can loop without end on some netlists and seeds,
# so a tool that writes nothing to its log for this long is stopped and the
# stage fails. Placement and routing print at least every few minutes.
STALL_SECONDS = int(os.environ.get("TM_STALL_SECONDS", 30 * 60))


def run(cmd, log, timing_fail_ok=False, env=None):
    print("flow: " + " ".join(cmd[:3]) + " ...  log " + os.path.relpath(log, ROOT), flush=True)
    with open(log, "w") as f:
        proc = subprocess.Popen(cmd, cwd=ROOT, stdout=f, stderr=subprocess.STDOUT,
                                env=dict(os.environ, **env) if env else None)
        size, quiet = -1, 0
        while proc.poll() is None:
            time.sleep(5)
            grown = os.path.getsize(log)
            quiet = 0 if grown != size else quiet + 5
            size = grown
            if quiet >= STALL_SECONDS:
                proc.kill()
                proc.wait()
                sys.exit(f"flow: {cmd[0]} wrote nothing to {os.path.relpath(log, ROOT)} for {quiet} s and was stopped")
    if proc.returncode != 0 and timing_fail_ok and timing_only_failure(log):
        print("flow: timing constraints failed, recorded in the report")
        return
    if proc.returncode != 0:
        with open(log) as f:
            tail = f.readlines()[-15:]
        sys.stderr.write("".join(tail))
        sys.exit(f"flow: {cmd[0]} failed with status {proc.returncode}")


def timing_only_failure(log):
    # nextpnr exits 1 after writing its outputs when only a clock misses its target
    with open(log) as f:
        errors = [line for line in f if line.startswith("ERROR:")]
    return bool(errors) and all("Max frequency for clock" in e and "FAIL" in e for e in errors)


def stage_dir(name, key):
    path = os.path.join(BUILD, f"{name}-{key}")
    return path, os.path.exists(os.path.join(path, "done"))


def synth_commands(top, out):
    """flow/synth.ys for another top, writing yosys.json and stat.txt into out."""
    with open(os.path.join(ROOT, "flow", "synth.ys")) as f:
        script = f.read()
    return script.replace("tm_top", top).replace("@OUT@", out)


def synth(start=True):
    key = digest(design_inputs() + ["flow/synth.ys", "flow/carry_map.v", "scripts/tidy_netlist.py"],
                 tool_version("yosys"))
    out, cached = stage_dir("synth", key)
    if cached:
        print(f"flow: synthesis cached in {os.path.relpath(out, ROOT)}")
        return out
    if not start:
        sys.exit(f"flow: no finished synthesis in {os.path.relpath(out, ROOT)}")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    script = os.path.join(out, "run.ys")
    with open(script, "w") as f:
        f.write("read_verilog -Irtl/core -Irtl/common " + " ".join(rtl_sources()) + "\n")
        f.write(synth_commands("tm_top", os.path.relpath(out, ROOT)))
    run(["yosys", "-l", os.path.join(out, "yosys.log"), "-q", "-s", script],
        os.path.join(out, "yosys.out"))
    run([sys.executable, "scripts/tidy_netlist.py", os.path.join(out, "yosys.json"),
         "--out", os.path.join(out, "tm_top.json")], os.path.join(out, "tidy.out"))
    open(os.path.join(out, "done"), "w").close()
    return out


def pack():
    netlist = os.path.join(synth(), "tm_top.json")
    out = os.path.dirname(netlist)
    run(["nextpnr-ecp5", *DEVICE, "--lpf", LPF, "--json", netlist, "--pack-only",
         "--report", os.path.join(out, "pack.json"), "--log", os.path.join(out, "pack.log")],
        os.path.join(out, "pack.out"))
    with open(os.path.join(out, "pack.json")) as f:
        util = json.load(f)["utilization"]
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO"):
        if cell in util:
            print(f"pack: {cell} {util[cell]['used']} of {util[cell]['available']}")
    return out


# router2 stops at about 15,000 overused wires on every placement of this design, while router1
# finishes in about 90 minutes on seeds 3 and 2
def pnr(seed, router="router1", threads=1, start=True):
    synth_out = synth(start)
    place_options = ["--pre-place", FLOORPLAN, "--placer", "static", "--seed", str(seed),
                     "--threads", str(threads)]
    route_options = ["--router", router, "--threads", str(threads), "--detailed-timing-report",
                     "--pre-route", ROUTE_CLOCKS]

    # router2 with its own weights stalled higher than with the alternate ones
    if router == "router2":
        route_options.append("--router2-alt-weights")
    outputs = {"--report": "report.json", "--write": "routed.json", "--sdf": "tm_top.sdf",
               "--textcfg": "tm_top.config", "--log": "nextpnr.log"}

    # per-iteration congestion files for scripts/congestion.py
    if router == "router2":
        outputs["--router2-heatmap"] = "heat_"
    key = digest([LPF, FLOORPLAN, "flow/hard_sites.py", ROUTE_CLOCKS], os.path.basename(synth_out) + tool_version("nextpnr-ecp5") +
                 " ".join(place_options) + f" | {HARD_SITE_PASSES} {ROUTE_MARGIN} | " + " ".join(route_options) +
                 " ".join(outputs) + f" | timing-driven {timing_driven(router)}")
    out, cached = stage_dir(f"pnr-s{seed}", key)
    if cached:
        print(f"flow: place and route cached in {os.path.relpath(out, ROOT)}")
        return out

    # A report of a release must not start a seed again in the folder of a run that
    # failed or is still writing, which would remove its results.
    if not start:
        sys.exit(f"flow: seed {seed} has no finished run in {os.path.relpath(out, ROOT)}")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # PLACEMENT, TIMING-DRIVEN
    # Each later pass fixes the multipliers and block RAMs at the sites nearest
    # their logic in the pass before (flow/floorplan.py).
    placed = None
    for placement in range(1 + HARD_SITE_PASSES):
        previous = placed
        placed = os.path.join(out, f"placed{placement}.json")
        run(["nextpnr-ecp5", *DEVICE, "--lpf", LPF, "--json", os.path.join(synth_out, "tm_top.json"),
             *place_options, "--no-route", "--write", placed, "--log", os.path.join(out, f"place{placement}.log")],
            os.path.join(out, f"place{placement}.out"), timing_fail_ok=True,
            env={"TM_HARD_SITES_FROM": previous} if previous else None)

    # ROUTING
    # A placed netlist carries the settings of the run that wrote it, and they override the
    # command line, so the router settings are set in the file.
    unrouted = os.path.join(out, "unrouted.json")
    routing_settings(placed, unrouted, router, threads)
    clocks = os.path.join(out, "route_clocks.json")
    with open(os.path.join(out, f"place{HARD_SITE_PASSES}.log")) as f:
        targets = placement_clock_targets(f.read())
    with open(clocks, "w") as f:
        json.dump(targets, f, indent=1, sort_keys=True)
    files = [arg for option, name in outputs.items() for arg in (option, os.path.join(out, name))]
    run(["nextpnr-ecp5", *DEVICE, "--lpf", LPF, "--json", unrouted, "--no-pack", "--no-place",
         *route_options, *files],
        os.path.join(out, "nextpnr.out"), timing_fail_ok=True, env={"TM_ROUTE_CLOCKS": clocks})
    run(["ecppack", "--compress", os.path.join(out, "tm_top.config"), os.path.join(out, "tm_top.bit")],
        os.path.join(out, "ecppack.out"))
    open(os.path.join(out, "done"), "w").close()
    return out


def clock_targets(log):
    """Clock name to target in MHz, from the last block of 'Max frequency' lines of a nextpnr log."""
    targets = {}
    for line in log.splitlines():
        match = FMAX_LINE.search(line)
        if match:
            targets[match.group(1)] = float(match.group(4))
    return targets


def placement_clock_targets(log):
    """The targets that the placement timed against, for the route step. A clock at nextpnr's
    default was never constrained, and no clock at all means the log is not a timed placement."""
    targets = clock_targets(log)
    if not targets:
        sys.exit("flow: the placement log states no clock target")
    default = sorted(name for name, mhz in targets.items() if mhz == NEXTPNR_DEFAULT_MHZ)
    if default:
        sys.exit("flow: clocks without a constraint at placement: " + ", ".join(default))
    return targets


def nextpnr_bool(value):
    return "0" * 31 + ("1" if value else "0")


# router2 lowers the congestion cost of an arc by its criticality, which left 7% to 9% more
# overused wires on this design, so it routes without timing weights. router1 finishes with them
# on seed 3, and the core clock rose from 74.2 to 93.1 MHz on the same placement.
def timing_driven(router):
    return router == "router1"


def routing_settings(placed, unrouted, router, threads):
    with open(placed) as f:
        design = json.load(f)
    top = [m for m in design["modules"].values() if "settings" in m]
    if len(top) != 1:
        sys.exit(f"flow: {placed} has {len(top)} modules with nextpnr settings, expected 1")
    settings = top[0]["settings"]
    for name in ("timing_driven", "router", "threads"):
        if name not in settings:
            sys.exit(f"flow: {placed} has no setting {name}")
    settings["timing_driven"] = nextpnr_bool(timing_driven(router))
    settings["router"] = router
    settings["router2/alt-weights"] = nextpnr_bool(router == "router2")
    settings["threads"] = format(threads, "032b")

    # router2 searches each arc inside its net's box plus this margin in tiles (3 by default),
    # which left 19,000 overused wires where a margin of 12 went on falling. A decimal string
    # made only of the digits 0 and 1 would be read as a bit vector.
    settings["router2/bbMargin/x"] = str(ROUTE_MARGIN)
    settings["router2/bbMargin/y"] = str(ROUTE_MARGIN)
    with open(unrouted, "w") as f:
        json.dump(design, f)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=["synth", "pack", "pnr"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--router", default="router1", choices=["router1", "router2"])
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)
    if args.stage == "synth":
        print(synth())
    elif args.stage == "pack":
        pack()
    else:
        print(pnr(args.seed, args.router, args.threads))


if __name__ == "__main__":
    main()
