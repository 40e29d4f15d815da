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
