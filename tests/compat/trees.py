#!/usr/bin/env python3
"""Release 1.0's tree and main's, made ready for the same top-level cases."""

import argparse
import filecmp
import io
import os
import re
import shutil
import subprocess
import sys
import tarfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import compare  # noqa: E402

# Release 1.0's clock model. clock_gen carries PLL_PROC's feedback and phase,
# and main's EHXPLLL model adds a reference delay that release 1.0 lacks.
CLOCK_MODEL = ("rtl/top/clock_gen.sv", "sim/prim/EHXPLLL.sv")

# Each plant alters main's copy with exact text replacements, every one of
# which must match exactly once. The moment plant flips bit 0 of gate 5's
# reflectivity in the RTL and in the chain model, so that main's own case
# still passes and only the comparison can see it. The version plant gives
# VERSION another value and lets main's registers case take any value there.
# The access plant adds an IDENTITY read in the same time step as the read
# after it, where a probe on the host's access handshake sees neither start.
PLANTS = {
    "access": [
        ("sim/tb/tb_top.sv",
         "    host.read_register(16'h1618, value);\n",
         "    host.read_register(16'h0000, value);\n    host.read_register(16'h1618, value);\n"),
    ],
    "moment": [
        ("rtl/moments/moments.sv",
         "mom.reflectivity   <= clamp16(z_db);",
         "mom.reflectivity   <= clamp16(z_db) ^ 16'(side.gate == 5);"),
        ("model/moments.py",
         "    zdr = saturate(zdr, -32768, 32767) & 0xFFFF\n",
         "    zdr = saturate(zdr, -32768, 32767) & 0xFFFF\n    z ^= int(side[\"gate\"] == 5)\n"),
    ],
    "version": [
        ("rtl/ctrl/sys_regs.sv",
         "REG_VERSION:     blk_rdata <= VERSION;",
         "REG_VERSION:     blk_rdata <= VERSION ^ 32'h1;"),
        ("sim/tb/tb_top.sv", "read_check(16'h0004, ", "read_check(16'h0004, 32'h0, 32'h0); // "),
    ],
    # main's own PLL_PROC setting, which moves every epoch after a restart
    "pll": [],
    # No fault: takes out the framer's time-series write-port register, so
    # that main's time-series frames leave when release 1.0's do
    # (tests/compat/wire_times.py, runs/release/release_1_2.md).
    "ts_register": [
        ("rtl/framer/framer.sv",
         "  always_ff @(posedge clk or posedge rst)\n    if (rst) begin\n      ts_fifo_valid   <= 1'b0;\n"
         "      ts_fifo_commit  <= 1'b0;\n      ts_fifo_discard <= 1'b0;\n    end else begin\n"
         "      ts_fifo_valid   <= ts_write;\n      ts_fifo_commit  <= ts_commit;\n      ts_fifo_discard <= ts_discard;\n"
         "    end\n\n  always_ff @(posedge clk)\n    ts_fifo_data <= ts_write_data;\n",
         "  always_comb begin\n    ts_fifo_valid   = ts_write;\n    ts_fifo_commit  = ts_commit;\n"
         "    ts_fifo_discard = ts_discard;\n    ts_fifo_data    = ts_write_data;\n  end\n"),
    ],
}

LISTS = ("ci", "full", "rates")


class TreeError(Exception):
    pass


def git(git_dir, *args):
    result = subprocess.run(["git", "--git-dir", git_dir, *args], capture_output=True, check=False)
    if result.returncode != 0:
        raise TreeError(f"git {' '.join(args)}: {result.stderr.decode(errors='replace').strip()}")
    return result.stdout


def export(git_dir, revision, out):
    try:
        commit = git(git_dir, "rev-parse", "--verify", "--quiet", revision + "^{commit}").decode().strip()
    except TreeError:
        raise TreeError(f"{revision} is not a commit of the history in {git_dir}") from None
    os.makedirs(out)
    with tarfile.open(fileobj=io.BytesIO(git(git_dir, "archive", "--format=tar", commit))) as tar:
        tar.extractall(out, filter="data")
    return commit


def copy_working_tree(out):
    ignored = shutil.ignore_patterns(".git", "build", "__pycache__", "*.pyc", "obj_dir")
    shutil.copytree(ROOT, out, symlinks=True, ignore=ignored)


def read_cases(tree, lists=LISTS):
    cases = {}
    with open(os.path.join(tree, "tests", "top", "cases.txt"), encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) < 5 or (lists and fields[4] not in lists):
                raise TreeError(f"{tree}/tests/top/cases.txt line {number} unparsed: {line.strip()}")
            cases[fields[0]] = {"fields": fields, "line": line, "list": fields[4]}
    return cases


def select(release_cases, names):
    """A list's name picks every case of that list, before a case of the
    same name: `ci` and `rates` are both."""
    chosen = []
    for name in names or ["ci", "full"]:
        if name in LISTS:
            picked = [case for case, entry in release_cases.items() if entry["list"] == name]
        elif name in release_cases:
            picked = [name]
        else:
            raise TreeError(f"{name} is neither a case nor a list of release 1.0's tests/top/cases.txt")
        chosen += [case for case in picked if case not in chosen]
    return chosen


