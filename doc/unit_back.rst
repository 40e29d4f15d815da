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

Both tables are instances of ``paged_table``, which keeps the shadow and one
active table per bank in LUT RAM pages, one page more than there are banks,
each page in its own LUT RAM so that every page is read without the page in
the address. The channel table has one bank and two pages of 48 words of 9
bits. For every entry the module holds the page of its shadow value, the page
of each bank and a seeded flag per bank (copied since reset with a written
value). A copy points the bank at the entry's shadow page, so the bank then
holds a copy of the whole shadow, and sets the seeded flag where that page
differs from the bank's old one. A write goes to the lowest page that no bank
of the entry points at after the edge, so a write in the copy cycle misses
the copy. An entry that is not seeded reads as zero (the user's reset value),
and a reset drops the writes not yet copied. The module takes the copy and
the write into entry registers together, so both act one cycle after they
arrive and keep their order. The page choice is registered with the write,
and the page is written one cycle later. The chosen page was free, and only a
copy in the next cycle can point a bank at it, at the edge that writes it, so
no read sees the page before its data. The channel table is therefore copied
at the end of the cycle after ``table_start``. Every cycle both
pages and the entry's flags are read at the entering stream's
``v_stream[6:1]`` into registers, and the active page is picked into a second
register a cycle later, which ``back_phase`` takes at step 2. The value is
that of the table in the cycle of the frame's first point.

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

Gain writes go to a shadow table, which is copied two cycles after
``table_start`` (one in ``lane_back`` and one at the table's entry register)
into the gain bank of the next block (``!block_bank``). The
gain table is a ``paged_table`` with two banks, three LUT RAM pages of 28
words of 17 bits, and an entry that is not seeded reads as its
``GAIN_DEFAULT`` value. Every sample reads the bank that its frame carries,
as for the residual, so the frames of a block that a timebase load cut short
keep their gains while the next block's gains are copied, and a write after
that copy cannot reach either bank. The gain of a fine channel is read into a
register one cycle before the multipliers take it. A reset drops writes that
were not yet copied. The requantizer shift is taken at ``table_start`` into
one of two banks in the same way. The shift and the bank enables are
registered at ``table_start`` and written one cycle later, because
``block_bank`` changes only at a block's first point.

The critical dsp_clk path of the image ran from ``lane``'s
``gain_index_late[1]`` through the page flags of the addressed entry to the
write enable of a gain page. That register now drives only the table's entry
registers, and the flags and pages are written from registers beside them.
The copy is delayed with the writes, so the rule below is unchanged. The
first sample of a new block reaches the gain read at least 135 cycles after
``table_start`` (49 to its first point, 49 in the FFT, 34 in the reorder and 3
in the rotator), far beyond the copy two cycles after ``table_start`` and the
page write a cycle after that. The first point of a block reaches the channel
read 49 cycles after ``table_start``, against a copy one cycle after it.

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

A block that a timebase load cuts short keeps its gains and its shift, which
sit in its banks. The frames that it sends are given in :doc:`specification`
(Timebase and block sequence number).
``saturation_inc`` pulses once for every complex sample whose re or im was
limited.

Transmit frame port
-------------------

=================  ============================================================
Signal             Behaviour
=================  ============================================================
``txf_valid``      one word per cycle for the 28 fine channels of a slot, as
                   the Y stream leaves the requantizer
``txf_first``      with the first word of each frame
``txf_data``       ``{X re, X im, Y re, Y im}``, X re in bits 31:24
``txf_slot``       from the first word until the next frame's first word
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
the gains are copied into the bank of a frame  ``lane_back``, ``back_rotator``
that is queued or still ahead of the gain
read
a registered table write lands on a page that  ``paged_table``
a bank points at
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
                          grid, gains 2 and 13 written for block 10
block 10                  ``blk_param.load``, clamp flag, shift 2, cut short
                          after slot 30 while shift 4 is taken for block 11,
                          next block on the grid, gains 0 and 13 written for
                          block 11, and gain 13 written again while the last
                          frames drain after the strobe of block 11
block 11                  ``blk_param.load``, no-set flag
tables                    ``tb_back_tables``: 200,000 cycles of random channel
                          and gain writes (a third of all cycles, often to
                          the same few entries and to the ignored addresses),
                          copies into a random gain bank (one cycle in 20, so
                          thousands of writes fall in a copy cycle), gain
                          reads of a random bank and resets of 1 to 3 cycles,
                          compared in every cycle with flip-flop tables,
                          entry by entry in every bank and at both read
                          registers
tables, planted           the same run with the copy ignored in the page
                          choice of a write, and then with only the first
                          bank kept off the written page, each of which the
                          comparison must catch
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
frames by block number. A single gain bank would make the last frames of blocks
9 and 10 differ from the model.

The tests do not reach FFT output saturation. They run on the RTL only, not
on the synthesized netlist, and not in Icarus, which cannot read the unpacked
array parameters of the generated tables.
