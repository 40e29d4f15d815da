# Rates of the full-length run

The `rates` scenario runs the board top level in Verilator for 400 fine blocks
with capture of lanes 0 and 2 armed from slot 133 and never triggered. Every
transmit frame is compared with the bit-exact model as in the other
scenarios, and a monitor built in with `TB_RATES`
(`tests/tb/rate_monitor.svh`) measures the rates that the specification
states. The run fails when a figure misses its bound or when the count behind
a figure never moved.

## Run

```
make rates
```

The target builds the testbench with `TB_LONG` and `TB_RATES` into
`build/rates/` and runs the scenario by name, outside CI. The recorded run was
made on commit f59503f with the working tree as it stood, which held
uncommitted RTL, model and testbench changes of other engineers (among them
`rtl/capture/sdram_ctrl.sv`, `rtl/lane/lane_back.sv` and
`rtl/lane/back_rotator.sv`). It took 19 min 52 s on a machine with a load
average of 20 to 45: 139 s to build, about 3 min for the model's vectors and
835 s of simulation.

## Measurement

The window runs from slot 256 to slot 12,736, which is 390 whole fine blocks
(13,977.6 us of board time) from block B+8, after the first set has taken
effect, to two blocks before the end. An event counts when the clock edge
that samples it falls inside the window. Every clock of the run is locked to
the station time in simulation, so the traffic repeats exactly every block and
a window of whole blocks holds a whole number of frames. Each rate is checked
against its target less one frame in the window (its resolution), because a
crossing's jitter can move one frame over either end.

| Figure | What is counted |
|---|---|
| Receive payload | 16 bits for every sample of each good frame (CRC and beam correct) at the deframer's `frame_done`, counted from its `sample_valid` since `frame_start` |
| Transmit payload | 896 bits (28 words of 32 bits) for every frame that the testbench deframed at the pins and matched with the model |
| Lane cycles per coarse sample | for each pipeline stage, the dsp_clk cycles with the stage's valid asserted in the window, divided by the window's 12,480 coarse samples. The lane uses the figure of its busiest stage |
| Capture write rate | 896 bits of payload for every frame that the record writer takes (`take_frame`). The rate with the record headers comes from the SDRAM data beats |
| SDRAM efficiency | data beats (dq driven with at least one byte unmasked) divided by the sys_clk cycles in which the controller is out of its idle state or holds a write request it has not finished. Precharges, refreshes and their waits count as busy cycles |
| Capture records | for every block whose first captured frame is handed to the transmit links inside the window (the last one excluded), 96 frames handed over, 96 written and two records closed with 48 frames each. `CAPTURE_DROPS` must stay zero and the capture must be armed in every sys_clk cycle of the window. At the end every record in the SDRAM model is walked for its mark, its 48 entries, its block number and the lane and slot order of its entries |

The lane stages are the history write of the slot writer (`write_enable` of
`lane_front`), the filter output (`v_valid`), the FFT output, the channel
select, the requantizer and the transmit FIFO write (`txf_valid`). The monitor
also counts the history writes between two slot strobes, which must be 96 and
fit into the 112 cycles.

## Results

| Figure | Measured | Target | Result |
|---|---|---|---|
| Receive payload, each of links 0 to 3 | 1.37143 Gb/s (12,480 good frames, none bad) | 1.37 of 1.5 Gb/s | met |
| Transmit payload, each of links 0 to 3 | 1.20000 Gb/s (18,720 frames) | 1.2 of 1.5 Gb/s | met |
| Lane cycles per coarse sample, each of lanes 0 to 3 | 96.00 (history write, filter and FFT 96.00, channel select and requantizer 84.00, transmit FIFO 42.00), 96 history writes in every slot | 112 | met |
| Capture payload write rate | 2.40000 Gb/s (37,440 frames), 2.45714 Gb/s with the headers | 2.4 Gb/s | met |
| SDRAM efficiency with refresh | 0.620 (536,640 data beats in 865,221 busy cycles, 1,926 refreshes) | 0.70 | **not met** |
| Capture records lost | none: 37,344 of 37,344 frames and 778 of 778 records of 389 blocks, no short record, no drop, armed throughout; 792 records in the SDRAM model, no fault | none | met |
| Frames compared with the model | 18,768 in full and 432 by header on each lane, none bad or missing | all | met |

