"""Cubic Lagrange Farrow interpolator, 4 to 2 samples per bit, bit-true to brx_interp."""

import numpy as np

from .derot import saturate

# The branch filter and the Horner steps work at one raw LSB (the input has four more
# fraction bits). c0 keeps the full precision, so y = x0 exactly when mu is 0.
COARSE_SHIFT = 4
# round(2^12 / 6): the only constant that is not a power of two
SIXTH = 683
SIXTH_SHIFT = 12
MU_BITS = 8


def branches(xm1, x0, x1, x2):
    """Farrow branch outputs c0 .. c3 for the samples at n-1, n, n+1, n+2."""
    xm1, x0, x1, x2 = (np.asarray(v, dtype=np.int64) for v in (xm1, x0, x1, x2))
    sm1, s0, s1, s2 = (v >> COARSE_SHIFT for v in (xm1, x0, x1, x2))
    c2 = (sm1 + s1 - 2 * s0 + 1) >> 1
    c3 = ((s2 - sm1) * SIXTH + ((s0 - s1) << (SIXTH_SHIFT - 1)) + (1 << (SIXTH_SHIFT - 1))) >> SIXTH_SHIFT
    c1 = s1 - s0 - c2 - c3
    return x0, c1, c2, c3


def horner_step(mu, value, addend):
    """addend + mu * value / 256, rounded."""
    return (int(mu) * value + (addend << MU_BITS) + (1 << (MU_BITS - 1))) >> MU_BITS


def farrow(xm1, x0, x1, x2, mu):
    """Sample at n + mu/256 from the samples at n-1 .. n+2 (16-bit in and out)."""
    c0, c1, c2, c3 = branches(xm1, x0, x1, x2)
    u = horner_step(mu, c3, c2)
    v = horner_step(mu, u, c1)
    w = (int(mu) * (v << COARSE_SHIFT) + (c0 << MU_BITS) + (1 << (MU_BITS - 1))) >> MU_BITS
    return saturate(w, 16)


def interpolate(index, real, imag, est_start, est_tau, count=None):
    """y[m] at raw position est_start + est_tau/256 + 2m from a derotated stream.

    index must be consecutive absolute raw indices. Returns (y_i, y_q) for
    m = 0 .. count-1, or for every m whose four samples lie in the stream.
    """
    index = np.asarray(index, dtype=np.int64)
    real = np.asarray(real, dtype=np.int64)
    imag = np.asarray(imag, dtype=np.int64)
    mu = int(est_tau) & 0xFF
    first = est_start + (int(est_tau) >> 8) - 1 - int(index[0])
    if first < 0:
        raise ValueError("stream starts too late for y[0]")
    available = (len(index) - 3 - first + 1) // 2
    if count is None:
        count = available
    if count > available:
        raise ValueError("stream too short for the requested count")
    base = first + 2 * np.arange(count)
    y_i = farrow(real[base], real[base + 1], real[base + 2], real[base + 3], mu)
    y_q = farrow(imag[base], imag[base + 1], imag[base + 2], imag[base + 3], mu)
    return y_i, y_q
