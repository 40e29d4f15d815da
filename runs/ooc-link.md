# Out-of-context timing of the links

The receive link has two clocks, rx_clk at 150 MHz and dsp_clk at 100 MHz. The
transmit link has tx_clk at 125 MHz and dsp_clk. The first full-size place and
route took back more than a quarter of the out-of-context rx_clk figure (202 to
210 MHz out of context, 141.9 to 169.5 MHz in the device), so the links are now
held to 220 MHz in rx_clk and 180 MHz in tx_clk out of context, above the usual
200 MHz and 167 MHz. dsp_clk must reach 133 MHz. `flow/ooc.sh` takes one
frequency, so each link was run at its rx_clk or tx_clk target and the figures
for the other clock were read from `nextpnr.log`. The script exits with an error
whenever any clock misses that single target, so the figures below, not the
exit status, are the result.

```
flow/ooc.sh rx_link 220 build/fixrx/ooc_rx_link_s1 rtl/common/bv_pkg.sv rtl/common/reset_sync.sv \
  rtl/common/sync_bit.sv rtl/link/rx_deframer.sv rtl/link/rx_training.sv rtl/link/rx_link.sv --seed 1
flow/ooc.sh tx_link 180 build/fixrx/ooc_tx_link_s1 rtl/common/bv_pkg.sv rtl/common/reset_sync.sv \
  rtl/common/sync_bit.sv rtl/link/tx_link.sv --seed 1
```

LFE5U-85F, CABGA756, speed grade 8, seeds 1 to 3. Figures are in MHz.

| Seed | rx_clk before | rx_clk after | dsp_clk (rx) after | tx_clk before | tx_clk after | dsp_clk (tx) after |
|---|---|---|---|---|---|---|
| 1 | 210.79 | 248.94 | 184.77 | 173.94 | 174.28 | 173.91 |
| 2 | 204.29 | 247.10 | 189.32 | 171.44 | 169.29 | 177.12 |
| 3 | 202.14 | 261.23 | 180.51 | 174.37 | 174.03 | 193.57 |

rx_clk meets 220 MHz on every seed. dsp_clk meets 133 MHz in both links. tx_clk
meets the usual 167 MHz but misses 180 MHz on every seed, for the reason given
below. The earlier seed 4 of tx_link (164.42 MHz) now gives 173.94 MHz.

| Resource (seed 1) | rx_link before | rx_link after | tx_link before | tx_link after |
|---|---|---|---|---|
| LUT4 | 1033 | 976 | 573 | 591 |
| CCU2C | 156 | 149 | 33 | 35 |
| TRELLIS_COMB (nextpnr) | 1587 | 1500 | 873 | 899 |
| TRELLIS_FF | 826 | 960 | 328 | 341 |
| TRELLIS_DPR16X4 (header LUT RAM) | 10 | 10 | 32 | 32 |
| DP16KD | 2 | 2 | 2 | 2 |
| MULT18X18D | 0 | 0 | 0 | 0 |

Each link still maps its frame buffer to exactly two DP16KD and its per-slot
headers to distributed RAM.

## Receive link

In the device the worst rx_clk paths ran about ten LUT levels from the
deframer's CRC match through the frame verdict and the frame-lock state into
the enables of the trainer's registers and the claim of a buffer slot. Out of
context the same cone was six levels deep. It is now cut at four places, and
the synthesized rx_link netlist has no rx_clk path deeper than four LUT levels
(counted from register or RAM output to register or RAM input, a carry chain
counting as one level):

- The received CRC is compared with the computed one in four registered parts
  and a registered low byte, and the verdict is formed a cycle later. The word's
  share of each CRC step is registered ahead of the step, so the CRC runs one
  cycle behind the word.
- The trainer registers the frame verdict, the sync events and `dly_cflag` at
  its inputs. The missing-frame flag, the point timeout, the run comparisons,
  the eye check and the centre taps are kept in registers, with a one-cycle
  SETTLE state before PICK and an ARRIVE state after the last tap move.
  `frame_lock` is a register set and cleared with the LOCKED state.
