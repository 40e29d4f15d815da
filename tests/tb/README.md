# Top-level testbench

The testbench drives the real board top level (`rtl/top/bivalve_top.sv`) at its
pins in Verilator, with the ECP5 primitive models of `sim/ecp5/`. It sends the
four receive links as DDR bit streams with their forwarded clocks, captures the
four transmit links, deframes every frame and compares it bit for bit with the
frames of the bit-exact model. Registers are reached through the `SIM_REGPORT`
four-phase handshake, or in the Ethernet scenarios through the control port.
The behavioural SDRAM model of `sim/sdram/` sits on the SDRAM pins and the RGMII
host model of `sim/rgmii/` on the Ethernet pins. `tb_top.sv` includes both,
because the run script compiles only the primitive models.

## Running

```
bash tests/tb/run_all.sh              # every scenario, eight at a time
bash tests/tb/run_all.sh normal drift # some scenarios
```

The script builds the testbench once with `flow/sources.f`, writes each
scenario's inputs with `tests/tb/scenarios.py`, runs the scenarios side by side
and ends with the line `N passed, M failed`. Each scenario prints its progress
and ends with a `PASS` or `FAIL` line that gives its counts. Outputs go to
`build/tb/<scenario>/` (`sim.log`, the model's vector files and the memory
images that the testbench reads). `TB_JOBS` sets the number of parallel runs,
`TB_BUILD` the output folder and `TB_DEFINES` extra Verilator defines. A
scenario takes about 25 s of simulation for 1 ms of board time, and the model
needs about 15 s to write its vectors. The run stops with an error at the time
limit that `scenarios.py` gives (`+time_limit_us`), 200 us after the end of its
register script.

## How a run works

Every link starts sending frames 340 coarse slots before the scenario's start,
which covers the tap training of the receivers (about 290 us). Frames go out
one per 1.12 us of station time, with idle words 0x2AA between them, and the
frame of BSN `start + l` is sent `align_latency` (8) slots before slot `l`. The
timebase auto-starts at frame lock, as on the board. Half a slot before slot 0
the testbench loads the scenario's start BSN through `LOAD_LO`, `LOAD_HI` and
`TB_CONTROL`, so the model's slot 0 and the board's agree to within one slot.
Because of this extra load, `LOAD_COUNT` is expected one higher than the
model's value.

Register writes of the model's scenario are made from the start of their slot,
in order. A polynomial set is written as its 49 shadow words in checksum order,
then `SET_ID`, `COMMIT_BLOCK`, `COMMIT_CRC` and `COMMAND`, and a cubic set is
written with zero a4 and a5. Register reads are compared with the model's
register values in the same slot. Engine counters are read after cycle 2048 of
a block, when the engine has prepared the block. `PENDING_ID` is compared only
while a set is pending, because its value without a pending set is not
specified. The engine reads include `POLY_ORDER`, which must read 5. The model
does not hold `VERSION`, so where a scenario reads it the testbench expects
0x00010001, the value of release 1.1.

Each received frame is matched to the model's expected list by block and
channel slot. The compare mask of the model decides what is compared.

| Mask | Check |
|---|---|
| A | all 84 words |
| H | block, beam, slot, a correct CRC, both valid flags clear (the window reaches before the start or a load) and the block flags |
| X | block, beam, slot and the block flags of a frame with a correct CRC. The frame may be missing or cut short, or its samples are not defined |

The block flags are the clamp, no-set and expired flags (frame bits 66 to 68).
The model defines them for every block except the first one computed after a
timebase load, for which its engine has prepared no parameters. `scenarios.py`
marks those frames, and the testbench skips their block flags. The valid flags
of an X frame and the saturation flag of H and X frames depend on samples that
the model does not follow, so they are not compared. Every scenario must
compare the block flags of at least one H or X frame. Frames captured in the
SDRAM are checked the same way in their record entries.

Frames of blocks before the first expected block and after the last are not
compared. An expected A or H frame that never arrives counts as missing.

A block that a tx_clk reset may cut is given in `scenarios.py` as a dropped
block, and bit 2 of its frames' mask is set. Such a frame may be missing, or
cut short with a bad CRC anywhere in it, but a frame that arrives with a good
CRC is compared as its A or H mask says, so a frame sent with samples that are
not its own fails. `scenarios.py` refuses a dropped block in which the model
leaves any frame under mask X.

