# Utilization per unit

`make utilization` synthesizes the complete image with its hierarchy kept
(`flow/synth_hier.tcl`, yosys with `read_slang --keep-hierarchy` and
`synth_ecp5 -nowidelut -noflatten`) and sums each unit's cells with
`flow/unit_utilization.py`. The first table below is from the release 1.1 run, the second from
commit fcea954 (the release 1.0 candidate, whose RTL is that of ef45d60), and the
third from commit ee4dd63 (the complete primary image with the flash
programmer). LUT4 + 2 CCU2C counts each carry cell
as the two LUTs it holds, and a LUT RAM as four. The estimate is the
requirements' figure for the unit; the front-end row adds the delay buffer and
polyphase rows, and the back-end row takes the requantizer and reorder share of
the last lane row (the transmit framer is listed apart with 700).

## Release 1.1

`make utilization` is a stage of `make release` from release 1.1 on. The table is from
release run 7 of commit 4cbef2b (`runs/release-1.1.md`), with yosys 0.69 and the same script
as at ef45d60. Against run 6 of e185768 the engine gained 30 LUT4 with the 48-bit serial
comparison of a timebase load, and the control port gained 11 LUT4 and 5 flip-flops and lost
8 CCU2C with the registered selects of the request engine's result. The other rows moved by
at most 49 LUT4 per row in files that did not change, from mapping differences. Run 6 of
e185768 gave 37,964 LUT4 and 8,230 CCU2C for the whole image.

| Unit | Count | LUT4 | CCU2C | FF | LUT RAM | DP16KD | MULT | LUT4 + 2 CCU2C per unit | estimate LUTs per unit | ratio |
|---|---|---|---|---|---|---|---|---|---|---|
| Receive link, frame check, alignment FIFO | 4 | 3975 | 644 | 4016 | 40 | 8 | 0 | 1356 | 1300 | 1.04 |
| Whole-sample delay, history write, polyphase front end | 4 | 7352 | 1474 | 10456 | 0 | 120 | 64 | 2575 | 3100 | 0.83 |
| 32-point FFT | 4 | 4232 | 2272 | 4476 | 196 | 0 | 12 | 2390 | 1800 | 1.33 |
| Passband correction, fringe rotation, requantizer, reorder | 4 | 6344 | 1276 | 7520 | 344 | 16 | 20 | 2568 | 2200 | 1.17 |
| Transmit FIFO and framer | 4 | 2274 | 132 | 1244 | 128 | 8 | 0 | 762 | 700 | 1.09 |
| Lane registers and lane glue | 4 | 2829 | 628 | 3952 | 36 | 0 | 0 | 1057 | - | - |
| Delay-model engine | 1 | 2295 | 492 | 2981 | 79 | 0 | 6 | 3595 | 2500 | 1.44 |
| Timebase, gain table, register crossing and slices | 1 | 687 | 180 | 1276 | 10 | 0 | 0 | 1087 | - | - |
| Capture and 64-bit SDRAM controller | 1 | 2047 | 159 | 2195 | 80 | 4 | 0 | 2685 | 3000 | 0.90 |
| Gigabit MAC, register bus, capture readback | 1 | 5835 | 938 | 5125 | 6 | 4 | 0 | 7735 | 3500 | 2.21 |
| Clocks, resets, I/O cells | 1 | 119 | 42 | 163 | 0 | 0 | 0 | 203 | - | - |
| Whole image | | 37938 | 8216 | 43987 | 919 | 160 | 102 | | 45,400 | |

The engine's LUT equivalents (LUT4 + 2 CCU2C + 4 LUT RAM) are compared with those of
release 1.0, which `make utilization` gave again on a worktree of commit ef45d60 on the same
machine with the same tools, to the cell:

| Engine | LUT4 | CCU2C | FF | LUT RAM | DP16KD | MULT | LUT equivalents |
|---|---|---|---|---|---|---|---|
| Release 1.0 (ef45d60) | 2110 | 489 | 2950 | 59 | 0 | 6 | 3,324 |
| Release 1.1 (run 7, 4cbef2b) | 2295 | 492 | 2981 | 79 | 0 | 6 | 3,595 |
| Growth | +185 | +3 | +31 | +20 | 0 | 0 | +271 (8.2%) |

