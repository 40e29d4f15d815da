"""Delay-model engine with double-buffered polynomial sets."""

from .crc import crc32_words
from .fixed import floor_shr, wrap

BLOCK_MASK = 0xFFFFFFFF
BSN_MASK = (1 << 48) - 1
TAU_BITS = 40
PHASE_MASK = (1 << 35) - 1
BEAMS = 4

BASE = 0x0100
VALIDITY = 0x0120
SET_ID = 0x0121
COMMIT_BLOCK = 0x0122
COMMIT_CRC = 0x0123
COMMAND = 0x0124
ENGINE_STATUS = 0x0125
ACTIVE_ID = 0x0126
PENDING_ID = 0x0127
ACTIVE_BLOCK = 0x0128
POLY_ORDER = 0x0129
LATE_COUNT = 0x0130
WRITE_REFUSED = 0x0131
COMMIT_REFUSED = 0x0132
CRC_REFUSED = 0x0133
CANCEL_COUNT = 0x0134
CLAMP_COUNT = 0x0138
EXPIRED_COUNT = 0x013C
UPPER_BASE = 0x0140

POLYNOMIAL_ORDER = 5
COEFFICIENTS = POLYNOMIAL_ORDER + 1
LOWER_COEFFICIENTS = 4
SET_WORDS = 2 * COEFFICIENTS * BEAMS + 1

RESULT_NONE = 0
RESULT_PENDING = 1
RESULT_LATE = 2
RESULT_REFUSED = 3
RESULT_CHECKSUM = 4
RESULT_TOOK_EFFECT = 5
RESULT_CANCELLED = 6
RESULT_SAME_PENDING = 7
RESULT_SAME_ACTIVE = 8

COUNTER_MAX = 0xFFFFFFFF


def backward_load(new_bsn, last_bsn):
    """True when a load to new_bsn does not move past last_bsn, the BSN of the slot before it.

    The BSN counts modulo 2**48, so the two are compared as 48-bit serial numbers.
    """
    step = (new_bsn - last_bsn) & BSN_MASK
    return step == 0 or step >= 1 << 47


def later(a, b):
    """True when block a is later than block b as 32-bit serial numbers."""
    return 1 <= ((a - b) & BLOCK_MASK) <= 0x7FFFFFFF


def coefficient_address(beam, index):
    """Register of the low half of a coefficient; the high half is at the next address."""
    if not 0 <= beam < BEAMS or not 0 <= index < COEFFICIENTS:
        raise ValueError(f"no coefficient a{index} of beam {beam}")
    if index < LOWER_COEFFICIENTS:
        return BASE + 8 * beam + 2 * index
    return UPPER_BASE + 4 * beam + 2 * (index - LOWER_COEFFICIENTS)


def coefficient_register(address):
    """(beam, index, high) of a coefficient register, or None for any other address."""
    if BASE <= address < BASE + 8 * BEAMS:
        beam, rest = divmod(address - BASE, 8)
        index, high = divmod(rest, 2)
        return beam, index, high
    if UPPER_BASE <= address < UPPER_BASE + 4 * BEAMS:
        beam, rest = divmod(address - UPPER_BASE, 4)
        index, high = divmod(rest, 2)
        return beam, index + LOWER_COEFFICIENTS, high
    return None


def set_word_address(word):
    """Register that takes word w of a set, in checksum order."""
    if word == SET_WORDS - 1:
        return VALIDITY
    if not 0 <= word < SET_WORDS - 1:
        raise ValueError(f"a polynomial set has no word {word}")
    beam, rest = divmod(word, 2 * COEFFICIENTS)
    index, high = divmod(rest, 2)
    return coefficient_address(beam, index) + high


def padded(coefficients):
    """a0 to a5 of one beam, a cubic taken as having a4 = a5 = 0."""
    coefficients = list(coefficients)
    if not LOWER_COEFFICIENTS <= len(coefficients) <= COEFFICIENTS:
        raise ValueError(f"a beam has {LOWER_COEFFICIENTS} to {COEFFICIENTS} coefficients, "
                         f"not {len(coefficients)}")
    return coefficients + [0] * (COEFFICIENTS - len(coefficients))


def set_words(coefficients, validity):
    """The 49 words of a set: per beam and coefficient low 32 bits, high 8 bits sign-extended, then V."""
    words = []
    for beam in range(BEAMS):
        for value in padded(coefficients[beam]):
            value = wrap(value, TAU_BITS)
            words.append(value & 0xFFFFFFFF)
            words.append((value >> 32) & 0xFFFFFFFF)
    words.append(validity & 0xFFFFFFFF)
    return words


def set_checksum(words):
    if len(words) != SET_WORDS:
        raise ValueError(f"a polynomial set is {SET_WORDS} words, not {len(words)}")
    return crc32_words(words, 32)


