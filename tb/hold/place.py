# Regions of the hold check test design
#
# Run by nextpnr with --pre-place. The registers go next to the clock pin
# on the left edge, and the clock detour LUT to the far right corner.

REGIONS = {
    "registers": (2, 44, 6, 52),
    "detour": (110, 2, 120, 6),
}


# The bindings' iterators have no __iter__ of their own, so take items by hand
def items(collection):
    iterator = iter(collection)
    result = []
    while True:
        try:
            result.append(next(iterator))
        except StopIteration:
            return result


for region, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

for name, cell in items(ctx.cells):
    name = str(name)
    if cell.type == "TRELLIS_FF":
        ctx.constrainCellToRegion(name, "registers")
    elif cell.type == "TRELLIS_COMB" and "capture_clk" in name:
        ctx.constrainCellToRegion(name, "detour")
        print(f"place.py: {name} in the detour region")
