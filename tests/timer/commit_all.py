#!/usr/bin/env python3
"""Every PRT_COMMIT class code and T1 on the pulse timer RTL against model/timing.py."""

import argparse
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import timing  # noqa: E402

BUILD = ROOT / 'build' / 'timer' / 'commit_all'
CLASS_CODES = 4
T1_VALUES = 1 << 16
COUNT = CLASS_CODES * T1_VALUES

# cycles of one commit in tb_commit_all.sv, the first starting in cycle 1
PERIOD, STROBE = 30, 4
FIRST_READ = STROBE + timing.COMMIT_CYCLES
READS = (timing.STATUS, timing.STATUS, timing.PRT_ADDR, timing.PRT_DATA, timing.PRT_DATA,
         timing.PRT_STAGGER, timing.BLANK, timing.GATES)
MODEL_COMMITS = 256

READ_FIELDS = ('status_before', 'status_after', 'prt_addr', 'entry0', 'entry1', 'stagger_read',
               'blank_read', 'gates_read')
FIELDS = (('number', 'stagger') + READ_FIELDS
          + ('ratio', 'computed_t2', 'fits', 'nonzero', 'span', 'legal', 'done_count', 'done_offset'))
COLUMN = {name: index for index, name in enumerate(FIELDS)}

# Class code 3 has no T2, so its computed T2 is not compared.
CHECKS = (
    ('PRT_STAGGER, BLANK, GATES and PRT_ADDR unchanged',
     ('stagger', 'stagger_read', 'blank_read', 'gates_read', 'prt_addr'), range(4)),
    ('taken or refused, STATUS bit 2', ('legal', 'status_after'), range(4)),
    ('PRT_DATA entries and class', ('entry0', 'entry1', 'ratio'), range(4)),
    ('computed T2', ('computed_t2',), range(3)),
    ('class, T1 and span terms', ('fits', 'nonzero', 'span'), range(4)),
    ('STATUS before the write, latency', ('status_before', 'done_count', 'done_offset'), range(4)),
)


def shadow(number):
    """BLANK and GATES of one commit.

    Three commits in four put BLANK + GATES at T1 - 1, T1 or T1 + 1 where the
    two registers can hold that sum, and the rest take both from the hash.
    """
    t1 = number & 0xFFFF
    mix = (number * 2654435761) & 0xFFFFFFFF
    blank, choice, gates = mix >> 24, (mix >> 16) & 3, (mix >> 5) & 0x7FF
    span = t1 - 1 + choice
    if choice < 3 and 0 <= span <= 0xFF + 0x7FF:
        blank = min(blank, span)
        gates = span - blank
        if gates > 0x7FF:
            blank, gates = span - 0x7FF, 0x7FF
    return blank, gates


def expected_rows(stimulus, first, last):
    """What the model gives for the commits of one lane, each from the table the one before left."""
    reset = timing.TimerConfig()
    table = (reset.prt0, reset.prt1, reset.ratio)
    rows = []
    for number in range(first, last):
        stagger, blank, gates = stimulus[number]
        t1, ratio = stagger & 0xFFFF, stagger >> 16
        t2 = timing.second_interval(t1, ratio)
        legal = timing.commit_legal(t1, ratio, timing.TimerConfig(blank=blank, gates=gates))
        if legal:
            table = (t1, t2, ratio)
        rows.append((number, stagger, 0, int(not legal) << 2, 0, table[0], table[1],
                     stagger, blank, gates, table[2], -1 if t2 is None else t2,
                     int(t2 is not None), int(t1 != 0), int(blank + gates <= t1), int(legal),
                     1, timing.COMMIT_CYCLES))
    return rows


def model_reads(stimulus, first, commits):
    """Reads of the first commits of a lane from the model's own register file."""
    accesses = []
    for offset in range(commits):
        stagger, blank, gates = stimulus[first + offset]
        start = 1 + PERIOD * offset
        accesses += [(start, 'w', timing.STATUS, 4), (start + 1, 'w', timing.BLANK, blank),
                     (start + 2, 'w', timing.GATES, gates),
                     (start + 3, 'w', timing.PRT_STAGGER, stagger),
                     (start + STROBE, 'w', timing.PRT_COMMIT, 1)]
        accesses += [(start + FIRST_READ + index, 'r', address, 0)
                     for index, address in enumerate(READS)]
    timer = timing.PulseTimer(accesses, window_margin=0)
    events = timer.run(1 + PERIOD * commits)
    return [event[3] for event in events if event[0] == 'D']


def build(rtl_dir, obj_dir):
    obj_dir.mkdir(parents=True, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '--assert', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-O2', '--timescale', '1ns/1ps', '--top-module', 'tb_commit_all',
               '-Mdir', str(obj_dir), '-o', 'tb_commit_all']
    command += [str(rtl_dir / source) for source in (
        'rtl/common/rsp_pkg.sv', 'rtl/ddc/ddc_pkg.sv', 'rtl/burst/burst_pkg.sv',
        'sim/prim/OFS1P3DX.sv', 'rtl/ctrl/pulse_timer.sv')]
    command.append(str(ROOT / 'tests' / 'timer' / 'tb_commit_all.sv'))
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(error)
        return None
    if run.returncode != 0:
        print(run.stdout[-2000:], run.stderr[-2000:])
        return None
    return obj_dir / 'tb_commit_all'


