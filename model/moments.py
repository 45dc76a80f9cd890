"""Bit-exact model of the moment estimator (rtl/moments/moments.sv)."""

import math
import sys

import numpy as np

PULSES = 128

# log2 in fixed point, 4096 units per octave
LOG_FRAC = 12
LOG_ONE = 1 << LOG_FRAC
LOG_INPUT_BITS = 48
LOG_TABLE = [round(LOG_ONE * math.log2(1 + m / LOG_ONE)) for m in range(LOG_ONE)]

# rhohv from 2**(-d), 1024 entries over one octave
EXP_BITS = 10
EXP_TABLE = [min(65535, round(65535 * 2 ** (-k / (1 << EXP_BITS)))) for k in range(1 << EXP_BITS)]

# CORDIC in vectoring mode, angles in 2**20 per turn
CORDIC_STEPS = 18
ANGLE_BITS = 20
CORDIC_ANGLES = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << ANGLE_BITS)) for i in range(CORDIC_STEPS)]
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(CORDIC_STEPS))
CORDIC_GAIN_LOG = round(LOG_ONE * math.log2(CORDIC_GAIN))
CORDIC_TOP = 45

# 0.01 dB per log unit, Q0.20
DB_SCALE = round(100 * 10 * math.log10(2) / LOG_ONE * (1 << 20))

# width per sqrt(log units), Q.16 after isqrt(d << 8) = 16 sqrt(d)
WIDTH_SCALE = (
    round(32768 * math.sqrt(2) / math.pi * math.sqrt(math.log(2) / LOG_ONE) / 16 * 65536),
    round(32768 / math.pi * math.sqrt(2 / 3) * math.sqrt(math.log(2) / LOG_ONE) / 16 * 65536),
)

# staggered classes: m is T1 over T2 - T1, and the width scale is divided by m
UNIFORM, RATIO_2_3, RATIO_3_4 = 0, 1, 2
UNFOLD_M = {RATIO_2_3: 2, RATIO_3_4: 3}
WIDTH_SCALE_STAGGERED = {
    ratio: round(32768 * math.sqrt(2) / (math.pi * m) * math.sqrt(math.log(2) / LOG_ONE) / 16 * 65536)
    for ratio, m in UNFOLD_M.items()
}

# noise terms: register in 2**-4 LSB² per sample, factors with 16 fraction bits
NOISE_SHIFT = 20
PAIRS = {UNIFORM: (128, 127, 126), RATIO_2_3: (128, 64, 63), RATIO_3_4: (128, 64, 63)}

# flags word
FLAG_Z, FLAG_V, FLAG_W, FLAG_ZDR, FLAG_PHIDP, FLAG_RHOHV, FLAG_NO_SIGNAL = range(7)
FLAG_UNFOLD = 7
FLAG_BYPASS = 8
FLAG_ORDER = 9
FLAG_ORDER_HIGH = 14

# register offsets in the 0x1500 block
REG_CONTROL = 0x00
REG_NOISE_H = 0x04
REG_NOISE_V = 0x08
REG_Z_CAL = 0x0C
REG_ZDR_CAL = 0x10
REG_PHIDP_OFFSET = 0x14
REG_RANGE_OFFSET = 0x18
REG_SNR_THRESHOLD = 0x1C
REG_SQI_THRESHOLD = 0x20
REG_GATES = 0x24
REG_OVERRUNS = 0x28
REG_UNFOLD_ORDER = 0x2C

# highest filter order with reliable unfolding, from python3 -m model.stats
UNFOLD_ORDER_RESET = {RATIO_2_3: 14, RATIO_3_4: 8}

# invalid-radial reason of the unit's own dropped last gate
REASON_OVERRUN = 2

REGISTER_RESET = {
    REG_CONTROL: 0,
    REG_NOISE_H: 0,
    REG_NOISE_V: 0,
    REG_Z_CAL: 0,
    REG_ZDR_CAL: 0,
    REG_PHIDP_OFFSET: 0,
    REG_RANGE_OFFSET: 16,
    REG_SNR_THRESHOLD: 0x8000,
    REG_SQI_THRESHOLD: 0,
    REG_UNFOLD_ORDER: UNFOLD_ORDER_RESET[RATIO_2_3] | UNFOLD_ORDER_RESET[RATIO_3_4] << 8,
}

REGISTER_WIDTH = {
    REG_CONTROL: 1,
    REG_NOISE_H: 24,
    REG_NOISE_V: 24,
    REG_Z_CAL: 16,
    REG_ZDR_CAL: 16,
    REG_PHIDP_OFFSET: 16,
    REG_RANGE_OFFSET: 8,
    REG_SNR_THRESHOLD: 16,
    REG_SQI_THRESHOLD: 16,
    REG_UNFOLD_ORDER: 14,
}

