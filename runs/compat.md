# Release 1.0 frames on main

With uniform PRT and release 1.0's settings, release 1.2 must send release
1.0's frames bit for bit. `tests/compat/run.sh` checks that over release
1.0's top-level cases. It exports release 1.0's tree from 7c66995 with
`git archive`, takes main's tree from the working tree (or from a commit
with `--main`), gives main's copy release 1.0's clock model and release
1.0's case scripts, and runs the chosen cases in both trees side by side,
each tree with its own testbench, its own chain model and its own
`tests/top/run.sh`. `tests/compat/compare.py` then compares what the two
runs saw, case by case and epoch by epoch.

The cases are those of release 1.0's `tests/top/cases.txt`: `ci`, the
thirteen of the full list, and the rates list (`rates` and `seams_full`),
which is chosen on its own because each of its cases takes about four
hours. Both trees run each case with release 1.0's line of that file
(scenario, testbench case, time limit and plusargs) and release 1.0's
scenario file. Where main's line or scenario file differs, main's copy gets
release 1.0's and the tool prints so. For the fourteen cases none differs
on any commit compared here.

## What the copies change

| File | Tree | Change | Reason |
|---|---|---|---|
| `rtl/top/clock_gen.sv` | main | release 1.0's file | Main's PLL_PROC, fed back from CLKOS2 with proc_clk 150 degrees late, moves every epoch after a restart by one sample (PLL_PROC phase record) |
| `sim/prim/EHXPLLL.sv` | main | release 1.0's file | Release 1.0's model has no reference delay, so the proc_clk edges fall where they fell when release 1.0 was verified |
| `sim/tb/tb_top.sv`, `sim/tb/tb_top_flash.sv` | main | release 1.0's text of each chosen case's task and of every task and function it calls, where main's differs | Main's testbench makes accesses that release 1.0's does not (five more in `registers`, a `VERSION` read at every connection in `flash_update`), and each link round trip moves every later trigger and frame of the case |
| `sim/tb/tb_top.sv` | main | listed reads checked for release 1.2's value | Release 1.0's `case_registers` checks `VERSION` and `UNFOLD_ORDER` for release 1.0's values, and main's copy checks them for the listed ones |
| `sim/tb/tb_top_host.sv` | both | `tests/compat/probe.sv` appended | A probe bound into the host model prints into the case log every frame that the PHY model captures from the board and every frame that the host sends |

The case's task is `case_<name>` of `tb_top.sv` or `run_case` of
`tb_top_flash.sv`. The tool follows every task and function that it names,
up to `compare_frames`, which main keeps because it reads main's chain
model and `resets` calls it in mid-case. Everything outside the case's
reach stays main's too: the record, the probes of the design and the final
checks. The tool prints every block it replaces, and it stops with an error
if a testbench declares a task or function that it cannot parse or if main
lacks a block that release 1.0's case reaches. On 617b247 it replaces
`case_registers`, `check_counters` and `check_radials` of `tb_top.sv` and
`connect` and `configure` of `tb_top_flash.sv`. Main's `check_counters`
and `check_radials` differ only in checks that no release 1.0 case reaches
(lost moments frames after `osc_stop`, and invalid-radial messages), and
its `configure` only in a log line.

With `--pll-model main` both trees take main's EHXPLLL model instead, and
main's copy keeps only release 1.0's `clock_gen`. That is the clocking of
runs B and D of the PLL_PROC phase record.

## What is compared

| Item | How |
|---|---|
| Moments frames, invalid-radial messages, time-series frames | every frame on the wire, byte for byte, keyed by restart number (the epoch), radial, frame index and pulse |
| Alarm frames, ARP replies, session and negative link replies, other frames | in order, byte for byte |
| Access replies | in order, byte for byte, each paired with its request. A read of a listed register (`tests/compat/expected_differences.txt`) must give the listed value in each tree, also where both trees read the same, and its reply may differ from release 1.0's only in the data field |
| Host frames (ARP requests, PAUSE, every link request, with its FCS flag) | in order, byte for byte, so both trees made the same accesses with the same data |
| Frames cut on the wire (bad FCS) | counted, not compared. A reset cuts a frame wherever it catches it, which moves with the MAC's own timing, and the host drops the frame. A frame that one tree cuts and the other sends whole shows as a frame of one tree only |
| Record | the trigger, pulse (the seven fields that both testbenches write), offset, gap and end lines of each epoch. The lines that only main's testbench writes for its chain model (cfg, gate, beat, drop, dwell_drop, framer_gate, hold, loading) are not compared |
| Chain model | the M and T lines of `expected.txt`. Main's I lines have no counterpart in release 1.0, so invalid-radial messages are compared on the wire only |
| Logs | crossing latency of every epoch and channel, the alarm entries, the configurations of `flash_update`, the pulse, epoch and alarm counts, and each testbench's own compare line |

