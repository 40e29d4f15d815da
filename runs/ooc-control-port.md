# Out-of-context timing of the control port after the result select change

The control port must reach 167 MHz in sys_clk out of context (125 MHz plus a third).
After the boot record slot read was added, seed 1 fell to 137.12 MHz. The runs below
compare 0bb79b5 with 21f78da, which registers the selects of the request engine's
`result` register. Both were run with the same tools on the LFE5U-85F, CABGA756, speed
grade 8.

```
mapfile -t sources < <(sed -e 's/#.*//' -e '/^+/d' -e '/^ *$/d' flow/sources.f)
flow/ooc.sh control_port 167 build/ooc-r1-s1 "${sources[@]}" --seed 1
flow/ooc.sh control_port 167 build/ooc-r1-s2 "${sources[@]}" --seed 2
flow/ooc.sh control_port 167 build/ooc-r1-s3 "${sources[@]}" --seed 3
```

## Cause

On 0bb79b5 the worst sys_clk path of seeds 1 and 3 ended at the synchronous clear of
`result`, six LUT levels from the engine's registers:

```
Info:   clk-to-q  0.40  0.40 Source engine.count_refused_TRELLIS_FF_Q_DI_..._TRELLIS_FF_CE_1_Q_TRELLIS_FF_Q.Q
Info:      logic  0.18  6.31 Source engine.result_TRELLIS_FF_Q_LSR_LUT4_Z.F
Info:    routing  0.70  7.01 Net engine.result_TRELLIS_FF_Q_LSR (40,9) -> (30,9)
Info:      setup  0.29  7.29 Source engine.result_TRELLIS_FF_Q_7.LSR
Info: 1.76 ns logic, 5.53 ns routing
```

The net names are merged names. In the synthesized netlist the cone of that clear
contains the one-hot state bits, the opcode flags, `after_word`, `after_shadow` and
`index[8:0]`. Yosys had built the clear from every condition under which `result` is
written. These are the clear in CONTROL, the engine status word in AFTER (an engine
request reading at index 0) and the shadow write answer in AFTER. The 9-bit index
compare made it six levels deep, so the figure followed the placement.

## Fix

The four ways of writing `result` are now selects registered in the state that leads
into CONTROL (DECIDE) or AFTER (LOCAL, ACCESS_RELEASE, FLASH_WAIT). The condition of
the status word is registered with the other `after_*` flags as `after_status`.
`result` is written in the same cycles and from the same data as before. Its clear and
enable now come from the four selects through two LUT levels.

## Results

| Seed | sys_clk before (0bb79b5) | sys_clk after (21f78da) | rgmii_rx_clk after |
|---|---|---|---|
| 1 | 137.12 | 162.55 | 263.85 |
| 2 | 165.43 | 163.72 | 249.81 |
| 3 | 136.04 | 159.36 | 230.95 |

Figures are in MHz. Every seed now exceeds 158.0 MHz. None of them reaches 167 MHz.
None of the worst paths after the change goes through `result`.

| Seed | Start | End | Logic levels | Logic, routing (ns) |
|---|---|---|---|---|
| 1 | `flash.scan_number[1]` | `scan_newer` in the flash programmer | carry chain of `scan_number - best_number`, then 4 LUTs | 1.91, 4.24 |
| 2 | `flash.run_byte_index[4]` | `flash.identity[1]` (identity shift and fallback load) | 4 LUTs | 1.12, 4.99 |
| 3 | an `index` bit of the engine | `plan_finish` (index compared with the count, by opcode) | 5 LUTs | 1.29, 4.98 |

The end registers of seeds 1 and 3 have merged names in the report. They were
identified from the input cones in the synthesized netlist.

| Resource (yosys, seed 1) | Before | After |
|---|---|---|
| LUT4 | 5652 | 5662 |
| CCU2C | 933 | 941 |
| TRELLIS_FF | 4927 | 4932 |
| TRELLIS_COMB (nextpnr) | 8004 | 8038 |
| TRELLIS_DPR16X4 | 6 | 6 |
| DP16KD | 4 | 4 |

## Checks

The net unit testbench was run under Icarus with the old and the new engine. An
outside monitor recorded the engine's outputs, `result`, `status` and the state on
every sys_clk edge, and the two traces were identical (227,136 cycles, `result` values
0 to 6). These runs passed on 21f78da:

