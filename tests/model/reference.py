"""Independent reference arithmetic for the model tests"""

import math


# Rounding rules
def rnd(x, s):
    return (x + (1 << (s - 1))) >> s


def rnd_away(x, s):
    if s == 0:
        return x
    sign = -1 if x < 0 else 1
    return sign * ((abs(x) + (1 << (s - 1))) >> s)


def sat(x, n):
    top = (1 << (n - 1)) - 1
    return max(-top, min(top, x))


def wrap(x, n):
    x &= (1 << n) - 1
    return x - (1 << n) if x >> (n - 1) else x


# Bit sequences
def bits_of(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def value_of(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def words_to_bits(words, width):
    bits = []
    for word in words:
        bits += bits_of(word, width)
    return bits


def bits_to_words(bits, width):
    assert len(bits) % width == 0
    return [value_of(bits[i:i + width]) for i in range(0, len(bits), width)]


# CRC-32/BZIP2, one bit at a time
def crc32_bits(bits):
    crc = 0xFFFFFFFF
    for bit in bits:
        feedback = ((crc >> 31) & 1) ^ bit
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= 0x04C11DB7
    return crc ^ 0xFFFFFFFF


def crc32_bytes(data):
    bits = []
    for byte in data:
        bits += bits_of(byte, 8)
    return crc32_bits(bits)


# Receive frame
def rx_frame_bits(bsn, flag_bits, samples):
    assert len(samples) == 96 and len(flag_bits) == 8
    bits = bits_of(0x3FF, 10) * 2 + bits_of(0, 10) * 2
    covered = bits_of(bsn & 0xFFFFFFFF, 32) + list(flag_bits)
    for re, im in samples:
        covered += bits_of(re & 0xFF, 8) + bits_of(im & 0xFF, 8)
    bits += covered + bits_of(crc32_bits(covered), 32) + [0, 0]
    assert len(bits) == 1650
    return bits


def rx_frame_words(bsn, flag_bits, samples):
    return bits_to_words(rx_frame_bits(bsn, flag_bits, samples), 10)


# Transmit frame
def tx_frame_bits(block, beam, slot, flag_bits, z):
    assert len(z) == 28 and len(flag_bits) == 8
    bits = bits_of(0xFFF, 12) + bits_of(0, 12)
    covered = bits_of(block & 0xFFFFFFFF, 32) + bits_of(beam, 2) + bits_of(slot, 6)
    covered += list(flag_bits)
    for xre, xim, yre, yim in z:
        for part in (xre, xim, yre, yim):
            covered += bits_of(part & 0xFF, 8)
    bits += covered + bits_of(crc32_bits(covered), 32) + [0] * 8
    assert len(bits) == 1008
    return bits


# FFT exactly as the steps of the data formats chapter
def twiddle(e):
    return (round(65535 * math.cos(2 * math.pi * e / 32)),
            round(-65535 * math.sin(2 * math.pi * e / 32)))


def _minus_j(value):
    re, im = value
    return (im, -re)


def _add(a, b, sign=1):
    return (a[0] + sign * b[0], a[1] + sign * b[1])


def _w8(value, exponent):
    a, b = value

    def m(x):
        return rnd(46341 * x, 16)

    if exponent == 0:
        return (a, b)
    if exponent == 1:
        return (m(a + b), m(b - a))
    if exponent == 2:
        return (b, -a)
    return (m(b - a), m(-a - b))


def fft32(v):
    stage1 = [[_add(v[n], v[n + 16]) for n in range(16)],
              [_add(v[n], v[n + 16], -1) for n in range(16)]]
    out = [None] * 32
    for k1 in (0, 1):
        for k2 in (0, 1):
            t = []
            for n3 in range(8):
                b = stage1[k1][n3 + 8]
                if k1 == 1:
                    b = _minus_j(b)
                h = _add(stage1[k1][n3], b, -1 if k2 else 1)
                h = (rnd(h[0], 2), rnd(h[1], 2))
                c = twiddle(n3 * (k1 + 2 * k2))
                t.append((rnd(h[0] * c[0] - h[1] * c[1], 16),
                          rnd(h[0] * c[1] + h[1] * c[0], 16)))
            d = [[_add(t[a], t[a + 4]) for a in range(4)],
                 [_add(t[a], t[a + 4], -1) for a in range(4)]]
            for b1 in (0, 1):
                for b2 in (0, 1):
                    g = []
                    for a3 in (0, 1):
                        e = d[b1][a3 + 2]
                        if b1 == 1:
                            e = _minus_j(e)
                        g.append(_add(d[b1][a3], e, -1 if b2 else 1))
                    rotated = _w8(g[1], b1 + 2 * b2)
                    for b3 in (0, 1):
                        f = _add(g[0], rotated, -1 if b3 else 1)
                        index = k1 + 2 * k2 + 4 * b1 + 8 * b2 + 16 * b3
                        out[index] = (sat(rnd(f[0], 3), 17), sat(rnd(f[1], 3), 17))
    return out


# Polyphase front end
def pfb_points(h, window):
    points = []
    for j in range(32):
        re = sum(h[32 * q + j] * window[32 * q + j][0] for q in range(8))
        im = sum(h[32 * q + j] * window[32 * q + j][1] for q in range(8))
        points.append((sat(rnd(re, 10), 16), sat(rnd(im, 10), 16)))
    return points


# Fringe rotation
def sine_quarter():
    return [round(131071 * math.sin(2 * math.pi * (i + 0.5) / 4096)) for i in range(1024)]


def cos_sin(p, table):
    quadrant, i = p >> 10, p & 1023
    s, c = table[i], table[1023 - i]
    return [(c, s), (-s, c), (-c, -s), (s, -c)][quadrant]


def rotation_coefficient(phi, k, r, gain, table):
    theta = (phi + ((k * r) >> 2)) % (1 << 35)
    p = (theta % (1 << 35)) >> 23
    c, s = cos_sin(p, table)
    return (rnd(gain * c, 18), rnd(-gain * s, 18))


def rotate(x, coefficient):
    xr, xi = x
    kr, ki = coefficient
    return (rnd(xr * kr - xi * ki, 15), rnd(xr * ki + xi * kr, 15))


def requantize(y, shift):
    out = []
    saturated = False
    for part in y:
        value = rnd_away(part, shift)
        clamped = sat(value, 8)
        saturated |= clamped != value
        out.append(clamped)
    return tuple(out), saturated


# Delay polynomial
def quintic(coefficients):
    """a0 to a5, a cubic taken as having a4 = a5 = 0"""
    assert len(coefficients) in (4, 6), coefficients
    return list(coefficients) + [0] * (6 - len(coefficients))


def horner_sums(coefficients, u24):
    """Partial sums s5, s4, s3, s2, s1 and tau, each step floored but not wrapped"""
    sums = []
    s = 0
    for a in reversed(quintic(coefficients)):
        s = a + ((s * u24) >> 24)
        sums.append(s)
    return sums


def in_range(coefficients, u24):
    return all(-(1 << 39) <= s < (1 << 39) for s in horner_sums(coefficients, u24))


def horner_tau(coefficients, u24):
    a0, a1, a2, a3, a4, a5 = quintic(coefficients)
    s = wrap(a5, 40)
    s = wrap(a4 + ((s * u24) >> 24), 40)
    s = wrap(a3 + ((s * u24) >> 24), 40)
    s = wrap(a2 + ((s * u24) >> 24), 40)
    s = wrap(a1 + ((s * u24) >> 24), 40)
    return wrap(a0 + ((s * u24) >> 24), 40)


def u24_of(t, validity):
    if t < (1 << validity):
        return t << (24 - validity), False
    return ((1 << validity) - 1) << (24 - validity), True


def split_delay(tau):
    d = (tau + (1 << 31)) >> 32
    clamp = False
    if d < 0 or d > 31:
        d = min(31, max(0, d))
        clamp = True
    r = tau - (d << 32)
    if r < -(1 << 31) or r > (1 << 31) - 1:
        r = min((1 << 31) - 1, max(-(1 << 31), r))
        clamp = True
    return d, r, clamp


def fringe_phase(channel, x):
    return (7 * channel * x) % (1 << 35)


def coefficient_address(beam, index):
    """Low half of coefficient a<index> of a beam, the high half at the next address"""
    if index < 4:
        return 0x0100 + 8 * beam + 2 * index
    return 0x0140 + 4 * beam + 2 * (index - 4)


def set_words(coefficients, validity):
    """The 49 set words in checksum order, w = 12 b + 2 i + h, then V"""
    words = []
    for beam in range(4):
        for value in quintic(coefficients[beam]):
            value = wrap(value, 40)
            words.append(value & 0xFFFFFFFF)
            words.append((value >> 32) & 0xFFFFFFFF)
    words.append(validity)
    return words


def set_checksum(coefficients, validity):
    return crc32_bits(words_to_bits(set_words(coefficients, validity), 32))


# Shape conversion for model results
def pairs(values):
    """Return a list of (re, im) Python ints from tuples, complex or a (re, im) array pair"""
    try:
        import numpy
        values_array = numpy.asarray(values)
    except Exception:
        values_array = None
    if values_array is not None and values_array.ndim == 2 and values_array.shape[0] == 2 \
            and values_array.shape[1] != 2:
        return [(int(a), int(b)) for a, b in zip(values_array[0], values_array[1])]
    out = []
    for value in values:
        if isinstance(value, complex) or (hasattr(value, "imag") and not isinstance(value, tuple)
                                          and getattr(value, "ndim", 0) == 0
                                          and type(value).__name__.startswith("complex")):
            re, im = value.real, value.imag
            assert re == int(re) and im == int(im), value
            out.append((int(re), int(im)))
        else:
            re, im = value
            out.append((int(re), int(im)))
    return out


# One channel slot of a lane block
def stream_bins(h, window):
    """The 28 kept bins of one stream, k = -14 first"""
    x = fft32(pfb_points(h, window))
    return [x[k % 32] for k in range(-14, 14)]


def slot_payload(h, gains, window_x, window_y, r, phi_x, phi_y, shift, table=None):
    """z of one transmit frame and whether any sample saturated"""
    table = table or sine_quarter()
    columns = []
    saturated = False
    for window, phi in ((window_x, phi_x), (window_y, phi_y)):
        values = []
        for column, x in enumerate(stream_bins(h, window)):
            k = column - 14
            y = rotate(x, rotation_coefficient(phi, k, r, gains[column], table))
            z, clamped = requantize(y, shift)
            saturated |= clamped
            values.append(z)
        columns.append(values)
    payload = [columns[0][c] + columns[1][c] for c in range(28)]
    return payload, saturated


def block_parameters(coefficients, validity, m0, block):
    """Engine outputs for one beam from the written rules"""
    t = (block - m0) % 2**32
    u24, expired = u24_of(t, validity)
    u_next, _ = u24_of((t + 1) % 2**32, validity)
    tau = horner_tau(coefficients, u24)
    tau_next = horner_tau(coefficients, u_next)
    d, r, clamp = split_delay(tau)
    return {"block": block, "d": d, "r": r, "tau35": tau % 2**35,
            "delta35": (tau_next - tau) % 2**35, "load": False, "clamp": clamp,
            "noset": False, "expired": expired, "tau": tau}


def fixed(samples):
    """A delay in samples as a 40-bit coefficient with 32 fractional bits"""
    return int(round(samples * 2**32))
