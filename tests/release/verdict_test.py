#!/usr/bin/env python3
"""Cases of the release verdict. Usage: verdict_test.py [VERDICT_SCRIPT]"""

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases", "release_verdict")
STEPS = "rates coverage synth pnr-seeds io-timing bitstream gate-sim ci stats model ooc smoke".split()

# summary, stats report, known misses, exit, text the verdict must print
RUNS = [
    ("summary_pass", "stats_pass", "misses_empty", 0, "release passed, 0 known misses"),
    ("summary_stats_fail", "stats_listed", "misses_two", 0, "release passed, 2 known misses"),
    ("summary_stats_fail", "stats_extra", "misses_two", 1, "'clutter suppression, 3:4' fails and is not a known miss"),
    ("summary_stats_fail", "stats_other", "misses_two", 1, "'unfolding bound, 3:4' passes"),
    ("summary_pass", "stats_pass", "misses_two", 1, "passes, update the list"),
    ("summary_stats_fail", "stats_listed", "misses_empty", 1, "fails and is not a known miss"),
    ("summary_pass", "stats_listed", "misses_two", 1, "stats exited 0 while its report counts failing targets"),
    ("summary_stats_fail", "stats_pass", "misses_empty", 1, "stats exited 2 with no failing target"),
    ("summary_step_fail", "stats_listed", "misses_two", 1, "step ooc exited 2"),
    ("summary_missing_step", "stats_pass", "misses_empty", 1, "step smoke has no line"),
    ("summary_top_fail", "stats_pass", "misses_empty", 1, "top-level list: FAIL"),
    ("summary_garbled", "stats_pass", "misses_empty", 1, "unparsed summary line"),
    ("summary_stats_fail", "stats_cut", "misses_two", 1, "no summary section"),
    ("summary_stats_fail", "stats_no_tally", "misses_two", 1, "has no tally line"),
    ("summary_stats_fail", "stats_bad_tally", "misses_two", 1, "disagrees with its target lines"),
    ("summary_stats_fail", "stats_missing", "misses_two", 1, "no stats report"),
    ("summary_stats_fail", "stats_listed", "misses_other_step", 1, "only stats targets can be listed"),
    ("summary_stats_fail", "stats_listed", "misses_no_reason", 1, "without a step, target and reason"),
    ("summary_stats_fail", "stats_listed", "misses_unknown", 1, "is no target of the stats report"),
]


def main():
    verdict = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "flow", "release_verdict.py")
    failed = 0
    for summary, stats, misses, want, text in RUNS:
        paths = [os.path.join(CASES, name + ".txt") for name in (summary, stats, misses)]
        run = subprocess.run([sys.executable, verdict, *paths, *STEPS],
                             capture_output=True, text=True, timeout=60)
        good = run.returncode == want and text in run.stdout
        failed += not good
        print(f"{'PASS' if good else 'FAIL'}  {summary} {stats} {misses}: exit {run.returncode}, want {want}")
        if not good:
            print("    " + (run.stdout + run.stderr).strip().replace("\n", "\n    "))
    print(f"{len(RUNS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
