Timebase, delay engine and register fabric
==========================================

These units hold the board's sense of time and its control state. The
timebase counts coarse slots, the delay engine turns the host's polynomial sets
into per-block beam parameters, and the register fabric carries host accesses
from sys_clk into the dsp_clk register blocks. Every unit except the crossing
runs on dsp_clk.

===========================  ================================================
File                         Contents
===========================  ================================================
rtl/engine/timebase.sv       slot counter, auto-start, host load, global block
rtl/engine/delay_engine.sv   engine register block, shadow and active sets,
                             commit checks, Horner evaluation, beam parameters
rtl/control/reg_crossing.sv  sys_clk request port, dsp_clk bus master, address
                             decode
rtl/control/lane_regs.sv     one lane register block (parameter LANE)
rtl/control/gain_regs.sv     passband gain table, one instance for the board
===========================  ================================================

Timebase
--------

The timebase idles after reset. With auto-start set it starts two cycles
after the first link shows link_up and head_valid together, at
``head_bsn - ALIGN_LATENCY`` with the upper 16 BSN bits zero. When several
links qualify in the same cycle the lowest-numbered one is used. The second
cycle comes from the entry registers of link_up, head_valid and head_bsn,
which hold the lanes' FIFO status before any decode because the four lanes
sit across the die. The three are registered together, so the start BSN is
the one shown with head_valid. STATUS reads link_up from the same register,
one cycle late. A write of 1 to TB_CONTROL bit 1 loads LOAD_HI:LOAD_LO at the
next slot start, or in the next cycle when the timebase is idle, so you can
start it without a link.
Every load, automatic or by the host, raises tb_load with the strobe of the
loaded slot and increments LOAD_COUNT.

Soft resets
~~~~~~~~~~~

A write to SOFT_RESET (0x0010) with bit 2 to 5 set asserts rx_soft_rst[0..3],
and bit 6 asserts tx_soft_rst, each for 16 dsp_clk cycles. Bits 0 and 1 are
ignored. The top level takes rx_soft_rst[n] to the rx_arst input of link n and
ORs tx_soft_rst into the asynchronous input of the tx_clk reset synchronizer.
Each target domain releases its reset with its own synchronizer, so a receive
domain stays in reset for at least 24 rx_clk cycles and the transmit domain
for at least 20 tx_clk cycles.

The stretch counters carry no reset, so that a dsp_clk reset neither starts
nor cuts a soft reset. The receive counters start full at configuration and
count only once dsp_clk is out of reset. Every receive domain is therefore
held in reset from configuration until 16 cycles after dsp_clk first leaves
reset, which also clears the saved taps and the clock divider of the monitor.
A later dsp_clk reset leaves the receive domains alone.

Delay engine
------------

Set handling
~~~~~~~~~~~~

You write the 49 shadow words, then SET_ID, COMMIT_BLOCK and COMMIT_CRC in any
order, and write 1 to COMMAND. The engine checks an identical pending or
active identifier and a commit while pending at once, then fetches the 49
shadow words for the checksum, one per cycle. The commit is decided when the
checksum is known, at the latency that :doc:`specification` (Commit results)
gives. It is then refused for a wrong checksum or judged late, and otherwise
becomes pending with result 1. The decision waits out the cycle of a
registered strobe and the cycle after it, which keeps it apart from the
timebase events and gives the late test a settled epoch. The engine reports
itself busy on rb_busy from the cycle after a write reaches it until the write
has acted, and during the checksum of a commit. The crossing starts no request
while rb_busy is high, so the next access, a read of ENGINE_STATUS included,
already sees the decision. A commit is late when M0 is not later than the
epoch at the command or at the decision, or when the timebase has never run.

A pending set swaps in at the start of epoch M0, together with its
identifier and M0, and that block carries load. The shadow words keep their
values after the swap.

A timebase load is backward when its BSN is not above the BSN of the slot
before it, modulo 2**48 (the engine takes the 48-bit difference and tests it
for zero and for its top bit). A backward load cancels a pending commit (result 6, CANCEL_COUNT)
and drops the active set, so the beams carry noset until a new set takes
effect. A forward load keeps a pending commit whose M0 is not earlier than the
first block start at or after the loaded BSN, so a load onto the block start of
M0 swaps there, and refuses any other pending commit as late (result 2,
LATE_COUNT). The first block prepared after any load carries load.

Set storage
~~~~~~~~~~~

