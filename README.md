# cherimoya-rsp

Receiver and signal processor (RSP) image for an S-band polarimetric weather
radar on an LFE5U-85F-8BG381. It captures three 14-bit 96 MS/s LVDS ADCs
(horizontal and vertical receivers and the transmitter's forward sample),
downconverts H and V to 600 kHz gates and B to 12 MS/s, fits each pulse's
transmit phase on the burst and derotates every gate by it, turns the
corner through a 1M x 36 ZBT SRAM, clutter-filters each gate with an
adaptive polynomial regression filter and a 360-radial bypass map, and
estimates reflectivity, velocity, width, ZDR, differential phase and
correlation. Moments, raw time series, alarms and register traffic share
one RGMII gigabit port.

The design is described in `doc/`:

| Document | Contents |
|---|---|
| `doc/specification.rst` | sizes and margins, unit interfaces, every unit's operation and fixed-point formats |
| `doc/interface.rst` | registers, frames, and the outcome wherever requests meet |
| `doc/pinout.rst` | every port with pin, bank, standard and termination, bank VCCIO |
| `doc/clocks.rst` | clocks, PLL settings, crossings, resets, fault and restart |
| `doc/floorplan.rst` | placement regions of the processing units and the reason for each |
| `doc/io_timing.rst` | timing budget of every external interface (assumed part figures marked) |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog; `rtl/files.f` lists it in compile order, `rtl/top/rsp_top.sv` is the top |
| `sim/prim/` | simulation models of the ECP5 primitives (PLL, DDR, delay, clock gate, I/O cells) |
| `sim/tb/` | testbench models: ADC, SRAM, RGMII PHY and host, encoder, flash, top-level testbench |
| `model/` | bit-exact Python and NumPy model of the chain, table generators, `make stats` driver |
| `murphi/` | Murphi models of the register link and the corner-turn bank ownership |
| `constraints/rsp.lpf` | pins, I/O standards and clock constraints |
| `flow/` | synthesis, place-and-route and out-of-context scripts |
| `tests/` | unit testbenches and runners, `tests/cases/` stimulus the project writes, the planted-fault table |
| `runs/` | records of the runs that decided something |

## Build and test

The flow uses the tools installed on the build machine: Yosys 0.69 with
`read_slang`, nextpnr-ecp5 0.11.1, ecppack, Verilator 5.046, Icarus Verilog
13 and Python 3.11 with NumPy; `make model` also installs Debian's `rumur`.

The test command, which `.ci/run` calls after installing what it needs, is

    make ci

It runs the checks listed in `tests/checks.txt` side by side and ends with
one `N passed, N failed` line: lint of the whole top with Verilator `-Wall`
and Yosys `read_slang`, the document check, every unit testbench against
its bit-exact model, every `PRT_COMMIT` of the register's range on the
pulse timer against the model, the equivalence proofs of the pulse timer,
the frame FIFO and HB5's look-ahead (each also run on a planted fault), the
top-level testbench's CI list (the `ci` case
against the chain model, with short frames, a lost link request, a data
clock gap and the restart after it, `stagger_ci`, a full 2:3 table load
through the link and two 2:3 dwells against the chain model, the
`power_map` and `lane_readback` cases from random state, each under two
seeds, and the SRAM pin and four-state checks), the pin check (with whole-design synthesis and
`nextpnr-ecp5 --pack-only` for the LFE5U-85F in CABGA381), the cases of the
release verdict and of the comparison's case selection, and the planted-fault run, which requires each active fault of `tests/faults.tsv` to make
its named check fail. A check listed in `tests/known_misses.txt` counts as
a known miss while it fails and fails once it passes. A check
whose exit status cannot be read (a full disk, a killed job), or that exits
0 while its own tally counts failures, fails; the `harness` check tries
both on stand-in checks.

Other targets, run outside CI:

| Target | What it does |
|---|---|
| `make synth` | whole-design synthesis (`synth_ecp5 -nowidelut`), flattened for place and route |
| `make unit-stat` | synthesis with every unit's hierarchy kept (`flow/unit_stat.sh`), each unit's LUTs, flip-flops, block RAMs and multipliers against release 1.0's baseline in `runs/update/baseline_units.md`; fails when a unit grows by more than a tenth |
| `make route SEED=n` | full place and route on one seed with the floorplan (`flow/floorplan.py`, `FLOORPLAN=` for none) and the SDF of the routed design in `build/pnr/seedn/`, with router2's overuse per iteration for `scripts/congestion_report.py`; fails if nextpnr misses a clock |
| `make pnr SEED=n` | `make route`, then the placement picture, the near-critical setup paths, the hold and clock-gate check, the crossing check and the ADC crossing window (`flow/pnr_checks.sh`, `scripts/timing_paths.py`, `scripts/check_crossings.py`, `scripts/adc_window.py`) |
| `make pnr-seeds` | seeds 1 to 4 side by side, each with its checks (the ADC crossing window among them, `scripts/adc_window.py`), and a summary that fails unless every seed routed, the committed seed (`SEED`, 2) passes every check and at least one other does |
| `make io-timing SEED=n` | the I/O budget of every external interface from the routed design of one seed (`scripts/io_budget.py`, report in `build/pnr/seedn/io_budget.txt`); fails on a negative margin |
| `make ooc` | every unit out of context at its target, one table |
| `make stats` | the three statistics from the bit-exact model in uniform PRT and in both staggered classes, the staggered velocity unfolding against its bound, the `UNFOLD_ORDER` figures and the staggered velocity availability against clutter (reported, not a target) |
| `make model` | both Murphi models |
| `make gate-sim` | smoke test of the synthesized netlist in Verilator |
| `make coverage` | line coverage of `rtl/` per unit from every case of the CI and full lists, field update included (`tests/release/coverage.sh`, report in `build/release/coverage/report.txt`); fails below 90 % in total or in any unit |
| `make bitstream SEED=n` | the update image (BOOTADDR 0) of one routed seed, release 1.0's factory image (BOOTADDR 0x800000) rebuilt from 7c66995 with that commit's own flow and seed (`flow/factory_image.sh`), and the 16 MiB field flash image in `build/flash/`, checked by both releases' checkers (`scripts/flash_image.py`) |
| `make top-full` | every top-level case of the CI and full lists (`tests/top/cases.txt`) |
| `make rates` | the three 1,840-gate top-level cases with the rate report (`rates`, `seams_full`, `stagger_rates`), in a build compiled with a gcc profile of a `stagger_ci` run |
| `make skews` | the nine staggered cases of the `skews` list, with the board skews and jitter that the other full-list cases have |
| `make compat` | release 1.0's RTL from 7c66995 and this tree's RTL, both with release 1.0's clock model, on every top-level case of release 1.0's list with release 1.0's register scripts, every frame both ways, record line and register read compared bit for bit apart from the reads listed in `tests/compat/expected_differences.txt`, each checked against its listed value, with the two rate cases started first beside the other cases (`tests/compat/run.sh`), then four planted differences that the comparison must catch (`tests/compat/plants.sh`); record runs/compat.md |
| `make release` | every result above (`flow/release.sh`): the rate runs, the comparison with release 1.0, the staggered cases with the board skews, the per-unit growth, the full list with coverage, the four seeds with the I/O budgets and bitstream, the gate-level run and the short checks side by side, every step but the rate runs and the comparison at a lower priority, with a summary in `build/release/summary.txt`; the coverage run stands for `make top-full`. The summary ends with the verdict of `flow/release_verdict.py`, which passes only if every step passed, except that a `make stats` target listed with its reason in `tests/release/known_misses.txt` counts as a known miss while it fails and fails the release once it passes. Release 1.1's took 4 h 58 min and release 1.2's 3 h 16 min, the rate runs and the comparison being the longest |

