#!/usr/bin/env python3
"""Which of release 1.0's cases the compatibility tool picks for each name.

The case list below has release 1.0's names and lists (its
tests/top/cases.txt at 7c66995). `ci` and `rates` are the names of a list
and of a case of it, and a list's name must pick the whole list: `make
compat` names the lists `ci full rates`, and `rates` alone once picked only
the case of that name and left `seams_full` out.
"""

import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trees  # noqa: E402

# name and list of each case of release 1.0's tests/top/cases.txt
RELEASE_1_0 = [
    ("ci", "ci"), ("basic", "full"), ("link", "full"), ("registers", "full"),
    ("slip", "full"), ("stop", "full"), ("pause", "full"), ("cut", "full"),
    ("resets", "full"), ("span", "full"), ("seams", "full"), ("window", "full"),
    ("flash_update", "full"), ("gate", "full"), ("rates", "rates"),
    ("seams_full", "rates"),
]
FULL = [name for name, group in RELEASE_1_0 if group == "full"]

# names given to the tool and the cases it must pick, in order
RUNS = [
    (["ci", "full", "rates"], ["ci"] + FULL + ["rates", "seams_full"]),
    (["rates"], ["rates", "seams_full"]),
    (["seams_full"], ["seams_full"]),
    (["ci"], ["ci"]),
    ([], ["ci"] + FULL),
    (["basic", "full"], FULL),
    (["no_such_case"], None),
]


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as tree:
        os.makedirs(os.path.join(tree, "tests", "top"))
        with open(os.path.join(tree, "tests", "top", "cases.txt"), "w", encoding="utf-8") as handle:
            for name, group in RELEASE_1_0:
                handle.write(f"{name} scenario basic 30 {group} +plusarg\n")
        cases = trees.read_cases(tree)
        for names, want in RUNS:
            try:
                got = trees.select(cases, names)
            except trees.TreeError:
                got = None
            ok = got == want
            failed += not ok
            print(f"{'PASS' if ok else 'FAIL'} {' '.join(names) or '(none)'}: "
                  f"{'error' if got is None else ' '.join(got)}")
    print(f"{len(RUNS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
