# Full-size runs G to M: the complete image routed and closed

Run J routes the complete primary image on four seeds side by side and meets every clock with
no hold violation on seeds 1, 2 and 4. Seed 1 is the committed seed. The netlist is that of
commit 1290ac5, placed with the block plan of `flow/floorplan_blocks.py` of commit 2bdaa65, the
static placer and router 1, which are the defaults of `flow/pnr.sh` and `make pnr` from that
commit on.

## Cause

Runs A to F never finished routing, and the placement estimates of dsp_clk and sys_clk stayed
at 55 to 77 MHz whatever was changed. Two causes were found in this round.

- **Unroutable constant arcs.** `rtl/common/mult_reg.sv` tied the multipliers' cascade inputs
  (SRIA, SRIB) and their unused clock, enable and reset lines to constants. nextpnr routes a
  tied multiplier control or cascade pin from its constant driver, and the cascade inputs cannot
  be reached from the fabric: the FFT alone failed out of context with `Failed to find a route
  for arc ... of net $PACKER_GND_NET`, and the complete image carried about 3,500 such arcs
  since run E. The pins are now left open (commit fc75cba).
- **Logic on both sides of long routes.** `flow/placement_sta.py` (new) reads the placement dump
  and searches register-to-register paths with nextpnr's placement delay formula, so a placement
  that does not route can be read path by path. Run G placed the run F netlist again for it.
  The failing paths were decoded strobes driving hundreds of enables (lane block start,
  engine parameter load), table muxes and the tap rotator feeding multiplier inputs, resets
  spanning the die, and the control port's write strobe reaching the capture unit in one
  cycle. Every unit was spread over most of the die, because the placer scattered each lane's
  multipliers along whole rows (lane 0's filter multipliers from X8 to X91).

```
clock $glbnet$dsp_clk: 78938 endpoints, worst estimate 17.20 ns (58.1 MHz)      run G, seed 1
  endpoints over 10.0 ns: 3261
       392  timebase.tb_cycle  ->  engine.param
       313  bus_slice[].slice.rst  ->  lane_slice[].lane.back.phase_state.channel_bits
       274  lane_slice[].lane.front.g_bank[].bank.read_data  ->  ...filter.g_tap[].multiply_re.multiplier
       251  lane_slice[].lane.front.g_bank[].bank.read_data  ->  ...filter.g_tap[].multiply_im.multiplier
```

## Fixes

Commits 348df3a to 1290ac5 register every path that the search named, with the function and
every written rule unchanged (make test passed after each group): the tap rotator and filter
coefficients ahead of the multipliers, the FFT twiddle operands and products, the lane's
channel and gain tables moved into LUT RAM with one RAM per page, block starts and table starts
as registers, engine enables computed a cycle early, timebase inputs, register decodes ahead of
the request, two bus slices per slave, a register slice on the capture port, receive resets
relayed beside their loads, head_valid registered, and per-bank history write registers.
`flow/floorplan_blocks.py` fixes all block RAMs and multipliers: each lane takes one quarter
of the die, its history banks in two RAM rows with a bank's three blocks side by side, and its
24 multipliers in one multiplier row with each filter tap's pair in one DSP slice (review row
R8: lanes 2 and 3 share row 58, 48 of 52 sites).

## Runs

Static placer, four seeds side by side on 15 cores shared with the test runs. Figures in MHz;
in brackets the placement estimate where routing did not finish.

| Run | Netlist | Plan | Router | Result |
|---|---|---|---|---|
| G | run F (23754da) | none, and the first block plan | none (placement dumps) | wire 517,722-546,170 without plan, 392,655-393,470 with it; endpoints over 10 ns 3,261-6,495 and 1,988 |
| H | 9e78fdf | first block plan | 2 (seeds 1, 2), 1 (seeds 3, 4) | first routed complete image; seed 4 meets every clock |
| I | 1290ac5 without the last three fixes | second block plan | 1 | first synthesis mapped the two-page tables to 7,200 flip-flops (2-D arrays), stopped; second placed at 66-77 MHz (head_valid and history write paths), stopped |
| J | 1290ac5 | second block plan (committed) | 1 | seeds 1, 2, 4 meet every clock; seed 3 did not finish routing |
| K | 1290ac5 | third block plan (capture buffers in the top row, lane 0's and 1's back-end blocks beside their filters, engine multipliers left to the placer) | 1 | seeds 2, 3, 4 meet every clock; seed 1 did not finish routing |
| L | 1290ac5 | second block plan | 2 | the placements of run J routed with router 2: every seed routed in 4 to 5 minutes, none met dsp_clk and sys_clk |
| M | 1290ac5 | second block plan | 2 with `--router2-tmg-ripup` | seeds 1 and 3 of run J again: seed 1 met every clock, seed 3 missed sys_clk |