Synthesis and place and route are redone only when the content of their
inputs changes, so a kept `build/` folder is reused across checkouts.

## Status

Release 1.0 is commit 7c66995, the factory image of the units in the
field. `make release` ran on a fresh clone of it on 2026-12-26 and every
step passed (runs/release/release.md). Its figures are in the table
"Release 1.0 figures" below, and `runs/update/baseline_units.md` records its
per-unit resources as the baseline of the update.

Release 1.1, the first update image over that factory image, brought
staggered PRT (the Staggered PRT section of `doc/specification.rst`) and the
fixes of release 1.0's design weaknesses. `make release` ran on a fresh
clone of 1ea4298 on 2026-12-27 in 4 h 58 min and passed: every step passed
except `make stats`, which fails only on the two targets that the release
lists as known misses, and the release verdict passed with them
(runs/release/release_1_1.md). Its figures are in the table "Release 1.1
figures" below.

Main carries release 1.2, the next update image over the same factory
image (the Release 1.2 section of `doc/specification.rst`): `VERSION` reads
the image's own release, a table load can be checked by a CRC before its
close is taken, the derotator follows the downconverter's valid, and the
checks that release 1.1 left short are in (review rows U1 to U6). The
bypass map and the lane tap record hold the values after configuration
that the documents give, and the four-state run follows power-up into the
first dwell. `make release` ran on a fresh clone of ed89d69 on 2026-12-29
in 3 h 16 min, and every step passed but `make stats`, which fails only on
its two known misses; the release verdict passed
(runs/release/release_1_2.md). Release 1.2 is still not closed: that
run's comparison with release 1.0 left out `seams_full`, one of release
1.0's two rate cases, and that case, run apart on the same clone, fails on
one register read (Open, below). The one target not met stays the
velocity unfolding bound under 50 dB clutter, after three attempts (Open),
which `make stats` counts as two failures and
`tests/release/known_misses.txt` lists as the release's two known misses.

### Release 1.2 on main

The RTL of release 1.2 is that of ad0a109. Its release run is `make
release` on a fresh clone of ed89d69 (runs/release/release_1_2.md), whose
RTL is that of ad0a109; every row below comes from that run unless it
names another.

| Target | Figure | Run |
|---|---|---|
| Image identity | `VERSION` reads 0x00010002 from `rsp_top`'s `RELEASE` parameter; the `registers` case reads it, and `field_update` reads 0x00010000 from release 1.0's factory image and 0x00010002 from the update | the coverage run of the release run (`registers`, `field_update`), runs/top_level.md |
| Checked table load (review rows U1, U2, U4, U5, U6) | unit test 489 passed, 0 failed, against 359 passed, 130 failed on release 1.1's RTL (cases `checked_close` and `check_events`); top-level `load_missing`, `load_unchecked` and `check_cut` pass, and release 1.1's load cases `mode_change`, `load_drain`, `load_cut` and `return_uniform` pass unchanged, without the CRC write, with equal ADC timing and with the board skews | `make ci` and the coverage and `skews` steps of the release run; release 1.1's figure from `tests/clutter/run.py` on its RTL, doc/spec/clutter.rst |
| Stores with a documented power-up value | `power_map` and `lane_readback` from random state, each under two seeds, pass (top 16 passed, 0 failed); they fail on e5480d2's RTL (gates bypassed, taps 83 to 110 read back) | `make ci` in the release run; the failing run from runs/top_random_state.md |
| The derotator's first output | pops a tag on every `hv_valid` from the first after `proc_rst`; burst 69 passed, 0 failed, against 65 passed, 4 failed with release 1.1's derotator | `make ci` in the release run; release 1.1's figure from `tests/burst/run.py` on 14bb6d2's tree, doc/spec/burst.rst |
| Every PRT_COMMIT against the model | 262,144 commits (four class codes by every T1), `timer_commit` 26 passed, 0 failed; seven of eight planted faults caught, the eighth shown equivalent | `make ci` in the release run; the plants from `tests/timer/commit_all.py`, doc/spec/timing.rst |
| Both Murphi models, the corner turn with `proc_rst` and cut dwells | no error in the four runs (corner turn 462,448 and 183,920 states, 21 s each; register link 14,026,821 and 2,666,815 states in 215 and 50 s); 23 planted corner-turn model faults each give their error in earlier runs; its finding is corner case `fault_reset_reads` | `make model` in the release run; the plants from runs/murphi.md |
| Statistics | 9 passed, 2 failed, the figures of runs/stats.md: every target of the three modes met; the unfolding bound not shown under 50 dB clutter at 2:3 and 3:4 (the two known misses); staggered velocity censored in half the gates from 15 dB (2:3) and 10 dB (3:4) of clutter over the noise at 10 dB SNR, 25 and 20 dB at 20 dB SNR, reported | `make stats` in the release run, runs/stats.md, doc/spec/staggered.rst |
| The nine staggered cases with the board skews | 9 passed, 0 failed, every frame count as with equal timing | `make skews` in the release run |
| Release 1.0's frames on every case of its list | not met: 15 of release 1.0's 16 cases pass in both trees, every frame, host frame and access reply equal except the two listed reads, and the four plants are caught; `seams_full` fails on one of 13,679 access replies, a `TX_FRAMES` read one frame higher, with every frame equal (Open) | `make compat` in the release run (15 passed, 0 failed); `tests/compat/run.sh --out build/compat_seams_full seams_full` on the same clone (0 passed, 1 failed); runs/release/release_1_2.md |
| No unit grows by more than a tenth | 12 of 12 within; the clutter filter at 5,267 LUTs, +9.3 % and 31 LUTs under the tenth, 46 of 47 allowed block RAMs; the capture units at 431 LUTs, H 14 LUTs under its tenth | `make unit-stat` in the release run, runs/update/unit_growth.md |
| Every clock met on the committed seed and one other, hold too, all four reported | met on seeds 2 (committed) and 4, proc_clk 101.35 and 101.74 MHz; seeds 1 and 3 miss proc_clk at 90.37 and 94.45 MHz on the register copy of the address into the clutter filter's table-load state; eth_tx_clk 128.52 to 138.01 MHz; hold, the clock gates, 22 of 22 crossings and the ADC window on every seed | `make pnr-seeds` in the release run, the figures of runs/pnr/30_power_up_values.md |
| I/O budgets | 32 margins over 179 port timings on seed 2, none negative, worst 0.090 ns at the RGMII receive setup | `make io-timing` in the release run |
| Bitstream and field flash image | update image of 1,169,296 bytes (sha256 5dd0b25329e01970) from seed 2 beside release 1.0's factory image rebuilt from 7c66995 (sha256 583083534b99325d, as in the release records); both releases' checkers find 0 errors | `make bitstream` in the release run |
| Gate-level run of the chain | 7 passed, 0 failed, 1 of 1 moments and 128 of 128 time-series frames equal to the chain model on the netlist, the planted netlists failing | `make gate-sim` in the release run |
| Units out of context | 28 of 28 at their targets, the clutter filter at 147.1 MHz and the capture unit at 194.4 MHz against 128 | `make ooc` in the release run, runs/ooc/release_1_2.md |
| Line coverage of rtl/ at least 90 % per unit from the full list | 37 of 37 cases of the CI and full lists pass; 96.6 % of rtl/ (5,133 of 5,311 lines), every unit at least 93.5 % (ctrl), every uncovered line with its reason; the cases from random state and the `skews` cases run but are not counted | `make coverage` in the release run, runs/release/coverage_1_2.md |
| Rate runs | `rates`, `seams_full` and `stagger_rates` pass, every frame equal to the chain model, every rate figure that of release 1.1 | `make rates` in the release run |
| Unit tests and the CI list | 28 passed, 0 failed, no known miss, the four active planted faults caught (top 16, clutter 489, capture 134, burst 69, timer 108, `timer_commit` 26, corner 34, flash 37) | `make ci` in the release run (1,060 s beside the other steps); a clean-checkout `.ci/run` with an empty HOME on 7fcfc78, with the new check `compat_select`, printed 29 passed, 0 failed in 6 min 31 s |
| A short four-state run (Icarus) with no unknown control output after reset | 0 of 29 outputs X or Z, every output and inout of `rsp_top` watched on every change from 2 us after power-up to 59.4 us after `proc_rst` falls, through three triggers of the first dwell; three planted copies fail | `make smoke` in the release run, doc/verification.rst (Four-state run) |

