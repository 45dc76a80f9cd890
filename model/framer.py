"""Bit-exact model of the framer (rtl/framer/framer.sv): UDP payloads as FIFO words."""

KIND_MOMENTS = 1
KIND_TIME_SERIES = 2

TYPE_MOMENTS = 1
TYPE_TIME_SERIES = 2
TYPE_INVALID = 3

REASON_OVERRUN = 2

HEADER_WORDS = 5
MOMENTS_GATES_PER_FRAME = 64
MOMENTS_WORDS_PER_GATE = 4
TS_GATES_PER_FRAME = 160
TS_BYTES_PER_GATE = 9
PAYLOAD_LIMIT = 1472

LAST = 1 << 32

# registers in the 0x1600 block
REG_TS_CONTROL = 0x00
REG_TS_FIRST_GATE = 0x04
REG_TS_GATE_COUNT = 0x08
REG_TS_DROPPED = 0x0C
REG_TS_FRAMES = 0x10
REG_MOM_FRAMES = 0x14
REG_MOM_LOST = 0x18

REGISTER_RESET = {REG_TS_CONTROL: 0, REG_TS_FIRST_GATE: 0, REG_TS_GATE_COUNT: 2048}
REGISTER_WIDTH = {REG_TS_CONTROL: 1, REG_TS_FIRST_GATE: 11, REG_TS_GATE_COUNT: 12}

assert HEADER_WORDS * 4 + MOMENTS_GATES_PER_FRAME * MOMENTS_WORDS_PER_GATE * 4 <= PAYLOAD_LIMIT
assert HEADER_WORDS * 4 + TS_GATES_PER_FRAME * TS_BYTES_PER_GATE <= PAYLOAD_LIMIT


def radial_fields(info):
    """radial_info_t (90 bits) as a dict."""
    return {
        "ratio": (info >> 88) & 3,
        "t1": (info >> 72) & 0xFFFF,
        "reason": (info >> 68) & 0xF,
        "radial": (info >> 52) & 0xFFFF,
        "azimuth_first": (info >> 36) & 0xFFFF,
        "azimuth_last": (info >> 20) & 0xFFFF,
        "gates": (info >> 9) & 0x7FF,
        "missing_fits": (info >> 1) & 0xFF,
        "invalid": info & 1,
    }


def pulse_fields(info):
    """pulse_info_t (101 bits) as a dict."""
    return {
        "ratio": (info >> 99) & 3,
        "t1": (info >> 83) & 0xFFFF,
        "interval": (info >> 67) & 0xFFFF,
        "pulse": (info >> 51) & 0xFFFF,
        "radial": (info >> 35) & 0xFFFF,
        "index": (info >> 28) & 0x7F,
        "azimuth": (info >> 12) & 0xFFFF,
        "prt_sel": (info >> 11) & 1,
        "gates": info & 0x7FF,
    }


def fit_fields(fit):
    """fit_t (49 bits) as a dict."""
    return {
        "pulse": (fit >> 33) & 0xFFFF,
        "phase": (fit >> 17) & 0xFFFF,
        "amplitude": (fit >> 1) & 0xFFFF,
        "missing": fit & 1,
    }


def descriptor(kind, payload_bytes):
    return (kind << 28) | payload_bytes


def with_last(words):
    return words[:-1] + [words[-1] | LAST]


def setting_bits(fields):
    """Class for byte 3 bits 2:1 and the 15-bit T1, both zero in a uniform dwell."""
    if fields["ratio"] == 0:
        return 0, 0
    return fields["ratio"], fields["t1"] & 0x7FFF


def last_word(fields, invalid, reason):
    """Bytes 16-19: missing fits, T1 14:8 with the invalid bit, reason, T1 7:0."""
    _, t1 = setting_bits(fields)
    return ((fields["missing_fits"] << 24) | ((t1 >> 8) << 17) | (invalid << 16)
            | (reason << 8) | (t1 & 0xFF))


def moments_frame(radial, frame_index, gates, restart=0):
    """One moments frame; gates is a list of (gate number, moments_t as 112-bit int)."""
    fields = radial_fields(radial)
    count = (fields["gates"] + MOMENTS_GATES_PER_FRAME - 1) // MOMENTS_GATES_PER_FRAME
    last = gates[-1][2]
    ratio, _ = setting_bits(fields)
    header = [
        (fields["radial"] << 16) | (frame_index << 8) | (TYPE_MOMENTS << 4) | (ratio << 1) | int(last),
        (count << 24) | (restart << 16) | fields["gates"],
        (fields["azimuth_first"] << 16) | fields["azimuth_last"],
        (gates[0][0] << 16) | len(gates),
        last_word(fields, fields["invalid"], 0),
    ]
    body = []
    for gate, codes, _ in gates:
        flags = codes >> 96
        body += [
            (gate << 16) | flags,
            (codes & 0xFFFF) << 16 | ((codes >> 16) & 0xFFFF),
            ((codes >> 32) & 0xFFFF) << 16 | ((codes >> 48) & 0xFFFF),
            ((codes >> 64) & 0xFFFF) << 16 | ((codes >> 80) & 0xFFFF),
        ]
    payload = header + body
    return with_last([descriptor(KIND_MOMENTS, 4 * len(payload))] + payload)


