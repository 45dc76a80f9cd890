"""Statistics of the bit-exact model: residual phase, clutter suppression,
reflectivity error, staggered velocity unfolding and its availability under
clutter. Usage: python3 -m model.stats OUTPUT_FILE"""

import os

# One BLAS thread, because the run is sized for one core and more threads only
# contend with other jobs on a shared machine. Must be set before NumPy loads.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import math  # noqa: E402
import sys  # noqa: E402
import time  # noqa: E402
import traceback  # noqa: E402

import numpy as np  # noqa: E402

from model import basis_gen as gen  # noqa: E402
from model import burst, clutter, moments  # noqa: E402

# S-band dwell at the lowest Nyquist velocity, uniform PRT
WAVELENGTH = 0.107
PRF = 326.1
PULSES = 128
NYQUIST = WAVELENGTH * PRF / 4

# staggered dwells at the longest T1 of both classes
T1 = gen.T1_STAGGERED * gen.GATE_TICK
STAGGERED = (gen.RATIO_2_3, gen.RATIO_3_4)

WEATHER_VELOCITY = 5.0
WEATHER_WIDTH = 2.0
WEATHER_RHOHV = 0.98
CLUTTER_WIDTH = 0.25
CLUTTER_TO_NOISE_DB = 50.0
NOISE_POWER = 1.0e3
SNRS_DB = (0, 1, 2, 3, 5, 10, 20)
DWELLS = 2000
SEED = 1

NOISE_ONE = 1 << 16

# unfolding: gates per point and the specification's bound
UNFOLD_SNRS_DB = (10, 20)
UNFOLD_GATES = 2000
UNFOLD_BOUND = 0.01
ALL_ORDERS = 63 | 63 << 8
AVAILABILITY_CNRS_DB = range(0, 51, 5)

TARGET_PHASE_DEG = 0.1
TARGET_SUPPRESSION_DB = 50.0
TARGET_BIAS_DB = 1.0


def spectral_series(rng, power, velocity, width, count):
    """count series of PULSES complex samples with a Gaussian spectrum (m/s)."""
    frequency = np.fft.fftfreq(PULSES)
    centre = -velocity / (2 * NYQUIST)
    sigma = width / (2 * NYQUIST)
    offset = (frequency - centre + 0.5) % 1 - 0.5
    spectrum = np.exp(-0.5 * (offset / sigma) ** 2)
    spectrum /= spectrum.sum()
    white = rng.standard_normal((count, PULSES)) + 1j * rng.standard_normal((count, PULSES))
    return np.fft.ifft(white * np.sqrt(spectrum / 2), axis=1) * PULSES * math.sqrt(power)


def staggered_series(rng, ratio, power, velocity, width, count):
    """Gaussian echoes over the class's pulse times at T1; a positive velocity recedes."""
    return clutter.gaussian_echo(rng, count, power, -np.asarray(velocity), width, T1, WAVELENGTH, ratio)


def noise_series(rng, power, count):
    return math.sqrt(power / 2) * (rng.standard_normal((count, PULSES)) + 1j * rng.standard_normal((count, PULSES)))


def to_samples(x):
    limit = (1 << 17) - 1
    re = np.clip(np.round(x.real), -limit - 1, limit).astype(np.int64)
    im = np.clip(np.round(x.imag), -limit - 1, limit).astype(np.int64)
    return np.stack([re, im], axis=-1)


def registers():
    regs = moments.registers_reset()
    regs[moments.REG_NOISE_H] = int(NOISE_POWER * 16)
    regs[moments.REG_NOISE_V] = int(NOISE_POWER * 16)
    return regs


def side_values(filtered, index, ratio, noise=None):
    noise = filtered["noise"][index] if noise is None else noise
    return {"gate": 0, "order": int(filtered["order"][index]), "bypass": int(filtered["bypass"][index]),
            "noise0": int(noise[0]), "noise1": int(noise[1]), "noise2": int(noise[2]), "ratio": ratio}


def iq(samples):
    return np.stack([samples.real, samples.imag], axis=-1).astype(np.int64)


def filter_gates(h, v, tables):
    return clutter.filter_dwell(h, v, {"azimuth_first": 0, "azimuth_last": 0}, tables)