A case passes only if it passes in both trees and nothing above differs
beyond the listed reads. A missing file, an unparsed probe, record or
expected line, a log without its summary, or an access reply without its
request fails the case. A case that fails in either tree is still compared
as far as its files allow. A listed read that no chosen case makes is
printed.

The listed reads are:

| Register | Address | Release 1.0 | Release 1.2 |
|---|---|---|---|
| `VERSION` | 0x0004 | 0x00010000 | 0x00010002 |
| `UNFOLD_ORDER` | 0x152C | 0x00000000 (not decoded) | 0x0000080E after configuration |

## Run on bdc5609, the RTL of ad0a109

`TOP_JOBS=7 TOP_BUILD_JOBS=3 tests/compat/run.sh --out build/compat ci
full` on main at bdc5609, whose RTL is that of ad0a109 (release 1.2 with
the checked load, the derotator change and the map and lane tap power-up
values), from 00:15 to 00:58 UTC. Both trees printed `24 passed, 0 failed`
for their lists, and the comparison ended `14 passed, 0 failed`. Every
tally line is that of the run on 617b247 below, to the count, for example

    PASS registers: epoch 1: 1 of 1 moments, 0 of 0 invalid-radial, 128 of 128 time series; 1 of 1 alarm, 1 of 1 ARP, 2 of 2 other link frames; 1240 of 1240 host frames equal; 1230 of 1232 access replies equal, 2 listed; 6 of 6 offsets equal
    PASS flash_update: 0 of 0 alarm, 11 of 11 ARP, 11 of 11 other link frames; 5785 of 5785 host frames equal; 5763 of 5763 access replies equal, 0 listed

The two listed reads (`VERSION` and `UNFOLD_ORDER`) were each made once,
in `registers`, with their listed values. The plants and the rates list
were not run on this tree.

## Run on 617b247

The fourteen cases of release 1.0's CI and full lists ran on the working
tree on top of 617b247, whose RTL is that of e5480d2 (the checked table
load and the derotator change included), with

    TOP_JOBS=2 TOP_BUILD_JOBS=1 nice -n 10 tests/compat/run.sh --out build/compat ci full

from 20:48 to 22:25 UTC on 28 December 2026, two cases of each tree side
by side beside other work (load 5 to 13 on 15 cores). The working tree
differed from 617b247 only in `tests/compat` and `runs`. The testbench
builds took 243 s (release 1.0) and 263 s (main), and each flash build
about three minutes more. Every case passed in both trees, and every frame,
offset, record line, host frame and access reply was equal apart from the
two listed reads:

    release_1_0 full: 24 passed, 0 failed
    main full: 24 passed, 0 failed
    PASS ci: epoch 1: 1 of 1 moments, 0 of 0 invalid-radial, 190 of 190 time series; epoch 2: 1 of 1 moments, 0 of 0 invalid-radial, 128 of 128 time series; 3 of 3 alarm, 1 of 1 ARP, 1 of 1 other link frames; 1 and 1 cut on the wire; 73 of 73 host frames equal; 69 of 69 access replies equal, 0 listed; 6 of 6 offsets equal
    PASS registers: epoch 1: 1 of 1 moments, 0 of 0 invalid-radial, 128 of 128 time series; 1 of 1 alarm, 1 of 1 ARP, 2 of 2 other link frames; 1240 of 1240 host frames equal; 1230 of 1232 access replies equal, 2 listed; 6 of 6 offsets equal
    14 passed, 0 failed

These lines come from the committed `compare.py`, run again on the same
outputs after its last edits, which changed only failure messages and the
count of equal frames where the two trees' counts differ. The tally of
every case, with each tree's run time as `tests/top/run.sh`
gave it (release 1.0 first):

