"""Bit-exact model of the clutter filter and bypass map (rtl/clutter)."""

import functools
from dataclasses import dataclass, field

import numpy as np

from model import basis_gen as gen

PULSES = gen.PULSES
P_MAX = gen.P_MAX
ORDERS = gen.ORDERS
TABLE_ORDERS = gen.TABLE_ORDERS
BYPASS_ORDER = gen.BYPASS_ORDER
COEF_SHIFT = gen.COEF_SHIFT
LOG_FRAC = gen.LOG_FRAC
NOISE_ONE = 1 << gen.NOISE_FRAC

RADIALS = 360
GATES_MAX = 1840
MAP_ROW_WORDS = 52
MAP_WORDS = RADIALS * MAP_ROW_WORDS
IQ_MAX = (1 << 17) - 1
IQ_MIN = -(1 << 17)

# register offsets in the 0x1400 block
REG_CONTROL = 0x00
REG_STATUS = 0x04
REG_CSR = 0x08
REG_INFO = 0x0C
REG_THRESHOLD = 0x10
REG_MAP_DATA = 0x20
REG_MAP_WRITE = 0x24
REG_BASIS_WRITE = 0x30
REG_NOISE_WRITE = 0x34
REG_TABLE_LOAD = 0x38
REG_DROPPED = 0x3C
REG_TABLE_CRC = 0x40
REG_SWEEP_CRC = 0x44

# invalid-radial reasons of a dropped radial
REASON_LOADING = 5
REASON_MISMATCH = 6
COUNT_MAX = 0xFFFF

# why a close was refused, TABLE_LOAD [4:2]
REFUSED_THRESHOLDS = 1
REFUSED_CRC = 2
REFUSED_CUT = 3
REFUSED_WRITE = 4
REFUSED_CLASS = 5


@dataclass
class Tables:
    """Everything the host can load, in the state the RTL holds it."""
    basis: np.ndarray = None
    noise: np.ndarray = None
    thresholds: np.ndarray = None
    bypass_map: np.ndarray = field(default_factory=lambda: np.zeros(MAP_WORDS, dtype=np.int64))
    map_enable: bool = True
    force_enable: bool = False
    force_order: int = 0
    low_orders: int = gen.LOW_ORDERS
    map_staged: int = 0
    tag: int = gen.UNIFORM
    loading: bool = False
    close_refused: bool = False
    refusal: int = 0
    thresholds_written: set = field(default_factory=set)
    table_crc: int = 0
    sweep_crc: int = 0
    check_armed: bool = False
    checking: bool = False
    check_ratio: int = 0
    unchecked: bool = False
    threshold_index: int = 0
    map_last: int = 0
    basis_last: int = 0
    noise_last: int = 0
    dropped_loading: int = 0
    dropped_mismatch: int = 0
    gate_count: int = 0
    last_order: int = 0
    last_bypass: int = 0
    last_csr: int = 0
    drop_radial: int | None = None
    drop_reason: int = 0

    def __post_init__(self):
        basis, noise, thresholds = gen.tables()
        if self.basis is None:
            self.basis = basis.copy()
        if self.noise is None:
            self.noise = noise.copy()
        if self.thresholds is None:
            self.thresholds = thresholds.copy()


def default_tables(ratio=gen.UNIFORM):
    """Tables at configuration, or after a completed load of another class."""
    if ratio == gen.UNIFORM:
        return Tables()
    basis, noise, thresholds = gen.class_tables(ratio)
    tables = Tables(basis=basis.copy(), noise=noise.copy(), thresholds=thresholds.copy())
    # the close needs the thresholds written, and entry 0 goes last so that THRESHOLD reads index 0
    writes = [(REG_TABLE_LOAD, 1)]
    writes += [(REG_THRESHOLD, entry << 16 | int(thresholds[entry]) & 0xFFFF)
               for entry in (*range(1, TABLE_ORDERS), 0)]
    writes.append((REG_TABLE_LOAD, ratio << 8))
    for offset, data in writes:
        register_write(tables, offset, data)
    return tables


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp_control(tables):
    top = gen.p_max(tables.tag)
    tables.force_order = min(tables.force_order, top)
    tables.low_orders = min(max(tables.low_orders, 1), top + 1)


def take_close(tables, ratio, checked):
    tables.loading = False
    tables.close_refused = False
    tables.refusal = 0
    tables.check_armed = False
    tables.unchecked = not checked
    tables.tag = ratio
    clamp_control(tables)


def refuse_close(tables, reason):
    tables.checking = False
    tables.close_refused = True
    tables.refusal = reason


