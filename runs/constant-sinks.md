# Constant sinks of the front filter

At release 1.0 the front filter's 64 multipliers (16 per lane, each a `mult_reg`) were the
largest group of multiplier pins still on `$PACKER_GND_NET` and `$PACKER_VCC_NET`, because
`front_filter` left `mult_reg`'s tie ports at their constant defaults. Those two nets each have a
single driver, and their late arcs are what left router 1 circling in run J (see
`runs/router-circling.md`).

## Change

Each `front_filter` now has its own `tie_pair` (instance `ties`) and drives SOURCEA, SOURCEB and
RST0 of its 16 multipliers from `tie_low` and SIGNEDA, SIGNEDB and CE0 from `tie_high`. The pair
sits in the filter rather than in `lane_front`, because the filter holds all 16 multipliers and
the floorplan puts them side by side in one multiplier row. The FFT, the rotator and the lane back
end instantiate the same `tie_pair` instead of their own copies of the pair. The lane back end
uses only `tie_low` and leaves `tie_high` open. In the packed design each filter's pair drives
50 pins per flip-flop (48 multiplier pins and the 2 LUTs of the pair), the same count on all four
lanes:

```
lane_slice[1].lane.front.filter.ties.low_level_TRELLIS_FF_Q   50  MULT18X18D SOURCEA 16, SOURCEB 16, RST 16
lane_slice[1].lane.front.filter.ties.high_level_TRELLIS_FF_Q  50  MULT18X18D SIGNEDA 16, SIGNEDB 16, CE 16
```

## Counting method

Both designs were synthesized with `flow/synth.tcl` and packed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf constraints/bivalve.lpf --pack-only --write`.
Every input pin in the written JSON that is connected to one of the two constant nets was
counted once and grouped by cell name and type (`flow/constant_sinks.py`, which gives the
totals below on both packed designs). The carry feed cells that the packer makes
(`$nextpnr_CCU2C_*`) have no unit in their names, so each was given the unit of the nearest
named cell along its carry chain. "Before" is the tree of commit ef45d60 (release 1.0). "After"
is the same tree with only this change applied (`tie_pair.sv`, its line in `flow/sources.f` and
the four lane files), so the other units' work in progress does not enter the comparison.

## Result

| Source of constant pins | GND before | GND after | VCC before | VCC after |
|---|---|---|---|---|
| front filter multipliers (64 MULT18X18D) | 192 | 0 | 192 | 0 |
| carry feed cells made by the packer | 628 | 628 | 328 | 326 |
| transmit queue LUT RAMs (`tx.queue`) | 320 | 320 | 0 | 0 |
| lane back end flip-flops loaded through M (`channel_seeded` logic) | 8 | 8 | 192 | 192 |
| capture `tail_word` LUT RAM | 80 | 80 | 0 | 0 |
| control port `slot_length` LUT RAM | 45 | 45 | 0 | 0 |
| I/O, PLL and clock cells | 91 | 91 | 12 | 12 |
| other logic (mostly first stages of reset synchronizers) | 75 | 75 | 21 | 21 |
| total | 1,439 | 1,247 | 745 | 551 |

No multiplier pin is on a constant net any more. The two VCC carry feed pins that went away come from
a different mapping of the transmit link's carry chains, which the change does not touch.
The packed design keeps 102 MULT18X18D and 160 DP16KD, and has 42,625 TRELLIS_FF before and
42,633 after (the four new pairs) and 63,351 and 63,341 TRELLIS_COMB.

The release 1.0 count is 80 GND and 5 VCC pins above the 1,359 and 740 given for the tie change in
`runs/router-circling.md`. That count was made on a working tree with uncommitted capture and
control port changes. The 80 GND pins match the capture unit's `tail_word` LUT RAM, which may not
have been in that tree. This was not traced further.

The carry feed cells are now the largest group. By unit, after the change:

| Unit | GND | VCC |
|---|---|---|
| FFT | 144 | 84 |
| receive link | 120 | 48 |
| lane front end, outside the filter | 56 | 44 |
| control port request engine | 55 | 32 |
| front filter adder tree | 64 | 8 |
| lane back end | 36 | 20 |
| lane slice, other | 36 | 4 |
| rotator | 28 | 20 |
| transmit link | 24 | 17 |
| delay-model engine | 23 | 12 |
| capture | 17 | 7 |
| the rest | 25 | 30 |

## Out-of-context timing

`flow/ooc.sh` was run on the changed tree at 133 MHz, seed 1, for the four lane units. For fft32
and back_rotator, release 1.0 was run again on the same tools and gave its recorded figures to
the hundredth of a MHz, and both trees were also run on seed 2.

| Unit | Release 1.0, seed 1 | After, seed 1 | Release 1.0, seed 2 | After, seed 2 |
|---|---|---|---|---|
| lane_front | 195.4 | 198.53 | not run | not run |
| fft32 | 166.69 | 162.28 | 160.57 | 156.20 |
| back_rotator | 143.10 | 136.41 | 151.19 | 143.86 |
| lane_back | 144.0 | 151.15 | not run | not run |

Every unit meets 133 MHz. fft32 and back_rotator are lower on both seeds, although their logic
is unchanged apart from the names of the tie flip-flops (the mapped designs have 8 and 1
TRELLIS_COMB fewer). back_rotator's worst path is the gain table's page multiplexer into `gain_held`
on both trees and seeds, as at release 1.0. fft32's worst path on seed 1 runs from `tie_low`
through a LUT RAM read address of stage 4 into its write data on both trees, so the FFT's
tie flip-flop was already on its worst path at release 1.0. That path carries a constant, but it
is timed as an ordinary dsp_clk path.

```
Info:   clk-to-q  0.40  0.40 Source ties.low_level_TRELLIS_FF_Q.Q
Info:                          Sink stage4.held_im.0.0$DPRAM_COMB0.B
Info: Max frequency for clock 'clk': 162.28 MHz (PASS at 133.00 MHz)
```

## Not checked

The full image was not placed or routed with the change, so its effect on router 1 and on
dsp_clk at full size is not known. lane_front and lane_back were not run again on the release
tree or on a second seed, and their release figures are taken from `runs/ooc-release.md`. Why
fft32 and back_rotator lose 4 to 7 MHz on both seeds was not traced beyond their worst paths.
