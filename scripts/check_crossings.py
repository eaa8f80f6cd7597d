#!/usr/bin/env python3
"""Clock-domain crossings of a routed design, checked against their marks.

Every path from a register, memory or multiplier output of one clock domain
to a sequential input of another, through any amount of logic, is found in
the routed netlist. A crossing passes only when its destination register
carries a tm_cdc mark "<method>:<bound_ns>" and the routed delay of every
bit stays inside the bound (for method gray, the spread between the bits of
one bus). A mark in the RTL that is missing from the netlist fails too.
"""
import argparse
import glob
import json
import re
import sys
import threading

EXIT = [1]

# The gearing reset reaches the IDDRX2F and ODDRX2F resets straight from the
# start-up sequencer and changes only while their edge clocks are stopped, so
# it has no capture register to carry a mark and is accepted by name.
ACCEPTED = {"gear_rst": ("IOLOGIC", "SIOLOGIC")}


def accepted(net, cell_type, port):
    return port == "LSR" and cell_type in ACCEPTED.get(net, ())

# Clock and data pins of the sequential cells, by packed cell type.
SEQUENTIAL = {
    "TRELLIS_FF": ("CLK", None),
    "DP16KD": ("CLKA", "CLKB"),
    "MULT18X18D": ("CLK0", None),
    "ALU54B": ("CLK0", None),
    "TRELLIS_RAMW": ("WCK", None),
    "IOLOGIC": ("CLK", None),
    "SIOLOGIC": ("CLK", None),
    "PDPW16KD": ("CLKW", "CLKR"),
}
RAM_SIDES = {
    "DP16KD": lambda port: "CLKA" if re.match(r"^(DIA|ADA|DOA|CSA)\d+$|^(CEA|OCEA|WEA|RSTA)$", port) else "CLKB",
    "PDPW16KD": lambda port: "CLKW" if re.match(r"^(DI|ADW|BE|CSW)\d+$|^CEW$", port) else "CLKR",
}
CLOCK_BUFFERS = {"DCCA": ("CLKI", "CLKO"), "ECLKSYNCB": ("ECLKI", "ECLKO"),
                 "TRELLIS_ECLKBUF": ("ECLKI", "ECLKO"), "DCSC": ("CLK0", "DCSOUT"),
                 "ECLKBRIDGECS": ("CLK0", "ECSOUT")}
CLOCK_PORT = re.compile(r"^(CLK\w*|WCK|ECLK|SCLK|LSRCLK)$")
LOGIC_DELAY_NS = 0.45  # per combinational cell, speed grade 8 LUT4 with local routing


def parameter(cell, name):
    value = str(cell["parameters"].get(name, "")).strip()
    if value and set(value) <= {"0", "1"} and len(value) == 32:
        return int(value, 2)
    return int(value) if value.isdigit() else None


def first(bits):
    return bits[0] if bits else None


def load(path):
    with open(path) as f:
        design = json.load(f)
    return next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))


