# Out-of-context timing of the whole lane

The whole `lane` module (front end, back end and its registers) was placed and routed out of
context on the LFE5U-85F (CABGA756, speed grade 8) at a 133 MHz target, seed 1, from the
repository root:

```
flow/ooc.sh lane 133 build/lane/ooc rtl/common/bv_pkg.sv rtl/control/lane_regs.sv \
  rtl/lane/history_bank.sv rtl/lane/front_filter.sv rtl/lane/lane_front.sv \
  rtl/lane/back_sdf_stage.sv rtl/lane/fft32.sv rtl/lane/back_phase.sv \
  rtl/lane/back_rotator.sv rtl/lane/lane_back.sv rtl/lane/lane.sv
```

After the change the lane instantiates `DP16KD` through `rtl/common/bram_sdp.sv`, which
`flow/ooc.sh` cannot elaborate from the lane sources alone. That run adds
`rtl/common/bram_sdp.sv` and a black-box declaration of `DP16KD` (the port and parameter list of
`sim/ecp5/DP16KD.v` with an empty body) to the list. Both runs use the committed
`rtl/control/lane_regs.sv`.

## Result

| Run | Fmax (MHz) | LUT4 | CCU2C | TRELLIS_FF | FF on the domain reset | TRELLIS_DPR16X4 | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| before | 154.56 | 6209 | 1453 | 8545 | 2887 | 78 | 33 | 24 |
| after | 156.13 | 5679 | 1445 | 8122 | 2386 | 87 | 34 | 24 |

"FF on the domain reset" counts the TRELLIS_FF whose LSR is the lane's `rst` in the synthesized
netlist. Counted with yosys before memory mapping (`synth -flatten -run begin:fine`, `techmap`,
`stat`) the lane has 2870 registers with an asynchronous reset and 1952 without before, and 2385
and 3320 after. That count leaves out registers that yosys still holds as memories, so it moves
with what is mapped to RAM and is only a cross-check.

The changes behind the figures:

- Data registers lost their reset (parameters, BSN copies, valid-from, lost slot, window start,
  block number, residual and flag banks, tau and delta, frame words and header). Control state
  kept it. The residual banks now map to LUT RAM, which is most of the nine extra
  TRELLIS_DPR16X4.
- Each history block reads through a `bram_sdp` with the DP16KD output register, which removes
  the 540 fabric registers that held the RAM outputs before the block select.
- The phase RAM reads through two `bram_sdp` with the output register. It was one 36-bit DP16KD
  before, and `bram_sdp` is at most 18 bits wide, so the lane uses one more DP16KD.
- The timebase, the parameters, the gain writes, the shift and `rd_sample` are registered where
  they enter the lane.
- The gains and the shift change only at a block start. The gain shadow and its written flags
  add 504 registers.

The reorder buffer was left as an inferred DP16KD, because its read goes straight into a fabric
register. The quarter-wave table keeps its inferred ROM with the register right after it, because
`bram_sdp` cannot hold initial contents.

## Critical paths

Before, the phase RAM output went through the absolute-or-stored phase select:

```
Info: Max frequency for clock 'clk': 154.56 MHz (PASS at 133.00 MHz)
Info:   clk-to-q  4.26  4.26 Source back.phase_state.phase_ram.0.0.DOB7
Info:    routing  1.28  5.54 Net back.phase_state.phase_ram.0.0_DOB17[25] (28,22) -> (27,11)
Info:      setup  0.00  6.47 Source back.phase_state.phase_TRELLIS_FF_Q_24.DI
Info: 4.62 ns logic, 1.85 ns routing
```

After, the worst path is the gain operand into the rotator's `g * sin` multiplier, the same path
that `runs/ooc-back.md` lists for the rotator alone:

```
Info: Max frequency for clock 'clk': 156.13 MHz (PASS at 133.00 MHz)
Info:   clk-to-q  0.40  0.40 Source back.rotator.gain_held_TRELLIS_FF_Q_9.Q
Info:    routing  1.97  2.37 Net back.rotator.gain_held[9] (58,24) -> (78,34)
Info:      logic  3.07  5.43 Source back.rotator.sine_MULT18X18D_B9.P27
Info:    routing  0.97  6.41 Net back.rotator.sine_MULT18X18D_B9_P9[27] (78,34) -> (78,32)
Info: 3.46 ns logic, 2.94 ns routing
```

## Failed runs

A first run after the change ran out of memory in yosys (`MEMORY_LIBMAP`, 45 GB), because the
gain shadow was written as an unpacked array and became a memory with 28 read ports. It is now a
packed array. The next run failed timing at 131.89 MHz: the gain copy was decoded from the
registered BSN and enabled the 504 gain and flag registers in the same cycle. The copy now comes
from a register one cycle after the block start.

## Not checked

Only seed 1 was run. A run of an intermediate version against a `lane_regs.sv` with uncommitted
changes gave 152.16 MHz, with the FFT output rounding and saturation as its worst path. The
figures are out of context, with no floorplan and no I/O, so they do not show the congestion of
the full image.
