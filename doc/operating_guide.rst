Operating guide
===============

The board takes four station beams on its receive links, channelizes them in
four lanes under the delay model that you load, and sends 28 fine channels
per coarse channel on its four transmit links. You run it from a host on the
gigabit Ethernet port. Through that port you read and write the registers,
load polynomial sets, capture and read back up to two beams, and replace the
primary image in the configuration flash. The golden image, which is written
when the board is built, takes over whenever an update fails, so the station
stays reachable. The rules behind each step are stated in the specification,
and each section names the chapter that holds them.

Sending requests
----------------

Requests are UDP datagrams to port 16982 (0x4256) on the board's IPv4 address.
The board also answers ARP and ICMP echo, so you can ping it. Each request
carries a 16-byte header with magic 0x4256, version 1, the opcode, a sequence
number and the boot epoch that you expect, followed by 32-bit payload words.
All fields are big-endian. The layout, the opcodes, the replay rules and
the host rules are in :doc:`control_protocol`.

Keep one request outstanding. Number each new request one higher than the
last, and send it again unchanged, with the same number, when no response has
arrived after 100 ms, or after 3 s for a flash request. The board answers a
repeated request from its replay record and does not execute it twice. Start
with an epoch query and put the epoch that it returns in each later request.
The UDP checksum may be zero. A nonzero checksum that is wrong makes the board
drop the request without a response and count it in CHECKSUM_DROPPED.

In the tables below, "read A, n" is opcode 0x01 with address A and count n,
and "write A, n, words" is opcode 0x02. Unless a row says otherwise, the
answer must show status 0.

Start-up
--------

Power and configuration
~~~~~~~~~~~~~~~~~~~~~~~

At power-up the device loads the golden image from flash address 0. The image
reads the board identity sector and the boot record, writes a boot record
entry with the boot epoch incremented, and only then answers requests and
toggles watchdog_out. When the boot record holds a confirmed primary image,
the golden image checks that image's CRC-32 and starts it after a hold-off of
30 s. A flash written by ``make flash-image`` marks the primary image
confirmed, so a new board runs its primary image after the hold-off. With
``--unconfirmed`` the board stays in the golden image until you reload it
(see Reload and confirmation). The switch from one image to the other goes
through the board supervisor and is described in :doc:`golden_image`.

Each configuration gives a new boot epoch. You therefore see the epoch change
once when the golden image starts and again when the primary image starts.

Board identity
~~~~~~~~~~~~~~

Both images take their MAC and IPv4 addresses from the board identity sector
of the flash, which is written when the board is built and cannot be written
over Ethernet. When the sector is blank or fails its CRC-32, the image falls
back to the addresses of its build, 02:42:56:00:00:01 and 192.168.10.2 unless
the build sets others. If a board does not answer on the address you expect, try
these. BOOT_STATUS bit 4 tells you which addresses are in use
(:doc:`golden_image`, Board identity).

Finding the board
~~~~~~~~~~~~~~~~~

====  =====================  ===================================================
Step  Request                The answer must show
====  =====================  ===================================================
1     epoch query (0x00)     the boot epoch E, the image (1 primary, 0 golden)
                             and the confirmed flag in bit 0. Use E from here
                             on.
2     read 0x8000, 4         IMAGE_ID bit 0 as the image and bits 31:16 as the
                             image version, BOOT_EPOCH equal to E, BOOT_STATUS
                             and CONFIRM_SECONDS
3     read 0x8020, 3         MAC_ADDR_HI, MAC_ADDR_LO and IP_ADDR, the addresses
                             in use. These reads leave the golden image's
                             automatic start waiting.
====  =====================  ===================================================

================  ==============================================================
BOOT_STATUS bit   Meaning when set
================  ==============================================================
0                 the primary image is confirmed
1                 a trial boot was found at configuration
2                 the confirmation window is running (CONFIRM_SECONDS counts
                  down)
3                 the golden image will start the primary image when its
                  hold-off ends
4                 the addresses come from the identity sector. When clear, the
                  build's fallback addresses are in use.
================  ==============================================================

LEDs and watchdog
~~~~~~~~~~~~~~~~~

Both images toggle watchdog_out every 100 ms, whether or not the network is
connected. The board supervisor reconfigures the device when the toggling
stops (:doc:`golden_image`, Watchdog and board supervisor).

