#!/usr/bin/env python3
"""Opens the carry pins of CCU2C cells that nothing depends on."""
import argparse
import json
import sys


def readers(module):
    bits = set()
    for cell in module["cells"].values():
        directions = cell.get("port_directions", {})
        for port, signal in cell["connections"].items():
            if directions.get(port) != "output":
                bits.update(b for b in signal if isinstance(b, int))
    for port in module["ports"].values():
        if port["direction"] != "input":
            bits.update(b for b in port["bits"] if isinstance(b, int))
    return bits


def init_value(parameter):
    if isinstance(parameter, int):
        return parameter
    return int(parameter, 2)


def first_half_ignores_carry(cell, read):
    """True where the first half's LUT4 is zero for every value of its
    connected inputs and its sum is not read, so the carry in reaches nothing."""
    if cell["parameters"].get("INJECT1_0", "YES") != "NO":
        return False
    if cell["connections"]["S0"][0] in read:
        return False
    init = init_value(cell["parameters"]["INIT0"])
    pins = [cell["connections"].get(pin, ["1"])[0] for pin in ("A0", "B0", "C0", "D0")]
    for index in range(16):
        inputs = [(index >> k) & 1 for k in range(4)]
        if any(isinstance(p, str) and p in "01" and int(p) != v for p, v in zip(pins, inputs)):
            continue
        if (init >> index) & 1:
            return False
    return True


def tidy(netlist, top):
    # nextpnr adds a feed-out carry cell, two logic cells, after every chain
    # whose last COUT is connected, read or not, and a feed-in cell ahead of
    # every chain whose CIN is connected, constant or not
    module = netlist["modules"][top]
    read = readers(module)
    outputs = inputs = 0
    for cell in module["cells"].values():
        if cell["type"] != "CCU2C":
            continue
        bit = cell["connections"]["COUT"][0]
        if isinstance(bit, int) and bit not in read:
            cell["connections"]["COUT"] = ["x"]
            outputs += 1
        if cell["connections"]["CIN"] != ["x"] and first_half_ignores_carry(cell, read):
            cell["connections"]["CIN"] = ["x"]
            inputs += 1
    return outputs, inputs


def unread_violations(before, after, top):
    """COUT bits that were read in before and are disconnected in after."""
    read = readers(before["modules"][top])
    cells = after["modules"][top]["cells"]
    bad = []
    for name, cell in before["modules"][top]["cells"].items():
        if cell["type"] != "CCU2C":
            continue
        bit = cell["connections"]["COUT"][0]
        if bit in read and cells[name]["connections"]["COUT"] != [bit]:
            bad.append(name)
    return bad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="tm_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.netlist) as f:
        netlist = json.load(f)
    if args.top not in netlist["modules"]:
        sys.exit(f"tidy_netlist: no module {args.top} in {args.netlist}")
    outputs, inputs = tidy(netlist, args.top)
    with open(args.out, "w") as f:
        json.dump(netlist, f)
    print(f"tidy_netlist: {outputs} unread carry outputs and {inputs} ignored carry inputs opened")


if __name__ == "__main__":
    main()
