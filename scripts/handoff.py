#!/usr/bin/env python3
import argparse
import difflib
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.path.insert(0, os.path.join(ROOT, "flow"))
import check_pins  # noqa: E402
import floorplan  # noqa: E402
import flow  # noqa: E402

SPECIFICATION = os.path.join(ROOT, "doc", "specification.rst")
TITLE = "Board hand-off"
PIN_HEADING = "Pin and bank plan"
CLOCK_HEADING = "Clock and reset plan"
FLOORPLAN_HEADING = "Floorplan"


class HandoffError(Exception):
    pass


# RST OUTPUT
def heading(text, mark):
    return [text, mark * len(text), ""]


def literal(text):
    return f"``{text}``"


def table(header, rows, title=None):
    lines = [".. list-table::" + (f" {title}" if title else ""), "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [str(cell) if str(cell) != "" else " " for cell in row]
        lines.append(f"   * - {cells[0]}".rstrip())
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    return lines + [""]


def paragraph(text):
    words, lines, line = text.split(), [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > 78:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    return lines + [line, ""] if line else []


def port_ranges(ports):
    """Ports of one bank as vector ranges (lane_in[23:15]) and single names, in LPF order."""
    groups = {}
    for port in ports:
        name, index = check_pins.split_bit(port)
        groups.setdefault(name, []).append(index)
    names = []
    for name, indices in groups.items():
        if indices == [None]:
            names.append(literal(name))
            continue
        indices = sorted(indices)
        start = previous = indices[0]
        for index in indices[1:] + [None]:
            if index is not None and index == previous + 1:
                previous = index
                continue
            names.append(literal(f"{name}[{previous}:{start}]" if previous != start else f"{name}[{start}]"))
            if index is not None:
                start = previous = index
    return ", ".join(names)


# PIN LIST
# Clock or unit at each port, by port name, and the clock cells or I/O register
# clocks that the netlist must show for it. A port that no rule covers stops the
# script, so a new pin cannot enter the hand-off without its clock.
EDGE_IO = {"IOLOGIC": {"ECLK": "{side} edge clock", "CLK": "{side} lane clock"}}
PORT_RULES = [
    (r"ref_clk", "input", "reference PLL ``CLKI``, and the reference-loss monitor as data on the system clock",
     {"CLKI": "clocks.reference_pll"}),
    (r"osc_clk", "input", "system PLL ``CLKI``", {"CLKI": "clocks.system_pll"}),
    (r"lane_in\[(\d+)\]", "input", "IDDRX2F of ``lanes[{0}]``, {side} edge and lane clocks", EDGE_IO),
    (r"out_data\[(\d+)\]", "output", "ODDRX2F of ``output_path``, {side} edge and lane clocks", EDGE_IO),
    (r"out_clk", "output", "ODDRX2F of ``output_path``, {side} edge and lane clocks", EDGE_IO),
    (r"rgmii_rxc", "input", "RGMII receive clock of ``system_unit``, on the primary network", {}),
    (r"rgmii_rx_ctl|rgmii_rxd\[\d+\]", "input", "IDDRX1F of ``system_unit``, RGMII receive clock",
     {"SIOLOGIC": {"CLK": "rgmii_rxc pin"}}),
    (r"rgmii_txc|rgmii_tx_ctl|rgmii_txd\[\d+\]", "output", "ODDRX1F of ``system_unit``, system clock",
     {"SIOLOGIC": {"CLK": "system clock"}}),
    (r"mdc", "output", "MDIO unit of ``system_unit``, system clock", {}),
    (r"mdio", "inout", "MDIO unit of ``system_unit``, system clock", {}),
]


def port_rule(port, side):
    for pattern, direction, text, expected in PORT_RULES:
        match = re.fullmatch(pattern, port)
        if match:
            expected = {key: value if isinstance(value, str) else
                        {pin: clock.format(side=side) for pin, clock in value.items()}
                        for key, value in expected.items()}
            return direction, text.format(*match.groups(), side=side), expected
    return None


def lpf_sections(lines):
    """Line number (from 1) of every capitals comment of the LPF, with its title."""
    sections = []
    for number, line in enumerate(lines, 1):
        match = re.match(r"\s*#\s*(.*\S)", line)
        if match and re.search(r"[A-Z]", match.group(1)) and match.group(1) == match.group(1).upper():
            sections.append((number, match.group(1)))
    return sections


ACRONYMS = {"RGMII", "MDIO", "MDC", "LVDS", "PLL", "PHY", "JTAG", "SPI", "I2C", "UART", "DDR"}


def section_title(text):
    words = [word if word.strip(",") in ACRONYMS else word.lower() for word in text.split()]
    words[0] = words[0][0].upper() + words[0][1:]
    return " ".join(words)


def side_of(info, edges):
    right, bottom = edges
    if info["col"] == 0:
        return "left", f"PL{info['row']}{info['pio']}"
    if info["col"] == right:
        return "right", f"PR{info['row']}{info['pio']}"
    if info["row"] == 0:
        return "top", f"PT{info['col']}{info['pio']}"
    if info["row"] == bottom:
        return "bottom", f"PB{info['col']}{info['pio']}"
    raise HandoffError(f"PIO at row {info['row']}, column {info['col']} is on no edge of the device")


def termination(attributes):
    settings = []
    for key, value in sorted(attributes.items()):
        if key == "IO_TYPE":
            continue
        if key == "DIFFRESISTOR":
            settings.append(f"{value} ohm differential, on chip")
        else:
            settings.append(f"{key}={value}")
    return ", ".join(settings) or "none"


def read_pins(lpf, iodb):
    """Every located port of the LPF with its ball, bank, PIO, pair, I/O type and LPF section."""
    if not os.path.isfile(lpf):
        raise HandoffError(f"{lpf}: LPF not found")
    errors = []
    locates, iobufs, frequencies = check_pins.parse_lpf(lpf, errors)
    try:
        balls = check_pins.load_package(iodb, errors)
    except (OSError, ValueError, KeyError) as error:
        raise HandoffError(f"{iodb}: cannot read the Trellis I/O database: {error}")
    if errors:
        raise HandoffError("\n".join(errors))

    with open(lpf) as handle:
        sections = lpf_sections(handle.read().splitlines())
    right = max(info["col"] for info in balls.values())
    bottom = max(info["row"] for info in balls.values())

    for name in sorted(set(iobufs) | set(frequencies)):
        if name not in locates:
            errors.append(f"{name}: IOBUF or FREQUENCY without a LOCATE")

    pins = []
    for port, sites in locates.items():
        if len(sites) != 1:
            errors.append(f"{port}: {len(sites)} LOCATE constraints, expected one")
            continue
        ball, where = sites[0]
        line = int(where.rsplit(":", 1)[1])
        buffers = iobufs.get(port, [])
        if len(buffers) != 1 or "IO_TYPE" not in buffers[0][0]:
            errors.append(f"{where}: {port}: needs exactly one IOBUF with an IO_TYPE")
            continue
        attributes = buffers[0][0]
        standard = attributes["IO_TYPE"]
        differential = standard in check_pins.DIFFERENTIAL_VCCIO
        if not differential and standard not in check_pins.SINGLE_ENDED_VCCIO:
            errors.append(f"{where}: {port}: unknown IO_TYPE {standard}")
            continue
        info = balls.get(ball)
        if info is None:
            errors.append(f"{where}: {port}: ball {ball} is not in the Trellis I/O database "
                          f"for the {check_pins.PACKAGE} package")
            continue
        if differential and (info["pio"] not in check_pins.COMPLEMENT or not info["complement"]):
            errors.append(f"{where}: {port}: {standard} on ball {ball}, which is not the true ball of a pair")
            continue
        side, pio = side_of(info, (right, bottom))
        rule = port_rule(port, side)
        if rule is None:
            errors.append(f"{where}: {port}: no rule in scripts/handoff.py gives the clock or unit at this port")
            continue
        direction, served, expected = rule
        titles = [title for number, title in sections if number < line]
        pins.append({
            "port": port, "ball": ball, "line": line, "bank": info["bank"], "side": side,
            "pio": pio, "site": f"X{info['col']}/Y{info['row']}/PIO{info['pio']}",
            "function": info.get("function", ""), "standard": standard,
            "differential": differential, "pair": info["complement"] if differential else "",
            "termination": termination(attributes), "direction": direction, "served": served,
            "expected": expected,
            "section": section_title(titles[-1]) if titles else "Other ports",
            "mhz": [mhz for mhz, _ in frequencies.get(port, [])],
        })
    if errors:
        raise HandoffError("\n".join(errors))
    return sorted(pins, key=lambda pin: pin["line"])


def bank_vccio(pins):
    """VCCIO that the I/O types of each bank require, None where only LVDS inputs sit."""
    banks = {}
    for pin in pins:
        needed = banks.setdefault(pin["bank"], {})
        if pin["differential"] and pin["direction"] == "input":
            continue
        table_of = check_pins.DIFFERENTIAL_VCCIO if pin["differential"] else check_pins.SINGLE_ENDED_VCCIO
        needed.setdefault(table_of[pin["standard"]], []).append(pin["port"])
    result = {}
    for bank, needed in sorted(banks.items()):
        if len(needed) > 1:
            raise HandoffError(f"bank {bank}: its ports need different VCCIO: " +
                               ", ".join(f"{volts} V ({', '.join(ports)})" for volts, ports in sorted(needed.items())))
        result[bank] = next(iter(needed), None)
        if result[bank] is not None and result[bank] != check_pins.BOARD_VCCIO:
            raise HandoffError(f"bank {bank}: its I/O types need {result[bank]} V, "
                               f"but every bank of the board is at {check_pins.BOARD_VCCIO} V")
    return result


def pin_section(pins, device):
    balls = len(pins) + sum(1 for pin in pins if pin["pair"])
    lines = heading(PIN_HEADING, "-")
    lines += paragraph(
        f"The pin list is the board's and is never changed. The {len(pins)} ports sit on {balls} balls. "
        "Each table below is one section of ``constraints/track_merger.lpf``, and the bank, PIO, pair "
        f"and ball function come from the Trellis I/O database of the {device} in the "
        f"{check_pins.PACKAGE} package. A differential port is placed on the true ball of its pair, "
        "and its I/O cell takes the complement with it.")
    sections = []
    for pin in pins:
        if pin["section"] not in sections:
            sections.append(pin["section"])
    header = ["Port", "Ball", "Pair", "Bank", "PIO", "I/O type", "Termination", "Sampled or driven by"]
    for section in sections:
        rows = []
        for pin in pins:
            if pin["section"] != section:
                continue
            pio = pin["pio"] + (f" ({pin['function']})" if pin["function"] else "")
            rows.append([literal(pin["port"]), pin["ball"], pin["pair"], pin["bank"], pio,
                         pin["standard"], pin["termination"], pin["served"]])
        lines += table(header, rows, section)

    vccio = bank_vccio(pins)
    lines += heading("Banks", "~")
    unset = [str(bank) for bank, volts in vccio.items() if volts is None]
    text = ("The VCCIO of a bank is the one that its single-ended ports and differential outputs require. "
            "LVDS inputs work at any VCCIO.")
    if unset:
        text += (f" Bank{'s' if len(unset) > 1 else ''} {join_words(unset)} hold{'' if len(unset) > 1 else 's'} "
                 "only LVDS inputs, so the I/O types set no VCCIO there.")
    text += f" The board supplies {check_pins.BOARD_VCCIO} V to every bank in use."
    lines += paragraph(text)
    rows = []
    for bank, volts in vccio.items():
        held = [pin["port"] for pin in pins if pin["bank"] == bank]
        sides = sorted({pin["side"] for pin in pins if pin["bank"] == bank})
        rows.append([bank, ", ".join(sides), f"{volts} V" if volts is not None else "not set",
                     port_ranges(held), len(held)])
    lines += table(["Bank", "Side", "VCCIO", "Ports", "Count"], rows)
    return lines


def join_words(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


# NETLIST
CLOCK_OUTPUTS = {
    "EHXPLLL": ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"),
    "CLKDIVF": ("CDIVX",),
    "ECLKSYNCB": ("ECLKO",),
    "TRELLIS_ECLKBUF": ("ECLKO",),
    "DCCA": ("CLKO",),
    "DCSC": ("DCSOUT",),
    "OSCG": ("OSC",),
}
PAD = "TRELLIS_IO"

# Clock pins of the cells that the packer leaves, and of the clock cells
# themselves. Every net on one of them must come from a pad or a clock cell above.
CLOCK_PINS = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "DP16KD": ("CLKA", "CLKB"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "ALU54B": ("CLK0", "CLK1", "CLK2", "CLK3"),
    "IOLOGIC": ("CLK", "ECLK"),
    "SIOLOGIC": ("CLK",),
    "EHXPLLL": ("CLKI",),
    "CLKDIVF": ("CLKI",),
    "ECLKSYNCB": ("ECLKI",),
    "TRELLIS_ECLKBUF": ("ECLKI",),
    "DCCA": ("CLKI",),
    "DCSC": ("CLK0", "CLK1"),
    "ECLKBRIDGECS": ("CLK0", "CLK1"),
}

# Row of the specification's clock table that each clock output is. A buffer
# that is not listed carries the clock of its input.
SPEC_CLOCKS = {
    ("clocks.reference_pll", "CLKOP"): "right edge clock",
    ("clocks.right_eclk_sync", "ECLKO"): "right edge clock",
    ("clocks.right_divider", "CDIVX"): "right lane clock",
    ("clocks.reference_pll", "CLKOS"): "core clock",
    ("clocks.core_gate", "CLKO"): "core clock",
    ("clocks.core_free", "CLKO"): "ungated core clock",
    ("clocks.reference_pll", "CLKOS3"): "reference copy",
    ("clocks.ref_copy_buffer", "CLKO"): "reference copy",
    ("clocks.left_pll", "CLKOS"): "left edge clock",
    ("clocks.left_eclk_sync", "ECLKO"): "left edge clock",
    ("clocks.left_divider", "CDIVX"): "left lane clock",
    ("clocks.system_pll", "CLKOP"): "system clock",
}
BUFFERS = ("DCCA", "ECLKSYNCB", "TRELLIS_ECLKBUF", "DCSC")
CONSTANTS = ("$PACKER_GND", "$PACKER_VCC")
LOAD_LABELS = {"TRELLIS_COMB": "LUT RAM"}

COUNTED = [("TRELLIS_COMB", "Logic cells"), ("TRELLIS_FF", "FFs"), ("DP16KD", "Block RAMs"),
           ("MULT18X18D", "Multipliers")]


def tile_of(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


class Design:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise HandoffError(f"{path}: netlist not found")
        try:
            with open(path) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            raise HandoffError(f"{path}: cannot read the netlist: {error}")
        top = [module for module in design.get("modules", {}).values()
               if module.get("attributes", {}).get("top")]
        if len(top) != 1:
            raise HandoffError(f"{path}: {len(top)} top modules, expected one")
        self.path = path
        self.cells = top[0].get("cells", {})

        self.net_name = {}
        for name, net in sorted(top[0].get("netnames", {}).items()):
            for bit in net.get("bits", []):
                if isinstance(bit, int) and bit not in self.net_name:
                    self.net_name[bit] = name

        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (name, port)
                    else:
                        self.loads.setdefault(bit, []).append((name, port))

    def bel(self, name):
        return self.cells[name].get("attributes", {}).get("NEXTPNR_BEL", "")

    def pin(self, name, port):
        bits = self.cells[name].get("connections", {}).get(port, [])
        return bits[0] if len(bits) == 1 and isinstance(bits[0], int) else None

    def name(self, bit):
        return self.net_name.get(bit, f"net {bit}")

    def of_type(self, kind):
        return sorted(name for name, cell in self.cells.items() if cell["type"] == kind)


def check_pads(design, pins):
    """Every pin of the LPF must be the pad of the netlist at its PIO, and the netlist must have no other pad."""
    pads = {pad_port(design, name): name for name in design.of_type(PAD)}
    errors = []
    for pin in pins:
        name = pads.pop(pin["port"], None)
        if name is None:
            errors.append(f"{pin['port']}: no pad in {design.path}")
        elif design.bel(name) != pin["site"]:
            errors.append(f"{pin['port']}: pad {name} is placed at {design.bel(name) or 'no site'}, "
                          f"ball {pin['ball']} is {pin['site']}")
    errors += [f"{port}: pad {name} is not in the LPF" for port, name in sorted(pads.items())]
    if errors:
        raise HandoffError("\n".join(errors))


def pad_port(design, name):
    """Top-level port of a pad cell, from the net on its pad pin."""
    bit = design.pin(name, "B")
    return design.name(bit) if bit is not None else name.split("$")[0]


def clock_sources(design):
    """Clock outputs of every clock cell and clock pad, from the pads down, as (cell, port, bit)."""
    unknown = []
    clock_bits = set()
    for name, cell in design.cells.items():
        for port in CLOCK_PINS.get(cell["type"], ()):
            bit = design.pin(name, port)
            if bit is None:
                continue
            source = design.driver.get(bit)
            if source is None or source[0] in CONSTANTS:
                continue
            kind = design.cells[source[0]]["type"]
            if kind not in CLOCK_OUTPUTS and kind != PAD:
                unknown.append(f"{source[0]} ({kind}) drives the clock pin {port} of {name} ({cell['type']})")
                continue
            clock_bits.add(bit)
    if unknown:
        raise HandoffError("clock source of a type that scripts/handoff.py does not know:\n" +
                           "\n".join(sorted(set(unknown))[:20]))

    outputs = []
    for name in sorted(design.cells):
        kind = design.cells[name]["type"]
        ports = ("O",) if kind == PAD else CLOCK_OUTPUTS.get(kind, ())
        for port in ports:
            bit = design.pin(name, port)
            if bit is not None and design.loads.get(bit) and (kind != PAD or bit in clock_bits):
                outputs.append((name, port, bit))

    # from the pads through the clock cells that each output feeds
    feeds = {}
    for name, port, bit in outputs:
        feeds[bit] = [load for load, _ in design.loads.get(bit, [])
                      if design.cells[load]["type"] in CLOCK_OUTPUTS]
    by_cell = {}
    for output in outputs:
        by_cell.setdefault(output[0], []).append(output)
    ordered, seen = [], set()
    queue = [name for name in by_cell if design.cells[name]["type"] == PAD]
    queue += [name for name in by_cell if design.cells[name]["type"] != PAD]
    while queue:
        name = queue.pop(0)
        if name in seen:
            continue
        seen.add(name)
        ordered += by_cell[name]
        children = sorted({child for _, _, bit in by_cell[name] for child in feeds[bit] if child in by_cell})
        queue = [child for child in children if child not in seen] + queue
    return ordered


def clock_input(design, name):
    kind = design.cells[name]["type"]
    port = "CLK0" if kind == "DCSC" else "ECLKI" if kind in ("ECLKSYNCB", "TRELLIS_ECLKBUF") else "CLKI"
    return design.pin(name, port)


def clock_plan(design, pins, spec_mhz, log_targets):
    """Rows of the clock source table, each with its clock, target and flip-flop count."""
    frequencies = {pin["port"]: pin["mhz"] for pin in pins}
    flip_flops = {}
    other_loads = {}
    for name, cell in design.cells.items():
        if cell["type"] == "TRELLIS_FF":
            bit = design.pin(name, "CLK")
            flip_flops[bit] = flip_flops.get(bit, 0) + 1
    for bit, loads in design.loads.items():
        for name, port in loads:
            kind = design.cells[name]["type"]
            if kind != "TRELLIS_FF" and port in CLOCK_PINS.get(kind, ()):
                other_loads.setdefault(bit, {}).setdefault(kind, set()).add(name)

    errors, rows, clock_of = [], [], {}
    for name, port, bit in clock_sources(design):
        kind = design.cells[name]["type"]
        net = design.name(bit)
        bel = design.bel(name)
        if not bel:
            errors.append(f"{name} ({kind}) has no NEXTPNR_BEL, so the netlist is not placed")
        clock, target, origin = SPEC_CLOCKS.get((name, port)), None, None
        if kind == PAD:
            port_name = pad_port(design, name)
            clock = f"{port_name} pin"
            if len(frequencies.get(port_name, [])) == 1:
                target, origin = frequencies[port_name][0], "LPF"
        elif clock is None and kind in BUFFERS:
            clock, target, origin = clock_of.get(clock_input(design, name), (None, None, None))
        if clock in spec_mhz and kind != PAD:
            target, origin = spec_mhz[clock], "specification"
        clock_of[bit] = (clock, target, origin)
        if net in log_targets:
            if target is not None and abs(log_targets[net] - target) > 1e-6:
                errors.append(f"{net}: target {log_targets[net]:g} MHz in the flow's log, "
                              f"{target:g} MHz from the {origin}")
            target, origin = log_targets[net], "flow"
        if target is None:
            errors.append(f"{net} ({name} {port}): no frequency target in the LPF, the flow's log or "
                          "the specification's clock table")
        other = [f"{len(names)} {LOAD_LABELS.get(load, load)}" for load, names in sorted(other_loads.get(bit, {}).items())]
        rows.append({"cell": name, "type": kind, "bel": bel, "port": port, "net": net, "clock": clock or "",
                     "mhz": target, "origin": origin, "flip_flops": flip_flops.get(bit, 0), "other": ", ".join(other)})
    if errors:
        raise HandoffError("\n".join(errors))
    return rows


DATA_PINS = ("DI", "M")


def reset_synchronizers(design, clock_names):
    """Each reset synchronizer with its clock, output register and fan-out in flip-flops."""
    chain = {name for name, cell in design.cells.items()
             if cell["type"] == "TRELLIS_FF" and re.match(r".*\.reset_chain(?:$|[_\[.])", name)}
    if not chain:
        raise HandoffError(f"{design.path}: no reset synchronizer (no flip-flop named reset_chain)")

    def next_stages(name):
        clock = design.pin(name, "CLK")
        return [load for load, port in design.loads.get(design.pin(name, "Q"), [])
                if port in DATA_PINS and design.cells[load]["type"] == "TRELLIS_FF"
                and design.pin(load, "CLK") == clock]

    def fed_by_chain(name):
        return any(design.driver.get(design.pin(name, port), ("",))[0] in chain for port in DATA_PINS)

    # The stages are followed from the first, because yosys names the last
    # stage after the reset net it drives and can merge two equal chains
    # into one whose stages carry both instance names.
    rows = []
    for first in sorted(name for name in chain if not fed_by_chain(name)):
        stages = [first]
        while True:
            following = next_stages(stages[-1])
            inside = [name for name in following if name in chain]
            if len(inside) == 1 and inside[0] not in stages:
                stages.append(inside[0])
                continue
            break
        if len(following) != 1 or following[0] in chain:
            raise HandoffError(f"{stages[-1]}: the reset chain from {first} ends in {len(following)} registers, "
                               "expected one output register")
        output = following[0]
        stages.append(output)
        clock = design.pin(first, "CLK")
        reset = design.pin(output, "Q")
        instances = []
        for name in stages[:-1]:
            instance = re.match(r"(.*)\.reset_chain", name).group(1)
            if instance not in instances:
                instances.append(instance)

        lsr, data, logic = 0, 0, 0
        pending, visited = [reset], set()
        while pending:
            bit = pending.pop()
            if bit in visited:
                continue
            visited.add(bit)
            for load, port in design.loads.get(bit, []):
                kind = design.cells[load]["type"]
                if kind == "TRELLIS_FF":
                    if port == "LSR":
                        lsr += 1
                    elif port != "CLK":
                        data += 1
                elif kind in BUFFERS:
                    pending.append(design.pin(load, CLOCK_OUTPUTS[kind][0]))
                elif kind == "TRELLIS_COMB":
                    logic += 1
        asserted = {design.pin(name, "LSR") for name in stages}
        rows.append({"instance": " and ".join(instances), "stages": len(stages), "clock": design.name(clock),
                     "clock_name": clock_names.get(design.name(clock), ""),
                     "asserted": ", ".join(sorted(design.name(bit) for bit in asserted if bit is not None)),
                     "output": output, "bel": design.bel(output), "reset": design.name(reset),
                     "lsr": lsr, "data": data, "logic": logic})
    return sorted(rows, key=lambda row: row["instance"])


def check_served(design, pins, clock_names):
    """The clock cell or I/O register clocks of every pin must be those that its row of the pin plan names."""
    errors = []
    for pin in pins:
        pad = f"{pin['port']}$tr_io"
        for key, expected in pin["expected"].items():
            if isinstance(expected, str):
                loads = design.loads.get(design.pin(pad, "O"), []) if pad in design.cells else []
                if (expected, key) not in loads:
                    errors.append(f"{pin['port']}: the pad does not drive {key} of {expected}")
                continue
            register = pad + "$IOL"
            if design.cells.get(register, {}).get("type") != key:
                errors.append(f"{pin['port']}: no {key} cell {register}")
                continue
            for port, clock in expected.items():
                found = clock_names.get(design.name(design.pin(register, port)))
                if found != clock:
                    errors.append(f"{pin['port']}: {port} of {register} is on {found or 'no known clock'}, "
                                  f"the pin plan says {clock}")
    if errors:
        raise HandoffError("\n".join(errors))


def region_usage(design):
    """Placed cells of each floorplan region by type, their bounding box and the hard sites."""
    usage = {region: {"count": {kind: 0 for kind, _ in COUNTED}, "box": None, "outside": 0, "sites": {}}
             for region in list(floorplan.REGIONS) + [None]}
    unplaced = []
    for name, cell in design.cells.items():
        kind = cell["type"]
        if kind not in dict(COUNTED):
            continue
        tile = tile_of(design.bel(name))
        if tile is None:
            unplaced.append(name)
            continue
        region = floorplan.region_of(name)
        entry = usage[region]
        entry["count"][kind] += 1
        box = entry["box"] or (tile[0], tile[1], tile[0], tile[1])
        entry["box"] = (min(box[0], tile[0]), min(box[1], tile[1]), max(box[2], tile[0]), max(box[3], tile[1]))
        if region is not None:
            x0, y0, x1, y1 = floorplan.REGIONS[region]
            if not (x0 <= tile[0] <= x1 and y0 <= tile[1] <= y1):
                entry["outside"] += 1
        if kind in ("DP16KD", "MULT18X18D"):
            entry["sites"].setdefault(kind, []).append(design.bel(name))
    if unplaced:
        raise HandoffError(f"{design.path}: {len(unplaced)} cells have no NEXTPNR_BEL, for example "
                           f"{', '.join(sorted(unplaced)[:3])}")
    return usage


def site_order(bel):
    tile = tile_of(bel)
    return (tile[1], tile[0], bel) if tile else (0, 0, bel)


# SPECIFICATION AND RUN FILES
def spec_clock_table(path):
    """Frequency in MHz of each clock of the specification's table in Clocks and start-up."""
    if not os.path.isfile(path):
        raise HandoffError(f"{path}: specification not found")
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^Clocks and start-up\n-+\n", text, re.M)
    if not start:
        raise HandoffError(f"{path}: no section 'Clocks and start-up'")
    block = re.search(r"\.\. list-table::.*?(?=\n\S)", text[start.end():], re.S)
    if not block:
        raise HandoffError(f"{path}: no clock table in 'Clocks and start-up'")
    rows = re.findall(r"^   \* - (.*)\n     - (.*)$", block.group(0), re.M)
    if not rows or rows[0] != ("Clock", "Frequency"):
        raise HandoffError(f"{path}: the clock table of 'Clocks and start-up' does not begin with Clock, Frequency")
    table_of = {}
    for clock, frequency in rows[1:]:
        match = re.fullmatch(r"([\d.]+) MHz", frequency.strip())
        if not match:
            raise HandoffError(f"{path}: clock {clock}: frequency '{frequency}' is not in MHz")
        table_of[clock.strip()] = float(match.group(1))
    return table_of


def read_text(path, what):
    if not os.path.isfile(path):
        raise HandoffError(f"{path}: {what} not found")
    with open(path) as handle:
        return handle.read()


def run_record(path):
    """Commit, utilization, achieved clocks and the LLC PLL input line of a run record."""
    text = read_text(path, "run record")
    commit = re.search(r"^Commit (\w+)", text, re.M)
    if not commit:
        raise HandoffError(f"{path}: no commit line")
    used = dict(re.findall(r"^\| (LUT4 and carry|FF|EBR|MULT18X18D) \| (\d+) \|", text, re.M))
    achieved = {clock: float(mhz) for clock, mhz in
                re.findall(r"^\| (\S+) \| ([\d.]+) \| [\d.]+ \| (?:yes|no) \|$", text, re.M)}
    if not used or not achieved:
        raise HandoffError(f"{path}: no utilization or clock table")
    llc = re.search(r"^## LLC PLL input\n\n(.+)$", text, re.M)
    return {"commit": commit.group(1), "used": {key: int(value) for key, value in used.items()},
            "achieved": achieved, "llc": llc.group(1) if llc else None}


def check_record(record, design, path):
    counts = {"LUT4 and carry": "TRELLIS_COMB", "FF": "TRELLIS_FF", "EBR": "DP16KD", "MULT18X18D": "MULT18X18D"}
    for label, kind in counts.items():
        found = len(design.of_type(kind))
        if label in record["used"] and record["used"][label] != found:
            raise HandoffError(f"{path} gives {record['used'][label]} {label} and {design.path} has {found}, "
                               "so the record is not of this run")


# DOCUMENT
def device_of(iodb):
    return os.path.basename(os.path.dirname(os.path.abspath(iodb)))


def pin_lines(lpf, iodb):
    pins = read_pins(lpf, iodb)
    return pins, pin_section(pins, device_of(iodb))


def clock_lines(design, pins, spec_mhz, log_targets, record):
    plan = clock_plan(design, pins, spec_mhz, log_targets)
    names = {row["net"]: row["clock"] for row in plan}
    check_served(design, pins, names)
    resets = reset_synchronizers(design, names)

    lines = heading(CLOCK_HEADING, "-")
    lines += paragraph(
        "Every clock pin of the netlist is driven by a pad or by one of the clock cells below. "
        "A target comes from the flow's log where "
        "nextpnr times the net, from the LPF for a pad, and otherwise from the specification's clock "
        "table (Clocks and start-up). The flip-flops of a net are the registers whose clock pin it "
        "drives directly, so a PLL output that feeds only a buffer has none.")
    header = ["Cell", "Type", "Site", "Output", "Net", "Clock", "Target MHz", "Target from", "Flip-flops",
              "Other clock loads"]
    if record:
        header.insert(8, "Achieved MHz")
    rows = []
    for row in plan:
        cells = [literal(row["cell"]), row["type"], row["bel"], row["port"], literal(row["net"]), row["clock"],
                 f"{row['mhz']:g}", row["origin"], row["flip_flops"], row["other"]]
        if record:
            achieved = record["achieved"].get(row["net"])
            cells.insert(8, f"{achieved:.1f}" if achieved is not None else "not timed")
        rows.append(cells)
    lines += table(header, rows, "Clock sources")
    if record and record["llc"]:
        lines += paragraph("The run record gives the input route of the left PLL:")
        lines += ["   " + line for line in paragraph(record["llc"])[:-1]] + [""]

    lines += heading("Resets", "~")
    lines += paragraph(
        "Each domain reset is asserted asynchronously and released on its own clock by a chain of "
        "registers (``tm_reset_sync``, and ``tm_sys_reset_sync`` in the system unit). The fan-out counts "
        "the flip-flops that the output register reaches directly or through a clock buffer, on their "
        "LSR pin and on a data pin. Logic cells on the reset net are counted apart, since the small "
        "synchronous resets are built in LUTs. Yosys merges synchronizers with equal inputs, and a "
        "merged chain is listed once, under the instance names that its stages carry.")
    rows = [[literal(row["instance"]), row["stages"], literal(row["clock"]), row["clock_name"],
             literal(row["asserted"]), literal(row["output"]), row["bel"], row["lsr"], row["data"],
             row["lsr"] + row["data"], row["logic"]] for row in resets]
    lines += table(["Instance", "Stages", "Clock net", "Clock", "Asserted by", "Output register", "Site",
                    "LSR loads", "Data loads", "Fan-out FFs", "Logic cells"], rows, "Reset synchronizers")
    return lines


def floorplan_lines(design, seed, picture_note=""):
    usage = region_usage(design)
    lines = heading(FLOORPLAN_HEADING, "-")
    lines += paragraph(
        "The placer keeps each unit in a region of ``flow/floorplan.py``. Tiles are counted from X 0 "
        "on the left and Y 0 at the top, bounds included. A cell is counted in the region that "
        "``region_of`` gives for its name, so the carry cells and the LUTs that the flow moves into the "
        "region of their chain or register are counted as free, although they are constrained too. "
        "The occupied box spans every counted cell of the region, and the last column counts those "
        "placed outside its bounds.")
    header = ["Region", "X", "Y"] + [label for _, label in COUNTED] + ["Occupied X", "Occupied Y", "Outside"]
    rows = []
    for region in list(floorplan.REGIONS) + [None]:
        entry = usage[region]
        bounds = floorplan.REGIONS.get(region)
        box = entry["box"]
        rows.append([literal(region) if region else "free",
                     f"{bounds[0]} to {bounds[2]}" if bounds else "", f"{bounds[1]} to {bounds[3]}" if bounds else "",
                     *[entry["count"][kind] for kind, _ in COUNTED],
                     f"{box[0]} to {box[2]}" if box else "", f"{box[1]} to {box[3]}" if box else "",
                     entry["outside"] if bounds else ""])
    lines += table(header, rows, "Regions")

    lines += heading("Block RAM and multiplier sites", "~")
    lines += paragraph(
        "The second placement fixes every block RAM and multiplier at a site next to its logic in the "
        "first (``flow/hard_sites.py``). The sites are listed by region, row by row.")
    rows = []
    for region in list(floorplan.REGIONS) + [None]:
        for kind, label in (("DP16KD", "block RAMs"), ("MULT18X18D", "multipliers")):
            sites = sorted(usage[region]["sites"].get(kind, []), key=site_order)
            if sites:
                rows.append([literal(region) if region else "free", label, len(sites), ", ".join(sites)])
    if rows:
        lines += table(["Region", "Kind", "Count", "Sites"], rows)
    else:
        lines += paragraph("The run places no block RAM or multiplier.")

    lines += paragraph(f"The placement picture of seed {seed} is ``runs/pnr_seed{seed}.png``, which "
                       "``scripts/pnr_report.py`` writes with the run record. " + picture_note)
    return lines


def document(run, seed, lpf, iodb, spec, record_path, placement=False, commit=None):
    pins, pins_text = pin_lines(lpf, iodb)
    spec_mhz = spec_clock_table(spec)
    run_name = os.path.basename(os.path.normpath(run))
    if not os.path.isdir(run):
        raise HandoffError(f"{run}: run folder not found")
    if placement:
        netlist = os.path.join(run, f"placed{flow.HARD_SITE_PASSES}.json")
        log = read_text(os.path.join(run, f"place{flow.HARD_SITE_PASSES}.log"), "placement log")
        record = None
        source = (f"the placement of seed {seed} (``build/flow/{run_name}/{os.path.basename(netlist)}``"
                  + (f", commit {commit}" if commit else "") + ")")
        earlier = run_record(record_path)["commit"] if os.path.isfile(record_path) else None
        picture_note = (f"The committed record and picture are still those of commit {earlier}, "
                        "because this run is not routed yet." if earlier and earlier != commit else "")
    else:
        netlist = os.path.join(run, "routed.json")
        log = read_text(os.path.join(run, "nextpnr.log"), "routing log")
        record = run_record(record_path)
        source = (f"the routed run of seed {seed} (``build/flow/{run_name}``, commit "
                  f"{commit or record['commit']}, record ``runs/pnr_seed{seed}.md``)")
        picture_note = ""
    design = Design(netlist)
    check_pads(design, pins)
    if record:
        check_record(record, design, record_path)
    log_targets = flow.clock_targets(log)
    if not log_targets:
        raise HandoffError(f"the log of {run} states no clock target")

    lines = heading(TITLE, "=")
    lines += paragraph(f"This document is generated by ``scripts/handoff.py`` from {source} and must "
                       "not be edited by hand.")
    clock_pins = [f"{literal(pin['port'])} ({pin['mhz'][0]:g} MHz)" for pin in pins if len(pin["mhz"]) == 1]
    lines += paragraph(
        f"The board carries an {device_of(iodb)} in the {check_pins.PACKAGE} package, and its clocks enter "
        f"on {join_words(clock_pins)}." if clock_pins else
        f"The board carries an {device_of(iodb)} in the {check_pins.PACKAGE} package.")
    lines += pins_text
    lines += clock_lines(design, pins, spec_mhz, log_targets, record)
    lines += floorplan_lines(design, seed, picture_note)
    while lines and lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


def section_of(text, title, following):
    lines = text.splitlines()
    for index in range(len(lines) - 1):
        if lines[index] == title and re.fullmatch(r"-+", lines[index + 1]):
            end = next((later for later in range(index + 2, len(lines) - 1)
                        if lines[later] == following and re.fullmatch(r"-+", lines[later + 1])), len(lines))
            return "\n".join(lines[index:end]).rstrip("\n") + "\n"
    return None


def check(doc, lpf, iodb):
    """Differences between the pin section of the committed document and the one the pin list gives."""
    text = read_text(doc, "hand-off document")
    committed = section_of(text, PIN_HEADING, CLOCK_HEADING)
    if committed is None:
        raise HandoffError(f"{doc}: no section '{PIN_HEADING}'")
    _, lines = pin_lines(lpf, iodb)
    expected = "\n".join(lines).rstrip("\n") + "\n"
    return list(difflib.unified_diff(committed.splitlines(), expected.splitlines(),
                                     f"{doc} (committed)", "pin list", lineterm=""))


def main():
    parser = argparse.ArgumentParser(description="Hand-off document of the board from a place and route run.")
    parser.add_argument("--run", help="run folder, build/flow/pnr-sN-HASH")
    parser.add_argument("--seed", type=int)
    parser.add_argument("--out", default=os.path.join(ROOT, "doc", "handoff.rst"))
    parser.add_argument("--check", action="store_true",
                        help="compare the pin and bank plan of --out with the pin list and write nothing")
    parser.add_argument("--placement", action="store_true",
                        help="take the last placement of the run, before routing, and no run record")
    parser.add_argument("--commit", help="commit of the design of the run, if not the run record's")
    parser.add_argument("--record", help="run record, runs/pnr_seedN.md by default")
    parser.add_argument("--lpf", default=os.path.join(ROOT, flow.LPF))
    parser.add_argument("--iodb", default=check_pins.DEFAULT_IODB)
    parser.add_argument("--spec", default=SPECIFICATION)
    args = parser.parse_args()

    try:
        if args.check:
            difference = check(args.out, args.lpf, args.iodb)
            if difference:
                print("\n".join(difference))
                print(f"handoff: FAIL: the pin and bank plan of {args.out} differs from the pin list; "
                      "regenerate the hand-off from a run of this pin list")
                return 1
            print(f"handoff: the pin and bank plan of {args.out} matches {args.lpf}, PASS")
            return 0
        if not args.run or args.seed is None:
            parser.error("--run and --seed are needed unless --check is given")
        record = args.record or os.path.join(ROOT, "runs", f"pnr_seed{args.seed}.md")
        text = document(args.run, args.seed, args.lpf, args.iodb, args.spec, record,
                        args.placement, args.commit)
    except HandoffError as error:
        print(f"handoff: FAIL: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"handoff: wrote {args.out} from {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