def invalid_frame(radial, restart=0, reason=None):
    """Invalid-radial message; the reason is the radial information's unless given."""
    fields = radial_fields(radial)
    ratio, _ = setting_bits(fields)
    payload = [
        (fields["radial"] << 16) | (TYPE_INVALID << 4) | (ratio << 1) | 1,
        (1 << 24) | (restart << 16) | fields["gates"],
        (fields["azimuth_first"] << 16) | fields["azimuth_last"],
        0,
        last_word(fields, 1, fields["reason"] if reason is None else reason),
    ]
    return with_last([descriptor(KIND_MOMENTS, 4 * len(payload))] + payload)


def moments_stream(events, restart=0):
    """Frames from mom_* and radial_drop events, in the order the framer emits them.

    events: ("gate", gate, codes, radial, last_gate), ("drop", radial) for
    radial_drop and mom_cut, whose reason is in the radial information, or
    ("drop", radial, reason) for a lost last gate.
    A frame closes on its 64th gate slot, on the radial's last gate, or when
    a gate of another frame or radial arrives. An invalid-radial message goes
    out after every frame closed before it and ahead of any closed later.
    Every header carries the restart number. Returns the frames and the
    frame still open at the end.
    """
    frames = []
    open_frame = None

    def close():
        nonlocal open_frame
        if open_frame:
            radial, index, gates = open_frame
            frames.append(moments_frame(radial, index, gates, restart))
        open_frame = None

    for event in events:
        if event[0] == "drop":
            frames.append(invalid_frame(event[1], restart, *event[2:]))
            continue
        _, gate, codes, radial, last = event
        index = gate // MOMENTS_GATES_PER_FRAME
        if open_frame and (radial_fields(open_frame[0])["radial"] != radial_fields(radial)["radial"]
                           or open_frame[1] != index):
            close()
        if not open_frame:
            open_frame = (radial, index, [])
        open_frame[2].append((gate, codes, last))
        if last or gate % MOMENTS_GATES_PER_FRAME == MOMENTS_GATES_PER_FRAME - 1:
            close()
    return frames, open_frame


def pack_gates(samples):
    """72-bit gate words packed MSB first into 32-bit words, zero padded."""
    bits = 0
    count = 0
    for sample in samples:
        bits = (bits << 72) | sample
        count += 72
    pad = (-count) % 32
    bits <<= pad
    count += pad
    return [(bits >> (count - 32 * (k + 1))) & 0xFFFFFFFF for k in range(count // 32)]


def lose_gate(events, gate, radial=None):
    """Events after the framer lost a gate with both halves waiting.

    A lost last gate hands the last bit to the gate before it when that gate
    is of the same radial, and otherwise becomes an invalid-radial message
    with reason 2. With a radial number only that radial's gate is lost.
    """
    kept = []
    for event in events:
        if event[0] != "gate" or event[1] != gate or (
                radial is not None and radial_fields(event[3])["radial"] != radial):
            kept.append(event)
            continue
        if not event[4]:
            continue
        before = kept[-1] if kept else None
        if before and before[0] == "gate" and \
                radial_fields(before[3])["radial"] == radial_fields(event[3])["radial"]:
            kept[-1] = before[:4] + (1,)
        else:
            kept.append(("drop", event[3], REASON_OVERRUN))
    return kept


def ts_plan(gates, first, count):
    """Gates of a pulse that go out as time series: (start, number)."""
    end = min(first + count, gates)
    return first, max(0, end - first)


def ts_frames(pulse, fit, gates, regs, restart=0):
    """Time-series frames of one pulse.

    pulse: pulse_info_t, fit: fit_t of the pulse, gates: list of 72-bit gate
    samples ({h.i, h.q, v.i, v.q}) for gate 0 onward.
    """
    if not regs[REG_TS_CONTROL] & 1:
        return []
    info = pulse_fields(pulse)
    burst = fit_fields(fit)
    ratio, _ = setting_bits(info)
    interval = info["interval"] & 0x7FFF if ratio else 0
    start, number = ts_plan(info["gates"], regs[REG_TS_FIRST_GATE], regs[REG_TS_GATE_COUNT])
    frames = []
    count = (number + TS_GATES_PER_FRAME - 1) // TS_GATES_PER_FRAME
    for index in range(count):
        first = start + index * TS_GATES_PER_FRAME
        chunk = gates[first:min(first + TS_GATES_PER_FRAME, start + number)]
        header = [
            (info["radial"] << 16) | (index << 8) | (TYPE_TIME_SERIES << 4) | (ratio << 1)
            | int(index == count - 1),
            (info["pulse"] << 16) | (info["index"] << 9) | (info["prt_sel"] << 8) | count,
            (info["azimuth"] << 16) | first,
            (restart << 24) | (len(chunk) << 16) | (interval << 1) | burst["missing"],
            (burst["phase"] << 16) | burst["amplitude"],
        ]
        payload_bytes = 4 * HEADER_WORDS + TS_BYTES_PER_GATE * len(chunk)
        frames.append(with_last([descriptor(KIND_TIME_SERIES, payload_bytes)] + header + pack_gates(chunk)))
    return frames
