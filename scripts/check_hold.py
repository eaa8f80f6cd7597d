#!/usr/bin/env python3
"""Hold check of a routed design from the SDF that nextpnr writes."""
import argparse
import heapq
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import llc_offset  # noqa: E402

TOKEN = re.compile(r'[()]|"(?:[^"\\]|\\.)*"|(?:\\.|[^\s()"\\])+|\S')
NUMBER = r"([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)"
TRIPLE = re.compile(rf"^{NUMBER}:{NUMBER}:{NUMBER}$")
TIMESCALE = re.compile(r"^(1|10|100)(?:\.0*)?(fs|ps|ns|us)$")
UNIT_NS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}

# Whole-line forms of the three common statements, parsed without the tokenizer for speed
NAME = r"((?:\\.|[^\s()\"\\])+)"
VALUE = r"\(([^()\s]*)\)"
EDGE = r"\((posedge|negedge) " + NAME + r"\)"
SHORT_FORMS = {
    "ABSOLUTE": re.compile(rf"^\s*\((INTERCONNECT|IOPATH) {NAME} {NAME} {VALUE} {VALUE}\)\s*$"),
    "TIMINGCHECK": re.compile(rf"^\s*\((SETUPHOLD) {EDGE} {EDGE} {VALUE} {VALUE}\)\s*$"),
}

# SDF grammar that is understood, as nextpnr writes it
CONTAINERS = {
    "ROOT": {"DELAYFILE"},
    "DELAYFILE": {"SDFVERSION", "DESIGN", "VENDOR", "PROGRAM", "DIVIDER", "TIMESCALE", "CELL"},
    "CELL": {"CELLTYPE", "INSTANCE", "DELAY", "TIMINGCHECK"},
    "DELAY": {"ABSOLUTE"},
    "ABSOLUTE": {"IOPATH", "INTERCONNECT"},
    "TIMINGCHECK": {"SETUPHOLD"},
}

# Cell types by role
CLOCK_PORTS = {
    "TRELLIS_FF": {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "DP16KD": {"CLKA", "CLKB"},
    "MULT18X18D": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "ALU54B": {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC": {"CLK"},
    "SIOLOGIC": {"CLK"},
}
LOGIC = {"TRELLIS_COMB", "TRELLIS_RAMW", "MULT18X18D", "ALU54B"}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"),
                 "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO")}
NO_ARCS = {"EHXPLLL", "CLKDIVF", "TRELLIS_IO", "OSCG", "GSR", "SGSR"}

# Minimum delays from the Trellis timing database, speed grade 8, where the SDF of nextpnr has none or a
# flat figure: distributed RAM write clock to F (cell SDPRAME), and the fastest I/O register clock to
# fabric output (IOLOGIC in IDDRX1F mode, against the 0.5 ns that nextpnr writes for every mode)
RAM_WRITE_TO_F_NS = 0.706
IO_REGISTER_TO_FABRIC_NS = 0.281


class SdfError(Exception):
    pass


def triples(items, count, where, scale):
    """min and max of count min:typ:max triples, in ns"""
    if len(items) != count or not all(isinstance(item, list) and len(item) == 1 for item in items):
        raise SdfError(f"{where}: expected {count} min:typ:max triples, found {items}")
    values = []
    for item in items:
        match = TRIPLE.match(item[0])
        if not match:
            raise SdfError(f"{where}: {item[0]!r} is not a min:typ:max triple")
        values.append([float(part) * scale for part in match.groups()])
    return values


def name(token, where):
    if isinstance(token, list) or token.startswith('"') or token in ("(", ")"):
        raise SdfError(f"{where}: {token} is not a name")
    return re.sub(r"\\(.)", r"\1", token) if "\\" in token else token


def pin(token, where):
    full = name(token, where)
    cell, _, port = full.rpartition("/")
    if not cell or not port:
        raise SdfError(f"{where}: {full!r} is not a cell/port pin")
    return cell, port


