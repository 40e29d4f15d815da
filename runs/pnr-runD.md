# Full-size run D: quadrant floorplan

The netlist of run C (commit 80f889c), placed with the analytic placer and
`flow/floorplan_quadrant.py`, which keeps each lane's 34 block RAMs and 24 multipliers in one
quarter of the die, and routed with router 2. Seeds 1 to 3 side by side; seed 2 was stopped
early to free the machine.

```
flow/pnr.sh --seed N --placer heap --router router2 --floorplan flow/floorplan_quadrant.py bivalve_top.json sN
floorplan: lane 0: 34 block RAMs in 54 sites, 24 multipliers in 54 sites
floorplan: lane 1: 34 block RAMs in 50 sites, 24 multipliers in 50 sites
floorplan: lane 2: 34 block RAMs in 54 sites, 24 multipliers in 27 sites
floorplan: lane 3: 34 block RAMs in 50 sites, 24 multipliers in 25 sites
```

| Seed | Placement estimate dsp_clk / sys_clk / tx_clk (MHz) | Wire length | Router 2, overused wires |
|---|---|---|---|
| 1 | 59.3 / 85.1 / 170.2 | 606,603 | 6,356 at iteration 11 |
| 2 | 61.1 / 81.5 / 158.5 | 583,989 | 28,895 at iteration 3, stopped |
| 3 | 55.8 / 77.9 / 166.3 | 580,782 | 3,437 at iteration 14 |

The quadrant plan gave more wire than the static placer without floorplan (481,570 to 515,494
in run C) and lower dsp_clk estimates than the row plan of run B (76.9 MHz), and router 2
behaved as in run C. It did not help.

## What limits dsp_clk

The placement of run C, seed 4, was written with `flow/placement_dump.py` and searched for nets
whose farthest sink lies 60 or more tiles from their driver. There are 1,018 such nets, and
nearly all of them run to or from a multiplier:

| Nets | Family |
|---|---|
| 124 | `lane_slice[n].lane.front.filter.product_re` |
| 96 | `lane_slice[n].lane.front.filter.coefficient` |
| 66 | `lane_slice[n].lane.back.rotator.gain_held` |
| 56 | `lane_slice[n].lane.front.write_data` |
| 37 + 25 | `lane_slice[n].lane.front.filter.sample_re/im` |
| 36 + 30 | `lane_slice[n].lane.back.rotator.sine`, `gain_sine` |
| 33 + 29 + 19 | `lane_slice[n].lane.back.fft.product_1/2/3` |
| 32 | `engine.strobe_bsn` |

Yosys maps every product to a MULT18X18D without its input and output registers, so each
multiply is a combinational path from a fabric register through a long route, the multiplier
array and another long route to a fabric register. The multipliers lie in three rows, so the
placer cannot keep both the operand and the product registers near them. Two routes of 60
tiles and the multiplier array between two fabric registers are consistent with the 56 to 77
MHz estimates of runs B to D, but no routed path report exists to confirm that this is the
critical path, because no run has finished routing.
Instantiating the multipliers with their own input and output registers, as `bram_sdp` does for
the block RAMs, would end every long route at a register inside the multiplier block. It was
not done in this session.
