# Full-size run C: router 2 on the complete image, congestion read from its heat map

Commit 80f889c (the complete primary image with the flash programmer, the 688-word capture
records and every unit after its closure work). Synthesized with `flow/synth.tcl`, placed with
the static placer without floorplan and routed with router 2, seeds 1 to 4 side by side:

```
flow/pnr.sh --seed N --placer static --router router2 --floorplan none bivalve_top.json sN
```

After packing: 59,627 of 83,640 TRELLIS_COMB (71%), 42,266 flip-flops, 160 of 208 DP16KD, 102
of 156 MULT18X18D, ten DCCA. All ten clocks were on global networks.

| Seed | Placement estimate dsp_clk / sys_clk / tx_clk (MHz) | Wire length | Least overused wires (router 2) | Last seen |
|---|---|---|---|---|
| 1 | 66.4 / 66.8 / 154.1 | 502,637 | 3,336 | 6,159 at iteration 25, rising |
| 2 | 67.2 / 64.3 / 166.3 | 481,570 | 3,523 | 8,538 at iteration 35, rising |
| 3 | 64.8 / 63.6 / 175.9 | 489,935 | 4,171 | 7,243 at iteration 27, rising |
| 4 | 58.7 / 64.9 / 145.6 | 515,494 | 1,445 | 2,799 at iteration 37 |

Router 2 brought the overuse from about 79,000 to between 1,400 and 4,200 wires within 10 to
20 iterations and then drifted up again on every seed, as in run 4. Seeds 1 to 3 were stopped
after 30 to 50 minutes of routing. No routed timing exists from this run.

## Where the congestion is

A second route of seed 4 was made with `--router2-heatmap`. Its first-iteration map by
coordinate shows overuse spread over the whole die, strongest in the middle columns, with no
single hot spot, so the problem is the total routing demand rather than one crowded block.
Summed over the nets of each signal family, the most congested nets were:

| Congestion count | Net family |
|---|---|
| 10,168 | `lane_slice[n].lane.front.g_bank[b].bank.block_data` (history RAM read data) |
| 8,520 | nets derived from `gain_table.gain_we` (write decode of each lane's gain shadow table) |
| 5,504 | `lane_slice[n].lane.front.tap_bank` (tap rotator) |
| 5,448 + 3,677 | `lane_slice[n].lane.front.filter.product_re/im` (filter products) |
| 4,476 | `lane_slice[n].lane.front.bank_data` |
| 4,094 | `lane_slice[n].lane.regs.channel` LUT RAM read data |
| 4,046 | `lane_slice[n].lane.front.bank_tag` |
| 3,673 | `lane_slice[n].lane.front.filter.coefficient` |
| 3,009 | `engine.m0_equal` decode |

Of single nets, the capture unit's local dsp_clk reset (955) and the constant-zero net (665,
mostly tied block RAM and multiplier inputs) led.

The front end of the lanes dominates: without a floorplan the placer spreads each lane's 30
history RAMs and 16 filter multipliers, and their read buses, tap rotator and product buses
cross long distances. The write decode of the 504-flip-flop gain shadow in each lane comes next.

## Placement of seed 4

`runs/placement-runC.png` (removed when run J's picture replaced it, kept in the git history) is the placement of seed 4, written by `flow/placement_dump.py`
(a `--pre-route` script that stops nextpnr before routing) and drawn by
`flow/placement_png.py`: lane 0 red, lane 1 green, lane 2 blue, lane 3 orange, cells named
after an engine (the delay-model engine and the control port's request engine) purple, links
cyan, the rest grey, block RAMs and multipliers solid. Each lane's cells and hard blocks are
spread over half the die and interleave with the other lanes.

## What followed

Run D keeps the netlist and places each lane's block RAMs and multipliers in one quarter of the
die (`flow/floorplan_quadrant.py`), so that the front end's buses stay short. Reducing the gain
shadow and channel tables to LUT RAM and dropping the tied inputs of `bram_sdp` were not done in
this session and are listed in the README.
