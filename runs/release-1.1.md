# Release 1.1

Release 1.1 (the quintic delay model) is signed off on commit 4cbef2b by run 7 of
`make release`, from a fresh clone into an empty build folder with an empty home folder and
Debian's Python (`make release PYTHON=/usr/bin/python3`), with nothing else running on the
15-core machine. Every stage passed in 2,940 s (49 min 0 s), from 02:28 to 03:17 on 23
December. Against e185768, the commit of run 6, 4cbef2b compares a timebase load with the
slot before it modulo 2**48 in the engine and the model (`runs/load-wrap.md`), registers the
selects of the control port's result register (`runs/ooc-control-port.md`), holds each
listed out-of-context miss to a floor (`flow/ooc_judge.sh`), and adds two top-level
scenarios, five model tests and an engine unit test of loads across the wrap.

Run 6 had signed off e185768 in 2,931 s (48 min 51 s). Against f8efffa, the commit of run 4,
e185768 mends six faults found at the board's pins, adds a top-level scenario for each and a
link testbench case (`runs/defects-1.1.md`). Run 5, of b50a767, stopped at the
planted-fault stage, described below.

Run 3 had signed off commit 4ff9c14 in 7,299 s (2 h 1 min 39 s), from 19:26 to 21:28, with a
load of 15 to 45: besides the release, two top-level scenarios and the link testbench of a
later change ran for parts of the first hour, and from 20:53 run 4 ran beside its last 35
minutes. Run 4, of commit f8efffa, passed every stage as well, in 7,085 s. Against 4ff9c14 it
recodes the deframer's CRC masks for simulation speed (proven equivalent,
`runs/deframer-crc-speed.md`), locks the golden and out-of-context folders, and marks the
dsp_clk reset of two top-level scenarios when it is asserted. Runs 1 and 2 stopped at a
test-harness fault each, described after the figures. Runs 5 and 6 ran with nothing beside
them, and most of their stages took about half as long as in runs 3 and 4. The machine was
started afresh for this session, so the two pairs of runs may not have run on the same host.

## Run 7 (4cbef2b), stage by stage

| Stage | Result | Time |
|---|---|---|
| synth | passed | 3 min 27 s |
| test | passed | 11 min 52 s |
| pnr | passed | 22 min 34 s |
| golden | passed | 4 min 58 s |
| netlist-smoke | passed | 41 min 54 s |
| soak | passed | 27 min 3 s |
| coverage | passed | 19 min 23 s |
| mutants-all | passed | 30 min 59 s |
| cdc | passed | 0 min 9 s |
| flash-image | passed | 0 min 26 s |
| ooc | passed | 2 min 10 s |
| utilization | passed | 4 min 2 s |
| rates | passed | 18 min 30 s |
| fourstate | passed | 14 min 52 s |
| system | passed | 14 min 43 s |
| models | passed | 11 min 48 s |
| model | passed | 1 min 23 s |

The end of the summary:

```
pnr_summary: committed seed 1 meets timing; 3 other seed(s) meet it
cdc: PASS, 135 crossings, all listed, synchronized and within their bounds
coverage: total 4457 / 4796 lines, 92.9% (the release needs 90%)
  Max frequency for clock      'sys_clk': 162.55 MHz (FAIL at 167.00 MHz)
  below its target, a listed miss at 162.55 MHz (floor 162.5 MHz)
ooc: PASS
release_summary: 17 of 17 stages give their figures
release: every stage passed
```

## Figures of run 7

