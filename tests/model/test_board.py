"""Whole board: engine, timebase and four lanes"""

import pytest

from bivalve_model import tables
from bivalve_model.chain import Board, Scenario

import reference as ref

H = [int(value) for value in tables.prototype()]
GAINS = [int(value) for value in tables.gain_default()]
TABLE = ref.sine_quarter()
START = 32 * 0x91A
FIRST_BLOCK = START // 32
SHIFT = 5
X_VALID, Y_VALID, CLAMP, NOSET = 0x80, 0x40, 0x20, 0x10

FIRST_SET = [[ref.fixed(10.3), ref.fixed(0.8), ref.fixed(-0.2), ref.fixed(0.05), ref.fixed(0.3),
              ref.fixed(-0.15)],
             [ref.fixed(12.4992), ref.fixed(0.9), 0, 0],
             [ref.fixed(3.75), ref.fixed(-0.35), ref.fixed(0.1), 0, 0, ref.fixed(0.4)],
             [ref.fixed(0.2), ref.fixed(-0.9), 0, ref.fixed(0.01)]]
SECOND_SET = [[ref.fixed(21.6), ref.fixed(-0.5), 0, 0, ref.fixed(-20.0), ref.fixed(64.0)],
              [ref.fixed(12.6), ref.fixed(0.9), 0, 0],
              [ref.fixed(31.8), 0, 0, 0],
              [ref.fixed(-0.7), 0, 0, 0]]


def channel(lane, slot):
    return 20 + 9 * slot + lane


def setup_writes():
    writes = []
    for lane in range(4):
        writes.append((-1, 0x1000 + 0x100 * lane + 0x02, SHIFT))
        for slot in range(48):
            writes.append((-1, 0x1000 + 0x100 * lane + 0x40 + slot, channel(lane, slot)))
    return writes


def set_writes(slot, coefficients, validity, identifier, block):
    writes = []
    for beam in range(4):
        for index, value in enumerate(ref.quintic(coefficients[beam])):
            value &= (1 << 40) - 1
            writes.append((slot, ref.coefficient_address(beam, index), value & 0xFFFFFFFF))
            writes.append((slot, ref.coefficient_address(beam, index) + 1, value >> 32))
    writes += [(slot, 0x0120, validity), (slot, 0x0121, identifier), (slot, 0x0122, block),
               (slot, 0x0123, ref.set_checksum(coefficients, validity)), (slot, 0x0124, 1)]
    return writes


def check_frames(board, scenario, sets, valid_from, skip_blocks=(), slots=(0, 23, 47)):
    """Compare flags of every frame and the payload of some slots with the written rules

    sets is a list of (m0, coefficients, validity), latest last.
    """
    compared = 0
    for lane in range(4):
        for frame in board.frames[lane]:
            m = frame["block"]
            if m in skip_blocks:
                continue
            active = [entry for entry in sets if m >= entry[0]]
            if not active:
                assert frame["flags"] & NOSET and not frame["flags"] & (X_VALID | Y_VALID), m
                continue
            m0, coefficients, validity = active[-1]
            p = ref.block_parameters(coefficients[lane], validity, m0, m)
            start = 32 * m - p["d"] - 224
            valid = start >= valid_from and not p["clamp"]
            assert not frame["flags"] & NOSET, (lane, m)
            assert bool(frame["flags"] & CLAMP) == p["clamp"], (lane, m)
            assert bool(frame["flags"] & X_VALID) == valid, (lane, m, start, valid_from)
            assert bool(frame["flags"] & Y_VALID) == valid, (lane, m)
            if not start >= valid_from or frame["slot"] not in slots:
                continue
            phi = ref.fringe_phase(channel(lane, frame["slot"]), p["tau35"])
            window = [scenario.samples(lane, start + i) for i in range(256)]
            payload, _ = ref.slot_payload(H, GAINS, [w[2 * frame["slot"]] for w in window],
                                          [w[2 * frame["slot"] + 1] for w in window],
                                          p["r"], phi, phi, SHIFT, TABLE)
            assert frame["z"] == payload, (lane, m, frame["slot"])
            assert frame["words"] == ref.bits_to_words(ref.tx_frame_bits(
                m, lane, frame["slot"], ref.bits_of(frame["flags"], 8), payload), 12)
            compared += 1
    return compared


def block_numbers(board, lane):
    blocks = []
    for frame in board.frames[lane]:
        if not blocks or blocks[-1] != frame["block"]:
            blocks.append(frame["block"])
    return blocks


