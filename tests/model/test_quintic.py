"""Quintic delay polynomial and its set format"""

import random
from fractions import Fraction

import pytest

from bivalve_model import engine as engine_module
from bivalve_model.chain import Board, Scenario
from bivalve_model.engine import DelayEngine

import reference as ref

LIMIT = 1 << 39
ONE = 1 << 32
VALIDITY = 0x0120
SET_ID = 0x0121
COMMIT_BLOCK = 0x0122
COMMIT_CRC = 0x0123
COMMAND = 0x0124
ENGINE_STATUS = 0x0125
POLY_ORDER = 0x0129
WRITE_REFUSED = 0x0131
CRC_REFUSED = 0x0133

LISTED = set(range(0x0100, 0x0120)) | set(range(0x0120, 0x012A)) | set(range(0x0130, 0x0135)) \
    | set(range(0x0138, 0x0140)) | set(range(0x0140, 0x0150))


def exact_tau(coefficients, u24):
    u = Fraction(u24, 1 << 24)
    return sum(Fraction(a) * u ** k for k, a in enumerate(ref.quintic(coefficients)))


def held_u24(validity):
    return ((1 << validity) - 1) << (24 - validity)


def error_of(coefficients, u24):
    """Model tau minus the exact polynomial, in units of 2**-32 sample"""
    tau = engine_module.evaluate(coefficients, u24)
    assert tau == ref.horner_tau(coefficients, u24), (coefficients, u24)
    return tau - exact_tau(coefficients, u24)


def started(epoch):
    engine = DelayEngine()
    engine.timebase_load(32 * epoch, None)
    engine.start_epoch(epoch)
    return engine


def write_set(engine, coefficients, validity):
    words = ref.set_words(coefficients, validity)
    for word, data in enumerate(words[:48]):
        beam, rest = divmod(word, 12)
        index, high = divmod(rest, 2)
        engine.write(ref.coefficient_address(beam, index) + high, data)
    engine.write(VALIDITY, words[48])
    return ref.crc32_bits(ref.words_to_bits(words, 32))


def commit(engine, identifier, block, crc):
    engine.write(SET_ID, identifier)
    engine.write(COMMIT_BLOCK, block)
    engine.write(COMMIT_CRC, crc)
    engine.write(COMMAND, 1)
    return (engine.read(ENGINE_STATUS) >> 8) & 0xF


