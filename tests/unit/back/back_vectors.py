#!/usr/bin/env python3
"""Lane back end vectors and comparison against the model"""

import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))
from bivalve_model.fft import fft32  # noqa: E402
from bivalve_model.rotate import requantize, rotate, rotation_coefficient  # noqa: E402
from bivalve_model.tables import gain_default  # noqa: E402

PHASE_MASK = (1 << 35) - 1
BLOCK_CYCLES = 3584
FRAME_OFFSET = 64
CONTROL_OFFSET = 3300
RESET_BLOCK = 5
RESET_FRAME = 41
HELD_BLOCK = 12
HELD_FRAME = 24
HELD_RELEASE = 62
MIDDLE_STREAM = 50
STROBE_OFFSET = 60
STROBE_LAG = 49


def phase_product(channel, value):
    return (7 * channel * value) & PHASE_MASK


class Block:
    """Parameters, control and input data of one block"""

    def __init__(self, index, generator, tau):
        self.index = index
        self.number = 1000 + index
        self.tau = tau
        self.delta = generator.randint(-(1 << 21), 1 << 21) & PHASE_MASK
        self.residual = generator.randint(-(1 << 31), (1 << 31) - 1)
        self.load = 0
        self.clamp = self.noset = self.expired = 0
        self.shift = 4
        self.shift_changes = []
        self.late_gain_writes = []
        self.streams = 96
        self.first = FRAME_OFFSET
        self.length = BLOCK_CYCLES
        self.strobe = STROBE_OFFSET
        self.channel_writes = []
        self.strobe_writes = []
        self.middle_writes = []
        self.gain_writes = []
        self.ready_low = None
        self.reset_frame = None
        self.reset_length = 5
        self.held_reset = 0
        self.data_valid = [1] * 96
        self.points = []
        for stream in range(96):
            scale = generator.choice((32767, 20000, 6000, 500))
            re = [generator.randint(-scale, scale) for _ in range(32)]
            im = [generator.randint(-scale, scale) for _ in range(32)]
            self.points.append((re, im))


def make_blocks(generator):
    blocks = []
    tau = generator.randint(0, PHASE_MASK)
    for index in range(12):
        block = Block(index, generator, tau)
        tau = (tau + block.delta) & PHASE_MASK
        blocks.append(block)
    # channel table before the first block and a rewrite before block 3
    blocks[0].channel_writes = [(ch, generator.randint(0, 511)) for ch in range(48)]
    blocks[3].channel_writes = [(5, 511), (17, 0), (40, 333)]
    # new gains ahead of block 2, shifts of 1 and 15 in blocks 3 and 6
    blocks[2].gain_writes = [(k, generator.randint(30000, 131071)) for k in (0, 3, 13, 14, 27)]
    blocks[2].ready_low = (FRAME_OFFSET + 600, FRAME_OFFSET + 900)
    blocks[3].shift = 1
    blocks[6].shift = 15
    # gain writes in the cycle after the strobe and inside block 3, which only block 4 may use,
    # and one in the strobe cycle of block 4, which block 4 must use
    blocks[3].late_gain_writes = [(STROBE_OFFSET + 1, 5, 40000), (FRAME_OFFSET + 32 * 40 + 3, 20, 90000)]
    blocks[4].late_gain_writes = [(STROBE_OFFSET, 7, 120000)]
    # shift 0 from the strobe cycle of block 7, 9 inside block 7 for block 8, and 2 from the
    # cycle after the strobe of block 8, which blocks 9 and 10 use while block 11 returns to 4
    for index in (7, 8, 9):
        blocks[index].shift = None
    blocks[7].shift_changes = [(STROBE_OFFSET, 0), (FRAME_OFFSET + 32 * 50 + 7, 9)]
    blocks[8].shift_changes = [(STROBE_OFFSET + 1, 2)]
    # an explicit load, flags and invalid streams
    blocks[4].load = 1
    blocks[4].clamp = 1
    blocks[4].data_valid[7] = 0
    blocks[1].data_valid[20] = 0
    blocks[1].data_valid[33] = 0
    blocks[6].noset = 1
    blocks[7].expired = 1
    # a table write while stream 50 of block 7 enters, which block 8 must load for
    blocks[7].middle_writes = [(30, 77)]
    # a table write in the strobe cycle of block 8, which only block 9 may use
    blocks[8].strobe_writes = [(3, 400)]
    # block 9 cut after an X stream and block 10 after a Y stream, as a timebase load does,
    # each followed by a block that loads and carries other flags and residual
    # (the first point of the next block 17 cycles after the last one and off the 32-cycle
    # grid, or 33 cycles after it and back on the grid, as the front end gives)
    for index, streams, gap in ((9, 43, 17), (10, 62, 33)):
        cut, following = blocks[index], blocks[index + 1]
        cut.streams = streams
        cut.length = cut.first + 32 * streams
        following.first = gap - 1
        following.strobe = following.first - STROBE_LAG
        following.load = 1
    blocks[10].clamp = 1
    # gains for blocks 10 and 11 written inside the cut blocks before them, whose last frames
    # are still in the back end at the next strobe and must keep their own gains, and entry 13
    # written again after the strobe of block 11 while those frames drain
    blocks[9].late_gain_writes = [(FRAME_OFFSET + 32 * 20 + 3, 2, 50000), (FRAME_OFFSET + 32 * 20 + 4, 13, 125000)]
    blocks[10].late_gain_writes = [(blocks[10].first + 32 * 30 + 5, 13, 60000),
                                   (blocks[10].first + 32 * 30 + 6, 0, 100000),
                                   (blocks[10].length - 10, 13, 7000)]
    blocks[11].noset = 1
    blocks[RESET_BLOCK].reset_frame = RESET_FRAME

    # block 12 at shift 0 on full-scale data, reset in the middle of its frames, and the reset
    # held over the strobe of block 13, which therefore runs on the reset shift, gains and table
    # with nothing copied, then shift 15 in block 14
    for index in range(12, 15):
        block = Block(index, generator, tau)
        tau = (tau + block.delta) & PHASE_MASK
        blocks.append(block)
    held, after = blocks[HELD_BLOCK], blocks[HELD_BLOCK + 1]
    held.points = [([generator.choice((32767, -32767)) for _ in range(32)],
                    [generator.choice((32767, -32767)) for _ in range(32)]) for _ in range(96)]
    held.shift = 0
    held.reset_frame = HELD_FRAME
    reset_at = FRAME_OFFSET + 32 * HELD_FRAME - 20
    held.length = reset_at + 40
    held.reset_length = held.length - reset_at
    held.shift_changes = [(reset_at, 4)]
    after.shift = None
    after.held_reset = HELD_RELEASE
    blocks[14].shift = 15
    return blocks


