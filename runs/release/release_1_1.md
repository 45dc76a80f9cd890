# Release 1.1: `make release` runs

## Summary

`make release` (flow/release.sh) ran three times on fresh clones of main
with an empty `build/`, on 15 cores. The third run, on 1ea4298, is the
release record of release 1.1: every step passed except `make stats`, which
fails on the two targets listed in `tests/release/known_misses.txt` (the
unfolding bound under 50 dB clutter, not met), and the release verdict
passed with those two known misses. The first run stopped on two faults of
the test scripts, and the second failed the statistics target and stopped
its coverage report on a stale reasons entry, and its rate cases could not
end in the time the run had.

| Run | Commit | Started (UTC) | Outcome |
|---|---|---|---|
| first | 37f0fef | 2026-12-27 09:45 | stopped at 10:51 after two script faults, below |
| second | 69ee127 | 2026-12-27 10:52 | every step but `rates` ended; all passed but `stats` (the listed unfolding miss) and `coverage` (a stale reasons entry, after all 30 cases had passed); `rates` was stopped unfinished at 14:11 (below) |
| third | 1ea4298 | 2026-12-27 14:49 | ended 19:48; every step passed but `stats`, which fails only on its two known misses; the verdict passed the release |

The RTL of all three runs is that of 87ad107, the RTL of the
twenty-eighth place and route. 69ee127 is 37f0fef with the two script
fixes. 1ea4298 adds to 69ee127 the lower priority of every release step but
the rate cases, a coverage report that fails on a reason given for a
covered line, reasons for 41 uncovered lines, the two register checks of
the `registers` case, the release verdict and the per-unit step.

## Third run, 1ea4298

    commit 1ea4298a2c893094c3d46df050c10eec133c91ff, 0 changed files
    started 2026-12-27T14:49:59Z
    synth: exit 0, 302 s
    unit-stat: exit 0, 357 s
    pnr-seeds: exit 0, 1307 s
    io-timing: exit 0, 42 s
    bitstream: exit 0, 1507 s
    gate-sim: exit 0, 3634 s
    ci: exit 0, 949 s
    stats: exit 2, 118 s
    model: exit 0, 308 s
    ooc: exit 0, 534 s
    smoke: exit 0, 213 s
    coverage: exit 0, 10133 s
    rates: exit 0, 17885 s
    top-level list: 30 passed, 0 failed
    ended 2026-12-27T19:48:04Z
    verdict: stats fails only on its known misses, which are not met: unfolding bound, 2:3; unfolding bound, 3:4
    verdict: release passed, 2 known misses

The whole run took 4 h 58 min, the rate cases setting its length.

The summary's last column, the tail of each step's log, is left out above.
The run was started with `TOP_JOBS=4` in the environment (four top-level
cases at a time in the coverage run, the default).

| Step | Result | Time |
|---|---|---|
| Synthesis (`make synth`) | the netlist of the twenty-eighth run | 302 s |
| Per-unit growth (`make unit-stat`) | 12 within a tenth, 0 over, the table of runs/update/unit_growth.md to the last digit | 357 s |
| Four seeds (`make pnr-seeds`) | every check on all four seeds, the figures of the second run and of runs/pnr/28_grouped_enables.md (proc_clk 101.48, 106.28, 97.03 and 102.60 MHz on seeds 1 to 4, eth_tx_clk 144.74, 142.41, 152.70 and 149.03 MHz, 22 of 22 crossings and 6 of 6 ADC window bits on each), the placement picture of seed 2 byte for byte runs/pnr/28_grouped_enables.png | 1,307 s |
| I/O budgets (`make io-timing`, seed 2) | 32 margins over 179 port timings, worst 0.090 ns (RGMII receive setup), none negative | 42 s |
| Bitstream (`make bitstream`) | update image and release 1.0's factory image rebuilt from 7c66995 with the sha256 of runs/release/flash_image.md (3683aba460557e58 and 583083534b99325d), flash image check 0 errors | 1,507 s |
| Gate-level run (`make gate-sim`) | 7 passed, 0 failed, the chain on the netlist with 1 of 1 moments and 128 of 128 time-series frames equal to the chain model (2,532 s) and the planted chain netlist failing (0 of 1, 0 of 128) | 3,634 s |
| CI list (`make ci`) | 27 passed, 0 failed, no known miss, the four active planted faults caught, `release_verdict` 19 passed | 949 s |
| Statistics (`make stats`) | 9 passed, 2 failed: the figures of runs/stats.md, the unfolding bound not shown under 50 dB clutter in either class (the two known misses) | 118 s |
| Murphi models (`make model`) | no error in the three runs: corner turn 206,137 states in 12 s, every cover hit (both banks full 5,760 times, a dwell dropped with both full 1,920 times), register link 14,026,821 states in 223 s and 2,666,815 in 48 s | 308 s |
| Units out of context (`make ooc`) | 28 passed, 0 failed, the table of runs/ooc/release_1_1.md to the last digit | 534 s |
| Four-state Icarus run (`make smoke`) | 0 control outputs X or Z after reset | 213 s |
| Full list with coverage (`make coverage`) | 30 of 30 cases pass; 96.8 % of rtl/ (5,013 of 5,181 lines), every unit at least 93.5 % (ctrl), report PASS with no stale or missing reason | 10,133 s |
| Rate runs (`make rates`) | `rates`, `seams_full` and `stagger_rates` pass, every frame equal to the chain model (below) | 17,885 s |

