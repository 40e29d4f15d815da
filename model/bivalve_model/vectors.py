"""Testbench vectors from the bit-exact model.

Usage::

    python3 -m bivalve_model.vectors --scenario normal --out DIR
    python3 -m bivalve_model.vectors --list

Run it from the model folder (or with model/ on PYTHONPATH). Slots count
coarse samples from the timebase start, and slot 0 has BSN start_bsn. Every
file starts with comment lines beginning with '#' that give the scenario's
start_bsn, slots, align_latency and seed. Numbers are hexadecimal unless
noted. The files are:

link<n>_rx.hex
    One line per frame of receive link n, in sending order:
    ``<slot> <event> <bsn> <w0> ... <w164>`` with the slot in decimal and 165
    ten-bit words of three digits. The event is good, invalid (source invalid
    flag set) or crc (one bit of the payload flipped). A line
    ``<slot> missing`` or ``<slot> down`` sends idle words for that slot, and
    down also stops the forwarded clock. Frames are sent back to back at the
    coarse rate. The link slot of a frame is its BSN minus start_bsn, and the
    timebase reaches it align_latency slots after the frame arrives.

registers.txt
    ``<slot> <address> <data>``, slot in decimal. A negative slot is written
    in file order after reset and before the first frame is sent. Any other
    write is made in file order once the timebase holds BSN start_bsn + slot,
    and the writes of one slot must complete before the next block start. A
    write to TB_CONTROL that loads the timebase must land in its own slot.

lane<n>_tx.hex
    One line per expected frame of transmit link n, in sending order:
    ``<mask> <block> <slot> <w0> ... <w83>`` with 84 twelve-bit words. Mask A
    compares every word. Mask H compares only the block, beam and channel
    slot fields and the CRC, because the frame depends on history written
    before the timebase start or on the parameters of a block prepared before
    a load. Mask X marks a frame that a timebase load cuts short, which the
    link may send in part, whole or not at all. Frames of blocks earlier than
    the first line are not compared.
"""

import argparse
import os
import sys

from .chain import Board, Scenario
from .engine import COMMAND, COMMIT_BLOCK, COMMIT_CRC, SET_ID, set_checksum, set_word_address, set_words
from .lane import CHANNEL, REQUANT_SHIFT
from .chain import LANE_BASE, LOAD_HI, LOAD_LO, TB_CONTROL


def fixed_delay(samples):
    """A delay in coarse samples as a 40-bit coefficient with 32 fractional bits."""
    return int(round(samples * (1 << 32)))


def set_writes(slot, coefficients, validity, identifier, block):
    """Register writes that load all 49 words of a set in checksum order and commit it."""
    words = set_words(coefficients, validity)
    writes = [(slot, set_word_address(word), data) for word, data in enumerate(words)]
    writes.append((slot, SET_ID, identifier))
    writes.append((slot, COMMIT_BLOCK, block & 0xFFFFFFFF))
    writes.append((slot, COMMIT_CRC, set_checksum(words)))
    writes.append((slot, COMMAND, 1))
    return writes


def channel_writes(slot, shift):
    writes = []
    for lane in range(4):
        writes.append((slot, LANE_BASE + 0x100 * lane + REQUANT_SHIFT, shift))
        for channel in range(48):
            writes.append((slot, LANE_BASE + 0x100 * lane + CHANNEL + channel,
                           20 + 8 * channel + lane))
    return writes


FIRST_SET = [
    [fixed_delay(10.3), fixed_delay(0.8), fixed_delay(-0.2), fixed_delay(0.05)],
    [fixed_delay(12.4992), fixed_delay(0.9), 0, 0],
    [fixed_delay(3.75), fixed_delay(-0.35), fixed_delay(0.1), 0],
    [fixed_delay(0.2), fixed_delay(-0.9), 0, fixed_delay(0.01)],
]

SECOND_SET = [
    [fixed_delay(21.6), fixed_delay(-0.5), 0, 0],
    [fixed_delay(12.6), fixed_delay(0.9), 0, 0],
    [fixed_delay(31.4), fixed_delay(1.0), 0, 0],
    [fixed_delay(-0.7), 0, 0, 0],
]

START_BSN = 0x12340
BLOCKS = 12


def scenario_normal():
    """Random data, all links present, a set committed, channel numbers set."""
    slots = 32 * (BLOCKS + 1)
    writes = channel_writes(-1, 6)
    writes += set_writes(5, FIRST_SET, 10, 1, (START_BSN >> 5) + 2)
    return Scenario("normal", START_BSN, slots, seed=1, writes=writes)


def scenario_switch():
    """A second set replaces the first, with delay steps and one beam clamped."""
    slots = 32 * (BLOCKS + 5)
    first_block = START_BSN >> 5
    writes = channel_writes(-1, 6)
    writes += set_writes(5, FIRST_SET, 10, 1, first_block + 2)
    writes += set_writes(32 * 9 + 3, SECOND_SET, 4, 2, first_block + 11)
    return Scenario("switch", START_BSN, slots, seed=2, writes=writes)


