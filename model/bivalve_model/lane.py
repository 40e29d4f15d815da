"""One lane: history, filterbank, rotation, requantizer and framing."""

import numpy as np

from .engine import BSN_MASK
from .fft import fft32
from .links import (FLAG_CLAMP, FLAG_EXPIRED, FLAG_NOSET, FLAG_SATURATED, FLAG_X_VALID,
                    FLAG_Y_VALID, tx_frame_words)
from .pfb import pfb_block
from .rotate import PHASE_MASK, requantize, rotate, rotation_coefficient

STREAMS = 96
BANKS = 10
RING = 32 * BANKS
KEPT = list(range(-14, 14))
BINS = [k % 32 for k in KEPT]
COUNTER_MAX = 0xFFFFFFFF

LANE_STATUS = 0x00
LANE_CONTROL = 0x01
REQUANT_SHIFT = 0x02
COUNTER_OFFSETS = {0x10: "frames_good", 0x11: "crc_errors", 0x12: "slots_missing",
                   0x13: "frames_stale", 0x14: "saturations", 0x15: "lock_losses",
                   0x16: "rejoins", 0x17: "tx_frames"}
CHANNEL = 0x40

# compare masks of expected frames
COMPARE_ALL = "A"
COMPARE_HEADER = "H"
COMPARE_NONE = "X"


class PhaseMismatch(AssertionError):
    pass


def phase_of(channel, x):
    return (7 * channel * x) & PHASE_MASK


