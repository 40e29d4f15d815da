Lane back end
=============

The back end of a lane (``lane_back``) takes the 96 filtered streams of one
block from the polyphase front end and hands 48 finished transmit frames to the
transmit FIFO. Every point passes through five steps at one point per cycle:
the 32-point FFT (``fft32``), the bin reorder, the passband gain and fringe
rotation (``back_rotator``), the requantizer and the output reorder. The
per-stream fringe phase is computed beside the FFT by ``back_phase``. All of
it runs on dsp_clk. The arithmetic is the one in the data formats chapter.

Data path
---------

The FFT is a radix-2^2 single-path delay feedback pipeline with five
butterflies (``back_sdf_stage``, spans 16, 8, 4, 2 and 1). Each point carries a
5-bit label, which is its index within the frame at that point of the
pipeline. The label selects the butterfly half, the -j turn, the twiddle
exponent and the W8 rotation, so no stage has its own counter. The label
restarts at 0 with ``v_sop`` and otherwise counts every cycle, and the pipeline
shifts every cycle whether or not a point is valid. A valid bit travels with
each point, so the last frame of a block drains on idle cycles and no frame
can mix with the next.

A frame may start off the 32-cycle grid only when the butterflies are empty,
because a kept value leaves with the label of the cycle in which it is sent.
A timebase load that cuts a block short breaks this rule in one way. The new
block can start 16 cycles off the grid after exactly 16 idle cycles, while the
last frames of the cut block are still inside. The FFT then sends its input
through a 16-entry delay line, which puts the new block back on the grid, and
returns to the direct path after the next 16 idle cycles, at the end of that
block. The delay line is one LUT RAM of 16 words of 34 bits.

The twiddle stage is one complex multiplier in three-multiplier form. Its data
pre-sum ``H're + H'im`` is formed in logic and its coefficient pre-sums come
from the 32-entry table, so every product is at most 18 by 18 bits. The W8
rotation multiplies ``a + b`` and ``b - a`` by 46341 with seven shifted terms
in two adder levels. ``m(-a - b)`` is rounded from the negated product, so it
is exact where it differs from ``-m(a + b)``. The six multiplier operands and
the three products are registered in the fabric, because the multipliers sit in
a DSP row away from the rest of the FFT.

The FFT emits bins in bit-reversed order. They are written into one block RAM
at ``{half, f}``, two halves of 32 words, and a frame is read out in fine
channel order (f = 18 to 31, then 0 to 13) in the 28 cycles after its last bin
is written.

=======================  ========================================================
Step                     Latency
=======================  ========================================================
FFT                      49 cycles from a frame's first point to its first bin,
                         16 more in a block that was moved onto the grid
reorder                  32 cycles (the whole frame) plus 2
rotator                  11 cycles
requantizer              3 cycles
output reorder           1 cycle to the word, 1 more to ``txf_commit``
=======================  ========================================================

The testbench measures 95 cycles from the last point of a Y stream to the
commit of its frame, so a block's last frame is committed well inside the idle
end of the epoch.

Fringe phase
------------

``back_phase`` starts on every frame's first point and is done 16 cycles
later, well before the frame's last point. It reads ``ram[s]`` in the first
cycle through the block RAM output register, which gives the value two cycles
later and holds it until it is used at step 14. The channel number c comes
from the channel table's read register at step 2. ``P(tau35)`` and
``P(delta35)`` are formed by a 9-step shift and add over the bits of c, in
which each bit selects a registered addend that is added one step later, and
are then scaled by ``8x - x``. The phase step picks ``phi`` and writes back
``phi + P(delta35)`` through the single write port at step 16. No multiplier is
used. Every step enable is a bit of a one-hot step register. The phase of each
frame is queued with its header when its last point arrives and is picked up by
the rotator when the frame leaves the reorder buffer.

A block is recognized by the first point of stream 0, which ``lane`` flags as
``v_first`` in its stage registers, in two copies that share the block-start
enables. The back end latches the
block's ``tau35``, ``delta35`` and load decision from ``blk_param`` there. The
residual and the three block flags go into one of two banks, and every queued
frame carries the number of its bank. The frames of a block that a timebase
load cut short therefore keep their own residual and flags while the next
block enters, and a third block may not start before the first has left.

Channel table writes (``chan_we``) go to a shadow table. At every block start
of the timebase the shadow is copied to the table that ``back_phase`` reads.
``lane`` decodes the block start (``tb_strobe`` with ``tb_bsn[4:0]`` zero) from
its entry registers into the register ``table_start``, two cycles after the
timebase's strobe. The front end starts its block read 51 cycles after that
strobe, so every stream of the block uses one table.

