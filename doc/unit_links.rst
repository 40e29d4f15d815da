Receive and transmit links
==========================

Each lane has one receive link (``rtl/link/rx_link.sv``) and one transmit link
(``rtl/link/tx_link.sv``). The receive link turns the ten bits per rx_clk cycle
from the five IDDRX1F cells into checked frames in an alignment buffer that the
lane reads in dsp_clk. It also trains the five DELAYF taps on live traffic and
watches the forwarded clock. The transmit link takes finished frames from the
lane in dsp_clk, holds them in a frame buffer and sends them as 12-bit words in
tx_clk to the three ODDRX2F cells. The frame formats are those of the data
formats chapter. This chapter gives the behaviour you see at the ports and the
figures you need to verify it.

Receive link
------------

Word alignment
~~~~~~~~~~~~~~

Every pair carries the last bits of an idle word followed by the sync pattern
at each frame start, so each pair is aligned on its own. The deframer keeps the
last 16 bits of each pair and looks for the 10-bit pattern ``1011110000`` (one
idle symbol and the 8-bit sync) at both bit phases. A frame starts when all five
pairs have found the pattern within the last 7 bits (3.5 rx_clk cycles). Each
pair's delay into the common word stream is then set from the age of its own
match, and it stays fixed until the frame ends. The deframer therefore absorbs
the half-cycle offset that a DELAYF step can cause and a skew between pairs,
and realigns at every frame.

==========================================  ==================================
Property                                    Value
==========================================  ==================================
Largest spread of sync positions            7 bits, including the DELAYF setting
Idle words needed between frames            1
Frame length checked                        165 words
CRC                                         frame bits 40 to 1615
==========================================  ==================================

A frame is good when its CRC matches and its beam number equals the LANE
parameter. The beam number is frame bits 78 and 79 with bit 78 the most
significant, so a good frame for lane 2 has bit 78 set. ``head_flags[i]``
holds frame bit ``72 + i``, so ``head_flags[0]`` is the source invalid flag and
the beam number is ``{head_flags[6], head_flags[7]}``.

Note that a payload can mimic the sync pattern on one pair. This starts a frame
early only when that pair's match falls within the 7-bit window of the other
four pairs' real syncs, which needs a spread of more than 5 bits. Such a frame
fails its CRC and counts as one bad frame.

Tap training
~~~~~~~~~~~~

The beamformer sends without pause and has no return channel, so the receiver
finds the eye of each pair from the sync patterns of live traffic. Training
first returns every DELAYF to tap 0 with ``dly_loadn`` and then moves only
upwards, one ``dly_move`` pulse per tap with ``dly_direction`` low. The DELAYF
step is taken as 25 ps, which is an assumed figure and not a characterized
one. At that step the 127 taps cover about 3.2 ns, or 0.95 of the 3.33 ns bit
period.

The scan steps through the taps in the table below and collects a number of
sync events at each. An event is recorded when at least three of the five pairs
show the sync pattern within four cycles of each other, and each event lists
the pairs that took part. After an event the detector ignores matches for 140
cycles, so payload matches do not create events. A pair is good at a tap when
it took part in every event there and its ``dly_cflag`` stayed low. A tap that
runs into the timeout before its events are complete counts as bad for every
pair.

For each pair the trainer keeps the widest run of consecutive good taps. The
scan is accepted when every pair's run reaches the smallest accepted eye (14
taps, 350 ps at the assumed step), and each pair is then set to the middle of
its run. If any pair falls short the scan starts again from tap 0.

===========================================  ===============================
Training figure                              Value
===========================================  ===============================
Taps stepped                                 0 to 126 in steps of 2 (64 points)
Events per tap                               4
Tap timeout                                  880 rx_clk cycles
Smallest accepted eye                        8 points
Good frames in a row to confirm taps         4
Bad or missing frames before a new scan      8
Full training time                           about 290 us
Retry on the saved taps                      about 7 us
===========================================  ===============================

Frame lock and loss
~~~~~~~~~~~~~~~~~~~

After the taps are set, the trainer asserts ``frame_lock`` when enough good
frames arrive in a row. If too many frames are bad or missing first, it starts
a full scan. A frame is missing when no frame has started for 176 rx_clk
cycles, and every 168 cycles after that.

