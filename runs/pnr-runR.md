# Full-size runs P, the seed 3 runs and R

These runs followed the field-readiness changes: the banked gain table and its
registered write, the four-tag register crossing, the identity read, the
heartbeat kept through flash operations, the UDP checksum, the capture writer's
whole-burst writes, and the tie registers for constant pins. Each ran
`flow/pnr.sh --seed N --dump` (static placer, router 1, `flow/floorplan_blocks.py`)
on a copy of the working tree, on a machine with a load of 20 to 45.

## Run P: working tree before the capture and constant-pin changes

Seed 2 met every clock (dsp_clk 121.5, sys_clk 132.0 MHz). Seed 1 circled near
400 unrouted arcs for over 15 minutes and was stopped, as seed 3 of run J had.
The circling was traced to the two constant nets (`runs/router-circling.md`),
which led to the tie registers.

## Seed 3 with the tie registers

Router 1 finished seed 3 in 476 s and, with one tie pair per unit, in 715 s,
where seed 3 of run J never finished. Both runs missed sys_clk (107.9 and
110.4 MHz) on one path of the capture unit as it then stood in the tree:

```
Info:   clk-to-q  0.40  0.40 Source capture.frame_addr_TRELLIS_FF_Q_1.Q
Info:    routing  1.91  3.62 Net capture.frame_count_..._Z[1] (56,6) -> (56,40)
Info:                          Sink capture.controller.open_bank_..._LUT4_Z.D
Info:    routing  1.48  6.87 Net capture.frame_count_TRELLIS_FF_Q_CE_LUT4_Z_C[1] (54,40) -> (37,47)
Info:      setup  0.00  9.27 Source capture.keep_end_LUT4_B_1_Z_TRELLIS_FF_Q.CE
```

The writer's request address and length, which now depend on the kept tail,
reached the SDRAM controller's idle decision across the die and came back to
the writer's state. The request, address and length now go to the controller
from registers beside the writer (commit ad917e7).

## Run R: the RTL of commit fcea954

Run R was taken from the working tree at 09:22, whose `rtl/`, `constraints/` and
`flow/` files are those of commit fcea954 apart from `flow/mutants.py` and
`flow/release_summary.py`. Synthesis took 5 minutes, and each seed placed and
routed in 25 to 29 minutes with router 1 taking 498 to 599 s. Every seed met every
clock, and each bitstream was packed.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 100 | 122.9 | 116.3 | 120.6 | 121.6 |
| sys_clk | 125 | 144.7 | 147.1 | 146.9 | 146.3 |
| tx_clk | 125 | 169.3 | 175.7 | 174.2 | 171.4 |
| rx0_clk to rx3_clk | 150 | 220.1 to 241.9 | 199.2 to 228.1 | 225.1 to 239.9 | 223.3 to 252.1 |
| rgmii_rxc | 125 | 244.9 | 229.9 | 234.9 | 245.7 |
| hold/min violations | 0 | 0 | 0 | 0 | 0 |

Against run J, sys_clk gained 6 to 20 MHz on every seed (run J: 138.6, 126.7 and
129.1 MHz on seeds 1, 2 and 4), and the seed that never routed now routes in
8 minutes. The worst sys_clk path of seed 1 lies inside the capture writer
(`frame_count` to the enable of the tail's end flag, 6.91 ns). The worst dsp_clk
path of seed 1 runs from lane 0's front end to its receive FIFO's `head_valid`.

Utilization after packing: 63,351 of 83,640 logic cells (76%), 42,625 flip-flops,
160 DP16KD and 102 MULT18X18D. Against run J that is 2,744 more logic cells and
1,624 more flip-flops, from the identity read, the checksums, the four-tag
crossing, the third gain page and the capture tail.

Not checked in run R: `make cdc` on its routed seeds, and the hold arrivals
beyond the summary's shortest register-to-register figure. The release run
repeats the place and route from a clean checkout and runs both.