===  ===============================  ===============================
LED  Primary image                    Golden image
===  ===============================  ===============================
0    timebase running                 follows watchdog_out
1    at least one receive link up     PHY out of reset
2    lit                              dark
3    capture frozen                   dark
===  ===============================  ===============================

Links and frame lock
~~~~~~~~~~~~~~~~~~~~

The primary image needs the 100 MHz station reference. The receive links leave
reset shortly after the dsp_clk domain does, and each link then trains its
input delays on live traffic. A full scan takes about 290 us, and frame lock
follows four good frames in a row. When a locked link loses four frames in a
row, it tries its last good delays again before it scans once more
(:doc:`unit_links`, Frame lock and loss). With auto-start set, which is the
reset state, the timebase starts as soon as the first link is up, and LED 0
lights.

Check the signal path with these requests. Here and below, L is the base
address of lane n, 0x1000 + 0x100 n for n = 0 to 3.

====  =====================  ===================================================
Step  Request                The answer must show
====  =====================  ===================================================
1     read 0x0000, 3         ID 0x42565046, VERSION 0x00010001, STATUS bit 0
                             set (timebase running) and bits 7:4 set for each
                             lane whose link is up (lane 3 in bit 7)
2     read L, 3              LANE_STATUS bits 0 to 2 set (link up, clock
                             present, frame lock), bits 3 and 4 clear,
                             LANE_CONTROL bit 0 set (lane enabled) and
                             REQUANT_SHIFT
3     read L + 0x10, 9       the nine lane counters (see Counters). Read twice.
                             FRAMES_GOOD and TX_FRAMES must rise, and
                             CRC_ERRORS, FRAMES_STALE and LOCK_LOSSES must not
4     read 0x0004, 2         BSN_LO and BSN_HI. Reading BSN_LO captures
                             BSN_HI, so read both in one request.
====  =====================  ===================================================

SLOTS_MISSING rises while a link is down and until its lane rejoins at the
next block boundary, and the first blocks after the timebase starts are
flagged as invalid. Both are expected at start-up.

Timebase
--------

The timebase counts the block sequence number (BSN) in coarse samples, and
fine block m holds samples 32m to 32m + 31 (:doc:`data_formats`, Timing). With
auto-start (TB_CONTROL bit 0) the timebase starts ALIGN_LATENCY samples
(reset value 8) behind the first link that locks. Links may then lag that
link by at most ALIGN_LATENCY - 2 samples or lead it by at most
15 - ALIGN_LATENCY samples. A link outside this window shows in FRAMES_STALE
or SLOTS_MISSING (:doc:`specification`, Alignment FIFO). ALIGN_LATENCY acts
only at auto-start.

You can load the timebase yourself, for example to start it without a link.
A host load takes effect at the next slot start and overrides auto-start.

====  =====================  ===================================================
Step  Request                The answer must show
====  =====================  ===================================================
1     write 0x0006, 3,       status 0. The third word goes to TB_CONTROL and
      LOAD_LO, LOAD_HI, 0x3  asks for the load with auto-start left set.
2     read 0x0008, 3         TB_CONTROL bit 1 clear (load taken), and
                             LOAD_COUNT one higher than before
3     read 0x0004, 2         the BSN, counting on from the loaded value
====  =====================  ===================================================

A load acts like a polynomial switch. A pending commit is judged again,
and a load that goes backward cancels it and drops the active set, so you
must commit a new set afterwards. A load can cut short the block in progress,
and you should expect up to eight flagged blocks after it
(:doc:`specification`, Timebase and block sequence number, and Cancel and
timebase loads).

Polynomial sets
---------------

A set holds a quintic delay polynomial (a0 to a5) for each of the four beams
and one validity exponent V. Each coefficient is 40 bits signed, with 32
fractional bits, in coarse samples. The polynomial variable u runs from 0 at
block M0 towards 1 at block M0 + 2**V, so the coefficients describe the delay
over the whole validity of the set (:doc:`data_formats`, Delay model). Keep
every partial sum of the evaluation within the range that
:doc:`specification` (Range and accuracy) gives. The set is sent as 49 words.
For beam 0 to 3 and coefficient a0 to a5 in turn come the low 32 bits and then
the high 8 bits sign-extended, and V comes last. The set checksum is the
CRC-32/BZIP2 of these 49 words in that order (:doc:`data_formats`, Polynomial
set registers and checksum).

POLY_ORDER (read 0x0129, 1) reads 5 on a board that takes these sets. If your
host software was written for release 1.0, see :doc:`specification` (Hosts
written for release 1.0) before you use it with this board.