def same_file(first, second):
    return os.path.isfile(first) and os.path.isfile(second) and filecmp.cmp(first, second, shallow=False)


def take_release_cases(release, main, chosen, release_cases, notes):
    """Main's copy runs each chosen case with release 1.0's cases.txt line and scenario."""
    main_cases = read_cases(main, lists=None)
    path = os.path.join(main, "tests", "top", "cases.txt")
    lines = open(path, encoding="utf-8").readlines()
    for name in chosen:
        entry = release_cases[name]
        own = main_cases.get(name)
        if own is None:
            lines.append(entry["line"])
            notes.append(f"tests/top/cases.txt: {name} added with release 1.0's line")
        elif own["fields"] != entry["fields"]:
            lines[lines.index(own["line"])] = entry["line"]
            notes.append(f"tests/top/cases.txt: {name} takes release 1.0's line")
        scenario = entry["fields"][1]
        if scenario == "-":
            continue
        source = os.path.join(release, "tests", "cases", scenario + ".txt")
        target = os.path.join(main, "tests", "cases", scenario + ".txt")
        if not os.path.isfile(source):
            raise TreeError(f"release 1.0 has no tests/cases/{scenario}.txt for {name}")
        if not same_file(source, target):
            shutil.copyfile(source, target)
            notes.append(f"tests/cases/{scenario}.txt: release 1.0's file, main's differs")
    with open(path, "w", encoding="utf-8") as handle:
        handle.writelines(lines)


# Main keeps its own frame comparison, which reads its own chain model's
# output (resets calls it in mid-case), and whatever only it reaches.
KEPT = {"compare_frames"}

BLOCK = re.compile(r"^  (task|function) automatic (?:[\w\[\]:\s]+?\s)?(\w+)\s*[(;].*?^  end\1\n", re.S | re.M)


DECLARATION = re.compile(r"^\s*(?:(?:virtual|static|protected|local|extern)\s+)*(?:task|function)\b", re.M)


def blocks(text, path):
    """Every task and function of a testbench module, by name, with its span."""
    found = {match.group(2): match.span() for match in BLOCK.finditer(text)}
    declared = len(DECLARATION.findall(text))
    if declared != len(found):
        raise TreeError(f"{path}: {declared} task and function declarations, {len(found)} of them parsed")
    return found


def called(text, span, start, kept):
    """The tasks and functions that start reaches, itself included. The
    search stops at the kept ones, which main's copy keeps as its own."""
    reached, pending = set(), [start]
    while pending:
        name = pending.pop()
        if name in reached or name in kept:
            continue
        reached.add(name)
        body = text[span[name][0]:span[name][1]]
        pending += [other for other in span if other not in reached and re.search(rf"\b{other}\b", body)]
    return reached


def literal(text):
    _, base, digits = re.fullmatch(r"(\d+)'([hdb])([0-9a-fA-F_]+)", text).groups()
    return int(digits.replace("_", ""), {"h": 16, "d": 10, "b": 2}[base])


def take_release_scripts(release, main, chosen, release_cases, entries, notes):
    """Main's copy runs release 1.0's script of each chosen case.

    The case's task, and every task and function that it reaches short of
    the kept ones, take release 1.0's text wherever main's differs, so that
    both trees make the same accesses at the same times. Where that script
    checks a listed read for release 1.0's value, main's copy checks it for
    release 1.2's."""
    for name in chosen:
        case = release_cases[name]["fields"][2]
        path, task = ("sim/tb/tb_top_flash.sv", "run_case") if case == "flash" else ("sim/tb/tb_top.sv", "case_" + case)
        release_text = open(os.path.join(release, path), encoding="utf-8").read()
        main_text = open(os.path.join(main, path), encoding="utf-8").read()
        release_blocks = blocks(release_text, f"{path} of release 1.0")
        if task not in release_blocks:
            raise TreeError(f"{path} of release 1.0 has no task {task}")

        for block in sorted(called(release_text, release_blocks, task, KEPT)):
            main_blocks = blocks(main_text, f"{path} of main")
            if block not in main_blocks:
                raise TreeError(f"{path} of main has no {block}, which release 1.0's {task} calls")
            old_text = release_text[release_blocks[block][0]:release_blocks[block][1]]
            start, end = main_blocks[block]
            script = main_text[start:end]
            if script != old_text:
                script = old_text
                notes.append(f"{path}: {block} of release 1.0 for {name}, main's differs")

            for entry in entries:
                old, new = entry["values"]
                count = 0

                def expect_listed(match):
                    nonlocal count
                    if literal(match.group(2)) != old:
                        return match.group(0)
                    count += 1
                    return f"{match.group(1)}32'h{new:08X}"

                pattern = re.compile(rf"(read_check\(16'h{entry['address']:04X}, )(\d+'[hdb][0-9a-fA-F_]+)", re.I)
                script = pattern.sub(expect_listed, script)
                if count:
                    notes.append(f"{path}: {block} expects {entry['name']} to read 0x{new:08X}")
            main_text = main_text[:start] + script + main_text[end:]
        with open(os.path.join(main, path), "w", encoding="utf-8") as handle:
            handle.write(main_text)


