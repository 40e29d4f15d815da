Control protocol
================

The host controls the board with UDP requests over the gigabit Ethernet port.
Every request gets exactly one response, sent to the request's source address
and port. The board executes requests one at a time, in the order received,
and keeps the response of the last executed request in a replay record, so a
request that the host sends again is answered from the record and not executed
a second time. The rules below were checked in the control message model
(:doc:`protocol_models`).

The board answers ARP and ICMP echo, and takes control requests on UDP port
16982 (0x4256). Its MAC and IPv4 addresses are read from the board identity
sector of the flash at configuration, and the build's fallback addresses are
used when that sector is blank or fails its CRC-32 (:doc:`golden_image`). The
board drops every frame until the read has finished, which takes a few
microseconds after configuration and a few cycles after a sys_clk reset.

Message layout
--------------

Every field is big-endian. A message is a 16-byte header followed by a
payload of 32-bit words. A request whose magic, version, opcode or length is
wrong is answered with status 3 and is not executed.

A request header has these fields.

========  =====  ========================================================
Bytes     Width  Field
========  =====  ========================================================
0 to 1    16     magic, 0x4256
2         8      version, 1
3         8      opcode
4 to 7    32     sequence number
8 to 11   32     expected boot epoch (ignored for the epoch query)
12 to 13  16     payload length in words
14 to 15  16     reserved, zero
========  =====  ========================================================

A response header has these fields.

========  =====  ========================================================
Bytes     Width  Field
========  =====  ========================================================
0 to 1    16     magic, 0x4256
2         8      version, 1
3         8      opcode of the request with bit 7 set
4 to 7    32     sequence number of the request
8 to 11   32     current boot epoch
12        8      status
13        8      engine result (ENGINE_STATUS bits 11:8) for opcodes 0x03
                 to 0x05, else zero
14 to 15  16     payload length in words
========  =====  ========================================================

The largest payload is 256 words, so every message fits in one 1500-byte
Ethernet frame.

UDP checksum
------------

The board checks the UDP checksum of a request when the checksum field is not
zero. A request that fails the check is dropped without a response, as the
network might drop it, and counted in CHECKSUM_DROPPED (0x8026). A zero field
means that the sender computed no checksum, and the request is accepted. Every
response carries a computed checksum over the pseudo-header, the UDP header
and the payload, and a sum of zero is sent as 0xFFFF.

Opcodes
-------

=======  =====================  ==========================  ==========================
Opcode   Request                Request payload             Response payload
=======  =====================  ==========================  ==========================
0x00     epoch query            none                        boot epoch, image (0
                                                            golden, 1 primary),
                                                            confirmed (bit 0)
0x01     register read          address, count (1 to 254)   count words
0x02     register write         address, count, then count  none
                                words
0x03     shadow set write       49 words in checksum order  engine state
0x04     commit                 set identifier, block M0,   engine state
                                checksum
0x05     cancel                 none                        engine state
0x06     capture arm            none                        CAPTURE_STATUS
0x07     capture trigger        none                        CAPTURE_STATUS
0x08     capture read           line index, count (1 to 8)  16 words per line
0x09     flash erase            offset of a 64 KB block     none
0x0A     flash program          offset of a 256-byte page,  none
                                64 words
0x0B     flash read             offset, count (1 to 254)    count words
0x0C     flash check            offset, length in bytes     CRC-32 of the range
0x0D     confirm image          0x434F4E46                  none
0x0E     soft reset             domain mask                 none
0x0F     reload                 length in bytes, CRC-32 of  none
                                the primary image
=======  =====================  ==========================  ==========================

A capture read returns count lines of 16 64-bit words from line index i on,
each word as two payload words with the high half first. Capture record r is
lines 43 r to 43 r + 42 (:doc:`data_formats`).

