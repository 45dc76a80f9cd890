#!/usr/bin/env python3
"""Moment estimator testbench: RTL against model/moments.py, bit for bit."""

import argparse
import os
import subprocess
import sys

# The cases' matrices are small, and a BLAS thread per core only fights the
# other checks that CI runs beside this one.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from model import basis_gen  # noqa: E402
from model import clutter  # noqa: E402
from model import moments as model  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join("build", "moments", "tb")
CASES = os.path.join(ROOT, "tests", "cases", "moments.txt")
SOURCES = [
    "rtl/common/rsp_pkg.sv",
    "sim/prim/MULT18X18D.sv",
    "rtl/common/dsp_mult.sv",
    "rtl/moments/moments_log_rom.sv",
    "rtl/moments/moments_exp_rom.sv",
    "rtl/moments/moments_mul.sv",
    "rtl/moments/moments_log.sv",
    "rtl/moments/moments_sqrt.sv",
    "rtl/moments/moments_cordic.sv",
    "rtl/moments/moments.sv",
    "tests/moments/tb_moments.sv",
]

# idle cycles after a gate's last beat in most cases
GATE_PERIOD = 500
# shortest time between the last beats of two gates that the unit sustains
MIN_GATE_PERIOD = 544
# cycles from a gate's last beat until its moments are out, with margin
DRAIN = 1200
FULL_SCALE = (1 << 17) - 1


