"""SOQPSK-TG transmitter, burst builder and channel used to make test inputs.

The receiver sees 12-bit complex samples at four samples per bit. Bit k of a burst
has its frequency pulse centred at raw position t0 + 4 k, so t0 is the burst's timing
reference: the timing estimate in the descriptor is an estimate of t0.
"""

import numpy as np

SAMPLES_PER_BIT = 4
SAMPLE_RATE_HZ = 136.0e6
PREAMBLE_PATTERN = 0xCD98
PREAMBLE_REPEATS = 8
SYNC_WORD_DEFAULT = 0x034776C7272895B0
TAIL_BITS = 8
AMPLITUDE = 1024.0
FULL_SCALE = 2047

# TG pulse shape parameters (telemetry standard SOQPSK-TG)
TG_RHO = 0.7
TG_B = 1.25
TG_T1 = 1.5
TG_T2 = 0.5
PULSE_HALF_SPAN_BITS = 4


def word_bits(value, width):
    return np.array([(value >> (width - 1 - k)) & 1 for k in range(width)], dtype=np.int64)


def preamble_bits():
    one_period = word_bits(PREAMBLE_PATTERN, 16)
    return np.tile(one_period, PREAMBLE_REPEATS)


def burst_bits(payload_words, sync_word=SYNC_WORD_DEFAULT, tail_bits=TAIL_BITS):
    parts = [preamble_bits(), word_bits(sync_word, 64)]
    for word in payload_words:
        parts.append(word_bits(int(word) & 0xFFFFFFFF, 32))
    parts.append(np.zeros(tail_bits, dtype=np.int64))
    return np.concatenate(parts)


def precode(bits):
    """Ternary symbols of the SOQPSK precoder: alpha_k = (-1)^(k+1) a_(k-1) (a_k - a_(k-2)) / 2."""
    a = 2 * np.asarray(bits, dtype=np.int64) - 1
    previous = np.concatenate([[1, 1], a])
    alpha = np.zeros(len(a), dtype=np.int64)
    for k in range(len(a)):
        sign = 1 if (k % 2) == 1 else -1
        alpha[k] = sign * previous[k + 1] * (a[k] - previous[k]) // 2
    return alpha


def frequency_pulse(tau):
    """TG frequency pulse g(tau), tau in bit periods, unnormalised."""
    tau = np.asarray(tau, dtype=np.float64)
    x = tau / 2.0
    u = TG_RHO * TG_B * x
    denominator = 1.0 - 4.0 * u * u
    near_pole = np.abs(denominator) < 1e-9
    safe = np.where(near_pole, 1.0, denominator)
    raised = np.where(near_pole, np.pi / 4.0, np.cos(np.pi * u) / safe)
    arg = np.pi * TG_B * x
    sinc = np.where(np.abs(arg) < 1e-12, 1.0, np.sin(arg) / np.where(arg == 0, 1.0, arg))
    ax = np.abs(x)
    window = np.where(ax <= TG_T1, 1.0,
                      np.where(ax <= TG_T1 + TG_T2,
                               0.5 * (1.0 + np.cos(np.pi * (ax - TG_T1) / TG_T2)), 0.0))
    return raised * sinc * window


def _phase_pulse_table(points_per_bit=4096):
    tau = np.arange(-PULSE_HALF_SPAN_BITS * points_per_bit,
                    PULSE_HALF_SPAN_BITS * points_per_bit + 1) / points_per_bit
    g = frequency_pulse(tau)
    q = np.concatenate([[0.0], np.cumsum(0.5 * (g[1:] + g[:-1]))]) / points_per_bit
    return tau, 0.5 * q / q[-1]


_PULSE_TAU, _PULSE_Q = _phase_pulse_table()


def phase_pulse(tau):
    """q(tau), rising from 0 at -4 bits to 1/2 at +4 bits."""
    return np.interp(tau, _PULSE_TAU, _PULSE_Q, left=0.0, right=0.5)


def modulate(bits, t0, n_samples, amplitude=AMPLITUDE, freq_hz=0.0, phase_rad=0.0):
    """Complex baseband burst on raw sample positions 0 .. n_samples-1 (zero outside the burst)."""
    alpha = precode(bits)
    n = np.arange(n_samples, dtype=np.float64)
    tau = (n - t0) / SAMPLES_PER_BIT
    k = np.arange(len(alpha), dtype=np.float64)
    phase = np.zeros(n_samples)
    chunk = 4096
    for start in range(0, n_samples, chunk):
        part = tau[start:start + chunk]
        phase[start:start + chunk] = np.pi * (phase_pulse(part[None, :] - k[:, None]) * alpha[:, None]).sum(axis=0)
    on = (tau >= -PULSE_HALF_SPAN_BITS) & (tau <= len(alpha) + PULSE_HALF_SPAN_BITS)
    carrier = 2.0 * np.pi * freq_hz / SAMPLE_RATE_HZ * n + phase_rad
    return np.where(on, amplitude * np.exp(1j * (phase + carrier)), 0.0)


def noise_sigma(esn0_db, amplitude=AMPLITUDE):
    """Per-sample complex noise deviation for a symbol energy to noise density ratio (four samples a bit)."""
    return np.sqrt(SAMPLES_PER_BIT * amplitude ** 2 / 10.0 ** (esn0_db / 10.0))


def channel(signal, esn0_db, rng, amplitude=AMPLITUDE):
    """Add complex white noise (None for none) and quantise to 12-bit two's complement I and Q."""
    received = np.array(signal, dtype=np.complex128)
    if esn0_db is not None:
        sigma = noise_sigma(esn0_db, amplitude) / np.sqrt(2.0)
        received = received + sigma * (rng.standard_normal(len(received)) + 1j * rng.standard_normal(len(received)))
    i = np.clip(np.round(received.real), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    q = np.clip(np.round(received.imag), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    return i, q


def make_stream(n_samples, bursts, esn0_db=None, seed=1):
    """Sum of bursts on one stream, then the channel.

    Each burst is a dict with t0 (raw samples, real), words (payload), and optionally
    freq_hz, phase_rad, amplitude and sync_word. Returns (i, q, bursts with their bits).
    """
    rng = np.random.default_rng(seed)
    total = np.zeros(n_samples, dtype=np.complex128)
    described = []
    for burst in bursts:
        bits = burst_bits(burst["words"], burst.get("sync_word", SYNC_WORD_DEFAULT))
        total += modulate(bits, burst["t0"], n_samples, burst.get("amplitude", AMPLITUDE),
                          burst.get("freq_hz", 0.0), burst.get("phase_rad", 0.0))
        described.append(dict(burst, bits=bits))
    i, q = channel(total, esn0_db, rng)
    return i, q, described


def burst_length_samples(payload_words):
    bits = PREAMBLE_REPEATS * 16 + 64 + 32 * payload_words + TAIL_BITS
    return SAMPLES_PER_BIT * (bits + 2 * PULSE_HALF_SPAN_BITS)