A block that a timebase load cuts short follows the rules of the
specification (Timebase and block sequence number), which the model applies:
only the channel slots whose Y stream was read are in the expected list, the
valid flags of streams read after the load are cleared, and every frame keeps
the gains, shift and flags of its own block. Its frames are therefore compared
in full, and only a frame whose window the new timeline overwrote is an X
frame.

## Checks in every scenario

Two assertions run in every scenario. In dsp_clk, the synchronized count of
good frames of each alignment FIFO must move by at most one step per cycle,
and in rx_clk the synchronized read count likewise. A run in which a count
never moved fails, because the check did not run.

Every scenario also checks the output link alignment. The testbench notes the
time at which each transmit link begins the frames of a block (its first frame
with a good CRC whose block number differs from the frame before). For every
such start it finds the nearest start of the same block number on each other
link, and the largest difference must not exceed one fine block (35.84 us),
which is what the downstream receiver buffers. The run prints the largest skew
and the number of blocks seen on all four links, and fails if fewer than three
were, because the check then did not run. A block number that comes round
again after a backward load is matched to its nearest occurrence.

The board's heartbeat is scaled by 1/5000 through the top level's
`HEARTBEAT_CYCLES` parameter (2500 sys_clk cycles, 20 us instead of 100 ms), so
the supervisor's assumed 2 s without a watchdog edge becomes 400 us. Every
scenario records the edges of `watchdog_out` and fails if, from 100 us on, it
goes 400 us without one. The netlist smoke test keeps the full 100 ms and
prints that this check was not run there.

The testbench reads these internal signals by hierarchical name, and needs
them to keep their names: `dut.dsp_rst`, `dut.sys_rst`, `dut.tx_rst`,
`dut.lane_slice[n].rx.fifo_rst`, `rx_fifo_rst`, `rx_rst`, `write_seen`,
`read_seen`, `dut.sdram_dq_oe`, `dut.sys_soft_rst`, the dsp_clk bus
`dut.rb_valid`, `rb_write`, `rb_addr` and `rb_wdata`, the engine's own port
`dut.engine.rb_valid`, `rb_write` and `rb_addr`, and `dut.tb_strobe`,
`dut.tb_load` and `dut.tb_bsn`. The SDRAM model is told from
`dut.sdram_dq_oe` when the board drives dq, because a two-state simulator
cannot see a released bus at the pins.

## Scenarios

