#!/usr/bin/env python3
"""Basis, noise-term and threshold tables of the clutter filter.

Run from the repository root to regenerate rtl/clutter/clutter_tables_pkg.sv,
with --check to fail when the committed package differs from what this
script produces now, or with --load CLASS to print the register writes of
one class's checked table load (--unchecked for release 1.1's load without
the CRC write).
"""

import argparse
import functools
import hashlib
import sys
import zlib
from pathlib import Path

import numpy as np

PULSES = 128
BYPASS_ORDER = 31

# ratio classes, with T1 and T2 in the smallest whole units
UNIFORM, RATIO_2_3, RATIO_3_4 = 0, 1, 2
CLASSES = (UNIFORM, RATIO_2_3, RATIO_3_4)
CLASS_NAMES = {UNIFORM: "uniform", RATIO_2_3: "2:3", RATIO_3_4: "3:4"}
INTERVALS = {UNIFORM: (1, 1), RATIO_2_3: (2, 3), RATIO_3_4: (3, 4)}

# highest order per class, and the table that holds every class
P_MAX = 28
P_MAX_STAGGERED = 36
ORDERS = P_MAX + 1
TABLE_ORDERS = P_MAX_STAGGERED + 1
BASIS_WORDS = TABLE_ORDERS * PULSES
THRESHOLD_ENTRIES = 64
THRESHOLD_NEVER = 2**15 - 1

BASIS_FRAC = 17
NOISE_FRAC = 16
LOG_FRAC = 6
COEF_SHIFT = 4
LOW_ORDERS = ORDERS

# full-size dwells that set the filter orders
WAVELENGTH = 0.107
GATE_TICK = 160 / 96e6
PRT = 1840 * GATE_TICK
T1_STAGGERED = 1848
CLUTTER_WIDTH = 0.25
ORDER_MARGIN_DB = 14.0

# block offsets of the table port
REG_THRESHOLD = 0x10
REG_BASIS_WRITE = 0x30
REG_NOISE_WRITE = 0x34
REG_TABLE_LOAD = 0x38
REG_TABLE_CRC = 0x40

PACKAGE = Path("rtl/clutter/clutter_tables_pkg.sv")

# digest of the package of release 1.0 (7c66995), in the order of release_digest
RELEASE_DIGEST = "d0e84bf3d42b00a447f298240005a10e8f6b6ee66d36bb7e7454eb93fdfcb426"


def p_max(ratio):
    return P_MAX if ratio == UNIFORM else P_MAX_STAGGERED


def pulse_times(count=PULSES, ratio=UNIFORM):
    """Pulse times in units of T1, pulse 0 at 0, T1 after even pulses and T2 after odd ones."""
    first, second = INTERVALS[ratio]
    steps = np.where(np.arange(count - 1) % 2 == 0, first, second)
    return np.concatenate([[0], np.cumsum(steps)]).astype(float) / first


def class_prt(ratio):
    """T1 in seconds of the dwell that sets the class's orders."""
    return PRT if ratio == UNIFORM else T1_STAGGERED * GATE_TICK


def orthonormal_basis(times, orders=ORDERS):
    """Discrete orthonormal polynomials over the given pulse times."""
    t = np.asarray(times, dtype=float)
    t = (t - t.mean()) / (np.ptp(t) / 2)
    basis = np.zeros((orders, t.size))
    basis[0] = 1 / np.sqrt(t.size)
    for k in range(1, orders):
        v = t * basis[k - 1]
        # Gram-Schmidt twice, so round-off stays far below one basis LSB
        for _ in range(2):
            v -= basis[:k].T @ (basis[:k] @ v)
        basis[k] = v / np.linalg.norm(v)
    return basis


def quantize_basis(basis):
    table = np.round(basis * 2**BASIS_FRAC).astype(np.int64)
    assert np.abs(table).max() < 2**17, "basis entry outside 18-bit signed"
    return table


def projector(table, order):
    b = table[: order + 1].astype(float) / 2**BASIS_FRAC
    return b.T @ b


def noise_terms(table, ratio=UNIFORM):
    """White-noise factors after the fit of each order, 16 fraction bits.

    Uniform: entry [P, m] is the mean over n of (I - H_P)[n, n+m] for lags
    0, 1 and 2, which is what a lag-m sum normalised by 1/(N-m) sees of unit
    white noise. Staggered: lag 0 as uniform, then the means of
    (I - H_P)[n, n-1] over odd n (the 64 T1 pairs) and over even n from 2
    (the 63 T2 pairs).
    """
    n = table.shape[1]
    odd = np.arange(1, n, 2)
    even = np.arange(2, n, 2)
    terms = np.zeros((table.shape[0], 3), dtype=np.int64)
    for order in range(table.shape[0]):
        residual = np.eye(n) - projector(table, order)
        if ratio == UNIFORM:
            factors = [np.trace(residual, offset=lag) / (n - lag) for lag in range(3)]
        else:
            factors = [np.trace(residual) / n,
                       residual[odd, odd - 1].mean(),
                       residual[even, even - 1].mean()]
        terms[order] = [int(np.round(f * 2**NOISE_FRAC)) for f in factors]
    return terms


