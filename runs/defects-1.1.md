# Six defects mended after release 1.1

Six faults were found at the board's pins against the specification after
release 1.1 had been signed off on f8efffa. Each is mended at its cause, and
each has a top-level scenario that fails on f8efffa's RTL and passes on the
mended RTL. The scenarios were written from the specification on their own
branches, run on the old RTL, and run again on a checkout with the mend merged.
Run 6 of `make release`, on commit e185768, signed the mended design off; its figures are
in `runs/release-1.1.md`.

## Transmit FIFO after a reset (cases 1 and 2)

The write side of `tx_link` opened a frame at whatever word the lane handed it
when its reset ended. A reset that ended during a frame handoff therefore
committed the tail of that frame as a whole frame, with the real header and a
good CRC but with older RAM contents for most of its payload, and a reset in
mid-block let the rest of the block out. The lane now marks the first word of
each frame (`txf_first`) and gives the slot from that word on. The FIFO opens a
frame only at a first word, and after a reset of either side only at the first
word of slot 0. The other crossings whose write side can leave reset during a
frame (the alignment FIFOs, the Ethernet receive FIFO and the capture
collector) already start only at a frame start or after a commit, so they were
left as they were.

The first version put one more LUT level in front of the header RAM's write
enable, and `tx_link` out of context fell from 190 to 155 MHz in dsp_clk (seed
1, 125 MHz target). The commit is now taken from the open frame alone, which
gave 183 MHz.

## Serializer start-up on a dsp_clk soft reset (case 6)

The start-up state machine of the transmit gearing was reset by `dsp_rst`,
which includes the dsp_clk soft reset, so a request 0x0E with mask 0x2 stopped
the edge clock and the forwarded clocks and reset tx_clk. It now has its own
reset synchronizer (`clocks.gear_reset`), driven only by the loss of the station
reference PLL's lock, and `doc/clock_crossings.rst` lists it.

## History bank at the 48-bit wrap (case 3)

The bank was `(BSN >> 5) mod 10`. 2**43 is 8 modulo 10, so at the wrap the
bank sequence went from 7 to 0 and nine blocks read the wrong history with
their valid flags set. The bank is now a counter that steps at every block
start and is cleared by reset. A timebase load does not move it, which also
means that a load can no longer write into the window of the block being read,
so the specification's "not defined" case for such a block is gone. The
bit-exact model held its history at BSN mod 320 and never wrapped its BSN,
which hid the fault. It now follows the counter, wraps the BSN at 48 bits, and
matches link frames on the low 32 bits as the RTL does. No other index is taken
from the BSN modulo a number that does not divide 2**48.

## Boot record entry cut by a reset (case 4)

The slot pointer advanced before the page program, so a program cut before its
first byte left a blank slot inside the used part of the sector, and the
configuration scan stops at the first blank slot. The programmer now reads each
slot before it programs it, uses a blank slot again, passes over a slot that
holds bytes of a cut program, and takes the entry number at the program start.
The move to the other sector now comes after its erase has ended. A whole-sector
scan was not chosen because it would take 2.1 ms at every configuration.

## Alignment FIFO lead (case 5)

A slot was released only after the lane's last read of its frame, and the
release crossed to rx_clk some cycles later, so a link 14 - L samples ahead
already found the 16-slot FIFO full at a frame start. The lane now signals when
it starts reading the head frame (`head_take`), and the slot is released then.
Each pass through a slot starts 32 words lower, so a new frame's first 32
samples go to the words that the held frame leaves unused, and a frame is kept
only if its slot was released by its sample 32. The lane reads one word per
dsp_clk cycle, faster than the writer's 1.6 rx_clk cycles per sample, and a
simulation check in `rx_link` reports any write over an unread word. Out of
context the receive link still meets 220 MHz, but its worst seed fell from
244.1 to 229.2 MHz (`runs/ooc-link-take.md`).

## Scenarios before and after

| Case | Scenario | On f8efffa's RTL | On the mended RTL |
|---|---|---|---|
| 1 | reset_tx_repeat | FAIL, "tx_link 0: frame committed with 7 words" stops the run | PASS, 860 frames in full |
| 2 | reset_tx_resume | FAIL, "lane 0 resumed with block 923 slot 12 after the tx_clk reset, expected block 924 slot 0", on all four lanes | PASS, 856 frames in full |
| 6 | reset_dsp_net | FAIL, forwarded clock edges 678 ns apart on all four links, no idle bits during the reset, one tx_clk reset | PASS, no gap in about 11,470 edges per link |
| 3 | bsn_wrap | FAIL, 1,728 bad frames, every frame of blocks 2**43 - 1 and 0 to 7 | PASS, 1,920 frames in full |
| 5 | link_lead | FAIL at a lead of 6.2 samples (valid flags cleared on lane 1) | PASS, 2,160 frames in full |
| 5 | link_lead_11 | FAIL, SLOTS_MISSING 5 at a lead of 3.2 | PASS |
| 5 | link_lead_12 | FAIL, SLOTS_MISSING 15 at a lead of 2.2 | PASS |
| 4 | boot_record_cut | FAIL, 7 register failures ("slot 5 is free but slot 6 after it is used", the configuration finds the old entry) | PASS, 56 register checks |