def build(folder):
    os.makedirs(folder, exist_ok=True)
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2", "-j", "2",
        "--top-module", "tb_moments", "-Mdir", os.path.join(folder, "obj"), "-o", "tb_moments",
    ]
    # MOMENTS_RTL swaps in another copy of moments.sv, for planted faults
    replacement = os.environ.get("MOMENTS_RTL")
    sources = [os.path.join(ROOT, s) for s in SOURCES]
    if replacement:
        sources = [replacement if s.endswith("rtl/moments/moments.sv") else s for s in sources]
    command += sources
    subprocess.run(command, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(folder, "obj", "tb_moments")


def weather(rng, pulses, power, velocity, width, rho=0.98, zdr_db=1.0, phidp=0.6, noise=0.0):
    """H and V samples with a Gaussian spectrum; velocity and width as fractions of v_a."""
    frequency = np.fft.fftfreq(pulses)
    spectrum = np.exp(-0.5 * ((frequency + velocity / 2 + 0.5) % 1 - 0.5) ** 2 / (width / 2) ** 2 + 1e-30)
    spectrum /= spectrum.sum()

    def draw():
        white = rng.standard_normal(pulses) + 1j * rng.standard_normal(pulses)
        return np.fft.ifft(white * np.sqrt(spectrum)) * pulses / np.sqrt(2)

    common, other = draw(), draw()
    h = np.sqrt(power) * common
    v = np.sqrt(power / 10 ** (zdr_db / 10)) * (rho * common + np.sqrt(1 - rho**2) * other) * np.exp(-1j * phidp)
    h = h + np.sqrt(noise / 2) * (rng.standard_normal(pulses) + 1j * rng.standard_normal(pulses))
    v = v + np.sqrt(noise / 2) * (rng.standard_normal(pulses) + 1j * rng.standard_normal(pulses))
    return quantize(h), quantize(v)


def quantize(x):
    re = np.clip(np.round(x.real), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    im = np.clip(np.round(x.imag), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return np.stack([re, im], axis=1)


def iq_word(sample):
    return ((int(sample[0]) & 0x3FFFF) << 18) | (int(sample[1]) & 0x3FFFF)


def radial_word(radial, first, last, gates, missing, invalid, ratio=0, t1=0, reason=0):
    return ((ratio << 88) | (t1 << 72) | (reason << 68) | (radial << 52) | (first << 36) | (last << 20)
            | (gates << 9) | (missing << 1) | invalid)


def radial_fields(word):
    """radial_info dict of a packed word, as model.stream takes it."""
    return dict(ratio=word >> 88 & 3, t1=word >> 72 & 0xFFFF, reason=word >> 68 & 0xF, radial=word >> 52 & 0xFFFF,
                azimuth_first=word >> 36 & 0xFFFF, azimuth_last=word >> 20 & 0xFFFF, gates=word >> 9 & 0x7FF,
                missing_fits=word >> 1 & 0xFF, invalid=word & 1)


def fields_word(fields):
    return radial_word(fields["radial"], fields["azimuth_first"], fields["azimuth_last"], fields["gates"],
                       fields["missing_fits"], fields["invalid"], fields["ratio"], fields["t1"], fields["reason"])


class Case:
    def __init__(self, name):
        self.name = name
        self.commands = []
        self.expected = []
        self.regs = model.registers_reset()
        self.gates_done = 0
        self.overruns = 0
        # output lines so far by kind, for the timing checks
        self.counts = dict(M=0, K=0, D=0, G=0)
        self.timing = []
        self.problems = []

    def require(self, what, ok):
        """Something the case was written to reach, checked on the model's side."""
        if not ok:
            self.problems.append(f"case does not reach: {what}")

    def write(self, address, value):
        self.commands.append(f"W {address:02x} {value:08x}")
        model.register_write(self.regs, address, value)

    def read(self, address, wait=DRAIN):
        if wait:
            self.commands.append(f"I {wait}")
        self.commands.append(f"R {address:02x}")
        if address == model.REG_GATES:
            value = self.gates_done
        elif address == model.REG_OVERRUNS:
            value = self.overruns
        else:
            value = self.regs.get(address, 0)
        self.expected.append(f"R {address:02x} {value:08x}")

    def gate(self, h, v, side, radial=0, gap=GATE_PERIOD, beat_gaps=None, expect=True):
        side = dict(side, ratio=radial >> 88 & 3)
        self.commands.append(
            "S {:x} {:x} {:x} {:x} {:x} {:x} {:x} {:x}".format(
                side["gate"], side.get("last", 0), side["order"], side["bypass"],
                side["noise0"] & 0x3FFFF, side["noise1"] & 0x3FFFF, side["noise2"] & 0x3FFFF, radial,
            )
        )
        for n in range(len(h)):
            wait = 0 if beat_gaps is None else int(beat_gaps[n])
            self.commands.append(f"B {wait} {n:x} {iq_word(h[n]):09x} {iq_word(v[n]):09x}")
        if gap:
            self.commands.append(f"I {gap}")
        self.counts["G"] += 1
        if expect:
            codes = model.gate(h, v, side, self.regs)
            self.expected.append(
                f"M {side['gate']:03x} {side.get('last', 0)} {radial:023x} {model.pack(codes):028x}"
            )
            self.counts["M"] += 1
            self.gates_done += 1
        else:
            self.overruns += 1
        return codes if expect else None

    def beats(self, h, v, side, radial, gap=0, overrun=False):
        """A gate for model.stream: the commands now, the expected lines later from expect_stream."""
        self.commands.append(
            "S {:x} {:x} {:x} {:x} {:x} {:x} {:x} {:x}".format(
                side["gate"], side.get("last", 0), side["order"], side["bypass"],
                side["noise0"] & 0x3FFFF, side["noise1"] & 0x3FFFF, side["noise2"] & 0x3FFFF, radial,
            )
        )
        for n in range(len(h)):
            self.commands.append(f"B 0 {n:x} {iq_word(h[n]):09x} {iq_word(v[n]):09x}")
        if gap:
            self.commands.append(f"I {gap}")
        self.counts["G"] += 1
        return dict(kind="gate", h=h, v=v, side=side, radial=radial_fields(radial), last_gate=side.get("last", 0),
                    overrun=overrun, line=self.counts["G"] - 1)

    def drop(self, gate, radial, gap=0):
        """A drop beat of the clutter filter, radial carrying invalid and the reason."""
        self.commands.append(f"D {gap} {gate:x} {radial:x}")
        self.counts["D"] += 1
        return dict(kind="drop", radial=radial_fields(radial), line=self.counts["D"] - 1)

    def expect_stream(self, items, order=None):
        """Expected lines of model.stream's events, in the unit's order where it differs.

        order lists the event numbers as the unit sends them. It may only
        move cuts among the moments, never reorder the moments or the cuts.
        """
        events, overruns = model.stream(items, self.regs)
        order = list(range(len(events))) if order is None else order
        assert sorted(order) == list(range(len(events)))
        for kind in ("gate", "cut"):
            picked = [number for number in order if events[number][0] == kind]
            assert picked == sorted(picked), f"{self.name}: order moves {kind} events"
        refs = [None] * len(events)
        for number in order:
            event = events[number]
            if event[0] == "gate":
                _, gate, codes, radial, last = event
                self.expected.append(f"M {gate:03x} {last} {fields_word(radial):023x} {model.pack(codes):028x}")
                refs[number] = ("M", self.counts["M"])
                self.counts["M"] += 1
                self.gates_done += 1
            else:
                self.expected.append(f"K {fields_word(event[1]):023x}")
                refs[number] = ("K", self.counts["K"])
                self.counts["K"] += 1
        self.overruns += overruns
        return refs

    def after(self, label, later, earlier, cycles, exact=True):
        """Timing check: line later comes exactly (or at least) cycles after line earlier."""
        self.timing.append((label, later, earlier, cycles, exact))

    def reset(self, cycles, settings=False):
        """proc_rst alone keeps the settings, with cfg_rst they return to reset."""
        self.commands.append(f"{'C' if settings else 'Q'} {cycles}")
        if settings:
            self.regs = model.registers_reset()
        self.gates_done = 0
        self.overruns = 0


def noise_side(rng, gate, order, bypass=0):
    if bypass:
        return {"gate": gate, "order": 31, "bypass": 1, "noise0": 1 << 16, "noise1": 0, "noise2": 0}
    kept = (128 - (order + 1)) / 128
    return {
        "gate": gate,
        "order": order,
        "bypass": 0,
        "noise0": round(kept * (1 << 16)),
        "noise1": -int(rng.integers(0, 2000)),
        "noise2": -int(rng.integers(0, 2000)),
    }


def random_settings(case, rng):
    case.write(model.REG_CONTROL, int(rng.integers(0, 2)))
    case.write(model.REG_NOISE_H, int(rng.integers(0, 1 << 24)))
    case.write(model.REG_NOISE_V, int(rng.integers(0, 1 << 24)))
    case.write(model.REG_Z_CAL, int(rng.integers(0, 1 << 16)))
    case.write(model.REG_ZDR_CAL, int(rng.integers(0, 1 << 16)))
    case.write(model.REG_PHIDP_OFFSET, int(rng.integers(0, 1 << 16)))
    case.write(model.REG_RANGE_OFFSET, int(rng.integers(0, 256)))
    case.write(model.REG_SNR_THRESHOLD, int(rng.integers(0, 1 << 16)))
    case.write(model.REG_SQI_THRESHOLD, int(rng.integers(0, 1 << 16)))


def case_weather(seed):
    """Weather at many powers, velocities and widths, calibrated noise."""
    rng = np.random.default_rng(seed)
    case = Case(f"weather_{seed}")
    noise = 400.0
    case.write(model.REG_NOISE_H, int(noise * 16))
    case.write(model.REG_NOISE_V, int(noise * 16))
    case.write(model.REG_Z_CAL, 2000)
    case.write(model.REG_SNR_THRESHOLD, 300)
    case.write(model.REG_SQI_THRESHOLD, 0x4000)
    for gate in range(24):
        if gate == 12:
            case.write(model.REG_CONTROL, 1)
        snr = 10 ** rng.uniform(-1, 6)
        h, v = weather(rng, 128, noise * snr, rng.uniform(-1, 1), rng.uniform(0.01, 0.4),
                       rho=rng.uniform(0.3, 0.999), zdr_db=rng.uniform(-3, 6), phidp=rng.uniform(-3, 3),
                       noise=noise)
        gaps = rng.integers(0, 3, 128)
        case.gate(h, v, noise_side(rng, gate, int(rng.integers(0, 25)), bypass=int(rng.integers(0, 4) == 0)),
                  radial=radial_word(gate, 100, 200, 24, 0, 0), beat_gaps=gaps)
    case.read(model.REG_GATES)
    return case


def case_random(seed):
    """Uniform random samples and registers, full-scale and tiny amplitudes."""
    rng = np.random.default_rng(seed)
    case = Case(f"random_{seed}")
    for gate in range(16):
        if gate % 4 == 0:
            random_settings(case, rng)
        scale = [FULL_SCALE, 1 << 12, 7, 1][gate % 4]
        h = rng.integers(-scale - 1, scale + 1, (128, 2))
        v = rng.integers(-scale - 1, scale + 1, (128, 2))
        side = {"gate": int(rng.integers(0, 2048)), "last": int(rng.integers(0, 2)),
                "order": int(rng.integers(0, 32)), "bypass": int(rng.integers(0, 2)),
                "noise0": int(rng.integers(0, 1 << 18)), "noise1": int(rng.integers(-(1 << 17), 1 << 17)),
                "noise2": int(rng.integers(-(1 << 17), 1 << 17))}
        case.gate(h, v, side, radial=int(rng.integers(0, 1 << 62)))
    for address in (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24, 0x28, 0x2C, 0xFC):
        case.read(address)
    return case


def case_extremes():
    """Zero gates, constant phasors, full-scale saturation of the codes."""
    case = Case("extremes")
    zero = np.zeros((128, 2), dtype=np.int64)
    side = {"gate": 0, "order": 31, "bypass": 1, "noise0": 1 << 16, "noise1": 0, "noise2": 0}
    case.gate(zero, zero, side)
    full = np.full((128, 2), FULL_SCALE, dtype=np.int64)
    low = np.full((128, 2), -FULL_SCALE - 1, dtype=np.int64)
    case.write(model.REG_Z_CAL, 0x7FFF)
    case.write(model.REG_ZDR_CAL, 0x7FFF)
    case.gate(full, low, dict(side, gate=2047, last=1))
    case.write(model.REG_Z_CAL, 0x8000)
    case.write(model.REG_ZDR_CAL, 0x8000)
    case.gate(np.ones((128, 2), dtype=np.int64), low, dict(side, gate=1))
    # steady phasor at exactly half the Nyquist interval and at -Nyquist
    n = np.arange(128)
    for step in (0.25, -0.5, 0.5, 0.0):
        phasor = 50000 * np.exp(2j * np.pi * step * n)
        case.gate(quantize(phasor), quantize(phasor * 1j), dict(side, gate=3))
    # noise larger than power
    case.write(model.REG_NOISE_H, 0xFFFFFF)
    case.gate(quantize(100 * np.exp(0.3j * n)), quantize(100 * np.exp(0.3j * n)), dict(side, gate=4))
    return case


def threshold_edges(seed):
    """SNR and SQI thresholds one code either side of a gate's own figure."""
    rng = np.random.default_rng(seed)
    case = Case(f"censor_edges_{seed}")
    noise = 1000.0
    case.write(model.REG_NOISE_H, int(noise * 16))
    case.write(model.REG_NOISE_V, int(noise * 8))
    for gate in range(4):
        h, v = weather(rng, 128, noise * rng.uniform(0.5, 20), rng.uniform(-1, 1), rng.uniform(0.05, 0.3),
                       noise=noise)
        side = noise_side(rng, gate, 24)
        regs = dict(case.regs)
        sums = model.correlations(h, v)
        n0h = model.noise_terms(regs[model.REG_NOISE_H], side)[0]
        sh = sums["r0h"] - n0h
        snr = model.to_db(model.log2q(sh) - model.log2q(n0h))
        for threshold in (snr, snr + 1):
            case.write(model.REG_SNR_THRESHOLD, threshold & 0xFFFF)
            codes = case.gate(h, v, side)
            assert (codes["flags"] & 1) == (threshold > snr)
        case.write(model.REG_SNR_THRESHOLD, 0x8000)
        # SQI edge by bisection on the model
        low, high = 1, 0xFFFF
        flag = 1 << model.FLAG_V
        if model.gate(h, v, side, {**case.regs, model.REG_SQI_THRESHOLD: low})["flags"] & flag:
            continue
        while high - low > 1:
            middle = (low + high) // 2
            if model.gate(h, v, side, {**case.regs, model.REG_SQI_THRESHOLD: middle})["flags"] & flag:
                high = middle
            else:
                low = middle
        for threshold in (low, high):
            case.write(model.REG_SQI_THRESHOLD, threshold)
            case.gate(h, v, side)
        case.write(model.REG_SQI_THRESHOLD, 0)
    return case


def case_overrun():
    """A gate that ends while the previous one is still in the lag pass is dropped."""
    rng = np.random.default_rng(7)
    case = Case("overrun")
    side = noise_side(rng, 0, 3)
    first = rng.integers(-3000, 3000, (128, 2)), rng.integers(-3000, 3000, (128, 2))
    second = rng.integers(-3000, 3000, (128, 2)), rng.integers(-3000, 3000, (128, 2))
    case.gate(*first, side, gap=10)
    case.gate(*second, dict(side, gate=1), gap=GATE_PERIOD, expect=False)
    case.gate(*second, dict(side, gate=2), gap=GATE_PERIOD)
    # a second gate at exactly the sustained period is kept
    case.gate(*first, dict(side, gate=3), gap=GATE_PERIOD - 128)
    case.gate(*second, dict(side, gate=4), gap=GATE_PERIOD)
    case.read(model.REG_OVERRUNS)
    case.read(model.REG_GATES)
    return case


def case_last_overrun():
    """A dropped last gate hands its flag to the gate in the lag pass of its
    radial, and a radial with no gate left in the unit is cut."""
    rng = np.random.default_rng(9)
    case = Case("last_overrun")
    side = noise_side(rng, 0, 3)
    first = rng.integers(-3000, 3000, (128, 2)), rng.integers(-3000, 3000, (128, 2))
    second = rng.integers(-3000, 3000, (128, 2)), rng.integers(-3000, 3000, (128, 2))
    radial_5 = radial_word(5, 100, 200, 2, 0, 0)
    radial_7 = radial_word(7, 300, 400, 1, 0, 0)
    radial_8 = radial_word(8, 500, 600, 1, 0, 0)
    cut_8 = radial_word(8, 500, 600, 1, 0, 0, reason=model.REASON_OVERRUN)

    case.gate(*first, dict(side, gate=0), radial=radial_5, gap=10)
    case.expected[-1] = case.expected[-1].replace("M 000 0 ", "M 000 1 ", 1)
    case.gate(*second, dict(side, gate=1, last=1), radial=radial_5, gap=GATE_PERIOD, expect=False)

    case.gate(*first, dict(side, gate=0), radial=radial_7, gap=10)
    case.gate(*second, dict(side, gate=0, last=1), radial=radial_8, gap=GATE_PERIOD, expect=False)
    # the cut comes before radial 5's moments, which leave 926 cycles after its last beat
    case.expected.insert(len(case.expected) - 2, f"K {cut_8:023x}")
    case.read(model.REG_OVERRUNS)
    case.read(model.REG_GATES)
    return case


def case_reset():
    """Reset in mid-gate and mid-sequence, then an access in the first cycle after."""
    rng = np.random.default_rng(11)
    case = Case("reset")
    side = noise_side(rng, 5, 10)
    h, v = weather(rng, 128, 1e6, 0.3, 0.1, noise=100)
    case.write(model.REG_NOISE_H, 1600)
    case.gate(h, v, side, gap=DRAIN)
    # reset after 60 beats
    case.commands.append("S 6 0 0 0 0 0 0 0")
    for n in range(60):
        case.commands.append(f"B 0 {n:x} {iq_word(h[n]):09x} {iq_word(v[n]):09x}")
    case.reset(3)
    case.write(model.REG_NOISE_V, 800)
    case.read(model.REG_NOISE_H)
    case.gate(h, v, dict(side, gate=7), gap=DRAIN)
    # reset while the sequencer runs
    case.gate(h, v, dict(side, gate=8), gap=200, expect=False)
    case.overruns = 0
    case.reset(1)
    case.read(model.REG_GATES)
    case.gate(h, v, dict(side, gate=9), gap=DRAIN)
    # the beats of a gate cut by reset leave nothing behind: finish a gate
    # whose first half was sent before the reset
    case.commands.append("S a 0 0 0 0 0 0 0")
    for n in range(70):
        case.commands.append(f"B 0 {n:x} {iq_word(v[n]):09x} {iq_word(h[n]):09x}")
    case.reset(2)
    case.gate(h, v, dict(side, gate=11))
    return case


def case_keep_settings(seed):
    """Settings survive proc_rst in mid-gate and return to reset only with cfg_rst."""
    rng = np.random.default_rng(seed)
    case = Case(f"keep_settings_{seed}")
    random_settings(case, rng)
    case.write(model.REG_NOISE_H, 2400)
    case.write(model.REG_NOISE_V, 3100)
    h, v = weather(rng, 128, 2e5, 0.4, 0.1, noise=150)
    case.gate(h, v, noise_side(rng, 0, 6), gap=DRAIN)
    case.commands.append("S 1 0 0 0 0 0 0 0")
    for n in range(90):
        case.commands.append(f"B 0 {n:x} {iq_word(h[n]):09x} {iq_word(v[n]):09x}")
    case.reset(4)
    case.read(model.REG_NOISE_H, wait=0)
    for address in (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18, 0x1C, 0x20, 0x24):
        case.read(address)
    for gate in range(2, 5):
        h, v = weather(rng, 128, 10 ** rng.uniform(2, 6), rng.uniform(-1, 1), 0.15, noise=150)
        case.gate(h, v, noise_side(rng, gate, int(rng.integers(0, 25))), gap=DRAIN)
    case.reset(4, settings=True)
    case.read(model.REG_Z_CAL, wait=0)
    for address in (0x00, 0x04, 0x18, 0x1C, 0x24):
        case.read(address)
    case.gate(h, v, noise_side(rng, 5, 3))
    return case


def case_sustained(seed):
    """Gates back to back at the shortest period, beats every cycle."""
    rng = np.random.default_rng(seed)
    case = Case(f"sustained_{seed}")
    case.write(model.REG_NOISE_H, 5000)
    case.write(model.REG_NOISE_V, 7000)
    for gate in range(12):
        h, v = weather(rng, 128, 1e5, rng.uniform(-1, 1), 0.1, noise=300)
        case.gate(h, v, noise_side(rng, gate, 20), gap=MIN_GATE_PERIOD - 128)
    case.read(model.REG_OVERRUNS)
    case.read(model.REG_GATES)
    return case


# staggered dwells at the full-size T1, in the classes' own pulse times
T1 = basis_gen.T1_STAGGERED
GATE_TICK = basis_gen.GATE_TICK


def extended_nyquist(ratio):
    return basis_gen.WAVELENGTH * model.UNFOLD_M[ratio] / (4 * T1 * GATE_TICK)


def staggered_weather(rng, ratio, power, velocity, width, rho=0.98, zdr_db=1.0, phidp=0.6, noise=0.0):
    """H and V at the class's pulse times, velocity and width as fractions of the extended Nyquist velocity."""
    scale = extended_nyquist(ratio)
    common, other = clutter.gaussian_echo(rng, 2, 1.0, velocity * scale, max(width * scale, 0.01),
                                          prt=T1 * GATE_TICK, ratio=ratio)
    h = np.sqrt(power) * common
    v = np.sqrt(power / 10 ** (zdr_db / 10)) * (rho * common + np.sqrt(1 - rho**2) * other) * np.exp(-1j * phidp)
    h = h + np.sqrt(noise / 2) * (rng.standard_normal(128) + 1j * rng.standard_normal(128))
    v = v + np.sqrt(noise / 2) * (rng.standard_normal(128) + 1j * rng.standard_normal(128))
    return quantize(h), quantize(v)


def staggered_side(ratio, gate, order, bypass=0, last=0):
    """Side values as the clutter filter sends them, with the class's own noise factors."""
    if bypass:
        return {"gate": gate, "last": last, "order": 31, "bypass": 1, "noise0": 1 << 16, "noise1": 0, "noise2": 0}
    noise = basis_gen.class_tables(ratio)[1][order]
    return {"gate": gate, "last": last, "order": order, "bypass": 0,
            "noise0": int(noise[0]), "noise1": int(noise[1]), "noise2": int(noise[2])}


def staggered_radial(radial, ratio, gates=16, reason=0, t1=T1):
    invalid = int(reason != 0)
    return radial_word(radial, 40 * radial, 40 * radial + 30, gates, radial & 7, invalid, ratio, t1, reason)


def lag_phases(h, v, ratio, regs, side):
    """p1 and p2 of the sequencer, minus the angles of the corrected R(T1) and R(T2)."""
    codes = model.correlations(h, v, ratio)
    _, n1h, n2h = model.noise_terms(regs[model.REG_NOISE_H], side, ratio)
    _, n1v, n2v = model.noise_terms(regs[model.REG_NOISE_V], side, ratio)
    r1 = (codes["r1h"][0] - n1h + codes["r1v"][0] - n1v, codes["r1h"][1] + codes["r1v"][1])
    r2 = (codes["r2h"][0] - n2h + codes["r2v"][0] - n2v, codes["r2h"][1] + codes["r2v"][1])
    return model.signed(-model.cordic(*r1)[0], 16), model.signed(-model.cordic(*r2)[0], 16)


def unfolding_e(ratio, p1, p2):
    return model.UNFOLD_M[ratio] * model.signed(p2 - p1, 16) - p1


def phasor_pair(ratio, p1, p2, side, regs):
    """A steady phasor whose T1 and T2 pairs turn so that the model reads exactly p1 and p2."""
    steps = [-p1 / 65536, -p2 / 65536]
    n = np.arange(128)
    for attempt in range(60):
        turns = np.concatenate([[0.0], np.cumsum(np.where(n[1:] % 2 == 1, steps[0], steps[1]))])
        h = quantize(90000 * np.exp(2j * np.pi * turns))
        v = quantize(70000 * np.exp(2j * np.pi * (turns - 0.1)))
        seen = lag_phases(h, v, ratio, regs, side)
        if seen == (p1, p2):
            return h, v
        for index, (want, got) in enumerate(zip((p1, p2), seen)):
            miss = model.signed(want - got, 16)
            # a nudge of a third of a code walks off a rounding edge
            steps[index] -= (miss + (0.3 if attempt % 3 == 2 else 0.0)) / 65536
    raise RuntimeError(f"no phasor reads p1 {p1} and p2 {p2}")


def case_staggered_weather(seed):
    """2:3 and 3:4 weather over the whole extended interval, noise-corrected with f_T1 and f_T2."""
    rng = np.random.default_rng(seed)
    case = Case(f"staggered_weather_{seed}")
    noise = 300.0
    case.write(model.REG_NOISE_H, int(noise * 16))
    case.write(model.REG_NOISE_V, int(noise * 14))
    case.write(model.REG_Z_CAL, 1500)
    case.write(model.REG_SNR_THRESHOLD, 200)
    case.write(model.REG_SQI_THRESHOLD, 0x2000)
    unfold = {ratio: model.unfold_order(case.regs, ratio) for ratio in model.UNFOLD_M}
    codes = {ratio: [] for ratio in model.UNFOLD_M}
    for ratio in model.UNFOLD_M:
        velocities = np.concatenate([np.linspace(-0.98, 0.98, 9), rng.uniform(-1, 1, 5)])
        orders = [0, 3, unfold[ratio], unfold[ratio] + 1, 20, 29, 31, 33, 36, None, 8, 12, 2, 1]
        for gate, (velocity, order) in enumerate(zip(velocities, orders)):
            if gate == 7:
                case.write(model.REG_CONTROL, 1)
            h, v = staggered_weather(rng, ratio, noise * 10 ** rng.uniform(0.5, 4), velocity, rng.uniform(0.01, 0.2),
                                     rho=rng.uniform(0.5, 0.999), zdr_db=rng.uniform(-2, 5),
                                     phidp=rng.uniform(-3, 3), noise=noise)
            side = staggered_side(ratio, gate, order or 0, bypass=int(order is None), last=int(gate == 13))
            codes[ratio].append(case.gate(h, v, side, radial=staggered_radial(60 + ratio, ratio, gates=14),
                                          beat_gaps=rng.integers(0, 3, 128)))
        case.write(model.REG_CONTROL, 0)
        # a uniform gate between the classes, as release 1.0 gives it
        h, v = weather(rng, 128, noise * 300, rng.uniform(-1, 1), 0.1, noise=noise)
        case.gate(h, v, noise_side(rng, 9, 12), radial=radial_word(70 + ratio, 10, 20, 24, 0, 0))
    case.read(model.REG_GATES)
    case.read(model.REG_OVERRUNS)

    # what the case must reach, checked on the model's codes
    for ratio, found in codes.items():
        m = model.UNFOLD_M[ratio]
        velocity = [model.signed(entry["velocity"], 16) for entry in found]
        case.require(f"class {ratio}: velocities past the uniform Nyquist velocity, both signs",
                     max(velocity) > 32768 // m and min(velocity) < -32768 // m)
        case.require(f"class {ratio}: widths", sum(entry["width"] > 0 for entry in found) >= 8)
        flags = [entry["flags"] for entry in found]
        case.require(f"class {ratio}: flag 7 set and clear",
                     any(flag >> 7 & 1 for flag in flags) and any(not flag >> 7 & 1 for flag in flags))
        case.require(f"class {ratio}: order above 31 in flag 14", any(flag >> 14 & 1 for flag in flags))
    return case


def case_unfold_edges():
    """Phasors whose e sits on either side of every edge of the rule table, and the wrap of d."""
    case = Case("unfold_edges")
    edges = {
        model.RATIO_2_3: [(0, 16384), (1, 16385), (0, -16384), (1, -16383), (-32768, -1), (32767, -1),
                          (-3, 16381), (2, 2)],
        model.RATIO_3_4: [(-3, 32764), (-2, 32765), (1, -32767), (0, -32768), (1, 10924), (2, 10925),
                          (-1, -10924), (0, -10923), (-32768, -1), (32767, -1), (-20000, 31000), (25000, -29000)],
    }
    for ratio, pairs in edges.items():
        for gate, (p1, p2) in enumerate(pairs):
            side = staggered_side(ratio, gate, 4, last=int(gate == len(pairs) - 1))
            h, v = phasor_pair(ratio, p1, p2, dict(side, ratio=ratio), case.regs)
            case.gate(h, v, side, radial=staggered_radial(80 + ratio, ratio, gates=len(pairs)))
        reached = {unfolding_e(ratio, p1, p2) for p1, p2 in pairs}
        for edge in (-98304, -32768, 32768, 98304) if ratio == model.RATIO_3_4 else (-32768, 32768):
            case.require(f"class {ratio}: e on both sides of {edge}", {edge - 1, edge} <= reached)
    return case


def case_unfold_order():
    """Orders at and above UNFOLD_ORDER, order codes above 31, the register and its reset value."""
    rng = np.random.default_rng(31)
    case = Case("unfold_order")
    case.read(model.REG_UNFOLD_ORDER, wait=0)
    case.write(model.REG_NOISE_H, 3200)
    case.write(model.REG_NOISE_V, 3000)
    gate = 0

    def staggered_gate(ratio, order, bypass=0):
        nonlocal gate
        h, v = staggered_weather(rng, ratio, 2e5, rng.uniform(-0.9, 0.9), 0.05, noise=200)
        case.gate(h, v, staggered_side(ratio, gate, order, bypass), radial=staggered_radial(90 + ratio, ratio))
        gate += 1

    for ratio in model.UNFOLD_M:
        top = model.unfold_order(case.regs, ratio)
        for order, bypass in ((top, 0), (top + 1, 0), (31, 0), (31, 1), (32, 0), (36, 0), (0, 0)):
            staggered_gate(ratio, order, bypass)
    case.write(model.REG_UNFOLD_ORDER, 0xFFFFFFFF)
    case.read(model.REG_UNFOLD_ORDER)
    staggered_gate(model.RATIO_2_3, 36)
    staggered_gate(model.RATIO_3_4, 36)
    case.write(model.REG_UNFOLD_ORDER, 5 | 20 << 8)
    case.read(model.REG_UNFOLD_ORDER)
    for ratio, order in ((model.RATIO_2_3, 5), (model.RATIO_2_3, 6), (model.RATIO_3_4, 20), (model.RATIO_3_4, 21)):
        staggered_gate(ratio, order)

    # CONTROL bit 0 leaves a staggered gate alone and switches a uniform one to lag 1 over lag 2
    h, v = staggered_weather(rng, model.RATIO_2_3, 1e5, 0.7, 0.1, noise=200)
    side = staggered_side(model.RATIO_2_3, 40, 3)
    h_uniform, v_uniform = weather(rng, 128, 1e5, 0.3, 0.1, noise=200)
    side_uniform = noise_side(rng, 41, 3)
    for mode in (1, 0):
        case.write(model.REG_CONTROL, mode)
        found = case.gate(h, v, side, radial=staggered_radial(92, model.RATIO_2_3))
        case.gate(h_uniform, v_uniform, side_uniform, radial=radial_word(93, 1, 2, 3, 0, 0))
        case.require(f"CONTROL {mode}: staggered width set", found["width"] > 0)

    case.commands.append(f"I {DRAIN}")
    case.reset(4, settings=True)
    case.read(model.REG_UNFOLD_ORDER, wait=0)
    case.read(model.REG_CONTROL, wait=0)
    for ratio in model.UNFOLD_M:
        staggered_gate(ratio, model.unfold_order(case.regs, ratio) + 1)
    return case


def case_sustained_mixed(seed):
    """Uniform, 2:3 and 3:4 gates back to back at the shortest period, beats every cycle."""
    rng = np.random.default_rng(seed)
    case = Case(f"sustained_mixed_{seed}")
    case.write(model.REG_NOISE_H, 5000)
    case.write(model.REG_NOISE_V, 7000)
    for gate in range(12):
        ratio = gate % 3
        if ratio:
            h, v = staggered_weather(rng, ratio, 1e5, rng.uniform(-1, 1), 0.05, noise=300)
            side, radial = staggered_side(ratio, gate, 24), staggered_radial(50, ratio)
        else:
            h, v = weather(rng, 128, 1e5, rng.uniform(-1, 1), 0.1, noise=300)
            side, radial = noise_side(rng, gate, 20), radial_word(50, 1, 2, 12, 0, 0)
        case.gate(h, v, side, radial=radial, gap=MIN_GATE_PERIOD - 128)
    case.read(model.REG_OVERRUNS)
    case.read(model.REG_GATES)
    return case


class DropCase(Case):
    """A case of gates sent one beat per cycle, as model.stream items."""

    def __init__(self, name, seed):
        super().__init__(name)
        self.rng = np.random.default_rng(seed)
        self.write(model.REG_NOISE_H, 1600)
        self.write(model.REG_NOISE_V, 1600)

    def send(self, radial, number, ratio=model.RATIO_2_3, last=0, **timing):
        h = self.rng.integers(-4000, 4000, (128, 2))
        v = self.rng.integers(-4000, 4000, (128, 2))
        if ratio:
            side, word = staggered_side(ratio, number, 10, last=last), staggered_radial(radial, ratio)
        else:
            side, word = dict(noise_side(self.rng, number, 10), last=last), radial_word(radial, 5, 6, 16, 0, 0)
        return self.beats(h, v, side, word, **timing)

    def drop_beat(self, radial, number, reason, ratio=model.RATIO_2_3, **timing):
        return self.drop(number, staggered_radial(radial, ratio, reason=reason), **timing)


def case_drop_cut():
    """Drop beats against the lag pass and the sequencer, and of radials with no gate left."""
    case = DropCase("drop_cut", 8)

    # drop beat right behind gate 0, which is still in the lag pass
    refs = case.expect_stream([case.send(30, 0), case.drop_beat(30, 1, 5)])
    case.commands.append(f"I {DRAIN}")
    case.after("radial 30: cut in the cycle after gate 0's moments", refs[1], refs[0], 1)

    # drop beat while gate 0 is in the sequencer
    items = [case.send(31, 0, ratio=model.RATIO_3_4, gap=500), case.drop_beat(31, 1, 6, ratio=model.RATIO_3_4)]
    refs = case.expect_stream(items)
    case.commands.append(f"I {DRAIN}")
    case.after("radial 31: cut in the cycle after gate 0's moments", refs[1], refs[0], 1)

    # gate 0 in the sequencer and gate 1 in the lag pass, then gate 0 of the next radial
    items = [case.send(32, 0, gap=450), case.send(32, 1), case.drop_beat(32, 2, 5)]
    case.commands.append("I 400")
    items.append(case.send(33, 0, last=1))
    refs = case.expect_stream(items)
    case.commands.append(f"I {DRAIN}")
    case.after("radial 32: cut in the cycle after gate 1's moments", refs[2], refs[1], 1)
    case.after("radial 33: moments 535 cycles or more after radial 32's cut", refs[3], refs[2], 535, exact=False)

    # a radial with no gate left in the unit is cut two cycles after its drop beat
    beat = case.drop_beat(34, 0, 6)
    refs = case.expect_stream([beat])
    case.commands.append("I 50")
    case.after("radial 34: cut two cycles after the drop beat", refs[0], ("D", beat["line"]), 2)

    # the gate in the lag pass is of another radial, so the cut leaves at once
    items = [case.send(35, 0, last=1), case.drop_beat(36, 0, 5)]
    refs = case.expect_stream(items, order=[1, 0])
    case.commands.append(f"I {DRAIN}")
    case.after("radial 36: cut two cycles after the drop beat", refs[1], ("D", items[1]["line"]), 2)
    case.read(model.REG_OVERRUNS)
    case.read(model.REG_GATES)

    # proc_rst with a cut waiting: neither the gate nor the cut comes out
    case.send(42, 0)
    case.drop_beat(42, 1, 5)
    case.commands.append("I 100")
    case.reset(3)
    case.read(model.REG_GATES, wait=0)
    beat = case.drop_beat(43, 0, 6)
    refs = case.expect_stream([beat])
    case.commands.append("I 50")
    case.after("radial 43: cut two cycles after the drop beat", refs[0], ("D", beat["line"]), 2)
    return case


def case_drop_overrun():
    """A drop beat and the unit's own overrun cut close together, in both orders."""
    case = DropCase("drop_overrun", 9)

    # a held drop beat and, behind it, the unit's own dropped last gate of the next radial
    items = [case.send(37, 0), case.drop_beat(37, 1, 5), case.send(38, 0, last=1, overrun=True)]
    refs = case.expect_stream(items)
    case.commands.append(f"I {DRAIN}")
    case.after("radial 37: cut in the cycle after gate 0's moments", refs[1], refs[0], 1)
    case.after("radial 38: overrun cut in the next cycle", refs[2], refs[1], 1)

    # the unit's own overrun cut, and a drop beat of an empty radial in the next cycle
    items = [case.send(39, 0, ratio=0, last=1), case.send(40, 0, ratio=0, last=1, overrun=True),
             case.drop_beat(41, 0, 6)]
    refs = case.expect_stream(items, order=[1, 2, 0])
    case.commands.append(f"I {DRAIN}")
    case.after("radial 40: overrun cut two cycles after its last beat", refs[1], ("G", items[1]["line"]), 2)
    case.after("radial 41: cut two cycles after the drop beat", refs[2], ("D", items[2]["line"]), 2)
    case.read(model.REG_OVERRUNS)
    case.read(model.REG_GATES)
    return case


def load_cases():
    builders = {
        "weather": lambda seed: case_weather(seed),
        "random": lambda seed: case_random(seed),
        "extremes": lambda seed: case_extremes(),
        "censor_edges": lambda seed: threshold_edges(seed),
        "overrun": lambda seed: case_overrun(),
        "last_overrun": lambda seed: case_last_overrun(),
        "reset": lambda seed: case_reset(),
        "keep_settings": case_keep_settings,
        "sustained": case_sustained,
        "staggered_weather": case_staggered_weather,
        "unfold_edges": lambda seed: case_unfold_edges(),
        "unfold_order": lambda seed: case_unfold_order(),
        "sustained_mixed": case_sustained_mixed,
        "drop_cut": lambda seed: case_drop_cut(),
        "drop_overrun": lambda seed: case_drop_overrun(),
    }
    cases = []
    with open(CASES) as listing:
        for line in listing:
            line = line.split("#")[0].split()
            if line:
                cases.append(builders[line[0]](int(line[1])))
    return cases


def run_case(binary, folder, case):
    commands = os.path.join(folder, f"{case.name}.cmd")
    results = os.path.join(folder, f"{case.name}.out")
    with open(commands, "w") as out:
        out.write("\n".join(case.commands) + "\n")
    if os.path.exists(results):
        os.remove(results)
    run = subprocess.run([binary, f"+commands={commands}", f"+results={results}"],
                         capture_output=True, text=True, timeout=600)
    if run.returncode != 0 or not os.path.exists(results):
        return [f"simulation failed: {run.stdout[-400:]} {run.stderr[-400:]}"]
    lines = open(results).read().split("\n")
    if "E" not in lines:
        return ["simulation did not reach its end"]

    # M and K lines end with their cycle, D and G lines are the drop beats and gate ends
    got, cycles = [], dict(M=[], K=[], D=[], G=[])
    for line in lines:
        words = line.split()
        if not words or words[0] == "E":
            continue
        if words[0] in ("M", "K"):
            cycles[words[0]].append(int(words[-1]))
            got.append(" ".join(words[:-1]))
        elif words[0] in ("D", "G"):
            cycles[words[0]].append(int(words[1]))
        else:
            got.append(line)

    problems = list(case.problems)
    for index, (want, have) in enumerate(zip(case.expected, got)):
        if want != have:
            problems.append(f"line {index}: expected {want} got {have}")
    if len(got) != len(case.expected):
        problems.append(f"{len(got)} results, expected {len(case.expected)}")
    for label, (kind, index), (base_kind, base_index), delay, exact in case.timing:
        if index >= len(cycles[kind]) or base_index >= len(cycles[base_kind]):
            problems.append(f"{label}: line missing")
            continue
        seen = cycles[kind][index] - cycles[base_kind][base_index]
        if seen != delay if exact else seen < delay:
            problems.append(f"{label}: {seen} cycles")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=BUILD, help="output folder")
    parser.add_argument("--case", nargs="*", help="run only the cases of these names")
    args = parser.parse_args()
    folder = os.path.join(ROOT, args.build)

    binary = build(folder)
    passed = failed = 0
    for case in load_cases():
        if args.case and case.name not in args.case:
            continue
        problems = run_case(binary, folder, case)
        if problems:
            failed += 1
            print(f"FAIL {case.name}")
            for problem in problems[:5]:
                print("    " + problem)
        else:
            passed += 1
            print(f"PASS {case.name} ({len(case.expected)} results)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
