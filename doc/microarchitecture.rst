Microarchitecture
=================

The RTL is SystemVerilog in ``rtl/``. Every unit runs on one clock except the
crossings named below. Shared types and constants are in
``rtl/common/bv_pkg.sv``.

Source tree
-----------

================  ============================================================
Folder            Contents
================  ============================================================
rtl/common        package, reset synchronizer, two-flop synchronizer,
                  CRC-32 step functions, Gray counters, block RAM wrappers
rtl/link          receive link (deframer, training, alignment FIFO), transmit
                  framer and serializer
rtl/lane          history, polyphase front end, FFT, bin reorder, fringe
                  rotator, requantizer, output reorder, transmit FIFO write side
rtl/engine        timebase, delay-model engine
rtl/control       register bus, its crossing, register file
rtl/top           board top level, clocking, I/O cells
sim/ecp5          behavioural models of the ECP5 primitives used (simulation
                  only, never synthesized)
================  ============================================================

Timebase port
-------------

The timebase drives every lane and the engine. All signals are dsp_clk.

==============  =====  ======================================================
Signal          Width  Meaning
==============  =====  ======================================================
tb_run          1      timebase is counting
tb_strobe       1      first cycle of a coarse slot, once every 112 cycles
tb_bsn          48     BSN of the slot that starts at tb_strobe, held for the
                       slot
tb_cycle        7      cycle within the slot, 0 at tb_strobe
tb_load         1      with tb_strobe, the BSN was loaded at this slot
==============  =====  ======================================================

A block starts at a strobe with ``tb_bsn[4:0] == 0``. The epoch number is
``tb_bsn[47:5]``. After a load that is not on a block boundary the timebase
still counts slots, and the lanes wait for the next block start.

Engine to lane
--------------

The engine delivers one ``beam_param_t`` per beam. The value for block e is
presented from cycle 2048 of epoch e until cycle 2047 of epoch e + 1 and the
lane latches it at the block start that begins epoch e + 1.

==========  =====  =========================================================
Field       Width  Meaning
==========  =====  =========================================================
block       32     fine block number e
d           5      whole-sample delay
r           33     signed residual, 2**-32 sample
tau35       35     tau modulo 2**35
delta35     35     tau(e+1) - tau(e) modulo 2**35
load        1      absolute phase for this block
clamp       1      d or r clamped
noset       1      beam has no active set
expired     1      active set past its validity
==========  =====  =========================================================

Receive link to lane
--------------------

The alignment FIFO's read side, in dsp_clk.

=============  =====  =====  ================================================
Signal         Dir    Width  Meaning
=============  =====  =====  ================================================
head_valid     out    1      a complete good frame is at the head
head_bsn       out    32     its BSN
head_flags     out    8      its flags byte
head_take      in     1      the read of the head frame starts
head_pop       in     1      release the head frame
rd_stream      in     7      stream index to read from the head frame
rd_sample      out    16     sample, two cycles after rd_stream
link_up        out    1      forwarded clock present and frame lock held
=============  =====  =====  ================================================

The write side publishes a Gray-coded count of complete good frames that steps
by one per frame. head_valid falls while the receive domain or the lane is in
reset.

Lane internal streams
---------------------

Inside a lane, data moves as valid-qualified streams, one element per cycle,
in dsp_clk.

==================  ==========================================================
Boundary            Element
==================  ==========================================================
front end to FFT    v (16+16 bits), point j = 0 to 31 of one stream back to
                    back, with sop at j = 0, stream index and a per-stream tag
                    (block flags and valid bit) valid with the last point
FFT to reorder      X (17+17 bits) in bit-reversed bin order, tag held
reorder to rotator  X in fine channel order k = -14 to 13, 28 per stream
rotator to          Y (19+19 bits), same order
requantizer
requantizer to      Z (8+8 bits), same order, with saturation bit
output reorder
output reorder to   one word {X re, X im, Y re, Y im} per fine channel, 28 per
transmit FIFO       frame, then the frame header (block, slot, flags)
==================  ==========================================================

The front end reads block e - 1 during epoch e, starting at a fixed cycle
after the block start and one point per cycle for 3072 cycles, so every
frame of 32 points starts a whole number of 32-cycle periods after the first.

Register bus
------------

The register bus in dsp_clk is a single-request bus with a fixed read latency.

==========  =====  =========================================================
Signal      Width  Meaning
==========  =====  =========================================================
rb_valid    1      request, one cycle
rb_write    1      write when set, set a cycle ahead of rb_valid
rb_addr     16     word address, set a cycle ahead of rb_valid
rb_wdata    32     write data, set a cycle ahead of rb_valid
rb_rdata    32     read data from each slave, registered, one cycle after
                   rb_valid, zero when the address is not the slave's
rb_busy     1      from the delay-model engine, high while a write waits to
                   act or a commit's checksum runs
