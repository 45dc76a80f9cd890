#!/usr/bin/env python3
"""Clutter filter unit test: RTL in Verilator against model/clutter.py, bit for bit."""

import argparse
import copy
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
from model import clutter as cf  # noqa: E402

SOURCES = [
    "rtl/common/rsp_pkg.sv",
    "rtl/clutter/clutter_tables_pkg.sv",
    "sim/prim/MULT18X18D.sv",
    "rtl/common/dsp_mult.sv",
    "rtl/clutter/clutter_mac.sv",
    "rtl/clutter/clutter_channel.sv",
    "rtl/clutter/clutter_map.sv",
    "rtl/clutter/clutter_filter.sv",
]
CASES = ["tests/cases/clutter/clutter_case.txt", "tests/cases/clutter/staggered.txt",
         "tests/cases/clutter/table_load.txt", "tests/cases/clutter/close_refused.txt",
         "tests/cases/clutter/load_sending.txt", "tests/cases/clutter/close_clamp.txt",
         "tests/cases/clutter/checked_close.txt", "tests/cases/clutter/check_events.txt"]
CYCLE_BUDGET = 20480

# cycles from the start of a table check's sweep to the close taken or refused
SWEEP_SHORTEST = 8 + 4884 * 32
SWEEP_LONGEST = 156400

UNIFORM, RATIO_2_3, RATIO_3_4 = cf.gen.CLASSES


class Tally:
    def __init__(self):
        self.passed = self.failed = 0

    def check(self, name, ok, detail=""):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL {name} {detail}")


def run(command):
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def build(tally, rtl, build_dir):
    code, text = run(["python3", "model/basis_gen.py", "--check"])
    tally.check("tables up to date", code == 0, text.strip())
    code, text = run(["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDPARAM", "--timescale", "1ns/1ps",
                      "--top-module", "clutter_filter", *rtl])
    tally.check("lint", code == 0, text[-2000:])
    code, text = run(["verilator", "--binary", "--timing", "-O2", "-j", "2", "-Wno-fatal", "--top-module", "tb_clutter",
                      "-Mdir", str(build_dir / "obj"), "-o", "tb_clutter", *rtl, "tests/clutter/tb_clutter.sv"])
    tally.check("testbench build", code == 0, text[-3000:])
    return code == 0


def parse_case(path):
    """Splits the command file into commands, each gate with its 128 samples."""
    commands = []
    lines = [line.split() for line in Path(path).read_text().splitlines()]
    index = 0
    while index < len(lines):
        words = lines[index]
        index += 1
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "G":
            samples = np.array([[int(value) for value in line] for line in lines[index:index + 128]])
            index += 128
            commands.append(("G", [int(value) for value in words[1:]], samples))
        elif words[0] in ("W", "C"):
            commands.append((words[0], int(words[1], 16), int(words[2], 16)))
        elif words[0] == "O":
            commands.append(("O", int(words[1]), int(words[2], 16), int(words[3], 16)))
        elif words[0] == "S":
            commands.append(("S", int(words[1]), int(words[2]), int(words[3], 16), int(words[4], 16)))
        elif words[0] == "R":
            commands.append(("R", int(words[1], 16)))
        elif words[0] == "P":
            commands.append(("P", *[int(value) for value in words[1:]]))
        elif words[0] == "D":
            commands.append(("D", int(words[1])))
        elif words[0] in ("Q", "X", "T"):
            commands.append((words[0],))
        else:
            raise ValueError(f"{path}: unknown command {words[0]}")
    return commands


def radial_word(info):
    """radial_info_t packed, ratio in the top bits."""
    fields = (("ratio", 2), ("t1", 16), ("reason", 4), ("radial", 16), ("azimuth_first", 16),
              ("azimuth_last", 16), ("gates", 11), ("missing_fits", 8), ("invalid", 1))
    word = 0
    for name, bits in fields:
        word = word << bits | (int(info.get(name, 0)) & ((1 << bits) - 1))
    return word


