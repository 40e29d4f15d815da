#!/usr/bin/env python3
"""Top-level testbench scenarios"""

import argparse
import os
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from bivalve_model import vectors  # noqa: E402
from bivalve_model.capture import FRAME_WORDS, frame_entry, frame_payload  # noqa: E402
from bivalve_model.chain import Board, Scenario  # noqa: E402
from bivalve_model.crc import crc32_words  # noqa: E402
from bivalve_model.engine import (SET_WORDS, evaluate, position, set_checksum, set_word_address,  # noqa: E402
                                  set_words)
from bivalve_model.fixed import floor_shr  # noqa: E402

# Link frames sent ahead of the timebase start, enough for tap training and lock
TRAINING_SLOTS = 340
ALIGN = 8
START_BSN = vectors.START_BSN
FIRST = START_BSN >> 5
SLOT_PS = 1_120_000

# Register addresses
STATUS = 0x0002
TB_CONTROL = 0x0008
LOAD_LO, LOAD_HI = 0x0006, 0x0007
LOAD_COUNT = 0x000A
VERSION = 0x0001
ENGINE = {"status": 0x0125, "active_id": 0x0126, "pending_id": 0x0127, "active_block": 0x0128,
          "poly_order": 0x0129, "late": 0x0130, "write_refused": 0x0131, "commit_refused": 0x0132,
          "crc_refused": 0x0133, "cancel": 0x0134}
CLAMP_COUNT = 0x0138
EXPIRED_COUNT = 0x013C
COMMAND = 0x0124
LANE_COUNTERS = {"crc_errors": 0x11, "slots_missing": 0x12, "lock_losses": 0x15, "rejoins": 0x16}

# Register script operations of the testbench
OP_WRITE, OP_READ, OP_START, OP_WAIT_LINKS, OP_RESET_DSP, OP_RESET_SYS, OP_END = 0, 1, 2, 3, 4, 5, 6
OP_RESET_RX, OP_SOFT_RESET, OP_STROBE_WRITE = 8, 9, 10
OP_CAPTURE_ARM, OP_CAPTURE_TRIGGER, OP_CAPTURE_CHECK = 11, 12, 13
OP_NET_BASICS = 14
OP_REF_LOSS, OP_NET_OUTAGE, OP_TRIGGER_PIN, OP_NET_CAPTURE, OP_CAPTURE_REARM = 15, 16, 17, 18, 19
OP_RELOAD_REPLY_LOST, OP_RELOAD_RETRANSMIT, OP_REG_TIMEOUT = 20, 21, 22
OP_NET_OLD_SET, OP_LATE_BOUNDARY = 23, 24
OP_TX_RESET_AT, OP_TX_RESUME, OP_NET_DSP_RESET = 40, 41, 42
OP_BOOT_RECORD_CUT = 60

# VERSION of release 1.1, which the model does not hold
VERSION_VALUE = 0x00010001

# Link entry kinds
KINDS = {"good": 0, "invalid": 1, "crc": 2, "missing": 3, "down": 4}
MASKS = {"A": 0, "H": 1, "X": 2}
MAY_BE_MISSING = 4

# Clamp, no-set and expired flags in word 5 of a transmit frame
BLOCK_FLAGS = 0x38


def lane_register(lane, offset):
    return 0x1000 + 0x100 * lane + offset


class Case:
    """A model scenario with the testbench's clocks, reads and actions"""

    # blocks that a tx_clk reset may drop, whose frames are compared as their mask says when sent
    dropped_blocks = ()

    def __init__(self, scenario, doc, ppm=(0, 0, 0, 0), wander_ps=0, wander_ns=40000,
                 reads=(), actions=(), compare_until=None, loose=0, optional_blocks=(),
                 strobe_writes=(), capture_lanes=0, plusargs=(), after_reset=None, cut_blocks=(),
                 full_blocks=(), checks=(), set_blocks=(), load_after=None):
        self.scenario = scenario
        self.doc = doc
        self.ppm = ppm
        self.wander_ps = wander_ps
        self.wander_ns = wander_ns
        self.reads = list(reads)
        self.actions = list(actions)
        self.compare_until = compare_until
        self.loose = loose
        self.optional_blocks = list(optional_blocks)
        self.strobe_writes = list(strobe_writes)
        self.capture_lanes = capture_lanes
        self.plusargs = list(plusargs)
        self.after_reset = after_reset
        self.cut_blocks = list(cut_blocks)
        self.full_blocks = list(full_blocks)
        self.checks = list(checks)
        self.set_blocks = list(set_blocks)
        self.load_after = load_after


class Restart:
    """A second model run that the board follows from slot resume, after a dsp_clk reset"""

    def __init__(self, resume, scenario, reads=()):
        self.resume = resume
        self.scenario = scenario
        self.reads = list(reads)


class RecordingBoard(Board):
    """A board that records register reads at the slots the testbench makes them"""

    def __init__(self, scenario, reads):
        super().__init__(scenario)
        self.snapshots = []
        self.read_plan = {}
        for slot, addresses in reads:
            self.read_plan.setdefault(slot, []).extend(addresses)

    def run(self):
        # Take the reads after the writes of their slot by wrapping the slot loop
        scenario = self.scenario
        original = list(scenario.writes)
        marker = 0x10000
        extra = [(slot, marker, slot) for slot in self.read_plan]
        scenario.writes = sorted(original + extra, key=lambda item: item[0])
        try:
            return super().run()
        finally:
            scenario.writes = original

    def _block_start(self, epoch):
        # The first block after a load has no prepared parameters, so the model's flags for it are
        # its own defaults and not the board's.
        prepared = self.engine.params(epoch - 1) is not None
        counts = [len(frames) for frames in self.frames]
        super()._block_start(epoch)
        for lane, frames in enumerate(self.frames):
            for frame in frames[counts[lane]:]:
                frame["prepared"] = prepared

    def write(self, address, data):
        if address == 0x10000:
            for read_address in self.read_plan[data]:
                self.snapshots.append((data, read_address, self.read(read_address)))
            return
        super().write(address, data)


def engine_reads():
    return list(ENGINE.values()) + [CLAMP_COUNT + b for b in range(4)] + [EXPIRED_COUNT + b for b in range(4)]


def shadow_reads():
    return sorted(set_word_address(word) for word in range(SET_WORDS))


def lane_reads(lanes=range(4)):
    return [lane_register(lane, offset) for lane in lanes for offset in LANE_COUNTERS.values()]


def counter_clears(slot):
    writes = []
    for lane in range(4):
        for offset in LANE_COUNTERS.values():
            writes.append((slot, lane_register(lane, offset), 0))
    return writes


def base_writes():
    return vectors.channel_writes(-1, 5) + counter_clears(0)


def commit_writes(slot, coefficients, validity, identifier, block, crc=None):
    writes = vectors.set_writes(slot, coefficients, validity, identifier, block)
    if crc is not None:
        writes = [(s, a, crc if a == 0x0123 else d) for s, a, d in writes]
    return writes


def commit_only(slot, identifier, block, crc):
    return [(slot, 0x0121, identifier), (slot, 0x0122, block & 0xFFFFFFFF), (slot, 0x0123, crc),
            (slot, COMMAND, 1)]


def old_checksum(coefficients, validity):
    """Checksum of a set in the 33-word layout of release 1.0, a0 to a3 of each beam and V"""
    words = set_words(coefficients, validity)
    old = [word for beam in range(4) for word in words[12 * beam:12 * beam + 8]] + [words[-1]]
    return crc32_words(old, 32)


def delay_steps(coefficients, validity, blocks):
    """Whole-sample delay of each beam over the first blocks of a set, and of its cubic part"""
    steps = []
    for beam in coefficients:
        cubic = list(beam[:4])
        full = []
        truncated = []
        for t in range(blocks):
            u24, _ = position(t, validity)
            full.append(floor_shr(evaluate(beam, u24) + (1 << 31), 32))
            truncated.append(floor_shr(evaluate(cubic, u24) + (1 << 31), 32))
        steps.append((full, truncated))
    return steps


def require_quintic_steps(name, coefficients, validity, blocks):
    """Refuse a set whose a4 and a5 do not move the whole-sample delay of every beam"""
    for beam, (full, truncated) in enumerate(delay_steps(coefficients, validity, blocks)):
        changes = sum(1 for a, b in zip(full, full[1:]) if a != b)
        moved = sum(1 for a, b in zip(full, truncated) if a != b)
        print(f"{name}: beam {beam} whole-sample delay {full}, without a4 and a5 {truncated}", file=sys.stderr)
        if changes < 3 or moved < 3:
            raise ValueError(f"{name}: beam {beam} steps {changes} times and differs from its cubic part "
                             f"in {moved} blocks, fewer than 3")


