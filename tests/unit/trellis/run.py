#!/usr/bin/env python3
"""Unit test of u_trellis against the bit-true model at several matched-filter spans.

The stimulus holds a noisy burst with a residual timing and phase error and random clock-gate
gaps, a clean burst followed closely by a second one, samples presented with y_valid low, and
full-scale random samples that reach the widest filter sums and branch metrics. Every output
after every clk_rx_d4 cycle must match the model, and the latency from y_first to bit_first
must be the model's.
"""

import argparse
import os
import subprocess
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

import numpy as np  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from brx_model import modem, trellis  # noqa: E402

BUILD = os.path.join(ROOT, "build", "trellis")
SOURCES = ["rtl/brx_pkg.sv", "rtl/brx_trellis_taps.sv", "rtl/brx_trellis_mf.sv", "rtl/brx_trellis_acs.sv",
           "rtl/brx_trellis.sv", "tests/unit/trellis/tb_trellis.sv"]


def clock_gate_source():
    """The front end's wrapper with the bench's cell model when both exist, else a local copy."""
    wrapper = os.path.join(ROOT, "rtl", "brx_clock_gate.sv")
    cell = os.path.join(ROOT, "tb", "models", "sg13g2_slgcp_1.v")
    if os.path.exists(wrapper) and os.path.exists(cell):
        return [wrapper, cell]
    local = os.path.join(BUILD, "brx_clock_gate.sv")
    with open(local, "w") as handle:
        handle.write(
            "module brx_clock_gate (input logic clk, enable, test_enable, output logic clk_gated);\n"
            "  logic enable_latched;\n"
            "  always_latch begin\n"
            "    if (!clk) enable_latched = enable | test_enable;\n"
            "  end\n"
            "  assign clk_gated = clk & enable_latched;\n"
            "endmodule\n")
    return [local]


class Stimulus:
    """Per-cycle inputs; pairs are consumed only on enabled cycles, as upstream is gated alike."""

    def __init__(self, rng):
        self.rng = rng
        self.rows = []

    def junk(self):
        return [int(v) for v in self.rng.integers(-32768, 32768, 4)]

    def idle(self, cycles, enable=1):
        for _ in range(cycles):
            self.rows.append([enable, 0, 0] + self.junk())

    def pairs(self, y, first_at=None, valid=None, gap_rate=0.0):
        y = np.asarray(y)
        count = len(y) // 2
        for index in range(count):
            while self.rng.random() < gap_rate:
                self.rows.append([0, int(self.rng.random() < 0.5), int(self.rng.random() < 0.5)] + self.junk())
            y0 = y[2 * index]
            y1 = y[2 * index + 1]
            is_valid = 1 if valid is None else int(valid[index])
            values = [int(y0.real), int(y0.imag), int(y1.real), int(y1.imag)]
            if not is_valid:
                values = self.junk()
            self.rows.append([1, int(index == first_at), is_valid] + values)


def burst_samples(rng, esn0_db, timing_error, phase_deg, words, pairs_ahead):
    payload = rng.integers(0, 2 ** 32, words)
    bits = modem.burst_bits(payload)
    t0 = 64 + 2 * pairs_ahead * 2
    n_samples = t0 + 4 * (len(bits) + 16)
    signal = modem.modulate(bits, t0 + timing_error, n_samples, phase_rad=np.deg2rad(phase_deg))
    i, q = modem.channel(signal, esn0_db, rng)
    positions = t0 - 4 * pairs_ahead + 2 * np.arange(2 * (len(bits) + pairs_ahead))
    return bits, 16 * (i[positions] + 1j * q[positions])


