# Line coverage of rtl/ from the top-level list

## Release RTL

`make coverage` ran on commit 17d7226, the release RTL, from a fresh clone
(snapshot of the tree at 13:30 UTC, 0 changed files). Both testbenches were
built with `--coverage-line` at `-j 4`, and the 14 cases of the CI and full
lists ran four at a time beside the eighteenth place and route, the
gate-level run and the rate runs (load 6 to 14 on 15 cores). The cases took
5,344 s and every one passed:

| Case | Result | Wall time | Lines alone |
|---|---|---|---|
| ci | pass | 275 s | 84.1 % |
| basic | pass | 1,969 s | 83.7 % |
| link | pass | 987 s | 84.6 % |
| registers | pass | 1,025 s | 94.0 % |
| slip | pass | 1,808 s | 84.6 % |
| stop | pass | 1,216 s | 84.6 % |
| pause | pass | 916 s | 83.9 % |
| cut | pass | 2,606 s | 84.7 % |
| resets | pass | 2,034 s | 84.9 % |
| span | pass | 1,882 s | 83.7 % |
| seams | pass | 2,043 s | 83.7 % |
| window | pass | 797 s | 82.7 % |
| flash_update | pass | 397 s | 45.8 % |
| gate | pass | 211 s | 82.6 % |

The coverage build differs from the plain one only in its counters and in
ending a failed case with `$finish`, so these are also the release's results
of the full top-level list on the release RTL.

    total        4569/  4757     96.0%
    units below 90%: none
    top-level line coverage 96.0% against 90%, every unit at least 90%: PASS

| Unit | Lines covered | Coverage |
|---|---|---|
| capture | 192 of 196 | 98.0 % |
| ddc | 239 of 241 | 99.2 % |
| burst | 401 of 416 | 96.4 % |
| corner | 235 of 260 | 90.4 % |
| clutter | 366 of 375 | 97.6 % |
| moments | 539 of 554 | 97.3 % |
| framer | 305 of 331 | 92.1 % |
| eth | 922 of 954 | 96.6 % |
| ctrl | 1,143 of 1,202 | 95.1 % |
| flash | 56 of 57 | 98.2 % |
| top | 49 of 49 | 100.0 % |
| common | 122 of 122 | 100.0 % |
| total | 4,569 of 4,757 | 96.0 % |

Of the 188 uncovered lines, 151 have a reason in
`tests/release/coverage_reasons.txt`. The lowest unit is still the corner
turn (90.4 %), whose 25 uncovered lines are the dead abort path (21), the
cut dwell (2), a dwell start with no free bank and the write-queue
overflow. The one new uncovered line, the in-range `return` of HB5's
`saturate()` moved by the pipelined enables, is of the uncounted kind and
got its reason after the run; the report was made again from the same
coverage files with it. The 37 lines without a reason (framer 22, eth_rx,
eth_tx and eth_mdio 12, moments 3) were not traced. The `rates` and
`seams_full` cases of the rates list were left out, so the row seam from
359 to 0 of the bypass map (3 lines of clutter_map) is not counted here.

## Earlier run on 8307f9b

`make coverage` (`tests/release/coverage.sh`) was run once on commit 85440b2,
whose RTL is that of main at 8307f9b. The commits between them change only the
top-level runner, the two top-level testbenches and the coverage scripts. The
copy of the tree was taken at 09:11 UTC with no changed files. Both testbenches
were built with `--coverage-line` at `-j 4` and the cases ran four at a time
(`TOP_JOBS=4`) on a machine shared with other jobs. The whole run took
8,263 s, of which the two builds took about 15 minutes.

At 8307f9b `tb_top` did not build. The reset guard still named the supervisor's
old open handshake (`open_pending`, `open_ready`), which the move to an open
toggle had removed. It now watches the pulse timer's toggle update
(`decide && start_dwell`) in commit 85440b2, and main carries the same fix
since.

### Cases

Every case of the CI and full lists ran, the field update on its own testbench
(`tb_top_flash`) included. A failed case still writes its coverage file,
because the coverage build ends a failed case with `$finish`.

| Case | List | Testbench | Result | Wall time | Lines alone |
|---|---|---|---|---|---|
| ci | ci | tb_top | pass | 583 s | 84.1 % |
| basic | full | tb_top | pass | 3,959 s | 83.8 % |
| link | full | tb_top | pass | 2,204 s | 84.6 % |
| registers | full | tb_top | fail | 2,383 s | 94.1 % |
| slip | full | tb_top | pass | 3,591 s | 84.7 % |
| stop | full | tb_top | pass | 2,215 s | 84.7 % |
| pause | full | tb_top | pass | 1,595 s | 83.9 % |
| cut | full | tb_top | pass | 3,268 s | 84.9 % |
| resets | full | tb_top | pass | 2,659 s | 85.0 % |
| span | full | tb_top | pass | 2,361 s | 83.8 % |
| seams | full | tb_top | pass | 2,461 s | 83.8 % |
| window | full | tb_top | pass | 853 s | 82.8 % |
| flash_update | full | tb_top_flash | pass | 300 s | 45.5 % |

