#!/usr/bin/env python3
"""Unit tests of u_sync, u_cdc and u_ahb against the framing model."""

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

from brx_model import framer  # noqa: E402

BUILD = os.path.join(ROOT, "build", "back")
HERE = "tests/unit/back"
RTL = ["rtl/brx_pkg.sv", "rtl/brx_async_fifo.sv", "rtl/brx_cdc.sv", "rtl/brx_framer.sv",
       "rtl/brx_ahb.sv", "rtl/brx_ahb_rx.sv"]
PREAMBLE = 0xCD98
ABORTED_WORD = framer.ABORTED_FLAG << 24

STUB_SYNC = """module brx_sync #(parameter int WIDTH = 1, parameter logic [WIDTH-1:0] RESET_VALUE = '0)
  (input logic clk, rst_n, input logic [WIDTH-1:0] d, output logic [WIDTH-1:0] q);
  logic [WIDTH-1:0] stage;
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage <= RESET_VALUE;
      q <= RESET_VALUE;
    end else begin
      stage <= d;
      q <= stage;
    end
endmodule
"""

STUB_GATE = """module brx_clock_gate (input logic clk, enable, test_enable, output logic clk_gated);
  logic enable_latched;
  always_latch
    if (!clk)
      enable_latched = enable | test_enable;
  assign clk_gated = clk & enable_latched;
endmodule
"""


def wrapper_sources():
    """The front end's wrappers when they exist, else behavioural copies in the build folder."""
    sources = []
    for name, text in (("brx_sync", STUB_SYNC), ("brx_clock_gate", STUB_GATE)):
        wrapper = os.path.join(ROOT, "rtl", name + ".sv")
        if os.path.exists(wrapper):
            sources.append(wrapper)
        else:
            local = os.path.join(BUILD, name + ".sv")
            with open(local, "w") as handle:
                handle.write(text)
            sources.append(local)
    cell = os.path.join(ROOT, "tb", "models", "sg13g2_slgcp_1.v")
    if os.path.exists(cell) and os.path.exists(os.path.join(ROOT, "rtl", "brx_clock_gate.sv")):
        sources.append(cell)
    return sources


def build(top, simulator, rtl=None):
    os.makedirs(BUILD, exist_ok=True)
    rtl = rtl or os.path.join(ROOT, "rtl")
    sources = wrapper_sources() + [os.path.join(rtl, os.path.basename(s)) for s in RTL]
    sources.append(os.path.join(ROOT, HERE, top + ".sv"))
    if simulator == "verilator":
        obj = os.path.join(BUILD, "obj_" + top)
        # Registers without reset start random, as the FIFO storage and write pointers do on silicon
        command = ["verilator", "--binary", "--timing", "-j", "2", "--assert", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTIDRIVEN", "--x-assign", "unique", "--x-initial", "unique",
                   "--top-module", top, "--Mdir", obj, "-o", top] + sources
        run_sim = [os.path.join(obj, top)]
    else:
        image = os.path.join(BUILD, top + ".vvp")
        command = ["iverilog", "-g2012", "-s", top, "-o", image] + sources
        run_sim = ["vvp", "-n", image]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        raise SystemExit("build of %s failed" % top)
    return run_sim


# Stimulus

