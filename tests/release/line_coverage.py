#!/usr/bin/env python3
"""Line coverage of rtl/ per unit from the top-level cases' coverage files."""

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

GOAL = 90.0
HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(.*)' (\d+)$")
COUNT = re.compile(r"^([ %~])(\d{6,}) (.*)$")
PLAIN = re.compile(r"^ {8}(.*)$")
RUN_LISTS = ("ci", "full")
UNITS = ("capture", "ddc", "burst", "corner", "clutter", "moments", "framer", "eth", "ctrl", "flash",
         "top", "common")

# Cases of the other lists are left out, each list for its own reason.
LEFT_OUT = {
    "rates": "1,840-gate case of the rates list, 1.35 s (uniform) or 1.64 s (2:3) "
             "of simulated time and hours of CPU time",
    "skews": "a staggered case of the full list run again with the board skews and jitter, "
             "counted in the report by its run in the full list",
}
RANDOM_STATE = "+verilator+rand+reset+"
RANDOM_REASON = ("from random state: its flops start at random values, which can reach lines that the "
                 "configured device never does, so it runs but is not counted")

# groups of uncovered lines
KINDS = {
    "unreachable": "unreachable in the top level",
    "test": "test mode",
    "error": "error path that no case reaches",
    "untested": "reachable, but no case drives it",
    "uncounted": "ran, but Verilator does not count a branch that ends in a function's return",
}


class CoverageError(Exception):
    pass


def read_cases(path):
    run, left_out = [], []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) < 5:
                raise CoverageError(f"{path}:{number}: unparsed case line")
            name, case, where = fields[0], fields[2], fields[4]
            bench = {"flash": "tb_top_flash", "field": "tb_top_field"}.get(case, "tb_top")
            if where in RUN_LISTS and RANDOM_STATE in line:
                left_out.append((name, where, RANDOM_REASON))
            elif where in RUN_LISTS:
                run.append((name, where, bench))
            elif where in LEFT_OUT:
                left_out.append((name, where, LEFT_OUT[where]))
            else:
                raise CoverageError(f"{path}:{number}: list {where} is neither run nor left out with a reason")
    if not run:
        raise CoverageError(f"{path}: no case in the CI and full lists")
    return run, left_out


def read_points(path):
    """Every point of one coverage file; anything else in it is an error."""
    points = []
    with open(path, encoding="latin-1") as handle:
        lines = handle.read().split("\n")
    if not lines or lines[0] != HEADER:
        raise CoverageError(f"{path}: not a Verilator coverage file")
    for number, line in enumerate(lines[1:], 2):
        if not line:
            continue
        match = POINT.match(line)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsed line")
        fields = dict(item.split("\x02", 1) for item in match.group(1).split("\x01") if item)
        if "f" not in fields or "l" not in fields:
            raise CoverageError(f"{path}:{number}: point without file or line")
        points.append((line, fields["f"], int(match.group(2))))
    if not points:
        raise CoverageError(f"{path}: no coverage points")
    return points