- The deframer keeps the recent-sync flags and the three-pair test in
  registers and selects each pair's bits from two fixed 8-bit windows.
- The receive buffer keeps the used-slot count in a register and counts a
  publish of the previous cycle separately, so the slot claim is two LUT levels.

The lock decisions take effect two rx_clk cycles later than before, and the
frame start seen by the buffer and the trainer is one cycle later, so the gap
between the end of a frame and the start of the next is unchanged. Simulation
checks in `rx_training.sv` and `rx_deframer.sv` compare every precomputed flag
with its definition where it is used.

```
Info: Max frequency for clock 'rx_clk': 248.94 MHz (PASS at 220.00 MHz)
Info:   clk-to-q  0.40  0.40 Source trainer.last_point_TRELLIS_FF_Q.Q
Info:    routing  1.06  4.02 Net trainer.eye_ok_LUT4_B_Z_LUT4_D_Z (45,11) -> (45,2)
Info: 0.94 ns logic, 3.08 ns routing
```

The worst rx_clk path is now three LUTs from the trainer's `last_point` flag
into register enables, and on seeds 2 and 3 four LUTs from `frame_begin` into
the sample regrouping. Routing is three quarters of each path.

## Transmit link

The worst tx_clk path on every seed is the DP16KD read port into the first
fabric register, which has no logic in between. Yosys maps the inferred RAM
with `REGMODE_B = "NOREG"`, and the timing database gives that mode 4.26 ns
from CLKB to DOB against 0.72 ns with `OUTREG`. A fabric register cannot hide
this, so 180 MHz needs 1.3 ns or less of routing from the RAM row, which no
seed gave.

```
ERROR: Max frequency for clock 'tx_clk': 169.29 MHz (FAIL at 180.00 MHz)
Info:   clk-to-q  4.26  4.26 Source frame_ram.0.1.DOB11
Info:    routing  1.64  5.91 Net ram_word[29] (44,22) -> (43,5)
```

The yosys ECP5 block RAM library offers no output register option, so the
DP16KD output register can only be had by instantiating the primitive, which
the design rules do not allow for inferred memories. The logic behind the
read was pipelined so that it is not the next limit. The frame-waiting flag,
the last body word, the end of fetching and the class of the staged unit
(header, payload or CRC) are registers, so no tx_clk path is deeper than five
LUT levels (six before). As an estimate only, the routed seed 1 to 4 netlists
with the DP16KD cells switched to `OUTREG` by `setparam` (which changes the
read latency and is not a valid design) reached 192 to 208 MHz in tx_clk. The
frame-waiting flag makes the first word leave one tx_clk cycle later than
before.

## Earlier runs that decided something

| Step | rx_clk | tx_clk | Worst path |
|---|---|---|---|
| First build | 150.20 | 92.10 | rx: lag adder, compare and popcount into the training event logic. tx: queue read, 32-bit CRC and gearbox insert in one cycle |
| Registered sync flags, fixed-slice gearbox, tx CRC one cycle behind a staged item | 171.35 | 145.18 | rx: word position decode into the sample RAM write enable. tx: gearbox fill arithmetic and pop |
| Word position decoded one cycle ahead, tx units of 16 bits with nibble fill | 164.37 | 169.12 | rx: tap training move logic. tx: read count compare into the fetch logic |
| Three-cycle move step, evaluation in its own state, registered Gray decode, fetch credits | 175.38 | 173.94 | rx: 10-bit CRC step written as a chain of conditional XORs |
| CRC steps as XOR masks, high 24 CRC bits compared a word early | 194.02 | | rx: tap and target logic of the training state machine |
| Run comparison without the adder, fewer target sources | 210.79 | | rx: word register through the CRC into the frame verdict |
| Registered CRC parts and verdict, trainer inputs, flags and lock | 248.94 | 174.28 | rx: trainer flags into register enables. tx: DP16KD read port |

The figures are out of context, without I/O, floorplan or the other lanes. The
cross-domain paths that nextpnr reports (Gray counts into their synchronizers)
are about 1 ns and are not cut. No full-size place and route was run with
these changes.

## Buffers through the DP16KD output register

