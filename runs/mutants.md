# Planted faults

`tests/mutants.csv` lists faults planted one at a time in copies of the design, each with
the check that must catch it. A row gives its unit, the file and line, the operator, the
line before and after, the check, whether CI runs it (`ci`), and what is expected
(`expect`): `caught`, `miss` for a fault that the checks are known not to catch, or
`equivalent` for a fault shown to change nothing. Rows leave the table only when their
line is gone or the planted design does not build, and a later draw only adds rows.

## How the table is drawn

`flow/mutants.py draw` tops up every unit to two rows (rows shown equivalent do not
count). Each unit is a set of files, or of line ranges that run from one step comment to
another where a file holds several units, so a range follows the code when lines move.
`python3 flow/mutants.py units` lists the ranges and the number of sites in each. Every
unit draws from its own generator, seeded with the seed and the unit's name, so a redraw
in one unit leaves the others unchanged. Within a unit, the script picks a line and an
operator that applies to it, then one site on the line. A line is drawn again when:

- it is simulation-only code (`ifndef SYNTHESIS`, `ifdef SIM_REGPORT`, messages) or a comment;
- its text occurs more than once in its file, because the runner could not find it after a move;
- the design with the fault fails `verilator --lint-only` or the `read_slang` elaboration
  of the synthesis flow at `bivalve_top`.

Declarations are left alone up to their initial value, so a width is never mutated.
A row that leaves the table keeps its number, which no later draw gives again (`RETIRED` in
`flow/mutants.py`). The draw stops with an error when a retired number is back in the table.

| Operator | Mistake it models |
|---|---|
| `eq-to-ne`, `ne-to-eq` | inverted equality test |
| `lt-to-le`, `le-to-lt`, `gt-to-ge`, `ge-to-gt` | comparison boundary one off (`<=` counts only inside parentheses) |
| `compare-off-by-one` | constant of a comparison one off |
| `plus-to-minus`, `minus-to-plus` | wrong direction of a count or an offset |
| `and-to-or`, `or-to-and` | wrong logical connective |
| `invert-condition` | inverted `if` condition |
| `drop-not` | missing negation |
| `drop-term` | missing qualifier of a conjunction |
| `one-to-zero`, `zero-to-one` | wrong one-bit constant |
| `reset-value` | wrong reset value (only under an `if (rst)` branch) |
| `bit-index-shift` | neighbouring bit of a vector |
| `slice-shift` | field taken one bit off |
| `shift-off-by-one` | constant shift one off |
| `site-shift` | pin on the next ball (constraints) |
| `iotype-lvcmos` | differential pair made single-ended (constraints) |
| `frequency-halve` | clock constraint at half its frequency (constraints) |

`python3 flow/mutants.py selftest` applies every operator to fixed example lines, checks
that the reset and simulation-only finders and the moved-line search give the expected
answer, and runs first in `make mutants`. Its first run failed on the reset finder, which
kept an `end else begin` branch inside the reset branch. The finder now ends the branch
at the `end` that closes it.

## Checks

`flow/mutant_check.sh FILE` picks the unit testbenches and the top-level scenario for an
RTL file and runs them in order, stopping at the first one that fails. Set
`MUTANT_ALL_CHECKS=1` to run them all. Constraint rows use the pin check.

| Files | Unit testbenches | Scenario |
|---|---|---|
| `rtl/link/` | link | normal |
| `rtl/lane/lane_front.sv`, `history_bank.sv`, `front_filter.sv` | front | normal |
| other `rtl/lane/` files | back | normal |
| `rtl/lane/lane.sv` | none | normal |
| `rtl/engine/`, `rtl/control/lane_regs.sv`, `gain_regs.sv`, `reg_crossing.sv` | engine | normal |
| `rtl/capture/` | capture | capture |
| `rtl/net/` | net | ethernet |
| `rtl/flash/` | flash, net | ethernet |
| other `rtl/` files | top | normal |

## Running

`make mutants` (in CI) runs the rows marked `ci` three at a time, and `make mutants-all`
runs every row four at a time after running each distinct check once without a fault
(`--baseline`), so a check that already fails cannot count its rows as caught. The runner
copies the tree for each row, finds the drawn line and plants the fault, lints and
elaborates the planted design, then runs the check. It gives each row one verdict:

