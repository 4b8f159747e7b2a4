#!/usr/bin/env python3
"""Compare a brx_detect bench log with the model's expected outputs; exit status 1 on any mismatch."""

import sys


def main():
    stem, log_path = sys.argv[1], sys.argv[2]
    expected_state = [tuple(int(v) for v in line.split()) for line in open(stem + ".state")]
    expected = [line.split() for line in open(stem + ".expected")]
    counters = dict((row[0], int(row[1])) for row in expected if row[0] != "estimate")
    estimates = dict((int(row[1]), row[2:]) for row in expected if row[0] == "estimate")

    rows = []
    final = None
    for line in open(log_path):
        fields = line.split()
        if fields[0] == "end":
            final = (int(fields[1]), int(fields[2]))
        else:
            rows.append(fields)

    errors = []
    if len(rows) != counters["cycles"]:
        errors.append("log has %d cycles, expected %d" % (len(rows), counters["cycles"]))
    held = None
    for cycle, (row, (state, valid)) in enumerate(zip(rows, expected_state)):
        got_state, got_valid, en_hb, en_replay, en_datapath = (int(v) for v in row[:5])
        if (got_state, got_valid) != (state, valid):
            errors.append("cycle %d: state %d est_valid %d, expected %d %d" % (cycle, got_state, got_valid, state, valid))
        if (en_hb, en_replay, en_datapath) != (int(got_state == 1), int(got_state != 0), int(got_state == 3)):
            errors.append("cycle %d: enables %d %d %d in state %d" % (cycle, en_hb, en_replay, en_datapath, got_state))
        estimate = [v.lower() for v in row[5:11]]
        if cycle in estimates and estimate != [v.lower() for v in estimates[cycle]]:
            errors.append("cycle %d: estimate %s, expected %s" % (cycle, " ".join(estimate), " ".join(estimates[cycle])))
        if got_valid and held is not None and estimate != held:
            errors.append("cycle %d: estimate changed while est_valid is high" % cycle)
        held = estimate if got_valid else None
        if len(errors) > 20:
            break
    missing = [c for c in estimates if c >= len(rows)]
    if missing:
        errors.append("estimates expected at cycles %s beyond the log" % missing)
    if final != (counters["peaks_detected"], counters["bursts_abandoned"]):
        errors.append("counters %s, expected %d %d" % (final, counters["peaks_detected"], counters["bursts_abandoned"]))

    for error in errors[:20]:
        print("MISMATCH " + error)
    print("%s: %s (%d cycles, %d estimates, peaks %d, abandoned %d)"
          % (stem.split("/")[-1], "FAIL" if errors else "PASS", len(rows), len(estimates),
             counters["peaks_detected"], counters["bursts_abandoned"]))
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
