import os
import re
import sys

# nextpnr runs this file without __file__, from the repository root
sys.path.insert(0, os.path.dirname(os.path.abspath(globals().get("__file__", os.path.join("flow", "floorplan.py")))))

# X 0 to 126 from left to right, Y 0 to 95 from top to bottom, bounds inclusive
REGIONS = {
    "left_side":  (1, 1, 62, 94),
    "right_side": (64, 1, 125, 94),
    "stack0":     (1, 1, 50, 94),
    "stack1":     (1, 1, 70, 94),
    "stack2":     (30, 1, 96, 94),
    "stack3":     (56, 1, 125, 94),
    "stack4":     (76, 1, 125, 94),
    "boundary0":  (1, 1, 70, 94),
    "boundary1":  (20, 1, 90, 94),
    "boundary2":  (36, 1, 106, 94),
    "boundary3":  (56, 1, 125, 94),
    "middle":     (25, 1, 100, 94),
    "output":     (64, 1, 125, 94),
    "top":        (1, 1, 125, 45),
}

# The grid detector's flops are fixed in four tiles, one clock edge to a tile,
# because its bands are set by the routed delays from the marker flops to the
# other domain's samples. A region of 6 by 6 tiles hung the strict legaliser on
# every seed, since it searches around a cell's global position, which does not
# see the regions.
GRID_SITES = {
    "clocks.grid.right_first_half_TRELLIS_FF_Q_DI_LUT4_Z": "X44/Y80/SLICEA.K0",
    "clocks.grid.right_first_half_TRELLIS_FF_Q": "X44/Y80/SLICEA.FF0",
    "clocks.grid.right_sample_TRELLIS_FF_Q": "X44/Y80/SLICEB.FF0",
    "clocks.grid.right_sample_TRELLIS_FF_Q_1": "X44/Y80/SLICEB.FF1",
    "clocks.grid.right_rise_TRELLIS_FF_Q_DI_LUT4_Z": "X44/Y80/SLICEC.K0",
    "clocks.grid.right_rise_TRELLIS_FF_Q": "X44/Y80/SLICEC.FF0",
    "clocks.grid.right_fall_TRELLIS_FF_Q": "X45/Y80/SLICEA.FF0",
    "clocks.grid.left_first_half_TRELLIS_FF_Q_DI_LUT4_Z": "X44/Y81/SLICEA.K0",
    "clocks.grid.left_first_half_TRELLIS_FF_Q": "X44/Y81/SLICEA.FF0",
    "clocks.grid.left_sample_TRELLIS_FF_Q": "X44/Y81/SLICEB.FF0",
    "clocks.grid.left_sample_TRELLIS_FF_Q_1": "X44/Y81/SLICEB.FF1",
    "clocks.grid.left_rise_TRELLIS_FF_Q_DI_LUT4_Z": "X44/Y81/SLICEC.K0",
    "clocks.grid.left_rise_TRELLIS_FF_Q": "X44/Y81/SLICEC.FF0",
    "clocks.grid.left_fall_TRELLIS_FF_Q": "X45/Y81/SLICEA.FF0",
}

# Block RAMs and multipliers are in no region. The annealing refinement of
# nextpnr 0.11 looks for a new site of a cell in a window around its place,
# clamped into the cell's region, and draws again until a site of the cell's
# type inside the region turns up, with the window down to one tile each way.
# Block RAM and multiplier sites lie in a few rows, so one left outside its
# region by the legaliser could find no site in the window, and the draw
# would not end. The first placement leaves them free, and the second fixes
# them on sites near their logic.
PLACED_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW")


def region_of(name):
    lane = re.match(r"(lanes|spy_buffers\.lane)\[(\d+)\]\.", name)
    if lane:
        return "left_side" if int(lane.group(2)) < 15 else "right_side"
    if name.startswith(("left_timeline", "left_regs", "left_bridge")):
        return "left_side"
    if name.startswith(("right_timeline", "right_regs", "right_bridge", "input_end")):
        return "right_side"
    unit = re.match(r"core\.(stack|boundary)\[(\d)\]\.", name)
    if unit:
        return unit.group(1) + unit.group(2)
    if name.startswith(("core.resolve", "core.sort", "core.candidates.", "core.magnitude")):
        return "middle"

    # Each side's copies of all 30 lanes' bits are left free (specification,
    # Floorplan): half of them are loaded from the other side's lanes, and the
    # global placement, which does not see the regions, can put such a copy
    # far outside its side, where the strict legaliser may not reach it.
    if re.match(r"slot_reader\.side\[\d\]\.(bit_copy|source_copy|vote_copy)", name):
        return None

    # slot reader registers where its buses change region
    reader = re.match(r"slot_reader\.(lane|side|stack)\[(\d+)\]\.", name)
    if reader:
        kind, index = reader.group(1), int(reader.group(2))
        if kind == "stack":
            return f"stack{index}"
        edge = 15 if kind == "lane" else 1
        return "left_side" if index < edge else "right_side"
    if name.startswith("output_path"):
        return "output"
    if name.startswith("system_unit"):
        return "top"
    return None