| Verdict | Meaning | Result |
|---|---|---|
| killed | the check failed | pass, unless the row is a listed miss |
| survived | the check passed | fail, unless the row is a listed miss |
| stale | the drawn line is in the file no more | fail; the row must leave the table |
| ambiguous | the line moved and now occurs more than once | fail |
| unbuildable | the planted design fails the lint or the elaboration | fail; the row must leave the table |
| timed-out | the check ran past `--timeout` (2400 s) | fail |
| baseline-fails | the check fails without the fault | fail |

When the drawn line is no longer at its number but occurs exactly once in the file, the
fault is planted there and the runner prints `line moved from N to M`. A surviving row
leaves its copy in `build/mutants/work/` for inspection. Rows marked `equivalent` are listed
and not run. `python3 flow/mutants.py equiv ID` tries to prove a row equivalent with
yosys (`equiv_make`, `equiv_simple`, `equiv_induct`), on the module that holds the line
with its default parameters and free inputs (`--top MODULE` proves at an enclosing module
instead, to cover the parameter values that it uses), which is enough to show the fault invisible
in the whole design. A failed proof shows nothing either way.

## First draw and run (rows 1 to 3)

The first three rows were drawn with `python3 flow/mutants.py draw 3 --seed 20261220` at
commit d435c3c, from the first seven design operators and the three constraint operators
over every RTL file, and committed before they ran. Each row was planted in a copy of the
tracked tree and its check run there.

| Row | Fault | Check | Result |
|---|---|---|---|
| 1 | `sdram_dq[30]` moved from ball A13 to A14 in the LPF | pin check | caught: "LPF equals the pin plan's output" failed (11 passed, 2 failed) |
| 2 | timebase BSN counts down instead of up (`timebase.sv` line 99) | engine unit testbench and the normal scenario | caught: normal scenario 0 passed, 1 failed |
| 3 | carry bit forced into the network checksum function (`net_pkg.sv` line 22) | control-port unit testbench and the normal scenario | caught by the control-port unit testbench; the normal scenario, which does not use the Ethernet port, passed |

Result line: `3 passed, 0 failed`. Row 1 would have passed the pin check before
the comparison with the generated LPF was added, because A14 is a free ball of
the same bank; that comparison was added for this reason before the draw.

When these rows were given the `unit`, `ci` and `expect` columns, their other fields
were kept as drawn.

## Per-unit draw (rows 4 to 30)

The rows of every unit were drawn at commit 9e1f8d0, once the RTL was frozen, with

```
python3 flow/mutants.py draw --seed 20261221
```

which added rows 4 to 28 (two per unit, one each for the units that already held row 2,
row 3 and row 1). The table then had SHA-256
`a37ef578170025ec303d84298e9801b27188312801a496f4093777adb73f3444` and was not changed
before the run below. One line was drawn again, `sdram_ctrl.sv:251`, whose text occurs
five times in its file.

Row 11 (`back_sdf_stage.sv:28`, `in_label[SLOT_BITS-1:0]` made `in_label[SLOT_BITS+1:0]`)
passed the Verilator lint at the draw and ran, but yosys refuses it
(`cannot select range of [5:0] from 'logic[4:0]'`), so the design with it does not
synthesize. It left the table for that reason. The draw now elaborates every candidate
with `read_slang` as well, and a redraw of the FFT unit with the same seed
(`draw --seed 20261221 --unit FFT`) refused the same line and added row 29. No other
row of the table fails the `read_slang` elaboration. Row 7 was shown equivalent (below)
and a redraw of its unit with the same seed added row 30. A redraw with the same seed
replays the unit's sequence and skips the lines already in the table, so it is
reproducible.

## Run of the whole table

`make mutants-all` at commit 9e1f8d0 (the tree clean apart from the files of this tool)
ran the self-test (38 passed), then every distinct check once without a fault. All nine
passed:

| Check | Without a fault | Time |
|---|---|---|
| pin check | 13 passed | 1 s |
| front, normal | 9 passed, PASS | 175 s |
| engine, normal | 35 passed, PASS | 197 s |
| net, ethernet | 118 passed, PASS | 234 s |
| back, normal | 99 passed, PASS | 189 s |
| capture, capture | 79 passed, PASS | 230 s |
| link, normal | 113 passed, PASS | 515 s |
| flash and net, ethernet | 46 and 118 passed, PASS | 381 s |
| top, normal | 99 passed, PASS | 270 s |

The rows then ran four at a time. Rows 29 and 30 ran after it with `run --rows 29,30`.
Times are wall-clock with four rows side by side on a shared host, and include the copy
and the lint of the planted design.

