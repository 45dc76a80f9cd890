"""Bit-exact model of the corner turn: which gate vectors leave, in which order, with which radial information."""

import numpy as np

PULSES = 128
IQ_BITS = 18
IQ_MASK = (1 << IQ_BITS) - 1
RADIAL_FIELDS = ("radial", "azimuth_first", "azimuth_last", "gates", "missing_fits", "invalid",
                 "ratio", "t1", "reason")

# invalid-radial reason of a dwell dropped on overrun
REASON_OVERRUN = 2


def pack_iq(i, q):
    """iq_t as the 36-bit SRAM word, I in the upper half."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    return ((i & IQ_MASK) << IQ_BITS) | (q & IQ_MASK)


def sram_address(bank, channel, gate, pulse):
    """20-bit word address {bank, channel, gate[10:0], pulse[6:0]}."""
    bank = np.asarray(bank, dtype=np.int64)
    channel = np.asarray(channel, dtype=np.int64)
    gate = np.asarray(gate, dtype=np.int64)
    pulse = np.asarray(pulse, dtype=np.int64)
    return (bank << 19) | (channel << 18) | ((gate & 0x7FF) << 7) | (pulse & 0x7F)


def radial_info(radial, azimuth, gates, missing, ratio=(0,), t1=(0,)):
    """Radial information of an accepted dwell.

    The arguments are per-pulse arrays over the pulses of the dwell in pulse
    order. Radial, first azimuth, gate count and the PRT setting (ratio class
    and T1) come from pulse 0, the last azimuth from the last pulse, and
    missing_fits counts the pulses whose fit was missing, in 8 bits.
    """
    radial = np.asarray(radial, dtype=np.int64)
    azimuth = np.asarray(azimuth, dtype=np.int64)
    gates = np.asarray(gates, dtype=np.int64)
    missing = np.asarray(missing, dtype=np.int64)
    return {
        "radial": int(radial[0]) & 0xFFFF,
        "azimuth_first": int(azimuth[0]) & 0xFFFF,
        "azimuth_last": int(azimuth[-1]) & 0xFFFF,
        "gates": int(gates[0]) & 0x7FF,
        "missing_fits": int(np.sum(missing != 0)) & 0xFF,
        "invalid": 0,
        "ratio": int(ratio[0]) & 3,
        "t1": int(t1[0]) & 0xFFFF,
        "reason": 0,
    }


def drop_info(radial, azimuth, gates, missing, ratio=0, t1=0):
    """radial_info sent with radial_drop, built from pulse 0 alone."""
    return {
        "radial": int(radial) & 0xFFFF,
        "azimuth_first": int(azimuth) & 0xFFFF,
        "azimuth_last": int(azimuth) & 0xFFFF,
        "gates": int(gates) & 0x7FF,
        "missing_fits": int(missing != 0),
        "invalid": 1,
        "ratio": int(ratio) & 3,
        "t1": int(t1) & 0xFFFF,
        "reason": REASON_OVERRUN,
    }


def turn(h, v):
    """Reorder one dwell from pulse order to gate order.

    h and v are [pulses, gates] arrays of packed SRAM words. Returns the beat
    arrays gate, index, h and v in the order the vector stream sends them:
    every pulse of gate 0, then every pulse of gate 1, and so on.
    """
    h = np.asarray(h, dtype=np.int64)
    v = np.asarray(v, dtype=np.int64)
    pulses, gates = h.shape
    gate = np.repeat(np.arange(gates, dtype=np.int64), pulses)
    index = np.tile(np.arange(pulses, dtype=np.int64), gates)
    return gate, index, h.T.reshape(-1), v.T.reshape(-1)


def write_order(gates, pulses=PULSES):
    """SRAM word order of the writer for one dwell: (channel, gate, pulse) rows, H before V."""
    pulse = np.repeat(np.arange(pulses, dtype=np.int64), gates)
    gate = np.tile(np.arange(gates, dtype=np.int64), pulses)
    channel = np.tile(np.array([0, 1], dtype=np.int64), pulses * gates)
    return np.stack([channel, np.repeat(gate, 2), np.repeat(pulse, 2)], axis=1)


def read_order(gates, pulses=PULSES):
    """SRAM word order of the reader for one bank: per gate, H of every pulse, then V."""
    gate = np.repeat(np.arange(gates, dtype=np.int64), 2 * pulses)
    channel = np.tile(np.repeat(np.array([0, 1], dtype=np.int64), pulses), gates)
    pulse = np.tile(np.arange(pulses, dtype=np.int64), 2 * gates)
    return np.stack([channel, gate, pulse], axis=1)


def corner_turn(dwells, dropped):
    """Expected vector stream for a sequence of dwells.

    dwells is a list of dicts with per-pulse arrays radial, azimuth, gates,
    missing, optionally ratio and t1, and [pulses, gates] arrays h, v, in
    arrival order. dropped holds
    the positions of the dwells that found no free bank. Returns the expected
    radial_drop records and, per accepted dwell, its radial information and
    beat arrays.
    """
    drops = []
    vectors = []
    for number, dwell in enumerate(dwells):
        ratio, t1 = dwell.get("ratio", (0,)), dwell.get("t1", (0,))
        if number in dropped:
            drops.append(drop_info(dwell["radial"][0], dwell["azimuth"][0],
                                   dwell["gates"][0], dwell["missing"][0], ratio[0], t1[0]))
            continue
        info = radial_info(dwell["radial"], dwell["azimuth"], dwell["gates"], dwell["missing"],
                           ratio, t1)
        gate, index, h, v = turn(dwell["h"], dwell["v"])
        vectors.append({"dwell": number, "info": info, "gate": gate, "index": index,
                        "h": h, "v": v})
    return drops, vectors
