#!/usr/bin/env python3
"""Release 1.0's frames, records and register reads against main's, case by case."""

import argparse
import difflib
import os
import re
import sys
from collections import Counter, defaultdict

LINK_PORT = 5000
DATA_PORT = 5001

# record lines that both testbenches write, with the fields that both give
RECORD_FIELDS = {"epoch": 0, "trigger": 3, "pulse": 7, "offset": 3, "gap": 3, "end": 2}
# record lines that only main's testbench writes, for its own chain model
MAIN_RECORD = {"cfg", "gate", "beat", "drop", "dwell_drop", "framer_gate", "hold"}

LATENCY = re.compile(r"epoch (\d+) channel (\d+): crossing latency (\d+) samples$")
ALARM_ENTRY = re.compile(r"^alarm entry: epoch (\d+) radial (\d+) reason (\d+)$")
CONFIGURATION = re.compile(r"configuration (\d+) after (.+): (\w+) image, BOOTADDR (\w+)$")
SUMMARY = re.compile(r"^pulses (\d+), epochs (\d+), .*, alarms (\d+)$")
COMPARE = re.compile(r"^compare: (\d+) of (\d+) moments frames(?:, (\d+) of (\d+) invalid-radial messages)? and "
                     r"(\d+) of (\d+) time-series frames match the chain model$")
ACCESS = re.compile(r"^compat access (\d+) (\d+) ([01]) ([0-9a-f]{4}) ([0-9a-f]{8}) ([0-9a-f]{2}) ([0-9a-f]{8})$")
FRAME = re.compile(r"^compat frame (\d+) ([01]) (\d+) ([0-9a-f]+|-)$")

TREES = ("release 1.0", "release 1.2")