class Netlist:
    def __init__(self, module, report):
        self.cells = module["cells"]
        self.names = {}
        self.marks = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)
            mark = net.get("attributes", {}).get("tm_cdc")
            if mark:
                for bit in net["bits"]:
                    if isinstance(bit, int):
                        self.marks[bit] = (name, mark)
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) != "output":
                    continue
                for bit in bits:
                    if isinstance(bit, int):
                        self.driver[bit] = (name, port)
        self.memo = {}
        self.delay = {}
        for net in report.get("detailed_net_timings", []):
            for end in net["endpoints"]:
                self.delay[(net["net"], end["cell"], end["port"])] = end["delay"]

    def is_sequential(self, cell):
        # a multiplier without a clock is combinational
        kind = self.cells[cell]["type"]
        if kind in ("MULT18X18D", "ALU54B"):
            return isinstance(first(self.cells[cell]["connections"].get(SEQUENTIAL[kind][0])), int)
        return kind in SEQUENTIAL

    def clock_root(self, bit, depth=0):
        """Follow a clock net back through clock buffers to its source pin."""
        if bit not in self.driver or depth > 16:
            return f"pin:{self.names.get(bit, bit)}"
        cell, port = self.driver[bit]
        kind = self.cells[cell]["type"]
        if kind in CLOCK_BUFFERS:
            source = self.cells[cell]["connections"][CLOCK_BUFFERS[kind][0]][0]
            return self.clock_root(source, depth + 1)
        return f"{cell}.{port}"

    def domain_of_pin(self, cell, port):
        """Clock domain that launches or captures on a pin of a sequential cell."""
        connections = self.cells[cell]["connections"]
        kind = self.cells[cell]["type"]
        if kind == "DP16KD" and 36 in (parameter(self.cells[cell], "DATA_WIDTH_A"),
                                        parameter(self.cells[cell], "DATA_WIDTH_B")):
            # In the 36-bit mode port A writes through DIA and DIB, and port B reads through DOA and DOB
            side = "CLKB" if port.startswith("DO") or port in ("CEB", "OCEB", "RSTB") or \
                re.match(r"^(ADB|CSB)\d+$", port) else "CLKA"
            clock = first(connections.get(side))
        elif kind in RAM_SIDES:
            side = RAM_SIDES[kind](port)
            clock = first(connections.get(side))
        else:
            clock_pin = SEQUENTIAL.get(kind, ("CLK", None))[0]
            clock = first(connections.get(clock_pin)) if clock_pin else None
        if not isinstance(clock, int):
            return None
        return self.clock_root(clock)

    def net_delay(self, bit, cell, port):
        value = self.delay.get((self.names.get(bit), cell, port))
        return value if value else [0.0, 0.0]

    def sources(self, bit):
        """Source clock domains of one net bit through combinational logic, each with min and max delay."""
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = {}  # a combinational loop contributes nothing
        found = {}
        if bit in self.driver:
            cell, port = self.driver[bit]
            kind = self.cells[cell]["type"]
            if self.is_sequential(cell):
                domain = self.domain_of_pin(cell, port)
                if domain is not None:
                    found[domain] = (0.0, 0.0, self.names.get(bit, str(bit)))
            elif kind not in ("TRELLIS_IO", "EHXPLLL", "CLKDIVF") and kind not in CLOCK_BUFFERS:
                for in_port, bits in self.cells[cell]["connections"].items():
                    if self.cells[cell]["port_directions"].get(in_port) != "input":
                        continue
                    for in_bit in bits:
                        if not isinstance(in_bit, int):
                            continue
                        low, high = self.net_delay(in_bit, cell, in_port)
                        for domain, (lo, hi, name) in self.sources(in_bit).items():
                            lo, hi = lo + low + LOGIC_DELAY_NS, hi + high + LOGIC_DELAY_NS
                            if domain in found:
                                old = found[domain]
                                found[domain] = (min(old[0], lo), max(old[1], hi), old[2] if old[1] >= hi else name)
                            else:
                                found[domain] = (lo, hi, name)
        self.memo[bit] = found
        return found


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("report")
    parser.add_argument("--rtl", default="rtl", help="folder or file whose tm_cdc marks must all be found")
    parser.add_argument("--out", help="write the crossing table here")
    args = parser.parse_args()

    with open(args.report) as f:
        report = json.load(f)
    netlist = Netlist(load(args.routed), report)
    if "detailed_net_timings" not in report:
        print("check_crossings: the report has no detailed net timing (run nextpnr with --detailed-timing-report)")
        return

    crossings = []
    unmarked = []
    by_name = []
    for cell, data in netlist.cells.items():
        if not netlist.is_sequential(cell):
            continue
        for port, bits in data["connections"].items():
            if data["port_directions"].get(port) != "input" or CLOCK_PORT.match(port):
                continue
            dst_domain = netlist.domain_of_pin(cell, port)
            if dst_domain is None:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                low, high = netlist.net_delay(bit, cell, port)
                for src_domain, (lo, hi, src_net) in netlist.sources(bit).items():
                    if src_domain == dst_domain:
                        continue
                    outputs = [b for p, bs in data["connections"].items()
                               if data["port_directions"].get(p) == "output" for b in bs]
                    mark = next((netlist.marks[b] for b in [bit, *outputs] if b in netlist.marks), None)
                    entry = (src_domain, dst_domain, src_net, cell, port, lo + low, hi + high, mark)
                    if mark:
                        crossings.append(entry)
                    elif accepted(src_net, data["type"], port):
                        by_name.append(entry)
                    else:
                        unmarked.append(entry)

    failures = []
    for entry in unmarked:
        failures.append(f"unmarked crossing {entry[0]} -> {entry[1]}: net {entry[2]} into {entry[3]}.{entry[4]}")
    buses = {}
    for src, dst, net, cell, port, low, high, (mark_net, mark) in crossings:
        method, _, bound = mark.partition(":")
        try:
            bound = float(bound)
        except ValueError:
            failures.append(f"mark on {mark_net} has no numeric bound: {mark!r}")
            continue
        if method == "gray":
            buses.setdefault(re.sub(r"\[\d+\]$", "", mark_net), []).append((low, high, bound))
        elif high > bound:
            failures.append(f"{mark_net}: routed delay {high:.2f} ns exceeds its {method} bound {bound:.2f} ns")
    for bus, bits in buses.items():
        spread = max(b[1] for b in bits) - min(b[0] for b in bits)
        if spread > bits[0][2]:
            failures.append(f"{bus}: Gray bus skew {spread:.2f} ns exceeds its bound {bits[0][2]:.2f} ns")

    marked_in_rtl = set()
    rtl_files = [args.rtl] if args.rtl.endswith(".v") else glob.glob(f"{args.rtl}/**/*.v", recursive=True)
    for path in rtl_files:
        with open(path) as f:
            for match in re.finditer(r"tm_cdc\s*=\s*\"[^\"]*\"[^;]*?\b(?:reg|wire)\b[^;]*?(\w+)\s*(?:=|;|\[)", f.read()):
                marked_in_rtl.add(match.group(1))
    found = {name.split(".")[-1].split("[")[0] for name, _ in netlist.marks.values()}
    for name in sorted(marked_in_rtl - found):
        failures.append(f"mark on {name} in the RTL is not in the routed netlist")

    lines = ["| From | To | Net | Method | Min ns | Max ns |", "|---|---|---|---|---|---|"]
    for src, dst, net, cell, port, low, high, (mark_net, mark) in sorted(crossings):
        lines.append(f"| {src} | {dst} | {net} | {mark} | {low:.2f} | {high:.2f} |")
    if args.out:
        with open(args.out, "w") as f:
            f.write("\n".join(lines) + "\n")
    print(f"check_crossings: {len(crossings)} marked crossing bits, {len(unmarked)} unmarked, "
          f"{len(by_name)} accepted by name ({', '.join(sorted({entry[2] for entry in by_name})) or 'none'}), "
          f"{len(failures)} failures")
    for failure in failures[:50]:
        print("FAIL " + failure)
    groups = {}
    for failure in failures:
        family = re.sub(r" into .*| \d+\.\d+ ns", "", re.sub(r"\[\d+\]", "", failure))
        groups[family] = groups.get(family, 0) + 1
    for family, count in sorted(groups.items(), key=lambda item: -item[1]):
        print(f"GROUP {count} {family}")
    EXIT[0] = 1 if failures else 0


if __name__ == "__main__":
    # Deep carry chains recurse far, so the check runs on a thread with a large stack.
    threading.stack_size(1 << 29)
    worker = threading.Thread(target=main)
    worker.start()
    worker.join()
    sys.exit(EXIT[0])
