"""Reference taps and calibration offsets for the preamble detector.

Run from model/:
  python3 -m brx_model.detect_taps --taps        prints the reference periods and checks them
                                                  against detect.py and rtl/brx_detect.sv
  python3 -m brx_model.detect_taps --calibrate   measures the timing and phase offsets
  python3 -m brx_model.detect_taps --accuracy    rms errors of the estimates over random bursts
The eight-phase taps serve the estimators (TAP_I/TAP_Q in detect.py, REFERENCE_I/REFERENCE_Q
in rtl/brx_detect.sv) and the four-phase taps the correlator (CORRELATOR_I/CORRELATOR_Q in
both). The offsets go into detect.py and the same RTL file.
"""

import argparse
import math
import os
import re

import numpy as np

from . import detect, modem

try:
    from . import hb as decimator
except ImportError:  # the half-band model lands with the front end
    decimator = None

REFERENCE_T0 = 4000
REFERENCE_PERIOD = 4
FREQUENCY_LIMIT_HZ = 100.0e3


def decimate(raw_i, raw_q, first_index=0):
    if decimator is None:
        raise SystemExit("brx_model.hb is needed")
    x_i, x_q, x_index, _ = decimator.decimate(raw_i, raw_q, first_index)
    return x_i, x_q, x_index


def reference_period():
    """x of one steady preamble period from a clean burst, as complex floats."""
    length = REFERENCE_T0 + 1200
    bits = modem.burst_bits([0] * 2)
    signal = modem.modulate(bits, REFERENCE_T0, length)
    raw_i = np.round(signal.real).astype(np.int64)
    raw_q = np.round(signal.imag).astype(np.int64)
    x_i, x_q, x_index = decimate(raw_i, raw_q, 0)
    first = REFERENCE_T0 + 64 * REFERENCE_PERIOD
    start = int(np.nonzero(x_index == first)[0][0])
    return x_i[start:start + detect.PERIOD] + 1j * x_q[start:start + detect.PERIOD]


def ternary(reference):
    """Nearest of the eight points (+-1, 0) + j(+-1, 0) by angle."""
    octant = np.round(np.angle(reference) / (np.pi / 4)).astype(np.int64) % 8
    points = [(1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1)]
    tap_i = tuple(points[k][0] for k in octant)
    tap_q = tuple(points[k][1] for k in octant)
    return tap_i, tap_q


def quarter(reference, steps=360):
    """Nearest of 1, j, -1, -j after the rotation that keeps the most correlation."""
    best = None
    for angle in np.arange(steps) * (np.pi / 2 / steps):
        quadrant = np.round(np.angle(reference * np.exp(1j * angle)) / (np.pi / 2)).astype(np.int64) % 4
        taps = np.exp(1j * np.pi / 2 * quadrant)
        kept = abs(np.vdot(taps, reference)) / (np.linalg.norm(taps) * np.linalg.norm(reference))
        if best is None or kept > best[0] + 1e-9:
            best = (kept, quadrant)
    points = [(1, 0), (0, 1), (-1, 0), (0, -1)]
    tap_i = tuple(points[k][0] for k in best[1])
    tap_q = tuple(points[k][1] for k in best[1])
    return tap_i, tap_q


def packed(taps):
    """Two bits a tap, tap 0 in the low bits, as a SystemVerilog literal."""
    value = 0
    for j, tap in enumerate(taps):
        value |= (tap & 3) << (2 * j)
    return "64'h%016X" % value


def random_burst(rng, esn0_db, words=2):
    t0 = float(rng.uniform(600.0, 700.0))
    freq = float(rng.uniform(-FREQUENCY_LIMIT_HZ, FREQUENCY_LIMIT_HZ))
    phase = float(rng.uniform(-math.pi, math.pi))
    burst = dict(t0=t0, words=[int(w) for w in rng.integers(0, 1 << 32, words)],
                 freq_hz=freq, phase_rad=phase)
    length = int(t0) + 1400
    raw_i, raw_q, _ = modem.make_stream(length, [burst], esn0_db, int(rng.integers(1 << 30)))
    return burst, raw_i, raw_q


