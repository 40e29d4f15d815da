# Out-of-context timing of the capture unit

The capture unit with its collector and SDRAM controller was placed and routed
out of context on the LFE5U-85F (CABGA756, speed grade 8) from the repository
root. The script applies one target to both clocks, so 167 MHz was used, which
is the sys_clk target (125 MHz plus a third). The dsp_clk side needs only
133 MHz.

```
flow/ooc.sh capture 167 build/capture/ooc_capture_s1 rtl/common/bv_pkg.sv rtl/common/sync_bit.sv \
  rtl/common/reset_sync.sv rtl/capture/sdram_ctrl.sv rtl/capture/capture_collect.sv \
  rtl/capture/capture.sv --seed 1
```

## Result

| Seed | sys_clk Fmax (MHz) | dsp_clk Fmax (MHz) |
|---|---|---|
| 1 | 172.80 | 174.86 |
| 2 | 171.47 | 187.37 |
| 3 | 173.31 | 190.84 |

| TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|
| 1885 | 1705 | 2 | 0 |

TRELLIS_COMB counts 1627 LUT4 and the halves of 96 CCU2C. The two DP16KD are
the record FIFO (512 x 64 bits), as intended. The requirements estimate 3,000
LUTs and 4 block RAMs for this unit.

Worst paths, seed 1:

```
sys_clk  record_ram DOB -> ram_data                      5.79 ns (4.26 ns RAM clock-to-out)
dsp_clk  frame start -> refusal -> drop counter adder    5.72 ns
clk -> sys_clk  drop_gray -> drop_sync.meta              1.27 ns
sys_clk -> clk  sys_hold -> fifo_reset (asynchronous)    1.65 ns
```

The sys_clk limit on every seed is the block RAM's read output, which yosys
maps without the DP16KD output register, into the fabric register that follows
it. About 170 MHz is therefore the ceiling of this structure. The crossing paths
(Gray counts, lane mask, crossing reset) are at most 1.65 ns, far inside the
8 ns and 10 ns periods of the receiving clocks.

## Failed runs and fixes

The first layout of the unit missed both targets. Each row is seed 1 unless
stated.

| Step | sys_clk (MHz) | dsp_clk (MHz) | Cause and fix |
|---|---|---|---|
| first run | 158.50 | 103.78 | The collector chained lane select, free-slot subtraction and slot allocation in one cycle, and the controller compared the open row with the request inside its state decode. |
| registered lane ports, free-slot counter | 152.23 | 141.62 | The lane multiplexers now feed registers, and free slots are a counter. |
| row hit registered, decision state | 159.24 | 150.72 | The 25-bit row compare moved to its own register, with one state to use it. |
| drop increment registered | 169.49 | 139.16 | The 33-bit saturating add of CAPTURE_DROPS no longer starts at the synchronizer. |
| registered zero flags on the command timers | 169.35 | 146.28 | The controller tests one flag per timer instead of a 4-bit compare. |
| free-slot count one cycle late, two slots reserved | 170.94 | 195.58 | Allocation no longer waits for the free-slot adder. Seeds 2 and 3 gave 167.98 and 166.53 MHz on sys_clk. |
| header flags registered when the header word is read | 165.73 | 191.35 | Seeds 2 and 3 gave 158.33 and 162.89 MHz. The post-trigger count's 32-bit zero test now led the record start. |
| post-trigger end as a register | 172.80 | 174.86 | Final, table above. |

Not checked here: the pin timing of the SDRAM interface and the phase of
sdram_clk, which belong to the top level, and the unit's placement in the full
device.

## Record RAM through its output register, local crossing reset

The record FIFO is now four `bram_sdp` instances (one DP16KD each, 1024 x 18,
16 bits and 512 words used) read in sys_clk through the DP16KD output register.
The zero of word 15 is applied after that register, and the header fields that
the writer needs are taken from the RAM output into registers before the block
number is compared. The dsp_clk reset reaches the sys_clk synchronizer of the
FIFO through a local dsp_clk flop (`fifo_clear`). The unit was timed at 166 MHz
on both clocks, before on the committed tree and after on the changed one.
`flow/ooc.sh` reads the sources with `read_slang` and no cell library, so the
DP16KD of `bram_sdp` is unknown to it. The after runs used a copy of the
script whose `read_slang` also reads the yosys ECP5 black boxes and a black-box
declaration of DP16KD made from the port list of `sim/ecp5/DP16KD.v`
(`-v cells_bb.v -v dp16kd_bb.v --empty-blackboxes`). Nothing else differs.