Both link buffers are now `bram_sdp` instances read through the DP16KD output
register: the receive buffer as two 2048 x 9 blocks read in dsp_clk, the
transmit buffer as two 1024 x 18 blocks read in tx_clk. The read latency is
two cycles as before, so `rd_sample` and the framer's prefetch queue see the
same timing. The dsp_clk reset of the transmit buffer reaches the tx_clk
synchronizer through a local flop (`fifo_clear`), as the receive buffer's
already did. The frame BSN and flags after the verdict, the regrouped sample
and the framer's header, staged unit, CRC and shift buffer lost their resets.

The runs used 200 MHz for rx_link and 166 MHz for tx_link, applied to both
clocks of each link, so the dsp_clk figures are against 200 or 166 MHz, not
133. Before is the committed tree. After used a copy of `flow/ooc.sh` whose
`read_slang` also reads the yosys ECP5 black boxes and a black-box declaration
of DP16KD made from `sim/ecp5/DP16KD.v`, because the script reads no cell
library and the DP16KD of `bram_sdp` is otherwise unknown.

```
flow/ooc.sh rx_link 200 build/io/ooc_before/rx_link rtl/common/bv_pkg.sv rtl/common/reset_sync.sv \
  rtl/common/sync_bit.sv rtl/link/rx_deframer.sv rtl/link/rx_training.sv rtl/link/rx_link.sv
flow/ooc.sh tx_link 166 build/io/ooc_before/tx_link rtl/common/bv_pkg.sv rtl/common/reset_sync.sv \
  rtl/common/sync_bit.sv rtl/link/tx_link.sv
ooc_cells.sh rx_link 200 build/io/ooc_after/rx_link ... rtl/common/bram_sdp.sv ... [--seed N]
ooc_cells.sh tx_link 166 build/io/ooc_after/tx_link ... rtl/common/bram_sdp.sv ... [--seed N]
```

| Run | rx_clk | dsp_clk (rx) | tx_clk | dsp_clk (tx) |
|---|---|---|---|---|
| before, seed 1 | 241.02 | 197.08 (fails 200) | 174.28 | 173.91 |
| after, seed 1 | 252.72 | 294.38 | 186.88 | 191.61 |
| after, seed 2 | 243.19 | 286.62 | 188.32 | 193.95 |
| after, seed 3 | 251.45 | 280.35 | 178.89 | 188.96 |

| Resource (seed 1) | rx_link before | rx_link after | tx_link before | tx_link after |
|---|---|---|---|---|
| TRELLIS_COMB | 1500 | 1501 | 899 | 858 |
| TRELLIS_FF | 960 | 947 | 341 | 310 |
| DP16KD | 2 | 2 | 2 | 2 |

Worst paths of seed 1:

```
before  dsp_clk (rx)  sample_ram.0.0.DOB8 (clk-to-q 4.26) -> rd_sample                5.07 ns
after   dsp_clk (rx)  read_gray -> head test -> read count enable                    3.40 ns
after   rx_clk        deframer word position -> in_payload                           3.96 ns
before  tx_clk        frame_ram.0.1.DOB13 (clk-to-q 4.26) -> ram_word_late            5.74 ns
after   tx_clk        staged-unit load -> queue pop                                   5.35 ns
after   dsp_clk (tx)  write_count -> slot test -> frame_ram[1] CEA                    5.22 ns
after   clk -> tx_clk fifo_clear -> tx_fifo_reset (asynchronous)                      1.48 ns
```

The RAM read ports were the dsp_clk limit of the receive link and the tx_clk
limit of the transmit link, each 4.26 ns of clock-to-out into a register with
no logic between. With the output register the clock-to-out is 0.72 ns, and
the limits move to fabric paths. The rx_clk figure moved only with placement, because
the receive buffer is written, not read, in rx_clk. The transmit framer's tx_clk
limit is now the unit load and queue pop logic, 5.35 ns against 6.02 ns.

Not checked here: the links in the full device, and the full-size crossing
delay of the transmit FIFO reset, which is short out of context whatever its
shape because `rst` is a port.
