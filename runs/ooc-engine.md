# Out-of-context timing of the timebase, delay engine and register blocks

The target is 133 MHz for every unit on dsp_clk (100 MHz plus a third). The
runs used `flow/ooc.sh` on the LFE5U-85F, CABGA756, speed grade 8, seed 1 unless
noted.

## Set storage in LUT RAM

```
flow/ooc.sh delay_engine 133 build/engine/ooc_before_s1 rtl/common/bv_pkg.sv <committed delay_engine.sv> --seed 1
flow/ooc.sh delay_engine 133 build/engine/ooc_final2_s1 rtl/common/bv_pkg.sv rtl/engine/delay_engine.sv --seed 1
flow/ooc.sh delay_engine 133 build/engine/ooc_final2_s2 rtl/common/bv_pkg.sv rtl/engine/delay_engine.sv --seed 2
flow/ooc.sh delay_engine 133 build/engine/ooc_final2_s3 rtl/common/bv_pkg.sv rtl/engine/delay_engine.sv --seed 3
flow/ooc.sh lane_regs 133 build/engine/ooc_lane_after rtl/control/lane_regs.sv
flow/ooc.sh gain_regs 133 build/engine/ooc_gain_after rtl/control/gain_regs.sv
```

The "before" rows were run on the committed files in the same session, so both
columns come from the same tools.

| Unit | Fmax (MHz) | LUT4 | CCU2C | FF | LUT RAM (DPR16X4) | DP16KD | MULT18X18D | TRELLIS_COMB |
|---|---|---|---|---|---|---|---|---|
| delay_engine before, seed 1 | 141.90 | 4554 | 475 | 4278 | 39 | 0 | 6 | 5876 |
| delay_engine before, seed 2 | 144.61 | same netlist | | | | | | |
| delay_engine after, seed 1 | 145.41 | 2148 | 494 | 2929 | 69 | 0 | 6 | 3696 |
| delay_engine after, seed 2 | 144.09 | same netlist | | | | | | |
| delay_engine after, seed 3 | 153.52 | same netlist | | | | | | |
| lane_regs before (one lane) | 207.86 | 1124 | 148 | 773 | 0 | 0 | 0 | 1462 |
| lane_regs after (one lane) | 202.02 | 689 | 157 | 389 | 9 | 0 | 0 | 1099 |
| gain_regs before | 276.93 | 432 | 7 | 516 | 0 | 0 | 0 | 452 |
| gain_regs after | 222.72 | 137 | 7 | 68 | 10 | 0 | 0 | 217 |

Over the engine, four lane blocks and the gain table this removes about 3,870
TRELLIS_COMB cells and 3,330 flip-flops from the complete image, going by
these out-of-context counts. The timebase was not changed.

### Cause

The split below was measured on the routed netlist of the committed engine.
Each LUT4 was charged to the registers whose input cone contains it, shared
LUTs evenly. The script that did this is not part of the repository.

| Logic | LUT4 | FF |
|---|---|---|
| rb_rdata read multiplexer (33 shadow words, 13 counters, identifiers) | 1134 | 32 |
| 13 saturating counters with clears (plus 208 CCU2C) | 1018 | 416 |
| set state: shadow and active sets, word write enables, checksum word multiplexer | 999 | 1626 |
| active coefficient multiplexers for the addend and the first Horner operand | 722 | 80 |
| u barrel shifters and select | 254 | 96 |
| everything else | 427 | 2028 |

The shadow and active sets held 1,280 flip-flops. Four 16-to-1 multiplexers of
40 bits read them (register read, checksum, addend and first multiplicand), and
the swap copied all 640 bits in one cycle. The counters used an all-ones
compare and a priority clear on top of their adders.

### Fix

- The shadow coefficients moved into LUT RAM, and the active ones into two LUT
  RAM banks. The checksum fetch of a commit also writes each shadow half into
  the inactive bank, and the swap only flips active_bank. Register reads and
  the checksum share the shadow read port.
- The RAM has no reset, so after a reset a sweep writes zero into the shadow
  halves that the host has not written since, one word per cycle. Until it
  ends, a read of such a half returns zero and a checksum waits. A written
  flag per half (32 flip-flops) steers both.
- Horner step 0 now multiplies zero and adds a3 through the common adder, so the
  active set needs one read port. The schedule grew by eight cycles (32 issues,
  parameters ready at cycle 79 of the 2,048 available).
- u is shifted one bit per step during the idle steps 3 to 26 instead of in two
  barrel shifters.
- Counters saturate with the carry out of count + 1, and a clear that meets an
  increment leaves 1, as the interface specification states. The RTL had lost
  the increment.
