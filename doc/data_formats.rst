Data formats and arithmetic
===========================

This chapter fixes every format that crosses a unit boundary and every
fixed-point step of the signal chain. The bit-exact model and the RTL both
implement exactly what is written here, so a change to this chapter is a change
to both.

Conventions
-----------

Integers are two's complement unless a field is called unsigned. A complex
value is a pair of integers (re, im). Two rounding operations are used.

=====================  ==========================================================
Name                   Definition
=====================  ==========================================================
``rnd(x, s)``          ``(x + 2**(s-1)) >> s`` with an arithmetic shift, so halves round up (s > 0)
``rnd_away(x, s)``     ``sign(x) * ((abs(x) + 2**(s-1)) >> s)``, halves round away from zero; ``x`` for s = 0
``sat(x, n)``          clamp x to ``[-(2**(n-1) - 1), 2**(n-1) - 1]``, a symmetric n-bit range
``floor_shr(x, s)``    ``x >> s`` with an arithmetic shift
=====================  ==========================================================

A bit sequence is sent most significant bit first. A field of a frame is
written as ``[first:last]`` frame bit positions, counted from 0 at the first
bit of the frame.

CRC-32
~~~~~~

Two CRC-32 variants are used. Both have polynomial 0x04C11DB7, initial value
0xFFFFFFFF and a final XOR of 0xFFFFFFFF, and they differ only in bit order.

============  ============================================  ===========
Variant       Bit order                                     Check value
============  ============================================  ===========
CRC-32/BZIP2  no reflection. The CRC is computed over a     0xFC891918
              bit sequence in transmission order and sent
              most significant bit first.
Ethernet      input and output reflected, so each byte      0xCBF43926
              enters least significant bit first (the CRC
              of Ethernet and zlib)
============  ============================================  ===========

The check value is the CRC of the ASCII string ``123456789``.

=====================================  ============  ====================================
Use                                    Variant       Placement
=====================================  ============  ====================================
receive link frame                     CRC-32/BZIP2  frame bits 1616 to 1647
transmit link frame                    CRC-32/BZIP2  frame bits 968 to 999
polynomial set checksum (COMMIT_CRC)   CRC-32/BZIP2  written by the host to COMMIT_CRC
Ethernet frame check sequence          Ethernet      the four FCS bytes
flash image check (requests 0x0C and   Ethernet      big-endian where the flash holds
0x0F), boot record entries, board                    it (:doc:`golden_image`)
identity sector
=====================================  ============  ====================================

Timing
------

One coarse sample period is 1.12 us, 112 dsp_clk cycles, 168 rx_clk cycles and
140 tx_clk cycles. A fine block is 32 coarse samples, 3584 dsp_clk cycles and
4480 tx_clk cycles.

The block sequence number (BSN) counts coarse samples. The timebase holds it
as 48 bits. Links carry its low 32 bits. The fine block number is
``m = BSN >> 5``, and fine block m holds coarse samples 32m to 32m + 31.
Registers and transmit frames carry m modulo 2**32, and block numbers are
compared as 32-bit serial numbers: a is later than b when ``(a - b) mod 2**32``
lies in 1 to 2**31 - 1.

The dsp_clk period during which the timebase holds samples 32e to 32e + 31 is
called epoch e. In epoch e the lanes write samples of block e into the history
and compute the output of block e - 1. The delay-model engine prepares the
parameters of block e at the start of epoch e.

Stream and channel order
------------------------

Lane n carries beam n. It has 96 streams, numbered ``s = 2 * ch + pol`` with
coarse channel slot ch = 0 to 47 and polarization pol = 0 (X) or 1 (Y). Each
lane has a table of 48 sky channel numbers c (9 bits, 0 to 511), written by the
host. Coarse channel c is centred at c x 781.25 kHz.

A fine channel is numbered k = -14 to +13. It is FFT bin ``f = k mod 32`` and
is centred k x 27.9018 kHz from the coarse centre. Every stream order below is
stream-major (all points of stream 0, then stream 1) unless it says otherwise.

Receive link frame
------------------

The five data pairs of a link are sampled on both edges of the 150 MHz
forwarded clock, so a link delivers one 10-bit word per rx_clk cycle. Word bits
``[2p+1:2p]`` travel on pair p, bit 2p+1 on the rising edge and bit 2p on the
following falling edge. Frame bit b is word ``b / 10``, word bit
``9 - (b mod 10)``.

A frame is 165 words (1650 bits) and carries one coarse sample of all 96
streams of one beam.