class Expected:
    """Model side of one case: output items, register reads, the loading edges and the table checks.

    A check that is still running at a T command ends there, with the
    outcome of the tables as they stand.
    """

    def __init__(self, commands):
        self.items, self.reads, self.writes = [], [], []
        self.script = []
        self.edges, self.checks, self.gates = [], [], []
        self.polls = self.resets = 0
        tables = cf.default_tables()
        setting = dict(ratio=UNIFORM, t1=0, missing_fits=0)
        beats = 0
        pending = None
        leaving = 0
        in_flight = None
        for command in commands:
            kind = command[0]
            if kind in ("W", "C"):
                if in_flight is not None:
                    raise ValueError("a write while a gate is in the unit needs a Q before it")
                self.write(tables, command[1], command[2])
            elif kind == "O":
                pending = command[2:]
            elif kind == "S":
                leaving, pending = command[1], command[3:]
            elif kind == "R":
                self.reads.append((command[1], cf.register_read(tables, command[1])))
            elif kind == "P":
                setting = dict(ratio=command[1], t1=command[2], missing_fits=command[3])
            elif kind == "G":
                gate, radial, first, last, last_gate = command[1]
                samples = command[2]
                info = dict(setting, radial=radial, azimuth_first=first, azimuth_last=last, gates=1840,
                            invalid=0, reason=0)
                before = copy.deepcopy(tables)
                opened = pending is not None and pending[0] == cf.REG_TABLE_LOAD and pending[1] & 1
                probe = cf.process_gate(samples[:, 0:2], samples[:, 2:4], gate, info, last_gate,
                                        copy.deepcopy(tables))
                # a gate that a load meets after its first beat is projected and still in the unit
                self.gates.append(dict(inside=bool(opened) and probe is not None and not probe["drop"],
                                       top=cf.gen.p_max(tables.tag)))
                # The beats that left before the open come from the tables at the first beat
                if opened and leaving:
                    sent = cf.process_gate(samples[:, 0:2], samples[:, 2:4], gate, info, last_gate,
                                           copy.deepcopy(tables))
                    sent.update(first=first, leaving=leaving, write=len(self.writes))
                    self.items.append(sent)
                    beats += leaving
                leaving = 0
                result = cf.process_gate(samples[:, 0:2], samples[:, 2:4], gate, info, last_gate, tables,
                                         opened_during=bool(opened))
                if pending is not None:
                    self.write(tables, *pending)
                    pending = None
                in_flight = None
                if result is not None:
                    result["first"] = first
                    self.items.append(result)
                    beats += 1 if result["drop"] else 128
                    if not result["drop"]:
                        in_flight = (before, len(self.items) - 1)
            elif kind == "Q":
                in_flight = None
                self.script.append(f"Q {beats}")
                continue
            elif kind == "T":
                if tables.checking:
                    cf.end_check(tables)
                    self.end(tables, ("poll", self.polls))
                self.polls += 1
                self.reads.append((cf.REG_TABLE_LOAD, cf.register_read(tables, cf.REG_TABLE_LOAD)))
            elif kind == "X":
                # the gate in the unit when the reset comes is lost, with all it changed
                if in_flight is not None:
                    tables, index = in_flight
                    self.items.pop(index)
                    beats -= 128
                    in_flight = None
                checking = tables.checking
                cf.processing_reset(tables)
                if checking:
                    self.end(tables, ("reset", self.resets))
                self.resets += 1
            self.script.append(command)

    def write(self, tables, offset, data):
        before, checking = tables.loading, tables.checking
        cf.register_write(tables, offset, data)
        self.writes.append((offset, before, tables.loading))
        if before != tables.loading:
            self.edges.append(("write", len(self.writes) - 1, tables.loading))
        if checking and not tables.checking:
            self.end(tables, ("write", len(self.writes) - 1))
        elif tables.checking and not checking:
            self.checks.append(dict(close=len(self.writes) - 1, gate=len(self.gates) - 1, end=None, taken=False,
                                    outcome=cf.register_read(tables, cf.REG_TABLE_LOAD)))

    def end(self, tables, event):
        """The running check ends with the event, a poll, a reset or a write."""
        check = self.checks[-1]
        check.update(end=event, taken=not tables.loading, outcome=cf.register_read(tables, cf.REG_TABLE_LOAD))
        if not tables.loading:
            self.edges.append(("check", len(self.checks) - 1, False))


