# Golden image place and route

The golden top level (`rtl/golden/golden_top.sv`: oscillator PLL, control port
with the flash programmer and boot record, heartbeat, LEDs) was built with
`flow/golden.sh` on the LFE5U-85F, CABGA756, speed grade 8, with the board LPF
and no floorplan, seeds 1 to 4. Runs 1 and 2 were made on a working tree at
commit 1e96305 and run 3 at commit 93c7eee, each with the control port, request
engine and flash programmer sources of that time, which were not yet
committed.

## First run: page buffer read in the SPI byte path

Seeds 1 and 2 met sys_clk, seeds 3 and 4 did not. The critical path ran from
the page buffer's block RAM output through the byte select and the transmit
byte multiplexer:

```
clk-to-q  4.26  4.26 Source port.flash.page.0.0.DOB8
...
setup     0.00  8.11 Source port.flash.spi_transmit_TRELLIS_FF_Q_6.DI
5.16 ns logic, 2.95 ns routing
```

The block RAM was inferred without its output register, so its 4.26 ns
clock-to-out fed four LUT levels. The flash programmer now copies the page
buffer word into a plain register before the byte select, and the SPI runner
holds each send long enough for it.

## Second and third runs

| Clock | Target MHz | Run 1 seed 1 | Run 1 seed 2 | Run 1 seed 3 | Run 1 seed 4 | Run 2 seed 1 | Run 2 seed 2 | Run 2 seed 3 | Run 2 seed 4 | Run 3 seed 1 | Run 3 seed 2 | Run 3 seed 3 | Run 3 seed 4 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| sys_clk | 125 | 128.6 | 125.7 | 122.0 (fail) | 120.5 (fail) | 162.3 | 162.1 | 171.2 | 165.9 | 163.9 | 164.4 | 159.7 | 171.1 |
| rgmii_rxc | 125 | 224.1 | 253.0 | 274.0 | 236.5 | 243.9 | 210.1 | 233.0 | 239.3 | 245.3 | 241.8 | 235.3 | 209.3 |
| hold/min violations | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 | 0 |

From run 2 on, every clock is met on all four seeds with no hold violation,
and `flow/pnr_summary.py` passes. Run 3 follows a later change of the request
engine. Its sys_clk critical path on seed 1 runs from the boot record scan
(`port.flash.scan_number`) to the sector choice, 6.10 ns (1.98 ns logic,
4.12 ns routing). In run 2 it was the destination IP compare of the request
engine, 6.16 ns. The cross-domain paths are the RGMII receive FIFO
synchronizers (0.94 ns and 1.17 ns) and the asynchronous flash_miso input
(3.45 ns), and no multicycle or false path is declared.

Utilization of run 3, seed 1, after packing:

| Resource | Used | Device |
|---|---|---|
| TRELLIS_COMB | 6,333 | 83,640 |
| TRELLIS_FF | 4,141 | 83,640 |
| DP16KD | 4 | 208 |
| EHXPLLL | 1 | 4 |
| TRELLIS_IO | 27 | 365 |

Seed 1 was packed with `ecppack --bootaddr 0x400000 --compress` into a
387,021-byte bitstream. `flow/flash_image.py --check-boot` read IDCODE
0x41113043, multi-boot on in control register 0, and next boot address
0x400000 from it. `flow/flash_image.py` then built the 16 MB flash image from
it and the primary bitstream of an earlier full-size run (1,236,348 bytes,
next boot address 0), and every offset read back.

## Rerun with the complete image's control port

`make golden` was run again on the tree of commit 1290ac5, after the control port's request
decodes and register access were registered. Every seed met every clock with no hold
violation (sys_clk 164.9, 170.3, 168.2 and 157.4 MHz, rgmii_rxc 217.3 to 258.1 MHz), and seed 1
was packed into a 387,787-byte bitstream with next boot address 0x400000. The flash image was
built from it and the primary bitstream of run J seed 1 (`runs/pnr-runGJ.md`), and every
offset was checked.

## Not checked

The nextpnr figures are the only timing check. The RGMII pad timing of the
golden image is taken to be that of the primary image, because it uses the
same I/O cells and PLL phase, and was not budgeted again. The golden
bitstream was not loaded into a device.
