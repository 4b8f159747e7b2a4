"""Whole-receiver reference model: raw samples in, payload words and descriptors out.

Each burst is followed through the units' own models in order: half-band decimator,
detector and estimators, derotator, Farrow interpolator, trellis detector and framer.
The detector's running sum is exact once it holds 256 samples, so a burst's estimates
do not depend on where its acquisition began, as long as that was at least 256
decimated samples before the peak and after the previous burst had left.
"""

import numpy as np

from . import derot, detect, framer, hb, interp, trellis
# Matched-filter span, as brx_pkg sets it
MF_SPAN_BITS = 3

# Raw index of file sample 0 with the testbench's reset timing (measured in the design: the sample in
# the input register when sample_count is 15 is file sample 0)
FIRST_INDEX = 15

# Decimated samples of acquisition before a preamble's first sample
ACQUISITION_LEAD = 300


def _bursts_of(bursts):
    return sorted(range(len(bursts)), key=lambda k: bursts[k]["t0"])


def receive_burst(i, q, burst, first_index=FIRST_INDEX, threshold=detect.THRESHOLD_RESET, frame_words=None,
                  sync_word=framer.SYNC_WORD, max_errors=4, limit=320, burst_number=1, span=MF_SPAN_BITS):
    """Words and descriptor of one burst in a raw stream i, q (file sample 0 has raw index first_index)."""
    if frame_words is None:
        frame_words = len(burst["words"])
    x_i, x_q, x_index, _ = hb.decimate(i, q, first_index)
    x_raw = first_index + 5 + ((first_index + 5) & 1) + 2 * np.arange(len(x_i))
    preamble_raw = burst["t0"] - 16
    first = max(0, int(np.searchsorted(x_raw, preamble_raw)) - ACQUISITION_LEAD)
    found = detect.detect_burst(x_i[first:], x_q[first:], x_index[first:], threshold)
    if found is None:
        return None
    # est_start is the low 16 bits of an absolute index: put it back near the peak
    peak_raw = int(x_raw[first + found["peak_sample"]])
    start = peak_raw - ((peak_raw - found["est_start"]) & 0xFFFF)
    if peak_raw - start > 0x8000:
        start += 0x10000
    index, real, imag = derot.derotate(i, q, first_index, found["est_freq"], found["est_phase"], start)
    y_i, y_q = interp.interpolate(index, real, imag, start, found["est_tau"])
    bits = trellis.decide(y_i + 1j * y_q, span)
    estimates = framer.Estimates(freq=found["est_freq"], phase=found["est_phase"], tau=found["est_tau"],
                                 peak_index=found["est_peak_index"], peak_mag=found["est_peak_mag"])
    framed = framer.frame_burst(list(int(b) for b in bits), estimates, burst_number, sync_word,
                                max_errors, limit, frame_words)
    return dict(found, start=start, bits=bits, framed=framed)


def expected_descriptors(i, q, bursts, first_index=FIRST_INDEX, frame_words=None):
    """Four descriptor words per burst, in the order of bursts, with burst numbers 1, 2, ... in time order."""
    result = [None] * len(bursts)
    for number, k in enumerate(_bursts_of(bursts), start=1):
        received = receive_burst(i, q, bursts[k], first_index, frame_words=frame_words,
                                 burst_number=number & 0xFF)
        if received is None or received["framed"].outcome != "admitted":
            result[k] = (0, 0, 0, 0)
        else:
            result[k] = tuple(received["framed"].descriptor)
    return result
