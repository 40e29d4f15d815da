Capture unit and SDRAM controller
=================================

The capture unit (``rtl/capture/capture.sv``) keeps a circular buffer of the
transmit frames of up to two lanes in the 64-bit SDR SDRAM. A collector in
dsp_clk (``capture_collect.sv``) turns every frame that a selected lane hands to
its transmit link into one 16-word frame slot and places it in a frame FIFO. The
sys_clk side takes whole frames from the FIFO and packs them into the 688-word
capture records of :doc:`data_formats`, 48 frames behind one header, through
the SDRAM controller (``sdram_ctrl.sv``). After a trigger and a programmable
number of further frames the buffer is frozen, and you can read it back one
word at a time through the readback port that the control port uses.

Ports
-----

=====================  ===  ========  ==================================================
Port                   Dir  Clock     Use
=====================  ===  ========  ==================================================
txf_valid[n],          in   dsp_clk   transmit FIFO write port of lane n, 28 words and a
txf_data[n],                          commit per frame, observed in parallel with the
txf_commit[n],                        transmit link (the capture unit never stalls it)
txf_block[n],
txf_slot[n],
txf_flags[n]
trigger_async          in   async     trigger_in pin
reg_valid, reg_write,  in   sys_clk   register request, one cycle
reg_addr, reg_wdata
reg_rdata, reg_ack     out  sys_clk   answer three cycles after the request, for 0x8010
                                      to 0x801F only
rd_req, rd_addr        in   sys_clk   readback request of one 64-bit word, one cycle
rd_valid, rd_data      out  sys_clk   readback answer, one cycle
sdram_ready            out  sys_clk   initialization done
sdram_*                out  sys_clk   SDRAM pins, every one from a register
sdram_dq_in            in   sys_clk   SDRAM data, taken into a register at every edge
=====================  ===  ========  ==================================================

A module parameter ``RECORDS`` (48,770) sets the number of records in the
buffer. The testbench also builds the unit with 8 to reach the wrap in a short
run.

Frames and their order
----------------------

The collector has two channels. Channel 0 follows the lowest lane set in
CAPTURE_LANES and channel 1 the next one. A channel takes a frame from its first
word to its commit, pairs the 32-bit words into slot words 1 to 14, and builds
word 0 from txf_block, the lane number, txf_slot and txf_flags (bits 63:32
block, 31:16 the record entry, 15:0 0x5A3C). The flags port carries frame bit 64
in its bit 0 (the transmit link reverses it in the same way), so the entry holds
txf_flags in reverse order. Word 15 is never stored.

A FIFO slot is taken when a frame's first word arrives, so the frames are
ordered by their start. When the two channels start a frame in the same cycle,
the lower lane gets the earlier slot. The lanes run in step, so a block is
stored as lane A slot 0, lane B slot 0, lane A slot 1 and so on, and with two
lanes a block fills two records (slots 0 to 23, then 24 to 47).

After a reset or a change of CAPTURE_LANES, a channel waits for one commit of
its lane before it takes a frame, so a frame is never captured from its middle.
The selection crosses to dsp_clk through a two-flop synchronizer and is taken
only after it has read the same for two cycles. A channel changes lane only
between frames.

Frame FIFO
~~~~~~~~~~

The FIFO holds 32 frame slots of 16 words in four DP16KD, each 1024 x 18 with
16 bits and 512 words used. They are written in dsp_clk and read in sys_clk
through their output registers, two cycles after the address, so the read data
leaves the RAM with a short clock-to-out. The dsp_clk side publishes the number
of finished frames as a 7-bit Gray count that advances by one per frame, and
the sys_clk side returns the number of frames it has finished with in the same
way. Counts cross through
two-flop synchronizers. The collector counts its free slots one cycle late and
keeps two slots in reserve for the allocations that the count has not yet seen,
so 30 frames can wait in the FIFO. Each channel writes the RAM in every other
dsp_clk cycle through a two-entry queue, which needs a lane to deliver at most
one frame per 30 dsp_clk cycles. The lanes deliver one per 64.

A frame that finds no free slot is dropped whole. Such drops are counted in
dsp_clk, cross as a Gray count and are added to CAPTURE_DROPS while the capture
is armed. A frame is therefore never written in part.

Record writer
~~~~~~~~~~~~~

The writer looks at the frame at the head of the FIFO through its word 0, which
arrives three cycles after the slot is addressed. It closes the open record
first when the record holds 48 frames or the frame belongs to another block.
Closing writes the 16 header words at the record's base. Then the 14 payload
words go to word 16 + 14 k of the record, k being the frame's place in it, and
the entry is kept in a register until the record closes. A record starts at
word 688 r, and the index r counts modulo ``RECORDS``.

