Interface timing budgets
========================

Each external interface of the board is budgeted here from the pin of the
device to the register that launches or captures it. Three kinds of figures
are used, and every table says which kind each one is.

- **nextpnr** figures come from the routed design. nextpnr times every path
  inside a clock domain, including the fabric paths into and out of the I/O
  registers, so these figures are met when each clock meets its frequency.
- **database** figures are the I/O cell delays and the setup and hold times of
  the Project Trellis timing database for speed grade 8, which nextpnr itself
  uses. The database holds one corner, so a spread is added where it matters.
- **assumed** figures are not given by any run or data sheet on hand. They
  must be confirmed against the parts that are finally chosen and against the
  board.

nextpnr does not time a pin. There are no input or output delay constraints in
the ECP5 flow, and the delay of a clock from its pin through the global network
to an I/O register is not in the timing report. Everything between the pin and
the I/O register is therefore budgeted from database and assumed figures.

Receive links
-------------

Each link has five pairs at 300 Mb/s, captured on both edges of the 150 MHz
forwarded clock by IDDRX1F cells clocked through the PCLK input. A DELAYF on
each pair is set by the trainer on live traffic (:doc:`unit_links`). The bit
period is 3333 ps.

Training removes every static offset between a pair and the clock: the
transmitter's clock-to-data skew, the board skew between the pairs and the
clock, and the insertion delay of the forwarded clock through the global
network. The DELAYF only has to reach the middle of an open eye, and the
deframer absorbs whole-bit offsets. What remains is the eye that is lost to
noise, the capture window of the IDDRX1F, the resolution of the scan and the
drift after training, because no tracking runs while the link is locked.

======================================================  ===========  ==========
Item                                                    Value (ps)   Kind
======================================================  ===========  ==========
Bit period (300 Mb/s)                                   3333         given
Transmitter jitter and duty-cycle distortion            400          assumed
Board, connector and cable (ISI, crosstalk)             200          assumed
IDDRX1F setup and hold (305 + 197)                      502          database
Scan resolution (two DELAYF steps of 25 ps)             50           assumed
Drift after training (temperature, voltage), +-300      600          assumed
Remaining margin, split on both sides of the sample     1581         derived
======================================================  ===========  ==========

The sample point therefore sits about 790 ps from either edge of the eye after
training, and the link keeps working through a drift of that size before bad
frames start a new training. The scan visits taps 0 to 126, which span 3150 ps,
183 ps less than a bit. An eye that is open for 2231 ps (the bit period less
the first three losses) always leaves more than the 350 ps that the trainer
requires inside the scan range. The static skews between the pairs of a link
are not limited by the bit period. The deframer accepts sync positions up to 7
bits apart, including the DELAYF settings, which leaves about 20 ns for the
transmitter and the board.

The nextpnr run gives the rest of the path. The IDDRX1F outputs (database
clock-to-out 281 ps) feed the deframer in the same rx_clk domain, which must
meet 150 MHz on every seed.

Transmit links
--------------

Each link has three pairs at 500 Mb/s and a forwarded clock. Every pair and the
clock are driven by ODDRX2F cells on the 250 MHz edge clock, with the 125 MHz
tx_clk from CLKDIVF. The clock pair sends the pattern 1010, so its edges are
aligned with the data edges and the receiver must place its own sample point.
The budget gives the data valid window at the connector. The bit period is
2000 ps.

======================================================  ===========  ==========
Item                                                    Value (ps)   Kind
======================================================  ===========  ==========
Bit period (500 Mb/s)                                   2000         given
ODDRX2F edge clock to pin (975) plus LVDS buffer (958)  same on      database
                                                        every pin
Skew between pins of one link (edge clock tree), +-150  300          assumed
Board skew within one link, +-50                        100          assumed
Edge clock jitter from the PLL                          100          assumed
Duty-cycle distortion of the edge clock, +-100          200          assumed
Valid window at the connector                           1300         derived
======================================================  ===========  ==========

A receiver that needs no more than 600 ps of setup and hold around its sample
point (an assumed figure for the downstream board) keeps 700 ps of margin. The
four links share tx_clk and the same frame schedule, so their frames of one
block leave within a few tx_clk cycles of each other, far inside the 35.8 us
that the downstream receiver allows.