def evaluate(coefficients, u24):
    """tau by Horner's rule from a5 down, every step wrapped to 40 bits."""
    a0, a1, a2, a3, a4, a5 = padded(coefficients)
    s5 = wrap(a5, TAU_BITS)
    s4 = wrap(a4 + floor_shr(s5 * u24, 24), TAU_BITS)
    s3 = wrap(a3 + floor_shr(s4 * u24, 24), TAU_BITS)
    s2 = wrap(a2 + floor_shr(s3 * u24, 24), TAU_BITS)
    s1 = wrap(a1 + floor_shr(s2 * u24, 24), TAU_BITS)
    return wrap(a0 + floor_shr(s1 * u24, 24), TAU_BITS)


def position(t, validity):
    """(u24, expired) for a block t blocks after the set's effective block."""
    if t < (1 << validity):
        return t << (24 - validity), False
    return ((1 << validity) - 1) << (24 - validity), True


class PolynomialSet:
    def __init__(self, coefficients, validity, identifier, block):
        self.coefficients = [padded(beam) for beam in coefficients]
        self.validity = validity
        self.identifier = identifier
        self.block = block & BLOCK_MASK

    def tau(self, beam, block):
        t = (block - self.block) & BLOCK_MASK
        u24, expired = position(t, self.validity)
        return evaluate(self.coefficients[beam], u24), expired


