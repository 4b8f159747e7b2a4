#!/usr/bin/env python3
"""Front-end unit bench: RTL against the bit-true model, divider checks and broken designs."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[3]
BUILD = ROOT / "build" / "front"
sys.path.insert(0, str(ROOT / "model"))
from brx_model import hb  # noqa: E402

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               PDK / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
RTL = ["brx_pkg.sv", "brx_clock_gate.sv", "brx_sync.sv", "brx_sram_2p.sv", "brx_clkgen.sv", "brx_in.sv", "brx_hb.sv",
       "brx_replay.sv"]
GATE_MODEL = ROOT / "tb" / "models" / "sg13g2_slgcp_1.v"

REPLAY_DELAY = 2024
REPLAY_LATENCY = 2029
REPLAY_RUN = 2028
HB_LATENCY = 16
HB_RUN = 9


SIMULATOR = "verilator"


def build(bench, rtl_dir, name):
    """Compile one testbench and return the command that runs it."""
    work = BUILD / name
    sources = [str(rtl_dir / f) for f in RTL] + [str(GATE_MODEL)] + [str(f) for f in SRAM_MODELS]
    sources.append(str(Path(__file__).parent / bench))
    if SIMULATOR == "icarus":
        # Icarus skips the concurrent assertions, so only the comparisons run there.
        work.mkdir(parents=True, exist_ok=True)
        subprocess.run(["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", Path(bench).stem,
                        "-o", str(work / f"{name}.vvp")] + sources, check=True)
        return ["vvp", "-n", str(work / f"{name}.vvp")]
    command = ["verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--top-module", Path(bench).stem, "-Mdir", str(work),
               "-o", name] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [str(work / name), "+verilator+error+limit+1000"]


def simulate(binary, arguments):
    run = subprocess.run(binary + arguments, capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def stimulus(rows, seed):
    """Random, tone, full-scale and ramp segments with gaps in valid and in both unit enables."""
    generator = np.random.default_rng(seed)
    index = np.arange(rows)
    segment = rows // 4
    i = generator.integers(-2048, 2048, rows)
    q = generator.integers(-2048, 2048, rows)
    tone = np.exp(2j * np.pi * (0.03 + 0.2 * index / rows) * index)
    i[segment:2 * segment] = np.round(1024 * tone.real[segment:2 * segment])
    q[segment:2 * segment] = np.round(1024 * tone.imag[segment:2 * segment])
    square = np.where((index // 2) % 2 == 0, 2047, -2048)
    i[2 * segment:2 * segment + 400] = square[:400]
    q[2 * segment:2 * segment + 400] = -1 - square[:400]
    i[3 * segment:] = (index[3 * segment:] % 4096) - 2048
    q[3 * segment:] = ((index[3 * segment:] // 7) % 4096) - 2048
    # Taps of matching sign around one centre drive the output past full scale.
    peak = np.array([2047, 0, -2048, 0, 2047, 2047, 2047, 0, -2048, 0, 2047])
    for start in range(2 * segment + 400, 2 * segment + 800, 40):
        i[start:start + 11] = peak
        q[start + 20:start + 31] = -1 - peak
    valid = generator.random(rows) > 0.02
    valid[2 * segment:2 * segment + 800] = True

    enable_hb = np.ones(rows, dtype=bool)
    for start, length in ((3000, 7), (3100, 40), (20000, 1), (40000, 300)):
        enable_hb[start:start + length] = False
    enable_replay = np.ones(rows, dtype=bool)
    for start, length in ((1500, 3), (9000, 1), (30000, 2500)):
        enable_replay[start:start + length] = False
    reset = np.zeros(rows, dtype=bool)
    reset[int(rows * 0.8):int(rows * 0.8) + 7] = True
    return i, q, valid, enable_hb, enable_replay, reset


def write_stimulus(path, i, q, valid, enable_hb, enable_replay, reset):
    words = ((reset.astype(np.int64) << 27) | (valid.astype(np.int64) << 26) | (enable_hb.astype(np.int64) << 25)
             | (enable_replay.astype(np.int64) << 24) | ((q & 0xFFF) << 12) | (i & 0xFFF))
    path.write_text("".join(f"{w:07x}\n" for w in words))


def signed(value, bits):
    value = value & ((1 << bits) - 1)
    return np.where(value >= 1 << (bits - 1), value - (1 << bits), value)


def unbroken_runs(enabled):
    """Number of consecutive true entries up to and including each position."""
    run = np.zeros(len(enabled), dtype=np.int64)
    count = 0
    for position, value in enumerate(enabled):
        count = count + 1 if value else 0
        run[position] = count
    return run


def check_epoch(sample_log, hb_log, replay_log, i, q, valid, totals):
    """Check one stretch between two rx resets against the model."""
    failures = []
    count, row = sample_log[:, 1], sample_log[:, 2]
    taken = row >= 0
    raw_i = np.zeros(count.max() + 1, dtype=np.int64)
    raw_q = np.zeros_like(raw_i)
    raw_valid = np.zeros(len(raw_i), dtype=bool)
    raw_i[count[taken]] = i[row[taken]]
    raw_q[count[taken]] = q[row[taken]]
    raw_valid[count[taken]] = valid[row[taken]]
    if count[0] != 1:
        failures.append(f"first sample after reset has index {count[0]}, expected 1")

    # half-band decimator, whose tap lines hold zeros after reset
    padding = np.zeros(10, dtype=np.int64)
    model_i, model_q, model_index, model_valid = hb.decimate(
        np.r_[padding, raw_i], np.r_[padding, raw_q], -10, np.r_[padding.astype(bool), raw_valid])
    first_centre = -4
    hb_count, hb_enable, x_valid, x_index = hb_log[:, 1], hb_log[:, 2], hb_log[:, 3], hb_log[:, 4]
    x_i, x_q, hb_phase = signed(hb_log[:, 5], 16), signed(hb_log[:, 6], 16), hb_log[:, 7]
    if np.any(hb_phase % 2):
        failures.append("clk_rx_d2 edge followed by an odd phase")
    if np.any((hb_log[:, 8] == 1) != (hb_phase == 0)):
        failures.append("clk_rx_d4 edge not aligned with phase 0")
    run = unbroken_runs(hb_enable == 1)
    for k in range(len(hb_log)):
        centre = int(hb_count[k]) - HB_LATENCY
        m = (centre - first_centre) // 2
        expect = run[k] > HB_RUN and 0 <= m < len(model_index) and bool(model_valid[m])
        if bool(x_valid[k]) != expect:
            failures.append(f"hb: x_valid {x_valid[k]} at sample_count {hb_count[k]}, expected {int(expect)}")
        elif expect:
            if (x_index[k] != centre & 0xFFFF or model_index[m] != centre & 0xFFFF or x_i[k] != model_i[m]
                    or x_q[k] != model_q[m]):
                failures.append(f"hb: centre {centre} gave ({x_index[k]}, {x_i[k]}, {x_q[k]}), model "
                                f"({model_index[m]}, {model_i[m]}, {model_q[m]})")
            totals["hb"] += 1
            totals["saturated"] += int(abs(x_i[k]) >= 32767) + int(abs(x_q[k]) >= 32767)
        if len(failures) > 10:
            return failures

    # replay line
    rep_count, rep_enable, rep_write, rep_valid = replay_log[:, 1], replay_log[:, 2], replay_log[:, 3], replay_log[:, 4]
    rep_index, rep_i, rep_q = replay_log[:, 5], signed(replay_log[:, 6], 12), signed(replay_log[:, 7], 12)
    run = unbroken_runs((rep_enable == 1) & (rep_write == 1))
    for k in range(len(replay_log)):
        source = int(rep_count[k]) - REPLAY_LATENCY
        expect = run[k] > REPLAY_RUN and source >= 1 and bool(raw_valid[source])
        if bool(rep_valid[k]) != expect:
            failures.append(f"replay: rep_valid {rep_valid[k]} at sample_count {rep_count[k]}, expected {int(expect)}")
        elif expect:
            if rep_index[k] != source & 0xFFFF or rep_i[k] != raw_i[source] or rep_q[k] != raw_q[source]:
                failures.append(f"replay: sample {source} gave ({rep_index[k]}, {rep_i[k]}, {rep_q[k]}), "
                                f"input ({raw_i[source]}, {raw_q[source]})")
            totals["replay"] += 1
        elif rep_enable[k] and (rep_i[k] != 0 or rep_q[k] != 0):
            failures.append(f"replay: nonzero data with rep_valid low at sample_count {rep_count[k]}")
        if len(failures) > 10:
            return failures

    # slot window, start 1000 and length 500 in the testbench
    window = sample_log[:, 3]
    expected_window = ((count - 1000) % (1 << 32)) < 500
    late = count > 2
    if np.any(window[late] != expected_window[late]):
        failures.append("window_open does not match the sample in the input register")
    return failures


def check_front(output, i, q, valid):
    logs = [np.loadtxt(output / name, dtype=np.int64, ndmin=2) for name in ("input.log", "hb.log", "replay.log")]
    totals = {"hb": 0, "saturated": 0, "replay": 0}
    failures = []
    epochs = np.unique(logs[0][:, 0])
    for epoch in epochs:
        parts = [log[log[:, 0] == epoch] for log in logs]
        failures += check_epoch(*parts, i, q, valid, totals)
    print(f"front: {len(epochs)} reset epochs, {totals['hb']} decimator outputs ({totals['saturated']} saturated "
          f"components) and {totals['replay']} replay samples compared, {len(failures)} failures")
    return failures


def run_front(rtl_dir, name, rows, seed):
    binary = build("tb_front.sv", rtl_dir, name)
    output = BUILD / name / "out"
    output.mkdir(parents=True, exist_ok=True)
    i, q, valid, enable_hb, enable_replay, reset = stimulus(rows, seed)
    write_stimulus(output / "stimulus.hex", i, q, valid, enable_hb, enable_replay, reset)
    code, text = simulate(binary, [f"+stimulus={output / 'stimulus.hex'}", f"+out={output}", f"+rows={rows}"])
    failures = []
    if code != 0 or "Assertion failed" in text or "%Error" in text:
        failures.append("simulation failed: " + " | ".join(sorted(set(re.findall(r"a_\w+", text))))
                        + " | " + " | ".join(line for line in text.splitlines() if "Error" in line)[:200])
    else:
        failures += check_front(output, i, q, valid)
    return failures


def run_clkgen(rtl_dir, name):
    binary = build("tb_clkgen.sv", rtl_dir, name)
    code, text = simulate(binary, [])
    failures = []
    if code != 0 or "Assertion failed" in text or "%Error" in text or "FAIL" in text:
        failures.append("clkgen: " + " | ".join(sorted(set(re.findall(r"a_\w+", text))))
                        + " | " + " | ".join(line for line in text.splitlines() if "FAIL" in line)[:200])
    for line in text.splitlines():
        if line.startswith(("tb_clkgen", "reset", "scan", "mid-run")):
            print(line)
    return failures


# Each broken design must make the named bench fail with the named message.
MUTANTS = [
    ("d2_gate_phase_1", "brx_clkgen.sv", ".enable      (phase[0]),", ".enable      (phase == 2'd1),", "clkgen",
     "a_d2_rate"),
    ("d4_gate_phase_2", "brx_clkgen.sv", ".enable      (phase == 2'd3),", ".enable      (phase == 2'd2),", "clkgen",
     "a_d4_phase"),
    ("capture_one_cycle", "brx_replay.sv", "capture_load <= read_pending;", "capture_load <= bank_access;", "front",
     "a_capture_spacing"),
    ("read_row_written", "brx_replay.sv", "8'((brx_pkg::REPLAY_DEPTH - DELAY) / 8)", "8'd0", "front",
     "a_row_conflict"),
    ("next_bank_wrong", "brx_replay.sv", "replay_addr[2:0] + 3'd1 == 3'(bank);", "replay_addr[2:0] + 3'd2 == 3'(bank);",
     "front", "a_next_address"),
    ("rep_index_offset", "brx_replay.sv", "16'(DELAY + PIPELINE);", "16'(DELAY + PIPELINE - 1);", "front",
     "replay: sample"),
    ("bank_pairs", "brx_replay.sv", "replay_addr[2:0] + 3'd1 == 3'(bank);",
     "2'((replay_addr[2:0] + 3'd1) >> 1) == 2'(bank / 2);", "front", "a_read_spacing"),
    ("count_step", "brx_in.sv", "count_low <= count_low + 16'd1;", "count_low <= count_low + 16'd3;",
     "front", "a_address_step"),
    ("window_late", "brx_in.sv", "{1'b0, ~cfg_window_start[15:0]} + 17'd1;", "{1'b0, ~cfg_window_start[15:0]};",
     "front", "window_open"),
    ("hb_coefficient", "brx_hb.sv", "(18'(middle_sum[channel]) <<< 1)", "(18'(middle_sum[channel]) <<< 0)", "front",
     "hb: centre"),
    ("pair_phase", "brx_in.sv", "end else if (sample_count[0]) begin", "end else if (!sample_count[0]) begin", "front",
     "hb: centre"),
]


def run_mutants(rows, seed):
    failures = []
    for name, file, original, broken, bench, message in MUTANTS:
        rtl_dir = BUILD / f"mutant_{name}" / "rtl"
        rtl_dir.mkdir(parents=True, exist_ok=True)
        for f in RTL:
            shutil.copy(ROOT / "rtl" / f, rtl_dir / f)
        text = (rtl_dir / file).read_text()
        if original not in text:
            failures.append(f"mutant {name}: pattern not found")
            continue
        (rtl_dir / file).write_text(text.replace(original, broken, 1))
        found = run_front(rtl_dir, f"mutant_{name}_bin", rows, seed) if bench == "front" \
            else run_clkgen(rtl_dir, f"mutant_{name}_bin")
        caught = any(message in failure for failure in found)
        print(f"mutant {name}: {'caught' if caught else 'NOT CAUGHT'} ({found[0][:150] if found else 'no failure'})")
        if not caught:
            failures.append(f"mutant {name} not caught by {message}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rows", type=int, default=70000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--mutants", action="store_true", help="also run the broken designs")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    arguments = parser.parse_args()
    global SIMULATOR, BUILD
    SIMULATOR = arguments.simulator
    BUILD = BUILD / "icarus" if SIMULATOR == "icarus" else BUILD
    BUILD.mkdir(parents=True, exist_ok=True)

    failures = run_clkgen(ROOT / "rtl", "clkgen")
    failures += run_front(ROOT / "rtl", "front", arguments.rows, arguments.seed)
    if arguments.mutants:
        failures += run_mutants(min(arguments.rows, 12000), arguments.seed)
    for failure in failures[:20]:
        print("FAIL", failure)
    print("PASS" if not failures else f"FAIL ({len(failures)})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
