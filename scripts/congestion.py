#!/usr/bin/env python3
import argparse
import glob
import json
import re
import sys

import numpy as np

KINDS = ("congestion_by_wiretype", "utilisation_by_wiretype", "congestion_by_coordinate", "congestion_by_net")
COUNT = re.compile(r"^\d+$")
BEL = re.compile(r"^X(\d+)/Y(\d+)/")
FAMILY_END = re.compile(r"_TRELLIS|_LUT4|_CCU2|\$")
INDEX = re.compile(r"\[\d+\]")
UNIT = re.compile(r"core\.stack\[\d\]\.\w+|core\.boundary\[\d\]\.\w+|core\.\w+|lanes\[\d+\]\.\w+"
                  r"|spy_buffers\.lane\[\d+\]|\w+")
MAX_NET_CELLS = 500


class HeatmapError(Exception):
    pass


# The search starts after the first character to keep a family for names such as $PACKER_VCC_NET
def without_suffix(name):
    match = FAMILY_END.search(name, 1)
    return name[:match.start()] if match else name


# HEATMAP FILES

def iterations(prefix):
    found = {}
    for kind in KINDS:
        pattern = glob.escape(prefix) + kind + "_*.csv"
        for path in glob.glob(pattern):
            match = re.fullmatch(r"(\d+)\.csv", path[len(prefix) + len(kind) + 1:])
            if match:
                found.setdefault(int(match.group(1)), set()).add(kind)
    return found


def lines(path):
    try:
        with open(path) as f:
            return f.read().splitlines()
    except OSError as error:
        raise HeatmapError(f"cannot read {path}: {error.strerror}")


def counts(fields, path, number):
    if not all(COUNT.match(field) for field in fields):
        raise HeatmapError(f"{path}:{number}: expected counts, found {','.join(fields)!r}")
    return [int(field) for field in fields]


def read_wiretypes(path):
    text = lines(path)
    header = text[0].split(",") if text else []
    columns = len(header) - 2
    expected = ["type"] + [f"bound={k}" for k in range(columns)] + [""]
    if columns < 2 or header != expected:
        raise HeatmapError(f"{path}:1: bad header {text[0] if text else ''!r}, "
                           "expected 'type,bound=0,bound=1,...,'")

    # nextpnr grows a type's histogram only when it meets a wire of that type, so rows can be short
    table = {}
    for number, line in enumerate(text[1:], 2):
        fields = line.split(",")
        if len(fields) < 3 or fields[-1] != "" or not fields[0] or len(fields) - 2 > columns:
            raise HeatmapError(f"{path}:{number}: expected 'type,count,...,' with at most {columns} counts, "
                               f"found {line!r}")
        if fields[0] in table:
            raise HeatmapError(f"{path}:{number}: wire type {fields[0]} is listed twice")
        values = counts(fields[1:-1], path, number)
        table[fields[0]] = values + [0] * (columns - len(values))
    return table


def read_pairs(path):
    pairs = {}
    for number, line in enumerate(lines(path), 1):
        name, comma, value = line.rpartition(",")
        if not comma or not name:
            raise HeatmapError(f"{path}:{number}: expected 'name,count', found {line!r}")
        if name in pairs:
            raise HeatmapError(f"{path}:{number}: {name} is listed twice")
        pairs[name] = counts([value], path, number)[0]
    return pairs


def read_grid(path):
    rows = []
    for number, line in enumerate(lines(path), 1):
        fields = line.split(",")
        if len(fields) < 2 or fields[-1] != "":
            raise HeatmapError(f"{path}:{number}: expected comma-terminated counts, found {line!r}")
        rows.append(counts(fields[:-1], path, number))
        if len(rows[-1]) != len(rows[0]):
            raise HeatmapError(f"{path}:{number}: {len(rows[-1])} counts where line 1 has {len(rows[0])}")
    if not rows:
        raise HeatmapError(f"{path}: no lines")
    return np.array(rows, dtype=np.int64)


def check_agreement(paths, wiretypes, utilisation, grid, nets):
    for name in sorted(set(wiretypes) | set(utilisation)):
        bound = sum(k * count for k, count in enumerate(wiretypes.get(name, [])))
        if bound != utilisation.get(name, 0):
            raise HeatmapError(f"{paths[1]} gives {utilisation.get(name, 0)} bindings for {name} but "
                               f"{paths[0]} gives {bound}, so the files are not from one iteration")

    # The coordinate map adds every binding of an overused wire, the net list the other nets on it
    coordinate = sum(k * count for row in wiretypes.values() for k, count in enumerate(row) if k >= 2)
    shared = sum(k * (k - 1) * count for row in wiretypes.values() for k, count in enumerate(row))
    if int(grid.sum()) != coordinate:
        raise HeatmapError(f"{paths[2]} sums to {int(grid.sum())} but {paths[0]} gives {coordinate}, "
                           "so the files are not from one iteration")
    if sum(nets.values()) != shared:
        raise HeatmapError(f"{paths[3]} sums to {sum(nets.values())} but {paths[0]} gives {shared}, "
                           "so the files are not from one iteration")


