Ethernet control port
=====================

The control port (``rtl/net/control_port.sv``) is the board's gigabit Ethernet
interface. It receives RGMII frames from the PHY, answers ARP and ICMP echo,
executes the UDP control requests of :doc:`control_protocol` and sends the
responses. Register requests leave it on a four-phase register master that the
top level connects to the register crossing and to the capture registers, and
capture reads leave it on the capture readback port. A heartbeat, an epoch
query looped through the same request path, toggles the watchdog output. The
flash programmer keeps the boot record of :doc:`golden_image` and serves the
flash and reload requests.

The port is built from six parts, all on sys_clk except the first:

- ``rgmii_rx`` in the rgmii_rxc domain finds the start frame delimiter and
  writes the frame bytes into the receive FIFO.
- ``rx_fifo`` carries the bytes to sys_clk through 16 words of distributed RAM
  with Gray-coded pointers.
- ``mac_rx`` checks the FCS and the length and keeps good frames in two frame
  slots of 2048 bytes (two DP16KD).
- ``request_engine`` parses one frame at a time, executes it and writes the
  response into the transmit buffer. It also holds the replay record and the
  sys_clk registers.
- ``mac_tx`` sends the response from a 2048-byte buffer (one DP16KD) with
  preamble, padding, FCS and the inter-frame gap.
- ``flash_programmer`` (``rtl/flash``) reads and writes the configuration
  flash through ``flash_spi`` and USRMCLK, writes the boot record entry of
  each configuration, and runs the confirmation window and the golden image's
  automatic start.

Ports
-----

=======================  ===  ============  =============================================
Port                     Dir  Clock         Use
=======================  ===  ============  =============================================
sys_clk, sys_rst         in                 125 MHz system clock and its synchronized
                                            reset
rgmii_rx_clk             in   own           rgmii_rxc through the clock network
rgmii_rxd_ddr[7:0]       in   rgmii_rx_clk  four IDDRX1F, bits 7:4 the rising-edge nibble
                                            (byte bits 3:0), bits 3:0 the falling-edge
                                            nibble (byte bits 7:4)
rgmii_rx_ctl_ddr[1:0]    in   rgmii_rx_clk  bit 1 RX_DV, bit 0 RX_DV xor RX_ER
rgmii_txd_ddr[7:0]       out  sys_clk       to four ODDRX1F, bits 7:4 sent first (byte
                                            bits 3:0)
rgmii_tx_ctl_ddr[1:0]    out  sys_clk       TX_EN on both halves, low in reset
phy_reset_n              out  sys_clk       low until PHY_RESET_CYCLES after the first
                                            release of sys_rst
mdc, mdio_out, mdio_oe   out  sys_clk       held low, the management bus is released
rb_req ... rb_rdata           sys_clk       register master, four-phase
cap_rd_req ... data           sys_clk       capture readback, one 64-bit word per request
watchdog_toggle          out  sys_clk       changes level once per heartbeat response
soft_reset_request[6:0]  out  sys_clk       one-cycle pulse of the domain mask
flash_cs_n               out  sys_clk       flash chip select, high in reset
flash_mosi               out  sys_clk       flash data in, low in reset
flash_miso               in   sys_clk       flash data out, registered before use
=======================  ===  ============  =============================================

The register master holds ``rb_req`` with its address and data until
``rb_ack`` rises, then lowers ``rb_req`` and waits for ``rb_ack`` to fall. An
acknowledge with ``rb_err`` set ends the request with status 5. The capture
readback port pulses ``cap_rd_req`` for one cycle with a 64-bit word address
and waits for one ``cap_rd_valid``. A read that is not answered within 1024
cycles also ends with status 5.

Parameters
----------

=================  ==================  ==============================================
Parameter          Default             Meaning
=================  ==================  ==============================================
MAC_ADDRESS        02:42:56:00:00:01   MAC address used when the identity sector
                                       is blank or fails its CRC-32 (locally
                                       administered)
