#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import time
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_hold  # noqa: E402
from check_hold import CLOCK_BUFFERS, LOGIC, SdfError  # noqa: E402

# Largest write clock to F delay of cell SDPRAME in the Trellis database, speed grade 8. The SDF of
# nextpnr has no arc for it, so nextpnr does not time these paths either.
RAM_WRITE_TO_F_NS = 0.717

# Largest difference to the critical paths of nextpnr that still counts as agreement
AGREEMENT_NS = 0.05

SUFFIX = re.compile(r"(_TRELLIS_|_LUT4|_CCU2C|_PFUMX|_L6MUX|_DPRAM|_MULT18|_DP16KD|\$).*$")
INDEX = re.compile(r"\[\d+\]")


class SetupError(Exception):
    pass


def unit(cell):
    levels = cell.split(".")
    levels[-1] = SUFFIX.sub("", levels[-1]) or levels[-1]
    while len(levels) > 1 and levels[-1].isdigit():
        levels.pop()
    levels[-1] = re.sub(r"(\[\d+\])+$", "", levels[-1])
    return ".".join(levels)


def top_unit(cell):
    levels = unit(cell).split(".")
    return INDEX.sub("[N]", ".".join(levels[:-1][:2] or levels))


def parse_periods(items):
    periods = {}
    for item in items:
        root, equals, value = item.rpartition("=")
        try:
            period = float(value)
        except ValueError:
            period = None
        if not equals or not root or period is None or period <= 0:
            raise SetupError(f"--period {item!r} is not ROOT=NS")
        if root in periods:
            raise SetupError(f"--period given twice for {root}")
        periods[root] = period
    return periods