def command_file(expected, path):
    """The testbench's commands: the case with the beat count each wait must reach."""
    lines = []
    for command in expected.script:
        if isinstance(command, str):
            lines.append(command)
        elif command[0] == "G":
            lines.append("G " + " ".join(str(value) for value in command[1]))
            lines += [" ".join(str(value) for value in row) for row in command[2]]
        elif command[0] in ("W", "C"):
            lines.append(f"{command[0]} {command[1]:02x} {command[2]:08x}")
        elif command[0] == "O":
            lines.append(f"O {command[1]} {command[2]:02x} {command[3]:08x}")
        elif command[0] == "S":
            lines.append(f"S {command[1]} {command[2]} {command[3]:02x} {command[4]:08x}")
        elif command[0] == "R":
            lines.append(f"R {command[1]:02x}")
        elif command[0] == "P":
            lines.append("P " + " ".join(str(value) for value in command[1:]))
        elif command[0] == "D":
            lines.append(f"D {command[1]}")
        else:
            lines.append(command[0])
    Path(path).write_text("\n".join(lines) + "\n")


def parse_output(path):
    log = dict(beats=[], reads=[], accepts=[], loading=[], writes=[], stalls=[], polls=[], resets=[],
               collisions=0, end=None)
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "B":
            log["beats"].append([int(value) for value in words[1:-1]] + [int(words[-1], 16)])
        elif words[0] == "R":
            log["reads"].append((int(words[1], 16), int(words[2], 16)))
        elif words[0] == "A":
            log["accepts"].append((int(words[1]), int(words[2])))
        elif words[0] == "L":
            log["loading"].append((int(words[1]), int(words[2])))
        elif words[0] == "W":
            log["writes"].append((int(words[1]), int(words[2], 16)))
        elif words[0] == "T":
            log["polls"].append(tuple(int(value) for value in words[1:4]))
        elif words[0] == "X":
            log["resets"].append(int(words[1]))
        elif words[0] == "STALL":
            log["stalls"].append(line)
        elif words[0] == "COLLISION":
            log["collisions"] += 1
        elif words[0] == "END":
            log["end"] = int(words[1])
    return log


def describe(item):
    if "leaving" in item:
        return f"gate {item['gate']} of radial {item['radial']['radial']} leaving at beat {item['leaving']}"
    if item["drop"]:
        return f"drop beat of radial {item['radial']['radial']} (reason {item['radial']['reason']})"
    return f"gate {item['gate']} of radial {item['radial']['radial']} (order {item['order']})"


def beat_want(item, n):
    return (item["gate"], n, item["order"], item["bypass"], item["last_gate"], 0, *item["noise"],
            int(item["h"][n, 0]), int(item["h"][n, 1]), int(item["v"][n, 0]), int(item["v"][n, 1]),
            radial_word(item["radial"]))


def compare_leaving(tally, label, item, beats, position, log):
    """A gate that a load met while it was being sent: its beats up to the open, then nothing."""
    chunk = []
    for beat in beats[position:position + 128]:
        if beat[6] or beat[1] != item["gate"] or beat[2] != len(chunk):
            break
        chunk.append(beat)
    tally.check(f"{label}: beats before the open sent", len(chunk) >= item["leaving"],
                f"{len(chunk)} beats, {item['leaving']} had left when the write was issued")
    problems = [f"beat {n}: saw {tuple(beat[1:-1])}, want {beat_want(item, n)[:-1]}"
                for n, beat in enumerate(chunk) if tuple(beat[1:]) != beat_want(item, n)]
    tally.check(f"{label}: beats sent", not problems, "; ".join(problems[:3]))

    # A beat that leaves two cycles after the logged write is the last one the
    # rule lets out. The whole log is searched, so a late or repeated beat shows.
    radial = item["radial"]["radial"]
    if item["write"] < len(log["writes"]):
        limit = log["writes"][item["write"]][0] + 2
        late = [beat[2] for beat in beats
                if beat[6] == 0 and beat[1] == item["gate"] and beat[-1] >> 52 & 0xFFFF == radial and beat[0] > limit]
        tally.check(f"{label}: rest held back", not late and len(chunk) < 128,
                    f"beats {late[:4]} after cycle {limit}, {len(chunk)} in a row")
    else:
        tally.check(f"{label}: rest held back", False, "the opening write is not in the log")
    return len(chunk)


