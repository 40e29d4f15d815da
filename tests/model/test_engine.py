"""Delay-model engine"""

import random

import pytest

from bivalve_model import engine as engine_module
from bivalve_model.engine import DelayEngine

import reference as ref

# Register map of the engine block
COEF = 0x0100
VALIDITY = 0x0120
SET_ID = 0x0121
COMMIT_BLOCK = 0x0122
COMMIT_CRC = 0x0123
COMMAND = 0x0124
ENGINE_STATUS = 0x0125
ACTIVE_ID = 0x0126
PENDING_ID = 0x0127
ACTIVE_BLOCK = 0x0128
LATE_COUNT = 0x0130
WRITE_REFUSED = 0x0131
COMMIT_REFUSED = 0x0132
CRC_REFUSED = 0x0133
CANCEL_COUNT = 0x0134
CLAMP_COUNT = 0x0138
EXPIRED_COUNT = 0x013C

ONE = 1 << 32
BSN_WRAP = 1 << 48


def samples(value):
    return int(round(value * ONE))


def flat_set(a0_per_beam, slope=0):
    return [[a0, slope, 0, 0] for a0 in a0_per_beam]


def write_shadow(engine, coefficients, validity):
    for beam in range(4):
        for index, value in enumerate(ref.quintic(coefficients[beam])):
            value &= (1 << 40) - 1
            engine.write(ref.coefficient_address(beam, index), value & 0xFFFFFFFF)
            engine.write(ref.coefficient_address(beam, index) + 1, value >> 32)
    engine.write(VALIDITY, validity)


def commit(engine, identifier, block, crc):
    engine.write(SET_ID, identifier)
    engine.write(COMMIT_BLOCK, block & 0xFFFFFFFF)
    engine.write(COMMIT_CRC, crc)
    engine.write(COMMAND, 1)
    return (engine.read(ENGINE_STATUS) >> 8) & 0xF


def load_and_commit(engine, coefficients, validity, identifier, block):
    write_shadow(engine, coefficients, validity)
    return commit(engine, identifier, block, ref.set_checksum(coefficients, validity))


def started(epoch):
    engine = DelayEngine()
    engine.timebase_load(32 * epoch, None)
    engine.start_epoch(epoch)
    return engine


def status(engine):
    word = engine.read(ENGINE_STATUS)
    return {"pending": word & 1, "active": (word >> 1) & 1, "result": (word >> 8) & 0xF}


def test_checksum_of_shadow_words():
    print("check: set checksum is CRC-32 of the 49 shadow words, high words sign-extended")
    coefficients = [[samples(1.5), -samples(0.25), samples(-100.0), 7, samples(-3.5), samples(2.0)]
                    for _ in range(4)]
    words = ref.set_words(coefficients, 9)
    assert words[1] == 1 and words[3] == 0xFFFFFFFF and words[5] == 0xFFFFFF9C
    assert words[7] == 0 and words[9] == 0xFFFFFFFC and words[11] == 2
    assert words[13] == 1 and words[48] == 9 and len(words) == 49
    assert engine_module.set_checksum(engine_module.set_words(coefficients, 9)) \
        == ref.crc32_bits(ref.words_to_bits(words, 32))

    # the engine sign-extends the high byte on read and checks the same words
    engine = started(3)
    write_shadow(engine, coefficients, 9)
    assert engine.read(COEF + 5) == 0xFFFFFF9C and engine.read(COEF + 1) == 1
    assert engine.read(0x0141) == 0xFFFFFFFC and engine.read(0x0143) == 2
    assert commit(engine, 1, 4, ref.crc32_bits(ref.words_to_bits(words, 32))) == 1


def test_commit_swaps_exactly_at_m0():
    print("check: accepted commit is pending until block M0, then every beam switches at M0")
    engine = started(100)
    coefficients = flat_set([samples(1.25), samples(2.5), samples(3.0), samples(30.0)])
    assert load_and_commit(engine, coefficients, 6, 11, 103) == 1
    assert status(engine)["pending"] == 1 and engine.read(PENDING_ID) == 11
    for epoch in (101, 102):
        beams = engine.start_epoch(epoch)
        assert all(beam["noset"] for beam in beams), epoch
        assert status(engine)["pending"] == 1
    beams = engine.start_epoch(103)
    assert status(engine) == {"pending": 0, "active": 1, "result": 5}
    assert engine.read(ACTIVE_ID) == 11 and engine.read(ACTIVE_BLOCK) == 103
    for beam, a0 in zip(beams, [1.25, 2.5, 3.0, 30.0]):
        assert not beam["noset"] and beam["load"]
        assert beam["tau35"] == samples(a0) % 2**35
    assert not any(beam["load"] for beam in engine.start_epoch(104))