`registers` failed on four register checks that still expect the held
`TEST_RESET` bits, as the README expects on this RTL:

    FAIL  read 0018: status 0 data 00000000, expected status 0 data 00000001 under 0000003f
    FAIL  read 1100: status 0 data 12345678, expected status 1 data 00000000 under ffffffff

Its coverage is counted. `resets` passed here, on the pulse RTL.

Left out: `rates` and `seams_full` of the rates list. Each simulates about
1.35 s of 1,840-gate radials and takes about nine hours of CPU time. Not run
either: the SRAM pin-model and four-state checks of the runner, which cover
`sim/` only.

### Result

    total        4547/  4734     96.0%
    units below 90%: none
    top-level line coverage 96.0% against 90%, every unit at least 90%: PASS

| Unit | Lines covered | Coverage |
|---|---|---|
| capture | 192 of 196 | 98.0 % |
| ddc | 225 of 226 | 99.6 % |
| burst | 401 of 416 | 96.4 % |
| corner | 235 of 260 | 90.4 % |
| clutter | 370 of 379 | 97.6 % |
| moments | 539 of 554 | 97.3 % |
| framer | 305 of 331 | 92.1 % |
| eth | 922 of 954 | 96.6 % |
| ctrl | 1,137 of 1,196 | 95.1 % |
| flash | 56 of 57 | 98.2 % |
| top | 46 of 46 | 100.0 % |
| common | 119 of 119 | 100.0 % |
| total | 4,547 of 4,734 | 96.0 % |

No unit is below 90 %, so no unit needs its uncovered lines explained for
the release. The report lists them all the same. Of the 187 uncovered lines,
150 have a reason in `tests/release/coverage_reasons.txt`:

| Kind | Lines | Largest groups |
|---|---|---|
| reachable, no case drives it | 74 | the alignment retry after a failed first check (adc_ctrl), a clock loss during start-up (supervisor), the boot tally past its first word (flash_ctrl), a proc domain going down in the bridge, a cut dwell, a dwell over row 359 to 0 |
| unreachable in the top level | 35 | the corner turn's abort (21 lines), state machine defaults |
| error path no case reaches | 25 | bus time-out, gate 0 without its fit, malformed preamble, bad transmit descriptor, write-queue overflow, a count write that never ends |
| ran, not counted by Verilator | 16 | every `saturate()` branch and `log_pick_of()` item, each ending in `return` |
| no reason recorded | 37 | framer (22 lines), eth_rx and eth_tx flush and drain, moments clamps |

The corner turn's abort is dead logic in the top level. The supervisor raises
`fault` on the same ctrl_clk edge as `proc_rst_req`, and the corner turn's
fault synchronizer is reset by `proc_rst`, so `abort` never rises before the
reset has cleared the same state. It clears `fault` on the edge that releases
the reset.

Verilator 5.046 never counts the point of a branch whose statement is a
function's `return`: the return leaves before the count. A small module showed
this, where a function called four times left every `return` line at zero.
Such lines stay uncovered however often they run.

### Before and after

| Run | Cases | RTL | Lines | Coverage |
|---|---|---|---|---|
| previous record | `basic` and `registers` | 067ea1c snapshot | 4,337 of 4,602 | 94.2 % |
| this run | 13 cases of the CI and full lists | 8307f9b | 4,547 of 4,734 | 96.0 % |

With this run the union of `ci`, `link` and `registers` already gave 95.3 %.
`flash_update` added 37 lines of flash_ctrl, and the fault, span, seams and
window cases added none.

### Check of the check

The report step was seen to fail on a bad input each time:

* an unparsed line added to `window.dat`: `FAIL ...window.dat:5092: unparsed line`, exit 1;
* `seams.dat` moved away: `FAIL no coverage file from case seams`, exit 1;
* a file that is not a coverage file: `not a Verilator coverage file`, exit 1;
* a reason whose first line no longer matched the source, and a reason line
  with a missing field: exit 1;
* the `ci` case alone: `units below 90%: ctrl, eth, capture, corner`, total
  84.1 %, exit 1.

### Not checked

The RTL on main changed after 8307f9b (flash controller, pulse timer, RGMII
I/O), and a `gate` case joined the full list. Neither was measured here. When
main was merged, the flash_ctrl entries of the reasons file were moved with
their source lines (matched by text), not measured again, so a report made
from this run's kept coverage files no longer matches the new reasons file.
The 37 lines without a reason were not traced.