class Analysis:
    def __init__(self, design, routed, periods):
        self.design = design
        self.timing = check_hold.Timing(design, routed)
        self.periods = periods
        self.failures = []
        self.notes = []
        if not design.setups:
            self.failures.append("the SDF has no setup check")
        if self.timing.unknown_types:
            self.failures.append("cell types not known to the check: " + ", ".join(self.timing.unknown_types))

    def clock_net(self, clock):
        return clock[4][-1][0] if clock[4] else clock[0]

    def launch_edge(self, cell, port):
        edges = self.edges.get((cell, port))
        if edges is None:
            self.rising_assumed += 1
            return "posedge"
        if len(edges) > 1:
            self.failures.append(f"{cell}/{port} has setup checks on both clock edges")
        return min(edges)

    def launch_points(self):
        design, timing = self.design, self.timing
        self.edges = {}
        for cell, _, clock_port, edge in design.setups:
            self.edges.setdefault((cell, clock_port), set()).add(edge)
        self.rising_assumed = 0
        self.labels = {}
        self.sources = []
        through = []
        untraced = set()

        # CLOCK TO OUTPUT ARCS
        for cell, from_port, to_port, _, high in design.iopaths:
            kind = design.celltype.get(cell)
            if kind is None:
                self.failures.append(f"IOPATH of {cell}, which has no CELL entry")
                continue
            if kind in CLOCK_BUFFERS:
                if (from_port, to_port) != CLOCK_BUFFERS[kind]:
                    self.failures.append(f"IOPATH {from_port} -> {to_port} of clock buffer {cell} is not understood")
                continue
            if timing.is_clock_port(cell, from_port):
                clock = timing.clock(cell, from_port)
                if clock is None:
                    untraced.add(f"{cell}/{from_port}")
                    continue
                edge = self.launch_edge(cell, from_port)
                self.add_source(clock, edge, False, clock[2] + high, timing.node(cell, to_port),
                                timing.node(cell, from_port))
            elif kind in LOGIC:
                through.append((timing.node(cell, from_port), timing.node(cell, to_port), high))
            else:
                self.failures.append(f"IOPATH {from_port} -> {to_port} of {kind} {cell} is not understood")

        # DISTRIBUTED RAM WRITE
        self.ram_outputs = 0
        for cell, data, clock_port, _ in design.setups:
            if design.celltype.get(cell) != "TRELLIS_COMB" or clock_port != "WCK" or data != "WRE":
                continue
            clock = timing.clock(cell, clock_port)
            if clock is None:
                untraced.add(f"{cell}/{clock_port}")
                continue
            if (cell, "WCK", "F") not in timing.arcs and f"{cell}/F" in timing.pin_id:
                edge = self.launch_edge(cell, clock_port)
                self.add_source(clock, edge, True, clock[2] + RAM_WRITE_TO_F_NS, timing.pin_id[f"{cell}/F"],
                                timing.node(cell, clock_port))
                self.ram_outputs += 1
        for name in sorted(untraced):
            self.failures.append(f"clock of {name} cannot be traced to a source")

        self.fanout = [[] for _ in timing.pin_name]
        for sink, (source, _, high) in timing.driver.items():
            self.fanout[source].append((sink, high))
        for source, sink, high in through:
            self.fanout[source].append((sink, high))

    def add_source(self, clock, edge, ram, arrival, pin_index, clock_pin):
        key = (clock[0], self.clock_net(clock), edge, clock[3], ram)
        label = self.labels.setdefault(key, len(self.labels))
        self.sources.append((arrival, pin_index, label, clock_pin))

    def propagate(self):
        # Longest paths in topological order. A pin left over afterwards sits on or behind a loop.
        count = len(self.timing.pin_name)
        indegree = [0] * count
        for sinks in self.fanout:
            for sink, _ in sinks:
                indegree[sink] += 1
        self.arrival = arrival = [None] * count
        for time_ns, pin_index, label, clock_pin in self.sources:
            here = arrival[pin_index]
            if here is None:
                here = arrival[pin_index] = {}
            if label not in here or time_ns > here[label][0]:
                here[label] = (time_ns, -2 - clock_pin)
        queue = deque(index for index in range(count) if indegree[index] == 0)
        self.order = []
        while queue:
            pin_index = queue.popleft()
            self.order.append(pin_index)
            here = arrival[pin_index]
            for sink, delay in self.fanout[pin_index]:
                if here:
                    there = arrival[sink]
                    if there is None:
                        there = arrival[sink] = {}
                    for label, (time_ns, _) in here.items():
                        old = there.get(label)
                        if old is None or time_ns + delay > old[0]:
                            there[label] = (time_ns + delay, pin_index)
                indegree[sink] -= 1
                if indegree[sink] == 0:
                    queue.append(sink)
        if len(self.order) < count:
            looped = [self.timing.pin_name[index] for index in range(count) if indegree[index] and arrival[index]]
            if looped:
                self.failures.append(f"{len(looped)} reached pins sit on or behind a combinational loop, "
                                     f"for example {', '.join(looped[:3])}")

    def endpoints(self):
        design, timing = self.design, self.timing
        keys = list(self.labels)
        roots = {}
        self.crossings = {}
        self.pair_worst = {}
        self.paths = []
        missing = set()
        untraced = set()
        skew_unknown = set()
        self.required = [float("inf")] * len(timing.pin_name)
        for (cell, data, clock_port, edge), setup in design.setups.items():
            capture = timing.clock(cell, clock_port)
            if capture is None:
                untraced.add(f"{cell}/{clock_port}")
                continue
            root = capture[0]
            entry = roots.setdefault(root, {"endpoints": 0, "timed": 0, "failing": 0, "worst": None, "tns": 0.0,
                                            "nets": set()})
            entry["endpoints"] += 1
            entry["nets"].add(self.clock_net(capture))
            index = timing.pin_id.get(f"{cell}/{data}")
            reached = self.arrival[index] if index is not None else None
            if not reached:
                continue
            period = self.periods.get(root)
            if period is None:
                missing.add(root)
            worst = None
            for label, (arrival, _) in reached.items():
                launch_root, launch_net, launch_edge, unknown, ram = keys[label]
                if launch_root != root:
                    self.crossings.setdefault((launch_root, root), set()).add((cell, data))
                    continue
                if unknown != capture[3]:
                    skew_unknown |= unknown ^ capture[3]
                    continue
                if period is None:
                    continue
                relation = period if launch_edge == edge else period / 2
                slack = capture[1] + relation - setup - arrival
                if worst is None or slack < worst[0]:
                    worst = (slack, root, label, index, arrival, capture, setup, relation, f"{cell}/{clock_port}",
                             edge)
                self.required[index] = min(self.required[index], capture[1] + relation - setup)
                if not ram:
                    pair = (launch_net, launch_edge, self.clock_net(capture), edge)
                    if pair not in self.pair_worst or slack < self.pair_worst[pair][0]:
                        self.pair_worst[pair] = (slack, f"{cell}/{data}")
            if worst is None:
                continue
            entry["timed"] += 1
            if entry["worst"] is None or worst[0] < entry["worst"]:
                entry["worst"] = worst[0]
            if worst[0] < 0:
                entry["failing"] += 1
                entry["tns"] += worst[0]
                self.paths.append(worst)
        self.roots = roots

        for name in sorted(untraced):
            self.failures.append(f"clock of {name} cannot be traced to a source")
        for name in sorted(skew_unknown):
            self.failures.append(f"clock buffer {name} has no delay in the SDF and is not common to both ends of "
                                 f"a path")
        for root in sorted(missing):
            self.failures.append(f"clock root {root} has endpoints but no --period")
        known = set(roots) | {key[0] for key in keys}
        for root in sorted(set(self.periods) - known):
            self.failures.append(f"--period given for {root}, which is not a clock root of this design "
                                 f"(roots: {', '.join(sorted(known))})")
        self.paths.sort(key=lambda path: path[0])

    def failing_paths(self):
        """Every launch register and endpoint pair with a failing path, each with its worst path.

        A pin on a failing path arrives later than its required time over every endpoint, so the search
        from each failing endpoint runs back only through such pins and stays exact.
        """
        timing = self.timing
        keys = list(self.labels)
        required = self.required
        for pin_index in reversed(self.order):
            for sink, delay in self.fanout[pin_index]:
                if required[sink] - delay < required[pin_index]:
                    required[pin_index] = required[sink] - delay
        late = [bool(here) and max(time_ns for time_ns, _ in here.values()) > required[index] - 1e-9
                for index, here in enumerate(self.arrival)]
        position = [0] * len(timing.pin_name)
        for rank, pin_index in enumerate(self.order):
            position[pin_index] = rank
        fanin = {}
        for source, sinks in enumerate(self.fanout):
            if late[source]:
                for sink, delay in sinks:
                    if late[sink]:
                        fanin.setdefault(sink, []).append((source, delay))
        sources_at = {}
        for arrival, pin_index, label, clock_pin in self.sources:
            sources_at.setdefault(pin_index, []).append((arrival, label, clock_pin))

        found = []
        for endpoint in self.paths:
            slack, root, _, index, _, capture, setup, _, clock_pin, edge = endpoint
            cone = {index}
            stack = [index]
            while stack:
                for source, _ in fanin.get(stack.pop(), ()):
                    if source not in cone:
                        cone.add(source)
                        stack.append(source)
            distance = {index: 0.0}
            toward = {}
            for pin_index in sorted(cone, key=position.__getitem__, reverse=True):
                for source, delay in fanin.get(pin_index, ()):
                    total = distance[pin_index] + delay
                    if total > distance.get(source, -1.0):
                        distance[source] = total
                        toward[source] = pin_index
            worst_by_launch = {}
            for pin_index in cone:
                for arrival, label, launch_clock in sources_at.get(pin_index, ()):
                    launch_root, _, launch_edge, unknown, _ = keys[label]
                    if launch_root != root or unknown != capture[3]:
                        continue
                    relation = self.periods[root] if launch_edge == edge else self.periods[root] / 2
                    path_slack = capture[1] + relation - setup - arrival - distance[pin_index]
                    cell = timing.pin_name[pin_index].rsplit("/", 1)[0]
                    if path_slack < 0 and (cell not in worst_by_launch or path_slack < worst_by_launch[cell][0]):
                        worst_by_launch[cell] = (path_slack, pin_index, launch_clock, arrival)
            # The worst launch of the backward search must give the endpoint's own worst slack.
            lowest = min((found_slack for found_slack, *_ in worst_by_launch.values()), default=None)
            if lowest is None or abs(lowest - slack) > 1e-6:
                self.failures.append(f"backward search of {clock_pin.rsplit('/', 1)[0]} gives {fmt(lowest)} ns "
                                     f"against {slack:.3f} ns forward")
            for cell, (path_slack, pin_index, launch_clock, arrival) in worst_by_launch.items():
                clock_name = timing.pin_name[launch_clock]
                steps = [(clock_name, timing.clock(*clock_name.rsplit("/", 1))[2]),
                         (timing.pin_name[pin_index], arrival)]
                at_endpoint = arrival + distance[pin_index]
                while pin_index != index:
                    pin_index = toward[pin_index]
                    steps.append((timing.pin_name[pin_index], at_endpoint - distance[pin_index]))
                found.append((path_slack, root, cell, clock_pin.rsplit("/", 1)[0], self.breakdown(steps)))
        return found

    def path_steps(self, label, index):
        """Pins of the worst path of one label into a pin, from the launch clock pin, each with its arrival"""
        steps = []
        while True:
            arrival, previous = self.arrival[index][label]
            steps.append((self.timing.pin_name[index], arrival))
            if previous < -1:
                clock_pin = self.timing.pin_name[-2 - previous]
                steps.append((clock_pin, self.timing.clock(*clock_pin.rsplit("/", 1))[2]))
                break
            index = previous
        return list(reversed(steps))

    def breakdown(self, steps):
        """Launch cell, logic levels, logic ns (clock to output and cell arcs) and routing ns of a path"""
        levels, logic, routing = 0, steps[1][1] - steps[0][1], 0.0
        for (from_pin, before), (to_pin, after) in zip(steps[1:], steps[2:]):
            source = self.timing.driver.get(self.timing.pin_id[to_pin])
            if source is not None and self.timing.pin_name[source[0]] == from_pin:
                routing += after - before
            else:
                levels += 1
                logic += after - before
        return steps[0][0].rsplit("/", 1)[0], levels, logic, routing

    def consistency(self, report):
        """Rows comparing the worst slack of each clock net pair with the critical path of nextpnr"""
        rows = []
        for entry in report.get("critical_paths", []):
            launch, capture, path = entry.get("from", ""), entry.get("to", ""), entry.get("path", [])
            launch_edge, _, launch_net = launch.partition(" ")
            capture_edge, _, capture_net = capture.partition(" ")
            if launch_net != capture_net or not path or launch_edge not in ("posedge", "negedge"):
                continue
            # A clk-skew step holds the clock skew of the two registers and names no output pin.
            delay = sum(step["delay"] for step in path)
            first = next((step for step in path if step.get("type") != "clk-skew"), path[0])
            start, end = first["from"], path[-1]["to"]
            label = f"{launch} -> {capture}"
            launch_clock = [port for (cell, port, output) in self.timing.arcs
                            if cell == start["cell"] and output == first["to"]["port"]
                            and self.timing.is_clock_port(cell, port)]
            checks = [(key, setup) for key, setup in self.design.setups.items()
                      if key[0] == end["cell"] and key[1] == end["port"] and key[3] == capture_edge]
            if len(set(launch_clock)) != 1 or len(checks) != 1:
                rows.append((label, None, None, f"start {start['cell']} or end {end['cell']}/{end['port']} "
                                                f"not found in the SDF"))
                continue
            launch_pin = self.timing.clock(start["cell"], launch_clock[0])
            capture_pin = self.timing.clock(end["cell"], checks[0][0][2])
            if launch_pin is None or capture_pin is None:
                rows.append((label, None, None, "clock not traced"))
                continue
            period = self.periods.get(capture_pin[0])
            if period is None:
                rows.append((label, None, None, f"no period for {capture_pin[0]}"))
                continue
            relation = period if launch_edge == capture_edge else period / 2
            theirs = relation - delay
            pair = (self.clock_net(launch_pin), launch_edge, self.clock_net(capture_pin), capture_edge)
            ours = self.pair_worst.get(pair)
            if ours is None:
                rows.append((label, theirs, None, "no path of this pair found here"))
                continue
            verdict = "agrees" if abs(ours[0] - theirs) <= AGREEMENT_NS else "FAIL"
            rows.append((label, theirs, ours[0], f"{verdict}, endpoint here {ours[1]}, "
                                                  f"nextpnr {end['cell']}/{end['port']}"))
        return rows