FIRST_SET = vectors.FIRST_SET
SECOND_SET = vectors.SECOND_SET
CLAMP_SET = [
    [vectors.fixed_delay(30.2), vectors.fixed_delay(40.0), 0, 0],
    [vectors.fixed_delay(1.1), vectors.fixed_delay(-40.0), 0, 0],
    [vectors.fixed_delay(31.8), 0, 0, 0],
    [vectors.fixed_delay(-0.7), 0, 0, 0],
]
POINTED_SET = [
    [vectors.fixed_delay(10.3 + 0.37), vectors.fixed_delay(-0.6), 0, 0],
    [vectors.fixed_delay(25.1), vectors.fixed_delay(0.2), 0, 0],
    [vectors.fixed_delay(3.0), vectors.fixed_delay(0.35), 0, 0],
    [vectors.fixed_delay(7.9), 0, vectors.fixed_delay(0.1), 0],
]


def quintic_set(*beams):
    return [[vectors.fixed_delay(value) for value in beam] for beam in beams]


# a0 to a5 of each beam in samples, with V = 3 the a4 and a5 terms move d from the fourth block on
QUINTIC_FIRST = quintic_set(
    (4.0, 0.0, 0.0, 0.0, 100.0, -64.0),
    (16.0, 2.0, -3.0, 5.0, -70.0, 50.0),
    (5.0, 0.0, 0.0, 0.0, 25.0, 0.0),
    (28.0, 0.0, -0.3, 0.0, 0.0, -36.0),
)
QUINTIC_SECOND = quintic_set(
    (25.0, 0.0, 0.0, 0.0, -80.0, 60.0),
    (6.5, -1.0, 2.0, 0.0, 45.0, -30.0),
    (30.0, -0.5, 0.0, 0.0, -40.0, 0.0),
    (2.0, 0.0, 0.0, 1.5, 20.0, 0.0),
)


def case_normal():
    slots = 32 * 13
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("normal", START_BSN, slots, seed=11, writes=writes, lead=TRAINING_SLOTS)
    return Case(scenario, "all four links present, one set committed",
                reads=[(32 * 12 + 22, [VERSION] + engine_reads() + lane_reads() + [LOAD_COUNT])])


def case_stalls():
    slots = 32 * 13
    events = {(0, 32 * 4 + 9): "crc", (0, 32 * 4 + 10): "crc", (1, 32 * 5 + 2): "missing",
              (1, 32 * 5 + 3): "missing", (2, 32 * 6 + 17): "invalid", (3, 32 * 4 + 30): "missing",
              (3, 32 * 7 + 1): "crc", (2, 32 * 3 + 5): "missing"}
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("stalls", START_BSN, slots, seed=12, events=events, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "missing frames, CRC errors and a source-invalid frame",
                reads=[(32 * 10 + 12, lane_reads())])


def case_link_drop():
    slots = 32 * 17
    events = {(2, slot): "down" for slot in range(32 * 5 + 14, 32 * 6 + 2)}
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("link_drop", START_BSN, slots, seed=13, events=events, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "link 2 loses clock and data mid-block and rejoins, the others run on",
                reads=[(32 * 15 + 12, lane_reads())])


def case_drift():
    slots = 32 * 14
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("drift", START_BSN, slots, seed=14, writes=writes, lead=TRAINING_SLOTS)
    return Case(scenario, "forwarded clocks at +200, -200, +120 and -170 ppm with phase wander",
                ppm=(2000, -2000, 1200, -1700), wander_ps=1500, wander_ns=37000,
                reads=[(32 * 13 + 12, lane_reads())])


def case_reset_rx():
    slots = 32 * 13
    events = {(1, slot): "down" for slot in range(32 * 3 + 6, 32 * 3 + 9)}
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("reset_rx", START_BSN, slots, seed=15, events=events, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "link 1 loses its clock for three slots, link 3 takes a soft reset",
                actions=[(32 * 3 + 6 - ALIGN, OP_RESET_RX, 0), (32 * 6 + 10, OP_SOFT_RESET, 1 << 5)],
                loose=1 << 3)


def case_reset_tx():
    slots = 32 * 13
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("reset_tx", START_BSN, slots, seed=27, writes=writes, lead=TRAINING_SLOTS)
    case = Case(scenario, "soft reset of the tx_clk domain while block B+8 is being sent",
                actions=[(32 * 9 + 10, OP_SOFT_RESET, 1 << 6)])
    case.dropped_blocks = [FIRST + 8]
    return case


def case_capture():
    slots = 32 * 15
    lanes = 0x6
    post = 2 * 96
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("capture", START_BSN, slots, seed=30, writes=writes, lead=TRAINING_SLOTS)
    return Case(scenario, "lanes 1 and 2 captured, a trigger_in pulse ignored while disabled, register "
                          "trigger, records compared with the model",
                actions=[(32 * 9 + 5, OP_CAPTURE_ARM, lanes | post << 8),
                         (32 * 10 + 12, OP_TRIGGER_PIN, 0, 1),
                         (32 * 11 + 10, OP_CAPTURE_TRIGGER, produced_block(32 * 11 + 10)),
                         (32 * 14 + 4, OP_CAPTURE_CHECK, lanes)],
                capture_lanes=lanes)


def case_reset_sys():
    slots = 32 * 13
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("reset_sys", START_BSN, slots, seed=28, writes=writes, lead=TRAINING_SLOTS)
    return Case(scenario, "the oscillator stops for 4 us, so sys_clk resets alone in mid-traffic",
                actions=[(32 * 8 + 6, OP_RESET_SYS, 4000)],
                reads=[(32 * 12 + 22, engine_reads() + lane_reads())])


def case_reset_dsp():
    slots = 32 * 14
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("reset_dsp", START_BSN, slots, seed=15, writes=writes, lead=TRAINING_SLOTS)
    dsp_slot = 32 * 10 + 6
    return Case(scenario, "the station reference stops for 4 us, so dsp_clk and tx_clk reset",
                actions=[(dsp_slot, OP_RESET_DSP, 4000)], compare_until=dsp_slot)


def case_start_realign():
    slots = 32 * 19
    load_slot = 32 * 6 + 28
    new_bsn = START_BSN + load_slot + 1 + 5
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    writes += commit_writes(32 * 6 + 2, SECOND_SET, 4, 2, FIRST + 7)
    writes += [(load_slot, LOAD_LO, new_bsn & 0xFFFFFFFF), (load_slot, LOAD_HI, new_bsn >> 32),
               (load_slot, TB_CONTROL, 2)]
    scenario = Scenario("start_realign", START_BSN, slots, seed=16, writes=writes, lead=TRAINING_SLOTS)
    return Case(scenario, "blocks flagged after the start, host load 5 slots forward past a pending M0",
                reads=[(32 * 8 + 22, engine_reads() + [LOAD_COUNT])])


def case_switch():
    slots = 32 * 14
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    writes += commit_writes(32 * 5 + 3, POINTED_SET, 6, 2, FIRST + 9)
    scenario = Scenario("switch", START_BSN, slots, seed=17, writes=writes, lead=TRAINING_SLOTS)
    return Case(scenario, "a second set re-points every beam at block B+9",
                reads=[(32 * 7 + 22, engine_reads()), (32 * 9 + 22, engine_reads())])


def case_clamp():
    slots = 32 * 13
    writes = base_writes() + commit_writes(5, CLAMP_SET, 3, 1, FIRST + 2)
    scenario = Scenario("clamp", START_BSN, slots, seed=18, writes=writes, lead=TRAINING_SLOTS)
    return Case(scenario, "delays past both clamp limits, fixed and ramping",
                reads=[(32 * 12 + 22, engine_reads())])


def case_pending():
    slots = 32 * 14
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 3)
    # shadow write and another commit while set 1 is pending
    writes += [(40, 0x0100, 0x1234), (41, 0x0121, 2), (41, 0x0122, FIRST + 6),
               (41, 0x0123, set_checksum(set_words(SECOND_SET, 4))), (41, COMMAND, 1)]
    # the same identifier again, then a wrong checksum and a late commit after the swap
    writes += [(42, 0x0121, 1), (42, COMMAND, 1)]
    writes += commit_writes(32 * 5 + 3, SECOND_SET, 4, 3, FIRST + 7, crc=0x12345678)
    writes += commit_writes(32 * 6 + 3, SECOND_SET, 4, 3, FIRST + 6)
    writes += commit_writes(32 * 7 + 3, SECOND_SET, 4, 3, FIRST + 10)
    writes += [(32 * 8 + 3, COMMAND, 2)]
    writes += commit_writes(32 * 9 + 3, SECOND_SET, 4, 4, FIRST + 11)
    scenario = Scenario("pending", START_BSN, slots, seed=19, writes=writes, lead=TRAINING_SLOTS)
    reads = [(slot, engine_reads()) for slot in (40, 41, 42, 32 * 5 + 22, 32 * 6 + 22, 32 * 7 + 22,
                                                 32 * 8 + 22, 32 * 12 + 22)]
    return Case(scenario, "writes and commits while pending, same identifier, bad checksum, late, cancel",
                reads=reads)