class Lane:
    def __init__(self, index, gains):
        self.index = index
        self.gains = gains
        self.re = np.zeros((STREAMS, RING), dtype=np.int64)
        self.im = np.zeros((STREAMS, RING), dtype=np.int64)
        self.invalid = np.zeros((STREAMS, RING), dtype=bool)
        self.uncertain = np.zeros(RING, dtype=bool)
        self.bank = 0
        self.channels = [0] * 48
        self.active_channels = [0] * 48
        self.phase = [0] * STREAMS
        self.phase_trusted = False
        self.phase_checks = 0
        self.shift = 4
        self.enable = 1
        self.valid_from = None
        self.channel_written = False
        self.link_up = True
        self.rejoin_at = None
        self.counters = {name: 0 for name in COUNTER_OFFSETS.values()}

    def _count(self, name, amount=1):
        self.counters[name] = min(self.counters[name] + amount, COUNTER_MAX)

    # registers
    def write(self, offset, data):
        data &= 0xFFFFFFFF
        if offset == LANE_CONTROL:
            self.enable = data & 1
        elif offset == REQUANT_SHIFT:
            self.shift = data & 0xF
        elif offset in COUNTER_OFFSETS:
            self.counters[COUNTER_OFFSETS[offset]] = 0
        elif CHANNEL <= offset < CHANNEL + 48:
            self.channels[offset - CHANNEL] = data & 0x1FF
            self.channel_written = True

    def read(self, offset):
        if offset == LANE_STATUS:
            return int(self.link_up) | (int(self.rejoin_at is not None) << 4)
        if offset == LANE_CONTROL:
            return self.enable
        if offset == REQUANT_SHIFT:
            return self.shift
        if offset in COUNTER_OFFSETS:
            return self.counters[COUNTER_OFFSETS[offset]]
        if CHANNEL <= offset < CHANNEL + 48:
            return self.channels[offset - CHANNEL]
        return 0

    # timebase
    def timebase_load(self, bsn):
        self.valid_from = bsn

    # history write of one slot
    def write_slot(self, bsn, event, samples=None, uncertain=False):
        """event is 'good', 'invalid' (source invalid), 'crc', 'missing' or 'down'.

        uncertain marks a slot whose samples the board may write differently, such
        as the one being read when a link loss is seen. The board writes that slot
        invalid for every stream, because the loss empties the buffer it is read from.
        """
        # the bank steps at every block start, a load leaves it where it is
        if bsn % 32 == 0:
            self.bank = (self.bank + 1) % BANKS
        position = 32 * self.bank + bsn % 32
        self.uncertain[position] = uncertain
        if event == "down":
            if self.link_up:
                self._count("lock_losses")
            self.link_up = False
            self.rejoin_at = None
        elif not self.link_up:
            self.link_up = True
            self.rejoin_at = (-(-bsn // 32) * 32) & BSN_MASK
        if self.rejoin_at is not None and (bsn - self.rejoin_at) & BSN_MASK < 1 << 47:
            self.rejoin_at = None
            self.valid_from = bsn
            self._count("rejoins")

        if event == "crc":
            self._count("crc_errors")
        if event in ("good", "invalid"):
            self._count("frames_good")
        usable = event in ("good", "invalid") and self.rejoin_at is None
        lost = usable and uncertain
        if usable:
            self.re[:, position] = [s[0] for s in samples]
            self.im[:, position] = [s[1] for s in samples]
            self.invalid[:, position] = event == "invalid" or lost
        else:
            self.re[:, position] = 0
            self.im[:, position] = 0
            self.invalid[:, position] = True

        # every slot written as invalid counts, a source-invalid frame too
        if not usable or event == "invalid" or lost:
            self._count("slots_missing")

    # block computation
    def compute_block(self, block, bsn_first, params):
        """Frames of block (first sample bsn_first) with the beam's parameters or None.

        The block is read at the block start that follows the last slot written, so its
        window lies in the nine banks before the bank of that block start. Returns a list
        of 48 dicts with the fields of the frame, its words and its compare mask.
        """
        known = params is not None
        if not known:
            params = {"d": 0, "r": 0, "tau35": 0, "delta35": 0, "load": True,
                      "clamp": False, "noset": True, "expired": False}
        d = params["d"]
        start = (bsn_first - d - 224) & BSN_MASK
        before = np.arange(256) - 256 - d
        index = 32 * ((self.bank + 1 + (before >> 5)) % BANKS) + before % 32
        window_re = self.re[:, index]
        window_im = self.im[:, index]
        fresh = self.valid_from is not None and (start - self.valid_from) & BSN_MASK < 1 << 47
        block_ok = not (params["clamp"] or params["noset"] or params["expired"])
        valid = (~self.invalid[:, index].any(axis=1)) & fresh & block_ok

        # filter, transform and select
        x_re, x_im = fft32(pfb_block(window_re, window_im))
        x_re = x_re[:, BINS]
        x_im = x_im[:, BINS]

        # take the channel table written up to this block start, with the absolute phase
        # for every stream when it changed
        self.active_channels = list(self.channels)
        load = params["load"] or self.channel_written
        self.channel_written = False

        # phase read-modify-write
        phases = []
        for stream in range(STREAMS):
            channel = self.active_channels[stream >> 1]
            direct = phase_of(channel, params["tau35"])
            if load:
                phi = direct
            else:
                phi = self.phase[stream]
                if self.phase_trusted:
                    self.phase_checks += 1
                if self.phase_trusted and phi != direct:
                    raise PhaseMismatch(
                        f"lane {self.index} block {block} stream {stream}: accumulated phase "
                        f"{phi:#x} differs from P(tau35) {direct:#x}")
            phases.append(phi)
            self.phase[stream] = (phi + phase_of(channel, params["delta35"])) & PHASE_MASK
        self.phase_trusted = known

        # rotate and requantize
        k_re = np.zeros((STREAMS, 28), dtype=np.int64)
        k_im = np.zeros((STREAMS, 28), dtype=np.int64)
        for stream in range(STREAMS):
            for column, k in enumerate(KEPT):
                k_re[stream, column], k_im[stream, column] = rotation_coefficient(
                    phases[stream], params["r"], k, int(self.gains[column]))
        y = rotate((x_re, x_im), (k_re, k_im))
        # the shift written before this block start applies to the whole block
        (z_re, z_im), saturated = requantize(y, self.shift)
        self._count("saturations", int(saturated.sum()))

        # frame the 48 channel slots, a window over an uncertain slot is not compared
        mask = COMPARE_ALL if known and fresh else COMPARE_HEADER
        uncertain = bool(self.uncertain[index].any())
        common = 0
        if params["clamp"]:
            common |= FLAG_CLAMP
        if params["noset"]:
            common |= FLAG_NOSET
        if params["expired"]:
            common |= FLAG_EXPIRED
        frames = []
        for slot in range(48):
            x_stream, y_stream = 2 * slot, 2 * slot + 1
            flags = common
            if valid[x_stream]:
                flags |= FLAG_X_VALID
            if valid[y_stream]:
                flags |= FLAG_Y_VALID
            if saturated[x_stream].any() or saturated[y_stream].any():
                flags |= FLAG_SATURATED
            z = [(int(z_re[x_stream, c]), int(z_im[x_stream, c]),
                  int(z_re[y_stream, c]), int(z_im[y_stream, c])) for c in range(28)]
            words = tx_frame_words(block, self.index, slot, flags, z)
            frame_mask = mask
            if uncertain:
                frame_mask = COMPARE_NONE if valid[x_stream] or valid[y_stream] else COMPARE_HEADER
            frames.append({"block": block & 0xFFFFFFFF, "beam": self.index, "slot": slot,
                           "flags": flags, "z": z, "words": words, "mask": frame_mask,
                           "window_start": start,
                           "saturations": (int(saturated[x_stream].sum()), int(saturated[y_stream].sum()))})
        self._count("tx_frames", 48)
        return frames
