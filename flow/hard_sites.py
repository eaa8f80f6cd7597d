"""Sites for the multiplier and block RAM cells, taken near the logic they connect to in an earlier placement."""
import json
import re

HARD_TYPES = ("MULT18X18D", "DP16KD")
FANOUT_LIMIT = 64
OPERAND = re.compile(r"^[AB]\d+$")


def tile_of(bel_name):
    match = re.match(r"X(\d+)/Y(\d+)/", bel_name)
    return (int(match.group(1)), int(match.group(2))) if match else None


def read_cells(placed_path):
    with open(placed_path) as f:
        design = json.load(f)
    top = [m for m in design["modules"].values() if m.get("attributes", {}).get("top")]
    if len(top) != 1:
        raise ValueError(f"{placed_path}: {len(top)} top modules")
    return top[0]["cells"]


def centroids(placed_path):
    """Mean position of the logic on each net of every hard cell, averaged over its nets."""
    return centroids_of(read_cells(placed_path))


def centroids_of(cells):
    where = {}
    for name, cell in cells.items():
        tile = tile_of(cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if tile:
            where[name] = tile
    ends = {}
    for name, cell in cells.items():
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    ends.setdefault(bit, []).append(name)

    result = {}
    for name, cell in cells.items():
        if cell["type"] not in HARD_TYPES:
            continue
        points = []
        for bits in cell["connections"].values():
            for bit in bits:
                if not isinstance(bit, int) or len(ends[bit]) > FANOUT_LIMIT:
                    continue
                logic = [where[other] for other in ends[bit]
                         if other in where and cells[other]["type"] not in HARD_TYPES]
                if logic:
                    points.append((sum(x for x, _ in logic) / len(logic), sum(y for _, y in logic) / len(logic)))
        if points:
            result[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        elif name in where:
            result[name] = where[name]
    return result


def logic_operands(cells):
    """Multipliers with an A or B operand bit driven by a LUT, not straight from a register."""
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
    result = set()
    for name, cell in cells.items():
        if cell["type"] != "MULT18X18D":
            continue
        for port, bits in cell["connections"].items():
            if not OPERAND.match(port):
                continue
            sources = [drivers.get(bit) for bit in bits if isinstance(bit, int)]
            if any(source and not source.startswith("$PACKER_") and cells[source]["type"] == "TRELLIS_COMB"
                   for source in sources):
                result.add(name)
                break
    return result


def min_cost_assignment(cost):
    """Column of each row for the least total cost, rows no more than columns (shortest augmenting paths)."""
    rows = len(cost)
    columns = len(cost[0]) if rows else 0
    if rows > columns:
        raise ValueError(f"{rows} cells for {columns} sites")
    infinity = float("inf")
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    owner = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        owner[0] = row
        column0 = 0
        least = [infinity] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column0] = True
            row0 = owner[column0]
            costs = cost[row0 - 1]
            delta = infinity
            column1 = 0
            for column in range(1, columns + 1):
                if used[column]:
                    continue
                reduced = costs[column - 1] - u[row0] - v[column]
                if reduced < least[column]:
                    least[column] = reduced
                    way[column] = column0
                if least[column] < delta:
                    delta = least[column]
                    column1 = column
            for column in range(columns + 1):
                if used[column]:
                    u[owner[column]] += delta
                    v[column] -= delta
                else:
                    least[column] -= delta
            column0 = column1
            if owner[column0] == 0:
                break
        while column0:
            column1 = way[column0]
            owner[column0] = owner[column1]
            column0 = column1
    result = [None] * rows
    for column in range(1, columns + 1):
        if owner[column]:
            result[owner[column] - 1] = column - 1
    return result


def nearest(targets, sites):
    names = sorted(targets)
    site_names = sorted(sites)
    cost = [[abs(targets[name][0] - sites[site][0]) + abs(targets[name][1] - sites[site][1]) for site in site_names]
            for name in names]
    columns = min_cost_assignment(cost)
    return {name: site_names[column] for name, column in zip(names, columns)}


def assign(targets, sites, first=()):
    """Site name for every cell of targets (name to (x, y)), from sites (site name to (x, y)).

    The cells named in first take their sites before the others, so that a
    multiplier whose operand comes through LUTs is not sent to a far row to
    shorten the total: its route adds to the LUT delay in the same cycle.
    """
    leading = {name: targets[name] for name in targets if name in first}
    chosen = nearest(leading, sites) if leading else {}
    taken = set(chosen.values())
    rest = {name: target for name, target in targets.items() if name not in leading}
    if rest:
        chosen.update(nearest(rest, {site: tile for site, tile in sites.items() if site not in taken}))
    return chosen
