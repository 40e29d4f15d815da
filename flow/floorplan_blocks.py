# Block RAM and multiplier plan, run by nextpnr-ecp5 --pre-place
# Fixes every block RAM and multiplier of the image at a chosen site and leaves the logic to the
# placer. Each lane takes one quarter of the die: lane 0 top left, lane 1 top right, lane 2
# bottom left, lane 3 bottom right. A lane's ten history banks sit in its two RAM rows, five
# banks per row with the three blocks of a bank side by side, and its filter multipliers in the
# multiplier row between or above them, the two multipliers of a tap in one DSP slice. The
# buffers of the links, the MAC and the flash programmer sit at the ends of the rows, beside
# their pins. Without a plan the placers scattered a lane's multipliers along whole rows, so that
# a lane's logic spread over most of the die.
#
# The device has RAM rows at Y22, Y46, Y70, Y82 and multiplier rows at Y10, Y34, Y58, each of
# 52 sites; sites are counted left to right, and sites 0-27 lie in the left half.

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
for kind, rows in (("DP16KD", RAM_ROWS), ("MULT18X18D", MULT_ROWS)):
    for row in rows:
        count = len(sites.get((kind, row), []))
        if count != 52:
            raise SystemExit(f"floorplan: {kind} row {row} has {count} sites, 52 expected")

plan = {}


def put(cell, kind, row, index):
    bel = sites[(kind, row)][index]
    if bel in plan.values():
        raise SystemExit(f"floorplan: {bel} given twice")
    plan[cell] = bel


# lane quarters: RAM rows of banks 0-4 and 5-9 with their first sites, row and first site of
# the back end's RAMs, row and first site of the filter and of the back end's multipliers
LANES = {
    0: ((22, 7), (46, 4), (22, 22), (34, 8), (10, 8)),
    1: ((22, 29), (46, 29), (22, 44), (34, 30), (10, 30)),
    2: ((70, 4), (82, 4), (70, 19), (58, 2), (58, 18)),
    3: ((70, 29), (82, 29), (70, 44), (58, 28), (58, 44)),
}

for lane, (low_banks, high_banks, back_rams, filter_mults, back_mults) in LANES.items():
    front = f"lane_slice[{lane}].lane.front."
    back = f"lane_slice[{lane}].lane.back."

    # history banks, the three blocks of a bank side by side
    for bank in range(10):
        row, first = low_banks if bank < 5 else high_banks
        for block in range(3):
            put(f"{front}g_bank[{bank}].bank.g_block[{block}].memory.memory", "DP16KD", row,
                first + 3 * (bank % 5) + block)

    # phase, reorder and sine RAMs of the back end
    row, first = back_rams
    for k, name in enumerate(("phase_state.phase_low.memory", "phase_state.phase_high.memory",
                              "reorder_ram.0.0", "rotator.sine_rom.0.0")):
        put(back + name, "DP16KD", row, first + k)

    # filter taps in pairs, one DSP slice per tap
    row, first = filter_mults
    for tap in range(8):
        put(f"{front}filter.g_tap[{tap}].multiply_re.multiplier", "MULT18X18D", row, first + 2 * tap)
        put(f"{front}filter.g_tap[{tap}].multiply_im.multiplier", "MULT18X18D", row, first + 2 * tap + 1)

    # FFT and rotator multipliers
    row, first = back_mults
    names = [f"fft.multiply_{k}" for k in (1, 2, 3)]
    names += [f"rotator.multiply_{k}" for k in ("cosine", "sine", "1", "2", "3")]
    for k, name in enumerate(names):
        put(f"{back}{name}.multiplier", "MULT18X18D", row, first + k)

# receive buffers at the right end of each RAM row, transmit buffers at the left end
for lane, row in enumerate(RAM_ROWS):
    for k in range(2):
        put(f"lane_slice[{lane}].rx.sample_ram[{k}].memory.memory", "DP16KD", row, 50 + k)
for lane, (row, first) in enumerate(((22, 3), (46, 0), (46, 2), (70, 0))):
    for k in range(2):
        put(f"lane_slice[{lane}].tx.frame_ram[{k}].memory.memory", "DP16KD", row, first + k)

# MAC buffers at the left end of the top RAM row, beside the RGMII pins
put("port.mac_transmitter.buffer.memory", "DP16KD", 22, 0)
put("port.mac_receiver.slot_buffer_0.0.0", "DP16KD", 22, 1)
put("port.mac_receiver.slot_buffer_1.0.0", "DP16KD", 22, 2)

# flash page at the start of the right half, capture records after lane 0's RAMs
put("port.flash.page.0.0", "DP16KD", 22, 28)
for k in range(4):
    put(f"capture.record_ram[{k}].memory.memory", "DP16KD", 46, 19 + k)

# delay-model engine in the middle of the central multiplier row, in pairs
for k, name in enumerate(("hh", "hl", "lh", "ll", "mh", "ml")):
    put(f"engine.multiply_{name}.multiplier", "MULT18X18D", 34, 24 + k)

# apply the plan to the cells that exist
blocks = {}
for name, cell in ctx.cells:
    if cell.type in ("DP16KD", "MULT18X18D"):
        blocks[name] = cell
missing = [name for name in plan if name not in blocks]
if missing:
    for name in missing:
        print(f"floorplan: no such cell: {name}")
    raise SystemExit("floorplan: the plan names cells that the netlist does not have")
for name, bel in plan.items():
    blocks[name].setAttr("BEL", bel)

left = [name for name in blocks if name not in plan]
print(f"floorplan: {len(plan)} blocks placed, {len(left)} left to the placer")
for name in left:
    print(f"floorplan: left to the placer: {name}")
