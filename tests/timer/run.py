#!/usr/bin/env python3
"""Pulse timer and encoder tests: RTL against model/timing.py, encoder self-checks."""

import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import burst, timing  # noqa: E402

BUILD = ROOT / 'build' / 'burst' / 'timer'
REGISTERS = {name: getattr(timing, name) for name in (
    'CONTROL', 'STATUS', 'PRT_ADDR', 'PRT_DATA', 'BLANK', 'GATES', 'BURST_START',
    'BURST_LENGTH', 'TRIG_WIDTH', 'BLANK_WIDTH', 'PULSE', 'RADIAL', 'AZIMUTH',
    'PRT_STAGGER', 'PRT_COMMIT', 'SETTING')}
REGISTERS['UNUSED'] = 0x40


RESETS = {'reset': 'reset', 'reset_all': 'resetall', 'config_reset': 'cfgreset'}


def parse_case(path):
    """Cycle count and accesses of each stretch between resets.

    A line "reset C N" holds proc_rst alone for N cycles from cycle C, and
    "reset_all C N" holds proc_rst and cfg_rst. Lines after either count
    cycles from the release. "config_reset C N" holds cfg_rst alone and the
    count runs on through it. "cycles" is the length of the last stretch.
    """
    cycles, epochs = None, [[]]
    for line in path.read_text().splitlines():
        line = line.split('#')[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] == 'cycles':
            cycles = int(fields[1])
        elif fields[0] in ('w', 'r'):
            data = int(fields[3], 0) if len(fields) > 3 else 0
            epochs[-1].append((int(eval(fields[1])), fields[0], REGISTERS[fields[2]], data))
        elif fields[0] in RESETS:
            epochs[-1].append((int(fields[1]), RESETS[fields[0]], int(fields[2]), 0))
            if fields[0] != 'config_reset':
                epochs.append([])
        else:
            raise SystemExit(f'{path}: cannot parse "{line}"')
    if cycles is None:
        raise SystemExit(f'{path}: no cycles line')
    return cycles, epochs


def build(rtl_dir, obj_dir, top, sources):
    obj_dir.mkdir(parents=True, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '--assert', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-O2', '--timescale', '1ns/1ps', '--top-module', top, '-Mdir', str(obj_dir), '-o', top]
    command += [str(rtl_dir / source) for source in sources]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return obj_dir / top


def compare(name, expected, actual):
    """One check per event kind; prints the first few differences."""
    results = []
    for kind, label in (('T', 'tick tags'), ('P', 'pulse info'), ('O', 'radial open'),
                        ('E', 'pin edges'), ('D', 'register reads'), ('X', 'grid and pins')):
        want = [line for line in expected if line.split()[0] == kind]
        got = [line for line in actual if line.split()[0] == kind]
        if kind == 'X':
            ok = not got
        else:
            ok = want == got and (kind in ('O', 'D') or bool(want))
        results.append(ok)
        print(f'{"PASS" if ok else "FAIL"}  {name}: {label} ({len(got)} of {len(want)})')
        if not ok:
            for line_want, line_got in zip(want + ['-'] * len(got), got + ['-'] * len(want)):
                if line_want != line_got:
                    print(f'      expected {line_want}, got {line_got}')
                    break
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

    try:
        binary = build(rtl_dir, build_dir / 'obj_timer', 'tb_timer', [
            'rtl/common/rsp_pkg.sv', 'rtl/ddc/ddc_pkg.sv', 'rtl/burst/burst_pkg.sv',
            'sim/prim/OFS1P3DX.sv', 'rtl/ctrl/pulse_timer.sv', 'tests/timer/tb_timer.sv'])
    except subprocess.CalledProcessError:
        print('FAIL  timer testbench does not build')
        binary = None
        results.append(False)
    cases = sorted((ROOT / 'tests' / 'cases').glob('timer_*.txt')) if binary else []
    for case in cases:
        cycles, epochs = parse_case(case)
        stimulus = build_dir / f'{case.stem}.stim'
        log = build_dir / f'{case.stem}.log'
        with stimulus.open('w') as out:
            out.write(f'cycles {cycles}\n')
            for accesses in epochs:
                for cycle, kind, address, data in sorted(accesses):
                    out.write(f'{kind} {cycle} {address:x} {data:x}\n')
        if log.exists():
            log.unlink()
        run = subprocess.run([str(binary), f'+stimulus={stimulus}', f'+log={log}'],
                             capture_output=True, text=True)
        if run.returncode != 0 or not log.exists():
            print(f'FAIL  {case.stem}: simulation exit {run.returncode}')
            print(run.stdout[-2000:], run.stderr[-2000:])
            results.append(False)
            continue

        # split the log at each reset release
        stretches = [[]]
        for line in log.read_text().splitlines():
            if line.startswith('R '):
                stretches.append([])
            else:
                stretches[-1].append(line)
        header = stretches[0].pop(0)
        b_latency, hv_latency = (int(field) for field in header.split()[2:4])
        margin = burst.window_margin(b_latency, hv_latency)
        results.append(header == f'M 0 {b_latency} {hv_latency} {margin}')
        print(f"{'PASS' if results[-1] else 'FAIL'}  {case.stem}: window margin {header}")
        if len(stretches) != len(epochs):
            print(f'FAIL  {case.stem}: {len(stretches)} stretches in the log, {len(epochs)} in the case')
            results.append(False)
            continue
        settings, gap = None, 0
        for number, (accesses, lines) in enumerate(zip(epochs, stretches)):
            resets = [access for access in accesses if access[1] in ('reset', 'resetall')]
            length = resets[0][0] if resets else cycles
            name = case.stem + (f' after reset {number}' if number else '')
            model_accesses = [access for access in accesses if access[1] in ('w', 'r')]
            model_accesses += [(cycle - 1, 'c', 0, 0) for cycle, kind, _, _ in accesses
                               if kind == 'cfgreset']
            timer = timing.PulseTimer(model_accesses, margin, settings=settings, gap=gap)
            expected = [timing.format_event(event) for event in timer.run(length)]
            actual = sorted(lines, key=lambda line: timing.event_key(parse_event(line)))
            results += compare(name, expected, actual)
            # proc_rst alone keeps what cfg_rst clears
            settings = timer.settings() if resets and resets[0][1] == 'reset' else None
            gap = resets[0][2] if resets else 0

    encoder = build(rtl_dir, build_dir / 'obj_encoder', 'tb_encoder', [
        'rtl/common/rsp_pkg.sv', 'rtl/common/rst_sync.sv', 'rtl/common/cdc_sync.sv', 'rtl/common/cdc_handshake.sv',
        'rtl/ctrl/encoder.sv', 'sim/tb/encoder_model.sv', 'tests/timer/tb_encoder.sv'])
    run = subprocess.run([str(encoder)], capture_output=True, text=True)
    for line in run.stdout.splitlines():
        if line.startswith(('PASS', 'FAIL')):
            print(line)
            results.append(line.startswith('PASS'))
    if run.returncode != 0 or not any(line.startswith('DONE') for line in run.stdout.splitlines()):
        print(f'FAIL  encoder: simulation exit {run.returncode}')
        print(run.stdout[-2000:], run.stderr[-2000:])
        results.append(False)

    passed = sum(results)
    print(f'{passed} passed, {len(results) - passed} failed')
    return 0 if results and passed == len(results) else 1


def parse_event(line):
    fields = line.split()
    return tuple([fields[0]] + [int(field) if field.lstrip('-').isdigit() else field
                                for field in fields[1:]])


if __name__ == '__main__':
    sys.exit(main())