# reflectivity error

def run_gates(rng, snr_db, mode, ratio, tables, count):
    """Mean reflectivity error (dB), rhohv bias and filter orders for one condition.

    mode: "bypass" (no clutter, unfiltered) or "filtered" (clutter, filter
    and its noise terms). A filtered run also gives the error with the noise
    taken as white (factors 1, 0, 0), from the same filtered samples.
    """
    signal = NOISE_POWER * 10 ** (snr_db / 10)
    clutter_power = NOISE_POWER * 10 ** (CLUTTER_TO_NOISE_DB / 10)
    if ratio == gen.UNIFORM:
        common = spectral_series(rng, signal, WEATHER_VELOCITY, WEATHER_WIDTH, count)
        other = spectral_series(rng, signal, WEATHER_VELOCITY, WEATHER_WIDTH, count)
    else:
        common = staggered_series(rng, ratio, signal, WEATHER_VELOCITY, WEATHER_WIDTH, count)
        other = staggered_series(rng, ratio, signal, WEATHER_VELOCITY, WEATHER_WIDTH, count)
    h = common + noise_series(rng, NOISE_POWER, count)
    v = WEATHER_RHOHV * common + math.sqrt(1 - WEATHER_RHOHV**2) * other + noise_series(rng, NOISE_POWER, count)
    if mode != "bypass":
        if ratio == gen.UNIFORM:
            echo = spectral_series(rng, clutter_power, 0.0, CLUTTER_WIDTH, count)
        else:
            echo = staggered_series(rng, ratio, clutter_power, 0.0, CLUTTER_WIDTH, count)
        h = h + echo
        v = v + echo

    # the filter sees the quantized samples, as the clutter unit does
    h = to_samples(h) @ np.array([1, 1j])
    v = to_samples(v) @ np.array([1, 1j])
    if mode == "bypass":
        filtered = {"h": h, "v": v, "order": np.full(count, 31), "bypass": np.ones(count, dtype=int),
                    "noise": np.tile([NOISE_ONE, 0, 0], (count, 1))}
    else:
        filtered = filter_gates(h, v, tables)

    regs = registers()
    results = {}
    for variant in ("scaled", "white") if mode != "bypass" else ("scaled",):
        powers, correlations = [], []
        for k in range(count):
            white = (NOISE_ONE, 0, 0) if variant == "white" else None
            codes = moments.gate(to_samples(filtered["h"][k]), to_samples(filtered["v"][k]),
                                 side_values(filtered, k, ratio, white), regs)
            powers.append(10 ** (moments.signed(codes["reflectivity"], 16) / 1000))
            correlations.append(codes["rhohv"] / 65535)
        # range offset 16 puts gate 0 at one gate unit, so z_cal 0 reads 10 log10(S / 128)
        bias = 10 * math.log10(np.mean(powers)) - 10 * math.log10(signal)
        results[variant] = (bias, float(np.mean(correlations)) - WEATHER_RHOHV)
    orders = np.asarray(filtered["order"])
    return results, (int(orders.min()), float(orders.mean()), int(orders.max()))