The shadow and the active table are two pages of 48 words of 9 bits, each in
its own LUT RAM, so both are read without the page in the address. Each of
the 48 entries has three flag
registers: its active page, a pending flag (written since the last copy) and a
seeded flag (copied since reset). A write goes to the page that is not active
after the edge, so it goes to the active page only when the copy in the same
cycle makes that page the shadow. The copy flips the page of every pending
entry and sets its seeded flag. An entry that is not seeded reads as zero.
This gives the values of a copy of the whole shadow in every cycle, and a
reset drops the writes not yet copied. Every cycle both pages and the entry's
flags are read at the entering stream's ``v_stream[6:1]`` into registers, and
the active page is picked into a second register a cycle later, which
``back_phase`` takes at step 2. The value is that of the table in the cycle of
the frame's first point.

========================================  ==========================================
Event                                     Effect
========================================  ==========================================
``blk_param.load`` at the block's start   this block loads
reset                                     the first block after it loads
``chan_we`` between two block strobes     the table is copied at the second strobe
                                          and the block read after it loads
``chan_we`` in the strobe cycle           the write misses that copy, and is
                                          copied and loads one block later
========================================  ==========================================

A block cut short ends after a whole stream. Its complete channel slots are
sent as usual. When the cut stream is an X stream, its samples stay in the
X buffer and are overwritten by the next block's first X stream, so the
unpaired slot is never sent.

Rotation and requantizer
------------------------

For each fine channel the rotator steps ``k * r`` from ``-14 r`` by adding r,
takes ``theta - 2^22`` to the 12-bit index, and reads the quarter-wave table at
``i`` and ``1023 - i`` on the two ports of one block RAM. The table outputs are
registered once more before the quadrant is unfolded, because the block RAM
clock-to-output delay alone is 4.1 ns. Two multipliers form ``g * cos`` and
``g * sin``, and three form ``X * K``. Writes to gain addresses 28 to 31 are
ignored, as are channel table writes to slots 48 to 63.

Gain writes go to a shadow table, and each entry written since the last copy
is copied into the gain table one cycle after ``table_start``. The two tables
are two LUT RAM pages of 28 words of 17 bits, kept as the channel table is,
and an entry that is not seeded reads as its ``GAIN_DEFAULT`` value. The gain
of a fine channel is read into a register one cycle before the multipliers take
it, so the rotator uses a new table from the second cycle after the copy. A
reset drops writes that were not yet copied. The requantizer shift is taken at
``table_start`` into one of two banks, and every frame carries its bank number,
as for the residual. The shift and the bank enables are registered at
``table_start`` and written one cycle later, because ``block_bank`` changes
only at a block's first point.

``lane`` delays the channel writes by two cycles and the gain writes and the
shift by three, one of which is the entry register, to match ``table_start``.
All three then follow one rule at the register bus (:doc:`interface`, Requests
that meet).

=========================================  =====================================
Input at the lane back end                 First block that uses it
=========================================  =====================================
``gain_we`` in cycle s or earlier, where   the block read after the strobe in
s is the ``table_start`` cycle             cycle s
``gain_we`` in cycle s + 1                 the block after that
``requant_shift`` value in cycle s         the block read after the strobe in
                                           cycle s
``chan_we`` in cycle s - 1 or earlier      the block read after the strobe in
                                           cycle s
=========================================  =====================================

A block that a timebase load cuts short can have its last frames rotated with
the gains of the next block, because they are still in the back end at that
block's strobe. Its shift is kept in its bank.
``saturation_inc`` pulses once for every complex sample whose re or im was
limited.

Transmit frame port
-------------------

=================  ============================================================
Signal             Behaviour
=================  ============================================================
``txf_valid``      one word per cycle for the 28 fine channels of a slot, as
                   the Y stream leaves the requantizer
``txf_data``       ``{X re, X im, Y re, Y im}``, X re in bits 31:24
``txf_commit``     one cycle after the 28th word, with ``txf_block``,
                   ``txf_slot`` and ``txf_flags`` already valid
``txf_ready``      sampled in the cycle before the first word
``overflow_inc``   one cycle after that sample when it was low, and the whole
                   frame is then dropped
``tx_frame_inc``   with ``txf_commit``
=================  ============================================================

``lane`` registers ``saturation_inc``, ``tx_frame_inc`` and ``overflow_inc``
once on their way to the lane registers, because the back end and the counters
are placed far apart.

