Golden image and remote update
==============================

The configuration flash holds two images. The golden image is written when
the board is built and is never written over Ethernet. It contains the
clocks, the MAC, the control port, the register bus, the flash programmer
and the watchdog, so a station can always be reached. The primary image is
the full design, and the host replaces it over Ethernet. A board supervisor
outside the FPGA pulses PROGRAMN when the running image stops toggling
watchdog_out, and the device then loads the image that the running image
names as its next boot address.

Flash layout
------------

The flash is assumed to be a Winbond W25Q128JV, a 128 Mbit SPI NOR device
with 4 KB sectors, 64 KB blocks and 256-byte pages that the ECP5 can boot
from. An uncompressed LFE5U-85F bitstream packed by ecppack is 1,927,725
bytes, so each image region leaves room to spare.

==========  ========  ==========================================================
Offset      Size      Content
==========  ========  ==========================================================
0x000000    4 MB      golden image, packed with ``--bootaddr 0x400000``
0x400000    4 MB      primary image region, packed with ``--bootaddr 0x000000``
0x800000    8 MB      unused
0xFFD000    4 KB      board identity (MAC and IPv4 address), written when the
                      board is built
0xFFE000    8 KB      boot record, two 4 KB sectors used in turn
==========  ========  ==========================================================

Requests 0x09 and 0x0A write only inside the primary region (see
:doc:`control_protocol`). The board identity, the boot record and the golden
image cannot be written over Ethernet.

Flash commands
--------------

The flash programmer (``rtl/flash``) uses the part's single-bit SPI commands
in mode 0 and nothing else. Every address is three bytes, most significant
first.

=======  ==================  =====================================  ===================
Code     Command             Bytes after the code                   Used for
=======  ==================  =====================================  ===================
0x03     read data           address, then data until deselect      reads, checks and
                                                                    the boot record
0x0B     fast read           address, one dummy byte, then data     not used
0x02     page program        address, 1 to 256 data bytes           request 0x0A, boot
                                                                    record entries
0x20     sector erase 4 KB   address                                boot record sectors
0xD8     block erase 64 KB   address                                request 0x09
0x06     write enable        none                                   before every
                                                                    program and erase
0x05     read status 1       status bytes until deselect            busy polling
=======  ==================  =====================================  ===================

Status register 1 holds the busy bit (bit 0, set while a program or erase
runs) and the write enable latch (bit 1, cleared when the program or erase
ends). The device ignores every command but 0x05 while it is busy, so the
programmer polls the busy bit before every command and again after every
program or erase, and it issues a write enable before each one. A program
within a page wraps at the page end and can only clear bits, and an erase sets
every bit of its sector or block.

The flash clock is sys_clk divided by four (31.25 MHz), below the 50 MHz limit
of command 0x03, so no dummy cycles are needed. The clock leaves through
USRMCLK on the configuration clock pin after configuration. MISO is sampled
24 ns after the falling clock edge that launches it, which leaves about 7 ns
beyond the flash's output delay and the assumed pad and USRMCLK delays. The
chip select stays high for at least 64 ns between commands.

A read of the whole primary region takes 1.07 s at this clock. The part's
program and erase times are taken from its data sheet and are assumed here.
They must be confirmed against the revision fitted.

=====================  =============  =============  =========
Operation              Typical        Maximum        Status
=====================  =============  =============  =========
page program           0.4 ms         3 ms           assumed
sector erase 4 KB      45 ms          400 ms         assumed
block erase 64 KB      150 ms         2 s            assumed
=====================  =============  =============  =========

The simulation model (``sim/flash/spi_flash_model.sv``) implements the
commands of this table, the busy bit and the write enable latch, with program
and erase times set by parameters in the microsecond range. It counts every
command that reaches it while busy, without a write enable, or with the chip
select raised inside a byte, and the testbenches check that the count stays
zero.

Next boot addresses
-------------------

The golden image names the primary image as its next boot address, and the
primary image names the golden image. At power-up the device reads from
address 0 and loads the golden image. Any later reconfiguration started by
PROGRAMN moves to the other image.

