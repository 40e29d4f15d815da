# Out-of-context timing of the control port

The control port runs on sys_clk (125 MHz) and rgmii_rx_clk (125 MHz), so both clocks
must reach 166 MHz out of context. Both clocks are constrained by the single frequency
of `flow/ooc.sh`, and the per-clock figures were read from `nextpnr.log`. The port now
contains the flash programmer, and its registers follow the reset policy of the complete
image (data registers without reset). USRMCLK is a black box here, so its cell library
file is read first.

```
flow/ooc.sh control_port 166 build/flash/ooc/after9_s1 $(yosys-config --datdir)/ecp5/cells_bb.v \
  rtl/common/sync_bit.sv rtl/common/reset_sync.sv rtl/common/bram_sdp.sv rtl/net/net_pkg.sv \
  rtl/net/net_counter.sv rtl/net/rgmii_rx.sv rtl/net/rx_fifo.sv rtl/net/mac_rx.sv rtl/net/mac_tx.sv \
  rtl/net/request_engine.sv rtl/flash/flash_spi.sv rtl/flash/flash_programmer.sv \
  rtl/net/control_port.sv --seed 1
```

LFE5U-85F, CABGA756, speed grade 8.

| Seed | sys_clk | rgmii_rx_clk | sys_clk worst path |
|---|---|---|---|
| 1 | 172.77 | 245.70 | received entry number through the serial comparison of the boot record scan |
| 2 | 173.82 | 239.18 | engine state flags into the `result` reset term of the shadow write |
| 3 | 178.67 | 251.76 | receive slot DP16KD output (4.26 ns) through one LUT into its plain register |
| 4 | 173.07 | 235.29 | stored IPv4 length through its range compare into `ip_match` |

Figures are in MHz. Both clocks meet 166 MHz on all four seeds, sys_clk with 0.2 ns to
0.4 ns to spare in 6.02 ns. Seed 2's path, as nextpnr reports it:

```
Info:   clk-to-q  0.40  0.40 Source engine.count_refused_TRELLIS_FF_Q_DI_..._TRELLIS_FF_CE_1.Q
Info:      logic  0.18  1.23 Source engine.after_engine_TRELLIS_FF_Q_DI_LUT4_D_C_LUT4_C_B_LUT4_C_D_LUT4_Z.F
...
Info:      setup  0.29  5.75 Source engine.result_TRELLIS_FF_Q_7.LSR
```

| Resource (seed 1) | Before the flash programmer | Now |
|---|---|---|
| LUT4 | 3246 | 4679 |
| CCU2C | 557 | 695 |
| TRELLIS_COMB (nextpnr) | 4656 | 6443 |
| TRELLIS_FF | 2940 | 4300 |
| TRELLIS_DPR16X4 (receive FIFO, page buffer) | 3 | 6 |
| DP16KD | 3 | 4 |
| MULT18X18D | 0 | 0 |

The requirements estimate 3,500 LUTs for the MAC, register bus and capture readback and
give no figure for the flash programmer. The port now uses 4,679 LUT4 and 695 carry
cells. The flash programmer and the engine's flash requests account for about 1,400
LUT4, most of them in the boot record scan and entry logic.

## Flash programmer and reset policy

The flash programmer was added first and timed as it stood (the row "before"). The reset
policy was then applied to `rgmii_rx`, `rx_fifo`, `mac_rx`, `mac_tx` and the engine, whose
single state machine block was split into a control block with the asynchronous reset and
a data block without it, and the programmer's paths were fixed step by step. Rows with
one figure are seed 1 only.

| Step | sys_clk | rgmii_rx_clk | Worst path afterwards |
|---|---|---|---|
| Before: flash programmer added, every engine register reset | 125.13 | 244.50 | page buffer DP16KD output (4.26 ns) through the byte select and the entry mux into `spi_transmit` |
| Reset policy applied, page buffer followed by a plain register, send byte registered | 145.33 | 254.71 | boot record entry byte mux and the CRC-32 step into `sum` |
| CRC-32 fed from a registered byte, entry judged over two cycles after its last byte | 148.72 | 245.28 | received byte position into the scan and entry field enables |
| Read-back compare registered, entry fields collected outside the job decode (seeds 1, 2) | 148.4, 155.8 | 253.7, 259.9 | second counter compare and the CRC match into the seconds countdown |
| Second tick and CRC match registered (seeds 1, 2) | 165.43, 164.96 | 238.6, 257.4 | transmit buffer DP16KD output through a LUT into the second read register |
| Transmit buffer on `bram_sdp` with its output register (seeds 1, 2, 3) | 165.45, 164.80, 164.53 | 260.8, 232.7, 272.0 | engine state flags through the flash planning chain into `plan_flash_operation` |
| Flash requests planned from codes chosen at decode (seeds 1, 2, 3) | 170.24, 159.11, 174.76 | 273.6, 244.0, 244.9 | seed 2: ICMP copy end compare into `read_valid` |
| ICMP copy compare made a cycle ahead (seeds 1 to 4) | 164.74, 160.82, 158.43, 170.01 | 248.8, 249.4, 243.8, 253.9 | register address adders behind the planning chain into `plan_addr` |
| Register address as a base chosen at decode plus the index (seeds 1 to 4) | 170.56, 165.73, 166.47, 177.27 | 276.3, 255.8, 263.4, 263.8 | engine state flags into the fixed-register select of `plan_addr` |
| Fixed register chosen as a 3-bit code and applied in ISSUE (seeds 1 to 4) | 172.77, 173.82, 178.67, 173.07 | 245.7, 239.2, 251.8, 235.3 | the table above |

