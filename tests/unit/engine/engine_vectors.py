#!/usr/bin/env python3
"""Write delay-engine vectors from the bit-exact model for tb_engine."""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from bivalve_model import engine  # noqa: E402

VALIDITIES = [24, 20, 12, 6, 1, 0, 16, 24]
CUBIC_SET = 6
START_BLOCK = 1000
FULL = 1 << 39


def random_coefficients(rng, number):
    """Quintics over the whole 40-bit range, partial sums wrapping freely, and one cubic."""
    beams = []
    for _ in range(4):
        if number == CUBIC_SET:
            # a cubic as a release 1.0 host gives it, which the model pads with a4 = a5 = 0
            beams.append([
                rng.randrange(-FULL, FULL) >> rng.randrange(0, 6),
                rng.randrange(-FULL, FULL) >> rng.randrange(0, 10),
                rng.randrange(-FULL, FULL) >> rng.randrange(0, 8),
                rng.randrange(-FULL, FULL),
            ])
        else:
            beams.append([
                rng.randrange(-FULL, FULL) >> rng.randrange(0, 6),
                rng.randrange(-FULL, FULL) >> rng.randrange(0, 10),
                rng.randrange(-FULL, FULL) >> rng.randrange(0, 8),
                rng.randrange(-FULL, FULL) >> rng.randrange(0, 6),
                rng.randrange(-FULL, FULL) >> rng.randrange(0, 4),
                rng.randrange(-FULL, FULL),
            ])
    return beams


def word_address(word):
    """Register of word w of a set, in checksum order."""
    if word == engine.SET_WORDS - 1:
        return engine.VALIDITY
    beam, rest = divmod(word, 12)
    index, high = divmod(rest, 2)
    return engine.coefficient_address(beam, index) + high


def offsets(rng, validity):
    """Block offsets t after M0, increasing, around the ends of the validity."""
    limit = 1 << validity
    picks = {0, 1, 2, limit - 2, limit - 1, limit, limit + 3, rng.randrange(1, limit + 1),
             rng.randrange(1, 1 << 26)}
    return sorted(t for t in picks if t >= 0)


def main():
    out = sys.argv[1]
    if getattr(engine, "SET_WORDS", None) != 49 or getattr(engine, "POLYNOMIAL_ORDER", None) != 5:
        sys.exit("engine_vectors: the model does not take 49-word quintic sets")
    rng = random.Random(20261220)
    model = engine.DelayEngine()
    bsn = START_BLOCK * 32
    model.timebase_load(bsn)
    model.start_epoch(START_BLOCK)
    words = [len(VALIDITIES)]
    print(f"engine_vectors: writing {len(VALIDITIES)} sets to {out}")
    for number, validity in enumerate(VALIDITIES):
        coefficients = random_coefficients(rng, number)
        m0 = (bsn >> 5) + 2
        set_words = engine.set_words(coefficients, validity)
        if len(set_words) != 49:
            sys.exit(f"engine_vectors: set {number} has {len(set_words)} words, not 49")
        for word, value in enumerate(set_words):
            model.write(word_address(word), value)
        for word, value in enumerate(set_words):
            if model.read(word_address(word)) != value:
                sys.exit(f"engine_vectors: the model reads back word {word} of set {number} wrongly")
        model.write(engine.SET_ID, 0x100 + number)
        model.write(engine.COMMIT_BLOCK, m0)
        model.write(engine.COMMIT_CRC, engine.set_checksum(set_words))
        model.write(engine.COMMAND, 1)
        if model.read(engine.ENGINE_STATUS) >> 8 != engine.RESULT_PENDING:
            sys.exit(f"engine_vectors: the model did not accept set {number}")

        picks = offsets(rng, validity)
        for beam in coefficients:
            words += [c & ((1 << 40) - 1) for c in beam + [0] * (6 - len(beam))]
        words += [validity, m0, len(picks)]
        previous = bsn
        for t in picks:
            block = m0 + t
            bsn = block * 32
            model.timebase_load(bsn, previous + 1)
            beams = model.start_epoch(block)
            previous = bsn
            words.append(t)
            for p in beams:
                words.append(p["d"] | (int(p["clamp"]) << 8) | (int(p["expired"]) << 9)
                             | (int(p["load"]) << 10) | (int(p["noset"]) << 11))
                words.append(p["r"] & ((1 << 33) - 1))
                words.append(p["tau35"])
                words.append(p["delta35"])
        kind = "cubic" if number == CUBIC_SET else "quintic"
        print(f"engine_vectors: set {number}, {kind}, V = {validity}, {len(picks)} blocks")
    with open(out, "w") as handle:
        for word in words:
            handle.write(f"{word:016x}\n")


if __name__ == "__main__":
    main()
