# bivalve-pfb

FPGA image of the station fine-channelizer board, for a Lattice LFE5U-85F
(CABGA756, speed grade 8). It takes four station beams of 96 coarse-channel
streams each on four LVDS receive links. Every stream is delayed in whole
samples under its beam's quintic delay polynomial, split by an 8-tap 32-point
polyphase filterbank into 28 fine channels, corrected for the coarse passband,
fringe-stopped, requantized to 8+8 bits and sent on one of four LVDS transmit
links. A capture unit records up to two beams in 64-bit SDR SDRAM, and a
gigabit Ethernet port carries control requests, polynomial sets and readback.
The DSP clock is 100 MHz.

The specification starts at `doc/specification.rst`. The hand-off documents are:

| Document | Content |
|---|---|
| `doc/interface.rst` | ports, registers, and the outcome wherever requests meet |
| `doc/data_formats.rst` | link frames, sample widths, polynomial format, CRCs |
| `doc/pins_and_banks.rst` | pin and bank plan |
| `doc/clocks_and_resets.rst` | clock and reset plan |
| `doc/clock_crossings.rst` | every clock crossing with its synchronizer and bound |
| `doc/floorplan.rst` | block RAM and multiplier plan of the full-size runs |
| `doc/timing_budgets.rst` | timing budget of each external interface, assumed figures marked |
| `doc/operating_guide.rst` | bring-up and operation from a host |
| `doc/golden_image.rst` | golden image, flash layout, board identity and remote update |
| `doc/control_protocol.rst` | control messages over UDP, statuses, flash requests and watchdog |
| `doc/design_review.rst` | faults found in the plan and the test that covers each |

## Release 1.1 for a host

Release 1.1 moves every beam's delay model from a cubic to a quintic
polynomial. Nothing else in the data path changes. What a host sees:

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| Coefficients per beam | a0 to a3 | a0 to a5, a4 and a5 at 0x0140 to 0x014F |
| Shadow set and checksum | 33 words | 49 words, in the order of `doc/data_formats.rst` |
| Set write (opcode 0x03) | 33 words | exactly 49 words, any other length status 3 |
| POLY_ORDER (0x0129) | reads 0 (unlisted) | reads 5 |
| VERSION (0x0001) | 0x00010000 | 0x00010001 |
| Late boundary of a commit for the next block | COMMAND 37 cycles before the epoch's first strobe | 53 cycles before it |

A host that keeps cubic models writes them as 49-word sets with zero a4 and a5
and gets the release 1.0 outputs bit for bit. A release 1.0 host has its sets
refused, never installed wrongly. The rule is stated once, in
`doc/specification.rst` (Hosts written for release 1.0).

## Building and testing

The tools are those installed on the build machine: Yosys with `read_slang`,
nextpnr-ecp5 0.11 and ecppack, Verilator 5.046, Icarus Verilog 13, and
Debian's Python 3 with NumPy and pytest. The test command is

```
make test
```

which `.ci/run` calls after installing Debian's `python3-numpy`,
`python3-pytest` and `make`. It lints the RTL, runs the model tests, the pin
check, the unit testbenches, the top-level testbench and the flow tests
(`make flow-test`: the stop test of the release script, the lock test of the
place-and-route, golden and out-of-context folders, and the out-of-context
verdict against `flow/ooc_misses.txt`), synthesizes the whole design and packs
it with `nextpnr-ecp5 --pack-only`, and plants the faults of
`tests/mutants.csv` marked for CI in copies of the design, each of which its
check must catch.