def test_late_rule():
    print("check: M0 not later than the block being prepared is refused and counted as late")
    engine = started(500)
    coefficients = flat_set([0, 0, 0, 0])
    for block in (500, 499, 500 + 2**31, 500 - 2**31 + 1):
        assert load_and_commit(engine, coefficients, 0, 1, block) == 2, block
    assert engine.read(LATE_COUNT) == 4 and status(engine)["pending"] == 0
    assert load_and_commit(engine, coefficients, 0, 1, 501) == 1
    engine.write(LATE_COUNT, 0)
    assert engine.read(LATE_COUNT) == 0

    # serial comparison across the 32-bit wrap
    wrapped = started(0xFFFFFFFF)
    assert load_and_commit(wrapped, coefficients, 0, 1, 0) == 1


def test_refusals_while_pending():
    print("check: shadow writes and other commits are refused and counted while pending")
    engine = started(10)
    first = flat_set([samples(1.0)] * 4)
    assert load_and_commit(engine, first, 3, 5, 12) == 1
    engine.write(COEF, 0x1234)
    engine.write(VALIDITY, 7)
    assert engine.read(WRITE_REFUSED) == 2
    assert engine.read(COEF) == samples(1.0) & 0xFFFFFFFF and engine.read(VALIDITY) == 3
    assert commit(engine, 6, 13, ref.set_checksum(first, 3)) == 3
    assert engine.read(COMMIT_REFUSED) == 1

    # same identifier again changes nothing and counts nothing
    assert commit(engine, 5, 12, 0) == 7
    assert [engine.read(a) for a in (LATE_COUNT, COMMIT_REFUSED, CRC_REFUSED, CANCEL_COUNT)] == [0, 1, 0, 0]
    engine.start_epoch(11)
    engine.start_epoch(12)
    assert engine.read(ACTIVE_ID) == 5
    assert commit(engine, 5, 20, ref.set_checksum(first, 3)) == 8
    assert status(engine)["pending"] == 0 and engine.read(ACTIVE_BLOCK) == 12
    assert [engine.read(a) for a in (LATE_COUNT, COMMIT_REFUSED, CRC_REFUSED)] == [0, 1, 0]


def test_checksum_refusal():
    print("check: a commit with a wrong checksum is refused and counted, nothing pends")
    engine = started(10)
    coefficients = flat_set([samples(2.0)] * 4)
    write_shadow(engine, coefficients, 4)
    good = ref.set_checksum(coefficients, 4)
    assert commit(engine, 1, 20, good ^ 1) == 4
    assert engine.read(CRC_REFUSED) == 1 and status(engine)["pending"] == 0
    assert commit(engine, 1, 20, good) == 1


def test_cancel():
    print("check: cancel drops the pending set, counts it, and M0 passes without a switch")
    engine = started(10)
    assert load_and_commit(engine, flat_set([samples(4.0)] * 4), 4, 1, 12) == 1
    engine.write(COMMAND, 2)
    assert status(engine) == {"pending": 0, "active": 0, "result": 6}
    assert engine.read(CANCEL_COUNT) == 1
    for epoch in (11, 12, 13):
        assert all(beam["noset"] for beam in engine.start_epoch(epoch))
    engine.write(CANCEL_COUNT, 5)
    assert engine.read(CANCEL_COUNT) == 0


def test_timebase_load_forward_past_m0_is_late():
    print("check: a forward load past M0 refuses the pending commit as late")
    engine = started(10)
    assert load_and_commit(engine, flat_set([samples(1.0)] * 4), 4, 1, 12) == 1
    engine.timebase_load(32 * 12 + 3, 32 * 10 + 7)
    assert status(engine)["pending"] == 0 and engine.read(LATE_COUNT) == 1
    assert all(beam["noset"] for beam in engine.start_epoch(13))