- rb_busy became a register (its next value), as the bus contract requires.
- The channel and gain tables moved into LUT RAM with a written flag per entry,
  which returns the reset value until an entry is written after reset.
- Data registers lost their reset (held bus write, command arguments, epoch,
  checksum state, strobe BSN and comparisons, active identifier, M0 and
  validity, table write outputs).

A first version kept a bank bit and a written flag per coefficient half, 64
flip-flops, and reached 138.47 MHz on seed 1. With the counter change on top it
failed at 129.45 MHz. Its worst path went from `checking` through the shadow
address multiplexer, the 16-to-1 bank-bit lookup (four LUTs without wide LUTs),
the word format and the rb_rdata multiplexer (long net names shortened):

```
Info:   clk-to-q  0.40  0.40 Source exec_shadow_LUT4_B_1_Z_..._TRELLIS_FF_CE.Q
Info:      logic  0.18  1.25 Source shadow_index_LUT4_Z_2.F
Info:      logic  0.18  2.17 Source coef_low.0.6_DO_3_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.18  4.82 Source coef_low.0.6_DO_3_LUT4_Z.F
Info:      logic  0.18  6.67 Source shadow_value_LUT4_Z_3.F
Info:      setup  0.00  7.72 Source rb_rdata_TRELLIS_FF_Q_3.DI
Info: 1.84 ns logic, 5.89 ns routing
ERROR: Max frequency for clock 'clk': 129.45 MHz (FAIL at 133.00 MHz)
```

Copying during the checksum took the bank bits off the read path, so the
shadow read is one LUT RAM level between the address multiplexer and the
format. A variant that then held bus writes until the sweep ended reached
151.98, 150.60 and 146.07 MHz on seeds 1 to 3, and 138.29 MHz on seed 1 again
after an edit that changed one LUT. It was replaced because the interface
specification has engine writes act one or two cycles after the request. The
final version lets writes through during the sweep and keeps a written flag per
half for it. The flag lookup for a read starts from the bus address and runs
beside the RAM read, so it does not lengthen the shadow path.

### Critical paths

Before, seed 1 (7.05 ns): nine LUTs from a command register through the swap
control into the elapsed-block adder, with generated net names.

```
Info: 1.84 ns logic, 5.21 ns routing
Info: Max frequency for clock 'clk': 141.90 MHz (PASS at 133.00 MHz)
```

After, seed 1 (6.88 ns): eight LUTs from the checksum index through the
commit decision (crc_done, check_finish, the late test) into the clock enable
of the result and counter registers (long net names shortened).

```
Info:   clk-to-q  0.40  0.40 Source crc_index_TRELLIS_FF_Q.Q
Info:      logic  0.18  1.25 Source crc_index_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_Q_LUT4_Z.F
Info:      logic  0.18  3.62 Source late_now_LUT4_C_D_LUT4_Z.F
Info:      logic  0.18  5.90 Source rb_write_LUT4_C_Z_..._TRELLIS_FF_Q_1_CE_LUT4_Z.F
Info:      setup  0.00  6.88 Source rb_write_LUT4_C_Z_..._CCU2C_B0_CIN_CCU2C_COUT_B0_...
Info: 1.65 ns logic, 5.22 ns routing
Info: Max frequency for clock 'clk': 145.41 MHz (PASS at 133.00 MHz)
```

### What is left

The engine still has 2,148 LUT4. The read multiplexer (615) and the 13
counters (476 and 221 CCU2C) are now over half of it, and the checksum parity
matrix takes about 310. Seed-to-seed spread is wide for this unit (138 to 152
MHz on nearly the same netlist), so the margin over 133 MHz is not large. A
lane block spends about 600 of its 689 LUT4 on its nine counters and their read
multiplexer. Counters in LUT RAM would need a read-modify-write port that takes
several events in one cycle, and this was not tried. The engine's block RAM stays at 0 against the plan's 4. A DP16KD read
takes a cycle before its output, so it cannot serve a register read within the
one cycle that a slave has. No deeper read was needed.

The lane and gain blocks lost some margin (207.86 to 202.02 MHz and 276.93 to
222.72 MHz) and remain far above the target. The timebase was not rerun.

## Earlier runs

The figures in this section are from the runs that brought the engine to 133
MHz, before the storage change.

