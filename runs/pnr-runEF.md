# Full-size runs E and F: registered multipliers, and replicated registers kept apart

Both runs use the static placer without floorplan and router 2, seeds 1 to 4 side by side.

Run E: commit e50802e with the eight pairs of filter-tap multipliers of each lane moved into
`rtl/common/mult_reg.sv`, which instantiates a MULT18X18D with its own input and output
registers in place of the fabric operand and product registers (run D had found that nearly
all nets with a sink 60 or more tiles away run to or from a multiplier).

Run F: commit 23754da, which adds the FFT twiddle and rotator multipliers to `mult_reg`, and
keeps apart the registers that are replicated on purpose (lane entry registers, the local reset
synchronizers and the bus slices). Yosys had merged each set into one, because the copies have
the same inputs: in the placement of run C, every lane's reset came from the capture unit's
reset synchronizer (`dsp_rst_capture`, the most congested single net of the heat map), and lane
1's block window was computed by lane 0's logic. Their `always_ff` blocks now carry
`(* keep *)`.

| Run | Logic cells | Flip-flops | Placement estimate dsp_clk (MHz) | sys_clk (MHz) | tx_clk (MHz) | Wire length |
|---|---|---|---|---|---|---|
| C (before) | 59,627 | 42,266 | 58.7 to 67.2 | 63.6 to 66.8 | 145.6 to 175.9 | 481,570 to 515,494 |
| E | 59,467 | 39,618 | 55.8 to 66.4 | 60.3 to 67.6 | 153.9 to 166.3 | 451,261 to 472,905 |
| F | 60,730 | 41,337 | 56.2 to 67.5 | 64.6 to 69.6 | 151.2 to 158.5 | 517,722 to 546,170 |

The registered multipliers saved 4,700 flip-flops and about a twentieth of the wire, and
keeping the replicas apart cost 3,800 flip-flops and 1,300 logic cells, because the four
lanes no longer share logic. Neither moved the placement estimates of dsp_clk and sys_clk, so
the multiplier paths and the merged fanout were not what limits them. Both runs were stopped
after placement to land the session's work, so no seed was routed.

A crude path search over the placement of run C (unit delays for LUTs, carry cells and
routing by distance, not nextpnr's timing model) put long carry chains at the top: the
lanes' block-window check (`lane.front.block_ok`, about 40 carry cells) and the engine's
48-bit block-number compare (`engine.bsn_earlier`). These are candidates for the next round,
not measured critical paths.