def test_timebase_load_forward_to_m0_keeps_commit():
    print("check: a forward load to exactly the start of block M0 keeps the commit, which then switches")
    engine = started(10)
    assert load_and_commit(engine, flat_set([samples(1.0)] * 4), 4, 1, 12) == 1
    engine.timebase_load(32 * 12, 32 * 10 + 7)
    assert status(engine)["pending"] == 1 and engine.read(LATE_COUNT) == 0
    beams = engine.start_epoch(12)
    assert status(engine)["active"] == 1 and all(beam["load"] for beam in beams)


def test_timebase_load_backward_cancels():
    print("check: a backward load cancels the pending commit and leaves no active set")
    engine = started(10)
    assert load_and_commit(engine, flat_set([samples(1.0)] * 4), 4, 1, 12) == 1
    engine.start_epoch(11)
    engine.start_epoch(12)
    assert load_and_commit(engine, flat_set([samples(2.0)] * 4), 4, 2, 15) == 1
    engine.timebase_load(32 * 5, 32 * 13 + 1)
    assert engine.read(CANCEL_COUNT) == 1 and status(engine)["pending"] == 0
    beams = engine.start_epoch(6)
    assert all(beam["noset"] and beam["load"] for beam in beams)
    assert status(engine)["active"] == 0


def test_forward_load_across_bsn_wrap_keeps_sets():
    print("check: a load from 1810 slots before the 48-bit BSN wrap to block 4 after it keeps both sets")
    engine = started((BSN_WRAP >> 5) - 60)
    assert load_and_commit(engine, flat_set([samples(24.0)] * 4), 10, 51, 0xFFFFFFC7) == 1
    for epoch in (0xFFFFFFC5, 0xFFFFFFC6, 0xFFFFFFC7):
        engine.start_epoch(epoch)
    assert load_and_commit(engine, flat_set([samples(7.5)] * 4), 6, 52, 10) == 1
    engine.timebase_load(0x80, BSN_WRAP - 1810 + 1)
    assert status(engine) == {"pending": 1, "active": 1, "result": 1}
    assert [engine.read(a) for a in (PENDING_ID, ACTIVE_ID, CANCEL_COUNT, LATE_COUNT)] == [52, 51, 0, 0]
    for epoch in range(4, 10):
        assert not any(beam["noset"] for beam in engine.start_epoch(epoch)), epoch
    beams = engine.start_epoch(10)
    assert status(engine) == {"pending": 0, "active": 1, "result": 5}
    assert engine.read(ACTIVE_ID) == 52 and engine.read(ACTIVE_BLOCK) == 10
    assert all(beam["load"] and not beam["noset"] for beam in beams)


def test_load_in_first_slot_after_bsn_wrap_is_forward():
    print("check: a load in the slot after BSN 2**48 - 1 to BSN 5 is forward and keeps both sets")
    engine = started((BSN_WRAP >> 5) - 2)
    assert load_and_commit(engine, flat_set([samples(24.0)] * 4), 10, 51, 0xFFFFFFFF) == 1
    engine.start_epoch(0xFFFFFFFF)
    assert load_and_commit(engine, flat_set([samples(7.5)] * 4), 6, 52, 3) == 1
    engine.timebase_load(5, BSN_WRAP)
    assert status(engine) == {"pending": 1, "active": 1, "result": 1}
    assert [engine.read(a) for a in (PENDING_ID, ACTIVE_ID, CANCEL_COUNT, LATE_COUNT)] == [52, 51, 0, 0]
    for epoch in (1, 2):
        assert not any(beam["noset"] for beam in engine.start_epoch(epoch)), epoch
    engine.start_epoch(3)
    assert status(engine) == {"pending": 0, "active": 1, "result": 5}
    assert engine.read(ACTIVE_ID) == 52 and engine.read(ACTIVE_BLOCK) == 3


def test_backward_load_across_bsn_wrap_cancels():
    print("check: a load from just after BSN 0 to just below 2**48 is backward and cancels")
    engine = started(0)
    assert load_and_commit(engine, flat_set([samples(24.0)] * 4), 10, 51, 1) == 1
    engine.start_epoch(1)
    assert load_and_commit(engine, flat_set([samples(7.5)] * 4), 6, 52, 5) == 1
    engine.timebase_load(BSN_WRAP - 64, 32 + 3 + 1)
    assert status(engine) == {"pending": 0, "active": 0, "result": 6}
    assert engine.read(CANCEL_COUNT) == 1 and engine.read(LATE_COUNT) == 0
    beams = engine.start_epoch((BSN_WRAP >> 5) - 2)
    assert all(beam["noset"] and beam["load"] for beam in beams)


