# Release 1.1 candidate

Release 1.1 (the quintic delay model) is **not yet signed off**. Two runs of `make release`,
each from a fresh clone into an empty build folder with an empty home folder and Debian's
Python (`make release PYTHON=/usr/bin/python3`) on a 15-core machine running nothing else,
stopped at a failing stage. Neither failure is in the design: the first was the netlist smoke
test's choice of scenario, the second the soak's simulation time-out. Both are fixed (commits
9d5d3e2 and 29cbf39), and the release must be run once more from a
fresh clone. The figures below come from the stages that passed. Place and route, the golden
image, synthesis and the utilization gave the same figures in both runs.

## Runs

| Run | Commit | Stopped at | After | Cause | Fix |
|---|---|---|---|---|---|
| 1 | bfca721 | netlist-smoke | 5,491 s | the quintic scenario reports its delay steps on stdout while its case is built, and the smoke test read them as part of the scenario name, so the model could not write the vectors after the 45-minute netlist build | 9d5d3e2: the report goes to stderr, the smoke test takes the name alone, refuses an unlisted one and writes the vectors before the build |
| 2 | 9d5d3e2 | soak | 3,536 s | the soak's 520-block simulation was stopped by the testbench runner's fixed 1,800 s limit at block 0xADD of 0xB0A (89%); in run 1 it had finished inside the limit on the same tree, with less load beside it | 29cbf39: `tests/tb/run_all.sh` takes its limit from `TB_TIMEOUT` and names a time-out in the result; `make soak` and `make rates` set 7,200 s |

Run 1, stage by stage (times overlap, because stages run side by side):

| Stage | Result | Time |
|---|---|---|
| synth | passed | 442 s |
| golden | passed | 633 s |
| test | passed | 1,228 s |
| pnr | passed | 2,527 s |
| cdc | passed | 23 s |
| flash-image | passed | 56 s |
| ooc | passed | 209 s |
| utilization | passed | 448 s |
| coverage | passed | 1,748 s |
| soak | passed | 2,979 s |
| model | passed | 72 s |
| models | passed | 1,150 s |
| system | passed | 1,193 s |
| rates | passed | 1,666 s |
| fourstate | passed | 1,716 s |
| netlist-smoke | **failed** | 5,048 s |
| mutants-all | stopped | 30 of 33 rows killed when stopped |

```
netlist_smoke: FAIL, the model could not write the vectors, see build/netlist_smoke/quintic set 1: beam 0 whole-sample delay [4, 4, 4, 6, 8, 13, 20], without a4 and a5 [4, 4, 4, 4, 4, 4, 4]
release: stage netlist-smoke FAILED (exit 2 after 5048 s), see build/release/netlist-smoke.log
release: stopping every stage
release: stopped at stage netlist-smoke
```

Run 2 passed synth (401 s), golden (556 s), test (1,307 s), pnr (2,721 s), cdc (25 s),
flash-image (65 s) and ooc (233 s) before the soak failed, and the stop ended utilization,
coverage, mutants-all and netlist-smoke:

```
FAIL soak: stopped without a result line:  (2636 s)
release: stopping every stage
release: stopped at stage soak
```

After each stop `ps` found no simulator, nextpnr, yosys or planted-fault copy of the run
still running. In the release 1.0 review four nextpnr processes had kept routing for 20
minutes after such a stop.

## Figures from the stages that passed

