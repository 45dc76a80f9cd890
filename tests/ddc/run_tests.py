#!/usr/bin/env python3
"""Downconverter testbench: ddc in Verilator against model/ddc.py, bit for bit."""

import argparse
import os
import re
import shutil
import subprocess
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)
from model import ddc as model  # noqa: E402
from model import ddc_coefficients  # noqa: E402

BUILD = os.path.join(ROOT, "build", "ddc", "tb")
CASES = os.path.join(ROOT, "tests", "cases", "ddc.txt")
SOURCES = [
    "rtl/common/rsp_pkg.sv",
    "sim/prim/MULT18X18D.sv",
    "rtl/common/dsp_mult.sv",
    "rtl/ddc/ddc_pkg.sv",
    "rtl/ddc/ddc_coef_pkg.sv",
    "rtl/ddc/ddc_nco_table.sv",
    "rtl/ddc/ddc_halfband.sv",
    "rtl/ddc/ddc_fir5.sv",
    "rtl/ddc/ddc_channel.sv",
    "rtl/ddc/ddc_narrow.sv",
    "rtl/ddc/ddc.sv",
    "tests/ddc/tb_ddc.sv",
]
RATE = 96e6
RESET_LINES = 4
REG_NCO_FREQ, REG_FIR5_SELECT, REG_FIR5_ADDR, REG_FIR5_DATA, REG_LATENCY = 0x00, 0x04, 0x08, 0x0C, 0x10


def build(plant=False):
    sources = [os.path.join(ROOT, s) for s in SOURCES]
    obj = os.path.join(BUILD, "obj_planted" if plant else "obj")
    if plant:
        # one coefficient of HB3 one LSB off
        planted = os.path.join(BUILD, "ddc_coef_pkg_planted.sv")
        text = open(sources[SOURCES.index("rtl/ddc/ddc_coef_pkg.sv")]).read()
        head, tail = text.split("HB3_COEF", 1)
        tail = re.sub(r"(-?18'sd)(\d+)", lambda m: m.group(1) + str(int(m.group(2)) ^ 1), tail, count=1)
        open(planted, "w").write(head + "HB3_COEF" + tail)
        sources[SOURCES.index("rtl/ddc/ddc_coef_pkg.sv")] = planted
    os.makedirs(obj, exist_ok=True)
    command = ["verilator", "--binary", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O3",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", "tb_ddc", "-Mdir", obj, "-o", "tb_ddc"] + sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return [os.path.join(obj, "tb_ddc"), "+verilator+rand+reset+2", "+verilator+seed+7"]


def parse_cases(path):
    cases = []
    for line in open(path):
        line = line.split("#", 1)[0].split()
        if not line:
            continue
        settings = dict(item.split("=", 1) for item in line[1:])
        cases.append((line[0], settings))
    return cases


def frequency_word(hertz):
    return int(round(hertz / RATE * 2 ** 32)) & 0xFFFF_FFFF


def adc_codes(values):
    return np.clip(np.round(values), -8192, 8191).astype(np.int64)


def signals(settings, cycles, rng):
    """H, V and B codes for one case."""
    t = np.arange(cycles)
    kind = settings["signal"]
    if kind == "tone":
        f = float(settings["freq"]) / RATE
        amp = float(settings["amp"])
        return [adc_codes(amp * scale * np.cos(2 * np.pi * f * t + phase))
                for scale, phase in ((1.0, 0.3), (0.7, 1.9), (1.0, -2.4))]
    if kind == "noise":
        sigma = float(settings["sigma"])
        return [adc_codes(rng.normal(0, sigma, cycles)) for _ in range(3)]
    if kind == "dc":
        return [np.full(cycles, int(settings["amp"]), np.int64) for _ in range(3)]
    if kind == "binary":
        return [np.where(rng.random(cycles) < 0.5, -8192, 8191) for _ in range(3)]
    if kind == "pulse":
        # B carries a 1.67 us burst at the IF with a random phase; H and V
        # carry weak echoes of it at three ranges over the receiver noise
        sigma = float(settings["sigma"])
        f = 30e6 / RATE
        width = 160
        phase = rng.uniform(-np.pi, np.pi)
        burst = np.zeros(cycles)
        burst[40:40 + width] = 7000 * np.cos(2 * np.pi * f * t[40:40 + width] + phase)
        echoes = [np.zeros(cycles), np.zeros(cycles)]
        for start, amp in ((9000, 3000.0), (120000, 40.0), (250000, 2.0)):
            for index, echo in enumerate(echoes):
                echo[start:start + width] += amp * (1 - 0.2 * index) * np.cos(
                    2 * np.pi * f * t[start:start + width] + phase + 0.7 * index)
        return [adc_codes(echoes[0] + rng.normal(0, sigma, cycles)),
                adc_codes(echoes[1] + rng.normal(0, sigma, cycles)),
                adc_codes(burst + rng.normal(0, sigma, cycles))]
    raise ValueError(f"unknown signal {kind}")


