#!/usr/bin/env python3
"""Release 1.0's frames, records and register reads against main's, case by case."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

LINK_PORT = 5000
DATA_PORT = 5001
LINK_ACCESS = 0x02
LINK_ACCESS_REPLY = 0x82

# record lines that both testbenches write, with the fields that both give
RECORD_FIELDS = {"epoch": 0, "trigger": 3, "pulse": 7, "offset": 3, "gap": 3, "end": 2}
# record lines that only main's testbench writes, for its own chain model
MAIN_RECORD = {"cfg", "gate", "beat", "drop", "dwell_drop", "framer_gate", "hold", "loading"}

LATENCY = re.compile(r"epoch (\d+) channel (\d+): crossing latency (\d+) samples$")
ALARM_ENTRY = re.compile(r"^alarm entry: epoch (\d+) radial (\d+) reason (\d+)$")
CONFIGURATION = re.compile(r"configuration (\d+) after (.+): (\w+) image, BOOTADDR (\w+)$")
SUMMARY = re.compile(r"^pulses (\d+), epochs (\d+), .*, alarms (\d+)$")
COMPARE = re.compile(r"^compare: (\d+) of (\d+) moments frames(?:, (\d+) of (\d+) invalid-radial messages)? and "
                     r"(\d+) of (\d+) time-series frames match the chain model$")
FRAME = re.compile(r"^compat (frame|sent) (\d+) ([01]) (\d+) ([0-9a-f]+|-)$")

TREES = ("release 1.0", "release 1.2")


class Unreadable(Exception):
    pass


def read_lines(path):
    if not os.path.exists(path):
        raise Unreadable(f"{path} is missing")
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path} is unreadable: {error.strerror or error}") from None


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
        self.result = read_lines(os.path.join(out, "results", "case_" + name))
        self.passed = bool(self.result) and self.result[0].startswith("PASS")
        self.log = read_lines(os.path.join(out, name + ".log"))
        self.frames, self.sent, self.replies = [], [], []
        self.requests = {}
        self.latencies, self.alarm_entries, self.configurations = [], [], []
        self.summary = self.own_compare = None
        for line in self.log:
            self.parse_log_line(line)
        if not self.sent or not self.frames:
            raise Unreadable(f"{name}.log in {out} holds no frame of the probe")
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
            frame = FRAME.match(line)
            if not frame:
                raise Unreadable(f"{self.name}.log unparsed: {line[:100]}")
            direction, _, flag, length, text = frame.groups()
            text = "" if text == "-" else text
            if len(text) != 2 * int(length):
                raise Unreadable(f"{self.name}.log: frame of {length} bytes with {len(text) // 2}: {line[:80]}")
            data = bytes.fromhex(text)
            if direction == "sent":
                self.sent.append((flag == "1", data))
                if link_frame(data, "destination") and data[42] == LINK_ACCESS:
                    self.requests[data[34:36] + data[44:48]] = data[43] & 1
            else:
                self.frames.append((flag == "1", data))
                if flag == "1" and link_frame(data, "source") and data[42] == LINK_ACCESS_REPLY:
                    self.replies.append((data, self.requests.get(data[36:38] + data[44:48])))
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

def link_frame(frame, port):
    """A register-link frame: UDP with the link port as source or destination.
    A request is keyed by its client port, session and sequence number, and
    its reply carries all three."""
    if len(frame) < 54 or frame[12:14] != b"\x08\x00" or frame[23] != 17:
        return False
    offset = 34 if port == "source" else 36
    return int.from_bytes(frame[offset:offset + 2], "big") == LINK_PORT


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
            # access replies are compared with their requests, the others here
            if len(frame) < 54 or frame[42] != LINK_ACCESS_REPLY:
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
        return sum(one == two for one, two in zip(first, second)), len(first)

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
        for kind, label in (("alarm", "alarm"), ("arp", "ARP"), ("link", "other link"), ("other", "other")):
            equal, total = self.ordered(label, one[kind], two[kind])
            if total or kind in ("alarm", "arp"):
                counts.append(f"{equal} of {total} {label}")
        self.tally.append(", ".join(counts) + " frames")

        # A frame cut on the wire by a reset ends wherever the reset catches
        # it, which moves with the MAC's own timing, and the host drops it.
        # Such frames are only counted: a frame that one tree cuts and the
        # other sends whole shows above as a frame of one tree only.
        if one["cut"] or two["cut"]:
            self.tally.append(f"{len(one['cut'])} and {len(two['cut'])} cut on the wire")

    def sent(self, first, second):
        """Every frame the host sent, in order: ARP, PAUSE and link requests."""
        differing = []
        for index, ((bad_one, one), (bad_two, two)) in enumerate(zip(first, second)):
            if bad_one != bad_two:
                differing.append(f"host frame {index} sent with a bad FCS in one tree only")
            elif one != two:
                differing.append(f"host frame {index} differs at byte {first_difference(one, two)}")
        if len(first) != len(second):
            differing.append(f"{len(first)} host frames in release 1.0, {len(second)} in release 1.2")
        self.report("host frame", differing)
        equal = sum(one == two for one, two in zip(first, second))
        self.tally.append(f"{equal} of {len(first)} host frames equal")

    def link(self, first, second):
        """Access replies in order and byte for byte. A read of a listed
        register must give the listed value in each tree, and its reply may
        differ in the data field (bytes 50 to 53) by those values."""
        equal = listed_count = 0
        differing = []
        for index, ((one, write_one), (two, write_two)) in enumerate(zip(first, second)):
            address = int.from_bytes(one[48:50], "big")
            entry = listed(self.entries, address) if write_one == 0 and write_two == 0 else None
            if entry is None:
                if one == two:
                    equal += 1
                else:
                    differing.append(f"access reply {index} ({address:04X}) differs at byte {first_difference(one, two)}")
                continue
            entry["seen"] += 1
            values = (int.from_bytes(one[50:54], "big"), int.from_bytes(two[50:54], "big"))
            expected_one, expected_two = entry["values"]
            if values[0] != expected_one:
                self.fault(f"listed read {entry['name']} ({address:04X}): release 1.0 expected 0x{expected_one:08X}, "
                           f"read 0x{values[0]:08X}")
            if values[1] != expected_two:
                self.fault(f"listed read {entry['name']} ({address:04X}): expected 0x{expected_two:08X}, "
                           f"read 0x{values[1]:08X}")
            if len(one) != len(two) or one[:50] != two[:50] or one[54:] != two[54:]:
                differing.append(f"access reply {index} ({address:04X}) differs outside its data")
            elif values == entry["values"]:
                listed_count += 1
        if len(first) != len(second):
            differing.append(f"{len(first)} access replies in release 1.0, {len(second)} in release 1.2")
        unpaired = sum(1 for run in (first, second) for _, write in run if write is None)
        if unpaired:
            differing.append(f"{unpaired} access replies without a request")
        self.report("access reply", differing)
        self.tally.append(f"{equal} of {len(first)} access replies equal, {listed_count} listed")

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
    comparison.frames(first, second)
    comparison.sent(first.sent, second.sent)
    before = {id(e): e["seen"] for e in entries}
    comparison.link(first.replies, second.replies)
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
