# Full-size trial of the quintic engine

Before the release run, `make pnr` was run once on a fresh clone of commit ba75227: the
quintic engine, the 49-word set write, the shared tie flip-flops and the front filter's
multiplier controls moved off the constant nets, with the release 1.0 block plan and flow.
Synthesis took about 20 minutes and the four seeds placed and routed side by side in 23 to 25
minutes (router 1, 626 to 649 s per seed), on a machine also running unit tests.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Release 1.0 seeds 1 to 4 |
|---|---|---|---|---|---|---|
| dsp_clk | 100 | 119.3 | 116.5 | 118.9 | 115.4 | 116.3 to 122.9 |
| sys_clk | 125 | 137.2 | 131.3 | 142.5 | 133.2 | 144.7 to 147.1 |
| tx_clk | 125 | 167.0 | 167.9 | 171.5 | 174.0 | 169.3 to 175.7 |
| rx0 to rx3 | 150.015 | 227.1 to 252.1 | 223.0 to 241.4 | 230.0 to 251.4 | 233.0 to 254.2 | 199.2 to 252.1 |
| rgmii_rxc | 125 | 230.6 | 246.9 | 224.3 | 220.1 | 229.9 to 245.7 |

```
pnr_summary: committed seed 1 meets timing; 3 other seed(s) meet it
seed 1: every clock met; TRELLIS_COMB 63701/83640, TRELLIS_FF 42664/83640, DP16KD 160/208, MULT18X18D 102/156, TRELLIS_IO 159/365
```

Every seed met every clock with no hold or minimum-delay violation, so the release went
ahead with the release 1.0 block plan. Against release 1.0 the image gained 350 logic cells
and 39 flip-flops, and kept its 160 block RAMs and 102 multipliers. sys_clk came out 2 to 16
MHz lower than in the release 1.0 run on every seed, although the sys_clk logic changed only
in the request engine's set write. The worst sys_clk path of seed 2 (7.62 ns) runs in the
capture unit, from `frame_count` through the trigger and `keep_end` logic to a clock enable,
the same logic that sets the capture unit's out-of-context miss, and not through the request
engine. Its margin stays above 5%. make cdc and the packed bitstreams of this trial were not checked; the release run
repeats every stage.
