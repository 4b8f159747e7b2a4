"""Bit-true model of the trellis detector (u_trellis), and generator of its matched-filter taps.

We approximate SOQPSK-TG by the two-pulse PAM form of Perrins and Rice. With the phase state
theta_n (units of pi/2) after bit n, the pseudo-symbols are b0 = exp(j theta_n) and
b1 = exp(j theta_(n-1)) (1 + j alpha_n). The pulses c0 and c1 are fitted by least squares to the
modulator's own waveform at two samples per bit and truncated to the matched-filter span. The
4-state trellis runs on the precoder input bits a_n directly, state (a_(n-1), a_(n-2)), so the
decided bits are the transmitted bits. Running python3 -m brx_model.trellis taps FILE writes the
tap package rtl/brx_trellis_taps.sv from this file.
"""

import sys

import numpy as np

from . import modem

SPANS = (3, 4, 5, 6)

# fixed-point format
SAMPLE_SHIFT = 6
SAMPLE_BITS = 16 - SAMPLE_SHIFT
TAP_BITS = 6
FILTER_BITS = 10
METRIC_BITS = FILTER_BITS + 5
SURVIVOR_BITS = 62

# registers after the window: filter output, path metrics
PIPELINE_STAGES = 2

# pulse fit
FIT_BITS = 1200
FIT_SEED = 20260
FIT_HALF_SPAN = 16


def look_ahead(span):
    """Pairs after bit n that its matched filter needs."""
    return (span + 1) // 2 - 1


def latency_cycles(span):
    """d4 cycles from the edge that captures bit 0's pair to the edge after which bit_first is high."""
    return look_ahead(span) + PIPELINE_STAGES + SURVIVOR_BITS + 1