def reflectivity_error(ratio, out):
    rng = np.random.default_rng(SEED)
    tables = clutter.default_tables(ratio)
    name = gen.CLASS_NAMES[ratio]
    if ratio == gen.UNIFORM:
        timing = f"PRF {PRF} Hz, v_a {NYQUIST:.2f} m/s"
    else:
        timing = f"T1 {gen.T1_STAGGERED} ticks, extended v_a {extended_nyquist(ratio):.2f} m/s"
    out(f"reflectivity error, {name} (bit-exact moments model)")
    out(f"  conditions: wavelength {WAVELENGTH * 100:.1f} cm, {timing}, "
        f"{PULSES} pulses, weather {WEATHER_VELOCITY} m/s wide {WEATHER_WIDTH} m/s, rhohv {WEATHER_RHOHV}, "
        f"clutter at 0 m/s wide {CLUTTER_WIDTH} m/s, CNR {CLUTTER_TO_NOISE_DB:.0f} dB, "
        f"{DWELLS} dwells per point, seed {SEED}")
    out(f"  filter: model/clutter.py filter_dwell with the {name} tables")
    out("  bias is 10 log10 of the mean linear power over the dwells against the weather's own power")
    out("  SNR dB   filtered Z bias dB   bypassed Z bias dB   noise-as-white Z bias dB   "
        "filtered rhohv bias   bypassed rhohv bias")
    worst = 0.0
    order_range = []
    for snr in SNRS_DB:
        filtered, orders = run_gates(rng, snr, "filtered", ratio, tables, DWELLS)
        bypassed, _ = run_gates(rng, snr, "bypass", ratio, tables, DWELLS)
        order_range.append(orders)
        out(f"  {snr:6d}   {filtered['scaled'][0]:+18.2f}   {bypassed['scaled'][0]:+18.2f}   "
            f"{filtered['white'][0]:+24.2f}   {filtered['scaled'][1]:+19.4f}   {bypassed['scaled'][1]:+19.4f}")
        worst = max(worst, abs(filtered["scaled"][0]), abs(bypassed["scaled"][0]))
    low = min(o[0] for o in order_range)
    high = max(o[2] for o in order_range)
    out(f"  filter orders on the filtered gates: {low} to {high}, mean "
        + ", ".join(f"{o[1]:.1f}" for o in order_range) + " by SNR")
    met = worst <= TARGET_BIAS_DB
    out(f"  reflectivity target of {TARGET_BIAS_DB} dB from 0 dB SNR up: {'met' if met else 'MISSED'} "
        f"(largest {worst:.2f} dB)")
    return met, f"largest bias {worst:.2f} dB (at most {TARGET_BIAS_DB:.0f} dB)"


# velocity unfolding

def extended_nyquist(ratio):
    first, second = gen.INTERVALS[ratio]
    return WAVELENGTH / (4 * T1 * (second - first) / first)


def blind_velocities(ratio):
    """k lambda / (2 (T1 + T2)) inside the extended interval."""
    first, second = gen.INTERVALS[ratio]
    step = WAVELENGTH / (2 * T1 * (first + second) / first)
    top = extended_nyquist(ratio)
    return [k * step for k in range(-4, 5) if abs(k * step) < top]


def unfold_points(ratio):
    """Velocity points, the blind velocities from the outermost in, then the whole interval."""
    points = sorted(blind_velocities(ratio), key=lambda v: (-abs(v), v))
    return [("blind", v) for v in points] + [("uniform", None)]


def unfolding_stimulus(ratio, snr_db, point, clutter_db, seed):
    """True velocities, weather with noise on H and V, and the clutter echo (None without) of one point."""
    rng = np.random.default_rng(seed)
    kind, velocity = point
    top = extended_nyquist(ratio)
    if kind == "uniform":
        velocity = rng.uniform(-top, top, UNFOLD_GATES)
    velocity = np.broadcast_to(velocity, (UNFOLD_GATES,))
    signal = NOISE_POWER * 10 ** (snr_db / 10)
    common = staggered_series(rng, ratio, signal, velocity, WEATHER_WIDTH, UNFOLD_GATES)
    other = staggered_series(rng, ratio, signal, velocity, WEATHER_WIDTH, UNFOLD_GATES)
    h = common + noise_series(rng, NOISE_POWER, UNFOLD_GATES)
    v = (WEATHER_RHOHV * common + math.sqrt(1 - WEATHER_RHOHV**2) * other
         + noise_series(rng, NOISE_POWER, UNFOLD_GATES))
    echo = None
    if clutter_db is not None:
        echo = staggered_series(rng, ratio, NOISE_POWER * 10 ** (clutter_db / 10), 0.0, CLUTTER_WIDTH,
                                UNFOLD_GATES)
    return velocity, h, v, echo


def unfolding_gates(ratio, snr_db, point, clutter_db, tables, seed):
    """True velocities and filtered gates of one point, clutter_db None for no clutter."""
    velocity, h, v, echo = unfolding_stimulus(ratio, snr_db, point, clutter_db, seed)
    if echo is not None:
        h = h + echo
        v = v + echo
    return velocity, filter_gates(clutter.quantize(h), clutter.quantize(v), tables)