| Check | Result |
|---|---|
| `make lint` | no warning |
| `tests/unit/net/run.sh` (Icarus and Verilator) | 156 passed, 0 failed |
| `tests/unit/flash/run.sh` | 60 passed, 0 failed |
| `tests/system/run.sh` | 195 passed, 0 failed |
| `tests/tb/run_all.sh` ethernet, murphi_sysclk_reset_replay, murphi_reload_reply_lost, murphi_reload_retransmit, boot_record_cut, capture_net, network_outage, reg_timeout, reset_dsp_net, normal | 10 passed, 0 failed |

## Not checked

Only three seeds were run, and only the worst sys_clk path of each was read. To reach
167 MHz, the three paths in the table would have to be shortened. Two of them are wide
compares into a data input (the boot record number and the planning of the last
access), not a state decode into a clear or enable. The full-device run was not
repeated.

## Round 2

The second round shortened the three worst paths left by 21f78da, one change each, and
then the path that the first two changes uncovered on seed 1. The runs used the same
command and tools, with the outputs in build/ooc-r2*-s1 to s3.

| Commit | Change | Path it shortens |
|---|---|---|
| f6babae | `scan_forward` and `scan_differs` registered every cycle, `scan_newer` their AND | seed 1, carry chain and 4 LUTs into `scan_newer` |
| 2abbbea | `identity_wait`, `identity_judge` and `run_byte_identity` flags for the identity shift and fallback load | seed 2, 4 LUTs into `identity` |
| 0858a3f | opcode part of the `plan_finish` decode and its compare value registered every cycle | seed 3, 5 LUTs into `plan_finish` |
| 50b2d44 | `status_ok` written beside every write of `status`, tested by the clear of `reply_words` in FINISH | `status` compare into the clear of `reply_words` (5 LUTs) |

Commit 8f9e3e7 adds only the simulation check of the round 1 result selects. The
registers of f6babae and 0858a3f take their operands a cycle earlier than before. Their
commit messages give the reason the operands do not move on the edge before use, and a
simulation assertion fails if they do. The flags of 2abbbea and 50b2d44 equal the
decode that they replace in every cycle.

### Results

| Seed | 21f78da | 2abbbea | 0858a3f | 50b2d44 |
|---|---|---|---|---|
| 1 | 162.55 | 164.80 | 152.32 | 168.32 |
| 2 | 163.72 | 161.34 | 164.20 | 153.63 |
| 3 | 159.36 | 168.66 | 172.89 | 162.63 |

Figures are sys_clk in MHz. On 50b2d44 the flow's seed (1) meets 167 MHz at 168.32 MHz
and seeds 2 and 3 do not. Seed 2 is below the 158.0 MHz of the listed miss. The
rgmii_rx_clk figures on 50b2d44 are 254.45, 242.90 and 251.51 MHz. Each change removed
the logic levels of its path, but every later worst path has 70% or more of its delay in
routing, and the figure of each seed moves by up to 20 MHz from one commit to the next.

Worst sys_clk paths on 50b2d44:

| Seed | Start | End | Logic levels | Logic, routing (ns) |
|---|---|---|---|---|
| 1 | engine `request[1]` (destination MAC byte) | `arp_match` through the `mac_is_board` compare | 5 LUTs | 1.29, 4.65 |
| 2 | engine `index[2]` | `index[1]`, the increment | 1 carry cell, 1 LUT | 1.22, 5.29 |
| 3 | frame slot block RAM `slot_buffer_0` output | `slot_r_0` in mac_rx | 1 LUT | 4.44, 1.71 |

```
Info:   clk-to-q  0.40  0.40 Source engine.index_TRELLIS_FF_Q_2.Q
Info:    routing  3.08  3.48 Net engine.after_engine_LUT4_C_1_D_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_ (62,9) -> (7,13)
Info:    routing  2.09  6.21 Net engine.after_count_LUT4_C_Z_CCU2C_S0_S1_LUT4_D_Z_LUT4_Z_6_D[ (7,13) -> (53,13)
Info: 1.22 ns logic, 5.29 ns routing
```

The carry cells of the seed 2 path carry the source location of the `put_offset` sum in
CAPTURE_WAIT, and were placed 46 to 55 columns from the `index` registers that they feed.
The seed 3 path starts with the 4.26 ns clock-to-output delay of a DP16KD without its
output register, and the LUT after it is the read-during-write bypass that yosys adds to
the frame slot memories. Neither is a decode that a registered select can take off, and
both remaining paths are set by placement more than by logic depth.