def clutter_covariance(width=CLUTTER_WIDTH, prt=PRT, wavelength=WAVELENGTH, times=None):
    t = pulse_times() if times is None else np.asarray(times, dtype=float)
    lag = (t[:, None] - t[None, :]) * prt
    return np.exp(-8 * (np.pi * width * lag / wavelength) ** 2)


def class_covariance(ratio, width=CLUTTER_WIDTH):
    return clutter_covariance(width, class_prt(ratio), WAVELENGTH, pulse_times(ratio=ratio))


def expected_suppression_db(table, covariance=None):
    """Clutter power in over residual power out, ratio of expectations."""
    r = clutter_covariance() if covariance is None else covariance
    n = r.shape[0]
    figures = []
    for order in range(table.shape[0]):
        residual = np.eye(n) - projector(table, order)
        figures.append(-10 * np.log10(np.trace(residual @ r @ residual.T) / np.trace(r)))
    return np.array(figures)


def default_thresholds(table, low_orders=LOW_ORDERS, margin_db=ORDER_MARGIN_DB,
                       covariance=None, top=P_MAX):
    """Order P is picked once the clutter-to-noise ratio passes S(P-1) - margin.

    Each threshold is the expected estimate, in 1/64 of a factor of two, of
    low-order energy over the rest for clutter plus white noise at that ratio.
    Entries above top are set so that no estimate reaches them.
    """
    r = clutter_covariance() if covariance is None else covariance
    n = r.shape[0]
    low = projector(table, low_orders - 1)
    clutter_low = np.trace(low @ r) / n
    clutter_rest = 1 - clutter_low
    noise_low = np.trace(low) / n
    noise_rest = 1 - noise_low
    suppression = expected_suppression_db(table, r)
    thresholds = np.full(THRESHOLD_ENTRIES, THRESHOLD_NEVER, dtype=np.int64)
    thresholds[0] = 0
    for order in range(1, top + 1):
        cnr = 10 ** ((suppression[order - 1] - margin_db) / 10)
        ratio = (cnr * clutter_low + noise_low) / (cnr * clutter_rest + noise_rest)
        thresholds[order] = int(np.round(np.log2(ratio) * 2**LOG_FRAC))
    return thresholds


@functools.lru_cache(maxsize=4)
def class_tables(ratio):
    """Basis (37 x 128), noise factors (37 x 3) and thresholds (64) of one class."""
    basis = quantize_basis(orthonormal_basis(pulse_times(ratio=ratio), TABLE_ORDERS))
    # every class's estimate uses CONTROL's L as set at configuration, 29
    thresholds = default_thresholds(basis, LOW_ORDERS, covariance=class_covariance(ratio), top=p_max(ratio))
    return basis, noise_terms(basis, ratio), thresholds


def tables():
    return class_tables(UNIFORM)


def release_digest(basis, noise, thresholds):
    """SHA-256 of the first 29 vectors, their noise factors and 32 thresholds."""
    values = [int(v) for v in basis[:ORDERS].reshape(-1)]
    values += [int(v) for v in noise[:ORDERS].reshape(-1)]
    values += [int(v) for v in thresholds[:32]]
    return hashlib.sha256(" ".join(str(v) for v in values).encode()).hexdigest()


def check_release_match():
    """The uniform class must hold release 1.0's tables in its first entries."""
    if release_digest(*tables()) != RELEASE_DIGEST:
        return ["uniform vectors 0 to 28, their noise factors or thresholds 0 to 31"]
    return []


def basis_peaks():
    """Largest magnitude of each class's basis, over all orders and in order 36."""
    peaks = {}
    for ratio in CLASSES:
        basis = class_tables(ratio)[0]
        peaks[ratio] = (int(np.abs(basis).max()), int(np.abs(basis[-1]).max()))
    return peaks


def image_writes(basis, noise, thresholds):
    """Table writes of one image in entry order: basis, noise, thresholds 0 to 36."""
    writes = []
    for entry, value in enumerate(np.asarray(basis).reshape(-1)):
        writes.append((REG_BASIS_WRITE, entry << 18 | int(value) & 0x3FFFF))
    for order in range(TABLE_ORDERS):
        for lag in range(3):
            writes.append((REG_NOISE_WRITE, (order * 4 + lag) << 20 | int(noise[order][lag]) & 0x3FFFF))
    for index in range(TABLE_ORDERS):
        writes.append((REG_THRESHOLD, index << 16 | int(thresholds[index]) & 0xFFFF))
    return writes