class Unreadable(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().splitlines()


# the list of differences by design

def read_differences(path):
    entries = []
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        try:
            name, address, old, new = fields
            entries.append({"name": name, "address": int(address, 16), "values": (int(old, 16), int(new, 16)),
                            "line": number, "seen": 0})
        except ValueError:
            raise Unreadable(f"{path} line {number} unparsed: {line}") from None
    return entries


def listed(entries, address):
    return next((entry for entry in entries if entry["address"] == address), None)


# one tree's results of one case

class Run:
    def __init__(self, out, name, case):
        self.out, self.name, self.case = out, name, case
        result = os.path.join(out, "results", "case_" + name)
        if not os.path.isfile(result):
            raise Unreadable(f"{result} is missing")
        self.result = read_lines(result)
        self.passed = bool(self.result) and self.result[0].startswith("PASS")
        self.log = read_lines(os.path.join(out, name + ".log"))
        self.frames, self.accesses = [], []
        self.latencies, self.alarm_entries, self.configurations = [], [], []
        self.summary = self.own_compare = None
        for line in self.log:
            self.parse_log_line(line)
        if not self.accesses:
            raise Unreadable(f"{name}.log in {out} holds no register access of the probe")
        # A case that checks no frames (registers) never runs the chain
        # model, so its expected frames may be missing only with its compare
        # line.
        self.record = self.expected = None
        if case not in ("flash", "field"):
            self.record = self.read_record(os.path.join(out, name, "record.txt"))
            expected = os.path.join(out, name, "expected.txt")
            if self.own_compare is not None or os.path.exists(expected):
                self.expected = self.read_expected(expected)

    def parse_log_line(self, line):
        if line.startswith("compat "):
            access, frame = ACCESS.match(line), FRAME.match(line)
            if access:
                _, client, write, address, data, status, rdata = access.groups()
                self.accesses.append((int(client), write == "1", int(address, 16),
                                      int(data, 16) if write == "1" else 0, int(status, 16), int(rdata, 16)))
            elif frame:
                _, good, length, text = frame.groups()
                text = "" if text == "-" else text
                if len(text) != 2 * int(length):
                    raise Unreadable(f"{self.name}.log: frame of {length} bytes with {len(text) // 2}: {line[:80]}")
                self.frames.append((good == "1", bytes.fromhex(text)))
            else:
                raise Unreadable(f"{self.name}.log unparsed: {line[:100]}")
            return
        for pattern, target in ((LATENCY, self.latencies), (ALARM_ENTRY, self.alarm_entries),
                                (CONFIGURATION, self.configurations)):
            match = pattern.search(line)
            if match:
                target.append(match.groups())
                return
        match = SUMMARY.match(line)
        if match:
            self.summary = match.groups()
            return
        match = COMPARE.match(line)
        if match:
            moments, moments_expected, _, _, series, series_expected = match.groups()
            self.own_compare = (moments, moments_expected, series, series_expected)

    def read_record(self, path):
        epochs = [defaultdict(list)]
        for line in read_lines(path):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in MAIN_RECORD:
                continue
            if kind not in RECORD_FIELDS or len(fields) < RECORD_FIELDS[kind] + 1:
                raise Unreadable(f"{path} unparsed: {line}")
            if kind == "epoch":
                epochs.append(defaultdict(list))
                continue
            epochs[-1][kind].append(tuple(fields[1:RECORD_FIELDS[kind] + 1]))
        return epochs

    def read_expected(self, path):
        frames = {"M": {}, "T": {}, "I": {}}
        for line in read_lines(path):
            fields = line.split()
            if not fields:
                continue
            size = {"M": 6, "T": 7, "I": 5}.get(fields[0])
            if size is None or len(fields) != size:
                raise Unreadable(f"{path} unparsed: {line[:100]}")
            frames[fields[0]][tuple(fields[1:-1])] = fields[-1]
        return frames


# frames on the wire

def classify(frames):
    """Frames by kind. Data frames are keyed by restart number, radial and
    frame fields in arrival order; the others are kept in order."""
    kinds = {"moments": {}, "invalid": {}, "series": {}, "alarm": [], "link": [], "arp": [], "cut": [], "other": []}
    seen = Counter()

    def keyed(kind, key, frame):
        seen[(kind, key)] += 1
        kinds[kind][key + (seen[(kind, key)],)] = frame

    for good, frame in frames:
        if not good:
            kinds["cut"].append(frame)
            continue
        ethertype = int.from_bytes(frame[12:14], "big") if len(frame) >= 14 else None
        if ethertype == 0x0806:
            kinds["arp"].append(frame)
            continue
        if ethertype != 0x0800 or len(frame) < 42 or frame[23] != 17:
            kinds["other"].append(frame)
            continue
        source = int.from_bytes(frame[34:36], "big")
        payload = int.from_bytes(frame[38:40], "big") - 8
        if source == LINK_PORT:
            kinds["link"].append(frame)
        elif source != DATA_PORT or len(frame) < 60:
            kinds["other"].append(frame)
        elif frame[42] == 1 and payload == 12 + 8 * frame[43]:
            kinds["alarm"].append(frame)
        elif frame[45] >> 4 in (1, 3):
            radial = int.from_bytes(frame[42:44], "big")
            if frame[59] & 1:
                keyed("invalid", (frame[47], radial), frame)
            else:
                keyed("moments", (frame[47], radial, frame[44]), frame)
        elif frame[45] >> 4 == 2:
            keyed("series", (frame[54], int.from_bytes(frame[42:44], "big"), int.from_bytes(frame[46:48], "big"),
                             frame[44]), frame)
        else:
            kinds["other"].append(frame)
    return kinds


class Comparison:
    def __init__(self, name, case, entries):
        self.name, self.case, self.entries = name, case, entries
        self.faults, self.notes, self.tally = [], [], []

    def fault(self, message):
        self.faults.append(message)

    def keyed(self, label, fields, first, second):
        """Keyed frames, with the equal and total counts per epoch."""
        equal = Counter()
        total = Counter()
        differing = []
        for key in sorted(set(first) | set(second)):
            epoch = key[0] + 1
            total[epoch] += 1
            name = f"{label} of epoch {epoch}, " + ", ".join(f"{field} {value}" for field, value in zip(fields, key[1:]))
            if key[-1] > 1:
                name += f" (copy {key[-1]})"
            if key not in first:
                differing.append(f"{name} only in release 1.2")
            elif key not in second:
                differing.append(f"{name} only in release 1.0")
            elif first[key] != second[key]:
                differing.append(f"{name} differs at byte {first_difference(first[key], second[key])}")
            else:
                equal[epoch] += 1
        self.report(label, differing)
        return equal, total

    def ordered(self, label, first, second):
        differing = []
        for index, (one, two) in enumerate(zip(first, second)):
            if one != two:
                differing.append(f"{label} {index} differs at byte {first_difference(one, two)}")
        if len(first) != len(second):
            differing.append(f"{len(first)} {label} frames in release 1.0, {len(second)} in release 1.2")
        self.report(label, differing)
        return len(first) - len(differing) if len(first) == len(second) else 0, len(first)

    def report(self, label, differing):
        for message in differing[:5]:
            self.fault(message)
        if len(differing) > 5:
            self.fault(f"{len(differing) - 5} more {label} differences")

    def frames(self, first, second):
        one, two = classify(first.frames), classify(second.frames)
        epochs = {}
        for kind, label, fields in (("moments", "moments frame", ("radial", "frame")),
                                    ("invalid", "invalid-radial message", ("radial",)),
                                    ("series", "time-series frame", ("radial", "pulse", "frame"))):
            equal, total = self.keyed(label, fields, one[kind], two[kind])
            for epoch in total:
                epochs.setdefault(epoch, {})[kind] = (equal[epoch], total[epoch])
        for epoch in sorted(epochs):
            parts = []
            for kind, label in (("moments", "moments"), ("invalid", "invalid-radial"), ("series", "time series")):
                equal, total = epochs[epoch].get(kind, (0, 0))
                parts.append(f"{equal} of {total} {label}")
            self.tally.append(f"epoch {epoch}: " + ", ".join(parts))
        counts = []
        for kind, label in (("alarm", "alarm"), ("arp", "ARP"), ("other", "other")):
            equal, total = self.ordered(label, one[kind], two[kind])
            if total or kind != "other":
                counts.append(f"{equal} of {total} {label}")
        self.tally.append(", ".join(counts) + " frames")

        # A frame cut on the wire by a reset ends wherever the reset catches
        # it, which moves with the MAC's own timing, and the host drops it.
        # Such frames are only counted: a frame that one tree cuts and the
        # other sends whole shows above as a frame of one tree only.
        if one["cut"] or two["cut"]:
            self.tally.append(f"{len(one['cut'])} and {len(two['cut'])} cut on the wire")
        return one["link"], two["link"]

    def accesses(self, first, second):
        """Register accesses, aligned on what each asks."""
        matcher = difflib.SequenceMatcher(None, [a[:4] for a in first], [a[:4] for a in second], autojunk=False)
        equal = listed_count = 0
        for operation, a_start, a_end, b_start, b_end in matcher.get_opcodes():
            if operation == "equal":
                for one, two in zip(first[a_start:a_end], second[b_start:b_end]):
                    outcome = self.access_pair(one, two)
                    listed_count += outcome == "listed"
                    equal += outcome == "equal"
                continue
            only = [(a, 0) for a in first[a_start:a_end]] + [(b, 1) for b in second[b_start:b_end]]
            for access, side in only[:5]:
                self.fault(f"{'write' if access[1] else 'read'} of {access[2]:04X} ({access_value(access)}) made only "
                           f"by {TREES[side]}'s testbench")
            if len(only) > 5:
                self.fault(f"{len(only) - 5} more accesses made by one testbench only")
        self.tally.append(f"{equal} of {len(first)} accesses equal, {listed_count} listed")

    def access_pair(self, one, two):
        """Checks one access that both made: equal, listed or differs."""
        client, write, address = one[:3]
        value_one, value_two = one[5], two[5]
        outcome = "equal"
        if one[4] != two[4]:
            self.fault(f"{'write' if write else 'read'} of {address:04X}: status {one[4]} in release 1.0, "
                       f"{two[4]} in release 1.2")
            outcome = "differs"
        if write:
            return outcome
        entry = listed(self.entries, address)
        if entry is not None:
            entry["seen"] += 1
            expected_one, expected_two = entry["values"]
            if value_one != expected_one:
                self.fault(f"listed read {entry['name']} ({address:04X}): release 1.0 expected 0x{expected_one:08X}, "
                           f"read 0x{value_one:08X}")
            if value_two != expected_two:
                self.fault(f"listed read {entry['name']} ({address:04X}): expected 0x{expected_two:08X}, "
                           f"read 0x{value_two:08X}")
            return "listed" if (value_one, value_two) == entry["values"] and outcome == "equal" else "differs"
        if value_one != value_two:
            self.fault(f"read of {address:04X} by client {client}: 0x{value_one:08X} in release 1.0, "
                       f"0x{value_two:08X} in release 1.2")
            return "differs"
        return outcome

    def link(self, first, second):
        """Link replies in order and byte for byte. A reply to a listed read
        may differ in its data field (bytes 50 to 53) by the listed values."""
        equal = listed_count = 0
        differing = []
        for index, (one, two) in enumerate(zip(first, second)):
            if one == two:
                equal += 1
                continue
            entry = listed(self.entries, int.from_bytes(one[48:50], "big")) if len(one) >= 54 else None
            if (entry is not None and len(one) == len(two) and one[:50] == two[:50] and one[54:] == two[54:]
                    and (int.from_bytes(one[50:54], "big"), int.from_bytes(two[50:54], "big")) == entry["values"]):
                listed_count += 1
            else:
                differing.append(f"link reply {index} differs at byte {first_difference(one, two)}")
        if len(first) != len(second):
            differing.append(f"{len(first)} link replies in release 1.0, {len(second)} in release 1.2")
        self.report("link reply", differing)
        self.tally.append(f"{equal} of {len(first)} link replies equal, {listed_count} listed")

    def records(self, first, second):
        if len(first.record) != len(second.record):
            self.fault(f"{len(first.record) - 1} epochs recorded in release 1.0, {len(second.record) - 1} in release 1.2")
        offsets_equal = offsets = 0
        for epoch, (one, two) in enumerate(zip(first.record, second.record)):
            for kind in RECORD_FIELDS:
                if kind == "epoch":
                    continue
                if kind == "offset":
                    offsets += len(one[kind])
                if one[kind] != two[kind]:
                    index = next((n for n, (a, b) in enumerate(zip(one[kind], two[kind])) if a != b),
                                 min(len(one[kind]), len(two[kind])))
                    self.fault(f"record epoch {epoch}: {kind} lines differ from line {index + 1} "
                               f"({len(one[kind])} and {len(two[kind])} lines)")
                elif kind == "offset":
                    offsets_equal += len(one[kind])
        self.tally.append(f"{offsets_equal} of {offsets} offsets equal")
        if first.expected is None or second.expected is None:
            if first.expected is not second.expected:
                self.fault("only one tree ran the chain model")
            return
        for kind, label in (("M", "moments"), ("T", "time-series")):
            one, two = first.expected[kind], second.expected[kind]
            same = sum(1 for key in one if two.get(key) == one[key])
            if same != len(one) or len(one) != len(two):
                self.fault(f"expected {label} frames: {same} of {len(one)} equal, {len(two)} in release 1.2")
        if first.expected["I"]:
            self.fault("release 1.0's chain model wrote invalid-radial lines, which this comparison does not read")

    def logs(self, first, second):
        for label, one, two in (("crossing latency", first.latencies, second.latencies),
                                ("alarm entry", first.alarm_entries, second.alarm_entries),
                                ("configuration", first.configurations, second.configurations),
                                ("testbench summary", first.summary, second.summary),
                                ("own comparison", first.own_compare, second.own_compare)):
            if one != two:
                self.fault(f"{label} lines differ: {short(one)} in release 1.0, {short(two)} in release 1.2")
        if self.case not in ("flash", "field") and None in (first.summary, second.summary):
            self.fault("a log holds no summary line")


def access_value(access):
    return f"0x{access[3]:08X}" if access[1] else f"0x{access[5]:08X}"


def first_difference(one, two):
    for index, (a, b) in enumerate(zip(one, two)):
        if a != b:
            return index
    return min(len(one), len(two))


def short(value):
    text = str(value)
    return text if len(text) < 120 else text[:117] + "..."


def compare_case(release_out, main_out, name, case, entries):
    comparison = Comparison(name, case, entries)
    try:
        first, second = Run(release_out, name, case), Run(main_out, name, case)
    except Unreadable as error:
        comparison.fault(str(error))
        return comparison
    # A case that fails in either tree fails here too. What it left is
    # still compared, which often shows why.
    for run, tree in ((first, TREES[0]), (second, TREES[1])):
        if not run.passed:
            comparison.fault(f"the case does not pass in {tree}: {' '.join(run.result)[:160]}")
    link_first, link_second = comparison.frames(first, second)
    before = {id(e): e["seen"] for e in entries}
    comparison.accesses(first.accesses, second.accesses)
    comparison.link(link_first, link_second)
    if first.record is not None:
        comparison.records(first, second)
    comparison.logs(first, second)
    for entry in entries:
        if entry["seen"] > before[id(entry)]:
            comparison.notes.append(f"listed read {entry['name']} ({entry['address']:04X}) made "
                                    f"{entry['seen'] - before[id(entry)]} times")
    return comparison


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder holding each tree's tests/top/run.sh output")
    parser.add_argument("--differences", default=os.path.join(os.path.dirname(__file__), "expected_differences.txt"))
    parser.add_argument("--selection", required=True, help="list, name and testbench case of each case, one a line")
    args = parser.parse_args()

    try:
        entries = read_differences(args.differences)
        selection = [line.split() for line in read_lines(args.selection) if line.strip()]
        if not selection or any(len(fields) != 3 for fields in selection):
            raise Unreadable(f"{args.selection} is empty or unparsed")
    except Unreadable as error:
        print(f"FAIL compare: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for runner, name, case in selection:
        try:
            comparison = compare_case(os.path.join(args.out, "release_1_0." + runner),
                                      os.path.join(args.out, "main." + runner), name, case, entries)
        except Exception as error:  # a crash fails the case and leaves the others to run
            comparison = Comparison(name, case, entries)
            comparison.fault(f"comparison stopped: {type(error).__name__}: {error}")
        for message in comparison.faults:
            print(f"  {name}: {message}")
        for message in comparison.notes:
            print(f"  {name}: {message}")
        verdict = "FAIL" if comparison.faults else "PASS"
        print(f"{verdict} {name}: " + "; ".join(comparison.tally))
        if comparison.faults:
            failed += 1
        else:
            passed += 1
    for entry in entries:
        if entry["seen"] == 0:
            print(f"listed read {entry['name']} ({entry['address']:04X}) made by none of these cases")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