The engine state is three words: ENGINE_STATUS, PENDING_ID and ACTIVE_ID, read
after the command. A shadow set write carries exactly the 49 words of the set
in checksum order (:doc:`data_formats`, Polynomial set registers and
checksum). One with any other payload length is malformed. It is answered with
status 3, counted in MALFORMED, and changes nothing. For a shadow set write
the result byte is 3 when the write was refused because a commit is pending,
else 0. Register addresses are those of :doc:`microarchitecture` and
:doc:`interface`. Flash offsets are relative to the start of the primary
region, and an erase or program outside it is refused with status 4. An erase
offset must be a multiple of 64 KB and a program offset a multiple of 256,
else the request is refused with status 4 too. Reads and checks may address
the whole flash, the address wrapping at 16 MB (the boot record is at offset
0xBFE000), but an offset of 16 MB or more is refused with status 4. A check or
a reload longer than 4 MB is refused with status 4. The program payload is the
256 bytes of the page in flash order, the first byte in bits 31:24 of the
first data word. A confirm whose word is not 0x434F4E46 is malformed. The
domain mask of a soft reset uses the bit order of SOFT_RESET in
:doc:`interface`.

Status codes
------------

======  ===========================================================================
Status  Meaning
======  ===========================================================================
0       executed (or answered from the replay record)
1       expected epoch differs from the current one, nothing executed
2       outcome unknown: a sys_clk reset ended the access before it completed
3       malformed request, nothing executed
4       address refused (unmapped register, flash outside the primary region)
5       dsp_clk domain in reset or not responding, see below
6       capture not frozen, nothing read
7       reload refused, the primary region does not match the given CRC
8       confirm refused, no confirmation window is running
======  ===========================================================================

Sequence numbers and the replay record
--------------------------------------

The host keeps one request outstanding. It numbers each new request one
higher than the last (modulo 2**32) and repeats the number, with the same
bytes, when it sends a request again after a timeout. The record holds the
sequence number of the last executed request, whether that request has
completed, its response, and for a reset or reload whether the action has been
carried out. When a request arrives, the board applies these rules in order.

1. An epoch query is answered at once. It is neither checked nor recorded.
2. A request whose expected epoch differs from the current boot epoch is
   answered with status 1 and the current epoch, and nothing else happens.
3. A request with the recorded sequence number is answered from the record.
   If the recorded request had not completed when a sys_clk reset struck, the
   answer is status 2.
4. A request whose number is earlier than the recorded one (as a 32-bit serial
   number) is an old duplicate and is dropped without a response.
5. Any other request is executed and becomes the record.

The record is held in sys_clk logic that is cleared only by configuration. A
sys_clk reset, whether from a soft reset request or from the local PLL,
leaves it intact. Because the record is written when the request is executed,
a response lost to a reset is sent again from the record. Reads (opcodes 0x01,
0x08, 0x0B, 0x0C) change nothing, so a repeated read is executed again and its
fresh data are returned.

After status 2 the host sends the request again under a new sequence number.
This is harmless for every opcode that can return status 2. A shadow write
writes the same words, a commit of the same set identifier returns result 7 or
8 and changes nothing, and a cancel that finds nothing pending returns result
0 with the engine state. A commit that was refused as late is refused and
counted again.

Boot epoch
----------

The boot epoch is a 32-bit number that changes at every configuration of the
device. Both images increment it in the boot record in flash and read it back
before they answer their first request (see :doc:`golden_image`), so two
configurations never share an epoch even when a reload interrupts the update.

Every request except the epoch query carries the epoch that the host expects.
The replay record does not survive a configuration, and without the epoch a
request sent before a reload and delivered after it would be executed by the
new image. With the check, a retransmitted reload from before the boot, or any
other old request, is refused with status 1 and the host learns the new epoch
from the response. All engine state is lost at a configuration, so after
status 1 the host reads the board's state before it continues.

Engine commands
---------------

A commit request writes SET_ID, COMMIT_BLOCK and COMMIT_CRC and then COMMAND =
1, and a cancel writes COMMAND = 2. The engine judges a commit in this order:
the same identifier already pending (result 7), the same identifier already
active (8), another set pending (3), wrong checksum (4), block not later than
the block being prepared (2), else accepted (1). Results 7 and 8 change
nothing, which makes a commit idempotent by set identifier. The host must
therefore give every new set its own identifier.

Every response to a shadow write, commit or cancel carries the engine state
read after the command. The host must take its view of the pending and active
sets from these words and not deduce it from result codes, because a pending
set takes effect at its block without any message. For example, a commit of
set B that follows the silent switch to set A reports A as active.

Resets and reloads
------------------

A soft reset or reload request is answered before it acts. The board stores
the response in the record, marks it completed, and starts the action when the
response has left the MAC. If a sys_clk reset drops the response before it is
sent, the host's retransmission is answered from the record and starts the
action, which the record marks as carried out, so it happens exactly once.