def errors(burst, result):
    """Timing (raw samples), frequency (Hz) and phase (rad) errors of one estimate."""
    t0 = burst["t0"]
    start = result["est_start"] + 65536 * round((t0 - result["est_start"]) / 65536)
    timing = start + result["est_tau"] / 256.0 - t0
    freq_est = detect.wrap(result["est_freq"], 24) / 2 ** 24 * modem.SAMPLE_RATE_HZ
    phase_true = burst["phase_rad"] + 2 * math.pi * burst["freq_hz"] * start / modem.SAMPLE_RATE_HZ
    phase_est = result["est_phase"] / 65536.0 * 2 * math.pi
    phase = (phase_est - phase_true + math.pi) % (2 * math.pi) - math.pi
    return timing, freq_est - burst["freq_hz"], phase


def run(count, esn0_db, seed):
    rng = np.random.default_rng(seed)
    rows = []
    for _ in range(count):
        burst, raw_i, raw_q = random_burst(rng, esn0_db)
        x_i, x_q, x_index = decimate(raw_i, raw_q, 0)
        result = detect.detect_burst(x_i, x_q, x_index)
        if result is None:
            rows.append(None)
            continue
        rows.append((burst, result) + errors(burst, result))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", action="store_true")
    parser.add_argument("--calibrate", action="store_true")
    parser.add_argument("--accuracy", action="store_true")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--esn0", type=float, default=15.0)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    if args.taps:
        reference = reference_period()
        rtl = open(os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "brx_detect.sv")).read()
        stale = 0
        for name, (tap_i, tap_q), model_i, model_q in (
                ("REFERENCE", ternary(reference), detect.TAP_I, detect.TAP_Q),
                ("CORRELATOR", quarter(reference), detect.CORRELATOR_I, detect.CORRELATOR_Q)):
            p = np.array(tap_i) + 1j * np.array(tap_q)
            kept = abs(np.vdot(p, reference)) / (np.linalg.norm(p) * np.linalg.norm(reference))
            print("%s_I = %s  %s" % (name, packed(tap_i), tap_i))
            print("%s_Q = %s  %s" % (name, packed(tap_q), tap_q))
            print("correlation kept %.4f, nonzero terms %d" % (kept, np.count_nonzero(tap_i) + np.count_nonzero(tap_q)))
            for part, taps, model in (("I", tap_i, model_i), ("Q", tap_q, model_q)):
                found = re.search(r"%s_%s = (64'h[0-9A-F]+);" % (name, part), rtl)
                if tuple(model) != taps or found is None or found.group(1) != packed(taps):
                    print("%s_%s differs from detect.py or rtl/brx_detect.sv" % (name, part))
                    stale += 1
        if stale:
            raise SystemExit(1)
        print("tables in detect.py and rtl/brx_detect.sv match")

    if args.calibrate or args.accuracy:
        rows = run(args.count, None if args.esn0 > 99 else args.esn0, args.seed)
        found = [r for r in rows if r is not None]
        timing = np.array([r[2] for r in found])
        freq = np.array([r[3] for r in found])
        phase = np.array([r[4] for r in found])
        print("detected %d of %d" % (len(found), len(rows)))
        if args.calibrate:
            phase_mean = math.atan2(np.mean(np.sin(phase)), np.mean(np.cos(phase)))
            print("timing mean %+.4f raw samples -> TIMING_OFFSET %d"
                  % (timing.mean(), detect.TIMING_OFFSET - int(round(timing.mean() * 256))))
            print("phase mean %+.5f rad -> PHASE_OFFSET %d"
                  % (phase_mean, detect.PHASE_OFFSET - int(round(phase_mean / (2 * math.pi) * 2 ** 20))))
            slope = np.polyfit([r[0]["freq_hz"] for r in found], phase, 1)[0]
            print("phase error against frequency %.3e rad/Hz" % slope)
        print("timing rms %.4f raw samples (mean %+.4f, max %.4f)"
              % (math.sqrt(np.mean(timing ** 2)), timing.mean(), np.abs(timing).max()))
        print("frequency rms %.0f Hz (mean %+.0f, max %.0f)"
              % (math.sqrt(np.mean(freq ** 2)), freq.mean(), np.abs(freq).max()))
        print("phase rms %.4f rad (mean %+.4f, max %.4f)"
              % (math.sqrt(np.mean(phase ** 2)), phase.mean(), np.abs(phase).max()))


if __name__ == "__main__":
    main()
