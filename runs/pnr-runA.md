# Full-size run A: the main clocks were not on global networks

Commit 502ed33, the complete image of run 4 with the register bus pipelined and the dsp_clk
and sys_clk resets driven through DCCA buffers. Synthesized with `flow/synth.tcl`, then placed
and routed with `flow/pnr.sh` on four seeds side by side: seed 1 analytic placer with the
row-plan floorplan and router 1, seed 2 the same with router 2, seed 3 the static placer without
floorplan and router 1, seed 4 the analytic placer without floorplan and router 2. The machine was
shared with other jobs (load average 40 to 49 on 15 cores), so run times are long.

Synthesis: 40,949 LUT4, 7,665 CCU2C, 47,715 flip-flops, 510 LUT RAMs, 153 DP16KD, 102
MULT18X18D. After packing: 62,854 of 83,640 TRELLIS_COMB (75%).

## What the log showed

nextpnr promoted twelve nets to global buffers but routed only eight on the global networks:

```
Info:     promoting clock net sys_rst to global network
Info:     promoting clock net dsp_rst to global network
Info:     promoting clock net dsp_clk to global network
Info:     promoting clock net sys_clk to global network
...
Info:     promoting clock net sdram_clk_int to global network
Info:     promoting clock net rgmii_txc_int to global network
Info:     routing clock net $glbnet$rgmii_txc_int using global 0
Info:     routing clock net $glbnet$sdram_clk_int using global 1
...
Info:     routing clock net $glbnet$tx_clk using global 7
```

Only the first eight global networks reach logic inputs and block RAM and multiplier clock pins.
nextpnr assigns them in the reverse order of promotion, so the two forwarded output clocks,
which have one user each, took networks 0 and 1. When dsp_clk, sys_clk and the two reset
buffers came up, no such network was left and nextpnr left them to the general router. The
same happened in run 4 (and dsp_clk in run 3), which explains the congestion that router 1 never
resolved there: the two largest clock nets of the design were routed on fabric wires.

## Figures before it was stopped

| Seed | Flow | Placement estimate dsp_clk / sys_clk / tx_clk (MHz) | Wire length after placement | Router 1 overused wires |
|---|---|---|---|---|
| 1 | analytic, floorplan | 69.0 / 118.7 / 166.7 | 623,039 | 185,130 at 172,000 iterations |
| 3 | static, no floorplan | 67.6 / 99.5 / 120.9 | 507,658 | 118,865 at 253,000 iterations |

Seeds 2 and 4 (router 2) were stopped after placement to free the machine. The static placer
gave about a fifth less wire than the analytic placer on the same netlist. Seeds 1 and 3 were
stopped once the cause above was found.

## Fix

Commit 93c7eee gives the two forwarded clocks their own DCCA buffers, which nextpnr routes after
the clocks that it promotes itself, and removes the reset buffers. The domain resets reach each
unit through a local synchronizer instead (one per lane, the control units, each side of the
capture unit and the control port), so no reset net spans the die. Run B checks the result.