def test_switch_end_to_end():
    print("check: two sets, the second switching at block B+8 with one beam clamped; flags of every "
          "frame and payload of three slots per block against the written rules")
    writes = setup_writes()
    writes += set_writes(5, FIRST_SET, 10, 1, FIRST_BLOCK + 2)
    writes += set_writes(32 * 5 + 3, SECOND_SET, 4, 2, FIRST_BLOCK + 8)
    scenario = Scenario("switch", START, 32 * 13, seed=2, writes=writes)
    board = Board(scenario)
    board.run()
    sets = [(FIRST_BLOCK + 2, FIRST_SET, 10), (FIRST_BLOCK + 8, SECOND_SET, 4)]
    compared = check_frames(board, scenario, sets, START)
    for lane in range(4):
        assert block_numbers(board, lane) == list(range(FIRST_BLOCK - 1, FIRST_BLOCK + 12))
        assert all(len([f for f in board.frames[lane] if f["block"] == m]) == 48
                   for m in range(FIRST_BLOCK - 1, FIRST_BLOCK + 12))
    print(f"  {compared} frame payloads compared")
    assert compared > 0
    assert board.read(0x0125) >> 8 & 0xF == 5 and board.read(0x0126) == 2
    # blocks B+8 to B+12 are prepared with the clamped beams
    assert board.read(0x0138 + 2) == 5 and board.read(0x0138 + 3) == 5 and board.read(0x0138) == 0


def test_host_realignment():
    jump = 5
    load_slot = 32 * 6 + 28
    new_bsn = START + load_slot + 1 + jump
    print(f"check: host load {jump} slots forward at slot {load_slot} (to {new_bsn:#x}): lanes "
          "flagged until the window is full, phase loaded, pending commit passed refused late")
    writes = setup_writes()
    writes += set_writes(5, FIRST_SET, 10, 1, FIRST_BLOCK + 2)
    writes += set_writes(32 * 6, SECOND_SET, 4, 2, FIRST_BLOCK + 7)
    writes += [(load_slot, 0x0006, new_bsn & 0xFFFFFFFF), (load_slot, 0x0007, new_bsn >> 32),
               (load_slot, 0x0008, 3)]
    scenario = Scenario("realign", START, 32 * 18, seed=4, writes=writes)
    board = Board(scenario)
    board.run()
    assert board.read(0x000A) == 2
    assert board.read(0x0130) == 1 and board.read(0x0126) == 1
    # the block in flight is cut short, the block of the load is not sent, the next is unprepared
    for lane in range(4):
        blocks = block_numbers(board, lane)
        assert blocks == [m for m in range(FIRST_BLOCK - 1, blocks[-1] + 1) if m != FIRST_BLOCK + 6]
    compared = check_frames(board, scenario, [(FIRST_BLOCK + 2, FIRST_SET, 10)], new_bsn,
                            skip_blocks=(FIRST_BLOCK + 5, FIRST_BLOCK + 7))
    print(f"  {compared} frame payloads compared after the load")
    assert compared > 0


@pytest.mark.parametrize("lane, bad", [(1, 32 * 9 + 9), (3, 32 * 10 + 31)])
def test_missing_frame_on_one_link(lane, bad):
    print(f"check: a missing frame on link {lane} flags exactly that lane's blocks whose window holds "
          f"BSN start + {bad}")
    writes = setup_writes() + set_writes(5, FIRST_SET, 10, 1, FIRST_BLOCK + 1)
    scenario = Scenario("missing", START, 32 * 20, seed=5, writes=writes,
                        events={(lane, bad): "missing"})
    board = Board(scenario)
    board.run()
    flagged = {other: [] for other in range(4)}
    for other in range(4):
        for frame in board.frames[other]:
            m = frame["block"]
            if m < FIRST_BLOCK + 1 or frame["slot"] != 0:
                continue
            p = ref.block_parameters(FIRST_SET[other], 10, FIRST_BLOCK + 1, m)
            start = 32 * m - p["d"] - 224
            holds = other == lane and start <= START + bad <= start + 255
            assert bool(frame["flags"] & X_VALID) == (start >= START and not holds), (other, m)
            if holds:
                flagged[other].append(m - FIRST_BLOCK)
    print(f"  flagged blocks B+{flagged[lane]}")
    assert len(flagged[lane]) == 8
    assert board.read(0x1012 + 0x100 * lane) == 1
    assert all(board.read(0x1012 + 0x100 * other) == 0 for other in range(4) if other != lane)


