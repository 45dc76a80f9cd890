#!/usr/bin/env python3
"""Release verdict from the step summary, the stats report and the known-miss list.
Usage: release_verdict.py SUMMARY STATS_REPORT KNOWN_MISSES STEP..."""

import re
import sys

STEP_LINE = re.compile(r"^([\w-]+): exit (\d+), (\d+) s,")
TARGET_LINE = re.compile(r"^  (PASS|FAIL)  (.+?): ")
TALLY_LINE = re.compile(r"^(\d+) passed, (\d+) failed$")


def read_summary(path, errors):
    steps = {}
    top_list = None
    for line in open(path).read().splitlines():
        if re.match(r"^(commit|started|ended) ", line):
            continue
        if line.startswith("top-level list: "):
            top_list = line[len("top-level list: "):]
            continue
        match = STEP_LINE.match(line)
        if not match:
            errors.append(f"unparsed summary line: {line}")
            continue
        steps[match.group(1)] = int(match.group(2))
    if top_list is None:
        errors.append("no top-level list line in the summary")
    elif not re.match(r"^[1-9]\d* passed, 0 failed$", top_list):
        errors.append(f"top-level list: {top_list}")
    return steps


def read_targets(path, errors):
    """PASS and FAIL targets of the stats report's summary section."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        errors.append(f"no stats report: {error.strerror}")
        return None
    start = next((i for i, line in enumerate(lines) if line.startswith("summary (")), None)
    if start is None:
        errors.append("the stats report has no summary section")
        return None
    targets = {}
    for line in lines[start + 1:]:
        match = TARGET_LINE.match(line)
        if match:
            targets[match.group(2)] = match.group(1) == "PASS"
            continue
        tally = TALLY_LINE.match(line)
        if not tally:
            errors.append(f"unparsed stats summary line: {line}")
            return None
        passed, failed = int(tally.group(1)), int(tally.group(2))
        if (passed, failed) != (sum(targets.values()), len(targets) - sum(targets.values())):
            errors.append(f"stats tally {line!r} disagrees with its target lines")
            return None
        return targets
    errors.append("the stats summary has no tally line")
    return None


def read_misses(path, errors):
    misses = {}
    for line in open(path).read().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 3 or not all(fields):
            errors.append(f"known-miss line without a step, target and reason: {line}")
        elif fields[0] != "stats":
            errors.append(f"known miss of step {fields[0]}: only stats targets can be listed")
        else:
            misses[fields[1]] = fields[2]
    return misses


def main():
    if len(sys.argv) < 5:
        print(__doc__.splitlines()[1])
        return 2
    summary, stats_report, known, expected = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    errors = []
    steps = read_summary(summary, errors)
    misses = read_misses(known, errors)
    targets = read_targets(stats_report, errors)

    for name in expected:
        if name not in steps:
            errors.append(f"step {name} has no line in the summary")
        elif steps[name] != 0 and name != "stats":
            errors.append(f"step {name} exited {steps[name]}")

    # stats passes only with exactly the listed targets failing
    if targets is not None:
        failing = sorted(name for name, met in targets.items() if not met)
        for name in misses:
            if name not in targets:
                errors.append(f"known miss {name!r} is no target of the stats report")
            elif targets[name]:
                errors.append(f"known miss {name!r} passes, update the list")
        for name in failing:
            if name not in misses:
                errors.append(f"stats target {name!r} fails and is not a known miss")
        if steps.get("stats") == 0 and failing:
            errors.append("stats exited 0 while its report counts failing targets")
        if steps.get("stats", 0) != 0 and not failing:
            errors.append(f"stats exited {steps['stats']} with no failing target")
        if failing and not errors:
            print("verdict: stats fails only on its known misses, which are not met: " + "; ".join(failing))

    if errors:
        for error in errors:
            print(f"verdict: FAIL {error}")
        print("verdict: release failed")
        return 1
    print(f"verdict: release passed, {len(misses)} known misses")
    return 0


if __name__ == "__main__":
    sys.exit(main())
