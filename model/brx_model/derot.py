"""Derotator: NCO, quarter-wave sine table and complex multiplier, bit-true to brx_derot."""

import numpy as np

PHASE_BITS = 24
TABLE_ADDRESS_BITS = 8
TRIG_AMPLITUDE = 2047
OUTPUT_SHIFT = 7
HISTORY = 4
LANE_SAMPLES = 2

# Entries sit at the middle of each phase step, so truncating the phase acts as rounding.
SINE_TABLE = np.round(TRIG_AMPLITUDE * np.sin((np.arange(256) + 0.5) * np.pi / 512)).astype(np.int64)


def signed(value, bits):
    value = np.asarray(value, dtype=np.int64) & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return np.clip(np.asarray(value, dtype=np.int64), -top - 1, top)


def nco_phase(offset, est_freq, est_phase):
    """24-bit NCO phase of the sample `offset` raw samples after est_start."""
    offset = np.asarray(offset, dtype=np.int64)
    step = int(signed(est_freq, 24))
    return ((int(est_phase) << 8) + step * offset) & ((1 << PHASE_BITS) - 1)


def sincos(phase):
    """Cosine and sine, 12-bit signed, from the top ten bits of the phase."""
    index = np.asarray(phase, dtype=np.int64) >> (PHASE_BITS - 10)
    quadrant = index >> 8
    address = index & 0xFF
    rising = SINE_TABLE[address]
    falling = SINE_TABLE[255 - address]
    cosine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [falling, -rising, -falling], rising)
    sine = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [rising, falling, -rising], -falling)
    return cosine, sine


def rotate(i, q, cosine, sine):
    """(i + jq) exp(-j phi) at raw x 16 scale, rounded and saturated to 16 bits."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    rounding = 1 << (OUTPUT_SHIFT - 1)
    real = (i * cosine + q * sine + rounding) >> OUTPUT_SHIFT
    imag = (q * cosine - i * sine + rounding) >> OUTPUT_SHIFT
    return saturate(real, 16), saturate(imag, 16)


def derotate(rep_i, rep_q, first_index, est_freq, est_phase, est_start):
    """Derotate a replay stream whose first sample has raw index first_index.

    first_index and est_start are absolute raw indices (the RTL sees their low 16 bits).
    Returns (index, i, q) for every sample from est_start - HISTORY on, which are the
    samples the unit marks valid.
    """
    rep_i = np.asarray(rep_i, dtype=np.int64)
    rep_q = np.asarray(rep_q, dtype=np.int64)
    index = first_index + np.arange(len(rep_i), dtype=np.int64)
    keep = index >= est_start - HISTORY
    index = index[keep]
    cosine, sine = sincos(nco_phase(index - est_start, est_freq, est_phase))
    real, imag = rotate(rep_i[keep], rep_q[keep], cosine, sine)
    return index, real, imag


def lanes(index, real, imag):
    """Group a derotated stream into lane pairs (raw sample 2j in lane 0, 2j+1 in lane 1)."""
    start = 0 if index[0] % 2 == 0 else 1
    count = (len(index) - start) // LANE_SAMPLES
    pick = start + LANE_SAMPLES * np.arange(count)
    return index[pick], real[pick], imag[pick], real[pick + 1], imag[pick + 1]


def table_verilog():
    """Case items of the quarter-wave table as they appear in brx_sincos."""
    return "\n".join(f"      8'd{k}: magnitude = 11'd{value};" for k, value in enumerate(SINE_TABLE))