### Release 1.1 figures

| Target | Figure | Run |
|---|---|---|
| Statistics in uniform, 2:3 and 3:4 at T1 = 1,848 ticks | residual phase 0.0227 deg rms; suppression 64.9, 63.0 and 64.7 dB; reflectivity within 0.17, 0.33 and 0.23 dB: met. Uniform figures equal release 1.0's | `make stats` in the release run of 1ea4298, runs/stats.md |
| Velocity unfolding within 1 % of valid gates | met without clutter (0.00 % in both classes); not met under 50 dB clutter, where every staggered gate is filtered above `UNFOLD_ORDER` (14 at 2:3, 8 at 3:4) and censored, so no valid gate shows the bound and the run counts two failures (9 passed, 2 failed), the release's two known misses | `make stats` in the release run of 1ea4298, runs/stats.md |
| No unit grows by more than a tenth | 12 of 12 units within a tenth on the RTL of 87ad107, that of the closing run; closest the timing, register bus and supervision unit at +8.9 % of LUTs and the corner turn at +7.6 % of flip-flops; clutter filter 46 of 47 allowed block RAMs | `make unit-stat` in the release run of 1ea4298 (the same table), runs/update/unit_growth.md |
| Every clock met on the committed seed and one other, hold too, all four reported | met on every seed: proc_clk 106.28 MHz on seed 2 (committed), 101.48, 97.03 and 102.60 MHz on seeds 1, 3 and 4; eth_tx_clk 142.41 to 152.70 MHz; hold worst 0.317 ns, no negative slack; gate enable at least 1.322 ns before the rising edge; both release runs gave the same figures | `make pnr-seeds` in the release run of 1ea4298, runs/release/release_1_1.md, runs/pnr/28_grouped_enables.md |
| Every clock crossing within its routed-delay bound | 22 of 22 clock pairs on all four seeds | the release run of 1ea4298, runs/pnr/28_grouped_enables.md |
| ADC crossing window 2.5 to 7.9 ns from the routed delays (DCO skew 1.0 ns either way, assumed) | met on all four seeds, worst margin 0.517 ns on the committed seed and 0.023 ns on seed 1 (V); it missed on every channel with release 1.0's PLL setting, fixed by moving proc_clk 4.34 ns (review row S10) | `scripts/adc_window.py` in `make pnr-seeds`, runs/pnr/28_grouped_enables.md, runs/pnr/adc_window.md |
| I/O budgets, assumed figures marked | 32 margins over 179 port timings on all four seeds, none negative, worst 0.090 ns at the RGMII receive setup; the same on seed 2 in the release run | `scripts/io_budget.py`, `make io-timing` in the release run of 1ea4298, doc/io_timing.rst |
| Pins, standards and clocks of release 1.0 | `constraints/rsp.lpf` differs from 7c66995 only by `PULLMODE=NONE` on the 54 outputs; no pin, standard or clock frequency changed. PLL_PROC's feedback and phase are internal settings and changed (doc/clocks.rst) | `git diff 7c66995 -- constraints/rsp.lpf doc/pinout.rst` |
| Unit tests of the update and the fixes, each seen to fail on the RTL before it | every check of the CI list passes: `make ci` in the release run of 1ea4298 printed 27 passed, 0 failed, no known miss, the four active planted faults each caught (949 s beside the other steps; top 12 with `stagger_ci`, clutter 347, moments 19, corner 33, framer 17, timer 108, supervisor 569, flash 37, eth 74, ctrl 177, equiv 6, release_verdict 19); a clean-checkout `.ci/run` with an empty HOME printed 27 passed, 0 failed on 413bb1a in 14 min 35 s beside the last rate case, and 26 passed, 0 failed on 06848b5 and 156b762 before the release verdict's check was added | `make ci` in the release run, runs/release/release_1_1.md, `.ci/run` |
| Top-level cases, every frame against the chain model | all 30 cases of the CI and full lists pass on 1ea4298 (and on 69ee127), the twelve staggered ones, `edges`, `osc_stop` and `field_update` among them; the staggered cases with equal ADC timing, and `stagger_23`, `stagger_34` and `stagger_faults` once more with the board skews and jitter on the same RTL | the coverage run of the release, runs/release/release_1_1.md, runs/top_level.md |
| Line coverage of rtl/ at least 90 % per unit from the full list | 96.8 % of rtl/ (5,013 of 5,181 lines), every unit at least 93.5 % (ctrl) from the 30 cases, every uncovered line with its reason | `make coverage` in the release run of 1ea4298, runs/release/release_1_1.md |
| Gate-level run of the chain on the release 1.1 netlist | 7 passed, 0 failed: 1 of 1 moments and 128 of 128 time-series frames equal to the chain model, the idle netlist run, and the planted netlists failing | `make gate-sim` in the release runs of 69ee127 and 1ea4298, runs/release/gate_sim.md |
| Units out of context at their targets | 28 of 28, every changed unit above its target (moments 159.4, framer 156.3, corner 182.2, clutter 140.3, pulse timer 140.3 MHz against 128; transmitter 192.9 against 167) | `make ooc` in the release runs of 69ee127 and 1ea4298, runs/ooc/release_1_1.md |
| A short four-state run (Icarus) with no unknown control output after reset | 0 control outputs X or Z at 2 us and 20 us after power-up, while the supervisor still held `proc_rst` and the ADC resets and proc_clk had not run, so the processing and ADC domains out of reset were not seen; not met as written | `make smoke` in the release run of 1ea4298 |
| Bitstream and field flash image | update image (BOOTADDR 0) from seed 2 of the closing run, 1,162,761 bytes, beside release 1.0's factory image rebuilt from 7c66995 (1,133,062 bytes, the size of the release 1.0 record, the same sha256 on three rebuilds); both releases' checkers find 0 errors in the 16 MiB flash image. Both release runs rebuilt both images with the same sha256 (583083534b99325d and 3683aba460557e58) | `make bitstream` in the release run of 1ea4298, runs/release/flash_image.md |
| Coverage stimuli and the field update | `edges` and `osc_stop` apply the 23 stimuli of runs/release/coverage.md and the bypass map's backward row wrap, and pass; `field_update` runs release 1.0's RTL from 7c66995 in the factory role, writes release 1.1 through release 1.0's registers and passes its 14 configurations (bad CRC and unconfirmed images left for the factory image) | doc/verification.rst, runs/release/coverage.md |
| Full-length rate runs, uniform and staggered (1,840-gate radials, three 128-pulse dwells, full-rate time series, moments, register traffic, every frame against the model) | `rates`, `seams_full` and `stagger_rates` pass: 598.7 kgates/s per channel uniform and 478.5 kgates/s at 2:3 (its mean PRT), no bank full, no dwell dropped, 0 frames lost, time series at 41.3, 42.5 and 32.9 Mb/s, 4.3 to 5.0 % of the link, 87 of 87 moments and 4,608 of 4,608 time-series frames equal to the model in each; 3 h 55 min, 3 h 47 min and 4 h 49 min at about 96 us/s | `make rates` in the release run of 1ea4298, runs/release/release_1_1.md, runs/top_rates.md |
| Uniform frames as release 1.0's | with release 1.0's PLL setting in both, the CI case's frames are bit for bit release 1.0's in both epochs, on the RTL of 87ad107 too; with its own PLL setting release 1.1 differs only after the restart, which lands on another proc_clk edge. Only the CI case was compared | `tests/top/run.sh ci ci` on exports of 7c66995 and 1ea4298, runs/pll_latency.md |

