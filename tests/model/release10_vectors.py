#!/usr/bin/python3
"""Release 1.0 delay-model vectors"""

import argparse
import pathlib
import random
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
DEFAULT_OUTPUT = ROOT / "tests" / "cases" / "release10_cubic_vectors.txt"
SCRIPT = "tests/model/release10_vectors.py"
POLY_ORDER = 0x0129
ONE = 1 << 32


def fail(message):
    print(f"release10_vectors: {message}", file=sys.stderr)
    sys.exit(1)


def load_model(checkout):
    package = checkout / "model" / "bivalve_model"
    if not (package / "engine.py").is_file():
        fail(f"no model package in {checkout}")

    # import from the checkout alone, never from this tree
    if any(name == "bivalve_model" or name.startswith("bivalve_model.") for name in sys.modules):
        fail("a model package is already imported")
    sys.path.insert(0, str(checkout / "model"))
    from bivalve_model import engine
    if pathlib.Path(engine.__file__).resolve().parent != package.resolve():
        fail(f"imported {engine.__file__} instead of the checkout's model")
    return engine


def require_release10(engine):
    words = len(engine.set_words([[0] * 4 for _ in range(4)], 0))
    if words != 33:
        fail(f"not a release 1.0 model: set_words gives {words} words, not 33")
    order = engine.DelayEngine().read(POLY_ORDER)
    if order != 0:
        fail(f"not a release 1.0 model: register {POLY_ORDER:#06x} reads {order}, not 0")


def commit_of(checkout):
    def git(*arguments):
        result = subprocess.run(["git", "-C", str(checkout), *arguments],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"git {' '.join(arguments)} failed in {checkout}: {result.stderr.strip()}")
        return result.stdout.strip()

    # name the commit only when the model matches it exactly
    commit = git("rev-parse", "--verify", "HEAD")
    if git("status", "--porcelain", "--", "model"):
        fail(f"the model in {checkout} differs from its commit {commit}")
    return commit


def random_beam(generator, kind):
    if kind == "wide":
        return [generator.randint(-(1 << 39), (1 << 39) - 1) for _ in range(4)]
    if kind == "mixed":
        return [generator.choice((1, -1)) * generator.getrandbits(generator.randint(0, 39))
                for _ in range(4)]
    limits = (34 * ONE, 8 * ONE, 2 * ONE, ONE // 2)
    beam = [generator.randint(-limit, limit) for limit in limits]
    beam[0] = generator.randint(-2 * ONE, 34 * ONE)
    return beam


def block_offsets(generator, validity):
    span = 1 << validity
    offsets = {0, 1, span - 1, span, span + generator.randint(1, 1000), (1 << 32) - 1}
    if span > 2:
        offsets.add(generator.randint(2, span - 2))
    return sorted(offsets)


def run_set(engine, coefficients, validity, m0, offsets):
    """Outputs of every beam at every block offset, from the engine's registers"""
    model = engine.DelayEngine()
    model.timebase_load(32 * ((m0 - 1) & 0xFFFFFFFF), None)
    model.start_epoch(m0 - 1)

    # write the shadow set and commit it for block m0
    for beam in range(4):
        for index in range(4):
            value = coefficients[beam][index] & ((1 << 40) - 1)
            address = engine.coefficient_address(beam, index)
            model.write(address, value & 0xFFFFFFFF)
            model.write(address + 1, value >> 32)
    model.write(engine.VALIDITY, validity)
    model.write(engine.SET_ID, 1)
    model.write(engine.COMMIT_BLOCK, m0)
    model.write(engine.COMMIT_CRC, engine.set_checksum(engine.set_words(coefficients, validity)))
    model.write(engine.COMMAND, 1)
    result = (model.read(engine.ENGINE_STATUS) >> 8) & 0xF
    if result != engine.RESULT_PENDING:
        fail(f"the release 1.0 model answered the commit with result {result}")

    rows = []
    for t in offsets:
        block = (m0 + t) & 0xFFFFFFFF
        beams = model.start_epoch(block)
        u24, expired = engine.position(t, validity)
        for beam, output in enumerate(beams):
            if output["noset"] or output["expired"] != expired:
                fail(f"release 1.0 model has no consistent output at t = {t}, beam {beam}")
            if engine.evaluate(coefficients[beam], u24) != output["tau"]:
                fail(f"release 1.0 evaluate disagrees with its engine at t = {t}, beam {beam}")
            rows.append((beam, t, u24, output["tau"], output["d"], output["r"], int(output["clamp"]),
                         int(output["expired"]), int(output["load"]), output["tau35"],
                         output["delta35"]))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Write cubic-set vectors from a release 1.0 checkout.")
    parser.add_argument("checkout", type=pathlib.Path, help="checkout of the release 1.0 commit")
    parser.add_argument("--output", type=pathlib.Path, default=DEFAULT_OUTPUT)
    parser.add_argument("--seed", type=int, default=10)
    arguments = parser.parse_args()

    checkout = arguments.checkout.resolve()
    engine = load_model(checkout)
    require_release10(engine)
    commit = commit_of(checkout)
    print(f"release10_vectors: model {engine.__file__} at commit {commit}")

    # draw the sets
    generator = random.Random(arguments.seed)
    validities = [0, 1, 2, 5, 10, 16, 23, 24, 24, 7, 12, 20, 3, 18]
    kinds = ["typical"] * 8 + ["mixed"] * 4 + ["wide"] * 2
    generator.shuffle(kinds)
    lines = [
        f"# Generated by {SCRIPT} from the release 1.0 model at commit {commit}",
        "# set <n> <V> <M0> <a0> <a1> <a2> <a3> of beam 0, then of beams 1 to 3",
        "# out <n> <beam> <t> <u24> <tau> <d> <r> <clamp> <expired> <load> <tau35> <delta35>",
    ]
    vectors = 0
    for number, (validity, kind) in enumerate(zip(validities, kinds)):
        coefficients = [random_beam(generator, kind) for _ in range(4)]
        if number == 0:
            coefficients[3] = [0, 0, 0, 0]
        m0 = 0xFFFFFFFE if number == 1 else generator.getrandbits(32)
        offsets = block_offsets(generator, validity)
        flat = " ".join(str(value) for beam in coefficients for value in beam)
        lines.append(f"set {number} {validity} {m0} {flat}")

        # run the release 1.0 engine over the offsets
        rows = run_set(engine, coefficients, validity, m0, offsets)
        lines += [f"out {number} " + " ".join(str(value) for value in row) for row in rows]
        vectors += len(rows)
        print(f"  set {number}: {kind}, V = {validity}, M0 = {m0}, {len(offsets)} blocks, "
              f"{len(rows)} vectors")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines) + "\n")
    print(f"release10_vectors: wrote {vectors} vectors of {len(validities)} sets to {arguments.output}")


if __name__ == "__main__":
    main()