def in_range_set(generator):
    """a0 to a5 whose partial sums cannot leave -2**39 to 2**39 for any u in [0, 1)"""
    kind = generator.choice(("budget", "budget", "mixed", "delay"))
    if kind == "delay":
        return [generator.randint(0, 32 * ONE)] + [generator.randint(-(16 * ONE >> k), 16 * ONE >> k)
                                                   for k in range(1, 6)]
    if kind == "mixed":
        return [generator.choice((1, -1)) * generator.getrandbits(generator.randint(0, 36))
                for _ in range(6)]

    # share out the range, each partial sum being bounded by the sum of |a| and one unit per floor
    weights = [generator.random() for _ in range(6)]
    scale = (LIMIT - 8) / sum(weights)
    sign = generator.choice((1, -1, 0))
    return [(sign or generator.choice((1, -1))) * generator.randint(int(w * scale) // 2, int(w * scale))
            for w in weights]


def test_random_sets_against_exact_value():
    print("check: 3000 random in-range quintic sets, tau minus the exact polynomial in (-5, 0] units")
    generator = random.Random(11)
    worst = 0
    evaluations = 0
    for _ in range(3000):
        coefficients = in_range_set(generator)
        validity = generator.randint(0, 24)
        points = {0, held_u24(validity)}
        points |= {ref.u24_of(generator.randint(0, (1 << validity) - 1), validity)[0] for _ in range(4)}
        for u24 in points:
            assert ref.in_range(coefficients, u24), (coefficients, u24)
            error = error_of(coefficients, u24)
            assert -5 < error <= 0, (coefficients, u24, float(error))
            worst = min(worst, error)
            evaluations += 1
    print(f"  {evaluations} evaluations, largest error {float(worst):.4f} units")

    # the floors must lose something, or the bound tests nothing
    assert worst < -3


def limit_set(target, u24):
    """A set whose partial sums all equal target at u24 and lie between 0 and target below it"""
    coefficients = [target]
    for _ in range(5):
        coefficients.insert(0, target - ((target * u24) >> 24))
    return coefficients


@pytest.mark.parametrize("validity", [0, 1, 8, 17, 23, 24])
@pytest.mark.parametrize("target", [LIMIT - 1, -LIMIT])
def test_partial_sums_at_range_limits(validity, target):
    held = held_u24(validity)
    print(f"check: every partial sum at {target} units for V = {validity}, u24 held at {held:#x}; "
          "tau within (-5, 0] units of the exact value")
    coefficients = limit_set(target, held)
    assert ref.horner_sums(coefficients, held) == [target] * 6
    assert engine_module.evaluate(coefficients, held) == target
    generator = random.Random(validity)
    points = {0, held} | {ref.u24_of(generator.randint(0, (1 << validity) - 1), validity)[0]
                          for _ in range(20)}
    errors = []
    for u24 in sorted(points):
        assert ref.in_range(coefficients, u24), u24
        errors.append(error_of(coefficients, u24))
        assert -5 < errors[-1] <= 0, (u24, float(errors[-1]))
    print(f"  {len(points)} points, errors from {float(min(errors)):.4f} to {float(max(errors)):.4f}")


@pytest.mark.parametrize("coefficients", [
    [0, 0, 0, 0, 0, LIMIT - 1],
    [0, 0, 0, 0, 0, -LIMIT],
    [-LIMIT, LIMIT - 1, -LIMIT, LIMIT - 1, -LIMIT, LIMIT - 1],
    [LIMIT - 1, -LIMIT, LIMIT - 1, -LIMIT, LIMIT - 1, -LIMIT],
    [LIMIT - 1, 0, 0, 0, 0, 0],
], ids=["a5-max", "a5-min", "alternating-up", "alternating-down", "a0-max"])
def test_largest_coefficients(coefficients):
    print(f"check: largest coefficients {coefficients} stay in range, tau within (-5, 0] units")
    generator = random.Random(5)
    points = [0, 1, 1 << 23, (1 << 24) - 1] + [generator.randint(0, (1 << 24) - 1) for _ in range(200)]
    for u24 in points:
        assert ref.in_range(coefficients, u24), u24
        error = error_of(coefficients, u24)
        assert -5 < error <= 0, (u24, float(error))


@pytest.mark.parametrize("coefficients, u24, step", [
    ([0, 0, 0, 0, LIMIT - 1, LIMIT - 1], (1 << 24) - 1, "s4"),
    ([0, -LIMIT, -LIMIT, 0, 0, 0], 0xC00000, "s1"),
    ([LIMIT - 1, ONE, 0, 0, 0, 0], 1 << 23, "tau"),
])
def test_wrap_outside_range(coefficients, u24, step):
    print(f"check: partial sum {step} leaves the range at u24 {u24:#x} and wraps to 40 bits at that step")
    sums = ref.horner_sums(coefficients, u24)
    names = ["s5", "s4", "s3", "s2", "s1", "tau"]
    assert not -LIMIT <= sums[names.index(step)] < LIMIT

    # evaluate with each step wrapped, saturated, wrapped to 48 bits, and wrapped only at the end
    def steps(limit_step):
        s = 0
        for a in reversed(coefficients):
            s = limit_step(a + ((s * u24) >> 24))
        return s

    wrapped = steps(lambda x: ref.wrap(x, 40))
    saturated = steps(lambda x: max(-LIMIT, min(LIMIT - 1, x)))
    wide = ref.wrap(steps(lambda x: ref.wrap(x, 48)), 40)
    late = ref.wrap(sums[-1], 40)
    tau = engine_module.evaluate(coefficients, u24)
    print(f"  tau {tau}, saturated {saturated}, 48-bit steps {wide}, wrapped once {late}")
    assert tau == wrapped
    assert tau != saturated
    if step != "tau":
        assert tau != wide and tau != late


def power_of_u(value, index, u24):
    for _ in range(index):
        value = (value * u24) >> 24
    return value


@pytest.mark.parametrize("value", [ref.fixed(7.25), ref.fixed(-21.7)])
def test_each_coefficient_alone(value):
    print(f"check: each of a0 to a5 = {value} alone gives its power of u, through evaluate and the registers")
    u24 = 0xC00000
    powers = [power_of_u(value, index, u24) for index in range(6)]
    assert len(set(powers)) == 6
    for index in range(6):
        coefficients = [0] * 6
        coefficients[index] = value
        assert engine_module.evaluate(coefficients, u24) == powers[index], index

    # V = 2 steps u through 0, 1/4, 1/2 and 3/4, each beam and coefficient alone
    for beam in range(4):
        for index in range(6):
            coefficients = [[0] * 6 for _ in range(4)]
            coefficients[beam][index] = value
            engine = started(99)
            assert commit(engine, 1, 100, write_set(engine, coefficients, 2)) == 1
            for t in range(4):
                outputs = engine.start_epoch(100 + t)
                expected = power_of_u(value, index, t << 22)
                taus = [output["tau"] for output in outputs]
                assert taus == [expected if other == beam else 0 for other in range(4)], (beam, index, t)
                assert outputs[beam]["tau35"] == expected % 2**35


def test_set_words_order():
    print("check: 49 set words in the order 12 b + 2 i + h, high halves sign-extended, V last")
    generator = random.Random(3)
    for trial in range(100):
        coefficients = [[generator.randint(-LIMIT, LIMIT - 1) for _ in range(6)] for _ in range(4)]
        if trial % 4 == 0:
            coefficients[trial % 16 // 4] = coefficients[trial % 16 // 4][:4]
        validity = generator.randint(0, 24)
        expected = [0] * 49
        for beam in range(4):
            for index, value in enumerate(coefficients[beam]):
                expected[12 * beam + 2 * index] = value & 0xFFFFFFFF
                expected[12 * beam + 2 * index + 1] = (value >> 32) & 0xFFFFFFFF
        expected[48] = validity
        words = engine_module.set_words(coefficients, validity)
        assert list(words) == expected, trial
        assert engine_module.SET_WORDS == 49


def bitwise_crc(words):
    crc = 0xFFFFFFFF
    for word in words:
        for bit in range(31, -1, -1):
            feedback = (crc >> 31) ^ ((word >> bit) & 1)
            crc = ((crc << 1) & 0xFFFFFFFF) ^ (0x04C11DB7 if feedback else 0)
    return crc ^ 0xFFFFFFFF


def test_set_checksum():
    print("check: set checksum is the CRC-32/BZIP2 of exactly 49 words; 33, 48 and 50 words raise")
    assert bitwise_crc([0x31323334, 0x35363738]) == ref.crc32_bytes(b"12345678")
    generator = random.Random(4)
    for _ in range(50):
        words = [generator.getrandbits(32) for _ in range(49)]
        assert engine_module.set_checksum(words) == bitwise_crc(words)
    for length in (33, 48, 50):
        with pytest.raises(ValueError):
            engine_module.set_checksum([0] * length)


def test_checksum_covers_upper_coefficients():
    print("check: a commit is refused with result 4 when its checksum misses a4 or a5, or covers 33 words")
    # a cubic set committed with the checksum of the release 1.0 layout, a0 to a3 and V
    cubic = [[ref.fixed(beam + 1.5), ref.fixed(-0.25), 0, ref.fixed(0.01)] for beam in range(4)]
    engine = started(50)
    good = write_set(engine, cubic, 8)
    words = [word for w, word in enumerate(ref.set_words(cubic, 8)) if w == 48 or w % 12 < 8]
    assert len(words) == 33
    assert commit(engine, 1, 60, bitwise_crc(words)) == 4
    assert commit(engine, 1, 60, good) == 1

    # checksum of the set before a5 of beam 3 changed
    coefficients = [beam + [ref.fixed(0.5 * number), ref.fixed(-0.125)] for number, beam in enumerate(cubic)]
    engine = started(50)
    good = write_set(engine, coefficients, 8)
    engine.write(ref.coefficient_address(3, 5) + 1, 0x01)
    assert commit(engine, 1, 60, good) == 4
    assert engine.read(CRC_REFUSED) == 1
    changed = [list(beam) for beam in coefficients]
    changed[3][5] = ref.wrap((changed[3][5] & 0xFFFFFFFF) | (1 << 32), 40)
    assert commit(engine, 1, 60, ref.set_checksum(changed, 8)) == 1


def test_coefficient_registers():
    print("check: a4 and a5 at 0x0140 + 4 b + 2 (i - 4) + h, high half sign-extended from bits 7:0")
    for beam in range(4):
        for index in range(6):
            low = 0x0100 + 8 * beam + 2 * index if index < 4 else 0x0140 + 4 * beam + 2 * (index - 4)
            assert engine_module.coefficient_address(beam, index) == low, (beam, index)

    # a fresh engine reads zero everywhere in the new range
    engine = DelayEngine()
    assert all(engine.read(address) == 0 for address in range(0x0140, 0x0150))

    generator = random.Random(6)
    for beam in range(4):
        for index in (4, 5):
            address = 0x0140 + 4 * beam + 2 * (index - 4)
            before = {other: engine.read(other) for other in range(0x0100, 0x0200)}
            low = generator.getrandbits(32)
            engine.write(address, low)
            engine.write(address + 1, 0x12345680 + beam)
            assert engine.read(address) == low
            assert engine.read(address + 1) == 0xFFFFFF80 + beam
            engine.write(address + 1, 0xABCDEF7F)
            assert engine.read(address + 1) == 0x7F
            after = {other: engine.read(other) for other in range(0x0100, 0x0200)}
            assert {k for k in after if after[k] != before[k]} <= {address, address + 1}, (beam, index)


def test_polynomial_order_register():
    print("check: POLY_ORDER at 0x0129 reads 5 and ignores writes, on the engine and the board bus")
    assert engine_module.POLY_ORDER == POLY_ORDER and engine_module.POLYNOMIAL_ORDER == 5
    engine = DelayEngine()
    assert engine.read(POLY_ORDER) == 5
    before = {address: engine.read(address) for address in range(0x0100, 0x0200)}
    engine.write(POLY_ORDER, 0xFFFFFFFF)
    engine.write(POLY_ORDER, 0)
    assert {address: engine.read(address) for address in range(0x0100, 0x0200)} == before
    board = Board(Scenario("order", 0, 32))
    assert board.read(POLY_ORDER) == 5


def test_upper_writes_refused_while_pending():
    print("check: a4 and a5 writes are refused and counted while a commit is pending, the set unchanged")
    coefficients = [[ref.fixed(3.0), 0, 0, 0, ref.fixed(2.0 + beam), ref.fixed(-1.0 - beam)]
                    for beam in range(4)]
    engine = started(20)
    assert commit(engine, 7, 22, write_set(engine, coefficients, 1)) == 1
    upper = [0x0140 + offset for offset in range(16)]
    before = [engine.read(address) for address in upper]
    for address in upper:
        engine.write(address, 0x5A5A5A5A)
    assert engine.read(WRITE_REFUSED) == 16
    assert [engine.read(address) for address in upper] == before

    # the pending set takes effect with its own a4 and a5
    engine.start_epoch(21)
    engine.start_epoch(22)
    outputs = engine.start_epoch(23)
    for beam in range(4):
        assert outputs[beam]["tau"] == ref.horner_tau(coefficients[beam], 1 << 23), beam

    # writes are taken again once nothing is pending
    engine.write(0x0140, 0x5A5A5A5A)
    assert engine.read(0x0140) == 0x5A5A5A5A and engine.read(WRITE_REFUSED) == 16


def test_unlisted_offsets():
    unlisted = [address for address in range(0x0100, 0x0200) if address not in LISTED]
    print(f"check: the {len(unlisted)} unlisted engine offsets read zero and ignore writes")
    engine = started(5)
    write_set(engine, [[ref.fixed(1.0 + beam)] * 6 for beam in range(4)], 3)
    before = {address: engine.read(address) for address in range(0x0100, 0x0200)}
    assert all(before[address] == 0 for address in unlisted)
    for address in unlisted:
        engine.write(address, 0xFFFFFFFF)
    assert {address: engine.read(address) for address in range(0x0100, 0x0200)} == before