The reset policy and the programmer's fixes were timed together after the first row, so
the gain of the policy alone was not measured. The first row's failure came from the
programmer, not from the resets. The page buffer maps to a DP16KD, whose 4.26 ns
clock-to-output left no room for the byte select, and the same held for the transmit
buffer once the engine's planning got faster. Both now have a plain register after the
RAM (the transmit buffer through the block's own output register). The later steps each
move a decision one cycle ahead of its use, as in the first closure below.

What was not checked: the cross-domain paths were read only for the worst path in each
direction (0.9 ns to 1.4 ns on every seed), and the path from the flash clock register to
the USRMCLK pin is reported by nextpnr as unconstrained. The full-device run has not been
repeated with the flash programmer, and the margin of 0.2 ns on seed 1 should be watched
there.

## Runs that decided something

The first build reached 104.5 MHz in sys_clk. Nearly every later step removed one kind
of deep logic from the request engine, a single state machine that serves ARP, ICMP and
the control requests. These rows are the first closure, before the flash programmer and
at a target of 167 MHz. Figures before the first row with several seeds are from seed 1
only.

| Step | sys_clk | rgmii_rx_clk | Worst path afterwards |
|---|---|---|---|
| First build | 104.54 | 139.06 | sys: ICMP checksum through two chained adders into the header byte mux. rx: FIFO full flag (Gray decode, subtract, compare) into the write |
| Registered FIFO fill level, checksums summed in 20 bits and folded later, replay decision registered | 121.64 | 234.91 | frame classification (length compare, address matches) into many enables |
| Classification flags registered a cycle ahead | 120.39 | 229.10 | transmitter position arithmetic into its byte select and CRC |
| Transmitter rewritten as a phase machine with counters | 121.61 | 225.33 | request byte chosen by the header offset into `tx_data` |
| Header byte staged | 111.68 | 251.19 | state decode into the `access_wdata` enable |
| Return-state registers replaced by flags, so yosys re-encodes the engine one-hot | 122.25 | 238.55 | index compares in the access planning |
| Planning split from issuing, opcode decoded one-hot | 113.35 | 250.88 | result handling chain into the `access_wdata` enable |
| Result handling decided during the access (seeds 1, 2, 3) | 129.0, 126.7, 131.7 | 250.5, 262.1, 250.9 | indexed header halfword into the checksum adder, 74-to-1 request byte mux into `tx_data` |
| Reply header built as a 58-byte shift register, request checksum summed during the load | 150.7, 154.0, 142.8 | 263.0, 250.2, 266.6 | byte source select into the checksum adder, sequence subtraction, local address decode |
| Source byte registered, sequence compares and local flag ahead of use | 149.2, 154.8, 152.8 | 230.9, 243.8, 224.4 | board register mux, IPv4 length arithmetic, checksum adder behind a mux |
| Board register read in two cycles, length arithmetic staged, addend registered | 156.2, 153.1, 157.8 | 261.5, 264.0, 257.4 | argument range compares, frame size compares, counter clear decode |
| Argument arithmetic staged, size flags kept while counting, counter clears registered (seeds 1 to 3) | 172.8, 160.0, 169.4 | 250.6, 264.0, 237.8 | seed 2: reply word count compare |
| Word count compared a cycle ahead, one-hot board register select (seeds 1 to 4) | 172.9, 172.8, 167.0, 171.6 | 245.5, 247.2, 240.3, 255.3 | seed 3: ICMP checksum from the stored header, seeds 1, 2: receive slot RAM output through the slot select |
| ICMP checksum in two registered steps, one RAM per receive slot (seeds 1 to 4) | 160.8, 159.2, 163.8, 163.9 | 273.6, 239.7, 253.5, 244.1 | RAM output through the slot select on every seed |
| Plain register after each slot RAM output, slot selected after it | 178.4, 176.4, 175.7, 172.6 | 241.6, 278.6, 237.0, 234.5 | IPv4 length arithmetic, RAM outputs |
| State list reordered and dead header-offset loads removed, no logic change intended | 170.7, 172.9, 165.4, 172.8 | 269.4, 260.3, 257.5, 249.6 | seed 3: end-of-frame decision in `mac_rx` (residue compare and flags into the slot enables) |
| Frame judged one cycle after its end word from a registered residue match | 173.6, 160.6, 169.0, 171.9 | 250.9, 259.9, 257.0, 247.7 | seed 2: result handling priority into the `access_wdata` enable |
| Result handling flags made exclusive and applied without priority | 172.8, 172.4, 178.7, 172.6 | 241.3, 256.9, 223.3, 259.3 | receive slot RAM output on every seed |

Splitting the slot buffer into one RAM per slot made timing worse. Yosys folds the first
read register into the DP16KD, whose clock-to-output is 4.26 ns, and the slot select then
sat behind it with two LUTs. The fix adds a plain register after each RAM output and
keeps the latency at two cycles. Yosys still moves the select ahead of that register, so
one LUT remains behind the RAM, and this path now sets the limit on every seed.

The register enables of the engine were the main cause throughout. A register written in
several states under nested conditions got an enable several LUT levels deep, and the
routing between those levels cost as much as the logic. Every fix computes a decision
one cycle before the state that uses it, from registers that are stable by then. The
margin is small (172 MHz against 167 MHz on three seeds), and the reordering row shows
that a change with no intended effect on the logic moved one seed below the target, so
the full-device run should be watched for this unit's paths.

## What was not checked

Only the worst cross-domain path in each direction is reported. The other crossings (the
remaining Gray pointer bits, the two enable synchronizers and the clock-loss monitor's
divided clock) are not bounded here and must be read from the full-device run.