IP_ADDRESS         192.168.10.2        IPv4 address used in the same case
IMAGE_PRIMARY      1                   1 for the primary image, 0 for the golden
                                       image. IMAGE_ID bit 0 and the epoch query's
                                       image word
IMAGE_VERSION      1                   IMAGE_ID bits 31:16
HEARTBEAT_CYCLES   12,500,000          sys_clk cycles between heartbeats (100 ms)
PHY_RESET_CYCLES   1,250,000           PHY reset hold after sys_rst (10 ms)
CLOCK_LOSS_CYCLES  64                  sys_clk cycles without an rgmii_rxc edge
                                       before the receive domain is reset
SECOND_CYCLES      125,000,000         sys_clk cycles in one second of the
                                       confirmation window and the hold-off
CONFIRM_SECONDS    1800                confirmation window of an unconfirmed
                                       primary image
AUTOSTART_SECONDS  30                  golden image's hold-off before it starts a
                                       confirmed primary image
FLASH_HEARTBEATS   50                  heartbeats answered during one flash
                                       operation before it is taken as hung
=================  ==================  ==============================================

The boot epoch and the confirmed flag come from the boot record. The board
MAC and IPv4 addresses come from the identity sector, which the programmer
reads before the boot record (``board_mac``, ``board_ip`` and
``identity_ready``). The engine drops every frame and holds the heartbeat
until four cycles after ``identity_ready`` rises, because it forms the
heartbeat's IP header checksum from the address in three registered steps.
The addresses are compared with the stored header a stage ahead of the
header flags, like the other wide comparisons.

Receive path
------------

``rgmii_rx`` registers the IDDRX1F outputs, waits for at least one preamble
byte 0x55 followed by 0xD5, and writes each following byte with a first-byte
flag. When RX_DV falls it writes an end word whose error bit is set if RX_ER
was seen or a byte was lost to a full FIFO. A frame whose delimiter arrives
while the FIFO is disabled is ignored to its end.

``mac_rx`` accepts a frame when its CRC-32 residue is 0xDEBB20E3, it has 64 to
1522 bytes including the FCS, and no error was flagged. A good frame is counted
in RX_FRAMES and handed to the engine in a free slot. A bad one is counted in
RX_ERRORS. A frame that arrives while both slots are full is dropped and not
counted, which happens only when the host sends faster than the engine answers.

The engine accepts these frames and drops every other one silently:

- an ARP request (Ethernet type 0x0806, hardware type 1, protocol 0x0800) to the
  board's MAC address or broadcast whose target address is the board's IPv4
  address,
- an IPv4 datagram to the board's MAC and IPv4 addresses with a 20-byte
  header, a correct header checksum, no fragmentation, and a total length that
  fits the frame, carrying either an ICMP echo request or UDP to port 16982.

When the UDP checksum field of a request is not zero, the header load goes on
over the whole datagram, one byte per cycle, and sums it. The UDP length is
known from offset 40, long before the load passes the 74 stored bytes, and
only those bytes are stored. The sum is added to the pseudo-header and folded
while the header flags settle, and a request whose sum is not 0xFFFF is
dropped in DECIDE, before the replay rules, and counted in CHECKSUM_DROPPED.
The largest request takes about 1,010 cycles (8.1 us) more to load than one
without a checksum. The response checksum is
summed while the response is built. Every byte written to the transmit buffer
after the CONTROL state is added to a payload sum, from the registered buffer
write, and the header fields and the folded payload sum are then added beside
the IP header checksum in 16 steps. A response without payload words leaves
the payload sum out, because a request that fails may have written words
before it failed. An ICMP echo reply returns the identifier, sequence number
and data of the request, with its checksum adjusted incrementally for the
changed type.

Control requests
----------------