def replace_once(tree, path, old, new):
    target = os.path.join(tree, path)
    if not os.path.isfile(target):
        raise TreeError(f"{path} is missing")
    text = open(target, encoding="utf-8").read()
    if text.count(old) != 1:
        raise TreeError(f"{path} holds {text.count(old)} copies of {old.strip()!r}, not one")
    with open(target, "w", encoding="utf-8") as handle:
        handle.write(text.replace(old, new))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--git-dir", help="git folder holding the release commit, found from the checkout if not given")
    parser.add_argument("--release", default="7c66995")
    parser.add_argument("--main", help="a commit for main's tree instead of the working tree")
    parser.add_argument("--plant", choices=sorted(PLANTS))
    parser.add_argument("--pll-model", choices=("release", "main"), default="release")
    parser.add_argument("--differences", default=os.path.join(os.path.dirname(__file__), "expected_differences.txt"))
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()

    release = os.path.join(args.out, "release_1_0")
    main_tree = os.path.join(args.out, "main")
    notes = []
    try:
        git_dir = args.git_dir or os.environ.get("FIELD_GIT_DIR")
        if not git_dir:
            result = subprocess.run(["git", "-C", ROOT, "rev-parse", "--absolute-git-dir"],
                                    capture_output=True, text=True, check=False)
            if result.returncode != 0:
                raise TreeError("no git folder: the checkout has none, give --git-dir or FIELD_GIT_DIR")
            git_dir = result.stdout.strip()

        for tree in (release, main_tree):
            shutil.rmtree(tree, ignore_errors=True)
        release_commit = export(git_dir, args.release, release)
        if args.main:
            main_source = export(git_dir, args.main, main_tree)
        else:
            copy_working_tree(main_tree)
            head = subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], capture_output=True, text=True,
                                  check=False).stdout.strip()
            main_source = f"working tree on top of {head or 'an unknown commit'}"

        release_cases = read_cases(release)
        chosen = select(release_cases, args.cases)
        take_release_cases(release, main_tree, chosen, release_cases, notes)
        entries = compare.read_differences(args.differences)
        take_release_scripts(release, main_tree, chosen, release_cases, entries, notes)

        # With --pll-model main both trees take main's EHXPLLL model and main's
        # copy only release 1.0's clock_gen (runs B and D of the PLL_PROC phase
        # record).
        swaps = [(release, main_tree, path) for path in CLOCK_MODEL]
        if args.pll_model == "main":
            swaps = [(release, main_tree, CLOCK_MODEL[0]), (main_tree, release, CLOCK_MODEL[1])]
        for source, target, path in swaps:
            if args.plant == "pll" and target == main_tree:
                continue
            if not same_file(os.path.join(source, path), os.path.join(target, path)):
                shutil.copyfile(os.path.join(source, path), os.path.join(target, path))
                owner = "release 1.0's" if source == release else "main's"
                notes.append(f"{path} of {'main' if target == main_tree else 'release 1.0'}: {owner}")
        for path, old, new in PLANTS.get(args.plant, []):
            replace_once(main_tree, path, old, new)
            notes.append(f"{path}: planted {args.plant}")
        if args.plant == "pll":
            notes.append("planted pll: main keeps its own clock model")

        probe = open(os.path.join(os.path.dirname(__file__), "probe.sv"), encoding="utf-8").read()
        for tree in (release, main_tree):
            with open(os.path.join(tree, "sim", "tb", "tb_top_host.sv"), "a", encoding="utf-8") as handle:
                handle.write("\n" + probe)
        notes.append("sim/tb/tb_top_host.sv of both trees: tests/compat/probe.sv appended")
    except (TreeError, compare.Unreadable, OSError, tarfile.TarError) as error:
        print(f"FAIL trees: {error}")
        return 1

    # The rates cases have a build of their own. The ci case runs in the full
    # build whenever a full-list case is chosen.
    full = any(release_cases[name]["list"] == "full" for name in chosen)
    with open(os.path.join(args.out, "selection.txt"), "w", encoding="utf-8") as handle:
        for name in chosen:
            runner = release_cases[name]["list"]
            if runner == "ci" and full:
                runner = "full"
            handle.write(f"{runner} {name} {release_cases[name]['fields'][2]}\n")
    with open(os.path.join(args.out, "trees.txt"), "w", encoding="utf-8") as handle:
        handle.write(f"release 1.0: {release_commit}\nmain: {main_source}\n")
        handle.writelines(f"changed {note}\n" for note in notes)
    print(f"release 1.0 from {release_commit[:7]}, main from {main_source}")
    for note in notes:
        print(f"  {note}")
    print(f"cases: {' '.join(chosen)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