def case_quintic():
    # The windows are full from block B+8, so both sets take effect from there on and are compared
    # in full over every block that they cover.
    slots = 32 * 24
    first = FIRST + 8
    switch = FIRST + 15
    require_quintic_steps("quintic set 1", QUINTIC_FIRST, 3, switch - first)
    require_quintic_steps("quintic set 2", QUINTIC_SECOND, 3, 8)
    writes = base_writes() + commit_writes(5, QUINTIC_FIRST, 3, 1, first)
    writes += commit_writes(32 * 12 + 3, QUINTIC_SECOND, 3, 2, switch)
    scenario = Scenario("quintic", START_BSN, slots, seed=44, writes=writes, lead=TRAINING_SLOTS)
    reads = [(32 * 12 + 20, engine_reads() + shadow_reads()), (32 * 15 + 22, engine_reads()),
             (32 * 23 + 22, engine_reads() + lane_reads())]
    return Case(scenario, "quintic sets whose a4 and a5 step the whole-sample delay from block B+8, "
                          "switched at block B+15",
                reads=reads, full_blocks=list(range(first, switch + 8)))


def case_quintic_load():
    # The load leaves a gap in every window, so the frames are compared in full again from the
    # ninth block after it, and set 2 takes effect there.
    slots = 32 * 22
    load_slot = 32 * 3 + 10
    new_bsn = START_BSN + load_slot + 1 + 7
    switch = FIRST + 13
    require_quintic_steps("quintic set 2", QUINTIC_SECOND, 3, 8)
    writes = base_writes() + commit_writes(5, QUINTIC_FIRST, 4, 1, FIRST + 2)
    writes += commit_writes(32 * 2 + 3, QUINTIC_SECOND, 3, 2, switch)
    writes += [(load_slot, LOAD_LO, new_bsn & 0xFFFFFFFF), (load_slot, LOAD_HI, new_bsn >> 32),
               (load_slot, TB_CONTROL, 2)]
    scenario = Scenario("quintic_load", START_BSN, slots, seed=45, writes=writes, lead=TRAINING_SLOTS)
    reads = [(32 * 3 + 4, engine_reads()), (32 * 3 + 20, engine_reads() + [LOAD_COUNT]),
             (32 * 13 + 10, engine_reads()), (32 * 21 + 10, engine_reads() + [LOAD_COUNT])]
    return Case(scenario, "a forward load of 7 slots while a quintic set is pending for block B+13, which "
                          "then takes effect on the new timeline",
                reads=reads, full_blocks=[switch - 1, switch])


def case_murphi_switch_bypass():
    slots = 32 * 12
    writes = counter_clears(0)
    for lane in range(4):
        writes.append((-1, lane_register(lane, 0x02), 5))
        for channel in range(48):
            writes.append((-1, lane_register(lane, 0x40 + channel), 384 if channel == 7 else 100 + channel))
    first = [[vectors.fixed_delay(4.0), vectors.fixed_delay(0.5), 0, 0]] * 4
    second_a0 = vectors.fixed_delay(4.0 + 0.5 * 7 / 1024 + 0.37)
    second = [[second_a0, vectors.fixed_delay(0.5), 0, 0]] * 4
    writes += commit_writes(5, first, 10, 1, FIRST + 2)
    writes += commit_writes(32 * 4 + 3, second, 10, 2, FIRST + 9)
    scenario = Scenario("murphi_switch_bypass", START_BSN, slots, seed=20, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "murphi_switch_bypass: switch with a 0.37 sample phase jump at c = 384")


def case_murphi_engine_latch():
    slots = 32 * 13
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    writes += commit_writes(32 * 4 + 3, POINTED_SET, 10, 2, FIRST + 9)
    scenario = Scenario("murphi_engine_latch", START_BSN, slots, seed=24, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "murphi_engine_latch: every slot of the switch block uses the latched parameters")


def case_murphi_shadow_write_pending():
    slots = 32 * 12
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 4)
    writes += [(32 * 1 + 3, 0x0100, 0xDEADBEEF)]
    writes += [(32 * 1 + 4, 0x0121, 2), (32 * 1 + 4, 0x0122, FIRST + 8),
               (32 * 1 + 4, 0x0123, set_checksum(set_words(FIRST_SET, 10))), (32 * 1 + 4, COMMAND, 1)]
    scenario = Scenario("murphi_shadow_write_pending", START_BSN, slots, seed=21, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "murphi_shadow_write_pending: set A survives a shadow write and commit while pending",
                reads=[(32 * 1 + 22, engine_reads()), (32 * 5 + 22, engine_reads())])


def case_murphi_forward_load_late():
    slots = 32 * 18
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    writes += commit_writes(32 * 3 + 3, SECOND_SET, 4, 2, FIRST + 5)
    load_slot = 32 * 4 + 28
    new_bsn = START_BSN + load_slot + 1 + 6
    writes += [(load_slot, LOAD_LO, new_bsn & 0xFFFFFFFF), (load_slot, LOAD_HI, new_bsn >> 32),
               (load_slot, TB_CONTROL, 2)]
    writes += commit_writes(32 * 6 + 3, SECOND_SET, 4, 3, FIRST + 9)
    scenario = Scenario("murphi_forward_load_late", START_BSN, slots, seed=22, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "murphi_forward_load_late: forward load passes M0, later commit accepted",
                reads=[(32 * 5 + 22, engine_reads()), (32 * 6 + 22, engine_reads()),
                       (32 * 10 + 22, engine_reads())])


def case_murphi_channel_write_midblock():
    slots = 32 * 12
    writes = counter_clears(0)
    for lane in range(4):
        writes.append((-1, lane_register(lane, 0x02), 5))
        for channel in range(48):
            writes.append((-1, lane_register(lane, 0x40 + channel), 100))
    writes += commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    # the block being computed when the write lands takes the absolute phase of a new set
    writes += commit_writes(32 * 4 + 3, POINTED_SET, 10, 2, FIRST + 9)
    writes += [(32 * 10 + 10, lane_register(0, 0x40 + 20), 301)]
    scenario = Scenario("murphi_channel_write_midblock", START_BSN, slots, seed=23, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "murphi_channel_write_midblock: CHANNEL[20] of lane 0 rewritten while the "
                          "switch block is computed, used from the next block")


def case_murphi_channel_write_same_cycle():
    slots = 32 * 12
    writes = counter_clears(0)
    for lane in range(4):
        writes.append((-1, lane_register(lane, 0x02), 5))
        for channel in range(48):
            writes.append((-1, lane_register(lane, 0x40 + channel), 100))
    writes += commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    strobe_write = (32 * 10, lane_register(0, 0x40 + 5), 301)
    scenario = Scenario("murphi_channel_write_same_cycle", START_BSN, slots, seed=29,
                        writes=writes + [strobe_write], lead=TRAINING_SLOTS)
    return Case(scenario, "murphi_channel_write_same_cycle: CHANNEL[5] of lane 0 written in the cycle "
                          "of the table copy, used one block later", strobe_writes=[strobe_write])


def case_murphi_timebase_load_phase():
    slots = 32 * 17
    load_slot = 32 * 4 + 10
    new_bsn = START_BSN + load_slot + 1 + 7
    writes = base_writes() + commit_writes(5, FIRST_SET, 24, 1, FIRST + 2)
    writes += [(load_slot, LOAD_LO, new_bsn & 0xFFFFFFFF), (load_slot, LOAD_HI, new_bsn >> 32),
               (load_slot, TB_CONTROL, 2)]
    scenario = Scenario("murphi_timebase_load_phase", START_BSN, slots, seed=25, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "murphi_timebase_load_phase: load 7 samples forward, every later block compared",
                reads=[(32 * 6 + 22, engine_reads() + [LOAD_COUNT])])


def case_murphi_commit_state_snapshot():
    slots = 32 * 9
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    writes += commit_writes(32 * 3 + 3, SECOND_SET, 4, 2, FIRST + 6)
    writes += [(32 * 4 + 3, COMMAND, 2), (32 * 4 + 12, COMMAND, 2)]
    scenario = Scenario("murphi_commit_state_snapshot", START_BSN, slots, seed=26, writes=writes,
                        lead=TRAINING_SLOTS)
    reads = [(slot, [ENGINE["status"], ENGINE["pending_id"], ENGINE["active_id"], ENGINE["cancel"]])
             for slot in (20, 32 * 3 + 3, 32 * 4 + 3, 32 * 4 + 12)]
    return Case(scenario, "murphi_commit_state_snapshot: engine state after commit, swap and two cancels",
                reads=reads)