- A reload from the golden image starts the primary image.
- A reload from the primary image, a primary image that hangs, and a primary
  image that is not confirmed in time all return to the golden image.
- A primary image that fails to configure falls back to the golden image at
  address 0. The device's multi-boot fallback is expected to do this. Where it
  does not, the device stays unconfigured, no heartbeat toggles, and the
  supervisor's PROGRAMN pulse loads address 0 again. This is a stated
  assumption about the device and has not been tried on hardware.

If every image named the golden image, a reload could never reach the primary
image. A reload commanded in the golden image would load the golden image
again, and so would every supervisor pulse, so after one failure the station
would stay in the golden image until someone cycled its power, and a newly
written primary image could not be started by a reload at all.

Boot record
-----------

The boot record is a log of 32-byte entries, each with its own entry number.
The valid entry (correct CRC-32) with the highest entry number, compared as a
32-bit serial number, is the current one. Every field is big-endian, and the
CRC-32 is the one of Ethernet and zlib.

=======  ======  ==============================================================
Bytes    Width   Field
=======  ======  ==============================================================
0-3      32      boot epoch
4-7      32      flags: bit 0 primary confirmed, bit 1 trial boot requested
8-11     32      primary image length in bytes
12-15    32      CRC-32 of the primary image over that length
16-19    32      entry number, above that of every earlier entry
20-27    64      zero
28-31    32      CRC-32 of bytes 0 to 27
=======  ======  ==============================================================

Both images write a new entry with the epoch incremented at every
configuration, and read it back, before they answer any request. Two
configurations therefore never share an epoch. A reload that strikes before
the entry is written leaves the old epoch in the record, but no request was
answered under the lost one. The configuration entry keeps the confirmed
flag, the length and the CRC-32 of the current entry and clears the trial
flag. Later entries of the same configuration (first erase, reload, confirm)
keep its epoch.

At configuration the image reads each sector from its first entry up to its
first free entry (32 bytes of 0xFF). Entries are written in slot order, so a
sector's used slots come first and no free slot lies between them. A new entry
goes to the first free slot of the sector of the current entry. When that
sector is full, the other sector is erased, and the image moves to it once the
erase has ended.

A sys_clk reset can cut the page program of an entry. The image therefore
reads each slot before it programs it. A slot that reads free is programmed,
and a slot that holds bytes of a cut program is passed over, so a slot is
never programmed twice. The entry number is taken when the program starts,
and a cut entry keeps its number even when it was written whole, so the
entry that follows it has a higher number. A slot that is not free just after
its sector was erased stops the image as a failed entry does. With no valid
entry, the epoch starts at 1 and the flags are clear.

An entry that does not read back as written leaves the image silent. It
answers no request and does not toggle the watchdog, so the supervisor
configures the device again, and the next configuration writes a new entry.

Board identity
--------------

Each image reads the board identity sector at configuration, before the boot
record, so one bitstream serves every board. The sector starts with this
block, which ``flow/flash_image.py`` writes when the board is built.

=======  ======  ==============================================================
Bytes    Width   Field
=======  ======  ==============================================================
0-5      48      MAC address
6-9      32      IPv4 address
10-11    16      zero
12-15    32      CRC-32 of bytes 0 to 11
=======  ======  ==============================================================

When the CRC-32 matches, the image answers on these addresses and BOOT_STATUS
bit 4 reads 1. When the sector is blank or its CRC-32 does not match, the
image falls back to the control port's MAC_ADDRESS and IP_ADDRESS parameters
(02:42:56:00:00:01 and 192.168.10.2 unless the build sets others), and
BOOT_STATUS bit 4 reads 0. A blank sector always fails the check, because the
CRC-32 of twelve bytes of 0xFF is 0xBB99FF8A. A station whose sector was never
written or has been lost therefore stays reachable, and its golden image
answers on a known address. MAC_ADDR_HI, MAC_ADDR_LO and IP_ADDR show the
addresses in use.

The read is a status poll and one 16-byte read, about 7 us at the flash clock,
and the control port drops every frame until it has finished. The programmer
keeps the addresses through a sys_clk reset, like the boot state, so the
sector is read once per configuration and ``identity_ready`` rises again one
cycle after each sys_clk reset ends. No request is taken before the read has
finished, so it never meets a program, an erase or a reload. The sector lies
outside the primary region and cannot be written over Ethernet.

