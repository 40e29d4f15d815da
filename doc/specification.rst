Station fine-channelizer specification
======================================

The board sits after the beamformer of a low-frequency aperture-array station.
It receives four station beams, one on each of four receive links, splits every
coarse channel of every beam into fine channels, and sends the result on four
transmit links. A beam is processed by its own lane. A lane carries 96 streams
(48 coarse channels and two polarizations) through the whole-sample delay, the
8-tap 32-point polyphase filterbank, the passband correction and fringe
rotation, and the requantizer, and frames the 28 central fine channels of each
stream for its transmit link. One delay-model engine serves all four lanes.
The gigabit Ethernet port carries control requests, polynomial sets and
capture readback, and the capture unit keeps a circular record of up to two
beams of output in SDR SDRAM. The device is the LFE5U-85F in the CABGA756
package, speed grade 8.

This guide states what you see at the board's ports and registers in normal
operation and at every mode change. The formats and the arithmetic of the
signal chain are fixed in :doc:`data_formats`, and the units and their
internal interfaces in :doc:`microarchitecture`. Neither is repeated here. The
other chapters are:

==========================  ====================================================
Chapter                     Contents
==========================  ====================================================
:doc:`interface`            top-level ports, registers, and the outcome of
                            requests that meet on one resource
:doc:`control_protocol`     UDP requests, replay, boot epoch, watchdog
:doc:`clocks_and_resets`    clocks, crossings, and what each reset does
:doc:`golden_image`         flash layout, image switching, board supervisor
:doc:`filter_design`        prototype filter, assumed coarse filter, default
                            gain table
:doc:`pins_and_banks`       pin and bank plan
:doc:`floorplan`            block RAM and multiplier plan, and how to change
                            and check it
:doc:`protocol_models`      the Murphi models of the control messages and of
                            the engine and fringe pipeline
:doc:`design_review`        faults found in the plan and how each is covered
:doc:`operating_guide`      bring-up and operation from a host, image update,
                            status codes and counters
==========================  ====================================================

Rates and cycle budgets
-----------------------

Every rate follows from the coarse sample rate. The beamformer's channels are
800 MS/s / 1024 = 781.25 kHz wide and oversampled by 8/7, so a coarse stream
runs at 892.857 kHz and one coarse sample lasts 1.12 us. The budgets below are
derived from it.

==============================  ==============================================
Quantity                        Derivation and value
==============================  ==============================================
dsp_clk cycles per coarse       1.12 us x 100 MHz = 112, of which 96 carry one
sample (slot)                   sample of each stream
Fine block                      32 samples = 35.84 us = 3584 dsp_clk cycles
Filterbank work per block       96 streams x 32 points = 3072 cycles, leaving
                                512 of 3584
Receive link payload            96 x 16 bit x 892.857 kHz = 1.371 Gb/s of
                                5 pairs x 300 Mb/s = 1.5 Gb/s
Receive link slot               1.12 us x 150 MHz = 168 rx_clk cycles for a
                                165-word frame, so 3 idle words. A forwarded
                                clock 1% slow gives 166.3 cycles, still enough
Transmit link payload           96 x 28 x 16 bit / 35.84 us = 1.200 Gb/s of
                                3 pairs x 500 Mb/s = 1.5 Gb/s
Transmit link block             35.84 us x 125 MHz = 4480 tx_clk cycles, of
                                which 48 frames of 84 words and one idle word
                                each use 4080
Frame production                one frame (two streams) every 64 dsp_clk
                                cycles (0.64 us) while the block is computed
Frame transmission              85 tx_clk cycles (0.68 us) per frame
==============================  ==============================================

Alignment FIFO
~~~~~~~~~~~~~~

