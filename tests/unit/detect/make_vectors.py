#!/usr/bin/env python3
"""Per-cycle input vectors and expected outputs for the brx_detect unit bench."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from brx_model import detect, hb, modem  # noqa: E402

# Replay output index behind the decimated sample's index, in raw samples
REPLAY_LAG = 2029 - hb.LATENCY_SAMPLES
FIELDS = ("x_i", "x_q", "x_index", "x_valid", "window_open", "cfg_enable",
          "burst_done", "burst_no_sync", "hclk_reset_seen", "rep_index")


def stream(length, bursts, esn0_db, seed):
    raw_i, raw_q, _ = modem.make_stream(length, bursts, esn0_db, seed)
    x_i, x_q, x_index, _ = hb.decimate(raw_i, raw_q, 0)
    return x_i, x_q, x_index


def random_bursts(rng, starts):
    return [dict(t0=float(start + rng.uniform(0.0, 4.0)), words=[int(w) for w in rng.integers(0, 1 << 32, 2)],
                 freq_hz=float(rng.uniform(-100e3, 100e3)), phase_rad=float(rng.uniform(-math.pi, math.pi)))
            for start in starts]


def base_inputs(x_i, x_q, x_index, replay_lag=REPLAY_LAG):
    cycles = len(x_i)
    inputs = dict(x_i=np.asarray(x_i) & 0xFFFF, x_q=np.asarray(x_q) & 0xFFFF, x_index=np.asarray(x_index),
                  x_valid=np.ones(cycles, np.int64), window_open=np.ones(cycles, np.int64),
                  cfg_enable=np.ones(cycles, np.int64), burst_done=np.zeros(cycles, np.int64),
                  burst_no_sync=np.zeros(cycles, np.int64), hclk_reset_seen=np.zeros(cycles, np.int64))
    inputs["rep_index"] = (np.asarray(x_index) - replay_lag) & 0xFFFF
    return inputs


def simulate(inputs, cfg):
    model = detect.Detector()
    state, valid = model.run(dict((k, v) for k, v in inputs.items()), cfg)
    return model, state, valid


def schedule(inputs, cfg, actions):
    """Apply one action per detected burst, in order, re-running the model after each.

    An action is (kind, delay) from the rise of est_valid: 'done' or 'no_sync' pulse burst_done for
    two cycles, 'reset' raises hclk_reset_seen for ten cycles, 'none' leaves the burst to the watchdog."""
    for number, (kind, delay) in enumerate(actions):
        # a negative delay falls in ESTIMATE, so it must be the last action
        assert delay >= 0 or number == len(actions) - 1
        model, _, _ = simulate(inputs, cfg)
        if len(model.estimates) <= number:
            raise SystemExit("burst %d was not detected" % number)
        cycle = model.estimates[number][0] + delay
        if kind in ("done", "no_sync"):
            inputs["burst_done"][cycle:cycle + 2] = 1
            inputs["burst_no_sync"][cycle:cycle + 2] = 1 if kind == "no_sync" else 0
        elif kind == "reset":
            inputs["hclk_reset_seen"][cycle:cycle + 10] = 1
    return simulate(inputs, cfg)


def case_bursts(rng):
    bursts = random_bursts(rng, [3000, 8000, 13000])
    x_i, x_q, x_index = stream(17000, bursts, 15.0, int(rng.integers(1 << 30)))
    cfg = dict(threshold=0x0800, sync_limit=320, frame_words=16)
    inputs = base_inputs(x_i, x_q, x_index)
    return inputs, cfg, [("done", 1200), ("no_sync", 900), ("done", 1000)], bursts


def case_noise(rng):
    x_i, x_q, x_index = stream(9000, [], 15.0, int(rng.integers(1 << 30)))
    cfg = dict(threshold=0x0800, sync_limit=320, frame_words=16)
    inputs = base_inputs(x_i, x_q, x_index)
    inputs["window_open"][:] = 0
    inputs["window_open"][100:3600] = 1
    return inputs, cfg, [], []


def case_window(rng):
    bursts = random_bursts(rng, [2000, 5000])
    x_i, x_q, x_index = stream(9000, bursts, 18.0, int(rng.integers(1 << 30)))
    cfg = dict(threshold=0x0800, sync_limit=320, frame_words=16)
    inputs = base_inputs(x_i, x_q, x_index)
    inputs["window_open"][:] = 0
    inputs["window_open"][200:(2000 + 300) // 2] = 1
    inputs["window_open"][(2000 + 1600) // 2:] = 1
    inputs["x_valid"][2100:2103] = 0
    return inputs, cfg, [("done", 800)], bursts[1:]


def case_late(rng):
    bursts = random_bursts(rng, [2000])
    x_i, x_q, x_index = stream(4000, bursts, 20.0, int(rng.integers(1 << 30)))
    cfg = dict(threshold=0x0800, sync_limit=320, frame_words=16)
    inputs = base_inputs(x_i, x_q, x_index, replay_lag=900)
    return inputs, cfg, [], []


def case_watchdog(rng):
    bursts = random_bursts(rng, [2000, 9000, 13000, 16000])
    x_i, x_q, x_index = stream(20000, bursts, 18.0, int(rng.integers(1 << 30)))
    cfg = dict(threshold=0x0800, sync_limit=64, frame_words=1)
    inputs = base_inputs(x_i, x_q, x_index)
    return inputs, cfg, [("none", 0), ("reset", 300), ("reset", -100)], bursts


# Filler bits after the preamble that bring the peak a period late above the top one, at
# offsets near 100 kHz, so the anchored peak must hold it off. The filler goes in as the top
# of the 64-bit word after the preamble. At 7 dB noise also anchors early peaks now and then,
# which the rising correlation must free.
def case_anchor(rng):
    fillers = [(0x8C02AFE1, -89354.0, 725.0), (0x619A5A0F, 100e3, 1024.0), (0xC99A0F5A, -100e3, 1024.0),
               (0x272895B0, -92569.0, 1024.0)]
    bursts = []
    for start, (filler, freq_hz, amplitude) in zip([3000, 8000, 13000, 18000], fillers):
        bursts.append(dict(t0=float(start + rng.uniform(0.0, 4.0)), sync_word=(filler << 32) | 0x034776C7,
                           words=[0x272895B0, int(rng.integers(0, 1 << 32))], freq_hz=freq_hz,
                           phase_rad=float(rng.uniform(-math.pi, math.pi)), amplitude=amplitude))
    x_i, x_q, x_index = stream(22000, bursts, 7.0, int(rng.integers(1 << 30)))
    cfg = dict(threshold=0x0800, sync_limit=320, frame_words=16)
    inputs = base_inputs(x_i, x_q, x_index)
    return inputs, cfg, [("done", 1200), ("done", 900), ("done", 1000), ("done", 800)], bursts


CASES = dict(bursts=case_bursts, noise=case_noise, window=case_window, late=case_late, watchdog=case_watchdog,
             anchor=case_anchor)


def write(directory, name, inputs, cfg, model, state, valid):
    path = os.path.join(directory, name)
    with open(path + ".vec", "w") as out:
        out.write("%x %x %x %d\n" % (cfg["threshold"], cfg["sync_limit"], cfg["frame_words"], len(state)))
        columns = [np.asarray(inputs[k], np.int64) for k in FIELDS]
        for row in zip(*columns):
            out.write(" ".join("%x" % v for v in row) + "\n")
    with open(path + ".expected", "w") as out:
        out.write("cycles %d\n" % len(state))
        out.write("peaks_detected %d\n" % model.peaks_detected)
        out.write("bursts_abandoned %d\n" % model.bursts_abandoned)
        for cycle, result in model.estimates:
            out.write("estimate %d %06x %04x %04x %03x %04x %04x\n"
                      % (cycle, result["est_freq"], result["est_phase"], result["est_start"], result["est_tau"],
                         result["est_peak_index"], result["est_peak_mag"]))
        np.savetxt(path + ".state", np.stack([state, valid], axis=1), fmt="%d")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=20)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.cases:
        rng = np.random.default_rng(args.seed + list(CASES).index(name))
        inputs, cfg, actions, bursts = CASES[name](rng)
        model, state, valid = schedule(inputs, cfg, actions)
        write(args.out, name, inputs, cfg, model, state, valid)
        print("%s: %d cycles, %d peaks, %d abandoned, %d estimates"
              % (name, len(state), model.peaks_detected, model.bursts_abandoned, len(model.estimates)))


if __name__ == "__main__":
    main()
