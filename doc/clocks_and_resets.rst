Clocks and resets
=================

The board has three unrelated clock sources: the 100 MHz station reference,
the forwarded clocks of the four receive links (locked in frequency to the
station reference, with unknown phase) and the 25 MHz local oscillator. The
RGMII receive clock from the PHY is a fourth, unrelated to all of them. Every
transfer between clock groups goes through an asynchronous FIFO with
Gray-coded counts or a handshake whose one-bit tags pass through two-flop
synchronizers, and every clock domain has its own reset.

Clocks
------

==============  ==========  ================================  ===================================
Clock           Frequency   Source                            Used by
==============  ==========  ================================  ===================================
dsp_clk         100 MHz     PLL from ref_clk (LLC_GPLL0)      timebase, lanes, engine, dsp_clk
                                                              side of the register bus
tx_eclk         250 MHz     same PLL, through ECLKSYNCB       ODDRX2F of the transmit links
tx_clk          125 MHz     CLKDIVF of tx_eclk, divide by 2   transmit framers, FIFO read sides
rx_clk[0..3]    150 MHz     forwarded clock of each link on   IDDRX1F, deframer, training,
                            its PCLK input                    alignment FIFO write side
sys_clk         125 MHz     PLL from osc_clk (ULC_GPLL1)      MAC, control port, replay record,
                                                              capture, SDRAM controller, flash
sdram_clk       125 MHz     same PLL, phase from the SDRAM    SDRAM clock pin
                            timing budget
rgmii_txc       125 MHz     same PLL, 90 degrees after        RGMII transmit clock pin
                            sys_clk
rgmii_rxc       125 MHz     PHY, on a PCLK input              RGMII receive, receive FIFO write
                                                              side
sim_rb_clk      any         testbench, ``SIM_REGPORT`` only   simulation register port
==============  ==========  ================================  ===================================

dsp_clk, tx_eclk and tx_clk come from one PLL but are still crossed through
FIFOs, so their phase relation never matters. tx_clk is the transmit ports'
boundary clock. The flash clock is made from sys_clk logic and leaves through
USRMCLK, so it is not a clock domain.

Crossings
---------

nextpnr cannot cut a path, so each crossing's routed delays are read from the
timing report and bounded against the period of the receiving clock.

==========================  ===============  ==============================================
Crossing                    Mechanism        Content
==========================  ===============  ==============================================
rx_clk[n] to dsp_clk        frame-slot FIFO  good frames, with a Gray count of complete
                                             frames that steps by one per frame
rx_clk[n] to dsp_clk        clock monitor    toggle from a divided rx_clk, sampled by
                                             dsp_clk to detect a lost forwarded clock
rx_clk[n] to dsp_clk        two-flop         frame lock, training state
dsp_clk to tx_clk           frame-slot FIFO  transmit frames of each lane, Gray frame count
dsp_clk to sys_clk          FIFO             capture records of the selected lanes
dsp_clk to sys_clk          two-flop         status bits for LEDs and BOOT_STATUS
sys_clk to dsp_clk          handshake        register access through four one-bit tags
                                             (offer, claim, grant or withdraw, close),
                                             with the held request and the response
rgmii_rxc to sys_clk        FIFO             received Ethernet frames
sim_rb_clk to sys_clk       handshake        simulation register port
every domain to its         two-flop         reset state, so that each crossing can hold
neighbours                                   itself empty while either side is in reset
sys_clk and dsp_clk to      asynchronous     soft reset requests, asserted asynchronously
other domains               reset assertion  and released by the target's own synchronizer
==========================  ===============  ==============================================

Reset rules
-----------

Each domain's reset is asserted asynchronously and released synchronously to
its own clock. Its sources are configuration, the lock of its PLL (or the
presence of its forwarded clock), its soft reset bit, and, for the SDRAM
controller, the end of SDRAM initialization. These rules hold for every
domain.

- A reset of one domain never resets another.
- No port accepts a transfer while the logic behind it is in reset. Every
  ready and valid output of the domain is low from the assertion of its reset.
