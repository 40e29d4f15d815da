Lane front end
==============

The front end (``lane_front``) writes one coarse sample of each of the 96
streams into the history in every slot and, once per fine block, reads the
previous block back through the 8-tap polyphase filter. Its output is the
stream of FFT inputs ``v`` defined in the data formats chapter. The unit
contains three parts: the slot writer, ten history banks
(``history_bank``) and the filter (``front_filter``).

All cycle numbers below count dsp_clk cycles from the strobe of the slot or
block in question, which is cycle 0. The lane registers the timebase and the
engine's parameters as they enter, so inside ``lane`` the front end's cycle 0
is one cycle after the timebase asserts ``tb_strobe``, for every lane alike.

Slot writer
-----------

In every slot the writer looks at the head of the alignment FIFO, drops stale
frames and then writes 96 words, one per stream in stream order, into the bank
and offset of the slot's sample. The head is compared with the slot BSN as a
32-bit serial number. You should expect the following outcomes.

=============================================  ================================  ===================
Head frame at the decision                     Written                           Counted
=============================================  ================================  ===================
BSN equal, lane accepting, source valid        its samples                       nothing
BSN equal, lane accepting, source invalid      its samples, invalid bit set      slot_missing_inc
BSN equal, lane not accepting                  zeros, invalid bit set (frame     slot_missing_inc
                                               popped)
BSN later, or FIFO empty                       zeros, invalid bit set            slot_missing_inc
BSN earlier                                    popped before the decision        frame_stale_inc each
=============================================  ================================  ===================

The lane is accepting while ``link_up`` and ``lane_enable`` are high and it is
not waiting to rejoin.

The head is first examined in cycle 2. Each stale frame costs six cycles,
because the writer allows the FIFO three cycles after ``head_pop`` to present
the next head. A decision is taken no later than cycle 8, so at most one
stale frame can be dropped in a slot whose frame is still written. If the
head is still stale at that point, the slot is written as missing and stale
frames continue to be dropped until cycle 107. A backlog therefore drains at
up to 18 frames per slot.

For a decision in cycle a, ``head_take`` is asserted in cycle a + 1,
``rd_stream`` presents stream s in cycle a + 2 + s,
``rd_sample`` is registered as it enters, the word is written in cycle
a + 6 + s, and the frame is popped in cycle a + 100. The latest decision
(cycle 8) writes its last word in cycle 109 and pops in cycle 108, which leaves
the FIFO three cycles before the next strobe. A slot that is given up after two
stale frames starts its zeros in cycle 9 and writes the last one in cycle 110,
one cycle before the end of the slot.

The bank of a slot is ``slot_bank``, which steps by one, modulo 10, at every
block start and is cleared by reset. It is never taken from the BSN, because
2**43 blocks are not a whole number of turns of the ten banks. It changes in
cycle 1, after the last write of the previous slot and before the first write
of the new one.

Valid-from and rejoin
~~~~~~~~~~~~~~~~~~~~~

Valid-from is set to ``tb_bsn`` at every slot with ``tb_load``. While
``link_up`` is low, ``rejoin_wait`` is held high. At the first block start
with ``link_up`` high, ``rejoin_wait`` falls, ``rejoin_inc`` pulses and
valid-from is set to the block's first sample, so the lane accepts that
slot. ``rejoin_wait`` is set by reset as well, so the lane always starts
accepting at a block boundary and counts one rejoin after each reset. Until
the first load or rejoin after reset, valid-from is unknown and every block
is flagged.

Valid-from, the lost slot of the next section and their known flags are read
only by the block check. They are loaded one cycle after the event, from
registered enables and a registered copy of ``tb_bsn``, and the check takes
them one cycle later to match. An event in cycle 32 is the one
the check cannot see yet. It gives the same flag anyway, because a valid-from
set in that cycle equals the BSN that the window start was taken from, so the
block is flagged, and a slot lost in that cycle is the current slot, which
lies past the window.

Frame lost while read
~~~~~~~~~~~~~~~~~~~~~

A clock loss or a soft reset of the receive domain empties the alignment FIFO
at once. When this happens while the writer is reading the head frame,
``head_valid`` falls before the frame has been popped, and the rest of the
slot's streams are read from the emptied buffer. The writer then marks the
whole slot invalid for all 96 streams, counts it once on
``slot_missing_inc`` (unless the frame was already counted as source
invalid), and does not pop the frame.

The invalid bits already written are not rewritten. Instead the writer keeps
the BSN of the lost slot, and every block whose window holds that BSN is
flagged at its setup in cycles 33 and 34. This gives the same flags as an invalid bit
on every word of the slot, because all streams of a lane share one window.
The kept BSN is dropped at every timebase load, and a newer loss replaces it,
because the rejoin that must come first moves valid-from past the older slot.

Block read
----------

At the block start of epoch e the front end reads block e - 1 with
``d = blk_param.d``. The schedule is fixed.

=========================  =================================================
Cycle of epoch e           Step
=========================  =================================================
32                         ``blk_param.d``, the read bank base, the window
                           start ``tb_bsn - 256 - d`` and ``v_block`` are taken
33 and 34                  the window start is compared with valid-from and
                           the lost slot, differences first
37 to 3108                 one history address per cycle, stream-major
51 to 3122                 ``v_valid``, stream s point j in cycle 51 + 32 s + j
=========================  =================================================