def grid_cells(names):
    grid = {name for name in names if name.startswith("clocks.grid.")}
    if grid != set(GRID_SITES):
        raise RuntimeError("floorplan: grid detector cells differ from GRID_SITES: "
                           + ", ".join(sorted(grid ^ set(GRID_SITES))))
    return sorted(grid)


def empty_regions(assigned):
    return sorted(set(REGIONS) - set(assigned.values()))


def users(net):
    # the binding's iterator has no __iter__ of its own
    iterator = iter(net.users)
    while True:
        try:
            yield next(iterator).cell
        except StopIteration:
            return


def assign(ctx):
    assigned = {}
    for name, cell in ctx.cells:
        if cell.type in PLACED_TYPES and region_of(name):
            assigned[name] = region_of(name)

    # Carry cells added by the packer join the region of their chain, or the
    # placer cannot legalise the chain.
    for sweep in range(4):
        for name, cell in ctx.cells:
            if not name.startswith("$nextpnr_") or name in assigned:
                continue
            for port_name, port in cell.ports:
                if port.net is None:
                    continue
                neighbours = [port.net.driver.cell] + list(users(port.net))
                regions = [assigned.get(n.name) for n in neighbours if n is not None and n.name != name]
                regions = [r for r in regions if r]
                if regions:
                    assigned[name] = regions[0]
                    break

    # A register and the LUT on its direct data input share a slice
    for name, cell in ctx.cells:
        if cell.type != "TRELLIS_FF":
            continue
        for port_name, port in cell.ports:
            if port_name != "DI" or port.net is None:
                continue
            driver = port.net.driver.cell
            if driver is None or driver.type != "TRELLIS_COMB":
                continue
            region = assigned.get(name) or assigned.get(driver.name)
            if region:
                assigned[name] = region
                assigned[driver.name] = region
    return assigned


def hard_sites(ctx, placed):
    """Fixed sites for the multipliers and block RAMs, near their logic in an earlier placement."""
    import hard_sites as hard

    placed_cells = hard.read_cells(placed)
    targets = hard.centroids_of(placed_cells)
    first = hard.logic_operands(placed_cells)
    by_type = {}
    for name, cell in ctx.cells:
        if cell.type in hard.HARD_TYPES:
            if name not in targets:
                raise RuntimeError(f"floorplan: {name} is not in the placement {placed}")
            by_type.setdefault(cell.type, {})[name] = targets[name]
    sites = {}
    for bel in ctx.getBels():
        kind = ctx.getBelType(bel)
        if kind in by_type:
            sites.setdefault(kind, {})[str(bel)] = hard.tile_of(str(bel))
    chosen = {}
    for kind, cells in by_type.items():
        chosen.update(hard.assign(cells, sites[kind], first))
    print(f"floorplan: {len(first)} multipliers with LUTs on an operand take their sites first")
    return chosen


def main(ctx):
    for region, (x0, y0, x1, y1) in REGIONS.items():
        ctx.createRectangularRegion(region, x0, y0, x1, y1)

    assigned = assign(ctx)

    # A second placement fixes the multipliers and block RAMs, whose rows
    # otherwise pull them 20 tiles or more from their logic.
    placed = os.environ.get("TM_HARD_SITES_FROM")
    if placed:
        chosen = hard_sites(ctx, placed)
        for name, cell in ctx.cells:
            if name in chosen:
                cell.setAttr("BEL", chosen[name])
                assigned.pop(name, None)
        print(f"floorplan: {len(chosen)} multipliers and block RAMs on fixed sites from {placed}")

    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell
    for name in grid_cells(cells):
        cells[name].setAttr("BEL", GRID_SITES[name])
        assigned.pop(name, None)
    print(f"floorplan: {len(GRID_SITES)} grid detector cells on fixed sites")

    # A renamed instance would leave its region empty and the design unplanned
    missing = empty_regions(assigned)
    if missing:
        raise RuntimeError("floorplan: no cell matched the regions " + ", ".join(missing))

    count = {}
    for name, region in assigned.items():
        ctx.constrainCellToRegion(name, region)
        count[region] = count.get(region, 0) + 1
    for region in sorted(count):
        print(f"floorplan: {count[region]} cells in {region}")


if "ctx" in globals():
    main(ctx)  # noqa: F821