class Script:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lines = []
        self.bursts = []          # per stimulus index: model Burst
        self.delivered = 0        # model's bursts_delivered, to predict burst numbers

    def command(self, *fields):
        self.lines.append(" ".join("%x" % (f & 0xFFFFFFFF) for f in fields))

    def burst(self, frame_words=16, errors=0, max_errors=4, limit=320, leading_bits=0, sync_word=framer.SYNC_WORD,
              search_word=None, cut=None, tail=8, done_wait=40, drop_enable_early=False):
        """One burst: preamble, sync word with `errors` flipped bits, payload, tail."""
        rng = self.rng
        index = len(self.bursts)
        estimates = framer.Estimates(freq=rng.getrandbits(24), phase=rng.getrandbits(16), tau=rng.getrandbits(10),
                                     peak_index=index, peak_mag=rng.getrandbits(16))
        bits = [rng.getrandbits(1) for _ in range(leading_bits)]
        bits += framer.int_to_bits(PREAMBLE, 16) * 8
        sync = framer.int_to_bits(sync_word, 64)
        for position in rng.sample(range(64), errors):
            sync[position] ^= 1
        bits += sync
        bits += [rng.getrandbits(1) for _ in range(32 * max(frame_words, 1))]
        bits += [0] * tail
        word = framer.SYNC_WORD if search_word is None else search_word
        model = framer.frame_burst(bits, estimates, (self.delivered + 1) & 0xFF, word, max_errors, limit, frame_words)
        self.bursts.append(model)
        self.command(1, word >> 32, word & 0xFFFFFFFF, max_errors, limit, frame_words, estimates.freq,
                     estimates.phase, estimates.tau, estimates.peak_index, estimates.peak_mag)
        for position, bit in enumerate(bits):
            self.command(2, 1 if position == 0 else 0, bit)
            if cut is not None and position == cut[0]:
                cut[1](self)
        if drop_enable_early:
            self.command(4, 0)
        self.command(7, done_wait)
        self.command(3, 4)
        return model

    def admitted(self):
        self.delivered += 1

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines + ["0"]) + "\n")


# Log checks

def read_log(path):
    """Log lines as fields. A stream or write word with unknown bits is logged as an X line instead."""
    events = []
    with open(path) as handle:
        for line in handle:
            parts = line.split()
            if parts and parts[0] in "DSWV" and any(c not in "0123456789abcdef" for c in parts[2] + parts[3]):
                parts = ["X", parts[1], "unknown bits in " + " ".join(parts)]
            if parts:
                events.append(parts)
    return events


def packets(words):
    """Split (data, last) pairs into packets; an unfinished tail is returned separately."""
    result = []
    current = []
    for data, last in words:
        current.append(data)
        if last:
            result.append(current)
            current = []
    return result, current


