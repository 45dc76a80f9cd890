# Release 1.2: `make release` run

## Summary

`make release` (flow/release.sh) ran once on a fresh clone of main at
ed89d69 with an empty `build/`, on 15 cores, from 03:22 to 06:38 UTC on
2026-12-29. Its RTL is that of ad0a109, the RTL of the thirtieth place and
route; against ad0a109, ed89d69 changes documents, records, tests, the
testbench (`tb_top.sv`, `reset_guard.sv`) and `flow/release.sh`, not the
RTL. Every step passed but `make stats`, which fails only on the two
targets listed in `tests/release/known_misses.txt` (the unfolding bound
under 50 dB clutter, not met), and the release verdict passed with those
two known misses, in 3 h 16 min.

Release 1.2 is still not closed. The run's compatibility step left out
`seams_full`, one of release 1.0's two rate cases: `make compat` names the
lists `ci full rates`, and the tool of ed89d69 took `rates` for the case
of that name, not for the list. `seams_full`, run on its own from the same
clone beside the release run with the same tool naming the case
(`tests/compat/run.sh --out build/compat_seams_full seams_full`), fails:
every frame is equal, but one of its 13,679 access replies differs
(below). The tool now takes a list's name for the whole list
(`tests/compat/select_test.py`, check `compat_select` of the CI list); that
fix came after ed89d69 and is not in this run.

## Summary file

    commit ed89d69bdf54c708cc9353e06b382e8db38c4843, 0 changed files
    started 2026-12-29T03:22:33Z
    synth: exit 0, 267 s
    unit-stat: exit 0, 527 s
    pnr-seeds: exit 0, 2187 s
    io-timing: exit 0, 66 s
    bitstream: exit 0, 2285 s
    skews: exit 0, 5797 s
    gate-sim: exit 0, 5719 s
    ci: exit 0, 1060 s
    stats: exit 2, 100 s
    model: exit 0, 324 s
    ooc: exit 0, 318 s
    smoke: exit 0, 287 s
    rates: exit 0, 10014 s
    coverage: exit 0, 11095 s
    compat: exit 0, 11773 s
    top-level list: 37 passed, 0 failed
    ended 2026-12-29T06:38:46Z
    verdict: stats fails only on its known misses, which are not met: unfolding bound
    verdict: release passed, 2 known misses

The summary's last column, the tail of each step's log, is left out above.
The run was started with no `TOP_JOBS` in the environment, so the coverage
run took four top-level cases at a time.