| Target | What it does |
|---|---|
| `make pnr` | full-size place and route, seeds 1 to 4 side by side, then ecppack and the seed summary, which passes when the committed seed and another meet every clock |
| `make cdc` | clock-crossing check of the committed seed's routed design |
| `make fourstate` | four-state run of the netlist in Icarus, and the same run with an unknown value planted, which must fail |
| `make netlist-smoke` | a testbench scenario on the synthesized netlist |
| `make coverage` | line coverage of the RTL by the top-level testbench |
| `make golden` | the golden image at full size on four seeds, packed with next boot address 0x400000 |
| `make flash-image` | the 16 MB flash image from the golden and primary bitstreams, with each offset checked |
| `make system` | the system testbench of the image switching (golden image, flash, board supervisor) |
| `make soak` | a 520-block top-level scenario compared with the model throughout |
| `make rates` | a 400-block top-level scenario with two beams captured, checking every stated rate |
| `make mutants-all` | every planted fault of `tests/mutants.csv`, after a baseline run of each check |
| `make models` | the netlist cell models against the ECP5 primitives |
| `make model` | the two Murphi protocol models (needs Debian's `rumur`) |
| `make ooc` | out-of-context timing of the main units, each against its target or, for a listed miss, against the floor that `flow/ooc_misses.txt` gives |
| `make utilization` | per-unit utilization from a synthesis that keeps the hierarchy |
| `make release` | every stage above from a clean checkout (`flow/release.sh`), `make utilization` included, side by side where it can, stopping at the first failing stage together with every process that any stage started, then the summary of every figure (`flow/release_summary.py`) |

Stages are redone when the content of their inputs changes. `build/` can be a
link to a folder elsewhere, and `make release` refuses a build folder that
holds earlier results or a checkout with changes.

## Status

**Release 1.1** (the quintic delay model) is **signed off on commit 4cbef2b**
by run 7 of `make release`, from a fresh clone into an empty build folder,
which passed every stage in 2,940 s. Against e185768, which run 6 had signed
off, 4cbef2b judges a timebase load against the slot before it modulo 2**48,
so a forward load across the 48-bit BSN wrap keeps the pending and active sets
(`runs/load-wrap.md`), and registers the selects of the control port's result
register, which raised the control port's out-of-context figure from 137.1 to
162.6 MHz (`runs/ooc-control-port.md`). The out-of-context stage now holds
each listed miss to a floor. Run 6 had mended six faults found at the board's
pins (`runs/defects-1.1.md`). Every figure below comes from run 7 unless its
row names another run. The commits after 4cbef2b change only records,
documents and the construction of two scenarios in `tests/tb/scenarios.py`,
which writes the same vectors as before. The placement of seed 1 is drawn in
`runs/placement-release-1.1.png` (lanes 0 to 3 red, green, blue and orange,
the engine purple, the links cyan).

| Item | Target | State | Source |
|---|---|---|---|
| Full-size place and route, complete image | every clock, hold too, on the committed seed and one other, all four reported | **met on all four seeds**, no hold violation; committed seed 1: dsp_clk 119.9, sys_clk 138.2, tx_clk 163.9, rx0 to rx3 211.1 to 254.3, rgmii_rxc 214.7 MHz; other seeds dsp_clk 114.8 to 121.0, sys_clk 131.6 to 135.9 MHz; bitstreams packed | `runs/release-1.1.md` |
| Utilization after packing | fits the device | 63,133 of 83,640 logic cells (75%), 42,559 flip-flops, 160 DP16KD, 102 MULT18X18D | `runs/release-1.1.md` |
| Engine size | below 3,656 LUT equivalents (release 1.0 3,324 plus a tenth), no more RAMs or multipliers | **met**, 3,595 (+8.2%), 0 DP16KD, 6 MULT18X18D, from the release run | `runs/release-1.1.md`, `runs/utilization.md` |
| Engine out of context | 133 MHz | **met**, 139.7 MHz | `runs/release-1.1.md` |
| Clock crossings | every crossing listed, synchronized and bounded | `make cdc` PASS, 135 crossings | `runs/release-1.1.md` |
| Golden image and flash image | clocks on the committed seed and one other, next boot address; image builds | golden image met on four seeds (sys_clk 140.3 to 170.2 MHz), packed with next boot address 0x400000; flash image, every offset checked | `runs/release-1.1.md` |
| Line coverage by the top-level testbench | 90% | 92.9% (4,457 of 4,796 lines) | `runs/release-1.1.md` |
| Netlist smoke test | passes on the synthesized netlist | murphi_commit_state_snapshot passes on the netlist (48 frames in full, 17 register checks) | `runs/release-1.1.md` |
| Four-state run | no unknown control output after reset | no X or Z on 61 output bits in 28,000 samples; the planted unknown fails | `runs/release-1.1.md` |
| Rates at full length | as release 1.0 | every figure as in release 1.0: 1.37143 and 1.20000 Gb/s per link, 96 of 112 cycles, capture 2.40000 Gb/s, 778 of 778 records, SDRAM efficiency 0.7968 | `runs/release-1.1.md` |
| Soak | 520 blocks compared with the model | passed, 98,112 frames compared in full | `runs/release-1.1.md` |
| Planted faults | every row matches its mark | `make mutants-all` 33 passed, 0 failed, rows 7, 31, 36 and 38 equivalent and not run | `runs/release-1.1.md`, `runs/mutants.md` |
| Image switching, cell models, Murphi models | as release 1.0 | 195 system checks pass, the golden image's cut boot record entry among them; 39,997 and 19,997 cell-model checks pass; both Murphi models pass | `runs/release-1.1.md` |
| Top-level testbench | bit-exact against the model | 44 scenarios pass, none listed as a known miss, quintic, bsn_wrap, load_across_wrap, load_after_wrap, link_lead, boot_record_cut and the transmit reset scenarios among them | `runs/release-1.1.md` |
| CI (`make test`) | within 20 minutes | **met**, 11 min 52 s inside run 7 (729 unit checks, 44 scenarios, 129 model tests, 13 planted faults), with the release's other stages beside it; `.ci/run` alone 527 s on a fresh clone of 3ff16f2 | `runs/release-1.1.md` |
| Out-of-context timing | each unit about a third above its clock | seven of nine units met; capture (144.18 MHz) and control port (162.55 MHz) listed misses, each above the floor that `flow/ooc_misses.txt` gives (known issue 4) | `runs/release-1.1.md` |

The release 1.0 rows below for the filter figures, the capture depth, the
pin plan and the timing budgets hold for release 1.1 too, because the release
changed none of those parts. The logic use is 37,938 LUT4 and 8,216 carry
cells in run 7's utilization stage, about 54,400 LUTs against the estimate of
45,400 (known issue 3).

**Release 1.0** is signed off on commit ef45d60. The figures below come from
its release run from a clean clone (`runs/release-1.0.md`), unless a row names
another source. Every stage passed; the summary script of that commit missed
the rate lines in the rates scenario's own log, and its correction (commit
2618b72) read the same logs and found every figure. Later commits change only
records, documents and that summary script.