The shadow coefficients are held in LUT RAM, 24 words split into a 32-bit and
an 8-bit half because COEF_LO and COEF_HI are written separately. Word
4 b + i holds a0 to a3 of beam b, and word 16 + 2 b + i - 4 holds a4 and a5,
so a register offset selects its word with bit fields alone (offset bits 4:1,
and bit 6 for the upper coefficients). The active coefficients are held in two
banks of the same 24 words, interleaved as one 48-word LUT RAM per half
addressed by {word, bank}. This dense layout, rather than 32 words per bank,
keeps the pair of active banks at 48 words per half instead of 64, for which
the engine's LUT budget has little room. The checksum walks the words in
checksum order through a 24-entry table, looked up a cycle ahead of each
fetch. While it runs, each of the 48 coefficient halves that it fetches is
also written into the bank that is not active. The swap then only flips active_bank, so no
coefficient data moves at the block start. Shadow writes are refused from the
command until the swap or a cancel, so the copy equals the shadow at the swap.
A commit that is refused or cancelled leaves a partial copy in the inactive
bank, which is harmless because only a completed check can lead to a swap.

The RAM has no reset. After a reset a sweep writes zero into every shadow half
that the host has not written since, one word per cycle, and stalls in a cycle
with a shadow write from the bus. It covers the 24 words of each half and ends
24 cycles after the reset at the earliest. Until then a register read of a
half not yet written returns zero, and a checksum waits for the sweep to end.
A written flag per half, cleared by the reset, tells the sweep and the reads
which halves the host has written. Bus writes act as at any other time. The
active banks need no clearing, because nothing is taken from them before the
first swap. VALIDITY and the command arguments stay in flip-flops.

========================  ===================================================
Read port                 Use
========================  ===================================================
shadow                    register reads of offsets 0x00 to 0x1F and 0x40 to
                          0x4F, and the checksum fetch with its copy to the
                          inactive bank. The port follows the checksum while
                          it runs, because no request arrives while rb_busy
                          is high.
active, both banks        the coefficient added in each Horner step
========================  ===================================================

Evaluation schedule
~~~~~~~~~~~~~~~~~~~

Cycle 0 is the strobe that starts epoch e. The engine registers the strobe
with its epoch comparisons and acts on it in cycle 1.

========  ===============================================================
Cycle     Step
========  ===============================================================
1         swap or load rules, evaluation starts
2 to 28   elapsed blocks t for e and e + 1, expiry test, u24 shifted into
          place by one bit per cycle
34 to 81  48 Horner steps issued, one per cycle
87        last product added to its coefficient
90 to 96  d, r, clamp, tau35 and delta35 of beams 0 to 3, staged by 96
99        block marked prepared
2046      load strobe registered, eight copies
2047      output register loads, so the value is seen from cycle 2048
========  ===============================================================

Eight evaluations run interleaved: tau(e) and tau(e + 1) of each beam. Step i
(0 to 47) belongs to evaluation ``i mod 8`` and Horner step ``i div 8``, so
each evaluation issues every eight cycles, six times, and its previous step is
finished seven cycles after issue. Horner step 0 multiplies zero and adds a5,
so that a5 reaches the accumulator through the same adder as a4 to a0 and the
active set needs only one read port. Evaluating tau(e + 1) directly makes
delta35 exact without any carried state, which the testbench checks by
accumulating delta35 over every block and comparing it with tau35.

The 40-bit by 24-bit product uses six MULT18X18D. The multiplicand splits into
s[39:34] (signed), s[33:17] and s[16:0], and u24 into u[23:17] and u[16:0].
Each multiplier uses its own input and output registers (``mult_reg``)
behind the fabric operand registers, so the product comes two cycles after
them. The partial products are added with weights 2**0, 2**17, 2**34 and 2**51
over three register stages. Only product bits 63:24 are kept, because the Horner
step takes ``floor_shr(s * u24, 24)`` modulo 2**40.

The output register loads when a strobe registered in cycle 2046 (slot 18,
cycle 30) is high. It is decoded from the timebase and from the next value of
prepared, because cycle 30 of slot 18 is always followed by cycle 31 of the
same slot. Each beam has two copies of the strobe, one for block, d and r and
one for the other fields, which keeps every enable net near 72 flip-flops.

A timebase load that is not on a block boundary abandons the block in
preparation. The output keeps its last value until cycle 2048 of the first
whole epoch after the load, and the block field shows which block it is.

Register fabric
---------------

The crossing holds each sys_clk request in registers and passes it to dsp_clk
through four one-bit tags, in which the sys side offers the request, the dsp
side claims it, the sys side grants or withdraws it and the dsp side closes it
(:doc:`microarchitecture`, Register bus). Once a granted request finds the bus
idle and rb_busy low, the dsp side sets rb_addr, rb_write and rb_wdata, raises
one rb_valid pulse in the next cycle, and decides mapped or unmapped from the
address. The address, write flag and data therefore lead rb_valid by one cycle
and hold until the next request, so a slave can decode them into registers
before rb_valid arrives. Every slave sits behind two register slices
(rtl/control/reg_slice.sv) in both directions, because a lane's registers lie
up to half the die from the crossing, and the ORed read data is registered once
more, so the crossing collects it six cycles after rb_valid.
A slave still answers one cycle after it sees rb_valid. Addresses outside
0x0000 to 0x021B and 0x1000 to 0x13FF end with err.