def port_edge(item, where):
    if isinstance(item, list) and len(item) == 2 and item[0] in ("posedge", "negedge"):
        return name(item[1], where), item[0]
    if isinstance(item, str):
        return name(item, where), None
    raise SdfError(f"{where}: {item} is not a port or edge")


class Design:
    def __init__(self):
        self.celltype = {}
        self.interconnect = []  # (from cell, port, to cell, port, min, max)
        self.iopaths = []       # (cell, from port, to port, min, max)
        self.checks = {}        # (cell, data port, clock port, clock edge) -> hold max
        self.setups = {}        # same keys -> setup max
        self.scale = None
        self.lines = 0


def read_sdf(path):
    design = Design()
    stack = [["ROOT", None]]
    opening = False
    cell = None
    seen_file = False
    with open(path) as f:
        for lineno, line in enumerate(f, 1):
            where = f"{path}:{lineno}"
            short = SHORT_FORMS.get(stack[-1][0])
            match = short.match(line) if short and not opening else None
            if match:
                fields = match.groups()
                if fields[0] == "SETUPHOLD":
                    items = [list(fields[1:3]), list(fields[3:5]), [fields[5]], [fields[6]]]
                else:
                    items = [fields[1], fields[2], [fields[3]], [fields[4]]]
                cell = leaf(design, fields[0], items, cell, where)
                continue
            for token in TOKEN.findall(line):
                if token in ('"', "\\"):
                    raise SdfError(f"{where}: stray {token!r}")
                if opening:
                    opening = False
                    parent = stack[-1]
                    if token == ")" and parent[1] is not None:
                        parent[1].append([])
                        continue
                    if token in ("(", ")") or token.startswith('"'):
                        raise SdfError(f"{where}: '(' followed by {token!r} is not understood")
                    if parent[1] is not None:
                        parent[1].append([token])
                        stack.append([None, parent[1][-1]])
                        continue
                    if token not in CONTAINERS.get(parent[0], ()):
                        raise SdfError(f"{where}: ({token} inside ({parent[0]} is not understood")
                    if token == "DELAYFILE":
                        if seen_file:
                            raise SdfError(f"{where}: second DELAYFILE")
                        seen_file = True
                    if token == "CELL":
                        cell = {"type": None, "instance": None, "named": False}
                    if token in ("DELAY", "TIMINGCHECK") and not cell["named"]:
                        raise SdfError(f"{where}: ({token} before the CELLTYPE and INSTANCE of its cell")
                    stack.append([token, None if token in CONTAINERS else []])
                    continue
                if token == "(":
                    opening = True
                elif token == ")":
                    if len(stack) == 1:
                        raise SdfError(f"{where}: unbalanced ')'")
                    keyword, items = stack.pop()
                    if keyword is None:
                        continue
                    if items is None:
                        if keyword == "CELL" and not cell["named"]:
                            raise SdfError(f"{where}: CELL without CELLTYPE and INSTANCE")
                        continue
                    cell = leaf(design, keyword, items, cell, where)
                else:
                    if stack[-1][1] is None:
                        raise SdfError(f"{where}: {token!r} outside any statement")
                    stack[-1][1].append(token)
            design.lines = lineno
    if opening or len(stack) != 1:
        raise SdfError(f"{path}: file ends inside ({stack[-1][0]}")
    if not seen_file:
        raise SdfError(f"{path}: no DELAYFILE")
    if design.scale is None:
        raise SdfError(f"{path}: no TIMESCALE")
    return design