``blk_param`` must therefore hold from cycle 1 to cycle 32. ``v_block`` is
taken from the timebase as ``tb_bsn[36:5] - 1``, not from ``blk_param``, and
changes with the first point of each block.

Point j of stream s reads all ten banks at address ``32 s + ((j - d) mod 32)``.
With ``borrow = (j < d)`` and b the bank of epoch e, tap q (oldest first,
coefficient ``h[32 q + j]``) is in bank ``(b + 2 + q - borrow) mod 10``, and a
rotator selects the eight taps from the ten words.

Filter
~~~~~~

Each tap is multiplied by its 18-bit coefficient in a MULT18X18D, 16 in all.
The eight products are summed exactly in a three-level adder tree, then
rounded by 10 bits and saturated to 16 bits. The rotator output is
registered, and so are the coefficient lookup and a copy of the taps beside
it, in the fabric ahead of the multipliers' own input registers. The filter
therefore takes ten cycles from the rotator to its output register.

Flagging
~~~~~~~~

``v_data_valid`` is asserted with ``v_eop`` when the window of the stream
starts no earlier than valid-from, does not hold a slot lost while read, and
none of its 256 taps has its invalid bit set.

A timebase load while the block is being read clears the flag for every point
issued after the load, because valid-from moves to the loaded BSN. The points
still come from the block's own window (see Bank lifetime). If the new
timebase reaches a block start before the read has finished, the read stops at
the end of the current stream. That stream is flagged, the remaining streams
of the old block are never output, and the new block starts on its normal
schedule.

Bank lifetime
-------------

The read in epoch e never touches the bank written in epoch e. With b the
bank of epoch e, block e - 1 needs samples 32e - 287 (d = 31) to 32e - 1,
which lie in banks (b - 9) mod 10 to (b - 1) mod 10, while epoch e writes
samples 32e to 32e + 31 into bank b. The q - borrow term above runs from -1 to
7, so the rotator never selects bank b.

The newest sample, 32e - 1, is written by cycle 110 of the last slot of epoch
e - 1. The first bank that epoch e reads and that is written again is
(b + 1) mod 10, in epoch e + 1 from its cycle 7 on, which is cycle 3591
counted from the start of epoch e. The last read is in cycle 3108, so the
margin is 483 cycles.

A timebase load moves no bank. Until the next block start its slots go into
bank b, and the slot of that block start writes offset 0 of bank
(b + 1) mod 10. Block e - 1 reads that bank only at offsets 32 - d to 31, and
its read stops at that block start (see Flagging), so a load never writes the
window of the block in flight.

The testbench steps its own bank pointer at every block start and keeps a
shadow of the sample index held in every bank word. It checks every write
against that pointer and, for every tap of every read, that the bank chosen by
the design is the one that holds the requested index and that it does not
return a sample written since the last block start under another index. A read
and a write of the same word in one cycle is also reported.

Ports
-----

Every port follows the timebase and link definitions of the
microarchitecture chapter. Reset clears ``v_valid``, ``head_pop`` and the
three counter pulses, and sets ``rejoin_wait``.

==================  ====  ===================================================
Port                Dir   Use
==================  ====  ===================================================
tb_*                in    timebase, strobes are ignored while tb_run is low
blk_param           in    parameters of block e - 1, read in cycle 32
head_*, rd_*        both  alignment FIFO head and sample read
link_up             in    link state, starts the rejoin wait
lane_enable         in    lane takes no frames while low, no rejoin wait
v_*                 out   FFT input stream
rejoin_wait         out   LANE_STATUS bit 4
slot_missing_inc    out   one pulse per slot written as invalid
frame_stale_inc     out   one pulse per stale frame dropped
rejoin_inc          out   one pulse per rejoin
==================  ====  ===================================================

Resources
---------

Each bank is 3072 x 18 and maps to three DP16KD in 1024 x 18 mode, so a lane
uses 30. The three blocks of a bank are kept as separate memories, because
the DP16KD output needs its own register before the block select to reach
the clock target. Each block is a ``bram_sdp`` with the DP16KD output register
in use, so the read data still comes two cycles after the address without a
fabric register. The coefficients are a 256-entry LUT ROM. The out-of-context
figures are kept in ``runs/ooc-front.md``.

Testbench
---------

``tests/unit/front/run.sh`` builds ``tests/unit/front/tb_front.sv`` with
Verilator and runs 74 blocks from a load at BSN 0x7A5C_3123_4567. The delay
takes the values 0, 31 and random values from block to block. The run covers
missing slots, a source-invalid frame, three stale frames before a missing
slot, one stale frame before a good one, a disabled lane, a lost and
returning link, a block-aligned load forward by 224 samples, a load back by
77 samples in the middle of a block read (the rest of that block is compared
with its window), a reset in mid-traffic, and a clock
loss that empties the FIFO in cycle 60 of the slot that ends its own block's
window. With the lost-slot rule removed, that last case fails on the flags of
all 96 streams of the block, on the missing count and on a pop of an empty
FIFO.

The testbench computes every history word and every filter output from the
data formats chapter and compares them with the design. It then passes 400
kept windows and their outputs to the model's ``pfb_block``. The run ends
with a line ``N passed, M failed``. You can point it at another copy of the
RTL with ``FRONT_RTL`` and at another build folder with ``FRONT_BUILD``.