def fit_pulses():
    """Least-squares fit of c0 and c1 at two samples per bit, offsets -FIT_HALF_SPAN .. +FIT_HALF_SPAN."""
    rng = np.random.default_rng(FIT_SEED)
    bits = rng.integers(0, 2, FIT_BITS)
    alpha = modem.precode(bits)
    theta = np.cumsum(alpha) % 4
    theta_previous = np.concatenate([[0], theta[:-1]])
    b0 = 1j ** theta
    b1 = (1j ** theta_previous) * (1 + 1j * alpha)
    t0 = 64.0
    n_samples = int(t0) + 4 * (FIT_BITS + 8)
    signal = modem.modulate(bits, t0, n_samples, amplitude=1.0)
    rows = np.arange(2 * FIT_HALF_SPAN + 8, 2 * FIT_BITS - 2 * FIT_HALF_SPAN - 8)
    target = signal[int(t0) + 2 * rows]
    columns = []
    for symbols in (b0, b1):
        for offset in range(-FIT_HALF_SPAN, FIT_HALF_SPAN + 1):
            index = rows - offset
            column = np.where(index % 2 == 0, symbols[np.clip(index // 2, 0, FIT_BITS - 1)], 0)
            columns.append(column)
    matrix = np.array(columns).T
    stacked = np.vstack([matrix.real, matrix.imag])
    solution, *_ = np.linalg.lstsq(stacked, np.concatenate([target.real, target.imag]), rcond=None)
    width = 2 * FIT_HALF_SPAN + 1
    return solution[:width], solution[width:]


_TAP_CACHE = {}


def taps(span):
    """Integer taps (c0, c1), each indexed [window position, lane]; position 0 holds the newest pair."""
    if span not in _TAP_CACHE:
        c0, c1 = fit_pulses()
        scale = (2 ** (TAP_BITS - 1) - 1) / max(np.abs(c0).max(), np.abs(c1).max())
        result = []
        for pulse in (c0, c1):
            table = np.zeros((span, 2), dtype=np.int64)
            for position in range(span):
                for lane in range(2):
                    offset = 2 * (look_ahead(span) - position) + lane
                    table[position, lane] = int(np.round(pulse[FIT_HALF_SPAN + offset] * scale))
            result.append(table)
        _TAP_CACHE[span] = tuple(result)
    return _TAP_CACHE[span]


def filter_shift(span):
    """Right shift from the full matched-filter sum to FILTER_BITS."""
    largest = max(int(np.abs(t).sum()) for t in taps(span)) * 2 ** (SAMPLE_BITS - 1)
    return max(0, largest.bit_length() + 1 - FILTER_BITS)


def sum_bits(span):
    largest = max(int(np.abs(t).sum()) for t in taps(span)) * 2 ** (SAMPLE_BITS - 1)
    return largest.bit_length() + 1


def wrap(value, bits):
    """Two's complement wrap to bits; None keeps the exact value."""
    if bits is None:
        return value
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def branch_metrics(r0_re, r0_im, r1_re, r1_im, odd):
    """G for a[n] = +1 and (a[n-1], a[n-2]) = (+,+), (+,-), (-,-), (-,+); odd bits use the conjugates."""
    q0 = r0_im if odd else -r0_im
    q1 = r1_im if odd else -r1_im
    g0 = r0_re + r1_re
    return [g0, g0 - q1, q0 - r1_re + q1, q0 + q1]


def transitions(g):
    """Per new state, (predecessor, branch metric) with a[n-2] = +1 first, then a[n-2] = -1.

    State index = 2 (a[n-1] == -1) + (a[n-2] == -1); a[n] = -1 negates the branch metric.
    """
    return [((0, g[0]), (1, g[1])),
            ((2, g[3]), (3, g[2])),
            ((0, -g[2]), (1, -g[3])),
            ((2, -g[1]), (3, -g[0]))]


class Trellis:
    """Register-level model of brx_trellis, one step per enabled clk_rx_d4 edge."""

    def __init__(self, span=4, metric_bits=METRIC_BITS):
        self.span = span
        self.metric_bits = metric_bits
        self.c0, self.c1 = taps(span)
        self.shift = filter_shift(span)
        self.window = np.zeros((span, 2, 2), dtype=np.int64)   # [position, lane, rail]
        self.window_valid = [0] * span
        self.window_first = [0] * span
        self.filtered = np.zeros((2, 2), dtype=np.int64)       # [pulse, rail]
        self.filtered_flags = (0, 0)
        self.odd = 0
        self.metric = [0, 0, 0, 0]
        self.survivor = [0, 0, 0, 0]
        self.flag_delay = [(0, 0)] * (SURVIVOR_BITS + 2)

    def outputs(self):
        valid, first = self.flag_delay[-1]
        return (self.survivor[0] >> (SURVIVOR_BITS - 1)) & 1, valid, first

    def step(self, y0_i, y0_q, y1_i, y1_q, first, valid):
        # branch metrics, then add-compare-select and the survivor path
        flags = self.filtered_flags
        odd = 0 if flags[1] else 1 - self.odd
        branch = branch_metrics(int(self.filtered[0, 0]), int(self.filtered[0, 1]),
                                int(self.filtered[1, 0]), int(self.filtered[1, 1]), odd)
        new_metric, new_survivor = self._acs(branch, flags[1])
        self.flag_delay = [flags] + self.flag_delay[:-1]

        # matched filters over the window
        filtered = np.zeros((2, 2), dtype=np.int64)
        for pulse, table in enumerate((self.c0, self.c1)):
            total = (table[:, :, None] * self.window).sum(axis=(0, 1))
            filtered[pulse] = total >> self.shift
        assert -2 ** (FILTER_BITS - 1) <= filtered.min() and filtered.max() < 2 ** (FILTER_BITS - 1)
        position = look_ahead(self.span)
        filtered_flags = (self.window_valid[position], self.window_first[position])

        # input window, samples masked when not valid
        sample = np.array([[y0_i, y0_q], [y1_i, y1_q]], dtype=np.int64) >> SAMPLE_SHIFT
        if not valid:
            sample[:] = 0
        self.window = np.concatenate([sample[None], self.window[:-1]])
        self.window_valid = [valid] + self.window_valid[:-1]
        self.window_first = [first] + self.window_first[:-1]

        self.filtered, self.filtered_flags = filtered, filtered_flags
        self.odd = odd
        self.metric, self.survivor = new_metric, new_survivor
        return self.outputs()

    def _acs(self, g, first):
        metric = [0, 0, 0, 0] if first else self.metric
        pairs = transitions(g)
        new_metric, new_survivor = [], []
        mask = (1 << SURVIVOR_BITS) - 1
        for plus, minus in pairs:
            candidate_plus = wrap(metric[plus[0]] + plus[1], self.metric_bits)
            candidate_minus = wrap(metric[minus[0]] + minus[1], self.metric_bits)
            take_minus = wrap(candidate_minus - candidate_plus, self.metric_bits) >= 0
            if take_minus:
                new_metric.append(candidate_minus)
                new_survivor.append(((self.survivor[minus[0]] << 1) & mask) | 0)
            else:
                new_metric.append(candidate_plus)
                new_survivor.append(((self.survivor[plus[0]] << 1) & mask) | 1)
        return new_metric, new_survivor


def run(span, y0_i, y0_q, y1_i, y1_q, first, valid, metric_bits=METRIC_BITS):
    """Step the model over arrays of enabled-cycle inputs; returns bit_value, bit_valid, bit_first arrays."""
    model = Trellis(span, metric_bits)
    out = np.zeros((len(first), 3), dtype=np.int64)
    for cycle in range(len(first)):
        out[cycle] = model.step(int(y0_i[cycle]), int(y0_q[cycle]), int(y1_i[cycle]), int(y1_q[cycle]),
                                int(first[cycle]), int(valid[cycle]))
    return out[:, 0], out[:, 1], out[:, 2]


def decide(y, span=4, pairs_ahead=8, flush_pairs=None):
    """Decided bits for a burst given y[m] (complex, raw x 16, m = 0 at bit 0), as the RTL delivers them."""
    y = np.asarray(y)
    pairs = len(y) // 2
    if flush_pairs is None:
        flush_pairs = latency_cycles(span) + 4
    total = pairs_ahead + pairs + flush_pairs
    y0 = np.zeros(total, dtype=np.complex128)
    y1 = np.zeros(total, dtype=np.complex128)
    y0[pairs_ahead:pairs_ahead + pairs] = y[0:2 * pairs:2]
    y1[pairs_ahead:pairs_ahead + pairs] = y[1:2 * pairs:2]
    first = np.zeros(total, dtype=np.int64)
    first[pairs_ahead] = 1
    valid = np.zeros(total, dtype=np.int64)
    valid[pairs_ahead:pairs_ahead + pairs] = 1
    value, bit_valid, bit_first = run(span, y0.real.astype(np.int64), y0.imag.astype(np.int64),
                                      y1.real.astype(np.int64), y1.imag.astype(np.int64), first, valid)
    start = int(np.flatnonzero(bit_first)[0])
    return value[start:start + pairs]


def receive(bits, esn0_db, rng, timing_error=0.0, phase_error_deg=0.0, amplitude=modem.AMPLITUDE):
    """y[m] for one burst after an ideal front end, with a residual timing and phase error."""
    t0 = 64
    n_samples = t0 + 4 * (len(bits) + 16)
    signal = modem.modulate(bits, t0 + timing_error, n_samples, amplitude=amplitude,
                            phase_rad=np.deg2rad(phase_error_deg))
    i, q = modem.channel(signal, esn0_db, rng, amplitude)
    positions = t0 + 2 * np.arange(2 * len(bits))
    return 16 * (i[positions] + 1j * q[positions])


def bit_errors(span, esn0_db, bursts, seed, words=16, timing_error=0.0, phase_error_deg=0.0):
    """Errors in the sync word and payload, and in the preamble by position, over several bursts.

    Each burst takes the timing and phase errors at full size with a random sign.
    """
    rng = np.random.default_rng(seed)
    payload_errors = 0
    payload_bits = 0
    preamble = np.zeros(modem.PREAMBLE_REPEATS * 16, dtype=np.int64)
    for _ in range(bursts):
        payload = rng.integers(0, 2 ** 32, words)
        bits = modem.burst_bits(payload)
        tau = timing_error * rng.choice((-1.0, 1.0))
        phase = phase_error_deg * rng.choice((-1.0, 1.0))
        decided = decide(receive(bits, esn0_db, rng, tau, phase), span)
        errors = decided != bits
        start = len(preamble)
        stop = len(bits) - modem.TAIL_BITS
        payload_errors += int(errors[start:stop].sum())
        payload_bits += stop - start
        preamble += errors[:start]
    return payload_errors, payload_bits, preamble


def package_text():
    lines = []
    lines.append("// Generated by model/brx_model/trellis.py (python3 -m brx_model.trellis taps). Do not edit.")
    lines.append("package brx_trellis_taps;")
    lines.append("")
    lines.append(f"  parameter int SAMPLE_SHIFT = {SAMPLE_SHIFT};")
    lines.append(f"  parameter int TAP_BITS = {TAP_BITS};")
    lines.append(f"  parameter int FILTER_BITS = {FILTER_BITS};")
    lines.append(f"  parameter int METRIC_BITS = {METRIC_BITS};")
    lines.append(f"  parameter int SURVIVOR_BITS = {SURVIVOR_BITS};")
    lines.append("")
    lines.append("  // Taps are packed [pulse][window position][lane], TAP_BITS each, position 0 newest")
    for span in SPANS:
        c0, c1 = taps(span)
        words = []
        for table in (c1, c0):
            for position in reversed(range(span)):
                for lane in (1, 0):
                    words.append(int(table[position, lane]) & ((1 << TAP_BITS) - 1))
        value = 0
        for word in words:
            value = (value << TAP_BITS) | word
        width = 2 * span * 2 * TAP_BITS
        hex_digits = (width + 3) // 4
        lines.append(f"  parameter logic [{width - 1}:0] TAPS_SPAN{span} = {width}'h{value:0{hex_digits}x};")
    lines.append("")
    widest = 2 * SPANS[-1] * 2 * TAP_BITS
    lines.append(f"  function automatic logic [{widest - 1}:0] taps(int span);")
    lines.append("    case (span)")
    for span in SPANS:
        lines.append(f"      {span}: return {widest}'(TAPS_SPAN{span});")
    lines.append(f"      default: return {widest}'(TAPS_SPAN{SPANS[-1]});")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic int filter_shift(int span);")
    lines.append("    case (span)")
    for span in SPANS:
        lines.append(f"      {span}: return {filter_shift(span)};")
    lines.append(f"      default: return {filter_shift(SPANS[-1])};")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic int sum_bits(int span);")
    lines.append("    case (span)")
    for span in SPANS:
        lines.append(f"      {span}: return {sum_bits(span)};")
    lines.append(f"      default: return {sum_bits(SPANS[-1])};")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main(argv):
    if len(argv) >= 2 and argv[0] == "taps":
        with open(argv[1], "w") as handle:
            handle.write(package_text())
        return 0
    if argv and argv[0] == "print":
        for span in SPANS:
            c0, c1 = taps(span)
            print(f"span {span}: shift {filter_shift(span)} sum bits {sum_bits(span)}")
            print("  c0", c0[::-1].tolist())
            print("  c1", c1[::-1].tolist())
        return 0
    if argv and argv[0] == "ber":
        span = int(argv[1]) if len(argv) > 1 else 4
        cases = [(10.0, 0.0, 0.0, 100), (15.0, 0.0, 0.0, 300), (15.0, 0.1, 5.0, 300), (20.0, 0.1, 5.0, 300)]
        for esn0_db, timing, phase, bursts in cases:
            errors, bits, preamble = bit_errors(span, esn0_db, bursts, seed=int(esn0_db * 10 + timing * 100),
                                                timing_error=timing, phase_error_deg=phase)
            wrong = np.flatnonzero(preamble).tolist()
            print(f"span {span} Es/N0 {esn0_db:4.1f} dB timing +-{timing} phase +-{phase} deg: "
                  f"{errors} errors in {bits} sync and payload bits (BER {errors / bits:.1e}), "
                  f"preamble bits wrong at least once: {wrong}")
        return 0
    print("usage: python3 -m brx_model.trellis taps FILE | print | ber [SPAN]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
