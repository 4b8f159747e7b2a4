#!/usr/bin/env python3
"""Unit test of u_derot and u_interp against the bit-true model."""

import argparse
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from brx_model import derot, interp, modem  # noqa: E402

BUILD = os.path.join(ROOT, "build", "derot")
SOURCES = ["rtl/brx_sincos.sv", "rtl/brx_farrow.sv", "rtl/brx_derot.sv", "rtl/brx_interp.sv",
           "tests/unit/derot/tb_derot.sv"]
TAIL = 40


def clock_gate_source(simulator):
    """Icarus runs the project's wrapper on the kit's cell model. Verilator cannot run that
    model (its latch uses the timing checks' delayed nets), so it gets a behavioural gate."""
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    wrapper = os.path.join(ROOT, "rtl", "brx_clock_gate.sv")
    cells = [os.path.join(kit, "sg13g2_udp.v"), os.path.join(kit, "sg13g2_stdcell.v")]
    if simulator == "icarus" and os.path.exists(wrapper) and all(os.path.exists(c) for c in cells):
        return [wrapper] + cells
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


def build(simulator):
    os.makedirs(BUILD, exist_ok=True)
    sources = clock_gate_source(simulator) + [os.path.join(ROOT, s) for s in SOURCES]
    if simulator == "verilator":
        command = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "--top-module", "tb_derot", "--Mdir", os.path.join(BUILD, "obj"), "-o", "tb_derot"] + sources
        run_sim = [os.path.join(BUILD, "obj", "tb_derot")]
    else:
        image = os.path.join(BUILD, "tb_derot.vvp")
        command = ["iverilog", "-g2012", "-gsupported-assertions", "-gspecify", "-s", "tb_derot", "-o", image] + sources
        run_sim = ["vvp", "-n", image]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("build failed")
    return run_sim