==========  =====  =========================================================

Writes take effect in the request cycle or, in the engine, one or two cycles
later. The crossing issues no request while rb_busy is high, so the effect of
a write is visible to the next request. Because the address, write flag and
data lead rb_valid by a cycle, a slave decodes them and selects its read data
into registers before the request arrives. Each slave sits behind two register
slices in each direction, and the central decoder ORs the slaves' rb_rdata
into a register and collects it six cycles after the request, with an error
bit for an unmapped address.

The crossing from sys_clk (rtl/control/reg_crossing.sv) takes every access
through four one-bit tags in turn, each passed to the other clock through a
two-flop synchronizer. A tag steps only after the tag before it has arrived,
so only one step is ever in flight and a stale tag cannot match the next
access. The address, write flag, data and the grant bit are held with their
tags, and the response is held with the acknowledge.

============  =======  ===========================================================
Tag           Clock    Steps when
============  =======  ===========================================================
req_tag       sys_clk  an access is offered, while the dsp_clk side is seen out of
                       reset and the previous access is closed
claim_tag     dsp_clk  the offer has arrived, dsp_clk is out of reset, and the bus
                       and rb_busy are idle
decision_tag  sys_clk  the claim has arrived. hold_go is set (grant) when the
                       access that made the offer still waits inside its timeout
                       and sees no dsp_clk reset, and cleared (withdraw) otherwise
ack_tag       dsp_clk  a granted access has been collected from the bus, or a
                       withdrawn claim, or one that a dsp_clk reset has met, is
                       refused without a bus request
============  =======  ===========================================================

The sys_clk side answers an access with status 5 at its 2**14-cycle timeout
unless it has granted it, and at once when it sees a dsp_clk reset after the
offer. A grant is never taken back, which is what keeps a timed-out access from
running later. The dsp_clk side clears its claim with the reset and refuses a
grant that finds no live claim. The outcomes seen by the host are given in the
interface specification. In the unit testbench (tests/unit/engine/tb_crossing.sv)
a write completes about 150 ns after its request when nothing waits, and the
interval in which a stopped dsp_clk holds a granted access is about 110 ns of it.

Register map
------------

=================  =======================================================
Word address       Block
=================  =======================================================
0x0000 to 0x00FF   identification, status, timebase, soft resets
0x0100 to 0x01FF   delay-model engine
0x0200 to 0x021B   passband gain table, 28 entries, k = -14 first
0x1000 + 0x100 n   lane n (n = 0 to 3)
0x8000 to 0xFFFF   sys_clk registers (capture, flash, MAC), not on this bus
=================  =======================================================

The registers inside each block are listed below, and :doc:`interface` adds
their behaviour.

Registers on the dsp_clk bus
----------------------------

Counters are 32 bits, saturate at their maximum and clear on any write.
Unlisted addresses in a block read zero and acknowledge without error.

Global block (owned by the timebase and register file):

=======  ===============  ====  ================================================
Address  Name             Type  Meaning
=======  ===============  ====  ================================================
0x0000   ID               RO    0x42565046
0x0001   VERSION          RO    0x00010001
0x0002   STATUS           RO    bit 0 timebase running, bits 7:4 link_up of
                                lanes 3 to 0
0x0004   BSN_LO           RO    timebase BSN bits 31:0, reading it captures
                                BSN_HI
0x0005   BSN_HI           RO    captured BSN bits 47:32
0x0006   LOAD_LO          RW    BSN to load, bits 31:0
0x0007   LOAD_HI          RW    BSN to load, bits 47:32
0x0008   TB_CONTROL       RW    bit 0 auto-start from the first locked link
                                (reset 1), bit 1 write 1 to load LOAD_HI:LOAD_LO
                                at the next slot start (self-clearing)
0x0009   ALIGN_LATENCY    RW    coarse samples between a link's BSN and the
                                timebase at auto-start (reset 8, 2 to 12)
0x000A   LOAD_COUNT       RO    timebase loads
=======  ===============  ====  ================================================

Engine block:

======================  ================  ====  ==========================================
Address                 Name              Type  Meaning
======================  ================  ====  ==========================================
0x0100 + 8b + 2i        COEF_LO[b][i]     RW    coefficient a_i of beam b, bits 31:0,
                                                for i = 0 to 3
0x0101 + 8b + 2i        COEF_HI[b][i]     RW    bits 39:32, sign-extended on read
0x0120                  VALIDITY          RW    V, 0 to 24
0x0121                  SET_ID            RW    identifier of the shadow set
0x0122                  COMMIT_BLOCK      RW    block M0 where the set takes effect
0x0123                  COMMIT_CRC        RW    checksum of the shadow set
0x0124                  COMMAND           WO    1 commit, 2 cancel the pending commit
0x0125                  ENGINE_STATUS     RO    bit 0 pending, bit 1 a set is active,
                                                bits 11:8 result of the last command