Run H:

| Seed | dsp_clk | sys_clk | tx_clk | rx0_clk | rx1_clk | rx2_clk | rx3_clk | rgmii_rxc | Route time (s) |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 94.47 | 127.55 | 134.92 | 137.29 | 190.55 | 172.03 | 221.73 | 205.85 | 228 |
| 2 | 98.40 | 122.43 | 152.16 | 199.60 | 199.60 | 156.32 | 229.73 | 221.24 | 205 |
| 3 | 107.87 | 123.12 | 176.21 | 232.83 | 232.99 | 222.22 | 247.77 | 224.92 | 467 |
| 4 | 113.64 | 143.60 | 179.60 | 204.58 | 226.40 | 232.94 | 250.63 | 229.20 | 496 |

Router 2 (seeds 1 and 2) finished in 3.5 minutes and gave dsp_clk 94 to 98 MHz; router 1
(seeds 3 and 4) took 8 minutes and gave 108 to 114 MHz, so router 1 became the default. The
seeds differ in placement as well, so run H alone was not a comparison on one placement (the
message of commit 2bdaa65 says it was). Runs L and M below make that comparison.

Run J (targets dsp_clk 100, sys_clk 125, tx_clk 125, rx 150, rgmii_rxc 125 MHz):

| Seed | dsp_clk | sys_clk | tx_clk | rx0_clk | rx1_clk | rx2_clk | rx3_clk | rgmii_rxc | Route time (s) | Wire length |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 124.21 | 138.60 | 163.48 | 190.22 | 233.43 | 232.29 | 242.31 | 242.72 | 865 | 377,446 |
| 2 | 122.31 | 126.68 | 165.86 | 226.24 | 242.90 | 224.32 | 241.20 | 255.49 | 947 | 379,584 |
| 3 | (95.30) | (112.10) | | | | | | | not finished | |
| 4 | 115.19 | 129.13 | 173.55 | 223.51 | 241.66 | 220.36 | 249.69 | 219.64 | 569 | 376,474 |

Runs L and M route the same placements as run J (the placement dumps of both runs are
identical for every seed), with router 2 and with router 2 and its timing-driven rip-up:

| Run, seed | dsp_clk | sys_clk | tx_clk | rx0_clk | rx1_clk | rx2_clk | rx3_clk | rgmii_rxc | Route time (s) |
|---|---|---|---|---|---|---|---|---|---|
| L, 1 | 101.11 | 118.72 | 144.40 | 178.76 | 208.25 | 191.42 | 195.73 | 223.96 | 268 |
| L, 2 | 99.25 | 117.70 | 145.79 | 173.01 | 220.51 | 180.31 | 199.00 | 225.89 | 236 |
| L, 3 | 97.52 | 121.74 | 135.01 | 161.63 | 206.70 | 206.65 | 210.57 | 203.71 | 248 |
| L, 4 | 97.10 | 106.64 | 134.88 | 143.16 | 194.51 | 165.23 | 202.80 | 210.61 | 293 |
| M, 1 | 101.96 | 127.62 | 133.60 | 177.81 | 208.25 | 200.52 | 214.22 | 217.53 | 234 |
| M, 3 | 100.36 | 121.74 | 135.01 | 161.63 | 206.70 | 206.65 | 210.57 | 203.71 | 205 |

Router 2 always finishes in minutes, but on the same placement it gives 20 to 25% less
dsp_clk than router 1 (seed 1: 101.1 against 124.2 MHz), so router 1 stays the default.