| Figure | Target | Run 7 (4cbef2b) |
|---|---|---|
| Place and route, complete image | every clock, hold too, on the committed seed and one other, all four reported | all four seeds meet every clock with no hold violation (table below); bitstreams packed |
| Utilization after packing | fits the device | 63,133 logic cells, 42,559 flip-flops, 160 DP16KD, 102 MULT18X18D |
| Clock crossings (`make cdc`, seed 1) | every crossing listed, synchronized and bounded | PASS, 135 crossings; against run 6 the listed RAM read from a transmit header RAM into `crc_pending` is found on lanes 1 and 3 instead of lane 2 (one more), and the check names `capture.reg_ack` instead of `access.reg_valid` as the end of the held register data; both follow the mapping of unchanged RTL |
| Golden image | clocks on the committed seed and one other, next boot address | four seeds met (sys_clk 156.5, 162.1, 140.3, 170.2 MHz; rgmii_rxc 237.8 to 255.6 MHz), packed with next boot address 0x400000 (409,920 bytes) |
| Flash image | builds from both bitstreams | 16,777,216 bytes, primary image (1,642,440 bytes) at 0x400000, identity and boot record checked |
| Engine size (`make utilization`) | below 3,656 LUT equivalents, at most 4 DP16KD and 8 multipliers | 3,595 (+30 for the 48-bit load comparison), 0 DP16KD, 6 multipliers, met |
| Engine out of context | 133 MHz | 139.7 MHz routed, met |
| Other units out of context | a third above their clock | lane_front 193.1, fft32 162.3, back_rotator 136.4, lane_back 145.9, rx_link 250.0 / 252.1, tx_link 183.2 / 191.5 MHz met; capture 144.18 (floor 144.1) and control port 162.55 MHz (floor 162.5), listed misses |
| Line coverage | 90% | 92.9% (4,457 of 4,796 lines), 44 scenarios |
| Netlist smoke test | passes | PASS, murphi_commit_state_snapshot on the synthesized netlist |
| Four-state run | no unknown control output after reset | PASS, no X or Z on 61 output bits in 28,000 samples; the planted unknown fails |
| Rates | 1.37 and 1.2 of 1.5 Gb/s, 112 cycles, 2.4 Gb/s, 70% | 1.37143 and 1.20000 Gb/s on every link, 96 of 112 cycles in every lane, capture 2.40000 Gb/s, 778 of 778 records, SDRAM efficiency 0.7968 |
| Soak | 520 blocks compared | PASS, 98,112 frames compared in full, 72 register checks |
| Planted faults (`make mutants-all`) | every row matches its mark | 33 passed, 0 failed after the self-test (38); rows 7, 31, 36 and 38 equivalent and not run |
| CI tests (`make test`) | pass within 20 minutes | passed in 11 min 52 s inside the release: 729 unit checks, 44 scenarios, 129 model tests and 1 expected failure, 13 CI planted faults, 22 release-stop, 7 folder-lock and 12 out-of-context verdict checks |
| System testbench | every fallback path | 195 passed, 0 failed |
| Netlist cell models | agree with the primitives | 39,997 and 19,997 passed, 0 failed |
| Murphi models | pass | control_messages 4,769,647 states, engine_pipeline 22,639,896 states, both PASS |

```
| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 100 | 119.9 | 121.0 | 118.9 | 114.8 |
| rgmii_rxc | 125 | 214.7 | 225.2 | 242.5 | 237.8 |
| rx0_clk | 150.015 | 211.1 | 225.3 | 227.3 | 221.0 |
| rx1_clk | 150.015 | 216.2 | 228.0 | 227.4 | 223.3 |
| rx2_clk | 150.015 | 239.6 | 228.7 | 217.3 | 235.6 |
| rx3_clk | 150.015 | 254.3 | 243.0 | 256.7 | 236.9 |
| sys_clk | 125 | 138.2 | 131.6 | 132.4 | 135.9 |
| tx_clk | 125 | 163.9 | 161.8 | 160.3 | 164.3 |
| hold/min violations | 0 | 0 | 0 | 0 | 0 |
```

dsp_clk has 14.8 MHz or more to spare on every seed (run 6: 4.7 MHz on seed 2); the worst
dsp_clk path of seed 1 again runs into lane 3's paged gain table in the rotator. The worst
sys_clk paths of seeds 2, 3 and 4 start at the capture writer's frame count (1.84 ns of logic
and 5.5 to 5.8 ns of routing), not in the control port; seed 1's sys_clk path and the tx_clk
paths were not read. `runs/placement-release-1.1.png` shows seed 1 of run 7.