def leaf(design, keyword, items, cell, where):
    if keyword in ("SDFVERSION", "DESIGN", "VENDOR", "PROGRAM"):
        if len(items) != 1 or not items[0].startswith('"'):
            raise SdfError(f"{where}: ({keyword} expects one string")
    elif keyword == "DIVIDER":
        if items != ["/"]:
            raise SdfError(f"{where}: only the divider / is understood, found {items}")
    elif keyword == "TIMESCALE":
        match = TIMESCALE.match("".join(items))
        if not match:
            raise SdfError(f"{where}: timescale {items} is not understood")
        design.scale = int(match.group(1)) * UNIT_NS[match.group(2)]
    elif keyword == "CELLTYPE":
        if len(items) != 1 or not items[0].startswith('"'):
            raise SdfError(f"{where}: (CELLTYPE expects one string")
        cell["type"] = items[0].strip('"')
    elif keyword == "INSTANCE":
        if cell["type"] is None or cell["named"]:
            raise SdfError(f"{where}: INSTANCE must follow the CELLTYPE of its cell, once")
        if len(items) > 1 or items == ["*"]:
            raise SdfError(f"{where}: instance {items} is not understood")
        cell["named"] = True
        if items:
            cell["instance"] = name(items[0], where)
            if cell["instance"] in design.celltype:
                raise SdfError(f"{where}: cell {cell['instance']} appears twice")
            design.celltype[cell["instance"]] = cell["type"]
    elif design.scale is None:
        raise SdfError(f"{where}: ({keyword} before the TIMESCALE")
    elif keyword == "INTERCONNECT":
        if cell["instance"] is not None:
            raise SdfError(f"{where}: INTERCONNECT inside cell {cell['instance']} is not understood")
        if len(items) != 4:
            raise SdfError(f"{where}: INTERCONNECT expects two pins and two triples")
        rise, fall = triples(items[2:], 2, where, design.scale)
        design.interconnect.append((*pin(items[0], where), *pin(items[1], where),
                                    min(rise[0], fall[0]), max(rise[2], fall[2])))
    elif keyword == "IOPATH":
        if cell["instance"] is None:
            raise SdfError(f"{where}: IOPATH in the top-level cell is not understood")
        if len(items) != 4:
            raise SdfError(f"{where}: IOPATH expects two ports and two triples")
        rise, fall = triples(items[2:], 2, where, design.scale)
        design.iopaths.append((cell["instance"], name(items[0], where), name(items[1], where),
                               min(rise[0], fall[0]), max(rise[2], fall[2])))
    elif keyword == "SETUPHOLD":
        if cell["instance"] is None or len(items) != 4:
            raise SdfError(f"{where}: SETUPHOLD expects a data port, a clock edge and two triples in a cell")
        data, _ = port_edge(items[0], where)
        clock, edge = port_edge(items[1], where)
        if edge is None:
            raise SdfError(f"{where}: SETUPHOLD without a clock edge")
        setup, hold = triples(items[2:], 2, where, design.scale)
        key = (cell["instance"], data, clock, edge)
        design.checks[key] = max(hold[2], design.checks.get(key, hold[2]))
        design.setups[key] = max(setup[2], design.setups.get(key, setup[2]))
    return cell