| Scenario | What it does |
|---|---|
| normal | all links present, one polynomial set committed, engine and lane registers and `VERSION` read back |
| stalls | missing frames, CRC errors and a source-invalid frame on several links |
| link_drop | link 2 loses clock and data mid-block and rejoins, the other lanes run on |
| drift | forwarded clocks at +200, -200, +120 and -170 ppm with 1.5 ns of phase wander |
| reset_rx | link 1 loses its clock for three slots, link 3 takes a soft reset (its frames are checked by structure only) |
| reset_tx | soft reset of the tx_clk domain while a block is being sent. The block in flight is a dropped block, so its frames may be missing, and those sent are compared with the model |
| reset_tx_repeat | `SOFT_RESET` = 0x40 eight times, 2 to 32 us apart (drawn with a fixed seed), while every frame is defined. Three of the resets fall inside a frame handoff of the lanes. The four blocks around the resets are dropped blocks, the two after them are compared in full |
| reset_tx_resume | `SOFT_RESET` = 0x40 once link 0 has sent slot 9 of block m (see below) |
| reset_dsp_net | request 0x0E with domain mask 0x2 over Ethernet in mid-traffic, with the transmit pins watched (see below). Frames are compared up to the reset and by structure after it, as in reset_dsp |
| reset_sys | the oscillator stops for 4 us, so sys_clk resets alone, and every frame is still compared |
| reset_dsp | the station reference stops for 4 us; a read of `ID` made during the reset must wait and return after it without error, later frames are checked by structure and must carry the no-set flag |
| capture | lanes 1 and 2 selected, armed at a mid-block slot, a `trigger_in` pulse while the pin is disabled must be ignored, then triggered by register with `CAPTURE_POST` 192, frozen; every frame of every record in the SDRAM model's memory is compared bit for bit with the model's entry and payload of the same transmit frame |
| capture_net | lanes 0 and 3, armed with `trigger_in` enabled and triggered by a 25 ns pulse on the pin in slot 14 of a block; the SDRAM is compared as in capture, then the 43 lines of the trigger record are read back over Ethernet (request 0x08, at most 8 lines a request) and compared with the model's frames and the SDRAM model's copy; arming again makes a readback answer status 6 |
| ref_loss | after a capture, the station reference stops for 360 us, longer than the 2**14-cycle register timeout (see below); after it the board is programmed again and its output is compared with a second model run |
| network_outage | the RGMII receive clock and data stop for 500 us, longer than the scaled supervisor time; `watchdog_out` must toggle at the heartbeat rate throughout and every frame is compared; the control port must answer afterwards |
| backward_load | set 1 active, set 2 pending for block B+1000; a host load 60 blocks back, off a block boundary, cancels it (result 6, `CANCEL_COUNT` 1) and invalidates set 1, so frames carry the no-set flag until set 3, committed on the reloaded timeline for block B-51, takes effect. The links keep their BSNs, so every slot on the reloaded timeline is missing and its samples are zero; blocks B-52 (no set) and B-51 (set 3) are compared in full. The alignment FIFOs keep the 16 frames after the load until the timebase reaches their BSNs, which the model does not follow, so the load goes back far enough that they never fall due. A forward load then puts the timebase back onto the links and valid frames are compared again |
| load_across_wrap | set 51 takes effect at block 2**43 - 58 and set 52 is pending for block 10 after the 48-bit wrap. A host load in the slot after BSN 2**48 - 1810 then goes to BSN 0x80, the start of block 4, which is a forward load. Both sets must stay, and set 52 must take effect at block 10 (see below). The links keep their BSNs, so every slot after the load is missing |
| load_after_wrap | the timebase runs through 2**48 - 1 to 0 in block 12 with set 51 active and set 52 pending for block 3, and a host load in the slot that would have had BSN 0 goes 5 slots forward. The checks of load_across_wrap apply, with M0 = 3 (see below) |
| gain_shift | gain entries 5 and 20 and the shift of lanes 2 and 0 are written in mid-block and in the last slot of an epoch; each must read back at once and take effect at the next block start, as the model does, so every frame is compared in full |
| cut_gain | gain entries 5 and 20 are written in slot 4 of the epoch that computes block B+9, then a host load in slot 10 goes 7 slots forward, so the new timeline reaches a block start while block B+9 is still being read. The 43 frames of B+9 that the specification lets through on each lane are compared in full, with the gains of their own block, and `scenarios.py` refuses to write the vectors unless the model cuts the block and compares all its frames in full. The new gains are compared from block B+18, the first whole window after the load |
| reg_timeout | commits for the next block are placed on both sides of the late boundary (see below). Then the station reference stops for 300 us. A write of gain entry 5 on the simulation port and a commit of set 7 over Ethernet each wait out the 2**14-cycle timeout. After the reset the board is programmed again, and its output and registers are compared with a second model run that never saw either access |
| boot_record_cut | the confirm entry of a primary image in its confirmation window is cut by an oscillator stop as its page program starts, the confirm is sent again, and two configurations must each find the confirmed entry (see below) |
| start_realign | blocks flagged until the window is full, then a host load 5 slots forward that passes a pending M0 |
| switch | a second set re-points every beam at one block |
| clamp | delays past both clamp limits, fixed and ramping |
| pending | writes and commits while pending, the same identifier, a wrong checksum, a late commit and a cancel |
| quintic | two quintic sets with V = 3 whose a4 and a5 terms step every beam's whole-sample delay at least three times and bend its phase. The first takes effect at block B+8, where the windows are first full, and the second at B+15. Every block from B+8 to B+22, the switch block included, must be compared in full on every lane. The shadow is read back while the second set is pending |
| quintic_load | a quintic set is pending for block B+13 when a host load moves the timebase 7 slots forward. It stays pending and takes effect at B+13 on the new timeline, and blocks B+12 and B+13 must be compared in full |
| ethernet | as normal, with every register step after the link check made through the control port, and a shadow write of the release 1.0 length (see below) |

After every reset the testbench reads `ID`, writes `ALIGN_LATENCY` and reads it
back, starting in the first register-port cycle after the reset ends.

### Transmit resets