class Stimulus:
    """Per-cycle columns of the stimulus file."""

    def __init__(self, lines):
        self.rst = np.zeros(lines, np.int64)
        self.cfg_rst = np.zeros(lines, np.int64)
        self.phase = np.zeros(lines, np.int64)
        self.valid = np.zeros(lines, np.int64)
        self.codes = np.zeros((3, lines), np.int64)
        self.wr = np.zeros(lines, np.int64)
        self.rd = np.zeros(lines, np.int64)
        self.addr = np.zeros(lines, np.int64)
        self.wdata = np.zeros(lines, np.int64)

    def write(self, path):
        columns = [self.rst, self.cfg_rst, self.phase, self.valid, self.codes[0] & 0x3FFF, self.codes[1] & 0x3FFF,
                   self.codes[2] & 0x3FFF, self.wr, self.rd, self.addr, self.wdata]
        table = np.stack(columns, axis=1)
        np.savetxt(path, table, fmt="%x")


def read_log(path, lines):
    hv, b, reads, unknown = [], [], [], []
    for row in open(path):
        fields = row.split()
        cycle = int(fields[0])
        if cycle >= lines:
            continue
        if fields[1] == "X" or any(not v.lstrip("-").isdigit() for v in fields[2:]):
            unknown.append(cycle)
            continue
        values = [int(v) for v in fields[2:]]
        if fields[1] == "H":
            hv.append([cycle] + values)
        elif fields[1] == "B":
            b.append([cycle] + values)
        else:
            reads.append((cycle, values[0] & 0xFFFF_FFFF))
    return np.array(hv, np.int64).reshape(-1, 5), np.array(b, np.int64).reshape(-1, 3), reads, unknown


def compare(label, got, expected, report):
    if got.shape == expected.shape and np.array_equal(got, expected):
        report.append((label, True, f"{len(got)} samples"))
        return
    detail = f"{len(got)} samples against {len(expected)}"
    count = min(len(got), len(expected))
    mismatch = np.flatnonzero(np.any(got[:count] != expected[:count], axis=1))
    if len(mismatch):
        first = mismatch[0]
        detail += f", first difference at row {first}: {got[first].tolist()} against {expected[first].tolist()}"
    report.append((label, False, detail))