class DelayEngine:
    """Register-level behaviour of the delay-model engine.

    Call timebase_load() at every load of the timebase (the start included),
    start_epoch(e) at every block start, and write() or read() for register
    accesses made during a slot. A commit is judged in this order: the same
    identifier pending or active, refused while pending, checksum, late.

    The model decides a commit when COMMAND is written, while the engine
    decides it 53 dsp_clk cycles later. A commit for the next block therefore
    agrees with the RTL only when its COMMAND reaches the engine at least 53
    cycles before that block's first strobe.
    """

    def __init__(self):
        self.coefficients = [[0] * COEFFICIENTS for _ in range(BEAMS)]
        self.validity = 0
        self.set_id = 0
        self.commit_block = 0
        self.commit_crc = 0
        self.pending = None
        self.active = None
        self.result = RESULT_NONE
        self.counters = {name: 0 for name in (
            "late", "write_refused", "commit_refused", "crc_refused", "cancel")}
        self.clamp_count = [0] * BEAMS
        self.expired_count = [0] * BEAMS
        self.epoch = None
        self.load_next = False
        self.prepared = {}

    # internal functions
    def _count(self, name):
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def shadow_words(self):
        return set_words(self.coefficients, self.validity)

    # register access
    def write(self, address, data):
        data &= 0xFFFFFFFF
        register = coefficient_register(address)
        if register is not None:
            if self.pending is not None:
                self._count("write_refused")
                return
            beam, index, high = register
            value = self.coefficients[beam][index] & ((1 << TAU_BITS) - 1)
            if high:
                value = (value & 0xFFFFFFFF) | ((data & 0xFF) << 32)
            else:
                value = (value & ~0xFFFFFFFF) | data
            self.coefficients[beam][index] = wrap(value, TAU_BITS)
        elif address == VALIDITY:
            if self.pending is not None:
                self._count("write_refused")
                return
            self.validity = min(data & 0x1F, 24)
        elif address == SET_ID:
            self.set_id = data
        elif address == COMMIT_BLOCK:
            self.commit_block = data
        elif address == COMMIT_CRC:
            self.commit_crc = data
        elif address == COMMAND:
            if data == 1:
                self._commit()
            elif data == 2:
                self._cancel()
        elif address == LATE_COUNT:
            self.counters["late"] = 0
        elif address == WRITE_REFUSED:
            self.counters["write_refused"] = 0
        elif address == COMMIT_REFUSED:
            self.counters["commit_refused"] = 0
        elif address == CRC_REFUSED:
            self.counters["crc_refused"] = 0
        elif address == CANCEL_COUNT:
            self.counters["cancel"] = 0
        elif CLAMP_COUNT <= address < CLAMP_COUNT + BEAMS:
            self.clamp_count[address - CLAMP_COUNT] = 0
        elif EXPIRED_COUNT <= address < EXPIRED_COUNT + BEAMS:
            self.expired_count[address - EXPIRED_COUNT] = 0

    def read(self, address):
        register = coefficient_register(address)
        if register is not None:
            beam, index, high = register
            value = self.coefficients[beam][index]
            return (value >> 32) & 0xFFFFFFFF if high else value & 0xFFFFFFFF
        table = {
            VALIDITY: self.validity,
            SET_ID: self.set_id,
            COMMIT_BLOCK: self.commit_block,
            COMMIT_CRC: self.commit_crc,
            ENGINE_STATUS: (int(self.pending is not None) | (int(self.active is not None) << 1)
                            | (self.result << 8)),
            ACTIVE_ID: self.active.identifier if self.active else 0,
            PENDING_ID: self.pending.identifier if self.pending else 0,
            ACTIVE_BLOCK: self.active.block if self.active else 0,
            POLY_ORDER: POLYNOMIAL_ORDER,
            LATE_COUNT: self.counters["late"],
            WRITE_REFUSED: self.counters["write_refused"],
            COMMIT_REFUSED: self.counters["commit_refused"],
            CRC_REFUSED: self.counters["crc_refused"],
            CANCEL_COUNT: self.counters["cancel"],
        }
        if CLAMP_COUNT <= address < CLAMP_COUNT + BEAMS:
            return self.clamp_count[address - CLAMP_COUNT]
        if EXPIRED_COUNT <= address < EXPIRED_COUNT + BEAMS:
            return self.expired_count[address - EXPIRED_COUNT]
        return table.get(address, 0) & 0xFFFFFFFF

    # commands
    def _commit(self):
        if self.pending is not None:
            if self.set_id == self.pending.identifier:
                self.result = RESULT_SAME_PENDING
            else:
                self._count("commit_refused")
                self.result = RESULT_REFUSED
            return
        if self.active is not None and self.set_id == self.active.identifier:
            self.result = RESULT_SAME_ACTIVE
            return
        if self.commit_crc != set_checksum(self.shadow_words()):
            self._count("crc_refused")
            self.result = RESULT_CHECKSUM
            return
        if self.epoch is None or not later(self.commit_block, self.epoch):
            self._count("late")
            self.result = RESULT_LATE
            return
        self.pending = PolynomialSet(self.coefficients, self.validity, self.set_id, self.commit_block)
        self.result = RESULT_PENDING

    def _cancel(self):
        if self.pending is None:
            self.result = RESULT_NONE
            return
        self.pending = None
        self._count("cancel")
        self.result = RESULT_CANCELLED

    # timebase events
    def timebase_load(self, new_bsn, expected_bsn=None):
        """A load of the timebase to new_bsn; expected_bsn is where it would have counted to."""
        if expected_bsn is not None and backward_load(new_bsn, expected_bsn - 1):
            if self.pending is not None:
                self.pending = None
                self._count("cancel")
                self.result = RESULT_CANCELLED
            self.active = None
        elif self.pending is not None:
            next_block = ((new_bsn + 31) >> 5) & BLOCK_MASK
            if later(next_block, self.pending.block):
                self.pending = None
                self._count("late")
                self.result = RESULT_LATE
        self.prepared = {}
        self.load_next = True

        # judge later commits against the block before the next block start
        self.epoch = (((new_bsn + 31) >> 5) - 1) & BLOCK_MASK

    def start_epoch(self, epoch):
        """Swap at M0 and prepare the parameters of block epoch."""
        epoch &= BLOCK_MASK
        self.epoch = epoch
        swapped = False
        if self.pending is not None and self.pending.block == epoch:
            self.active = self.pending
            self.pending = None
            self.result = RESULT_TOOK_EFFECT
            swapped = True
        load = swapped or self.load_next
        self.load_next = False
        beams = []
        for beam in range(BEAMS):
            beams.append(self._beam_params(beam, epoch, load))
        self.prepared = {epoch: beams, (epoch - 1) & BLOCK_MASK: self.prepared.get((epoch - 1) & BLOCK_MASK)}
        return beams

    def _beam_params(self, beam, block, load):
        if self.active is None:
            return {"block": block, "d": 0, "r": 0, "tau35": 0, "delta35": 0, "tau": 0,
                    "load": load, "clamp": False, "noset": True, "expired": False}
        tau, expired = self.active.tau(beam, block)
        tau_next, _ = self.active.tau(beam, (block + 1) & BLOCK_MASK)
        d = floor_shr(tau + (1 << 31), 32)
        clamp = False
        if d < 0 or d > 31:
            d = min(max(d, 0), 31)
            clamp = True
        r = tau - (d << 32)
        if r < -(1 << 31) or r > (1 << 31) - 1:
            r = min(max(r, -(1 << 31)), (1 << 31) - 1)
            clamp = True
        if clamp:
            self.clamp_count[beam] = min(self.clamp_count[beam] + 1, COUNTER_MAX)
        if expired:
            self.expired_count[beam] = min(self.expired_count[beam] + 1, COUNTER_MAX)
        return {"block": block, "d": d, "r": r, "tau35": tau & PHASE_MASK,
                "delta35": (tau_next - tau) & PHASE_MASK, "tau": tau,
                "load": load, "clamp": clamp, "noset": False, "expired": expired}

    def params(self, block):
        """Per-beam parameter dicts prepared for block, or None when not prepared since the last load."""
        return self.prepared.get(block & BLOCK_MASK)