Writing and committing a set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Give each new set a new identifier, because a commit whose identifier is
already pending or active changes nothing.

====  =====================  ===================================================
Step  Request                The answer must show
====  =====================  ===================================================
1     read 0x0004, 2         the BSN. The block being prepared is
                             e = BSN >> 5, modulo 2**32.
2     shadow set write       result byte 0 and the engine state (ENGINE_STATUS,
      (0x03), the 49 words   PENDING_ID, ACTIVE_ID). Result byte 3 means that a
                             commit is pending and nothing was written. Status
                             3 means that the payload was not exactly 49 words.
3     commit (0x04), set     result byte 1, ENGINE_STATUS bit 0 set and
      identifier, M0,        PENDING_ID equal to the identifier
      checksum
4     read 0x0125, 4         once block M0 has started, ENGINE_STATUS bit 0
                             clear, bit 1 set and bits 11:8 equal to 5,
                             ACTIVE_ID equal to the identifier, PENDING_ID 0 and
                             ACTIVE_BLOCK equal to M0
====  =====================  ===================================================

The set takes effect at block M0 for all 384 streams at once, and block M0
takes the absolute fringe phase. The shadow buffer keeps the committed set
after the swap, so you must send all 49 words before the next commit. Take your
view of the pending and active sets from the engine state in each answer,
because a pending set takes effect without any message.

You can also write the shadow buffer with register writes in place of step 2.
The coefficients a0 to a3 of every beam lie together from 0x0100, and a4 and
a5 from 0x0140, so three writes carry the set.

====  =====================  ===================================================
Step  Request                The answer must show
====  =====================  ===================================================
1     read 0x0125, 1         ENGINE_STATUS bit 0 clear, so no commit is
                             pending and the writes will be taken
2     write 0x0100, 32,      status 0. The words are words 12 b to 12 b + 7 of
      words                  the set for b = 0 to 3 (a0 to a3 of each beam).
3     write 0x0140, 16,      status 0. The words are words 12 b + 8 to
      words                  12 b + 11 of the set for b = 0 to 3 (a4 and a5 of
                             each beam).
4     write 0x0120, 1, V     status 0
====  =====================  ===================================================

The checksum of the commit is still taken over the 49 words in set order, not
in address order.

The late-set rule
~~~~~~~~~~~~~~~~~

M0 must be later than the block being prepared when the engine decides the
commit. A commit for block e + 1 must therefore reach the engine slightly
before epoch e + 1 starts, by the late boundary in :doc:`specification`
(Commit results), and your request also needs its round trip, so leave a
margin. One block lasts 35.84 us. A commit made before the timebase has ever
run is late too. A commit that is too late gets result 2 and is counted in
LATE_COUNT. Nothing changes, and you send the commit again with a later M0. A
forward timebase load refuses a pending commit in the same way when its M0 is
not later than the block that the load reaches (:doc:`specification`, Commit
results).

To replace a pending set, send a cancel (0x05). The answer shows result 6,
and the shadow buffer can be written again. Commit the next set well before
block M0 + 2**V. From that block on, the beam's frames carry the expired flag
with their valid flags cleared, and EXPIRED_COUNT of the beam rises.

Engine results
~~~~~~~~~~~~~~

The result byte of opcodes 0x03 to 0x05 is ENGINE_STATUS bits 11:8.

======  ===========================================  ==============================
Result  Meaning                                      What you do
======  ===========================================  ==============================
0       nothing done, for example a cancel with      nothing
        nothing pending
1       commit accepted, set pending                 wait for block M0
2       commit late, refused                         commit again with a later M0
3       refused, another set is pending              wait for the swap, or cancel
4       wrong checksum, refused                      recompute the checksum, send
                                                     all 49 words again
5       the pending set took effect                  nothing
6       pending commit cancelled                     write and commit the next set
7       this identifier is already pending           nothing, the earlier commit
                                                     stands
8       this identifier is already active            nothing
======  ===========================================  ==============================

Channels, gains and requantizer
-------------------------------

Each lane needs the sky channel numbers of its 48 coarse channel slots,
because the fringe phase depends on them. A dsp_clk reset sets all entries to
0, so you must write the tables after power-up and after each dsp_clk reset,
which a loss of the station reference also causes. The passband gains are
common to all lanes, and their reset values are the default table for the
assumed coarse filter (:doc:`filter_design`). A station whose coarse filter
differs writes its own table. Each gain is unsigned with 16 fractional bits,
so a gain of one is written as 0x10000. The requantizer shift S of each lane
scales the rotated samples down by 2**S before they are rounded to 8 bits.

