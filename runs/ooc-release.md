# Out-of-context timing of the release candidate

`make ooc` places and routes each main unit alone (`flow/ooc.sh`, heap placer,
seed 1) at about a third above its clock, the margin that the full device takes
back. The figures below are from `make ooc` on the tree of commit ef45d60, whose
RTL is that of the release; the first release run (commit fcea954, same RTL)
gave the same figures to the hundredth of a MHz. The earlier records
(`runs/ooc-*.md`) describe how each unit reached its figure and predate this
round's changes.

| Unit | Target MHz | Routed MHz | Result |
|---|---|---|---|
| lane_front | 133 | 195.4 | met |
| fft32 | 133 | 166.7 | met |
| back_rotator | 133 | 143.1 | met |
| lane_back | 133 | 144.0 | met |
| delay_engine | 133 | 143.4 | met |
| rx_link | 200 | rx_clk 233.6, clk 240.5 | met |
| tx_link | 167 | clk 191.6, tx_clk 186.9 | met |
| capture | 167 | sys_clk 144.2, clk 193.5 | **missed**, listed |
| control_port | 167 | sys_clk 152.8, rgmii_rx_clk 261.5 | **missed**, listed |

Against `runs/ooc-back.md` (an earlier commit, before the LUT RAM tables and
this round), the lane's back end lost most: `back_rotator` fell from 170.2 to
143.1 MHz and `lane_back` from 161.9 to 144.0 MHz. The banked gain table reads
its page through a three-way multiplexer, and the bank-to-page read into
`gain_held` was the worst path of the lane run made when it was added. The capture unit
gained the kept tail and the registered request to the controller, and the
control port the identity read, the checksums and the heartbeat during flash
requests, which set their paths. Both are listed in `flow/ooc_misses.txt`, and
at full size sys_clk meets on every seed with 19 MHz or more to spare
(`runs/release-1.0.md`), so no further change was made.

The first release run stopped here. nextpnr ends with an error when a routed
unit misses its frequency, and `flow/ooc.sh` took that for a failed run, so the
two units showed no figure and the stage failed. The script now reports the
figures of a routed unit that misses and exits with status 3, and
`flow/ooc_all.sh` compares the misses with `flow/ooc_misses.txt`. With the
capture unit's line removed from that list, a run of that unit alone ended
`below its target and not listed in flow/ooc_misses.txt` and `ooc: FAIL`.

Not checked: seeds other than 1, and the routed paths of each unit beyond the
worst one.