def unfolding_point(ratio, snr_db, point, clutter_db, tables, regs, seed):
    """Wrong-interval count over the gates with an uncensored velocity.

    A gate is in the wrong interval when its velocity code is further than
    half the spacing of the candidate intervals (32,768 / m codes) from the
    true velocity, taken round the wrapped 16-bit code.
    """
    velocity, filtered = unfolding_gates(ratio, snr_db, point, clutter_db, tables, seed)
    top = extended_nyquist(ratio)
    spacing = 32768 / moments.UNFOLD_M[ratio]
    wrong = valid = censored = 0
    for k in range(UNFOLD_GATES):
        codes = moments.gate(iq(filtered["h"][k]), iq(filtered["v"][k]), side_values(filtered, k, ratio), regs)
        censored += codes["flags"] >> moments.FLAG_UNFOLD & 1
        if codes["flags"] >> moments.FLAG_V & 1:
            continue
        valid += 1
        truth = round(velocity[k] / top * 32768)
        wrong += abs(moments.signed(codes["velocity"] - truth, 16)) > spacing
    orders = filtered["order"]
    return dict(wrong=wrong, valid=valid, censored=censored, order_min=int(orders.min()),
                order_max=int(orders.max()))


def share(result):
    return result["wrong"] / result["valid"] if result["valid"] else 0.0


def point_name(point):
    kind, velocity = point
    return f"{velocity:+7.2f} m/s" if kind == "blind" else "whole interval"


def point_line(snr_db, point, result):
    return (f"  {snr_db:3d} dB  {point_name(point):>15}  {result['wrong']:5d} / {result['valid']:5d}  "
            f"{100 * share(result):6.2f} %  censored {100 * result['censored'] / UNFOLD_GATES:6.2f} %  "
            f"orders {result['order_min']} to {result['order_max']}")


def point_seed(ratio, snr_db, tag, index):
    return [SEED, ratio, snr_db, tag, index]


def unfold_order_check(ratio, out):
    """UNFOLD_ORDER's reset value must be the highest forced order within the bound.

    The filter is forced to the order, without clutter, and nothing is
    censored. Every point must be within the bound at the reset value, and
    some point must be over it one order higher, where the run stops at the
    first point over the bound.
    """
    name = gen.CLASS_NAMES[ratio]
    value = moments.UNFOLD_ORDER_RESET[ratio]
    regs = registers()
    regs[moments.REG_UNFOLD_ORDER] = ALL_ORDERS
    out(f"unfolding order, {name}: UNFOLD_ORDER resets to {value}")
    out(f"  weather {WEATHER_WIDTH} m/s wide, no clutter, filter forced, T1 {gen.T1_STAGGERED} ticks, "
        f"extended v_a {extended_nyquist(ratio):.2f} m/s, {UNFOLD_GATES} gates per point")
    verdicts = []
    for order in (value, value + 1):
        tables = clutter.default_tables(ratio)
        tables.map_enable = False
        tables.force_enable = True
        tables.force_order = order
        out(f"  forced order {order}:   SNR  velocity          wrong / valid   share")
        over = None
        for snr in UNFOLD_SNRS_DB:
            for index, point in enumerate(unfold_points(ratio)):
                result = unfolding_point(ratio, snr, point, None, tables, regs,
                                         point_seed(ratio, snr, order, index))
                out(point_line(snr, point, result))
                if share(result) > UNFOLD_BOUND and (over is None or share(result) > share(over[2])):
                    over = (snr, point, result)
                    if order > value:
                        break
            if over and order > value:
                break
        verdicts.append(over)
    within, above = verdicts
    met = within is None and above is not None
    if within is not None:
        snr, point, result = within
        detail = (f"order {value} over the bound at {snr} dB, {point_name(point).strip()}, "
                  f"{100 * share(result):.2f} %")
    elif above is None:
        detail = f"order {value + 1} is within the bound too, so {value} is not the highest"
    else:
        snr, point, result = above
        detail = (f"{value} within the bound, {value + 1} over it at {snr} dB, "
                  f"{point_name(point).strip()}, {100 * share(result):.2f} %")
    out(f"  {detail}: {'met' if met else 'MISSED'}")
    return met, detail


