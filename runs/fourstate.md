# Four-state run of the synthesized netlist

`flow/fourstate.sh` simulates the complete synthesized image in Icarus with four-valued logic
and zero delays. The clocks are held stopped for 2 µs, then run, and from 12 µs to 40 µs
every control output is sampled each nanosecond. An X or Z on any of them fails the run. The
same run with an X fed into the register that drives `led[0]` must fail, which `make fourstate`
checks.

```
FOURSTATE_BUILD=build/fourstate flow/fourstate.sh build/synth/bivalve_top.json
FOURSTATE_BUILD=build/fourstate_inject flow/fourstate.sh build/synth/bivalve_top.json --inject-x "led[0]"
```

The netlist came from `flow/synth.tcl` on a clean extract of commit 9e1f8d0.

## Why the Icarus build did not finish

The script used to write the netlist as it was mapped and compile it with the yosys ECP5 cell
models, so Icarus elaborated 35,967 `LUT4`, 7,920 `CCU2C` and 42,266 `TRELLIS_FF` instances
of those models. The `TRELLIS_FF` model picks its clock-enable, set/reset and preload options in
generate blocks, and Icarus looks up the generated scopes of a module in a list that holds the
scopes of every instance of it, so elaboration grows with the square of the instance count. A
debugger attached to the compiler found it in `PGenerate::elaborate_sig` and later in
`PGenerate::elaborate` in all four samples, and the build was stopped after 20 minutes
of compute without having left elaboration.

A bare design of registers shows the growth:

| Registers | yosys `TRELLIS_FF` model | `fourstate_ff` model |
|---|---|---|
| 4,000 | 4.1 s | 1.4 s |
| 16,000 | 51.7 s | 5.2 s |

A bare design of 16,000 `LUT4` cells whose inputs share three nets also grew as the square
(3.8 s for 4,000, 149 s for 16,000), in the constant-propagation pass that walks every
connection of a shared net.

## What is simulated now

Before compiling, yosys rewrites the netlist with `tests/netlist/fourstate_cells.v`:

- every `LUT4` becomes a mux tree on its `INIT` constant, and muxes with constant inputs are
  reduced to the AND, OR or NOT that gives the same result for a 0, 1 or X select
  (`opt_expr -mux_bool -keepdc`);
- every `CCU2C` becomes its two 4-input and two 2-input LUTs and the carry and sum gates of
  the yosys `CCU2C` model;
- every `TRELLIS_FF` is renamed `fourstate_ff` with its parameters and connections unchanged,
  and is simulated by `tests/netlist/fourstate_ff.v`, which makes the same choices as the yosys
  model by expressions on the parameters, without generate blocks;
- logic and registers whose outputs drive nothing are removed (44 of the 42,266 registers).

Every other cell is simulated by the model it had before.

| Cell | Count | Model |
|---|---|---|
| `fourstate_ff` | 42,222 | `tests/netlist/fourstate_ff.v` |
| `$_MUX_`, `$_AND_`, `$_OR_`, `$_XOR_`, `$_NOT_` | 108,647, 21,305, 8,710, 12,360, 50,931 | Verilog operators |
| `TRELLIS_DPR16X4` | 689 | yosys ECP5 cell model |
| `DP16KD` | 160 | `sim/ecp5/DP16KD.v` |
| `MULT18X18D` | 102 | `tests/netlist/ecp5_ram_mult.v` |
| `$_TBUF_` | 65 | yosys gate model |
| PLL, clock buffers, DDR and delay cells, `USRMCLK` | 75 | `sim/ecp5/` |

`tests/netlist/check_fourstate_cells.sh` runs first and compares the rewritten cells with the
yosys models in Icarus. Its sample holds all 128 option settings of the register, 320 LUTs (the
constant and single-input contents among them) and 40 chains of four carry cells. Both versions
get the same random inputs for 4,000 steps. For the first 2,000 steps about one data input in
nine and one clock in seventeen is X, and after that one in a thousand. Every output must match
exactly (`!==`). It passed. With the LUT inputs swapped in the map file it failed at every step:

```
cells: step 9 differs, output 130 is 0 in the model and 1 converted
cells: FAIL, 4000 steps differ
```

## Result

Both runs were started from the script side by side on the shared machine. The first row is
the run recorded in the README.

| Run | Icarus build | Simulation | Verdict |
|---|---|---|---|
| before, cell models as mapped (commit a5c27b9) | not finished after 40 min | not reached | none |
| before, cell models as mapped (commit 9e1f8d0) | stopped after 20 min, still elaborating | not reached | none |
| after, complete image | 34 s | 359 s | PASS, no X or Z on 61 output bits in 28,000 samples |
| after, X fed into the register of `led[0]` | 34 s | 367 s | FAIL as intended, 28,000 X samples |

```
fourstate: PASS, no X or Z on 61 output bits in 28000 samples
fourstate: feeding X into the register that drives led[0]
fourstate: led[0] is x at 12001 ns
fourstate: FAIL, 28000 X or Z samples
```

The 61 bits are the 60 control outputs of the board top and the flash clock, which leaves
through `USRMCLK` and is read from the `MCLK` net of its model. In the window the transmit link
clocks and data, `sdram_clk`, `rgmii_txc` and the flash clock toggle, and the other 42 bits hold
a steady level, `flash_cs_n` among them.

## What the run does not show

Every register model starts at its set or reset value, as configuration leaves it, and every
RAM starts from its `INITVAL` contents. An X can therefore only start at an undriven net, an X
constant in the netlist, an unknown from a primitive model or an input, and the run shows that
none of them reaches a control output. It does not show that the outputs do the right thing.
The receive links, the Ethernet receive pins, the trigger and `flash_miso` are held at 0, so no
traffic runs. In 40 µs the heartbeat and the SDRAM start-up are not reached, and the flash is
never selected. The
bidirectional `sdram_dq` and `mdio` are not checked, and delays are zero. The rewritten netlist
is checked against the cell models by the sample above only, not by a proof of the whole design.

## Repeated after the registered multipliers

`make fourstate` was run again on commit 23754da, whose multipliers use their own input and
output registers (the netlist model of MULT18X18D starts them cleared, as the device's global
reset leaves them). The rewritten cells passed their check against the yosys models (4,000
steps, 1,024 outputs), the run showed no X or Z on 61 output bits in 28,000 samples, and the
run with X fed into `led[0]`'s register failed as it must (28,000 X or Z samples).

## Repeated after the timing closure

`make fourstate` was run again on the tree of commit 1290ac5 (the netlist of run J, with the
lane tables in LUT RAM, the registered operands and the relayed receive resets). The rewritten
cells passed their check against the yosys models (4,000 steps, 1,024 outputs), the run showed
no X or Z on 61 output bits in 28,000 samples, and the run with X fed into `led[0]`'s register
failed as it must (28,000 X or Z samples).
