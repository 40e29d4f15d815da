# Full-size run B: all clocks on global networks, router 1 still congested

Commit 1e96305 with the top-level change of commit 93c7eee: lanes, links, capture and engine
after their closure work (data registers without reset, block RAM output registers, engine
tables in LUT RAM, lane entry registers), the pipelined register bus, local reset synchronizers
per unit and DCCA buffers on the two forwarded output clocks. The machine was shared with other
jobs.

After packing: 56,957 of 83,640 TRELLIS_COMB (68%), 40,624 flip-flops, 159 DP16KD, 102
MULT18X18D. All ten clocks were routed on global networks for the first time:

```
Info:     routing clock net $glbnet$rgmii_rxc$TRELLIS_IO_IN using global 0
...
Info:     routing clock net $glbnet$sys_clk using global 6
Info:     routing clock net $glbnet$dsp_clk using global 7
Info:     routing clock net sdram_clk_int using global 8
Info:     routing clock net rgmii_txc_int using global 9
```

| Seed | Flow | Placement estimate dsp_clk / sys_clk (MHz) | Wire length | Router 1 |
|---|---|---|---|---|
| 1 | static placer, no floorplan | 68.1 / 89.2 | 441,645 | 99,446 overused wires after 284,000 iterations, stopped |
| 2 | static placer, no floorplan | 61.8 / 116.2 | 470,843 | 79,244 overused wires after 290,000 iterations, stopped |
| 3 | analytic placer, row-plan floorplan | 76.9 / 85.4 | 560,899 | 207,151 after 79,000 iterations, stopped |
| 4 | analytic placer, row-plan floorplan | 76.9 / 82.7 | 559,207 | 226,691 after 74,000 iterations, stopped |

Router 1 reduced the overuse far more slowly than in run 3 (which peaked at 62,000) and had
not converged after 40 minutes on any seed, so the seeds were stopped to free the machine for
run C with router 2. A placement-only run (seed 2, `--no-route --report`) was made to read the
critical paths, but nextpnr writes critical paths to the report only after routing, so it gave
the same estimates and nothing more.

The static placer again gave about a fifth less wire than the analytic placer with the
floorplan, and the analytic placer's estimates of dsp_clk were higher (76.9 against 62 to 68
MHz). No routed timing exists from this run.