Resolutions are 0.00011 Gb/s for the receive links and 0.00006 Gb/s for the
transmit links and the capture. The largest output link skew was 0 ns over
404 blocks.

```
tb: rates: receive link 0 payload 1.37143 Gb/s of 1.5 Gb/s (91.4%), target 1.37 Gb/s, resolution 0.00011 Gb/s
tb: rates: transmit link 0 payload 1.20000 Gb/s of 1.5 Gb/s (80.0%), target 1.20 Gb/s, resolution 0.00006 Gb/s
tb: rates: lane 0 uses 96.00 of 112 dsp_clk cycles per coarse sample (history write 96.00, filter output 96.00, FFT output 96.00, channel select 84.00, requantizer 84.00, transmit FIFO write 42.00), at most 96 history writes in one slot
tb: rates: capture payload write 2.40000 Gb/s of 8.0 Gb/s (30.0%), target 2.40 Gb/s, resolution 0.00006 Gb/s
tb: rates: SDRAM efficiency 0.6202 (536640 data beats in 865221 busy cycles of 1747200, 1926 refreshes), target 0.70
ERROR: SDRAM efficiency 0.6202 is below the 0.70 that the specification assumes
tb: rates: capture of 389 blocks, 37344 of 37344 frames and 778 of 778 records written, 0 short records, drops 0, 0 cycles not armed
tb: rates: 792 records in the SDRAM model from block 91e, 0 faults
FAIL rates: 0 bad frames, 0 missing frames, 0 register failures, 1 other errors
```

## SDRAM efficiency

The controller writes each 14-word payload in aligned bursts of eight and
masks the beats outside it. The payloads start at offsets 0, 6, 4 and 2
modulo 8 in turn and take two, three, three and two bursts, so a payload
occupies 20 beat cycles of which 6 carry no data, and the idle and decide
states add two cycles per request. That limits payload writes to 14 of 22
cycles (63.6%). The row changes and refreshes take it down to the measured
0.620, and the unmasked headers lift it slightly. Counted with the masked
beats as data, the efficiency is 0.880, and the bus carries data in 30.7% of
all sys_clk cycles. The unit testbench's 29.1 cycles per frame at saturation,
for 14.3 data beats per frame with the header, give about 49% once the record
writer's look at each frame is included.

An earlier run on the same commit also counted as busy the cycle in which the
controller returns `wr_done`, when it is already idle, and gave 0.594. The
busy condition was then set to the controller's own test for a new request
(`wr_req` and not `wr_done`), which gives 0.620. Every other figure was the
same in both runs.

The capture still writes its 2.457 Gb/s without a drop, so the miss does not
lose data in this run. It means that the specification's 5.6 Gb/s (70% of 8
Gb/s) is not what this controller gives. The miss is left open, because the
capture unit was not changed for this run. The payloads of a record are
contiguous in the SDRAM, so longer write requests would avoid most of the
masked beats. This was not tried.

## Rerun with whole-burst writes

The record writer (`rtl/capture/capture.sv`) now writes a record as one stream
of whole aligned bursts. A payload's request starts with the words kept from
the payload before it and ends at its own last whole burst. The words past that
burst (6, 4, 2 or 0 in turn) are read from the frame slot into a small LUT RAM
after the request, and the frame counts as written only then, so a dsp_clk
reset during that read leaves it uncounted as before. A record of 48 frames
ends on a burst boundary. A record that closes early writes its tail as a
request of its own before the header, and only there are beats masked. The
SDRAM controller, the record layout and the words at each address are
unchanged. The design is described in `doc/unit_capture.rst`.

The rerun was made with `make rates BUILD=<folder>` on commit 4d3e573 with the
working tree as it stood, which held uncommitted RTL changes of other engineers
in `rtl/common/mult_reg.sv`, `rtl/engine/delay_engine.sv` and four lane files.
It took 139 s to build and 1,030 s to simulate, and passed.