The CI list's checks took (wall time beside the other steps): flash 948 s,
top 630 s, ctrl 342 s, equiv 329 s, common 201 s, capture 166 s, pins
142 s, framer_queue_head 143 s, framer_queue 142 s, eth 138 s, faults
108 s, supervisor 84 s, timer 74 s, burst 70 s, ddc 68 s, corner 59 s,
lint 48 s, fifo_collide 41 s, framer 39 s, clutter 33 s, framer_accounting
29 s, moments_cut 20 s, moments 19 s, timer_equiv 15 s, docs 11 s,
release_verdict 4 s and harness 1 s.

### Coverage

| Unit | Lines | Coverage |
|---|---|---|
| capture | 192 of 196 | 98.0 % |
| ddc | 239 of 241 | 99.2 % |
| burst | 401 of 416 | 96.4 % |
| corner | 244 of 246 | 99.2 % |
| clutter | 475 of 480 | 99.0 % |
| moments | 601 of 615 | 97.7 % |
| framer | 358 of 362 | 98.9 % |
| eth | 992 of 1,024 | 96.9 % |
| ctrl | 1,280 of 1,369 | 93.5 % |
| flash | 56 of 57 | 98.2 % |
| top | 53 of 53 | 100.0 % |
| common | 122 of 122 | 100.0 % |
| total | 5,013 of 5,181 | 96.8 % |

Against the second run's report the `registers` case now covers the
`UNFOLD_ORDER` write and the `DROPPED` read (three moments lines and one
clutter line), and every other uncovered line has a reason that the report
accepted. The case times, four side by side:

| Case | Wall | Case | Wall | Case | Wall |
|---|---|---|---|---|---|
| `ci` | 333 s | `stagger_ci` | 731 s | `basic` | 2,284 s |
| `link` | 1,233 s | `registers` | 1,166 s | `slip` | 1,995 s |
| `stop` | 1,382 s | `pause` | 1,009 s | `cut` | 2,925 s |
| `resets` | 2,198 s | `span` | 2,011 s | `seams` | 2,383 s |
| `window` | 883 s | `flash_update` | 289 s | `field_update` | 232 s |
| `gate` | 231 s | `stagger_23` | 706 s | `stagger_34` | 702 s |
| `mode_change` | 1,848 s | `return_uniform` | 994 s | `load_drain` | 970 s |
| `load_cut` | 1,668 s | `basis_noise` | 1,123 s | `t1_change` | 1,288 s |
| `s5_commit` | 1,017 s | `s6_split` | 440 s | `s4_censor` | 597 s |
| `stagger_faults` | 1,141 s | `edges` | 576 s | `osc_stop` | 917 s |

The report's list of the cases it leaves out still gives the two uniform
rate cases' length (about 1.35 s) and CPU time for all three, although
`stagger_rates` covers about 1.64 s.

### Rate runs