After answering a reload, the image drops every request (epoch queries too)
until the device reconfigures, and the host polls with epoch queries until the
epoch changes.

A reload with a nonzero length starts a trial of a new primary image. The
image reads the primary region back over that length and refuses the reload
with status 7 if the CRC-32 differs from the request. A reload with length
zero in the primary image returns to the golden image without a check. In the
golden image it starts the confirmed primary image, using the length and
CRC-32 in the boot record, and is refused with status 7 when there is no
confirmed image or the region no longer matches. :doc:`golden_image` gives
the whole update sequence.

Flash requests
--------------

A flash request (opcodes 0x09 to 0x0D and 0x0F) is answered when its flash
operation has ended, so a read or check always sees a finished erase or
program. The board takes no other request in the meantime. The times below
follow from the part's maximum program and erase times, which are assumed
(:doc:`golden_image`), and from the 31.25 MHz flash clock. An erase, confirm
or reload may first write a boot record entry, which takes up to 0.4 s when
the record sector must be erased first.

=======  =====================================  ==============
Opcode   Longest operation                      Longest time
=======  =====================================  ==============
0x09     boot record entry and block erase      2.41 s
0x0A     page program                           3 ms
0x0B     254 four-byte reads                    1 ms
0x0C     read of 4 MB                           1.07 s
0x0D     boot record entry                      0.41 s
0x0F     read of 4 MB and boot record entry     1.48 s
=======  =====================================  ==============

You should therefore wait at least 3 s for the response to a flash request
before you send it again. A copy sent sooner waits in the frame slot that the
running request leaves free, and further copies are dropped. After the first
response the copies are answered from the replay record, or executed again if
they are reads or checks.

The heartbeat does not wait for the flash. While the engine waits for a flash
operation, it answers each heartbeat itself, without running the epoch query,
so watchdog_out keeps toggling through an erase at the part's maximum time. It
answers at most FLASH_HEARTBEATS heartbeats (default 50, that is 5 s) during
one flash operation, about twice the longest operation. A flash operation that
runs longer is taken as a hang, the watchdog stops, and the board supervisor
reloads the device 2 s later. If the operation ends before the supervisor
acts, the request is answered and the heartbeat toggles again.

Register access and the station reference
-----------------------------------------

Register requests cross from sys_clk to the dsp_clk register bus. If the
station reference stops, or the dsp_clk domain is held in reset, the dsp_clk
side cannot answer, and the access ends with status 5 after 2**14 sys_clk
cycles (131 us) or at the start of the reset. What such an access leaves
behind, and the one case in which an access waits longer than the timeout,
are given in :doc:`interface` (register access against dsp_clk reset and
against a stopped dsp_clk). In short, a register write answered with status 5
has not been performed and will not be, so the host may send it again as a
new request. Other requests, including capture, flash, reset and reload
requests, do not need dsp_clk and are served normally.

Watchdog
--------

A heartbeat generator in the sys_clk domain builds an epoch query every
100 ms and injects it into the receive path behind the RGMII receive FIFO. The
query passes the frame parser, the UDP check and the request engine like a
host request. Its response is taken out of the transmit path before the MAC
sends it, and each response toggles watchdog_out. The watchdog therefore keeps
toggling while the image's control path works, whether or not the network is
connected, and stops when the control path hangs. During a flash request the
heartbeat is answered without the query, as described under Flash requests.
The first heartbeat after a configuration waits until the boot record has been
read and updated.

The image also holds watchdog_out still on purpose in two cases: after
answering a reload request, and when a newly loaded primary image has not been
confirmed (opcode 0x0D) within 30 minutes of its configuration. Confirmation
is the only step that needs the host, and it is needed once per new primary
image. The board supervisor's response is described in :doc:`golden_image`.

Host rules
----------

A host that follows these rules keeps a correct view of the board.

- Query the epoch first, and put the returned epoch in every other request.
- Keep one request outstanding and resend it unchanged after a timeout
  (100 ms is suitable, 3 s for a flash request). Ignore responses whose
  sequence number is not that of the outstanding request.
- After status 1, take the new epoch, read the board's state, and send the
  interrupted step again as a new request.
- After status 2, send the request again as a new request.
- After a reload response, poll with epoch queries until the epoch changes.