| Row | Unit | Fault | Verdict | Caught by | Time |
|---|---|---|---|---|---|
| 1 | constraints | `bivalve.lpf:203` site-shift: `"sdram_dq[30]" SITE "A13";` to `"sdram_dq[30]" SITE "A14";` | killed | pin check (11 passed, 2 failed) | 1 s |
| 2 | timebase and history | `timebase.sv:99` plus-to-minus: `load_value : tb_bsn + 48'd1;` to `load_value : tb_bsn - 48'd1;` | killed | engine (17 passed, 18 failed) | 90 s |
| 3 | MAC and control port | `net_pkg.sv:22` zero-to-one: `sum = {1'b0, a} + {` to `sum = {1'b1, a} + {` | killed | net (108 passed, 4 failed) | 155 s |
| 4 | receive link and training | `rx_link.sv:240` ne-to-eq: `toggles_seen[0] != toggle` to `toggles_seen[0] == toggle` | killed | link (100 passed, 13 failed) | 458 s |
| 5 | receive link and training | `rx_training.sv:52` zero-to-one: `saved_valid <= 1'b0;` to `saved_valid <= 1'b1;` | survived, listed miss | none: link 113 passed, 0 failed, normal PASS | 592 s |
| 6 | deframer and slot FIFO | `rx_deframer.sv:112` invert-condition: `if (guard != 0) guard` to `if (!(guard != 0)) guard` | killed | link (42 passed, 34 failed) | 921 s |
| 7 | deframer and slot FIFO | `rx_deframer.sv:105` reset-value: `collect_left <= '0;` to `collect_left <= '1;` | survived, equivalent | none: link 113 passed, 0 failed, normal PASS | 568 s |
| 8 | timebase and history | `lane_front.sv:60` drop-term: `block_start = strobe && tb_bsn[4` to `block_start = tb_bsn[4` | killed | front (5 passed, 4 failed) | 57 s |
| 9 | front filter | `front_filter.sv:37` invert-condition: `else if (rounded < -19'sd32767) return` to `else if (!(rounded < -19'sd32767)) return` | killed | front (7 passed, 2 failed) | 57 s |
| 10 | front filter | `lane_front.sv:404` eq-to-ne: `(read_point == 5'd31)` to `(read_point != 5'd31)` | killed | front (4 passed, 5 failed) | 58 s |
| 11 | FFT | `back_sdf_stage.sv:28` minus-to-plus: `in_label[SLOT_BITS-1:0] : '` to `in_label[SLOT_BITS+1:0] : '` | survived, left the table (does not synthesize) | none: back 99 passed, 0 failed, normal PASS | 217 s |
| 12 | FFT | `fft32.sv:60` compare-off-by-one: `in_flight != 7'd0;` to `in_flight != 7'd1;` | killed | back (4 passed, 4 failed) | 53 s |
| 13 | rotator and phase | `lane_back.sv:83` eq-to-ne: `&& v_stream == 7'd0;` to `&& v_stream != 7'd0;` | killed | back (66 passed, 4 failed) | 52 s |
| 14 | rotator and phase | `lane_back.sv:242` and-to-or: `.in_first(select_valid && select_` to `.in_first(select_valid || select_` | killed | back (71 passed, 28 failed) | 53 s |
| 15 | requantizer | `lane_back.sv:264` compare-off-by-one: `(int b = 0; b < 2; b++) b` to `(int b = 0; b < 1; b++) b` | survived, listed miss | none: back 99 passed, 0 failed, normal PASS | 201 s |
| 16 | requantizer | `lane_back.sv:285` zero-to-one: `magnitude_valid <= 1'b0;` to `magnitude_valid <= 1'b1;` | survived, listed miss | none: back 99 passed, 0 failed, normal PASS | 184 s |
| 17 | reorder and framer | `lane_back.sv:227` plus-to-minus: `read_channel + 5'd18}]` to `read_channel - 5'd18}]` | killed | back (71 passed, 28 failed) | 53 s |
| 18 | reorder and framer | `tx_link.sv:140` reset-value: `fetch_index  <= '0;` to `fetch_index  <= '1;` | killed | link (108 passed, 5 failed) | 376 s |
| 19 | engine | `delay_engine.sv:688` reset-value: `param[b]       <= '0;` to `param[b]       <= '1;` | survived, listed miss | none: engine 35 passed, 0 failed, normal PASS | 228 s |
| 20 | engine | `delay_engine.sv:158` slice-shift: `= tb_bsn[36:5] + 32'(` to `= tb_bsn[35:4] + 32'(` | killed | engine (31 passed, 4 failed) | 64 s |
| 21 | capture and SDRAM controller | `sdram_ctrl.sv:132` zero-to-one: `wr_done <= 1'b0;` to `wr_done <= 1'b1;` | survived, listed miss | none: capture 79 passed, 0 failed, capture PASS | 257 s |
| 22 | capture and SDRAM controller | `capture.sv:169` drop-term: `reg_valid && reg_write && reg_addr ==` to `reg_valid && reg_addr ==` | survived, listed miss | none: capture 79 passed, 0 failed, capture PASS | 258 s |
| 23 | MAC and control port | `request_engine.sv:1074` invert-condition: `if (plan_finish) begin` to `if (!(plan_finish)) begin` | killed | net (28 passed, 40 failed) | 139 s |
| 24 | flash programmer and reload | `flash_programmer.sv:469` plus-to-minus: `<= sum_index + 5'd1;` to `<= sum_index - 5'd1;` | killed | flash (32 passed, 14 failed) | 131 s |
| 25 | flash programmer and reload | `flash_programmer.sv:517` le-to-lt: `record_length <= 32'h40_` to `record_length < 32'h40_` | survived, listed miss | none: flash 46 passed, 0 failed, net 118 passed, 0 failed, ethernet PASS | 381 s |
| 26 | register bus and top level | `gain_regs.sv:36` zero-to-one: `gain_we <= 1'b0;` to `gain_we <= 1'b1;` | killed | engine (34 passed, 1 failed) | 62 s |
| 27 | register bus and top level | `tx_pins.sv:30` one-to-zero: `.D0   (1'b1),` to `.D0   (1'b0),` | killed | top (96 passed, 3 failed) | 140 s |
| 28 | constraints | `bivalve.lpf:229` site-shift: `"sdram_a[2]" SITE "D16";` to `"sdram_a[2]" SITE "D17";` | killed | pin check (11 passed, 2 failed) | 0 s |
| 29 | FFT | `fft32.sv:55` zero-to-one: `delay_on <= 1'b0;` to `delay_on <= 1'b1;` | survived, listed miss | none: back 99 passed, 0 failed, normal PASS | 227 s |
| 30 | deframer and slot FIFO | `rx_link.sv:161` invert-condition: `if (publish) begin` to `if (!(publish)) begin` | killed | link (89 passed, 24 failed) | 398 s |

