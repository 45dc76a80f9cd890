"""Bit-exact chain from ADC codes to moments and time-series frames.

The unit models run in the order of the signal path. The testbench record
supplies what only the run fixes: where each ADC sample entered proc_clk
after every release of proc_rst, every pulse_info, and the sample at which
each pulse's waveform started on each channel.
"""

import argparse
import json
import sys

import numpy as np

from model import burst, clutter, corner, ddc, eth, framer, moments

GRID = 160
PULSES = 128
CODE_MIN, CODE_MAX = -(1 << 13), (1 << 13) - 1
IQ_MASK = (1 << 18) - 1
CHANNELS = "hvb"

# board addresses that the MAC uses after reset
ETH_CONFIG = {
    "our_mac": 0x025253500001,
    "our_ip": 0xC0A8010A,
    "host_mac": 0xFFFFFFFFFFFF,
    "host_ip": 0xC0A80101,
    "host_port": 5002,
}


def read_record(path):
    """Epochs, each with channel offsets, pulses and driver triggers."""
    epochs = []
    triggers = {channel: [] for channel in CHANNELS}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind, values = fields[0], [int(v, 0) for v in fields[1:]]
        if kind == "epoch":
            epochs.append({"offset": {}, "valid": {}, "gaps": [], "pulses": [], "end": None, "cut": False})
        elif kind == "offset":
            channel = CHANNELS[values[0]]
            epochs[-1]["valid"][channel] = values[1]
            epochs[-1]["offset"][channel] = values[2]
        elif kind == "pulse":
            # the setting fields are optional, a record without them is uniform
            keys = ("cycle", "pulse", "radial", "index", "azimuth", "prt_sel", "gates", "ratio", "t1", "interval")
            pulse = dict(ratio=0, t1=0, interval=0)
            pulse.update(zip(keys, values))
            epochs[-1]["pulses"].append(pulse)
        elif kind == "gap":
            epochs[-1]["gaps"].append((CHANNELS[values[0]], values[1], values[2]))
        elif kind == "end":
            epochs[-1]["end"] = values[0]
            epochs[-1]["cut"] = bool(values[1])
        elif kind == "trigger":
            triggers[CHANNELS[values[0]]].append((values[1], values[2]))
    return epochs, triggers


def codes(stimulus, channel, k, triggers):
    """ADC codes launched at samples k of one channel, as the driver makes them."""
    noise = stimulus["noise"][CHANNELS.index(channel)]
    value = noise[k % len(noise)].astype(np.int64)
    wave = stimulus["wave_" + channel]
    start = int(stimulus["start_b"] if channel == "b" else stimulus["start_hv"])
    if triggers:
        starts = np.array([t[0] for t in triggers], dtype=np.int64)
        numbers = np.array([t[1] for t in triggers], dtype=np.int64)
        last = np.searchsorted(starts, k, side="right") - 1
        have = last >= 0
        offset = k - starts[np.maximum(last, 0)] - start
        inside = have & (offset >= 0) & (offset < wave.shape[1])
        rows = numbers[np.maximum(last, 0)] % wave.shape[0]
        value[inside] += wave[rows[inside], offset[inside]]
    return np.clip(value, CODE_MIN, CODE_MAX)


def pack_pulse(p):
    return ((p.get("ratio", 0) << 99) | (p.get("t1", 0) << 83) | (p.get("interval", 0) << 67)
            | (p["pulse"] << 51) | (p["radial"] << 35) | (p["index"] << 28)
            | (p["azimuth"] << 12) | (p["prt_sel"] << 11) | p["gates"])


def pack_fit(pulse, phase, amplitude, missing):
    return (pulse << 33) | (phase << 17) | (amplitude << 1) | missing


def pack_radial(info):
    return ((info.get("ratio", 0) << 88) | (info.get("t1", 0) << 72) | (info.get("reason", 0) << 68)
            | (info["radial"] << 52) | (info["azimuth_first"] << 36) | (info["azimuth_last"] << 20)
            | (info["gates"] << 9) | (info["missing_fits"] << 1) | info["invalid"])


def pack_gate(h, v):
    return (((int(h[0]) & IQ_MASK) << 54) | ((int(h[1]) & IQ_MASK) << 36)
            | ((int(v[0]) & IQ_MASK) << 18) | (int(v[1]) & IQ_MASK))


