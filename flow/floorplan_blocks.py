# Block RAM and multiplier plan, run by nextpnr-ecp5 --pre-place
# Fixes every block RAM and multiplier of the image at a chosen site and leaves the logic to the
# placer. Each lane takes one quarter of the die: lane 0 top left, lane 1 top right, lane 2
# bottom left, lane 3 bottom right. A lane's ten history banks sit in its two RAM rows, five
# banks per row with the three blocks of a bank side by side, and its 24 multipliers in one
# multiplier row between or above them, the two multipliers of a filter tap in one DSP slice.
# Without a plan the placers scattered a lane's multipliers along whole rows, so that a lane's
# logic spread over most of the die.
#
# The device has RAM rows at Y22, Y46, Y70, Y82 and multiplier rows at Y10, Y34, Y58, each of
# 52 sites; sites are counted left to right, and sites 0-27 lie in the left half.

import re

RAM_ROWS = (22, 46, 70, 82)
MULT_ROWS = (10, 34, 58)

# sites of each kind by row, left to right
sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in ("DP16KD", "MULT18X18D"):
        continue
    loc = ctx.getBelLocation(bel)
    sites.setdefault((kind, loc.y), []).append((loc.x, str(bel)))
for key in sites:
    sites[key] = [name for x, name in sorted(sites[key])]
for row in RAM_ROWS:
    assert len(sites[("DP16KD", row)]) == 52, f"floorplan: RAM row {row} has {len(sites[('DP16KD', row)])} sites"
for row in MULT_ROWS:
    assert len(sites[("MULT18X18D", row)]) == 52, f"floorplan: multiplier row {row} has {len(sites[('MULT18X18D', row)])} sites"

# lane quarters: first and second RAM row, multiplier row, left or right half
QUARTER = {0: (22, 46, 34, 0), 1: (22, 46, 34, 1), 2: (70, 82, 58, 0), 3: (70, 82, 58, 1)}

plan = {}


def put(cell, kind, row, index):
    bel = sites[(kind, row)][index]
    assert bel not in plan.values(), f"floorplan: {bel} given twice"
    plan[cell] = bel


for lane, (first, second, mult_row, right) in QUARTER.items():
    prefix = f"lane_slice[{lane}]."
    front = prefix + "lane.front."
    back = prefix + "lane.back."

    # history banks 0-4 in the first row, 5-9 and the back end's RAMs in the second
    # The left half keeps sites 0-3 for the transmit buffers, the right half 50-51 for receive.
    base = 29 if right else 4
    for bank in range(10):
        row = first if bank < 5 else second
        for block in range(3):
            put(f"{front}g_bank[{bank}].bank.g_block[{block}].memory.memory", "DP16KD", row,
                base + 3 * (bank % 5) + block)
    back_rams = [back + "phase_state.phase_low.memory", back + "phase_state.phase_high.memory",
                 back + "reorder_ram.0.0", back + "rotator.sine_rom.0.0"]
    for k, cell in enumerate(back_rams):
        put(cell, "DP16KD", second, base + 15 + k)

    # filter taps in pairs, then the FFT and rotator multipliers
    mults = []
    for tap in range(8):
        mults += [f"{front}filter.g_tap[{tap}].multiply_re.multiplier",
                  f"{front}filter.g_tap[{tap}].multiply_im.multiplier"]
    mults += [f"{back}fft.multiply_{k}.multiplier" for k in (1, 2, 3)]
    mults += [f"{back}rotator.multiply_{name}.multiplier" for name in ("cosine", "sine", "1", "2", "3")]
    start = 28 if right else 2
    for k, cell in enumerate(mults):
        put(cell, "MULT18X18D", mult_row, start + k)

# link buffers at the ends of the rows, beside their pins
for lane, row in enumerate(RAM_ROWS):
    for k in range(2):
        put(f"lane_slice[{lane}].rx.sample_ram[{k}].memory.memory", "DP16KD", row, 50 + k)
for lane, (row, index) in enumerate(((22, 0), (22, 2), (46, 0), (46, 2))):
    for k in range(2):
        put(f"lane_slice[{lane}].tx.frame_ram[{k}].memory.memory", "DP16KD", row, index + k)

# capture buffers in the top RAM row, beside lane 0's banks
for k in range(4):
    put(f"capture.record_ram[{k}].memory.memory", "DP16KD", 22, 19 + k)

# apply the plan to the cells that exist
blocks = {}
for name, cell in ctx.cells:
    if cell.type in ("DP16KD", "MULT18X18D"):
        blocks[name] = cell
placed = 0
missing = []
for name, bel in plan.items():
    if name in blocks:
        blocks[name].setAttr("BEL", bel)
        placed += 1
    else:
        missing.append(name)

left = [name for name in blocks if name not in plan]
print(f"floorplan: {placed} blocks placed, {len(left)} left to the placer")
for name in left:
    print(f"floorplan: left to the placer: {name}")
if missing:
    for name in missing:
        print(f"floorplan: no such cell: {name}")
    raise SystemExit("floorplan: the plan names cells that the netlist does not have")