```
flow/ooc.sh delay_engine 133 build/engine/ooc_engine_s1 rtl/common/bv_pkg.sv rtl/engine/delay_engine.sv --seed 1
flow/ooc.sh delay_engine 133 build/engine/ooc_engine_s2 rtl/common/bv_pkg.sv rtl/engine/delay_engine.sv --seed 2
flow/ooc.sh delay_engine 133 build/engine/ooc_engine_s3 rtl/common/bv_pkg.sv rtl/engine/delay_engine.sv --seed 3
flow/ooc.sh timebase 133 build/engine/ooc_timebase rtl/engine/timebase.sv
flow/ooc.sh lane_regs 133 build/engine/ooc_lane_regs rtl/control/lane_regs.sv
flow/ooc.sh reg_crossing 133 build/engine/ooc_crossing rtl/common/sync_bit.sv rtl/control/reg_crossing.sv
```

### Results

| Unit | Fmax (MHz) | LUT4 | CCU2C | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| delay_engine, seed 1 | 141.40 | 4554 | 475 | 4278 | 0 | 6 |
| delay_engine, seed 2 | 139.94 | same netlist | | | | |
| delay_engine, seed 3 | 144.07 | same netlist | | | | |
| timebase | 193.01 | 361 | 138 | 192 | 0 | 0 |
| lane_regs (one lane) | 207.86 | 1124 | 148 | 773 | 0 | 0 |
| reg_crossing | 266.45 sys_clk, 344.83 dsp_clk | 134 | 17 | 195 | 0 | 0 |

The engine's 4,554 LUT4 exceed the requirements' estimate of 2,500. Most of
them go to the 13 saturating counters, the two 33-word shadow multiplexers, the
checksum parity matrix and the register read multiplexer, but the split was
not measured. The engine also uses 39 TRELLIS_DPR16X4 for its eight Horner
accumulators.
It maps to 6 of its 8 multipliers, and it has no block RAM, because the
shadow and active sets must swap in one cycle and are held in flip-flops.

```
Info: Max frequency for clock 'clk': 141.40 MHz (PASS at 133.00 MHz)
Info: 	          MULT18X18D:       6/    156     3%
Info: 	        TRELLIS_COMB:    5876/  83640     7%
```

The engine's worst path on seed 1 is 7.07 ns (1.84 ns logic, 5.24 ns routing)
through nine LUTs, whose nets carry only generated names. The remaining paths are spread
across the die by the 1,280 set flip-flops, so routing is three quarters of
every path.

### How the engine reached 133 MHz

The first engine closed at 82 MHz. Each row gives the worst path of one run
and the change made before the next. Where nextpnr's net names did not show
the signals, `yosys ltp -noff` on the coarse netlist located the deep logic.

| Fmax (MHz) | Worst path | Change before the next run |
|---|---|---|
| 82.45 | issue counter subtract, accumulator read, 41-bit rounding add and clamp in one cycle | step decoded from counter bits, parameters derived in a three-stage pipeline, strobe events registered with precomputed epoch comparisons |
| 83.69 | 13 LUTs from the registered load event through the commit and swap control | commands moved out of event cycles, so the command logic sees registered state only |
| 86.18 | 12 LUTs from the same start | u derivation split over three steps, read and checksum word multiplexer shared |
| 81.27 | checksum, crc32_step unrolled bit by bit into a 32-deep chain | step rewritten as the parity of fixed masks, word registered before it |
| 101.05 | held write multiplexed with the bus write, 32-bit command compare, commit decision | writes registered and predecoded, acting one cycle after the request |
| 113.40 | shared read and checksum word multiplexer into rb_rdata | separate multiplexers again |
| 136.07 | passed | load rules aligned with the bit-exact model (BSN comparison) |
| 129.80 | shadow write enables to 640 flip-flops | one-hot word enables predecoded with the write |
| 139.41 | commit and swap control, six LUTs | clamp and expiry counters moved to the preparation |
| 140.02 | SET_ID compare into the commit control, six LUTs, and 131.91 on seed 2 | command arguments copied while idle, so a commit only stops the copy |
| 135.52 | timebase strobe through the epoch multiplexer into the late test, and 131.04 on seed 2 through the clamp flag into the counters | late test on the settled epoch only, counters one cycle after the parameters |
| 141.40 | generated names, nine LUTs, and 139.94 and 144.07 on seeds 2 and 3 | none |

## Not checked

These are out-of-context figures without I/O or neighbours, and the full
device will take some of the margin back. The crossing's two clocks were both
constrained at 133 MHz, and its paths between sys_clk and dsp_clk are not
bounded here. Their routed delays must be read from the full place and route.
The storage change was synthesized and packed in the complete image at commit
7cd0557 (59,190 TRELLIS_COMB, 44,378 flip-flops, 586 DPR16X4) but not placed,
so its effect on full-size timing is not measured, and no image without the
change was packed at that commit for a direct comparison. The lane and gain
blocks were run on seed 1 only.
