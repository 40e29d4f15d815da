Interface specification
=======================

This chapter lists what you can observe at the board's ports and registers,
and the outcome wherever two requests meet on one address or resource. The
port list and the dsp_clk register map are defined in
:doc:`microarchitecture`, and the frame and record formats in
:doc:`data_formats`. What follows adds the behaviour that a testbench needs.
Pin numbers and I/O standards are in :doc:`pins_and_banks`.

Top-level ports
---------------

=====================  ===  ============  ===================================================
Port                   Dir  Clock         Behaviour
=====================  ===  ============  ===================================================
ref_clk                in   own           100 MHz station reference, source of dsp_clk and
                                          tx_clk. It may stop (:doc:`clocks_and_resets`).
osc_clk                in   own           25 MHz local oscillator, source of sys_clk
rx_clk[n]              in   own           150 MHz forwarded clock of receive link n, locked in
                                          frequency to ref_clk with unknown phase
rx_data[n]             in   rx_clk[n]     five pairs, both edges, frames of
                                          :doc:`data_formats`
tx_clk[n]              out  tx_clk        250 MHz pattern 1010 per word, edge-aligned with the
                                          data. Runs while tx_clk runs, also in tx and dsp
                                          reset.
tx_data[n]             out  tx_clk        three pairs, frames separated by idle words 0xAAA.
                                          Idle words only from a tx_clk or dsp_clk reset until
                                          the first frame of a block (:doc:`clocks_and_resets`).
sdram_*                i/o  sys_clk       64-bit SDR SDRAM. cke low and the command NOP while
                                          the controller is in reset or initializing.
rgmii_tx*              out  sys_clk       RGMII transmit. tx_ctl low while sys_clk is in reset.
rgmii_rx*              in   rgmii_rxc     RGMII receive. Frames are dropped while either side
                                          of the receive FIFO is in reset.
mdc, mdio              i/o  sys_clk       PHY management, mdio released while in reset
phy_reset_n            out  sys_clk       low from configuration until 10 ms after sys_clk
                                          leaves reset after configuration. A soft reset of
                                          sys_clk does not pulse it.
trigger_in             in   async         capture trigger, rising edge, at least 24 ns high
watchdog_out           out  sys_clk       toggles on every heartbeat response (every 100 ms),
                                          holds its level otherwise
led[3:0]               out  sys_clk       0 timebase running, 1 any link up, 2 primary image,
                                          3 capture frozen (taken from CAPTURE_STATUS
                                          every 1024 sys_clk cycles)
flash_cs_n,            i/o  sys_clk       configuration flash, cs_n high while sys_clk is in
flash_mosi,                               reset. The flash clock goes through USRMCLK.
flash_miso
=====================  ===  ============  ===================================================

Every output is driven to its stated reset level from the first sys_clk or
tx_clk cycle after configuration. No control output may be unknown after reset,
which the short four-state Icarus run is to show.

The simulation register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``SIM_REGPORT`` defined, the testbench drives the sys_clk side of the
register crossing through the four-phase handshake described in
:doc:`microarchitecture`. An access that ends by timeout or meets the start of
a dsp_clk reset returns ``sim_rb_ack`` with ``sim_rb_err`` set, like status 5
of :doc:`control_protocol`. An unmapped address returns ``sim_rb_err`` with
the decoder's error. Addresses 0x8010 to 0x801F go to the capture registers
without crossing to dsp_clk. Every other address from 0x8000 up returns
``sim_rb_err``, because the remaining sys_clk registers are held inside the
control port and reached only through its requests. The simulation port and
the control port share the sys_clk side of the crossing. One access is made
at a time, and when both wait they are served in turn.

Registers on the dsp_clk bus
----------------------------

The register tables are in :doc:`microarchitecture`. The following rules add
what a testbench needs.

- A write takes effect in the bus cycle of the request, and a read returns the
  value before that cycle. The control port sends its response after the
  acknowledge, so the effect of a write is visible to the next request.
- The engine acts on its writes one or two cycles after the request and decides
  a commit in the cycle given in :doc:`specification` (Commit results). It
  holds rb_busy high from the cycle after a write reaches it until the write
  has acted, and after a COMMAND write until the decision. The crossing starts
  no request while rb_busy is high, so the next request after a COMMAND write
  (an ENGINE_STATUS read, for example) already sees result 1 to 4, 7 or 8. The
  wait counts toward the 2**14-cycle timeout.