def end_check(tables):
    """The running check's outcome once its sweep has read every entry.

    The CRC is computed from the tables as they stand, seeded with the class
    code of the close. Does nothing when no check runs.
    """
    if not tables.checking:
        return
    tables.sweep_crc = gen.image_crc(tables.check_ratio, tables.basis, tables.noise, tables.thresholds)
    tables.checking = False
    if tables.sweep_crc == tables.table_crc:
        take_close(tables, tables.check_ratio, checked=True)
    else:
        refuse_close(tables, REFUSED_CRC)


def register_write(tables, offset, data):
    """Apply one host write to the clutter register block.

    A table entry or TABLE_CRC written while a check runs stops the check.
    An armed close only starts the check, and end_check gives its outcome.
    """
    data &= 0xFFFFFFFF
    stops_check = False
    if offset == REG_CONTROL:
        tables.map_enable = bool(data & 1)
        tables.force_enable = bool(data >> 1 & 1)
        tables.force_order = data >> 8 & 0x3F
        tables.low_orders = data >> 16 & 0x3F
        clamp_control(tables)
    elif offset == REG_THRESHOLD:
        tables.threshold_index = data >> 16 & 0x3F
        if not data >> 31:
            tables.thresholds[tables.threshold_index] = signed(data, 16)
            tables.thresholds_written.add(tables.threshold_index)
            stops_check = True
    elif offset == REG_MAP_DATA:
        tables.map_staged = data
    elif offset == REG_MAP_WRITE:
        tables.map_last = data
        address = data >> 16 & 0x7FFF
        if address < MAP_WORDS:
            tables.bypass_map[address] = (data & 0xF) << 32 | tables.map_staged
    elif offset == REG_BASIS_WRITE:
        tables.basis_last = data
        entry = data >> 18 & 0x1FFF
        if entry < gen.BASIS_WORDS:
            tables.basis[entry // PULSES, entry % PULSES] = signed(data, 18)
            stops_check = True
    elif offset == REG_NOISE_WRITE:
        tables.noise_last = data
        entry = data >> 20 & 0xFF
        if entry // 4 < TABLE_ORDERS and entry % 4 < 3:
            tables.noise[entry // 4, entry % 4] = signed(data, 18)
            stops_check = True
    elif offset == REG_TABLE_CRC:
        tables.table_crc = data
        stops_check = True
        if tables.loading:
            tables.check_armed = True
    elif offset == REG_TABLE_LOAD:
        ratio = data >> 8 & 3
        if data & 1:
            tables.loading = True
            tables.close_refused = False
            tables.refusal = 0
            tables.thresholds_written = set()
            tables.check_armed = False
            tables.checking = False
        # a close with no load open, or while the check runs, changes nothing
        elif tables.loading and not tables.checking:
            if ratio == 3:
                refuse_close(tables, REFUSED_CLASS)
            elif not set(range(1, gen.p_max(ratio) + 1)) <= tables.thresholds_written:
                refuse_close(tables, REFUSED_THRESHOLDS)
            elif tables.check_armed:
                tables.checking = True
                tables.check_ratio = ratio
            else:
                take_close(tables, ratio, checked=False)

    if stops_check and tables.checking:
        refuse_close(tables, REFUSED_WRITE)


def register_read(tables, offset):
    """Value the host reads at a block offset."""
    if offset == REG_CONTROL:
        return (tables.map_enable | tables.force_enable << 1 | tables.force_order << 8
                | tables.low_orders << 16)
    if offset == REG_STATUS:
        return tables.gate_count << 16 | tables.last_bypass << 8 | tables.last_order
    if offset == REG_CSR:
        return tables.last_csr & 0xFFFFFFFF
    if offset == REG_INFO:
        return gen.p_max(tables.tag)
    if offset == REG_THRESHOLD:
        return tables.threshold_index << 16 | int(tables.thresholds[tables.threshold_index]) & 0xFFFF
    if offset == REG_TABLE_LOAD:
        return (tables.tag << 8 | tables.unchecked << 7 | tables.check_armed << 6 | tables.checking << 5
                | tables.refusal << 2 | tables.close_refused << 1 | tables.loading)
    if offset == REG_DROPPED:
        return tables.dropped_mismatch << 16 | tables.dropped_loading
    if offset == REG_TABLE_CRC:
        return tables.table_crc
    if offset == REG_SWEEP_CRC:
        return tables.sweep_crc
    values = {REG_MAP_DATA: tables.map_staged, REG_MAP_WRITE: tables.map_last,
              REG_BASIS_WRITE: tables.basis_last, REG_NOISE_WRITE: tables.noise_last}
    return values.get(offset, 0)


def processing_reset(tables):
    """proc_rst: counters and the drop state clear, settings and tables stay.

    A running check is refused with reason 3 and stays armed.
    """
    if tables.checking:
        refuse_close(tables, REFUSED_CUT)
    tables.gate_count = 0
    tables.dropped_loading = 0
    tables.dropped_mismatch = 0
    tables.drop_radial = None
    tables.drop_reason = 0


# bypass map

def azimuth_row(azimuth):
    return (int(azimuth) & 0xFFFF) * 360 >> 16


def swept_rows(azimuth_first, azimuth_last):
    """Rows from the first pulse's azimuth to the last's, the short way round."""
    first, last = azimuth_row(azimuth_first), azimuth_row(azimuth_last)
    span = (last - first) % RADIALS
    if span > RADIALS // 2:
        first, span = last, RADIALS - span
    return [(first + step) % RADIALS for step in range(span + 1)]


def gate_is_clean(bypass_map, gate, azimuth_first, azimuth_last):
    if gate >= GATES_MAX:
        return False
    word, bit = gate * 1821 >> 16, gate - 36 * (gate * 1821 >> 16)
    return all(int(bypass_map[row * MAP_ROW_WORDS + word]) >> bit & 1
               for row in swept_rows(azimuth_first, azimuth_last))


# order estimate

def log2_code(value):
    """Leading-one position with the next six bits as a linear fraction."""
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    fraction = (value << LOG_FRAC >> exponent) & ((1 << LOG_FRAC) - 1)
    return exponent << LOG_FRAC | fraction


def project(x, basis):
    """Rounded coefficients C = round(sum x b / 2**COEF_SHIFT) of every order, x (..., 128, 2)."""
    raw = np.matmul(basis, x)
    return (raw + (1 << (COEF_SHIFT - 1))) >> COEF_SHIFT


def pick_order(csr, tables):
    if tables.force_enable:
        return tables.force_order
    order = 0
    for candidate in range(1, gen.p_max(tables.tag) + 1):
        if csr >= tables.thresholds[candidate]:
            order = candidate
    return order


def filter_gates(x, gates, radial_info, tables):
    """Gates of one dwell, x int64 of shape (count, 2, 128, 2): H and V, pulse, I and Q.

    Returns the filtered samples in the same shape, and per gate the order,
    bypass flag, noise factors (count x 3) and csr. Every sum stays below
    2**63, so int64 is exact.
    """
    count = x.shape[0]
    energy = (x * x).sum(axis=(1, 2, 3))
    coefs = project(x, tables.basis)

    # squares from 17-bit halves, as the unit forms them
    low = coefs[:, :, :tables.low_orders, :]
    high, part = low >> 17, low & 0x1FFFF
    sums = [(a * b).sum(axis=(1, 2, 3)) for a, b in ((high, high), (high, part), (part, part))]

    scale = 2 * (gen.BASIS_FRAC - COEF_SHIFT)
    orders = np.zeros(count, dtype=np.int64)
    bypass = np.zeros(count, dtype=np.int64)
    csr = np.zeros(count, dtype=np.int64)
    for index in range(count):
        low_energy = (int(sums[0][index]) << 34) + (int(sums[1][index]) << 18) + int(sums[2][index])
        rest = (int(energy[index]) << scale) - low_energy
        csr[index] = log2_code(low_energy) - log2_code(max(rest, 0))
        clean = tables.map_enable and gate_is_clean(
            tables.bypass_map, int(gates[index]), radial_info["azimuth_first"], radial_info["azimuth_last"])
        bypass[index] = clean
        orders[index] = BYPASS_ORDER if clean else pick_order(int(csr[index]), tables)

    # fit of each gate's own order, nothing for a bypassed gate
    kept = np.arange(tables.basis.shape[0])[None, :] <= np.where(bypass == 1, -1, orders)[:, None]
    fit = np.matmul(tables.basis.T, coefs * kept[:, None, :, None])
    shift = gen.BASIS_FRAC + gen.BASIS_FRAC - COEF_SHIFT
    fit = (fit + (1 << (shift - 1))) >> shift
    out = np.clip(x - fit, IQ_MIN, IQ_MAX)

    noise = np.asarray(tables.noise, dtype=np.int64)[np.where(bypass == 1, 0, orders)]
    noise[bypass == 1] = (NOISE_ONE, 0, 0)
    return out, orders, bypass, noise, csr


def filter_gate(h, v, gate, radial_info, tables):
    """One gate: h and v are int arrays of shape (128, 2) holding I and Q."""
    x = np.stack([np.asarray(h, dtype=np.int64), np.asarray(v, dtype=np.int64)])[None]
    out, orders, bypass, noise, csr = filter_gates(x, [gate], radial_info, tables)
    return dict(h=out[0, 0], v=out[0, 1], order=int(orders[0]), bypass=int(bypass[0]),
                noise=tuple(int(n) for n in noise[0]), csr=int(csr[0]))


def process_gate(h, v, gate, radial_info, last_gate, tables, opened_during=False):
    """One gate through the unit with the drop rule, updating the unit's state.

    tables must hold the state at the gate's first beat. opened_during tells
    that a TABLE_LOAD open landed after the first beat and before the gate
    left, which only the caller's timing knows. A gate is dropped when a
    load is open at any time in that span or when the dwell's class differs
    from the tag, and so is every later gate of the same radial. Returns the
    filter_gate dict with drop 0, a drop beat (drop 1, radial_info invalid
    with the reason) in place of a dropped last gate, or None for any other
    dropped gate. A drop beat defines only gate, last_gate, drop and radial.
    """
    radial = radial_info["radial"]
    if tables.drop_radial is not None and tables.drop_radial != radial:
        tables.drop_radial = None
    if tables.drop_radial is None:
        if tables.loading or opened_during:
            tables.drop_radial, tables.drop_reason = radial, REASON_LOADING
        elif radial_info.get("ratio", gen.UNIFORM) != tables.tag:
            tables.drop_radial, tables.drop_reason = radial, REASON_MISMATCH

    if tables.drop_radial is not None:
        if not last_gate:
            return None
        reason = tables.drop_reason
        tables.drop_radial = None
        if reason == REASON_LOADING:
            tables.dropped_loading = min(tables.dropped_loading + 1, COUNT_MAX)
        else:
            tables.dropped_mismatch = min(tables.dropped_mismatch + 1, COUNT_MAX)
        return dict(drop=1, gate=gate, last_gate=1, radial=dict(radial_info, invalid=1, reason=reason))

    result = filter_gate(h, v, gate, radial_info, tables)
    tables.gate_count = (tables.gate_count + 1) & 0xFFFF
    tables.last_order, tables.last_bypass, tables.last_csr = result["order"], result["bypass"], result["csr"]
    result.update(drop=0, gate=gate, last_gate=int(last_gate), radial=radial_info)
    return result


def filter_radial(h, v, radial_info, tables, first_gate=0):
    """Every gate of one dwell through process_gate, the last one as the radial's last gate.

    h and v as for filter_dwell. Returns the list of what leaves the unit.
    """
    h, v = _as_iq(h), _as_iq(v)
    gates = h.shape[0]
    out = []
    for index in range(gates):
        result = process_gate(h[index], v[index], first_gate + index, radial_info,
                              index == gates - 1, tables)
        if result is not None:
            out.append(result)
    return out


def _as_iq(samples):
    samples = np.asarray(samples)
    if np.iscomplexobj(samples):
        return np.stack([samples.real, samples.imag], axis=-1).astype(np.int64)
    return samples.astype(np.int64)


def filter_dwell(h, v, radial_info, tables=None, first_gate=0):
    """Filter every gate of one dwell, bit for bit as the RTL does, without the drop rule.

    h and v hold the gate vectors of one dwell, shape (gates, 128), either
    complex with integer parts or int with a trailing I/Q axis of 2.
    radial_info is a dict with at least azimuth_first and azimuth_last
    (binary angle, 65,536 counts per turn). Returns a dict with h and v as
    complex arrays of the filtered vectors, and per gate order (31 for a
    bypassed gate), bypass, noise (gates x 3, lag 0, 1, 2 factors with 16
    fraction bits) and csr (the order estimate, 1/64 of a factor of two).
    """
    tables = default_tables() if tables is None else tables
    x = np.stack([_as_iq(h), _as_iq(v)], axis=1)
    gates = first_gate + np.arange(x.shape[0])
    out, order, bypass, noise, csr = filter_gates(x, gates, radial_info, tables)
    out_h = out[:, 0, :, 0] + 1j * out[:, 0, :, 1]
    out_v = out[:, 1, :, 0] + 1j * out[:, 1, :, 1]
    return dict(h=out_h, v=out_v, order=order, bypass=bypass, noise=noise, csr=csr)


def filter_and_moments(h, v, radial_info, moments, tables=None, first_gate=0):
    """Run the filter and hand its output to a moment estimator model.

    moments is called as moments(filtered) with the dict of filter_dwell.
    """
    return moments(filter_dwell(h, v, radial_info, tables, first_gate))


# signal generation for the statistics

@functools.lru_cache(maxsize=16)
def _shaping(width, prt, wavelength, ratio=gen.UNIFORM):
    times = gen.pulse_times(ratio=ratio)
    values, vectors = np.linalg.eigh(gen.clutter_covariance(width, prt, wavelength, times))
    return vectors * np.sqrt(np.clip(values, 0, None))


def gaussian_echo(rng, count, power, velocity=0.0, width=gen.CLUTTER_WIDTH,
                  prt=gen.PRT, wavelength=gen.WAVELENGTH, ratio=gen.UNIFORM):
    """Complex Gaussian echoes with a Gaussian Doppler spectrum, shape (count, 128).

    prt is T1 and the pulse times are those of the ratio class. velocity is
    one figure or one per echo. A positive velocity advances the phase,
    which the moment estimator reads as a negative velocity code.
    """
    shaping = _shaping(width, prt, wavelength, ratio)
    white = (rng.standard_normal((count, PULSES)) + 1j * rng.standard_normal((count, PULSES))) / np.sqrt(2)
    velocity = np.asarray(velocity, dtype=float)[..., None]
    doppler = np.exp(2j * np.pi * 2 * velocity / wavelength * prt * gen.pulse_times(ratio=ratio))
    return np.sqrt(power) * (white @ shaping.T) * doppler


def quantize(samples):
    samples = np.round(samples)
    return np.clip(samples.real, IQ_MIN, IQ_MAX) + 1j * np.clip(samples.imag, IQ_MIN, IQ_MAX)


def suppression_statistic(dwells=400, cnr_db=50.0, noise_rms=16.0, seed=1, tables=None, ratio=gen.UNIFORM):
    """Clutter suppression at the order the estimator picks.

    Each dwell is one gate of 0.25 m/s wide clutter at zero velocity at the
    class's full-size T1 and pulse times, plus white noise of noise_rms per
    component, on H and V. The order is picked from clutter plus noise. The
    same order is then applied to the clutter alone, and the figure is the
    clutter power in over the residual clutter power out, summed over all
    dwells.
    """
    tables = default_tables(ratio) if tables is None else tables
    rng = np.random.default_rng(seed)
    noise_power = 2 * noise_rms ** 2
    clutter_power = noise_power * 10 ** (cnr_db / 10)
    prt = gen.class_prt(ratio)
    info = dict(azimuth_first=0, azimuth_last=0)
    power_in = power_out = 0.0
    orders = []
    forced = Tables(basis=tables.basis, noise=tables.noise, thresholds=tables.thresholds,
                    map_enable=False, force_enable=True, low_orders=tables.low_orders, tag=tables.tag)
    searching = Tables(basis=tables.basis, noise=tables.noise, thresholds=tables.thresholds,
                       map_enable=False, low_orders=tables.low_orders, tag=tables.tag)
    for _ in range(dwells):
        clutter = quantize(gaussian_echo(rng, 2, clutter_power, prt=prt, ratio=ratio))
        noise = np.sqrt(noise_power / 2) * (rng.standard_normal((2, PULSES))
                                            + 1j * rng.standard_normal((2, PULSES)))
        picked = filter_dwell(quantize(clutter[:1] + noise[:1]), quantize(clutter[1:] + noise[1:]),
                              info, searching)
        forced.force_order = int(picked["order"][0])
        residual = filter_dwell(clutter[:1], clutter[1:], info, forced)
        orders.append(forced.force_order)
        power_in += np.sum(np.abs(clutter) ** 2)
        power_out += np.sum(np.abs(residual["h"]) ** 2) + np.sum(np.abs(residual["v"]) ** 2)
    orders = np.array(orders)
    return dict(suppression_db=10 * np.log10(power_in / power_out),
                dwells=dwells, cnr_db=cnr_db, noise_rms=noise_rms, seed=seed,
                clutter_width=gen.CLUTTER_WIDTH, prt=prt, ratio=ratio,
                order_min=int(orders.min()), order_max=int(orders.max()),
                order_mean=float(orders.mean()))


if __name__ == "__main__":
    for ratio, cnr in [(r, c) for r in gen.CLASSES for c in (40.0, 50.0, 60.0)]:
        result = suppression_statistic(cnr_db=cnr, ratio=ratio)
        print(", ".join(f"{key} {value:.4g}" if isinstance(value, float) else f"{key} {value}"
                        for key, value in result.items()))