Each receive link writes good frames into an alignment FIFO of 16 frame slots
of 128 words (96 samples and the frame header), 2048 words of 18 bits in two
block RAMs. A frame with BSN n is written while the link carries it and is
read in timebase slot n. At auto-start the timebase is placed ALIGN_LATENCY (L)
samples behind the first locked link, so that link's FIFO holds about L + 1
frames. A frame needs one slot to arrive and must be complete, with its count
across the crossing, before its slot starts, so a link may lag the first
locked link by at most L - 2 samples. A link that is k samples ahead holds
L + k + 1 frames, so it may be at most 15 - L samples ahead. With the reset
value L = 8 a link may lag by 6 samples (6.7 us) or be 7 samples ahead. A frame that
arrives after its slot is dropped as stale (FRAMES_STALE), and a slot whose frame is
absent is written as zero with the invalid bit set. SLOTS_MISSING counts every
slot written with the invalid bit, whatever the cause: a missing or stale
frame, a source-invalid frame, a disabled lane, a lost link, or the wait to
rejoin.

Transmit FIFO
~~~~~~~~~~~~~

Each lane writes its frames into a transmit FIFO of 32 frame slots of 64 words
(56 samples and the frame header), 2048 words in two block RAMs. Frames are
produced every 0.64 us and sent every 0.68 us, so over the 48 frames of a
block the backlog grows by 48 x (1 - 0.64 / 0.68) = 2.8 frames, and at most
four frames wait at any time. The remaining slots absorb the crossing and any
start offset. The block's frames are sent within 4080 of the 4480 tx_clk
cycles, and the latency from block end to first frame is the same in every
lane, so the four links emit the same block within a few microseconds of each
other, far inside the 35.84 us that the downstream receiver buffers.

History and capture
~~~~~~~~~~~~~~~~~~~

Block m with delay 31 needs samples from 32m - 255 on, and it is read while
slots 32m + 32 to about 32m + 60 are written, so the history must hold 316
samples per stream. Ten banks of 32 (320 samples) are used.

Capture writes the transmit frames of the selected lanes into records of 688
64-bit words, each holding 48 frames of 14 words behind one 16-word header with
a 2-byte entry per frame (:doc:`data_formats`, Capture record). Two lanes write
2 x 48 frames, two records of 5504 bytes, every 35.84 us, which is 307.1 MB/s
or 2.46 Gb/s, 44% of the 5.6 Gb/s that the 64-bit 125 MHz SDRAM gives at 70%
efficiency. The 256 MB (2**28 bytes) hold 48,770 records, or 0.874 s of two
beams. The samples alone (300 MB/s for two beams) would fill them in 0.895 s,
so the requirement's "about 0.9 s" is reached within 3%, and the shortfall is
the shared header (:doc:`unit_capture`, Capture depth).

Timebase and block sequence number
----------------------------------

The timebase in the dsp_clk domain counts the BSN in coarse samples, 48 bits
wide, with a strobe every 112 cycles. Every lane pulls sample n of its streams
in slot n, so all lanes see their links on one schedule.

The timebase starts in one of two ways.

- With auto-start (TB_CONTROL bit 0, set at reset), the timebase is loaded as
  soon as a link is up with a frame waiting in its alignment FIFO, also after
  a dsp_clk reset that left the links locked. The loaded BSN is that link's
  BSN less ALIGN_LATENCY.
- The host writes LOAD_HI and LOAD_LO and sets TB_CONTROL bit 1. The BSN is
  loaded at the next slot start.

Both count in LOAD_COUNT. A dsp_clk reset stops the timebase, and it starts
again by auto-start or by a host load. Every load is treated like a polynomial
switch. The lanes set valid-from, the first block after the load takes the
absolute fringe phase, and a pending commit is judged again (see below). After
a load that is not on a block boundary the timebase counts slots, and the
lanes and the engine wait for the next block start. "The first block after a
load" is the block that starts there.

A load can cut short the block being computed. Block m is read during the
epoch that starts with the strobe of BSN 32 (m + 1), and the front end reads
stream s (s = 0 to 95) in the dsp_clk cycles 35 + 32 s to 66 + 32 s after that
strobe, so the read of a whole block ends in slot 27 of the epoch. Let the
load's strobe be the strobe of slot q of that epoch, which comes 112 q cycles
after the block-start strobe. The following rules then hold for block m.