The words of a record are written as one stream in whole aligned bursts of
eight. A payload's request starts with the words kept from the payload before
it, on an aligned word, and ends at its own last whole burst. The words that it
leaves over (its tail, never more than six because every payload starts on an
even word) are read from the frame slot into a small LUT RAM after the request,
and the next payload's request writes them first. The frame counts as written
once its tail is kept. Four payloads in turn need requests of 8, 16, 16 and 16
words and keep tails of 6, 4, 2 and 0 words, so a record of 48 frames closes
with no tail. A record that closes with a tail (at a block change or at the
freeze) writes it as a request of its own before the header, and the burst's
remaining beats are masked. These are the only masked beats in normal
operation.

==========  ==========================================================================
Writer      Action
==========  ==========================================================================
W_WAIT      wait for a frame at the head of the FIFO, or close the record at the freeze
W_LOOK      read word 0 of the frame and decide to pass it, write it or close the record
W_TAIL      write the tail of a record that closes early
W_HEADER    write the header of the record being closed
W_FRAME     write the kept tail and the payload's whole bursts
W_KEEP      read the payload's new tail into the LUT RAM, then count the frame
==========  ==========================================================================

Capture sequence
----------------

=========  ====================================================================
State      Behaviour
=========  ====================================================================
idle       Frames are taken from the FIFO and discarded. This is the state
           after a sys_clk reset.
armed      Arming sets the write index to record 0. Frames are written from
           the first frame whose channel slot is 0, so the capture starts at a
           block boundary. Frames before it are discarded.
triggered  CAPTURE_TRIGGER holds the index of the record that holds the first
           frame of the newest block of which a frame had been written when
           the trigger was accepted, or the write index if no frame had been
           written yet. CAPTURE_POST is taken at the trigger, and that many
           further frames are written. The open record is then closed.
frozen     Nothing is written. Frames are discarded. Readback is allowed.
=========  ====================================================================

Records are written at consecutive indices, modulo the buffer size.
CAPTURE_END holds the index after the last record written, and CAPTURE_STATUS
bit 3 is set once the index has wrapped. The oldest record is therefore record
0 when bit 3 is clear and record CAPTURE_END when it is set, and the newest is
record CAPTURE_END - 1.

A frame whose write is in progress at the trigger is counted in CAPTURE_POST.
With CAPTURE_POST = 0 the unit freezes at the trigger, after a write in
progress has finished and the open record is closed. A CAPTURE_POST of
48 x ``RECORDS`` or more overwrites the trigger's own block. An arm while the
SDRAM is not ready is ignored.

Readback
~~~~~~~~

You request one word by asserting rd_req for one cycle with its word address
(``688 * record + word``). The control port reads 16-word lines, so record r
is lines 43 r to 43 r + 42 (see :doc:`control_protocol`). Every request is
answered by exactly one cycle of rd_valid. Make the next request after
rd_valid. A request made while one is
outstanding is ignored.

- While the buffer is frozen, the word is read from the SDRAM and rd_valid
  follows 16 sys_clk cycles after rd_req when the row is open, and up to 30
  cycles when a row must be opened or a refresh comes first. CAPTURE_STATUS
  bit 5 is cleared.
- Otherwise the request is refused. rd_valid follows three cycles after rd_req
  with zero data, and CAPTURE_STATUS bit 5 is set. The control port checks
  bit 2 before a readback and answers status 6 when the buffer is not frozen,
  and bit 5 shows afterwards whether a read was refused.

Reads use a burst of eight, of which one word is kept, and the next command
waits for the end of the burst. The testbench, which makes each request within
two cycles of the last answer, reads one word per 17.2 cycles (58 MB/s). This is
below the gigabit port's rate, so a whole record takes about 95 us.

Registers
---------

=======  ================  ====  ===============================================
Address  Name              Type  Meaning
=======  ================  ====  ===============================================
0x8010   CAPTURE_CONTROL   RW    bit 0 arm, bit 1 trigger (write 1, read 0), bit 2
                                 trigger_in enabled (reset 0)
0x8011   CAPTURE_LANES     RW    lane mask in bits 3:0 (reset 0x3). A write with
                                 more than two bits set is ignored.
0x8012   CAPTURE_POST      RW    frames written after the trigger (reset 2**20)
0x8013   CAPTURE_STATUS    RO    bit 0 armed (armed or triggered), bit 1
                                 triggered (triggered or frozen), bit 2 frozen,
                                 bit 3 wrapped, bit 4 SDRAM ready, bit 5 the last
                                 readback request was refused (cleared by an
                                 accepted readback and by an arm)