def unfolding_bound(ratio, out):
    """Wrong-interval share with the selector's orders and the reset UNFOLD_ORDER."""
    name = gen.CLASS_NAMES[ratio]
    regs = registers()
    tables = clutter.default_tables(ratio)
    tables.map_enable = False
    out(f"velocity unfolding, {name}: bound {100 * UNFOLD_BOUND:.0f} % of the gates with an uncensored velocity")
    out(f"  weather {WEATHER_WIDTH} m/s wide, orders from the selector with the {name} tables, "
        f"UNFOLD_ORDER {moments.unfold_order(regs, ratio)}, T1 {gen.T1_STAGGERED} ticks, "
        f"extended v_a {extended_nyquist(ratio):.2f} m/s, {UNFOLD_GATES} gates per point, seed {SEED}")
    worst = None
    censored = {}
    valid = {}
    for clutter_db in (None, CLUTTER_TO_NOISE_DB):
        label = "no clutter" if clutter_db is None else f"clutter {clutter_db:.0f} dB over the noise"
        out(f"  {label}:  SNR  velocity          wrong / valid   share")
        total = 0
        valid[label] = 0
        for snr in UNFOLD_SNRS_DB:
            for index, point in enumerate(unfold_points(ratio)):
                tag = 0 if clutter_db is None else 1
                result = unfolding_point(ratio, snr, point, clutter_db, tables, regs,
                                         point_seed(ratio, snr, 100 + tag, index))
                out(point_line(snr, point, result))
                total += result["censored"]
                valid[label] += result["valid"]
                if worst is None or share(result) > share(worst[2]):
                    worst = (snr, point, result, label)
        censored[label] = total / (UNFOLD_GATES * len(UNFOLD_SNRS_DB) * len(unfold_points(ratio)))
    snr, point, result, label = worst
    # A condition in which every gate is censored shows nothing about the
    # unfolding, so it cannot meet the bound.
    unmeasured = [key for key, count in valid.items() if count == 0]
    met = share(result) <= UNFOLD_BOUND and not unmeasured
    detail = (f"worst {100 * share(result):.2f} % ({result['wrong']} of {result['valid']}) at {snr} dB, "
              f"{point_name(point).strip()}, {label}; censored by UNFOLD_ORDER "
              + ", ".join(f"{100 * value:.1f} % with {key}" for key, value in censored.items()))
    if unmeasured:
        detail += "; no valid gate with " + " or ".join(unmeasured) + ", so the bound is not shown there"
    out(f"  {detail}: {'met' if met else 'MISSED'}")
    return met, detail


def coarse_codes(filtered, regs, ratio):
    """Coarse velocity code d = p2 - p1 of every gate, from its noise-corrected lag sums.

    The phases are taken in floating point, so this does not share the
    model's CORDIC or rule table. Every sum stays below 2**53, so float64
    holds it exactly.
    """
    turn = 65536 / (2 * np.pi)
    pairs = moments.PAIRS[ratio]
    noise = np.asarray(filtered["noise"], dtype=np.int64)
    factors = [(noise[:, lag] + (1 << 17)) % (1 << 18) - (1 << 17) for lag in (1, 2)]
    sums = [0, 0]
    for samples, offset in ((filtered["h"], moments.REG_NOISE_H), (filtered["v"], moments.REG_NOISE_V)):
        power = regs[offset] & 0xFFFFFF
        products = samples[:, 1:] * np.conj(samples[:, :-1])
        for lag, part in enumerate((products[:, 0::2], products[:, 1::2])):
            correction = (factors[lag] * power * pairs[lag + 1]) >> moments.NOISE_SHIFT
            sums[lag] = sums[lag] + part.sum(axis=1) - correction
    return (turn * (np.angle(sums[0]) - np.angle(sums[1])) + 32768) % 65536 - 32768