def check_stream_log(events, bursts, expect, name):
    """Check one run; returns a list of failure messages."""
    failures = []
    outcomes = {}
    for event in events:
        if event[0] == "O":
            outcomes.setdefault(int(event[2]), []).append(event[3])
        if event[0] == "X":
            failures.append("protocol: " + " ".join(event[2:]))
    final = [event for event in events if event[0] == "C"]
    if not final:
        return failures + ["run did not finish"]
    delivered_count, dropped_count, bench_errors = (int(value) for value in final[-1][1:4])
    if bench_errors:
        failures.append("%d protocol errors in the bench" % bench_errors)

    # Outcomes against the model
    for index, model in enumerate(bursts):
        seen = outcomes.get(index, [])
        if model.outcome == "no_sync" and seen != ["no_sync"]:
            failures.append("burst %d: model finds no sync word, bench saw %s" % (index, seen))
        if model.outcome == "admitted" and not (seen == ["admitted"] or seen == ["dropped"]
                                                or index in expect.get("cut", ())):
            failures.append("burst %d: model admits, bench saw %s" % (index, seen))
    for index in expect.get("dropped", ()):
        if outcomes.get(index) != ["dropped"]:
            failures.append("burst %d: expected a drop, bench saw %s" % (index, outcomes.get(index)))
    for index in expect.get("admitted", ()):
        if outcomes.get(index) != ["admitted"]:
            failures.append("burst %d: the free counts admit it, bench saw %s" % (index, outcomes.get(index)))
    if not expect.get("drops_allowed") and any("dropped" in seen for seen in outcomes.values()):
        failures.append("unexpected drop: %s" % outcomes)

    # Split the streams into hclk epochs at every hresetn
    epochs = [[]]
    for event in events:
        if event[0] == "R" and event[2] == "hclk":
            epochs.append([])
        else:
            epochs[-1].append(event)
    rx_reset_seen = any(event[0] == "R" for event in events)

    admitted = [index for index in sorted(outcomes) if outcomes[index] == ["admitted"]]
    expected_words = {index: bursts[index].words for index in admitted}
    expected_descriptors = {index: bursts[index].descriptor for index in admitted}
    next_admitted = 0
    exact = set()
    for number, epoch in enumerate(epochs):
        data = [(int(event[2], 16), int(event[3])) for event in epoch if event[0] == "D"]
        desc = [(int(event[2], 16), int(event[3])) for event in epoch if event[0] == "S"]
        data_packets, data_tail = packets(data)
        desc_packets, desc_tail = packets(desc)
        last_epoch = number == len(epochs) - 1
        if last_epoch and (data_tail or desc_tail):
            failures.append("epoch %d: packet left open (%d data, %d descriptor words)"
                            % (number, len(data_tail), len(desc_tail)))
        if last_epoch and len(data_packets) != len(desc_packets):
            failures.append("epoch %d: %d data packets against %d descriptors"
                            % (number, len(data_packets), len(desc_packets)))
        for descriptor in desc_packets:
            if len(descriptor) != 4:
                failures.append("epoch %d: descriptor of %d words" % (number, len(descriptor)))
        for position, (packet, descriptor) in enumerate(zip(data_packets, desc_packets)):
            descriptor = tuple(descriptor)
            if len(descriptor) != 4:
                continue
            flags = descriptor[3] >> 24 if len(descriptor) == 4 else 0
            label = "epoch %d pair %d" % (number, position)
            if flags & framer.ABORTED_FLAG:
                # An rx reset closed this pair. The packet is a whole admitted burst whose descriptor
                # was cut, or a prefix of one closed by a zero word. w3 holds the aborted flag alone,
                # burst number 0 and the packet's length.
                if not rx_reset_seen:
                    failures.append(label + ": aborted descriptor without a reset")
                if descriptor[3] != (ABORTED_WORD | len(packet)):
                    failures.append(label + ": aborted descriptor w3 %08x for a packet of %d words"
                                    % (descriptor[3], len(packet)))
                candidates = admitted[next_admitted:]
                whole = [index for index in candidates if expected_words[index] == packet]
                prefix = [index for index in candidates
                          if packet[-1] == 0 and expected_words[index][:len(packet) - 1] == packet[:-1]]
                if whole or (prefix and len(packet) > 1):
                    index = (whole or prefix)[0]
                    next_admitted = admitted.index(index) + 1
                    real = expected_descriptors[index]
                    if any(word not in (0, real[k]) for k, word in enumerate(descriptor[:3])):
                        failures.append(label + ": aborted descriptor carries foreign words")
                else:
                    failures.append(label + ": packet with an aborted descriptor is no burst or prefix of one")
                continue
            burst_index = descriptor[2] & 0xFFFF
            if burst_index not in expected_descriptors:
                failures.append(label + ": descriptor of burst %d, which was not admitted" % burst_index)
                continue
            skipped = admitted[next_admitted:admitted.index(burst_index)]
            if skipped and not rx_reset_seen and len(epochs) == 1:
                failures.append(label + ": bursts %s never delivered" % skipped)
            next_admitted = admitted.index(burst_index) + 1
            words = expected_words[burst_index]
            want = expected_descriptors[burst_index]
            if descriptor[:3] != want[:3]:
                failures.append(label + ": descriptor %s, model %s" % ([hex(w) for w in descriptor],
                                                                      [hex(w) for w in want]))
            if (descriptor[3] >> 16) & 0xFF != (want[3] >> 16) & 0xFF and not expect.get("numbers_free"):
                failures.append(label + ": burst number %d, model %d" % ((descriptor[3] >> 16) & 0xFF,
                                                                        (want[3] >> 16) & 0xFF))
            if flags & framer.OVERFLOW_FLAG:
                if not expect.get("overflow_allowed"):
                    failures.append(label + ": unexpected overflow")
                iterator = iter(words)
                if not all(any(word == candidate for candidate in iterator) for word in packet):
                    failures.append(label + ": overflowed packet is no subsequence of the burst")
                if packet[-1] != words[-1]:
                    failures.append(label + ": overflowed packet lost its last word")
                if descriptor[3] & 0xFFFF != len(packet):
                    failures.append(label + ": word count %d, packet has %d" % (descriptor[3] & 0xFFFF, len(packet)))
                exact.add(burst_index)
            elif packet != words:
                closed = rx_reset_seen and packet[-1] == 0 and words[:len(packet) - 1] == packet[:-1]
                if not closed:
                    failures.append(label + ": packet of burst %d differs from the model (%d words, model %d)"
                                    % (burst_index, len(packet), len(words)))
            else:
                exact.add(burst_index)
                if descriptor[3] != want[3] and not expect.get("numbers_free"):
                    failures.append(label + ": w3 %08x, model %08x" % (descriptor[3], want[3]))

    if expect.get("exact"):
        failures += check_against_writes(events)
    if expect.get("no_aborted"):
        if any(int(event[2], 16) >> 24 & framer.ABORTED_FLAG for event in events
               if event[0] == "S" and event[3] == "1"):
            failures.append("aborted descriptor where every burst was whole in the FIFOs")

    # Every burst admitted after the last reset must arrive whole
    for index in expect.get("must_deliver", ()):
        if index not in exact:
            failures.append("burst %d was not delivered whole" % index)
    if expect.get("delivered") is not None and delivered_count != expect["delivered"]:
        failures.append("bursts_delivered %d, expected %d" % (delivered_count, expect["delivered"]))
    if expect.get("dropped_count") is not None and dropped_count != expect["dropped_count"]:
        failures.append("bursts_dropped %d, expected %d" % (dropped_count, expect["dropped_count"]))
    return failures