The sys side offers a request only while it sees the dsp side out of reset
(through a two-flop synchronizer) and the previous request has been closed.
The dsp side claims an offer only when its bus is idle and rb_busy is low. The
2**14-cycle timeout counts from the request, so it covers the wait for the
previous close, a dsp_clk reset and a busy engine together. The sys side grants
a claim only while the access that made the offer still waits inside its
timeout and sees no dsp_clk reset, and a grant is never taken back. Every other
claim is withdrawn, and the dsp side closes it with err and no bus request. The
outcome at the sys_clk port in each case, a stopped dsp_clk included, is given
in :doc:`interface` (Requests that meet).

The tags, their synchronizers, the held request and the response carry no
reset, because a reset of one side must not look like a step of the other. The
dsp side clears its claim with its reset and refuses a grant that finds no live
claim, so a request that a dsp_clk reset meets never runs after it. A sys_clk
reset drops ack and abandons the access at the port. An offer that it leaves
open is withdrawn when claimed, or runs if it was already granted, and its
answer is discarded when it closes.

Each lane has its own lane_regs. The 0x18 offset holds TX_OVERFLOWS. Counters
saturate at 2**32 - 1, and a write in the same cycle as an increment leaves the
counter at 1, in the engine as in the lanes. Channel table writes appear on
chan_we for one cycle and are also kept for reads. The gain table sits in
gain_regs, one instance for the board, whose gain_we output goes to every lane.

The copies kept for reads are LUT RAM (48 x 9 per lane, 28 x 17 for the gains)
with one written flag per entry in flip-flops. An entry whose flag is clear
reads its reset value, which is 0 for CHANNEL and the generated default for
the gains, so a reset still restores both tables as seen from the bus. The
counters stay in flip-flops.

lane_regs and gain_regs decode the address and register their read data in
the cycle before rb_valid, so only rb_valid meets the registered decode in the
request cycle. A read therefore returns the counters and status inputs of the
cycle before the request. The nine increment pulses of a lane are registered
on entry to lane_regs, because they come from all over the lane, so a count
shows an event one cycle after its pulse. The rule for a clear that meets an
increment applies to the registered increment.

Reset
-----

Control state keeps the asynchronous dsp_clk reset: flags, the schedule,
counters, result, active_bank, the sweep, the written flags, and
every register that the host can read. Registers that only carry data have
none. These are the registered strobe BSN and its comparisons, the held bus
write, the command arguments copied for a commit, the epoch, the checksum
state, the evaluation pipeline, the active validity, identifier and M0, the
coefficient and table RAM, the chan_addr, chan_wdata, gain_addr and
gain_wdata outputs, the address decode and read data registers of lane_regs
and gain_regs, and rb_rdata of lane_regs. Each of them is either loaded before
its first use after a reset or read only behind a flag that the reset clears,
so the behaviour at the ports and registers is unchanged. rb_rdata of lane_regs
is zero after the first clock edge of a reset, because rb_valid is low in
every cycle of a reset, and the bus slice in front of the block clears its own
copy in the meantime. The timebase keeps every reset, because its registers
are counters, control state or host-readable. The one exception is the entry
register of head_bsn, which is only used together with head_valid.

Choices where the specification is silent
-----------------------------------------

* Engine register writes act one cycle after rb_valid, two when a timebase
  strobe falls in that cycle. The crossing never issues requests that close.
* VALIDITY keeps bits 4:0 and stores 24 for larger values. ALIGN_LATENCY is
  clamped to 2 to 12. LOAD_COUNT saturates and is not cleared by writes.
* COMMAND values other than 1 and 2 are ignored. A cancel with nothing
  pending leaves result 0.
* PENDING_ID reads 0 unless a set is pending, ACTIVE_ID and ACTIVE_BLOCK read
  0 unless one is active.
* CLAMP_COUNT and EXPIRED_COUNT count prepared blocks.
* rb_busy is a register that holds the next value of ``write_waiting or
  checking``.
* LANE_STATUS inputs must already be in dsp_clk.

Tests
-----

``tests/unit/engine/run.sh`` builds three Verilator testbenches, prints each
test as it runs and ends with a count of passed and failed tests. It first
writes vectors with the bit-exact model (``engine_vectors.py``), which
tb_engine replays block by block. tb_engine also compares every presented
block with its own Horner reference and checks commit, late, refusal,
checksum, cancel, swap at M0, forward and backward loads, both clamp limits,
expiry and the ordering of writes around a strobe. Its vectors hold seven
quintic sets and one cubic set given with four coefficients, and every block
of a set with a4 = a5 = 0 is also compared with the four-step evaluation of
release 1.0. partial_rewrite changes a few halves after a swap, twice, a4 and
a5 included, so that each new set differs from the active one only in part,
and reads the shadow back each time. The reset test reads and writes the
shadow during the sweep (0x014E and 0x014F included), reads all 49 words as
zero afterwards and commits a set of which only four halves were written since
the reset.

