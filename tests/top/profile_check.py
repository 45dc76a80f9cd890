#!/usr/bin/env python3
"""Check that a profile-guided build found every profile that its training run wrote.

profile_check.py PROFILE_BUILD BUILD_LOG

gcc warns "profile count data file not found" for every object compiled with
-fprofile-use that has no .gcda beside it. The training run writes a .gcda
for each object linked into its binary only, so an object that the link
leaves out (a package's unused functions) has none, and its warning is
expected. The check fails when the warning names an object whose profile the
training run did write, when the training run wrote no profile at all, or
when a warning line cannot be read.
"""

import os
import re
import sys

WARNING = re.compile(r"[\u2018'`\"]([^\u2019'`\"]+\.gcda)[\u2019'`\"] profile count data file not found")


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip().splitlines()[2])
        return 2
    profile_build, log = sys.argv[1:]
    try:
        written = {name for name in os.listdir(profile_build) if name.endswith(".gcda")}
        with open(log, encoding="utf-8", errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle if "profile count data file not found" in line]
    except OSError as error:
        print(f"FAIL {error}")
        return 1
    if not written:
        print(f"FAIL the training run wrote no profile in {profile_build}")
        return 1
    unlinked, lost, unread = [], [], []
    for line in lines:
        match = WARNING.search(line)
        if not match:
            unread.append(line)
            continue
        name = os.path.basename(match.group(1))
        (lost if name in written else unlinked).append(name)
    for line in unread:
        print(f"FAIL unparsed warning: {line[:200]}")
    for name in sorted(set(lost)):
        print(f"FAIL {name} was written by the training run and not found by the build")
    print(f"{len(written)} profiles from the training run, {len(set(unlinked))} objects without one "
          f"(not linked in the training binary): {', '.join(sorted(set(unlinked))) or 'none'}")
    if unread or lost:
        return 1
    print("PASS every profile of the training run was used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