def case_ethernet():
    slots = 32 * 17
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)

    # After the refused 33-word write, a commit with the 33-word checksum of the shadow set is
    # refused, and one with the right checksum takes effect as if the write had never been sent.
    # The steps lie a few slots apart, because the checks of OP_NET_BASICS run late into block B+9.
    writes += commit_only(32 * 10 + 20, 2, FIRST + 14, old_checksum(FIRST_SET, 10))
    writes += commit_only(32 * 11 + 12, 3, FIRST + 14, set_checksum(set_words(FIRST_SET, 10)))
    scenario = Scenario("ethernet", START_BSN, slots, seed=31, writes=writes, lead=TRAINING_SLOTS)
    reads = [(32 * 10 + 8, shadow_reads() + engine_reads()), (32 * 11 + 4, engine_reads()),
             (32 * 12 + 4, engine_reads()),
             (32 * 16 + 22, [VERSION] + engine_reads() + lane_reads() + [LOAD_COUNT])]
    return Case(scenario, "every register access and the commit made through the Ethernet control port, "
                          "a shadow write of the release 1.0 length refused",
                actions=[(32 * 8, OP_NET_BASICS, 0), (32 * 10 + 2, OP_NET_OLD_SET, 0)],
                reads=reads, plusargs=["+ethernet=1"], full_blocks=[FIRST + 14])


def case_murphi_sysclk_reset_replay():
    slots = 32 * 13
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    writes += commit_writes(32 * 3 + 3, SECOND_SET, 4, 2, FIRST + 1000)
    scenario = Scenario("murphi_sysclk_reset_replay", START_BSN, slots, seed=32, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "murphi_sysclk_reset_replay: commit response cut by a sys_clk reset, then replayed",
                reads=[(32 * 12 + 22, engine_reads())],
                plusargs=["+ethernet=1", "+replay_reset=2"])


def case_murphi_reload_reply_lost():
    slots = 32 * 14
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("murphi_reload_reply_lost", START_BSN, slots, seed=41, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "murphi_reload_reply_lost: reload and sys_clk soft reset responses cut, then replayed",
                actions=[(32 * 4, OP_RELOAD_REPLY_LOST, 0)],
                reads=[(32 * 13 + 22, engine_reads() + lane_reads())])


def case_murphi_reload_retransmit():
    slots = 32 * 14
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("murphi_reload_retransmit", START_BSN, slots, seed=42, writes=writes,
                        lead=TRAINING_SLOTS)
    return Case(scenario, "murphi_reload_retransmit: write and reload sent before a configuration, retransmitted after",
                actions=[(32 * 4, OP_RELOAD_RETRANSMIT, 0)],
                reads=[(32 * 13 + 22, engine_reads() + lane_reads())])


def case_boot_record_cut():
    slots = 32 * 14
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("boot_record_cut", START_BSN, slots, seed=43, writes=writes, lead=TRAINING_SLOTS)
    return Case(scenario, "boot_record_cut: confirm entry cut by a sys_clk reset, confirmed again, then two "
                          "configurations",
                actions=[(32 * 4, OP_BOOT_RECORD_CUT, 0)],
                reads=[(32 * 13 + 22, engine_reads() + lane_reads())], plusargs=["+boot_record=1"])


def produced_block(slot):
    """Block whose frames the lanes produce at a slot, when no load lies before it in its epoch"""
    return ((START_BSN + slot) >> 5) - 1


def case_capture_net():
    slots = 32 * 20
    lanes = 0x9
    post = 3 * 96
    trigger_slot = 32 * 11 + 14
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("capture_net", START_BSN, slots, seed=35, writes=writes, lead=TRAINING_SLOTS)
    return Case(scenario, "lanes 0 and 3 captured, trigger_in pulse, records read back over Ethernet",
                actions=[(32 * 9 + 5, OP_CAPTURE_ARM, lanes | post << 8, 1),
                         (trigger_slot, OP_TRIGGER_PIN, produced_block(trigger_slot)),
                         (32 * 14 + 20, OP_CAPTURE_CHECK, lanes),
                         (32 * 15 + 8, OP_NET_CAPTURE, 43),
                         (32 * 19 + 10, OP_CAPTURE_REARM, 0)],
                capture_lanes=lanes)


def case_ref_loss():
    # the loss comes after the capture check, which ends 20 us after the freeze
    loss_slot = 32 * 12 + 6
    outage_ns = 360_000
    resume = 32 * 25
    after_slots = 32 * 11
    lanes = 0x6
    post = 2 * 96
    trigger_slot = 32 * 9 + 10
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("ref_loss", START_BSN, resume + after_slots, seed=33, writes=writes,
                        lead=TRAINING_SLOTS)

    # the board is programmed again after the reference returns, on the links' own timeline
    restart_bsn = START_BSN + resume
    restart_writes = base_writes() + commit_writes(5, SECOND_SET, 10, 2, (restart_bsn >> 5) + 2)
    second = Scenario("ref_loss_restart", restart_bsn, after_slots, seed=33, writes=restart_writes,
                      lead=TRAINING_SLOTS)
    restart = Restart(resume, second, reads=[(32 * 10 + 22, engine_reads() + lane_reads() + [LOAD_COUNT])])
    return Case(scenario, "the station reference stops for 360 us after a capture, accesses during it, "
                          "output compared again after a new start",
                actions=[(32 * 8 + 5, OP_CAPTURE_ARM, lanes | post << 8),
                         (trigger_slot, OP_CAPTURE_TRIGGER, produced_block(trigger_slot)),
                         (32 * 11 + 2, OP_CAPTURE_CHECK, lanes),
                         (loss_slot, OP_REF_LOSS, outage_ns)],
                compare_until=loss_slot, capture_lanes=lanes, after_reset=restart)


def case_reg_timeout():
    # Every stop of dsp_clk comes from the station reference through its PLL, whose loss of lock
    # resets the domain, so the timeout is reached with the reference stopped and dsp_clk in reset.
    # Before the stop, commits for the next block are placed on both sides of the late boundary.
    # They need no model, because the blocks after B+2 are not compared and the stop resets the engine.
    boundary_slot = 32 * 3 + 1
    boundary_attempts = 6
    compare_until = 32 * 4 + 6
    loss_slot = 32 * 13 + 6
    outage_ns = 300_000
    resume = 32 * 24
    after_slots = 32 * 11
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("reg_timeout", START_BSN, resume + after_slots, seed=43, writes=writes,
                        lead=TRAINING_SLOTS)

    # neither the gain write nor the commit made during the stop reaches the second run
    restart_bsn = START_BSN + resume
    restart_writes = base_writes() + commit_writes(5, SECOND_SET, 10, 2, (restart_bsn >> 5) + 2)
    second = Scenario("reg_timeout_restart", restart_bsn, after_slots, seed=43, writes=restart_writes,
                      lead=TRAINING_SLOTS)
    reads = [GAIN_BASE + 5] + engine_reads() + lane_reads() + [LOAD_COUNT]
    restart = Restart(resume, second, reads=[(32 * 2 + 22, reads), (32 * 10 + 22, reads)])
    return Case(scenario, "a gain write and a commit wait past the register timeout while the station "
                          "reference is stopped, and never take effect",
                actions=[(boundary_slot, OP_LATE_BOUNDARY, boundary_attempts),
                         (loss_slot, OP_REG_TIMEOUT, outage_ns)],
                compare_until=compare_until, after_reset=restart)


ALIGN_LATENCY = 0x0009
FRAMES_STALE = 0x13
BSN_WRAP = 1 << 48
OP_LINK_LEAD = 50


class LaneCase(Case):
    """A case with per-link leads, a chosen ALIGN_LATENCY and blocks that must be valid and compared in full

    leads maps a link to (link slot, samples ahead) points, joined by straight lines. With
    follow set, the timebase is placed by the auto-start on link 0, so every link sends one
    slot earlier than the host load alone would need, and the load before slot 0 must not move
    the timebase.
    """

    def __init__(self, scenario, doc, leads=None, follow=False, valid_blocks=(), window_blocks=(), **options):
        super().__init__(scenario, doc, full_blocks=[block & 0xFFFFFFFF for block in valid_blocks], **options)
        self.leads = dict(leads or {})
        self.follow = follow
        self.valid_blocks = list(valid_blocks)
        self.window_blocks = list(window_blocks)

    def lead(self, lane, slot):
        points = self.leads.get(lane, [(0, 0.0)])
        if slot <= points[0][0]:
            return points[0][1]
        for (a, lead_a), (b, lead_b) in zip(points, points[1:]):
            if slot <= b:
                return lead_a + (lead_b - lead_a) * (slot - a) / (b - a)
        return points[-1][1]


def link_send(case, lane, slot):
    """Send slot of a link frame and the advance in ps before it"""
    if not isinstance(case, LaneCase):
        return slot - ALIGN, 0
    ahead = case.scenario.align_latency + int(case.follow) + case.lead(lane, slot)
    whole = int(ahead)
    return slot - whole, round((ahead - whole) * SLOT_PS)


def link_head(case):
    """Slots from the first link frame to slot 0"""
    sends = [link_send(case, lane, -TRAINING_SLOTS) for lane in range(4)]
    return max(-slot + (1 if advance else 0) for slot, advance in sends)