No routed seed of run J has a hold or minimum-delay violation (`flow/pnr_summary.py`). Each seed took 25 to 40
minutes from netlist to bitstream with eight place-and-route jobs on the machine. The 250 MHz
edge clock of the transmit links runs on the dedicated edge clock network to the ODDRX2F cells
only; nextpnr derives its 250 MHz constraint and finds no fabric path on it.

Utilization after packing, every seed: 60,607 of 83,640 logic cells (72%), 41,001
flip-flops, 841 LUT RAM write ports, 160 of 208 DP16KD, 102 of 156 MULT18X18D, 159 I/O, 10
DCCA, 2 PLLs.

## Critical paths of seed 1

```
dsp_clk    8.05 ns (1.74 logic, 6.31 routing)  lane_slice[2].lane.gain_index_late[0]
                                                -> lane_slice[2].lane.back.rotator.gain_ram_1 WRE
sys_clk    7.22 ns (1.48 logic, 5.74 routing)  capture.writer -> capture.controller.next_word CE
tx_clk     6.12 ns (1.65 logic, 4.46 routing)  lane_slice[0].tx.crc -> lane_slice[0].tx.crc
rx0_clk    5.26 ns (1.48 logic, 3.78 routing)  lane_slice[0].rx.read_sync.q -> read_sync.q
rx1_clk    4.28 ns, rx2_clk 4.30 ns, rx3_clk 4.13 ns, rgmii_rxc 4.12 ns
```

The worst dsp_clk path estimate of each lane in the placement of seed 1 (flow/placement_sta.py
--group, the placement formula, not routed delays) is 10.8, 9.5, 9.4 and 9.7 ns for lanes 0
to 3; the routed worst path of the whole clock is 8.05 ns.

## Clock crossings

`flow/cdc_report.py` on the routed seeds 1, 2 and 4 of run J (and seed 4 of run H): PASS, 125
crossings, all listed, synchronized and within their bounds. The largest dsp_clk to sys_clk
arrival is 1.96 ns against 8.0 ns (the placement estimate of run 3 had given 9.11 ns), and the
capture read reset and the transmit FIFO read reset, which start at a local flop, arrive in
1.81 ns and 2.59 ns.

## Not done or open

- The placement picture is `runs/placement-runJ.png` (seed 1): lane 0 red, lane 1 green, lane
  2 blue, lane 3 orange, engine purple, links cyan, the rest grey.
- The per-lane figures above are placement estimates; nextpnr reports routed paths per clock,
  not per lane.
- Seed 3 of run J did not finish routing. Router 1 came down to a few hundred unrouted arcs
  about 25 minutes after placement and then circled between 200 and 600 for 45 minutes; it was
  stopped 90 minutes after the start, the time limit that `flow/pnr.sh` now applies. Its
  placement estimate, dsp_clk 95.3 MHz, was the lowest of the four. Router 2 routes the same
  placement in 4 minutes, and with its timing-driven rip-up reaches dsp_clk 100.4 MHz but
  sys_clk only 121.7 MHz. After these three attempts (router 1, router 2, router 2 with
  timing rip-up) seed 3 stays open with that best figure, and not every seed routes within
  the hour that was asked.
- Run K tried a third plan on the same netlist. Seeds 2, 3 and 4 met every clock (dsp_clk
  122.8, 121.7 and 124.5 MHz, sys_clk 137.9, 154.0 and 146.8 MHz, more sys_clk margin than run
  J), but seed 2 needed 42 minutes of routing and seed 1 circled near 200 to 300 arcs like
  seed 3 of run J and was stopped after 76 minutes. Neither plan routes every seed, so the
  second plan, with the shorter routing times, stays committed. Seed 2 of run K was not packed:
  `flow/pnr.sh` was edited while that seed was running, and bash read the edited script from
  the old offset when nextpnr returned.
- The 16 MB flash image was built from the golden bitstream of the same tree and the primary
  bitstream of seed 1 (1,610,846 bytes, next boot address 0, IDCODE 0x41113043), and every
  offset was checked by `flow/flash_image.py`.
