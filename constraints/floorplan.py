# Floorplan regions for nextpnr-ecp5
#
# Run by nextpnr with --pre-place, after packing. The regions follow the
# bank plan of the specification (section "Pins and banks"): channels 0 and
# 1 and fronthaul port 0 on the left, channels 2 and 3 and port 1 on the
# right, and control next to bank 7. The flip-flops of each sample port's
# trx domain are kept beside their bank. Other units have no region.
#
# Rectangles are tile coordinates (x0, y0, x1, y1), both ends included. The
# centre clock columns are 67 and 68, multiplier rows are 10, 34 and 58 and
# block RAM rows 22, 46, 70 and 82.

import sys

REGIONS = {
    "channel0": (0, 0, 37, 95),
    "channel1": (31, 0, 67, 95),
    "channel2": (68, 0, 99, 95),
    "channel3": (94, 0, 126, 95),
    "fronthaul0": (0, 12, 45, 75),
    "fronthaul1": (81, 12, 126, 75),
    "control": (0, 0, 45, 60),
    "trx_a": (0, 44, 16, 95),
    "trx_b": (110, 44, 126, 95),
}

# Clocked cells of each sample port's trx domain, by the name of their clock
# net. The transceiver A bus enters on the left edge (X 0) and B on the
# right (X 126), both between rows 47 and 92.
TRX_CLOCKS = [("a_data_clk", "trx_a"), ("b_data_clk", "trx_b")]
CLOCK_PORTS = ("CLK", "WCK")

# Top-level instances, longest prefix first
OWNERS = [
    ("g_channel[0].", "channel0"),
    ("g_channel[1].", "channel1"),
    ("g_channel[2].", "channel2"),
    ("g_channel[3].", "channel3"),
    ("g_fh[0].", "fronthaul0"),
    ("g_fh[1].", "fronthaul1"),
    ("u_control.", "control"),
]

ANCHOR_TYPES = ("MULT18X18D", "DP16KD")
FLOAT = "float"


def fail(message):
    print(f"floorplan: {message}")
    sys.exit(1)


# The bindings' iterators have no __iter__ of their own, so take items by hand
def items(collection):
    iterator = iter(collection)
    result = []
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result


def owner(name):
    for prefix, region in OWNERS:
        if name.startswith(prefix):
            return region
    return FLOAT


# Anchor the multipliers and block RAM of each instance in its region, and
# keep the flip-flops of each trx domain beside its bank
# The static placer ignores regions until it legalises. With every cell
# constrained it had 69,095 cells to legalise at the end and had not
# finished after 30 minutes, and HeAP could not legalise a carry chain at
# this fill. The multipliers and block RAM are legalised early and then
# held, so the logic around them gathers in their region by itself.
cells = {}
for name, cell in items(ctx.cells):
    cells[str(name)] = cell

def trx_region(cell):
    for port in CLOCK_PORTS:
        if port not in cell.ports:
            continue
        net = cell.ports[port].net
        if net is None:
            continue
        for clock, region in TRX_CLOCKS:
            if clock in str(net.name):
                return region
    return FLOAT


region_of = {}
for name, cell in cells.items():
    if cell.type in ANCHOR_TYPES:
        region_of[name] = owner(name)
    elif cell.type in ("TRELLIS_FF", "TRELLIS_RAMW", "TRELLIS_COMB"):
        region_of[name] = trx_region(cell)
    else:
        region_of[name] = FLOAT

# Create the regions and constrain the cells
for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

counts = {region: {} for region in REGIONS}
for name, region in region_of.items():
    if region == FLOAT:
        continue
    ctx.constrainCellToRegion(name, region)
    kind = cells[name].type
    counts[region][kind] = counts[region].get(kind, 0) + 1

# Report each region against the sites it holds
sites = {region: {} for region in REGIONS}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ANCHOR_TYPES:
        continue
    location = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= location.x <= x1 and y0 <= location.y <= y1:
            sites[region][kind] = sites[region].get(kind, 0) + 1

floating = sum(1 for region in region_of.values() if region == FLOAT)
print(f"floorplan: {len(region_of) - floating} cells constrained, {floating} left to the placer")
for region in REGIONS:
    used = counts[region]
    if not used:
        fail(f"region {region} has no cells, so its instance names no longer match")
    line = [f"{kind} {count}" for kind, count in sorted(used.items()) if kind not in ANCHOR_TYPES]
    for kind in ANCHOR_TYPES:
        have = sites[region].get(kind, 0)
        need = used.get(kind, 0)
        if need > have:
            fail(f"region {region} needs {need} {kind} and holds {have}")
        if need:
            line.append(f"{kind} {need}/{have}")
    print(f"floorplan: {region}: " + ", ".join(line))
