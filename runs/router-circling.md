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
