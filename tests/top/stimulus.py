#!/usr/bin/env python3
"""ADC codes for the top-level testbench from a scenario file."""

import argparse
import json
import math
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import basis_gen, timing  # noqa: E402

GRID = 160
CODE_MAX = (1 << 13) - 1
NOISE_WORDS = 1 << 20
IF_CYCLES = 0.3125          # 30 MHz at 96 MS/s, the reset NCO word

# register addresses
ENCODER, TIMER, BURST, CLUTTER, MOMENTS, FRAMER = 0x0400, 0x1000, 0x1200, 0x1400, 0x1500, 0x1600
SWEEP_CRC = 0x44

DEFAULTS = {
    "seed": 1,
    "gates": 32,
    "prt": 40,
    "blank": 4,
    "burst_start": 8,
    "burst_length": 32,
    "dwells": 3,
    "pulses_stored": 400,
    "noise_rms": 6.0,
    "burst_amplitude": 3000.0,
    "burst_jitter_deg": 2.0,
    "weather_amplitude": 120.0,
    "weather_velocity": 5.0,
    "weather_width": 2.0,
    "clutter_amplitude": 1500.0,
    "clutter_gates": "4-9",
    "zdr_db": 1.0,
    "phidp_deg": 30.0,
    "encoder_start": 0x1234,
    "encoder_rate": 18.0,
    "map_clean": "",
    "ts_first_gate": 0,
    "ts_gate_count": 2048,
    "noise_h": 0,
    "noise_v": 0,
    "burst_threshold": 64,
    "ratio": 0,
    "t1": 0,
    "echo_t1": 0,
    "load": "",
    "censor_gates": "",
    "staggered_order_min": 0,
    "zdr_cal": 0,
}

# scenario keys that may repeat, in file order
LISTS = ("step",)


def read_scenario(path):
    scenario = dict(DEFAULTS)
    scenario.update({key: [] for key in LISTS})
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        key, value = (part.strip() for part in line.split("=", 1))
        if key in LISTS:
            scenario[key].append(value)
            continue
        if key not in DEFAULTS and key != "case":
            raise ValueError(f"{path}: unknown key {key}")
        default = DEFAULTS.get(key, "")
        scenario[key] = type(default)(value) if not isinstance(default, str) else value
    return scenario


def gate_range(text):
    gates = set()
    for part in filter(None, text.split(",")):
        low, _, high = part.partition("-")
        gates.update(range(int(low), int(high or low) + 1))
    return sorted(gates)


def clean_bins(text):
    """Bypass-map bins as (row, gate) from 'row:gates;row:gates'."""
    bins = []
    for part in filter(None, text.split(";")):
        row, gates = part.split(":")
        bins += [(int(row), gate) for gate in gate_range(gates)]
    return bins


def map_writes(bins):
    """MAP_DATA and MAP_WRITE pairs that set the given bins clean."""
    words = {}
    for row, gate in bins:
        address = 52 * row + gate // 36
        words[address] = words.get(address, 0) | 1 << (gate % 36)
    writes = []
    for address, word in sorted(words.items()):
        writes.append((CLUTTER + 0x20, word & 0xFFFFFFFF))
        writes.append((CLUTTER + 0x24, (address << 16) | (word >> 32)))
    return writes


def vector_of(offset, data):
    """Basis vector that a table write sets, or None for any other write."""
    if offset != basis_gen.REG_BASIS_WRITE:
        return None
    return (data >> 18) // basis_gen.PULSES


def table_load(ratio, parts="all", checked=False, without=None):
    """TABLE_LOAD open, the class's tables and the close, as the host writes them.

    parts "basis_noise" leaves out the threshold writes, and "thresholds"
    keeps only them and the close. A checked load writes the image's CRC
    before the close, and without leaves out the writes of that basis vector.
    """
    writes = []
    for offset, data in basis_gen.load_writes(ratio, checked=checked):
        if parts == "basis_noise" and offset == basis_gen.REG_THRESHOLD:
            continue
        closing = offset == basis_gen.REG_TABLE_LOAD and not data & 1
        if parts == "thresholds" and offset != basis_gen.REG_THRESHOLD and not closing:
            continue
        if without is not None and vector_of(offset, data) == without:
            continue
        writes.append((CLUTTER + offset, data))
    return writes


def basis_vector(ratio, vector):
    """The BASIS_WRITE writes of one vector of a class."""
    return [(CLUTTER + offset, data) for offset, data in basis_gen.load_writes(ratio)
            if vector_of(offset, data) == vector]


def image_crc(ratio, without=None):
    """CRC of a class image, with one basis vector left as the uniform tables hold it."""
    basis = basis_gen.class_tables(ratio)[0].copy()
    if without is not None:
        basis[without] = basis_gen.class_tables(basis_gen.UNIFORM)[0][without]
    return basis_gen.image_crc(ratio, basis=basis)


def stagger(ratio, t1):
    return [(TIMER + timing.PRT_STAGGER, ratio << 16 | t1), (TIMER + timing.PRT_COMMIT, 1)]