def image_crc(ratio, basis=None, noise=None, thresholds=None):
    """CRC-32 of a class image: the class code byte, then each entry's register word, low byte first.

    Tables left as None are those of the class.
    """
    tables = class_tables(ratio)
    basis = tables[0] if basis is None else basis
    noise = tables[1] if noise is None else noise
    thresholds = tables[2] if thresholds is None else thresholds
    data = bytes([ratio]) + b"".join(word.to_bytes(4, "little")
                                     for _, word in image_writes(basis, noise, thresholds))
    return zlib.crc32(data)


def load_writes(ratio, checked=False):
    """Register writes of one class's load, as (block offset, data) pairs.

    The checked load writes the image's CRC before the close, which arms the check.
    """
    writes = [(REG_TABLE_LOAD, 1)] + image_writes(*class_tables(ratio))
    if checked:
        writes.append((REG_TABLE_CRC, image_crc(ratio)))
    writes.append((REG_TABLE_LOAD, ratio << 8))
    return writes


def package_text():
    basis, noise, thresholds = tables()
    lines = [
        "// Generated by model/basis_gen.py, uniform class at configuration, do not edit",
        "package clutter_tables_pkg;",
        "",
        f"  localparam int P_MAX             = {P_MAX};",
        f"  localparam int P_MAX_STAGGERED   = {P_MAX_STAGGERED};",
        f"  localparam int TABLE_ORDERS      = {TABLE_ORDERS};",
        f"  localparam int BASIS_WORDS       = {BASIS_WORDS};",
        f"  localparam int THRESHOLD_ENTRIES = {THRESHOLD_ENTRIES};",
        "",
    ]

    def array(name, width, values):
        lines.append(f"  localparam logic signed [{width - 1}:0] {name} [{len(values)}] = '{{")
        words = [f"{width}'sd{v}" if v >= 0 else f"-{width}'sd{-v}" for v in values]
        for start in range(0, len(words), 8):
            tail = "," if start + 8 < len(words) else ""
            lines.append("    " + ", ".join(words[start:start + 8]) + tail)
        lines.append("  };")
        lines.append("")

    array("BASIS_INIT", 18, [int(v) for v in basis.reshape(-1)])
    noise_flat = np.zeros((TABLE_ORDERS, 4), dtype=np.int64)
    noise_flat[:, :3] = noise
    array("NOISE_INIT", 18, [int(v) for v in noise_flat.reshape(-1)])
    array("THRESHOLD_INIT", 16, [int(v) for v in thresholds])
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def report():
    print(f"uniform T1 {PRT * 1e3:.3f} ms, staggered T1 {T1_STAGGERED} ticks "
          f"({T1_STAGGERED * GATE_TICK * 1e3:.3f} ms), clutter {CLUTTER_WIDTH} m/s, margin {ORDER_MARGIN_DB} dB")
    peaks = basis_peaks()
    for ratio in CLASSES:
        basis, noise, thresholds = class_tables(ratio)
        suppression = expected_suppression_db(basis, class_covariance(ratio))
        peak, top = peaks[ratio]
        print(f"\nclass {CLASS_NAMES[ratio]}: P_MAX {p_max(ratio)}, L {LOW_ORDERS}, "
              f"largest basis entry {peak} ({peak / 2**BASIS_FRAC:.3f}), in order 36 {top}")
        lags = ("noise0", "noise1", "noise2") if ratio == UNIFORM else ("noise0", "f_T1", "f_T2")
        print(f"order  suppression_dB  {lags[0]:>6}  {lags[1]:>6}  {lags[2]:>6}  threshold")
        for order in range(TABLE_ORDERS):
            print(f"{order:5d}  {suppression[order]:14.2f}  {noise[order, 0]:6d}  "
                  f"{noise[order, 1]:6d}  {noise[order, 2]:6d}  {thresholds[order]:9d}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--report", action="store_true")
    parser.add_argument("--load", choices=["uniform", "2:3", "3:4"],
                        help="print the writes of this class's load as 'offset data' lines in hex")
    parser.add_argument("--unchecked", action="store_true",
                        help="with --load, leave out the CRC write, as release 1.1's load")
    parser.add_argument("--base", type=lambda text: int(text, 0), default=0,
                        help="added to every offset of --load, e.g. 0x1400")
    args = parser.parse_args()

    problems = check_release_match()
    if problems:
        print("differs from release 1.0: " + ", ".join(problems))
        return 1
    peaks = basis_peaks()

    if args.load:
        ratio = {name: code for code, name in CLASS_NAMES.items()}[args.load]
        for offset, data in load_writes(ratio, checked=not args.unchecked):
            print(f"{args.base + offset:02x} {data:08x}")
        return 0

    if args.report:
        report()
        return 0

    text = package_text()
    if args.check:
        if not PACKAGE.exists() or PACKAGE.read_text() != text:
            print(f"{PACKAGE} is stale, rerun model/basis_gen.py")
            return 1
        largest = max(peak for peak, _ in peaks.values())
        print(f"{PACKAGE} matches the generator, uniform tables 0 to 28 match release 1.0, "
              f"largest basis entry {largest} of {2**17 - 1}")
        return 0
    PACKAGE.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
