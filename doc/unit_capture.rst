Capture unit and SDRAM controller
=================================

The capture unit (``rtl/capture/capture.sv``) keeps a circular record of the
transmit frames of up to two lanes in the 64-bit SDR SDRAM. A collector in
dsp_clk (``capture_collect.sv``) turns every frame that a selected lane hands to
its transmit link into one 16-word capture record of :doc:`data_formats` and
places it in a record FIFO. The sys_clk side takes whole records from the FIFO
and writes each one as two bursts of eight 64-bit words through the SDRAM
controller (``sdram_ctrl.sv``). After a trigger and a programmable number of
further records the buffer is frozen, and you can read it back one word at a
time through the readback port that the control port uses.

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
reg_rdata, reg_ack     out  sys_clk   answer one cycle after the request, for 0x8010 to
                                      0x801F only
rd_req, rd_addr        in   sys_clk   readback request of one 64-bit word, one cycle
rd_valid, rd_data      out  sys_clk   readback answer, one cycle
sdram_ready            out  sys_clk   initialization done
sdram_*                out  sys_clk   SDRAM pins, every one from a register
sdram_dq_in            in   sys_clk   SDRAM data, taken into a register at every edge
=====================  ===  ========  ==================================================

A module parameter ``RECORD_BITS`` (21) sets the buffer to ``2**RECORD_BITS``
records. The testbench also builds the unit with 8 to reach the wrap in a short
run.

Records and their order
-----------------------

The collector has two channels. Channel 0 follows the lowest lane set in
CAPTURE_LANES and channel 1 the next one. A channel takes a frame from its first
word to its commit, pairs the 32-bit words into record words 1 to 14, and builds
word 0 from txf_block, the lane number, txf_slot and txf_flags. The flags port
carries frame bit 64 in its bit 0 (the transmit link reverses it in the same
way), so word 0 bits 23:16 hold txf_flags in reverse order. Word 15 is never
stored. It is read as zero.

A record slot is taken when a frame's first word arrives, so the records are
ordered by the start of their frames. When the two channels start a frame in the
same cycle, the lower lane gets the earlier slot. The lanes run in step, so a
block is stored as lane A slot 0, lane B slot 0, lane A slot 1 and so on.

After a reset or a change of CAPTURE_LANES, a channel waits for one commit of
its lane before it takes a frame, so a frame is never captured from its middle.
The selection crosses to dsp_clk through a two-flop synchronizer and is taken
only after it has read the same for two cycles. A channel changes lane only
between frames.

Record FIFO
~~~~~~~~~~~

The FIFO holds 32 record slots of 16 words in four DP16KD, each 1024 x 18 with
16 bits and 512 words used. They are written in dsp_clk and read in sys_clk
through their output registers, two cycles after the address, so the read data
leaves the RAM with a short clock-to-out. Word 15 is replaced by zero after the
output register. The dsp_clk side publishes the number of finished records as a 7-bit
Gray count that advances by one per record, and the sys_clk side returns the
number of records it has finished with in the same way. Counts cross through
two-flop synchronizers. The collector counts its free slots one cycle late and
keeps two slots in reserve for the allocations that the count has not yet seen,
so 30 records can wait in the FIFO. Each channel writes the RAM in every other
dsp_clk cycle through a two-entry queue, which needs a lane to deliver at most
one frame per 30 dsp_clk cycles. The lanes deliver one per 64.

A frame that finds no free slot is dropped whole. Such drops are counted in
dsp_clk, cross as a Gray count and are added to CAPTURE_DROPS while the capture
is armed. A record is therefore never written in part.

Capture sequence
----------------

=========  ====================================================================
State      Behaviour
=========  ====================================================================
idle       Records are taken from the FIFO and discarded. This is the state
           after a sys_clk reset.
armed      Arming sets the write index to record 0. Records are written from
           the first record whose channel slot is 0, so the capture starts at a
           block boundary. Records before it are written to index 0 and
           overwritten.
triggered  CAPTURE_TRIGGER holds the index of the first record of the newest
           block of which a record had been written when the trigger was
           accepted, or the write index if no record had been written yet. CAPTURE_POST
           is taken at the trigger, and that many further records are written.
frozen     Nothing is written. Records are discarded. Readback is allowed.
=========  ====================================================================

Records are written at consecutive indices, modulo the buffer size.
CAPTURE_END holds the index after the last record written, and CAPTURE_STATUS
bit 3 is set once the index has wrapped. The oldest record is therefore record
0 when bit 3 is clear and record CAPTURE_END when it is set, and the newest is
record CAPTURE_END - 1.

A record whose write is in progress at the trigger is counted in CAPTURE_POST.
With CAPTURE_POST = 0 the unit freezes at the trigger, after a write in
progress has finished. A CAPTURE_POST of ``2**RECORD_BITS`` or more overwrites
the trigger's own block. An arm while the SDRAM is not ready is ignored.