def make_stimulus(seed):
    rng = np.random.default_rng(seed)
    stimulus = Stimulus(rng)
    stimulus.idle(6)

    # noisy burst with gate gaps, valid samples ahead of y_first
    pairs_ahead = 10
    _, y = burst_samples(rng, 11.0, 0.08, -4.0, 8, pairs_ahead)
    stimulus.pairs(y, first_at=pairs_ahead, gap_rate=0.05)
    stimulus.idle(90)

    # clean burst, then a second burst soon after its last bit
    clean_bits, y = burst_samples(rng, None, 0.0, 0.0, 4, 2)
    stimulus.pairs(y, first_at=2)
    _, y = burst_samples(rng, 16.0, -0.1, 5.0, 2, 4)
    valid = np.ones(len(y) // 2, dtype=np.int64)
    valid[40:43] = 0
    stimulus.pairs(y, first_at=4, valid=valid)
    stimulus.idle(20, enable=0)
    stimulus.idle(75)

    # full-scale random samples with a few restarts
    count = 400
    y = rng.integers(-32768, 32768, 2 * count) + 1j * rng.integers(-32768, 32768, 2 * count)
    y[:64] = np.where(rng.random(64) < 0.5, -32768 - 32768j, 32767 + 32767j)
    valid = (rng.random(count) < 0.9).astype(np.int64)
    for start in (0, 150, 290):
        stimulus.pairs(y[2 * start:2 * (start + 140)], first_at=5, valid=valid[start:start + 140])
    stimulus.idle(80)
    return np.array(stimulus.rows, dtype=np.int64), clean_bits


def expected_outputs(span, rows):
    enabled = rows[:, 0] == 1
    model = trellis.Trellis(span)
    outputs = np.zeros((len(rows), 3), dtype=np.int64)
    current = (0, 0, 0)
    for cycle, row in enumerate(rows):
        if enabled[cycle]:
            current = model.step(row[3], row[4], row[5], row[6], row[1], row[2])
        outputs[cycle] = current
    return outputs


def write_vectors(path, rows, outputs):
    with open(path, "w") as handle:
        for row, out in zip(rows, outputs):
            value = (int(row[0]) << 69) | (int(row[1]) << 68) | (int(row[2]) << 67)
            value |= (int(out[0]) << 66) | (int(out[1]) << 65) | (int(out[2]) << 64)
            for index, sample in enumerate((row[3], row[4], row[5], row[6])):
                value |= (int(sample) & 0xFFFF) << (16 * index)
            handle.write(f"{value:018x}\n")


def build(simulator, span, latency):
    directory = os.path.join(BUILD, f"span{span}_{simulator}")
    os.makedirs(directory, exist_ok=True)
    sources = clock_gate_source() + [os.path.join(ROOT, s) for s in SOURCES]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   f"-GMF_SPAN_BITS={span}", f"-GLATENCY={latency}",
                   "--top-module", "tb_trellis", "--Mdir", directory, "-o", "tb_trellis"] + sources
        run_sim = [os.path.join(directory, "tb_trellis")]
    else:
        image = os.path.join(directory, "tb_trellis.vvp")
        command = ["iverilog", "-g2012", "-s", "tb_trellis", f"-Ptb_trellis.MF_SPAN_BITS={span}",
                   f"-Ptb_trellis.LATENCY={latency}", "-o", image] + sources
        run_sim = ["vvp", "-n", image]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        return None
    return run_sim


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spans", default="3,4,6")
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the bench fail")
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)

    rows, clean_bits = make_stimulus(args.seed)
    failures = 0
    for span in [int(s) for s in args.spans.split(",")]:
        outputs = expected_outputs(span, rows)

        # the clean burst must come out exactly as sent
        starts = np.flatnonzero(np.diff(outputs[:, 2], prepend=0) == 1)
        kept = len(clean_bits) - modem.TAIL_BITS
        decided = outputs[starts[1]:starts[1] + kept, 0]
        if not np.array_equal(decided, clean_bits[:kept]):
            print(f"FAIL span {span}: model does not decode the clean burst")
            failures += 1

        if args.corrupt:
            valid_cycles = np.flatnonzero(outputs[:, 1] == 1)
            outputs[valid_cycles[len(valid_cycles) // 2], 0] ^= 1
        path = os.path.join(BUILD, f"vectors_span{span}.hex")
        write_vectors(path, rows, outputs)
        run_sim = build(args.simulator, span, trellis.latency_cycles(span))
        if run_sim is None:
            print(f"FAIL span {span}: build failed")
            failures += 1
            continue
        result = subprocess.run(run_sim + [f"+vectors={path}", f"+cycles={len(rows)}"],
                                capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS", "FAIL", "MISMATCH"))]
        print("\n".join(lines) if lines else result.stdout[-2000:] + result.stderr[-2000:])
        if not any(line.startswith("PASS") for line in lines):
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