def expected_after_resets(events):
    """Both streams as the FIFO writes and rx resets predict them.

    Every word and descriptor word written comes out. At an rx reset an open packet gets a zero word
    with tlast, and a descriptor that was cut or never begun for the last packet is completed with
    zero words and an aborted w3 that carries the packet's length.
    """
    data = []
    desc = []
    open_words = 0
    last_words = 0
    desc_position = 0
    balance = 0
    for event in events:
        if event[0] == "W":
            last = int(event[3])
            data.append((int(event[2], 16), last))
            if last:
                last_words = open_words + 1
                open_words = 0
                balance += 1
            else:
                open_words += 1
        elif event[0] == "V":
            last = int(event[3])
            desc.append((int(event[2], 16), last))
            if last:
                desc_position = 0
                balance -= 1
            else:
                desc_position += 1
        elif event[0] == "R" and event[2] == "rx":
            if open_words:
                data.append((0, 1))
                last_words = open_words + 1
                open_words = 0
                balance += 1
            if desc_position or balance > 0:
                desc += [(0, 0)] * (3 - desc_position)
                desc.append((ABORTED_WORD | last_words, 1))
                desc_position = 0
                balance -= 1
    return data, desc


def check_against_writes(events):
    """For runs with rx resets alone: the streams must be exactly what was written, plus the closes."""
    failures = []
    want_data, want_desc = expected_after_resets(events)
    seen_data = [(int(event[2], 16), int(event[3])) for event in events if event[0] == "D"]
    seen_desc = [(int(event[2], 16), int(event[3])) for event in events if event[0] == "S"]
    for name, seen, want in (("data", seen_data, want_data), ("descriptor", seen_desc, want_desc)):
        for position, (got, expected) in enumerate(zip(seen, want)):
            if got != expected:
                failures.append("%s word %d is %08x/%d, the writes and resets give %08x/%d"
                                % (name, position, got[0], got[1], expected[0], expected[1]))
                break
        if len(seen) != len(want):
            failures.append("%d %s words delivered, the writes and resets give %d" % (len(seen), name, len(want)))
    return failures


# Test cases

def case_normal(seed):
    s = Script(seed)
    s.command(5, 1, 200)
    s.command(6, 1, 180)
    plans = [dict(frame_words=16), dict(frame_words=1, errors=4), dict(frame_words=0), dict(frame_words=2, leading_bits=37),
             dict(frame_words=5, errors=5), dict(frame_words=3, limit=150), dict(frame_words=40, errors=2),
             dict(frame_words=7, max_errors=0, errors=0), dict(frame_words=4, leading_bits=100, limit=292),
             dict(frame_words=4, leading_bits=100, limit=291), dict(frame_words=9, leading_bits=3)]
    for plan in plans:
        model = s.burst(**plan)
        if model.outcome == "admitted":
            s.admitted()
    s.command(10, 2000)
    admitted = [i for i, b in enumerate(s.bursts) if b.outcome == "admitted"]
    return s, dict(must_deliver=admitted, delivered=len(admitted), dropped_count=0)