```
flow/ooc.sh capture 166 build/io/ooc_before/capture rtl/common/bv_pkg.sv rtl/common/reset_sync.sv \
  rtl/common/sync_bit.sv rtl/capture/capture_collect.sv rtl/capture/sdram_ctrl.sv rtl/capture/capture.sv
ooc_cells.sh capture 166 build/io/ooc_after2/capture rtl/common/bv_pkg.sv rtl/common/reset_sync.sv \
  rtl/common/sync_bit.sv rtl/common/bram_sdp.sv rtl/capture/capture_collect.sv rtl/capture/sdram_ctrl.sv \
  rtl/capture/capture.sv [--seed N]
```

| Run | sys_clk (MHz) | dsp_clk (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| before, seed 1 | 172.80 | 174.86 | 1885 | 1705 | 2 |
| output register only, seed 1 | 172.50 | 173.85 | 1884 | 1643 | 4 |
| after, seed 1 | 205.00 | 190.37 | 1823 | 1645 | 4 |
| after, seed 2 | 185.77 | 188.89 | | | 4 |
| after, seed 3 | 207.51 | 179.66 | | | 4 |

The committed tree gave 171.47 and 173.31 MHz in sys_clk on seeds 2 and 3 at
a 167 MHz target (table above), so each seed gains at least 14 MHz in sys_clk.

Worst paths of seed 1:

```
before  sys_clk  record_ram.0.0.DOB11 (clk-to-q 4.26) -> ram_data            5.79 ns
after   sys_clk  record_ram[3].memory DOB5 (clk-to-q 0.72) -> ram_data mux
                 -> block number compare -> header_new_block                  5.80 ns  (output register only)
after   sys_clk  read_count -> FIFO not-empty test -> read_count enable      4.88 ns
after   dsp_clk  collect.commit -> refusal -> drop counter                   5.25 ns
after   clk -> sys_clk  fifo_clear -> sys_fifo_reset (asynchronous)          1.53 ns
after   sys_clk -> clk  sys_hold -> fifo_reset (asynchronous)                1.64 ns
```

With the output register alone the RAM's clock-to-out fell from 4.26 to
0.72 ns, but the freed time went to the next path: the header word passed the
word-15 zero multiplexer and then the 32-bit compare with the newest block
number in the same cycle. The header's slot-zero test and block number are now
registered from the RAM output one cycle before the compare. The flags are used
only at the end of the record's 16-word write, so one more cycle changes
nothing that is seen at the ports. The unit testbench gave 79 passed and 0
failed with 1223 and 229 records matching the model, as before.

The 9.11 ns dsp_clk to sys_clk path of the full-size placement estimate had no
reported end point. In the unit, the only dsp_clk source that reached a
sys_clk sink through logic was the dsp_clk reset, ORed with `sys_hold` in a LUT
in front of the `sys_fifo_reset` synchronizer. In the full design that net has
the largest fanout of dsp_clk, the same shape as the receive FIFO reset that
arrived 7.83 ns late, so it is taken as the path. It now starts at
`fifo_clear`. The record RAM was mapped in its 36-bit mode, which also reads
data on the DOA pins of port A, the write port. Every read pin is now on port B
in sys_clk, and the write address and data come from dsp_clk registers of the
collector. Out of context every crossing is short (1.27 ns before, 1.53 ns
after, because the reset ports have no fanout here), so the full-size figure
is not checked by these runs.

The output register makes the record FIFO four DP16KD instead of two, which
is the four block RAMs that the requirements give this unit.

## Packed records

The writer that packs 48 frames into one 688-word record, and the controller's
masked span writes, were timed out of context on seed 1 at 167 MHz, from the
repository root, with the command above plus `rtl/common/bram_sdp.sv`. The row
"before" is the committed unit with its 16-word record per frame, run the same
way.

| Version | sys_clk (MHz) | dsp_clk (MHz) | LUT4 | TRELLIS_FF | DPR16X4 | DP16KD |
|---|---|---|---|---|---|---|
| before, one record per frame | 205.00 | 190.37 | 1565 | 1645 | 0 | 4 |
| packed records, first run | 131.87 | not reached | | | | |
| head flag registered | 162.92 | 190.66 | | | | |
| next record address registered | 183.52 | 186.19 | 1948 | 1930 | 64 | 4 |

The first run failed on the FIFO read count: its compare with the published
count fanned out through the writer's state decode to the enables of the record
registers (7.58 ns). The compare now feeds a register, `head_ready`, which is
also held low for the cycle after a frame is taken so that it never shows a
frame the count has just passed. The second run failed on the wrap compare of
the record index, the base multiplexer and the 25-bit adder of the next payload
address into `frame_addr` (6.14 ns). Both next-record addresses are now
registers that settle two cycles after the index moves, long before the next
record can close. The remaining sys_clk limit is the 32-bit compare of the
looked-at block number with the open record's (5.45 ns).

```
sys_clk  look_block -> new_record -> writer state       5.45 ns
```

Yosys maps the 48 record entries (12 words of 64 bits) into 64 TRELLIS_DPR16X4
LUT RAMs. Seeds 2 and 3 were not run for the packed records.