The run ended `19 passed, 9 failed` (rows 1 to 28), and rows 29 and 30 `1 passed, 1
failed`. The `make mutants-all` run took 38 minutes, the baselines 13 of them. Every
surviving row was then marked in the table as a listed miss, or as equivalent for row 7,
and the `ci` column was filled in. The faults themselves were not changed. Two units
have no caught row: the requantizer (rows 15 and 16) and the capture and SDRAM
controller (rows 21 and 22).

## Survivors

Each surviving row was read against its RTL. `python3 flow/mutants.py equiv` was run on
rows 7, 15 and 16. It proved none of them, because a register whose reset value
differs is itself an unproven `$equiv` cell. The faults below stay in the table. For
each one, the table names the check that ran, and the last column here names the test
that should catch it.

| Row | What the fault does | Test that should catch it |
|---|---|---|
| 5 | After a receive-domain keep reset the trainer believes it has saved taps, all zero, so its first training verifies tap 0 on every pair before any scan. It then locks at tap 0 when tap 0 is inside the eye, or scans later. | `tb_rx_link` checks that the taps of the first lock after configuration lie at the eye centre of its delay model. |
| 15 | The reset sets only shift bank 0. Bank 1 keeps the shift and rounding half that it held before the reset. | `tb_lane_back` resets in mid-traffic after a block that used a shift other than 4 in bank 1, and compares the next blocks with the model. |
| 16 | The requantizer's first stage is valid for one cycle after reset, so one sample with stale data and tag enters the framer. Whether it can reach a frame was not traced. | `tb_lane_back` checks that no framer input is valid after a reset before the first rotated sample. |
| 19 | After a dsp reset the parameters presented to the lanes are all ones instead of zero, with `noset` still set. | The reset case of `tb_engine` compares every field of the presented parameters with zero, not only `noset`. |
| 21 | `wr_done` is high in the first cycle after the SDRAM controller's reset. Whether the capture writer or the controller can be in a state that reads it in that cycle was not worked out. | `tb_capture` resets the controller alone in the middle of a capture. |
| 22 | A register read of 0x8012 (post-trigger length) overwrites the length with whatever is on `reg_wdata`. | `tb_capture` reads 0x8012 with other data driven on `reg_wdata`, then reads the length back. |
| 25 | A confirmed primary image of exactly 0x400000 bytes, the largest that the check accepts, is no longer checked before the golden image offers to start it. | `tb_flash` adds boot records of length 0x400000 (checked) and 0x400001 (refused). |
| 29 | Once the FFT input has taken its 16-cycle realignment delay, it never leaves it, so every later frame has 16 cycles more latency. | `tb_fft32` enters the delay path, returns to the frame grid after a gap, and checks the latency. |