While locked, four consecutive bad or missing frames drop ``frame_lock``. The
trainer then loads the taps that held the last lock and confirms them in the
same way. Only if that fails does it scan again. The saved taps survive a lost
forwarded clock and are invalidated by ``rx_arst``.

No tap tracking runs while the link is locked, because the forwarded clock and
the data move together. A slow drift out of the eye shows up as bad frames,
then as a lock loss and a retry.

The frame verdict and the decisions that follow from it are registered at each
step, so that no rx_clk path has more than about four LUT levels. The last 8
CRC bits are compared in the cycle after the deframer's aligned word holds the
frame's last word, the verdict follows one cycle later, and the trainer
registers it once more before it acts. ``frame_lock`` in the receive domain
therefore rises or falls four rx_clk cycles after the last word of the deciding
frame is aligned. The frame start seen by the buffer and the missing-frame
timer is delayed by one cycle to match, so the spacing between the end of one
frame and the start of the next is the same as at the deframer's input.

Forwarded clock monitor
~~~~~~~~~~~~~~~~~~~~~~~

A 3-bit counter in rx_clk toggles its top bit every four cycles. The dsp_clk
side synchronizes this bit and declares the clock lost when it has not changed
for 33 dsp_clk cycles (0.33 us). It declares the clock present again after 17
changes with no such gap (about 0.45 us at 150 MHz). ``clock_present`` follows
this state and ``link_up`` is ``clock_present`` and ``frame_lock``.

Resets
~~~~~~

The receive domain reset is asserted asynchronously by ``rx_arst`` or by a lost
clock and is released on the fourth rx_clk edge after both are gone. Its
synchronizer (``rx_reset``) is followed by a relay stage and ends in two
copies, one for the deframer and one for the trainer and the status register.
The request comes from the clock monitor beside the lane, so the relay lets
the placer spread the way to the receive pins over two register stages. Each
stage is set asynchronously by the stage before it, so the reset still asserts
while rx_clk is stopped, and each copy drives only its own block. The clock
divider and the saved taps use a separate reset from ``rx_arst`` alone, so a
clock loss keeps the saved taps. ``rx_arst`` must therefore be asserted at
power-up as well as for a soft reset. Without it the divider never starts in a
four-state simulation and the monitor reports the clock as lost.

The alignment buffer is held empty on both sides while either the receive
domain or the dsp_clk domain is in reset, and ``head_valid`` is low during that
time. Both sides leave this state three cycles of their own clock after the
last reset falls. The dsp_clk reset enters the receive-side synchronizer
through a flop in dsp_clk next to it (``fifo_clear``, set by ``rst`` and
otherwise following the lost-clock flag), so the crossing starts at a local
register and not at the long dsp_clk reset net.

Only control registers take a reset: the FSM states, counters, slot counts,
pointers, valid flags and the tap settings. The data registers (the frame BSN
and flags held after the verdict, the header write register, the regrouped
sample, the sync phase, the event pair list, the saved taps and the RAM read
data) have none, because every consumer waits for the flag that marks them
valid. The saved taps are therefore invalidated by ``rx_arst`` rather than
cleared.

=====================  =====================================================
Reset                  Effect
=====================  =====================================================
``rx_arst``            Invalidates the saved taps, empties the buffer and drops
                       lock. Training then runs a full scan.
Lost forwarded clock   Resets the receive domain and empties the buffer.
                       When the clock is back the saved taps are tried first.
``rst`` (dsp_clk)      Empties the buffer on both sides and restarts the clock
                       monitor, so ``link_up`` is low for about 0.45 us.
                       Training and lock in the receive domain carry on.
=====================  =====================================================

Alignment buffer
~~~~~~~~~~~~~~~~

The buffer holds 16 frame slots of 128 16-bit samples in two DP16KD (2048 x 9,
one byte of each sample in each), with the BSN and flags of each slot in LUT
RAM. The samples are read in dsp_clk through the output register of the
DP16KD, so ``rd_sample`` comes from that register with a short clock-to-out.
A frame fills 96 words of its slot, and each frame written to a slot starts
32 words (modulo 128) below the one before it, so the first 32 samples of a
frame land in the words that the previous frame of the slot left unused.