def configuration(scenario):
    """Register writes that bring the radar up, in order; the timer enable is last."""
    s = scenario
    writes = [
        (ENCODER, 3),
        (TIMER + timing.PRT_ADDR, 0),
        (TIMER + timing.PRT_DATA, s["prt"]),
        (TIMER + timing.PRT_DATA, s["prt"]),
        (TIMER + timing.BLANK, s["blank"]),
        (TIMER + timing.GATES, s["gates"]),
        (TIMER + timing.BURST_START, s["burst_start"]),
        (TIMER + timing.BURST_LENGTH, s["burst_length"]),
        (TIMER + timing.TRIG_WIDTH, 96),
        (TIMER + timing.BLANK_WIDTH, 160 * s["blank"]),
        (BURST + 0x00, s["burst_threshold"]),
        (MOMENTS + 0x04, s["noise_h"]),
        (MOMENTS + 0x08, s["noise_v"]),
        (FRAMER + 0x04, s["ts_first_gate"]),
        (FRAMER + 0x08, s["ts_gate_count"]),
        (FRAMER + 0x00, 1),
    ]
    if s["zdr_cal"]:
        writes.append((MOMENTS + 0x10, s["zdr_cal"]))
    writes += map_writes(clean_bins(s["map_clean"]))
    if s["ratio"]:
        writes += stagger(s["ratio"], s["t1"] or s["prt"])
    if s["load"]:
        ratio, _, parts = s["load"].partition(" ")
        writes += table_load(int(ratio), parts or "all")
    return writes


def vector_left_out(step, arguments):
    """VECTOR of a step written CLASS [without VECTOR]."""
    if len(arguments) == 1:
        return None
    if len(arguments) == 3 and arguments[1] == "without":
        return int(arguments[2])
    raise ValueError(f"step {step!r}: expected CLASS or CLASS without VECTOR")


def steps(scenario):
    """The script of a scripted case, one testbench command a line.

    A load or stagger step is written out as its register writes, and a
    sweep_crc step as the expect of the CRC that the check must compute.
    """
    lines = []
    for step in scenario["step"]:
        command, *arguments = step.split()
        if command == "load":
            lines += [f"write {a:04x} {d:08x}" for a, d in table_load(int(arguments[0]), *arguments[1:])]
        elif command == "load_checked":
            part = table_load(int(arguments[0]), checked=True, without=vector_left_out(step, arguments))
            lines += [f"write {a:04x} {d:08x}" for a, d in part]
        elif command == "basis_vector":
            lines += [f"write {a:04x} {d:08x}" for a, d in basis_vector(int(arguments[0]), int(arguments[1]))]
        elif command == "sweep_crc":
            crc = image_crc(int(arguments[0]), vector_left_out(step, arguments))
            lines.append(f"expect {CLUTTER + SWEEP_CRC:04x} {crc:08x} ffffffff")
        elif command == "load_part":
            # writes first to first + count - 1 of a load, count -1 for the rest
            first, count = int(arguments[1]), int(arguments[2])
            part = table_load(int(arguments[0]))[first:None if count < 0 else first + count]
            lines += [f"write {a:04x} {d:08x}" for a, d in part]
        elif command == "stagger":
            lines += [f"write {a:04x} {d:08x}" for a, d in stagger(int(arguments[0]), int(arguments[1]))]
        elif command == "write":
            lines.append(f"write {int(arguments[0], 16):04x} {int(arguments[1], 16):08x}")
        else:
            lines.append(step)
    return lines


def echo_series(rng, pulses, amplitude, velocity, width, prt_s, wavelength=0.107, ratio=0):
    """Complex Gaussian echo series with a Gaussian spectrum, one row per gate.

    Returns the shaping matrix, the phase of every pulse of a dwell and the
    amplitude. The pulse times are those of the ratio class in units of T1.
    """
    if amplitude == 0:
        return None
    times = basis_gen.pulse_times(pulses, ratio=ratio)
    lag = times[:, None] - times[None, :]
    sigma = 4 * math.pi * width * prt_s / wavelength
    covariance = np.exp(-0.5 * (sigma * lag) ** 2) + 1e-9 * np.eye(pulses)
    shaping = np.linalg.cholesky(covariance)
    return shaping, 4 * math.pi * velocity * prt_s / wavelength * times, amplitude


