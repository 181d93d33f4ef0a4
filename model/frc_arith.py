"""Exact fixed-point arithmetic of the transform, the 12-bit spectrum and the normalizer."""

import math

POINTS = 32
STAGES = 5
TWIDDLE_ONE = 16384


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap16(value):
    return wrap(value, 16)


def wrap32(value):
    return ((value + 16) % 32) - 16


def saturate(value, low, high):
    return max(low, min(high, value))


def sat12(value):
    return saturate(value, -2048, 2047)


def bitrev5(p):
    result = 0
    for bit in range(5):
        if (p >> bit) & 1:
            result |= 1 << (4 - bit)
    return result


def twiddle_coefficients(n, h, inverse):
    theta = math.pi * n / h
    c = round(math.cos(theta) * TWIDDLE_ONE)
    if inverse:
        d = round(math.sin(theta) * TWIDDLE_ONE)
    else:
        d = round(-math.sin(theta) * TWIDDLE_ONE)
    return c, d


def twiddle(v, n, h, inverse):
    a, b = v
    c, d = twiddle_coefficients(n, h, inverse)
    re = (a * c - b * d + 8192) >> 14
    im = (a * d + b * c + 8192) >> 14
    return wrap16(re), wrap16(im)


def fft32_positions(samples, inverse, scale_mask):
    """Return the 32 outputs in position order; position p holds bin bitrev5(p)."""
    assert len(samples) == POINTS
    x = [(wrap16(re), wrap16(im)) for re, im in samples]

    for s in range(STAGES):
        h = 16 >> s
        scaled = (scale_mask >> s) & 1
        for base in range(0, POINTS, 2 * h):
            for n in range(h):
                p = x[base + n]
                q = x[base + n + h]
                u = (p[0] + q[0], p[1] + q[1])
                v = (p[0] - q[0], p[1] - q[1])
                if scaled:
                    u = (u[0] >> 1, u[1] >> 1)
                    v = (v[0] >> 1, v[1] >> 1)
                u = (wrap16(u[0]), wrap16(u[1]))
                v = (wrap16(v[0]), wrap16(v[1]))
                if s < 4:
                    v = twiddle(v, n, h, inverse)
                x[base + n] = u
                x[base + n + h] = v

    return x


def fft32(samples, inverse, scale_mask):
    """Return the 32 outputs in natural bin order."""
    positions = fft32_positions(samples, inverse, scale_mask)
    bins = [None] * POINTS
    for p, value in enumerate(positions):
        bins[bitrev5(p)] = value
    return bins


def reduce12(x):
    return sat12((x + 4) >> 3)


def reduce12_bin(value):
    return reduce12(value[0]), reduce12(value[1])


def round_shift(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def reciprocal(t):
    return (1 << 18) // t


def normalize(a, b):
    """Cross-power a * conj(b) at unit magnitude 1024; a, b and the result are 12-bit (re, im)."""
    pr = a[0] * b[0] + a[1] * b[1]
    pi = a[1] * b[0] - a[0] * b[1]
    if pr == 0 and pi == 0:
        return 0, 0

    ar = abs(pr)
    ai = abs(pi)
    mx = max(ar, ai)
    mn = min(ar, ai)
    m = mx + (mn >> 2) + (mn >> 3)

    e = m.bit_length()
    if e <= 9:
        t = m << (9 - e)
    else:
        t = m >> (e - 9)
    r = reciprocal(t)
    k = e - 1

    return sat12(round_shift(pr * r, k)), sat12(round_shift(pi * r, k))


# packing of 12-bit complex values into 24-bit bins

def pack_bin(value):
    re, im = value
    return ((im & 0xFFF) << 12) | (re & 0xFFF)


def unpack_bin(word):
    return wrap(word & 0xFFF, 12), wrap((word >> 12) & 0xFFF, 12)