| Item | Target | State | Source |
|---|---|---|---|
| Full-size place and route, complete image | every clock, hold too, on the committed seed and one other | **met on all four seeds**, no hold violation; committed seed 1: dsp_clk 122.9, sys_clk 144.7, tx_clk 169.3, rx0 to rx3 220.1 to 241.9, rgmii_rxc 244.9 MHz; other seeds dsp_clk 116.3 to 121.6, sys_clk 146.3 to 147.1 MHz; bitstreams packed | `runs/release-1.0.md` |
| Utilization after packing | fits the device | 63,351 of 83,640 logic cells (76%), 42,625 flip-flops, 160 DP16KD, 102 MULT18X18D | `runs/release-1.0.md` |
| Clock crossings | every crossing listed, synchronized and bounded | `make cdc` PASS, 132 crossings | `runs/release-1.0.md` |
| Golden image | its clocks on the committed seed and one other, next boot address | met on four seeds (sys_clk 151.4 to 173.3 MHz), packed with next boot address 0x400000 | `runs/release-1.0.md` |
| Flash image | builds from both bitstreams | 16 MB, every offset, IDCODE, multi-boot bit and next boot address checked | `runs/release-1.0.md` |
| Line coverage by the top-level testbench | 90% | 92.5% (4,382 of 4,738 lines) | `runs/release-1.0.md` |
| Netlist smoke test | passes on the synthesized netlist | the scenario murphi_commit_state_snapshot passes on the synthesized netlist (48 frames compared in full, 17 register checks) | `runs/release-1.0.md` |
| Four-state run | no unknown control output after reset | no unknown value on 61 output bits in 28,000 samples after reset; the run with an unknown planted on `led[0]` fails as it must | `runs/release-1.0.md` |
| Pin plan | every port with its pin and I/O standard | 13 checks pass, 159 ports | `runs/release-1.0.md` |
| Timing budgets | every external interface, assumed figures marked | receive and transmit links, RGMII, SDRAM, configuration flash, station reference and oscillator, slow pins | `doc/timing_budgets.rst` |
| Rates at full length | link 1.37 and 1.2 of 1.5 Gb/s, 112 lane cycles, capture 2.4 Gb/s, SDRAM 70% | met: each receive link 1.37143 Gb/s, each transmit link 1.20000 Gb/s, 96 of 112 dsp_clk cycles per coarse sample in every lane, capture 2.40000 Gb/s with no record lost (778 of 778), SDRAM efficiency 0.797 with refresh | `runs/release-1.0.md`, `runs/rates.md` |
| Soak | 520 blocks compared with the model | passed, 98,112 frames compared in full | `runs/release-1.0.md` |
| Planted faults | every row matches its mark | 30 rows, two or more per unit that count: `make mutants-all` 28 passed, 0 failed (every row caught as marked), rows 7 and 31 shown equivalent, no listed miss; CI runs 13 | `runs/release-1.0.md`, `runs/mutants.md` |
| CI (`make test`) | within 20 minutes | passed in 11 min 5 s within the release run (679 unit checks, 32 scenarios, 88 model tests, 13 planted faults), on a machine running place and route beside it | `runs/release-1.0.md` |
| Top-level testbench | bit-exact against the model | 32 scenarios pass, none listed as a known miss; every scenario checks the output alignment, the watchdog and the flags of header-only frames | `runs/release-1.0.md` |
| Unit testbenches | | 8 units, 679 checks pass | `runs/release-1.0.md` |
| Image switching | every fallback path | 163 checks pass: hang, failed configuration, unconfirmed trial, boards with their own, blank and corrupt identity sectors, erases at the scaled maximum times with the watchdog running, BOOT_STATUS read in the hold-off; a golden image that names address 0 caught | `runs/release-1.0.md` |
| Murphi models | pass | both pass; each of the 11 broken variants was caught at an earlier commit (`make -C formal/murphi model-broken`, not part of the release) | `doc/protocol_models.rst` |
| Out-of-context timing | each unit about a third above its clock | seven of nine units met; the capture unit (sys_clk 144.2 MHz) and the control port (152.8 MHz) miss 167 MHz and are listed misses (known issue 4) | `runs/ooc-release.md` |
| Model tests | | 88 passed, 1 expected failure (the centre ripple) | `runs/release-1.0.md` |
| Filter stopband | -60 dB beyond 1.5 fine channels | -76.6 dB through the model's arithmetic, met | `runs/filter-figures.md` |
| Corrected ripple, white-noise power per channel | 0.01 dB | 0.00013 dB peak to peak, met | `runs/filter-figures.md` |
| Corrected ripple, channel centres | 0.01 dB | 0.073 dB peak to peak, **not met** (known issue 1) | `runs/filter-figures.md` |
| Capture depth | about 0.9 s | 0.874 s of two beams in 256 MB, **not met** (known issue 2) | `doc/unit_capture.rst` |
| Logic use | the requirements' estimate of 45,400 LUTs | about 54,600 LUTs, 1.20 times (known issue 3) | `runs/utilization.md` (commit fcea954, the same RTL) |