`make rates` built the profiled rates build (548 s, the training run of
`stagger_ci` passed, 35 profiles used and three host-package objects
without one, which the training binary does not link) and started the
three cases side by side at 14:59. They made 95.2, 95.7 and 96.9 us of
simulated time per second over the whole run (Verilator's own figure),
beside the other steps until 17:40 and alone after it.

    PASS rates (14071 s)
    PASS seams_full (13612 s)
    PASS stagger_rates (17337 s)

| Figure | `rates` | `seams_full` | `stagger_rates` |
|---|---|---|---|
| PRT | uniform, 1,844 ticks | uniform, 1,844 ticks | 2:3, T1 = 1,848 ticks, after a full table load |
| Gates into the corner turn | 706,560, 598.7 kgates/s per channel | 706,560, 598.7 kgates/s | 706,560, 478.5 kgates/s (the mean PRT of 2,310 ticks) |
| Gates filtered and estimated | 5,520 and 5,520 | 5,520 and 5,520 | 5,520 and 5,520 |
| Both banks busy, dwells dropped, write queue full | 251.8 ms, 0, 0 | 180.0 ms, 0, 0 | 302.8 ms, 0, 0 |
| Time series on the wire | 4,608 frames, 41.32 Mb/s | 4,608 frames, 42.49 Mb/s | 4,608 frames, 32.89 Mb/s |
| Link occupancy, frames with a bad FCS | 4.91 % over 1,307.8 ms, 0 | 5.03 % over 1,271.8 ms, 0 | 4.25 % over 1,643.2 ms, 0 |
| Register reads during the run, slowest | 14,014, 14.6 us | 13,629, 14.6 us | 17,479, 12.5 us |
| Loss counters at the last poll | all 0 | all 0 | all 0 |
| Frames equal to the chain model | 87 of 87 moments, 4,608 of 4,608 time series | 87 of 87, 4,608 of 4,608 | 87 of 87, 4,608 of 4,608 |
| Transfers taken in reset | 0 | 0 | 0 |

The two uniform cases give release 1.0's rate figures (runs/top_rates.md)
to the last digit, and `stagger_rates` those of its one earlier run on
5ffd3eb but for the slowest register read (12.5 against 12.8 us) and the
time both banks were busy (302.8 against 302.7 ms). No bank was ever full,
no dwell was dropped and no frame was lost in any of the three.

### Verdict

`flow/release_verdict.py` read the summary, `build/stats.txt` and
`tests/release/known_misses.txt`. Every step exited 0 but `stats`, whose
report fails exactly the two listed targets, so the verdict passed the
release with those two known misses. They are not met: under 50 dB
clutter every staggered gate is censored, so the unfolding bound is not
shown in either class (README, Open). A listed target that passes, any
other failing target or step, a missing step line, an unparsed line or a
missing stats report fails the verdict; its 19 cases in the CI list
include each of those, and a copy without the stale-entry check failed two
of them.

## First run, 37f0fef

Synthesis, the four seeds, the I/O budgets and the bitstream passed. Two
steps then failed on their scripts, not on the design:

* `rates`: `FAIL tb_top build without its profile`. gcc warned that three
  objects of the testbench's host package had no profile. Those objects
  hold string functions that the binary never calls; the link leaves them
  out of the training binary, so the training run writes no profile for
  them. `tests/top/profile_check.py` now reads the warnings and fails only
  on a profile that the training run wrote and the build did not find, on
  no profile at all, or on a warning line it cannot read; each was seen to
  fail on that run's logs with a profile list altered to match.
* `coverage`: `FAIL release 1.0 RTL for tb_top_field` (`sim/prim differs
  from the release in EHXPLLL.sv`). Release 1.1 changed the PLL model, and
  the field-update build required release 1.0's primitive models to be
  today's. `tests/field/release_rtl.py` now takes each model that differs
  from the release and renames it with release 1.0's RTL, so the factory
  role runs on the models that release 1.0 was verified with.

The run was stopped and the second started on the fixed commit.

## Second run, 69ee127

    commit 69ee127735b5a6c0c8c3b101b8976f9ec5562221, 0 changed files
    started 2026-12-27T10:52:25Z
    synth: exit 0, 332 s
    pnr-seeds: exit 0, 1612 s
    io-timing: exit 0, 45 s
    bitstream: exit 0, 2379 s
    gate-sim: exit 0, 4965 s
    ci: exit 0, 1252 s
    stats: exit 2, 178 s
    model: exit 0, 386 s
    ooc: exit 0, 716 s
    smoke: exit 0, 177 s
    coverage: exit 2, 9213 s
    rates: exit 2, 11956 s
    top-level list: 30 passed, 0 failed
    ended 2026-12-27T14:11:41Z

The summary's last column, the tail of each step's log, is left out above.
`stats` exits with 2 because `make stats` counts the two listed misses of
the velocity unfolding under 50 dB clutter, as on every run since the
update's model (runs/stats.md). The coverage run was started with
`TOP_JOBS=6` in the environment instead of the default four.

### Place and route

`make pnr-seeds` gave the figures of the twenty-eighth run on every seed,
and the placement picture of seed 2 is byte for byte
runs/pnr/28_grouped_enables.png.

| Seed | proc_clk, worst slack | eth_tx_clk | Hold, worst | Gate enable before the rising edge | Crossings | ADC window, worst margin | Every check |
|---|---|---|---|---|---|---|---|
| 1 | 101.48 MHz, 0.562 ns | 144.74 MHz | 0.317 ns | 1.498 ns | 22 of 22 | 6 of 6, 0.023 ns | yes |
| 2 (committed) | 106.28 MHz, 1.007 ns | 142.41 MHz | 0.359 ns | 1.322 ns | 22 of 22 | 6 of 6, 0.517 ns | yes |
| 3 | 97.03 MHz, 0.110 ns | 152.70 MHz | 0.359 ns | 1.412 ns | 22 of 22 | 6 of 6, 0.389 ns | yes |
| 4 | 102.60 MHz, 0.669 ns | 149.03 MHz | 0.359 ns | 1.462 ns | 22 of 22 | 6 of 6, 0.517 ns | yes |

    seeds passing every check: 1, 2, 3, 4; committed seed 2 passes, 3 other(s) pass

41,272 TRELLIS_COMB and 40,029 TRELLIS_FF of 83,640, 69 of 208 DP16KD, 81
of 156 MULT18X18D, 2 of 4 EHXPLLL and 127 of 365 TRELLIS_IO. `make
io-timing` on seed 2: 32 margins over 179 port timings, worst 0.090 ns
(RGMII receive setup), none negative. `make bitstream` packed the update
image from seed 2 and rebuilt release 1.0's factory image from 7c66995:

    factory: 1133062 bytes from 0x000100 to 0x114b06, device 0x41113043, control 0x40100000, BOOTADDR 0x800000
    update: 1162761 bytes from 0x800100 to 0x91bf09, device 0x41113043, control 0x40100000, BOOTADDR 0x000000
    boot record: erased (no update)
    boot count: 0 (epoch 0, tally 0)
    flash image check: 0 errors

Both images have the sha256 of runs/release/flash_image.md (583083534b99325d
for the factory image, 3683aba460557e58 for the update image).

### Simulation and checks

| Run | Result | Time |
|---|---|---|
| CI list (`make ci`) | 26 passed, 0 failed, the four active planted faults caught, no known miss | 1,252 s |
| Gate-level run (`make gate-sim`) | 7 passed, 0 failed: the block RAM model (10 of 10) and its black-box stand-in failing, the idle RTL reference and netlist (35 of 35 each, the reference built without case assertions), the netlist with `sram_zz` tied high failing, the chain on the netlist with 1 of 1 moments and 128 of 128 time-series frames equal to the chain model (3,755 s), and the planted chain netlist failing | 4,965 s |
| Four-state Icarus run (`make smoke`) | 0 control outputs X or Z after reset | 177 s |
| Statistics (`make stats`) | 9 passed, 2 failed, the figures of runs/stats.md: every target of the three modes met, the unfolding bound not shown under 50 dB clutter | 178 s |
| Murphi models (`make model`) | no error in the three runs (17, 276 and 60 s) | 386 s |
| Units out of context (`make ooc`) | 28 passed, 0 failed, the figures of runs/ooc/release_1_1.md | 716 s |
| Top-level full list with coverage (`make coverage`) | 30 of 30 cases of the CI and full lists pass; the report then stopped on a stale reasons entry (below), and rerun on the same data gives 96.7 % of rtl/, every unit at least 93.5 % (ctrl) | 9,213 s |
| Rate runs (`make rates`) | stopped unfinished at 14:11, the three cases at 47 to 61 % of their simulated time, below | 11,956 s |

The CI list's checks took (wall time beside the other steps): top 986 s,
flash 1,251 s, ctrl 503 s, equiv 481 s, common 321 s, capture 261 s, eth
221 s, framer_queue 228 s, framer_queue_head 217 s, pins 205 s, faults
165 s, supervisor 118 s, timer 115 s, ddc 104 s, burst 90 s, corner 81 s,
fifo_collide 64 s, lint 58 s, framer 48 s, framer_accounting 47 s, clutter
41 s, moments 35 s, moments_cut 35 s, timer_equiv 18 s, docs 13 s and
harness 1 s.

### Coverage

The coverage run's 30 cases all passed (`top-level cases: exit 0, 9203 s,
30 passed, 0 failed`), with six side by side. The report then stopped:

    FAIL tests/release/coverage_reasons.txt:9: rtl/moments/moments.sv:764 no longer reads 'LOG1, LOG_C, LOG2: return 8'b0000_0001;'

The reasons file had been moved to the RTL before the moment estimator's
last change, which put that function two lines lower. With the entry
moved to 766, `tests/release/line_coverage.py` was rerun on the run's
coverage files and passed:

| Unit | Lines | Coverage |
|---|---|---|
| capture | 192 of 196 | 98.0 % |
| ddc | 239 of 241 | 99.2 % |
| burst | 401 of 416 | 96.4 % |
| corner | 244 of 246 | 99.2 % |
| clutter | 474 of 480 | 98.8 % |
| moments | 598 of 615 | 97.2 % |
| framer | 358 of 362 | 98.9 % |
| eth | 992 of 1,024 | 96.9 % |
| ctrl | 1,280 of 1,369 | 93.5 % |
| flash | 56 of 57 | 98.2 % |
| top | 53 of 53 | 100.0 % |
| common | 122 of 122 | 100.0 % |
| total | 5,009 of 5,181 | 96.7 % |

That report also named one entry on a covered line, the framer's gate of
another frame while a half is open, whose reason called it unreachable;
`load_drain` reaches it when a table load cuts the dwell being drained.
The entry was taken out, and such an entry now fails the report. 43
uncovered lines had no reason. 41 of them have one now, from reading the
RTL and the cases, with no further run, and the other two (the
`UNFOLD_ORDER` write and the `DROPPED` read) are made by the `registers`
case since, which this run did not include. The case times, with coverage and six
side by side:

| Case | Wall | Case | Wall | Case | Wall |
|---|---|---|---|---|---|
| `ci` | 408 s | `stagger_ci` | 881 s | `basic` | 3,386 s |
| `link` | 1,608 s | `registers` | 1,715 s | `slip` | 3,199 s |
| `stop` | 2,182 s | `pause` | 1,674 s | `cut` | 4,581 s |
| `resets` | 3,773 s | `span` | 3,237 s | `seams` | 3,547 s |
| `window` | 1,270 s | `flash_update` | 432 s | `field_update` | 310 s |
| `gate` | 316 s | `stagger_23` | 1,152 s | `stagger_34` | 1,138 s |
| `mode_change` | 2,085 s | `return_uniform` | 1,137 s | `load_drain` | 1,146 s |
| `load_cut` | 1,768 s | `basis_noise` | 1,159 s | `t1_change` | 1,418 s |
| `s5_commit` | 1,080 s | `s6_split` | 508 s | `s4_censor` | 594 s |
| `stagger_faults` | 1,057 s | `edges` | 472 s | `osc_stop` | 826 s |

`field_update` ran release 1.0's RTL from 7c66995 with its own PLL model
in the factory role (`the release's own models of EHXPLLL.sv`).

### Rate runs

`make rates` built the profiled rates build (the training run of
`stagger_ci` passed, 35 profiles used, `tests/top/profile_check.py`
printed its PASS line) and started `rates`, `seams_full` and
`stagger_rates` side by side at 11:01. With every other step of the
release beside them (load 13 to 19 on 15 cores) they made about 57 us of
simulated time per second, and about 95 us/s once the other steps had
ended at 13:27, measured over five minutes. From 13:27 to 14:11, beside
a model study that used several cores, two `registers` runs and from
14:07 a CI run, they averaged about 80 us/s. They would have ended after 15:40, past the time
by which this run's results had to be recorded, so the three processes
were stopped at 14:11 (`FAIL rates (11418 s)` and the same for the other
two, `0 passed, 3 failed`). Their records showed:

| Case | Simulated at 14:11 | Of its length | Pulses recorded |
|---|---|---|---|
| `rates` | 791 ms | about 61 % of 1.31 s | 258 of 384 |
| `seams_full` | 797 ms | about 61 % of 1.30 s | 260 of 384 |
| `stagger_rates` | 778 ms | about 47 % of 1.64 s | 200 of 384 |

No frame comparison or rate report exists for them, because both come at
the end of a case. The uniform cases cover about 1.3 s and `stagger_rates`
about 1.64 s of simulated time (runs/top_rates.md), so at 95 us/s the
staggered case alone needs about 4 h 50 min.

## Not checked, and noted

* The release passes with two known misses, the unfolding bound under
  50 dB clutter at 2:3 and at 3:4, which are not met.
* The gate-level run does not check the R11 fit margin and does not build
  the reset guard (README known issues).
* Coverage leaves out the three rate cases, which would take many hours
  each in the coverage build.
* The release checks the committed seed's I/O budget and bitstream only.
* The rate cases run with equal ADC timing, fixed clock periods and no
  fault, reset or second client (runs/top_rates.md).
* Nothing here ran on a board.