Row 7 is equivalent. `collect_left` is read only while `collecting` is set. `collecting`
resets to 0, and the only branch that sets it loads `collect_left` with
`COLLECT_CYCLES - 1` in the same cycle, so the reset value is never read. `equiv 7`
reported only the three bits of `collect_left` unproven, which is the register itself
differing after reset. That result does not prove the outputs, so the argument above is
what shows the row equivalent. Row 30 was drawn in its place and was caught.

Row 11 survived, and it leaves the table because the design with it does not synthesize
(see the draw above).

## Tests for the listed misses

Each test below was written from the documents (the unit chapters, the reset rules of the
clock and reset chapter, the interface and the golden image chapter), not from the faults,
and passes on the tree without a fault. Every row was then planted with
`python3 flow/mutants.py run --rows N` in a copy of commit df04326 with the new tests, on a
host with a load of about 40, so the times are long. Row 22 was run before it left the table.

| Row | New test | File | Verdict |
|---|---|---|---|
| 15 | block 12 runs at shift 0 on full-scale data and is reset in the middle of its frames, and the reset is held over the strobe of block 13, which must then use the reset shift 4, the default gains and the reset channel table; block 14 runs at shift 15 | `tb_lane_back.sv`, `back_vectors.py` | killed: back 110 passed, 2 failed (block 13 saturation count and frames) |
| 16 | no output of the lane back end (`txf_valid`, `txf_commit`, `saturation_inc`, `overflow_inc`, `tx_frame_inc`) may pulse from a reset until its first point has been in the FFT for 49 cycles, after each of the three resets | `tb_lane_back.sv`, `back_vectors.py` | killed: back 109 passed, 3 failed |
| 19 | during a reset and after it, before the timebase runs, every beam shows no set: noset, and d, r, tau35, delta35, clamp and expired zero, as for tau = 0 | `tb_engine.sv` | killed: engine 35 passed, 1 failed |
| 21 | the SDRAM controller's `wr_done`, `rd_done` and `ready` stay low during every sys_clk reset (from the second falling edge), and `wr_done` comes only with `wr_req`; at least one write must complete | `tb_capture.sv` | killed: capture 87 passed, 2 failed |
| 22 | CAPTURE_POST is written, read twice with other data on `reg_wdata`, and read after a read of CAPTURE_LANES, and must keep its value | `tb_capture.sv` | killed: capture 85 passed, 4 failed |
| 25 | two golden images, each with one confirmed boot record entry of length 0x400000 and 0x400001; the first must start reading the primary region to check it, the second must become ready without reading it and without offering a start | `tb_boot_length.sv` (new, run by `tests/unit/flash/run.sh`) | killed: flash 47 passed, 1 failed |
| 29 | the FFT testbench predicts each frame's latency, 49 cycles, or 65 from a frame that would reach the butterflies 16 cycles off the grid with points inside until 16 idle input cycles; the run must enter and leave the delay path (it does so twice) | `tb_fft32.sv` | killed: back 48 passed, 2 failed |

Rows 15, 16, 19, 21, 25 and 29 are now marked caught, and no row of the table is a listed
miss. With the table in this state, `python3 flow/mutants.py run --rows
14,15,16,19,21,25,29 --jobs 4 --baseline` on the same copy first ran each check without a
fault (back 112 passed, engine 36 passed, capture 89 passed, flash 48 and net 118 passed,
and the normal, capture and ethernet scenarios PASS) and ended `7 passed, 0 failed`. Row 15 runs in CI as the row of the requantizer. The capture rows stay out of CI,
because the capture unit testbench takes about four minutes.

The added tests cost little time. The three blocks added to the back end run add 0.1 s of
simulation and about 1 s of model, the FFT and engine checks add no measurable time and
the capture checks add three register reads to each run. The boot length testbench adds
its Verilator build (about 25 s of CPU) and 0.2 s of simulation to the flash unit tests.

