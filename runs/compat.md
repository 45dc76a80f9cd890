# Release 1.0 frames on main

With uniform PRT and release 1.0's settings, release 1.2 must send release
1.0's frames bit for bit. `tests/compat/run.sh` checks that over release
1.0's top-level cases. It exports release 1.0's tree from 7c66995 with
`git archive`, takes main's tree from the working tree (or from a commit
with `--main`), gives main's copy release 1.0's clock model, and runs the
chosen cases in both trees side by side, each tree with its own testbench,
its own chain model and its own `tests/top/run.sh`. `tests/compat/compare.py`
then compares what the two runs saw, case by case and epoch by epoch.

The cases are those of release 1.0's `tests/top/cases.txt`: `ci`, the
thirteen of the full list, and the rates list (`rates` and `seams_full`),
which is chosen on its own because each of its cases takes about four
hours. Both trees run each case with release 1.0's line of that file
(scenario, testbench case, time limit and plusargs) and release 1.0's
scenario file. Where main's line or scenario file differs, main's copy gets
release 1.0's and the tool prints so; for the fourteen cases at 14bb6d2
none differs.

## What the copies change

| File | Tree | Change | Reason |
|---|---|---|---|
| `rtl/top/clock_gen.sv` | main | release 1.0's file | Main's PLL_PROC, fed back from CLKOS2 with proc_clk 150 degrees late, moves every epoch after a restart by one sample (PLL_PROC phase record) |
| `sim/prim/EHXPLLL.sv` | main | release 1.0's file | Release 1.0's model has no reference delay, so the proc_clk edges fall where release 1.0 was verified with |
| `sim/tb/tb_top.sv` | main | release 1.0's `case_registers` task | Main's `registers` case makes five more accesses (a `DROPPED` read and two writes and reads of `UNFOLD_ORDER`), which move every later trigger and frame of the case |
| `sim/tb/tb_top.sv` | main | listed reads checked for release 1.2's value | That task checks `VERSION` and `UNFOLD_ORDER` for release 1.0's values, and main's copy checks them for the listed ones |
| `sim/tb/tb_top_host.sv` | both | `tests/compat/probe.sv` appended | A probe bound into the host model prints every frame the PHY model captures and every completed register access into the case log |

A case task (`case_<name>` of `tb_top.sv`, `run_case` of `tb_top_flash.sv`)
that differs between the trees is always replaced by release 1.0's, and
the tool names each one. At 14bb6d2 only `case_registers` differs.

With `--pll-model main` both trees take main's EHXPLLL model instead, and
main's copy keeps only release 1.0's `clock_gen`. That is the clocking of
runs B and D of the PLL_PROC phase record.

## What is compared

| Item | How |
|---|---|
| Moments frames, invalid-radial messages, time-series frames | every frame on the wire, byte for byte, keyed by restart number (the epoch), radial, frame index and pulse |
| Alarm frames, ARP replies, other frames | in order, byte for byte |
| Frames cut on the wire (bad FCS) | counted, not compared. A reset cuts a frame wherever it catches it, which moves with the MAC's own timing, and the host drops the frame. A frame that one tree cuts and the other sends whole shows as a frame of one tree only |
| Register accesses | aligned on client, address, read or write and data written. Status and read value must be equal, except the reads of `tests/compat/expected_differences.txt`, which must give the listed value in each tree |
| Link replies | in order, byte for byte. A reply to a listed read may differ in its data field by the listed values |
| Record | the trigger, pulse (the seven fields that both testbenches write), offset, gap and end lines of each epoch. The lines that only main's testbench writes for its chain model (cfg, gate, beat, drop, dwell_drop, framer_gate, hold) are not compared |
| Chain model | the M and T lines of `expected.txt`. Main's I lines have no counterpart in release 1.0, so invalid-radial messages are compared on the wire only |
| Logs | crossing latency of every epoch and channel, the alarm entries, the configurations of `flash_update`, the pulse, epoch and alarm counts, and each testbench's own compare line |

A case passes only if it passes in both trees and nothing above differs
beyond the listed reads. A missing file, an unparsed probe, record or
expected line, or a log without its summary fails the case. A case that
fails in either tree is still compared as far as its files allow. A listed
read that no chosen case makes is printed.

The listed reads are:

| Register | Address | Release 1.0 | Release 1.2 |
|---|---|---|---|
| `VERSION` | 0x0004 | 0x00010000 | 0x00010002 |
| `UNFOLD_ORDER` | 0x152C | 0x00000000 (not decoded) | 0x0000080E after configuration |

## Run on 14bb6d2

The fourteen cases of release 1.0's CI and full lists ran on main at
14bb6d2 with

    TOP_JOBS=2 TOP_BUILD_JOBS=2 nice -n 5 tests/compat/run.sh --out <folder> --main 14bb6d2 ci full

from 21:11 to 00:35 UTC, two cases of each tree side by side beside other
work (load 15 to 22 on 15 cores). The testbench builds took 501 s (release
1.0) and 570 s (main). That run took main's own `case_registers`, and
`registers` was then run again alone with release 1.0's (below). Every case
passed in both trees, and every frame, offset and register read was equal
apart from the two listed reads:

| Case | Result | Epochs | Moments frames equal | Time-series frames equal | Other frames | Register accesses | Link replies | Offsets |
|---|---|---|---|---|---|---|---|---|
| `ci` | PASS | 2 | 2 of 2 | 318 of 318 | 3 of 3 alarm, 1 of 1 ARP, 1 and 1 cut | 43 of 43 | 70 of 70 | 6 of 6 |
| `basic` | PASS | 1 | 3 of 3 | 384 of 384 | 1 of 1 ARP | 23 of 23 | 47 of 47 | 3 of 3 |
| `link` | PASS | 2 | 1 of 1 | 147 of 147 | 14 of 14 alarm, 1 of 1 ARP | 47 of 47 | 87 of 87 | 6 of 6 |
| `registers` | PASS | 1 | 1 of 1 | 128 of 128 | 1 of 1 alarm, 1 of 1 ARP | 1,209 of 1,211, 2 listed | 1,232 of 1,234, 2 listed | 6 of 6 |
| `slip` | PASS | 4 | 1 of 1 | 319 of 319 | 9 of 9 alarm, 1 of 1 ARP | 83 of 83 | 107 of 107 | 12 of 12 |
| `stop` | PASS | 3 | 1 of 1 | 207 of 207 | 17 of 17 alarm, 1 of 1 ARP | 63 of 63 | 84 of 84 | 9 of 9 |
| `pause` | PASS | 2 | 1 of 1 | 147 of 147 | 14 of 14 alarm, 1 of 1 ARP | 41 of 41 | 62 of 62 | 6 of 6 |
| `cut` | PASS | 2 | 3 of 3 | 550 of 550 | 24 of 24 alarm, 1 of 1 ARP, 1 and 1 cut | 41 of 41 | 62 of 62 | 6 of 6 |
| `resets` | PASS | 2 | 2 of 2 | 431 of 431 | 3 of 3 alarm, 2 of 2 ARP, 0 and 1 cut | 36 of 36 | 93 of 93 | 6 of 6 |
| `span` | PASS | 1 | 3 of 3 | 384 of 384 | 1 of 1 ARP | 23 of 23 | 49 of 49 | 3 of 3 |
| `seams` | PASS | 1 | 3 of 3 | 384 of 384 | 1 of 1 ARP | 23 of 23 | 57 of 57 | 3 of 3 |
| `window` | PASS | 1 | 1 of 1 | 128 of 128 | 1 of 1 ARP | 23 of 23 | 45 of 45 | 3 of 3 |
| `flash_update` | PASS | | | | 11 of 11 ARP | 11 of 11 | 5,774 of 5,774 | |
| `gate` | PASS | 1 | 1 of 1 | 128 of 128 | 1 of 1 ARP | 23 of 23 | 45 of 45 | 3 of 3 |

No case of the list sends an invalid-radial message in either release, so
that comparison found nothing to compare. The record lines, the expected
frames of both chain models, the crossing latencies (10 samples in every
epoch of every case, as release 1.0 was verified) and each testbench's own
compare line were equal in every case. `registers` made each listed read
once: `VERSION` read 0x00010000 and 0x00010002, and `UNFOLD_ORDER` 0 and
0x080E, as listed. In `resets` the eth_tx reset catches main's moments frame
in its preamble (the host logs a frame of 0 bytes cut on the wire) while
release 1.0's had not started. Both releases lose that one frame, which the
case allows, and every other frame of the case is equal.

## The registers case