def lane_case_args(case):
    if not isinstance(case, LaneCase):
        return []
    args = [f"+align_latency={case.scenario.align_latency}", f"+follow={int(case.follow)}"]
    if case.valid_blocks:
        args += [f"+full_from={case.valid_blocks[0] & 0xFFFFFFFF}", f"+full_count={len(case.valid_blocks)}"]
    return args


def require_valid(name, case, frames):
    """Refuse a case whose named blocks the model does not compare in full with both valid flags"""
    if not isinstance(case, LaneCase) or not case.valid_blocks:
        return
    blocks = [block & 0xFFFFFFFF for block in case.valid_blocks]
    if blocks != [(blocks[0] + k) & 0xFFFFFFFF for k in range(len(blocks))]:
        raise ValueError(f"{name}: the blocks compared in full must follow each other")
    for lane in range(4):
        flagged = [frame for frame in frames[lane] if frame["block"] in blocks and (~frame["flags"] & 0xC0)]
        if flagged:
            raise ValueError(f"{name}: lane {lane} block {flagged[0]['block']:x} slot {flagged[0]['slot']} "
                             f"is not valid in the model, flags {flagged[0]['flags']:02x}")


def watch_windows(case, board):
    """Recompute the named blocks from the link data as sent, on a history that does not wrap

    Block m of stream s uses w[i] = x_s[32m - d - 224 + i] with the BSN counted modulo 2**48.
    The samples come from the link frames that the testbench sends, so the check also holds if
    the model keys its samples or its history differently. Returns the list of mismatches,
    filled in as the board runs.
    """
    from bivalve_model.lane import Lane
    from bivalve_model.links import rx_frame_decode

    scenario = case.scenario
    blocks = {block & 0xFFFFFFFF: block for block in case.window_blocks}
    wanted = set()
    for block in blocks.values():
        first = 32 * block - 31 - 224
        wanted.update((first + i) % BSN_WRAP for i in range(256 + 31))
    sent = {}
    for lane in range(4):
        for slot, bsn, event, words in scenario.rx_frames(lane):
            timeline = (scenario.start_bsn + slot) % BSN_WRAP
            if words is None or event != "good" or timeline not in wanted:
                continue
            frame = rx_frame_decode(words)
            if frame["bsn"] != timeline & 0xFFFFFFFF:
                raise ValueError(f"{scenario.name}: link {lane} slot {slot} carries BSN {frame['bsn']:x}")
            sent[(lane, timeline)] = frame["samples"]

    results = []
    base = 32 * 100_000

    def watch(lane):
        compute = lane.compute_block

        def checked(block, bsn_first, params):
            shadow = Lane(lane.index, list(lane.gains))
            shadow.channels = list(lane.channels)
            shadow.channel_written = lane.channel_written
            shadow.phase = list(lane.phase)
            shadow.shift = lane.shift
            frames = compute(block, bsn_first, params)
            if block not in blocks or params is None:
                return frames

            # write the window at a BSN far from any wrap and compute the block again
            d = params["d"]
            shadow.valid_from = base - d - 224
            for i in range(256):
                timeline = (32 * blocks[block] - d - 224 + i) % BSN_WRAP
                if (lane.index, timeline) not in sent:
                    results.append(f"lane {lane.index} block {block:x}: no link frame of BSN {timeline:x}")
                    return frames
                shadow.write_slot(base - d - 224 + i, "good", sent[(lane.index, timeline)])
            again = shadow.compute_block(block, base, params)
            differ = [frame["slot"] for frame, other in zip(frames, again) if frame["words"] != other["words"]]
            if differ:
                results.append(f"lane {lane.index} block {block:x}: {len(differ)} of 48 frames differ from the "
                               f"window, the first in slot {differ[0]}, d = {d}")
            else:
                results.append(f"lane {lane.index} block {block:x}: same")
            return frames

        lane.compute_block = checked

    for lane in board.lanes:
        watch(lane)
    return results


def require_windows(name, case, results):
    """Refuse the vectors unless every named block of every lane matched its window"""
    if not isinstance(case, LaneCase) or not case.window_blocks:
        return
    same = [line for line in results if line.endswith(": same")]
    for line in results:
        if not line.endswith(": same"):
            raise ValueError(f"{name}: the model's {line}")
    if len(same) != 4 * len(case.window_blocks):
        raise ValueError(f"{name}: {len(same)} lane blocks checked against their windows, "
                         f"expected {4 * len(case.window_blocks)}")
    print(f"{name}: {len(same)} lane blocks across the wrap match the windows of the link data", file=sys.stderr)


# constant delays, d = 24 on every beam
WRAP_SET = [
    [vectors.fixed_delay(24.0), 0, 0, 0],
    [vectors.fixed_delay(23.7), 0, 0, 0],
    [vectors.fixed_delay(24.3), 0, 0, 0],
    [vectors.fixed_delay(24.45), 0, 0, 0],
]


def case_bsn_wrap():
    # The links carry BSNs just below 2**32 and the host loads 0xFFFF in LOAD_HI, so the
    # 48-bit BSN wraps at block 9. Blocks 2**43 - 1 and 0 to 8 have full windows.
    start = BSN_WRAP - 32 * 9
    first = start >> 5
    slots = 32 * 19
    writes = base_writes() + commit_writes(5, WRAP_SET, 10, 1, first + 2)
    scenario = Scenario("bsn_wrap", start, slots, seed=46, writes=writes, lead=TRAINING_SLOTS)
    blocks = [(first + 8 + k) % (BSN_WRAP >> 5) for k in range(10)]
    return LaneCase(scenario, "the timebase runs through 2**48 - 1 to 0, blocks 2**43 - 1 and 0 to 8 "
                              "compared in full",
                    valid_blocks=blocks, window_blocks=blocks,
                    reads=[(32 * 18 + 22, engine_reads() + lane_reads() + [LOAD_COUNT])])


