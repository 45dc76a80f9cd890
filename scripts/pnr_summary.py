#!/usr/bin/env python3
"""Summarizes nextpnr runs: router2 progress, Fmax per clock against its constraint, and utilisation."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

CELLS = ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO")
ITERATION = re.compile(r"iter=(\d+) wires=(\d+) overused=(\d+)")


def router_line(log):
    try:
        text = log.read_text()
    except OSError as error:
        return f"no log ({error})", False
    rows = [tuple(int(v) for v in m.groups()) for m in ITERATION.finditer(text)]
    if not rows:
        return "no router2 iteration", False
    last = rows[-1]
    if "Program finished normally" in text:
        return f"routed in {last[0]} iterations, {last[1]} wires", True
    return f"not routed, stopped at iteration {last[0]} with {last[2]} wires overused", False


def main(runs, committed):
    """Every seed must route and be reported; the committed seed and at least one other must pass every check."""
    incomplete = False
    clean = []
    for run in runs:
        folder = Path(run if "/" in run else f"build/pnr/seed{run}")
        route, routed = router_line(folder / "pnr.log")
        print(f"{folder}: {route}")
        incomplete |= not routed
        passed = routed
        try:
            report = json.load(open(folder / "report.json"))
        except (OSError, ValueError) as error:
            print(f"  no report ({error})")
            incomplete = True
            continue
        for clock, figure in sorted(report["fmax"].items()):
            met = figure["achieved"] >= figure["constraint"]
            passed &= met
            print(f"  {clock:40s} {figure['achieved']:7.2f} MHz of {figure['constraint']:6.2f}  {'met' if met else 'MISSED'}")
        util = report["utilization"]
        print("  " + ", ".join(f"{c} {util[c]['used']}/{util[c]['available']}" for c in CELLS if c in util))
        crossings = subprocess.run([sys.executable, "scripts/check_crossings.py", str(folder / "pnr.log")],
                                   capture_output=True, text=True)
        passed &= crossings.returncode == 0
        print("  crossings: " + (crossings.stdout.strip().splitlines() or ["no output"])[-1])

        # hold and the gate rule, from flow/pnr_checks.sh
        try:
            checks = (folder / "hold.log").read_text()
        except OSError:
            checks = ""
        for verdict in ("Hold passed", "Clock gates passed"):
            found = verdict in checks
            passed &= found
            print(f"  {verdict.split()[0].lower()}{' gates' if 'gates' in verdict else ''}: {'passed' if found else 'not passed'}")

        # ADC sampling window, from flow/pnr_checks.sh
        try:
            window = (folder / "adc_window.txt").read_text().strip().splitlines()
        except OSError:
            window = []
        tally = window[-1] if window else "no result"
        window_passed = bool(re.fullmatch(r"\d+ passed, 0 failed", tally)) and not tally.startswith("0 ")
        passed &= window_passed
        print(f"  ADC window: {tally}")
        if passed:
            clean.append(folder.name.removeprefix("seed"))

    committed_clean = committed in clean
    others = [run for run in clean if run != committed]
    print(f"seeds passing every check: {', '.join(clean) or 'none'}; committed seed {committed} "
          f"{'passes' if committed_clean else 'does not pass'}, {len(others)} other(s) pass")
    return 1 if incomplete or not committed_clean or not others else 0


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--committed", default="1", help="seed whose bitstream is built")
    parser.add_argument("runs", nargs="*", default=["1"])
    arguments = parser.parse_args()
    sys.exit(main(arguments.runs, arguments.committed))