class Timing:
    def __init__(self, design, routed=None):
        self.design = design
        self.pin_id = {}
        self.pin_name = []
        self.driver = {}
        self.fanout = []
        self.arcs = {}
        self.clock_pins = set()
        self.routed = routed
        self.clock_memo = {}
        self.unknown_types = sorted({t for t in design.celltype.values()
                                     if t not in CLOCK_PORTS and t not in LOGIC and t not in CLOCK_BUFFERS
                                     and t not in NO_ARCS})

        for cell, data, clock, edge in design.checks:
            self.clock_pins.add((cell, clock))
        for from_cell, from_port, to_cell, to_port, low, high in design.interconnect:
            source, sink = self.node(from_cell, from_port), self.node(to_cell, to_port)
            if sink in self.driver:
                raise SdfError(f"pin {to_cell}/{to_port} has two drivers")
            self.driver[sink] = (source, low, high)
            self.fanout[source].append((sink, low))
        for cell, from_port, to_port, low, high in design.iopaths:
            self.arcs[(cell, from_port, to_port)] = (low, high)

    def node(self, cell, port):
        key = f"{cell}/{port}"
        index = self.pin_id.get(key)
        if index is None:
            index = self.pin_id[key] = len(self.pin_name)
            self.pin_name.append(key)
            self.fanout.append([])
        return index

    def is_clock_port(self, cell, port):
        kind = self.design.celltype.get(cell)
        return port in CLOCK_PORTS.get(kind, ()) or (cell, port) in self.clock_pins

    def clock(self, cell, port):
        """Clock root, arrival min and max, the buffers on the way that have no delay in the SDF, and the
        segments of the clock path from its root, each (from pin, to pin, min, max)"""
        key = (cell, port)
        if key in self.clock_memo:
            return self.clock_memo[key]
        self.clock_memo[key] = None  # a loop in the clock tree is untraceable
        result = self.trace(cell, port)
        self.clock_memo[key] = result
        return result

    def trace(self, cell, port):
        index = self.pin_id.get(f"{cell}/{port}")
        if index is None or index not in self.driver:
            return self.port_clock(cell, port)
        source, low, high = self.driver[index]
        source_cell, _, source_port = self.pin_name[source].rpartition("/")
        kind = self.design.celltype.get(source_cell)
        if kind in CLOCK_BUFFERS and source_port == CLOCK_BUFFERS[kind][1]:
            upstream = self.clock(source_cell, CLOCK_BUFFERS[kind][0])
            if upstream is None:
                return None
            root, before_low, before_high, unknown, segments = upstream
            arc = self.arcs.get((source_cell, *CLOCK_BUFFERS[kind]))
            if arc is None:
                unknown = unknown | {source_cell}
                arc = (0.0, 0.0)
            buffer_in = f"{source_cell}/{CLOCK_BUFFERS[kind][0]}"
            segments = segments + ((buffer_in, self.pin_name[source], *arc),
                                   (self.pin_name[source], f"{cell}/{port}", low, high))
            return root, before_low + arc[0] + low, before_high + arc[1] + high, unknown, segments
        return (self.pin_name[source], low, high, frozenset(),
                ((self.pin_name[source], f"{cell}/{port}", low, high),))

    def port_clock(self, cell, port):
        # Out of context, a clock port has no driver cell and no route, so it is an ideal clock.
        if self.routed is None:
            return None
        net = self.routed.port_net(cell, port)
        return (f"port {net}", 0.0, 0.0, frozenset(), ()) if net else None


class Routed:
    def __init__(self, path):
        with open(path) as f:
            design = json.load(f)
        module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
        self.inputs = {}
        for port, data in module["ports"].items():
            if data["direction"] == "input":
                for position, bit in enumerate(data["bits"]):
                    self.inputs[bit] = port if len(data["bits"]) == 1 else f"{port}[{position}]"
        self.cells = module["cells"]
        self.routed_nets = {}
        for net, data in module["netnames"].items():
            if data.get("attributes", {}).get("ROUTING") and len(data["bits"]) == 1:
                self.routed_nets[data["bits"][0]] = net
        self.module = module
        self.routing_memo = {}

    def port_net(self, cell, port):
        bits = self.cells.get(cell, {}).get("connections", {}).get(port, [])
        return self.inputs.get(bits[0]) if len(bits) == 1 else None

    def clock_route(self, cell, port):
        """Pips from the source of the clock net to a flip-flop's clock pin, or None where it is not known.

        Only a TRELLIS_FF has a known pin wire, CLKn_SLICE of its slice.
        """
        data = self.cells.get(cell)
        if data is None or data["type"] != "TRELLIS_FF" or port != "CLK":
            return None
        match = re.match(r"^(X\d+/Y\d+)/SLICE([ABCD])\.FF\d$", data.get("attributes", {}).get("NEXTPNR_BEL", ""))
        bits = data.get("connections", {}).get(port, [])
        net = self.routed_nets.get(bits[0]) if len(bits) == 1 else None
        if not match or net is None:
            return None
        if net not in self.routing_memo:
            try:
                self.routing_memo[net] = llc_offset.net_routing(self.module, net)
            except llc_offset.OffsetError:
                self.routing_memo[net] = None
        routing = self.routing_memo[net]
        wire = f"{match.group(1)}/CLK{'ABCD'.index(match.group(2))}_SLICE"
        pips = []
        while routing and routing.get(wire):
            pips.append(routing[wire])
            source, (x, y), _, _ = llc_offset.parse_pip(routing[wire])
            wire = f"X{x}/Y{y}/{source}"
        if not routing or wire not in routing:
            return None
        return pips


