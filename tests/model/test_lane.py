"""Lane blocks, fringe phase and flagging"""

import random

import numpy as np
import pytest

from bivalve_model import tables
from bivalve_model.lane import Lane

import reference as ref

H = [int(value) for value in tables.prototype()]
GAINS = [int(value) for value in tables.gain_default()]
TABLE = ref.sine_quarter()
FIRST = 32 * 1000
X_VALID, Y_VALID, CLAMP, NOSET, EXPIRED, SATURATED = 0x80, 0x40, 0x20, 0x10, 0x08, 0x04


class Stream:
    """Random 8-bit samples of 96 streams, fixed per BSN"""

    def __init__(self, seed, delay=0):
        self.seed = seed
        self.delay = delay
        self.cache = {}

    def samples(self, bsn):
        if bsn not in self.cache:
            generator = np.random.default_rng([self.seed, bsn - self.delay])
            values = generator.integers(-128, 128, size=(96, 2)).tolist()
            self.cache[bsn] = [tuple(pair) for pair in values]
        return self.cache[bsn]


def channels_for(lane_index):
    return [37 + 9 * slot + lane_index for slot in range(48)]


def new_lane(shift=5, channels=None, index=0):
    lane = Lane(index, list(GAINS))
    lane.write(0x02, shift)
    for slot, channel in enumerate(channels or channels_for(index)):
        lane.write(0x40 + slot, channel)
    return lane


def params(d=0, r=0, tau35=0, delta35=0, load=False, clamp=False, noset=False, expired=False):
    return {"d": d, "r": r, "tau35": tau35, "delta35": delta35, "load": load,
            "clamp": clamp, "noset": noset, "expired": expired}


def run_blocks(lane, stream, blocks, parameter_of, events=None, start=None):
    """Write every slot, compute each block after its last slot, return frames per block"""
    events = events or {}
    start = FIRST if start is None else start
    lane.timebase_load(start)
    out = {}
    for bsn in range(start, 32 * (blocks[-1] + 1)):
        event = events.get(bsn, "good")
        lane.write_slot(bsn, event, stream.samples(bsn) if event in ("good", "invalid") else None)
        if bsn % 32 == 31 and bsn // 32 in blocks:
            m = bsn // 32
            out[m] = lane.compute_block(m, 32 * m, parameter_of(m))
    return out


def expected_slot(stream, m, p, slot, phi_x, phi_y, shift=5):
    start = 32 * m - p["d"] - 224
    window_x = [stream.samples(start + i)[2 * slot] for i in range(256)]
    window_y = [stream.samples(start + i)[2 * slot + 1] for i in range(256)]
    return ref.slot_payload(H, GAINS, window_x, window_y, p["r"], phi_x, phi_y, shift, TABLE)


def test_block_against_reference():
    print("check: every slot of two lane blocks bit for bit against an independent computation")
    stream = Stream(1)
    channels = channels_for(0)
    p = params(d=13, r=-(2**29) + 77, tau35=0x3_2345_6789, load=True)
    frames = run_blocks(new_lane(), stream, [1009, 1010], lambda m: p)
    for m in (1009, 1010):
        for slot in range(48):
            phi_x = ref.fringe_phase(channels[slot], p["tau35"])
            payload, saturated = expected_slot(stream, m, p, slot, phi_x, phi_x)
            frame = frames[m][slot]
            assert frame["z"] == payload, (m, slot)
            assert bool(frame["flags"] & SATURATED) == saturated
            assert frame["block"] == m and frame["slot"] == slot and frame["beam"] == 0
            assert frame["flags"] & (X_VALID | Y_VALID) == X_VALID | Y_VALID


@pytest.mark.parametrize("delay", [1, 17, 31])
def test_delay_shifts_window(delay):
    print(f"check: delay {delay} on a stream equals delay 0 on the stream delayed by {delay} samples")
    plain, shifted = Stream(2), Stream(2, delay)
    channels = [0] * 48
    blocks = [1009, 1010]
    delayed = run_blocks(new_lane(channels=channels), plain, blocks, lambda m: params(d=delay, load=True))
    direct = run_blocks(new_lane(channels=channels), shifted, blocks, lambda m: params(d=0, load=True))
    for m in blocks:
        assert [f["z"] for f in delayed[m]] == [f["z"] for f in direct[m]]


