# Router 1 circling near a few hundred unrouted arcs

Seed 3 of run J and seed 1 of run K did not finish routing. Router 1 came down to a few hundred
unrouted arcs about 15 minutes after it started and then circled between 200 and 600 for the
rest of the 90-minute limit. nextpnr's log names no nets while it routes, so seed 3 of run J was
placed and routed again with the same netlist, plan and seed, once with router 2 and its
congestion maps and twice with router 1 and `--debug-router`. Both placers and both routers
repeat themselves exactly: router 2 gave the figures of run L to the hundredth of a MHz, and
router 1 gave the same arc counts as run J at every thousand routes.

## Cause

Router 1 reaches the two constant nets late. `$PACKER_GND_NET` has 3,999 sinks and
`$PACKER_VCC_NET` 1,749, and each is driven by a single LUT that the placer put at the die edge
(X124/Y68 and X7/Y39 on this seed). The first of their 5,748 arcs was route 294,236, with 18,986
arcs left, into a die that was already nearly full. Each of them is a search from one edge of
the die into a crowded row, and each rips up the routes in its way, which are then routed again.
In the last phase almost all of the router's work went to them:

| Arcs routed (run J seed 3 again) | Arcs | Constant-net arcs | Median nodes per search, GND / VCC / other | Share of nodes in constant-net searches |
|---|---|---|---|---|
| 1 to 294,235 | 294,235 | 0 | - / - / 47 | 0% |
| 294,236 to 310,000 | 15,765 | 4,258 | 181 / 325 / 3 | 67.6% |
| 310,001 to 318,500 | 8,500 | 3,802 | 281 / 3,609 / 3 | 98.4% |
| 318,501 to 321,414 (circling, stopped) | 2,914 | 1,872 | 561 / 21,763 / 125 | 99.6% |

Progress of the first repeated run, with the arc counts of run J:

```
Info:     319000 |    43185     265905 |  336   632 |       592|     186.65    1174.68|
Info:     320000 |    43431     266656 |  246   751 |       470|     238.27    1412.95|
Info:     321000 |    43868     267203 |  437   547 |       223|    1090.55    2503.50|
```

and from the second repeated run, with `--debug-router`:

```
Routing arc 2169 on net $PACKER_GND_NET (4002 arcs total):
  sink ..... X62/Y34/JRST0_MULT18
  total number of visited nodes: 30917
```

The constant arcs that were routed again and again end at the multiplier control pins and at the
LUT RAMs and carry chains of the lanes. The second repeated run also logged each arc's sink. From
arc 318,500, the circling phase, to the 320,179th arc, where it was stopped:

| Net | Sink pins routed again (routes) | Where |
|---|---|---|
| GND | RST0 of MULT18X18D (204) | row 34: the engine's multipliers at X58 to X62 (up to 21 routes each) and lane 0's filter at X31 to X35 and X54, row 58: lane 2's filter |
| GND | A, B and C inputs of carry cells and LUT RAMs (724) | spread over the die, most in columns X5 to X21 |
| GND | SOURCEA and SOURCEB of MULT18X18D (41) | rows 34 and 58 |
| VCC | write enables WRE0 and WRE1 of the FFT's LUT RAMs (50), CE0 and SIGNEDA of MULT18X18D (11) | FFT stage 3 of lane 1 at X98 to X102, Y2 to Y7, stage 4 of lane 3 at X119/Y88 |

From arc 310,000 on, the same run rerouted 3,539 GND arcs (1,602 to A inputs, 719 to C inputs,
673 to multiplier RST0 pins) and 1,351 VCC arcs (857 to LUT RAM write enables, 244 to multiplier
CE0, SIGNEDA and SIGNEDB).

The constant sinks come from a few structures, the same in every seed (placement dump of seed 3):

| Source of constant pins | GND | VCC |
|---|---|---|
| the FFT's delay stages and delay line, LUT RAMs written every cycle (write enable high, unused address bits low) | 1,200 | 784 |
| other LUT RAMs and logic of the lane back ends (bank_residual, tag_phase, tag_header) | 768 | 0 |
| carry feed cells made by the packer | 604 | 323 |
| the engine's adders (390), other logic and LUT RAMs outside the lanes (557) | 947 | 0 |
| 102 MULT18X18D (SOURCEA, SOURCEB, RST0 low; SIGNEDA, SIGNEDB, CE0 high) | 306 | 306 |
| flip-flops loaded with a constant through M (channel_live, gain_ram, channel_high_page) | 83 | 324 |
| I/O, PLL and clock cells | 91 | 12 |