The quiet check of row 16 samples at the falling edge. Sampled at the rising edge with the
other records, it saw the outputs of the cycle in which the stimulus raises the
asynchronous reset and failed on the design without a fault. The controller check of row 21
skips the first falling edge of a reset for the same reason.

The held reset of row 15 asks for the reset shift 4 in the block after it, because every
dsp_clk register returns to its reset value and the shift is taken only at a block start.
The testbench also drives REQUANT_SHIFT back to 4 at the reset, as `lane_regs` would, so
the case holds whichever of the two the back end uses. The bank that a block uses is not
visible at the ports. Blocks 6 and 13 use bank 1 and blocks 3 and 7 bank 0 in the present
design, so shifts 0, 1 and 15 have each run in both banks, but the test does not check
which bank it was. A check in the model run fails unless the stimulus reaches shifts 0 and
15, saturation of both signs at shift 0 and exact halves of both signs at shifts 1 and 4.

## Rows in CI

`make mutants` runs rows 1, 2, 3, 8, 9, 12, 14, 15, 17, 20, 24, 26 and 28, three at a time.
They are the three rows of the first draw, the second constraint row, and one caught row
of each unit whose check fails within about two minutes:

| Unit | CI row | Left out |
|---|---|---|
| constraints | 1, 28 | |
| timebase and history | 2, 8 | |
| MAC and control port | 3 | 23, because row 3 already covers the unit |
| front filter | 9 | 10 |
| FFT | 12 | 29 |
| rotator and phase | 14 | |
| requantizer | 15 | 16 |
| reorder and framer | 17 | 18, because the link testbench takes about 6 minutes |
| engine | 20 | 19 |
| flash programmer and reload | 24 | 25 |
| register bus and top level | 26 | 27 |
| receive link and training | none | 4, because the link testbench takes 6 to 15 minutes |
| deframer and slot FIFO | none | 6 and 7, for the same reason |
| capture and SDRAM controller | none | 21, because the capture testbench takes about 4 minutes |

Row 14 took the place of row 13 when that row left the table, and row 15 was added once
it was caught. `make mutants` has not been run with the new list.

Listed misses are left out of CI, and `make mutants-all` runs them and fails if one of
them is caught. CI does not run the baselines, because the unit and testbench stages of
the same CI run check the same testbenches without a fault. At commit 9e1f8d0, `make mutants` ended
`12 passed, 0 failed` after 5 minutes 35 seconds. The longest rows were row 24 (158 s)
and row 3 (143 s).

## Runner checks on a scratch table

A scratch table in `build/mutants/demo.csv` (not committed) held the pin row and seven
made-up rows on the timebase BSN increment: one with the check `true`, one whose line
text no longer exists, one with a wrong line number, one whose line (`    end`) occurs five
times, the `true` row again marked as a listed miss, one whose mutated line does not
parse, and one with the check `false`. `python3 flow/mutants.py run --table
build/mutants/demo.csv --jobs 4 --baseline` ended with exit status 1:

```
baseline false: FAILED after 0 s: ; copy kept in .../baseline-moee8sgj
mutant 1: killed, 1 s:        line 203: 'LOCATE COMP "sdram_dq[30]" SITE "A14";' differs from the plan's ...
mutant 2: survived, 23 s: ; copy kept in .../mutant2-2ybloast
mutant 3: stale, 0 s: rtl/engine/timebase.sv:99 no longer holds the drawn line, and it occurs nowhere else
mutant 3: the drawn line is gone, so the row must leave the table
mutant 4: killed, 23 s: line moved from 92 to 99;
mutant 5: ambiguous, 0 s: the drawn line is not at 3 and occurs 5 times
mutant 6: survived (listed miss), 24 s: ; copy kept in .../mutant6-hnn9lqx7
mutant 7: unbuildable, 0 s: %Error: rtl/engine/timebase.sv:99:73: syntax error, unexpected INTEGER NUMBER; ...
mutant 7: the planted design does not build, so the row must leave the table
mutant 8: baseline-fails, 0 s: the check fails without the fault: ; copy kept in .../baseline-moee8sgj
3 passed, 5 failed
```

An earlier trial of `--baseline` on the working tree, while other files were being
edited, found the normal scenario failing without any fault (`watchdog through the run:
0 edges`), and every row of that trial was reported `baseline-fails` instead of caught.

## Rows moved by the timing closure of run J