0x8014   CAPTURE_TRIGGER   RO    record index of the trigger
0x8015   CAPTURE_END       RO    record index after the last record written
0x8016   CAPTURE_DROPS     RC    frames dropped while armed or triggered
=======  ================  ====  ===============================================

The other addresses of the block read zero and are acknowledged. A write to
CAPTURE_CONTROL with bits 0 and 1 both set arms and triggers at once, so the
trigger index is 0. The trigger pin counts only while CAPTURE_CONTROL bit 2 is
set. It is synchronized by two flops, and a rising edge that stays high for at
least three sys_clk cycles is seen once.

The register request is taken into flops as it arrives and decoded into
registered strobes in the next cycle, and the answer is registered in the cycle
after that, so reg_ack and reg_rdata follow three cycles after the request. A
write takes effect at the clock edge that raises its reg_ack. The master makes
one access at a time, so a read returns the value after every earlier write.
The readback request is registered in the same way and acts beside the decoded
register strobes, which adds two cycles to its answer. A register access and a
readback made in the same cycle therefore still act in the same cycle. At full
size the register master sits across the die from the unit, and these registers
leave only a plain route between two flops on that crossing.

SDRAM
-----

Geometry and timing
~~~~~~~~~~~~~~~~~~~

The memory is assumed to be four 512 Mbit x16 SDR parts side by side. A 256
Mbit x16 part gives only 128 MB at this width. Every figure in the table is an
assumption for a part of the -7 speed class at 125 MHz and must be checked
against the part that is fitted.

======================  ===========================  ==================
Parameter               Assumed value                Controller cycles
======================  ===========================  ==================
Banks, rows, columns    4, 8192 (13 bits), 1024
                        (10 bits)
tRCD                    20 ns                        3
tRP                     20 ns                        3
tRAS (min)              42 ns                        6
tRC                     60 ns                        8
tRFC                    70 ns                        9
tWR                     15 ns                        2
tMRD                    2 cycles                     2
tRRD                    14 ns                        met, one bank open
tREF                    64 ms for 8192 rows          900 after the last
                        (7.81 us per refresh)        refresh, plus the wait
CAS latency             3                            3
Power-up wait           100 us                       25,000 (200 us)
======================  ===========================  ==================

The word address (25 bits) is row in bits 24:12, bank in bits 11:10 and column
in bits 9:0. Records are not aligned to rows. A write crosses into the next
row (or bank) once every 1,024 words, about once per 73 frames.

Commands
~~~~~~~~

After reset the controller holds NOP with CKE low, raises CKE halfway through
the 200 us wait, and then issues PRECHARGE ALL, eight AUTO REFRESH commands and
LOAD MODE REGISTER with 0x033 (burst of eight, sequential, CAS latency 3, burst
writes). sdram_ready rises when tMRD has passed after the mode command. Until
then the frame FIFO is held in reset on both sides.

The controller keeps one row open. A write request names a start address and 1
to 16 words. The controller covers it with aligned bursts of eight, back to
back, and masks the beats outside the request with DQM. The record writer
sends aligned requests of whole bursts, so only a closing tail or a payload
after an unfinished frame has masked beats. A write uses the open row when it
matches and otherwise precharges and activates, also between two bursts of one
request when the second starts a new row. Auto precharge is never used.

The controller's request port (``sdram_ctrl``, all in sys_clk) is:

==============  ===  ===================================================================
Port            Dir  Use
==============  ===  ===================================================================
ready           out  initialization done, stays high until the next reset
wr_req          in   write request, held until wr_done. A request is taken only in a
                     cycle without wr_done
wr_addr         in   word address of the first word, held with wr_req
wr_length       in   1 to 16 words, held with wr_req
wr_done         out  one cycle, once the request's last burst is issued
ram_word        out  index (0 to wr_length - 1) of the word whose beat is being issued.
                     The word must be on ram_data exactly two cycles later
ram_data        in   write data, as above
rd_go           in   one-cycle read request
rd_addr         in   word address of the read, held until rd_done
rd_done         out  one cycle, with the word on rd_data
rd_data         out  read data, held until the next read
==============  ===  ===================================================================

A refresh that falls due goes first, then a waiting write, then a read. The
controller holds ram_word between beats and during masked beats.

A refresh is due 900 cycles after the previous one and is issued before the
next write or read. The largest delay is one payload write with a row change
and the precharge, about 50 cycles, so the interval stays below the 976 cycles
(7.81 us) that the SDRAM model enforces.

