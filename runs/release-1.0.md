# Release 1.0

Release 1.0 was signed off on commit ef45d60 with one run of `make release`
from a fresh clone into an empty build folder, with an empty home folder and
Debian's Python (`make release PYTHON=/usr/bin/python3`). `flow/release.sh`
synthesizes first, runs the CI tests, both full-size place and route runs, the
netlist smoke test and the soak side by side, then the other stages as their
inputs are ready, stops at the first failing stage, and ends with the summary of
`flow/release_summary.py`. The machine (15 cores) ran nothing else but a three-minute out-of-context run
of one unit at the start; its load was about 20 to 30.

## Stages

| Stage | Result | Time |
|---|---|---|
| synth | passed | 4 min 23 s |
| test | passed | 11 min 05 s |
| pnr | passed | 28 min 49 s |
| golden | passed | 6 min 01 s |
| netlist-smoke | passed | 55 min 22 s |
| soak | passed | 30 min 53 s |
| coverage | passed | 15 min 18 s |
| mutants-all | passed | 48 min 47 s |
| cdc | passed | 0 min 10 s |
| flash-image | passed | 0 min 31 s |
| ooc | passed | 2 min 27 s |
| rates | passed | 21 min 47 s |
| fourstate | passed | 19 min 59 s |
| system | passed | 18 min 06 s |
| models | passed | 13 min 36 s |
| model | passed | 0 min 52 s |

The stages ran side by side, so their times overlap. The whole run took 64 min
15 s (3,855 s), from 11:02 to 12:06. The CI tests took 665 s with place and
route, the golden image, the netlist smoke test and the soak running beside
them.

## Figures

| Figure | Target | Release run |
|---|---|---|
| Place and route, complete image | every clock, hold too, on the committed seed and one other, all four reported | all four seeds meet every clock with no hold violation (table below); bitstreams packed |
| Clock crossings (`make cdc`, seed 1) | every crossing listed, synchronized and bounded | PASS, 132 crossings |
| Golden image | clocks on the committed seed and one other, next boot address | four seeds met (sys_clk 157.4, 173.3, 151.4 and 164.5 MHz, rgmii_rxc 238.4 to 257.3 MHz), packed with next boot address 0x400000 (410,467 bytes) |
| Flash image | builds from both bitstreams | 16,777,216 bytes; golden image at 0x000000, primary (1,642,437 bytes) at 0x400000, identity at 0xFFD000 and boot record at 0xFFE000 checked |
| Line coverage | 90% | 92.5% (4,382 of 4,738 lines), 32 scenarios |
| Netlist smoke test | passes | PASS, murphi_commit_state_snapshot on the synthesized netlist (built in 2,717 s) |
| Four-state run | no unknown control output after reset | PASS, no X or Z on 61 output bits in 28,000 samples; the planted unknown fails |
| Pin check | every port with its pin and I/O standard | 13 passed, 159 ports |
| Rates | 1.37 and 1.2 of 1.5 Gb/s, 112 cycles, 2.4 Gb/s, 70% | 1.37143 and 1.20000 Gb/s on every link, 96 of 112 cycles in every lane, capture 2.40000 Gb/s, 778 of 778 records, SDRAM efficiency 0.7968 |
| Soak | 520 blocks compared | PASS, 98,112 frames compared in full, 69 register checks |
| Planted faults (`make mutants-all`) | every row matches its mark | 28 passed, 0 failed after the baselines of all nine checks; rows 7 and 31 are equivalent and not run (30 rows) |
| CI tests (`make test`) | pass within 20 minutes | passed in 665 s beside the full-size runs: 679 unit checks, 32 scenarios, 88 model tests and 1 expected failure, 13 CI planted faults |
| System testbench | every fallback path | 163 passed, 0 failed |
| Netlist cell models | agree with the primitives | 39,997 and 19,997 passed, 0 failed |
| Murphi models | pass | control_messages 4,769,647 states, engine_pipeline 22,639,896 states, both PASS |
| Out-of-context timing | a third above each clock | seven of nine units met, capture (144.2 MHz) and control port (152.8 MHz) listed misses |

The place and route table of the summary, from nextpnr's own output:

```
| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 100 | 122.9 | 116.3 | 120.6 | 121.6 |
| rgmii_rxc | 125 | 244.9 | 229.9 | 234.9 | 245.7 |
| rx0_clk | 150.015 | 220.1 | 228.1 | 227.6 | 223.3 |
| rx1_clk | 150.015 | 241.9 | 222.4 | 239.9 | 252.1 |
| rx2_clk | 150.015 | 221.5 | 199.2 | 225.1 | 228.7 |
| rx3_clk | 150.015 | 236.6 | 227.0 | 238.1 | 247.1 |
| sys_clk | 125 | 144.7 | 147.1 | 146.9 | 146.3 |
| tx_clk | 125 | 169.3 | 175.7 | 174.2 | 171.4 |
| hold/min violations | 0 | 0 | 0 | 0 | 0 |
| shortest arrival, dsp_clk (ns) | | 0.41 | 0.41 | 0.41 | 0.41 |
| shortest arrival, rgmii_rxc (ns) | | 0.64 | 0.64 | 0.64 | 0.64 |
| shortest arrival, rx0_clk (ns) | | 0.60 | 0.41 | 0.60 | 0.60 |
| shortest arrival, rx1_clk (ns) | | 0.41 | 0.60 | 0.60 | 0.41 |
| shortest arrival, rx2_clk (ns) | | 0.60 | 0.60 | 0.60 | 0.41 |
| shortest arrival, rx3_clk (ns) | | 0.41 | 0.60 | 0.60 | 0.60 |
| shortest arrival, sys_clk (ns) | | 0.60 | 0.63 | 0.63 | 0.63 |
| shortest arrival, tx_clk (ns) | | 0.64 | 0.46 | 0.46 | 0.46 |
seed 1: every clock met; TRELLIS_COMB 63351/83640, TRELLIS_FF 42625/83640, DP16KD 160/208, MULT18X18D 102/156, TRELLIS_IO 159/365
seed 2: every clock met; TRELLIS_COMB 63351/83640, TRELLIS_FF 42625/83640, DP16KD 160/208, MULT18X18D 102/156, TRELLIS_IO 159/365
seed 3: every clock met; TRELLIS_COMB 63351/83640, TRELLIS_FF 42625/83640, DP16KD 160/208, MULT18X18D 102/156, TRELLIS_IO 159/365
seed 4: every clock met; TRELLIS_COMB 63351/83640, TRELLIS_FF 42625/83640, DP16KD 160/208, MULT18X18D 102/156, TRELLIS_IO 159/365
pnr_summary: committed seed 1 meets timing; 3 other seed(s) meet it
```

nextpnr-ecp5 0.11 prints no positive statement of its hold check. It analyses
hold on this device when `--detailed-timing-report` is given, prints
`N Hold/min time violations` only when there are any, and writes the minimum
arrivals. `flow/pnr_summary.py` takes hold as analysed only when the routed
critical-path reports and the minimum arrivals are present (the "shortest
arrival" rows above), and counts violations from the log.

## The first run, stopped at the out-of-context stage

The first run, on commit fcea954, stopped after 48 minutes at `make ooc`.
nextpnr ends with an error when a routed unit misses its frequency, and
`flow/ooc.sh` took that for a failed run, so the capture unit and the control
port showed no figure. The stages that had finished passed, with the figures
that the second run repeated: synthesis 272 s, the golden image 411 s (four seeds
met), the CI tests 730 s, coverage 935 s (92.5%), place and route 1,962 s (four
seeds met, the same figures to the tenth of a MHz), `make cdc` 11 s (132
crossings), the soak 1,978 s, the flash image 36 s and the Murphi models 65 s.
The netlist smoke test, the planted-fault table, the rates run, the four-state
run, the system testbench and the cell models were running and were stopped.
Commit ef45d60 made `flow/ooc.sh` report a routed miss with its figures and
`flow/ooc_all.sh` compare it with `flow/ooc_misses.txt` (`runs/ooc-release.md`),
and the release was run again from a fresh clone.

## Not run or not met

- Targets not met, each in the README's known issues with its cause: the
  corrected ripple at the channel centres (0.073 dB against 0.01 dB), the
  capture depth (0.874 s against about 0.9 s), the logic estimate (1.20 times),
  and the out-of-context margin of the capture unit and the control port.
- The broken variants of the Murphi models (`make -C formal/murphi
  model-broken`) are not part of the release and were not run.
- `make utilization` is not part of the release; its figures are from commit
  fcea954, whose RTL is that of the release.
- No hardware was used. Image switching, the interface budgets and the
  supervisor are simulated or assumed as the documents say.

## The summary

The run ended with `release: summary FAILED`. Every stage had passed, but the
summary of the release commit looked for the rate figures in the stage's log,
where the rates scenario prints only its PASS line; the figures stay in
`build/rates/rates/sim.log`. Commit 2618b72 makes `flow/release_summary.py` read
that log too, and that script, run on the same build folder, ended
`release_summary: 16 of 16 stages give their figures`. The release itself was
not run again.