- Writes to read-only registers and to unlisted addresses in a block are
  ignored without error.
- A counter (type RC) is 32 bits, saturates at 0xFFFFFFFF and is cleared by
  any write. When a write and an increment fall in the same cycle, the counter
  reads 1 afterwards, so no event is lost.
- TB_CONTROL bit 1 reads 1 until the load has been taken at a slot start. The
  load uses LOAD_HI and LOAD_LO as they are at that slot start.
- COMMAND reads zero. A write of any value other than 1 or 2 is ignored and
  leaves the result field unchanged.
- ENGINE_STATUS bits 11:8 hold the result of the last command or engine event.
  A swap sets 5, a late refusal at a timebase load sets 2 and a cancel at a
  backward load sets 6.
- COEF_LO, COEF_HI and VALIDITY read back the shadow buffer. COEF_HI keeps
  bits 7:0 of a write and reads back sign-extended. VALIDITY keeps bits 4:0 of
  a write and stores 24 when they exceed 24. A shadow half not written since a
  dsp_clk reset reads zero.
- The coefficients a4 and a5 of beam b have their own range. COEF_LO[b][i] is
  at 0x0140 + 4 b + 2 (i - 4) and COEF_HI[b][i] at the address after it, for
  i = 4 and 5. a0 to a3, VALIDITY and every other register keep the addresses
  of release 1.0. The new registers behave like the other coefficient
  registers in every rule of this chapter.
- POLY_ORDER (0x0129) reads 5, the order of the delay polynomial, and ignores
  writes.
- REQUANT_SHIFT, gain table and CHANNEL entries take effect at a block start
  of the timebase, with the outcomes given below. Each reads back the value
  last written.

One further register is placed in the global block:

=======  ==========  ====  =====================================================
Address  Name        Type  Meaning
=======  ==========  ====  =====================================================
0x0010   SOFT_RESET  WO    write 1 to a bit to reset its domain (bits 2 to 6
                           of the domain mask below), reads zero
=======  ==========  ====  =====================================================

Soft resets
~~~~~~~~~~~

A soft reset asserts the domain's reset for 16 cycles of its own clock. The
domain mask is the same for SOFT_RESET and request 0x0E.

====  ==========================================================================
Bit   Domain
====  ==========================================================================
0     sys_clk, request 0x0E only (answered before it acts)
1     dsp_clk, request 0x0E only (answered before it acts)
2-5   rx_clk[0] to rx_clk[3]
6     tx_clk
====  ==========================================================================

Bits 0 and 1 are ignored in SOFT_RESET, because a register write cannot
reset the bus that carries it and still be acknowledged. The write is
acknowledged while the reset it starts is still asserted. A soft reset of the
dsp_clk, rx_clk or tx_clk domains is held for 16 dsp_clk cycles and released
by the target's own synchronizer, which gives at least 24 rx_clk or 20 tx_clk
cycles. A request 0x0E for sys_clk holds that reset for 16 sys_clk cycles. The
sys_clk side keeps the request of a 0x0E through its own reset, so a request
for sys_clk and dsp_clk together resets both. A dsp_clk reset neither starts
nor cuts a soft reset. The receive domains are also held in reset from
configuration until 16 dsp_clk cycles after dsp_clk first leaves reset.

Registers in the sys_clk domain
-------------------------------

These registers are read and written by the control port without crossing to
dsp_clk, so they remain reachable when the station reference is lost. The
same counter rules apply.

=======  ================  ====  ===================================================
Address  Name              Type  Meaning
=======  ================  ====  ===================================================
0x8000   IMAGE_ID          RO    bit 0 image (0 golden, 1 primary), bits 31:16
                                 image version
0x8001   BOOT_EPOCH        RO    current boot epoch
0x8002   BOOT_STATUS       RO    bit 0 primary confirmed, bit 1 trial boot, bit 2
                                 confirmation window running, bit 3 automatic
                                 reload of the primary waiting (golden only),
                                 bit 4 MAC and IPv4 address read from the
                                 board identity sector (0 when the build's own
                                 addresses are used)