Updating the primary image
--------------------------

You update a station with these steps.

1. Erase the primary region and program the new image with requests 0x09 and
   0x0A. The first erase writes a boot record entry that clears the confirmed
   and trial flags, with length and CRC-32 zero.
2. Check the written image with request 0x0C over its length, and compare the
   CRC-32 with that of the file.
3. Send request 0x0F with the length and CRC-32. The image reads the region
   back, and refuses the reload with status 7 if its CRC-32 differs. Otherwise
   it writes an entry with the trial flag, length and CRC-32, answers, and
   holds watchdog_out still.
4. The supervisor reconfigures the device. From the primary image this loads
   the golden image, which sees the trial flag, clears it, and reloads at once
   into the new primary image. From the golden image the primary image is
   loaded directly.
5. Confirm the new image with request 0x0D within 30 minutes of its
   configuration. The image writes an entry with the confirmed flag.

Because every configuration clears the trial flag, a new image that hangs or
is not confirmed returns to the golden image and stays there, and the host
can program the region again.

A primary image that configures without the confirmed flag runs a
confirmation window of 30 minutes, shown by BOOT_STATUS bit 2 and
CONFIRM_SECONDS. Request 0x0D is accepted once, inside the window, and any
other confirm is answered with status 8. The first erase ends the window
without holding the watchdog, because the region no longer holds the image
that the window was testing.

Automatic start of the primary image
------------------------------------

When the golden image configures and the boot record holds a confirmed primary
image, it checks the region's CRC-32 over the recorded length. If it matches,
the golden image reloads into the primary image after a hold-off of 30 s, by
holding watchdog_out still and dropping every request as after request 0x0F.
BOOT_STATUS bit 3 shows the waiting reload. Epoch queries and read-only
requests (register read 0x01, capture read 0x08, flash read 0x0B and flash
check 0x0C) leave it waiting, so you can read BOOT_STATUS without stopping the
reload. Every other request during the hold-off cancels the automatic reload,
so that you can keep a station in the golden image for maintenance. A write to
a counter such as RB_TIMEOUTS (0x8008) is a harmless way to do this. A
confirmed primary image that keeps hanging therefore alternates with the
golden image, and each visit to the golden image offers 30 s in which the host
can stop it.

Watchdog and board supervisor
-----------------------------

Each image toggles watchdog_out every 100 ms through the heartbeat of its
control path (see :doc:`control_protocol`). The heartbeat does not need the
network, so a network outage never stops a healthy image. The image holds
watchdog_out still after answering a reload request, when a new primary image
is not confirmed within 30 minutes, and when its control path hangs.

The supervisor is a board function, not part of this design. The figures in
this table are assumed and must be confirmed against the board.

=====================================  ==================  =========
Supervisor property                    Value               Status
=====================================  ==================  =========
time without an edge before a pulse    2 s                 assumed
PROGRAMN pulse width                   at least 1 us       assumed
first timeout after a pulse            long enough to      assumed
                                       cover
                                       configuration
=====================================  ==================  =========

A check or a reload reads up to 4 MB, which takes 1.07 s, and a block erase
with its boot record entry takes up to 2.41 s at the part's maximum times.
While a flash request runs, the control port answers the heartbeat without the
epoch query (:doc:`control_protocol`, Flash requests), so the watchdog keeps
toggling through the longest of them. A configuration reads the board identity
(about 7 us) and the boot record (at most 8 KB, 2.1 ms) and writes one entry
before the first heartbeat, which takes about 3 ms with the typical program
time, and about 50 ms in the one configuration in 128 that erases a sector
first. The golden image also checks a confirmed primary image before its first
heartbeat.

A reload therefore takes up to 2 s plus the configuration time. The build must
check the bitstream options that set the next boot addresses, and the
testbench must cover the heartbeat and each case in which it is held. The
system testbench models the supervisor as this table states it, with its
times scaled (see Testing the image switching).

Building the images
-------------------

