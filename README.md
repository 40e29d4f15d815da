# bivalve-pfb

FPGA image of the station fine-channelizer board, for a Lattice LFE5U-85F
(CABGA756, speed grade 8). It takes four station beams of 96 coarse-channel
streams each on four LVDS receive links. Every stream is delayed in whole
samples under its beam's cubic delay polynomial, split by an 8-tap 32-point
polyphase filterbank into 28 fine channels, corrected for the coarse passband,
fringe-stopped, requantized to 8+8 bits and sent on one of four LVDS transmit
links. A capture unit records up to two beams in 64-bit SDR SDRAM, and a
gigabit Ethernet port carries control requests, polynomial sets and readback.
The DSP clock is 100 MHz.

The specification starts at `doc/specification.rst`. Formats and arithmetic
are in `doc/data_formats.rst`, ports and registers in `doc/interface.rst`, and
the review of the plan with the coverage of every finding in
`doc/design_review.rst`.

## Building and testing

The tools are those installed on the build machine: Yosys with `read_slang`,
nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, Icarus Verilog 13, and
Debian's Python 3 with NumPy and pytest. The test command is

```
make test
```

which `.ci/run` calls after installing Debian's `python3-numpy`,
`python3-pytest` and `make`. It lints the RTL, runs the model tests, the pin
check, the unit testbenches, the top-level testbench, synthesizes the whole
design and packs it with `nextpnr-ecp5 --pack-only`, and plants the faults of
`tests/mutants.csv` in copies of the design, each of which its check must
catch.

