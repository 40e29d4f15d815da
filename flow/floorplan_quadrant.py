# Quadrant floorplan, run by nextpnr-ecp5 --pre-place
# Each lane's block RAMs and multipliers are kept in one quarter of the die: lane 0 top left,
# lane 1 top right, lane 2 bottom left, lane 3 bottom right. A quarter holds the halves of two
# RAM rows (52 sites for the lane's 34) and of two multiplier rows, or of row 58 in the bottom
# half (26 sites for the lane's 24). The row plan spread a lane's history RAMs along a whole
# row, and the RAM read buses and filter products were the most congested nets of the router.

import re

HALF = 63
QUADRANT = {
    0: ((0, HALF - 1), (22, 46), (10, 34)),
    1: ((HALF, 125), (22, 46), (10, 34)),
    2: ((0, HALF - 1), (70, 82), (58, 58)),
    3: ((HALF, 125), (70, 82), (58, 58)),
}

# regions cover the rows that hold each kind of block, inside the lane's half
for lane, ((x0, x1), ram_rows, mult_rows) in QUADRANT.items():
    ctx.createRectangularRegion(f"lane{lane}_ram", x0, min(ram_rows), x1, max(ram_rows))
    ctx.createRectangularRegion(f"lane{lane}_mult", x0, min(mult_rows), x1, max(mult_rows))

# count the sites in each region before constraining anything
sites = {lane: [0, 0] for lane in QUADRANT}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("DP16KD", "MULT18X18D"):
        continue
    loc = ctx.getBelLocation(bel)
    for lane, ((x0, x1), ram_rows, mult_rows) in QUADRANT.items():
        rows = ram_rows if kind == "DP16KD" else mult_rows
        if x0 <= loc.x <= x1 and min(rows) <= loc.y <= max(rows):
            sites[lane][0 if kind == "DP16KD" else 1] += 1

counts = {lane: [0, 0] for lane in QUADRANT}
for name, cell in ctx.cells:
    match = re.match(r"lane_slice\[(\d)\]\.lane\.", name)
    if not match:
        continue
    lane = int(match.group(1))
    if cell.type == "DP16KD":
        ctx.constrainCellToRegion(name, f"lane{lane}_ram")
        counts[lane][0] += 1
    elif cell.type == "MULT18X18D":
        ctx.constrainCellToRegion(name, f"lane{lane}_mult")
        counts[lane][1] += 1

for lane in QUADRANT:
    rams, mults = counts[lane]
    print(f"floorplan: lane {lane}: {rams} block RAMs in {sites[lane][0]} sites, "
          f"{mults} multipliers in {sites[lane][1]} sites")
    if rams > sites[lane][0] or mults > sites[lane][1]:
        raise SystemExit(f"floorplan: lane {lane} does not fit its quarter")