The timing work of commits 348df3a to 1290ac5 rewrote the lines of rows 5, 13, 22 and 30,
and the table now plants each of them in the line that took over its function (the reset
value of `saved_valid` under `keep_rst`, the `v_first` decode in `lane.sv`, the registered
`write_post` decode, and the write count step on `publish`). Row 13 runs in CI and was caught
by the normal scenario in `make test`. Rows 5, 22 and 30 were run with `run --rows 5,22,30`
on the tree of commit 1290ac5: row 22 survived as listed, row 30 was killed as listed (link
93 passed, 26 failed), and row 5, a listed miss before, was killed (link 112 passed, 1
failed), because the receive reset copies now reach `saved_valid` only through `keep_rst`.
Row 5 is now marked caught. Other rows only moved their line numbers.

## Rows retired after run J

The rewrite in place described above broke the table's own rule, under which a row whose
line is gone leaves the table and a new draw adds rows. Rows 5, 13, 22 and 30 therefore
left the table. Each had been drawn at commit 9e1f8d0 on a line that the timing work of
commits 348df3a to 1290ac5 removed.

| Row | Unit | Line as drawn | Fault as drawn | Result before it left |
|---|---|---|---|---|
| 5 | receive link and training | `rx_training.sv:52` `saved_valid <= 1'b0;` | zero-to-one, `saved_valid <= 1'b1;` | survived at 9e1f8d0 and was listed as a miss; planted in the rewritten line under `keep_rst`, it was killed at 1290ac5 (link 112 passed, 1 failed) and marked caught |
| 13 | rotator and phase | `lane_back.sv:83` `assign block_start = frame_start && v_stream == 7'd0;` | eq-to-ne, `v_stream != 7'd0` | killed at 9e1f8d0 (back 66 passed, 4 failed); planted in the `v_first` decode of `lane.sv`, caught by the normal scenario |
| 22 | capture and SDRAM controller | `capture.sv:169` `write_post = reg_valid && reg_write && reg_addr == 16'h8012;` | drop-term, `reg_valid && reg_addr == 16'h8012` | survived at 9e1f8d0 and was listed as a miss; planted in the registered `write_post` decode, it was killed by the new register test below |
| 30 | deframer and slot FIFO | `rx_link.sv:161` `if (publish) begin` | invert-condition, `if (!(publish)) begin` | killed at 9e1f8d0 (link 89 passed, 24 failed); planted in the write count step, killed at 1290ac5 (link 93 passed, 26 failed) |

The units of these rows now hold one row each that counts toward the draw: receive link
and training (row 4), deframer and slot FIFO (row 6, with row 7 equivalent), rotator and
phase (row 14) and capture and SDRAM controller (row 21). The next
`python3 flow/mutants.py draw` tops up exactly these four and gives the new rows the numbers
31 to 34. Row 13 was the CI row of the rotator and phase, so row 14, which the back unit
testbench catches, runs in CI in its place.

## Rows 31 to 35

Once the RTL of this round had landed (commit 8fd3ea7 and the capture writer change after
it), `python3 flow/mutants.py draw --seed 20261222` added rows 31 to 34, one for each unit
left short, and the table was committed before they ran (commit acc9dc0). `paged_table.sv`
joined the rotator and phase unit and `sys_clocks.sv` the register bus unit before the draw.
`run --rows 31,32,33,34 --jobs 4 --baseline` passed the three baselines (back and normal
308 s, capture and capture 314 s, link and normal 587 s, on a machine with a load of about
40) and gave:

| Row | Fault | Verdict | Caught by | Time |
|---|---|---|---|---|
| 31 | `rx_training.sv:137` reset-value: `cflag_seen <= '0;` to `'1` | survived | none: link 113 passed, 0 failed, normal PASS | 603 s |
| 32 | `rx_deframer.sv:354` invert-condition: `if (frame_begin)` to `if (!(frame_begin))` | killed | link (101 passed, 12 failed) | 395 s |
| 33 | `lane_back.sv:121` invert-condition: `if (v_first[0])` to `if (!(v_first[0]))` | killed | back (71 passed, 2 failed) | 151 s |
| 34 | `sdram_ctrl.sv:154` drop-not: `ready && !refresh_due` to `ready && refresh_due` | killed | capture (90 passed, 2 failed) | 129 s |

Row 31 is equivalent. `cflag_seen` is read only in the SCAN state, SCAN is entered only from
ARRIVE, and ARRIVE clears `cflag_seen` in the same cycle, so the reset value is never read.
As with row 7, the argument is by hand. The row stays listed as equivalent, and
`draw --seed 20261222 --unit 'receive link and training'` added row 35
(`rx_training.sv:182`, one-to-zero: `load_count + 1'b1` to `load_count + 1'b0`). `run --rows 35` killed it in the link unit testbench (60 passed, 53 failed).