## Run 6 (e185768), stage by stage

| Stage | Result | Time |
|---|---|---|
| synth | passed | 3 min 52 s |
| test | passed | 12 min 30 s |
| pnr | passed | 20 min 52 s |
| golden | passed | 5 min 9 s |
| netlist-smoke | passed | 41 min 31 s |
| soak | passed | 27 min 53 s |
| coverage | passed | 17 min 54 s |
| mutants-all | passed | 29 min 34 s |
| cdc | passed | 0 min 11 s |
| flash-image | passed | 0 min 32 s |
| ooc | passed | 2 min 10 s |
| utilization | passed | 3 min 56 s |
| rates | passed | 17 min 6 s |
| fourstate | passed | 14 min 1 s |
| system | passed | 15 min 26 s |
| models | passed | 10 min 44 s |
| model | passed | 0 min 52 s |

The end of the summary:

```
pnr_summary: committed seed 1 meets timing; 3 other seed(s) meet it
cdc: PASS, 134 crossings, all listed, synchronized and within their bounds
coverage: total 4433 / 4772 lines, 92.9% (the release needs 90%)
PASS soak: 98112 frames compared in full, 1728 by header, 72 register checks (1299 s)
release_summary: 17 of 17 stages give their figures
release: every stage passed
```

## Figures of run 6