====  =====================  ===================================================
Step  Request                The answer must show
====  =====================  ===================================================
1     write L + 0x40, 48,    status 0. Words are the sky channel numbers c (0 to
      channels               511) of slots 0 to 47 of lane n.
2     write 0x0200, 28,      status 0. Words are g_k for k = -14 to 13.
      gains
3     write L + 0x02, 1, S   status 0. S is 0 to 15, and the reset value is 4.
4     read back each table   the values written
====  =====================  ===================================================

A channel table write takes effect from the next block computed, and each
stream of the lane then takes the absolute fringe phase. Gains and shifts take
effect at a block start, so each block uses one table and one shift. The
cycle-level rule for a write close to a block start is in :doc:`interface`
(Requests that meet).

Watch SATURATIONS of each lane. A rising count means that the shift is too
small for the signal level, and frames with a clamped sample carry flag 69. A
larger S lowers the level and the saturation rate, and a smaller S keeps more
of the low bits.

Capture
-------

The capture unit records the transmit frames of one or two lanes into a
circular buffer of 48,770 records in the SDRAM, which holds 0.874 s of two
beams. A trigger freezes the buffer after a programmable number of further
frames, and you then read it back over Ethernet. The record format is in
:doc:`data_formats` (Capture record), and the capture sequence in
:doc:`unit_capture`.

====  =====================  ===================================================
Step  Request                The answer must show
====  =====================  ===================================================
1     read 0x8013, 1         CAPTURE_STATUS bit 4 set (SDRAM ready). An arm
                             before that is ignored.
2     write 0x8011, 2,       status 0. The lane mask may have at most two bits
      lanes, post            set, else status 4. CAPTURE_POST is the number of
                             frames written after the trigger (reset 2**20).
3     write 0x8010, 1, 0x4   status 0. Only if trigger_in is to be used.
4     capture arm (0x06)     CAPTURE_STATUS with bit 0 set (armed). Writing
                             starts at the next block boundary.
5     trigger_in rising, or  CAPTURE_STATUS bit 1 set (triggered)
      capture trigger
      (0x07)
6     read 0x8013, 3         CAPTURE_STATUS bit 2 set (frozen), then
                             CAPTURE_TRIGGER and CAPTURE_END
7     capture read (0x08),   status 0 and 32 payload words per line, each
      line 43 r, count 1     64-bit word high half first. Status 6 means the
      to 8                   buffer is not frozen.
====  =====================  ===================================================

trigger_in must stay high for at least 24 ns. A trigger is ignored unless the
capture is armed and not yet triggered. Record r is lines 43 r to 43 r + 42,
so a whole record takes six reads. Word 0 of a record holds 0x5A3C in bits
15:0, the frame count in bits 21:16 and the block number in bits 63:32.

CAPTURE_TRIGGER holds the record with the first frame of the block in which
the trigger arrived. When CAPTURE_STATUS bit 3 (wrapped) is clear, the oldest
record is record 0. When it is set, the oldest is record CAPTURE_END. The
newest is record CAPTURE_END - 1 in both cases. You can read a frozen buffer
in any order and as often as you need. Arming again discards it, and so does a
sys_clk reset, so read what you need first. CAPTURE_DROPS counts frames that
the SDRAM could not take, which leaves records with fewer frames.

Updating the primary image
--------------------------

The primary region is the 4 MB at flash offset 0x400000, and the flash
offsets of requests 0x09 and 0x0A count from its start. The image must be
packed with next boot address 0, as ``make pnr`` does, and you can check a
bitstream with ``python3 flow/flash_image.py --check-boot FILE 0``. The
update sequence and the boot record are described in :doc:`golden_image`
(Updating the primary image), and the flash requests in
:doc:`control_protocol` (Flash requests). In the table, N is the length of the
bitstream file in bytes.

Flash requests are answered when the flash operation has ended, which can take
2.41 s for an erase at the part's assumed maximum times. Wait at least 3 s
before you send one again. The watchdog keeps toggling meanwhile.

====  =====================  ===================================================
Step  Request                The answer must show
====  =====================  ===================================================
1     flash erase (0x09),    status 0 for each 64 KB block that the image needs.
      offset 0x10000 i       The first erase clears the confirmed and trial
                             flags, so from then on the golden image does not
                             start the primary image by itself.