def fmt(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--routed", help="routed JSON, for cell locations and top-level port clocks")
    parser.add_argument("--period", action="append", default=[], metavar="ROOT=NS")
    parser.add_argument("--report", help="report.json of nextpnr, to compare the worst slack of each clock")
    parser.add_argument("--top", type=int, default=10, help="worst paths shown pin by pin")
    args = parser.parse_args()
    started = time.time()

    try:
        periods = parse_periods(args.period)
        design = check_hold.read_sdf(args.sdf)
        routed = check_hold.Routed(args.routed) if args.routed else None
        report = None
        if args.report:
            with open(args.report) as f:
                report = json.load(f)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"setup_paths: FAIL cannot read input: {type(error).__name__}: {error}")
        return 1
    except (SdfError, SetupError) as error:
        print(f"setup_paths: FAIL {error}")
        return 1

    analysis = Analysis(design, routed, periods)
    analysis.launch_points()
    analysis.propagate()
    analysis.endpoints()
    failures = analysis.failures

    # SUMMARY
    print(f"setup_paths: {args.sdf}, {design.lines} lines, {len(design.celltype)} cells, "
          f"{len(design.interconnect)} interconnect arcs, {len(design.iopaths)} cell arcs, "
          f"{len(design.setups)} setup checks")
    print()
    print("| Clock root | Period ns | Clock nets | Endpoints timed | Failing | Worst slack ns | TNS ns |")
    print("|---|---|---|---|---|---|---|")
    for root, entry in sorted(analysis.roots.items()):
        period = periods.get(root)
        print(f"| {root} | {fmt(period)} | {', '.join(sorted(entry['nets']))} | {entry['timed']} of "
              f"{entry['endpoints']} | {entry['failing']} | {fmt(entry['worst'])} | {entry['tns']:.3f} |")
    print()
    print("Slack is capture clock (min) + period - setup - data arrival (max), with the launch clock (max) and "
          "clock to output (max) at the start. Between opposite edges the period is halved.")
    crossing_count = sum(len(ends) for ends in analysis.crossings.values())
    print(f"Cross-clock: {crossing_count} endpoints are also reached from registers of another clock root. "
          f"Those paths are not timed here and are bounded by scripts/check_crossings.py.")
    for (source, sink), ends in sorted(analysis.crossings.items()):
        print(f"  {source} -> {sink}: {len(ends)}")
    if analysis.ram_outputs:
        print(f"Distributed RAM: {analysis.ram_outputs} outputs launched {RAM_WRITE_TO_F_NS:.3f} ns after their "
              f"write clock, from the Trellis database. nextpnr does not time these paths.")
    if analysis.rising_assumed:
        print(f"Launch edge: {analysis.rising_assumed} clock pins have no setup check to take the edge from and "
              f"are taken as rising.")
    print()

    # GROUPS
    by_root = {}
    for slack, root, launch_cell, capture_cell, (_, levels, logic, routing) in analysis.failing_paths():
        by_root.setdefault(root, []).append((slack, launch_cell, capture_cell, levels, logic, routing))
    for root, rows in sorted(by_root.items()):
        for title, key in (("top-level unit", top_unit), ("unit", unit)):
            groups = {}
            for row in rows:
                group = groups.setdefault((key(row[1]), key(row[2])), [set(), 0, None])
                group[0].add(row[2])
                group[1] += 1
                if group[2] is None or row[0] < group[2][0]:
                    group[2] = row
            print(f"Failing paths of {root} by {title} pair, {len(rows)} launch and capture register pairs "
                  f"in {len(groups)} {title} pairs:")
            print()
            print("| Launch | Capture | Endpoints | Register pairs | Worst slack ns | Levels | Logic ns | Routing ns |")
            print("|---|---|---|---|---|---|---|---|")
            if title == "top-level unit":
                ordered = sorted(groups.items(), key=lambda item: (-len(item[1][0]), item[1][2][0]))
            else:
                ordered = sorted(groups.items(), key=lambda item: item[1][2][0])
            for (launch, capture), (ends, pairs, worst) in ordered:
                print(f"| {launch} | {capture} | {len(ends)} | {pairs} | {worst[0]:.3f} | {worst[3]} "
                      f"| {worst[4]:.3f} | {worst[5]:.3f} |")
            print()
    if by_root:
        print("An endpoint with failing paths from several units is counted in each of their rows. Levels, logic "
              "and routing are those of the worst path of the row. Logic holds the clock to output and the cell "
              "arcs, routing the interconnect.")
        print()

    # WORST PATHS
    if analysis.paths:
        print("Worst paths:")
        print()
    for rank, path in enumerate(analysis.paths[:args.top], 1):
        slack, root, label, index, arrival, capture, setup, relation, clock_pin, _ = path
        print(f"{rank}. slack {slack:.3f} ns on {root}: data {arrival:.3f} ns, capture clock {capture[1]:.3f} ns "
              f"at {clock_pin}, relation {relation:.3f} ns, setup {setup:.3f} ns")
        print()
        print("```")
        for pin_name, at in analysis.path_steps(label, index):
            cell = pin_name.rsplit("/", 1)[0]
            bel = routed.cells.get(cell, {}).get("attributes", {}).get("NEXTPNR_BEL", "") if routed else ""
            print(f"{at:8.3f}  {pin_name}  {bel}".rstrip())
        print("```")
        print()

    # AGREEMENT WITH NEXTPNR
    if report is not None:
        rows = analysis.consistency(report)
        print("Worst slack of each clock net pair against the critical path that nextpnr reports for it:")
        print()
        print("| nextpnr clock pair | nextpnr slack ns | Slack here ns | Result |")
        print("|---|---|---|---|")
        for label, theirs, ours, result in rows:
            print(f"| {label} | {fmt(theirs)} | {fmt(ours)} | {result} |")
            if ours is None or theirs is None or abs(ours - theirs) > AGREEMENT_NS:
                failures.append(f"{label}: nextpnr slack {fmt(theirs)} ns, here {fmt(ours)} ns ({result})")
        if not rows:
            failures.append("report.json has no same-clock critical path to compare")
        print()

    print(f"Run time {time.time() - started:.0f} s.")
    for failure in failures[:50]:
        print("FAIL " + failure)
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more failures of the kinds above")
    failing = sum(entry["failing"] for entry in analysis.roots.values())
    if failing:
        print(f"FAIL {failing} endpoints miss setup")
    return 1 if failures or failing else 0


if __name__ == "__main__":
    sys.exit(main())