============  ======  =====================================================
Bits          Width   Field
============  ======  =====================================================
0 to 39       40      sync, words 0 and 1 are 0x3FF, words 2 and 3 are 0x000,
                      so every pair sends the 8-bit pattern 0xF0
40 to 71      32      BSN, low 32 bits of the coarse sample index
72 to 79      8       flags, bits 78 and 79 beam number, bit 78 the most
                      significant, bit 72 source invalid, other bits zero
80 to 1615    1536    96 samples in stream order, each re[7:0] then im[7:0]
1616 to 1647  32      CRC-32 over bits 40 to 1615
1648 to 1649  2       zero
============  ======  =====================================================

Between frames the link sends idle words of 0x2AA, so every pair sends 1010.
Frames are sent at the coarse sample rate, one every 1.12 us, so a link whose
forwarded clock runs exactly at 150 MHz sends three idle words between frames.
The transmitter inserts as many idle words as the forwarded clock needs, and a
forwarded clock up to 1% slow still carries every frame.

A frame with the source invalid flag set has its samples written to the history
with their invalid bit set. A frame whose beam number is not its lane's is not
good: it is not stored and is counted in neither FRAMES_GOOD nor CRC_ERRORS.

Transmit link frame
-------------------

The three data pairs of a link are serialized 4:1 from the 125 MHz tx_clk, so
a link sends one 12-bit word per tx_clk cycle. Word bits ``[4p+3:4p]`` travel on
pair p, bit 4p+3 first. Frame bit b is word ``b / 12``, word bit
``11 - (b mod 12)``. The forwarded clock pair sends 1010 in every word (a
250 MHz clock, edge-aligned with the data).

A frame is 84 words (1008 bits) and carries one coarse channel slot of one fine
block, both polarizations and the 28 kept fine channels. A lane sends 48 frames
per fine block, in channel slot order 0 to 47.

============  ======  =====================================================
Bits          Width   Field
============  ======  =====================================================
0 to 23       24      sync, words 0 is 0xFFF and word 1 is 0x000, so every
                      pair sends 0xF0
24 to 55      32      fine block number m, modulo 2**32
56 to 57      2       beam (lane) number
58 to 63      6       coarse channel slot ch
64 to 71      8       flags, see below
72 to 967     896     28 fine channels k = -14 to 13, each X re, X im, Y re,
                      Y im, 8 bits each
968 to 999    32      CRC-32 over bits 24 to 967
1000 to 1007  8       zero
============  ======  =====================================================

====  ===================================================================
Flag  Meaning
====  ===================================================================
64    X valid: the X stream's block is valid (see Flagging)
65    Y valid
66    delay clamped in this block
67    no active polynomial set for this beam
68    active polynomial set expired (past its validity)
69    requantizer saturated at least one sample of this frame
70    reserved, zero
71    reserved, zero
====  ===================================================================

Idle words between frames are 0xAAA. The 48 frames of block m are computed
during epoch m + 1 and sent as they complete, 84 words each with at least one
idle word between frames, so a block's frames take at most 4080 of the 4480
tx_clk cycles of a block. The latency from the end of a block to its first
frame is the same for every lane.

History and whole-sample delay
------------------------------

Each lane keeps 320 samples per stream in ten banks. A bank pointer b steps
by one, modulo 10, at every block start. In coarse slot n the lane writes
sample n of every stream s into bank b at address ``32 * s + (n mod 32)``.
Reset sets b to 0. Neither a timebase load nor the wrap of the 48-bit BSN
moves b, so the block written k block starts ago is in bank ``(b - k) mod 10``
for k = 1 to 9. A history word is 18 bits: bits 15:8 re, bits 7:0 im, bit 16
invalid, bit 17 zero. A sample that
is missing at its slot (no good frame with that BSN, link down, lane not yet
rejoined) is written as zero with its invalid bit set.

Block m of stream s, with the block's whole-sample delay d, uses the 256 samples

``w[i] = x_s[32m - d - 224 + i]``, i = 0 to 255.

Polyphase filter
----------------

The prototype h[0..255] is a table of 18-bit signed integers, generated by the
filter design script and committed with it. For point j = 0 to 31 the filter
forms, separately for re and im,

``acc[j] = sum over q = 0..7 of h[32q + j] * w[32q + j]``

exactly (at most 29 bits), and the FFT input is

``v[j] = sat(rnd(acc[j], 10), 16)``.

The design script checks that ``sum over q of |h[32q + j]|`` is below 2**18
for every j, so the saturation never acts on 8-bit input.

FFT
---

The FFT is a 32-point radix-2^2 decimation-in-frequency transform. Its result
is defined by the following steps on the vector v[0..31], whatever the
hardware's schedule. ``-j * (a + jb) = b - ja``. ``W(e, N) = exp(-2 pi i e / N)``.