The nextpnr run gives the fabric side. The four serializer inputs of every
ODDRX2F are timed in tx_clk, with a database setup time of 92 ps, and tx_clk
must meet 125 MHz. The relation between tx_clk and the edge clock is fixed by
the start-up sequence in ``board_clocks``, which releases CLKDIVF and every
ODDRX2F while the edge clock is stopped.

SDRAM
-----

The SDRAM is 64 bits wide, single data rate, at 125 MHz (an 8.0 ns period).
Commands, addresses and write data leave from output registers in the I/O cells
on sys_clk. Read data is captured by input registers on sys_clk. The SDRAM
clock pin is driven by an ODDRX1F from a second PLL output whose delay after
sys_clk, called phi here, is set by ``SDRAM_CLK_SHIFT`` in steps of 0.2 ns.
The budget chooses phi.

======================================================  ============  ==========
Item                                                    Value (ns)    Kind
======================================================  ============  ==========
Access time from clock, CAS latency 3 (tAC)             5.4           assumed
Output hold from clock (tOH)                            3.0           assumed
Input setup (tIS)                                       1.5           assumed
Input hold (tIH)                                        0.8           assumed
Output register to pin: 1.018 + LVCMOS33 2.006          3.02          database
Clock pin: ODDRX1F 0.741 + LVCMOS33 2.006               2.75          database
Pin to input register: LVCMOS33 input                   0.945         database
Input register setup and hold                           0.317, 0.258  database
Board trace, clock and signals, matched                 0.6           assumed
Spread of the write path                                0.5           assumed
Spread of the read path                                 1.14          assumed
======================================================  ============  ==========

The SDRAM figures are those of a common 133 MHz SDR part. The write spread adds
the skew between the sys_clk and SDRAM clock networks (0.2 ns), the PLL phase
error (0.1 ns), the trace mismatch (0.1 ns) and the mismatch of the two output
paths (0.1 ns). The read spread adds the first three and 20% of the clock
output and data input delays (0.74 ns), because these do not cancel.

With phi in nanoseconds, the four margins before the spreads are:

- write setup: the SDRAM clock edge at phi + 2.75 must follow the signal,
  which reaches the pin at 3.02, by at least tIS, so the margin is phi - 1.77,
- write hold: the signal reaches the pin at 3.02, at least tIH after the
  previous SDRAM clock edge at phi + 2.75 - 8, so the margin is 7.47 - phi,
- read setup: data is valid at the input register from phi + 10.295 and is
  captured by the sys_clk edge at 16 ns, so the margin is 5.388 - phi,
- read hold: data stays valid until phi + 15.895, so the margin is phi - 0.363.

Read data is therefore captured by the second sys_clk edge after the SDRAM
clock edge that presents it, which the controller's read latency must count.
Counted in sys_clk edges from the one at which the controller issues READ
(edge 0), the command leaves the pin register at edge 3 and is sampled by the
SDRAM clock edge that follows edge 3 by phi. With a CAS latency of 3 the first
beat is driven tAC after the SDRAM edge of edge 5 and presented at the one of
edge 6. It is valid at the input register from edge 5 plus phi + 10.295 ns, which
is 5.5 ns after edge 6 at phi = 3.2, until 3.1 ns after edge 7. Edge 7 takes it
into the input register and edge 8 into the read data register, so the
controller's ``READ_CAPTURE`` is 8. Edge 6 would need phi below -2.6 ns, and
edge 8 a read hold margin of phi - 8.363, so no phase in the range that the
write path allows gives another count.

The SDRAM model (``sim/sdram/sdram_model.sv``) applies the same figures, so a
testbench sees this timing. Its clock input, commands and write data are
delayed by the clock path (2.75 + 0.6 ns) and the output path (3.02 + 0.6 ns),
and each beat reaches the device's input register from tAC + 0.945 + 0.6 ns after
the edge before the one that presents it until tOH + 0.945 + 0.6 ns after that
edge, and is unknown in between. The model also checks tIS and tIH at its pins.
The testbenches clock it from a copy of sys_clk delayed by phi (the PLL output
at the top level, a 3.2 ns delay in the unit testbench). A model that drives a
beat without the access time, as an earlier version did, shows the beat one
sys_clk edge early and makes the controller read the next word.