| Figure | Target | Run 6 (e185768) |
|---|---|---|
| Place and route, complete image | every clock, hold too, on the committed seed and one other, all four reported | all four seeds meet every clock with no hold violation (table below); bitstreams packed |
| Utilization after packing | fits the device | 63,103 logic cells, 42,554 flip-flops, 160 DP16KD, 102 MULT18X18D |
| Clock crossings (`make cdc`, seed 1) | every crossing listed, synchronized and bounded | PASS, 134 crossings (the serializer start-up's reset synchronizer is new) |
| Golden image | clocks on the committed seed and one other, next boot address | four seeds met (sys_clk 157.0, 157.6, 155.0, 161.7 MHz; rgmii_rxc 219.1 to 242.2 MHz), packed with next boot address 0x400000 (409,999 bytes) |
| Flash image | builds from both bitstreams | 16,777,216 bytes, primary image (1,645,955 bytes) at 0x400000, identity and boot record checked |
| Engine size (`make utilization`) | below 3,656 LUT equivalents, at most 4 DP16KD and 8 multipliers | 3,565, 0 DP16KD, 6 multipliers, met (unchanged) |
| Engine out of context | 133 MHz | 141.6 MHz routed, met |
| Other units out of context | a third above their clock | lane_front 193.1, fft32 162.3, back_rotator 136.4, lane_back 145.9, rx_link 250.0 / 252.1, tx_link 183.2 / 191.5 MHz met; capture 144.2 and control port 137.1 MHz, listed misses |
| Line coverage | 90% | 92.9% (4,433 of 4,772 lines), 42 scenarios |
| Netlist smoke test | passes | PASS, murphi_commit_state_snapshot on the synthesized netlist |
| Four-state run | no unknown control output after reset | PASS, no X or Z on 61 output bits in 28,000 samples; the planted unknown fails |
| Rates | 1.37 and 1.2 of 1.5 Gb/s, 112 cycles, 2.4 Gb/s, 70% | 1.37143 and 1.20000 Gb/s on every link, 96 of 112 cycles in every lane, capture 2.40000 Gb/s, 778 of 778 records, SDRAM efficiency 0.7968 |
| Soak | 520 blocks compared | PASS, 98,112 frames compared in full, 72 register checks |
| Planted faults (`make mutants-all`) | every row matches its mark | 33 passed, 0 failed after the self-test (38); rows 7, 31, 36 and 38 equivalent and not run |
| CI tests (`make test`) | pass within 20 minutes | passed in 12 min 30 s inside the release: 728 unit checks, 42 scenarios, 124 model tests and 1 expected failure, 13 CI planted faults, 22 release-stop checks |
| System testbench | every fallback path | 195 passed, 0 failed (the golden image's cut erase entry added) |
| Netlist cell models | agree with the primitives | 39,997 and 19,997 passed, 0 failed |
| Murphi models | pass | control_messages 4,769,647 states, engine_pipeline 22,639,896 states, both PASS |

```
| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 100 | 114.5 | 104.7 | 115.8 | 116.1 |
| rgmii_rxc | 125 | 226.0 | 256.9 | 236.6 | 234.6 |
| rx0_clk | 150.015 | 229.6 | 222.7 | 224.0 | 227.1 |
| rx1_clk | 150.015 | 245.3 | 234.9 | 226.3 | 244.6 |
| rx2_clk | 150.015 | 229.9 | 218.0 | 223.1 | 227.4 |
| rx3_clk | 150.015 | 230.0 | 241.0 | 260.1 | 251.7 |
| sys_clk | 125 | 149.9 | 129.5 | 136.5 | 141.4 |
| tx_clk | 125 | 155.6 | 160.8 | 163.8 | 163.9 |
| hold/min violations | 0 | 0 | 0 | 0 | 0 |
```

Seed 2 met dsp_clk with 4.7 MHz to spare, the least of any release run (run 4: 112.2 MHz or
more). Its worst path runs in lane 3's rotator, from `tag_line` through the paged gain
table's LUT RAM read and eight LUTs to `gain_held`, 2.02 ns of logic and 7.54 ns of routing.
None of the six mends touched that path, and the other seeds' dsp_clk paths were not read.
tx_clk fell from 173.3 MHz or more in run 4 to 155.6 MHz or more, against 125 MHz; its paths
were not read. Run 6's placement picture was replaced by run 7's.

## Run 5 (b50a767), stopped at the planted faults

Run 5 held the six mends and their scenarios without the link testbench case. Every stage but
two passed with the figures of run 6, whose netlist and placement are the same (the RTL did
not change between the two commits, and the placement pictures of seed 1 are byte for byte
equal). Row 32 of the planted-fault table (`rx_deframer.sv`, `if (frame_begin)` inverted,
which leaves `sample_index` at zero) survived:

```
mutant 32: survived, 317 s: line moved from 354 to 359; mutant_check: unit testbench link / mutant_check: link: 122 passed, 0 failed / mutant_check: top-level scenario normal / mutant_check: normal: PASS normal: 816 frames compared in full, 1680 by header, 37 register checks (46 s)
32 passed, 1 failed
release: stopped at stage mutants-all
```

The alignment FIFO now writes its words from a counter of its own and uses `sample_index`
only to drop a frame whose slot is still held at its sample 32, which happens only when the
FIFO is full. No test filled it and read the held frames back. Commit 67998aa adds that case
to the link testbench: it fills the FIFO, lets three frames arrive, and reads the 16 held
frames back sample for sample. With the fault it fails (143 passed, 3 failed), and
`flow/mutants.py run --rows 32` reports the row killed. The stop ended the rates stage; the
other 15 stages had passed, in 2,903 s to the stop.

## Run 3 (4ff9c14), stage by stage

| Stage | Result | Time |
|---|---|---|
| synth | passed | 8 min 24 s |
| test | passed | 26 min 11 s |
| pnr | passed | 48 min 17 s |
| golden | passed | 13 min 55 s |
| netlist-smoke | passed | 107 min 9 s (netlist built in 5,086 s) |
| soak | passed | 59 min 41 s |
| coverage | passed | 31 min 44 s |
| mutants-all | passed | 87 min 3 s |
| cdc | passed | 0 min 24 s |
| flash-image | passed | 1 min 5 s |
| ooc | passed | 4 min 0 s |
| utilization | passed | 8 min 1 s |
| rates | passed | 35 min 46 s |
| fourstate | passed | 34 min 38 s |
| system | passed | 24 min 2 s |
| models | passed | 21 min 10 s |
| model | passed | 1 min 29 s |

The stages run side by side, so their times overlap. The end of the summary:

```
| LUT equivalents (LUT4 + 2 CCU2C + 4 LUT RAM) | at most 3,656 (release 1.0: 3,324) | 3,565 | met |
| DP16KD | at most 4 | 0 | met |
| MULT18X18D | at most 8 | 6 | met |
pnr_summary: committed seed 1 meets timing; 3 other seed(s) meet it
netlist_smoke: PASS murphi_commit_state_snapshot: 48 frames compared in full, 1680 by header, 17 register checks (201 s)
PASS soak: 98112 frames compared in full, 1728 by header, 72 register checks (2835 s)
release_summary: 17 of 17 stages give their figures
release: every stage passed
```

## Figures of run 3

| Figure | Target | Release 1.1 (4ff9c14) |
|---|---|---|
| Place and route, complete image | every clock, hold too, on the committed seed and one other, all four reported | all four seeds meet every clock with no hold violation (table below); bitstreams packed |
| Clock crossings (`make cdc`, seed 1) | every crossing listed, synchronized and bounded | PASS, 132 crossings |
| Golden image | clocks on the committed seed and one other, next boot address | four seeds met (sys_clk 150.5, 147.0, 171.4, 160.7 MHz; rgmii_rxc 225.3 to 250.1 MHz), packed with next boot address 0x400000 (410,989 bytes) |
| Flash image | builds from both bitstreams | 16,777,216 bytes, primary image (1,648,486 bytes) at 0x400000, identity and boot record checked |
| Engine size (`make utilization`) | below 3,656 LUT equivalents, at most 4 DP16KD and 8 multipliers | 3,565 (release 1.0: 3,324, +7.3%), 0 DP16KD, 6 multipliers, met |
| Engine out of context | 133 MHz | 141.6 MHz routed, met |
| Other units out of context | a third above their clock | lane_front 198.5, fft32 162.3, back_rotator 136.4, lane_back 151.2, rx_link 233.6 / 240.5, tx_link 191.6 / 186.9 MHz met; capture 144.2 and control port 158.0 MHz, listed misses |
| Line coverage | 90% | 92.5% (4,383 of 4,737 lines), 34 scenarios |
| Netlist smoke test | passes | PASS, murphi_commit_state_snapshot on the synthesized netlist |
| Four-state run | no unknown control output after reset | PASS, no X or Z on 61 output bits in 28,000 samples; the planted unknown fails |
| Rates | 1.37 and 1.2 of 1.5 Gb/s, 112 cycles, 2.4 Gb/s, 70% | 1.37143 and 1.20000 Gb/s on every link, 96 of 112 cycles in every lane, capture 2.40000 Gb/s, 778 of 778 records, SDRAM efficiency 0.7968 |
| Soak | 520 blocks compared | PASS, 98,112 frames compared in full, 72 register checks |
| Planted faults (`make mutants-all`) | every row matches its mark | 33 passed, 0 failed after the self-test (38) and the baselines of all nine checks; rows 7, 31, 36 and 38 are equivalent and not run |
| CI tests (`make test`) | pass within 20 minutes | passed, but in 26 min 11 s inside the release, not met there: 704 unit checks, 34 scenarios, 121 model tests and 1 expected failure, 13 CI planted faults, 22 release-stop checks |
| System testbench | every fallback path | 163 passed, 0 failed |
| Netlist cell models | agree with the primitives | 39,997 and 19,997 passed, 0 failed |
| Murphi models | pass | control_messages 4,769,647 states, engine_pipeline 22,639,896 states, both PASS |

The receive link's 0 ppm halves took 1,074 s and 939 s inside run 3, against their 1,500 s
limit, and the other receive cases about 700 s. Commit 2a70e8f recoded the deframer's CRC
masks, which halves these times (`runs/deframer-crc-speed.md`).

The place and route table of the summary:

```
| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| dsp_clk | 100 | 119.3 | 116.5 | 118.9 | 115.4 |
| rgmii_rxc | 125 | 230.6 | 246.9 | 224.3 | 220.1 |
| rx0_clk | 150.015 | 227.1 | 241.4 | 230.3 | 233.4 |
| rx1_clk | 150.015 | 235.6 | 237.3 | 242.7 | 237.2 |
| rx2_clk | 150.015 | 231.2 | 231.3 | 230.0 | 233.0 |
| rx3_clk | 150.015 | 252.1 | 223.0 | 251.4 | 254.2 |
| sys_clk | 125 | 137.2 | 131.3 | 142.5 | 133.2 |
| tx_clk | 125 | 167.0 | 167.9 | 171.5 | 174.0 |
| hold/min violations | 0 | 0 | 0 | 0 | 0 |
seed 1: every clock met; TRELLIS_COMB 63701/83640, TRELLIS_FF 42664/83640, DP16KD 160/208, MULT18X18D 102/156, TRELLIS_IO 159/365
```

The synthesized netlist and the placement of seed 1 are byte for byte those of run 1
(same checksums). The placement picture of run 4's seed 1 was replaced by later runs'.

## Run 4 (f8efffa)

Run 4 started at 20:53 from a fresh clone while run 3 finished, so its synthesis, CI tests,
place and route and golden image ran beside run 3's last stages (load up to 45), and it ended
at 22:51.

| Stage | Result | Time |
|---|---|---|
| synth | passed | 9 min 9 s |
| test | passed | 34 min 28 s |
| pnr | passed | 59 min 50 s |
| golden | passed | 22 min 14 s |
| netlist-smoke | passed | 108 min 56 s (netlist built in 4,736 s) |
| soak | passed | 66 min 35 s |
| coverage | passed | 30 min 48 s |
| mutants-all | passed | 65 min 50 s |
| cdc | passed | 0 min 21 s |
| flash-image | passed | 0 min 52 s |
| ooc | passed | 3 min 28 s |
| utilization | passed | 8 min 42 s |
| rates | passed | 32 min 12 s |
| fourstate | passed | 31 min 11 s |
| system | passed | 22 min 46 s |
| models | passed | 20 min 28 s |
| model | passed | 1 min 12 s |

Its figures equal run 3's except where the recoded deframer changed the netlist:

| Figure | Run 3 (4ff9c14) | Run 4 (f8efffa) |
|---|---|---|
| dsp_clk, seeds 1 to 4 (MHz) | 119.3, 116.5, 118.9, 115.4 | 119.6, 120.7, 119.6, 112.2 |
| sys_clk | 137.2, 131.3, 142.5, 133.2 | 141.9, 142.7, 139.3, 129.2 |
| tx_clk | 167.0, 167.9, 171.5, 174.0 | 180.5, 173.3, 180.0, 175.2 |
| rx0_clk | 227.1, 241.4, 230.3, 233.4 | 237.2, 236.3, 233.1, 236.9 |
| rx1_clk | 235.6, 237.3, 242.7, 237.2 | 220.0, 241.0, 233.8, 221.7 |
| rx2_clk | 231.2, 231.3, 230.0, 233.0 | 226.9, 232.1, 216.9, 229.5 |
| rx3_clk | 252.1, 223.0, 251.4, 254.2 | 236.8, 257.9, 232.6, 255.4 |
| rgmii_rxc | 230.6, 246.9, 224.3, 220.1 | 237.3, 238.0, 219.6, 244.3 |
| Hold/min violations | 0 on every seed | 0 on every seed |
| Logic cells (TRELLIS_COMB) | 63,701 | 63,604 |
| Flip-flops, DP16KD, MULT18X18D | 42,664, 160, 102 | 42,664, 160, 102 |
| Primary bitstream | 1,648,486 bytes | 1,646,248 bytes |
| Whole image, LUT4 and CCU2C (`make utilization`) | 38,244 and 8,311 | 38,213 and 8,311 |
| Receive link out of context | 233.6 / 240.5 MHz | 244.1 / 249.9 MHz |
| Line coverage | 92.5% (4,383 of 4,737) | 92.5% (4,378 of 4,732) |
| Slowest planted-fault rows (link) | rows 6 and 35, 1,541 and 1,545 s | row 6, 684 s |
| Receive link 0 ppm halves in the CI tests | 1,074 s and 939 s | 1,052 s and 945 s |

The engine (3,565 LUT equivalents, 0 DP16KD, 6 multipliers, 141.6 MHz out of context), the
golden image (four seeds met with the same figures), `make cdc` (132 crossings), the
netlist smoke test, the four-state run, the rates, the soak (98,112 frames), the system
testbench (163), the cell models and the Murphi models gave the same results as in run 3.
The planted-fault table passed 33 rows with rows 7, 31, 36 and 38 skipped as equivalent.

The CI tests took 34 min 28 s inside run 4 because they ran during the heaviest overlap of
the two runs; the link halves took as long as in run 3 for the same reason, so the runs do not
show the recoding's gain there. The link rows of the planted-fault table, which ran in the
quieter second hour, took half their run 3 time.

## Release 1.0 against release 1.1

| Item | Release 1.0 (ef45d60) | Release 1.1 (4ff9c14, run 3) |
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
| CI tests inside the release | 665 s | 1,571 s (runs 1 and 2: 1,228 s and 1,307 s) |
| Router 1 per seed | 498 to 599 s | 1,244 to 1,307 s (runs 1 and 2: 1,165 to 1,279 s) |
| Whole release run | 3,855 s | 7,299 s |

The worst sys_clk path of seed 2 runs in the capture unit, from `frame_count` through the
trigger and `keep_end` logic to a clock enable (`runs/pnr-trial-1.1.md`, the same netlist and
placement), not in the request engine that the release changed. The other seeds' sys_clk paths
were not read. Router 1 took twice as long per seed as in
release 1.0's run, on a machine whose load came from the same stages; the trial run of the
same netlist with less beside it took 626 to 649 s. The whole run took about twice as long as
release 1.0's for the same reason, led by the netlist smoke test's Verilator build.

## Runs 1 and 2, stopped by test-harness faults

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
still running. After the stop of a release 1.0 run of commit f881f20, four nextpnr processes
had kept routing for 20 minutes.

## Not run or not met

- The CI tests took 11 min 52 s inside run 7, 12 min 30 s inside run 6 and 12 min 1 s inside
  run 5, within their 20
  minutes, but 26 min 11 s inside run 3 and 34 min 28 s inside run 4. Alone,
  `.ci/run` took 16 min 20 s and 18 min 12 s on fresh clones of bfca721 and f7668ad, 1,066 s
  (17 min 46 s) at the landing of b79722a, and 949 s (15 min 49 s) on a fresh clone of
  b0d5f15, after the CRC recoding. `make test` on b50a767 took 576 s in a working checkout,
  and `.ci/run` 546 s on a fresh clone of e72bdda (the records of run 6 on e185768), each with
  the machine otherwise idle. `.ci/run` took 527 s on a fresh clone of 3ff16f2 (the records of
  run 7 on 4cbef2b), with an empty home folder and the machine otherwise idle, and passed.
- In run 7 the dsp_clk path of seed 1 and the sys_clk paths of seeds 2 to 4 were read; in
  run 6 only the dsp_clk path of seed 2. The other paths, and the fall of tx_clk from run 4
  (173.3 MHz or more) to 160.3 MHz or more, were not looked into.
- `make test` on 6c4f510 (the load mend, its tests and the control port's first round) took
  1,346 s in a working checkout while other out-of-context and simulation runs shared the
  machine, and passed.
- Targets not met, as at release 1.0 and in the README's known issues: the centre ripple,
  the capture depth, the logic estimate and the out-of-context margin of the capture unit and
  the control port.
- The broken variants of the Murphi models were not run.
- No hardware was used. Image switching, the interface budgets and the supervisor are
  simulated or assumed as the documents say.
