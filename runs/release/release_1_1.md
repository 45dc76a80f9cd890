# Release 1.1: first `make release` runs

## Summary

`make release` (flow/release.sh) ran twice on fresh clones of main with an
empty `build/`, on 15 cores. Neither run is a passing release record of
release 1.1: the first stopped on two faults of the test scripts, and the
second failed the listed statistics target and stopped its coverage
report on a stale reasons entry, and its rate cases could not end in the
time the run had.

| Run | Commit | Started (UTC) | Outcome |
|---|---|---|---|
| first | 37f0fef | 2026-12-27 09:45 | stopped at 10:51 after two script faults, below |
| second | 69ee127 | 2026-12-27 10:52 | every step but `rates` ended; all passed but `stats` (the listed unfolding miss) and `coverage` (a stale reasons entry, after all 30 cases had passed); `rates` was stopped unfinished at 14:11 (below) |

69ee127 is 37f0fef with the two script fixes, so the RTL of both runs is
that of 87ad107, the RTL of the twenty-eighth place and route.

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

* No passing `make release` record of release 1.1 exists yet: the rate
  cases did not end, and `stats` fails on the listed unfolding miss.
* The gate-level run does not check the R11 fit margin and does not build
  the reset guard (README known issues).
* Coverage leaves out the three rate cases, which would take many hours
  each in the coverage build.
* The release checks the committed seed's I/O budget and bitstream only.
* Nothing here ran on a board.