def lead_case(name, seed, latency, levels, hold=60, ramp=100, first=24):
    """Link 1 leads link 0 by each level in turn for hold slots, moving 0.01 slot a frame in between

    Link 1 starts 40 slots after the others, so link 0 locks first and the timebase follows it.
    """
    points = []
    holds = []
    slot = first
    for index, level in enumerate(levels):
        if index:
            slot += ramp * (level - levels[index - 1])
            points.append((round(slot), level))
        holds.append((round(slot), round(slot) + hold, level))
        slot += hold
        points.append((round(slot), level))
    last = holds[-1][1]

    # compare every block up to the first whose window ends after the last hold, and
    # block B+8 at least
    end_block = max(-(-(last + 1) // 32), 8)
    slots = 32 * (end_block + 2)
    writes = [(-1, ALIGN_LATENCY, latency)] + base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    writes += [(0, lane_register(lane, FRAMES_STALE), 0) for lane in range(4)]
    events = {(1, slot): "missing" for slot in range(-TRAINING_SLOTS, -TRAINING_SLOTS + 40)}
    scenario = Scenario(name, START_BSN, slots, seed=seed, events=events, writes=writes, lead=TRAINING_SLOTS,
                        align_latency=latency)
    counters = lane_reads() + [lane_register(lane, FRAMES_STALE) for lane in range(4)]
    reads = [(end, counters) for _, end, _ in holds]
    actions = [(start + 16, OP_LINK_LEAD, round(100 * level), 1) for start, _, level in holds]
    leads = ", ".join(f"{level:g}" for level in levels)
    return LaneCase(scenario, f"ALIGN_LATENCY {latency}, link 1 ahead of link 0 by {leads} samples, "
                              f"{hold} slots each",
                    leads={1: points}, follow=True, valid_blocks=range(FIRST + 8, FIRST + end_block + 1),
                    reads=reads, actions=actions)


def case_link_lead():
    return lead_case("link_lead", 47, 8, [3.2, 4.2, 5.2, 6.2])


def case_link_lead_11():
    return lead_case("link_lead_11", 48, 11, [2.2, 3.2])


def case_link_lead_12():
    return lead_case("link_lead_12", 49, 12, [2.2], hold=220)


LANE_CASES = {
    "bsn_wrap": case_bsn_wrap,
    "link_lead": case_link_lead,
    "link_lead_11": case_link_lead_11,
    "link_lead_12": case_link_lead_12,
}


def case_network_outage():
    slots = 32 * 18
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("network_outage", START_BSN, slots, seed=34, writes=writes, lead=TRAINING_SLOTS)
    return Case(scenario, "RGMII receive clock and data stopped for 500 us, longer than the scaled "
                          "supervisor time, while frames are compared",
                actions=[(32 * 2, OP_NET_OUTAGE, 500_000)],
                reads=[(32 * 17 + 22, engine_reads() + lane_reads() + [LOAD_COUNT])])


def case_backward_load():
    slots = 32 * 30
    back_slot = 32 * 6 + 10
    # The links keep their BSNs, and the alignment FIFOs hold the 16 frames that follow the load's
    # slot until the timebase reaches them. The model does not hold frames that far ahead, so the
    # load goes back 60 blocks and the scenario ends long before those frames are due.
    back_bsn = START_BSN - 32 * 60 + 16
    forward_slot = 32 * 17 + 10
    forward_bsn = START_BSN + forward_slot + 1
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    writes += commit_writes(32 * 4 + 3, SECOND_SET, 4, 2, FIRST + 1000)
    writes += [(back_slot, LOAD_LO, back_bsn & 0xFFFFFFFF), (back_slot, LOAD_HI, back_bsn >> 32),
               (back_slot, TB_CONTROL, 2)]

    # a new set on the reloaded timeline, late enough that whole no-set blocks are compared first,
    # then a forward load back onto the links
    writes += commit_writes(back_slot + 40, POINTED_SET, 6, 3, FIRST - 51)
    writes += [(forward_slot, LOAD_LO, forward_bsn & 0xFFFFFFFF), (forward_slot, LOAD_HI, forward_bsn >> 32),
               (forward_slot, TB_CONTROL, 2)]
    scenario = Scenario("backward_load", START_BSN, slots, seed=36, writes=writes, lead=TRAINING_SLOTS)

    # reads fall at slot 22 of a block on either timeline
    reads = [(32 * 5 + 22, engine_reads()), (32 * 6 + 17, engine_reads() + [LOAD_COUNT]),
             (32 * 10 + 17, engine_reads()), (32 * 15 + 17, engine_reads()),
             (32 * 18 + 22, engine_reads() + [LOAD_COUNT]), (32 * 29 + 22, engine_reads())]
    return Case(scenario, "backward load cancels a commit pending for a far block, no-set frames until "
                          "a new set takes effect, then a forward load back onto the links",
                reads=reads)


# result, active and pending bits of ENGINE_STATUS
STATUS_FIELDS = 0xF03


def engine_checks(slot, status, **values):
    """Engine reads at a slot whose expected values the scenario states, not the model"""
    checks = [(slot, ENGINE["status"], status, STATUS_FIELDS)]
    checks += [(slot, ENGINE[name], value, 0xFFFFFFFF) for name, value in values.items()]
    return checks


def wrap_load_checks(before, after, taken, switch, slots):
    """Stated engine values and reads of a forward load across the wrap with set 51 active and 52 pending"""
    checks = engine_checks(before, 0x103, pending_id=52, active_id=51, cancel=0, late=0)
    checks += engine_checks(after, 0x103, pending_id=52, active_id=51, cancel=0, late=0)
    checks += engine_checks(taken, 0x502, active_id=52, active_block=switch, cancel=0, late=0)
    reads = [(before, engine_reads()), (after, engine_reads() + [LOAD_COUNT]), (taken, engine_reads()),
             (slots - 10, engine_reads() + [LOAD_COUNT])]
    return checks, reads


def case_load_across_wrap():
    # The timebase starts 68 blocks before the 48-bit wrap, so that whole blocks are compared in
    # full before the load. With set 51 active and set 52 pending for block 10 after the wrap, a
    # load in the slot after BSN 2**48 - 1810 goes to BSN 0x80, the start of block 4. The links
    # keep their BSNs, so every slot after the load is missing.
    start = BSN_WRAP - 32 * 68
    first = start >> 5
    slots = 32 * 20
    load_slot = 32 * 11 + 14
    new_bsn = 0x80
    switch = 10
    writes = base_writes() + commit_writes(32 * 7 + 5, WRAP_SET, 10, 51, first + 10)

    # The 53 writes of set 52 take about 14 slots on the simulation port, and its shadow words
    # are refused until set 51 has taken effect, so set 52 goes in the block before the load.
    writes += commit_writes(32 * 10 + 1, POINTED_SET, 6, 52, switch)
    writes += [(load_slot, LOAD_LO, new_bsn), (load_slot, LOAD_HI, 0), (load_slot, TB_CONTROL, 3)]
    scenario = Scenario("load_across_wrap", start, slots, seed=50, writes=writes, lead=TRAINING_SLOTS)

    # block k of the new timeline starts at slot load_slot + 1 + 32 (k - 4)
    before = 32 * 10 + 22
    after = load_slot + 1 + 22
    taken = load_slot + 1 + 32 * (switch - 4) + 22
    checks, reads = wrap_load_checks(before, after, taken, switch, slots)
    return Case(scenario, "a forward load from 1810 slots before the 48-bit wrap to block 4 after it keeps "
                          "set 51 active and set 52 pending, which takes effect at block 10",
                reads=reads, checks=checks, set_blocks=range(4, 12), load_after=start + load_slot)


def case_load_after_wrap():
    # The timebase runs through 2**48 - 1 to 0 in block 12, and the load in the slot that would
    # have had BSN 0 goes 5 slots forward, so the links stay within the alignment latency.
    start = BSN_WRAP - 32 * 12
    first = start >> 5
    slots = 32 * 18
    load_slot = 32 * 12 - 1
    new_bsn = 5
    switch = 3
    writes = base_writes() + commit_writes(5, WRAP_SET, 10, 51, first + 2)
    writes += commit_writes(32 * 3 + 3, POINTED_SET, 6, 52, switch)
    writes += [(load_slot, LOAD_LO, new_bsn), (load_slot, LOAD_HI, 0), (load_slot, TB_CONTROL, 3)]
    scenario = Scenario("load_after_wrap", start, slots, seed=51, writes=writes, lead=TRAINING_SLOTS)

    # block k of the new timeline starts at slot load_slot + 1 + 32 k - new_bsn
    before = 32 * 10 + 22
    after = load_slot + 1 + 32 - new_bsn + 22
    taken = load_slot + 1 + 32 * switch - new_bsn + 22
    checks, reads = wrap_load_checks(before, after, taken, switch, slots)
    return Case(scenario, "a load 5 slots forward in the first slot after the 48-bit wrap keeps set 51 "
                          "active and set 52 pending, which takes effect at block 3",
                reads=reads, checks=checks, set_blocks=range(1, 6), load_after=BSN_WRAP - 1)


GAIN_BASE = 0x0200
REQUANT_SHIFT = 0x02


def case_gain_shift():
    slots = 32 * 14
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)

    # mid-block, then in the last slot of an epoch
    middle = 32 * 9 + 15
    last = 32 * 10 + 31
    writes += [(middle, GAIN_BASE + 5, 0x0C000), (middle, lane_register(2, REQUANT_SHIFT), 3)]
    writes += [(last, GAIN_BASE + 20, 0x14000), (last, lane_register(0, REQUANT_SHIFT), 6)]
    scenario = Scenario("gain_shift", START_BSN, slots, seed=38, writes=writes, lead=TRAINING_SLOTS)
    readback = [GAIN_BASE + 5, GAIN_BASE + 20, lane_register(0, REQUANT_SHIFT), lane_register(2, REQUANT_SHIFT)]
    return Case(scenario, "a gain and a shift written in mid-block and in the last slot of an epoch, "
                          "taken at the next block start",
                reads=[(middle, readback), (last, readback), (32 * 13 + 22, readback)])


def case_cut_gain():
    slots = 32 * 21
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)

    # New gains wait for the next block start while a forward load of 7 slots brings that start
    # to slot 25 of the epoch, before the front end has read every stream of block B+9.
    writes += [(32 * 10 + 4, GAIN_BASE + 5, 0x0C000), (32 * 10 + 4, GAIN_BASE + 20, 0x14000)]
    load_slot = 32 * 10 + 10
    new_bsn = START_BSN + load_slot + 1 + 7
    writes += [(load_slot, LOAD_LO, new_bsn & 0xFFFFFFFF), (load_slot, LOAD_HI, new_bsn >> 32),
               (load_slot, TB_CONTROL, 2)]
    scenario = Scenario("cut_gain", START_BSN, slots, seed=39, writes=writes, lead=TRAINING_SLOTS)
    readback = [GAIN_BASE + 5, GAIN_BASE + 20]
    return Case(scenario, "gain entries pending while a forward load cuts block B+9 short, whose frames "
                          "keep their own gains",
                reads=[(32 * 10 + 6, readback), (32 * 20 + 22, readback + engine_reads() + [LOAD_COUNT])],
                cut_blocks=[FIRST + 9])


SOAK_FIRST = [
    [vectors.fixed_delay(1.3), vectors.fixed_delay(29.0), vectors.fixed_delay(-0.4), vectors.fixed_delay(0.05)],
    [vectors.fixed_delay(30.5), vectors.fixed_delay(-29.8), 0, 0],
    [vectors.fixed_delay(15.0), vectors.fixed_delay(40.0), vectors.fixed_delay(-90.0), vectors.fixed_delay(50.0)],
    [vectors.fixed_delay(31.2), vectors.fixed_delay(-30.5), 0, 0],
]
SOAK_SECOND = [
    [vectors.fixed_delay(16.0), vectors.fixed_delay(-14.0), 0, 0],
    [vectors.fixed_delay(0.9), vectors.fixed_delay(28.0), 0, 0],
    [vectors.fixed_delay(20.3), vectors.fixed_delay(-19.0), vectors.fixed_delay(8.0), vectors.fixed_delay(-6.0)],
    [vectors.fixed_delay(4.4), vectors.fixed_delay(25.0), 0, 0],
]