0x0126                  ACTIVE_ID         RO    identifier of the active set
0x0127                  PENDING_ID        RO    identifier of the pending set
0x0128                  ACTIVE_BLOCK      RO    M0 of the active set
0x0129                  POLY_ORDER        RO    order of the delay polynomial, 5
0x0130                  LATE_COUNT        RC    commits refused as late, at the command
                                                or at a timebase load
0x0131                  WRITE_REFUSED     RC    shadow writes refused while a commit is
                                                checked or pending
0x0132                  COMMIT_REFUSED    RC    commits refused while pending
0x0133                  CRC_REFUSED       RC    commits refused for a wrong checksum
0x0134                  CANCEL_COUNT      RC    pending commits cancelled by command or
                                                by a backward timebase load
0x0138 + b              CLAMP_COUNT[b]    RC    blocks of beam b with d or r clamped
0x013C + b              EXPIRED_COUNT[b]  RC    blocks of beam b past the set's validity
0x0140 + 4b + 2(i - 4)  COEF_LO[b][i]     RW    coefficient a_i of beam b, bits 31:0,
                                                for i = 4 and 5
0x0141 + 4b + 2(i - 4)  COEF_HI[b][i]     RW    bits 39:32, sign-extended on read
======================  ================  ====  ==========================================

Command results: 0 none, 1 accepted and pending, 2 late, 3 refused while
pending, 4 wrong checksum, 5 took effect, 6 cancelled, 7 the same set
identifier is already pending, 8 the same set identifier is already active.
Results 7 and 8 change nothing and count nothing.

Lane block n, base 0x1000 + 0x100 n:

=============  ===============  ====  =============================================
Offset         Name             Type  Meaning
=============  ===============  ====  =============================================
0x00           LANE_STATUS      RO    bit 0 link_up, bit 1 clock present, bit 2
                                      frame lock, bit 3 training, bit 4 waiting
                                      to rejoin
0x01           LANE_CONTROL     RW    bit 0 lane enable (reset 1)
0x02           REQUANT_SHIFT    RW    S, 0 to 15 (reset 4)
0x10           FRAMES_GOOD      RC    good frames received
0x11           CRC_ERRORS       RC    frames with a wrong CRC
0x12           SLOTS_MISSING    RC    slots written as invalid
0x13           FRAMES_STALE     RC    good frames dropped as too old
0x14           SATURATIONS      RC    output samples saturated
0x15           LOCK_LOSSES      RC    losses of clock or frame lock
0x16           REJOINS          RC    rejoins at a block boundary
0x17           TX_FRAMES        RC    frames handed to the transmit FIFO
0x18           TX_OVERFLOWS     RC    frames dropped whole because the transmit
                                      FIFO had no free slot
0x40 + ch      CHANNEL[ch]      RW    sky channel number c of slot ch (reset 0)
=============  ===============  ====  =============================================

The gain table at 0x0200 + (k + 14) holds g_k in bits 16:0. Its reset values
come from the generated default table.

Board top level
---------------

Differential inputs and outputs appear as their positive pin only. The
simulation-only register port exists only when the design is compiled with
``SIM_REGPORT`` defined and drives the sys_clk side of the register crossing.

=======================  ======  ===================================================
Port                     Width   Use
=======================  ======  ===================================================
ref_clk                  1       100 MHz station reference
osc_clk                  1       25 MHz local oscillator
rx_clk[n]                1x4     forwarded clock of receive link n (rx0_clk ...)
rx_data[n]               5x4     data pairs of receive link n (rx0_data ...)
tx_clk[n]                1x4     forwarded clock of transmit link n
tx_data[n]               3x4     data pairs of transmit link n
sdram_*                  93      dq[63:0], dqm[7:0], a[12:0], ba[1:0], cs_n,
                                 ras_n, cas_n, we_n, cke, clk
rgmii_*                  12      txc, tx_ctl, txd[3:0], rxc, rx_ctl, rxd[3:0]
mdc, mdio, phy_reset_n   3       PHY management
trigger_in               1       capture trigger
watchdog_out             1       toggles while the image is alive
led[3:0]                 4       status
flash_cs_n, flash_mosi,  3       configuration flash (clock through USRMCLK)
flash_miso
=======================  ======  ===================================================

Under ``SIM_REGPORT`` the top level also has ``sim_rb_req``, ``sim_rb_write``,
``sim_rb_addr[15:0]``, ``sim_rb_wdata[31:0]`` in, and ``sim_rb_ack``,
``sim_rb_err``, ``sim_rb_rdata[31:0]`` out, all on ``sim_rb_clk``, an input
clock. A request is a level held from ``sim_rb_req`` rising until
``sim_rb_ack`` rises, and ``sim_rb_req`` must fall before ``sim_rb_ack`` falls
(a four-phase handshake).
