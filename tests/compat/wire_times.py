#!/usr/bin/env python3
"""When each frame leaves in release 1.2's tree against release 1.0's.

Usage: wire_times.py DIR CASE

DIR is the --out folder of tests/compat/run.sh and CASE one case it ran.
The probe (tests/compat/probe.sv) logs every frame that the board sends
with the time it was captured. Frames are paired in order within each
kind: link replies (UDP from port 5000 to 6000), frames cut on the wire,
and the other frames by their length. For each kind the report gives how many frames of release 1.2
left how much later than release 1.0's, in ns, and for the link replies
the first whose time differs by more than 1 us. The comparison itself
(compare.py) checks what the frames hold; this report only says when they
left. It exits 1 if a log is missing, a probe line cannot be read or the
two trees sent a different number of frames of a kind.
"""

import collections
import glob
import os
import sys

REPLY_PORTS = "13881770"  # UDP source 5000, destination 6000


class Unreadable(Exception):
    pass


def case_log(folder, tree, case):
    paths = sorted(glob.glob(os.path.join(folder, f"{tree}.*", f"{case}.log")))
    if len(paths) != 1:
        raise Unreadable(f"{tree}: {len(paths)} logs of {case} in {folder}")
    return paths[0]


def frames(path):
    kinds = collections.defaultdict(list)
    with open(path, encoding="utf-8", errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            if not line.startswith("compat frame "):
                continue
            fields = line.split()
            if len(fields) != 6:
                raise Unreadable(f"{path}:{number}: probe line unparsed")
            try:
                time_ps = float(fields[2])
                length = int(fields[4])
            except ValueError as error:
                raise Unreadable(f"{path}:{number}: {error}") from error
            text = fields[5]
            if fields[3] != "1":
                kinds["cut frame"].append((time_ps, None))
            elif length == 60 and text[68:76] == REPLY_PORTS:
                kinds["link reply"].append((time_ps, text[96:100]))
            else:
                kinds[f"{length}-byte frame"].append((time_ps, None))
    if not kinds:
        raise Unreadable(f"{path}: no probe line")
    return kinds


def main():
    if len(sys.argv) != 3:
        print(__doc__.split("\n\n")[1])
        return 2
    folder, case = sys.argv[1:]
    try:
        new = frames(case_log(folder, "main", case))
        old = frames(case_log(folder, "release_1_0", case))
        if sorted(new) != sorted(old):
            raise Unreadable(f"kinds differ: {sorted(new)} and {sorted(old)}")
        for kind in sorted(new):
            if len(new[kind]) != len(old[kind]):
                raise Unreadable(f"{kind}: {len(new[kind])} in release 1.2, {len(old[kind])} in release 1.0")
    except (Unreadable, OSError) as error:
        print(f"FAIL wire times: {error}")
        return 1

    print(f"{case}: when release 1.2's frames left against release 1.0's (ns later)")
    for kind in sorted(new):
        later = [round((a[0] - b[0]) / 1000) for a, b in zip(new[kind], old[kind])]
        tally = collections.Counter(later)
        shown = ", ".join(f"{count} at {delay:+d}" for delay, count in sorted(tally.items(), key=lambda item: -item[1])[:8])
        more = len(tally) - 8
        print(f"  {kind}: {len(later)} frames, {shown}{f', {more} other delays' if more > 0 else ''}")
        if kind == "link reply":
            first = next((n for n, delay in enumerate(later) if abs(delay) > 1000), None)
            if first is not None:
                print(f"  first reply more than 1 us apart: number {first + 1} (register {new[kind][first][1]}), "
                      f"{new[kind][first][0] / 1e9:.4f} ms, {later[first]:+d} ns; "
                      f"{sum(abs(delay) > 1000 for delay in later)} such replies")
    return 0


if __name__ == "__main__":
    sys.exit(main())