# PLACED DESIGN

def flag(value):
    if isinstance(value, str):
        return bool(value.strip("0")) if set(value) <= {"0", "1"} else bool(value)
    return bool(value)


def top_module(path):
    try:
        with open(path) as f:
            design = json.load(f)
    except OSError as error:
        raise HeatmapError(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        raise HeatmapError(f"{path}: not JSON ({error})")

    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict) or not modules:
        raise HeatmapError(f"{path}: no modules")
    tops = [module for module in modules.values() if flag(module.get("attributes", {}).get("top", 0))]
    if len(tops) != 1 and len(modules) == 1:
        tops = list(modules.values())
    if len(tops) != 1:
        raise HeatmapError(f"{path}: {len(tops)} top modules, expected 1")
    return tops[0]


def unit_of(name):
    match = UNIT.match(without_suffix(name))
    return INDEX.sub("[]", match.group(0)) if match else "other"


def net_boxes(path, width, height):
    cells = top_module(path).get("cells", {})
    names, positions = [], []
    members, drivers = {}, {}
    for index, (name, cell) in enumerate(cells.items()):
        names.append(name)
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        position = None
        if bel is not None:
            match = BEL.match(bel)
            if not match:
                raise HeatmapError(f"{path}: cell {name} has BEL {bel!r} with no X/Y location")
            position = (int(match.group(1)), int(match.group(2)))
            if position[0] >= width or position[1] >= height:
                raise HeatmapError(f"{path}: cell {name} at {bel} is outside the {width} x {height} heatmap grid")
        positions.append(position)

        directions = cell.get("port_directions", {})
        for port, bits in cell.get("connections", {}).items():
            for bit in bits:
                if isinstance(bit, int):
                    members.setdefault(bit, []).append(index)
                    if directions.get(port) == "output":
                        drivers[bit] = index

    units = {}
    boxes = []
    for bit, indices in members.items():
        unique = set(indices)
        if len(unique) > MAX_NET_CELLS:
            continue
        placed = [positions[index] for index in unique if positions[index] is not None]
        if len(placed) < 2:
            continue
        xs = [x for x, _ in placed]
        ys = [y for _, y in placed]
        driver = drivers.get(bit)
        unit = unit_of(names[driver]) if driver is not None else "(no driver)"
        boxes.append((min(xs), max(xs), min(ys), max(ys), units.setdefault(unit, len(units))))
    return np.array(boxes, dtype=np.int64).reshape(-1, 5), list(units)


def demand(boxes, width, height, zone):
    x0, x1, y0, y1, unit = boxes.T
    density = (x1 - x0 + 1 + y1 - y0 + 1) / ((x1 - x0 + 1) * (y1 - y0 + 1))

    # Spread every box over the device by a two-dimensional difference map
    spread = np.zeros((width + 1, height + 1))
    np.add.at(spread, (x0, y0), density)
    np.add.at(spread, (x1 + 1, y0), -density)
    np.add.at(spread, (x0, y1 + 1), -density)
    np.add.at(spread, (x1 + 1, y1 + 1), density)
    device = spread.cumsum(0).cumsum(1)[:width, :height]

    zx0, zx1, zy0, zy1 = zone
    overlap = (np.clip(np.minimum(x1, zx1) - np.maximum(x0, zx0) + 1, 0, None)
               * np.clip(np.minimum(y1, zy1) - np.maximum(y0, zy0) + 1, 0, None))
    by_unit = np.bincount(unit, weights=density * overlap, minlength=int(unit.max(initial=-1)) + 1)
    return device, by_unit


# REPORT

def number(value):
    return f"{value:,}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def span(first, last):
    return str(first) if first == last else f"{first}-{last}"


def cell(text):
    return text.replace("|", "\\|")


def table(header, rows):
    out = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    out += ["| " + " | ".join(row) + " |" for row in rows]
    return out + [""]


def row_bands(height, multiplier_rows, ram_rows):
    hard = {}
    for row in multiplier_rows:
        hard.setdefault(row, []).append("multipliers")
    for row in ram_rows:
        hard.setdefault(row, []).append("block RAM")
    bands, start = [], 0
    for row in sorted(hard):
        if start < row:
            bands.append((start, row - 1, ""))
        bands.append((row, row, ", ".join(hard[row])))
        start = row + 1
    if start < height:
        bands.append((start, height - 1, ""))
    return bands


