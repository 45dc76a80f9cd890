"""Bit-exact chain from ADC codes to moments and time-series frames.

The unit models run in the order of the signal path. The testbench record
supplies what only the run fixes: where each ADC sample entered proc_clk
after every release of proc_rst, every pulse_info, the sample at which each
pulse's waveform started on each channel, and at the clutter filter the
cycle of every register write, of each gate's first beat in and beat 127
out, of every dwell that the corner turn dropped and of every edge of
tables_loading, and at the framer the cycle of every moments gate and each
stretch in which its queue was held.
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
            epochs.append({"offset": {}, "valid": {}, "gaps": [], "pulses": [], "end": None, "cut": False,
                           "writes": [], "first_beats": {}, "last_beats": {}, "dwell_drops": {},
                           "framer_gates": {}, "holds": [], "loading": []})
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
        elif kind == "cfg":
            epochs[-1]["writes"].append(tuple(values))
        elif kind == "gate":
            epochs[-1]["first_beats"][(values[1], values[2])] = values[0]
        elif kind == "beat":
            epochs[-1]["last_beats"][(values[1], values[2])] = values[0]
        elif kind == "dwell_drop":
            epochs[-1]["dwell_drops"][values[1]] = values[2]
        elif kind == "framer_gate":
            epochs[-1]["framer_gates"][(values[1], values[2])] = values[0]
        elif kind == "hold":
            epochs[-1]["holds"].append((values[0], values[1]))
        elif kind == "loading":
            epochs[-1]["loading"].append((values[0], values[1]))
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


def dwell_info(dwell):
    return corner.radial_info([p["info"]["radial"] for p in dwell], [p["info"]["azimuth"] for p in dwell],
                              [p["info"]["gates"] for p in dwell], [p["fit"][2] for p in dwell],
                              [p["info"].get("ratio", 0) for p in dwell], [p["info"].get("t1", 0) for p in dwell])


# Cycles that a time-series frame may wait in its queue behind others
HOLD_QUEUED = 20000

# Beats that leave the filter in the two cycles after the cycle of an opening
# TABLE_LOAD write still go out, so a gate whose beat 127 leaves then is kept.
OPEN_KEEPS = 2


# An armed close's check starts at most SWEEP_WAIT_MAX cycles after the
# close's write and ends at most SWEEP_CYCLES_MAX cycles after it starts.
SWEEP_WAIT_MAX = 10_500
SWEEP_CYCLES_MAX = 156_400


def check_ends(epoch):
    """Cycles at which the check that a close may have started gives its outcome.

    A close that the filter takes shows in the record as the fall of
    tables_loading, and its outcome lands at the end of the cycle before.
    The outcome of a close with no fall within the bound lands at the end of
    the sweep that starts in the cycle after the write, unless the epoch
    ends first, which cuts the check. An end with no check running changes
    nothing in the model.
    """
    falls = sorted(cycle for cycle, level in epoch["loading"] if not level)
    ends = []
    for cycle, offset, data in epoch["writes"]:
        if offset != clutter.REG_TABLE_LOAD or data & 1:
            continue
        taken = [fall for fall in falls if cycle < fall <= cycle + 1 + SWEEP_WAIT_MAX + SWEEP_CYCLES_MAX]
        end = taken[0] - 1 if taken else cycle + 1 + SWEEP_CYCLES_MAX
        if epoch["end"] is None or end <= epoch["end"]:
            ends.append(end)
    return ends


def filter_order(epoch, dwells):
    """Gates of the drained dwells in the order they met the filter, with the writes between them.

    Returns ("write", offset, data), ("check_end",) and ("gate", dwell, gate,
    opened_during) steps. A gate with no first beat in the record never
    reached the filter in this epoch (the run ended or a reset cut it), and
    follows the rest with the tables as they were left.
    """
    timed = []
    untimed = []
    for number, dwell in enumerate(dwells):
        radial = dwell[0]["info"]["radial"]
        for gate in range(dwell[0]["info"]["gates"]):
            first = epoch["first_beats"].get((radial, gate))
            if first is None:
                untimed.append((number, gate))
            else:
                timed.append((first, number, gate))
    timed.sort()
    opens = sorted(cycle for cycle, offset, data in epoch["writes"]
                   if offset == clutter.REG_TABLE_LOAD and data & 1)

    steps = []
    writes = sorted([(cycle, 0, ("write", offset, data)) for cycle, offset, data in epoch["writes"]]
                    + [(cycle, 1, ("check_end",)) for cycle in check_ends(epoch)])
    next_write = 0
    for position, (first, number, gate) in enumerate(timed):
        # a write lands at the end of its cycle, after a first beat in the same cycle
        while next_write < len(writes) and writes[next_write][0] < first:
            steps.append(writes[next_write][2])
            next_write += 1
        radial = dwells[number][0]["info"]["radial"]
        last = epoch["last_beats"].get((radial, gate))
        following = timed[position + 1][0] if position + 1 < len(timed) else None
        opened = any(first <= cycle and (cycle + OPEN_KEEPS < last if last is not None
                                         else following is None or cycle < following)
                     for cycle in opens)
        steps.append(("gate", number, gate, opened))
    steps += [write[2] for write in writes[next_write:]]
    steps += [("gate", number, gate, False) for number, gate in untimed]
    return steps


def held_queue(events, epoch):
    """Framer events with the gates lost while the moments queue was held in reset.

    A closed half leaves once the queue has stayed ready for the whole of its
    write, and a write that a hold cuts starts again after it. A gate that
    would open a frame while its half still waits is lost (framer.lose_gate).
    Gates come hundreds of cycles apart, so the few cycles by which this
    misses the framer's own timing never move a gate across a release.
    """
    holds = sorted(epoch["holds"])
    arrivals = epoch["framer_gates"]

    def sent(closed, words):
        start = closed
        for first, last in holds:
            if first <= start + words and last >= start:
                start = last + 1
        return start + words

    free_at = [0, 0]
    number = [None, None]
    fill, open_key, count, emitter = 0, None, 0, 0
    kept = []

    def close():
        nonlocal fill, open_key, emitter
        emitter = sent(max(cycle, emitter), 6 + 4 * count + 4)
        free_at[fill] = emitter
        fill, open_key = 1 - fill, None

    for event in events:
        if event[0] != "gate":
            kept.append(event)
            continue
        _, gate, _, radial, last = event
        radial_number = framer.radial_fields(radial)["radial"]
        cycle = arrivals.get((radial_number, gate))
        if cycle is None:
            kept.append(event)
            continue
        key = (radial_number, gate // framer.MOMENTS_GATES_PER_FRAME)
        if open_key is not None and open_key != key:
            close()
        if open_key is None:
            if free_at[fill] > cycle:
                if last and number[1 - fill] == radial_number:
                    # the newer waiting half of the same radial takes the last bit
                    for position in range(len(kept) - 1, -1, -1):
                        if kept[position][0] == "gate" and framer.radial_fields(kept[position][3])["radial"] \
                                == radial_number:
                            kept[position] = kept[position][:4] + (1,)
                            break
                elif last:
                    kept.append(("drop", radial, framer.REASON_OVERRUN))
                continue
            open_key, count, number[fill] = key, 0, radial_number
        kept.append(event)
        count += 1
        if last or gate % framer.MOMENTS_GATES_PER_FRAME == framer.MOMENTS_GATES_PER_FRAME - 1:
            close()
    return kept


def cut_drops(epoch, pulses, dwells):
    """Pulse 0 of each dwell that the corner turn dropped and the epoch ended before its last pulse.

    The corner turn drops a dwell at its first pulse and sends the drop from
    pulse 0 alone, so the message goes out although the dwell never ends.
    """
    complete = {dwell[0]["info"]["radial"] for dwell in dwells}
    return [p for p in pulses if p is not None and p["info"]["index"] == 0
            and p["info"]["radial"] in epoch["dwell_drops"] and p["info"]["radial"] not in complete]


def epoch_moments(epoch, dwells, tables, regs, restart, cut_starts=()):
    """Moments and invalid-radial frames of one epoch's dwells, as the units send them.

    tables carries the clutter filter's state from epoch to epoch, and
    cut_starts gives pulse 0 of the dropped dwells that the epoch cut.
    """
    infos = [dwell_info(dwell) for dwell in dwells]
    dropped = {number for number, info in enumerate(infos) if info["radial"] in epoch["dwell_drops"]}
    kept = [dwell for number, dwell in enumerate(dwells) if number not in dropped]
    kept_infos = [info for number, info in enumerate(infos) if number not in dropped]
    h = [np.stack([p["h"] for p in dwell], axis=1) for dwell in kept]
    v = [np.stack([p["v"] for p in dwell], axis=1) for dwell in kept]

    items = []
    details = []
    for step in filter_order(epoch, kept):
        if step[0] == "write":
            clutter.register_write(tables, step[1], step[2])
            continue
        if step[0] == "check_end":
            clutter.end_check(tables)
            continue
        _, number, gate, opened = step
        info = kept_infos[number]
        last_gate = gate == info["gates"] - 1
        result = clutter.process_gate(h[number][gate], v[number][gate], gate, info, last_gate, tables, opened)
        if result is None:
            continue
        if result["drop"]:
            items.append({"kind": "drop", "radial": result["radial"]})
            continue
        noise = result["noise"]
        side = {"gate": gate, "order": result["order"], "bypass": result["bypass"],
                "noise0": noise[0] & IQ_MASK, "noise1": noise[1] & IQ_MASK, "noise2": noise[2] & IQ_MASK}
        items.append({"kind": "gate", "h": result["h"], "v": result["v"], "side": side, "radial": info,
                      "last_gate": int(last_gate)})
        details.append((info["radial"], gate, result["order"], result["bypass"]))

    events, _ = moments.stream(items, regs)
    framer_events = []
    for event in events:
        if event[0] == "cut":
            framer_events.append(("drop", pack_radial(event[1])))
        else:
            _, gate, codes_out, radial, last = event
            framer_events.append(("gate", gate, moments.pack(codes_out), pack_radial(radial), last))
    if epoch["holds"]:
        framer_events = held_queue(framer_events, epoch)
    frames, _ = framer.moments_stream(framer_events, restart)
    starts = [dwell[0] for number, dwell in enumerate(dwells) if number in dropped] + list(cut_starts)
    frames += [framer.invalid_frame(pack_radial(corner.drop_info(
        first["info"]["radial"], first["info"]["azimuth"], first["info"]["gates"], first["fit"][2],
        first["info"].get("ratio", 0), first["info"].get("t1", 0))), restart)
        for first in starts]
    return frames, details


def frame_kind(words):
    """Radial, type and reason of a moments-port frame."""
    first = words[1]
    return first >> 16 & 0xFFFF, first >> 4 & 0xF, words[-1] >> 8 & 0xF


def expected(stimulus, scenario, record, writes):
    """Expected moments, invalid-radial and time-series frames, with what the testbench needs to judge them.

    A record without filter lines (the gate-level run) takes the clutter
    tables that the whole run's writes leave, as release 1.0's testbench did.
    """
    epochs, triggers = record
    timed = any(epoch["first_beats"] for epoch in epochs)
    tables = clutter.default_tables() if timed else clutter_tables(writes)
    moment_regs = moment_registers(writes)
    frame_regs = framer_registers(writes)
    moments_frames, invalid_frames, ts_frames, radials, details = [], [], [], [], []
    tail = (scenario["blank"] + scenario["gates"] + 4) * GRID + ddc.HV_LATENCY + 4000
    for number, epoch in enumerate(epochs, start=1):
        # every release of proc_rst after the first one raises the restart number
        restart = (number - 1) & 0xFF
        if number > 1:
            clutter.processing_reset(tables)
        if not timed:
            epoch["writes"] = []
        pulses = epoch_gates(stimulus, scenario, epoch, triggers)
        for p in pulses:
            if p is None:
                continue
            info = p["info"]
            # a pulse close to a cut or to the end of the run may not have been framed
            optional = int(epoch["end"] is not None and info["cycle"] + tail > epoch["end"])
            # a frame made or queued while the queue was held in reset is dropped
            if any(first - tail - HOLD_QUEUED <= info["cycle"] <= last for first, last in epoch["holds"]):
                optional = 1
            fit = pack_fit(info["pulse"], *p["fit"])
            samples = [pack_gate(p["h"][g], p["v"][g]) for g in range(info["gates"])]
            for index, words in enumerate(framer.ts_frames(pack_pulse(info), fit, samples, frame_regs, restart)):
                ts_frames.append(((number, info["radial"], info["pulse"], index, optional), words))
        dwells = dwells_of(pulses)
        radials += [dwell_info(dwell) for dwell in dwells]
        frames, filtered = epoch_moments(epoch, dwells, tables, moment_regs, restart,
                                         cut_drops(epoch, pulses, dwells))
        details += [{"epoch": number, "radial": radial, "gate": gate, "order": order, "bypass": bypass}
                    for radial, gate, order, bypass in filtered]
        valid = {}
        for words in frames:
            radial, kind, reason = frame_kind(words)
            if kind == framer.TYPE_INVALID:
                invalid_frames.append((number, radial, reason, words))
            else:
                valid.setdefault(radial, []).append(words)
        for radial, group in valid.items():
            moments_frames += [(number, radial, index, len(group), words) for index, words in enumerate(group)]
    return moments_frames, invalid_frames, ts_frames, radials, details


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
        if fields[:1] == ["step"]:
            fields = fields[1:]
        if fields[:1] == ["write"]:
            writes.append((int(fields[1], 16), int(fields[2], 16)))
    record = read_record(args.record)
    moments_frames, invalid_frames, ts_frames, radials, details = expected(stimulus, scenario, record, writes)

    # one frame a line, the whole frame without FCS in hex
    #   M epoch radial frame_index frame_count bytes
    #   I epoch radial reason bytes
    #   T epoch radial pulse frame_index optional bytes
    with open(args.out, "w") as out:
        for epoch, radial, index, count, words in moments_frames:
            out.write(f"M {epoch} {radial} {index} {count} {frame_hex(words)}\n")
        for epoch, radial, reason, words in invalid_frames:
            out.write(f"I {epoch} {radial} {reason} {frame_hex(words)}\n")
        for (epoch, radial, pulse, index, optional), words in ts_frames:
            out.write(f"T {epoch} {radial} {pulse} {index} {optional} {frame_hex(words)}\n")
    with open(args.out + ".json", "w") as out:
        json.dump(details, out)
    print(f"chain: {len(moments_frames)} moments frames of {len(radials)} radials, "
          f"{len(invalid_frames)} invalid-radial messages, {len(ts_frames)} time-series frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