def compare(tally, name, expected, log):
    beats = log["beats"]
    for stall in log["stalls"]:
        tally.check(f"{name}: output complete", False, stall)
    timing = []
    position = 0
    want_count = 0
    for number, item in enumerate(expected.items):
        if "leaving" in item:
            sent = compare_leaving(tally, f"{name}: item {number}, {describe(item)}", item, beats, position, log)
            position += sent
            want_count += sent
            continue
        size = 1 if item["drop"] else 128
        want_count += size
        chunk = beats[position:position + size]
        position += size
        label = f"{name}: item {number}, {describe(item)}"
        if len(chunk) < size:
            tally.check(label, False, "missing")
            continue
        problems = []
        if item["drop"]:
            (_, gate, index, _, _, last_gate, drop, *_, radial) = chunk[0]
            seen = (gate, index, last_gate, drop, radial)
            want = (item["gate"], 127, 1, 1, radial_word(item["radial"]))
            if seen != want:
                problems.append(f"saw {seen[:4]} radial {seen[4]:023x}, want {want[:4]} radial {want[4]:023x}")
        else:
            for n, beat in enumerate(chunk):
                seen = tuple(beat[1:])
                want = beat_want(item, n)
                if seen != want:
                    problems.append(f"beat {n}: saw {seen[:-1]} radial {seen[-1]:023x}, "
                                    f"want {want[:-1]} radial {want[-1]:023x}")
            timing.append((chunk[0][0], chunk[-1][0], item["order"]))
        tally.check(label, not problems, "; ".join(problems[:3]))
    tally.check(f"{name}: beat count", len(beats) == want_count, f"{len(beats)} beats, {want_count} expected")

    reads = log["reads"]
    tally.check(f"{name}: read count", len(reads) == len(expected.reads), f"{len(reads)} of {len(expected.reads)}")
    for number, ((offset, want), (seen_offset, seen)) in enumerate(zip(expected.reads, reads)):
        tally.check(f"{name}: read {number} at {offset:02x}", offset == seen_offset and want == seen,
                    f"saw {seen:08x} want {want:08x}")

    # tables_loading follows each TABLE_LOAD write that changes the mark, in the next cycle, and the
    # end of a check that takes its close, within the sweep's span, and nothing else
    writes = log["writes"]
    tally.check(f"{name}: write count", len(writes) == len(expected.writes),
                f"{len(writes)} of {len(expected.writes)}")
    edges = []
    for kind, index, after in expected.edges:
        if kind == "write":
            cycle = writes[index][0] + 1 if index < len(writes) else -1
            edges.append((cycle, cycle, int(after)))
        else:
            first, last = sweep_start(expected, expected.checks[index], log)
            edges.append((first + SWEEP_SHORTEST + 1, last + SWEEP_LONGEST + 1, int(after)))
    loading = log["loading"]
    ok = len(loading) == len(edges) and all(
        value == want and first <= cycle <= last for (cycle, value), (first, last, want) in zip(loading, edges))
    tally.check(f"{name}: tables_loading edges", ok,
                f"saw {loading[:8]}, want {[(f'{a}..{b}' if a != b else a, v) for a, b, v in edges[:8]]}")
    return timing


def sweep_start(expected, check, log):
    """Earliest and latest cycle at which a check's sweep can start.

    It starts after the close's write once no gate is inside. A gate that the
    load met after its first beat keeps the sweep waiting at least until its
    projection ends, and it must be gone within the cycle budget.
    """
    writes = log["writes"]
    close = writes[check["close"]][0] + 1 if check["close"] < len(writes) else 0
    first = last = close
    gate = check["gate"]
    if gate >= 0 and expected.gates[gate]["inside"] and gate < len(log["accepts"]):
        arrival = log["accepts"][gate][0]
        first = max(first, arrival + cf.PULSES + (expected.gates[gate]["top"] + 2) * (cf.PULSES + 1))
        last = max(last, arrival + CYCLE_BUDGET)
    return first, last