| Case | Result | Time (s) | Epochs | Moments frames equal | Time-series frames equal | Other frames equal, cut frames | Host frames equal | Access replies equal | Offsets equal |
|---|---|---|---|---|---|---|---|---|---|
| `ci` | PASS | 110 and 122 | 2 | 2 of 2 | 318 of 318 | 3 of 3 alarm, 1 of 1 ARP, 1 of 1 other link, 1 and 1 cut | 73 of 73 | 69 of 69 | 6 of 6 |
| `basic` | PASS | 1,057 and 1,125 | 1 | 3 of 3 | 384 of 384 | 1 of 1 ARP, 1 of 1 other link | 49 of 49 | 46 of 46 | 3 of 3 |
| `link` | PASS | 531 and 560 | 2 | 1 of 1 | 147 of 147 | 14 of 14 alarm, 1 of 1 ARP, 5 of 5 other link | 92 of 92 | 82 of 82 | 6 of 6 |
| `registers` | PASS | 582 and 613 | 1 | 1 of 1 | 128 of 128 | 1 of 1 alarm, 1 of 1 ARP, 2 of 2 other link | 1,240 of 1,240 | 1,230 of 1,232, 2 listed | 6 of 6 |
| `slip` | PASS | 972 and 1,091 | 4 | 1 of 1 | 319 of 319 | 9 of 9 alarm, 1 of 1 ARP, 1 of 1 other link | 109 of 109 | 106 of 106 | 12 of 12 |
| `stop` | PASS | 696 and 730 | 3 | 1 of 1 | 207 of 207 | 17 of 17 alarm, 1 of 1 ARP, 1 of 1 other link | 86 of 86 | 83 of 83 | 9 of 9 |
| `pause` | PASS | 555 and 589 | 2 | 1 of 1 | 147 of 147 | 14 of 14 alarm, 1 of 1 ARP, 1 of 1 other link | 65 of 65 | 61 of 61 | 6 of 6 |
| `cut` | PASS | 1,440 and 1,510 | 2 | 3 of 3 | 550 of 550 | 24 of 24 alarm, 1 of 1 ARP, 1 of 1 other link, 1 and 1 cut | 64 of 64 | 61 of 61 | 6 of 6 |
| `resets` | PASS | 1,076 and 1,169 | 2 | 2 of 2 | 431 of 431 | 3 of 3 alarm, 2 of 2 ARP, 1 of 1 other link, 0 and 1 cut | 95 of 95 | 92 of 92 | 6 of 6 |
| `span` | PASS | 1,033 and 1,138 | 1 | 3 of 3 | 384 of 384 | 1 of 1 ARP, 1 of 1 other link | 51 of 51 | 48 of 48 | 3 of 3 |
| `seams` | PASS | 1,170 and 1,241 | 1 | 3 of 3 | 384 of 384 | 1 of 1 ARP, 1 of 1 other link | 59 of 59 | 56 of 56 | 3 of 3 |
| `window` | PASS | 440 and 496 | 1 | 1 of 1 | 128 of 128 | 1 of 1 ARP, 1 of 1 other link | 47 of 47 | 44 of 44 | 3 of 3 |
| `flash_update` | PASS | 165 and 197 | | | | 11 of 11 ARP, 11 of 11 other link | 5,785 of 5,785 | 5,763 of 5,763 | |
| `gate` | PASS | 118 and 135 | 1 | 1 of 1 | 128 of 128 | 1 of 1 ARP, 1 of 1 other link | 47 of 47 | 44 of 44 | 3 of 3 |

No case of the list sends an invalid-radial message in either release, so
that comparison found nothing to compare. The crossing latency was 10
samples in every epoch of every case in both trees (144 lines), and no
case wrote a `loading` line. `registers` made each listed read once and
read the listed values. The cut frames differ as before. In `ci` the
restart cuts a frame of 55 bytes on release 1.0 and of 51 bytes on main,
whose end the probe logs 24 ns earlier (4,919,247,106 against
4,919,223,104 ps). In `cut` the frame is 25 bytes against 26, and in
`resets` main's frame is caught in its preamble while release 1.0's had
not started. The host drops every one of them, as each case allows.

## The access probe