def run_case(simulator, name, settings):
    rng = np.random.default_rng(int(settings.get("seed", 0)))
    cycles = int(settings["cycles"])
    phase0 = int(settings.get("phase0", 0))
    reset_at = int(settings.get("reset_at", -1))
    reset_len = int(settings.get("reset_len", 0))
    lines = RESET_LINES + cycles + (reset_len if reset_at >= 0 else 0)
    stimulus = Stimulus(lines)
    stimulus.rst[:RESET_LINES] = 1
    stimulus.cfg_rst[:RESET_LINES] = 1
    codes = signals(settings, cycles, rng)
    checks = []

    # Segments of cycles between resets. The datapath starts each segment
    # from a fresh model, and the registers carry over unless cfg_rst is
    # pulsed with the reset.
    reset_config = settings.get("reset_config") == "1"
    segments = [(RESET_LINES, cycles if reset_at < 0 else reset_at)]
    if reset_at >= 0:
        start = RESET_LINES + reset_at + reset_len
        stimulus.rst[RESET_LINES + reset_at:start] = 1
        if reset_config:
            stimulus.cfg_rst[RESET_LINES + reset_at:start] = 1
        # a write while the unit is in reset must be ignored
        during = RESET_LINES + reset_at + reset_len // 2
        stimulus.wr[during], stimulus.addr[during], stimulus.wdata[during] = 1, REG_FIR5_SELECT, 1
        segments.append((start, cycles - reset_at))

    offset = 0
    expected_hv, expected_b, expected_reads = [], [], []
    default_config = {"frequency": model.NCO_FREQ_RESET, "set1": model.FIR5_SET1, "select": 0}
    config = dict(default_config)
    for segment, (first, length) in enumerate(segments):
        if segment == 1 and reset_config:
            config = dict(default_config)
        span = slice(first, first + length)
        stimulus.phase[span] = (phase0 + np.arange(length)) % model.GRID_CYCLES
        valid = np.ones((3, length), bool)
        if settings.get("gaps") == "1":
            for channel in range(3):
                for gap in rng.integers(0, length - 50, 6):
                    valid[channel, gap:gap + rng.integers(1, 40)] = False
        stimulus.valid[span] = valid[0] | (valid[1] << 1) | (valid[2] << 2)
        segment_codes = [c[offset:offset + length] for c in codes]
        offset += length
        for channel in range(3):
            stimulus.codes[channel, span] = segment_codes[channel]

        frequency = np.full(length, config["frequency"], np.int64)
        writes = []
        if "nco" in settings and segment == 0:
            at = int(settings.get("nco_at", 0))
            writes.append((at, REG_NCO_FREQ, frequency_word(float(settings["nco"]))))
            frequency[at + 1:] = frequency_word(float(settings["nco"]))
        if settings.get("fir5") == "custom" and segment == 0:
            # a tapered 1.67 us filter in set 1, selected before the first grid tick
            config["set1"] = np.array([9000, 17000, 26000, 17000, 9000, -1000] + [0] * 10, np.int64)
            writes.append((1, REG_FIR5_ADDR, 16))
            writes += [(2 + k, REG_FIR5_DATA, int(v) & 0x3FFFF) for k, v in enumerate(config["set1"])]
            writes.append((20, REG_FIR5_SELECT, 1))
            config["select"] = 1
        if segment == 1:
            # one access in the first cycle after the release and the other
            # two cycles later, a read of the frequency and a new frequency
            read_at, write_at = (0, 2) if settings.get("first") == "read" else (2, 0)
            stimulus.rd[first + read_at], stimulus.addr[first + read_at] = 1, REG_NCO_FREQ
            held = int(config["frequency"]) if read_at < write_at else frequency_word(29e6)
            expected_reads.append((first + read_at + 1, held))
            writes.append((write_at, REG_NCO_FREQ, frequency_word(29e6)))
            frequency[write_at + 1:] = frequency_word(29e6)
        for at, address, data in writes:
            stimulus.wr[first + at], stimulus.addr[first + at], stimulus.wdata[first + at] = 1, address, data
        config["frequency"] = int(frequency[-1])
        fir5_coef = config["set1"] if config["select"] else model.FIR5_SET0

        # point the table at set 1 tap 5, then read everything back
        stimulus.wr[first + length - 60], stimulus.addr[first + length - 60], stimulus.wdata[first + length - 60] = \
            1, REG_FIR5_ADDR, 21
        reads = [(REG_NCO_FREQ, config["frequency"]), (REG_LATENCY, (model.B_LATENCY << 16) | model.HV_LATENCY),
                 (REG_FIR5_SELECT, config["select"]), (REG_FIR5_ADDR, 21),
                 (REG_FIR5_DATA, int(config["set1"][5]) & 0xFFFF_FFFF), (0x14, 0)]
        for k, (address, value) in enumerate(reads):
            at = first + length - 40 + 3 * k
            stimulus.rd[at], stimulus.addr[at] = 1, address
            expected_reads.append((at + 1, value))

        hv_cycles, h_i, h_q = model.ddc_hv(segment_codes[0], phase0, frequency, valid[0], fir5_coef)
        _, v_i, v_q = model.ddc_hv(segment_codes[1], phase0, frequency, valid[1], fir5_coef)
        b_cycles, b_i, b_q = model.ddc_b(segment_codes[2], phase0, frequency, valid[2])
        expected_hv.append(np.stack([hv_cycles + first, h_i, h_q, v_i, v_q], axis=1))
        expected_b.append(np.stack([b_cycles + first, b_i, b_q], axis=1))

    stimulus_path = os.path.join(BUILD, f"{name}.stim")
    log_path = os.path.join(BUILD, f"{name}.log")
    stimulus.write(stimulus_path)
    subprocess.run(simulator + [f"+stim={stimulus_path}", f"+out={log_path}"], check=True,
                   stdout=subprocess.DEVNULL)
    got_hv, got_b, got_reads, unknown = read_log(log_path, lines)
    checks.append((f"{name} known outputs", not unknown,
                   "no unknown strobe or read data" if not unknown else f"unknown from cycle {unknown[0]}"))

    compare(f"{name} H", got_hv[:, [0, 1, 2]], np.concatenate(expected_hv)[:, [0, 1, 2]], checks)
    compare(f"{name} V", got_hv[:, [0, 3, 4]], np.concatenate(expected_hv)[:, [0, 3, 4]], checks)
    compare(f"{name} B", got_b, np.concatenate(expected_b), checks)
    ok = got_reads == expected_reads
    checks.append((f"{name} registers", ok, f"{len(got_reads)} reads" if ok else f"{got_reads} against {expected_reads}"))
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plant", action="store_true", help="build with one HB3 coefficient one LSB off")
    parser.add_argument("cases", nargs="*", help="case names (all when none)")
    args = parser.parse_args()

    global BUILD
    BUILD = os.path.join(BUILD, "planted" if args.plant else "")
    os.makedirs(BUILD, exist_ok=True)
    simulator = build(args.plant)
    passed = failed = 0

    # the committed coefficient package must match its generator
    fresh = os.path.join(BUILD, "ddc_coef_pkg.sv")
    ddc_coefficients.write_package(fresh)
    ok = open(fresh).read() == open(model.COEF_PACKAGE).read()
    print(f"{'PASS' if ok else 'FAIL'}  {'coefficient package':24s} {'matches' if ok else 'differs from'} its generator")
    passed += ok
    failed += not ok

    for name, settings in parse_cases(CASES):
        if args.cases and name not in args.cases:
            continue
        for label, ok, detail in run_case(simulator, name, settings):
            print(f"{'PASS' if ok else 'FAIL'}  {label:24s} {detail}")
            passed += ok
            failed += not ok
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