def hot_blocks(grid, size):
    width, height = grid.shape
    columns, rows = -(-width // size), -(-height // size)
    padded = np.zeros((columns * size, rows * size), dtype=np.int64)
    padded[:width, :height] = grid
    sums = padded.reshape(columns, size, rows, size).sum(axis=(1, 3))
    order = sorted(((-int(sums[bx, by]), bx, by) for bx in range(columns) for by in range(rows)
                    if sums[bx, by] > 0))
    return [(bx, by, -negative) for negative, bx, by in order]


def family_of(name):
    return INDEX.sub("[]", without_suffix(name))


def report(args):
    found = iterations(args.prefix)
    if not found:
        raise HeatmapError(f"no router2 heatmap files start with {args.prefix}")
    iteration = max(found) if args.iteration is None else args.iteration
    if iteration not in found:
        raise HeatmapError(f"no heatmap files for iteration {iteration} with prefix {args.prefix} "
                           f"(iterations {min(found)} to {max(found)} are present)")
    paths = [f"{args.prefix}{kind}_{iteration}.csv" for kind in KINDS]
    wiretypes = read_wiretypes(paths[0])
    utilisation = read_pairs(paths[1])
    grid = read_grid(paths[2])
    nets = read_pairs(paths[3])
    check_agreement(paths, wiretypes, utilisation, grid, nets)
    width, height = grid.shape
    for row in args.mult_rows + args.ebr_rows:
        if row >= height:
            raise HeatmapError(f"hard-block row {row} is outside the {height} rows of {paths[2]}")
    out = []

    # Wire types
    overused = {name: sum(row[2:]) for name, row in wiretypes.items()}
    used = {name: sum(row[1:]) for name, row in wiretypes.items()}
    total_overused, total_used = sum(overused.values()), sum(used.values())
    latest = " (the last one present)" if iteration == max(found) else f" of {max(found)}"
    out += [f"router2 heatmap, iteration {iteration}{latest}, on a grid of {width} x {height} tiles.",
            "",
            f"{number(total_overused)} of {number(total_used)} used wires are overused, that is bound to two "
            f"or more nets ({percent(total_overused, total_used)}).",
            ""]
    ranked = sorted((name for name in wiretypes if overused[name]), key=lambda name: (-overused[name], name))
    rows = [[cell(name.removeprefix("WIRE_TYPE_")), number(overused[name]),
             percent(overused[name], total_overused), number(used[name]), percent(overused[name], used[name])]
            for name in ranked[:args.top]]
    rest = ranked[args.top:]
    if rest:
        rest_overused, rest_used = sum(overused[name] for name in rest), sum(used[name] for name in rest)
        rows.append([f"{len(rest)} other types", number(rest_overused), percent(rest_overused, total_overused),
                     number(rest_used), percent(rest_overused, rest_used)])
    out += table(["Wire type", "Overused", "Share of overused", "Used", "Overused of used"], rows)

    # Rows
    coordinate_total = int(grid.sum())
    by_row = grid.sum(axis=0)
    out += ["By coordinate, overuse counts every net bound to an overused wire (a wire shared by two nets "
            f"counts 2), {number(coordinate_total)} in all.", ""]
    rows = []
    for first, last, kind in row_bands(height, args.mult_rows, args.ebr_rows):
        band = int(by_row[first:last + 1].sum())
        rows.append([span(first, last), kind, number(band), f"{band / (last - first + 1):.1f}",
                     percent(band, coordinate_total)])
    out += table(["Rows (Y)", "Hard block", "Overuse", "Per row", "Share"], rows)

    # Blocks
    blocks = hot_blocks(grid, args.block)
    size = args.block

    def tiles(bx, by):
        return (bx * size, min(bx * size + size, width) - 1, by * size, min(by * size + size, height) - 1)

    rows = []
    for bx, by, value in blocks[:args.top]:
        x0, x1, y0, y1 = tiles(bx, by)
        rows.append([span(x0, x1), span(y0, y1), number(value), percent(value, coordinate_total)])
    if len(blocks) > args.top:
        value = sum(value for _, _, value in blocks[args.top:])
        rows.append([f"{len(blocks) - args.top} other blocks", "", number(value), percent(value, coordinate_total)])
    out += [f"Hottest blocks of {size} x {size} tiles:", ""]
    out += table(["X", "Y", "Overuse", "Share"], rows) if rows else ["No block holds overuse.", ""]

    # Net families
    families = {}
    for name, value in nets.items():
        entry = families.setdefault(family_of(name), [0, 0])
        entry[0] += 1
        entry[1] += value
    net_total = sum(nets.values())
    ranked = sorted(families, key=lambda name: (-families[name][1], name))
    rows = [[cell(name), number(families[name][0]), number(families[name][1]),
             percent(families[name][1], net_total)] for name in ranked[:args.top]]
    rest = ranked[args.top:]
    if rest:
        rest_nets, rest_value = sum(families[name][0] for name in rest), sum(families[name][1] for name in rest)
        rows.append([f"{len(rest)} other families", number(rest_nets), number(rest_value),
                     percent(rest_value, net_total)])
    out += [f"By net, overuse counts for each net the other nets on its overused wires. {number(len(nets))} "
            f"nets carry {number(net_total)}, grouped below by name with bus indices and tool suffixes removed.", ""]
    out += table(["Net family", "Nets", "Overuse", "Share"], rows)

    # Demand in the hottest zone
    if args.placed:
        zone_blocks = blocks[:args.zone_blocks]
        if not zone_blocks:
            out += ["No block holds overuse, so there is no zone to estimate wire demand in.", ""]
            return out
        corners = [tiles(bx, by) for bx, by, _ in zone_blocks]
        zone = (min(c[0] for c in corners), max(c[1] for c in corners),
                min(c[2] for c in corners), max(c[3] for c in corners))
        boxes, units = net_boxes(args.placed, width, height)
        device, by_unit = demand(boxes, width, height, zone)
        zx0, zx1, zy0, zy1 = zone
        zone_total = float(by_unit.sum())
        zone_mean = zone_total / ((zx1 - zx0 + 1) * (zy1 - zy0 + 1))
        device_mean = float(device.sum()) / (width * height)
        zone_overuse = int(grid[zx0:zx1 + 1, zy0:zy1 + 1].sum())
        ratio = f"{zone_mean / device_mean:.2f} times" if device_mean else "no device demand"
        out += [f"The hottest zone is X {span(zx0, zx1)} and Y {span(zy0, zy1)}, the smallest rectangle of blocks "
                f"that holds the {len(zone_blocks)} hottest, with {percent(zone_overuse, coordinate_total)} of the "
                "overuse. Each net's demand is the half-perimeter of the box of its placed cells (w + h), spread "
                f"evenly over the box, for the {number(len(boxes))} nets of 2 to {MAX_NET_CELLS} cells. "
                f"Demand in the zone is {zone_mean:.2f} per tile against a device mean of {device_mean:.2f} "
                f"({ratio}).", ""]
        ranked = sorted((index for index in range(len(units)) if by_unit[index] > 0),
                        key=lambda index: (-by_unit[index], units[index]))
        rows = [[cell(units[index]), f"{by_unit[index]:,.1f}", percent(by_unit[index], zone_total)]
                for index in ranked[:args.top]]
        rest = ranked[args.top:]
        if rest:
            value = float(sum(by_unit[index] for index in rest))
            rows.append([f"{len(rest)} other units", f"{value:,.1f}", percent(value, zone_total)])
        out += table(["Driving unit", "Demand in zone", "Share"], rows)
    return out


def row_list(text):
    try:
        rows = [int(part) for part in text.split(",") if part.strip()]
    except ValueError:
        raise argparse.ArgumentTypeError(f"expected comma-separated row numbers, found {text!r}")
    if any(row < 0 for row in rows):
        raise argparse.ArgumentTypeError(f"negative row in {text!r}")
    return rows


def positive(text):
    value = int(text)
    if value < 1:
        raise argparse.ArgumentTypeError(f"expected a positive number, found {text}")
    return value


def main():
    parser = argparse.ArgumentParser(description="Markdown summary of one iteration of nextpnr's router2 heatmap.")
    parser.add_argument("--prefix", required=True, help="the PREFIX given to --router2-heatmap")
    parser.add_argument("--iteration", type=int, help="router iteration, by default the last one present")
    parser.add_argument("--placed", help="placed nextpnr JSON, for the wire demand in the hottest zone")
    parser.add_argument("--top", type=positive, default=12, help="rows per ranked table")
    parser.add_argument("--block", type=positive, default=8, help="block size in tiles")
    parser.add_argument("--zone-blocks", type=positive, default=6, help="hottest blocks that span the zone")
    parser.add_argument("--mult-rows", type=row_list, default=[10, 34, 58], help="multiplier rows (Y)")
    parser.add_argument("--ebr-rows", type=row_list, default=[22, 46, 70, 82], help="block RAM rows (Y)")
    args = parser.parse_args()

    try:
        out = report(args)
    except HeatmapError as error:
        sys.exit(f"congestion: {error}")
    print("\n".join(out).rstrip())


if __name__ == "__main__":
    main()