1. Stage 1 (span 16). For n = 0 to 15: ``A0[n] = v[n] + v[n+16]`` and
   ``A1[n] = v[n] - v[n+16]``.
2. Stage 2 (span 8). For k1 in 0, 1, n3 = 0 to 7, k2 in 0, 1:
   ``B = A_k1[n3+8]``, multiplied by -j when k1 = 1, and
   ``H[k1,k2,n3] = A_k1[n3] + (-1)**k2 * B``.
3. Scaling. ``H' = rnd(H, 2)`` on re and im, which fits 17 bits.
4. Twiddle. ``T[k1,k2,n3] = rnd(H' * C[e], 16)`` with
   ``e = n3 * (k1 + 2*k2)`` and the complex product computed exactly.
   ``C[e] = (round(65535 cos(2 pi e/32)), round(-65535 sin(2 pi e/32)))``
   with Python's round (halves to even). The product is exact, so the
   three-multiplier form and the four-multiplier form give the same result.
5. For each (k1, k2) the eight values ``t[n3] = T[k1,k2,n3]`` go through a
   second radix-2^2 pair. Stage 3 (span 4): ``D0[a] = t[a] + t[a+4]``,
   ``D1[a] = t[a] - t[a+4]``, a = 0 to 3. Stage 4 (span 2): for b1 in 0, 1,
   a3 in 0, 1, b2 in 0, 1: ``E = D_b1[a3+2]``, multiplied by -j when b1 = 1,
   ``G[b1,b2,a3] = D_b1[a3] + (-1)**b2 * E``.
6. W8 rotation of ``G[b1,b2,1]`` by ``W(b1 + 2*b2, 8)``, with
   ``m(x) = rnd(46341 * x, 16)``:

   =========  ================  ================
   exponent   re                im
   =========  ================  ================
   0          a                 b
   1          m(a + b)          m(b - a)
   2          b                 -a
   3          m(b - a)          m(-a - b)
   =========  ================  ================

   where (a, b) is the input. ``G[b1,b2,0]`` is not rotated.
7. Stage 5 (span 1). For b3 in 0, 1:
   ``F = G[b1,b2,0] + (-1)**b3 * G'[b1,b2,1]``.
8. Output. ``X[k1 + 2*k2 + 4*b1 + 8*b2 + 16*b3] = sat(rnd(F, 3), 17)``.

X[f] is then approximately ``DFT(v)[f] / 32``. The hardware emits the bins
in bit-reversed order and reorders them through one block RAM.

Bin select
----------

Of the 32 bins of each stream the lane keeps f = 18 to 31 and 0 to 13, in
that order, which is fine channel k = -14 to 13.

Delay model
-----------

A polynomial set holds, for each of the four beams, six coefficients
a0 to a5 of

``tau(u) = a0 + a1 u + a2 u**2 + a3 u**3 + a4 u**4 + a5 u**5``

in coarse samples, and one validity exponent V (0 to 24) for the whole set.
Each coefficient is 40 bits signed with 32 fractional bits (range -128 to
+128 samples). The set takes effect at fine block M0. For block m,
``t = (m - M0) mod 2**32``. While t < 2**V, ``u24 = t << (24 - V)`` (u as an
unsigned 24-bit fraction). When t >= 2**V the set has expired, u24 is held at
``(2**V - 1) << (24 - V)`` and the beam's frames carry the expired flag.

tau is evaluated by Horner's rule in six steps, each wrapping to 40 bits:

::

   s5  = a5
   s4  = a4 + floor_shr(s5 * u24, 24)
   s3  = a3 + floor_shr(s4 * u24, 24)
   s2  = a2 + floor_shr(s3 * u24, 24)
   s1  = a1 + floor_shr(s2 * u24, 24)
   tau = a0 + floor_shr(s1 * u24, 24)

The range of coefficients in which these steps follow the polynomial is
stated in :doc:`specification` (Range and accuracy).

The engine derives, for each beam and block m:

========  ==================================================================
Output    Definition
========  ==================================================================
d         ``floor_shr(tau + 2**31, 32)`` clamped to 0 to 31
r         ``tau - d * 2**32``, clamped to ``[-2**31, 2**31 - 1]``, in units of
          2**-32 sample
clamp     set when d or r was clamped
tau35     ``tau mod 2**35``
delta35   ``(tau(m+1) - tau(m)) mod 2**35``, with tau(m+1) evaluated the same
          way (and held the same way after expiry)
load      set when block m takes the absolute phase (see Fringe phase)
========  ==================================================================

When a beam has no active set, tau is taken as 0 and its frames carry the
no-set flag.

Fringe phase and rotation
-------------------------

Phases are unsigned 35-bit fractions of a turn. For a stream on sky channel c,
``P(x) = (7 * c * x) mod 2**35``, which is the phase of (7/8) c x turns when x
is in units of 2**-32 sample.

Each lane keeps one phase word per stream in block RAM. For block m the
phase used for the stream is

``phi = P(tau35)`` when load is set for the block, else ``phi = ram[s]``,

and the lane writes back ``ram[s] = (phi + P(delta35)) mod 2**35``. Because P
is linear modulo 2**35 the stored value equals ``P(tau35(m+1))`` exactly, which
the model checks every block. Load is set for a beam's block when a set takes
effect at that block, on the first block after a timebase load, and on the
first block computed with a channel table that a write has changed. Writes
go to a shadow table that is copied to the active table at every block start,
so a write in epoch e takes effect with the block computed in epoch e + 1
(block e), or one block later when it lands in the block-start cycle itself.

The rotation angle of fine channel k is

``theta = (phi + floor_shr(k * r, 2)) mod 2**35``

in units of 2**-35 turn, which is (7/8) c tau + k r / 32 turns. It is reduced to
a 12-bit table index ``p = theta >> 23``. Entry p stands for the angle
(p + 0.5) / 4096 turn, which is the table angle nearest to theta. The sine table holds
``Q[i] = round(131071 * sin(2 pi (i + 0.5) / 4096))`` for i = 0 to 1023
(one quarter turn), and cos and sin of ``2 pi (p + 0.5) / 4096`` are read from
it by quarter-wave symmetry, exactly.

The passband gain g_k of fine channel k is an unsigned 17-bit value with 16
fractional bits (0 to 2), one per kept channel, shared by all lanes. The
rotation coefficient is

``K = (rnd(g_k * cos, 18), rnd(-g_k * sin, 18))``

with both parts within 17 bits signed, and the rotated value is

``Y = rnd(X * K, 15)`` (exact complex product), at most 19 bits.

Requantizer
-----------

Each lane has a 4-bit shift S. S and the gains g_k change only between blocks
(:doc:`interface`, Requests that meet). The output sample is
``Z = sat(rnd_away(Y, S), 8)`` on re and im, so -128 never appears. Every
sample whose re or im was clamped increments the lane's saturation counter
and sets flag 69 of its frame.

Flagging
--------

The lane keeps a valid-from sample index. It is set to the new BSN at every
timebase load, and at every rejoin of its link to the first sample of the next
fine block. Block m of stream s is valid when all of its 256 samples have
their invalid bit clear and ``32m - d - 224`` is not before valid-from. The
X and Y valid flags of a frame are those of its two streams, cleared also when
flag 66, 67 or 68 is set.

Polynomial set registers and checksum
-------------------------------------

The shadow set is 49 words. For beam b = 0 to 3 and coefficient a0 to a5 in
turn come the low 32 bits and then the high 8 bits sign-extended to 32, and V
comes last.

===================  =========================================================
Word                 Content
===================  =========================================================
12 b + 2 i           bits 31:0 of coefficient a_i of beam b (i = 0 to 5)
12 b + 2 i + 1       bits 39:32 of a_i, sign-extended to 32 bits
48                   V
===================  =========================================================

The set checksum is the CRC-32/BZIP2 of these 49 words in word order, each
word taken most significant bit first. The register address of each word is
given in :doc:`microarchitecture` (Registers on the dsp_clk bus).

Capture record
--------------

Capture writes records of 688 64-bit words (5,504 bytes). A record holds up to
48 transmit frames of one block, in the order in which the selected lanes hand
them to their transmit links, behind a 16-word header.

=========  ============================================================
Words      Content
=========  ============================================================
0          bits 63:32 block number (frame bits 24 to 55), bits 21:16
           frame count n (1 to 48), bits 15:0 0x5A3C, other bits zero
1 to 12    entry k in bits 63 - 16 (k mod 4) down to 48 - 16 (k mod 4)
           of word 1 + k / 4, entries n to 47 zero
13 to 15   zero
16 to 687  payload of frame k in words 16 + 14 k to 29 + 14 k
=========  ============================================================

The entry of a frame is its bits 56 to 71 (beam, slot and flags, the beam in
bits 15:14). The payload is frame bits 72 to 967, eight bytes per word with the
first byte in bits 63:56. A record is closed after 48 frames, before a frame of
another block and when the capture freezes. The payload words of frames n to
47 of a short record are not written and hold older data.