| Step | Result | Time |
|---|---|---|
| Synthesis (`make synth`) | the netlist of the thirtieth run, 41,641 TRELLIS_COMB and 40,239 TRELLIS_FF | 267 s |
| Per-unit growth (`make unit-stat`) | 12 within a tenth, 0 over, every row of the tables of runs/update/unit_growth.md to the last digit (clutter filter +9.3 % LUTs, capture H +6.4 %) | 527 s |
| Four seeds (`make pnr-seeds`) | the figures of runs/pnr/30_power_up_values.md: seeds 2 (committed) and 4 pass every check at proc_clk 101.35 and 101.74 MHz; seeds 1 and 3 miss proc_clk at 90.37 and 94.45 MHz; eth_tx_clk 128.52, 128.75, 138.01 and 133.49 MHz; hold, the clock gates, 22 of 22 crossings and 6 of 6 ADC window bits pass on every seed; the placement picture of seed 2 byte for byte runs/pnr/30_power_up_values.png | 2,187 s |
| I/O budgets (`make io-timing`, seed 2) | 32 margins over 179 port timings, worst 0.090 ns (RGMII receive setup), none negative | 66 s |
| Bitstream (`make bitstream`) | update image of 1,169,296 bytes (BOOTADDR 0, sha256 5dd0b25329e01970) and release 1.0's factory image rebuilt from 7c66995 (1,133,062 bytes, BOOTADDR 0x800000, sha256 583083534b99325d, as in the release records); both releases' flash image checkers find 0 errors | 2,285 s |
| Staggered cases with the board skews (`make skews`) | 9 passed, 0 failed, every frame count that of the equal-timing runs (below) | 5,797 s |
| Gate-level run (`make gate-sim`) | 7 passed, 0 failed: the block RAM model (10 of 10) and its black-box stand-in failing, the idle RTL reference and netlist (35 of 35 each), the netlist with `sram_zz` tied high failing, the chain on the netlist with 1 of 1 moments and 128 of 128 time-series frames equal to the chain model (4,261 s), and the planted chain netlist failing (0 of 1, 0 of 128) | 5,719 s |
| CI list (`make ci`) | 28 passed, 0 failed, no known miss, the four active planted faults caught (top 16, clutter 489, capture 134, burst 69, timer 108, `timer_commit` 26, corner 34, flash 37, supervisor 569, ctrl 177, `release_verdict` 19) | 1,060 s |
| Statistics (`make stats`) | 9 passed, 2 failed, the figures of runs/stats.md: every target of the three modes met (residual phase 0.0227 deg rms, clutter suppression 64.9, 63.0 and 64.7 dB), the unfolding bound not shown under 50 dB clutter in either class (the two known misses) | 100 s |
| Murphi models (`make model`) | no error in the four runs: corner turn 462,448 and 183,920 states (21 s each), register link 14,026,821 states in 215 s and 2,666,815 in 50 s | 324 s |
| Units out of context (`make ooc`, four at a time) | 28 passed, 0 failed, the table of runs/ooc/release_1_2.md to the last digit | 318 s |
| Four-state Icarus run (`make smoke`) | 0 of 29 outputs X or Z from 2 us after power-up to 59.4 us after `proc_rst` falls, through three triggers of the first dwell; the three planted copies fail | 287 s |
| Full list with coverage (`make coverage`) | 37 of 37 cases of the CI and full lists pass; 96.6 % of rtl/ (5,133 of 5,311 lines), every unit at least 93.5 % (ctrl), the report of runs/release/coverage_1_2.md to the last digit, every uncovered line with its reason | 11,095 s |
| Rate runs (`make rates`) | `rates`, `seams_full` and `stagger_rates` pass, every frame equal to the chain model, every rate figure that of release 1.1's release run (below) | 10,014 s |
| Comparison with release 1.0 (`make compat`) | 15 passed, 0 failed: release 1.0's `ci`, its 13 full-list cases and `rates`, every frame, host frame and access reply equal apart from the two listed reads; the four plants caught. `seams_full` was left out (above) | 11,773 s |

## Staggered cases with the board skews

The `skews` list, nine cases side by side (`TOP_JOBS=9`) at nice 10.
Every frame count is that of the same case with equal ADC timing and of
its run with the board skews on release 1.1's RTL (runs/top_level.md).

| Case | Frames equal to the model (moments, invalid radial, time series) | Simulated | Wall |
|---|---|---|---|
| `mode_change` | 11/11, 9/9, 2,560/2,560 | 58 ms | 5,526 s |
| `return_uniform` | 2/2, 4/4, 768/768 | 30 ms | 3,302 s |
| `load_drain` | 8/8, 4/4, 1,408/1,408 | 30 ms | 3,376 s |
| `load_cut` | 6/6, 7/8, 1,892/1,892 | 50 ms | 5,109 s |
| `basis_noise` | 4/4, 6/6, 1,280/1,280 | 33 ms | 3,628 s |
| `t1_change` | 6/6, 0/0, 768/768 | 39 ms | 4,205 s |
| `s5_commit` | 5/5, 0/0, 640/640 | 33 ms | 3,609 s |
| `s6_split` | 4/4, 0/0, 512/512 | 14 ms | 1,410 s |
| `s4_censor` | 2/2, 0/0, 256/256 | 20 ms | 2,067 s |

`load_cut` leaves out the one invalid-radial message that its clock fault
cuts, as in its equal-timing run.

## Coverage

The coverage run took the 37 cases of the CI and full lists, four at a
time at nice 10, and the nine `skews` cases and the four cases from
random state run but are not counted. Per unit: capture 98.0 %, ddc
99.2 %, burst 95.7 %, corner 99.2 %, clutter 98.0 %, moments 97.7 %,
framer 98.9 %, eth 96.9 %, ctrl 93.5 %, flash 98.2 %, top and common
100.0 %; 5,133 of 5,311 lines in all.

## Rate runs

`make rates` built the profiled rates build (381 s) and ran the three
cases side by side at the caller's priority. Verilator gave 171.4,
167.6 and 174.1 us of simulated time per second over the whole run,
against about 95 us/s in release 1.1's release run; why they ran faster
here was not looked into.

    PASS rates (7774 s)
    PASS seams_full (7737 s)
    PASS stagger_rates (9632 s)