Every frame that starts while ``frame_lock`` is set is written into the next
slot as it arrives. A slot is released when the lane takes its frame for
reading (``head_take``) or pops it unread, and the count of released slots
crosses to rx_clk in Gray code. At most 16 frames are held, so the next slot is
empty or holds the oldest frame. If that frame has not been released when the
new frame reaches its sample 32, the new frame is dropped and the held frame
is left intact. Otherwise the new frame overwrites the oldest one behind the
lane's read. Sample 32 is written at least five rx_clk cycles after the take
leaves dsp_clk, and the lane reads one word per dsp_clk cycle from one cycle
after that, faster than the 1.6 rx_clk cycles per sample of the writer. A frame
is therefore kept if it starts no more than about 35 dsp_clk cycles before the
lane takes the frame 16 places ahead of it. A simulation check reports any
sample written over a word of a held frame that the lane has not yet read.

A good frame publishes its slot by stepping a Gray-coded frame count by one.
The header is written to its LUT RAM from registers in the cycle
after the verdict, and the count steps on the same edge, so the frame becomes
visible one rx_clk cycle after its ``frame_good_inc`` toggle. A bad frame leaves the count alone and its slot is reused. The dsp_clk side reads the count
through a two-flop synchronizer, and a simulation check reports any step of the
synchronized count by more than one, or backwards, outside reset.

=================  =====================================================
Port               Behaviour
=================  =====================================================
``head_valid``     A published frame is at the head.
``head_bsn``       BSN of the head frame, valid while ``head_valid``.
``head_flags``     Flags of the head frame, bit i is frame bit 72 + i.
``rd_stream``      Stream index 0 to 95 to read from the head frame.
``rd_sample``      ``{re, im}`` of that stream, two dsp_clk cycles later.
``head_take``      Marks the start of the read of the head frame when
                   ``head_valid`` is high. The frame stays at the head and
                   readable until ``head_pop``.
``head_pop``       Releases the head frame when ``head_valid`` is high.
=================  =====================================================

The next frame, if any, is readable in the cycle after ``head_pop``. After
``head_take`` the head frame must be read in stream order, one stream per
cycle from the cycle after the take, because the next frame into its slot
follows the read.

Event pulses
~~~~~~~~~~~~

The pulses are one dsp_clk cycle long and feed the lane counters.

====================  =========================================================
Pulse                 Meaning
====================  =========================================================
``frame_good_inc``    A good frame arrived while ``frame_lock`` was set. This
                      includes a frame dropped for want of a slot.
``crc_error_inc``     A frame failed its CRC while ``frame_lock`` was set.
``lock_loss_inc``     ``link_up`` fell, by a lost clock or a lost frame lock.
====================  =========================================================

Transmit link
-------------

Writing frames
~~~~~~~~~~~~~~

The lane writes a frame as 28 ``txf_valid`` words (one fine channel each,
``{X re, X im, Y re, Y im}``, k = -14 first) and closes it with ``txf_commit``,
either with the 28th word or in a later cycle. ``txf_first`` marks the first
word, and ``txf_slot`` must be valid from that word to the commit. The header
inputs ``txf_block``, ``txf_slot`` and ``txf_flags`` are sampled with
``txf_commit``. ``txf_flags[i]`` is sent as frame bit ``64 + i``.
``txf_ready`` is high when at least one of the 32 frame slots is free. Start a
frame only while ``txf_ready`` is high. The slot then stays yours until the
commit. A frame started while ``txf_ready`` is low is dropped whole, and the
simulation check reports it, as it does a commit with other than 28 words.
Words before a first word are ignored, and so is a commit with no frame open.

After a reset of either side, the buffer takes no frame until a first word of
slot 0 arrives while ``txf_ready`` is high. The rest of a frame or of a block
that was in flight when the reset ended is dropped, so the link resumes with
a whole block. The lane still counts these frames in TX_FRAMES, and they are
not counted in TX_OVERFLOWS.