def write_stimulus(path, blocks):
    # one line per cycle: reset, input point, block parameters, control, ready, block index
    lines = []
    shift = 4
    strobes = {block.index: {} for block in blocks}
    for block in blocks:
        for slot in range(32):
            cycle = block.strobe + 112 * slot
            if 0 <= cycle < block.length:
                strobes[block.index][cycle] = 32 * block.number + slot
            elif cycle < 0:
                previous = blocks[block.index - 1]
                strobes[previous.index][previous.length + cycle] = 32 * block.number + slot
    for block in blocks:
        rows = [None] * block.length
        for stream in range(block.streams):
            if block.reset_frame is not None and stream >= block.reset_frame:
                break
            re, im = block.points[stream]
            for j in range(32):
                rows[block.first + 32 * stream + j] = (1, int(j == 0), int(j == 31), stream, re[j], im[j],
                                                         block.data_valid[stream], block.number)
        control = [None] * block.length
        for offset, (ch, c) in enumerate(block.strobe_writes):
            control[block.strobe + 112 * offset] = ("C", ch, c)
        if block.index == 0:
            writes = [("C", ch, c) for ch, c in block.channel_writes]
            for offset, write in enumerate(writes):
                control[8 + offset] = write
        reset_at = None
        if block.reset_frame is not None:
            reset_at = FRAME_OFFSET + 32 * block.reset_frame - 20
        if block.index == RESET_BLOCK:
            # reset mid-frame, and rewrite the table from the first cycle after it
            again = [("C", ch, c) for ch, c in blocks[0].channel_writes]
            for offset, write in enumerate(again):
                control[reset_at + 5 + offset] = write
        for index, later in enumerate(blocks[block.index + 1:block.index + 2]):
            writes = [("C", ch, c) for ch, c in later.channel_writes]
            writes += [("G", k, g) for k, g in later.gain_writes]
            for offset, write in enumerate(writes):
                control[CONTROL_OFFSET + offset] = write
        for offset, (ch, c) in enumerate(block.middle_writes):
            control[FRAME_OFFSET + 32 * MIDDLE_STREAM + 10 + offset] = ("C", ch, c)
        for cycle, k, g in block.late_gain_writes:
            assert control[cycle] is None
            control[cycle] = ("G", k, g)
        shift_rows = dict(block.shift_changes)
        if block.shift is not None:
            shift_rows[0] = block.shift
        if reset_at is not None:
            rows[reset_at:] = [None] * (block.length - reset_at)
        for cycle in range(block.length):
            shift = shift_rows.get(cycle, shift)
            point = rows[cycle] or (0, 0, 0, 0, 0, 0, 0, 0)
            write = control[cycle]
            channel_write = (1, write[1], write[2]) if write and write[0] == "C" else (0, 0, 0)
            gain_write = (1, write[1], write[2]) if write and write[0] == "G" else (0, 0, 0)
            ready = 0 if block.ready_low and block.ready_low[0] <= cycle < block.ready_low[1] else 1
            reset = 1 if reset_at is not None and reset_at <= cycle < reset_at + block.reset_length else 0
            reset = 1 if cycle < block.held_reset else reset
            strobe = (1, strobes[block.index][cycle]) if cycle in strobes[block.index] else (0, 0)
            fields = (reset,) + point + (block.residual, block.tau, block.delta, block.load, block.clamp,
                                         block.noset, block.expired, shift) + channel_write + gain_write + (
                                             ready, block.index) + strobe
            lines.append(" ".join(str(value) for value in fields))
    path.write_text("\n".join(lines) + "\n")