- Every point read after the load's strobe is flagged, so a stream whose last
  point is read after it has its valid flag cleared. Streams 0 to n - 1, with
  n = floor((112 q - 34) / 32), are read before the load and are not changed
  by it. A load in slot 28 or later changes nothing.
- The read stops when the new timeline reaches a block start, at the strobe
  of slot q after a load onto a block boundary, or 32 - (b mod 32) slots after
  the load to BSN b. The stream being read then is read to its end, and no
  later stream is read. The streams read are therefore 0 to
  floor((112 p - 35) / 32), where p is the slot of that block start, and all
  96 when p is 28 or more.
- A channel slot is sent when its Y stream was read, and it is not sent
  otherwise. A cut block can therefore have fewer than 48 frames, and the
  frames of the next block follow it.
- Every frame that is sent is the frame of block m. Its samples are rotated
  with the gain table of block m and requantized with the shift of block m,
  and it carries the residual, block number and flags of block m, whether its
  streams were read before or after the load, and whether it leaves before or
  after the next block's strobe.
- The samples of a stream read after the load are those that block m would
  have had without the load. Up to the block start that stops the read, the
  new timeline writes only the bank in use at the load, and the slot of that
  block start goes to offset 0 of the next bank. Neither lies in the window
  of block m (:doc:`data_formats`, History and whole-sample delay).
- When p is odd, the last stream read starts 13 cycles before the block start
  and reaches the channel table in the cycle in which the table is copied for
  the next block. Its samples are not defined when a channel table write is
  copied at that block start.

For example, a load in slot 11 onto a block boundary lets streams 0 to 36
through untouched and cuts stream 37, whose valid flag is cleared. Slots 0 to
18 are sent, slot 18 without its Y valid flag, and slots 19 to 47 are not.
Frames, the SATURATIONS and TX_FRAMES counters and the model follow these
rules.

Valid-from and flagging
-----------------------

Each lane keeps a valid-from sample index. It is set to the loaded BSN at every
timebase load, and to the first sample of the next fine block when the lane
rejoins after a lost link. Block m of a stream is valid when all 256 samples
of its window are valid and the window starts no earlier than valid-from
(:doc:`data_formats`, Flagging). After a load on a block boundary you should
therefore expect up to eight flagged blocks (the window reaches 255 samples
back with delay 31). Frames are sent on time whether or not they are valid,
so the downstream receiver never waits.

A lost link or forwarded clock flags only that lane's streams. The lane
rejoins at the first block boundary after frame lock returns, without a reset
of anything else, and REJOINS counts it.

Lost link and rejoin
~~~~~~~~~~~~~~~~~~~~

A link is lost when its forwarded clock stops or its frame lock drops. When
the clock stops, the receive domain is reset and the alignment FIFO is held
empty, so the frames already waiting in it are dropped. The lane writes
invalid slots from the moment the loss is seen, not from the slot of the first
frame that was not sent, and LOCK_LOSSES counts one loss. The slot that is
being read when the loss is seen is written with the frame it started with,
but its later streams are read from the emptied buffer. Its samples are
therefore not reliable although their invalid bits are clear, and you should
not compare the samples of the blocks whose window holds it.

When the link sends again, the lane waits for link_up and then for the next
block start. It rejoins there and sets valid-from to the block's first sample.
Frames sent before frame lock returned are not stored, so the first slots of
the rejoined block can still be written as invalid. The figures come from the
receive link (:doc:`unit_links`).

=====================================  ========================================
Step                                   Time
=====================================  ========================================
Stopped clock seen as lost             33 dsp_clk cycles without a change of
                                       the divided clock, which is 0.33 to
                                       0.36 us after the last edge, about a
                                       third of a slot
Clock seen as present again            17 changes of the divided clock, about
                                       0.45 us