Every tx_clk reset is followed by the accesses of the first cycle after the
reset. An assertion of the RTL (for example the transmit FIFO's "frame
committed with N words") stops the simulation, so such a run ends without a
result line and fails.

In `reset_tx_resume` block m is the block of link 0's slot 9 frame. After the
reset, the first frame with a good CRC on each link must be slot 0 of block
m + 1. A frame with a good CRC that ends later than 100 ns after `dut.tx_rst`
rises counts as sent after the reset, because the reset cuts the frame in
flight. A frame with a bad CRC that ends more than one frame time (672 ns)
plus 100 ns after the reset ends fails the run, and so does a link that sends
no good frame after the reset. Block m is a dropped block, and blocks m + 1
and m + 2 are compared in full.

### dsp_clk soft reset over Ethernet

`reset_dsp_net` watches the four transmit links from the request until 20 us
after `dut.dsp_rst` falls. Every edge of each forwarded clock must follow the
one before by one bit time (2 ns, within 0.5 ns), and `dut.tx_rst` must not
rise. From 64 ns after `dut.dsp_rst` rises until it falls, every pair must
send idle words, which on the pins is the forwarded clock's own bit on every
pair. The request must be answered with status 0, and the run fails when no
idle bit was checked on a link.

### Loss of the station reference

While the reference is stopped in `ref_loss`, the testbench reads `IP_ADDR` and
`CAPTURE_TRIGGER` over Ethernet, reads 8 records of the frozen buffer back
over Ethernet, and reads `CAPTURE_STATUS` on the simulation port. All must
succeed. A read of `ID` over Ethernet must then end with status 5, and a write
of 7 to `REQUANT_SHIFT` of lane 0 on the simulation port must end with
`sim_rb_err`, after which `RB_TIMEOUTS` must be nonzero. The run prints how
long each of the two accesses waited. After the reset, `REQUANT_SHIFT` must
read 4, its reset value, so the timed-out write never ran. No flash request is
made while the reference is stopped.

The board has then lost its channel tables, sets and timebase. The testbench
writes the channel tables again, loads the timebase on the links' own timeline
at a block start, and commits a new set. `scenarios.py` models this as a
second run of the model that starts at that BSN on the same link data (the
samples depend only on the seed, lane and BSN). Blocks up to the stop are
compared with the first run, the blocks between the stop and the restart by
structure only (valid flags clear, no-set flag set, slots in order, where a
block cut short by a load may end early), and every block from the restart
with the second run. As in the first run, `LOAD_COUNT` is expected one higher
than the second run's value, because the timebase auto-starts after the reset
before it is loaded.

### Register timeout

Every stop of dsp_clk on this board comes from the station reference, through
its PLL, whose loss of lock resets the dsp_clk domain. A register access can
therefore reach the 2**14-cycle timeout only while dsp_clk is stopped and in
reset, and `reg_timeout` places it there. The gain write must end with
`sim_rb_err` and the commit with status 5, each after at least 131.072 us.
Once the reset has ended, `RB_TIMEOUTS` must have risen by exactly 1 over the
stop and `RB_LATE_ACKS` not at all. The specification does not say whether an
access of the simulation port counts in `RB_TIMEOUTS`. The testbench expects
only the control port's request to count, which is what the board does. Gain
entry 5 and the engine counters are then read twice with the model's values
(the commit carries a wrong checksum, so a late execution would show in
`CRC_REFUSED`), and every frame from the restart is compared with the second
run. The run prints how long each access waited.

The scenario first places commits for the next block at the late boundary.
A commit for block e + 1 whose `COMMAND` reaches the engine's bus port 53
cycles or more before the block-start strobe of e + 1 must be accepted, and
one that arrives 52 cycles or fewer before it must be late. Each attempt writes
a new `SET_ID` and `COMMIT_BLOCK` on the simulation port. Six attempts, aimed
alternately at the last accepted and the first late cycle, send `COMMAND`
through the simulation port. dsp_clk, sys_clk and the port clock return to the
same phases every 4.12 us, so a write raised a whole number of these periods
earlier takes the same time to reach the engine. The testbench probes the port
clock edges 120 to 180 ns before the target cycle in this way with `SET_ID`
writes, and sends `COMMAND` on the edge that reaches nearest to the target on
its side of the boundary. From the port the crossing reaches only some of the
cycles of a block, and in this testbench it has not reached the cycle 53 before
the block start. Two more attempts therefore force `COMMAND` onto the engine's
bus port (`dut.engine.rb_valid`, `rb_write`, `rb_addr` and `rb_wdata`) in
exactly the cycles 53 and 52 before the start.

Every attempt is judged by the cycle that its `COMMAND` reached. In slot 3 of
the next epoch an accepted commit must show result 5 with its identifier and
block active, and a late one result 2, the active set unchanged and
`LATE_COUNT` one higher. The scenario fails unless the port attempts reached
an accepted and a late cycle within 3 cycles of the boundary, and the forced
ones reached exactly 53 and 52 cycles. These blocks are not compared with the
model, because the stop of the reference resets the engine before they matter.
Frames that the links finish before the PLL drops lock count as frames sent
before the stop.

### Timebase loads across the BSN wrap

The bit-exact model judges a timebase load by the same rule as the engine, so
a comparison with the model alone cannot show a load judged wrongly by both.
`load_across_wrap` and `load_after_wrap` therefore also read the engine
registers with the values that the specification (Cancel and timebase loads)
gives. `scenarios.py` states these values itself and writes them into the
register script as reads with their own expected value and mask, beside the
model's reads of the same slot. `ENGINE_STATUS` is compared in its result,
active and pending bits (mask 0xF03).

| Read | `ENGINE_STATUS` | `PENDING_ID` | `ACTIVE_ID` | `ACTIVE_BLOCK` | `CANCEL_COUNT` and `LATE_COUNT` |
|---|---|---|---|---|---|
| slot 22 of a block before the load | 0x103 | 52 | 51 | not read | 0 |
| slot 22 of the first block after the load | 0x103 | 52 | 51 | not read | 0 |
| slot 22 of block M0 | 0x502 | not read | 52 | M0 | 0 |

M0 is block 10 in `load_across_wrap` and block 3 in `load_after_wrap`. Every
frame of the blocks that the engine prepares after the load, blocks 4 to 11
and 1 to 5, must arrive with a good CRC and without the no-set flag, 48 on
each lane (`+set_from` and `+set_count`). `scenarios.py` refuses the vectors
unless the model lists those frames with their block flags compared. The
testbench prints the BSN before and after every load and fails unless one load
was taken in the slot after the BSN given by `+load_after` (2**48 - 1810 and
2**48 - 1).

In `load_across_wrap` the 53 writes of set 52 take about 14 slots on the
simulation port, and its shadow words are refused until set 51 has taken
effect. Set 52 is therefore committed in the block before the load, and the
run starts 68 blocks before the wrap so that whole blocks are compared in full
before the load.

### Boot record after a cut entry

In `boot_record_cut` the flash model starts with the boot record of an update
in sector 0 (with `+boot_record`): a confirmed image in slot 0, the first
erase in slot 1, the trial entry in slot 2 and the golden image's
configuration entry in slot 3 (epoch 13, entry number 23). The board
therefore configures as a primary image in its confirmation window, and its
configuration entry has epoch 14 and number 24.

The testbench sends request 0x0D and watches the flash pins. In the first
selection after a write enable, the first three command bits are zero only for
the page program (0x02), and at that clock edge the oscillator stops for 10 us.
The PLL runs on for up to 260 ns, so the selection ends inside the command or
its address and the program never starts. The run fails if no such selection
is seen within 2 ms, if the cut selection is not a prefix of 0x02 or reaches
its data, or if the flash model ran a program. The confirm is then sent again
unchanged (status 2) and as a new request (status 0), and the device is
configured twice in the manner of the reload cases.

After the confirm and after each configuration the testbench reads
`BOOT_EPOCH` and `BOOT_STATUS` over Ethernet and decodes both record sectors
from the flash model's memory. The current entry is the valid entry with the
highest entry number as a serial number. The run fails on an entry number
found in two slots, on a free slot between used slots of a sector, and on a
valid entry whose bytes 20 to 27 are not zero. Each current entry must have a
higher number than the one before it. The expected results are given below.

| Step | `BOOT_EPOCH` | `BOOT_STATUS` bits 3:0 | Current entry |
|---|---|---|---|
| before the confirm | 14 | 0x4 | epoch 14, flags 0, number 24 |
| after the confirm | 14 | 0x1 | epoch 14, confirmed |
| after the first configuration | 15 | 0x1 | epoch 15, confirmed |
| after the second configuration | 16 | 0x1 | epoch 16, confirmed |

Every current entry must carry the trial image's length (1,927,725) and
CRC-32 (0x5EC1A7B3). The flash model must count no protocol error after the
cut.

### Capture records

`capture.mem` gives every captured frame of the model with its record entry
and its 14 payload words, taken from the model's `frame_entry` and
`frame_payload`. Record r is expected at SDRAM word address 688 r, with up to
48 frames of one block. `check_capture` also checks that the record at the
trigger index starts with slot 0 of the block in which the trigger arrived (the
block that the lanes produce in the trigger's slot), and that the records from
the trigger index on hold between `CAPTURE_POST` and `CAPTURE_POST` + 95
frames, because the trigger index is the record of its block's first frame and
`CAPTURE_POST` frames follow the trigger itself. A readback over Ethernet
reads 16-word lines, at most 8 per request (256 payload words of two per 64-bit
word), from line 43 x `CAPTURE_TRIGGER`.

The capture scenario reads `CAPTURE_STATUS` before the arm (idle, SDRAM ready),
after it and after the trigger, then polls it each slot until the buffer is
frozen. It then checks the status (frozen, ready, not wrapped), `CAPTURE_DROPS`
(zero), that an unmapped sys_clk address (0x8030) ends with an error and that
LED 3 is lit. The frames of records 0 to `CAPTURE_END` - 1 must make whole
blocks, with the two lanes alternating by channel slot. A frame that the model
compares in full is compared in its entry and all 14 payload words, and one
compared by header in its beam and slot. At least 96 frames must be compared in
full, and the SDRAM model must report no timing violation. `scenarios.py`
writes the model's frames to `capture.mem`.

### Link lead and BSN wrap

These scenarios check the alignment FIFO at the lead limit of the
specification (Alignment FIFO) and the history across the wrap of the 48-bit
BSN (Data formats, History and whole-sample delay).

| Scenario | What it does |
|---|---|
| bsn_wrap | the links carry BSNs just below 2**32 and the start load writes 0xFFFF to `LOAD_HI`, so the timebase runs through 2**48 - 1 to 0 in block 9. A set with a constant whole-sample delay of 24 on every beam (a0 of 24.0, 23.7, 24.3 and 24.45) takes effect at block B+2. Blocks 2**43 - 1 and 0 to 8, whose windows reach across the wrap, must be valid and compared in full on every lane |
| link_lead | `ALIGN_LATENCY` 8, link 1 ahead of link 0 by 3.2, 4.2, 5.2 and 6.2 samples for 60 slots each |
| link_lead_11 | `ALIGN_LATENCY` 11, link 1 ahead by 2.2 and 3.2 samples for 60 slots each |
| link_lead_12 | `ALIGN_LATENCY` 12, link 1 ahead by 2.2 samples for 220 slots |

In the lead scenarios the timebase starts by auto-start on link 0, as on the
board. `ALIGN_LATENCY` (L) is written before any link locks, and link 1 sends
idle words for its first 40 slots, so links 0, 2 and 3 lock first and the
timebase picks link 0. Every link then sends the frame of BSN `start + l`
L + 1 slots before slot `l`, one slot earlier than in the other scenarios,
and link 1 sends it its lead earlier still. The load before slot 0 therefore
writes the BSN that the timebase already holds. The testbench checks that the
timebase started at link 0's head BSN less L with link 1 not yet locked, and
fails if the load moves it. Between two leads, link 1 moves ahead by 0.01
slot a frame, which leaves 1.3 idle words between its frames, as a forwarded
clock 1% slow does. No frame is skipped, so the model sees no event.

In the middle of eight slots of every lead, the step `OP_LINK_LEAD` (50)
counts the frames that each alignment FIFO holds (`write_seen - read_count` in
dsp_clk). Link 0 must hold L + 1, and link 1 k or k + 1 more at a lead of k
samples and a fraction. `CRC_ERRORS`, `SLOTS_MISSING`, `FRAMES_STALE`,
`LOCK_LOSSES` and `REJOINS` of every lane are read at the end of every lead,
and must read the model's values, which are zero. Every lead begins at slot 24
or later, where the windows of the blocks from B+8 on hold every slot, and
every frame of those blocks must be valid and compared in full.

A link entry's kind word carries in bits 31:8 an advance in ps, by which the
frame is sent ahead of its slot. `scenarios.py` refuses to write the vectors
unless the model compares every frame of the named blocks in full with both
valid flags set. For `bsn_wrap` it also computes each of those blocks again
from its window `w[i] = x_s[32m - d - 224 + i]`, taken from the link frames as
sent and written to a history far from any wrap, and refuses the vectors
unless the model's frames are the same. The testbench then fails unless it
compared all 48 frames of every named block in full on every lane
(`+full_from` and `+full_count`). These checks read `dut.link_up`,
`dut.head_bsn` and `dut.lane_slice[n].rx.read_count` besides the names listed
above.

Only link 1 leads, and it changes its lead gradually. A source whose BSN
jumps, the lead limit for L from 2 to 7 and the lag limit of L - 2 samples are
not placed here. `bsn_wrap` keeps one delay across the wrap, so a delay step
or a set that takes effect in the wrap block is not covered.

## Ethernet scenarios

With `+ethernet=1` the testbench makes the register writes and reads of the
script as UDP control requests through the RGMII host model, and only the link
check and the timebase start (`LOAD_LO`, `LOAD_HI` and `TB_CONTROL`) use the
simulation port. Writes and reads of
consecutive addresses in one slot go out as one request (0x02 or 0x01). A
polynomial set followed by its commit registers goes out as a shadow write
(0x03) and a commit (0x04), whose status must be 0. The `ethernet` scenario
also answers an ARP request and an ICMP echo, writes and reads `ALIGN_LATENCY`,
and reads `IP_ADDR` and `CAPTURE_STATUS` at slot 256, with the FCS and gap of
every frame from the board checked. Each request takes about 2 us, so reads of
a slot are made up to a few slots later than the model's, which the registers
compared here tolerate.

The 49 shadow writes of a set and the four commit registers after them, all in
one slot, go out as a shadow write (0x03) with the words in checksum order and a
commit (0x04). The commit registers alone go out as a commit. The shadow write
must answer status 0 and result 0, and every commit status 0.

The `ethernet` scenario also sends a shadow write of 33 words, the length of
release 1.0. It must be answered with status 3, and `MALFORMED` must have risen
by exactly one. The testbench reads back the 49 shadow words and the engine
registers, commits the shadow set with its 33-word checksum, which the model
refuses with result 4, and commits it again with the right checksum for block
B+14. The model never sees the refused write, so the shadow reads, both results
and the frames of B+14, which must be compared in full, show any word that the
write changed.

Requests are sent with a UDP checksum of zero unless a check asks for one.
The `ethernet` scenario then sends a read of `IP_ADDR` with a correct checksum
and one address byte changed afterwards. It must get no response within 40 us,
and `CHECKSUM_DROPPED` must have risen by exactly one when it is read next.
Reads with a correct checksum and with a zero checksum must both be answered
without a further drop. Every response to a control request, in every
scenario, must carry a nonzero UDP checksum that sums correctly with its
pseudo-header.

The request-building tasks (`build_ipv4`, `build_udp_header`, `put16`,
`put32`, `put_mac`, `put_udp_sum`, the sums and `got32`) come from
`sim/rgmii/udp_request.svh`, which the unit and system testbenches of the
control port and the flash programmer include as well. Each testbench keeps
its own short `build_request`, which adds its payload words.

## Soak run

```
make soak
```

builds the testbench with `TB_LONG`, which enlarges its link and frame
memories, into `build/soak/` and runs the `soak` scenario, which is not in the
CI list. It runs 520 blocks (about 18.6 ms of board time). Set 1 (V = 9) and
set 2, which takes over at block B+262, sweep the four beams' delays between
0.9 and 31.2 samples, so the whole-sample delay steps 97 times in all and the
fringe phase wraps thousands of times. Every frame and the engine counters are
compared with the model. The model needs several minutes to write the vectors before the
simulation starts. The last run is recorded in `runs/soak.md`.

## Murphi cases

The cases in `tests/cases/murphi_*.txt` run as scenarios of the same name
where the register port and the links can drive them.

| Case | Scenario |
|---|---|
| murphi_switch_bypass | switch with a 0.37 sample jump on channel 384, blocks M0 - 1 to M0 + 1 compared |
| murphi_engine_latch | every slot of the switch block compared |
| murphi_shadow_write_pending | as written |
| murphi_forward_load_late | the load goes 6 slots forward instead of 5 blocks, because the links keep their BSN and data would stop beyond the 8-slot alignment latency |
| murphi_channel_write_midblock | the write lands in slot 10 of the epoch and is used from the next block |
| murphi_channel_write_same_cycle | the register port cannot place a write in one dsp_clk cycle, so the write is forced onto lane 0's table port in the cycle of the block-start strobe, the shadow and active tables are checked, and the frames are compared |
| murphi_timebase_load_phase | the load goes 7 samples forward instead of 1000 blocks and 7 samples, for the same reason |
| murphi_commit_state_snapshot | the engine state is read after each command through the register port, the control-port responses are not checked |
| murphi_sysclk_reset_replay | set 1 is committed through the control port, then set 2 for a block 1000 blocks ahead. Once its COMMAND write has reached the engine and the response has started on the wire, `dut.sys_soft_rst` is forced for 128 ns. The retransmission must return status 0 with result 1 or status 2, a second retransmission the same, and COMMAND must reach the engine once. The engine counters and `PENDING_ID` are compared with the model afterwards |
| murphi_reload_reply_lost | a reload whose response is cut by a forced sys_clk reset must not act. Its retransmission gets the kept response and starts the reload, after which `watchdog_out` holds and no request is answered. A configuration, modelled by forcing the control port's reconfigure net with a sys_clk reset, must give the next epoch. A sys_clk soft reset whose response is cut must then happen exactly once over two retransmissions |
| murphi_reload_retransmit | a `LANE_CONTROL` write and a reload are sent before the configuration and sent again after it. Both must be refused with status 1, the register must have been written once and the epoch must stay |

## Known weaknesses

- Of the soft resets requested over Ethernet, only the dsp_clk reset
  (`reset_dsp_net`) and the sys_clk reset (`murphi_reload_reply_lost`) are
  driven at the top level. The receive and transmit domains are reset through
  `SOFT_RESET`. The capture is checked once per run, without a wrap and
  without a reset during the capture.
- The tx_clk resets are placed by time or after a frame of link 0, through the
  register port. Whether a reset ends inside a frame handoff of the lanes
  depends on the dsp_clk cycle, which the port does not place. The rule that
  a link resumes with slot 0 of the next block is checked only in
  `reset_tx_resume`, after one reset.
- The heartbeat is checked only at its scaled period. The hold of
  `watchdog_out` after a reload request is checked for three heartbeat periods
  in the two reload cases, and the hold after an unconfirmed primary image is
  not checked by these scenarios. The supervisor is not simulated.
- The block flags of the first block after each timebase load are not
  compared, because the model prepares no parameters for it.
- A dsp_clk that stops without a reset cannot be placed at the pins, because
  the PLL drops lock whenever the reference stops. The register crossing's
  behaviour in that case is not tested here.
- The output link alignment is measured where the testbench parses each frame,
  one bit time after the last bit, which is the same offset on every link.
- The gain and shift writes of `gain_shift` land far from a block strobe. The
  two-cycle margin of the rule at the strobe is not placed exactly.
- `ref_loss` covers one stop of the reference. An access whose request meets
  the start of the reset is not placed.
- A rejoin after a link loss is compared with the model only as far as the
  model's timing of the loss allows. The model applies a `down` event at the
  slot of the frame's BSN, while the link stops sending `align_latency` slots
  earlier.
- The testbench reads counters that change at frame arrival (`CRC_ERRORS`,
  `SLOTS_MISSING`) only when no event lies within eight slots of the read.
- Through the register port the late boundary is approached only as near as
  the crossing reaches. The exact boundary cycles are placed by forcing the
  engine's bus port, which bypasses the crossing. A stop of the reference
  between a `COMMAND` and its decision is not placed at the top level.
- A shadow write of another wrong length than 33 words is tested only in the
  control port unit testbench (50 words).
- A backward load across the 48-bit wrap is tested only in the engine unit
  testbench and the model tests. The loads across the wrap are made through
  the simulation port, and a pending M0 in the block of the wrap itself is not
  placed.
- A configuration is modelled by forcing the control port's reconfigure net
  with a sys_clk reset. Boot state that this net does not clear keeps its value
  across it, where a real configuration would start from the initial values.
  Only the cut of a confirm entry is placed at the top level.