## Known issues

Each entry gives the cause and the best figure reached. A failing
testbench scenario stays in the run and is listed in
`tests/tb/known_misses.txt`, which the testbench compares with its results.

1. **Corrected ripple at the channel centres, 0.073 dB against 0.01 dB.** The
   stated coarse filter (20 taps per branch, half power at the coarse channel
   edge, after "LFAA signal processing structure", section 2.1) bends inside
   fine channels -13, -12, 12 and 13, and one real gain per channel cannot
   flatten both the centre value and the white-noise power there. Three
   attempts are recorded in `runs/filter-figures.md`: minimax gains (0.037 dB
   on both measures), a narrower fine prototype (0.011 dB, with holes of
   -29.7 dB between fine channels) and a coarse filter flat through the kept
   band (0.0046 dB, but 34 taps per branch, 1.7 times the background
   design). The default gains equalize white-noise power.
2. **Capture depth 0.874 s against about 0.9 s.** The 688-word records share
   one header among 48 frames; the samples alone would fill 256 MB in 0.895 s,
   so 0.9 s cannot be reached with any header.
3. **Logic use above the estimate.** The image takes about 54,400 LUTs (LUT4
   plus two per carry cell) against the requirements' 45,400, 1.20 times, in
   release 1.1 (run 7's utilization stage; about 54,600 at release 1.0). The
   control port with the flash programmer (2.21 times its estimate, after the
   identity read, the UDP checksums and the heartbeat during flash requests),
   the engine (1.44, half of its release 1.0 size in thirteen 32-bit counters,
   then the quintic terms) and the FFT (1.33, the W8 stage in logic) are the
   units more than a fifth above theirs (`runs/utilization.md`). Nothing was
   padded or cut.
4. **Two units miss their out-of-context margin.** Out of context, on the
   flow's seed, the capture unit reaches sys_clk 144.18 MHz and the control
   port 162.55 MHz against the 167 MHz target, a third above their clock
   (`runs/release-1.1.md`, run 7). `flow/ooc_misses.txt` holds them to floors
   of 144.1 and 162.5 MHz, and the stage fails below a floor. The capture
   writer's frame count, kept tail and registered request set its path. The
   control port reached 159.4 to 163.7 MHz on seeds 1 to 3 once the selects of
   its result register were registered; a further round of four early
   decodes met 167 MHz on the flow's seed but gave 153.6 MHz on another, and
   was not kept. Its remaining paths, in the flash programmer's boot record
   scan, the identity shift and the request engine's end decode, are mostly
   routing (`runs/ooc-control-port.md`, best single figure 172.9 MHz). At full
   size sys_clk meets on every seed, with 19 MHz or more to spare at release
   1.0 and 6.6 to 13.2 MHz in release 1.1 run 7, whose worst sys_clk paths on
   seeds 2 to 4 start in the capture unit.
5. **Interface figures rest on assumptions.** The RGMII receive margins (0.145
   ns setup, 0.25 ns hold) use an assumed clock insertion delay, the DELAYF
   step (25 ps) is assumed, the configuration flash budget assumes 6 ns for
   the path through USRMCLK and the part's data-sheet figures
   (`doc/timing_budgets.rst`), and the flash program and erase times are from
   memory of the part's data sheet and marked assumed (`doc/golden_image.rst`).
6. **Image switching is simulated, not tried.** The system testbench models
   configuration by reading a header and a short record instead of
   configuration frames, and models a hang by stopping the primary control
   path's oscillator; the supervisor's figures are board assumptions. Erases
   at the part's maximum times are simulated with the heartbeat scaled.
7. **A granted register access waits for a stopped dsp_clk.** If dsp_clk
   stopped without a reset in the 15 dsp_clk cycles between the claim and the
   acknowledge of an access, the access would be answered only when the clock
   or a dsp_clk reset returned, and the control port and the watchdog would
   wait with it (`doc/interface.rst`). On this board dsp_clk stops only with
   the station reference, whose loss of PLL lock resets the domain, so the
   wait ends with that reset. The top-level testbench cannot reach the case at
   the pins; `tests/unit/engine/tb_crossing.sv` covers it.
8. **Smaller gaps.** MDIO is held idle. The receive link does not track its
   taps while locked, so a drift out of the eye shows as a lock loss and a
   retry. The Murphi models cover one beam with two streams and a one-word
   shadow set, and do not model the register crossing's timeout
   (`doc/protocol_models.rst`). The testbench does not compare the flags of
   the first block after a timebase load (the model prepares no parameters for
   it), the valid flags of frames that may be cut short, or the saturation
   flag of frames compared by header. The per-lane timing figures of review
   row R8 are placement estimates (`flow/placement_sta.py`), because nextpnr
   reports routed paths per clock. Planted-fault rows 7, 31 and 38 are
   equivalent by a written argument, which yosys `equiv` could not prove (a
   reset value that is never read, and a term tested again by the only branch
   that reads the signal). The 0 ppm receive case runs in two halves because
   Icarus covers only about 5 us of link time per second in that testbench
   and spends half of its time in the testbench's functions. The Python model
   does not model the commit decision latency, so the late boundary is
   checked against the specification by the testbenches alone. The
   register-timeout scenario stops the reference before its commit, so no stop
   falls inside a commit decision at the top level; the boundary itself is
   placed there by commits on both sides of it.