===================== =======================================================
Test                  Stimulus and check
===================== =======================================================
single_coefficient    each of a0 to a5 of each beam nonzero alone (24 sets),
                      every block compared, so that a swapped address or a
                      dropped coefficient fails
largest_coefficients  largest coefficients, and a set whose s4 wraps first at
                      u = 2**23 + 1
quintic_runs          random quintic sets over many blocks
expiry                a quintic set past its validity, tau held and delta35
                      zero
checksum_layout       a checksum over the address order, an a5 half changed
                      after the checksum, and the 33-word checksum of a
                      release 1.0 host, each refused with result 4 and counted
upper_registers       0x0140 to 0x014F read back with the high half
                      sign-extended, 16 writes refused while pending and one
                      during a checksum
late_boundary         COMMAND for M0 = e + 1 with rb_valid in cycle S - 53
                      (accepted) and S - 52 (late, LATE_COUNT + 1), and 53
                      busy cycles for a commit in mid-epoch
reset_during_checksum a reset while the checksum runs
load_across_wrap      a load from 1810 slots before the 48-bit wrap to block
                      4 after it and a load in the slot after BSN 2**48 - 1,
                      each of which must keep the pending and active sets,
                      and a load from block 10 to BSN 2**48 - 64, which must
                      cancel
version, poly_order,  VERSION 0x00010001, POLY_ORDER 5 with writes ignored,
unlisted_offsets      every unlisted engine offset reads zero
===================== =======================================================

busy_register compares rb_busy in every cycle with the state it stands for.

tb_crossing puts a register slice in front of each of its two slave models, as
the top level does. It stops dsp_clk, resets either side in mid-access,
accesses each side in its first cycle after reset, makes an access during a
dsp_clk reset that must run after it, holds the dsp side in reset past the
timeout, and holds rb_busy for 1 to 186 cycles with a request waiting. With the
rb_busy term removed from the crossing, the engine_busy test fails.
address_ahead counts the requests whose address, write flag or data changed
with rb_valid, and fails when rb_valid is driven from the take cycle.

Four tests place the stop of the clock or a reset at every point of an access,
and each fails if a write answered with err runs at any later time, or a write
answered without err runs other than once.

===================  ==========================================================
Test                 Stimulus
===================  ==========================================================
stop_during_write    dsp_clk stopped at 100 points of a write, from before the
                     offer to after the acknowledge. A write still held after
                     17,000 sys_clk cycles is ended by a dsp_clk reset or by
                     restarting the clock, in turn. Each outcome (answered,
                     timed out, held) must occur.
restart_at_timeout   dsp_clk stopped before a write and restarted at 48 points
                     from 200 ns before the timeout to 35 ns after it. Both
                     outcomes must occur.
stop_during_commit   a write that stands for COMMAND holds rb_busy for 40
                     cycles, and dsp_clk stops while the next write waits for
                     it. That write must time out and never run.
dsp_reset_pulse      a 1 ns dsp_clk reset pulse at 80 points of a write
===================  ==========================================================

In the last run tb_crossing made 1,721 checks with no failure. Of the 100
stopped writes 52 were answered in time, 12 timed out and 36 were held until
dsp_clk returned or was reset, 15 of the 48 writes around the timeout timed
out, and 48 of the 80 writes met by a reset pulse ended with err.

The unit testbenches drive rb_addr, rb_write and rb_wdata one cycle ahead of
rb_valid, as the crossing does. tb_lane_regs covers decode, counters, a clear
that meets an increment, the channel and gain tables and a reset in
mid-traffic, after which every entry must read its reset value except those
written since.

The last step is a four-state run in Icarus (``tb_fourstate.sv``). Icarus
cannot read the array parameters of the RTL, so the script first writes the
timebase, engine, lane and gain blocks as a generic Yosys netlist
(``fourstate_wrap.sv`` joins them), with the RAM kept as arrays that start
unknown. SYNTHESIS is undefined for this netlist, so the engine's multipliers
appear as generic registers and a product in place of the MULT18X18D
primitive. The run reads every register of the four blocks after a reset,
commits a set, resets again in mid-traffic and reads again. It fails if rb_rdata,
rb_busy, the timebase outputs, the beam parameters or the lane and gain
controls are ever unknown out of reset, or chan_addr, chan_wdata, gain_addr or
gain_wdata while their write strobe is high. With the sweep's read gating
removed from the engine, the run sees the unknown RAM word and fails.