Frame lock on the saved taps           four good frames in a row. The frame in
                                       progress when the receive reset ends is
                                       lost, so link_up returns at the end of
                                       the fifth slot after the link starts
                                       sending again (about 5.6 us)
First frame stored                     the frame sent five slots after the
                                       link starts sending again, the first
                                       one to start after frame lock
Rejoin                                 the first block start after link_up
=====================================  ========================================

When the link starts sending again close to five slots before a block start,
link_up returns within a few cycles of that block start, and either that
block or the next one is the rejoin block. If frame lock cannot be held on the
saved taps, the trainer scans all taps again, which takes about 290 us.

Polynomial sets
---------------

A set holds a quintic delay polynomial (coefficients a0 to a5) for each beam
and one validity exponent V (:doc:`data_formats`, Delay model). The host
writes the set into the engine's shadow buffer (COEF_LO, COEF_HI and
VALIDITY), then writes SET_ID, COMMIT_BLOCK (M0) and COMMIT_CRC and writes
COMMAND = 1. The engine swaps the shadow and active buffers exactly when it
prepares block M0, at the start of epoch M0. The whole-sample delay, the
residual, the phase slope and the fringe phase of all 384 streams switch at
that block, and block M0 takes the absolute phase. ENGINE_STATUS bit 0 falls
and ACTIVE_ID and ACTIVE_BLOCK show the new set.

SET_ID, COMMIT_BLOCK and COMMIT_CRC are arguments of the next commit and can
be written at any time. The shadow buffer keeps the committed set after the
swap, so you must write all 49 shadow words before the next commit, and the
checksum refuses a commit of a partly written set.

Commit results
~~~~~~~~~~~~~~

The engine judges a commit in the order of this table, and the first row that
applies gives the result (ENGINE_STATUS bits 11:8).

====================================================  ======  ==================
Condition                                             Result  Counted in
====================================================  ======  ==================
SET_ID equals PENDING_ID while a set is pending       7       nothing
SET_ID equals ACTIVE_ID while a set is active         8       nothing
another set is pending                                3       COMMIT_REFUSED
COMMIT_CRC differs from the shadow set's checksum     4       CRC_REFUSED
M0 is not later than the block being prepared         2       LATE_COUNT
otherwise, accepted and pending                       1       nothing
====================================================  ======  ==================

"The block being prepared" is the epoch number held by the engine, which
advances at the strobe of each epoch's first slot. The late row applies when
M0 is not later than that number either when the engine takes the COMMAND or
at the decision.

The first three rows are judged as soon as the engine takes the COMMAND, and
the others wait for the checksum. Let COMMAND = 1 reach the engine
(``rb_valid`` at its bus port) in dsp_clk cycle t with ``tb_strobe`` low. The
commit is then decided in cycle t + 53. A decision never falls in the two
cycles that follow a cycle with ``tb_strobe`` high, and moves to the first
cycle after them. This gives the late boundary. Let S be the cycle in which
``tb_strobe`` is high with ``tb_bsn`` equal to 32 (e + 1), the first slot of
epoch e + 1. A commit with M0 = e + 1 whose COMMAND reaches the engine in
cycle S - 53 or earlier is not late, and one whose COMMAND reaches it in
cycle S - 52 or later is late (result 2). A checksum that starts while the
shadow buffer is still being cleared after a dsp_clk reset waits for the
clearing to end, and its decision comes later by that wait.

While a commit is being checked or a set is pending, writes to the shadow
buffer are refused and counted in WRITE_REFUSED. When the pending set takes
effect, the result becomes 5.

Cancel and timebase loads
~~~~~~~~~~~~~~~~~~~~~~~~~

COMMAND = 2 cancels a pending commit. The result is 6, CANCEL_COUNT counts it,
and the shadow buffer can be written again. With nothing pending the result
is 0 and nothing is counted.