def common_credit(timing, classes, launch_pin, capture_pin):
    """Credit of the clock path shared by a launch and a capture clock pin, in ns, and how it was found.

    Identical clock path segments count with their whole max - min. Where the two paths then leave
    one net for two pins, the SDF has one arc per pin and no shared part, so the routed net gives the
    pips the two routes share, and each adds the smallest spread that the Trellis database allows for
    it. An unclassed pip adds none, and the sum never exceeds the spread of either arc.
    """
    launch = timing.clock(*launch_pin.rsplit("/", 1))
    capture = timing.clock(*capture_pin.rsplit("/", 1))
    if launch is None or capture is None or launch[0] != capture[0]:
        return 0.0, "none"
    if launch_pin == capture_pin:
        return capture[2] - capture[1], "same pin"
    credit = 0.0
    for launch_segment, capture_segment in zip(launch[4], capture[4]):
        if launch_segment == capture_segment:
            credit += launch_segment[3] - launch_segment[2]
            continue
        if launch_segment[0] != capture_segment[0] or timing.routed is None:
            return credit, "shared segments"
        launch_route = timing.routed.clock_route(*launch_segment[1].rsplit("/", 1))
        capture_route = timing.routed.clock_route(*capture_segment[1].rsplit("/", 1))
        if launch_route is None or capture_route is None:
            return credit, "no route"
        shared = set(launch_route) & set(capture_route)
        route_credit = 0.0
        for pip in shared:
            source, source_at, sink, sink_at = llc_offset.parse_pip(pip)
            name = llc_offset.pip_class(source, source_at, sink, sink_at)
            if name in classes:
                route_credit += llc_offset.pip_spread(classes[name])
        route_credit = min(route_credit, launch_segment[3] - launch_segment[2],
                           capture_segment[3] - capture_segment[2])
        return credit + route_credit, f"route, {len(shared)} shared pips"
    return credit, "shared segments"


def credited_slack(timing, classes, sources_at, endpoint, capture_pin, capture, hold, root_labels, limit=200000):
    """Worst hold slack of one endpoint over every launch register of its clock, with common path credit.

    The search runs backwards from the data pin through the same arcs as the forward search, and
    gives None when the cone is larger than limit pins.
    """
    distance = {endpoint: 0.0}
    heap = [(0.0, endpoint)]
    worst = None
    while heap:
        delay, pin_index = heapq.heappop(heap)
        if delay > distance.get(pin_index, float("inf")):
            continue
        if len(distance) > limit:
            return None
        for arrival, label, clock_pin in sources_at.get(pin_index, ()):
            if label not in root_labels:
                continue
            credit, how = common_credit(timing, classes, timing.pin_name[clock_pin], capture_pin)
            slack = arrival + delay - capture[2] - hold + credit
            if worst is None or slack < worst[0]:
                worst = (slack, credit, how, timing.pin_name[clock_pin])
        for source, step in timing.fanin[pin_index]:
            total = delay + step
            if total < distance.get(source, float("inf")):
                distance[source] = total
                heapq.heappush(heap, (total, source))
    return worst