def write_misuse(path, blocks, kind):
    """A block that starts inside a frame or over two queued blocks, or one that repeats a stream"""
    block = blocks[0]
    starts = [FRAME_OFFSET + 32 * slot for slot in range(96)]
    order = list(range(96))
    if kind == "inside":
        starts.append(FRAME_OFFSET + 32 * 95 + 16)
        order.append(0)
    elif kind == "twice":
        order = [0, 1, 2, 3, 0] + list(range(96))
        starts = [FRAME_OFFSET + 32 * slot for slot in range(len(order))]
    else:
        order.insert(6, 5)
        starts.append(FRAME_OFFSET + 32 * 96)
    points = {}
    for start, stream in zip(starts, order):
        re, im = block.points[stream]
        for j in range(32):
            points[start + j] = (1, int(j == 0), int(j == 31), stream, re[j], im[j], 1, block.number)
    lines = []
    for cycle in range(max(points) + 400):
        point = points.get(cycle, (0,) * 8)
        channel_write = (1, cycle, 100 + cycle) if cycle < 48 else (0, 0, 0)
        fields = (0,) + point + (block.residual, block.tau, block.delta, 0, 0, 0, 0, 4) + channel_write + (
            0, 0, 0, 1, 0, 0, 0)
        lines.append(" ".join(str(value) for value in fields))
    path.write_text("\n".join(lines) + "\n")


def block_settings(blocks):
    """Gains and shift of each block under the block-start rule

    A gain write up to the strobe cycle, and the shift present in the strobe cycle, are used by
    the block read after that strobe, because the gains are copied one cycle after the strobe.
    A reset restores the default gains and drops writes not yet copied, and a strobe inside a
    reset is not taken, so the block after it uses the default gains and the reset shift 4.
    """
    offsets, total = [], 0
    for block in blocks:
        offsets.append(total)
        total += block.length
    events = []
    for block, offset in zip(blocks, offsets):
        # ordered by cycle, then reset, gain write or shift, strobe
        events.append((offset + block.strobe, 2, "strobe", block.index))
        if block.reset_frame is not None:
            start = offset + FRAME_OFFSET + 32 * block.reset_frame - 20
            end = start + block.reset_length
            if block.index + 1 < len(blocks) and blocks[block.index + 1].held_reset:
                end = offset + block.length + blocks[block.index + 1].held_reset
            events.append((start, 0, "reset", end))
        if block.shift is not None:
            events.append((offset, 1, "shift", block.shift))
        for cycle, value in block.shift_changes:
            events.append((offset + cycle, 1, "shift", value))
        for cycle, k, g in block.late_gain_writes:
            events.append((offset + cycle, 1, "gain", (k, g)))
        if block.index + 1 < len(blocks):
            for position, (k, g) in enumerate(blocks[block.index + 1].gain_writes):
                events.append((offset + CONTROL_OFFSET + len(blocks[block.index + 1].channel_writes)
                               + position, 1, "gain", (k, g)))
    events.sort(key=lambda event: event[:2])
    active = [int(g) for g in gain_default()]
    pending = {}
    shift = 4
    settings = {}
    reset_until = 0
    for cycle, _, kind, value in events:
        if kind == "reset":
            active = [int(g) for g in gain_default()]
            pending = {}
            reset_until = value
        elif kind == "strobe" and cycle < reset_until:
            settings[value] = ([int(g) for g in gain_default()], 4)
        elif kind == "strobe":
            for k, g in pending.items():
                active[k] = g
            pending = {}
            settings[value] = (list(active), shift)
        elif kind == "gain":
            pending[value[0]] = value[1]
        else:
            shift = value
    return settings