| Figure | Before (f59503f) | After | Target |
|---|---|---|---|
| SDRAM efficiency with refresh | 0.620 (536,640 beats in 865,221 busy cycles) | 0.845 (536,640 beats in 635,160 busy cycles) | 0.70 |
| Masked write beats in the window | not recorded (0.880 when counted as data) | 0 | |
| Refreshes in the window | 1,926 | 1,927 | |
| Capture payload write rate | 2.40000 Gb/s | 2.40000 Gb/s | 2.4 Gb/s |
| Records lost, SDRAM record walk | none, 792 records, no fault | none, 792 records, no fault | none |
| Receive, transmit, lane cycles | met | met, same figures | |
| Frames compared with the model | 75,072 in full, 1,728 by header | the same | all |

```
tb: rates: capture wrote 37440 frames, 536640 data beats (2.45714 Gb/s with the headers) and 0 masked beats
tb: rates: SDRAM efficiency 0.8449 (536640 data beats in 635160 busy cycles of 1747200, 1927 refreshes), target 0.70
tb: rates: capture of 389 blocks, 37344 of 37344 frames and 778 of 778 records written, 0 short records, drops 0, 0 cycles not armed
tb: rates: 792 records in the SDRAM model from block 91e, 0 faults
PASS rates: 75072 frames compared in full, 1728 by header, 37 register checks
```

The remaining overhead is two cycles per request (the request is seen, then the
open row is compared), which limits payload writes to 56 beats in 64 cycles
(0.875), and the refreshes with the activate after each. The data beats are the
same as before, so the bus carries data in 30.7% of all cycles as it did.

The unit testbench measures the same figure in its first capture and fails
below 0.70. It gave 0.846 there, and 0.622 with the old writer planted back in a
scratch copy. Out-of-context runs of the capture unit at 167 MHz
(`flow/ooc.sh capture 167`) gave these sys_clk figures after routing:

| Seed | Before | After |
|---|---|---|
| 1 | 169.4 MHz | 170.3 MHz |
| 2 | 154.4 MHz | 157.2 MHz |
| 3 | 159.2 MHz | 156.2 MHz |

Seeds 2 and 3 miss 167 MHz both before and after, on the existing path from
frame_count through the writer's decisions to the FIFO read count. The unit
grew from 2,718 to 2,926 LUTs and from 2,078 to 2,163 flip-flops. Earlier
versions that kept the tail in flip-flops reached 135 to 162 MHz on seed 1,
because ram_word then drove wide multiplexers across the unit, and in some of
them the header entries no longer mapped to LUT RAM. Full-size place and route
was not rerun.

## Faults planted

Two faults were planted in a scratch copy of the tree and run on a 14-block
version of the scenario (a 4-block window). The receive target raised to 1.39
Gb/s failed all four receive links (1.37143 Gb/s measured). A record writer
that passes over the frames of channel slot 7 failed the capture payload rate
(2.35 Gb/s), the per-block frame counts (94 of 96), the short-record count and
the walk of the SDRAM records. Neither fault was kept.

## Not measured

- The forwarded clocks run at 0 ppm and the 25 MHz oscillator is exact, so the
  capture side keeps a fixed phase to the blocks. On the board the oscillator
  is not locked to the station.
- The window holds no link error, reset or timebase load, so the rates while
  a link recovers are not measured. The shorter scenarios cover those cases
  for correctness only.
- The SDRAM controller is never saturated in this run. Its efficiency is
  taken over its busy cycles and is not a saturated throughput.
- The captured payloads are not compared with the model here. The `capture`
  and `capture_net` scenarios do that.
- Readback over Ethernet and the control traffic are not measured.
- The run is of the RTL, not of the synthesized netlist.

## Release run

The release run of commit ef45d60 (`runs/release-1.0.md`) ran `make rates` from a
clean clone and passed: 75,072 frames compared in full, every receive link at
1.37143 Gb/s, every transmit link at 1.20000 Gb/s, 96 of 112 dsp_clk cycles per
coarse sample in every lane, capture at 2.40000 Gb/s with 778 of 778 records and
no drop. The SDRAM efficiency fell from 0.845 to 0.797 (536,640 data beats in
673,494 busy cycles, 1,927 refreshes), still above 0.70. The capture writer's
request now reaches the controller from a register (commit ad917e7), which adds
one idle cycle to every request of the controller's busy time.