2     flash program (0x0A),  status 0 for each 256-byte page, with the first
      offset 0x100 j, 64     byte of the page in bits 31:24 of the first word.
      words                  Pad the last page with 0xFF, which leaves the
                             bytes erased.
3     flash check (0x0C),    a CRC-32 equal to that of the file
      offset 0, length N
4     reload (0x0F),         status 0, or status 7 when the region does not
      length N, CRC-32       match the CRC-32
5     epoch query (0x00),    no answer until the device has reconfigured, then
      repeated               a new epoch with image 1 and confirmed clear
6     read 0x8002, 2         BOOT_STATUS bit 2 set (window running) and
                             CONFIRM_SECONDS
7     confirm image (0x0D),  status 0, and BOOT_STATUS bit 0 set afterwards.
      0x434F4E46             Status 8 means that no window runs.
====  =====================  ===================================================

The CRC-32 of steps 3 and 4 is that of Ethernet and zlib (:doc:`golden_image`,
Boot record), not the CRC-32/BZIP2 of the set checksum. An erase or program
outside the region, or at an offset that is not aligned, is refused with
status 4, and so is a check or reload longer than 4 MB.

Reload and confirmation
~~~~~~~~~~~~~~~~~~~~~~~

After answering the reload, the image drops all requests, epoch queries too,
and holds watchdog_out still, so the supervisor reconfigures the device. From
the primary image the device first loads the golden image, which finds the
trial flag, clears it and reloads at once into the new primary image. From the
golden image the new primary image loads directly. In both cases keep polling
with epoch queries until the answer shows image 1. An answer that shows image
0 with a new epoch means that the new image did not configure, and the board
stays in the golden image.

Check the new image with the start-up steps, and then confirm it with request
0x0D within 30 minutes of its configuration. An image that hangs or is not
confirmed in time returns the board to the golden image, which stays there
because the trial flag is cleared. You can then program the region again.

Staying in the golden image
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reload (0x0F) with length 0 in the primary image returns to the golden
image without a check. In the golden image, the same request starts the
confirmed primary image, or answers status 7 when there is none or the region
no longer matches it.

When the golden image starts with a confirmed primary image in the flash, it
waits 30 s before it starts that image, and BOOT_STATUS bit 3 is set
meanwhile. Epoch queries and read-only requests (0x01, 0x08, 0x0B and 0x0C)
leave the start waiting. Any other request cancels it and keeps the board in
the golden image, for example a write to RB_TIMEOUTS (write 0x8008, 1, 0).

Register requests in the golden image reach only 0x8000 to 0x800F and 0x8020
to 0x802F. Other addresses and requests 0x03 to 0x08 are refused with status
4, and request 0x0E acts on sys_clk alone.

Status codes
------------

======  ======================================  ====================================
Status  Meaning                                 What you do
======  ======================================  ====================================
0       executed, or answered from the replay   continue
        record
1       the expected epoch differs, nothing     take the new epoch from the answer,
        executed                                read the board's state, and send the
                                                step again as a new request
2       outcome unknown, a sys_clk reset ended  send the request again as a new
        the request                             request
3       malformed request, nothing executed     correct the header, opcode, length
                                                or count
4       address refused                         correct the register address, flash
                                                offset, lane mask or line index. In
                                                the golden image, see Staying in
                                                the golden image.
5       dsp_clk domain in reset or not          check the station reference. A
        responding                              write was not performed and can be
                                                sent again as a new request.
6       capture not frozen, nothing read        wait for CAPTURE_STATUS bit 2, or
                                                arm and trigger first
7       reload refused, the region does not     check the length and CRC-32, or
        match the CRC-32                        program the region again
8       confirm refused, no confirmation        check BOOT_STATUS. The image is
        window running                          already confirmed, or its window
                                                has ended.
======  ======================================  ====================================

Counters
--------

The counters are 32 bits wide, stop at 0xFFFFFFFF and are cleared by a write
of any value. Compare two reads to see a rise. The lane counters are at
L + 0x10 to L + 0x18, in the order of the table.

==================  =======  ======================================  ====================================
Counter             Address  A rising value tells you                What you do
==================  =======  ======================================  ====================================
FRAMES_GOOD         L        good frames arrive, one per coarse      nothing. A stop means that the link
                    + 0x10   sample (1.12 us) while locked           is down.