def case_enable_early(seed):
    s = Script(seed)
    for frame_words in (3, 1, 6):
        s.burst(frame_words=frame_words, drop_enable_early=True)
        s.admitted()
    s.command(10, 2000)
    return s, dict(must_deliver=[0, 1, 2], delivered=3, dropped_count=0)


def case_overflow(seed):
    s = Script(seed)
    s.command(5, 2, 0)
    s.burst(frame_words=30)
    s.admitted()
    s.command(5, 0, 0)
    s.command(10, 2000)
    s.burst(frame_words=4)
    s.admitted()
    s.command(10, 2000)
    return s, dict(must_deliver=[0, 1], delivered=2, dropped_count=0, overflow_allowed=True)


def case_desc_stall(seed):
    s = Script(seed)
    s.command(6, 2, 0)
    for index in range(8):
        s.burst(frame_words=1)
        if index < 4:
            s.admitted()
    s.command(6, 0, 0)
    s.command(10, 2000)
    s.burst(frame_words=2)
    s.admitted()
    s.command(10, 2000)
    # Bursts 0 to 3 fill the descriptor FIFO (less the word in the output register), 4 to 7 are dropped
    return s, dict(dropped=[4, 5, 6, 7], drops_allowed=True, must_deliver=[0, 1, 2, 3, 8], delivered=5,
                   dropped_count=4)


def case_reset_rx(seed, hold=3):
    s = Script(seed)
    s.command(6, 3, 2)

    s.burst(frame_words=2)
    s.command(5, 3, 4)

    def reset(script):
        script.command(9, 4000)
        script.command(8, 0, hold)
        script.command(3, 20)
        script.command(5, 0, 0)
        script.command(6, 0, 0)

    s.burst(frame_words=16, cut=(128 + 64 + 32 * 7, reset))
    s.command(10, 2000)
    for frame_words in (3, 16, 1):
        s.burst(frame_words=frame_words)
    s.command(10, 2000)
    return s, dict(cut=[1], must_deliver=[0, 2, 3, 4], numbers_free=True, exact=True)


def case_reset_hclk(seed, hold=2):
    s = Script(seed)
    s.command(5, 3, 4)

    def reset(script):
        script.command(9, 4000)
        script.command(8, 1, hold)
        script.command(5, 0, 0)

    s.burst(frame_words=16, cut=(128 + 64 + 32 * 7, reset))
    s.command(10, 2000)
    for frame_words in (3, 16, 1):
        s.burst(frame_words=frame_words)
    s.command(10, 2000)
    return s, dict(cut=[0], must_deliver=[1, 2, 3], numbers_free=True)


def case_latency(seed):
    s = Script(seed)
    for leading_bits in (0, 1, 2, 3, 5, 7):
        s.burst(frame_words=6, leading_bits=leading_bits)
        s.admitted()
    s.command(10, 2000)
    return s, dict(must_deliver=list(range(6)), delivered=6, dropped_count=0, latency=True)


def latency_cycles(events, bursts):
    """Word's last bit at the framer input to its transfer on m_axis, in clk_rx cycles."""
    bit_times = [int(event[1]) for event in events if event[0] == "P"]
    transfers = [int(event[4]) for event in events if event[0] == "D"]
    starts = []
    offset = 0
    for model in bursts:
        length = 128 + 64 + 32 * max(len(model.words), 1) + 8 + (model.sync_end - 192)
        for word in range(len(model.words)):
            # Bits are driven 1 ns after the clk_rx_d4 edge that presents them
            starts.append(bit_times[offset + model.sync_end + 32 * word + 31] - 1000)
        offset += length
    return [(end - start) / 7353.0 for start, end in zip(starts, transfers)]