### Release 1.0 figures

From `make release` on commit 7c66995 unless a row names another run.

| Target | Figure | Run |
|---|---|---|
| Residual phase at most 0.1 deg rms (2 deg rms jitter, 50 dB burst SNR) | 0.0227 deg rms | `make stats` in the release, runs/stats.md |
| Clutter suppression at least 50 dB (0.25 m/s, 128 pulses, full-size PRF) | 64.9 dB at CNR 50 dB | `make stats` in the release, runs/stats.md |
| Reflectivity within 1 dB from 0 dB SNR, weather at 5 m/s, clutter present | -0.07 to -0.17 dB | `make stats` in the release, runs/stats.md |
| Burst fit queued within 192 cycles of the last burst sample | at most 137 cycles (68 + window length + 37) | burst testbench, doc/spec/burst.rst |
| Per-gate budget 20,480 cycles at order 24 | clutter 8,325 at most, moments 544 minimum gate spacing | clutter and moments testbenches |
| Loss flag within 100 us | flagged within 2.2 us in the control-plane testbench; alarm on the wire within about 16.3 us by the budget | tests/ctrl, doc/specification.rst |
| Every port has a pin and I/O standard | 151 pins, checked against the device database | `tests/pins/run.sh` |
| Both Murphi models | no error; the three runs took 18, 219 and 52 s in the release (5 min 14 s with compiling) | `make model`, runs/murphi.md, runs/release/release.md |
| Every clock met on the committed seed and on one of three others, all four reported | seeds 2 (committed, 102.99 MHz) and 4 (103.92 MHz) pass every check; seeds 1 and 3 miss proc_clk at 88.07 and 95.17 MHz; all four route (the same figures as the nineteenth run) | `make pnr-seeds` in the release, runs/release/release.md, runs/pnr/19_trigger_lookahead.md |
| Hold on the routed design | no negative slack on any seed, worst 0.317 ns (global clock skew is not modelled by nextpnr) | `timing_paths.py --hold` in the release, runs/release/release.md |
| Every clock crossing listed and within its routed-delay bound | 22 of 22 clock pairs on all four seeds | `scripts/check_crossings.py` in the release, runs/release/release.md |
| proc_clk gate enable changes only while CLKOP is low (clock plan) | with the gate flops' region beside the DCCA, at least 1.250 ns before the rising edge on all four seeds | `timing_paths.py --hold` in the release, runs/release/release.md |
| Each external interface has a timing budget, its assumed figures marked | 32 margins over 179 port timings on seed 2, none negative, worst the RGMII receive setup at 0.090 ns | `make io-timing` in the release, doc/io_timing.rst, runs/release/release.md |
| Bitstreams and flash image | factory (BOOTADDR 0x800000) and update (BOOTADDR 0) images packed from seed 2, flash image checked with 0 errors | `make bitstream` in the release, runs/release/release.md |
| Resources | 39,870 TRELLIS_COMB and 39,260 TRELLIS_FF of 83,640, 66 of 208 EBR, 81 of 156 MULT18X18D, 2 of 4 PLL | runs/release/release.md |
| Top-level testbench bit-exact against the model, with the review cases | every case of the CI and full lists passes in the release's coverage run: `ci` (in CI), `basic`, `link` (R2), `registers`, `slip` (R4), `stop` (R5), `pause` (R9), `cut` (R10), `resets`, `span` (R7), `seams` (R8), `window` (R11), `flash_update` (R3, R12) and `gate`, 14 of 14; the SRAM pin and four-state checks pass in the CI list | `make coverage` and `make ci` in the release, runs/release/release.md |
| A CI run of about twenty minutes | 10 min 16 s on commit 2b2f017, 13 min 24 s on 71dc8c8 beside the release run | `.ci/run` |
| Planted faults caught | 4 of 4 active rows (F003 equivalent) | `tests/faults.tsv`, the faults check |
| Smoke test on the synthesized netlist | the `gate` scenario through the whole chain on the release netlist, 1 of 1 moments and 128 of 128 time-series frames equal to the chain model, planted faults caught: 7 passed, 0 failed | `make gate-sim` in the release, runs/release/release.md, runs/release/gate_sim.md |
| A short four-state run (Icarus) with no unknown control output after reset | 0 control outputs X or Z at 2 us and 20 us after power-up, while the supervisor still held `proc_rst` and the ADC resets and proc_clk had not run, so the processing and ADC domains out of reset were not seen; not met as written | `make smoke` in the release, runs/release/release.md |
| 90 % line coverage per unit from the full list | 96.0 % of rtl/ and every unit at least 90.4 % (corner) from the 14 cases | `make coverage` in the release, runs/release/release.md, runs/release/coverage.md |
| Full-length rate runs (1,840-gate radials, three 128-pulse dwells, full-rate time series, moments, register traffic, every frame against the model) | `rates` and `seams_full` pass: 598.7 kgates/s per channel, no bank full, no dwell dropped, 0 frames lost, time series at 41.3 and 42.5 Mb/s, about 5 % of the link, 87 of 87 moments and 4,608 of 4,608 time-series frames equal to the model; 3 h 19 min and 3 h 13 min at 113 us/s | `make rates` in the release, runs/release/release.md, runs/top_rates.md |