Readback
~~~~~~~~

You request one word by asserting rd_req for one cycle with its word address
(``16 * record + word``). Every request is answered by exactly one cycle of
rd_valid. Make the next request after rd_valid. A request made while one is
outstanding is ignored.

- While the buffer is frozen, the word is read from the SDRAM and rd_valid
  follows 14 sys_clk cycles after rd_req when the row is open, and up to 28
  cycles when a row must be opened or a refresh comes first. CAPTURE_STATUS
  bit 5 is cleared.
- Otherwise the request is refused. rd_valid follows one cycle after rd_req
  with zero data, and CAPTURE_STATUS bit 5 is set. The control port checks
  bit 2 before a readback and answers status 6 when the buffer is not frozen,
  and bit 5 shows afterwards whether a read was refused.

Reads use a burst of eight, of which one word is kept, and the next command
waits for the end of the burst. The testbench, which makes each request within
two cycles of the last answer, reads one word per 15.2 cycles (66 MB/s). This is
below the gigabit port's rate but takes only about 30 us for a 15-record
request.

Registers
---------

=======  ================  ====  ===============================================
Address  Name              Type  Meaning
=======  ================  ====  ===============================================
0x8010   CAPTURE_CONTROL   RW    bit 0 arm, bit 1 trigger (write 1, read 0), bit 2
                                 trigger_in enabled (reset 0)
0x8011   CAPTURE_LANES     RW    lane mask in bits 3:0 (reset 0x3). A write with
                                 more than two bits set is ignored.
0x8012   CAPTURE_POST      RW    records written after the trigger (reset 2**20)
0x8013   CAPTURE_STATUS    RO    bit 0 armed (armed or triggered), bit 1
                                 triggered (until the next arm), bit 2 frozen,
                                 bit 3 wrapped, bit 4 SDRAM ready, bit 5 the last
                                 readback request was refused
0x8014   CAPTURE_TRIGGER   RO    record index of the trigger
0x8015   CAPTURE_END       RO    record index after the last record written
0x8016   CAPTURE_DROPS     RC    records dropped while armed or triggered
=======  ================  ====  ===============================================

The other addresses of the block read zero and are acknowledged. A write to
CAPTURE_CONTROL with bits 0 and 1 both set arms and triggers at once, so the
trigger index is 0. The trigger pin counts only while CAPTURE_CONTROL bit 2 is
set. It is synchronized by two flops, and a rising edge that stays high for at
least three sys_clk cycles is seen once.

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
in bits 9:0. A record is 16 columns of one row, and a row holds 64 records, so
sequential records change row once in 64 records.

Commands
~~~~~~~~

After reset the controller holds NOP with CKE low, raises CKE halfway through
the 200 us wait, and then issues PRECHARGE ALL, eight AUTO REFRESH commands and
LOAD MODE REGISTER with 0x033 (burst of eight, sequential, CAS latency 3, burst
writes). sdram_ready rises when tMRD has passed after the mode command. Until
then the record FIFO is held in reset on both sides.

The controller keeps one row open. A record write uses the open row when it
matches and otherwise precharges and activates. The two WRITE commands of a
record are eight cycles apart, so a record occupies the data bus for 16 cycles.
Auto precharge is never used.

A refresh is due 900 cycles after the previous one and is issued before the
next record or read. The largest delay is one record write and the precharge,
about 30 cycles, so the interval stays below the 976 cycles (7.81 us) that the
SDRAM model enforces.

The issue stage runs three cycles ahead of the pins, which is the latency of the
record RAM and its output register. Commands, addresses and write data reach
the pins together. Read data is taken ``READ_CAPTURE`` cycles after the issue
of READ (default 5 + CAS latency = 8: three pipeline stages, the SDRAM's
sampling edge, the CAS latency and the input register). Any register that the
top level adds on the pins or on dq must be added to ``READ_CAPTURE``.

Bandwidth
~~~~~~~~~

Two lanes deliver 2 x 48 records per 35.84 us block, which is 2.679 million
records or 342.9 MB/s.

Within a row the controller takes 20 sys_clk cycles per record: 16 data cycles
and 4 cycles of handshake between the record FIFO and the controller. A row
change adds 6 cycles per 64 records (0.1 cycle per record), and a refresh takes
about 15 cycles of every 900 or more (1.7%). A record therefore costs about
20.4 cycles, or 163 ns, and the controller can write 6.1 million records or
784 MB/s. This is 78% of the SDRAM's 1 GB/s peak and 2.3 times what two lanes
need. The unit testbench measured 20.3 cycles per record while the SDRAM was the
bottleneck.

The 30 waiting records cover about 11 us of SDRAM stall at the two-lane rate,
far more than a refresh or a row change takes.