The golden image is built from ``rtl/golden/golden_top.sv`` with ``make
golden``, which runs ``flow/golden.sh``. The script checks the golden ports
against the board's pin plan (``flow/golden_pins.py``), synthesizes the
sources of ``flow/golden_sources.f`` with yosys, places and routes seeds 1 to 4
with nextpnr on the LFE5U-85F (CABGA756, speed grade 8) and the board's LPF,
and tabulates every clock and the hold result with ``flow/pnr_summary.py``.
It fails unless seed 1 and at least one other seed meet every clock with no
hold violation. It then packs seed 1 with ``ecppack --bootaddr 0x400000
--compress`` and checks the packed options. The results are in
``build/golden``, with the bitstream in ``golden_top.bit``.

The golden top level uses the board's pin names, so the same LPF applies.
Its ports and the pins that it leaves alone are listed below.

=========================  ==========================================================
Pins                       Use in the golden image
=========================  ==========================================================
osc_clk                    oscillator PLL, sys_clk and the RGMII transmit clock at
                           125 MHz, as in the primary image
rgmii_*, mdc, mdio,        Ethernet control port with the flash programmer, the
phy_reset_n                boot record and the heartbeat
flash_cs_n, flash_mosi,    configuration flash, with the clock through USRMCLK
flash_miso
watchdog_out               heartbeat of the control path
led[3:0]                   0 follows watchdog_out, 1 shows the PHY out of reset, 2 and
                           3 are dark (LED 2 lit marks the primary image)
sdram_cs_n, sdram_cke,     driven high, low and low, so the SDRAM stays deselected
sdram_clk                  and powered down
ref_clk, rx*, tx*,         not connected, so the device leaves them as unused I/O
trigger_in, other SDRAM
=========================  ==========================================================

The oscillator PLL and the sys_clk reset are the module of the primary image
(``rtl/top/sys_clocks.sv``), built without the SDRAM clock output, so both
images set the PLL alike. The golden image has no station reference, links,
lanes, capture unit or SDRAM controller. Its control port answers requests for
its own registers (0x8000 to 0x800F and 0x8020 to 0x802F) as the primary image
does. A register access outside these two blocks, and requests 0x03 to 0x08,
are refused with status 4 (unmapped), and request 0x0E acts on the sys_clk
domain only.

The flash image is built with ``make flash-image`` from the golden bitstream
and the primary bitstream of ``make pnr`` (seed 1). ``flow/flash_image.py``
reads the header of each bitstream, checks the LFE5U-85F IDCODE, that
multi-boot is enabled in control register 0, and the next boot address that
ecpunpack reports (0x400000 for the golden image, 0 for the primary image).
It then lays out the 16 MB image at the offsets of the flash layout, reads the
written file back and checks every region, including that each one is erased
beyond its content. You can check one bitstream alone with ``--check-boot
FILE ADDRESS``.

Give the board's addresses for the identity sector with ``--mac`` and
``--ip``, which default to those of the control port's parameters
(02:42:56:00:00:01 and 192.168.10.2). The script refuses a group MAC address,
on which the board could not be reached. With ``--blank-identity`` the sector
stays erased, and the board answers on the addresses of its build.

The boot record gets one entry with epoch 0 and entry number 0. By default it
marks the primary image confirmed with its length and CRC-32, so the first
power-up of the board starts the primary image after the golden image's
hold-off. With ``--unconfirmed`` the entry is clear and the board stays in
the golden image until a host reloads it.

Testing the image switching
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/system/run.sh`` runs the system testbench under Verilator. It holds
the flash model, a model of the board supervisor, and a configuration model
that loads the image named as next boot address (address 0 at power-up) and
falls back to address 0 when the image does not configure. Each configuration
starts a fresh instance of the golden top level or of the primary control path
(the control port built as the primary image with a register bus that answers
every address, in ``tests/system/primary_path.sv``), so every flop starts from
its configuration value. The test images in the flash carry the header that
ecppack writes, followed by a short record that the configuration model reads
in place of the configuration frames: the image kind, its next boot address
and a CRC-32 that stands for the device's frame checks.