def simulate(binary, commit_file, result_file):
    """Result rows in commit order and the lane count, or a reason to fail."""
    if result_file.exists():
        result_file.unlink()
    try:
        run = subprocess.run([str(binary), f'+commits={commit_file}', f'+count={COUNT}',
                              f'+results={result_file}'],
                             capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, 0, str(error)
    if run.returncode != 0:
        print(run.stdout[-2000:], run.stderr[-2000:])
        return None, 0, f'simulation exit {run.returncode}'
    if not result_file.exists():
        return None, 0, 'no result file'

    lines = result_file.read_text().splitlines()
    if not lines or not lines[-1].startswith('DONE '):
        return None, 0, f'no DONE line after {len(lines)} lines'
    done = lines.pop().split()
    if len(done) != 3 or done[1] != str(COUNT) or not done[2].isdigit() or done[2] == '0':
        return None, 0, f'DONE line "{" ".join(done)}" is not for {COUNT} commits'
    if len(lines) != COUNT:
        return None, 0, f'{len(lines)} result lines for {COUNT} commits'
    for line in lines:
        if line.count(' ') != len(FIELDS) - 1:
            return None, 0, f'cannot parse "{line}"'
    try:
        table = np.array(' '.join(lines).split(), dtype=np.int64).reshape(COUNT, len(FIELDS))
    except ValueError as error:
        return None, 0, f'cannot parse the results ({error})'
    table = table[np.argsort(table[:, 0], kind='stable')]
    if not np.array_equal(table[:, 0], np.arange(COUNT)):
        return None, 0, 'commit numbers missing or repeated'
    return table, int(done[2]), None


def compare(table, expected):
    """One check per class code and group of fields; prints the first few differences."""
    results = []

    # computed T2 only where the class gives a whole number of ticks
    compared = np.ones_like(table, dtype=bool)
    compared[:, COLUMN['computed_t2']] = expected[:, COLUMN['computed_t2']] >= 0
    agree = (table == expected) | ~compared

    for code in range(CLASS_CODES):
        rows = slice(code * T1_VALUES, (code + 1) * T1_VALUES)
        taken = int(expected[rows, COLUMN['legal']].sum())
        for label, names, codes in CHECKS:
            if code not in codes:
                continue
            columns = [COLUMN[name] for name in names]
            good = agree[rows][:, columns].all(axis=1)
            counted = compared[rows][:, columns].all(axis=1)
            ok = bool(good.all()) and bool(counted.any())
            results.append(ok)
            note = f', {taken} taken' if names[0] == 'legal' else ''
            print(f'{"PASS" if ok else "FAIL"}  class code {code}: {label} '
                  f'({int((good & counted).sum())} of {int(counted.sum())}{note})')
            if not ok:
                for row in np.flatnonzero(~good)[:3] + rows.start:
                    detail = ', '.join(f'{FIELDS[column]} {expected[row, column]} got '
                                       f'{table[row, column]}' for column in columns
                                       if not agree[row, column])
                    print(f'      T1 {row & 0xFFFF}: {detail}')
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rtl', default=str(ROOT), help='tree that holds rtl/')
    parser.add_argument('--build', default=str(BUILD), help='output folder')
    arguments = parser.parse_args()
    rtl_dir = pathlib.Path(arguments.rtl)
    build_dir = pathlib.Path(arguments.build)
    build_dir.mkdir(parents=True, exist_ok=True)
    results = []

    # class code in the upper bits, so commit n writes n to PRT_STAGGER
    stimulus = [(number,) + shadow(number) for number in range(COUNT)]
    commit_file = build_dir / 'commits.hex'
    with commit_file.open('w') as out:
        for stagger, blank, gates in stimulus:
            out.write(f'{stagger:05x}{blank:02x}{gates:03x}\n')

    binary = build(rtl_dir, build_dir / 'obj_commit_all')
    results.append(binary is not None)
    print(f'{"PASS" if binary else "FAIL"}  commit testbench builds')
    table, lanes, reason = None, 0, 'not run'
    if binary:
        table, lanes, reason = simulate(binary, commit_file, build_dir / 'results.txt')
    results.append(table is not None)
    if table is None:
        print(f'FAIL  every commit: {reason}')
    else:
        print(f'PASS  every commit: {COUNT} result lines in {lanes} lanes')

    if table is not None:
        share = -(-COUNT // lanes)
        starts = range(0, COUNT, share)
        expected = []
        for first in starts:
            expected += expected_rows(stimulus, first, min(first + share, COUNT))
        results += compare(table, np.array(expected, dtype=np.int64))

        # the model's own register file on the first commits of each lane
        want, got = [], []
        for first in starts:
            commits = min(MODEL_COMMITS, share, COUNT - first)
            want += model_reads(stimulus, first, commits)
            for row in table[first:first + commits]:
                got += [int(row[COLUMN[name]]) for name in READ_FIELDS]
        matched = sum(a == b for a, b in zip(want, got))
        ok = bool(want) and want == got
        results.append(ok)
        print(f'{"PASS" if ok else "FAIL"}  timing.PulseTimer register file: {matched} of '
              f'{len(want)} reads on the first {MODEL_COMMITS} commits of each lane')

    passed = sum(results)
    print(f'{passed} passed, {len(results) - passed} failed')
    return 0 if results and passed == len(results) else 1


if __name__ == '__main__':
    sys.exit(main())
