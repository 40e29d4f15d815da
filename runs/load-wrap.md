# Timebase load across the 48-bit wrap

The engine judged a timebase load by comparing the loaded BSN with the BSN of
the slot before it as plain 48-bit numbers (`bsn_earlier` in
`rtl/engine/delay_engine.sv`). A forward load from just below 2**48 to just past
the wrap, or any load in the first slot after the wrap, was therefore taken as
backward: it cancelled a pending commit and dropped the active set. The
bit-exact model's `timebase_load` made the same comparison, so every scenario
that compared the board with the model alone agreed with the fault.

Commit 617ae26 compares the load as a 48-bit serial number in both: a load is
backward when `(loaded - previous) mod 2**48` is zero or at least 2**47. The
RTL, the model and the flow scripts were searched for other plain comparisons
of BSNs or block numbers. The link head age (`lane_front.sv`), the rejoin and
valid-from checks of the model's lane, the engine's `later` and the model's
`later` already compare serially, and the capture unit compares block numbers
for equality only, so nothing else was changed. The Murphi engine model's
blocks run from 0 to 5 and never wrap (`doc/protocol_models.rst`).

## Checks before and after

The scenarios and tests below were written from the specification on their own
branch, run on 0bb79b5 (without the mend), and run again after merging it.
Both top-level scenarios read the engine registers with the values that the
specification gives, besides the model's reads, because a comparison with the
model alone could not fail here.

| Check | 0bb79b5 | After 617ae26 |
|---|---|---|
| `load_across_wrap` (load from 2**48 - 1810 to BSN 0x80) | FAIL, 8 register failures, 4 other errors (ENGINE_STATUS 0x600, PENDING_ID and ACTIVE_ID 0, CANCEL_COUNT 1, no-set flag on every later frame) | PASS, 680 frames in full, 3,264 by header, 90 register checks |
| `load_after_wrap` (load in the slot after 2**48 - 1, 5 slots forward) | FAIL, 8 register failures, 4 other errors | PASS, 576 frames in full, 2,880 by header, 90 register checks |
| Model tests of loads across the wrap (`tests/model/test_engine.py`, 5 cases) | 3 failed, 2 passed (the two same-BSN cases are backward under either rule) | 5 passed |
| Engine unit testbench, `load_across_wrap` | 62 of 12,496 checks failed | 12,496 checks, 0 failed |

After the merge the scenarios that load the timebase or cross the wrap
(`backward_load`, `start_realign`, `quintic_load`, `cut_gain`,
`murphi_forward_load_late`, `murphi_timebase_load_phase`, `bsn_wrap`,
`link_lead`, `ref_loss`, `reg_timeout`) passed with the two new ones, 12 of 12,
and the model tests gave 129 passed and 1 expected failure.

## Full-size trial

`make pnr` on a clone of 4f62a38 (the mend with the documents and the
out-of-context floors, RTL as in 617ae26) met every clock on all four seeds
after routing:

| Seed | dsp_clk | sys_clk | tx_clk |
|---|---|---|---|
| 1 | 116.58 | 145.14 | 170.10 |
| 2 | 112.32 | 136.02 | 165.78 |
| 3 | 119.70 | 134.52 | 167.22 |
| 4 | 111.73 | 139.90 | 160.51 |

Figures are in MHz, against 100, 125 and 125. The placer's own estimate for one
seed was below 100 MHz in dsp_clk, and the routed figure is the one that counts.

## Open

- The loads across the wrap are made through the simulation register port. A
  backward load across the wrap is placed only in the engine unit testbench and
  the model tests, and a pending M0 in the block of the wrap itself is not
  placed anywhere.
- After the load in `load_across_wrap` the links keep their old BSNs, so every
  slot is missing. Only registers and block flags are judged there.
- The 53 writes of set 52 take about 14 slots on the simulation port, so set
  52 is committed one block earlier than in the case as first written, in the
  block before the load.