- A crossing whose either side is in reset is held empty on both sides. The
  writer sees it full and drops what it would write, and the reader sees it
  empty. It stays so for three cycles of each side's clock after both resets
  have ended.
- Soft resets last 16 cycles of the domain's own clock.

What each reset does
--------------------

==============  ==============================================================
Domain          Effect of its reset alone
==============  ==============================================================
dsp_clk         The timebase stops and forgets the BSN. The engine loses the
                shadow, active and pending sets, so every beam has no set.
                All dsp_clk registers return to their reset values, including
                the channel tables (0), the gain table (defaults), and every
                counter (0). History and phase RAM contents are kept but are
                never used before valid-from and an absolute load. The
                alignment, transmit and capture FIFOs are emptied, so the
                transmit links send idle words and capture writes no records.
                A register access made during the reset waits and runs after
                it. An access already offered to dsp_clk when the reset
                begins, or one that waits through the 2**14-cycle timeout,
                ends with status 5 and never runs (:doc:`interface`,
                Requests that meet). Receive training and lock carry on in
                the rx_clk domains.
rx_clk[n]       The deframer, training and the write side of link n's FIFO
                restart. A soft reset also clears the saved taps, so training
                runs a full scan. A lost forwarded clock keeps them, so the
                last good taps are tried first. Lane n's slots are written as
                missing and its streams are flagged. Other lanes are untouched.
tx_clk          All four framers and the FIFO read sides restart. Frames held
                in the transmit FIFOs are lost, and the links send idle words
                until the next block's first frame. The lanes keep computing.
                A block in flight when the reset ends is not sent in part: its
                remaining frames are dropped, and sending resumes with the
                first frame of the next block.
sys_clk         The MAC, the request engine, the capture unit and the SDRAM
                controller restart. The replay record and the boot epoch are
                kept. Every sys_clk register returns to its reset value, the
                counters included. A response not yet sent is lost (the host's
                retransmission gets it from the record). A register access in
                flight ends, and its request answers status 2 when retried.
                Capture returns to idle with its record indices at zero, so
                a frozen buffer is no longer frozen and its readback is
                refused, and the SDRAM contents are not kept. The controller
                drops CKE and initializes the SDRAM again (200 us), and
                capture can be armed once that has ended.
                watchdog_out holds its level during the reset.
rgmii_rxc       Frames being received are dropped. The receive FIFO is held
                empty until both sides are out of reset.
==============  ==============================================================

Configuration (power-up, PROGRAMN, a reload) resets every domain and the
replay record, and gives a new boot epoch.

Loss of the station reference
-----------------------------

When ref_clk stops, its PLL loses lock and the dsp_clk and tx_clk domains are
held in reset until it returns. The control port, the flash programmer and
the watchdog run on sys_clk and continue. A register access to the dsp_clk bus
ends with status 5, at once when it was already offered to dsp_clk and
otherwise after 2**14 sys_clk cycles, and it never runs later
(:doc:`interface`, Requests that meet). The sys_clk registers stay readable.
When the reference returns, the domains leave reset with the effects in the
table above.

The first cycle after a reset
-----------------------------

In the first cycle after its reset ends, every domain accepts transfers again
with its reset state.

- dsp_clk: a register access in that cycle is executed and returns reset
  values. The timebase waits for auto-start or a host load, every lane waits
  for the next block start to rejoin, and every block is flagged until its
  window starts at or after valid-from. The first block computed takes the
  absolute phase.
- rx_clk[n]: training starts. The FIFO accepts the first good frame after
  frame lock, and the lane rejoins at the next block boundary.
- tx_clk: the framers send idle words until the first frame of the next whole
  block is in the FIFO.
- sys_clk: the request engine takes the first request. A retransmission of
  the request that was cut by the reset is answered from the record with
  status 0 or 2.
- rgmii_rxc: the first frame whose preamble starts after the reset is
  received.

The top-level testbench must apply each of these resets alone, in the middle
of traffic, and make an access in the first cycle after the reset ends.