def check_timing(tally, name, expected, log):
    """Each table check against the sweep's span: its end, or the event that stopped it inside the sweep."""
    polls, resets, writes = log["polls"], log["resets"], log["writes"]
    tally.check(f"{name}: poll count", len(polls) == expected.polls, f"{len(polls)} of {expected.polls}")
    for number, check in enumerate(expected.checks):
        first, last = sweep_start(expected, check, log)
        kind, index = check["end"] if check["end"] else ("none", 0)
        label = f"{name}: check {number} ({kind})"
        if kind == "poll":
            if index >= len(polls):
                tally.check(label, False, "no poll in the log")
                continue
            read, before, reads = polls[index]
            # bit 5 cleared between the last two reads
            ok = reads >= 2 and read - 1 >= first + SWEEP_SHORTEST and before <= last + SWEEP_LONGEST
            tally.check(f"{label} ends within the sweep's span", ok,
                        f"bit 5 clear at {read}, set at {before} ({reads} reads), sweep from {first} to {last}")
        elif kind in ("reset", "write"):
            # the testbench logs a reset three cycles after it asserts proc_rst
            if kind == "reset":
                cycle = resets[index] - 3 if index < len(resets) else None
            else:
                cycle = writes[index][0] if index < len(writes) else None
            ok = cycle is not None and last < cycle < first + SWEEP_SHORTEST
            tally.check(f"{label} inside the sweep", ok, f"at {cycle}, sweep from {first} to {last}")
        else:
            tally.check(label, False, "the check never ends in the case")


def cycle_figures(tally, name, log, timing):
    starts = [cycle for cycle, _ in log["accepts"]]
    spans = {}
    for first_beat, end_cycle, order in timing:
        start = max(cycle for cycle in starts if cycle < first_beat)
        spans[order] = max(spans.get(order, 0), end_cycle - start)
    worst = max(spans.values())
    shown = ", ".join(f"order {order} {spans[order]}" for order in (24, 28, 36) if order in spans)
    print(f"{name}: longest gate {worst} cycles from first beat in to last beat out ({shown}), "
          f"budget {CYCLE_BUDGET}")
    tally.check(f"{name}: cycle budget", 0 < worst <= CYCLE_BUDGET, str(worst))


def unit_outcome(log):
    """Drop beats as (radial, reason) and the whole gates of each radial with their orders, from the RTL's log."""
    drops, orders = [], {}
    for beat in log["beats"]:
        radial = beat[-1] >> 52 & 0xFFFF
        if beat[6]:
            drops.append((radial, beat[-1] >> 68 & 0xF))
        elif beat[2] == 127:
            orders.setdefault(radial, []).append(beat[3])
    return drops, orders


def reads_at(log, offset):
    return [value for seen, value in log["reads"] if seen == offset]


def close_rule(tally, name, log):
    """TABLE_LOAD close refusal, checked on the RTL's own output against values fixed by the rule."""
    drops, orders = unit_outcome(log)
    if name == "table_load":
        table_load = reads_at(log, cf.REG_TABLE_LOAD)
        tally.check(f"{name}: TABLE_LOAD reads", table_load == [0x000, 0x001, 0x180, 0x181, 0x197, 0x280],
                    str([f"{value:03x}" for value in table_load]))
    elif name == "close_refused":
        table_load = reads_at(log, cf.REG_TABLE_LOAD)
        tally.check(f"{name}: TABLE_LOAD reads", table_load == [0x007, 0x180, 0x080, 0x087, 0x081, 0x180],
                    str([f"{value:03x}" for value in table_load]))
        info = reads_at(log, cf.REG_INFO)
        tally.check(f"{name}: INFO reads", info == [28, 36, 28, 36], str(info))
        tally.check(f"{name}: drop beats", drops == [(50, 5), (51, 5), (54, 5)], str(drops))
        whole = {radial: len(gates) for radial, gates in orders.items()}
        tally.check(f"{name}: radials filtered", whole == {52: 3, 53: 2, 55: 2}, str(whole))
        tally.check(f"{name}: 2:3 thresholds after the close", max(orders.get(52, [0])) > 28,
                    str(orders.get(52)))
        dropped = reads_at(log, cf.REG_DROPPED)
        tally.check(f"{name}: DROPPED reads", dropped == [2, 3], str(dropped))


