# Netlist smoke run

`flow/netlist_smoke.sh` synthesizes the board with `SIM_REGPORT` defined, writes the netlist as
Verilog and builds the top-level testbench around it with `TB_NETLIST` defined. The testbench
then drives the same vectors as the RTL run. The netlist is simulated with the yosys ECP5 cell
models, the block RAM model `sim/ecp5/DP16KD.v` (with its output register), the multiplier
model in `tests/netlist/ecp5_ram_mult.v` and the clock, I/O and `USRMCLK` models in `sim/ecp5/`,
with zero delays, so the run checks the synthesized logic and not its timing.

```
TB_JOBS=3 bash flow/netlist_smoke.sh
```

The configuration flash has no port of its own on the board top. Its clock leaves through the
`USRMCLK` primitive, whose model holds the pin as a net named `MCLK`. In the flattened netlist
the primitive keeps its RTL path as one escaped name, so the testbench reads the flash clock from
`dut.\port.flash.shifter.clock_pin .MCLK` under `TB_NETLIST` and from
`dut.port.flash.shifter.clock_pin.MCLK` on the RTL. The flash model comes in through the
testbench's own include, so the script needed no change for the complete image.

## What `TB_NETLIST` changes

A netlist keeps no names of internal RTL signals, so the probes of the testbench are left out
and the cases that need them fail instead of passing without them.

| Probe | RTL run | Netlist run |
|---|---|---|
| SDRAM data bus enable | `dut.sdram_dq_oe` | taken as driven whenever the model does not drive |
| Synchronized frame count steps | checked on every lane | not built, a line per lane says the check did not run |
| Link up and rejoin messages | printed | not built |
| Channel write in the strobe cycle | forced on the lane table port | the case fails with an error |
| Domain reset waits | `dut.*_rst` | every wait times out and fails |
| Commands reaching the engine, forced sys_clk reset | counted and forced | the replay case fails with an error |
| Watchdog edges through the run | checked against the shortened heartbeat | not run, the netlist keeps the 100 ms heartbeat |
| Flash clock | `USRMCLK` model by its RTL path | the same model by its escaped netlist name |

## Result

The run was made on a clean extract of commit 9e1f8d0, the complete image with the flash
programmer, the pipelined register bus, the per-unit resets and the block RAMs with output
registers. The RTL and the synthesis script are the same at b611945.

| Scenario | Result | Time |
|---|---|---|
| murphi_commit_state_snapshot (default, shortest) | PASS, 48 frames compared in full, 1680 by header, 17 register checks | 103 s |
| murphi_channel_write_same_cycle (needs a probe) | FAIL as intended, "the strobe write needs the RTL's lane table port" and one bad frame | 133 s |

```
netlist_smoke:       160   DP16KD
netlist_smoke:     35945   LUT4
netlist_smoke:       102   MULT18X18D
netlist_smoke:     42275   TRELLIS_FF
netlist_smoke: built in 2250 s
netlist_smoke: PASS murphi_commit_state_snapshot: 48 frames compared in full, 1680 by header, 17 register checks (103 s)
```

| Commit | Netlist | Testbench build | Default scenario |
|---|---|---|---|
| 69c6c76 | before the control port and the flash | 1699 s, four jobs | PASS, 141 s |
| 9e1f8d0 | complete image | 2250 s, three jobs | PASS, 103 s |
| 1290ac5 | complete image after the timing closure of run J | 3220 s, two jobs | PASS, 129 s |

The build was made with three Verilator jobs on a shared machine, and one unit of the generated
C++ took most of the time. In the passing run the lane frame-count step check and the watchdog
check were not run, as the first table says, and the output links showed no skew over 13 blocks.
The second run used the same binary, started by hand with the scenario's vectors, and shows that
a case that depends on a probe fails on the netlist:

```
ERROR: the strobe write needs the RTL's lane table port, which a netlist does not keep
FAIL murphi_channel_write_same_cycle: 1 bad frames, 0 missing frames, 0 register failures, 1 other errors
```

No other scenario was run on the netlist, and the reset scenarios cannot pass on it.