def fringe_schedule():
    """Parameters of a set switch at block 1012 and a timebase load before block 1016"""
    first = [ref.fixed(10.3), ref.fixed(0.8), ref.fixed(-0.2), ref.fixed(0.05)]
    second = [ref.fixed(21.6), ref.fixed(-0.5), ref.fixed(0.3), 0]
    schedule = {}
    for m in range(1009, 1020):
        if m < 1012:
            p = ref.block_parameters(first, 6, 1008, m)
        else:
            p = ref.block_parameters(second, 3, 1012, m)
        p["load"] = m in (1009, 1012, 1016)
        schedule[m] = p
    return schedule


def test_fringe_phase_direct_every_block():
    print("check: phase used and phase stored equal P(tau35) every block across a switch, a load "
          "and a channel-table write")
    stream = Stream(3)
    schedule = fringe_schedule()
    lane = new_lane()
    channels = channels_for(0)
    lane.timebase_load(FIRST)
    checked = 0
    for bsn in range(FIRST, 32 * 1020):
        lane.write_slot(bsn, "good", stream.samples(bsn))

        # rewrite one channel number in the middle of block 1013
        if bsn == 32 * 1013 + 9:
            channels[5] = 300
            lane.write(0x40 + 5, 300)
        if bsn % 32 != 31 or bsn // 32 not in schedule:
            continue
        m = bsn // 32
        p = schedule[m]
        frames = lane.compute_block(m, 32 * m, {key: p[key] for key in params()})
        for slot in (0, 5, 47):
            phi = ref.fringe_phase(channels[slot], p["tau35"])
            payload, _ = expected_slot(stream, m, p, slot, phi, phi)
            assert frames[slot]["z"] == payload, (m, slot)
            stored_next = ref.fringe_phase(channels[slot], (p["tau"] + p["delta35"]) % 2**35)
            assert lane.phase[2 * slot] == stored_next, (m, slot)
        checked += 1
    print(f"  {checked} blocks checked")


def test_channel_write_forces_load():
    print("check: a channel-table write makes the next block use the direct phase of the new channel")
    stream = Stream(4)
    lane = new_lane()
    tau = ref.fixed(5.25)
    delta = ref.fixed(0.001)
    p0 = params(d=5, r=ref.fixed(0.25), tau35=tau, delta35=delta, load=True)
    p1 = params(d=5, r=ref.fixed(0.25), tau35=tau + delta, delta35=delta, load=False)
    lane.timebase_load(FIRST)
    for bsn in range(FIRST, 32 * 1011):
        lane.write_slot(bsn, "good", stream.samples(bsn))
        if bsn == 32 * 1009 + 31:
            lane.compute_block(1009, 32 * 1009, p0)
            lane.write(0x40 + 2, 411)
    frames = lane.compute_block(1010, 32 * 1010, p1)
    phi = ref.fringe_phase(411, tau + delta)
    payload, _ = expected_slot(stream, 1010, p1, 2, phi, phi)
    assert frames[2]["z"] == payload


def valid_blocks(frames):
    return {m: [(f["flags"] & X_VALID) != 0 for f in blocks] for m, blocks in frames.items()}


