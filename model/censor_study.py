"""Model study of per-gate velocity censors for staggered gates under strong clutter.
Usage, from the repository root: python3 -m model.censor_study [--jobs N] [OUTPUT_FILE]"""

import os

# One BLAS thread per worker, set before NumPy loads.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse  # noqa: E402
import math  # noqa: E402
import sys  # noqa: E402
import time  # noqa: E402
from concurrent.futures import ProcessPoolExecutor  # noqa: E402

import numpy as np  # noqa: E402

from model import basis_gen as gen  # noqa: E402
from model import clutter, moments  # noqa: E402
from model import stats  # noqa: E402

# Seed set 1 is the seed of make stats, so the order censor on it gives the
# unfolding bound's own figures. Thresholds are picked on the first three
# sets and judged on the other six.
PICKING_SETS = (1, 2, 3)
REPORT_SETS = (4, 5, 6, 7, 8, 9)
SCAN_SET = 10
CONDITIONS = (None, stats.CLUTTER_TO_NOISE_DB)
SCAN_OFFSETS = (-1.0, -0.5, -0.25, 0.25, 0.5, 1.0)

LIMIT = {ratio: moments.unfold_order(stats.registers(), ratio) for ratio in stats.STAGGERED}

BAND_SHIFT = 10
BANDS = 1 << (16 - BAND_SHIFT)

# keep a gate when its feature is at most (-1) or at least (+1) the threshold
FEATURES = {
    "rule residual": -1,
    "|R(T1)| over the power": +1,
    "|R(T2)| over the power": +1,
    "filter power loss": +1,
}


def condition_name(clutter_db):
    return "no clutter" if clutter_db is None else f"clutter {clutter_db:.0f} dB"


def grid(ratio):
    """Every point of the unfolding bound's grid, with its seed tag and index as in make stats."""
    points = []
    for tag, clutter_db in enumerate(CONDITIONS):
        for snr in stats.UNFOLD_SNRS_DB:
            for index, point in enumerate(stats.unfold_points(ratio)):
                points.append((clutter_db, snr, point, 100 + tag, index))
    return points


def fit_loss_db(h, v, orders, basis):
    """Power loss of weather and noise alone through each gate's own fit, in dB.

    The model knows the weather apart from the clutter and the unit does
    not, so this bounds what any test on the power could do.
    """
    vectors = basis / float(1 << gen.BASIS_FRAC)
    kept = np.arange(vectors.shape[0])[None, :] <= orders[:, None]
    total_in = total_out = 0
    for x in (h, v):
        fit = ((x @ vectors.T) * kept) @ vectors
        total_in = total_in + np.sum(np.abs(x) ** 2, axis=1)
        total_out = total_out + np.sum(np.abs(x - fit) ** 2, axis=1)
    return 10 * np.log10(total_out / total_in)


def gate_features(h, v, side, regs, ratio):
    """Rule residual and the two lag correlations of one gate, from the model's own sums and CORDIC."""
    sums = moments.correlations(h, v, ratio)
    n0h, n1h, n2h = moments.noise_terms(regs[moments.REG_NOISE_H], side, ratio)
    n0v, n1v, n2v = moments.noise_terms(regs[moments.REG_NOISE_V], side, ratio)
    power = sums["r0h"] - n0h + sums["r0v"] - n0v
    r1 = (sums["r1h"][0] - n1h + sums["r1v"][0] - n1v, sums["r1h"][1] + sums["r1v"][1])
    r2 = (sums["r2h"][0] - n2h + sums["r2v"][0] - n2v, sums["r2h"][1] + sums["r2v"][1])
    angle1 = moments.cordic(*r1)[0]
    angle2 = moments.cordic(*r2)[0]

    m = moments.UNFOLD_M[ratio]
    p1 = moments.signed(-angle1, 16)
    p2 = moments.signed(-angle2, 16)
    e = m * moments.signed(p2 - p1, 16) - p1
    residual = abs(e - 65536 * round(e / 65536)) / 65536

    pairs = moments.PAIRS[ratio]
    per_sample = power / pairs[0] if power > 0 else float("nan")
    rho1 = math.hypot(*r1) / pairs[1] / per_sample
    rho2 = math.hypot(*r2) / pairs[2] / per_sample
    return residual, rho1, rho2