The engine applies the rules of :doc:`control_protocol` in this order: header
check (status 3), epoch query, epoch check (status 1), replay record, old
duplicate, execution. Before the rules, a request is
malformed when its magic or version is wrong, its opcode is above 0x0F, the UDP
length differs from 24 plus four times the payload length, or the payload
length or count does not fit the opcode. A shadow set write fits only with
exactly 49 words, and any other length is answered with status 3, counted in
MALFORMED and writes nothing.

Each executed opcode is a fixed sequence of register accesses:

=======  ======================================================================
Opcode   Accesses
=======  ======================================================================
0x01     read of address + i for each word. Every address must lie in one
         block of the map (0x0000 to 0x021B, 0x1000 to 0x13FF, 0x8000 to
         0x802F), else status 4 and nothing is read.
0x02     write of address + i for each word, with the same address rule. A
         write to CAPTURE_LANES with more than two lane bits set ends the
         request with status 4 before that word is written.
0x03     read of ENGINE_STATUS. If bit 0 is set, no word is written and the
         result byte is 3. Otherwise the 49 words are written in order. Word
         12 b + 2 i + h (beam b, coefficient a_i, half h) goes to
         0x0100 + 8 b + 2 i + h for i = 0 to 3 and to
         0x0140 + 4 b + 2 (i - 4) + h for i = 4 and 5, and word 48 to
         VALIDITY (0x0120). The engine state follows.
0x04     writes of SET_ID, COMMIT_BLOCK, COMMIT_CRC and COMMAND = 1, then the
         engine state. The result byte is ENGINE_STATUS bits 11:8.
0x05     write of COMMAND = 2, then the engine state and result byte.
0x06     read of CAPTURE_CONTROL, write of its bit 2 with bit 0 set, read of
         CAPTURE_STATUS as the payload.
0x07     as 0x06 with bit 1 set.
0x08     read of CAPTURE_STATUS. Status 6 when bit 2 (frozen) is clear,
         otherwise 16 readback words per line, 32 payload words.
0x09     one block erase at 0x400000 plus the offset. While the record holds
         a flag or a confirmation window runs, a boot record entry with the
         flags clear is written first.
0x0A     64 page buffer loads, one per payload word, then one page program.
0x0B     one four-byte read per word, at 0x400000 plus the offset plus 4 i,
         modulo 16 MB.
0x0C     one read over the length, summed with CRC-32.
0x0D     one boot record entry with the confirmed flag, status 8 when no
         confirmation window runs.
0x0E     none before the response, see below.
0x0F     with a length, a CRC-32 over the primary region (status 7 on a
         mismatch) and a boot record entry with the trial flag. With length
         zero, nothing in the primary image, and in the golden image a check
         of the recorded image (status 7 when it is not confirmed or does not
         match). The reload itself follows the response, see below.
=======  ======================================================================

The engine state is ENGINE_STATUS, PENDING_ID and ACTIVE_ID, read in that order
after the command. Because the host keeps one request outstanding, a set cannot
become pending between the ENGINE_STATUS read of a shadow write and its last
word, so the whole set is either written or refused.

Registers 0x8000 to 0x800F and 0x8020 to 0x802F are served inside the engine
without a bus access. Every other address, including the capture registers
0x8010 to 0x801F, goes out on the register master. The top level
(``rtl/top/sys_reg_access.sv``) sends addresses below 0x8000 through the
register crossing to dsp_clk and 0x8010 to 0x801F to the capture unit, and ends
any other address from 0x8000 up with an error. The capture unit answers three
cycles after its request, and ``sys_reg_access`` registers that answer once
more before it uses it, so a capture register access spends five cycles there.

Capture reads move lines of 128 bytes (16 words of 64 bits), and each 64-bit
word is returned as two payload words, high half first. A line therefore fills
32 payload words, and at most 8 lines fit the 256-word payload, so the port
accepts a count of 1 to 8 and answers a larger count with status 3. Line
i + k is read from word address 16 x ((i + k) mod 2**21). A line index of
2**21 or more is refused with status 4. A 688-word capture record is 43 lines,
and record r starts at line 43 r (:doc:`data_formats`).