The testbench runs one board second in 100 us. The times that it uses are
listed below.

=================================  ===============  ===============
Time                               Board            Testbench
=================================  ===============  ===============
heartbeat                          100 ms           10 us
supervisor timeout                 2 s              200 us
first timeout after a pulse        assumed          1 ms
PROGRAMN pulse                     at least 1 us    1 us
configuration                      assumed          50 us
automatic start hold-off           30 s             3 ms
confirmation window                30 min           1 ms (10 s)
page program, maximum              3 ms             0.3 us
sector erase 4 KB, maximum         400 ms           40 us
block erase 64 KB, maximum         2 s              200 us
=================================  ===============  ===============

The confirmation window is cut to 10 board seconds to keep the run short.
The first timeout after a pulse is 1 ms, because the boot record is read at
the unscaled flash clock. With a few tens of entries in the record, a golden
image that checks a confirmed primary image needs more than 300 us before its
first heartbeat.
The flash model uses the maximum program and erase times only in the erase
cases, and its shorter default times elsewhere.
The flash clock is not scaled, so the test images are kept under 330 bytes,
and a check of one takes about 85 us. The erase cases read back only the first
and last words of each block through request 0x0B, and compare the rest in the
flash model, because a read of the whole region at this clock would take a
second of simulated time.

The testbench runs these cases in one simulation, twice: once with the
device's fallback to address 0, and once without it, where the device stays
unconfigured until the supervisor's next pulse loads address 0.

=============================================  ==================================================
Case                                           What is checked
=============================================  ==================================================
power-up                                       golden image from address 0, confirmed primary
                                               offered (BOOT_STATUS bits 4, 3 and 0), a read
                                               of BOOT_STATUS leaves the reload waiting
golden image, network idle                     no PROGRAMN pulse for 20 supervisor periods
automatic start                                watchdog held after the hold-off, one pulse, the
                                               primary loads from 0x400000 with a new epoch
primary image, network idle                    no pulse for 5 supervisor periods
primary image hangs (its sys_clk stops)        one pulse, the golden image loads from address 0
read, then write during the hold-off           bit 3 still set after the read, cleared by the
                                               write, no reload
signal path register in the golden image       status 4
reload request in the golden image             the confirmed primary loads, and the same request
                                               sent again afterwards gets status 1 and no reload
update with an image that does not configure   trial reload to the golden image, which passes it
                                               on, then the fallback to address 0, and the golden
                                               image stays with the primary unconfirmed
update from the golden image                   status 7 for a wrong CRC-32, then the new primary
                                               loads directly and request 0x0D confirms it
reload request in the primary image            golden image, then the automatic start
trial that is never confirmed                  golden image, primary in its window, watchdog held
                                               when the window ends, back to the golden image
board identities (boards A and B, then a       each image answers on its own address, shows it
blank and a corrupt identity sector), each     in MAC_ADDR_HI, MAC_ADDR_LO and IP_ADDR and in
in the primary and then the golden image       BOOT_STATUS bit 4, and ignores the address it
                                               had before. Blank and corrupt sectors fall back
                                               to the parameters.
update from the golden image whose first       the erase sent again unchanged gets status 2 and
erase entry is cut (the oscillator stops for   as a new request 0, the new primary runs its
10 us as the entry's page program starts)      confirmation window, and after its confirm and a
                                               reload the golden image offers it. The record
                                               never holds an entry number twice, and its
                                               current entry carries the new image.
64 KB block erase at the maximum time, golden  block reads back blank, no PROGRAMN pulse, no
image                                          watchdog gap of 50 us (0.5 s) or more
erase of the whole primary region, 64 blocks   every block reads back blank, no PROGRAMN
at the maximum time                            pulse, no watchdog gap of 50 us or more
=============================================  ==================================================

The flash holds the parameter addresses in a valid identity sector until the
board identity cases. The erase cases run only in the run with the device
fallback, because they take most of its time. Before each erase every block of
the region gets a cleared byte at its start and its end, so an erase that did
not happen cannot read back blank.

The run with a golden image that names address 0 as its next boot address
must fail, and ``run.sh`` counts it as passed only when it does.