| Target | What it does |
|---|---|
| `make pnr` | full-size place and route, seeds 1 to 4 side by side, then ecppack and the seed summary |
| `make cdc` | clock-crossing check of the committed seed's routed design |
| `make fourstate` | four-state run of the netlist in Icarus, and the same run with an unknown value planted, which must fail |
| `make netlist-smoke` | a testbench scenario on the synthesized netlist |
| `make coverage` | line coverage of the RTL by the top-level testbench |
| `make golden` | the golden image at full size on four seeds, packed with next boot address 0x400000 |
| `make flash-image` | the 16 MB flash image from the golden and primary bitstreams, with each offset checked |
| `make system` | the system testbench of the image switching (golden image, flash, board supervisor) |
| `make soak` | a 520-block top-level scenario compared with the model throughout |
| `make mutants-all` | every planted fault of `tests/mutants.csv`, after a baseline run of each check |
| `make utilization` | per-unit utilization from a synthesis that keeps the hierarchy |
| `make release` | all of the above from a clean checkout |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`, not run in CI) |
| `make ooc` | out-of-context timing of the main units |

Stages are redone when the content of their inputs changes. `build/` can be a
link to a folder elsewhere.

## Status

Figures below name the run or check that made them, and runs are recorded in
`runs/`. The test counts come from `.ci/run` on a clean checkout of commit
739f1b1, which passed in 519 s on a machine busy with a netlist simulation.
Later commits change only records, documents, one blank line and one comment of RTL.

| Item | State | Source |
|---|---|---|
| Bit-exact model, filter stopband | -76.6 dB beyond 1.5 fine channels through the model's arithmetic, target -60 dB, met | `runs/filter-figures.md` |
| Corrected ripple, white-noise power per channel | 0.00013 dB peak to peak, target 0.01 dB, met | `runs/filter-figures.md` |
| Corrected ripple, channel centres | 0.073 dB peak to peak, target 0.01 dB, **not met** (see known issues) | `runs/filter-figures.md` |
| Model tests | 85 passed, 1 expected failure (the centre ripple) | `make model-test` |
| Murphi models | both pass, each of 11 broken variants caught | `doc/protocol_models.rst` |
| Top-level testbench | 30 scenarios pass bit for bit against the model, none listed as a known miss; every scenario checks the transmit alignment (largest skew 0 ns) and the watchdog | `make tb` |
| Soak | 520 blocks, 98,112 frames compared in full, passed | `runs/soak.md` |
| Unit testbenches | 8 units, 604 checks, all pass | `make unit` |
| Pin plan | 13 checks pass, every port placed with its I/O standard | `runs/pin-check.md` |
| Planted faults | 29 rows, two or more per unit: 21 caught, 7 listed misses, 1 shown equivalent; CI runs 12 | `runs/mutants.md` |
| Golden image | every clock met on four seeds at full size (sys_clk 157.4 to 170.3 MHz at commit 1290ac5), no hold violation, packed with next boot address 0x400000 | `runs/golden-pnr.md` |
| Flash image | 16 MB image from the golden bitstream and the primary bitstream of run J seed 1 (1,610,846 bytes), every offset, IDCODE, multi-boot bit and next boot address checked | `runs/pnr-runGJ.md` |
| Image switching | system testbench, every fallback path of review row R12, 101 checks pass, a golden image that names address 0 caught | `runs/golden-system.md` |
| Capture depth | 0.874 s of two beams in 256 MB (688-word records of 48 frames), samples alone would give 0.895 s | `doc/unit_capture.rst` |
| Utilization, complete image | per unit at commit ee4dd63, 1.17 times the requirements' LUT estimate; packed at commit 1290ac5: 60,607 of 83,640 logic cells (72%), 41,001 flip-flops, 841 LUT RAM write ports, 160 DP16KD, 102 MULT18X18D | `runs/utilization.md`, `runs/pnr-runGJ.md` |
| Full-size place and route, complete image (run J, netlist of commit 1290ac5, block plan and flow of commit 2bdaa65) | every clock met with no hold violation on seeds 1, 2 and 4 of four; committed seed 1: dsp_clk 124.2, sys_clk 138.6, tx_clk 163.5, rx 190.2 to 242.3, rgmii_rxc 242.7 MHz; bitstream packed; seed 3 did not finish routing and was stopped after 90 minutes | `runs/pnr-runGJ.md` |
| Clock crossings | `make cdc` on the routed complete image (run J seeds 1, 2 and 4): PASS, 125 crossings, all listed and synchronized, dsp_clk to sys_clk at most 1.96 ns against 8.0 ns | `runs/pnr-runGJ.md` |
| Line coverage | 92.2% of the RTL lines (3,923 of 4,256), target 90%, commit 9e1f8d0 | `runs/coverage.md` |
| Netlist smoke test | the shortest scenario passes on the synthesized complete image, commits 9e1f8d0 and 1290ac5 | `runs/netlist.md` |
| Four-state run | no unknown value on 61 output bits after reset on the complete image, planted unknown caught, commits 9e1f8d0, 23754da and 1290ac5 | `runs/fourstate.md` |

## Known issues

Each entry gives the cause and the best figure reached. A failing
testbench scenario stays in the run and is listed in
`tests/tb/known_misses.txt`, which the testbench compares with its results.

1. **Full-size timing holds on three of four seeds.** Run J (commit 1290ac5,
   `runs/pnr-runGJ.md`) meets every clock on seeds 1, 2 and 4; seed 3 did not finish
   routing, because router 1 circled between 200 and 600 unrouted arcs for 45
   minutes and was stopped at the 90-minute limit, so not every seed routes
   within the hour asked. Router 2 routes that placement in 4 minutes but
   reaches only dsp_clk 100.4 and sys_clk 121.7 MHz even with its timing-driven
   rip-up (runs L and M), and gives 20 to 25% less dsp_clk than router 1 on
   every placement. A third block plan (run K) met every clock on three seeds
   with more sys_clk margin, but one of them took 42 minutes to route and
   another did not finish either. The
   sys_clk margin is small on seed 2 (126.7 MHz against 125 MHz), where the
   capture unit's SDRAM controller and record writer set the path. The per-lane
   figures asked by review row R8 are placement estimates from
   `flow/placement_sta.py`, because nextpnr reports routed paths per clock.
   The fixes came from reading placements path by path after runs A to F
   failed to route: multiplier pins tied to constants that nextpnr could not
   route, logic on both sides of long routes in every unit, and multipliers
   scattered along whole rows.
2. **Corrected ripple at the channel centres, 0.073 dB against 0.01 dB.** The
   stated coarse filter (20 taps per branch, half power at the coarse channel
   edge, after "LFAA signal processing structure", section 2.1) bends inside
   fine channels -13, -12, 12 and 13, and one real gain per channel cannot
   flatten both the centre value and the white-noise power there. Three
   attempts are recorded in `runs/filter-figures.md`: minimax gains (0.037 dB
   on both measures), a narrower fine prototype (0.011 dB, with holes of
   -29.7 dB between fine channels) and a coarse filter flat through the kept
   band (0.0046 dB, but 34 taps per branch, 1.7 times the background
   design). The default gains equalize white-noise power.
3. **Capture depth 0.874 s against about 0.9 s.** The 688-word records share
   one header among 48 frames; the samples alone would fill 256 MB in 0.895 s,
   so 0.9 s cannot be reached with any header.
4. **Logic use above the estimate.** The image takes about 53,200 LUTs against
   the requirements' 45,400 (1.17 times). The control port with the flash
   programmer (1.80 times its estimate), the engine (1.37, half of it in
   thirteen 32-bit counters) and the FFT (1.33, the W8 stage in logic) are the
   units more than a fifth above theirs (`runs/utilization.md`). Nothing was
   padded or cut.
5. **Seven planted faults are not caught** (rows 15, 16, 19, 21, 22, 25 and 29
   of `tests/mutants.csv`). Both rows of the requantizer and both of the
   capture and SDRAM controller are misses. `runs/mutants.md` names the test
   that should catch each, mostly a reset in mid-traffic or an edge value
   that the unit testbenches do not place.
6. **Interface figures rest on assumptions.** The RGMII receive margins (0.145
   ns setup, 0.25 ns hold) use an assumed clock insertion delay, the DELAYF
   step (25 ps) is assumed (`doc/timing_budgets.rst`), and the flash program
   and erase times are from memory of the part's data sheet and marked
   assumed (`doc/golden_image.rst`).
7. **Image switching is simulated, not tried.** The system testbench models
    configuration by reading a header and a short record instead of
    configuration frames, and models a hang by stopping the primary control
    path's oscillator; the supervisor's figures are board assumptions. A block
    erase at the data sheet's maximum (2 s) could reach the supervisor's
    timeout, because the heartbeat waits for the flash engine; this is not
    tested.
8. **A register write that times out while dsp_clk stands still without a
    reset is still carried out when the clock returns**, and its answer is
    discarded. The host must read back after status 5.
9. **Smaller gaps.** MDIO is held idle. The board identity sector is written
    by the flash image script but not read; the MAC and IP addresses are
    parameters. The UDP checksum of requests is not checked and replies carry
    zero. The receive link does not track its taps while locked, so a drift out
    of the eye shows as a lock loss and a retry. In a block that a timebase
    load cuts short, the last frames can be rotated with the next block's
    gains. Frames compared by header only are not checked for their clamp,
    no-set and expired flags. BOOT_STATUS bit 3 cannot be read by a host
    without cancelling the waiting reload. The Murphi models cover one beam
    with two streams and a one-word shadow set (`doc/protocol_models.rst`).