def availability_point(ratio, snr_db, clutter_db, tables, regs, seed):
    """Valid and wrong-interval gates spread over the interval, with the model's censor checked per gate.

    A gate must carry the order censor exactly when it was filtered above
    UNFOLD_ORDER, and every velocity code must lie within half a candidate
    spacing of the coarse code, which the rule table guarantees. A gate that
    breaks either stops the run, because the table would then describe
    another unfolding than the specified one.
    """
    velocity, filtered = unfolding_gates(ratio, snr_db, ("uniform", None), clutter_db, tables, seed)
    top = extended_nyquist(ratio)
    limit = moments.unfold_order(regs, ratio)
    spacing = 32768 / moments.UNFOLD_M[ratio]
    # each float phase is within a code of the CORDIC's, and the velocity rounds by half a code
    slack = 4
    coarse = coarse_codes(filtered, regs, ratio)
    wrong = valid = 0
    for k in range(UNFOLD_GATES):
        h, v, side = iq(filtered["h"][k]), iq(filtered["v"][k]), side_values(filtered, k, ratio)
        codes = moments.gate(h, v, side, regs)
        flags = codes["flags"]
        above = not side["bypass"] and side["order"] > limit
        if (flags >> moments.FLAG_UNFOLD & 1) != above or (above and not flags >> moments.FLAG_V & 1):
            raise ValueError(f"gate {k} at order {side['order']} against UNFOLD_ORDER {limit} "
                             f"has flags 0x{flags:04x}")
        offset = (codes["velocity"] - coarse[k] + 32768) % 65536 - 32768
        if abs(offset) > spacing + slack:
            raise ValueError(f"gate {k}: velocity code {codes['velocity']} is {offset:+.0f} codes from "
                             f"the coarse code, beyond half the spacing of {spacing:.0f}")
        if flags >> moments.FLAG_V & 1:
            continue
        valid += 1
        truth = round(velocity[k] / top * 32768)
        wrong += abs(moments.signed(codes["velocity"] - truth, 16)) > spacing
    orders = filtered["order"]
    return dict(wrong=wrong, valid=valid, order_min=int(orders.min()), order_max=int(orders.max()))


def censored_from(rows, snr_db, share_valid):
    """Lowest clutter-to-noise ratio of the grid from which at most share_valid of the gates stay valid."""
    start = None
    for clutter_db, results in rows:
        if results[snr_db]["valid"] > share_valid * UNFOLD_GATES:
            start = None
        elif start is None:
            start = clutter_db
    return start


def velocity_availability(ratio, out):
    """Valid share and wrong-interval share against clutter at the selector orders, reported and not a target."""
    name = gen.CLASS_NAMES[ratio]
    regs = registers()
    tables = clutter.default_tables(ratio)
    tables.map_enable = False
    out(f"velocity availability, {name}: selector orders with the {name} tables, UNFOLD_ORDER "
        f"{moments.unfold_order(regs, ratio)}, not a target")
    out(f"  weather {WEATHER_WIDTH} m/s wide spread over the extended interval ({extended_nyquist(ratio):.2f} m/s), "
        f"clutter {CLUTTER_WIDTH} m/s wide at 0 m/s, T1 {gen.T1_STAGGERED} ticks, {UNFOLD_GATES} gates per point, "
        f"seed {SEED}")
    out("  wrong is the share of the valid gates unfolded into the wrong interval")
    header = "  CNR dB"
    for snr in UNFOLD_SNRS_DB:
        header += f"   {snr:2d} dB SNR: valid   wrong / valid   share   orders"
    out(header)
    rows = []
    for clutter_db in AVAILABILITY_CNRS_DB:
        results = {}
        line = f"  {clutter_db:6d}"
        for snr in UNFOLD_SNRS_DB:
            result = availability_point(ratio, snr, clutter_db, tables, regs,
                                        point_seed(ratio, snr, 300, clutter_db))
            results[snr] = result
            figure = f"{100 * share(result):6.2f} %" if result["valid"] else "       -"
            line += (f"   {100 * result['valid'] / UNFOLD_GATES:15.2f} %   {result['wrong']:5d} / {result['valid']:5d}"
                     f"  {figure}   {result['order_min']:2d} to {result['order_max']:2d}")
        out(line)
        rows.append((clutter_db, results))
    for snr in UNFOLD_SNRS_DB:
        most, every = (censored_from(rows, snr, limit) for limit in (0.5, 0))
        out(f"  {snr} dB SNR: velocity censored in at least half the gates from "
            + ("no grid point" if most is None else f"{most} dB CNR")
            + ", in every gate from " + ("no grid point" if every is None else f"{every} dB CNR"))
    return True, ""