def epoch_gates(stimulus, scenario, epoch, triggers):
    """Burst fits and derotated gates of every pulse of one epoch."""
    pulses = epoch["pulses"]
    if not pulses:
        return []
    blank, gates = scenario["blank"], scenario["gates"]
    burst_start, burst_length = scenario["burst_start"], scenario["burst_length"]
    last_cycle = max(p["cycle"] for p in pulses) + (blank + gates + 2) * GRID + ddc.HV_LATENCY
    if epoch["end"] is not None:
        last_cycle = min(last_cycle, epoch["end"])
    cycles = np.arange(last_cycle + 1, dtype=np.int64)

    streams = {}
    for channel in CHANNELS:
        valid = cycles >= epoch["valid"][channel]
        for gap_channel, first, last in epoch["gaps"]:
            if gap_channel == channel:
                valid &= (cycles < first) | (cycles > last)
        values = codes(stimulus, channel, cycles + epoch["offset"][channel], triggers[channel])
        if channel == "b":
            streams[channel] = ddc.ddc_b(values, valid=valid)
        else:
            streams[channel] = ddc.ddc_hv(values, valid=valid)

    b_strobe, b_i, b_q = streams["b"]
    b_at = {int(c) - ddc.B_LATENCY: n for n, c in enumerate(b_strobe)}
    h_strobe, h_i, h_q = streams["h"]
    _, v_i, v_q = streams["v"]
    hv_at = {int(c) - ddc.HV_LATENCY: n for n, c in enumerate(h_strobe)}

    result = []
    for p in pulses:
        window = [b_at.get(p["cycle"] + 8 * (burst_start + j)) for j in range(burst_length)]
        rows = [hv_at.get(p["cycle"] + (blank + g) * GRID) for g in range(p["gates"])]
        if any(w is None for w in window) or any(r is None for r in rows):
            result.append(None)
            continue
        fit = burst.fit_windows(b_i[window], b_q[window], scenario["burst_threshold"])
        phase, amplitude, missing = int(fit["phase"][0]), int(fit["amplitude"][0]), int(fit["missing"][0])
        cosine, sine = burst.sine_cosine(np.array([phase]), np.array([missing]))
        hi, hq = burst.derotate(h_i[rows], h_q[rows], cosine, sine)
        vi, vq = burst.derotate(v_i[rows], v_q[rows], cosine, sine)
        result.append({
            "info": p,
            "fit": (phase, amplitude & 0xFFFF, missing),
            "h": np.stack([hi, hq], axis=1),
            "v": np.stack([vi, vq], axis=1),
        })
    return result


def dwells_of(pulses):
    """Complete dwells (index 0 to 127 of one radial, in a row)."""
    found = []
    run = []
    for p in pulses:
        if p is None:
            run = []
            continue
        if p["info"]["index"] == 0:
            run = [p]
        elif run and p["info"]["index"] == run[-1]["info"]["index"] + 1 \
                and p["info"]["radial"] == run[0]["info"]["radial"]:
            run.append(p)
        else:
            run = []
        if len(run) == PULSES:
            found.append(run)
            run = []
    return found


def clutter_tables(writes):
    tables = clutter.default_tables()
    for address, data in writes:
        if 0x1400 <= address < 0x1500:
            clutter.register_write(tables, address - 0x1400, data)
    return tables


def moment_registers(writes):
    regs = moments.registers_reset()
    for address, data in writes:
        if 0x1500 <= address < 0x1600 and address - 0x1500 in moments.REGISTER_WIDTH:
            offset = address - 0x1500
            regs[offset] = data & ((1 << moments.REGISTER_WIDTH[offset]) - 1)
    return regs


def framer_registers(writes):
    regs = dict(framer.REGISTER_RESET)
    for address, data in writes:
        if 0x1600 <= address < 0x1700 and address - 0x1600 in framer.REGISTER_WIDTH:
            offset = address - 0x1600
            regs[offset] = data & ((1 << framer.REGISTER_WIDTH[offset]) - 1)
    return regs