def analyse(timing, classes=None):
    design = timing.design
    failures = []
    if not design.checks:
        failures.append("the SDF has no register endpoint")
    if timing.unknown_types:
        failures.append("cell types not known to the check: " + ", ".join(timing.unknown_types))

    # LAUNCH POINTS
    # The capture clock takes the max of every triple and the launch clock and data path the min,
    # so the clock trees get no credit for a segment that both paths share.
    clocks = {}
    sources = []
    through = {}
    untraced = set()
    io_capped = 0
    for cell, from_port, to_port, low, high in design.iopaths:
        kind = design.celltype.get(cell)
        if kind is None:
            failures.append(f"IOPATH of {cell}, which has no CELL entry")
            continue
        if kind in CLOCK_BUFFERS:
            if (from_port, to_port) != CLOCK_BUFFERS[kind]:
                failures.append(f"IOPATH {from_port} -> {to_port} of clock buffer {cell} is not understood")
            continue
        if timing.is_clock_port(cell, from_port):
            clock = timing.clock(cell, from_port)
            if clock is None:
                untraced.add(f"{cell}/{from_port}")
                continue
            if kind in ("IOLOGIC", "SIOLOGIC") and low > IO_REGISTER_TO_FABRIC_NS:
                low = IO_REGISTER_TO_FABRIC_NS
                io_capped += 1
            label = clocks.setdefault((clock[0], clock[3]), len(clocks))
            sources.append((clock[1] + low, timing.node(cell, to_port), label, timing.node(cell, from_port)))
        elif kind in LOGIC:
            through.setdefault(timing.node(cell, from_port), []).append((timing.node(cell, to_port), low))
        else:
            failures.append(f"IOPATH {from_port} -> {to_port} of {kind} {cell} is not understood")

    # DISTRIBUTED RAM
    ram_outputs = 0
    for cell, data, clock_port, edge in design.checks:
        if design.celltype.get(cell) == "TRELLIS_COMB" and clock_port == "WCK" and data == "WRE":
            clock = timing.clock(cell, clock_port)
            if clock is None:
                untraced.add(f"{cell}/{clock_port}")
                continue
            if (cell, "WCK", "F") not in timing.arcs and f"{cell}/F" in timing.pin_id:
                label = clocks.setdefault((clock[0], clock[3]), len(clocks))
                sources.append((clock[1] + RAM_WRITE_TO_F_NS, timing.pin_id[f"{cell}/F"], label,
                                timing.node(cell, clock_port)))
                ram_outputs += 1
    labels = [None] * len(clocks)
    for key, index in clocks.items():
        labels[index] = key

    # SHORTEST PATHS
    best = [None] * len(timing.pin_name)
    heap = []
    for arrival, pin_index, label, clock_pin in sources:
        heapq.heappush(heap, (arrival, pin_index, label, -2 - clock_pin))
    while heap:
        arrival, pin_index, label, previous = heapq.heappop(heap)
        seen = best[pin_index]
        if seen is None:
            seen = best[pin_index] = {}
        elif label in seen:
            continue
        seen[label] = (arrival, previous)
        for sink, delay in timing.fanout[pin_index]:
            if best[sink] is None or label not in best[sink]:
                heapq.heappush(heap, (arrival + delay, sink, label, pin_index))
        for sink, delay in through.get(pin_index, ()):
            if best[sink] is None or label not in best[sink]:
                heapq.heappush(heap, (arrival + delay, sink, label, pin_index))

    # BACKWARD ARCS FOR THE CREDIT
    timing.fanin = [[] for _ in timing.pin_name]
    for source, sinks in enumerate(timing.fanout):
        for sink, delay in sinks:
            timing.fanin[sink].append((source, delay))
    for source, sinks in through.items():
        for sink, delay in sinks:
            timing.fanin[sink].append((source, delay))
    sources_at = {}
    for arrival, pin_index, label, clock_pin in sources:
        sources_at.setdefault(pin_index, []).append((arrival, label, clock_pin))

    # ENDPOINTS
    results = {}
    crossings = {}
    no_register = 0
    skew_unknown = set()
    for (cell, data, clock_port, edge), hold in design.checks.items():
        capture = timing.clock(cell, clock_port)
        if capture is None:
            untraced.add(f"{cell}/{clock_port}")
            continue
        root = capture[0]
        entry = results.setdefault(root, {"endpoints": 0, "checked": 0, "worst": None, "violations": 0,
                                          "arrival": [capture[1], capture[2]]})
        entry["endpoints"] += 1
        entry["arrival"] = [min(entry["arrival"][0], capture[1]), max(entry["arrival"][1], capture[2])]
        index = timing.pin_id.get(f"{cell}/{data}")
        reached = best[index] if index is not None else None
        if not reached:
            no_register += 1
            continue
        worst = None
        for label, (arrival, previous) in reached.items():
            launch_root, unknown = labels[label]
            if launch_root != root:
                crossings[(launch_root, root)] = crossings.get((launch_root, root), 0) + 1
                continue
            if unknown != capture[3]:
                skew_unknown |= unknown ^ capture[3]
                continue
            # Edges are not told apart, which is pessimistic by half a period between opposite edges.
            slack = arrival - capture[2] - hold
            if worst is None or slack < worst[0]:
                worst = (slack, arrival, capture[1:3], hold, label, index, slack, 0.0, "not needed", None)
        if worst is None:
            continue

        # Credit only changes a failing endpoint, because it is never negative.
        if worst[0] < 0 and classes is not None:
            root_labels = {label for label, key in enumerate(labels) if key == (root, capture[3])}
            credited = credited_slack(timing, classes, sources_at, index, f"{cell}/{clock_port}", capture, hold,
                                      root_labels)
            if credited is None:
                failures.append(f"common path credit of {cell}/{data} not computed, its cone is too large")
            else:
                worst = (credited[0], *worst[1:6], worst[0], credited[1], credited[2], credited[3])
        entry["checked"] += 1
        if entry["worst"] is None or worst[0] < entry["worst"][0]:
            entry["worst"] = worst
        if entry.get("raw") is None or worst[6] < entry["raw"]:
            entry["raw"] = worst[6]
        if worst[0] < 0:
            entry["violations"] += 1
        entry.setdefault("paths", []).append(worst)

    for name in sorted(untraced):
        failures.append(f"clock of {name} cannot be traced to a source")
    for name in sorted(skew_unknown):
        failures.append(f"clock buffer {name} has no delay in the SDF and is not common to both ends of a path")
    return results, crossings, no_register, (ram_outputs, io_capped), best, labels, failures