def run_point(task):
    """Per-gate results of one point: velocity code, truth, order, censors and features."""
    ratio, seed_set, clutter_db, snr, point, tag, index = task
    tables = clutter.default_tables(ratio)
    tables.map_enable = False

    # the model's other censors, read with the order censor opened
    regs = stats.registers()
    regs[moments.REG_UNFOLD_ORDER] = stats.ALL_ORDERS

    velocity, h, v, echo = stats.unfolding_stimulus(ratio, snr, point, clutter_db,
                                                    [seed_set, ratio, snr, tag, index])
    h_in, v_in = (h, v) if echo is None else (h + echo, v + echo)
    filtered = stats.filter_gates(clutter.quantize(h_in), clutter.quantize(v_in), tables)
    orders = np.asarray(filtered["order"])

    count = len(orders)
    code = np.zeros(count, dtype=np.int64)
    other_ok = np.zeros(count, dtype=bool)
    features = np.zeros((count, 3))
    for k in range(count):
        gate_h, gate_v = stats.iq(filtered["h"][k]), stats.iq(filtered["v"][k])
        side = stats.side_values(filtered, k, ratio)
        codes = moments.gate(gate_h, gate_v, side, regs)
        code[k] = codes["velocity"]
        other_ok[k] = not codes["flags"] >> moments.FLAG_V & 1
        features[k] = gate_features(gate_h, gate_v, side, regs, ratio)

    top = stats.extended_nyquist(ratio)
    truth = np.round(np.asarray(velocity) / top * 32768).astype(np.int64)
    offset = (code - truth + 32768) % 65536 - 32768
    wrong = np.abs(offset) > 32768 / moments.UNFOLD_M[ratio]
    loss = fit_loss_db(h, v, orders, tables.basis)
    return dict(ratio=ratio, seed_set=seed_set, clutter_db=clutter_db, snr=snr, point=point,
                code=code, wrong=wrong, order=orders, other_ok=other_ok,
                residual=features[:, 0], rho1=features[:, 1], rho2=features[:, 2], loss=loss)


def feature_values(result, name):
    return {"rule residual": result["residual"], "|R(T1)| over the power": result["rho1"],
            "|R(T2)| over the power": result["rho2"], "filter power loss": result["loss"]}[name]


# censors, each as a function of a point's result giving the valid gates

def order_censor(result):
    limit = LIMIT[result["ratio"]]
    return result["other_ok"] & (result["order"] <= limit)


def relaxed(result, keep):
    """The order censor, with the gates above UNFOLD_ORDER that keep says kept valid."""
    limit = LIMIT[result["ratio"]]
    return order_censor(result) | (result["other_ok"] & (result["order"] > limit) & keep)


def feature_censor(name, threshold):
    sense = FEATURES[name]

    def valid(result):
        values = feature_values(result, name)
        keep = values <= threshold if sense < 0 else values >= threshold
        return relaxed(result, keep)
    return valid


def band_censor(censored_bands):
    table = np.zeros(BANDS, dtype=bool)
    table[list(censored_bands)] = True

    def valid(result):
        return relaxed(result, ~table[result["code"] >> BAND_SHIFT])
    return valid


def point_share(result, valid):
    kept = valid(result)
    count = int(kept.sum())
    return (int((kept & result["wrong"]).sum()) / count if count else 0.0), count


def within_bound(results, valid):
    return all(point_share(result, valid)[0] <= stats.UNFOLD_BOUND for result in results)