The buffer holds 32 frame slots of 32 words of 32 bits in two DP16KD (1024 x
18, one half-word of each word in each), with the header of each slot in LUT
RAM, and publishes each committed frame by one step of a Gray-coded count. The
framer reads a payload word through the output register of the DP16KD, two
tx_clk cycles after its address, and places it in a four-word prefetch queue. A simulation check in tx_clk reports any step of the
synchronized count by more than one, or backwards, outside reset.

Framer
~~~~~~

The framer sends idle words (0xAAA) until it sees a published frame. It then
sends 0xFFF, 0x000 and the 82 words that follow from the frame format, and at
least one idle word after the frame. Back-to-back frames take 85 tx_clk cycles
each, which is 4080 cycles for 48 frames. The CRC runs over the header and
payload as they enter the gearbox. The beam field is the LANE parameter.
``tx_word[4p+3:4p]`` goes to pair p, bit 4p+3 first.

A committed frame reaches the framer through a two-flop synchronizer and two
more registers, the decoded count and a frame-waiting flag. When the framer is
idle, the first word appears on ``tx_word`` 6 to 7 tx_clk cycles after the
dsp_clk edge that takes ``txf_commit`` (6.5 to 6.8 cycles in the testbench). The latency is the same for every lane to within
one tx_clk cycle.

A reset of either side empties the buffer, holds ``txf_ready`` low and sends
idle words. A frame in flight is cut short, so the downstream receiver sees it
fail its CRC. The dsp_clk reset reaches the tx_clk synchronizer of the buffer
through a local dsp_clk flop (``fifo_clear``), which follows ``rst`` one cycle
late on release. The framer's data registers (header, staged unit, CRC and the
shift buffer) take no reset. The shift buffer is cleared while the framer is
idle instead, because units are ORed into it below the held bits.

Verification
------------

The unit tests are in ``tests/unit/link``. Run them from the repository root:

::

   tests/unit/link/run.sh

The script lints both links with Verilator, writes the model frames with
``make_cases.py``, builds both testbenches with Icarus Verilog and runs six
simulations side by side. The 0 ppm faults half sets the time, 226 s beside a
load of 12 to 21 on 15 cores. Each simulation has a time-out of 1,500 s
(``LINK_TIMEOUT``), because Icarus covers only about 5 us of link time per
second in this testbench, and a release run loads the machine with place and
route at the same time. It ends with the line
``N passed, M failed``. Any ``ERROR`` line from a simulation check counts as a
failure, and so does a run that ends without its result line.

The receive testbench drives rx_bits from a behavioural model of the DDR
capture. Each pair has its own offset (0.30, 2.10, -1.55, 0.95 and -2.25 bit
periods, which covers a cycle of skew either way and half-cycle offsets), the
DELAYF stand-in delays it by its tap times 25 ps, and a sample within 0.12 bit
period of a transition takes either neighbouring bit at random. Frames are sent
once per 1.12 us of dsp_clk time, and idle words take up the difference.

=====================  ===============================================================
Run                    Content
=====================  ===============================================================
``tx``                 48 frames at the lane rate compared word for word with
                       ``bivalve_model.links``, 96 back-to-back frames that fill the
                       buffer, transmit reset and dsp reset mid-traffic with a frame
                       in the first cycle after each
``rx_0ppm``            Encoder compared with the model, training from reset, 300
                       frames, three CRC errors, a frame for another beam, four bad
                       frames in a row, a 5 us clock loss mid-frame (``+part=faults``)
``rx_0ppm_resets``     Training from reset, steady traffic, soft reset and dsp reset
                       mid-traffic (``+part=resets``)
``rx_plus200``         Clock 200 ppm fast with 3 ns of phase wander, training,
                       150 frames, clock loss and return, 100 frames
``rx_minus200``        The same with the clock 200 ppm slow
``rx_slow1pct``        The same with the clock 1% slow and no wander, so most gaps
                       are one idle word
=====================  ===============================================================

The three short runs end by stopping the reader until 16 frames are held and
three more good frames have arrived, and then check that those three are
dropped without a step of the frame count, that the 16 held frames read back
sample for sample in BSN order, and that the next 24 frames follow them intact.

The testbench does not model intersymbol interference, temperature drift of the
eye, or metastability in the synchronizers. The real DELAYF step and the
IDDRX1F bit order come from the top level's primitive models and are not used
here.