def case_reset_rx_descriptor_ahead(seed):
    """Descriptors delivered while their data waits: the data comes out whole after the reset."""
    s = Script(seed)
    s.command(5, 2, 0)
    s.burst(frame_words=2)
    s.admitted()
    s.burst(frame_words=2)
    s.admitted()
    s.command(8, 0, 3)
    s.command(3, 20)
    s.command(5, 0, 0)
    s.command(10, 2000)
    s.burst(frame_words=3)
    s.command(10, 2000)
    return s, dict(must_deliver=[0, 1, 2], numbers_free=True, exact=True, no_aborted=True)


def case_reset_rx_stalled(seed):
    """An rx reset with a whole burst in the FIFOs and its descriptor already delivered."""
    s = Script(seed)
    s.command(5, 2, 0)
    s.burst(frame_words=8)
    s.admitted()
    s.command(8, 0, 20)
    s.command(10, 40)
    s.command(5, 0, 0)
    s.command(10, 2000)
    s.burst(frame_words=3)
    s.command(10, 2000)
    return s, dict(must_deliver=[0, 1], numbers_free=True, exact=True, no_aborted=True)


def case_reset_rx_held(seed):
    """A long rx reset with two whole bursts waiting: the open packet goes on, the next one waits."""
    s = Script(seed)
    s.command(5, 2, 0)
    for _ in range(2):
        s.burst(frame_words=3)
        s.admitted()
    s.command(8, 2, 0)
    s.command(10, 30)
    s.command(5, 0, 0)
    s.command(10, 200)
    s.command(8, 3, 0)
    s.command(10, 2000)
    s.burst(frame_words=2)
    s.command(10, 2000)
    return s, dict(must_deliver=[0, 1, 2], numbers_free=True, exact=True, no_aborted=True)


def case_reset_rx_descriptor(seed):
    """rx resets just before each descriptor word, the first one right after the packet's last word."""
    s = Script(seed)
    for index in range(4):
        frame_words = 2 + index

        def reset(script):
            script.command(11, index)
            script.command(8, 0, 3)

        s.burst(frame_words=frame_words, cut=(128 + 64 + 32 * frame_words - 1, reset))
        s.command(10, 2000)
    s.burst(frame_words=2)
    s.command(10, 2000)
    return s, dict(cut=[0, 1, 2, 3], must_deliver=[4], numbers_free=True, exact=True)


def case_reset_both(seed, hold=3):
    """Both resets together in mid-burst, with words of the burst in the FIFO."""
    s = Script(seed)
    s.command(5, 3, 4)

    def reset(script):
        script.command(9, 4000)
        script.command(8, 4, hold)
        script.command(5, 0, 0)

    s.burst(frame_words=16, cut=(128 + 64 + 32 * 7, reset))
    s.command(10, 2000)
    for frame_words in (3, 16, 1):
        s.burst(frame_words=frame_words)
    s.command(10, 2000)
    return s, dict(cut=[0], must_deliver=[1, 2, 3], numbers_free=True)


def case_reset_rx_random(seed):
    """rx resets at random points of random bursts, both sinks stalling at random."""
    s = Script(seed)
    rng = random.Random(seed * 7919 + 3)
    s.command(5, 1, rng.randrange(48, 200))
    s.command(6, 1, rng.randrange(48, 200))
    whole = []
    for index in range(10):
        frame_words = rng.randrange(1, 13)
        payload_end = 128 + 64 + 32 * frame_words - 1
        choice = rng.randrange(4)
        hold = rng.choice((1, 2, 5, 17, 40))
        if choice == 0:
            s.burst(frame_words=frame_words)
            whole.append(index)
        elif choice == 1:
            position = rng.randrange(200, payload_end + 1)
            s.burst(frame_words=frame_words, cut=(position, lambda script: script.command(8, 0, hold)))
        else:
            word = rng.randrange(4)

            def reset(script):
                script.command(11, word)
                script.command(8, 0, hold)

            s.burst(frame_words=frame_words, cut=(payload_end, reset))
        s.command(10, 4000)
    return s, dict(cut=[i for i in range(10) if i not in whole], must_deliver=whole, numbers_free=True, exact=True)