0x8003   CONFIRM_SECONDS   RO    seconds left in the confirmation window
0x8008   RB_TIMEOUTS       RC    register accesses of the control port ended
                                 with status 5. Accesses of the simulation
                                 register port are not counted.
0x8009   RB_LATE_ACKS      RC    register accesses closed by the dsp_clk side
                                 after they had ended with status 5, whose
                                 answers were discarded
0x800A   REQUESTS          RC    requests executed under rule 5 of the
                                 control protocol (epoch queries, refusals,
                                 repeats and drops are not counted)
0x800B   REPLAYS           RC    requests that carry the recorded sequence
                                 number (rule 3), a read executed again and
                                 a status 2 answer included
0x800C   EPOCH_REFUSED     RC    requests refused with status 1
0x800D   STALE_DROPPED     RC    old duplicates dropped
0x800E   MALFORMED         RC    requests answered with status 3
0x800F   HEARTBEATS        RC    heartbeat responses
0x8010   CAPTURE_CONTROL   RW    bit 0 arm and bit 1 trigger (write 1,
                                 self-clearing), bit 2 trigger_in enabled
                                 (reset 0)
0x8011   CAPTURE_LANES     RW    lane mask, bits 3:0 (reset 0x3). A write with
                                 more than two bits set is ignored, and the
                                 control port answers it with status 4.
0x8012   CAPTURE_POST      RW    frames written after the trigger (reset 2**20)
0x8013   CAPTURE_STATUS    RO    bit 0 armed (armed or triggered), bit 1 triggered
                                 (triggered or frozen), bit 2 frozen, bit 3 buffer
                                 wrapped, bit 4 SDRAM ready, bit 5 the last
                                 readback request was refused (cleared by an
                                 accepted readback and by an arm)
0x8014   CAPTURE_TRIGGER   RO    record index of the trigger (record r starts at
                                 SDRAM word 688 r, readback line 43 r)
0x8015   CAPTURE_END       RO    record index after the last record written
0x8016   CAPTURE_DROPS     RC    frames dropped because the SDRAM fell behind
0x8020   MAC_ADDR_HI       RO    MAC address bits 47:32
0x8021   MAC_ADDR_LO       RO    MAC address bits 31:0
0x8022   IP_ADDR           RO    IPv4 address
0x8023   RX_FRAMES         RC    Ethernet frames received with a good FCS
0x8024   RX_ERRORS         RC    Ethernet frames with a bad FCS or a receive error
0x8025   TX_FRAMES         RC    Ethernet frames sent
0x8026   CHECKSUM_DROPPED  RC    UDP requests dropped for a wrong checksum
=======  ================  ====  ===================================================

Requests that meet
------------------

The table gives the outcome wherever two requests can reach one address or
resource, or states that the order is free. The control port executes one
request at a time and the dsp_clk bus takes one access at a time, so two host
requests never meet each other. The cases are a host request against the
hardware's own activity.

============================  ==================================================
Requests                      Outcome
============================  ==================================================
Shadow write against engine   The engine evaluates only the active buffer, and
read                          the swap is the only transfer between the two. A
                              shadow write in the swap cycle is refused and
                              counted, because the set is still pending in that
                              cycle. Writes are accepted from the cycle after
                              ENGINE_STATUS bit 0 falls.
Shadow write against commit   A write to any shadow word, a4 and a5 included,
check                         is refused and counted in WRITE_REFUSED from the
                              cycle in which the engine takes a COMMAND until
                              the decision, and after an accepted commit until
                              the swap or a cancel. The crossing holds requests
                              while the commit is checked, so a host write
                              meets only the pending set.
Commit decision against       A decision never falls in the two cycles after a
epoch start                   strobe, so it never meets the advance of the
                              epoch number at the first slot of an epoch.
                              Whether a commit for the next block is late
                              follows from the cycle in which its COMMAND
                              reaches the engine, by the late boundary in
                              :doc:`specification` (Commit results).
Commit against swap           The swap of the block start comes first. A commit
                              or cancel in the same cycle is judged against the
                              state after the swap, so a cancel then returns 0
                              and a commit of a new set is judged against block
                              M0 of the set that just took effect.
Commit against timebase load  A commit is judged against the last prepared block
                              until the load is taken at a slot start. The load
                              rules then apply to whatever is pending, including
                              a commit accepted after TB_CONTROL bit 1 was
                              written, and later commits are judged against the
                              block that holds the loaded BSN.