def annotate(data, tree, folder):
    """Per-file list of (line number, covered, text) as verilator_coverage judges it."""
    result = subprocess.run(["verilator_coverage", "--annotate", folder, "--annotate-all",
                             "--annotate-min", "1", data], cwd=tree, capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError(f"verilator_coverage --annotate failed: {result.stderr.strip()}")
    lines = {}
    for name in os.listdir(folder):
        with open(os.path.join(folder, name), encoding="latin-1") as handle:
            body = handle.read().split("\n")
        if not body[0].startswith("//") or "verilator_coverage annotation" not in body[0]:
            raise CoverageError(f"{name}: annotation without its title line")
        marks = []
        for number, line in enumerate(body[1:], 1):
            match = COUNT.match(line)
            if match:
                # a line marked ~ ran in some instances or points and not in others
                marks.append((number, match.group(1) != "%", match.group(3)))
            elif not PLAIN.match(line) and line:
                raise CoverageError(f"{name}:{number}: unparsed annotated line")
        lines[name] = marks
    return lines


def filter_rtl(points, path):
    kept = [line for line, source, _ in points if source.startswith("rtl/")]
    if not kept:
        raise CoverageError(f"{path}: no coverage points in rtl/")
    with open(path, "w", encoding="latin-1") as handle:
        handle.write(HEADER + "\n" + "\n".join(kept) + "\n")


def read_reasons(path, tree):
    """Entries 'file:first-last | text of the first line | kind | reason'."""
    entries = []
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            # the source text may hold '|' itself, so the fields around it are split off first
            head = line.rstrip("\n").split(" | ", 1)
            fields = head[:1] + (head[1].rsplit(" | ", 2) if len(head) == 2 else [])
            fields = [field.strip() for field in fields]
            match = re.match(r"^(rtl/\S+):(\d+)(?:-(\d+))?$", fields[0])
            if len(fields) != 4 or not match or fields[2] not in KINDS or not fields[3]:
                raise CoverageError(f"{path}:{number}: unparsed reason line")
            source, first = match.group(1), int(match.group(2))
            last = int(match.group(3) or first)
            with open(os.path.join(tree, source), encoding="utf-8") as code:
                code_lines = code.read().split("\n")
            if last < first or last > len(code_lines) or code_lines[first - 1].strip() != fields[1]:
                raise CoverageError(f"{path}:{number}: {source}:{first} no longer reads '{fields[1]}'")
            entries.append({"file": source, "first": first, "last": last, "kind": fields[2],
                            "reason": fields[3], "used": 0})
    return entries


def runs_of(marks):
    """Uncovered lines as runs with no covered line between them."""
    runs, current = [], []
    for number, covered, text in marks:
        if covered:
            if current:
                runs.append(current)
            current = []
        else:
            current.append((number, text))
    if current:
        runs.append(current)
    return runs


def percent(covered, coverable):
    return 100.0 * covered / coverable if coverable else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reasons", required=True)
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    tree = os.path.join(out, "tree")
    report_lines = []

    def say(text=""):
        report_lines.append(text)

    snapshot = {}
    with open(os.path.join(out, "snapshot.txt"), encoding="utf-8") as handle:
        for line in handle:
            for key in ("commit", "changed files", "copied"):
                if line.startswith(key + " "):
                    snapshot[key] = line[len(key) + 1:].strip()
    if "commit" not in snapshot:
        raise CoverageError("snapshot.txt names no commit")

    # cases and their coverage files
    run, left_out = read_cases(os.path.join(tree, "tests", "top", "cases.txt"))
    failures = []
    case_rows = []
    data_files = []
    for name, where, bench in run:
        path = os.path.join(out, "data", f"{name}.dat")
        result_path = os.path.join(out, "top", "results", f"case_{name}")
        result = "no result"
        if os.path.exists(result_path):
            with open(result_path, encoding="utf-8") as handle:
                result = handle.readline().strip()
        if not os.path.exists(path):
            failures.append(f"no coverage file from case {name} ({result})")
            case_rows.append((name, where, bench, result, "missing"))
            continue
        points = read_points(path)
        data_files.append((name, path, points))
        case_rows.append((name, where, bench, result, f"{len(points)} points"))

    with open(os.path.join(tree, "rtl", "files.f"), encoding="utf-8") as handle:
        rtl_files = [line.split("#")[0].strip() for line in handle]
    rtl_files = [name for name in rtl_files if name]
    basenames = [os.path.basename(name) for name in rtl_files]
    if len(set(basenames)) != len(basenames):
        raise CoverageError("two RTL files share a name, so the annotation cannot tell them apart")
    units = list(UNITS)
    for path in rtl_files:
        unit = path.split("/")[1]
        if unit not in units:
            units.append(unit)

    say("Line coverage of rtl/ from the top-level testbench")
    say()
    say(f"commit {snapshot['commit']}, {snapshot.get('changed files', '?')} changed files in the copy "
        f"taken at {snapshot.get('copied', '?')}")
    say()
    say("Cases run (CI and full lists)")
    for row in case_rows:
        say(f"  {row[0]:14s} {row[1]:5s} {row[2]:13s} {row[4]:>14s}  {row[3]}")
    say("Cases left out")
    for name, where, reason in left_out:
        say(f"  {name:14s} {where:5s} {reason}")
    if not left_out:
        say("  none")
    say()

    if failures:
        for failure in failures:
            say(f"FAIL {failure}")
        print("\n".join(report_lines))
        with open(os.path.join(out, "report.txt"), "w", encoding="utf-8") as handle:
            handle.write("\n".join(report_lines) + "\n")
        return 1

    # merge every case, then keep rtl/ only
    merged = os.path.join(out, "merged.dat")
    result = subprocess.run(["verilator_coverage", "--write", merged] + [path for _, path, _ in data_files],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError(f"verilator_coverage --write failed: {result.stderr.strip()}")
    rtl_data = os.path.join(out, "merged_rtl.dat")
    filter_rtl(read_points(merged), rtl_data)
    annotated = annotate(rtl_data, tree, os.path.join(out, "annotated"))
    for name in annotated:
        if name not in basenames:
            raise CoverageError(f"annotation of {name}, which rtl/files.f does not list")

    # each case alone, for the record
    alone = {}
    for name, path, points in data_files:
        single = os.path.join(out, "cases", f"{name}_rtl.dat")
        os.makedirs(os.path.dirname(single), exist_ok=True)
        filter_rtl(points, single)
        marks = annotate(single, tree, os.path.join(out, "cases", f"{name}_annotated"))
        alone[name] = (sum(covered for lines in marks.values() for _, covered, _ in lines),
                       sum(len(lines) for lines in marks.values()))

    # check the annotation against the source it was made from
    for path, name in zip(rtl_files, basenames):
        if name not in annotated:
            continue
        with open(os.path.join(tree, path), encoding="latin-1") as handle:
            source = handle.read().split("\n")
        for number, _, text in annotated[name]:
            if number > len(source) or source[number - 1] != text:
                raise CoverageError(f"annotation of {path}:{number} differs from the source")

    unit_figures = {unit: [0, 0] for unit in units}
    file_rows = []
    pointless = []
    for path, name in zip(rtl_files, basenames):
        marks = annotated.get(name, [])
        covered = sum(1 for _, hit, _ in marks if hit)
        unit = path.split("/")[1]
        unit_figures[unit][0] += covered
        unit_figures[unit][1] += len(marks)
        if marks:
            file_rows.append((path, covered, len(marks)))
        else:
            pointless.append(path)

    total = [sum(figures[0] for figures in unit_figures.values()),
             sum(figures[1] for figures in unit_figures.values())]
    below = []
    say("Per unit")
    say(f"  {'unit':10s} {'lines':>13s} {'coverage':>9s}")
    for unit in units:
        covered, coverable = unit_figures[unit]
        if not coverable:
            failures.append(f"unit {unit} has no line points")
            say(f"  {unit:10s} {'no points':>13s}")
            continue
        figure = percent(covered, coverable)
        flag = ""
        if figure < GOAL:
            below.append(unit)
            flag = "  below 90%"
        say(f"  {unit:10s} {covered:6d}/{coverable:6d} {figure:8.1f}%{flag}")
    say(f"  {'total':10s} {total[0]:6d}/{total[1]:6d} {percent(*total):8.1f}%")
    say()
    say("Each case alone")
    for name, (covered, coverable) in alone.items():
        say(f"  {name:14s} {covered:6d}/{coverable:6d} {percent(covered, coverable):6.1f}%")
    say()
    say("Per file")
    for path, covered, coverable in file_rows:
        say(f"  {path:36s} {covered:6d}/{coverable:6d} {percent(covered, coverable):6.1f}%")
    say("Files without line points (only instances, continuous assignments or declarations)")
    for path in pointless:
        say(f"  {path}")
    say()

    # uncovered lines, grouped by reason
    entries = read_reasons(args.reasons, tree)
    for unit in units:
        groups = defaultdict(list)
        for path, name in zip(rtl_files, basenames):
            if path.split("/")[1] != unit:
                continue
            for run_lines in runs_of(annotated.get(name, [])):
                # one range for each stretch of a run under the same reason
                last_key = None
                for number, text in run_lines:
                    entry = next((entry for entry in entries if entry["file"] == path
                                  and entry["first"] <= number <= entry["last"]), None)
                    if entry:
                        entry["used"] += 1
                        key = (KINDS[entry["kind"]], entry["reason"])
                    else:
                        key = ("no reason recorded", "")
                    if key == last_key:
                        groups[key][-1][2] = number
                        groups[key][-1][3] += 1
                    else:
                        groups[key].append([path, number, number, 1, text.strip()])
                    last_key = key
        if not groups:
            continue
        covered, coverable = unit_figures[unit]
        status = "below 90%" if unit in below else "at or above 90%"
        say(f"Uncovered lines of {unit} ({coverable - covered} line{'s' if coverable - covered != 1 else ''}, {status})")
        for (kind, reason), lines in sorted(groups.items(), key=lambda item: (not item[0][1], item[0])):
            count = sum(item[3] for item in lines)
            say(f"  {kind}{': ' + reason if reason else ''} ({count} line{'s' if count != 1 else ''})")
            for path, first, last, count, text in lines:
                where = f"{path}:{first}" + (f"-{last}" if last != first else "")
                say(f"    {where:34s} {count:4d}  {text[:70]}")
        say()
    # a reason on a covered line was wrong or is out of date
    for entry in entries:
        if not entry["used"]:
            failures.append(f"reason for {entry['file']}:{entry['first']}-{entry['last']} matches no uncovered line")

    verdict = percent(*total) >= GOAL and not below and not failures
    for failure in failures:
        say(f"FAIL {failure}")
    say(f"units below {GOAL:.0f}%: {', '.join(below) if below else 'none'}")
    say(f"top-level line coverage {percent(*total):.1f}% against {GOAL:.0f}%, "
        f"every unit at least {GOAL:.0f}%: {'PASS' if verdict else 'FAIL'}")

    report = os.path.join(out, "report.txt")
    with open(report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(report_lines) + "\n")
    summary_end = report_lines.index("Each case alone")
    print("\n".join(report_lines[:summary_end] + report_lines[-2:]))
    print(f"report in {os.path.relpath(report)}")
    return 0 if verdict else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, CoverageError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