def scenario_events():
    """CRC errors, missing and source-invalid frames on the links."""
    slots = 32 * (BLOCKS + 1)
    events = {(0, 260): "crc", (1, 261): "missing", (2, 262): "invalid",
              (3, 300): "missing", (3, 301): "missing"}
    writes = channel_writes(-1, 5)
    writes += set_writes(5, FIRST_SET, 10, 1, (START_BSN >> 5) + 2)
    return Scenario("events", START_BSN, slots, seed=3, events=events, writes=writes)


def scenario_realign():
    """A host load of the timebase five slots forward passes a pending commit."""
    slots = 32 * (BLOCKS + 6)
    first_block = START_BSN >> 5
    load_slot = 32 * 5 + 29
    target = START_BSN + load_slot + 1 + 5
    writes = channel_writes(-1, 6)
    writes += set_writes(5, FIRST_SET, 10, 1, first_block + 2)
    writes += set_writes(32 * 5 + 3, SECOND_SET, 4, 2, first_block + 6)
    writes += [(load_slot, LOAD_LO, target & 0xFFFFFFFF), (load_slot, LOAD_HI, target >> 32),
               (load_slot, TB_CONTROL, 3)]
    writes += set_writes(32 * 8 + 10, SECOND_SET, 4, 3, first_block + 11)
    return Scenario("realign", START_BSN, slots, seed=4, writes=writes)


def scenario_linkloss():
    """Link 1 goes down for 40 slots and rejoins at a block boundary."""
    slots = 32 * (BLOCKS + 8)
    events = {(1, slot): "down" for slot in range(100, 140)}
    writes = channel_writes(-1, 6)
    writes += set_writes(5, FIRST_SET, 10, 1, (START_BSN >> 5) + 2)
    return Scenario("linkloss", START_BSN, slots, seed=5, events=events, writes=writes)


SCENARIOS = {"normal": scenario_normal, "switch": scenario_switch, "events": scenario_events,
             "realign": scenario_realign, "linkloss": scenario_linkloss}


def write_vectors(scenario, out):
    os.makedirs(out, exist_ok=True)
    board = Board(scenario)
    print(f"scenario {scenario.name}: {scenario.slots} slots from BSN {scenario.start_bsn:#x}")
    frames = board.run()
    header = (f"# scenario {scenario.name}, generated by python3 -m bivalve_model.vectors\n"
              f"# start_bsn {scenario.start_bsn:x}\n# slots {scenario.slots}\n"
              f"# align_latency {board.align_latency}\n# seed {scenario.seed}\n")

    # receive links
    for lane in range(4):
        path = os.path.join(out, f"link{lane}_rx.hex")
        with open(path, "w") as handle:
            handle.write(header)
            for slot, bsn, event, words in scenario.rx_frames(lane):
                if words is None:
                    handle.write(f"{slot} {event}\n")
                else:
                    handle.write(f"{slot} {event} {bsn & 0xFFFFFFFF:08x} "
                                 + " ".join(f"{w:03x}" for w in words) + "\n")
        print(f"wrote {path}")

    # register schedule
    path = os.path.join(out, "registers.txt")
    with open(path, "w") as handle:
        handle.write(header)
        for slot, address, data in scenario.writes:
            handle.write(f"{slot} {address:04x} {data & 0xFFFFFFFF:08x}\n")
    print(f"wrote {path}")

    # expected transmit frames
    for lane in range(4):
        path = os.path.join(out, f"lane{lane}_tx.hex")
        counts = {"A": 0, "H": 0, "X": 0}
        with open(path, "w") as handle:
            handle.write(header)
            for frame in frames[lane]:
                counts[frame["mask"]] += 1
                handle.write(f"{frame['mask']} {frame['block']:08x} {frame['slot']} "
                             + " ".join(f"{w:03x}" for w in frame["words"]) + "\n")
        print(f"wrote {path}: {counts['A']} full, {counts['H']} header only, {counts['X']} optional")
    checks = sum(lane.phase_checks for lane in board.lanes)
    print(f"accumulated phase matched P(tau35) in {checks} stream blocks")
    return board


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write testbench vectors from the model.")
    parser.add_argument("--scenario", default="normal")
    parser.add_argument("--out")
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_args(argv)
    if arguments.list:
        for name, builder in SCENARIOS.items():
            print(f"{name}: {builder.__doc__}")
        return 0
    if arguments.scenario not in SCENARIOS:
        parser.error(f"unknown scenario {arguments.scenario}")
    if not arguments.out:
        parser.error("--out is required")
    write_vectors(SCENARIOS[arguments.scenario](), arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