| Figure | `rates` | `seams_full` | `stagger_rates` |
|---|---|---|---|
| Gates into the corner turn | 706,560, 598.7 kgates/s per channel | 706,560, 598.7 kgates/s | 706,560, 478.5 kgates/s |
| Gates filtered and estimated | 5,520 and 5,520 | 5,520 and 5,520 | 5,520 and 5,520 |
| Both banks busy, dwells dropped, write queue full | 251.8 ms, 0, 0 | 180.0 ms, 0, 0 | 302.8 ms, 0, 0 |
| Time series on the wire | 4,608 frames, 41.32 Mb/s | 4,608 frames, 42.49 Mb/s | 4,608 frames, 32.89 Mb/s |
| Link occupancy, frames with a bad FCS | 4.91 % over 1,307.8 ms, 0 | 5.03 % over 1,271.8 ms, 0 | 4.25 % over 1,643.2 ms, 0 |
| Register reads during the run, slowest | 14,014, 14.6 us | 13,629, 14.6 us | 17,479, 12.5 us |
| Frames equal to the chain model | 87 of 87 moments, 4,608 of 4,608 time series | 87 of 87, 4,608 of 4,608 | 87 of 87, 4,608 of 4,608 |

Every figure is that of release 1.1's release run (runs/release/release_1_1.md).

## Comparison with release 1.0

`make compat` ran `tests/compat/run.sh --out build/compat ci full rates`
and then `tests/compat/plants.sh`. Release 1.0's tree came from 7c66995
and main's from the clone; main's copy took release 1.0's `clock_gen.sv`,
PLL model and the text of `case_registers`, `check_counters`,
`check_radials`, `configure` and `connect`, as runs/compat.md describes.
Each tree ran its `rates` case at the caller's priority and its CI and full
lists beside it at nice 10.

| Case | Frames (moments, time series, alarm) | Host frames | Access replies |
|---|---|---|---|
| `ci` | 2, 318, 3 | 73 of 73 | 69 of 69 |
| `basic` | 3, 384, 0 | 49 of 49 | 46 of 46 |
| `link` | 1, 147, 14 | 92 of 92 | 82 of 82 |
| `registers` | 1, 128, 1 | 1,240 of 1,240 | 1,230 of 1,232, the 2 listed (`VERSION` 0x00010002, `UNFOLD_ORDER` 0x0000080E) |
| `resets` | 2, 431, 3 | 95 of 95 | 92 of 92 |
| `flash_update` | 0, 0, 0 (11 ARP) | 5,785 of 5,785 | 5,763 of 5,763 |
| `rates` | 87, 4,608, 0 | 14,069 of 14,069 | 14,066 of 14,066 |

The other eight cases (`slip`, `stop`, `pause`, `cut`, `span`, `seams`,
`window`, `gate`) passed the same way, every frame and reply equal:
`15 passed, 0 failed`. The four plants each failed as they must (`moment`
at byte 147 of a moments frame, `pll` on an offset line of epoch 2,
`version` on the listed read, `access` on 73 against 74 host frames).

In main's tree the full list also ran main's four-state Icarus run, which
timed out under the load (Not checked, below). The comparison does not
read it.

### `seams_full`, run apart

`tests/compat/run.sh --out build/compat_seams_full seams_full` on the same
clone, from 03:58 beside the release run, took 5,550 s in main's tree and
7,762 s in release 1.0's, and fails:

    seams_full: access reply 11845 (0150) differs at byte 53
    FAIL seams_full: epoch 1: 87 of 87 moments, 0 of 0 invalid-radial, 4608 of 4608 time series; 0 of 0 alarm, 1 of 1 ARP, 1 of 1 other link frames; 13682 of 13682 host frames equal; 13678 of 13679 access replies equal, 0 listed; 3 of 3 offsets equal

Register 0x0150 is `TX_FRAMES`, the count of frames sent whole, which the
rate cases read every millisecond. Main's reply read 0x00003F49 and
release 1.0's 0x00003F48. Every frame of both trees is equal; what differs
is when they leave. `python3 tests/compat/wire_times.py
build/compat_seams_full seams_full` pairs the frames of each kind of the
two runs in order and gives, from the probe's time of each frame on the
wire:

| Frames of `seams_full` | Main against release 1.0 |
|---|---|
| 4,224 time-series frames of 1,502 bytes | 3,043 at 8 ns later, 1,177 at 16 ns later, 4 at the same time |
| 384 time-series frames of 782 bytes | 274 at 8 ns later, 106 at 16 ns later, 2 at the same time, 1 at 32 ns and 1 at 680 ns earlier |
| 84 moments frames of 1,086 bytes | 82 at the same time, 2 at 8 ns later |
| 13,680 link replies, of which the comparison counts 13,679 as access replies | 9,857 at the same time, 1,737 at 104 ns later, the rest of the first 11,816 within -24 to +112 ns; from number 11,817 (1,098.4 ms) on, 331 of them more than 1 us later, up to 14.5 us |

The same tool on the `rates` case of the step above gives the same for
the time-series frames (3,040 and 272 at 8 ns later, 1,181 and 109 at
16 ns), 13,635 of its 14,067 replies at the same time and the rest within
-24 to +112 ns; no read there fell on a frame's end. On `ci` it gives 225
of the 318 time-series frames at 8 ns later and 93 at 16 ns, and every
reply at the same time.

Time-series frames leave one or two eth_tx_clk cycles late, in about 72
and 28 % of them, which is what one proc_clk cycle (10.4 ns) gives on the
8 ns transmit grid, and moments frames leave on time. Release 1.1
registers the framer's time-series write port once before the queue (the
fix of release 1.0's timing miss on that port), which adds one proc_clk
cycle to time-series frames only. With that register taken out of main's
copy (`tests/compat/run.sh --plant ts_register --out build/compat_ts ci`,
a plant that is no fault, in the working tree on top of 0c9bd8d, whose
RTL is that of ad0a109), `ci` passes and `wire_times.py` gives every one
of its 318 time-series frames, its other frames and its 70 replies at the
same time as release 1.0's. `seams_full` was not run so, since each of
its runs takes about two hours. A reply that waits behind a
time-series frame leaves with it, and the host's next request follows the
reply, so these shifts pass into the poll schedule.

At 1,098.4 ms main's request came 96 ns after release 1.0's, because the
reply before it had left 104 ns later. Release 1.0's reply went out 2.3 us
after its request and a 782-byte time-series frame right after it. In
main the same frame went first, and the reply left 8.8 us after the
request. From then on main's
polls ran behind release 1.0's by up to 14.5 us, and at 1,101.49 ms
main's `TX_FRAMES` read came after a 782-byte frame had ended, where
release 1.0's came before it started.

So the read differs because frames leave a cycle later, not because any
frame or count differs. Whether such a read belongs in the list of reads
that differ by design has not been decided, and the case stays a failing
case of the comparison.

## Verdict

`flow/release_verdict.py` read the summary, `build/stats.txt` and
`tests/release/known_misses.txt`. Every step exited 0 but `stats`, whose
report fails exactly the two listed targets, so the verdict passed the
release with those two known misses. The verdict reads the compatibility
step's exit status only, so it did not see that `seams_full` was not in
that step.

## Not checked, and noted

* The release passes with two known misses, the unfolding bound under
  50 dB clutter at 2:3 and at 3:4, which are not met.
* Seeds 1 and 3 miss proc_clk; the release rule asks for the committed
  seed and one other (README, known issues).
* The compatibility step of this run did not include `seams_full`, which
  ran apart on the same clone (above).
* In the compatibility step, main's tree also ran its four-state Icarus
  run as part of its full list, and it timed out: `vvp` at nice 19 under
  the load of the run reached the timer's enable 1,049.8 us after power-up
  but not the first trigger within the script's 900 s of wall time
  (`FAIL four-state smoke test (time-out)`, 1,029 s). The comparison
  reads only the cases and does not count it. Run again in main's
  compatibility tree (`bash tests/top/icarus_smoke.sh` there, with release
  1.0's clock model) from the caller's priority while the release run went
  on, it passed in 203 s: 0 of 29 outputs X or Z, first trigger at
  1,049.170 us, and the three planted copies fail. The script's time-out
  is wall time, so a loaded machine can fail it.
* The gate-level run does not check the R11 fit margin and does not build
  the reset guard (README known issues).
* Coverage leaves out the three rate cases and does not count the four
  cases from random state.
* The release checks the committed seed's I/O budget and bitstream only.
* The rate cases run with equal ADC timing, fixed clock periods and no
  fault, reset or second client (runs/top_rates.md).
* Nothing here ran on a board.