def interval_ends(ratio, out):
    """Gates at 98 % of the extended Nyquist velocity, where p1 wraps; not a target."""
    regs = registers()
    tables = clutter.default_tables(ratio)
    tables.map_enable = False
    top = extended_nyquist(ratio)
    out(f"interval ends, {gen.CLASS_NAMES[ratio]}: selector orders, no clutter, not a target")
    for snr in UNFOLD_SNRS_DB:
        for index, velocity in enumerate((-0.98 * top, 0.98 * top)):
            result = unfolding_point(ratio, snr, ("blind", velocity), None, tables, regs,
                                     point_seed(ratio, snr, 200, index))
            out(point_line(snr, ("blind", velocity), result))
    return True, ""


def main():
    if len(sys.argv) != 2:
        print("usage: python3 -m model.stats OUTPUT_FILE")
        return 2
    lines = []
    summary = []
    started = time.time()

    def out(text):
        print(text, flush=True)
        lines.append(text)

    def target(name, run, scored=True):
        try:
            met, detail = run()
        except Exception as error:  # a run that cannot complete is a miss
            out(f"{name}: could not complete: {error!r}")
            out(traceback.format_exc().rstrip())
            met, detail, scored = False, f"could not complete ({type(error).__name__})", True
        if scored:
            summary.append((met, name, detail))
        out("")

    def residual_phase():
        result = burst.residual_phase()
        met = result["rms_deg"] <= TARGET_PHASE_DEG
        out(f"residual phase (model/burst.py residual_phase): {result['rms_deg']:.4f} deg rms over "
            f"{result['pulses']} pulses, {result['jitter_deg']} deg rms jitter, {result['snr_db']:.0f} dB burst SNR, "
            f"target {TARGET_PHASE_DEG} deg: {'met' if met else 'MISSED'}")
        out("  the burst fit works on each pulse alone, so this one figure holds for every PRT class")
        return met, f"{result['rms_deg']:.4f} deg rms (at most {TARGET_PHASE_DEG} deg)"

    def suppression(ratio):
        result = clutter.suppression_statistic(ratio=ratio)
        figure = float(result["suppression_db"])
        met = figure >= TARGET_SUPPRESSION_DB
        out(f"clutter suppression, {gen.CLASS_NAMES[ratio]} (model/clutter.py suppression_statistic): "
            f"{figure:.1f} dB over {result['dwells']} dwells of {CLUTTER_WIDTH} m/s clutter at CNR "
            f"{result['cnr_db']:.0f} dB, T1 {result['prt'] * 1e3:.3f} ms, orders {result['order_min']} to "
            f"{result['order_max']}, seed {result['seed']}, target {TARGET_SUPPRESSION_DB:.0f} dB: "
            f"{'met' if met else 'MISSED'}")
        return met, f"{figure:.1f} dB (at least {TARGET_SUPPRESSION_DB:.0f} dB)"

    target("residual phase, every class", residual_phase)
    for ratio in gen.CLASSES:
        target(f"clutter suppression, {gen.CLASS_NAMES[ratio]}", lambda: suppression(ratio))
        target(f"reflectivity error, {gen.CLASS_NAMES[ratio]}", lambda: reflectivity_error(ratio, out))
    for ratio in STAGGERED:
        target(f"UNFOLD_ORDER, {gen.CLASS_NAMES[ratio]}", lambda: unfold_order_check(ratio, out))
        target(f"unfolding bound, {gen.CLASS_NAMES[ratio]}", lambda: unfolding_bound(ratio, out))
        target(f"interval ends, {gen.CLASS_NAMES[ratio]}", lambda: interval_ends(ratio, out), scored=False)
    for ratio in STAGGERED:
        target(f"velocity availability, {gen.CLASS_NAMES[ratio]}", lambda: velocity_availability(ratio, out),
               scored=False)

    out(f"summary ({time.time() - started:.0f} s)")
    for met, name, detail in summary:
        out(f"  {'PASS' if met else 'FAIL'}  {name}: {detail}")
    missed = sum(not met for met, _, _ in summary)
    out(f"{len(summary) - missed} passed, {missed} failed")

    with open(sys.argv[1], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