The golden-image half of case 4 is a case of the system testbench (`make
system`). It failed 20 of 192 checks on the old programmer and passes 195 of
195 with the mend.

The reset times of `reset_tx_repeat` are drawn with a fixed seed. With the
first draw no reset fell inside a frame handoff and the scenario passed on the
old RTL; of nine further draws seven hit, and the committed draw hits at three
resets. The register port cannot place a reset in a given dsp_clk cycle, so
another design of the FIFO could pass this scenario by chance.

## Whole testbench and the full-size run

`make test` on b50a767, with the four mends and the eight scenarios merged, passed in 576 s
in this session's checkout with the machine otherwise idle: 42 scenarios, none listed as a
known miss, 704 unit checks, 124 model tests (one expected failure besides).

Run 5 of `make release` on b50a767 stopped at the planted faults. Row 32 (`rx_deframer.sv`,
`sample_index` held at zero) survived, because the alignment FIFO now writes from a counter of
its own and uses `sample_index` only to drop a frame that finds its slot still held, and no
test filled the FIFO. Commit 67998aa adds a link testbench case that fills the FIFO, lets
three frames arrive and reads the 16 held frames back sample for sample; it catches the row
(143 passed, 3 failed with the fault, 146 passed without it).

Run 6 on e185768 passed every stage in 2,931 s. Against run 4 (f8efffa):

| Figure | Run 4 (f8efffa) | Run 6 (e185768) |
|---|---|---|
| dsp_clk, seeds 1 to 4 (MHz) | 119.6, 120.7, 119.6, 112.2 | 114.5, 104.7, 115.8, 116.1 |
| sys_clk | 141.9, 142.7, 139.3, 129.2 | 149.9, 129.5, 136.5, 141.4 |
| tx_clk | 180.5, 173.3, 180.0, 175.2 | 155.6, 160.8, 163.8, 163.9 |
| rx0 to rx3 (lowest of four seeds) | 216.9 | 218.0 |
| Hold/min violations | 0 | 0 |
| Logic cells, flip-flops | 63,604, 42,664 | 63,103, 42,554 |
| DP16KD, MULT18X18D | 160, 102 | 160, 102 |
| LUT4 and CCU2C (`make utilization`) | 38,213 and 8,311 | 37,964 and 8,230 |
| Clock crossings | 132 | 134 |
| Line coverage | 92.5% (4,378 of 4,732) | 92.9% (4,433 of 4,772) |
| Receive link out of context, rx_clk / dsp_clk | 244.1 / 249.9 MHz | 250.0 / 252.1 MHz |
| Transmit link out of context, dsp_clk / tx_clk | 191.6 / 186.9 MHz (run 3) | 183.2 / 191.5 MHz |
| Control port out of context, sys_clk | 158.0 MHz (run 3) | 137.1 MHz, a listed miss |
| Top-level scenarios | 34 | 42 |
| System testbench checks | 163 | 195 |

The control port grew by the boot record slot read. Out of context its worst path ends at the
clear of the request engine's result register, seven LUT levels with 5.5 of its 7.3 ns in
routing, in logic that did not change. At full size sys_clk still meets on every seed.

## Not run or open

- Only a cut of the confirm entry's program command is placed at the top
  level. Cuts inside the address or the data, and after a whole entry before its
  read-back, were tried only in a throwaway copy of the flash unit testbench.
- The engine compares a loaded BSN with the BSN of the slot before it as plain
  48-bit numbers, so a forward load across the 48-bit wrap is taken as
  backward. That is a different cause and is listed in the README.
- While the transmit FIFO waits for slot 0 after a reset, the frames that the lane hands over
  are dropped without a count in TX_OVERFLOWS and still count in TX_FRAMES, as
  `doc/unit_links.rst` states. The capture unit loses the frames of a tx_clk reset as before,
  because the lane drops a frame that the transmit FIFO cannot take.
- The lead scenarios move only link 1, gradually. The early-release margin (a frame that
  starts about 35 dsp_clk cycles before the take is kept) is placed by no test, and the link
  testbench's full-FIFO case does not run at 0 ppm.
- Only one path of run 6 was read (dsp_clk of seed 2).