The X stream's samples wait in a 28-word buffer until the Y stream of the same
slot arrives. ``txf_block`` is the ``v_block`` that arrived with the last
point of the Y stream. The valid flags are the streams' ``v_data_valid``
cleared by clamp, no-set or expired, and the saturation flag covers the 56
samples of both streams.

Simulation checks
-----------------

The RTL carries these checks, compiled when ``SYNTHESIS`` is not defined.

=============================================  ====================================
Check                                          Where
=============================================  ====================================
a frame reaches the butterflies off the        ``fft32``
32-cycle grid while points are in flight
a block starts inside a frame or while the     ``lane_back``
phase step is running
a block starts while frames of the two         ``lane_back``
blocks before it are queued
a frame starts before the previous one ended,  ``lane_back``
or ends before its phase is ready
the frame queue (8 entries) overflows          ``lane_back``
a reorder read is still running at the next    ``lane_back``
frame
a stream's phase is written twice in a block   ``back_phase``
=============================================  ====================================

Unit tests
----------

Run the unit tests from the repository root::

   tests/unit/back/run.sh [work folder]

The default work folder is ``build/unit_back``. The script builds the
testbenches with Verilator, compares the FFT and the back end with
``bivalve_model`` (``fft32``, ``rotation_coefficient``, ``rotate`` and
``requantize``) and ends with ``N passed, M failed``. It exits non-zero on any
failure, on a simulation error and on a missing result. The back end testbench
decodes ``table_start`` and ``v_first`` from its stimulus in the cycle of the
strobe and of the first point, so the strobe of a case below is the
``table_start`` cycle.

========================  ======================================================
Case                      Contents
========================  ======================================================
FFT                       64 frames (full-scale, zero, impulse, tone, random) in
                          groups on the 32-cycle grid, after drained gaps and
                          after 16 idle cycles with the pipeline full; each
                          frame's latency is checked against the table above
block 0                   first block after reset, load forced
blocks 1, 2               no load, two invalid streams, gains rewritten before
                          block 2, ``txf_ready`` low for 300 cycles in block 2
block 3                   load forced by a channel table write, shift 1, gain
                          writes in the cycle after the strobe and at stream
                          40, which only block 4 may use
block 4                   ``blk_param.load``, clamp flag, one invalid stream,
                          a gain write in the strobe cycle
block 5                   reset in the middle of a frame with frames in flight,
                          table rewritten from the first cycle after it
block 6                   load forced by the reset, shift 15, no-set flag
block 7                   no load, shift 0 from the strobe cycle,
                          expired flag, a table write while stream 50 enters
                          and shift 9 set then, which block 7 must not use
block 8                   load forced by that write, shift 9, a table write in
                          the strobe cycle, shift 2 from the cycle after it
block 9                   load forced by the strobe-cycle write, shift 2, cut short after
                          the X stream of slot 21, next block 16 cycles off the
                          grid
block 10                  ``blk_param.load``, clamp flag, shift 2, cut short
                          after slot 30 while shift 4 is taken for block 11,
                          next block on the grid
block 11                  ``blk_param.load``, no-set flag
tables                    ``tb_back_tables``: 200,000 cycles of random channel
                          and gain writes (a third of all cycles, often to
                          the same few entries and to the ignored addresses),
                          copies (one cycle in 20, so thousands of writes fall
                          in a copy cycle) and resets of 1 to 3 cycles,
                          compared in every cycle with the flip-flop tables
                          that the pages replace, entry by entry and at both
                          read registers
tables, planted           the same run with the copy-cycle write page of the
                          channel table, and then of the gain table, replaced
                          by the plain shadow page, each of which must fail
misuse                    off-grid frame start with points in flight, a block
                          start inside a frame, a block start over two queued
                          blocks, a stream repeated in one block, each of which
                          must be reported
========================  ======================================================

The rotator output Y of every sample is compared with the model before
requantization, because the requantizer hides most one-bit errors in Y. A frame
is compared word for word with its block number, slot and flags. Dropped frames
must equal the ``overflow_inc`` pulses, and the saturation pulses of each block
must equal the model's count. For the block interrupted by reset, the samples
and frames produced before the reset must be the first ones of the block.
A cut block drains while the next block enters, so the rotator samples and
saturation counts of blocks 9 to 11 are compared as one sequence, and their
frames by block number.

The tests do not reach FFT output saturation. They run on the RTL only, not
on the synthesized netlist, and not in Icarus, which cannot read the unpacked
array parameters of the generated tables.