The committed probe logged a register access when the host model's
`access_pending` fell. The host's serving process clears it, and the
script's next `access` call sets it again in the same time step, so the
probe woke once, saw it set and logged nothing. Every access that another
followed at once was lost. To measure that, we ran `ci`, `registers` and
`flash_update` on an export of 7c66995 with the committed probe, the new
host-frame probe and a line printed by the host's serving process for
every access it finished (`TOP_JOBS=3 TOP_BUILD_JOBS=1 tests/top/run.sh
full ci registers flash_update`, not committed):

| Case | Accesses served | Logged by the committed probe | Access replies logged by the new probe |
|---|---|---|---|
| `ci` | 68 | 43 | 69 (68 and one IDENTITY read sent by the case itself) |
| `registers` | 1,232 | 1,211 | 1,232 |
| `flash_update` | 5,763 | 11 | 5,763 |

In `ci` the 25 lost accesses are the IDENTITY read of `bring_up`, the 19
writes of `configure`, three of the four counter reads of `check_counters`
and the two status reads (0x0014) that a write follows at once. So the
access tallies of the run on 14bb6d2 (below) count only the accesses that
the probe saw. Every reply was still compared byte for byte among the link
replies, so no read value went unchecked, but write replies carry no data
and the data of the lost writes was never compared.

The probe now logs every frame that the host sends, taken from the PHY
model's buffer as RX_CTL rises, and `compare.py` compares those frames in
order and pairs every access reply with its request by client port,
session and sequence number:

| Tool | Register accesses compared | Write data compared | `ci` tally |
|---|---|---|---|
| Committed probe, run on 14bb6d2 | those not followed at once by another (43 of 68 in `ci`) | for logged writes only | 43 of 43 accesses, 70 of 70 link replies |
| Host frames, run on 617b247 | every access and every request the case sends itself | every write | 73 of 73 host frames, 69 of 69 access replies, 1 of 1 other link frames |

## Planted runs

`tests/compat/plants.sh` runs the tool four times on planted copies of
main's tree and passes only if each run fails on its own line, with the
case passing in both trees. The plants are made by `--plant`:

| Plant | Change in main's copy | Case | Failure printed |
|---|---|---|---|
| `moment` | bit 0 of gate 5's reflectivity flipped in `moments.sv` and in the chain model, so main's own case still passes | `ci` | `ci: moments frame of epoch 1, radial 0, frame 0 differs at byte 147` |
| `pll` | main keeps its own `clock_gen` (with `--pll-model main`), which starts epoch 2 one sample earlier | `ci` | `ci: record epoch 2: offset lines differ from line 1 (3 and 3 lines)` |
| `version` | `VERSION` reads its value XOR 1 (0x00010003), and main's registers script takes any value there | `registers` | `registers: listed read VERSION (0004): expected 0x00010002, read 0x00010003` |
| `access` | an IDENTITY read added in `check_counters` in the same time step as the read after it, which the committed probe would not have logged | `ci` | `ci: 73 host frames in release 1.0, 74 in release 1.2` |

    TOP_BUILD_JOBS=1 nice -n 10 tests/compat/plants.sh --out build/compat_plants

printed "4 passed, 0 failed" from 23:31 to 23:55 UTC on 28 December, each
plant failing on the line in the table. The `access` plant also printed
`ci: host frame 70 differs at byte 48` and `ci: 69 access replies in
release 1.0, 70 in release 1.2`.

The comparison was also seen to fail on hand-edited copies of this run's
`ci` output (a script in the build folder, not committed), each with exit
status 1:

| Edit | Failure printed |
|---|---|
| main's case log deleted | `ci.log is missing` |
| release 1.0's case log replaced by a folder | `ci.log is unreadable: Is a directory` |
| main's case log empty, binary, or without the probe's lines | `holds no frame of the probe` |
| main's case log without its `compat sent` lines | `holds no frame of the probe` |
| a `compat sent` line cut short | `frame of 60 bytes with 18` |
| one nibble of host frame 40 changed | `host frame 40 differs at byte 50` |
| host frame 30 deleted | `host frame 30 differs at byte 47` |
| one nibble of the first access reply's data changed, or the reply deleted | `access reply 0 (0000) differs at byte 52` and `at byte 47` |
| main's result file deleted | `results/case_ci is missing` |
| main's case not run (result `FAIL ci (no testbench)`, no log) | `ci.log is missing` |
| release 1.0's result `FAIL` | `the case does not pass in release 1.0` |
| main's record deleted, or a record line of an unknown kind added | `record.txt is missing`, `record.txt unparsed` |
| an empty selection, or a case that neither tree ran | `selection.txt is empty or unparsed`, `results/case_nosuch is missing` |

