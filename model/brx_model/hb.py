"""Bit-true model of the half-band decimator (u_hb)."""

import numpy as np

# Odd-offset taps 1, 3 and 5 over 256; the centre tap is 128/256 and the even offsets are zero.
SIDE_TAPS = (78, -18, 4)
CENTRE_TAP = 128
SHIFT = 4
ROUNDING = 1 << (SHIFT - 1)

# The output register is loaded at the clk_rx_d2 edge at which raw sample x_index + 16 enters u_in.
LATENCY_SAMPLES = 16


def taps():
    """Full impulse response over 256, taps -5 to +5."""
    response = np.zeros(11, dtype=np.int64)
    response[5] = CENTRE_TAP
    for offset, coefficient in zip((1, 3, 5), SIDE_TAPS):
        response[5 - offset] = coefficient
        response[5 + offset] = coefficient
    return response


def _filter(samples, centres):
    result = np.full(len(centres), ROUNDING, dtype=np.int64) + CENTRE_TAP * samples[centres]
    for offset, coefficient in zip((1, 3, 5), SIDE_TAPS):
        result += coefficient * (samples[centres - offset] + samples[centres + offset])
    return np.clip(result >> SHIFT, -32768, 32767)


def decimate(i, q, first_index=0, valid=None):
    """Decimate raw samples i[k], q[k] with raw index first_index + k.

    Invalid samples are zeroed as u_in does. Returns x_i, x_q, x_index and x_valid (the centre sample's
    valid bit) for every even centre whose eleven taps lie inside the input."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    if valid is None:
        valid = np.ones(len(i), dtype=bool)
    valid = np.asarray(valid, dtype=bool)
    i = np.where(valid, i, 0)
    q = np.where(valid, q, 0)

    first_centre = first_index + 5 + ((first_index + 5) & 1)
    centres = np.arange(first_centre, first_index + len(i) - 5, 2) - first_index
    x_i = _filter(i, centres)
    x_q = _filter(q, centres)
    x_index = (centres + first_index) & 0xFFFF
    return x_i, x_q, x_index, valid[centres]


def response_db(frequencies):
    """Magnitude response in dB at frequencies in cycles per raw sample."""
    offsets = np.arange(-5, 6)
    spectrum = np.exp(-2j * np.pi * np.outer(frequencies, offsets)) @ taps()
    return 20 * np.log10(np.maximum(np.abs(spectrum) / 256, 1e-12))