def load_rule(tally, name, log):
    """Loads that meet a gate on its way out, and the close's clamp of CONTROL, against fixed values."""
    drops, orders = unit_outcome(log)
    whole = {radial: len(gates) for radial, gates in orders.items()}
    if name == "load_sending":
        tally.check(f"{name}: drop beats", drops == [(60, 5), (62, 5), (64, 5)], str(drops))
        tally.check(f"{name}: radials filtered", whole == {60: 2, 61: 3, 62: 1, 63: 2, 64: 1, 65: 2}, str(whole))
        for radial, gate, least, most in ((60, 2, 40, 126), (62, 1, 126, 126), (64, 1, 0, 0)):
            indices = [beat[2] for beat in log["beats"]
                       if beat[6] == 0 and beat[1] == gate and beat[-1] >> 52 & 0xFFFF == radial]
            tally.check(f"{name}: radial {radial} gate {gate} stops short of beat 127",
                        indices == list(range(len(indices))) and least <= len(indices) <= most,
                        f"{len(indices)} beats, indices {indices[:3]} to {indices[-3:]}")
        last = [(beat[1], beat[2]) for beat in log["beats"] if beat[6] and beat[-1] >> 52 & 0xFFFF == 62]
        tally.check(f"{name}: radial 62 drop beat in place of gate 1", last == [(1, 127)], str(last))
        table_load = reads_at(log, cf.REG_TABLE_LOAD)
        tally.check(f"{name}: TABLE_LOAD reads", table_load == [0x001, 0x180, 0x181, 0x280, 0x281, 0x280],
                    str([f"{value:03x}" for value in table_load]))
        dropped = reads_at(log, cf.REG_DROPPED)
        tally.check(f"{name}: DROPPED reads", dropped == [1, 2, 3], str(dropped))
    elif name == "close_clamp":
        control = reads_at(log, cf.REG_CONTROL)
        want = [0x001D0001, 0x00252403, 0x00252403, 0x00252403, 0x001D1C03, 0x00250001, 0x001D0001]
        tally.check(f"{name}: CONTROL reads", control == want, str([f"{value:08x}" for value in control]))
        table_load = reads_at(log, cf.REG_TABLE_LOAD)
        tally.check(f"{name}: TABLE_LOAD reads", table_load == [0x180, 0x180, 0x187, 0x080, 0x080],
                    str([f"{value:03x}" for value in table_load]))
        info = reads_at(log, cf.REG_INFO)
        tally.check(f"{name}: INFO reads", info == [36, 28], str(info))
        tally.check(f"{name}: forced orders", (orders.get(70), orders.get(71)) == ([36], [28]),
                    f"radial 70 {orders.get(70)}, radial 71 {orders.get(71)}")
        tally.check(f"{name}: radials filtered", not drops and whole == {70: 1, 71: 1, 72: 2, 73: 3},
                    f"{whole}, drop beats {drops}")


def image_crc(ratio, tables_of, change=None):
    """CRC of one class's tables with one change, straight from the generator."""
    basis, noise, thresholds = (table.copy() for table in cf.gen.class_tables(tables_of))
    if change:
        table, entry, value = change
        {"basis": basis, "noise": noise, "thresholds": thresholds}[table][entry] = value
    return cf.gen.image_crc(ratio, basis, noise, thresholds)