The issue stage runs three cycles ahead of the pins, which is the latency of the
record RAM and its output register. Commands, addresses and write data reach
the pins together. Read data is taken ``READ_CAPTURE`` cycles after the issue
of READ (default 5 + CAS latency = 8: three pipeline stages, the SDRAM's
sampling edge, the CAS latency and the input register), as derived in
:doc:`timing_budgets` for the SDRAM clock phase of the top level. Any register
that the top level adds on the pins or on dq must be added to ``READ_CAPTURE``.

Bandwidth
~~~~~~~~~

Two lanes deliver 2 x 48 frames per 35.84 us block, which is 2.679 million
frames or 342.9 MB/s of frames (300 MB/s of payload).

Four payloads take 56 data beats in four requests, and each request adds two
cycles in which the controller sees the request and compares the open row. The
SDRAM is therefore busy for 64 cycles per 56 beats (0.875). The header adds 16
beats in 18 cycles per record, a row change about 8 cycles per 1,024 words, and
a refresh with the activate after it about 15 cycles per 900. The efficiency
with refresh (data beats over the cycles in which the controller is busy or a
write request waits) is therefore about 0.85, against the 0.70 that the
specification assumes.

Reading a tail and looking at word 0 cost the writer about 5 and 6 cycles per
frame more, with the SDRAM idle. The unit testbench measured 29.1 cycles per
frame while the writer was the bottleneck, so the unit can write about 4.3
million frames per second, 1.6 times what two lanes need.

The 30 waiting frames cover about 11 us of SDRAM stall at the two-lane rate,
far more than a refresh or a row change takes.

Clock crossings and resets
--------------------------

The frame FIFO has its own reset on each side, made by ``reset_sync`` from
the dsp_clk reset, the sys_clk reset and the controller's not-ready state
together. Either side's reset empties both sides at once, and both leave reset
three cycles of their own clock after the last source has ended. The dsp_clk
reset reaches the sys_clk synchronizer through a dsp_clk flop next to it
(``fifo_clear``), so that crossing starts at a local register and not at the
long dsp_clk reset net. The flop releases one dsp_clk cycle after the reset,
and the sys_clk side counts its three cycles from there. The not-ready state is a sys_clk register
(``sys_hold``). Every other crossing of the unit starts at a register and ends
at the first flop of a synchronizer or at the record RAM, whose two ports are in
their own clocks.

Only control registers take a reset: modes, flags, counters, indices, FIFO
counts and the SDRAM pins. The held block numbers, the record entries, the
record and payload addresses, the register request fields and read data, the
readback address and data, the controller's
request address and open row, and the RAM read data have none, because each is
read only behind a flag or count that a reset clears.

==========  ===================================================================
Reset       Effect
==========  ===================================================================
sys_clk     The registers return to their reset values, the capture returns to
            idle with its record indices at zero, and a frozen buffer is no
            longer frozen, so its readback is refused and the SDRAM contents
            are not kept. The controller drops CKE and initializes the SDRAM
            again, which takes 200 us without refresh. While the sys_clk side
            is in reset or initializing, the dsp_clk side accepts no frame and
            the FIFO is empty on both sides. reg_ack, rd_valid and sdram_ready
            are low.
dsp_clk     The FIFO is emptied and frames in it are lost. A frame whose SDRAM
            write is in progress is finished but not counted, so the next frame
            takes its place in the record. This includes a frame whose tail is
            being read. No tail is then kept, and the next payload's request
            starts at the payload with the beats before it masked. The capture
            carries on with the frames that follow.
==========  ===================================================================

In the first sys_clk cycle after a reset ends, a register access is answered
with the reset values and a readback request is refused. Arming is possible once
CAPTURE_STATUS bit 4 is set.

Requests that meet
------------------

============================  ==================================================
Requests                      Outcome
============================  ==================================================
Trigger against readback      A readback needs a frozen buffer and a trigger is
                              ignored while frozen, so the two never overlap.
Arm against readback          A read accepted before the arm returns its data.
                              Every later read is refused.
Arm against frame write       The write in progress finishes but is not
                              counted, and its frame stays in the FIFO for the
                              new capture. An open record is dropped with its
                              kept tail.
Trigger against arm           A trigger counts from the cycle of the arm. In the
                              same cycle it gives trigger index 0.
Trigger pin against register  One trigger.
CAPTURE_LANES write against   A channel changes lane only between frames and
frame in progress             waits for the new lane's next commit.
CAPTURE_DROPS write against   The counter reads the new drops afterwards, so
drop                          none is lost.
============================  ==================================================

