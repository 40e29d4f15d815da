# Out-of-context timing of the receive link after the early slot release

The receive link now counts a slot as released when the lane takes its frame
for reading, rotates each pass through a slot by 32 words, and opens every frame
before its slot is known to be free. The unit was placed and routed out of
context before and after this change, with the same command as the earlier
link run at 220 MHz, on four seeds. The "before" sources are those of the
parent commit.

```
flow/ooc.sh rx_link 220 build/ooc_rx_s1 rtl/common/bv_pkg.sv rtl/common/reset_sync.sv \
  rtl/common/sync_bit.sv rtl/common/bram_sdp.sv rtl/link/rx_deframer.sv \
  rtl/link/rx_training.sv rtl/link/rx_link.sv --seed 1
```

LFE5U-85F, CABGA756, speed grade 8. Figures are in MHz.

| Seed | rx_clk before | rx_clk after | dsp_clk before | dsp_clk after |
|---|---|---|---|---|
| 1 | 244.14 | 250.00 | 249.94 | 252.08 |
| 2 | 248.51 | 229.20 | 225.89 | 241.08 |
| 3 | 244.98 | 245.82 | 212.36 | 234.47 |
| 4 | 256.21 | 232.61 | 228.47 | 241.02 |

| Resource | before | after |
|---|---|---|
| TRELLIS_COMB (nextpnr) | 1503 | 1535 |
| TRELLIS_FF | 988 | 1004 |
| DP16KD | 2 | 2 |

rx_clk meets 220 MHz on every seed after the change, but its worst seed fell
from 244.14 to 229.20 MHz. The critical rx_clk paths of seeds 2 and 4 after the
change are the deframer's word-index flags (seed 2) and the Gray-to-binary
decode of the synchronized read count into `read_seen` (seed 4). Neither path
was changed, and the new logic is not on either, so the loss is put down to
placement. dsp_clk meets 220 MHz on every seed after the change, where seed 3
missed it before (212.36 MHz).

The full-size place and route was not run with this change.