The seeds that finished have the same two nets with the same sinks. Their last thousand arcs
took 4 to 26 seconds on seed 4 of run J and seeds 3 and 4 of run K, 58 to 135 seconds on seeds 1
and 2 of run J, and 605 and 1,276 seconds on seed 2 of run K (42 minutes in all), against 372 to
1,489 seconds on the unfinished seeds. The slow end looks like the same effect in a milder form,
but the finished seeds were not routed again with `--debug-router`, so this is not shown.

## What did not explain it

The placement congestion estimate (wire density over each net's box, all eight placements of
runs J and K) has the same hot spots on every seed, at multiplier row 58 (X87 to X97) and row 34
(X26 to X35), and does not separate the unfinished seeds from the others. Router 2's congestion
maps of seeds 3 and 1 of run J show the same last overused wires on both, in the engine's commit
logic at X64 to X71, Y48 to Y53 (set_id, active_id, pending_block, late_now); router 2 clears them
on both seeds in 7 to 8 minutes, so they are not what stops router 1. No global clock or edge
clock conflict appears in the logs.

## Fix proposed, not made

The constant arcs should not all start at one LUT. Two changes would each remove the long
constant searches, and neither has been run.

1. Flow: after placement, split each constant net into one net per region (for example one per
   lane quarter and one for the centre), each driven by its own constant LUT placed in a free
   slice among its sinks. A flip-flop whose DI comes from the constant LUT must stay on the
   original driver, because DI is reached only from its own slice. Moving the single driver to
   the median of its sinks was tried on the capture unit out of context and failed with
   `Failed to find a route for arc 0 of net $PACKER_GND_NET`, for that reason.
2. Design: the FFT's delay stages could be built so that no LUT RAM pin is a constant (the
   short stages in flip-flops), which removes about 2,000 of the 5,748 constant pins, and the
   multiplier control pins, whose RST0 arcs were routed again most often, could be driven from
   a kept register in each lane instead of the constant nets. Neither change was tried, and
   whether the multiplier pins can instead be left open was not checked.

`flow/floorplan_blocks.py` was not changed, because no placement estimate shows a plan change
that removes the constant arcs.

## Not checked

Seed 1 of run K was not placed again, because the third block plan of run K is not in the tree;
its progress lines have the same shape as seed 3 of run J. The unrouted arcs at the moment run J
stopped were not listed, only the arcs that router 1 routed again in the last phase of the
repeated runs. The first was stopped by its 70-minute limit at arc 321,414 and the second by hand
at arc 320,179, so neither reached the state in which run J was stopped. Router 1 was not tried
with `--tmg-ripup`. Neither proposed fix has been implemented or routed.

## Constant pins moved onto tie flip-flops

The second fix above is now in the design. Each FFT, lane back end, rotator and the engine makes
its own pair of tie flip-flops (`tie_low`, `tie_high`), and the constant pins of its multipliers
and LUT RAMs are driven from that pair:

| Pins | Driven by | Units |
|---|---|---|
| MULT18X18D RST0, SOURCEA, SOURCEB | `tie_low`, through new ports of `mult_reg` | FFT, rotator, engine |
| MULT18X18D SIGNEDA, SIGNEDB, CE0 | `tie_high`, through the same ports | FFT, rotator, engine |
| LUT RAM write enables of the delay stages and the delay line | `tie_high` | FFT |
| unused LUT RAM address bits (spans 2 to 8, `bank_residual`, `sum_reg`) | `tie_low` | FFT, lane back end, engine |

The stages of spans 2 to 8, `bank_residual` and `sum_reg` are declared 16 words deep and
addressed with `tie_low` in the upper bits, so read and write use the same words as before.
The two reads of `sum_reg` at a fixed even or odd word take `tie_low` or `tie_high` as their
lowest address bit. `tag_phase` and `tag_header` need no tie, because they are now addressed
with the whole 4-bit queue pointers. The queue holds at most 8 frames, so a 16-word RAM indexed
by the pointers returns the same entries. The front filter's 64 multipliers keep their pins on the constant
nets, because `mult_reg`'s tie ports default to constants there.

A flip-flop that loads only a constant, or only its own output, was removed by yosys (`opt_dff`
folds it into its initial value, with or without `keep`). Each pair therefore loads a function of
both flip-flops (`tie_low && tie_high`, `tie_high || tie_low`), is set by the unit's reset, and
starts at its configuration value. In simulation the pair holds 0 and 1 from the start.

### Constant sinks before and after

Counted on the packed netlist (`nextpnr-ecp5 --pack-only --write`) of one tree, synthesized with
and without the change, by input pins on `$PACKER_GND_NET` and `$PACKER_VCC_NET`:

| Source of constant pins | GND before | GND after | VCC before | VCC after |
|---|---|---|---|---|
| the FFT's delay stages and delay line (write enables, address bits) | 1,200 | 0 | 784 | 0 |
| `bank_residual`, `tag_phase`, `tag_header` | 960 | 0 | 0 | 0 |
| the engine's `sum_reg` (address bits) | 390 | 0 | 0 | 0 |
| 102 MULT18X18D | 306 | 192 | 306 | 192 |
| other logic and LUT RAMs (carry feed cells, transmit queues, flip-flops loaded through M, paged tables) | 1,076 | 1,076 | 540 | 536 |
| I/O, PLL and clock cells | 91 | 91 | 12 | 12 |
| total | 4,023 | 1,359 | 1,642 | 740 |

The 390 GND pins counted above as the engine's adders are the address pins of the LUT RAM
copies of `sum_reg`. The remaining 192 + 192 multiplier pins are those of the front filter. The
packed design has TRELLIS_FF 42,873 before and 42,911 after, TRELLIS_COMB 63,706 and 63,519, and
TRELLIS_RAMW 881 and 871 (`sum_reg` takes 29 LUT RAMs instead of 39).

The tie nets are local to their units. In the packed design the FFT's `tie_low` has 311 sinks
and its `tie_high` 207, the engine's 205 and 56, the lane back end's `tie_low` 137 and each
rotator's pair 17. Paths from them are timed as ordinary dsp_clk paths, and no false path is
declared for them.

### Seed 3 placed and routed again

Seed 3 was placed and routed twice with `flow/pnr.sh --seed 3 --dump` (static placer, router 1,
`flow/floorplan_blocks.py`), on the working tree synthesized with `flow/synth.tcl`. The tree also
held uncommitted changes to the capture unit and the control port. In the first run the lane
back end's pair also drove the rotator's multipliers, and the tag RAMs took `tie_low` in their
fourth address bit. Its placement estimate (`flow/placement_sta.py --period 10 --pairs`) had 401
dsp_clk endpoints over 10 ns, nearly all starting at that `tie_low`, which the placer had put
between the multiplier row and the tag RAMs (lane 1: the flip-flop at X87/Y17, a `tag_header`
read at X21/Y44, 11.35 ns estimated). The rotator then got its own pair and the tag RAMs the
4-bit pointers, as described above. The second run's estimate has 6 endpoints over 10 ns, and
none of them starts at a tie flip-flop.

| Run | Router 1 | Routing time | dsp_clk | sys_clk | tx_clk | rx0 to rx3 | rgmii_rxc | Hold |
|---|---|---|---|---|---|---|---|---|
| run J seed 3, before the change | circled, stopped at the 90-minute limit | - | - | - | - | - | - | - |
| first run | finished after 342,276 routes | 476 s | 123.3 | 107.9 (fail) | 172.3 | 236.1 to 250.8 | 245.8 | no violation |
| second run, the design as it stands | finished after 350,653 routes | 715 s | 115.7 | 110.4 (fail) | 176.0 | 220.7 to 256.3 | 243.1 | no violation |

Figures are MHz from `flow/pnr_summary.py <dir> 3 --committed 3`. Netlist to routed design
took 20 minutes in the first run and 26 in the second. The end of the first run:

```
Info:     341000 |    49598     281329 |   69   778 |      1028|       2.10     463.88|
Info:     342000 |    49718     282082 |  120   753 |       251|      10.84     474.72|
Info:     342276 |    49736     282307 |   18   225 |         0|       1.48     476.20|
```

The second run slowed near 22,000 unrouted arcs, up to 66 seconds per thousand routes, and then
went on to finish:

```
Info:     316000 |    45733     262430 |  416   584 |     21759|      10.62     465.53|
Info:     317000 |    46159     263004 |  426   574 |     22069|      66.45     531.98|
Info:     321000 |    47899     265264 |  499   501 |     21806|      63.09     632.38|
Info:     322000 |    48364     265799 |  465   535 |     21662|      26.22     658.60|
Info:     350653 |    52951     287478 |   33   527 |         0|       1.87     715.37|
```

Both runs miss sys_clk on the same path inside the capture unit, from `capture.frame_addr` to
the enable of `capture.keep_end` (9.27 ns and 9.06 ns). It holds no tie flip-flop and no cell
that this change touched. `flow/pnr.sh` stops before ecppack when a clock fails, so no
bitstream was packed.

### Not checked

Only seed 3 was run, and seeds 1, 2 and 4 were not placed with the change. Neither run used
`--debug-router`, so the share of constant arcs in the late routes is not measured, and the
slow stretch of the second run was not traced to nets. Which part of the gain comes from the
change and which from the different placement is not separated, because the tree without the
change was not routed again. The 1,076 GND and 536 VCC pins of other logic and the front
filter's multipliers remain on the constant nets, and the first fix (one constant driver per
region, in the flow) has not been tried.

The front filter multipliers that this record leaves on the constant nets were moved onto local
tie flip-flops for release 1.1 (`runs/constant-sinks.md`).