def case_reset_rx_stalled_twice(seed):
    """Two rx resets with a whole burst written between them, both sinks stalled, then a third burst."""
    s = Script(seed)
    s.command(5, 2, 0)
    s.command(6, 2, 0)
    for hold in (3, 1):
        s.burst(frame_words=2)
        s.admitted()
        s.command(8, 0, hold)
    s.burst(frame_words=2)
    s.admitted()
    s.command(10, 200)
    s.command(5, 0, 0)
    s.command(6, 0, 0)
    s.command(10, 2000)
    return s, dict(must_deliver=[0, 1, 2], numbers_free=True, exact=True, no_aborted=True)


def case_reset_rx_stalled_cuts(seed):
    """Resets that cut bursts written behind earlier stops, and one with nothing written, sinks stalled."""
    s = Script(seed)
    s.command(5, 2, 0)
    s.command(6, 2, 0)
    s.burst(frame_words=2)
    s.admitted()
    s.command(8, 0, 3)
    s.burst(frame_words=3, cut=(128 + 64 + 32 + 8, lambda script: script.command(8, 0, 2)))
    s.command(8, 0, 5)

    def reset(script):
        script.command(11, 2)
        script.command(8, 0, 1)

    s.burst(frame_words=2, cut=(128 + 64 + 32 * 2 - 1, reset))
    s.burst(frame_words=2)
    s.admitted()
    s.command(10, 200)
    s.command(5, 0, 0)
    s.command(6, 0, 0)
    s.command(10, 2000)
    s.burst(frame_words=1)
    s.command(10, 2000)
    return s, dict(cut=[1, 2], admitted=[0, 1, 2, 3, 4], must_deliver=[0, 3, 4], numbers_free=True, exact=True)


def case_reset_rx_stalled_many(seed):
    """Sixteen bursts, each cut by an rx reset after its first word, while the data sink is stalled.

    Every stop waits with words or a close before it, so the hclk side holds 16 stops, as many as the
    data FIFO allows. The seventeenth burst finds one free data entry and is dropped.
    """
    s = Script(seed)
    s.command(5, 2, 0)
    for _ in range(16):
        s.burst(frame_words=4, cut=(128 + 64 + 32 + 8, lambda script: script.command(8, 0, 2)))
    s.burst(frame_words=1)
    s.command(10, 200)
    s.command(5, 0, 0)
    s.command(10, 2000)
    s.burst(frame_words=2)
    s.command(10, 2000)
    return s, dict(cut=list(range(16)), admitted=list(range(16)), dropped=[16], drops_allowed=True, must_deliver=[17],
                   numbers_free=True, exact=True)


def case_reset_rx_stalled_random(seed):
    """rx resets at random points of random bursts while both sinks stay stalled, as many as the FIFOs admit."""
    s = Script(seed)
    rng = random.Random(seed * 104729 + 11)
    s.command(5, 2, 0)
    s.command(6, 2, 0)
    data_used = 0
    desc_used = 0
    whole = []
    index = 0
    while data_used <= 13 and desc_used <= 12:
        frame_words = rng.randrange(1, min(4, 15 - data_used))
        payload_end = 128 + 64 + 32 * frame_words - 1
        choice = rng.randrange(3)
        hold = rng.choice((1, 2, 5, 17))
        if choice == 0 and desc_used <= 8:
            s.burst(frame_words=frame_words)
            s.admitted()
            whole.append(index)
            data_used += frame_words
            desc_used += 4
            if rng.randrange(2):
                s.command(8, 0, hold)
        elif choice == 1:
            word = rng.randrange(frame_words)
            s.burst(frame_words=frame_words, cut=(128 + 64 + 32 * word + 8,
                                                  lambda script, hold=hold: script.command(8, 0, hold)))
            data_used += word
        else:
            word = rng.randrange(4)

            def reset(script, word=word, hold=hold):
                script.command(11, word)
                script.command(8, 0, hold)

            s.burst(frame_words=frame_words, cut=(payload_end, reset))
            data_used += frame_words
            desc_used += word
        index += 1
    s.command(10, 200)
    s.command(5, 0, 0)
    s.command(6, 0, 0)
    s.command(10, 4000)
    return s, dict(cut=[i for i in range(index) if i not in whole], admitted=list(range(index)), must_deliver=whole,
                   numbers_free=True, exact=True)