## Open points

- The rows were planted in a copy of commit df04326 with the new tests, and not in the
  tree with the RTL changes in progress. Rows 21 and 25 will find their lines moved in
  those files.
- The `equiv` command proves a row only when the fault changes no register's behaviour.
  A wrong reset value that is never read, as in row 7, needs an argument by hand.
- A fault that deadlocks a testbench without a time-out is stopped by the runner after
  2400 s and reported `timed-out`. That did not happen in this run.
- The whole table has not been run again since the rows were marked as misses and as
  equivalent. Rows 29 and 30 were run on their own, after the whole-table run, on the
  same tree.
- No receive-link or deframer row runs in CI, because the link unit testbench is the slowest
  check (6 to 15 minutes with four rows side by side).

## Rows 36 to 42 (release 1.1)

The quintic engine and the 49-word set write changed `delay_engine.sv` and
`request_engine.sv`. `flow/mutants.py draw` gained `--changed-since REV` and `--add N`, which
draw N rows of a unit only among the lines that differ from commit REV. With seed 20261221
against ef45d60 it drew rows 36 to 38 in the engine and rows 40 and 41 in the request engine,
and the table was committed before any row ran (commit cd8e037).

Row 36 (`issue_step = 3'(step[6:3] - 4'd4)` to `+ 4'd4`) is equivalent, because the result
keeps three bits and 4 and -4 agree modulo 8. `flow/mutants.py equiv 36` proved it within
`delay_engine`. Row 38 drops `!rb_write` from `read_shadow`, which is read only inside the
branch for `selected && !rb_write`, so it is equivalent by that argument. `equiv 38` did not
prove it (one unproven cell), and it stays listed as equivalent like rows 7 and 31. Rows 39 and
42 were drawn in their place.

`run --rows 37,39,42 --jobs 3` and `run --rows 40,41 --jobs 2`, on the working tree of the
release candidate with the new engine and control-port tests:

| Row | Fault | Verdict | Caught by | Time |
|---|---|---|---|---|
| 37 | `delay_engine.sv:88` compare-off-by-one: checksum order table built for five coefficients | killed | engine (28 passed, 22 failed) | 170 s |
| 39 | `delay_engine.sv:372` and-to-or: `copy_write = checking \|\| ...` | killed | engine (32 passed, 18 failed) | 172 s |
| 40 | `request_engine.sv:684` minus-to-plus: a4 and a5 words written 8 words too high | killed | net (148 passed, 8 failed) | 339 s |
| 41 | `request_engine.sv:1716` invert-condition: every planned register access but word 48 of a set write goes to VALIDITY | killed | net (34 passed, 44 failed) | 404 s |
| 42 | `delay_engine.sv:442` ge-to-gt: checksum index stops at 49 | killed | engine (23 passed, 16 failed) | 408 s |

Rows 19 and 20 (engine) and 23 (request engine) keep their lines, which moved with the change
and are found by their text.

## Whole table in release 1.1

`make mutants-all` in release run 3 of commit 4ff9c14 (`runs/release-1.1.md`) ran the
self-test (38 passed), the nine checks without a fault, then every runnable row four at a
time: 33 passed, 0 failed, in 87 minutes. Every row was killed as marked, and rows 7, 31, 36
and 38 were skipped as equivalent. Twelve rows were found by their text on moved lines
(12, 14 to 17, 19, 20, 23 to 25, 29 and 33). The slowest rows were the link's (6 and 35, about
1,540 s each). Run 4, of commit f8efffa with the deframer's CRC masks recoded, gave the same
33 passed, 0 failed in 66 minutes, and its slowest row was row 6 at 684 s.

Run 5, of commit b50a767 with the alignment FIFO's early slot release, stopped at row 32
(`rx_deframer.sv:359`, `if (frame_begin)` inverted), which survived: link 122 passed, 0
failed, and the top-level `normal` scenario passed. The FIFO now takes its write address from
a counter of its own, and `sample_index` decides only whether a frame that finds its slot
still held is dropped at its sample 32, which no test reached. Commit 67998aa adds a link
testbench case that fills the FIFO and reads the held frames back; with the fault it fails
(143 passed, 3 failed). Run 6, of commit e185768, gave 33 passed, 0 failed in 30 minutes. The
row stays in the table with its mark.