================  ===========  ===========  ===========  ===========  ===========
phi (ns)          Write setup  Write hold   Read setup   Read hold    Smallest
================  ===========  ===========  ===========  ===========  ===========
3.2 (shift 16)    0.93         3.77         1.05         1.70         0.93
3.6 (shift 18)    1.33         3.37         0.65         2.10         0.65
4.0 (shift 20)    1.73         2.97         0.25         2.50         0.25
================  ===========  ===========  ===========  ===========  ===========

The margins in the table include the spreads. The top level uses the best
phase, 3.2 ns (``SDRAM_CLK_SHIFT`` = 16, 144 degrees), which leaves 0.93 ns on
the write setup, 3.77 ns on the write hold, 1.05 ns on the read setup and
1.70 ns on the read hold. Larger shifts move margin from the read setup to the
write setup, and at 20 (4.0 ns) only 0.25 ns of read setup would remain. The
nextpnr run gives the fabric paths into and out of the I/O registers, which
must meet 125 MHz in sys_clk. A turnaround from read to write
needs one idle cycle because the output enable takes 2.33 ns (database
LVCMOS33 enable to pin) to drive the bus.

RGMII
-----

The PHY link runs at 1 Gb/s over RGMII, with four data bits and a control bit
on both edges of a 125 MHz clock (a 4.0 ns half period). The timing figures
are those of the RGMII specification, version 2.0, for a transmitter that
delays the clock itself.

======================================================  ============  ==========
Item                                                    Value (ns)    Kind
======================================================  ============  ==========
Data setup before the clock at the transmitter          1.2 min       RGMII 2.0
Data hold after the clock at the transmitter            1.2 min       RGMII 2.0
Setup and hold at the receiver                          1.0 min       RGMII 2.0
Output path: ODDRX1F 0.741 + LVCMOS25 1.751, every pin  2.49          database
Input buffer, LVCMOS25                                  0.851         database
IDDRX1F setup and hold                                  0.305, 0.197  database
Skew between the sys_clk and TXC clock networks, +-0.2  0.4           assumed
PLL phase error between outputs, +-0.1                  0.2           assumed
Board skew between clock and data, +-0.05               0.1           assumed
Global clock insertion from the RXC pin                 2.0 +- 0.3    assumed
DELAYF delay spread, +-20%                              +-0.4         assumed
======================================================  ============  ==========

On transmit, TXD and TX_CTL leave from ODDRX1F cells on sys_clk, and TXC leaves
from an ODDRX1F on a PLL output 2.0 ns (90 degrees, ``RGMII_TXC_SHIFT`` = 10)
after sys_clk. All pins have the same cell delay, so TXC follows the data by
2.0 ns at the pins, less the clock network skew and the PLL phase error (0.3 ns
together). Setup and hold at the device pins are both 1.7 ns, 0.5 ns above the
1.2 ns required, and 0.65 ns above the receiver's 1.0 ns after the board skew.
The PHY must have its own transmit delay switched off.

On receive, the PHY must delay RXC itself, so data is valid from 1.2 ns before
to 1.2 ns after each RXC edge at its pins. RXC reaches the IDDRX1F cells about
2.0 ns later than the data, through the PCLK input and the global network, so
each data pin passes a DELAYF set to the same delay (80 steps at the assumed
25 ps) to bring the sample point back to the middle. The margin is then
1.2 - 0.305 - 0.3 - 0.4 - 0.05 = 0.145 ns on setup and 1.2 - 0.197 - 0.75 =
0.25 ns on hold. These margins are small and rest on the assumed insertion
delay, which nextpnr computes but does not report. Before the receive path is
released, the insertion delay must be read from the routed design and the
DELAYF value set from it.

Station reference and oscillator
--------------------------------

The 100 MHz station reference (LVCMOS25 on the PLL input of the lower left
corner) feeds a PLL with a 500 MHz VCO that makes dsp_clk and the 250 MHz edge
clock. No data is synchronous to the reference at the pins, so it has no setup
or hold budget. Its frequency is locked to the sampling clock, like the
forwarded clocks of the receive links, so a frame arrives every 112 dsp_clk
cycles on average. The receive FIFOs only absorb phase wander, and a frame of
at most 165 of the 168 rx_clk cycles of a slot leaves room for a forwarded
clock up to 1.8% slow.