In the first run `registers` failed in two ways. Main's testbench at
14bb6d2 still checks `VERSION` for 0x00010000 while the RTL of ef9dd37
reads 0x00010002, so main's own case failed:

    FAIL  read 0004: status 0 data 00010002, expected status 0 data 00010000 under ffffffff

And main's `case_registers` makes five accesses that release 1.0's does
not (a read of `DROPPED` and a write and read of `UNFOLD_ORDER` twice), each
a link round trip. Every trigger after them came later against the ADC
samples, so the one dwell of the case and the second epoch differed
entirely, and so did the counters read after them:

    registers: read of 143C (0x00000000) made only by release 1.2's testbench
    registers: read of 0140 by client 0: 0x00000111 in release 1.0, 0x00000116 in release 1.2
    registers: record epoch 1: trigger lines differ from line 1 (384 and 384 lines)
    FAIL registers: epoch 1: 0 of 1 moments, 0 of 0 invalid-radial, 0 of 128 time series; ...; 1203 of 1211 accesses equal, 2 listed; ...; 3 of 6 offsets equal

So the tool now gives main's copy release 1.0's `case_registers`, which is
release 1.0's register script, and has that copy check the listed reads for
their release 1.2 values taken from the list. Run again alone on 14bb6d2
(`tests/compat/run.sh --out <folder> --main 14bb6d2 registers`, 25 minutes),
the case passed in both trees with the tally in the table above.

| `registers` | Main's script | Release 1.0's script |
|---|---|---|
| Main's own case | FAIL at `VERSION` | PASS |
| Moments and time-series frames equal | 0 of 1 and 0 of 128 | 1 of 1 and 128 of 128 |
| Register accesses | 1,203 of 1,211 equal, 2 listed, 6 made by one testbench only | 1,209 of 1,211 equal, 2 listed |
| Offsets equal | 3 of 6 | 6 of 6 |

## Planted runs

`tests/compat/plants.sh` runs the tool three times on planted copies of
main's tree and passes only if each run fails on its own line, with the
case passing in both trees. The plants are made by `--plant`:

| Plant | Change in main's copy | Case | Failure printed |
|---|---|---|---|
| `moment` | bit 0 of gate 5's reflectivity flipped in `moments.sv` and in the chain model, so main's own case still passes | `ci` | `ci: moments frame of epoch 1, radial 0, frame 0 differs at byte 147` |
| `pll` | main keeps its own `clock_gen` (with `--pll-model main`), which starts epoch 2 one sample earlier | `ci` | `ci: record epoch 2: offset lines differ from line 1 (3 and 3 lines)` |
| `version` | `VERSION` reads its value XOR 1 (0x00010003), and main's registers script takes any value there | `registers` | `registers: listed read VERSION (0004): expected 0x00010002, read 0x00010003` |

`tests/compat/plants.sh --out <folder> --main 14bb6d2` printed "3 passed,
0 failed", each plant failing on the line in the table. The `pll` and
`version` lines come from that run; a second run after the tool's frame
messages were reworded gave the `moment` line above, and its other two
plants had not finished when this record was written.

The comparison was also seen to fail on hand-edited copies of the CI
case's output: one hex digit of a time-series frame (`time-series frame
... differs at byte 100`), an offset of epoch 1 (`record epoch 1: offset
lines differ`), one read value (`read of 0014 by client 0: 0x00000070 in
release 1.0, 0x00000071 in release 1.2`), a `VERSION` read of 0x00010000 in
main (`listed read VERSION (0004): expected 0x00010002, read 0x00010000`),
a deleted result file, an added record line of an unknown kind, and a
probe line cut by the chain model's own output, which the first trial run
produced before the probe flushed its lines.

The probe was seen not to change a run: release 1.0's CI case built
without it (`tests/top/run.sh ci ci` on a plain export of 7c66995) wrote
the same record, the same expected frames and the same log lines, apart
from wall-clock times, as the run with it.

## Not run

The rates list (`rates` and `seams_full`) was not run; each case takes
about four hours in each tree, and it is left to the release run
(`tests/compat/run.sh --out <folder> rates`). Those cases poll eleven
registers every millisecond, so they are the first in which the number of
polls could differ between the trees. Every figure here is from main at
14bb6d2. The later commits (070ee9d, with the derotator following the
downconverter's valid, and those after it) have not been compared.