def pick_feature(name, results):
    """Most permissive threshold that keeps every picking point within the bound."""
    sense = FEATURES[name]
    candidates = np.concatenate([feature_values(r, name)[relaxed(r, True) & ~order_censor(r)] for r in results])
    candidates = np.unique(candidates[np.isfinite(candidates)])
    if not len(candidates):
        raise ValueError(f"no censored gate to pick a threshold for {name} from")
    # from the most permissive end, in steps of a hundredth of the gates
    ordered = candidates[::-1] if sense < 0 else candidates
    for threshold in ordered[::max(1, len(ordered) // 100)]:
        if within_bound(results, feature_censor(name, threshold)):
            return threshold
    return None


def pick_bands(results):
    """Fewest bands that keep every picking point within the bound.

    Bands are taken in order of the wrong share of their gates above UNFOLD_ORDER.
    """
    wrong = np.zeros(BANDS)
    total = np.zeros(BANDS)
    for result in results:
        above = relaxed(result, True) & ~order_censor(result)
        bands = result["code"][above] >> BAND_SHIFT
        np.add.at(total, bands, 1)
        np.add.at(wrong, bands, result["wrong"][above])
    ratio = np.divide(wrong, total, out=np.zeros(BANDS), where=total > 0)
    ordered = [int(b) for b in np.argsort(-ratio, kind="stable") if wrong[b]]
    for count in range(len(ordered) + 1):
        if within_bound(results, band_censor(ordered[:count])):
            return sorted(ordered[:count])
    raise ValueError("no band table keeps the picking sets within the bound")


def band_ranges(bands, ratio):
    """Censored bands as velocity ranges in m/s, merged where they touch."""
    top = stats.extended_nyquist(ratio)
    ranges = []
    for band in bands:
        low = moments.signed(band << BAND_SHIFT, 16)
        if ranges and ranges[-1][1] == low:
            ranges[-1][1] = low + (1 << BAND_SHIFT)
        else:
            ranges.append([low, low + (1 << BAND_SHIFT)])
    return ", ".join(f"{a / 32768 * top:+.2f} to {b / 32768 * top:+.2f}" for a, b in ranges)


def by(results, **keys):
    return [r for r in results if all(r[key] == value for key, value in keys.items())]


def valid_share(results, valid):
    count = sum(len(r["code"]) for r in results)
    return sum(int(valid(r).sum()) for r in results) / count


def judge(out, ratio, results, valid, name):
    """Valid shares and the worst share of each report set for one censor."""
    clutter_db = stats.CLUTTER_TO_NOISE_DB
    shares = []
    worst = []
    for seed_set in REPORT_SETS:
        chosen = by(results, ratio=ratio, seed_set=seed_set)
        shares.append(valid_share(by(chosen, clutter_db=clutter_db), valid))
        figures = [(point_share(r, valid)[0], r) for r in chosen]
        worst.append(max(figures, key=lambda item: item[0]))
    report = by(results, ratio=ratio)
    report = [r for r in report if r["seed_set"] in REPORT_SETS]
    clean = valid_share(by(report, clutter_db=None), valid)
    over = [(share, r) for share, r in worst if share > stats.UNFOLD_BOUND]
    figures = [share for share, _ in worst]
    out(f"    {name}: valid under {clutter_db:.0f} dB clutter {100 * min(shares):.1f} to {100 * max(shares):.1f} %, "
        f"worst share {100 * min(figures):.2f} to {100 * max(figures):.2f} % on the report sets, "
        f"{len(over)} of {len(REPORT_SETS)} over {100 * stats.UNFOLD_BOUND:.0f} %, "
        f"valid without clutter {100 * clean:.1f} %")
    for share, r in over:
        out(f"      set {r['seed_set']}: {100 * share:.2f} % at {r['snr']} dB, "
            f"{stats.point_name(r['point']).strip()}, {condition_name(r['clutter_db'])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("output", nargs="?")
    args = parser.parse_args()
    lines = []
    started = time.time()

    def out(text):
        print(text, flush=True)
        lines.append(text)

    tasks = [(ratio, seed_set, *point) for ratio in stats.STAGGERED
             for seed_set in PICKING_SETS + REPORT_SETS for point in grid(ratio)]
    scan = []
    for ratio in stats.STAGGERED:
        for snr in stats.UNFOLD_SNRS_DB:
            scan.append((ratio, SCAN_SET, stats.CLUTTER_TO_NOISE_DB, snr, ("uniform", None), 400, 0))
            for index, blind in enumerate(stats.blind_velocities(ratio)):
                for step, offset in enumerate(SCAN_OFFSETS):
                    scan.append((ratio, SCAN_SET, stats.CLUTTER_TO_NOISE_DB, snr, ("blind", blind + offset),
                                 401 + index, step))
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run_point, tasks, chunksize=4))
        scanned = list(pool.map(run_point, scan, chunksize=4))

    out(f"per-gate velocity censors under strong clutter, a model study ({stats.UNFOLD_GATES} gates per point)")
    out(f"  grid of the unfolding bound in model/stats.py on seed sets {PICKING_SETS[0]} to {REPORT_SETS[-1]}; "
        f"thresholds picked on sets {', '.join(map(str, PICKING_SETS))}, judged on sets "
        f"{REPORT_SETS[0]} to {REPORT_SETS[-1]}")
    out("  a candidate acts only on gates that the order censor censors, "
        "and keeps their velocity valid when its test passes")
    for ratio in stats.STAGGERED:
        name = gen.CLASS_NAMES[ratio]
        limit = LIMIT[ratio]
        class_results = by(results, ratio=ratio)
        picking = [r for r in class_results if r["seed_set"] in PICKING_SETS]
        out("")
        out(f"class {name}, UNFOLD_ORDER {limit}")

        # the order censor on seed set 1
        first = by(class_results, seed_set=1)
        for clutter_db in CONDITIONS:
            chosen = by(first, clutter_db=clutter_db)
            worst = max(point_share(r, order_censor)[0] for r in chosen)
            out(f"  order censor, set 1, {condition_name(clutter_db)}: "
                f"valid {100 * valid_share(chosen, order_censor):.1f} %, worst share {100 * worst:.2f} %")

        # features of the censored gates under clutter, wrong against right
        censored = [(r, relaxed(r, True) & ~order_censor(r))
                    for r in by(class_results, clutter_db=stats.CLUTTER_TO_NOISE_DB)]
        wrong_count = sum(int((mask & r["wrong"]).sum()) for r, mask in censored)
        total = sum(int(mask.sum()) for r, mask in censored)
        if not wrong_count:
            raise ValueError(f"{name}: no censored gate under clutter lands in the wrong interval")
        out(f"  gates above UNFOLD_ORDER under clutter, every set: {wrong_count} of {total} in the wrong interval "
            f"({100 * wrong_count / total:.1f} %)")
        outer = max(stats.blind_velocities(ratio))
        out(f"  median of each test, wrong gates against right ones, over the grid and at +-{outer:.2f} m/s:")
        at_outer = [(r, mask) for r, mask in censored if r["point"][0] == "blind" and abs(r["point"][1]) == outer]
        for feature in FEATURES:
            figures = []
            for chosen in (censored, at_outer):
                values = [np.concatenate([feature_values(r, feature)[mask & (r["wrong"] == wrong)]
                                          for r, mask in chosen]) for wrong in (True, False)]
                figures.append(f"{np.nanmedian(values[0]):.3g} against {np.nanmedian(values[1]):.3g}")
            out(f"    {feature}: {figures[0]}, and {figures[1]}")

        # where the wrong gates land
        top = stats.extended_nyquist(ratio)
        out("  where the wrong gates at the blind velocities land, 5th to 95th percentile and all, every set:")
        for _, velocity in stats.unfold_points(ratio)[:-1]:
            chosen = [(r, mask) for r, mask in censored if r["point"] == ("blind", velocity)]
            codes = np.concatenate([r["code"][mask & r["wrong"]] for r, mask in chosen])
            if not len(codes):
                out(f"    {velocity:+6.2f} m/s: no wrong gate")
                continue
            read = (codes + 32768) % 65536 - 32768
            read = read / 32768 * top
            out(f"    {velocity:+6.2f} m/s: {len(codes)} wrong gates read {np.percentile(read, 5):+.2f} to "
                f"{np.percentile(read, 95):+.2f} m/s, all {read.min():+.2f} to {read.max():+.2f} m/s")

        # candidates
        out("  candidates, judged on the report sets:")
        for feature in FEATURES:
            threshold = pick_feature(feature, picking)
            if threshold is None:
                out(f"    {feature}: no threshold keeps any gate and the picking sets within the bound")
                continue
            out(f"    {feature}: threshold {threshold:.4g}")
            judge(out, ratio, class_results, feature_censor(feature, threshold), feature)
        bands = pick_bands(picking)
        censor = band_censor(bands)
        out(f"    velocity bands: {len(bands)} of {BANDS} bands censored above UNFOLD_ORDER, "
            f"{band_ranges(bands, ratio) or 'none'} m/s")
        judge(out, ratio, class_results, censor, "velocity bands")
        for snr in stats.UNFOLD_SNRS_DB:
            kept = [point_share(r, censor)[1] / len(r["code"])
                    for r in by(class_results, clutter_db=stats.CLUTTER_TO_NOISE_DB, snr=snr)
                    if r["seed_set"] in REPORT_SETS and abs(r["point"][1] or 0) == outer]
            out(f"      valid at +-{outer:.2f} m/s, {snr} dB, under clutter: {100 * min(kept):.1f} to "
                f"{100 * max(kept):.1f} % of the gates")

        # between the grid's points, set 10
        out(f"  velocity bands between the grid's points, set {SCAN_SET}, clutter "
            f"{stats.CLUTTER_TO_NOISE_DB:.0f} dB, velocities {', '.join(f'{o:+g}' for o in SCAN_OFFSETS)} m/s "
            "from each blind velocity:")
        for snr in stats.UNFOLD_SNRS_DB:
            chosen = by(scanned, ratio=ratio, snr=snr)
            whole = [r for r in chosen if r["point"][0] == "uniform"]
            single = [r for r in chosen if r["point"][0] == "blind"]
            over = [(point_share(r, censor), r["point"][1]) for r in single]
            over = [(share, count, velocity) for (share, count), velocity in over if share > stats.UNFOLD_BOUND]
            worst = max(point_share(r, censor)[0] for r in single)
            out(f"    {snr} dB: whole interval {100 * point_share(whole[0], censor)[0]:.2f} %, "
                f"worst single velocity {100 * worst:.2f} %, {len(over)} of {len(single)} over the bound"
                + "".join(f"; {velocity:+.2f} m/s {100 * share:.2f} % of {count}" for share, count, velocity in over))

    out("")
    out(f"study took {time.time() - started:.0f} s")
    if args.output:
        with open(args.output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