A timebase load changes which block comes next, so a pending commit is judged
again at the load. A load is backward when the loaded BSN is not above the BSN
of the slot before the load, and forward otherwise. The two BSNs are compared
modulo 2**48, so the load is backward when ``(loaded - previous) mod 2**48`` is
0 or at least 2**47, and a load across the wrap of the BSN is judged as any
other. Let b be the first block that starts at or after the loaded BSN.

- A forward load keeps a pending commit whose M0 is not earlier than b and
  refuses any other pending commit. The result is 2 and LATE_COUNT counts it.
  A load onto the block start of M0 therefore lets the set take effect there
  (result 5, nothing counted).
- A backward load cancels a pending commit (result 6, counted in
  CANCEL_COUNT) and invalidates the active set, also when it goes back only
  one to four slots inside the block being written. Without this, a commit
  for a far block would lock out new sets for as long as the timebase needs
  to reach it, and the active set would be evaluated before its own M0.
  Frames carry the no-set flag until a new set takes effect with its absolute
  phase load.

Validity and expiry
~~~~~~~~~~~~~~~~~~~

A set is valid for 2**V blocks from M0. From block M0 + 2**V on, u stays at
its last value, tau stops changing and delta becomes zero, so the fringe phase
stops advancing. The beam's frames carry the expired flag with their valid
flags cleared, and EXPIRED_COUNT of the beam counts every such block, until a
new set takes effect with its absolute phase load. A beam with no set uses
tau = 0 and its frames carry the no-set flag. EXPIRED_COUNT and CLAMP_COUNT
count a block within the first 100 dsp_clk cycles of the epoch in which it is
prepared.

Delay and phase limits
~~~~~~~~~~~~~~~~~~~~~~

The whole-sample delay d is clamped to 0 to 31 samples and the residual r with
it, and the block is flagged (flag 66) and counted in CLAMP_COUNT of the beam.

Range and accuracy
~~~~~~~~~~~~~~~~~~

Each Horner step wraps to 40 bits (:doc:`data_formats`, Delay model). A set
gives a meaningful tau only when every partial sum s5, s4, s3, s2, s1 and tau
stays within -128 to +128 samples (-2**39 <= x < 2**39 in units of 2**-32
sample) for every u24 of the set's validity. The engine does not detect a
wrap, and the outputs of a set outside this range follow the wrapped Horner
steps.

When nothing wraps, the tau of the Horner steps differs from the exact value
of the polynomial at u = u24 / 2**24 by an error in (-5, 0] units of 2**-32
sample. Each of the five shifts rounds down by less than one unit, and
because 0 <= u < 1 an earlier error is not enlarged by the later steps.

Hosts written for release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 replaces the cubic sets of release 1.0 (33 words, a0 to a3) by the
quintic sets above. A host written for release 1.0 has its sets refused rather
than installed wrongly, and it sees these differences.

- A shadow set write (opcode 0x03) of 33 words is malformed. It is answered
  with status 3, counted in MALFORMED, and writes nothing.
- A set written over registers and committed with the checksum of its 33
  words does not match the checksum of the 49 shadow words and is refused
  with result 4 (CRC_REFUSED). As with any wrong checksum, a chance match of
  the two checksums (about one in 2**32) is not excluded.
- A host that keeps cubic models and writes them as 49-word sets with
  a4 = a5 = 0 gets the outputs of release 1.0 bit for bit for every accepted
  set.
- Release 1.0 decided a commit sooner, and its late boundary (Commit
  results) lay at S - 37 in place of S - 53. A commit for the next block whose
  COMMAND reaches the engine in cycles S - 52 to S - 37 was accepted by
  release 1.0 and is late in release 1.1.

A host can tell the two releases apart by POLY_ORDER, whose address is
unlisted in release 1.0 and reads 0 there.

Fringe phase
------------

The phase used for each stream and block, and its update, are defined in
:doc:`data_formats` (Fringe phase and rotation). A stream takes the absolute
phase ``P(tau35)`` instead of its stored phase in these cases:

- at block M0 of a new set,
- at the first block after a timebase load,
- at the first block that uses a changed channel table.

A write to CHANNEL goes to a shadow copy of the lane's channel table, and
CHANNEL reads back that copy. At every block start of the timebase the lane
copies the shadow to the table that the rotator uses. Block m is computed
during epoch m + 1 with the copy taken at the start of that epoch, so a write
that lands during epoch m applies from block m on, and every stream of the
lane takes the absolute phase in block m, whether or not its own entry
changed. No phase of block m - 1, which is being computed while the write
lands, depends on the new number, and this holds also when block m - 1 loads
the absolute phase for another reason. A write reaches the table one cycle
after its register bus request, so a request in the last cycle of an epoch
misses the copy at the following strobe and applies one block later. A write
applied at once would rotate the streams read after it with the stored phase
of the old channel number, which the engine and pipeline model shows to be
wrong (:doc:`protocol_models`).

Passband gain
-------------

The passband gain table at 0x0200 holds one unsigned 17-bit gain g_k with 16
fractional bits for each of the 28 kept fine channels, k = -14 first, common to
all lanes. It corrects the passband of the beamformer's coarse channelizer.
Its reset values come from the default table, which is computed for the
assumed coarse filter stated in :doc:`filter_design`. They are, k = -14
first: 92654, 70328, 65701, 65549, 65505, 65519, 65540, 65499, 65535, 65524,
65507, 65536, 65518, 65513, 65536, 65513, 65518, 65536, 65507, 65524, 65535,
65499, 65540, 65519, 65505, 65549, 65701 and 70328. A station whose coarse
filter differs writes its own table. A write takes effect at a block start
of the timebase, so every block uses one table. It first applies to the block
read after the first block strobe that comes at least two dsp_clk cycles after
the register bus delivers the write (:doc:`interface`, Requests that meet).

Requantizer
-----------

Each lane scales its rotated samples by the shift S in REQUANT_SHIFT (reset
value 4) and rounds half away from zero into 8 bits, as defined in
:doc:`data_formats`. A new S takes effect at a block start by the same rule
as the gains, so every block uses one shift. Every sample clamped in re or im
counts once in
SATURATIONS and sets flag 69 of its frame. A larger S lowers the level and the
saturation rate, and a smaller S keeps more of the low bits.

Capture
-------

- CAPTURE_LANES selects one or two lanes (at most two bits set). The frames
  are stored in records as defined in :doc:`data_formats` (Capture record).
- Arming (request 0x06 or CAPTURE_CONTROL bit 0) clears the capture status and
  starts writing at the next block boundary. Frames of the selected lanes are
  written in the order they are produced, into a circular buffer of records
  that spans the whole SDRAM (48,770 records).
- A trigger is a rising edge on trigger_in while enabled (CAPTURE_CONTROL bit
  2), or request 0x07. It is ignored unless the capture is armed and not yet
  triggered. The unit notes the index of the record that holds the first frame
  of the block in which the trigger arrived, writes CAPTURE_POST more frames and
  then freezes (:doc:`unit_capture`).
- A frozen buffer can be read back (request 0x08), in any order and as often as
  needed. A read while the capture is not frozen returns status 6.
- Arming again discards the frozen record and starts a new one.
- If the SDRAM falls behind, whole frames are dropped and counted in
  CAPTURE_DROPS. A frame is never written in part.

trigger_in is synchronized to sys_clk and must stay high for at least three
sys_clk cycles (24 ns).

Control, update and recovery
----------------------------

The host reaches every register, the polynomial sets, the capture buffer and
the primary image region of the flash through the UDP protocol in
:doc:`control_protocol`. Its replay record makes every request act at most
once across lost, repeated and reordered packets, a sys_clk reset and a
reconfiguration. The board is updated remotely by writing the primary image
and reloading, and a golden image with Ethernet access takes over whenever an
update fails to configure or hangs (:doc:`golden_image`).