@pytest.mark.parametrize("previous", [32 * 12 + 3, BSN_WRAP - 1])
def test_load_to_same_bsn_is_backward(previous):
    print(f"check: a load to BSN {previous:#x}, the BSN of the slot before it, is backward")
    engine = started(10)
    assert load_and_commit(engine, flat_set([samples(1.0)] * 4), 4, 1, 12) == 1
    engine.timebase_load(previous, previous + 1)
    assert status(engine) == {"pending": 0, "active": 0, "result": 6}
    assert engine.read(CANCEL_COUNT) == 1


@pytest.mark.parametrize("tau, d, r, clamp", [
    (31.8, 31, 2**31 - 1, True),
    (-0.7, 0, -(2**31), True),
    (100.0, 31, 2**31 - 1, True),
    (31.4, 31, samples(31.4) - 31 * ONE, False),
    (-0.5, 0, -(2**31), False),
    (31.5, 31, 2**31 - 1, True),
    (31.5 - 2**-32, 31, 2**31 - 1, False),
    (0.5, 1, -(2**31), False),
    (10.3, 10, samples(10.3) - 10 * ONE, False),
])
def test_delay_split_and_clamp(tau, d, r, clamp):
    print(f"check: tau {tau} splits into d {d}, r {r}, clamp {clamp}")
    engine = started(10)
    a0 = samples(tau)
    assert load_and_commit(engine, flat_set([a0, 0, samples(5.0), a0]), 4, 1, 11) == 1
    beams = engine.start_epoch(11)
    for beam in (beams[0], beams[3]):
        assert (beam["d"], beam["r"], beam["clamp"]) == (d, r, clamp)
    assert not beams[2]["clamp"]
    engine.start_epoch(12)
    assert engine.read(CLAMP_COUNT) == (2 if clamp else 0)
    assert engine.read(CLAMP_COUNT + 2) == 0
    assert engine.read(CLAMP_COUNT + 3) == engine.read(CLAMP_COUNT)


def test_expiry_holds_u():
    print("check: after 2**V blocks u is held, delta is 0, the expired flag and counter rise")
    engine = started(20)
    coefficients = [[samples(3.0), samples(4.0), samples(-1.0), samples(0.5), samples(-2.25),
                     samples(1.75)]] * 4
    assert load_and_commit(engine, coefficients, 2, 1, 21) == 1
    history = [engine.start_epoch(epoch)[1] for epoch in range(21, 28)]
    held = ref.horner_tau(coefficients[1], 3 << 22)
    assert [beam["expired"] for beam in history] == [False] * 4 + [True] * 3
    assert history[3]["tau35"] == held % 2**35 and history[3]["delta35"] == 0
    for beam in history[4:]:
        assert beam["tau35"] == held % 2**35 and beam["delta35"] == 0
    assert engine.read(EXPIRED_COUNT + 1) == 3
    engine.write(EXPIRED_COUNT + 1, 0)
    assert engine.read(EXPIRED_COUNT + 1) == 0


def test_parameters_against_horner():
    print("check: d, r, clamp, tau35 and delta35 against an independent Horner evaluation")
    generator = random.Random(21)
    for trial in range(12):
        validity = generator.randint(0, 24)
        m0 = generator.randint(0, 2**32 - 1)
        coefficients = [[generator.randint(-(2**38), 2**38) if i == 0 else generator.randint(-(2**36), 2**36) >> (3 * i)
                         for i in range(6)] for _ in range(4)]
        engine = started((m0 - 1) % 2**32)
        assert load_and_commit(engine, coefficients, validity, trial + 1, m0) == 1
        for step in range(40):
            block = (m0 + step * (1 + (1 << max(0, validity - 5)))) % 2**32
            engine.start_epoch(block)
            beams = engine.params(block)
            for beam in range(4):
                t = (block - m0) % 2**32
                u24, expired = ref.u24_of(t, validity)
                tau = ref.horner_tau(coefficients[beam], u24)
                u_next, _ = ref.u24_of((t + 1) % 2**32, validity)
                tau_next = ref.horner_tau(coefficients[beam], u_next)
                d, r, clamp = ref.split_delay(tau)
                got = beams[beam]
                assert (got["d"], got["r"], got["clamp"], got["expired"]) == (d, r, clamp, expired)
                assert got["tau35"] == tau % 2**35
                assert got["delta35"] == (tau_next - tau) % 2**35