Flash requests pass to the programmer one operation at a time, and the engine
waits for each to finish, including the device's busy time, so a read or a
check always sees a finished program. Every operation polls the busy bit
first, so one cut by a sys_clk reset cannot meet the next. While it waits, the
engine answers the heartbeat itself (see Heartbeat and watchdog).

Replay record
-------------

The record holds the sequence number, a completed flag, the status, the result
byte, up to three payload words, and the domain mask of a soft reset or the
reload still owed. Its flops have no reset input. They start from their configuration
values, so a sys_clk reset, whether from the PLL or a soft reset, leaves the
record as it was. Their write enables are decoded from the request state,
which the reset clears, so the reset cannot write them either.

The record is opened, with the completed flag clear, in the cycle the engine
starts executing a request, and closed with the response fields when the last
access has returned. A sys_clk reset between the two leaves the record open,
and a retransmission gets status 2. A reset after closing loses only the
response, and the retransmission is answered from the record. Register reads
and capture reads are executed again when they are retransmitted after they
completed, as the protocol allows, and their payload is not kept.

Soft reset and reload requests
------------------------------

A soft reset or reload request is answered before it acts. After the response has left
the MAC, including the inter-frame gap, the engine clears the owed mask in the
record and pulses ``soft_reset_request`` in the same cycle, so the record is
updated even when the pulse resets sys_clk. A response lost to a reset leaves
the mask owed, and the retransmission, answered from the record, pulses it.
The pulse carries the request's domain mask of :doc:`interface` unchanged, so
a request for one receive link resets that link alone, as SOFT_RESET does. The
top level stretches the sys_clk bit to 16 sys_clk cycles and passes every other
bit to dsp_clk as a toggle, where it is stretched to 16 dsp_clk cycles like a
SOFT_RESET write.

A reload acts at the same point by setting the programmer's hold flag. The
flag has no reset input, so it lasts until the device configures again. While
it is set, the engine drops every frame (epoch queries too), takes no
heartbeat, and the watchdog output holds its level.

Heartbeat and watchdog
----------------------

Every HEARTBEAT_CYCLES the heartbeat timer asks the engine for a heartbeat. The
engine takes it before any waiting frame and reads a stored epoch query frame
addressed to the board itself in place of a frame slot. The query passes the
IPv4, UDP and request checks like a host request, and its response is built in
the transmit buffer. The engine then counts it in HEARTBEATS and toggles
``watchdog_toggle`` instead of starting the MAC. The heartbeat enters after the
FCS check, so the receive FIFO and the FCS check are not covered by it.

While the engine waits for a flash operation, it takes each heartbeat in the
wait state and raises ``heartbeat_taken`` and ``heartbeat_answered`` together,
without loading the query, because the query would overwrite the registers of
the flash request. The heartbeat then shows that the engine runs but not that
the frame path does. The count of these heartbeats restarts with every flash
operation, and after FLASH_HEARTBEATS of them the engine stops answering until
the operation ends, so a flash that stays busy stops the watchdog. The longest
flash operation, an erase with its boot record entry at the part's assumed
maximum times, takes 2.41 s, and the default of 50 heartbeats (5 s) is about
twice that. HEARTBEATS counts both kinds.

The watchdog flop has no reset input, so it holds its level through a sys_clk
reset. It also holds after a reload, during the golden image's reload for a
trial, and once the confirmation window has run out.

Resets
------

The receive domain has no reset input. Its reset is asserted at configuration
and whenever rgmii_rxc has shown no edge for CLOCK_LOSS_CYCLES sys_clk cycles,
and it is released by a synchronizer on rgmii_rxc. The FIFO is held empty while
either side is in reset. Each side enables itself only after it has seen the
other side out of reset through a two-flop synchronizer, and the pointers clear
on a clock edge while their side is disabled, never asynchronously, so a reset
cannot make a Gray pointer jump while the other side samples it. This needs
each reset to last at least three cycles of the other clock, which the reset
synchronizers give.