The target is growth under a tenth, below 3,656, with no more block RAMs or multipliers, so it
is met. The 20 LUT RAM cells are the third row of the 48-word active pair and the 24-word
shadow (80 LUT equivalents). The 185 LUT4 lie in the wider step counter, issue and
coefficient select, the checksum order table, the upper register decode and the 48-bit load
comparison, which this run does not separate. Against fcea954 (release 1.0's RTL) the control
port grew by 6 LUT equivalents in all, the receive link by 36 per lane (most of it the early
slot release) and the back end by 1 per lane.

## Commit fcea954

| Unit | Count | LUT4 | CCU2C | FF | LUT RAM | DP16KD | MULT | LUT4 + 2 CCU2C per unit | estimate LUTs per unit | ratio |
|---|---|---|---|---|---|---|---|---|---|---|
| Receive link, frame check, alignment FIFO | 4 | 3896 | 612 | 3952 | 40 | 8 | 0 | 1320 | 1300 | 1.02 |
| Whole-sample delay, history write, polyphase front end | 4 | 7693 | 1592 | 10636 | 0 | 120 | 64 | 2719 | 3100 | 0.88 |
| 32-point FFT | 4 | 4232 | 2272 | 4476 | 196 | 0 | 12 | 2390 | 1800 | 1.33 |
| Passband correction, fringe rotation, requantizer, reorder | 4 | 6339 | 1276 | 7516 | 344 | 16 | 20 | 2567 | 2200 | 1.17 |
| Transmit FIFO and framer | 4 | 2258 | 132 | 1240 | 128 | 8 | 0 | 758 | 700 | 1.08 |
| Lane registers and lane glue | 4 | 2829 | 628 | 3952 | 36 | 0 | 0 | 1057 | - | - |
| Delay-model engine | 1 | 2110 | 489 | 2950 | 59 | 0 | 6 | 3324 | 2500 | 1.33 |
| Timebase, gain table, register crossing and slices | 1 | 700 | 180 | 1276 | 10 | 0 | 0 | 1100 | - | - |
| Capture and 64-bit SDRAM controller | 1 | 2021 | 159 | 2195 | 80 | 4 | 0 | 2659 | 3000 | 0.89 |
| Gigabit MAC, register bus, capture readback | 1 | 5829 | 938 | 5117 | 6 | 4 | 0 | 7729 | 3500 | 2.21 |
| Clocks, resets, I/O cells | 1 | 118 | 42 | 160 | 0 | 0 | 0 | 202 | - | - |
| Whole image | | 37974 | 8299 | 44053 | 899 | 160 | 102 | | 45,400 | |

At commit fcea954 the unit rows overlap by 51 LUT4 and 21 CCU2C, and 583
flip-flops lie outside them (the script's residual). The whole image is 37,974
LUT4 plus 8,299 carry cells, about 54,600 LUTs against the requirements'
estimate of 45,400, or 1.20 times, and 899 LUT RAM cells. Since ee4dd63 the
control port grew by about 1,400 LUTs (identity read, UDP checksums of requests
and responses, the heartbeat during flash requests, the discarded-answer
counter), the back end by 160 per lane (the third gain page and the write
entry registers), and the capture unit by 165 (the kept tail and the
registered request). After flat synthesis and packing, run R of the same RTL
takes 63,351 of 83,640 logic cells (76%) and 42,625 flip-flops
(`runs/pnr-runR.md`).

## Commit ee4dd63

| Unit | Count | LUT4 | CCU2C | FF | LUT RAM | DP16KD | MULT | LUT4 + 2 CCU2C per unit | estimate LUTs per unit | ratio |
|---|---|---|---|---|---|---|---|---|---|---|
| Receive link, frame check, alignment FIFO | 4 | 3939 | 596 | 3788 | 40 | 8 | 0 | 1323 | 1300 | 1.02 |
| Whole-sample delay, history write, polyphase front end | 4 | 7700 | 1584 | 10068 | 0 | 120 | 64 | 2717 | 3100 | 0.88 |
| 32-point FFT | 4 | 4272 | 2272 | 4416 | 196 | 0 | 12 | 2400 | 1800 | 1.33 |
| Passband correction, fringe rotation, requantizer, reorder | 4 | 6481 | 1276 | 13708 | 152 | 16 | 20 | 2410 | 2200 | 1.10 |
| Transmit FIFO and framer | 4 | 2258 | 132 | 1240 | 128 | 8 | 0 | 758 | 700 | 1.08 |
| Lane registers and lane glue | 4 | 2763 | 628 | 3348 | 36 | 0 | 0 | 1041 | - | - |
| Delay-model engine | 1 | 2162 | 494 | 2929 | 69 | 0 | 6 | 3426 | 2500 | 1.37 |
| Timebase, gain table, register crossing and slices | 1 | 670 | 177 | 1102 | 10 | 0 | 0 | 1064 | - | - |
| Capture and 64-bit SDRAM controller | 1 | 1926 | 156 | 1931 | 64 | 4 | 0 | 2494 | 3000 | 0.83 |
| Gigabit MAC, register bus, capture readback, flash programmer | 1 | 4873 | 700 | 4458 | 6 | 4 | 0 | 6297 | 3500 | 1.80 |
| Clocks, resets, I/O cells | 1 | 118 | 42 | 160 | 0 | 0 | 0 | 202 | - | - |
| Whole image | | 37111 | 8036 | 47111 | 701 | 160 | 102 | | 45,400 | |

The unit rows overlap by 51 LUT4, 21 CCU2C and 37 flip-flops (the script's
residual), which is below the table's resolution. The whole image is 37,111
LUT4 plus 8,036 carry cells, about 53,200 LUTs against the requirements'
estimate of 45,400, or 1.17 times. After flat synthesis and packing the same
tree takes 59,627 of 83,640 logic cells (71%) and 42,266 flip-flops.

## Units more than a fifth above their estimate

- **Gigabit MAC and control port, 2.21 at fcea954 (1.80 at ee4dd63).** The identity
  read, the UDP checksums and the heartbeat during flash requests added about
  1,400 LUTs at fcea954. At ee4dd63 the flash programmer with its page
  buffer, boot-record reader and writer and CRC takes about 1,400 LUT4. The
  replay record, ten 32-bit network counters and the request decode, which
  planned every address and flash access from decoded values to meet 166 MHz,
  make up most of the rest. The architecture's row lists the flash programmer
  in this unit; the requirements' estimate of 3,500 does not grow with it.
- **Delay-model engine, 1.33 at fcea954 (1.37 at ee4dd63).** Thirteen saturating 32-bit counters with their
  clear and read logic take about 1,100 LUT4 and 416 flip-flops, half the
  unit. The coefficient sets, which took 1,280 flip-flops and four 40-bit
  16-to-1 multiplexers before, are in LUT RAM now (`runs/ooc-engine.md`).
- **32-point FFT, 1.33.** The architecture moves the W8 stage from three
  multipliers to shift-and-add logic, so that a lane fits 24 multipliers (review
  row R8). The four butterfly stages of 2 x 19-bit complex data in carry logic,
  and the W8 stage's adders, take the 600 LUTs above the estimate.

## Flip-flops

The requirements give no flip-flop estimate. The four lanes hold 31,540 of the
47,111 (36,568 with their links), most of them pipeline registers of complex
data: the back end 3,427 per lane (rotator products, requantizer, the
28-entry gain shadow of 504 and the reorder staging), the front end 2,517 per
lane (tap rotator, filter products and the history write path), and the FFT
1,104 per lane.

## Before this round

The same synthesis of commit e97f47e (before the engine tables moved into LUT
RAM, with the old record format and no flash programmer) gave the engine 4,548
LUT4 and 4,278 flip-flops, each lane's register block 1,133 LUT4 and 773
flip-flops, and the gain table 435 LUT4 and 516 flip-flops. Its front-end
figures are not comparable, because that tree read the history banks through
a read register in the parent module, which the hierarchical synthesis could
not merge, so they mapped to LUT RAM there.