# bits that hold a value, where a register has gaps
REGISTER_MASK = {REG_UNFOLD_ORDER: 0x3F3F}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


def log2q(x):
    """log2 of a positive integer, 4096 units per octave; 0 for x <= 0."""
    if x <= 0:
        return 0
    assert x < 1 << LOG_INPUT_BITS
    top = x.bit_length() - 1
    mantissa = ((x << (LOG_INPUT_BITS - 1 - top)) >> (LOG_INPUT_BITS - 1 - LOG_FRAC)) & (LOG_ONE - 1)
    return top * LOG_ONE + LOG_TABLE[mantissa]


def cordic(re, im):
    """Angle (16-bit binary), log2 magnitude and zero flag of re + j im.

    A zero input runs through the rotations like any other, as in the RTL.
    """
    largest = abs(re) | abs(im)
    assert largest < 1 << CORDIC_TOP
    shift = CORDIC_TOP - largest.bit_length()
    x, y = re << shift, im << shift
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (ANGLE_BITS - 1)
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    angle = ((z + 8) >> 4) & 0xFFFF
    magnitude_log = log2q(x) - shift * LOG_ONE - CORDIC_GAIN_LOG
    return angle, magnitude_log, largest == 0


def to_db(log_units):
    """Log units to 0.01 dB, rounded."""
    return (log_units * DB_SCALE + (1 << 19)) >> 20


def correlations(h, v, ratio=UNIFORM):
    """Lag sums of one gate, h and v as (128, 2) integer arrays of I and Q.

    Products are below 2**35 and sums below 2**43, so int64 is exact. In a
    staggered dwell r1 holds R(T1), the pairs (n, n - 1) with n odd, and r2
    holds R(T2), those with n even from 2.
    """
    hi, hq = np.asarray(h, dtype=np.int64).T
    vi, vq = np.asarray(v, dtype=np.int64).T
    n = len(hi)

    def products(ai, aq, bi, bq, k):
        return ai[k:] * bi[: n - k] + aq[k:] * bq[: n - k], aq[k:] * bi[: n - k] - ai[k:] * bq[: n - k]

    def total(pair, pairs=slice(None)):
        return int(np.sum(pair[0][pairs])), int(np.sum(pair[1][pairs]))

    h1, v1 = products(hi, hq, hi, hq, 1), products(vi, vq, vi, vq, 1)
    if ratio == UNIFORM:
        r1h, r1v = total(h1), total(v1)
        r2h, r2v = total(products(hi, hq, hi, hq, 2)), total(products(vi, vq, vi, vq, 2))
    else:
        r1h, r1v = total(h1, slice(0, None, 2)), total(v1, slice(0, None, 2))
        r2h, r2v = total(h1, slice(1, None, 2)), total(v1, slice(1, None, 2))
    return {
        "r0h": int(np.sum(hi * hi + hq * hq)),
        "r0v": int(np.sum(vi * vi + vq * vq)),
        "c0": total(products(hi, hq, vi, vq, 0)),
        "r1h": r1h,
        "r1v": r1v,
        "r2h": r2h,
        "r2v": r2v,
    }


def registers_reset():
    return dict(REGISTER_RESET)


def noise_terms(register, side, ratio=UNIFORM):
    """Noise in the lag-0 and the two lag sums of one channel.

    Each factor is the mean white-noise fraction that one product sees after
    the filter, so a sum over c products holds N x factor x c, with c 128,
    127 and 126 uniform, and 128, 64 and 63 staggered.
    """
    power = register & 0xFFFFFF
    factors = (side["noise0"] & 0x3FFFF, signed(side["noise1"], 18), signed(side["noise2"], 18))
    return [(factor * power * pairs) >> NOISE_SHIFT for factor, pairs in zip(factors, PAIRS[ratio])]