@pytest.mark.parametrize("new_slot, last_read", [(352, 37), (338, 86), (384, 37)])
def test_block_cut_by_load(new_slot, last_read):
    load_slot = 32 * 10 + 10
    new_bsn = START + new_slot
    print(f"check: a host load in slot 11 of the epoch (to start + {new_slot}) cuts block B+9 short; its "
          "sent frames keep their block's gains, the streams read after the load lose their valid flags")
    writes = setup_writes() + set_writes(5, FIRST_SET, 10, 1, FIRST_BLOCK + 2)
    gains = [(32 * 10 + 4, 0x0200 + 5, 0x0C000), (32 * 10 + 4, 0x0200 + 20, 0x14000)]
    load = [(load_slot, 0x0006, new_bsn & 0xFFFFFFFF), (load_slot, 0x0007, new_bsn >> 32),
            (load_slot, 0x0008, 2)]
    cut = Board(Scenario("cut", START, 32 * 13, seed=6, writes=writes + gains + load))
    cut.run()
    whole = Board(Scenario("whole", START, 32 * 13, seed=6, writes=writes + gains))
    whole.run()

    # Stream s is read in cycles 35 + 32 s to 66 + 32 s after the block start, and the load comes
    # in cycle 112 x 11, during stream 37. The read stops at the new block start, in slot 11
    # after a load onto a block boundary and in slot 25 after the load 7 slots forward. A load
    # to start + 384 lands on samples whose BSN modulo 320 lies in the window of block B+9, and
    # the window is still read whole, because a load moves no history bank.
    cut_block = FIRST_BLOCK + 9
    for lane in range(4):
        got = [f for f in cut.frames[lane] if f["block"] == cut_block]
        want = [f for f in whole.frames[lane] if f["block"] == cut_block]
        assert [f["slot"] for f in got] == list(range((last_read + 1) // 2))
        for frame, reference in zip(got, want):
            x_lost, y_lost = 2 * frame["slot"] >= 37, 2 * frame["slot"] + 1 >= 37
            flags = reference["flags"] & ~(X_VALID if x_lost else 0) & ~(Y_VALID if y_lost else 0)
            assert frame["z"] == reference["z"] and frame["flags"] == flags, (lane, frame["slot"])
            assert reference["mask"] == "A" and frame["mask"] == "A", (lane, frame["slot"])
        assert cut.lanes[lane].counters["tx_frames"] == len(cut.frames[lane])

    # the gains written before the load first apply to the block read after the next block start
    following = [f for f in cut.frames[0] if f["block"] > cut_block]
    assert following[0]["block"] == (new_bsn >> 5) - (1 if new_bsn % 32 == 0 else 0)
    assert cut.gains[5] == 0x0C000 and cut.gains[20] == 0x14000
    print(f"  {len(got)} frames of block B+9 sent on each lane, "
          f"{sum(1 for f in got if f['flags'] & Y_VALID)} with both streams read before the load")


class RelativeScenario(Scenario):
    """Samples fixed per slot from the timebase start, so two starts see the same signal"""

    def samples(self, lane, bsn):
        return super().samples(lane, bsn - self.start_bsn)


def test_same_frames_across_48_bit_wrap():
    wrap_start = (1 << 48) - 32 * 6
    print(f"check: a run from BSN {wrap_start:#x} through the 48-bit wrap gives the frames of the "
          f"same run from {START:#x}")
    runs = []
    for start in (START, wrap_start):
        first = (start >> 5) & 0xFFFFFFFF
        writes = setup_writes() + set_writes(5, FIRST_SET, 20, 1, (first + 1) & 0xFFFFFFFF)
        board = Board(RelativeScenario("wrap", start, 32 * 20, seed=9, writes=writes))
        board.run()
        runs.append((board, first))
    (plain, plain_first), (wrapped, wrapped_first) = runs
    assert wrapped.bsn < 32 * 20
    compared = 0
    for lane in range(4):
        assert len(plain.frames[lane]) == len(wrapped.frames[lane])
        for a, b in zip(plain.frames[lane], wrapped.frames[lane]):
            assert (b["block"] - wrapped_first) & 0xFFFFFFFF == (a["block"] - plain_first) & 0xFFFFFFFF
            assert (b["slot"], b["flags"], b["z"]) == (a["slot"], a["flags"], a["z"]), (lane, b["block"])
            compared += bool(a["flags"] & X_VALID)
    blocks = block_numbers(wrapped, 0)
    assert 0xFFFFFFFF in blocks and 0 in blocks
    print(f"  {compared} valid frames equal, blocks {blocks[0]:#x} to {blocks[-1]:#x}")
    assert compared >= 4 * 48 * 8


def test_links_matched_on_low_32_bits():
    high = 0xFFFF << 32
    load_slot = 32 * 2 + 10
    print(f"check: a host load that adds {high:#x} to the links' BSN keeps every frame; the run "
          "then passes the 48-bit wrap with the links' own 32-bit count")
    start = (1 << 32) - 32 * 10
    new_bsn = high + start + load_slot + 1
    writes = setup_writes() + [(load_slot, 0x0006, new_bsn & 0xFFFFFFFF), (load_slot, 0x0007, new_bsn >> 32),
                               (load_slot, 0x0008, 2)]
    board = Board(RelativeScenario("high", start, 32 * 16, seed=10, writes=writes))
    board.run()
    assert board.bsn < 32 * 16
    assert all(lane.counters["slots_missing"] == 0 for lane in board.lanes)
    assert all(lane.counters["frames_good"] == 32 * 16 for lane in board.lanes)
