#!/usr/bin/env python3
"""Framer testbench: FIFO words from the RTL against model/framer.py, bit for bit."""

import argparse
import os
import subprocess
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from model import framer as model  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "moments", "framer_tb")
CASES = os.path.join(ROOT, "tests", "cases", "framer.txt")
SOURCES = ["rtl/common/rsp_pkg.sv", "rtl/framer/framer.sv", "tests/framer/tb_framer.sv"]

# cycles between gates of the time series and between moments gates
GATE_SPACING = 32
MOMENTS_SPACING = 300
# the testbench drives this restart number into every header
RESTART = 0x5A


def build():
    os.makedirs(BUILD, exist_ok=True)
    if os.path.exists(os.path.join(BUILD, "obj", "tb_framer")):
        os.remove(os.path.join(BUILD, "obj", "tb_framer"))
    sources = [os.path.join(ROOT, s) for s in SOURCES]
    # FRAMER_RTL swaps in another copy of framer.sv, for planted faults
    replacement = os.environ.get("FRAMER_RTL")
    if replacement:
        sources[1] = replacement
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O2",
               "--top-module", "tb_framer", "-Mdir", os.path.join(BUILD, "obj"), "-o", "tb_framer"]
    subprocess.run(command + sources, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(BUILD, "obj", "tb_framer")


def radial_info(radial, gates, first=0x1000, last=0x1200, missing=0, invalid=0, ratio=0, t1=0, reason=0):
    return ((ratio << 88) | (t1 << 72) | (reason << 68) | (radial << 52) | (first << 36) | (last << 20)
            | (gates << 9) | (missing << 1) | invalid)


def pulse_info(pulse, radial, index, azimuth, prt_sel, gates, ratio=0, t1=0, interval=0):
    return ((ratio << 99) | (t1 << 83) | (interval << 67) | (pulse << 51) | (radial << 35) | (index << 28)
            | (azimuth << 12) | (prt_sel << 11) | gates)


def second_interval(t1, ratio):
    return {0: t1, 1: t1 + t1 // 2, 2: t1 + t1 // 3}[ratio]


def fit_word(pulse, phase, amplitude, missing):
    return (pulse << 33) | (phase << 17) | (amplitude << 1) | missing


def tag_word(index, gate, first, last):
    return (index << 13) | (gate << 2) | (first << 1) | last


class Case:
    def __init__(self, name, seed=0):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.commands = []
        self.moments_events = []
        self.moments_expected = []
        self.ts_expected = []
        self.reads = []
        self.regs = dict(model.REGISTER_RESET)
        self.counters = {model.REG_TS_DROPPED: 0, model.REG_TS_FRAMES: 0,
                         model.REG_MOM_FRAMES: 0, model.REG_MOM_LOST: 0}
        self.ts_subsequence = False
        # moments frames cut by a FIFO reset after at least one word
        self.moments_discards = 0

    def write(self, address, value):
        self.commands.append(f"W {address:02x} {value:08x}")
        if address in model.REGISTER_WIDTH:
            self.regs[address] = value & ((1 << model.REGISTER_WIDTH[address]) - 1)

    def read(self, address, value=None):
        self.commands.append(f"R {address:02x}")
        if value is None:
            value = self.regs.get(address, self.counters.get(address, 0))
        self.reads.append(f"R {address:02x} {value:08x}")

    def idle(self, cycles):
        self.commands.append(f"I {cycles}")

    def flush_moments(self):
        frames, _ = model.moments_stream(self.moments_events, RESTART)
        self.moments_expected += frames
        self.counters[model.REG_MOM_FRAMES] += len(frames)
        self.moments_events = []

    def moments_gate(self, gate, radial, last=False, spacing=MOMENTS_SPACING):
        codes = int(self.rng.integers(0, 1 << 56)) << 56 | int(self.rng.integers(0, 1 << 56))
        self.commands.append(f"M {gate:x} {int(last)} {codes:028x} {radial:017x}")
        self.moments_events.append(("gate", gate, codes, radial, last))
        self.idle(spacing)

    def radial(self, number, gates, skip=(), keep_last=True, **setting):
        info = radial_info(number, gates, **setting)
        for gate in range(gates):
            if gate in skip:
                continue
            self.moments_gate(gate, info, last=keep_last and gate == gates - 1)

    def drop(self, number, gates, **setting):
        """radial_drop as the corner turn sends it, reason 2 and invalid set."""
        info = radial_info(number, gates, invalid=1, reason=2, **setting)
        self.commands.append(f"D {info:017x}")
        self.moments_events.append(("drop", info))
        self.idle(4)

    def cut(self, number, gates, reason, **setting):
        """mom_cut with the reason of the moment estimator or the clutter filter."""
        info = radial_info(number, gates, invalid=1, reason=reason, **setting)
        self.commands.append(f"K {info:017x}")
        self.moments_events.append(("drop", info))
        self.idle(4)

    def pulse(self, number, radial, index, gates, missing=0, expect=True, dropped=0, ratio=0, t1=0):
        interval = t1 if index % 2 == 0 else second_interval(t1, ratio)
        info = pulse_info(number, radial, index, (radial * 91) & 0xFFFF, number & 1, gates,
                          ratio, t1, interval)
        fit = fit_word(number, int(self.rng.integers(0, 1 << 16)), int(self.rng.integers(0, 1 << 16)), missing)
        self.commands.append(f"P {info:017x}")
        self.idle(30)
        samples = []
        for gate in range(gates):
            sample = int(self.rng.integers(0, 1 << 36)) << 36 | int(self.rng.integers(0, 1 << 36))
            samples.append(sample)
            tag = tag_word(index, gate, gate == 0, gate == gates - 1)
            self.commands.append(f"G {tag:05x} {sample:018x} {fit:013x}")
            self.idle(GATE_SPACING)
        if expect:
            frames = model.ts_frames(info, fit, samples, self.regs, RESTART)[dropped:]
            self.ts_expected += frames
            self.counters[model.REG_TS_FRAMES] += len(frames)
            self.counters[model.REG_TS_DROPPED] += dropped
        return samples


def case_moments_frames(seed):
    case = Case(f"moments_frames_{seed}", seed)
    case.radial(10, 150)
    case.radial(11, 64)
    case.radial(12, 1)
    case.radial(13, 128)
    case.flush_moments()
    case.idle(400)
    case.read(model.REG_MOM_FRAMES)
    case.read(model.REG_MOM_LOST)
    return case


def case_moments_gaps(seed):
    """Missing gate 63, a missing last gate, gates of a new radial closing the old one."""
    case = Case(f"moments_gaps_{seed}", seed)
    case.radial(20, 70, skip={63})
    case.radial(21, 66, skip={65})
    case.radial(22, 3)
    case.flush_moments()
    case.idle(400)
    case.read(model.REG_MOM_FRAMES)
    return case


def case_drops(seed):
    """Invalid-radial messages, alone and behind frames that wait for room."""
    case = Case(f"drops_{seed}", seed)
    case.drop(30, 1840)
    case.radial(31, 20)
    case.drop(32, 1840)
    # hold the FIFO short so two frames wait, then drop a radial behind them
    case.commands.append("F m 10")
    case.radial(33, 128)
    case.drop(34, 1840)
    case.idle(100)
    case.commands.append("F m 2048")
    case.idle(1000)
    case.radial(35, 2)
    case.flush_moments()
    case.idle(400)
    case.read(model.REG_MOM_FRAMES)
    case.read(model.REG_MOM_LOST)
    return case


def case_moments_reset_fifo(seed):
    """The FIFO drops ready in mid-frame; the frame is written again whole."""
    case = Case(f"moments_fifo_reset_{seed}", seed)
    info = radial_info(40, 64)
    for gate in range(63):
        case.moments_gate(gate, info)
    # gate 63 closes the frame, whose 262 words go out from about 8 cycles later
    case.moments_gate(63, info, last=True, spacing=60)
    case.moments_discards = 1
    case.commands.append("Y m 0")
    case.idle(7)
    case.commands.append("Y m 1")
    case.idle(600)
    case.radial(41, 5)
    case.flush_moments()
    case.idle(400)
    case.read(model.REG_MOM_FRAMES)
    return case


def case_moments_lost(seed):
    """Both halves waiting for room: the next gate is lost and counted."""
    case = Case(f"moments_lost_{seed}", seed)
    case.commands.append("F m 5")
    case.radial(50, 129)
    # gate 128, the radial's last, found both halves full; frame 1 takes the last bit
    case.counters[model.REG_MOM_LOST] = 1
    case.moments_events = model.lose_gate(case.moments_events, 128)
    case.idle(100)
    case.read(model.REG_MOM_LOST)
    case.commands.append("F m 2048")
    case.idle(1000)
    case.flush_moments()
    case.read(model.REG_MOM_FRAMES)
    return case


def case_moments_busy(seed):
    """Gates that come while the one before is still being written are dropped and counted."""
    case = Case(f"moments_busy_{seed}", seed)
    info = radial_info(45, 8)
    for gate in range(8):
        case.moments_gate(gate, info, last=gate == 7, spacing={2: 1, 5: 4}.get(gate, MOMENTS_SPACING))
    # gates 3 and 6 come one and four cycles after the gate before
    case.moments_events = model.lose_gate(model.lose_gate(case.moments_events, 3), 6)
    case.counters[model.REG_MOM_LOST] = 2
    case.radial(46, 3)
    case.flush_moments()
    case.idle(400)
    case.read(model.REG_MOM_LOST)
    case.read(model.REG_MOM_FRAMES)
    return case


def case_time_series(seed):
    case = Case(f"time_series_{seed}", seed)
    case.pulse(1, 5, 0, 40)
    case.write(model.REG_TS_CONTROL, 1)
    case.write(model.REG_TS_FIRST_GATE, 10)
    case.write(model.REG_TS_GATE_COUNT, 200)
    case.pulse(2, 5, 1, 300)
    case.pulse(3, 5, 2, 300, missing=1)
    case.write(model.REG_TS_FIRST_GATE, 0)
    case.write(model.REG_TS_GATE_COUNT, 2048)
    case.pulse(4, 6, 3, 321)
    case.pulse(5, 6, 4, 160)
    case.write(model.REG_TS_GATE_COUNT, 1)
    case.pulse(6, 6, 5, 7)
    case.write(model.REG_TS_FIRST_GATE, 7)
    case.pulse(7, 6, 6, 7)
    case.write(model.REG_TS_FIRST_GATE, 100)
    case.write(model.REG_TS_GATE_COUNT, 0)
    case.pulse(8, 6, 7, 300)
    case.write(model.REG_TS_GATE_COUNT, 161)
    case.pulse(9, 6, 8, 400)
    case.read(model.REG_TS_FRAMES)
    case.read(model.REG_TS_DROPPED)
    for address in (0x00, 0x04, 0x08, 0x1C, 0xFC):
        case.read(address)
    return case


def case_ts_drops(seed):
    """No room: frames are dropped and counted. Ready low: the frame is discarded."""
    case = Case(f"ts_drops_{seed}", seed)
    case.write(model.REG_TS_CONTROL, 1)
    case.commands.append("F t 50")
    case.pulse(1, 1, 0, 200, expect=False)
    case.counters[model.REG_TS_DROPPED] += 2
    case.commands.append("F t 2048")
    case.pulse(2, 1, 1, 200)
    case.read(model.REG_TS_DROPPED)
    # ready drops for a few cycles while pulse 3 is streaming
    info = pulse_info(3, 1, 2, 0, 1, 200)
    fit = fit_word(3, 1, 2, 0)
    case.commands.append(f"P {info:017x}")
    case.idle(30)
    samples = []
    for gate in range(200):
        sample = int(case.rng.integers(0, 1 << 62))
        samples.append(sample)
        case.commands.append(f"G {tag_word(2, gate, gate == 0, gate == 199):05x} {sample:018x} {fit:013x}")
        if gate == 50:
            case.idle(GATE_SPACING - 8)
            case.commands.append("Y t 0")
            case.idle(4)
            case.commands.append("Y t 1")
            case.idle(4)
        else:
            case.idle(GATE_SPACING)
    frames = model.ts_frames(info, fit, samples, case.regs, RESTART)
    case.ts_expected += frames[1:]
    case.counters[model.REG_TS_FRAMES] += 1
    case.counters[model.REG_TS_DROPPED] += 1
    case.read(model.REG_TS_DROPPED)
    case.read(model.REG_TS_FRAMES)
    return case


def case_ts_room_exact(seed):
    """Room for exactly the words of a 160-gate frame, then for one word less."""
    case = Case(f"ts_room_exact_{seed}", seed)
    case.write(model.REG_TS_CONTROL, 1)
    # descriptor, five header words and 360 data words
    case.commands.append("F t 366")
    case.pulse(1, 2, 0, 200)
    case.commands.append("F t 365")
    case.pulse(2, 2, 1, 200, dropped=1)
    case.read(model.REG_TS_DROPPED)
    case.read(model.REG_TS_FRAMES)
    return case


def case_reset(seed):
    """Reset in mid-frame on both sides, then an access in the first cycle after."""
    case = Case(f"reset_{seed}", seed)
    case.write(model.REG_TS_CONTROL, 1)
    case.radial(60, 10)
    case.flush_moments()
    case.idle(300)
    info = radial_info(61, 100)
    for gate in range(30):
        case.commands.append(f"M {gate:x} 0 {gate:028x} {info:017x}")
        case.idle(10)
    info = pulse_info(9, 61, 0, 0, 0, 100)
    case.commands.append(f"P {info:017x}")
    case.idle(10)
    for gate in range(20):
        case.commands.append(f"G {tag_word(0, gate, gate == 0, 0):05x} {gate:018x} {0:013x}")
        case.idle(GATE_SPACING)
    case.commands.append("Q 2")
    case.counters = {k: 0 for k in case.counters}
    case.write(model.REG_TS_CONTROL, 1)
    case.read(model.REG_TS_CONTROL)
    case.read(model.REG_MOM_FRAMES)
    case.pulse(10, 62, 0, 50)
    case.radial(62, 3)
    case.flush_moments()
    case.idle(300)
    case.read(model.REG_MOM_FRAMES)
    case.read(model.REG_TS_FRAMES)
    return case


def case_keep_settings(seed):
    """Time-series settings survive rst in mid-pulse and return to reset only with cfg_rst."""
    case = Case(f"keep_settings_{seed}", seed)
    case.write(model.REG_TS_CONTROL, 1)
    case.write(model.REG_TS_FIRST_GATE, 5)
    case.write(model.REG_TS_GATE_COUNT, 170)
    case.pulse(1, 70, 0, 200)
    case.radial(70, 3)
    case.flush_moments()
    case.idle(300)

    # rst alone while a pulse and a moments frame are open
    info = radial_info(71, 100)
    for gate in range(20):
        case.commands.append(f"M {gate:x} 0 {gate:028x} {info:017x}")
        case.idle(10)
    info = pulse_info(2, 71, 1, 0, 0, 200)
    case.commands.append(f"P {info:017x}")
    case.idle(10)
    for gate in range(40):
        case.commands.append(f"G {tag_word(1, gate, gate == 0, 0):05x} {gate:018x} {0:013x}")
        case.idle(GATE_SPACING)
    case.commands.append("Q 3")
    case.counters = {k: 0 for k in case.counters}
    case.read(model.REG_TS_FIRST_GATE)
    case.read(model.REG_TS_CONTROL)
    case.read(model.REG_TS_GATE_COUNT)
    case.pulse(3, 72, 0, 200)
    case.radial(72, 2)
    case.flush_moments()
    case.idle(300)
    case.read(model.REG_TS_FRAMES)

    # with cfg_rst the settings return to reset and time series stop
    case.commands.append("C 3")
    case.regs = dict(model.REGISTER_RESET)
    case.counters = {k: 0 for k in case.counters}
    case.read(model.REG_TS_GATE_COUNT)
    case.read(model.REG_TS_CONTROL)
    case.pulse(4, 73, 0, 50)
    case.idle(300)
    case.read(model.REG_TS_FRAMES)
    return case


def case_stagger_moments(seed):
    """Class and T1 in the moments header of 2:3 and 3:4 radials."""
    case = Case(f"stagger_moments_{seed}", seed)
    case.radial(80, 70, ratio=1, t1=21844, missing=77)
    case.radial(81, 1, ratio=2, t1=24573)
    case.radial(82, 130, ratio=1, t1=1848, skip={64})
    case.radial(83, 65, ratio=2, t1=1848, invalid=1)
    case.radial(84, 3, ratio=2, t1=0x2A5A)
    case.flush_moments()
    case.idle(400)
    case.read(model.REG_MOM_FRAMES)
    return case


def case_stagger_invalid(seed):
    """Invalid-radial messages of staggered radials with reasons 2, 5 and 6."""
    case = Case(f"stagger_invalid_{seed}", seed)
    case.drop(90, 1840, ratio=1, t1=21844)
    case.cut(91, 600, 5, ratio=2, t1=24573)
    case.radial(92, 10, ratio=1, t1=1000)
    case.cut(93, 1840, 6, ratio=1, t1=0x4A5A)
    case.cut(94, 300, 6, ratio=0, t1=1844)
    case.cut(95, 64, 2, ratio=2, t1=2049)
    case.drop(96, 12, ratio=2, t1=3)
    case.cut(97, 20, 5)
    case.flush_moments()
    case.idle(400)
    case.read(model.REG_MOM_FRAMES)
    case.read(model.REG_MOM_LOST)
    return case


def case_stagger_lost(seed):
    """A 2:3 radial loses its only gate with both halves waiting: reason 2 with its setting."""
    case = Case(f"stagger_lost_{seed}", seed)
    case.commands.append("F m 5")
    case.radial(100, 1, ratio=1, t1=1848)
    case.radial(101, 1, ratio=2, t1=1848)
    case.radial(102, 1, ratio=1, t1=0x3FFE)
    case.counters[model.REG_MOM_LOST] = 1
    case.moments_events = model.lose_gate(case.moments_events, 0, radial=102)
    case.idle(100)
    case.read(model.REG_MOM_LOST)
    case.commands.append("F m 2048")
    case.idle(1000)
    case.flush_moments()
    case.read(model.REG_MOM_FRAMES)
    return case


def case_stagger_time_series(seed):
    """Class and the interval after each pulse in the time-series header."""
    case = Case(f"stagger_time_series_{seed}", seed)
    case.write(model.REG_TS_CONTROL, 1)
    for index in range(4):
        case.pulse(20 + index, 30, index, 170, missing=index // 2, ratio=1, t1=21844)
    for index in range(2):
        case.pulse(24 + index, 31, index, 40, missing=index, ratio=2, t1=24573)
    case.pulse(26, 32, 0, 9, ratio=1, t1=1846)
    case.pulse(27, 32, 1, 9, ratio=1, t1=1846, missing=1)
    case.pulse(28, 33, 127, 161, ratio=2, t1=2457)
    case.read(model.REG_TS_FRAMES)
    return case


def case_uniform_release(seed):
    """A uniform dwell whose context carries T1 and the interval: frames as in release 1.0."""
    case = Case(f"uniform_release_{seed}", seed)
    case.write(model.REG_TS_CONTROL, 1)
    case.pulse(40, 110, 0, 200, ratio=0, t1=1844)
    case.pulse(41, 110, 1, 200, ratio=0, t1=1844, missing=1)
    case.radial(110, 70, t1=1844, missing=3)
    case.drop(111, 1840, t1=0x7FFF)
    case.cut(112, 90, 2, t1=1844)
    case.flush_moments()
    case.idle(400)
    case.read(model.REG_MOM_FRAMES)
    case.read(model.REG_TS_FRAMES)

    # the release 1.0 frames of the same dwell, with no setting in the context
    release = Case("release", seed)
    release.write(model.REG_TS_CONTROL, 1)
    release.pulse(40, 110, 0, 200)
    release.pulse(41, 110, 1, 200, missing=1)
    release.radial(110, 70, missing=3)
    release.drop(111, 1840)
    release.cut(112, 90, 2)
    release.flush_moments()
    if (case.moments_expected, case.ts_expected) != (release.moments_expected, release.ts_expected):
        raise SystemExit("uniform_release: the model's frames differ from release 1.0's")
    return case


def load_cases():
    builders = {
        "moments_frames": case_moments_frames,
        "moments_gaps": case_moments_gaps,
        "drops": case_drops,
        "moments_fifo_reset": case_moments_reset_fifo,
        "moments_lost": case_moments_lost,
        "moments_busy": case_moments_busy,
        "time_series": case_time_series,
        "ts_drops": case_ts_drops,
        "ts_room_exact": case_ts_room_exact,
        "reset": case_reset,
        "keep_settings": case_keep_settings,
        "stagger_moments": case_stagger_moments,
        "stagger_invalid": case_stagger_invalid,
        "stagger_lost": case_stagger_lost,
        "stagger_time_series": case_stagger_time_series,
        "uniform_release": case_uniform_release,
    }
    cases = []
    with open(CASES) as listing:
        for line in listing:
            line = line.split("#")[0].split()
            if line:
                cases.append(builders[line[0]](int(line[1])))
    return cases


def frame_line(kind, frame):
    return kind + "".join(f" {word:09x}" for word in frame)


def compare(name, want, have):
    problems = []
    for index, (a, b) in enumerate(zip(want, have)):
        if a != b:
            problems.append(f"{name} {index}: expected {a[:120]} got {b[:120]}")
    if len(want) != len(have):
        problems.append(f"{name}: {len(have)} lines, expected {len(want)}")
    return problems


def run_case(binary, case):
    commands = os.path.join(BUILD, f"{case.name}.cmd")
    results = os.path.join(BUILD, f"{case.name}.out")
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
    problems = [x for x in lines if x.startswith(("SPACE", "OVERFLOW", "OVERRUN"))]
    discards = [x for x in lines if x.startswith("DISCARD MF")]
    cut = [x for x in discards if int(x.split()[2]) > 0]
    if len(discards) != case.moments_discards or len(cut) != case.moments_discards:
        problems.append(f"{len(discards)} moments frames discarded, {len(cut)} of them after a word, "
                        f"expected {case.moments_discards}")
    problems += compare("moments", [frame_line("MF", f) for f in case.moments_expected],
                        [x for x in lines if x.startswith("MF")])
    problems += compare("time series", [frame_line("TF", f) for f in case.ts_expected],
                        [x for x in lines if x.startswith("TF")])
    problems += compare("registers", case.reads, [x for x in lines if x.startswith("R ")])
    return problems


def main():
    global BUILD
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default=BUILD, help="output folder")
    BUILD = parser.parse_args().build
    try:
        binary = build()
    except subprocess.CalledProcessError:
        print("FAIL framer testbench does not build")
        print("0 passed, 1 failed")
        return 1
    passed = failed = 0
    for case in load_cases():
        problems = run_case(binary, case)
        if problems:
            failed += 1
            print(f"FAIL {case.name}")
            for problem in problems[:6]:
                print("    " + problem)
        else:
            passed += 1
            print(f"PASS {case.name} ({len(case.moments_expected)} moments, {len(case.ts_expected)} time-series frames)")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
