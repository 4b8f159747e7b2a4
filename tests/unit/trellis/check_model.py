#!/usr/bin/env python3
"""Checks of the trellis model itself, before the RTL is compared with it.

The branch metrics must equal Re{r0 conj(b0)} + Re{r1 conj(b1)} with the pseudo-symbols taken from
the modulator's own precoder, the modulo path metrics must decide exactly as unbounded ones, clean
and mildly impaired bursts must decode without error at every span, and the committed tap package
must be what the model generates.
"""

import itertools
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from brx_model import modem, trellis  # noqa: E402


def reference_branch(bits, r0, r1):
    """Branch metric of the last bit of a short sequence, straight from the precoder."""
    alpha = modem.precode(bits)
    theta = np.cumsum(alpha) % 4
    b0 = 1j ** theta[-1]
    b1 = 1j ** theta[-2] * (1 + 1j * alpha[-1])
    return (r0 * np.conj(b0)).real + (r1 * np.conj(b1)).real


def model_branch(parity, a, r0, r1):
    """The model's branch metric for (a[n], a[n-1], a[n-2]), through its own transition table."""
    g = trellis.branch_metrics(r0.real, r0.imag, r1.real, r1.imag, parity)
    new_state = 2 * (a[0] < 0) + (a[1] < 0)
    predecessor = 2 * (a[1] < 0) + (a[2] < 0)
    choice = trellis.transitions(g)[new_state][1 if a[2] < 0 else 0]
    assert choice[0] == predecessor
    return choice[1]


def check_branch_metrics(rng):
    failures = 0
    for length in (6, 7):
        for history in itertools.product((0, 1), repeat=length - 3):
            for last in itertools.product((0, 1), repeat=3):
                bits = np.array(history + last)
                r0 = complex(*rng.integers(-500, 500, 2))
                r1 = complex(*rng.integers(-500, 500, 2))
                a = tuple(2 * b - 1 for b in last[::-1])
                expected = reference_branch(bits, r0, r1)
                got = model_branch((length - 1) % 2, a, r0, r1)
                if abs(expected - got) > 1e-9:
                    failures += 1
    return failures


def stimulus(rng, span):
    """Noisy bursts back to back, then full-scale random samples, as enabled-cycle arrays."""
    parts = []
    for esn0_db in (6.0, 9.0):
        bits = modem.burst_bits(rng.integers(0, 2 ** 32, 8))
        y = trellis.receive(bits, esn0_db, rng)
        parts.append(y)
    parts.append(rng.integers(-32768, 32768, 800) + 1j * rng.integers(-32768, 32768, 800))
    y0, y1, first, valid = [], [], [], []
    for y in parts:
        pairs = len(y) // 2
        y0 += [0] * span + list(y[0::2][:pairs])
        y1 += [0] * span + list(y[1::2][:pairs])
        first += [0] * span + [1] + [0] * (pairs - 1)
        valid += [0] * span + [1] * pairs
    tail = trellis.latency_cycles(span) + 2
    y0 = np.array(y0 + [0] * tail)
    y1 = np.array(y1 + [0] * tail)
    first = np.array(first + [0] * tail)
    valid = np.array(valid + [0] * tail)
    return (y0.real.astype(np.int64), y0.imag.astype(np.int64), y1.real.astype(np.int64),
            y1.imag.astype(np.int64), first, valid)


def check_modulo_metrics(rng, span):
    inputs = stimulus(rng, span)
    wrapped = trellis.run(span, *inputs)
    exact = trellis.run(span, *inputs, metric_bits=None)
    return sum(int(np.sum(a != b)) for a, b in zip(wrapped, exact))


def check_clean_bursts(rng, span):
    errors = 0
    for esn0_db, timing, phase in ((None, 0.0, 0.0), (None, 0.1, -5.0), (20.0, -0.1, 5.0)):
        bits = modem.burst_bits(rng.integers(0, 2 ** 32, 4))
        decided = trellis.decide(trellis.receive(bits, esn0_db, rng, timing, phase), span)
        errors += int(np.sum(decided[:-modem.TAIL_BITS] != bits[:-modem.TAIL_BITS]))
    return errors


def main():
    rng = np.random.default_rng(3)
    failures = 0

    errors = check_branch_metrics(rng)
    print(f"{'PASS' if errors == 0 else 'FAIL'} branch metrics against the precoder: {errors} differences")
    failures += errors != 0

    for span in trellis.SPANS:
        errors = check_modulo_metrics(rng, span)
        print(f"{'PASS' if errors == 0 else 'FAIL'} span {span} modulo path metrics: {errors} differences")
        failures += errors != 0
        errors = check_clean_bursts(rng, span)
        print(f"{'PASS' if errors == 0 else 'FAIL'} span {span} clean bursts: {errors} bit errors")
        failures += errors != 0

    with open(os.path.join(ROOT, "rtl", "brx_trellis_taps.sv")) as handle:
        committed = handle.read()
    same = committed == trellis.package_text()
    print(f"{'PASS' if same else 'FAIL'} rtl/brx_trellis_taps.sv matches the model")
    failures += not same
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
