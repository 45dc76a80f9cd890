#!/usr/bin/env python3
"""Clutter filter unit test: RTL in Verilator against model/clutter.py, bit for bit."""

import argparse
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
from model import clutter as cf  # noqa: E402

BUILD = Path("build/clutter")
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
CYCLE_BUDGET = 20480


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


def build(tally, rtl):
    code, text = run(["python3", "model/basis_gen.py", "--check"])
    tally.check("tables up to date", code == 0, text.strip())
    code, text = run(["verilator", "--lint-only", "-Wall", "-Wno-UNUSEDPARAM", "--timescale", "1ns/1ps", "--top-module", "clutter_filter", *rtl])
    tally.check("lint", code == 0, text[-2000:])
    code, text = run(["verilator", "--binary", "--timing", "-O2", "-j", "8", "-Wno-fatal", "--top-module", "tb_clutter",
                      "-Mdir", str(BUILD / "obj"), "-o", "tb_clutter", *rtl, "tests/clutter/tb_clutter.sv"])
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
        elif words[0] == "R":
            commands.append(("R", int(words[1], 16)))
        else:
            commands.append((words[0],))
    return commands


def expected_run(commands):
    """Model side: the gates that must come out and the register reads."""
    tables = cf.default_tables()
    threshold_index = 0
    map_last = 0
    gate_count = 0
    last = dict(order=0, bypass=0, csr=0)
    gates, reads = [], []
    previous = None
    for command in commands:
        kind = command[0]
        if kind in ("W", "C"):
            offset, data = command[1], command[2]
            cf.register_write(tables, offset, data)
            if offset == cf.REG_THRESHOLD:
                threshold_index = data >> 16 & 0x1F
            if offset == cf.REG_MAP_WRITE:
                map_last = data
        elif kind == "R":
            offset = command[1]
            if offset == cf.REG_CONTROL:
                value = (tables.map_enable | tables.force_enable << 1 | tables.force_order << 8
                         | tables.low_orders << 16)
            elif offset == cf.REG_INFO:
                value = cf.P_MAX
            elif offset == cf.REG_THRESHOLD:
                value = threshold_index << 16 | int(tables.thresholds[threshold_index]) & 0xFFFF
            elif offset == cf.REG_MAP_DATA:
                value = tables.map_staged
            elif offset == cf.REG_MAP_WRITE:
                value = map_last
            elif offset == cf.REG_STATUS:
                value = gate_count << 16 | last["bypass"] << 8 | last["order"]
            elif offset == cf.REG_CSR:
                value = last["csr"] & 0xFFFFFFFF
            else:
                value = 0
            reads.append((offset, value))
        elif kind == "G":
            gate, radial, first, azimuth_last, last_gate = command[1]
            samples = command[2]
            result = cf.filter_gate(samples[:, 0:2], samples[:, 2:4], gate,
                                    dict(azimuth_first=first, azimuth_last=azimuth_last), tables)
            result.update(gate=gate, radial=radial, first=first, last_gate=last_gate)
            gates.append(result)
            gate_count += 1
            last = result
        elif kind == "X":
            if previous == "G":
                gates.pop()
                gate_count -= 1
            gate_count = 0
        previous = kind if kind != "C" else previous
    return gates, reads


def parse_output(path):
    beats, reads, accepts = [], [], []
    collisions, end = 0, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[0] == "B":
            beats.append([int(value) for value in words[1:]])
        elif words[0] == "R":
            reads.append((int(words[1], 16), int(words[2], 16)))
        elif words[0] == "A":
            accepts.append((int(words[1]), int(words[2])))
        elif words[0] == "COLLISION":
            collisions += 1
        elif words[0] == "END":
            end = int(words[1])
    return beats, reads, accepts, collisions, end


def compare(tally, gates, beats, reads_expected, reads_seen):
    tally.check("beat count", len(beats) == 128 * len(gates), f"{len(beats)} beats for {len(gates)} gates")
    timing = []
    for number, gate in enumerate(gates):
        chunk = beats[128 * number:128 * (number + 1)]
        if len(chunk) < 128:
            tally.check(f"gate {number} present", False)
            continue
        problems = []
        for n, beat in enumerate(chunk):
            (_, gate_id, index, order, bypass, last_gate, noise0, noise1, noise2,
             hi, hq, vi, vq, radial, first) = beat
            want = (gate["gate"], n, gate["order"], gate["bypass"], gate["last_gate"], *gate["noise"],
                    int(gate["h"][n, 0]), int(gate["h"][n, 1]), int(gate["v"][n, 0]), int(gate["v"][n, 1]),
                    gate["radial"], gate["first"])
            seen = (gate_id, index, order, bypass, last_gate, noise0, noise1, noise2, hi, hq, vi, vq, radial, first)
            if seen != want:
                problems.append(f"beat {n}: saw {seen} want {want}")
        tally.check(f"gate {number} (id {gate['gate']}, order {gate['order']})", not problems,
                    "; ".join(problems[:3]))
        timing.append((chunk[0][0], chunk[-1][0], gate["order"]))
    tally.check("read count", len(reads_seen) == len(reads_expected), f"{len(reads_seen)} of {len(reads_expected)}")
    for (offset, want), (seen_offset, seen) in zip(reads_expected, reads_seen):
        tally.check(f"read {offset:02x}", offset == seen_offset and want == seen, f"saw {seen:08x} want {want:08x}")
    return timing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", default="tests/cases/clutter/clutter_case.txt")
    parser.add_argument("--rtl", nargs="*", default=SOURCES, help="RTL files, to run a modified copy")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    (ROOT / BUILD).mkdir(parents=True, exist_ok=True)
    tally = Tally()
    if build(tally, args.rtl):
        out = BUILD / "tb_out.txt"
        code, text = run([str(BUILD / "obj" / "tb_clutter"), f"+case={args.case}", f"+out={out}", f"+seed={args.seed}"])
        tally.check("simulation", code == 0 and (ROOT / out).exists(), text[-2000:])
        if code == 0:
            commands = parse_case(ROOT / args.case)
            gates, reads = expected_run(commands)
            beats, reads_seen, accepts, collisions, end = parse_output(ROOT / out)
            tally.check("testbench finished", end is not None)
            timing = compare(tally, gates, beats, reads, reads_seen)

            # bypass outcomes the case was written for, so a model slip cannot hide
            bypass = [(gate["gate"], gate["bypass"]) for gate in gates if gate["first"] or gate["gate"] >= 1838]
            tally.check("bypass outcomes", [flag for _, flag in bypass] == [1, 0, 0, 1, 1, 1, 0, 0, 0, 1, 1, 0, 0, 0, 1],
                        str(bypass))
            tally.check("collision seen", collisions >= 1, "the colliding write missed the lookup")

            orders = sorted({gate["order"] for gate in gates})
            tally.check("orders spread", len(orders) >= 8, str(orders))

            starts = [cycle for cycle, _ in accepts]
            worst = 0
            for first_beat, end_cycle, order in timing:
                start = max(cycle for cycle in starts if cycle < first_beat)
                worst = max(worst, end_cycle - start)
                if order == 24:
                    print(f"order 24 gate: {end_cycle - start} cycles from first beat in to last beat out")
            print(f"longest gate: {worst} cycles (budget {CYCLE_BUDGET})")
            tally.check("cycle budget", 0 < worst <= CYCLE_BUDGET)
    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