def make_samples(rng, kind, first, length, est_freq, est_phase, est_start, est_tau):
    if kind == "random":
        i = rng.integers(-2048, 2048, length)
        q = rng.integers(-2048, 2048, length)
        return i, q, None
    # A modulated burst whose carrier and timing match the estimates, so the output must be clean
    t0 = est_start - first + est_tau / 256.0
    freq_hz = derot.signed(est_freq, 24) / 2.0 ** 24 * modem.SAMPLE_RATE_HZ
    bits = rng.integers(0, 2, length // 4 + 8)
    carrier_at_start = 2 * np.pi * freq_hz / modem.SAMPLE_RATE_HZ * (est_start - first)
    phase_rad = 2 * np.pi * est_phase / 65536.0 - carrier_at_start
    signal = modem.modulate(bits, t0, length, freq_hz=freq_hz, phase_rad=phase_rad)
    i, q = modem.channel(signal, None if kind == "clean" else 18.0, rng)
    return i, q, bits


def make_bursts(seed):
    """Every arrival phase of the replay index against the clock phase, all four values of
    est_tau[9:8] and both parities of est_start/4, with random, modulated and saturating
    samples, and one burst whose raw index wraps through zero."""
    rng = np.random.default_rng(seed)
    bursts = []
    kinds = ["random", "clean", "noisy", "random"]
    number = 0
    for skew in range(4):
        for tau_high in range(4):
            for start_odd in range(2):
                margin = int(rng.integers(14, 40))
                est_start = 4 * (2 * int(rng.integers(100, 8000)) + start_odd)
                if number == 5:
                    est_start = 65536 - 8 + 4 * start_odd
                first = est_start - margin
                length = int(rng.integers(120, 260))
                est_tau = 256 * tau_high + int(rng.integers(0, 256))
                est_freq = int(rng.integers(0, 1 << 24))
                if number % 3 == 1:
                    est_freq = int(rng.integers(-3000, 3000)) & 0xFFFFFF
                est_phase = int(rng.integers(0, 1 << 16))
                kind = kinds[number % 4]
                i, q, bits = make_samples(rng, kind, first, length, est_freq, est_phase, est_start, est_tau)
                if number % 8 == 3:
                    i[::3] = -2048
                    q[::3] = -2048
                bursts.append(dict(number=number, skew=skew, first=first, length=length,
                                   raise_at=int(rng.integers(0, margin - 12)), drop_at=length - TAIL,
                                   est_freq=est_freq, est_phase=est_phase, est_start=est_start,
                                   est_tau=est_tau, i=i, q=q, kind=kind, bits=bits))
                number += 1
    return bursts


def write_stimulus(bursts, path):
    words = [len(bursts)]
    for b in bursts:
        words += [b["first"] & 0xFFFFFFFF, b["skew"], b["length"], b["raise_at"], b["drop_at"],
                  b["est_freq"], b["est_phase"], b["est_start"] & 0xFFFF, b["est_tau"]]
        words += [((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF) for i, q in zip(b["i"], b["q"])]
    with open(path, "w") as handle:
        handle.write("\n".join(f"{w:08x}" for w in words) + "\n")


def parse_log(path):
    records = {}
    current = None
    ended = False
    with open(path) as handle:
        for line in handle:
            field = line.split()
            if field[0] == "C":
                current = int(field[1])
                records[current] = dict(start=None, lanes=[], pairs=[])
            elif field[0] == "S":
                records[current]["start"] = int(field[1])
            elif field[0] == "L":
                records[current]["lanes"].append([int(v) for v in field[1:]])
            elif field[0] == "Y":
                records[current]["pairs"].append([int(v) for v in field[1:]])
            elif field[0] == "E":
                ended = True
    return records, ended


def check_burst(b, record):
    """Returns (errors, figures) for one burst."""
    errors = []
    index, real, imag = derot.derotate(b["i"], b["q"], b["first"], b["est_freq"], b["est_phase"], b["est_start"])
    lane_index, lane0_i, lane0_q, lane1_i, lane1_q = derot.lanes(index, real, imag)
    y_i, y_q = interp.interpolate(index, real, imag, b["est_start"], b["est_tau"])
    lanes = record["lanes"]
    pairs = record["pairs"]
    drive = record["start"]

    # Lanes
    if not lanes:
        return ["no valid lane pair"], {}
    expected_first = (b["est_start"] - derot.HISTORY) & 0xFFFF
    if lanes[0][1] != expected_first:
        errors.append(f"first lane index {lanes[0][1]}, expected {expected_first}")
    latencies = set()
    for k, (cycle, idx, a, bq, c, d) in enumerate(lanes):
        if k >= len(lane_index):
            errors.append("more lane pairs than samples")
            break
        if idx != lane_index[k] & 0xFFFF:
            errors.append(f"lane {k}: index {idx}, expected {lane_index[k] & 0xFFFF}")
            break
        if (a, bq, c, d) != (lane0_i[k], lane0_q[k], lane1_i[k], lane1_q[k]):
            errors.append(f"lane {k} (index {idx}): {(a, bq, c, d)} expected "
                          f"{(lane0_i[k], lane0_q[k], lane1_i[k], lane1_q[k])}")
            break
        if k and cycle != lanes[k - 1][0] + 2:
            errors.append(f"lane {k}: gap before cycle {cycle}")
            break
        latencies.add(cycle - (drive + int(lane_index[k]) + 1 - b["first"]))
    covered = int(lane_index[len(lanes) - 1]) + 1 - b["first"]
    if covered < b["drop_at"] - 4:
        errors.append(f"lanes stop at sample {covered}, est_valid fell at {b['drop_at']}")

    # Output pairs
    valid_pairs = [p for p in pairs if p[2]]
    if not valid_pairs:
        return errors + ["no valid output pair"], {}
    if pairs[0][1] != 1 or pairs[0][2] != 1:
        errors.append("first captured pair is not marked first and valid")
    if any(p[1] for p in pairs[1:]):
        errors.append("y_first set on a later pair")
    interp_latency = set()
    tau_high = b["est_tau"] >> 8
    lane_cycle = {idx: cycle for cycle, idx, *_ in lanes}
    for k, (cycle, first, valid, a, bq, c, d) in enumerate(pairs):
        if not valid:
            errors.append(f"pair {k}: y_valid low inside the burst")
            break
        if k and cycle != pairs[k - 1][0] + 4:
            errors.append(f"pair {k}: not on consecutive clk_rx_d4 edges")
            break
        if 2 * k + 1 >= len(y_i):
            errors.append("more output pairs than the model gives")
            break
        expected = tuple(int(v) for v in (y_i[2 * k], y_q[2 * k], y_i[2 * k + 1], y_q[2 * k + 1]))
        if (a, bq, c, d) != expected:
            errors.append(f"pair {k}: {(a, bq, c, d)} expected {expected}")
            break
        newest = b["est_start"] + tau_high + 2 * (2 * k + 1) + 2
        arrival = lane_cycle.get((newest - newest % 2) & 0xFFFF)
        if arrival is not None:
            interp_latency.add(cycle - 2 - arrival)
    # Every lane pair is used: y[m] needs the samples up to est_start + est_tau[9:8] + 2m + 2
    outputs = (2 * len(lanes) - 7 - tau_high) // 2 + 1
    if len(pairs) != outputs // 2:
        errors.append(f"{len(pairs)} output pairs for {len(lanes)} lane pairs, expected {outputs // 2}")
    newest = b["est_start"] + tau_high + 4
    figures = dict(lane_latency=sorted(latencies), interp_latency=sorted(interp_latency),
                   pairs=len(pairs), lanes=len(lanes),
                   first_capture=pairs[0][0] - (drive + newest - b["first"]))

    # A clean burst must come out as the transmitted baseband, y[m] at T0 + 2m
    if b["kind"] == "clean" and b["bits"] is not None and not errors:
        alpha = modem.precode(b["bits"])
        m = np.arange(2 * len(pairs))
        k = np.arange(len(alpha))
        phase = np.pi * (modem.phase_pulse(m[:, None] / 2.0 - k[None, :]) * alpha[None, :]).sum(axis=1)
        ideal = 16 * modem.AMPLITUDE * np.exp(1j * phase)
        received = np.array([complex(p[3], p[4]) for p in pairs] + [complex(p[5], p[6]) for p in pairs])
        received = received.reshape(2, -1).T.reshape(-1)
        error = np.sqrt(np.mean(np.abs(received - ideal) ** 2)) / (16 * modem.AMPLITUDE)
        figures["error_vector"] = error
        if error > 0.01:
            errors.append(f"clean burst differs from the ideal baseband by {100 * error:.2f} % rms")
    return errors, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--fault", choices=["pairing", "mu", "timing", "index"],
                        help="inject a fault that the checks must catch: u_interp sees the d4 phase two "
                             "clk_rx cycles off, the model's mu is one LSB off, or the timing estimate "
                             "given to both is a quarter sample off the transmitted one, or the "
                             "replay index skips a sample inside the first burst")
    args = parser.parse_args()

    run_sim = build(args.simulator)
    bursts = make_bursts(args.seed)
    if args.fault == "timing":
        for b in bursts:
            b["est_tau"] = (b["est_tau"] + 64) % 1024 if b["est_tau"] % 256 < 192 else b["est_tau"] - 64
    stimulus = os.path.join(BUILD, "stimulus.hex")
    log = os.path.join(BUILD, f"log_{args.simulator}.txt")
    write_stimulus(bursts, stimulus)
    plusargs = [f"+stim={stimulus}", f"+log={log}"]
    if args.fault == "pairing":
        plusargs.append("+phase_offset=2")
    if args.fault == "index":
        plusargs.append(f"+index_skip={bursts[0]['length'] // 2}")
    result = subprocess.run(run_sim + plusargs, cwd=BUILD,
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode != 0 or "Assertion failed" in output or "ERROR:" in output:
        print(result.stdout[-4000:], result.stderr[-4000:])
        print("0 passed, 1 failed")
        return 1
    records, ended = parse_log(log)
    if not ended:
        print("simulation did not finish")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    all_figures = []
    print("burst kind    skew start/4 tau[9:8] delay lanes pairs lane_latency interp_latency result")
    for b in bursts:
        record = records.get(b["number"])
        if record is None:
            errors, figures = ["no record"], {}
        else:
            if args.fault == "mu":
                b = dict(b, est_tau=b["est_tau"] ^ 1)
            errors, figures = check_burst(b, record)
            all_figures.append(figures)
        interp_latency = figures.get("interp_latency", [])
        delay = "-" if len(interp_latency) != 1 else str((interp_latency[0] - 6) // 2)
        error_vector = figures.get("error_vector")
        note = "" if error_vector is None else f"  error vector {100 * error_vector:.2f} % rms"
        print(f"{b['number']:5d} {b['kind']:7s} {b['skew']:4d} {(b['est_start'] // 4) % 2:7d} "
              f"{b['est_tau'] >> 8:8d} {delay:>5s} {figures.get('lanes', 0):5d} {figures.get('pairs', 0):5d} "
              f"{str(figures.get('lane_latency', [])):>12s} {str(interp_latency):>14s} "
              f"{'ok' if not errors else 'FAIL'}{note}")
        for error in errors:
            print("      ", error)
        if errors:
            failed += 1
        else:
            passed += 1
    captures = [figures["first_capture"] for figures in all_figures if "first_capture" in figures]
    if captures:
        print(f"y_first reaches u_trellis {min(captures)} to {max(captures)} clk_rx cycles after rep_* "
              "shows raw sample est_start + est_tau[9:8] + 4")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