def expected_frames(blocks):
    """Committed frame candidates and saturation counts per block, from the model"""
    settings = block_settings(blocks)
    shadow = [0] * 48
    channels = [0] * 48
    phase_ram = [None] * 96
    written = False
    pending = True
    frames = {}
    saturations = {}
    rotated = {}
    for block in blocks:
        for ch, c in block.channel_writes:
            shadow[ch] = c
            written = True
        gains, shift = settings[block.index]
        if block.index == RESET_BLOCK + 1:
            shadow = [c for _, c in blocks[0].channel_writes]
            pending = True

        # copy the table at the block strobe, a write in that cycle waits for the next copy
        if block.held_reset:
            shadow = [0] * 48
            channels = [0] * 48
            pending = True
        else:
            channels = list(shadow)
            pending = pending or written
        written = False
        for ch, c in block.strobe_writes + block.middle_writes:
            shadow[ch] = c
            written = True

        load = bool(block.load) or pending
        pending = False
        flagged = block.clamp or block.noset or block.expired
        samples = {}
        count = 0
        rotated[block.index] = []
        streams = block.reset_frame if block.reset_frame is not None else block.streams
        for stream in range(streams):
            c = channels[stream >> 1]
            phi = phase_product(c, block.tau) if load else phase_ram[stream]
            phase_ram[stream] = (phi + phase_product(c, block.delta)) & PHASE_MASK
            re, im = block.points[stream]
            x_re, x_im = fft32((np.array(re), np.array(im)))
            row = []
            for k in range(-14, 14):
                f = k % 32
                coefficient = rotation_coefficient(phi, block.residual, k, gains[k + 14])
                y = rotate((int(x_re[f]), int(x_im[f])), coefficient)
                rotated[block.index].append((int(y[0]), int(y[1])))
                (z_re, z_im), saturated = requantize(y, shift)
                row.append((int(z_re) & 0xFF, int(z_im) & 0xFF, saturated))
                count += int(saturated)
            samples[stream] = row
        frames[block.index] = []
        for ch in range(streams // 2):
            x_row, y_row = samples[2 * ch], samples[2 * ch + 1]
            words = [(x[0] << 24) | (x[1] << 16) | (y[0] << 8) | y[1] for x, y in zip(x_row, y_row)]
            saturated = any(s for _, _, s in x_row + y_row)
            flags = (int(block.data_valid[2 * ch] and not flagged) | int(block.data_valid[2 * ch + 1]
                     and not flagged) << 1 | block.clamp << 2 | block.noset << 3 | block.expired << 4 |
                     int(saturated) << 5)
            frames[block.index].append((block.number, ch, flags, words))
        saturations[block.index] = count
    return frames, saturations, rotated


def read_results(path):
    commits = []
    quiet = []
    rotated = {}
    overflows = {}
    saturations = {}
    words = []
    for line in path.read_text().splitlines():
        kind, *values = line.split()
        if kind == "W":
            words.append(int(values[0], 16))
        elif kind == "C":
            block_index, number, slot, flags = (int(v) for v in values)
            commits.append((block_index, (number, slot, flags, words)))
            words = []
        elif kind == "Y":
            rotated.setdefault(int(values[0]), []).append((int(values[1]), int(values[2])))
        elif kind == "R":
            words = []
        elif kind == "O":
            overflows[int(values[0])] = overflows.get(int(values[0]), 0) + 1
        elif kind == "S":
            saturations[int(values[0])] = int(values[1])
        elif kind == "Q":
            quiet.append(int(values[0]))
        else:
            raise ValueError(f"unparsed result line: {line}")
    return commits, overflows, saturations, rotated, quiet


def check(work, blocks):
    frames, saturations, rotated = expected_frames(blocks)
    commits, overflows, seen_saturations, seen_rotated, quiet = read_results(work / "back_results.txt")
    passed = failed = 0

    def verdict(name, good, detail=""):
        nonlocal passed, failed
        if good:
            passed += 1
        else:
            failed += 1
        print(f"check_back: {name}: {'pass' if good else 'FAIL'} {detail}")

    # A cut block drains while the next one enters, so its samples and saturations are
    # compared together with those of the blocks that follow it.
    groups = {}
    for block in blocks:
        previous = blocks[block.index - 1] if block.index else None
        head = groups[previous.index] if previous and previous.streams < 96 else block.index
        groups[block.index] = head
    for block in blocks:
        members = [index for index, head in groups.items() if head == block.index]
        if not members:
            continue
        name = "blocks " + " to ".join(str(i) for i in (members[0], members[-1])) if len(members) > 1 \
            else f"block {block.index}"
        got_y = [y for index in members for y in seen_rotated.get(index, [])]
        want_y = [y for index in members for y in rotated[index]]
        if all(blocks[index].reset_frame is None for index in members):
            verdict(f"{name} saturation count",
                    sum(seen_saturations.get(index, 0) for index in members) ==
                    sum(saturations[index] for index in members),
                    f"({sum(seen_saturations.get(index, 0) for index in members)} of "
                    f"{sum(saturations[index] for index in members)})")
        if block.reset_frame is not None:
            good = 0 < len(got_y) < len(want_y) and got_y == want_y[:len(got_y)]
        else:
            good = got_y == want_y
        detail = f"({len(got_y)} of {len(want_y)} samples)"
        if not good:
            wrong = next((i for i, (a, b) in enumerate(zip(got_y, want_y)) if a != b), None)
            if wrong is not None:
                detail += f" first difference at sample {wrong}: {got_y[wrong]} / {want_y[wrong]}"
        verdict(f"{name} rotator output", good, detail)

    # The stimulus must reach the edges of the requantizer: shifts 0 and 15, saturation at both
    # ends, and exact halves of either sign, which round away from zero
    settings = block_settings(blocks)
    edges = set()
    for block in blocks:
        shift = settings[block.index][1]
        edges.add(("shift", shift))
        for value in (part for y in rotated[block.index] for part in y):
            if shift and abs(value) % (1 << shift) == 1 << (shift - 1):
                edges.add(("half", shift, value > 0))
            if (abs(value) + (1 << shift >> 1)) >> shift > 127:
                edges.add(("saturated", shift, value > 0))
    wanted = {("shift", 0), ("shift", 15), ("saturated", 0, True), ("saturated", 0, False),
              ("half", 1, True), ("half", 1, False), ("half", 4, True), ("half", 4, False)}
    verdict("requantizer edge values reached", wanted <= edges, f"(missing {sorted(wanted - edges)})")

    # Nothing may leave from a reset until the first point after it has had time to pass the FFT
    resets = 1 + sum(block.reset_frame is not None for block in blocks)
    verdict("outputs quiet after every reset", len(quiet) == resets and not any(quiet),
            f"({len(quiet)} of {resets} resets, {sum(quiet)} output pulses)")

    for block in blocks:
        got = [frame for _, frame in commits if frame[0] == block.number]
        want = frames[block.index]
        dropped = overflows.get(block.index, 0)
        if block.reset_frame is not None:
            good = len(got) > 0 and got == want[:len(got)] and dropped == 0
            verdict(f"block {block.index} prefix before reset", good, f"({len(got)} frames)")
            continue
        position = 0
        matched = 0
        for frame in got:
            while position < len(want) and want[position] != frame:
                position += 1
            if position == len(want):
                break
            matched += 1
            position += 1
        good = matched == len(got) and len(got) + dropped == len(want)
        if block.ready_low:
            good = good and dropped > 0
        detail = f"({len(got)} committed, {dropped} dropped)"
        if not good and got:
            first_bad = next((i for i, frame in enumerate(got) if frame not in want), None)
            if first_bad is not None:
                number, slot, flags, words = got[first_bad]
                reference = want[slot]
                detail += f" first mismatch slot {slot}: flags {flags:#x}/{reference[2]:#x}"
                for k, (a, b) in enumerate(zip(words, reference[3])):
                    if a != b:
                        detail += f" k={k - 14} {a:08x}/{b:08x}"
                        break
        verdict(f"block {block.index} frames", good, detail)
    return passed, failed


def main():
    work = pathlib.Path(sys.argv[2])
    generator = random.Random(5)
    blocks = make_blocks(generator)
    if sys.argv[1] == "generate":
        write_stimulus(work / "back_stimulus.txt", blocks)
        write_misuse(work / "inside_stimulus.txt", blocks, "inside")
        write_misuse(work / "twice_stimulus.txt", blocks, "twice")
        write_misuse(work / "repeat_stimulus.txt", blocks, "repeat")
        print(f"back_vectors: {len(blocks)} blocks and three misuse cases written")
        return 0
    passed, failed = check(work, blocks)
    (work / "back_tally.txt").write_text(f"{passed} {failed}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