The 25 MHz oscillator (LVCMOS33 on the PLL input of the upper left corner)
feeds a PLL with a 625 MHz VCO that makes sys_clk, the SDRAM clock and TXC.

========================================================  ===============  ==========
Item                                                      Value            Kind
========================================================  ===============  ==========
Oscillator frequency tolerance                            +-50 ppm         assumed
Ethernet clock tolerance                                  +-100 ppm        IEEE 802.3
SDRAM refresh interval required (8192 rows in 64 ms)      7.8125 us        assumed
Refresh interval made (900 sys_clk cycles, 50 ppm slow)   7.2004 us        derived
Reference and oscillator jitter at the PLL inputs         below 100 ps     assumed
PLL output jitter, added to the link budgets              100 ps           assumed
PLL lock time (simulation model)                          5 us             assumed
========================================================  ===============  ==========

The oscillator leaves 50 ppm of margin against the Ethernet tolerance, and the
refresh interval keeps 0.61 us (8%) of margin. Both VCO frequencies lie inside
the 400 to 800 MHz range assumed for the ECP5 PLL. The receive FIFO of the
Ethernet port sees at most 150 ppm between RXC and sys_clk, a quarter of an
entry over the longest frame.

Slow pins
---------

trigger_in is asynchronous and passes a two-flop synchronizer in sys_clk. It
must stay high for at least 24 ns, three sys_clk periods, so that one edge is
always sampled. watchdog_out toggles every 100 ms (see :doc:`golden_image`)
and needs no timing. The LEDs, PHY reset and MDIO are static or far slower than
any clock and have no budget.

Configuration flash
-------------------

The flash programmer (``rtl/flash``) runs the SPI bus in mode 0 at a quarter of
sys_clk, 31.25 MHz, with four sys_clk cycles (32 ns) a bit. SCK reaches the
MCLK pad through USRMCLK, and CS_N, MOSI and MISO use the other configuration
pads of bank 8. Every signal is launched or captured by a fabric register on a
sys_clk edge, so the budget counts whole cycles. The flash figures are those
of the part assumed in :doc:`golden_image`, written from memory of its data
sheet.

=================  ========================================================
Time in a bit      Event at the registers
=================  ========================================================
0 ns               SCK falls, MOSI takes its next bit, the flash starts to
                   drive its next bit on MISO
16 ns              SCK rises, the flash samples MOSI
24 ns              MISO is registered (``miso_q``)
32 ns              SCK falls, the next bit starts
=================  ========================================================

The read capture is the tightest path, because the flash drives MISO from the
falling edge and the whole loop through USRMCLK and the board must settle
within 24 ns.

======================================================  ===========  ==========
Item                                                    Value (ns)   Kind
======================================================  ===========  ==========
SCK falling edge to MISO register                       24.0         derived
SCK register, fabric route and USRMCLK to the MCLK pad  6.0          assumed
Board trace, SCK out and MISO back                      1.0          assumed
Flash clock low to output valid (tCLQV)                 7.0          assumed
MISO input buffer, route and register setup             2.5          assumed
Remaining setup margin                                  7.5          derived
======================================================  ===========  ==========

On hold, MISO changes no earlier than the flash's output hold (tCLQX, taken as
0) after the next falling edge, 8 ns after the sample plus the whole SCK path.
MOSI changes with SCK's falling edge at the registers, so the flash sees
16 ns of setup and 16 ns of hold, less the difference between the USRMCLK path
and the MOSI path (0 to 6 ns, assumed), against the part's 2 ns setup (tDVCH)
and 5 ns hold (tCHDX), both assumed. CS_N falls 16 ns before the first rising
edge of SCK and rises 32 ns after the last one, against 5 ns and 3 ns (tSLCH
and tCHSH, assumed). Between two commands CS_N stays high for at least eight
cycles (64 ns), against the part's 50 ns (tSHSL, assumed). The clock rate is
below the 50 MHz that the part allows for the read command (0x03, assumed).

The USRMCLK path is not timed by nextpnr and is the largest assumed figure. A
path up to 13.5 ns still leaves the read capture positive, and if a board
shows a smaller margin, the SPI rate can be halved by one more phase bit in
``flash_spi.sv``.

What is not covered
-------------------

No board has been measured, and none of the assumed figures above has been
confirmed against a chosen part.
