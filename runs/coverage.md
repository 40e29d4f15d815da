# Line coverage of the RTL by the top-level testbench

`flow/coverage.sh` was run on a clean extract of commit 9e1f8d0, which has the flash
programmer, the golden-image reload, the longer capture records, the pipelined register bus and
the per-unit resets. The RTL, the testbench and the scenarios are the same at b611945. The
script builds the top-level testbench with Verilator line coverage, runs every scenario that
`tests/tb/scenarios.py` lists and merges the coverage files.

```
TB_JOBS=3 bash flow/coverage.sh
```

All 30 scenarios passed, and the merged result is 3,923 of 4,256 RTL lines, 92.2%, against the
release's 90%. The script ended with `coverage: PASS`.

| Commit | Scenarios | RTL lines | Lines hit | Coverage |
|---|---|---|---|---|
| a5c27b9 | 23 | 3,572 | 3,274 | 91.7% |
| 9e1f8d0 | 30 | 4,256 | 3,923 | 92.2% |

## Least-covered files

| File | Coverage | Lines not reached |
|---|---|---|
| rtl/net/rgmii_rx.sv | 67.3% | the discard and error states (a frame while the FIFO is disabled, a receive error, a frame ending on a full FIFO) |
| rtl/flash/flash_programmer.sv | 77.9% | the read, check, program, erase and confirm requests, of which the top level sends none, and the failure state |
| rtl/net/request_engine.sv | 84.6% | the heartbeat frame constants, the shape checks of the flash requests and the malformed-request action |
| rtl/net/net_counter.sv | 87.5% | a clear in the same cycle as a count |
| rtl/engine/timebase.sv | 88.5% | reads of the version, block-number and load registers, and a latency write below 2 |

The last column was read from the lines with a zero count in the merged data. Every other file is at 91% or above.

## What the figure leaves out

Verilator counts lines inside procedural blocks and their branches, so files that hold only
instances and continuous assignments have no coverage points and do not appear in the table
(`rtl/common/bram_sdp.sv`, `rtl/top/rx_pins.sv`, `rtl/top/tx_pins.sv`, `rtl/top/clock_out.sv`,
`rtl/top/rgmii_pins.sv` and the two packages). A line counts as hit only when every coverage point
on it was reached. The simulation models under `sim/` and the testbench are measured but not
counted.

Until now a source that Verilator did not instrument would have dropped out of the total
without notice. The script now fails when a file of `flow/sources.f` that has a procedural block
has no coverage points. This check was added after the run, and the whole script was then run
again with it (four jobs) and gave the same 92.2% and `coverage: PASS`. On a copy of the merged
data with `rtl/net/rgmii_rx.sv` removed the check fails:

```
coverage: FAIL, rtl/net/rgmii_rx.sv has procedural blocks but no coverage points
```

A scenario that fails still adds its lines, and the script then prints a note. In this run
none failed.

## Per file

| File | Lines hit | Lines | Coverage |
|---|---|---|---|
| rtl/capture/capture.sv | 192 | 201 | 95.5% |
| rtl/capture/capture_collect.sv | 126 | 129 | 97.7% |
| rtl/capture/sdram_ctrl.sv | 221 | 222 | 99.5% |
| rtl/common/reset_sync.sv | 4 | 4 | 100.0% |
| rtl/common/sync_bit.sv | 7 | 7 | 100.0% |
| rtl/control/gain_regs.sv | 16 | 16 | 100.0% |
| rtl/control/lane_regs.sv | 44 | 48 | 91.7% |
| rtl/control/reg_crossing.sv | 84 | 84 | 100.0% |
| rtl/control/reg_slice.sv | 14 | 14 | 100.0% |
| rtl/engine/delay_engine.sv | 288 | 308 | 93.5% |
| rtl/engine/timebase.sv | 77 | 87 | 88.5% |
| rtl/flash/flash_programmer.sv | 357 | 458 | 77.9% |
| rtl/flash/flash_spi.sv | 34 | 34 | 100.0% |
| rtl/lane/back_phase.sv | 37 | 37 | 100.0% |
| rtl/lane/back_rotator.sv | 71 | 71 | 100.0% |
| rtl/lane/back_sdf_stage.sv | 31 | 31 | 100.0% |
| rtl/lane/fft32.sv | 101 | 104 | 97.1% |
| rtl/lane/front_filter.sv | 32 | 35 | 91.4% |
| rtl/lane/history_bank.sv | 4 | 4 | 100.0% |
| rtl/lane/lane.sv | 36 | 36 | 100.0% |
| rtl/lane/lane_back.sv | 174 | 174 | 100.0% |
| rtl/lane/lane_front.sv | 246 | 246 | 100.0% |
| rtl/link/rx_deframer.sv | 191 | 205 | 93.2% |
| rtl/link/rx_link.sv | 85 | 85 | 100.0% |
| rtl/link/rx_training.sv | 176 | 184 | 95.7% |
| rtl/link/tx_link.sv | 163 | 164 | 99.4% |
| rtl/net/control_port.sv | 37 | 37 | 100.0% |
| rtl/net/mac_rx.sv | 61 | 63 | 96.8% |
| rtl/net/mac_tx.sv | 66 | 66 | 100.0% |
| rtl/net/net_counter.sv | 7 | 8 | 87.5% |
| rtl/net/request_engine.sv | 738 | 872 | 84.6% |
| rtl/net/rgmii_rx.sv | 37 | 55 | 67.3% |
| rtl/net/rx_fifo.sv | 42 | 42 | 100.0% |
| rtl/top/bivalve_top.sv | 8 | 8 | 100.0% |
| rtl/top/board_clocks.sv | 14 | 14 | 100.0% |
| rtl/top/soft_resets.sv | 21 | 22 | 95.5% |
| rtl/top/sys_reg_access.sv | 81 | 81 | 100.0% |
| total | 3923 | 4256 | 92.2% |