==================  ===========================================================
Reset               Effect
==================  ===========================================================
sys_clk             The FIFO read side, frame slots, engine, counters,
                    transmitter and flash programmer restart. A frame being
                    sent is cut, and so is a flash command, with the chip
                    select raised. The record, the watchdog level,
                    phy_reset_n, the boot state (epoch, flags, record slot,
                    hold, window and hold-off timers) are kept. A reset
                    during the configuration's boot record update starts it
                    again, which may use one more epoch.
rgmii_rxc           The frame being received is lost. The FIFO is emptied and
                    the engine never sees a partial frame.
==================  ===========================================================

In the first cycle after either reset ends, a frame whose preamble starts in
that cycle is received.

Registers that hold data take no reset: the received bytes and the FCS in
``rgmii_rx``, ``rx_fifo`` and ``mac_rx``, the slot lengths, the request bytes,
decoded fields, reply words and header bytes of the engine, the register and
flash request fields, and the buffer address and FCS of ``mac_tx``. Each is
written before the flag or state that uses it, so a reset changes nothing
that the ports show. Valid flags, states, counters and the pins keep the
reset.

The event counters take their reset from a local copy of sys_rst, which is
asserted with it and released one cycle after it. No counted event can come
sooner, because each comes from a register that the same reset clears. TX_FRAMES
counts a registered copy of the transmitter's done pulse, one cycle after the
frame ends, so the long route from the transmitter ends at a flop.

The port contains a net ``reconfigure`` that is tied low. A testbench forces it
high together with a sys_clk reset to model a new configuration of the
device, which returns the replay record and the programmer's boot state to
their configuration values while the flash model keeps its contents.
Synthesis removes it as a constant.

Registers
---------

IMAGE_ID comes from the parameters, and MAC_ADDR_HI, MAC_ADDR_LO and IP_ADDR
from the identity read.
BOOT_EPOCH, BOOT_STATUS and CONFIRM_SECONDS come from the programmer.
BOOT_STATUS bit 1 shows a trial flag found at configuration. RB_LATE_ACKS counts
the register crossing's ``late_ack`` pulses, one for each access that the
dsp_clk side closed after the sys_clk side had ended it. The counters follow the rules of :doc:`interface`. REQUESTS counts
executed requests other than re-executed reads, and REPLAYS counts every
request that matched the record, including status 2 answers and re-executed
reads.

Not built
---------

- MDIO transactions. The PHY runs from its strap settings.

Verification
------------

``tests/unit/net/run.sh`` lints the RTL with Verilator and runs
``tb_control_port`` under Icarus and under Verilator. The testbench drives the
RGMII pins through the RGMII host model (``sim/rgmii/rgmii_host.sv``), the
IDDRX1F and ODDRX1F models, a register-bus stub with a small engine model, a
capture stub, and the flash model with a boot record entry of epoch 6, so the
port boots with epoch 7. The flash also holds a board identity that differs
from the MAC_ADDRESS and IP_ADDRESS parameters, and every frame of the run
uses the identity addresses. A block erase in the flash model lasts 200 us,
about six heartbeats, and FLASH_HEARTBEATS is 10. The host model's receive
clock runs 250 ppm slower than sys_clk, and it checks the preamble, FCS and
gap of every frame it receives. The
receive domain is reset the way the board does it, by stopping rgmii_rxc in the
middle of a frame.