Clock crossings and resets
--------------------------

The record FIFO has its own reset on each side, made by ``reset_sync`` from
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
counts and the SDRAM pins. The held block numbers, the readback address and
data, the controller's request address and open row, and the RAM read data
have none, because each is read only behind a flag that a reset clears.

==========  ===================================================================
Reset       Effect
==========  ===================================================================
sys_clk     The registers return to their reset values, the capture returns to
            idle and a frozen buffer is no longer frozen. The controller drops
            CKE and initializes the SDRAM again, which takes 200 us. Refresh
            stops for that time, so the SDRAM contents are not kept. While the
            sys_clk side is in reset or initializing, the dsp_clk side accepts
            no record and the FIFO is empty on both sides. reg_ack, rd_valid
            and sdram_ready are low.
dsp_clk     The FIFO is emptied and records in it are lost. A record whose SDRAM
            write is in progress is finished but not counted, so the next record
            takes its index. The capture carries on with the frames that follow.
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
Arm against record write      The write in progress finishes but is not
                              counted, and its record stays in the FIFO for the
                              new capture.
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
refresh interval, bank states, interrupted bursts and the data bus direction.
It discards its contents when CKE falls.

The testbench drives four lanes in step with 48 frames per block and random
one-cycle gaps. Every record read back is compared word for word with the
frame it came from, and ``check_records.py`` compares each one again with the
capture record that the bit-exact model makes from the same transmit frame.

================================================  =============================
Case                                              Checks
================================================  =============================
first cycle after the sys_clk reset               register answer, reset values
lane mask with three bits, arm before ready       refused, ignored
readback before any capture                       refused, bit 5, zero data
lanes 0 and 1, register trigger, 2**8 and 2**21   start at a block, order,
records                                           trigger index, post length
lanes 1 and 2, pin trigger, wrapped buffer        wrap, order from CAPTURE_END
trigger while frozen                              ignored
re-arm, then readback                             refused
lanes 0 and 3 at four times the frame rate        drops counted, records whole,
                                                  gaps only where drops counted
sys_clk reset mid-capture                         ports idle, dsp side held
                                                  empty, access and readback in
                                                  the first cycle, new capture
CAPTURE_LANES from 0x3 to 0xC mid-capture         every record whole and correct,
                                                  all four lanes present
dsp_clk reset mid-capture                         every record whole and correct
Gray counts                                       one bit per writer cycle, never
                                                  backwards at the reader
SDRAM model with a 30 ns tRCD                     must fail, and does
================================================  =============================

The last run gave 79 passed and 0 failed, with 1223 and 229 records matching
the model. The full-size buffer is run through the first capture only. The top-level
testbench's capture scenario compares the records written through the top
level with the model. The timing at the pins and the phase of sdram_clk are
covered in the interface timing budgets, not here.

Capture depth
-------------

Two beams give 96 frames per 35.84 us, or 2,678,571 frames per second, each
with 112 bytes of samples. With one 128-byte record per frame the 256 MB
(268,435,456 bytes) hold 2**21 records, which is 0.783 s. Samples alone would
fill the memory in 0.895 s, so no format reaches 0.9 s exactly. To reach
0.87 s a frame may take at most 268,435,456 / (0.87 x 2,678,571) = 115.19
bytes, which leaves 3.19 bytes of header per frame. A frame's own fields
(block 32 bits, beam 2, slot 6, flags 8) take 6 bytes, so the block number has
to be shared by the frames of a record and each frame keeps a 2-byte entry.

The SDRAM is written in whole bursts of eight aligned words, and a frame is 14
words. Frames therefore pack without padding only four at a time (56 words,
seven bursts), and a shared header must be a whole number of bursts. The
smallest such record that keeps 2-byte entries is:

=============  ======  ==================================================
Words          Count   Content
=============  ======  ==================================================
0              1       block, frame count, mark
1 to 12        12      48 entries of beam, slot and flags, 16 bits each
13 to 15       3       zero
16 to 687      672     payload of 48 frames, 14 words each
=============  ======  ==================================================

A record is 5,504 bytes for 48 frames (114.67 bytes per frame). The memory
holds 48,770 such records, two per block of two beams, which is 24,385 blocks
or 0.874 s. This format is not built. It needs a writer that streams four
FIFO slots per request, pads a short last group, keeps the 48 entries until
the record closes and then writes the header, closes a record early when the
block changes or the capture stops, and counts records modulo 48,770. The
readback description and the top-level testbench's capture check assume one
16-word record per frame and change with it.

Limitations
-----------

- A CAPTURE_LANES write during a capture changes the lanes from the next frame
  of each channel, so one capture can hold records of both selections.
- The buffer holds 0.78 s of two beams, short of the specification's 0.9 s
  (see Capture depth).
- A readback delivers about 66 MB/s, below the rate of the gigabit port.