def make(scenario):
    s = scenario
    rng = np.random.default_rng(s["seed"])
    pulses = s["pulses_stored"]
    # Echoes can be made for a longer T1 than the timer runs, so that the
    # phase step of each pulse is that of a full-size PRT.
    prt_s = (s["echo_t1"] or s["t1"] or s["prt"]) * GRID / 96e6

    # noise on every sample of every channel
    noise = np.round(rng.normal(0.0, s["noise_rms"], (3, NOISE_WORDS))).astype(np.int64)

    # H and V gate amplitudes per pulse: weather everywhere, clutter on some gates
    gates = s["gates"]
    echo = np.zeros((pulses, gates), dtype=complex)
    if s["weather_amplitude"] > 0:
        shaping, phase, amplitude = echo_series(rng, 128, s["weather_amplitude"], s["weather_velocity"],
                                                s["weather_width"], prt_s, ratio=s["ratio"])
        for block in range(0, pulses, 128):
            white = (rng.standard_normal((gates, 128)) + 1j * rng.standard_normal((gates, 128))) / math.sqrt(2)
            series = amplitude * (white @ shaping.T) * np.exp(1j * phase)
            count = min(128, pulses - block)
            echo[block:block + count] += series[:, :count].T
    clutter_gates = [g for g in gate_range(s["clutter_gates"]) if g < gates]
    if s["clutter_amplitude"] > 0 and clutter_gates:
        shaping, _, amplitude = echo_series(rng, 128, s["clutter_amplitude"], 0.0, 0.25, prt_s, ratio=s["ratio"])
        for block in range(0, pulses, 128):
            white = (rng.standard_normal((len(clutter_gates), 128))
                     + 1j * rng.standard_normal((len(clutter_gates), 128))) / math.sqrt(2)
            series = amplitude * (white @ shaping.T)
            count = min(128, pulses - block)
            echo[block:block + count, clutter_gates] += series[:, :count].T

    # The transmitter phase of each pulse rides on the burst and on every echo.
    tx_phase = np.deg2rad(rng.normal(0.0, s["burst_jitter_deg"], pulses))
    tx = np.exp(1j * tx_phase)

    # H and V waveforms from the trigger: gate g occupies samples
    # (blank + g) * 160 to (blank + g + 1) * 160
    length_hv = (s["blank"] + gates + 2) * GRID
    n = np.arange(length_hv)
    carrier = np.exp(2j * math.pi * IF_CYCLES * n)
    gate_of = n // GRID - s["blank"]
    inside = (gate_of >= 0) & (gate_of < gates)
    v_scale = 10 ** (-s["zdr_db"] / 20) * np.exp(1j * np.deg2rad(s["phidp_deg"]))
    wave_h = np.zeros((pulses, length_hv), dtype=np.int64)
    wave_v = np.zeros((pulses, length_hv), dtype=np.int64)
    for p in range(pulses):
        baseband = np.zeros(length_hv, dtype=complex)
        baseband[inside] = echo[p, gate_of[inside]] * tx[p]
        wave_h[p] = np.round((baseband * carrier).real)
        wave_v[p] = np.round((baseband * v_scale * carrier).real)

    # B: the klystron burst, a little longer than the fit window
    start_b = 8 * max(s["burst_start"] - 4, 0)
    length_b = 8 * (s["burst_length"] + 8)
    nb = np.arange(length_b) + start_b
    wave_b = np.round((s["burst_amplitude"] * tx[:, None]
                       * np.exp(2j * math.pi * IF_CYCLES * nb)[None, :]).real).astype(np.int64)

    return {
        "noise": noise,
        "wave_h": wave_h, "wave_v": wave_v, "wave_b": wave_b,
        "start_hv": 0, "start_b": start_b,
        "tx_phase": tx_phase, "echo": echo,
    }


def write_hex(path, values):
    with open(path, "w") as out:
        out.write("\n".join(f"{int(v) & 0x3FFF:04x}" for v in np.asarray(values).reshape(-1)))
        out.write("\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("scenario")
    parser.add_argument("out")
    args = parser.parse_args()

    scenario = read_scenario(args.scenario)
    os.makedirs(args.out, exist_ok=True)
    stimulus = make(scenario)
    np.savez(os.path.join(args.out, "stimulus.npz"), **{k: v for k, v in stimulus.items()})
    with open(os.path.join(args.out, "scenario.json"), "w") as out:
        json.dump(scenario, out, indent=1)

    for channel in "hvb":
        write_hex(os.path.join(args.out, f"noise_{channel}.hex"), stimulus["noise"]["hvb".index(channel)])
        write_hex(os.path.join(args.out, f"wave_{channel}.hex"), stimulus[f"wave_{channel}"])

    # plain numbers and register writes for the testbench
    with open(os.path.join(args.out, "tb.txt"), "w") as out:
        s = scenario
        values = {
            "noise_words": NOISE_WORDS,
            "pulses_stored": s["pulses_stored"],
            "length_hv": stimulus["wave_h"].shape[1],
            "length_b": stimulus["wave_b"].shape[1],
            "start_b": stimulus["start_b"],
            "gates": s["gates"],
            "prt": s["prt"],
            "dwells": s["dwells"],
            "encoder_start": s["encoder_start"],
            "encoder_millidegrees": round(1000 * s["encoder_rate"]),
        }
        for key, value in values.items():
            out.write(f"{key} {value}\n")
        for address, data in configuration(scenario):
            out.write(f"write {address:04x} {data:08x}\n")
        for gate in gate_range(s["censor_gates"]):
            out.write(f"censor_gate {gate}\n")
        if s["staggered_order_min"]:
            out.write(f"staggered_order_min {s['staggered_order_min']}\n")
        for line in steps(scenario):
            out.write(f"step {line}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
