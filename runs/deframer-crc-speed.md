# Deframer CRC masks recoded for simulation speed

The receive link's 0 ppm case ran in Icarus at about 2.3 us of link time per second, and
inside release runs its faults half took up to 1,074 s against the 1,500 s limit. Timing vvp
on copies of the receive testbench, stopped at 100 us of link time, showed where the time went:

| Build of `rx_deframer.sv` | Wall | CPU |
|---|---|---|
| CRC masks in loops inside processes (before) | 49.3 s, 55.9 s | 49.3 s, 48.6 s |
| CRC masks in continuous assignments (after) | 18.7 s | 16.6 s |
| CRC as a bit-serial function once a clock | 25.0 s | 22.1 s |
| CRC removed, match forced | 20.3 s | 20.3 s |

`perf` on the old build put 24% of the time in `vvp_vector4_t::set_vec`, with allocation and
copies close behind: each pass of the loops copied the whole 1,344-bit mask parameter. The
new code (commit 2a70e8f) splits each of the 32 CRC bits into the word's share and the CRC's
share of the 10-bit and 6-bit steps, each a continuous assignment with a constant select. The
word's share is registered as before, so the CRC still runs one cycle behind the word.

## Equivalence

The old module (`git show 4ff9c14:rtl/link/rx_deframer.sv`, renamed `rx_deframer_old`) was
compared with the new one for each of `LANE` 0 to 3:

```
read_slang -D SYNTHESIS -G LANE=$lane --top rx_deframer_old --top rx_deframer rtl/common/bv_pkg.sv rx_deframer_old.sv rtl/link/rx_deframer.sv
prep -run coarse:; memory; async2sync
equiv_make rx_deframer_old rx_deframer equiv; hierarchy -top equiv
equiv_simple -seq 2; equiv_induct -seq 2; equiv_status -assert
```

Every lane ended with exit 0 and "Of those cells 740 are proven and 0 are unproven". Two wrong
copies fail the same commands: one mask bit flipped (`crc_next_body[5]` unproven, exit 1) and
the CRC no longer one cycle behind the word (32 unproven, exit 1). The proof compares with one
earlier version only, so it is not kept as a script.

## Times

Link unit test, each case timed by itself with at most three simulators running:

| Case | Before | After |
|---|---|---|
| rx_0ppm (faults half) | 500 s | 197 s |
| rx_0ppm_resets | 465 s | 166 to 181 s |
| rx_plus200 | 274 s | 103 to 109 s |
| rx_minus200 | 277 s | 87 to 103 s |
| rx_slow1pct | 279 s | 103 to 112 s |
| Whole script | 12 min 33 s | 4 min 43 s |

Run side by side at a load of 12 to 21 on 15 cores, the faults half took 467 s before and
226 s after, and the resets half 408 s and 155 s. All 122 link checks pass before and after,
with the same logs. The top-level scenarios run in Verilator and gained little (normal 59.4 s
to 53.3 s, link_drop 69.4 s and 69.1 s of simulation).

## Size and timing

`rx_link` alone with `synth_ecp5 -nowidelut`: 965 LUT4 before, 967 after, with 153 CCU2C,
988 flip-flops and 2 DP16KD in both. Before LUT mapping the new netlist has 462 XOR gates
against 464. Out of context at 220 MHz on seed 1, `rx_clk` reached 233.6 MHz before and
244.1 MHz after. A count of LUT levels found `crc_tail` and `trainer.run_longer` one level
deeper after ABC's new mapping, and the CRC registers at four levels or fewer.

## CI after the change

`.ci/run` on a fresh clone of b0d5f15 (the deframer of 2a70e8f), with the machine otherwise
idle, passed in 949 s, against 1,066 s at the landing of b79722a. The link unit test's cases
took 196 s (rx_0ppm), 162 s (rx_0ppm_resets), 103 to 105 s (the other receive cases) and 10 s
(transmit). The top-level testbench's Verilator build took 398 s of it.