def case_soak():
    blocks = 520
    slots = 32 * blocks
    writes = base_writes() + commit_writes(5, SOAK_FIRST, 9, 1, FIRST + 2)
    writes += commit_writes(32 * 255 + 3, SOAK_SECOND, 9, 2, FIRST + 262)
    scenario = Scenario("soak", START_BSN, slots, seed=37, writes=writes, lead=TRAINING_SLOTS)
    reads = [(32 * 261 + 22, engine_reads()), (32 * 263 + 22, engine_reads()),
             (32 * (blocks - 1) + 22, engine_reads() + lane_reads() + [LOAD_COUNT])]
    return Case(scenario, "520 blocks, delays sweeping about 30 samples, a set switch at block B+262",
                reads=reads)


def case_rates(blocks=400):
    slots = 32 * blocks
    lanes = 0x5
    switch = blocks // 2
    writes = base_writes() + commit_writes(5, SOAK_FIRST, 9, 1, FIRST + 2)
    writes += commit_writes(32 * (switch - 7) + 3, SOAK_SECOND, 9, 2, FIRST + switch + 2)
    scenario = Scenario("rates", START_BSN, slots, seed=39, writes=writes, lead=TRAINING_SLOTS)
    reads = [(32 * (blocks - 1) + 22, engine_reads() + lane_reads() + [LOAD_COUNT])]

    # Capture stays armed with no trigger, and rates are taken over whole blocks from block 8
    # until two blocks before the end.
    rate_window = [f"+rate_from={32 * 8}", f"+rate_to={slots - 64}", f"+rate_lanes={lanes}", "+rates=1"]
    return Case(scenario, f"{blocks} blocks with lanes 0 and 2 captured throughout, link, lane, capture "
                          "and SDRAM rates measured",
                actions=[(32 * 4 + 5, OP_CAPTURE_ARM, lanes)], reads=reads, plusargs=rate_window)