Verification
------------

``tests/unit/capture/run.sh`` lints the unit, builds the testbench in Verilator
with the behavioural SDRAM model of ``sim/sdram/``, and prints
``N passed, M failed``. The model checks the power-up wait, the initialization
order, the mode word, tRCD, tRP, tRAS, tRC, tRRD, tRFC, tWR and tMRD, the
refresh interval, bank states, interrupted bursts, the data bus direction and
tIS and tIH at its pins. It drives read data with tAC and tOH and the board
delays of :doc:`timing_budgets`, and the testbench clocks it 3.2 ns after
sys_clk, as the top level does. It discards its contents when CKE falls.

The testbench drives four lanes in step with 48 frames per block and random
one-cycle gaps. Every record read back is checked by header, entry and payload
against the frames it came from, and ``check_records.py`` compares each one
again with the record that the bit-exact model makes from the same transmit
frames.

================================================  =============================
Case                                              Checks
================================================  =============================
first cycle after the sys_clk reset               register answer, reset values
lane mask with three bits, arm before ready       refused, ignored
readback before any capture                       refused, bit 5, zero data
lanes 0 and 1, register trigger, 8 and 48,770     start at a block, order, full
records                                           records, trigger index, post
                                                  length, SDRAM efficiency at
                                                  least 0.70 while writing
lanes 1 and 2, pin trigger, wrapped buffer        wrap, order from CAPTURE_END
trigger while frozen                              ignored
re-arm, then readback                             refused
lanes 0 and 3 at four times the frame rate        drops counted, frames whole,
                                                  gaps only where drops counted
sys_clk reset mid-capture                         ports idle, dsp side held
                                                  empty, access and readback in
                                                  the first cycle, new capture
CAPTURE_LANES from 0x3 to 0xC mid-capture         every frame whole and correct,
                                                  all four lanes present
dsp_clk reset while a tail is read (W_KEEP)       every frame whole and correct,
                                                  the frame not counted and the
                                                  next payload restarted with
                                                  no tail kept
whole sequence                                    at least one tail written
                                                  ahead of a header
kept tail at every cycle                          ends at the next payload and
                                                  fits its memory (an assertion
                                                  in ``capture.sv``)
Gray counts                                       one bit per writer cycle, never
                                                  backwards at the reader
every frame taken                                 registered block compare equal
                                                  to the direct one
register accesses                                 no reg_ack before the third
                                                  cycle, then reg_ack
SDRAM model with a 30 ns tRCD                     must fail, and does
================================================  =============================

The last run gave 92 passed and 0 failed, with 37 and 5 records (1,560 and 229
frames) matching the model, an SDRAM efficiency of 0.846 in the first capture
(3,284 data beats in 3,883 busy cycles, and 2 masked beats at a closing tail)
and a measured 29.1 sys_clk cycles per frame at saturation. The full-size
buffer is run through the first capture only. The top-level testbench's capture
scenarios compare the records written through the top level with the model, and
read the trigger record back over Ethernet.

Capture depth
-------------

Two beams give 96 frames per 35.84 us, or 2,678,571 frames per second, each
with 112 bytes of samples. Samples alone would fill the 256 MB (268,435,456
bytes) in 0.895 s, so no format reaches 0.9 s exactly, and the specification's
"about 0.9 s" is taken as at least 0.87 s. That allows at most 268,435,456 /
(0.87 x 2,678,571) = 115.19 bytes per frame, which leaves 3.19 bytes of header
per frame. A frame's own fields (block 32 bits, beam 2, slot 6, flags 8) take 6
bytes, so the block number is shared by the frames of a record and each frame
keeps a 2-byte entry. The header is one aligned 16-word line, which holds 48
entries and word 0.

A record is 5,504 bytes for 48 frames (114.67 bytes per frame). The memory
holds 48,770 records (33,553,760 of its 33,554,432 words), two per block of two
beams, which is 24,385 blocks or 0.874 s. One 128-byte record per frame, as
before, gave 2**21 records or 0.783 s. A record closed early by a block change
or a stop holds fewer frames, so a capture with gaps in its frames is shorter.

Limitations
-----------

- A CAPTURE_LANES write during a capture changes the lanes from the next frame
  of each channel, so one capture can hold records of both selections.
- The buffer holds 0.874 s of two beams, 3% short of the specification's
  "about 0.9 s", which no format reaches (see Capture depth).
- A readback delivers about 58 MB/s, below the rate of the gigabit port.