`trees.py` stops with `FAIL trees` on a case that release 1.0's list lacks,
on a release commit that is not in the history, and on a testbench with a
task declared in a form it does not parse (tried on a copy of main's
`tb_top.sv` with one task indented or without `automatic`).

## The rates list in the release run

`make compat` runs `tests/compat/run.sh --out build/compat ci full rates`.
Both trees start their rates list first, both cases at once, and run the
CI and full lists beside it at nice 10, as the release run treats every
step but the rate cases. The rate cases took 11,925 s and 11,587 s in
release 1.0's release run and 14,071 s and 13,612 s (with the profiled
build of 548 s) in release 1.1's, so `run.sh` should end in about four to
four and a half hours, and `make compat` about half an hour later with the
plants. These times are estimates from those records.

`ci` and `rates` each name a list and a case of it. A list's name picks
the whole list (`tests/compat/select_test.py`, in the CI list, which
fails on the tool of ed89d69 and earlier: there `rates` picked the case
`rates` alone, so `make compat` left `seams_full` out). The scheduling was
seen in a run of `tests/compat/run.sh --out build/compat_sched ci rates`
with that earlier tool, stopped after five minutes: both trees started
`tests/top/run.sh rates` at once, and the CI list ran beside them at nice
10 above the caller's and passed in both trees (108 s and 100 s) while
release 1.0's `rates` case had started and main's rates build was still in
its profile run.

## When frames leave

`compare.py` compares what every frame holds, not when it leaves.
`tests/compat/wire_times.py DIR CASE` reports that from the probe's log:
each kind of frame of the two trees paired in order, with how many of
release 1.2's left how much later. Release 1.2's time-series frames leave
8 or 16 ns after release 1.0's, from the register that release 1.1 put on
the framer's time-series write port, and the plant `ts_register` takes
that register out of main's copy so that they leave together. In
`seams_full` the shift moved the host's polls against the frames until one
`TX_FRAMES` read differed (runs/release/release_1_2.md).

## Run on 14bb6d2

The committed tool's run on 14bb6d2 (release 1.1's RTL with release 1.2's
`VERSION`) passed the same fourteen cases with the committed probe, from
21:11 to 00:35 UTC with `TOP_JOBS=2 TOP_BUILD_JOBS=2 nice -n 5`. Its access
tallies count only what that probe saw. It is kept here for the
finding that gave main's copy release 1.0's case scripts. Main's own
`case_registers` made five accesses that release 1.0's does not (a read of
`DROPPED` and a write and read of `UNFOLD_ORDER` twice), each a link round
trip, so every later trigger of the case came later against the ADC
samples and the one dwell and the second epoch differed entirely:

    registers: read of 143C (0x00000000) made only by release 1.2's testbench
    registers: read of 0140 by client 0: 0x00000111 in release 1.0, 0x00000116 in release 1.2
    registers: record epoch 1: trigger lines differ from line 1 (384 and 384 lines)

| `registers` on 14bb6d2 | Main's script | Release 1.0's script |
|---|---|---|
| Main's own case | FAIL at `VERSION` | PASS |
| Moments and time-series frames equal | 0 of 1 and 0 of 128 | 1 of 1 and 128 of 128 |
| Register accesses (as logged) | 1,203 of 1,211 equal, 2 listed, 6 made by one testbench only | 1,209 of 1,211 equal, 2 listed |
| Offsets equal | 3 of 6 | 6 of 6 |

## Not run

The rates list (`rates` and `seams_full`) was not run on 617b247. It is left
to the release run. Those cases read eleven registers every millisecond, so
they are the first in which the number of reads could differ between the
trees, and any such difference fails them. The figures of this record come
from the working tree on top of 617b247, apart from the run on 14bb6d2, the
probe measurement on an export of 7c66995 and the rate-case times quoted
from the release records.
