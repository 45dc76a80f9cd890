#!/usr/bin/env python3
"""Per-unit resources from the hierarchical synthesis report, and the growth check against a baseline."""
import argparse
import re
import sys
from collections import defaultdict

# top-level instance to unit, as the units are named in the specification
UNITS = {
    "capture_h": "ADC capture H",
    "capture_v": "ADC capture V",
    "capture_b": "ADC capture B",
    "downconverters": "downconverters",
    "burst": "burst fit and derotator",
    "derotation": "burst fit and derotator",
    "corner": "corner turn and SRAM controller",
    "clutter": "clutter filter and bypass map",
    "estimator": "moment estimator",
    "frames": "MAC and framer",
    "ethernet": "MAC and framer",
    "timer": "timing, register bus, supervision",
    "decode": "timing, register bus, supervision",
    "bridge": "timing, register bus, supervision",
    "system": "timing, register bus, supervision",
    "supervision_unit": "timing, register bus, supervision",
    "adc_control": "timing, register bus, supervision",
    "flash": "timing, register bus, supervision",
    "azimuth_encoder": "timing, register bus, supervision",
    "clocks": "clocks and resets",
    "adc_h_reset": "clocks and resets",
    "adc_v_reset": "clocks and resets",
    "adc_b_reset": "clocks and resets",
    "ctrl_reset": "clocks and resets",
    "eth_tx_reset": "clocks and resets",
    "proc_config": "clocks and resets",
    "proc_reset": "clocks and resets",
}
TOP = "top level"
COLUMNS = ("LUT", "FF", "EBR", "MULT")
ORDER = ["ADC capture H", "ADC capture V", "ADC capture B", "downconverters", "burst fit and derotator",
         "corner turn and SRAM controller", "clutter filter and bypass map", "moment estimator",
         "MAC and framer", "timing, register bus, supervision", "clocks and resets", TOP]


def parse_stat(path):
    """Local cell counts of every module in a Yosys stat report."""
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header:
            name = header.group(1)
            if name == "design hierarchy":
                break
            modules[name] = defaultdict(int)
            continue
        cell = re.match(r"^\s+(\d+)\s+(\S+)$", line)
        if name and cell:
            modules[name][cell.group(2)] += int(cell.group(1))
    if not modules:
        raise SystemExit(f"no module statistics in {path}")
    return modules


def unit_of(module):
    if module == "rsp_top":
        return TOP
    if "$rsp_top." not in module:
        raise SystemExit(f"module {module} has no instance path")
    instance = module.split("$rsp_top.", 1)[1].split(".")[0]
    if instance not in UNITS:
        raise SystemExit(f"instance {instance} belongs to no unit")
    return UNITS[instance]


def figures(path):
    totals = {unit: dict.fromkeys(COLUMNS, 0) for unit in ORDER}
    for module, cells in parse_stat(path).items():
        unit = totals[unit_of(module)]
        unit["LUT"] += cells["LUT4"] + 2 * cells["CCU2C"] + 4 * cells["TRELLIS_DPR16X4"]
        unit["FF"] += cells["TRELLIS_FF"]
        unit["EBR"] += cells["DP16KD"]
        unit["MULT"] += cells["MULT18X18D"]
    return totals


def write_table(totals, out):
    out.write("| Unit | " + " | ".join(COLUMNS) + " |\n|---|" + "---|" * len(COLUMNS) + "\n")
    for unit in ORDER:
        out.write(f"| {unit} | " + " | ".join(f"{totals[unit][c]:,}" for c in COLUMNS) + " |\n")


def read_table(path):
    totals = {}
    for line in open(path):
        cells = [c.strip() for c in line.strip().strip("|").split("|")]
        if len(cells) == len(COLUMNS) + 1 and cells[0] in ORDER:
            totals[cells[0]] = {c: int(v.replace(",", "")) for c, v in zip(COLUMNS, cells[1:])}
    missing = [u for u in ORDER if u not in totals]
    if missing:
        raise SystemExit(f"baseline {path} lacks {', '.join(missing)}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--baseline", help="table of a previous run; fails if a unit grows by more than a tenth")
    args = parser.parse_args()
    totals = figures(args.stat)
    write_table(totals, sys.stdout)
    if not args.baseline:
        return 0
    base = read_table(args.baseline)
    failed = 0
    print("\n| Unit | " + " | ".join(f"{c} growth" for c in COLUMNS) + " | Result |\n|---|" + "---|" * (len(COLUMNS) + 1))
    for unit in ORDER:
        growth, over = [], False
        for column in COLUMNS:
            old, new = base[unit][column], totals[unit][column]
            if old == 0:
                growth.append("new" if new else "0")
                over |= new > 0
            else:
                share = (new - old) / old
                growth.append(f"{100 * share:+.1f} %")
                over |= share > 0.10
        failed += over
        print(f"| {unit} | " + " | ".join(growth) + f" | {'OVER' if over else 'within'} |")
    print(f"\n{len(ORDER) - failed} within a tenth, {failed} over")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