def unfold(angle1, angle2, ratio):
    """Velocity code of a staggered gate from the angles of R(T1) and R(T2)."""
    m = UNFOLD_M[ratio]
    p1 = signed(-angle1, 16)
    p2 = signed(-angle2, 16)
    d = signed(p2 - p1, 16)
    e = m * d - p1
    # At 3:4 the wrap of d near either end of the interval moves e by three
    # turns, so the outer rows take k modulo three.
    if e < -98304:
        k = 1
    elif e < -32768:
        k = -1
    elif e < 32768:
        k = 0
    elif e < 98304:
        k = 1
    else:
        k = -1
    return ((2 * (p1 + 65536 * k) + m) // (2 * m)) & 0xFFFF


def unfold_order(regs, ratio):
    return regs[REG_UNFOLD_ORDER] >> (8 * (ratio - 1)) & 0x3F


def estimate(sums, side, regs):
    """Moment codes of one gate from its lag sums.

    side holds gate, order, bypass, noise0, noise1, noise2 (raw 18-bit fields)
    and optionally ratio, the dwell's class (0 uniform when absent).
    Returns the seven codes in moments_t order plus the flags.
    """
    ratio = side.get("ratio", UNIFORM)
    staggered = ratio != UNIFORM
    n0h, n1h, n2h = noise_terms(regs[REG_NOISE_H], side, ratio)
    n0v, n1v, n2v = noise_terms(regs[REG_NOISE_V], side, ratio)

    # noise-corrected sums
    sh = sums["r0h"] - n0h
    sv = sums["r0v"] - n0v
    s = sh + sv
    r1 = (sums["r1h"][0] - n1h + sums["r1v"][0] - n1v, sums["r1h"][1] + sums["r1v"][1])
    r2 = (sums["r2h"][0] - n2h + sums["r2v"][0] - n2v, sums["r2h"][1] + sums["r2v"][1])

    angle1, l1, zero1 = cordic(*r1)
    angle_c, lc, zero_c = cordic(*sums["c0"])
    angle2, l2, _ = cordic(*r2)

    lh = log2q(sh)
    lv = log2q(sv)
    ls = log2q(s)
    lnh = log2q(n0h)
    lnv = log2q(n0v)
    lr = log2q(16 * side["gate"] + (regs[REG_RANGE_OFFSET] & 0xFF))
    sqi_threshold = regs[REG_SQI_THRESHOLD] & 0xFFFF
    lq = log2q(sqi_threshold)

    # reflectivity and ZDR
    snr_h = to_db(lh - lnh)
    snr_v = to_db(lv - lnv)
    z = to_db(lh - 7 * LOG_ONE + 2 * (lr - 4 * LOG_ONE)) + signed(regs[REG_Z_CAL], 16)
    zdr = to_db(lh - lv) + signed(regs[REG_ZDR_CAL], 16)
    z = saturate(z, -32768, 32767) & 0xFFFF
    zdr = saturate(zdr, -32768, 32767) & 0xFFFF

    # velocity and differential phase
    if staggered:
        velocity = unfold(angle1, angle2, ratio)
    else:
        velocity = min(32767, -signed(angle1, 16)) & 0xFFFF
    phidp = (angle_c - regs[REG_PHIDP_OFFSET]) & 0xFFFF

    # correlation
    d = ((lh + lv) >> 1) - lc
    if d <= 0:
        rhohv = 65535
    elif d >> LOG_FRAC >= 16:
        rhohv = 0
    else:
        rhohv = EXP_TABLE[(d >> (LOG_FRAC - EXP_BITS)) & ((1 << EXP_BITS) - 1)] >> (d >> LOG_FRAC)

    # width, and R(T1) raised by one octave for its 64 pairs against 128 powers
    mode = regs[REG_CONTROL] & 1
    l1_scaled = l1 + LOG_ONE if staggered else l1
    if staggered:
        d, scale = ls - l1_scaled, WIDTH_SCALE_STAGGERED[ratio]
    else:
        d, scale = (l1 - l2 if mode else ls - l1), WIDTH_SCALE[mode]
    if d <= 0:
        width = 0
    else:
        d = min(d, (1 << 20) - 1)
        width = min(65535, (math.isqrt(d << 8) * scale) >> 16)

    # censoring
    threshold = signed(regs[REG_SNR_THRESHOLD], 16)
    snr_h_ok = sh > 0 and (n0h == 0 or snr_h >= threshold)
    snr_v_ok = sv > 0 and (n0v == 0 or snr_v >= threshold)
    sqi_ok = sqi_threshold == 0 or (s > 0 and not zero1 and l1_scaled - ls >= lq - 16 * LOG_ONE)
    unfold_censor = staggered and not side["bypass"] & 1 and side["order"] > unfold_order(regs, ratio)
    flags = 0
    flags |= (not snr_h_ok) << FLAG_Z
    flags |= (not (snr_h_ok and sqi_ok) or unfold_censor) << FLAG_V
    flags |= (not (snr_h_ok and sqi_ok)) << FLAG_W
    flags |= (not (snr_h_ok and snr_v_ok)) << FLAG_ZDR
    flags |= (not (snr_h_ok and snr_v_ok)) << FLAG_PHIDP
    flags |= (not (snr_h_ok and snr_v_ok) or zero_c) << FLAG_RHOHV
    flags |= (sh <= 0 or sv <= 0) << FLAG_NO_SIGNAL
    flags |= unfold_censor << FLAG_UNFOLD
    flags |= (side["bypass"] & 1) << FLAG_BYPASS
    flags |= (side["order"] & 31) << FLAG_ORDER
    flags |= (side["order"] >> 5 & 1) << FLAG_ORDER_HIGH

    return {
        "reflectivity": z,
        "velocity": velocity,
        "width": width,
        "zdr": zdr,
        "phidp": phidp,
        "rhohv": rhohv,
        "flags": flags,
    }


def gate(h, v, side, regs):
    return estimate(correlations(h, v, side.get("ratio", UNIFORM)), side, regs)


def register_write(regs, offset, data):
    if offset in REGISTER_WIDTH:
        regs[offset] = data & REGISTER_MASK.get(offset, (1 << REGISTER_WIDTH[offset]) - 1)


def stream(items, regs):
    """What the unit sends for a sequence of gates and drop beats.

    Each item is a dict. A gate has kind "gate", h, v, side, radial (a
    radial_info dict) and last_gate, and overrun set when its beat 127
    arrives while the lag pass still holds the previous gate, which is a
    matter of timing that the caller decides. A drop beat has kind "drop"
    and radial, which carries invalid and the reason. Returns the events
    ("gate", gate, codes, radial, last_gate) and ("cut", radial) in arrival
    order, and the overrun count.

    A drop beat's cut waits until every earlier gate has left, so the unit
    raises it in that order. A cut for the unit's own dropped last gate
    (reason 2) is raised at once and can come out ahead of the moments of
    earlier gates still in the unit, which a testbench must allow.
    """
    events = []
    held = None
    overruns = 0
    for item in items:
        radial = item["radial"]
        if item["kind"] == "drop":
            events.append(("cut", radial))
            continue

        side = dict(item["side"], ratio=radial.get("ratio", UNIFORM))
        if not item.get("overrun"):
            codes = gate(item["h"], item["v"], side, regs)
            events.append(("gate", side["gate"], codes, radial, int(item["last_gate"])))
            held = len(events) - 1
            continue

        # dropped gate: its last-gate flag moves to the gate in the lag pass of the same radial
        overruns = min(overruns + 1, 0xFFFF)
        if item["last_gate"]:
            if held is not None and events[held][3]["radial"] == radial["radial"]:
                events[held] = events[held][:4] + (1,)
            else:
                events.append(("cut", dict(radial, reason=REASON_OVERRUN)))
    return events, overruns


def pack(codes):
    """moments_t as one 112-bit integer, flags in the top word."""
    order = ("flags", "rhohv", "phidp", "zdr", "width", "velocity", "reflectivity")
    value = 0
    for name in order:
        value = (value << 16) | codes[name]
    return value


def rom_text(name, address_bits, data_bits, values):
    lines = [
        "// Generated by model/moments.py (python3 -m model.moments --tables DIR), do not edit",
        f"module {name} (",
        "  input  logic clk,",
        f"  input  logic [{address_bits - 1}:0] addr,",
        f"  output logic [{data_bits - 1}:0] data",
        ");",
        "",
        f"  localparam logic [{data_bits - 1}:0] TABLE [{len(values)}] = '{{",
    ]
    words = [f"{data_bits}'d{value}" for value in values]
    rows = [", ".join(words[k:k + 8]) for k in range(0, len(words), 8)]
    lines += [f"    {row}," for row in rows[:-1]] + [f"    {rows[-1]}", "  };", ""]
    lines += ["  always_ff @(posedge clk)", "    data <= TABLE[addr];", "", "endmodule", ""]
    return "\n".join(lines)


def write_tables(folder):
    """Writes the log and exp tables as SystemVerilog ROMs."""
    with open(f"{folder}/moments_log_rom.sv", "w") as out:
        out.write(rom_text("moments_log_rom", LOG_FRAC, LOG_FRAC, [v & (LOG_ONE - 1) for v in LOG_TABLE]))
    with open(f"{folder}/moments_exp_rom.sv", "w") as out:
        out.write(rom_text("moments_exp_rom", EXP_BITS, 16, EXP_TABLE))


def constants_text():
    return "\n".join(
        [
            f"DB_SCALE {DB_SCALE}",
            f"WIDTH_SCALE {WIDTH_SCALE[0]} {WIDTH_SCALE[1]}",
            f"CORDIC_GAIN_LOG {CORDIC_GAIN_LOG}",
            "CORDIC_ANGLES " + " ".join(str(a) for a in CORDIC_ANGLES),
        ]
    )


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "--tables":
        write_tables(sys.argv[2])
    else:
        print(constants_text())
