#!/usr/bin/env python3
"""Burst fit and derotator tests: RTL against model/burst.py and model/timing.py."""

import argparse
import pathlib
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import burst, timing  # noqa: E402

BUILD = ROOT / 'build' / 'burst' / 'burst'
B_SAMPLES = 1 << 18
HV_SAMPLES = 1 << 14
EPOCHS = 2
LATE_MESSAGE = 'arrived without its fit'
TAG_MESSAGE = 'derotator: hv_valid'
THRESHOLD_RESET = 64

REGISTERS = {name: 0x1000 + getattr(timing, name) for name in (
    'CONTROL', 'STATUS', 'PRT_ADDR', 'PRT_DATA', 'BLANK', 'GATES', 'BURST_START',
    'BURST_LENGTH', 'TRIG_WIDTH', 'BLANK_WIDTH', 'PULSE', 'RADIAL', 'AZIMUTH', 'PRT_STAGGER',
    'PRT_COMMIT', 'SETTING')}
REGISTERS.update({name: 0x1200 + getattr(burst, name) for name in (
    'THRESHOLD', 'FIT_COUNT', 'MISSING_COUNT', 'LAST_FIT', 'ROTATOR_STATUS', 'LATE_COUNT')})


def parse_case(path):
    """Case settings and the accesses of each stretch between resets.

    A line "reset C N" holds proc_rst alone for N cycles from cycle C of
    the current stretch, and "reset_all C N" holds proc_rst and cfg_rst.
    Later lines count cycles from the release. "config_reset C N" holds
    cfg_rst alone and the count runs on through it. "cycles" is the length
    of the last stretch. "intervals T1 T2" asks that every stretch runs
    pulses that are T1 and T2 ticks apart in turn. "hv_offset N" moves the
    H and V stream N cycles from HV_LATENCY after each release.
    """
    case = dict(cycles=None, seed=1, weak_every=0, amplitude=100000, epochs=[[]], resets=[],
                intervals=None, hv_offset=0)
    for line in path.read_text().splitlines():
        line = line.split('#')[0].strip()
        if not line:
            continue
        fields = line.split()
        if fields[0] in ('cycles', 'seed', 'weak_every', 'amplitude', 'hv_offset'):
            case[fields[0]] = int(fields[1])
        elif fields[0] == 'intervals':
            case['intervals'] = (int(fields[1]), int(fields[2]))
        elif fields[0] in ('w', 'r'):
            data = int(fields[3], 0) if len(fields) > 3 else 0
            case['epochs'][-1].append((int(eval(fields[1])), fields[0],
                                       REGISTERS[fields[2]], data))
        elif fields[0] in ('reset', 'reset_all'):
            case['resets'].append((int(fields[1]), int(fields[2]), fields[0].replace('_', '')))
            case['epochs'].append([])
        elif fields[0] == 'config_reset':
            case['epochs'][-1].append((int(fields[1]), 'cfgreset', int(fields[2]), 0))
        else:
            raise SystemExit(f'{path}: cannot parse "{line}"')
    if case['cycles'] is None:
        raise SystemExit(f'{path}: no cycles line')
    if len(case['epochs']) > EPOCHS:
        raise SystemExit(f'{path}: at most {EPOCHS - 1} reset')
    case['lengths'] = [cycle for cycle, _, _ in case['resets']] + [case['cycles']]
    return case


def build(rtl_dir, obj_dir):
    obj_dir.mkdir(parents=True, exist_ok=True)
    sources = ['rtl/common/rsp_pkg.sv', 'rtl/ddc/ddc_pkg.sv', 'rtl/burst/burst_pkg.sv',
               'sim/prim/OFS1P3DX.sv', 'rtl/ctrl/pulse_timer.sv', 'rtl/burst/burst_divider.sv', 'rtl/burst/burst_cordic.sv',
               'rtl/burst/burst_fit.sv', 'rtl/burst/derotator.sv', 'tests/burst/tb_burst.sv']
    command = ['verilator', '--binary', '--timing', '--assert', '-Wno-fatal', '-Wno-lint',
               '-Wno-style', '-O2', '--top-module', 'tb_burst', '-Mdir', str(obj_dir),
               '-o', 'tb_burst'] + [str(rtl_dir / source) for source in sources]
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    return obj_dir / 'tb_burst'