def dwell_moments(dwell, tables, regs):
    """Moments events of one dwell, gate by gate."""
    gates = dwell[0]["info"]["gates"]
    info = corner.radial_info([p["info"]["radial"] for p in dwell], [p["info"]["azimuth"] for p in dwell],
                              [p["info"]["gates"] for p in dwell], [p["fit"][2] for p in dwell],
                              [p["info"].get("ratio", 0) for p in dwell], [p["info"].get("t1", 0) for p in dwell])
    h = np.stack([p["h"] for p in dwell], axis=1)
    v = np.stack([p["v"] for p in dwell], axis=1)
    filtered = clutter.filter_dwell(h, v, info, tables)
    radial = pack_radial(info)
    events = []
    for gate in range(gates):
        fh = np.stack([filtered["h"][gate].real, filtered["h"][gate].imag], axis=1).astype(np.int64)
        fv = np.stack([filtered["v"][gate].real, filtered["v"][gate].imag], axis=1).astype(np.int64)
        noise = filtered["noise"][gate]
        side = {"gate": gate, "order": int(filtered["order"][gate]), "bypass": int(filtered["bypass"][gate]),
                "noise0": int(noise[0]) & IQ_MASK, "noise1": int(noise[1]) & IQ_MASK,
                "noise2": int(noise[2]) & IQ_MASK}
        codes_out = moments.pack(moments.gate(fh, fv, side, regs))
        events.append(("gate", gate, codes_out, radial, int(gate == gates - 1)))
    return info, events, filtered


def expected(stimulus, scenario, record, writes):
    """Expected moments and time-series frames, with what the testbench needs to judge them."""
    epochs, triggers = record
    tables = clutter_tables(writes)
    moment_regs = moment_registers(writes)
    frame_regs = framer_registers(writes)
    moments_frames, ts_frames, radials, details = [], [], [], []
    tail = (scenario["blank"] + scenario["gates"] + 4) * GRID + ddc.HV_LATENCY + 4000
    for number, epoch in enumerate(epochs, start=1):
        # every release of proc_rst after the first one raises the restart number
        restart = (number - 1) & 0xFF
        pulses = epoch_gates(stimulus, scenario, epoch, triggers)
        for p in pulses:
            if p is None:
                continue
            info = p["info"]
            # a pulse close to a cut or to the end of the run may not have been framed
            optional = int(epoch["end"] is not None and info["cycle"] + tail > epoch["end"])
            fit = pack_fit(info["pulse"], *p["fit"])
            samples = [pack_gate(p["h"][g], p["v"][g]) for g in range(info["gates"])]
            for index, words in enumerate(framer.ts_frames(pack_pulse(info), fit, samples, frame_regs, restart)):
                ts_frames.append(((number, info["radial"], info["pulse"], index, optional), words))
        for dwell in dwells_of(pulses):
            info, events, filtered = dwell_moments(dwell, tables, moment_regs)
            frames, open_frame = framer.moments_stream(events, restart)
            assert open_frame is None
            radials.append(info)
            details.append({"epoch": number, "radial": info["radial"], "order": filtered["order"].tolist(),
                            "bypass": filtered["bypass"].tolist()})
            moments_frames += [(number, info["radial"], index, len(frames), words)
                               for index, words in enumerate(frames)]
    return moments_frames, ts_frames, radials, details


def frame_hex(words):
    return "".join(f"{int(b):02x}" for b in eth.data_frame(ETH_CONFIG, words))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--stimulus", required=True, help="folder written by tests/top/stimulus.py")
    parser.add_argument("--record", required=True, help="record written by the testbench")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    stimulus = dict(np.load(f"{args.stimulus}/stimulus.npz"))
    scenario = json.load(open(f"{args.stimulus}/scenario.json"))
    writes = []
    for line in open(f"{args.stimulus}/tb.txt"):
        fields = line.split()
        if fields and fields[0] == "write":
            writes.append((int(fields[1], 16), int(fields[2], 16)))
    record = read_record(args.record)
    moments_frames, ts_frames, radials, details = expected(stimulus, scenario, record, writes)

    # one frame a line, the whole frame without FCS in hex
    #   M epoch radial frame_index frame_count bytes
    #   T epoch radial pulse frame_index optional bytes
    with open(args.out, "w") as out:
        for epoch, radial, index, count, words in moments_frames:
            out.write(f"M {epoch} {radial} {index} {count} {frame_hex(words)}\n")
        for (epoch, radial, pulse, index, optional), words in ts_frames:
            out.write(f"T {epoch} {radial} {pulse} {index} {optional} {frame_hex(words)}\n")
    with open(args.out + ".json", "w") as out:
        json.dump(details, out)
    print(f"chain: {len(moments_frames)} moments frames of {len(radials)} radials, "
          f"{len(ts_frames)} time-series frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