def tx_reset_actions(seed, first_slot, count, least_ns, most_ns):
    """Actions of count tx_clk resets from first_slot on, least_ns to most_ns apart, and the blocks they may cut"""
    draw = random.Random(seed)
    at = first_slot * SLOT_PS // 1000
    actions = []
    dropped = set()
    for _ in range(count):
        slot, offset = divmod(at, SLOT_PS // 1000)
        actions.append((slot, OP_TX_RESET_AT, offset))

        # the block in flight, and its neighbour when the reset is within two slots of an epoch boundary
        for margin in (-2, 0, 2):
            dropped.add(produced_block(slot + margin))
        at += draw.randint(least_ns, most_ns)
    return actions, sorted(dropped)


def case_reset_tx_repeat():
    # The resets start once the windows are full and every frame is defined, and two whole blocks
    # after the last one are compared in full. Draw 2 places three of the eight resets inside a
    # frame handoff of the lanes.
    actions, dropped = tx_reset_actions(2, 32 * 10 + 4, 8, 2_000, 32_000)
    slots = 32 * (dropped[-1] + 4 - FIRST)
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("reset_tx_repeat", START_BSN, slots, seed=46, writes=writes, lead=TRAINING_SLOTS)
    print(f"reset_tx_repeat: resets at {[(slot, offset) for slot, _, offset in actions]}, blocks that may be "
          f"dropped {[f'{block:x}' for block in dropped]}", file=sys.stderr)
    case = Case(scenario, "eight tx_clk soft resets 2 to 32 us apart with every frame defined, frames of "
                          "the blocks they cut compared in full where sent",
                actions=actions, reads=[(slots - 10, lane_reads())],
                full_blocks=dropped + [dropped[-1] + 1, dropped[-1] + 2])
    case.dropped_blocks = dropped
    return case


def case_reset_tx_resume():
    # Link 0 sends block B+9 during the epoch from slot 32 * 10, and the reset follows its slot 9.
    slots = 32 * 14
    block = produced_block(32 * 10)
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("reset_tx_resume", START_BSN, slots, seed=47, writes=writes, lead=TRAINING_SLOTS)
    case = Case(scenario, "a tx_clk soft reset after link 0 has sent slot 9 of block B+9, every link "
                          "resumes with slot 0 of block B+10",
                actions=[(32 * 10, OP_TX_RESUME, 9)], full_blocks=[block + 1, block + 2])
    case.dropped_blocks = [block]
    return case


def case_reset_dsp_net():
    slots = 32 * 14
    writes = base_writes() + commit_writes(5, FIRST_SET, 10, 1, FIRST + 2)
    scenario = Scenario("reset_dsp_net", START_BSN, slots, seed=48, writes=writes, lead=TRAINING_SLOTS)
    dsp_slot = 32 * 10 + 6
    return Case(scenario, "a dsp_clk soft reset requested over Ethernet, the transmit clocks run on and "
                          "the links send idle words",
                actions=[(dsp_slot, OP_NET_DSP_RESET, 0)], compare_until=dsp_slot)


CASES = {
    "normal": case_normal,
    "stalls": case_stalls,
    "link_drop": case_link_drop,
    "drift": case_drift,
    "reset_rx": case_reset_rx,
    "reset_tx": case_reset_tx,
    "reset_sys": case_reset_sys,
    "capture": case_capture,
    "reset_dsp": case_reset_dsp,
    "start_realign": case_start_realign,
    "switch": case_switch,
    "clamp": case_clamp,
    "pending": case_pending,
    "quintic": case_quintic,
    "quintic_load": case_quintic_load,
    "murphi_switch_bypass": case_murphi_switch_bypass,
    "murphi_engine_latch": case_murphi_engine_latch,
    "murphi_shadow_write_pending": case_murphi_shadow_write_pending,
    "murphi_forward_load_late": case_murphi_forward_load_late,
    "murphi_channel_write_midblock": case_murphi_channel_write_midblock,
    "murphi_channel_write_same_cycle": case_murphi_channel_write_same_cycle,
    "murphi_timebase_load_phase": case_murphi_timebase_load_phase,
    "murphi_commit_state_snapshot": case_murphi_commit_state_snapshot,
    "ethernet": case_ethernet,
    "murphi_sysclk_reset_replay": case_murphi_sysclk_reset_replay,
    "murphi_reload_reply_lost": case_murphi_reload_reply_lost,
    "murphi_reload_retransmit": case_murphi_reload_retransmit,
    "boot_record_cut": case_boot_record_cut,
    "capture_net": case_capture_net,
    "ref_loss": case_ref_loss,
    "network_outage": case_network_outage,
    "backward_load": case_backward_load,
    "load_across_wrap": case_load_across_wrap,
    "load_after_wrap": case_load_after_wrap,
    "gain_shift": case_gain_shift,
    "cut_gain": case_cut_gain,
    "reg_timeout": case_reg_timeout,
    "reset_tx_repeat": case_reset_tx_repeat,
    "reset_tx_resume": case_reset_tx_resume,
    "reset_dsp_net": case_reset_dsp_net,
}

# Long scenarios, run only by name and outside CI
LONG_CASES = {
    "soak": case_soak,
    "rates": case_rates,
}

CASES.update(LANE_CASES)


def write_mem(path, words, title):
    with open(path, "w") as handle:
        handle.write(f"// {title}, generated by tests/tb/scenarios.py\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def expected_read(board, slot, address, value):
    """Expected value and compare mask of one register read"""
    # The timebase auto-starts at frame lock before the testbench loads the start BSN
    if address == LOAD_COUNT:
        return value + 1, 0xFFFFFFFF
    if address == VERSION:
        return VERSION_VALUE, 0xFFFFFFFF

    # PENDING_ID is compared only while a set is pending
    if address == ENGINE["pending_id"]:
        status = [v for s, a, v in board.snapshots if s == slot and a == ENGINE["status"]]
        if status and not status[-1] & 1:
            return value, 0
    return value, 0xFFFFFFFF


def build(name, out):
    case = CASES[name]() if name in CASES else LONG_CASES[name]()
    scenario = case.scenario
    os.makedirs(out, exist_ok=True)

    # Write the model's own vector files for reference
    vectors.write_vectors(scenario, out)

    # Run the model again and record the register reads
    board = RecordingBoard(scenario, case.reads)
    windows = watch_windows(case, board) if isinstance(case, LaneCase) and case.window_blocks else []
    frames = board.run()
    assert board.align_latency == scenario.align_latency
    require_windows(name, case, windows)
    require_valid(name, case, frames)

    # A restart after a dsp_clk reset is a second model run on the same link data
    restart = case.after_reset
    if restart is not None:
        second = RecordingBoard(restart.scenario, restart.reads)
        restart_frames = second.run()
        resume_block = min(frame["block"] for frame in restart_frames[0])

    # Link entries: kind, send slot, BSN, 165 words
    for lane in range(4):
        entries = scenario.rx_frames(lane)
        words = [len(entries)]
        for slot, bsn, event, frame in entries:
            send, advance = link_send(case, lane, slot)
            words += [KINDS[event] | advance << 8, send, bsn & 0xFFFFFFFF]
            words += frame if frame is not None else [0x2AA] * 165
        write_mem(os.path.join(out, f"link{lane}.mem"), words, f"link {lane} frames of {name}")

    # A block that a load cuts short must be cut, and the model must define every frame sent of it
    for block in case.cut_blocks:
        cut = [frame for lane in range(4) for frame in frames[lane] if frame["block"] == block]
        if not 4 <= len(cut) < 4 * 48 or any(frame["mask"] != "A" for frame in cut):
            raise ValueError(f"{name}: block {block:x} has {len(cut)} frames on the four lanes, masks "
                             f"{sorted(set(frame['mask'] for frame in cut))}, not a cut block compared in full")

    # A block that a tx_clk reset may drop must be defined by the model, or its frames show nothing
    for block in case.dropped_blocks:
        for lane in range(4):
            masks = sorted(set(frame["mask"] for frame in frames[lane] if frame["block"] == block))
            if not masks or "X" in masks:
                raise ValueError(f"{name}: block {block:x} that a tx_clk reset may drop has masks {masks} "
                                 f"on lane {lane}")

    # A block named for a full comparison must have all 48 frames of every lane compared in full
    for block in case.full_blocks:
        for lane in range(4):
            kept = [frame for frame in frames[lane] if frame["block"] == block]
            masks = sorted(set(frame["mask"] for frame in kept))
            if len(kept) != 48 or masks != ["A"]:
                raise ValueError(f"{name}: block {block:x} has {len(kept)} frames on lane {lane}, masks {masks}, "
                                 f"not 48 compared in full")

    # A block whose frames must carry a set must be in the model's list on every lane, its flags compared
    if [block & 0xFFFFFFFF for block in case.set_blocks] != \
            [(case.set_blocks[0] + k) & 0xFFFFFFFF for k in range(len(case.set_blocks))]:
        raise ValueError(f"{name}: the blocks that must carry a set must follow each other")
    for block in case.set_blocks:
        for lane in range(4):
            kept = [frame for frame in frames[lane] if frame["block"] == block & 0xFFFFFFFF]
            if len(kept) != 48 or not all(frame["prepared"] for frame in kept):
                raise ValueError(f"{name}: block {block & 0xFFFFFFFF:x} has {len(kept)} frames on lane {lane}, "
                                 f"not 48 whose block flags are compared")

    # Expected transmit frames: mask, block, slot, flags to compare in word 5, 84 words
    last_block = None
    if case.compare_until is not None:
        last_block = ((START_BSN + case.compare_until) >> 5) - 2
    for lane in range(4):
        kept = [f for f in frames[lane] if last_block is None or f["block"] <= last_block]
        if restart is not None:
            kept += restart_frames[lane]
        words = [len(kept)]
        for frame in kept:
            mask = "X" if frame["block"] in case.optional_blocks else frame["mask"]
            code = MASKS[mask] | (MAY_BE_MISSING if frame["block"] in case.dropped_blocks else 0)
            flags = BLOCK_FLAGS if frame["prepared"] else 0
            words += [code, frame["block"], frame["slot"], flags] + list(frame["words"])
        write_mem(os.path.join(out, f"expect{lane}.mem"), words, f"lane {lane} expected frames of {name}")

    # Captured frames of the selected lanes: count and payload length in 64-bit words, then per
    # frame lane, block, slot, mask with the flags to compare in bits 15:8, record entry and the
    # payload words as high and low halves
    if case.capture_lanes:
        entries = [(lane, frame) for lane in range(4) if case.capture_lanes >> lane & 1
                   for frame in frames[lane]]
        words = [len(entries), FRAME_WORDS]
        for lane, frame in entries:
            flags = BLOCK_FLAGS if frame["prepared"] else 0
            words += [lane, frame["block"], frame["slot"], MASKS[frame["mask"]] | flags << 8,
                      frame_entry(frame["words"])]
            for word in frame_payload(frame["words"]):
                words += [word >> 32, word & 0xFFFFFFFF]
        write_mem(os.path.join(out, "capture.mem"), words, f"captured frames of {name}")

    # Register script: slot, operation, address, data, expected, mask
    script = []
    for slot, address, data in scenario.writes:
        if slot < 0:
            script.append((-link_head(case), OP_WRITE, address, data, 0, 0))
    script.append((-3, OP_WAIT_LINKS, STATUS, 0, 0xF0, 0xF0))
    script.append((-2, OP_WRITE, LOAD_LO, scenario.start_bsn & 0xFFFFFFFF, 0, 0))
    script.append((-2, OP_WRITE, LOAD_HI, scenario.start_bsn >> 32, 0, 0))
    script.append((-1, OP_START, TB_CONTROL, 3, 0, 0))
    timed = [(slot, 0, (OP_STROBE_WRITE if (slot, address, data) in case.strobe_writes else OP_WRITE,
                        address, data, 0, 0))
             for slot, address, data in scenario.writes if slot >= 0]
    timed += [(slot, 1, (OP_READ, address, 0) + expected_read(board, slot, address, value))
              for slot, address, value in board.snapshots]
    timed += [(slot, 1, (OP_READ, address, 0, expected, mask)) for slot, address, expected, mask in case.checks]
    timed += [(action[0], 2, (action[1], action[3] if len(action) > 3 else 0, action[2], 0, 0))
              for action in case.actions]

    # After a restart: the prelude once the reset is over, the load, then the second run's steps
    if restart is not None:
        resume = restart.resume
        prelude = [(address, data) for slot, address, data in restart.scenario.writes if slot < 0]
        timed += [(resume - 64, 0, (OP_WRITE, address, data, 0, 0)) for address, data in prelude]
        restart_bsn = restart.scenario.start_bsn
        timed += [(resume - 2, 0, (OP_WRITE, LOAD_LO, restart_bsn & 0xFFFFFFFF, 0, 0)),
                  (resume - 2, 0, (OP_WRITE, LOAD_HI, restart_bsn >> 32, 0, 0)),
                  (resume - 1, 0, (OP_START, TB_CONTROL, 3, 0, 0))]
        timed += [(resume + slot, 0, (OP_WRITE, address, data, 0, 0))
                  for slot, address, data in restart.scenario.writes if slot >= 0]
        timed += [(resume + slot, 1, (OP_READ, address, 0) + expected_read(second, slot, address, value))
                  for slot, address, value in second.snapshots]
    for slot, _, entry in sorted(timed, key=lambda item: (item[0], item[1])):
        script.append((slot,) + entry)
    end_slot = scenario.slots + 40
    script.append((end_slot, OP_END, 0, 0, 0, 0))
    words = [len(script)]
    for entry in script:
        words += list(entry) + [0, 0]
    write_mem(os.path.join(out, "regs.mem"), words, f"register script of {name}")

    # Plusargs of the run
    args = [f"+dir={out}", f"+name={name}", f"+lead={link_head(case)}"]
    args += [f"+ppm{lane}={case.ppm[lane]}" for lane in range(4)]
    args += [f"+wander_ps={case.wander_ps}", f"+wander_ns={case.wander_ns}"]
    if case.compare_until is not None:
        args.append(f"+last_block={last_block}")
    if restart is not None:
        args.append(f"+resume_block={resume_block}")
    args.append(f"+time_limit_us={int((TRAINING_SLOTS + end_slot + 100) * SLOT_PS / 1e6) + 200}")
    if case.loose:
        args.append(f"+loose={case.loose}")
    if case.set_blocks:
        args += [f"+set_from={case.set_blocks[0] & 0xFFFFFFFF}", f"+set_count={len(case.set_blocks)}"]
    if case.load_after is not None:
        args.append(f"+load_after={case.load_after}")
    args += case.plusargs + lane_case_args(case)
    with open(os.path.join(out, "args.txt"), "w") as handle:
        handle.write(" ".join(args) + "\n")
    counts = {lane: len(frames[lane]) for lane in range(4)}
    print(f"{name}: {case.doc}; {len(script)} register steps, expected frames per lane {counts}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench inputs of one scenario.")
    parser.add_argument("--scenario")
    parser.add_argument("--out")
    parser.add_argument("--list", action="store_true")
    arguments = parser.parse_args(argv)
    if arguments.list:
        print(" ".join(CASES))
        return 0
    if arguments.scenario not in CASES and arguments.scenario not in LONG_CASES or not arguments.out:
        parser.error("give --scenario NAME and --out DIR, or --list")
    build(arguments.scenario, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