CASES = {
    "latency": case_latency,
    "normal": case_normal,
    "enable_early": case_enable_early,
    "overflow": case_overflow,
    "desc_stall": case_desc_stall,
    "reset_rx": case_reset_rx,
    "reset_rx_short": lambda seed: case_reset_rx(seed, hold=1),
    "reset_rx_descriptor_ahead": case_reset_rx_descriptor_ahead,
    "reset_rx_stalled": case_reset_rx_stalled,
    "reset_rx_held": case_reset_rx_held,
    "reset_rx_descriptor": case_reset_rx_descriptor,
    "reset_rx_random": case_reset_rx_random,
    "reset_rx_stalled_twice": case_reset_rx_stalled_twice,
    "reset_rx_stalled_cuts": case_reset_rx_stalled_cuts,
    "reset_rx_stalled_many": case_reset_rx_stalled_many,
    "reset_rx_stalled_random": case_reset_rx_stalled_random,
    "reset_hclk": case_reset_hclk,
    "reset_hclk_short": lambda seed: case_reset_hclk(seed, hold=1),
    "reset_both": case_reset_both,
    "reset_both_short": lambda seed: case_reset_both(seed, hold=1),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rtl", help="folder that holds this package's RTL, default rtl/")
    parser.add_argument("--build", help="build folder, default build/back")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    global BUILD
    if args.build:
        BUILD = os.path.abspath(args.build)
    os.makedirs(BUILD, exist_ok=True)

    failed = 0
    stream = build("tb_back_stream", args.simulator, args.rtl)
    for name in args.cases or list(CASES) + ["ahb"]:
        if name == "ahb":
            continue
        script, expect = CASES[name](args.seed)
        commands = os.path.join(BUILD, name + ".cmd")
        log = os.path.join(BUILD, name + ".log")
        script.write(commands)
        timing = random.Random(args.seed)
        plusargs = ["+commands=" + commands, "+log=" + log, "+random=%x" % (timing.getrandbits(31) | 1)]
        if args.seed != 1:
            plusargs += ["+hclk_offset=%d" % timing.randrange(1, 20000), "+hclk_half=%d" % timing.randrange(9800, 10001)]
        if args.simulator == "verilator":
            plusargs += ["+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed]
        result = subprocess.run(stream + plusargs, cwd=BUILD, capture_output=True, text=True)
        failures = []
        if result.returncode != 0:
            failures.append("simulator exit %d: %s" % (result.returncode, result.stdout[-400:]))
        if os.path.exists(log):
            events = read_log(log)
            failures += check_stream_log(events, script.bursts, expect, name)
            if expect.get("latency"):
                cycles = latency_cycles(events, script.bursts)
                if not cycles:
                    failures.append("no word delivered for the latency figure")
                    cycles = [0.0]
                print("FIGURE back_latency_cycles max %.1f min %.1f over %d words" % (max(cycles), min(cycles),
                                                                                   len(cycles)))
                if max(cycles) > 20.0:
                    failures.append("latency %.1f clk_rx cycles over the budget of 20" % max(cycles))
        else:
            failures.append("no log")
        print("%-26s %s" % (name, "PASS" if not failures else "FAIL"))
        for failure in failures[:12]:
            print("    " + failure)
        failed += bool(failures)

    if not args.cases or "ahb" in args.cases:
        ahb = build("tb_back_ahb", args.simulator, args.rtl)
        result = subprocess.run(ahb, cwd=BUILD, capture_output=True, text=True)
        ok = result.returncode == 0 and "AHB PASS" in result.stdout
        print("%-26s %s" % ("ahb", "PASS" if ok else "FAIL"))
        if not ok:
            print(result.stdout[-3000:], result.stderr[-2000:])
        failed += not ok

    print("back unit tests: %s" % ("PASS" if not failed else "FAIL (%d)" % failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