CRC_ERRORS          L        frames fail their CRC, and their slots  if it keeps rising, retrain the link
                    + 0x11   are flagged                             with a soft reset of its rx_clk
                                                                     domain (mask bit 2 + n)
SLOTS_MISSING       L        slots written as invalid, for any       expected at start-up and after a
                    + 0x12   cause                                   loss. Otherwise check LANE_STATUS,
                                                                     LANE_CONTROL and the other counters.
FRAMES_STALE        L        frames arrive after their slot          place the timebase further behind
                    + 0x13                                           the links (Timebase)
SATURATIONS         L        output samples clamped                  raise REQUANT_SHIFT
                    + 0x14
LOCK_LOSSES         L        the link lost its clock or frame lock   check the source and cable. The
                    + 0x15                                           link retrains and rejoins by itself.
REJOINS             L        the lane rejoined at a block boundary   nothing
                    + 0x16
TX_FRAMES           L        frames handed to the transmit link, 48  nothing. A stop means the lane is
                    + 0x17   per block                               not running.
TX_OVERFLOWS        L        frames dropped because the transmit     check for a tx_clk reset
                    + 0x18   buffer had no free slot
LATE_COUNT          0x0130   commits refused as late                 commit with a later M0
WRITE_REFUSED       0x0131   shadow writes refused while a set is    wait for the swap, or cancel
                             pending
COMMIT_REFUSED      0x0132   commits refused while a set is pending  wait for the swap, or cancel
CRC_REFUSED         0x0133   commits refused for a wrong checksum    recompute the checksum and send all
                                                                     49 words again
CANCEL_COUNT        0x0134   pending commits cancelled, by request   after a backward load, commit a new
                             or by a backward timebase load          set
CLAMP_COUNT[b]      0x0138   blocks of beam b whose delay lies       correct the polynomial. The frames
                    + b      outside 0 to 31 samples                 carry flag 66 and are not valid.
EXPIRED_COUNT[b]    0x013C   blocks of beam b past the validity of   commit sets sooner, or use a larger V
                    + b      its set
RB_TIMEOUTS         0x8008   register accesses ended with status 5   check the station reference
RB_LATE_ACKS        0x8009   accesses closed after their status 5    nothing, the access left no effect
REQUESTS            0x800A   requests executed                       nothing
REPLAYS             0x800B   requests answered from the replay       if it rises fast, lengthen your
                             record                                  timeout (3 s for flash requests)
EPOCH_REFUSED       0x800C   requests refused with status 1          read the board's state again
STALE_DROPPED       0x800D   old duplicates dropped                  nothing
MALFORMED           0x800E   requests answered with status 3         correct the host software
HEARTBEATS          0x800F   heartbeats, one per 100 ms              nothing. A stop means that the
                                                                     control path has hung.
CAPTURE_DROPS       0x8016   captured frames dropped                 capture again
RX_FRAMES           0x8023   Ethernet frames received                nothing
RX_ERRORS           0x8024   frames with a bad FCS or a receive      check the cable and the PHY
                             error
TX_FRAMES           0x8025   Ethernet frames sent                    nothing
CHECKSUM_DROPPED    0x8026   requests dropped for a wrong UDP        check the host's checksum, or send
                             checksum                                zero
==================  =======  ======================================  ====================================

Recovery
--------

When the station reference stops, the dsp_clk and transmit domains stay in
reset until it returns. Register requests to the dsp_clk bus then end with
status 5 after 131 us, and the sys_clk registers, capture readback and flash
stay available (:doc:`control_protocol`, Register access and the station
reference). When the reference returns, the dsp_clk registers hold their reset
values. The timebase starts again by auto-start, no beam has a set, the
channel tables read 0 and the gains and shifts are back at their defaults
(:doc:`clocks_and_resets`, What each reset does). Write the channel tables,
gains and shifts again, and commit a new set.

You can reset one clock domain with request 0x0E and a domain mask, which is
answered before it acts. Bit 0 resets sys_clk, bit 1 dsp_clk, bits 2 to 5
receive links 0 to 3 and bit 6 the transmit domain. A soft reset of a receive
link clears its saved delays and makes it scan again. The outcome of each
reset is in :doc:`clocks_and_resets`.

A new boot epoch in an answer (status 1) means that the device has been
configured again, by a reload, by the supervisor or at power-up. All engine
and lane state is then lost. Send an epoch query and read BOOT_STATUS to see
which image runs, and set the board up again from the start.