| Resource (yosys, seed 1) | 21f78da | 50b2d44 |
|---|---|---|
| LUT4 | 5662 | 5731 |
| CCU2C | 941 | 933 |
| TRELLIS_FF | 4932 | 4952 |
| TRELLIS_COMB (nextpnr) | 8038 | 8083 |
| TRELLIS_DPR16X4 | 6 | 6 |
| DP16KD | 4 | 4 |

### Checks

An outside monitor was added to copies of the engine and the flash programmer under
build/. It printed the module's outputs and the registers named below on every sys_clk
edge at which one of them changed, with the cycle number. The engine traced `result`,
`status`, `state` and `plan_finish`, and the flash programmer traced `scan_newer`,
`scan_take`, `best_number`, `best_found`, `identity`, `identity_read` and `job`.

| Testbench | RTL compared with 21f78da | Trace |
|---|---|---|
| tb_control_port (Icarus) | flash programmer of f6babae with engine of 8f9e3e7, 0858a3f, 50b2d44 | identical, 17,451 changes up to cycle 224,136 |
| tb_flash, clean and with the planted entry (Verilator) | 50b2d44 | identical, 39,294 and 39,306 changes, 15 instances |
| tb_boot_length (Verilator) | 50b2d44 | identical, 451 changes |

Each new assertion was seen to fire once on a copy with a planted fault, under Verilator:

| Assertion | Planted fault | Fired at |
|---|---|---|
| entry numbers steady before a judgement | `scan_number` taken from bytes 28 to 31 | 18.44 us, tb_flash |
| identity flags follow the job | clear of `identity_judge` left out | 6.84 us, tb_flash |
| end decode inputs steady before EXEC | `count` toggled in every PUT cycle | 138.28 us, tb_control_port |
| `status_ok` follows `status` in FINISH | `status_ok` write of a bus error left out | 211.30 us, tb_control_port |
| result selects match the state decode | `result_status` left out of ACCESS_RELEASE | 324.86 us, tb_control_port |

These runs passed on 50b2d44:

| Check | Result |
|---|---|
| `make lint` | no warning |
| `tests/unit/net/run.sh` (Icarus and Verilator) | 156 passed, 0 failed |
| `tests/unit/flash/run.sh` | 60 passed, 0 failed |
| `tests/system/run.sh` | 195 passed, 0 failed |
| `tests/tb/run_all.sh` ethernet, murphi_sysclk_reset_replay, murphi_reload_reply_lost, murphi_reload_retransmit, boot_record_cut, capture_net, network_outage, reg_timeout, reset_dsp_net, normal | 10 passed, 0 failed |
| `flow/mutants.py run --rows 23,24,25,40,41` (the rows of the two files) | 5 passed, every fault killed at its moved line |

### Not checked

Only three seeds were run, and only the worst sys_clk path of each was read. The control
port does not meet 167 MHz on every seed. The flow's seed gives 168.32 MHz, and the lowest
seed gives 153.63 MHz. The index increment and the frame slot block RAM path were not
changed. The traces cover the listed signals under the unit testbenches only, and no
formal equivalence proof was run. Under Icarus an assertion prints its message and the
run goes on, so only the Verilator half of a unit run stops on it. The CI mutant stage
over all its rows and the full-device run were not repeated.

## Decision

Round 2 was not merged. Its flow's seed met 167 MHz only on its last commit, and its lowest
seed fell to 153.63 MHz, below both the 158.0 MHz of the listed miss and every seed of
round 1. The spread of each seed from one commit to the next (up to 20 MHz) is larger than
what the four extra early decodes gained, so they add assertion-backed timing arguments
without a gain in margin that the runs can show. The design keeps round 1 (21f78da) and the
assertion on its result selects (8f9e3e7, merged as 2f235b0). The round 2 commits of the
flash programmer and of the request engine's end decode and status flag are described
above and are not in the tree.

The out-of-context stage on the merged tree (commit 2f235b0, `flow/ooc.sh control_port 167`
on seeds 1 to 3, outside the release) gave 162.55, 163.72 and 159.36 MHz, the figures of
round 1, so the assertion leaves the netlist as it was. `flow/ooc_misses.txt` lists the
control port with a floor of 162.5 MHz on the flow's seed. Three attempts at 167 MHz are
recorded here (round 1, round 2 through 0858a3f, round 2 through 50b2d44), and the best
single figure reached was 172.89 MHz (seed 3 of 0858a3f).