def check_rule(tally, name, log):
    """The checked close on the RTL's own output, against values that the documents and the generator fix."""
    drops, orders = unit_outcome(log)
    whole = {radial: len(gates) for radial, gates in orders.items()}
    uniform, two_three, three_four = cf.gen.CLASSES
    if name == "checked_close":
        table_load = reads_at(log, cf.REG_TABLE_LOAD)
        want = [0x000, 0x061, 0x04B, 0x06B, 0x100, 0x14B, 0x200, 0x24B, 0x000, 0x047, 0x100,
                0x14B, 0x200, 0x24B, 0x200, 0x24B, 0x000, 0x057, 0x000, 0x180, 0x200]
        tally.check(f"{name}: TABLE_LOAD reads", table_load == want, str([f"{value:03x}" for value in table_load]))
        basis_entry = cf.gen.class_tables(three_four)[0][3000 // cf.PULSES, 3000 % cf.PULSES]
        want = [0,
                image_crc(two_three, two_three, ("basis", 20, cf.gen.class_tables(uniform)[0][20])),
                image_crc(two_three, two_three),
                image_crc(three_four, three_four, ("noise", (30, 1), cf.gen.class_tables(two_three)[1][30, 1])),
                image_crc(uniform, uniform, ("thresholds", 33, cf.gen.class_tables(three_four)[2][33])),
                image_crc(uniform, uniform),
                image_crc(three_four, three_four, ("basis", (3000 // cf.PULSES, 3000 % cf.PULSES), basis_entry + 1)),
                image_crc(two_three, three_four),
                image_crc(two_three, uniform),
                image_crc(three_four, three_four)]
        sweep = reads_at(log, cf.REG_SWEEP_CRC)
        tally.check(f"{name}: SWEEP_CRC reads", sweep == want,
                    f"saw {[f'{value:08x}' for value in sweep]}, want {[f'{value:08x}' for value in want]}")
        crc = reads_at(log, cf.REG_TABLE_CRC)
        want = [0, image_crc(two_three, two_three), image_crc(uniform, uniform), image_crc(three_four, three_four)]
        tally.check(f"{name}: TABLE_CRC reads", crc == want, str([f"{value:08x}" for value in crc]))
        tally.check(f"{name}: drop beats", drops == [(80, 5)], str(drops))
        tally.check(f"{name}: radials filtered", whole == {81: 2, 82: 1, 83: 1, 84: 1, 85: 1, 86: 2}, str(whole))
        tally.check(f"{name}: DROPPED reads", reads_at(log, cf.REG_DROPPED) == [1], str(reads_at(log, cf.REG_DROPPED)))
    elif name == "check_events":
        table_load = reads_at(log, cf.REG_TABLE_LOAD)
        want = [0x061, 0x061, 0x04F, 0x06F, 0x100, 0x161, 0x100, 0x153, 0x153, 0x153, 0x153, 0x173, 0x200,
                0x201, 0x080]
        tally.check(f"{name}: TABLE_LOAD reads", table_load == want, str([f"{value:03x}" for value in table_load]))
        sweep = reads_at(log, cf.REG_SWEEP_CRC)
        two, four = image_crc(two_three, two_three), image_crc(three_four, three_four)
        want = [0, two, two, two, two, two, four, four]
        tally.check(f"{name}: SWEEP_CRC reads", sweep == want, str([f"{value:08x}" for value in sweep]))
        crc = reads_at(log, cf.REG_TABLE_CRC)
        tally.check(f"{name}: TABLE_CRC reads", crc == [two], str([f"{value:08x}" for value in crc]))
        tally.check(f"{name}: drop beats", drops == [(90, 5), (92, 5), (94, 5)], str(drops))
        tally.check(f"{name}: radials filtered", whole == {91: 2, 92: 1, 93: 1, 95: 2, 96: 2}, str(whole))
        dropped = reads_at(log, cf.REG_DROPPED)
        tally.check(f"{name}: DROPPED reads", dropped == [0, 3], str(dropped))


def coverage(tally, name, expected, log):
    """What each case was written to reach, so that a slip in the case or the model cannot hide."""
    items = expected.items
    gates = [item for item in items if not item["drop"]]
    drops = [(item["radial"]["radial"], item["radial"]["reason"]) for item in items if item["drop"]]
    if name == "clutter_case":
        bypass = [(gate["gate"], gate["bypass"]) for gate in gates if gate["first"] or gate["gate"] >= 1838]
        tally.check("bypass outcomes",
                    [flag for _, flag in bypass] == [1, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 0, 0, 0, 1], str(bypass))
        tally.check("collision seen", log["collisions"] >= 1, "the colliding write missed the lookup")
        orders = sorted({gate["order"] for gate in gates})
        tally.check("orders spread", len(orders) >= 8, str(orders))
    elif name == "staggered":
        for ratio in (RATIO_2_3, RATIO_3_4):
            estimated = {gate["order"] for gate in gates
                         if gate["radial"]["ratio"] == ratio and gate["radial"]["radial"] in (20, 30)}
            high = sorted(order for order in estimated if order > 28)
            tally.check(f"{name}: class {ratio} estimates above 28", len(high) >= 3 and 36 in high, str(high))
        tally.check(f"{name}: drop beats", drops == [(25, 6), (26, 6), (32, 6)], str(drops))
        tally.check(f"{name}: 2:3 dwell at T1 = 2,000 filtered",
                    sum(gate["radial"]["radial"] == 27 for gate in gates) == 2)
        tally.check(f"{name}: bypassed staggered gate",
                    any(gate["bypass"] and gate["radial"]["ratio"] == RATIO_2_3 for gate in gates))
    elif name == "table_load":
        tally.check(f"{name}: drop beats", drops == [(11, 5), (12, 6), (14, 5), (15, 5), (16, 5), (18, 5)],
                    str(drops))
        passed = sorted({gate["radial"]["radial"] for gate in gates})
        tally.check(f"{name}: radials filtered", passed == [10, 11, 13, 17, 18], str(passed))
        radial_11 = [gate["gate"] for gate in gates if gate["radial"]["radial"] == 11]
        tally.check(f"{name}: radial 11 before the open", radial_11 == [0, 1], str(radial_11))
    elif name == "load_sending":
        tally.check(f"{name}: drop beats", drops == [(60, 5), (62, 5), (64, 5)], str(drops))
        leaving = [(item["radial"]["radial"], item["gate"], item["leaving"], item["order"])
                   for item in items if "leaving" in item]
        tally.check(f"{name}: gates met while leaving",
                    [entry[:3] for entry in leaving] == [(60, 2, 40), (62, 1, 126)], str(leaving))
        # from order 3 up a beat takes five cycles or more, so exactly the beats seen before the write leave
        tally.check(f"{name}: leaving gates above order 2", all(entry[3] > 2 for entry in leaving), str(leaving))
        ratios = {gate["radial"]["radial"]: gate["radial"]["ratio"] for gate in gates if "leaving" not in gate}
        tally.check(f"{name}: radials after each close",
                    (ratios.get(61), ratios.get(63), ratios.get(65)) == (RATIO_2_3, RATIO_3_4, RATIO_3_4), str(ratios))
    elif name == "close_clamp":
        orders = [(gate["radial"]["radial"], gate["order"]) for gate in gates]
        tally.check(f"{name}: forced gates at 36 then 28", orders[:2] == [(70, 36), (71, 28)], str(orders))
        estimated = [order for radial, order in orders if radial == 73]
        tally.check(f"{name}: uniform estimate after the clamp", max(estimated, default=0) >= 20, str(estimated))
    elif name in ("checked_close", "check_events"):
        outcomes = [(check["end"][0] if check["end"] else "none",
                     "taken" if check["taken"] else check["outcome"] >> 2 & 7) for check in expected.checks]
        want = {"checked_close": [("poll", 2), ("poll", "taken")] * 3 + [("poll", "taken")]
                + [("poll", 2), ("poll", "taken")] * 3 + [("poll", "taken")] * 2,
                "check_events": [("reset", 3), ("poll", "taken"), ("poll", "taken")] + [("write", 4)] * 4
                + [("poll", "taken"), ("write", 0)]}[name]
        tally.check(f"{name}: check outcomes in the model", outcomes == want, str(outcomes))
        inside = [number for number, check in enumerate(expected.checks)
                  if check["gate"] >= 0 and expected.gates[check["gate"]]["inside"]]
        tally.check(f"{name}: closes written with a gate inside", inside == ([2] if name == "check_events" else []),
                    str(inside))
        high = {gate["radial"]["radial"] for gate in gates if gate["order"] > 28 and not gate["bypass"]}
        want = {"checked_close": {81, 86}, "check_events": {91, 95}}[name]
        tally.check(f"{name}: staggered radials above order 28", high >= want, str(sorted(high)))


def run_case(tally, binary, build_dir, case, seed):
    name = Path(case).stem
    commands = parse_case(ROOT / case)
    expected = Expected(commands)
    script = build_dir / f"{name}.cmd"
    out = build_dir / f"{name}.out"
    command_file(expected, script)
    out.unlink(missing_ok=True)
    code, text = run([str(binary), f"+case={script}", f"+out={out}", f"+seed={seed}"])
    tally.check(f"{name}: simulation", code == 0 and out.exists(), text[-2000:])
    if not out.exists():
        return
    log = parse_output(out)
    tally.check(f"{name}: testbench finished", log["end"] is not None)
    timing = compare(tally, name, expected, log)
    if expected.checks or expected.polls:
        check_timing(tally, name, expected, log)
    coverage(tally, name, expected, log)
    close_rule(tally, name, log)
    load_rule(tally, name, log)
    check_rule(tally, name, log)
    if timing:
        cycle_figures(tally, name, log, timing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", nargs="*", default=CASES, help="case files, all of them by default")
    parser.add_argument("--rtl", nargs="*", default=SOURCES, help="RTL files, to run a modified copy")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default="build/clutter", help="output folder")
    args = parser.parse_args()

    build_dir = (ROOT / args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    tally = Tally()
    if build(tally, args.rtl, build_dir):
        for case in args.case:
            before = tally.passed, tally.failed
            run_case(tally, build_dir / "obj" / "tb_clutter", build_dir, case, args.seed)
            print(f"{Path(case).stem}: {tally.passed - before[0]} passed, {tally.failed - before[1]} failed")
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed or not tally.passed else 0


if __name__ == "__main__":
    sys.exit(main())