Phase read-modify-write       Both go through one pipeline with one write port.
against absolute load         The absolute phase replaces the value read, and
                              there is no second writer.
Channel table write against   The write goes to a shadow table, which the lane
phase update                  copies at every block start of the timebase, so
                              the whole block uses one table. A write that the
                              lane receives in the cycle of the copy misses it
                              and is copied at the next block start
                              (:doc:`specification`, Fringe phase).
Gain table write against      Every lane collects the writes and takes them at
rotation                      each block strobe, so every sample of a block
                              uses one table. Let s be the dsp_clk cycle in
                              which the timebase asserts ``tb_strobe`` with
                              ``tb_bsn`` equal to 32 (m + 1), after which the
                              lanes read block m, and let the register slice
                              deliver the write to the gain table
                              (``rb_valid`` and ``rb_write`` at ``gain_regs``)
                              in cycle t. The write first applies to block m
                              when t <= s - 2, and to block m + 1 when
                              s - 1 <= t <= s' - 2, where s' is the cycle of
                              the next such strobe. The frames of a block that
                              a timebase load cuts short keep the table of
                              their own block (:doc:`specification`,
                              Timebase and block sequence number).
REQUANT_SHIFT write against   The same rule holds, with t the cycle in which
a block in progress           the slice delivers the write to the lane's
                              registers (``lane_regs``). The shift is kept per
                              block, so a block cut short by a timebase load
                              keeps its own shift.
Timebase load against         A host load wins. Auto-start acts only while the
auto-start                    timebase is not running.
Trigger against readback      A readback needs a frozen buffer and a trigger is
                              ignored while frozen, so the two never overlap.
                              Arming during a readback ends the frozen state,
                              and every later read returns status 6.
Trigger against arm           A trigger counts from the cycle in which the arm
                              is accepted, even before the first record.
Flash program against read    The flash port runs one request to completion
                              (including the wait for the device's
                              write-in-progress bit) before the next, so a read
                              or check always sees the finished program. The
                              boot-record update at configuration completes
                              before the first request is answered.
Register write against        A write clears the counter, and an increment in
counter increment             the same cycle leaves it at 1.
Register access against       An access made while the dsp_clk domain is in
dsp_clk reset                 reset waits and is executed after the reset ends,
                              so an access in the first cycle after the reset is
                              executed with the reset values. An access already
                              offered to dsp_clk when the sys_clk side sees a
                              reset begin ends with status 5 at once. It is
                              never executed after the reset, and a write that
                              reached the bus just before the reset is undone by
                              it. An access that waits through 2**14 sys_clk
                              cycles of reset ends with status 5 and is never
                              executed.
Register access against       The dsp_clk side claims an access once its bus and
stopped dsp_clk               the engine are free, and the sys_clk side then
                              grants or withdraws it. Only a granted access is
                              executed. An access that has no grant 2**14
                              sys_clk cycles after its request ends with status
                              5 and is withdrawn, so it is never executed, even
                              when dsp_clk returns. A claim that reaches the
                              sys_clk side in the last cycle of the timeout or
                              later is withdrawn. The timeout never ends a
                              granted access. If dsp_clk stops without a reset
                              between the claim and the acknowledge (about 15
                              dsp_clk cycles), the access is answered only when
                              dsp_clk returns, as if it had not stopped, or when
                              a dsp_clk reset ends it as above. The control port
                              takes no other request meanwhile, so heartbeat
                              responses wait too and watchdog_out stops
                              toggling. The next access waits until the dsp_clk
                              side has closed the withdrawn or granted one, and
                              ends with status 5 if that takes 2**14 sys_clk
                              cycles. Status 5 therefore means that the access
                              leaves no effect on the dsp_clk registers, then or
                              later. An acknowledge that closes a withdrawn
                              access is discarded and counted in
                              RB_LATE_ACKS.
Register access against       The access waits until the engine has acted on
engine command                the previous write or decided the commit.
Soft reset against traffic    The reset domain's ports drop their ready and
                              valid outputs at once, and the crossings next to
                              it are held empty on both sides
                              (:doc:`clocks_and_resets`).
============================  ==================================================
