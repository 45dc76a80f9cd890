"""Compare a corner-turn testbench log with the model. Exits non-zero on any mismatch."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
from model import corner  # noqa: E402


# Last cycle after a reset, counted from the cycle it is driven in, in which
# a beat of a dwell in flight may still move. A fault alone aborts nothing.
LAST_BEAT = {"reset": 2}


def parse(path):
    log = {"pulses": {}, "gates": {}, "vectors": [], "drops": [], "aborts": [], "errors": [],
           "stats": {}, "tb_errors": None, "config": {}, "registers": {}, "loading": [], "clears": [],
           "faults": []}
    with open(path) as handle:
        for line in handle:
            field = line.split()
            if not field:
                continue
            kind, values = field[0], field[1:]
            if kind == "C":
                log["config"] = {values[k]: int(values[k + 1]) for k in range(0, len(values), 2)}
            elif kind == "P":
                cycle, dwell, pulse, radial, azimuth, gates, ratio, t1, _ = map(int, values)
                log["pulses"][(dwell, pulse)] = (radial, azimuth, gates, ratio, t1)
            elif kind == "G":
                cycle, dwell, pulse, gate, missing, h, v = map(int, values)
                log["gates"].setdefault(dwell, {})[(pulse, gate)] = (cycle, missing, h, v)
            elif kind == "V":
                log["vectors"].append(tuple(map(int, values)))
            elif kind == "D":
                log["drops"].append(tuple(map(int, values)))
            elif kind == "L":
                log["loading"].append((int(values[0]), int(values[1])))
            elif kind == "A":
                log["aborts"].append((int(values[0]), values[1]))
            elif kind == "F":
                log["faults"].append(int(values[0]))
            elif kind == "E":
                log["errors"].append(" ".join(values))
            elif kind == "S":
                log["stats"] = {values[k]: int(values[k + 1]) for k in range(0, len(values), 2)}
            elif kind == "W":
                log["clears"].append(tuple(map(int, values)))
            elif kind == "R":
                log["registers"][values[0]] = int(values[1])
            elif kind == "X":
                log["tb_errors"] = int(values[0])
            else:
                raise ValueError(f"unparsed line: {line.strip()}")
    return log


def dwell_arrays(log, dwell, gates, pulses=corner.PULSES):
    """Stimulus of one dwell; a cut dwell has fewer pulses in its context and
    zero words where its pulses are missing."""
    entries = log["gates"][dwell]
    h = np.zeros((corner.PULSES, gates), dtype=np.int64)
    v = np.zeros((corner.PULSES, gates), dtype=np.int64)
    missing = np.zeros(pulses, dtype=np.int64)
    for (pulse, gate), (_, miss, word_h, word_v) in entries.items():
        h[pulse, gate] = word_h
        v[pulse, gate] = word_v
        if gate == 0:
            missing[pulse] = miss
    context = [log["pulses"][(dwell, pulse)] for pulse in range(pulses)]
    return {"radial": np.array([c[0] for c in context]), "azimuth": np.array([c[1] for c in context]),
            "gates": np.array([c[2] for c in context]), "ratio": np.array([c[3] for c in context]),
            "t1": np.array([c[4] for c in context]), "missing": missing, "h": h, "v": v}


def check(log, expected_drops):
    problems = list(log["errors"])
    if log["tb_errors"] is None:
        problems.append("log has no closing line")
    elif log["tb_errors"] != len(log["errors"]):
        problems.append(f"{log['tb_errors'] - len(log['errors'])} SRAM model errors, see the run output")
    config = log["config"]
    gates = config["gates"]
    full = corner.PULSES * gates
    cut_dwell, cut_pulse = config.get("cut_dwell", -1), config.get("cut_pulse", corner.PULSES)
    burst_dwell, burst_pulse = config.get("burst_dwell", -1), config.get("burst_pulse", -1)

    # ERRORS: bit 0 only after a burst that overflows the write queue, bit 1
    # only after a cut dwell, and a write of ones clears both
    want_errors = int(burst_dwell >= 0) | (int(cut_dwell >= 0) << 1)
    registers = log["registers"]

    # Clears on events: each event was met by a clear of its own register in
    # its own cycle (offset 0), after which it still counts, or one cycle
    # later, which leaves nothing. The last dwell must not be a dropped one,
    # or its start would clear RADIALS_IN with no event behind it.
    if config.get("clears", 0):
        kept = config.get("clear_offset", 0) == 0
        if not kept:
            want_errors = 0
        if not log["clears"]:
            problems.append("no clear was written")
        if config["dwells"] - 1 in expected_drops:
            problems.append("the last dwell of a clear case is dropped")
        for name, events in (("drops", bool(expected_drops)), ("radials_in", True), ("radials_out", True)):
            want = int(kept and events)
            if registers.get(name) != want:
                problems.append(f"{name.upper()} read {registers.get(name)} after its clear, expected {want}")
    if registers.get("errors") != want_errors:
        problems.append(f"ERRORS read {registers.get('errors')}, expected {want_errors}")
    if registers.get("errors_cleared") != 0:
        problems.append(f"ERRORS read {registers.get('errors_cleared')} after a write of ones")

    # a fault case must have driven its fault
    if config.get("fault_dwell", -1) >= 0 and len(log["faults"]) != 1:
        problems.append(f"{len(log['faults'])} faults driven, expected 1")

    # a case with a table load must have held a full bank while it was open
    if config.get("load_dwell", -1) >= 0:
        if [level for _, level in log["loading"]] != [1, 0]:
            problems.append(f"tables_loading edges {log['loading']}, expected a rise and a fall")
        if log["stats"].get("held", 0) == 0:
            problems.append("no full bank was held while tables_loading was high")

    # dwells in arrival order, split by the aborts
    order = sorted(log["gates"], key=lambda d: min(c[0] for c in log["gates"][d].values()))
    first = {d: min(c[0] for c in log["gates"][d].values()) for d in order}
    whole = [d for d in order if len(log["gates"][d]) == full]
    aborts = sorted(log["aborts"])

    # drops
    dwells = {d: dwell_arrays(log, d, gates) for d in whole}
    drops, _ = corner.corner_turn([dwells[d] for d in whole if d in expected_drops],
                                  set(range(len(expected_drops))))
    seen = [dict(zip(corner.RADIAL_FIELDS, record[1:])) for record in log["drops"]]
    if seen != drops:
        problems.append(f"drops {seen} differ from expected {drops}")

    # vectors, dwell by dwell; an abort may cut the dwells in flight short
    vectors = log["vectors"]
    position = 0
    for d in order:
        if d in expected_drops:
            continue
        hit, cause = next(((a, c) for a, c in aborts if a > first[d]), (None, None))
        radial = log["pulses"][(d, 0)][0]
        beats = []
        while position < len(vectors) and vectors[position][4] == radial:
            beats.append(vectors[position])
            position += 1
        if d == cut_dwell:
            cut = dwell_arrays(log, d, gates, cut_pulse)
            _, expect = corner.corner_turn([cut], set())
            expect = expect[0]
            expect["info"]["invalid"] = 1
            if len(beats) != full:
                problems.append(f"cut dwell {d} sent {len(beats)} of {full} beats")
            # the pulses after the cut hold stale words, so only the earlier ones are compared
            for count, (cycle, index, gate, last, *info, h, v) in enumerate(beats[:full]):
                fields = dict(zip(corner.RADIAL_FIELDS, info))
                want = (int(expect["index"][count]), int(expect["gate"][count]),
                        int(expect["gate"][count] == gates - 1))
                if (index, gate, last) != want or fields != expect["info"] or (
                        index < cut_pulse and (h, v) != (int(expect["h"][count]), int(expect["v"][count]))):
                    problems.append(f"cut dwell {d} beat {count} at cycle {cycle}: got "
                                    f"{(index, gate, last, h, v, fields)}, want {want} {expect['info']}")
                    break
            continue
        if d not in whole:
            if beats:
                problems.append(f"dwell {d} was never completed but sent {len(beats)} beats")
            continue
        _, expect = corner.corner_turn([dwells[d]], set())
        expect = expect[0]
        if len(beats) > full:
            problems.append(f"dwell {d} sent {len(beats)} beats")
        for count, (cycle, index, gate, last, *info, h, v) in enumerate(beats[:full]):
            fields = dict(zip(corner.RADIAL_FIELDS, info))
            want = (int(expect["index"][count]), int(expect["gate"][count]),
                    int(expect["gate"][count] == gates - 1), int(expect["h"][count]),
                    int(expect["v"][count]))
            # gates of the burst pulse that found the queue full were never written
            if d == burst_dwell and index == burst_pulse:
                want = want[:3] + (h, v)
            if (index, gate, last, h, v) != want or fields != expect["info"]:
                problems.append(f"dwell {d} beat {count} at cycle {cycle}: got "
                                f"{(index, gate, last, h, v, fields)}, want {want} {expect['info']}")
                break
        if hit is not None and any(beat[0] > hit + LAST_BEAT[cause] for beat in beats):
            problems.append(f"dwell {d} sent beats after the abort at cycle {hit}")
        if hit is None and len(beats) != full:
            problems.append(f"dwell {d} sent {len(beats)} of {full} beats")
    if position != len(vectors):
        problems.append(f"{len(vectors) - position} beats left over, first {vectors[position][:3]}")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--drops", default="", help="comma-separated dwells that must be dropped")
    args = parser.parse_args()
    expected_drops = {int(x) for x in args.drops.split(",") if x}
    log = parse(args.log)
    problems = check(log, expected_drops)
    for problem in problems[:10]:
        print("  " + problem)
    print("  " + " ".join(f"{k} {v}" for k, v in log["stats"].items()))
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