def path_pins(timing, best, label, index):
    pins = []
    while index >= 0:
        arrival, previous = best[index][label]
        pins.append((timing.pin_name[index], arrival))
        if previous < -1:
            clock_pin = timing.pin_name[-2 - previous]
            pins.append((clock_pin, timing.clock(*clock_pin.rsplit("/", 1))[1]))
            break
        index = previous
    return list(reversed(pins))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf")
    parser.add_argument("--routed", help="routed JSON, needed out of context where clocks are top-level ports")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--database", help="Trellis database folder, for the pip classes of the credit")
    args = parser.parse_args()

    try:
        design = read_sdf(args.sdf)
        routed = Routed(args.routed) if args.routed else None
        timing = Timing(design, routed)
        classes = llc_offset.load_classes(args.database, 8)
    except (OSError, ValueError, KeyError, StopIteration) as error:
        print(f"check_hold: FAIL cannot read input: {type(error).__name__}: {error}")
        return 1
    except (SdfError, llc_offset.OffsetError) as error:
        print(f"check_hold: FAIL {error}")
        return 1

    results, crossings, no_register, (ram_outputs, io_capped), best, labels, failures = analyse(timing, classes)

    print(f"check_hold: {args.sdf}, {design.lines} lines, {len(design.celltype)} cells, "
          f"{len(design.interconnect)} interconnect arcs, {len(design.iopaths)} cell arcs, "
          f"{len(design.checks)} register endpoints")
    print()
    print("| Clock | Endpoints checked | Worst hold slack ns | Violations | Without credit ns | Clock arrival ns |")
    print("|---|---|---|---|---|---|")
    violations = 0
    paths = []
    for root, entry in sorted(results.items()):
        worst = f"{entry['worst'][0]:.3f}" if entry["worst"] else "none"
        raw = f"{entry['raw']:.3f}" if entry["worst"] else "none"
        low, high = entry["arrival"]
        print(f"| {root} | {entry['checked']} of {entry['endpoints']} | {worst} | {entry['violations']} "
              f"| {raw} | {low:.3f} to {high:.3f} |")
        violations += entry["violations"]
        paths += [(p[0], root, p) for p in entry.get("paths", [])]
    print()
    total = sum(crossings.values())
    print(f"Cross-clock: {total} endpoint paths come from registers of another clock. They are not checked here "
          f"and are bounded by scripts/check_crossings.py.")
    for (source, sink), count in sorted(crossings.items()):
        print(f"  {source} -> {sink}: {count}")
    print(f"No launching register: {no_register} endpoints are reached only from ports, constants or "
          f"clock and PLL outputs, or not at all.")
    if ram_outputs:
        print(f"Distributed RAM: {ram_outputs} outputs launched by their write clock {RAM_WRITE_TO_F_NS:.3f} ns "
              f"after it, from the Trellis database, as the SDF has no arc for them.")
    if io_capped:
        print(f"I/O registers: {io_capped} clock-to-output arcs of the SDF cut to {IO_REGISTER_TO_FABRIC_NS:.3f} ns, "
              f"the smallest in the Trellis database.")
    buffered = [arc for arc in design.interconnect
                if CLOCK_BUFFERS.get(design.celltype.get(arc[0]), ("", ""))[1] == arc[1]]
    credited = sum(1 for entry in results.values() for path in entry.get("paths", ()) if path[8] != "not needed")
    print(f"Common path credit: {credited} endpoints fail without it and are checked again over every launch "
          f"register, with the shared part of the two clock paths counted once. A shared SDF segment gives its "
          f"whole max - min, and pips shared inside one routed clock net give the smallest spread that the "
          f"Trellis database allows ({'with' if timing.routed else 'no'} routed netlist). The other endpoints "
          f"keep the figure without credit, which is a lower bound.")
    if buffered:
        flat = sum(1 for arc in buffered if arc[5] == 0)
        print(f"Clock buffer outputs: {flat} of {len(buffered)} routed arcs have zero delay in the SDF. nextpnr "
              f"gives the primary clock network no delay, so these figures hold no skew, insertion delay or "
              f"credit of that network, and hold between two of its clocks is not shown here.")
    if any(root.startswith("port ") for root in results):
        print("Clocks named port are top-level ports out of context, taken as ideal with no delay or skew.")
    print()
    paths.sort(key=lambda item: item[0])
    if paths:
        print("Worst paths:")
    for rank, (slack, root, path) in enumerate(paths[:args.paths], 1):
        _, arrival, capture, hold, label, index, raw, credit, how, launch_clock = path
        print(f"{rank}. slack {slack:.3f} ns on {root}: data {arrival:.3f} ns, "
              f"capture clock {capture[1]:.3f} ns (min {capture[0]:.3f}), hold {hold:.3f} ns")
        if how != "not needed":
            print(f"     without credit {raw:.3f} ns, credit {credit:.3f} ns ({how}) from launch clock {launch_clock}")
        for pin_name, at in path_pins(timing, best, label, index):
            print(f"     {at:8.3f}  {pin_name}")
    for failure in failures[:50]:
        print("FAIL " + failure)
    if len(failures) > 50:
        print(f"FAIL and {len(failures) - 50} more failures of the kinds above")
    if violations:
        print(f"FAIL {violations} hold violations")
    return 1 if failures or violations else 0


if __name__ == "__main__":
    sys.exit(main())