def stimulus(case, pulses, rng):
    """B samples with a burst in every window, and random H and V gates."""
    b_i = rng.integers(-40, 41, B_SAMPLES // EPOCHS)
    b_q = rng.integers(-40, 41, B_SAMPLES // EPOCHS)
    for number, (cycle, start, length) in enumerate(zip(pulses['cycle'], pulses['burst_start'],
                                                        pulses['burst_length'])):
        weak = case['weak_every'] and number % case['weak_every'] == case['weak_every'] - 1
        amplitude = 150 if weak else case['amplitude']
        i, q, _ = burst.burst_samples(rng, 1, int(length), amplitude, 20.0, 3.0, 50.0)
        first = cycle // 8 + start
        b_i[first:first + length] = i[0]
        b_q[first:first + length] = q[0]
    hv = rng.integers(-(1 << 17), 1 << 17, (HV_SAMPLES // EPOCHS, 4))
    hv[:8] = [[-(1 << 17), -(1 << 17), (1 << 17) - 1, -(1 << 17)]] * 8
    return b_i, b_q, hv


def threshold_at(accesses, initial, cycle):
    """THRESHOLD as it stands during a cycle of the stretch.

    A write strobed in cycle c counts from c + 1, and cfg_rst asserted in
    cycle c returns the threshold to 64 from c on.
    """
    changes = [(access[0] + 1, access[3] & 0xFFFF) for access in accesses
               if access[1] == 'w' and access[2] == REGISTERS['THRESHOLD']]
    changes += [(access[0], THRESHOLD_RESET) for access in accesses if access[1] == 'cfgreset']
    value = initial
    for start, new in sorted(changes, key=lambda change: change[0]):
        if start <= cycle:
            value = new
    return value


def expected_outputs(accesses, events, b_i, b_q, hv, b_latency, hv_latency, initial):
    pulses = timing.pulses(events)
    fits = {}
    lines = []
    for cycle, pulse, start, length in zip(pulses['cycle'], pulses['pulse'],
                                           pulses['burst_start'], pulses['burst_length']):
        first = cycle // 8 + start
        fit_cycle = (b_latency + 8 * (first + length - 1) + burst.FIT_BASE_LATENCY + length)
        threshold = threshold_at(accesses, initial, fit_cycle - 1)
        result = burst.fit_windows(b_i[first:first + length], b_q[first:first + length],
                                   threshold)
        phase, amplitude, missing = (int(result[key][0]) for key in
                                     ('phase', 'amplitude', 'missing'))
        cosine, sine = (int(value[0]) for value in burst.sine_cosine([phase], [missing]))
        fits[pulse] = (pulse, phase, amplitude, missing, cosine, sine)
        lines.append(f'F {fit_cycle} {pulse} {phase} {amplitude} {missing}')
        lines.append(f'Q {fit_cycle + burst.QUEUE_WRITE_LATENCY} {pulse} {cosine} {sine}')

    for event in events:
        if event[0] != 'T' or not event[2]:
            continue
        tick_cycle, _, first, last, gate, pulse = event[1:]
        if first:
            lines.append(f'Z {tick_cycle + hv_latency} {pulse}')
        number = tick_cycle // 160
        fit = fits[pulse]
        (h_i, h_q), (v_i, v_q) = (burst.derotate(hv[number, 2 * k], hv[number, 2 * k + 1],
                                                 fit[4], fit[5]) for k in (0, 1))
        lines.append(f'G {tick_cycle + hv_latency + burst.GATE_LATENCY} {pulse & 127} {gate} '
                     f'{first} {last} {h_i} {h_q} {v_i} {v_q} {fit[0]} {fit[1]} {fit[2]} {fit[3]}')
    return lines, fits


def write_hex(path, columns):
    with path.open('w') as out:
        digits = (18 * len(columns) + 3) // 4
        for row in zip(*columns):
            word = 0
            for value in row:
                word = (word << 18) | (int(value) & 0x3FFFF)
            out.write(f'{word:0{digits}x}\n')


def expected_reads(accesses, lines, initial):
    """Values of the burst block registers at each read."""
    fit_lines = [line.split() for line in lines if line.startswith('F ')]
    reads = []
    for cycle, kind, address, _ in accesses:
        if kind != 'r' or address >> 8 != 0x12:
            continue
        done = [fields for fields in fit_lines if int(fields[1]) <= cycle]
        values = {
            REGISTERS['THRESHOLD']: threshold_at(accesses, initial, cycle),
            REGISTERS['FIT_COUNT']: len(done) & 0xFFFF,
            REGISTERS['MISSING_COUNT']: sum(int(fields[5]) for fields in done),
            REGISTERS['LAST_FIT']: (int(done[-1][4]) << 16 | int(done[-1][3])) if done else 0,
            REGISTERS['ROTATOR_STATUS']: 0,
            REGISTERS['LATE_COUNT']: 0,
        }
        reads.append(f'D {cycle} {address} {values.get(address, 0)}')
    return reads


def probe(binary):
    """Latencies and window margin as the RTL packages give them."""
    BUILD.mkdir(parents=True, exist_ok=True)
    (BUILD / 'probe.stim').write_text('cycles 1\n')
    (BUILD / 'probe.hex').write_text('0\n')
    subprocess.run([str(binary), f"+stimulus={BUILD / 'probe.stim'}",
                    f"+b={BUILD / 'probe.hex'}", f"+hv={BUILD / 'probe.hex'}",
                    f"+log={BUILD / 'probe.log'}"], capture_output=True, text=True)
    fields = (BUILD / 'probe.log').read_text().split()
    if fields[:2] != ['L', '0'] or len(fields) < 7:
        raise SystemExit('latency probe gave no latency line')
    return [int(field) for field in fields[2:7]]


def run_case(binary, case_path, margin, fit_delay=0):
    case = parse_case(case_path)
    name = case_path.stem + (f'_late{fit_delay}' if fit_delay else '')
    rng = np.random.default_rng(case['seed'])
    epochs = []
    settings, threshold = None, THRESHOLD_RESET
    for number, (accesses, length) in enumerate(zip(case['epochs'], case['lengths'])):
        timer_accesses = [(cycle, kind, address & 0xFF, data) for cycle, kind, address, data
                          in accesses if kind in ('w', 'r') and address >> 8 == 0x10]
        timer_accesses += [(cycle - 1, 'c', 0, 0) for cycle, kind, _, _ in accesses
                           if kind == 'cfgreset']
        timer = timing.PulseTimer(timer_accesses, margin, azimuth=lambda cycle: 0,
                                  settings=settings)
        events = timer.run(length)
        epochs.append(dict(accesses=accesses, length=length, events=events, threshold=threshold,
                           data=stimulus(case, timing.pulses(events), rng)))
        # proc_rst alone keeps what cfg_rst clears
        if number < len(case['resets']) and case['resets'][number][2] == 'reset':
            settings = timer.settings()
            threshold = threshold_at(accesses, threshold, length)
        else:
            settings, threshold = None, THRESHOLD_RESET

    BUILD.mkdir(parents=True, exist_ok=True)
    stimulus_path, log = BUILD / f'{name}.stim', BUILD / f'{name}.log'
    b_path, hv_path = BUILD / f'{name}_b.hex', BUILD / f'{name}_hv.hex'
    with stimulus_path.open('w') as out:
        out.write(f"cycles {case['cycles']}\n")
        for number, epoch in enumerate(epochs):
            for cycle, kind, address, data in sorted(epoch['accesses']):
                out.write(f'{kind} {cycle} {address:x} {data:x}\n')
            if number < len(case['resets']):
                cycle, hold, kind = case['resets'][number]
                out.write(f'{kind} {cycle} {hold:x} 0\n')
    b_i = np.concatenate([epoch['data'][0] for epoch in epochs])
    b_q = np.concatenate([epoch['data'][1] for epoch in epochs])
    hv = np.concatenate([epoch['data'][2] for epoch in epochs])
    write_hex(b_path, (b_i, b_q))
    write_hex(hv_path, (hv[:, 0], hv[:, 1], hv[:, 2], hv[:, 3]))
    if log.exists():
        log.unlink()
    command = [str(binary), f'+stimulus={stimulus_path}', f'+b={b_path}', f'+hv={hv_path}',
               f'+log={log}', f'+fit_delay={fit_delay}', f"+hv_offset={case['hv_offset']}",
               '+verilator+error+limit+100000']
    run = subprocess.run(command, capture_output=True, text=True)
    late_reports = run.stdout.count(LATE_MESSAGE) + run.stderr.count(LATE_MESSAGE)
    tag_reports = run.stdout.count(TAG_MESSAGE) + run.stderr.count(TAG_MESSAGE)
    finished = 'DONE' in run.stdout
    stretches = [[]]
    for line in (log.read_text().splitlines() if log.exists() else []):
        if line.startswith('R '):
            stretches.append([])
        else:
            stretches[-1].append(line)
    b_latency, hv_latency = (int(field) for field in stretches[0][0].split()[2:4])
    hv_first = hv_latency + case['hv_offset']

    expected, actual, slack = [], [], []
    for number, (epoch, lines) in enumerate(zip(epochs, stretches)):
        data = epoch['data']
        want, _ = expected_outputs(epoch['accesses'], epoch['events'], data[0], data[1],
                                   data[2], b_latency, hv_first, epoch['threshold'])
        want = [line for line in want if int(line.split()[1]) < epoch['length']]
        want += expected_reads(epoch['accesses'], want, epoch['threshold'])
        want += [f'D {event[1]} {0x1000 + event[2]} {event[3]}' for event in epoch['events']
                 if event[0] == 'D']
        want.sort(key=lambda line: (line[0] == 'D', int(line.split()[1]) if line[0] == 'D' else 0))
        tag = f'{number} ' if number else ''
        expected += [line[:2] + tag + line[2:] for line in want]
        actual += [line[:2] + tag + line[2:] for line in lines if line[0] != 'L']
        gate_zero = {int(line.split()[2]): int(line.split()[1]) for line in lines
                     if line.startswith('Z ')}
        queued = {int(line.split()[2]): int(line.split()[1]) for line in lines
                  if line.startswith('Q ')}
        slack += [gate_zero[pulse] - queued[pulse] for pulse in gate_zero if pulse in queued]
    # the pulse spacing of every stretch, in ticks, against the case's intervals
    spacing = []
    if case['intervals']:
        for epoch in epochs:
            pulses = timing.pulses(epoch['events'])
            spacing.append(len(pulses['cycle']) > 2 and all(
                after - before == timing.GRID_CYCLES * case['intervals'][index % 2]
                for before, after, index in zip(pulses['cycle'], pulses['cycle'][1:], pulses['index'])))
    # The derotator reports every strobe that does not come HV_LATENCY
    # cycles after its tick, so a moved stream is reported at each one.
    strobes = sum(len(range(hv_first, epoch['length'], timing.GRID_CYCLES)) for epoch in epochs)
    return dict(name=name, finished=finished, exit=run.returncode, late_reports=late_reports,
                tag_reports=tag_reports, tag_reports_expected=strobes if case['hv_offset'] else 0,
                hv_offset=case['hv_offset'],
                intervals=case['intervals'], spacing=spacing,
                expected=expected, actual=actual, stretches=len(stretches),
                epochs=len(epochs), slack=min(slack) if slack else None,
                output=run.stdout + run.stderr)


def compare(result):
    checks = []
    name = result['name']
    ok = result['finished'] and result['exit'] == 0 and result['stretches'] == result['epochs']
    checks.append((ok, f'{name}: simulation ran to the end'))
    transfers = [line for line in result['actual'] if line[0] == 'X']
    checks.append((not transfers, f'{name}: no fit or gate while proc_rst is asserted'))
    ok = result['late_reports'] == 0 and result['slack'] is not None and result['slack'] >= 0
    checks.append((ok, f"{name}: every gate 0 found its fit (smallest slack {result['slack']} "
                       f"cycles, {result['late_reports']} assertion reports)"))
    ok = result['tag_reports'] == result['tag_reports_expected']
    checks.append((ok, f"{name}: {result['tag_reports']} tick tag latency reports, "
                       f"{result['tag_reports_expected']} expected (H and V stream "
                       f"{result['hv_offset']:+d} cycles)"))
    if result['intervals']:
        checks.append((all(result['spacing']), f"{name}: pulses {result['intervals'][0]} and "
                                               f"{result['intervals'][1]} ticks apart in turn in every stretch"))
    for kind, label in (('F', 'fits'), ('Q', 'queue writes'), ('Z', 'gate-0 arrivals'),
                        ('G', 'derotated gates'), ('D', 'register reads')):
        want = [line for line in result['expected'] if line[0] == kind]
        got = [line for line in result['actual'] if line[0] == kind]
        ok = want == got and (bool(want) or kind == 'D')
        checks.append((ok, f'{name}: {label} ({len(got)} of {len(want)})'))
        if not ok:
            for line_want, line_got in zip(want + ['-'] * len(got), got + ['-'] * len(want)):
                if line_want != line_got:
                    print(f'      {label}: expected {line_want}, got {line_got}')
                    break
    return checks


def main():
    parser = argparse.ArgumentParser()
    global BUILD
    parser.add_argument('--rtl', default=str(ROOT), help='tree that holds rtl/')
    parser.add_argument('--build', default=str(BUILD), help='output folder')
    parser.add_argument('cases', nargs='*', help='case files, all of tests/cases/burst_* if none')
    arguments = parser.parse_args()
    BUILD = pathlib.Path(arguments.build)
    binary = build(pathlib.Path(arguments.rtl), BUILD / 'obj')
    b_latency, hv_latency, margin, fit_base, queue_write = probe(binary)
    checks = [(margin == burst.window_margin(b_latency, hv_latency)
               and fit_base == burst.FIT_BASE_LATENCY
               and queue_write == burst.QUEUE_WRITE_LATENCY,
               f'latencies: B {b_latency}, HV {hv_latency}, fit base {fit_base}, queue write '
               f'{queue_write}, window margin {margin} agree with the model')]
    cases = ([pathlib.Path(case) for case in arguments.cases] if arguments.cases
             else sorted((ROOT / 'tests' / 'cases').glob('burst_*.txt')))
    for case_path in cases:
        result = run_case(binary, case_path, margin)
        checks += compare(result)
        if case_path.stem == 'burst_r11' and result['slack'] is not None:
            # The same case with the fit held back one cycle more than the
            # smallest slack must make the gate-0 assertion fire.
            late = run_case(binary, case_path, margin, result['slack'] + 1)
            ok = late['finished'] and late['late_reports'] > 0
            checks.append((ok, f"{late['name']}: gate-0 assertion fires on a late fit "
                               f"({late['late_reports']} reports)"))
    if not cases:
        checks.append((False, 'no burst cases found'))

    # residual phase statistic of the bit-exact model, target 0.1 degree
    for label, result in (('direct', burst.residual_phase()),
                          ('through the downconverter model', burst.residual_phase_through_ddc())):
        checks.append((result['rms_deg'] <= 0.1 and result['missing'] == 0,
                       f"residual phase {label}: {result['rms_deg']:.4f} deg rms over "
                       f"{result['pulses']} pulses at {result['snr_db']:.0f} dB"))
    for ok, text in checks:
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
    passed = sum(ok for ok, _ in checks)
    print(f'{passed} passed, {len(checks) - passed} failed')
    return 0 if passed == len(checks) else 1


if __name__ == '__main__':
    sys.exit(main())
