# Full-size run 1: first place and route of the four-lane main path

The work tree at commit e390470, with the links, engine and top level as they
stood before they were committed, synthesized with `flow/synth.tcl` and placed and routed with nextpnr-ecp5 0.11
(`--placer static`, seeds 1 to 4 side by side, no floorplan). Every seed
failed timing, so no bitstream was written.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 100 | 116.8 | 115.7 | 116.6 | 99.9 (fail) |
| rx0_clk | 150 | 169.3 | 163.9 | 154.9 | 168.5 |
| rx1_clk | 150 | 150.6 | 145.4 (fail) | 169.5 | 156.2 |
| rx2_clk | 150 | 141.9 (fail) | 152.4 | 141.9 (fail) | 154.3 |
| rx3_clk | 150 | 152.9 | 164.0 | 159.1 | 145.7 (fail) |
| tx_clk | 125 | 165.4 | 164.3 | 167.3 | 157.1 |
| sys_clk | 125 | 212.0 | 213.0 | 203.0 | 212.0 |

Figures are MHz from the routed timing report. No hold violation was
reported on any seed (nextpnr prints a list of hold/min violations when there
are any).

Utilization: 37,144 of 83,640 TRELLIS_COMB, 27,580 flip-flops, 148 of 208
DP16KD and 96 of 156 MULT18X18D.

## What the run showed

The figures are optimistic. Without the control port the synthesized image
has no source of register writes, so yosys folded the delay-model engine
(23 flip-flops left), the channel and gain tables and the phase arithmetic
into constants. The next full-size run must carry a real register master.

The worst dsp_clk path (seeds 1 and 4) runs from the front end's valid flag
of lane 1 at tile (40,39) to the FFT's first delay line at (73,21), 2.7 ns of
routing in one hop. The worst rx_clk paths are ten LUT levels from the
deframer's CRC match through frame lock into the tap trainer.

The placement picture (`placement-run1.png`, removed when run J's picture replaced it, lane 0 red, 1 green, 2 blue,
3 orange, engine purple, links cyan) shows the lanes mixed over the die. Lane
0 used block RAMs in all four RAM rows and lane 2 took 30 RAMs in row 22,
lane 0's own row.

## What follows

- A register stage between the front and back ends of each lane (done in
  `rtl/lane/lane.sv`).
- The row plan of the architecture as a floorplan (`flow/floorplan.py`, run by
  `--pre-place`): lane 0 in rows 0 to 30, lane 1 in 28 to 54, lane 2 in 52 to
  76, lane 3 in 56 to 94.
- Pipeline the lock decision of the receive deframer.
- Connect the control port so that the register-dependent logic is kept.