@pytest.mark.parametrize("offset, delay", [(0, 0), (5, 0), (5, 20), (31, 31)])
def test_first_blocks_flagged_until_window_full(offset, delay):
    start = FIRST + offset
    first_valid = -(-(start + 224 + delay) // 32)
    print(f"check: timebase start at {start}, delay {delay}: blocks before {first_valid} are flagged")
    blocks = list(range(1001, first_valid + 3))
    frames = run_blocks(new_lane(), Stream(5), blocks, lambda m: params(d=delay, load=True), start=start)
    for m, flags in valid_blocks(frames).items():
        assert all(flags) == (m >= first_valid) and (any(flags) == all(flags)), m


@pytest.mark.parametrize("event", ["missing", "crc", "invalid"])
def test_bad_slot_flags_exactly_its_windows(event):
    bad = 32 * 1012 + 7
    delay = 9
    print(f"check: a slot with event {event} flags exactly the blocks whose window holds it, delay {delay}")
    blocks = list(range(1008, 1024))
    lane = new_lane()
    frames = run_blocks(lane, Stream(6), blocks, lambda m: params(d=delay, load=True), events={bad: event})
    flagged = sorted(m for m, flags in valid_blocks(frames).items() if not any(flags))
    expected = [m for m in blocks if 32 * m - delay - 224 <= bad <= 32 * m - delay + 31]
    print(f"  flagged blocks {flagged}")
    assert flagged == expected and len(expected) == 8
    assert all(all(flags) for m, flags in valid_blocks(frames).items() if m not in expected)
    counters = {name: lane.read(offset) for name, offset in
                (("good", 0x10), ("crc", 0x11), ("missing", 0x12))}
    total = 32 * 1024 - FIRST
    assert counters["crc"] == (event == "crc")
    assert counters["missing"] == 1
    assert counters["good"] == total - (event != "invalid")


def test_rejoin_valid_from():
    down = range(32 * 1010 + 3, 32 * 1011 + 20)
    rejoin = 32 * 1012
    delay = 4
    first_valid = -(-(rejoin + 224 + delay) // 32)
    print(f"check: link down for slots {down.start} to {down.stop - 1}, rejoin at {rejoin}, "
          f"valid again from block {first_valid}")
    events = {bsn: "down" for bsn in down}
    blocks = list(range(1009, first_valid + 3))
    lane = new_lane()
    frames = run_blocks(lane, Stream(7), blocks, lambda m: params(d=delay, load=True), events=events)
    for m, flags in valid_blocks(frames).items():
        before_loss = 32 * m - delay + 31 < down.start
        assert all(flags) == (before_loss or m >= first_valid), m
    assert lane.read(0x15) == 1 and lane.read(0x16) == 1
    assert lane.read(0x12) == rejoin - down.start
    assert lane.read(0x00) & 1 == 1 and lane.read(0x00) & 0x10 == 0


@pytest.mark.parametrize("flag, name", [(CLAMP, "clamp"), (NOSET, "noset"), (EXPIRED, "expired")])
def test_block_flags_clear_valid(flag, name):
    print(f"check: {name} sets its frame flag and clears both valid flags")
    p = params(d=3, load=True, **{name: True})
    frames = run_blocks(new_lane(), Stream(8), [1010], lambda m: p)
    for frame in frames[1010]:
        assert frame["flags"] & flag and not frame["flags"] & (X_VALID | Y_VALID)


def test_saturation_counter_and_flag():
    print("check: shift 0 saturates samples, counts them and flags their frames; shift 15 does not")
    counts = {}
    for shift in (0, 15):
        lane = new_lane(shift=shift)
        frames = run_blocks(lane, Stream(9), [1010], lambda m: params(d=0, load=True))
        flagged = sum(1 for frame in frames[1010] if frame["flags"] & SATURATED)
        counts[shift] = (lane.read(0x14), flagged)
    print(f"  shift 0: {counts[0][0]} samples, {counts[0][1]} frames; shift 15: {counts[15]}")
    assert counts[15] == (0, 0)
    assert 0 < counts[0][0] <= 96 * 28 and counts[0][1] > 0


def test_window_across_48_bit_wrap():
    print("check: blocks whose windows span the 48-bit BSN wrap read the samples of their windows")
    stream = Stream(12)
    channels = channels_for(0)
    p = params(d=24, r=ref.fixed(0.125), tau35=0x1_0203_0405, load=True)
    lane = new_lane()
    first = (1 << 48) - 32 * 12
    lane.timebase_load(first)
    checked = 0
    for count in range(32 * 22):
        bsn = first + count
        lane.write_slot(bsn & (1 << 48) - 1, "good", stream.samples(bsn))
        if bsn % 32 != 31 or count < 32 * 9:
            continue
        m = bsn >> 5
        frames = lane.compute_block(m & 0xFFFFFFFF, (32 * m) & (1 << 48) - 1, p)
        for slot in (0, 19, 47):
            phi = ref.fringe_phase(channels[slot], p["tau35"])
            payload, _ = expected_slot(stream, m, p, slot, phi, phi)
            assert frames[slot]["z"] == payload, (hex(m), slot)
            assert frames[slot]["flags"] & (X_VALID | Y_VALID) == X_VALID | Y_VALID, (hex(m), slot)
        checked += 1
    print(f"  {checked} blocks checked, the last {hex(m)}")
    assert checked == 13
