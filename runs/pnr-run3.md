# Full-size run 3: row-plan floorplan on the hard blocks

Commit 6977713 (receive-link decisions pipelined, register stage between
the lane's front and back ends), synthesized with `flow/synth.tcl`. As in
run 1 the image had no register writer yet, so the delay-model engine and the
tables were folded to constants and the figures are optimistic for those
parts. The run decided how to floorplan.

| Seed | Placer | Floorplan | dsp_clk | worst rx_clk | tx_clk | sys_clk |
|---|---|---|---|---|---|---|
| 1 | heap | RAMs and multipliers by row | 125.6 | 214.1 | 165.0 | 212.9 |
| 2 | heap | RAMs and multipliers by row | 124.9 | 233.2 | 158.4 | 200.2 |
| 3 | static | none | 112.6 | 220.1 | 149.4 | 198.5 |
| 4 | heap | none | 106.8 | 237.5 | 171.0 | 220.2 |

Figures are MHz after routing; every clock met on every seed and no hold or
min-delay violation was listed. Utilization was 37,452 TRELLIS_COMB, 148
DP16KD and 96 MULT18X18D.

## Floorplan attempts

1. Every cell of a lane in a band of rows, analytic placer: no legal
   placement for a carry-chain cell (`$nextpnr_CCU2C_864$CCU2_COMB0`) after
   25 million attempts. The packer renames some members of a carry chain, so
   a chain carried mixed regions.
2. The same, with carry chains and LUT RAMs left free: no legal placement for
   a LUT of lane 3 that feeds a carry input.
3. Only each lane's DP16KD and MULT18X18D constrained to its rows (lane 0
   rows 10 and 22, lane 1 rows 34 and 46, lane 2 rows 58 and 70, lane 3 rows
   58 and 82): placed and routed, seeds 1 and 2 in the table.

Without the floorplan the worst dsp_clk path (seed 4) ran from lane 3's
filter coefficient register at (97,76) to a multiplier placed in lane 1's row
at (114,34) and back to (108,72), 5.9 ns of routing around a 3.1 ns
multiplier. With the hard blocks in their rows the lanes stay in their bands
(`placement-run3.png`, removed when run J's picture replaced it, lane 0 red, 1 green, 2 blue, 3 orange) and dsp_clk
gains 12 to 18 MHz. Routing of seed 2 took about 25 minutes against 12 for
the unconstrained seeds.

`flow/pnr.sh` now uses attempt 3.
