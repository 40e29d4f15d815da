"""The board: timebase, delay-model engine and four lanes."""

import numpy as np

from .engine import DelayEngine
from .lane import BSN_MASK, COMPARE_NONE, STREAMS, Lane
from .links import FLAG_X_VALID, FLAG_Y_VALID, rx_frame_words, tx_frame_words
from .tables import gain_default

LANES = 4
EVENTS = ("good", "invalid", "crc", "missing", "down")

# A link that stops is seen lost about 0.3 slot later, inside the slot being read. After it
# restarts, link_up returns near the end of its fifth slot, once the clock monitor, the
# receive reset and four good frames on the saved taps have passed. The first frame it
# stores is the one that starts after that.
RELOCK_SLOTS = 5

# The front end starts reading a block 35 dsp_clk cycles after its block-start strobe, one
# stream of 32 points after another, so the read of a whole block has ended by slot 28.
SLOT_CYCLES = 112
STREAM_CYCLES = 32
READ_START = 35
READ_END_SLOT = -(-(READ_START + STREAM_CYCLES * STREAMS) // SLOT_CYCLES)

LOAD_LO = 0x0006
LOAD_HI = 0x0007
TB_CONTROL = 0x0008
ALIGN_LATENCY = 0x0009
GAIN_BASE = 0x0200
LANE_BASE = 0x1000


class Scenario:
    """Input of a board run.

    Slots count coarse samples from the timebase start (slot 0 has BSN
    start_bsn). events maps (lane, slot) to one of EVENTS, 'good' elsewhere.
    writes is a list of (slot, address, data); writes with a negative slot
    are made in order before the timebase starts.
    """

    def __init__(self, name, start_bsn, slots, seed=1, events=None, writes=None, lead=16,
                 align_latency=8):
        self.name = name
        self.start_bsn = start_bsn
        self.slots = slots
        self.seed = seed
        self.events = dict(events or {})
        for key, event in self.events.items():
            if event not in EVENTS:
                raise ValueError(f"unknown link event {event!r} at {key}")
        self.writes = sorted(writes or [], key=lambda item: item[0])
        self.lead = lead
        self.align_latency = align_latency
        self._samples = {}
        self._rng = np.random.default_rng(seed)

    def samples(self, lane, bsn):
        """Random 8-bit (re, im) samples of the 96 streams, fixed per (lane, BSN)."""
        key = (lane, bsn)
        if key not in self._samples:
            rng = np.random.default_rng([self.seed, lane, bsn])
            values = rng.integers(-128, 128, size=(96, 2))
            self._samples[key] = [(int(a), int(b)) for a, b in values]
        return self._samples[key]

    def event(self, lane, slot):
        return self.events.get((lane, slot), "good")

    def outages(self, lane):
        """(stop, restart) slots of every run of 'down' frames of a link

        The link sends the frame of link slot l at slot l - align_latency, so a run
        of down frames l = a to b - 1 stops the link from slot a - align_latency to
        b - align_latency.
        """
        down = sorted(slot for (n, slot), event in self.events.items() if n == lane and event == "down")
        runs = []
        for slot in down:
            if runs and runs[-1][1] == slot:
                runs[-1][1] = slot + 1
            else:
                runs.append([slot, slot + 1])
        return [(a - self.align_latency, b - self.align_latency) for a, b in runs]

    def rx_frames(self, lane):
        """(slot, bsn, event, words) of every frame the link sends, words None when nothing is sent."""
        frames = []
        for slot in range(-self.lead, self.slots + self.lead):
            bsn = self.start_bsn + slot
            event = self.event(lane, slot)
            if event in ("missing", "down"):
                frames.append((slot, bsn, event, None))
                continue
            flags = lane & 3
            if event == "invalid":
                flags |= 0x80
            words = rx_frame_words(bsn, flags, self.samples(lane, bsn))
            if event == "crc":
                words = list(words)
                words[100] ^= 0x001
            frames.append((slot, bsn, event, words))
        return frames


class Board:
    def __init__(self, scenario):
        self.scenario = scenario
        self.engine = DelayEngine()
        self.gains = [int(g) for g in gain_default()]
        self.gain_shadow = list(self.gains)
        self.lanes = [Lane(n, self.gains) for n in range(LANES)]
        self.bsn = None
        self.load_value = 0
        self.load_request = False
        self.tb_control = 1
        self.align_latency = 8
        self.load_count = 0
        self.frames = [[] for _ in range(LANES)]
        self.blocks_checked = 0
        self.outages = [scenario.outages(n) for n in range(LANES)]

    # register bus
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == LOAD_LO:
            self.load_value = (self.load_value & ~0xFFFFFFFF) | data
        elif address == LOAD_HI:
            self.load_value = (self.load_value & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
        elif address == TB_CONTROL:
            self.tb_control = data & 1
            if data & 2:
                self.load_request = True
        elif address == ALIGN_LATENCY:
            self.align_latency = data
        elif 0x0100 <= address < 0x0200:
            self.engine.write(address, data)
        elif GAIN_BASE <= address < GAIN_BASE + 28:
            self.gain_shadow[address - GAIN_BASE] = data & 0x1FFFF
        elif LANE_BASE <= address < LANE_BASE + 0x100 * LANES:
            lane, offset = divmod(address - LANE_BASE, 0x100)
            self.lanes[lane].write(offset, data)

    def read(self, address):
        if 0x0100 <= address < 0x0200:
            return self.engine.read(address)
        if GAIN_BASE <= address < GAIN_BASE + 28:
            return self.gain_shadow[address - GAIN_BASE]
        if LANE_BASE <= address < LANE_BASE + 0x100 * LANES:
            lane, offset = divmod(address - LANE_BASE, 0x100)
            return self.lanes[lane].read(offset)
        if address == 0x000A:
            return self.load_count
        return 0

    # timebase
    def _load(self, bsn, expected):
        self.engine.timebase_load(bsn, expected)
        self.load_count += 1
        for lane in self.lanes:
            lane.timebase_load(bsn)

            # stop the read of the block in flight
            if expected is not None:
                self.frames[lane.index] = cut_block(lane, self.frames[lane.index], expected, bsn)

    def _block_start(self, epoch):
        self.engine.start_epoch(epoch)
        previous = (epoch - 1) & 0xFFFFFFFF
        params = self.engine.params(previous)

        # gains written before this block start apply to the whole block read after it
        self.gains[:] = self.gain_shadow
        for lane in self.lanes:
            beam = params[lane.index] if params is not None else None
            frames = lane.compute_block(previous, 32 * (epoch - 1), beam)
            for frame in frames:
                frame["epoch_bsn"] = 32 * epoch
            self.frames[lane.index].extend(frames)
        if params is not None:
            self.blocks_checked += 1

    def _link_state(self, lane, slot):
        """'down', 'lost' (the slot being read when the loss is seen) or 'up' at a slot"""
        for stop, restart in self.outages[lane]:
            if slot == stop:
                return "lost"
            if stop < slot < restart + RELOCK_SLOTS:
                return "down"
        return "up"

    def _frame_stored(self, lane, link_slot):
        """Whether the link's frame reaches the alignment FIFO and stays there"""
        latency = self.scenario.align_latency
        for stop, restart in self.outages[lane]:
            # still waiting when the receive domain resets, or sent before lock returns
            if link_slot > stop and link_slot - latency < restart + RELOCK_SLOTS:
                return False
        return True

    def _arrival(self, lane, slot):
        """Event of the frame with the timebase's BSN as the lane finds it at this slot.

        The link sends the frame of link slot l (BSN start_bsn + l) at slot
        l - align_latency. After a host load the frame is found only if it has
        arrived and was not dropped as stale, that is slot <= l <= slot + align_latency.
        """
        if self._link_state(lane, slot) == "down":
            return "down"
        link_slot = self._link_slot()
        if not slot <= link_slot <= slot + self.align_latency:
            return "missing"
        if not self._frame_stored(lane, link_slot):
            return "missing"
        event = self.scenario.event(lane, link_slot)
        return "missing" if event == "down" else event

    def _link_slot(self):
        """Link slot of the frame that carries the low 32 bits of the timebase's BSN

        Links carry 32 bits and the lane compares them as serial numbers, so the timebase's
        high bits and its 48-bit wrap do not matter.
        """
        return ((self.bsn - self.scenario.start_bsn + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)

    def _check_rejoin(self, lane, slot):
        """Refuse a scenario whose link returns in the slot of a block start

        link_up then rises within a few cycles of the strobe, so the rejoin block
        depends on the detection time.
        """
        for _, restart in self.outages[lane]:
            if slot == restart + RELOCK_SLOTS and self.bsn % 32 == 0:
                raise ValueError(f"{self.scenario.name}: link {lane} returns at the block start of "
                                 f"slot {slot}, so its rejoin block is uncertain; move the outage")

    def run(self):
        scenario = self.scenario
        pending = list(scenario.writes)
        while pending and pending[0][0] < 0:
            _, address, data = pending.pop(0)
            self.write(address, data)

        for slot in range(scenario.slots):
            # advance or load the timebase
            if slot == 0:
                self.bsn = scenario.start_bsn
                self._load(self.bsn, None)
            elif self.load_request:
                # expected is not wrapped, so that cut_block counts the slots of the block in
                # flight from its start; the engine compares the load modulo 2**48
                expected = self.bsn + 1
                self.bsn = self.load_value
                self.load_request = False
                self._load(self.bsn, expected)
            else:
                self.bsn = (self.bsn + 1) & BSN_MASK
            if self.bsn % 32 == 0:
                self._block_start(self.bsn >> 5)

            # write the slot into every history
            for lane in self.lanes:
                self._check_rejoin(lane.index, slot)
                event = self._arrival(lane.index, slot)
                samples = scenario.samples(lane.index, scenario.start_bsn + self._link_slot()) if event in ("good", "invalid") else None
                lost = self._link_state(lane.index, slot) == "lost"
                lane.write_slot(self.bsn, event, samples, uncertain=lost)

            # register writes of this slot
            while pending and pending[0][0] == slot:
                _, address, data = pending.pop(0)
                self.write(address, data)
        return self.frames


def streams_read(slots, finished=False):
    """Streams of a block whose read has started (or finished) by the strobe of a slot

    slots counts from the block-start strobe of the epoch in which the block is read. The front
    end reads stream s in the cycles 35 + 32 s to 66 + 32 s after that strobe.
    """
    last = SLOT_CYCLES * slots - READ_START - (STREAM_CYCLES - 1 if finished else 0)
    return min(max(last // STREAM_CYCLES + 1, 0), STREAMS)


def cut_block(lane, frames, expected, loaded):
    """Frames after a load at the slot that would have had BSN expected, with the new BSN loaded.

    The load flags every point of the block in flight read after it. When the new timeline
    reaches a block start first, the read stops at the end of the stream being read, and a slot
    whose Y stream was not read is not sent. Until that block start the new timeline writes only
    the bank of the current epoch, which the read never selects, so every stream that is read
    keeps the samples of its window.
    """
    if not frames or "epoch_bsn" not in frames[-1]:
        return frames
    epoch_bsn = frames[-1]["epoch_bsn"]
    block = frames[-1]["block"]
    load_slot = expected - epoch_bsn
    clean = streams_read(load_slot, finished=True)
    if clean == STREAMS:
        return frames
    stop_slot = load_slot + (-loaded) % 32
    read = streams_read(stop_slot)

    # the last stream of a read stopped in an odd slot takes the channel table copied there
    late_channel = read - 1 if stop_slot < READ_END_SLOT and stop_slot % 2 and lane.channel_written else None

    kept = []
    for frame in frames:
        if frame["block"] != block or frame.get("epoch_bsn") != epoch_bsn:
            kept.append(frame)
            continue
        x_stream, y_stream = 2 * frame["slot"], 2 * frame["slot"] + 1
        if y_stream >= read:
            lane.counters["tx_frames"] -= 1
            lane.counters["saturations"] -= frame["saturations"][1]
            if x_stream >= read:
                lane.counters["saturations"] -= frame["saturations"][0]
            continue
        if y_stream >= clean:
            flags = frame["flags"] & ~FLAG_Y_VALID
            if x_stream >= clean:
                flags &= ~FLAG_X_VALID
            frame["flags"] = flags
            frame["words"] = tx_frame_words(frame["block"], frame["beam"], frame["slot"], flags, frame["z"])
            if late_channel in (x_stream, y_stream):
                frame["mask"] = COMPARE_NONE
        kept.append(frame)
    return kept