=========================================  =====================================
Case                                       Checked
=========================================  =====================================
ARP request for the board and for another  reply fields, no reply
address
ICMP echo                                  both checksums, echoed data
epoch query                                epoch, image, confirmed
register write, read, retransmissions      bus writes counted once, fresh read
old duplicate, epoch mismatch, malformed,  drop, status 1, 3 and 4
misaligned erase and unmapped requests
request during a bus timeout               status 5, RB_TIMEOUTS
bad FCS, receive error                     dropped, RX_ERRORS
shadow write, commit, refused write,       result bytes and engine state
cancel
sys_clk reset between execute and respond  the case of the control message model
                                           in ``tests/cases``
sys_clk reset during the register access   status 2, executed once
sys_clk and rgmii_rxc resets               frame in the first cycle after each
                                           reset answered, frame cut by the
                                           receive reset dropped
capture read and arm                       status 6, record data, status 4
write of three capture lanes               status 4, register unchanged
soft reset of dsp and rx, of sys with the  pulse after the response, exactly once
response cut
frame sent while the identity is read      dropped, no heartbeat before the
                                           identity
request with a correct UDP checksum, the   executed, dropped and counted in
same with a payload byte flipped, the      CHECKSUM_DROPPED, executed, executed
same sent correctly, a zero checksum
read whose second word times out           status 5, no words, correct checksum
every response                             UDP checksum not zero and correct
block erase                                answered at its end, no watchdog gap
                                           longer than 1.5 heartbeats
block erase with the flash held busy       exactly FLASH_HEARTBEATS edges, then
(MISO forced high)                         none, answered once released
heartbeat                                  watchdog toggles, nothing on the wire,
                                           level held in reset
=========================================  =====================================

The run ends with the line ``N passed, M failed``. The replay test fails as
expected on a copy of the engine whose record is cleared by sys_rst, and the
FCS test fails on a copy of ``mac_rx`` without the CRC check.

The stub does not check the set checksum, and the capture stub answers every
read, so the capture timeout is not exercised. Out-of-context timing is
recorded in ``runs/ooc-net.md``.

``tests/unit/flash/run.sh`` lints the port with the programmer and runs
``tb_flash`` under Verilator against the flash model, with program and erase
times of 5 us to 40 us and one second of 2,500 cycles. Each configuration is a
fresh instance of the control port held in reset until its turn, so every
flop without a reset starts from its configuration value, and all instances
share one flash model and one RGMII host. Sector 0 of the boot record starts
with 126 valid entries, so the run crosses into sector 1.

=========================================  =====================================
Configuration                              Checked
=========================================  =====================================
0, primary, unconfirmed                    epoch from the newest entry plus one,
                                           entry read back in the next slot,
                                           erase with its flag-clearing entry,
                                           two pages programmed, read back and
                                           checked with CRC-32, boot record read
                                           through 0x0B, five erases and
                                           programs outside the region or
                                           misaligned refused with status 4 and
                                           no flash command, reload with a wrong
                                           CRC-32 refused with status 7, reload
                                           answered before the hold, trial entry
                                           written after a sector erase, epoch
                                           query dropped, watchdog held
1, golden, trial flag set                  trial flag cleared under a new epoch,
                                           requests dropped, watchdog held
2, primary, unconfirmed                    BOOT_STATUS and CONFIRM_SECONDS,
                                           watchdog toggles in the window and
                                           holds after it, requests answered
3, primary, unconfirmed                    wrong confirm word status 3, confirm
                                           status 0, second confirm status 8,
                                           watchdog toggles past the window
4, primary, confirmed                      confirmed flag kept
5, golden, confirmed image                 BOOT_STATUS bit 3 in the hold-off,
                                           requests dropped after it
6, golden, confirmed image                 a register read cancels the
                                           automatic start
=========================================  =====================================

The run ends with the flash model's count of protocol errors, which must be
zero. ``run.sh`` then runs the testbench again with the newest preloaded entry
corrupted (``+plant_bad_entry``) and passes only if that run reports failures.
The Icarus run is left out because seven instances of the port over 12 ms of
simulated time take too long there. A sys_clk reset during a flash operation
and a boot record update that fails to read back are not exercised.