| Figure | Target | Release 1.1 candidate |
|---|---|---|
| Place and route, complete image | every clock, hold too, on the committed seed and one other, all four reported | all four seeds meet every clock with no hold violation (runs 1 and 2, identical); bitstreams packed |
| Clock crossings (`make cdc`, seed 1) | listed, synchronized and bounded | PASS, 132 crossings, both runs |
| Golden image | clocks on the committed seed and one other | four seeds met (sys_clk 150.5, 147.0, 171.4, 160.7 MHz; rgmii_rxc 225.3 to 250.1 MHz), packed with next boot address 0x400000 (410,989 bytes) |
| Flash image | builds from both bitstreams | every offset checked, primary image 1,648,486 bytes at 0x400000 |
| Engine size (`make utilization`) | below 3,656 LUT equivalents, at most 4 DP16KD and 8 multipliers | 3,565 (release 1.0: 3,324, +7.3%), 0 DP16KD, 6 multipliers, met (`runs/utilization.md`) |
| Engine out of context | 133 MHz | 141.6 MHz routed, met |
| Other units out of context | a third above their clock | lane_front 198.5, fft32 162.3, back_rotator 136.4, lane_back 151.2, rx_link 233.6 / 240.5, tx_link 191.6 / 186.9 MHz met; capture 144.2 and control port 158.0 MHz, listed misses |
| Line coverage | 90% | 92.5% (4,383 of 4,737 lines), run 1 |
| Four-state run | no unknown control output after reset | no X or Z on 61 output bits in 28,000 samples; the planted unknown fails (run 1) |
| Rates | 1.37 and 1.2 of 1.5 Gb/s, 112 cycles, 2.4 Gb/s, 70% | 1.37143 and 1.20000 Gb/s, 96 of 112 cycles, capture 2.40000 Gb/s, 778 of 778 records, SDRAM efficiency 0.7968 (run 1) |
| Soak | 520 blocks compared | passed in run 1, 98,112 frames compared in full; stopped by the time-out in run 2 |
| System testbench | every fallback path | 163 passed, 0 failed (run 1) |
| Cell models | agree with the primitives | 39,997 and 19,997 passed (run 1) |
| Murphi models | pass | control_messages 4,769,647 states, engine_pipeline 22,639,896 states, both PASS (run 1) |
| CI tests | within 20 minutes | `.ci/run` on fresh clones with the machine otherwise idle: 16 min 20 s (bfca721) and 18 min 12 s (f7668ad). Inside the release runs, beside place and route, the golden image, the netlist build and the soak: 20 min 28 s and 21 min 47 s |
| Planted faults | every row matches its mark | not complete in either run; rows 36 to 42 were run on their own (`runs/mutants.md`) |
| Netlist smoke test | passes | not reached in either run |

The receive link's 0 ppm halves took 769 s and 679 s (run 1) and 767 s and 664 s (run 2)
under the release's load, against their 1,500 s limit.

## Release 1.0 against the release 1.1 candidate

| Item | Release 1.0 (ef45d60) | Release 1.1 candidate (9d5d3e2) |
|---|---|---|
| dsp_clk, seeds 1 to 4 (MHz) | 122.9, 116.3, 120.6, 121.6 | 119.3, 116.5, 118.9, 115.4 |
| sys_clk | 144.7, 147.1, 146.9, 146.3 | 137.2, 131.3, 142.5, 133.2 |
| tx_clk | 169.3, 175.7, 174.2, 171.4 | 167.0, 167.9, 171.5, 174.0 |
| rx0_clk | 220.1, 228.1, 227.6, 223.3 | 227.1, 241.4, 230.3, 233.4 |
| rx1_clk | 241.9, 222.4, 239.9, 252.1 | 235.6, 237.3, 242.7, 237.2 |
| rx2_clk | 221.5, 199.2, 225.1, 228.7 | 231.2, 231.3, 230.0, 233.0 |
| rx3_clk | 236.6, 227.0, 238.1, 247.1 | 252.1, 223.0, 251.4, 254.2 |
| rgmii_rxc | 244.9, 229.9, 234.9, 245.7 | 230.6, 246.9, 224.3, 220.1 |
| Hold/min violations | 0 on every seed | 0 on every seed |
| Logic cells (TRELLIS_COMB) | 63,351 | 63,701 |
| Flip-flops | 42,625 | 42,664 |
| DP16KD | 160 | 160 |
| MULT18X18D | 102 | 102 |
| Engine LUT equivalents | 3,324 | 3,565 |
| CI tests inside the release | 665 s | 1,228 s and 1,307 s |
| Router 1 per seed | 498 to 599 s | 1,165 to 1,236 s (run 1), 1,221 to 1,279 s (run 2) |

The worst sys_clk path of seed 2 runs in the capture unit, from `frame_count` through the
trigger and `keep_end` logic to a clock enable (`runs/pnr-trial-1.1.md`, the same netlist and
placement), not in the request engine that the release changed. The other seeds' sys_clk paths
were not read. Router 1 took twice as long per seed as in
release 1.0's run, on a machine whose load came from the same stages; the trial run of the
same netlist with less beside it took 626 to 649 s.

`runs/placement-release-1.1.png` is seed 1 of run 1 (run 2 placed it identically).

## Not run or not met

- The release is not signed off until one run passes every stage.
- The CI tests took more than 20 minutes inside both release runs, and 16 min 20 s and 18 min
  12 s alone.
- Targets not met, as at release 1.0 and in the README's known issues: the centre ripple,
  the capture depth, the logic estimate and the out-of-context margin of the capture unit and
  the control port.
- The broken variants of the Murphi models were not run.