### Open

| Target | State |
|---|---|
| Velocity unfolding bound under 50 dB clutter | not met, after three attempts. The specified order censor (review row S4) censors every staggered gate there, because the selector filters each at order 22 or more, above `UNFOLD_ORDER`, so no valid gate is left and the bound is not shown (0 of 2,000 gates valid at every point, `make stats` in the release run of 1ea4298). In a model study (`model/censor_study.py`, runs/stats.md), per-gate thresholds on the unfolding rule's residual, on the lag powers and on the filter's power loss did not separate the wrong gates. A censor on bands of the unfolded velocity, the best figure, kept 65.1 to 65.8 % of the 2:3 gates valid with a worst share of 0.77 % on the six seed sets not used for picking, but went over 1 % between the grid's points (6.25 % at +5.95 m/s), and at 3:4 it went over 1 % on three of the six sets. The cause is the regression filter at those orders, whose two filtered lag phases agree with the wrong interval at the outer blind velocities. The bound stays as specified, a condition with no valid gate does not count as meeting it, and the band censor is not adopted. The release lists the two targets as known misses (`tests/release/known_misses.txt`) |
| Release 1.0's `seams_full` in the comparison | fails: in `tests/compat/run.sh --out build/compat_seams_full seams_full` on a fresh clone of ed89d69, every frame of both trees is equal, but one of 13,679 access replies differs, a `TX_FRAMES` read of 0x00003F49 against release 1.0's 0x00003F48. Release 1.2's time-series frames leave 8 or 16 ns later than release 1.0's (one proc_clk cycle on the transmit grid, from the register that release 1.1 put on the framer's time-series write port: with it taken out of main's copy, every frame and reply of `ci` leaves with release 1.0's; `seams_full` was not run so), replies that wait behind them leave later, and the host's polls follow the replies. At 1,098.4 ms this put a 782-byte time-series frame ahead of a reply that release 1.0 sent first; from then on the polls ran up to 14.5 us behind, and one `TX_FRAMES` read came after a frame had ended where release 1.0's came before (runs/release/release_1_2.md). Whether such a read is listed as differing by design has not been decided. The release run's own comparison left this case out, because `make compat` names the list `rates` and the tool then took it for the case of that name; the tool now takes the list (check `compat_select`) |
| Board-level fallback to the factory image | cannot be run without a board; not run |

## Known issues

Each item is a missed target, a failing or missing check, a part not yet
built, or a weakness found by a test or by reading the design, with its
reason.

Timing and implementation

* Release 1.2 closes on the committed seed and one other, not on all four.
  In the thirtieth run seeds 1 and 3 miss proc_clk by 0.650 and 0.172 ns
  on the path from the register bus copy of the address through the
  clutter filter's table-write decode, the check's verdict and its close,
  ten LUTs deep (runs/pnr/30_power_up_values.md). The same path was the
  closest on seed 1 of the twenty-ninth run at 0.586 ns, and the RTL
  change between the two runs adds nothing to it. Registering the
  table-write decode would shorten it but changes what a write in the
  verdict's cycle does; it was not made.
* Release 1.1 closes on all four seeds, but not with much to spare. In the
  twenty-eighth run the worst proc_clk slack is 1.007 ns on the committed
  seed 2 and 0.110 ns on seed 3 (the framer's fill logic), and on seed 1
  the V pointer of the ADC crossing is only 0.023 ns inside its window
  (runs/pnr/28_grouped_enables.md). Each earlier run's misses were fixed as
  they appeared (runs 21 to 27: the cut queue, the radial-sent crossing,
  the transmitter's flush logic, the lag-noise subtractor, the framer's
  header mux, the clutter filter's table writes, the corner turn's drain
  decision, the SRAM enable fan-out, the Ethernet crossing resets and the
  moment estimator's operand mux), and each run showed new paths within
  half a nanosecond of the period. The clutter filter's record of written
  threshold entries, decoded from the register bus copy, missed on one
  seed of the twenty-seventh run and is unchanged. The corner turn has no
  region and is kept off the top edge by the moment estimator's. Release
  1.0's two misses (the framer's time-series port and the corner turn's
  fault level) and its crossing failure on seed 4 (ctrl_rst into an eth_tx
  reset synchronizer) are fixed and did not return on any seed of runs 23
  to 28. Without the floorplan the bypass map's 37 block RAMs keep seeds
  from routing (runs/pnr/14_floorplan.md).
* nextpnr's static legaliser searches for a region-bound cell's site at
  random around its solved position. The three proc_clk gate flops were
  the only region-bound logic, and on seeds 2 to 4 of the twenty-second run
  that search never ended. `flow/gate_place.py` now binds them before
  placement, and every seed since legalises in seconds.
* The floorplan holds only multipliers and block RAMs to their regions, and
  the logic follows by connectivity. nextpnr's static
  placer solves without regions, and with every cell held its legaliser
  ran for over an hour. The anchored block sites are chosen in name order,
  the same on every seed, and the region bounds were set once from unit
  sizes and pins, not varied.
* The gate enable meets the clock plan's rule only because
  flow/gate_region.py and flow/gate_place.py hold the gate flops beside the
  gate DCCA (X3/Y46), where nextpnr has put that DCCA on every run so far. Nothing fixes the
  DCCA there, because a BEL attribute on it stops the static placer, and
  gate_open's clock is still fabric-routed (about 2 ns with the region).
* Hold is checked with nextpnr's own minimum delays, but nextpnr gives every
  global clock pin a delay of 0, so the worst hold slack (0.317 ns on the
  eighteenth and nineteenth runs) is only the margin left for real global skew, which no
  device figure here bounds.
* proc_rst and proc_cfg_rst are distributed on primary clock nets, which
  nextpnr also models with no delay. Their release reaches every flop with
  the net's real insertion delay, which is close to the clock's own but not
  analysed.
* The RGMII receive budget holds with 0.090 ns of setup and 0.098 ns of
  hold margin on seed 2 of the eighteenth and nineteenth runs, from a fixed DELAYG of 102
  taps on each receive line (doc/io_timing.rst). The margins rest on the
  assumed 2.0 to 3.0 ns clock insertion and a tap step of 0.025 ns within
  12 %; neither is in the timing database, and at 102 taps the window holds
  only while the step stays within 15.7 % of nominal. The insertion delay of
  RXC must be measured on a board before the tap count is final.
* The I/O budgets are recomputed from the routed design, but every part
  and board figure is assumed, and so are the clock-network insertion delay
  and skew, the DELAYF and DELAYG step, its tolerance and range, and the
  USRMCLK delay, which neither nextpnr nor the Trellis database gives.
  nextpnr also gives the I/O registers placeholder timing, which the budget
  replaces with the Trellis database figures; the fabric paths into the
  OREG cells (SRAM, trig_out, blank_out) are checked by nextpnr only
  against its 0.1 ns setup placeholder. The ADC crossing window is checked
  with an assumed DCO skew of 1.0 ns either way and an assumed global
  insertion; the committed seed leaves 0.517 ns, so a board whose DCO skew
  exceeds about 1.5 ns can still put V or B on the sampling edge.
* PLL_PROC now puts proc_clk 4.34 ns later against the ADC samples than
  release 1.0 did, so the trigger and blanking pins leave 0.65 m of range
  later and every echo appears that much further out, within the range
  calibration. The simulation model of the PLL takes its reference 1.977 ns
  late to stand for the network insertion that the fabric feedback does
  not compensate, which is an assumed figure (doc/clocks.rst).
* How the device uses BOOTADDR and the multiboot flag at PROGRAMN is taken
  from Project Trellis; the multiboot section of the ECP5 sysCONFIG Usage
  Guide was not available to us (doc/spec/flash.rst).
* The SRAM pin registers power up idle through GSR and reset synchronously.
  At a clock fault the first proc_clk edge after proc_rst is asserted can
  catch the reset inside a register's setup time; the pin then settles late
  within that cycle, 7.4 ns before the SRAM samples it. This has no figure.
* The static placer never legalises the clutter filter out of context: its
  block RAM group stays at 46.5 % overlap, so the unit's out-of-context
  figure (140.3 MHz in `make ooc` on the RTL of 87ad107,
  runs/ooc/release_1_1.md) comes from the heap placer, unlike every other unit and the full design
  (runs/ooc/clutter_heap.md).
* In `make unit-stat` on the RTL of 87ad107 the MAC and framer take 7,478
  LUTs against an estimate of 4,000, and the timing, register bus and
  supervision unit takes 3,974 against 2,500 (runs/update/unit_growth.md).
  The device total is within the estimate.

Verification

* The comparison with release 1.0 (`make compat`) counts the frames cut on
  the wire without comparing them, has no invalid-radial message in any
  release 1.0 case, and pairs an access reply with the latest request of
  the same key. It compares what each frame holds, not when it leaves,
  so the cycle by which release 1.2's time-series frames leave later than
  release 1.0's shows only where a register read falls on the other side
  of a frame (`seams_full`, Open). The four-state run that main's tree
  runs in its full list timed out in the release run's comparison, under
  load; the comparison does not read it (runs/release/release_1_2.md).
* The cases from random state (`power_map`, `lane_readback`) let through
  what Verilator's random start makes at power-up and the device's
  configuration clear does not: assertions are off until the first release
  of `proc_rst`, one bad frame is allowed before the first release of
  `eth_tx_rst`, and the reset guard skips each clock's first edge in those
  cases, so a real fault of those kinds at power-up would pass them.
  Verilator 5.046 gives every element of an unpacked array the same random
  value, so each case sees one word per map bank and one tap for the seven
  lanes of a channel, and the seeds were chosen to show the two faults.
  Every other top-level case starts from zeros (`--x-initial fast`) and
  cannot see a missing initial value.
* The four-state run ends 59.4 us after `proc_rst` falls. It sees the PHY
  management pins only idle (the MDIO setup starts 15 ms after power-up),
  no moments or time-series frame and no SRAM read (a dwell takes
  2.56 ms), no lane search, no restart after a clock fault and no test
  reset of a domain, and an unknown value inside the design only once it
  reaches a port. A stand-in pull-down replaces the SRAM and `flash_miso`
  is tied high. The IDDRX1F model has no power-up value, unlike the
  ODDRX1F model, which clears its registers as GSR does.
* The ADC's test-pattern delay that the lane check allows, 13 samples
  (doc/io_timing.rst), comes from reading the RTL and from runs of the
  `ci` case with an ADC model that delays the new pattern, which passed at
  13 to 14 samples and failed on one channel at 14 to 15. That model is
  not committed, and no committed case holds the figure.
* The staggered top-level cases of the full list run with equal ADC
  timing, because each complete table load costs about 11.7 ms of
  simulated time (4,886 or 4,887 register writes over the link, with the
  commit pair before them). `stagger_23`, `stagger_34` and
  `stagger_faults` ran once more with the board skews and jitter on the
  RTL of 69ee127, and the other nine on the RTL of release 1.1 (an export
  of 453c42b), and all passed (runs/top_level.md). The nine are the
  `skews` list of the release run and passed with the board skews on
  release 1.2's RTL in the release run of ed89d69. The three checked-load cases (`load_missing`, `load_unchecked`,
  `check_cut`) have not run with the board skews.
* The release verdict reads each step's exit status, not what the step
  covered, so it passed the release run of ed89d69 although that run's
  comparison had left out `seams_full`.
* The four-state Icarus run stops `vvp` after 900 s of wall time. Alone
  it takes about 200 to 300 s, but at nice 19 under the release run's load
  it timed out once (in main's tree of the comparison), so a loaded
  machine can fail it.
* The release verdict accepts a listed `make stats` target as a known
  miss whatever makes it fail, so a fault that changes why the unfolding
  bound fails under clutter passes the verdict. Today only the velocity
  availability sections of `make stats`, which check the censor flag of
  every gate, catch such a fault.
* The three 1,840-gate rate cases took 2 h 10 min to 2 h 41 min in the
  release run of ed89d69 (167.6 to 174.1 us/s), against about five hours
  (about 95 us/s) in release 1.1's release run; why they ran faster was
  not looked into (runs/release/release_1_2.md,
  runs/release/release_1_1.md).
* The top-level chain model takes the corner turn's dropped dwells from the
  record, so which dwell the corner turn drops is checked only by its unit
  cases. Alarms are matched to their restart period by restart number, but
  the shared compare still also excuses frames by an alarm's arrival time.
* The out-of-context figures of the framer with its queues
  (runs/ooc/pipeline_enable.md, runs/ooc/ts_port_fault.md) were taken before
  the wrapper `tests/framer/framer_queues.sv` carried the framer's overrun
  ports (914eff5), so they leave out the overrun slots. They have not been
  repeated.
* The flash check takes 14 to 21 minutes in CI (839 s on 06848b5, 1,251 s
  in the release run of 69ee127 beside other steps), the longest single check, so the CI list
  runs close to twenty minutes on a shared machine.
* The `resets` case checks each test reset once and does not write a bit
  again while its pulse runs, because a link round trip is longer than the
  1.3 us pulse.
* The 1,840-gate cases run in the rates build (runs/testbench_speed.md),
  which makes them 2.6 to 3 times faster: fixed clock periods with no
  drift, equal ADC timing, the SRAM model without its traces (the zbt
  checks cover the SRAM pins), DELAYF cells at tap 0 passing their input
  straight through, and receive and transmit clocks with common edges. So
  none of the three cases has drifting clocks, board skews or an asynchronous
  receive clock, nor a clock fault, a domain reset or a second register
  client.
* First-cycle transfers at the top level are an RGMII frame from the first
  eth_rx_clk cycle (the power-up ARP, and a read after the eth_tx and eth_rx
  resets) and the ADC samples, which the models send every cycle. The
  internal crossing ports stay with the unit testbenches, and an eth_rx
  reset alone is reached only at the top (doc/verification.rst). RXC runs
  at exactly 8 ns, because Verilator rounds the PHY model's 8.0008 ns
  period to whole picoseconds per half period, so RXC has no offset of its
  own. In the rates build the transmit clock is exactly 8 ns as well and
  the two share their edges, so no rates case has an asynchronous
  receive clock.
* The CI case runs with equal ADC timing (one board delay for every lane,
  data clock and DCO, no jitter), because the board skews cost the
  simulator about 50 of the 70 time slots of an ADC period. In CI the board skews and jitter are exercised only by the
  capture unit's testbench; the top-level cases with them are in
  `make top-full`.
* A proc-domain restart flushes the time-series queue and cuts the frame
  on the wire, as the specification allows. The CI case allows one frame
  with a bad FCS at the restart, and the host model drops such frames.
* The gate-level run of the signal chain (`make gate-sim`) runs the `gate`
  scenario only, with no timing and two-state values, and takes about 80
  minutes beside other runs (4,965 s in the release run of 69ee127). The reset guard is not built on the netlist, and the R11 fit
  margin is not checked there. The DP16KD model follows Yosys's own
  mapping and has not been compared with a vendor model.
* A host reboot of the factory image through a failed or absent update is
  checked only under the emulated configuration engine of `flash_update`
  and `field_update`, which are in the full list and not in CI.
  `field_update` runs release 1.0's RTL, renamed from 7c66995 at build
  time, in the factory role; the emulation leaves out the real
  configuration engine, the bitstream CRC and PROGRAMN's timing
  (doc/verification.rst). Its two reboots through the
  update image have no planted fault of their own there; their checks were
  seen to fail once with throw-away copies of the controller, and CI
  catches the same faults only in the flash unit test.
* Line coverage of release 1.1 was measured in the release runs of
  69ee127 (96.7 %) and 1ea4298 (96.8 %, runs/release/release_1_1.md). The
  first report stopped on a moment estimator reasons entry that sat two
  lines above its text after the last RTL change, and named a framer entry,
  written as unreachable, on a line that `load_drain` covers; the entry was
  moved, the other taken out, and such an entry now fails the report. 41 of
  the 43 lines that had no reason got one from reading the RTL and the
  cases, without a run, and the `registers` case now makes the other two
  (the `UNFOLD_ORDER` write and the `DROPPED` read), which the second
  report counts as covered. Other branches that a unit
  testbench drives and no top-level case does are a commit of the
  reserved class code, the 3:4 unfolding row beyond 1.5 turns, and a
  straggler radial in the supervisor. The 23 reachable lines that release 1.0's run
  left without a reason are applied by `edges` and `osc_stop`, and the
  bypass map's backward row wrap is in `edges`. The framer's branch at two
  invalid-radial requests in one cycle still has no directed top-level
  stimulus. The framer's `moments_fifo_reset` case reaches the queue
  reset, and fails with that reset removed (doc/spec/framer.rst).
  Verilator 5.046 does not count a branch that ends in a function's
  `return`, so 17 lines that run count as uncovered. Where every branch of
  a function returns (`saturate()` of the derotator and the clutter
  channel), whether it ever saturates is not measured.
* A dwell started within about 70 us of enabling the encoder takes azimuth
  0 for its first pulse, so the bypass check sweeps the rows from 0.
* The Murphi register-link model runs in two cuts; it leaves out client
  eviction, sequence and counter wrap and ARP. The corner-turn model, which
  now has proc_rst (and so the clock fault) and the cut-dwell rule, runs in
  two runs, and only the second, with cuts at pulse boundaries, checks
  progress. It leaves out the registers, radial_drop, the clutter filter's
  side of a table load and a gate lost to a full write queue (corner turn
  specification, section Model checking). rumur's liveness proof took
  about 58 s in one run and over 220 s in the next on the same model, so a
  model close to its five-minute limit can miss it on a busy machine.

Design weaknesses

* Alarm frames and data frames share UDP port 5001, and the alarm frame
  has no type field where the data frames have theirs. The rule in
  doc/frames.rst (Telling frames apart) sorts every alarm frame, uniform
  moments frame and invalid-radial message, but a staggered moments frame
  with T1 of 1 to 4 ticks and a time-series frame of 8 gates of radial
  266 can pass as an alarm frame when their values fit. No rule over the
  fields as sent separates them; this is a fault of the format, which the
  uniform frames of release 1.0 keep.

* Under clutter 50 dB over the noise every staggered gate is filtered at
  order 22 or more, above `UNFOLD_ORDER` (14 at 2:3, 8 at 3:4), so its
  velocity is censored. The update gives no staggered velocity where
  clutter is that strong, and the unfolding bound cannot be shown there;
  `make stats` counts that as two misses. Without clutter 3:4 censors
  24.8 % of the gates (runs/stats.md). This is the cost of the S4
  censor with a regression filter. A model study of per-gate censors
  (runs/stats.md) found none that meets the bound at every point in both
  classes: a censor on bands of the unfolded velocity kept about two
  thirds of the 2:3 gates valid within the bound on the grid, with a thin
  margin, and failed at 3:4.
* A table load is checked only when the host writes the image's CRC
  (`TABLE_CRC`). A release 1.1 host never does, so its closes still check
  only that every threshold entry was written, and a load that leaves out
  basis vectors closes and filters with a mixed table; `TABLE_LOAD` bit 7
  then marks the tables as unchecked.
* `TABLE_LOAD` gives release 1.2's refusal reason in bits [4:2] and the
  unchecked mark in bit 7, so a release 1.1 host that compares the whole
  word reads 0x00000007 where release 1.1 gave 0x00000003 for a refused
  close, and 0x00000180 where it gave 0x00000100 after a taken one. Bits
  0, 1 and [9:8] read as in release 1.1.
* The clutter filter records a check cut by `proc_rst` from one flop that
  samples `proc_rst`, which is asserted without regard to proc_clk. That
  flop can go metastable at the assertion and has the rest of the 10.4 ns
  period to settle before the check's state flops take it; no figure
  bounds this. The unit testbench keeps the clock running through every
  reset, so the clock stopping one or no edges into the reset was tried
  only in a directed run outside the committed cases.
* The checked load takes the clutter filter to 5,267 LUTs, 31 under its
  tenth of release 1.0's figure, so a further change to the unit needs
  savings in the same unit. Units whose RTL did not change move by up to
  about 50 LUTs between synthesis runs. The lane flags take each capture
  unit to 431 LUTs, 14 under the tenth for H (runs/update/unit_growth.md).
* Alignment command 3 (read) and 4 (set lane) accept lane number 7, which
  no ADC has. A read of it returns an undefined pairing bit, and a set
  drives a delay control that does not exist. Neither is documented.
* A load that opens while a gate is being sent out holds back that gate's
  remaining beats (clutter case `load_sending`), so the moment estimator
  can see the first beats of a gate followed by its radial's drop beat and
  must discard them (clutter filter specification).
* The pulse timer's commit takes 17 cycles, bit-serially, to stay off the
  timer's critical path. `timer_commit` checks every T1 and class code,
  but the span rule only on a sample of `BLANK` and `GATES` pairs (three
  commits in four put their sum at T1 - 1, T1 or T1 + 1).
* If proc_clk stays stopped past a second access's 1 ms bus timeout, every
  proc block answers domain down at once until the first late answer
  arrives, as in release 1.0. Found by a unit testbench outside the
  committed cases.
* A flush of more than 16 radials at once overflows the Ethernet alarm
  list; the extra entries are counted as lost in the alarm frame.
* The Ethernet unit's crossings take ctrl_rst through a flop of their own,
  so they leave reset one ctrl_clk cycle after the rest of the control
  plane, and their ports read as not ready for that cycle.
* Units in the field that run release 1.1 read release 1.0's `VERSION`
  (0x00010000), so a host tells release 1.1 from release 1.0 only by a
  register that release 1.0 does not decode, such as `UNFOLD_ORDER`
  (0x152C), which reads 0x080E after configuration in release 1.1 and zero
  in release 1.0. Release 1.2 reads 0x00010002.
* `LINK_TIMEOUTS`, the `SPI_CMD` refusal to ADC 3, the `STATUS` alarm
  acknowledge and `LIST_OVERFLOW` change their release 1.0 meaning on
  purpose, as their fixes require; the register tables give the new
  meaning.

* The clutter filter's settings, tables, check state, `TABLE_CRC` and
  `SWEEP_CRC` have no configuration reset, so a ctrl_rst alone does not
  restore their defaults; only reconfiguring the device does.
* The register link reads the boot count once, at the first session open,
  and nothing holds that open until the flash controller's count is valid
  (at most about 4.5 ms after power-up, 400 ms when a tally sector rolls).
  In practice the PHY's 10 ms reset covers it.
* The moment estimator drops a gate that arrives less than 544 cycles after
  the previous one and counts it; censored moments keep their computed
  codes, only the flags mark them.
* The corner turn keeps four pulse contexts, so a pulse's gates must arrive
  before the pulse four indices later starts, and every pulse of a dwell is
  taken to have pulse 0's gate count. radial_drop carries pulse 0's azimuth
  for both ends of the sweep.
* A write to the FIR5 coefficient set in use takes effect at once; the host
  must write the other set and switch.
* The derotator's `tag_on_time` assertion fails every top-level case when
  the downconverter's latency differs from `HV_LATENCY`, even though the
  derotator would still pair each gate with its own tag, because the R11
  margin is computed from that constant. Like the R11 check it is not in
  the gate-level run.
* The ADC register addresses and test-pattern codes, the PHY's vendor delay
  registers and the flash part's timings are assumed values and must be
  matched to the fitted parts.
* A host reboot of the factory image always loads the update slot
  (BOOTADDR 0x800000). After a failed update, or with no valid update, the
  update image reboots as soon as it has read the record, so the reboot
  costs two configurations and the update's start-up (about 4.5 ms) rather
  than the confirm timeout, and the boot count moves by two. This relies on
  the update image's own start-up: an update that stops before it reads
  the record is loaded again by every host reboot of the factory image and
  stays there until a power-up.
