# Full-size rate runs

`make rates` runs the three 1,840-gate top-level cases side by side on one
build of the testbench with the rate module. Release 1.0 had two of them,
`rates` (tests/cases/top_rates.txt) and `seams_full`
(tests/cases/top_full_seams.txt), and release 1.1 adds `stagger_rates`
(tests/cases/top_stagger_rates.txt, below). The two uniform cases acquire
three dwells of 128 pulses and 1,840 gates at the shortest PRT of 1,844 ticks (3.073 ms),
so the second dwell fills while the first drains and the third while the
second drains. The framer sends the time series of every gate (about
43 Mb/s) and the moments of every radial, and from the moment the timer is
enabled the rate module reads eleven status and loss registers through the
link every millisecond. At the end every moments and time-series frame is
compared with the chain model, and the module prints the gate rates at the
corner turn and the clutter filter, the time each SRAM bank spent free,
filling, full and draining, the frames and wire bytes of each frame class
and the loss counters. `rates` has clutter on every gate, so the
regression filter runs at its highest orders; `seams_full` puts the
radials over rows 359, 0 and 1 with the seam bins clean (R8). Both run in
the rates build (runs/testbench_speed.md): equal ADC timing, fixed clock
periods, the SRAM model without its traces, and DELAYF cells at tap 0
passing their input straight through. A run covers about 1.3 s: 3 ms of
bring-up, three dwells of 393 ms and the drain of the last one.

## Full-size runs on the release RTL

`make rates` ran on commit 220aad0 (the release RTL of 17d7226 with the
rates build merged) from a fresh clone. The build took 53 s, and both cases
started at 13:41 UTC side by side, beside the other release runs (load 2
to 18 on 15 cores). Both passed:

    PASS rates (12010 s)
    PASS seams_full (11660 s)
    2 passed, 0 failed

The simulations made 113.6 and 114.2 us of simulated time per CPU second,
against 34 to 46 us/s for the runs below, and each chain model then took
about five minutes.

| Figure | `rates` | `seams_full` |
|---|---|---|
| Gates into the corner turn | 706,560, 598.7 kgates/s per channel from 1.320 to 1,181.396 ms | 706,560, 598.7 kgates/s per channel |
| Gates filtered and estimated | 5,520 and 5,520 | 5,520 and 5,520 |
| SRAM bank 0: free, filling, full, draining | 269.3, 786.7 (2 dwells), 0.0, 251.9 ms | 305.2, 786.7, 0.0, 180.0 ms |
| SRAM bank 1: free, filling, full, draining | 788.6, 393.4 (1 dwell), 0.0, 125.9 ms | 788.5, 393.4, 0.0, 90.0 ms |
| Both banks busy, dwells dropped, write queue full | 251.8 ms, 0, 0 | 180.0 ms, 0, 0 |
| Time-series frames, wire rate | 4,608, 41.32 Mb/s (4.13 % of the link) | 4,608, 42.49 Mb/s (4.25 %) |
| Moments frames | 87 of 3 radials, 0.59 Mb/s | 87, 0.60 Mb/s |
| Register replies | 14,067 frames, 7.23 Mb/s | 13,680, 7.23 Mb/s |
| Alarms, bad FCS | 0, 0 | 0, 0 |
| Link occupancy | 4.91 % over 1,307.8 ms | 5.03 % over 1,271.8 ms |
| Loss counters at the last poll (DROPS, FLAGS, TS_DROPPED, MOM_LOST, OVERRUNS, LATE_COUNT, TX_FAILED) | all 0 | all 0 |
| Register reads during the run, slowest | 14,014, 14.6 us | 13,629, 14.6 us |
| Frames equal to the chain model | 87 of 87 moments, 4,608 of 4,608 time series | 87 of 87, 4,608 of 4,608 |
| SRAM reads, writes, bus turns | 1,413,120, 1,413,120, 19,263 | 1,413,120, 1,413,120, 19,201 |
| Transfers taken in reset | 0 | 0 |

Both channels took their gates at the 600 kHz gate rate from the first
pulse to the last, and no dwell was dropped or cut: a bank was never full
while the other still drained, because a dwell drains in 90 to 126 ms and
fills in 393 ms. The drain is slower in `rates` because every gate has
clutter and the regression filter runs at its highest orders; it still
leaves 267 ms of the 393 ms fill free. The time series take about 42 Mb/s
and the register traffic 7 Mb/s, about 5 % of the link in all, and no
frame was dropped or failed. The radials of `seams_full` cover rows 359,
0 and 1 of the bypass map with the seam bins clean, and their moments
match the model, so the radial seam of R8 at full size is covered.

## Earlier runs

Both cases were also started on commit a9150b0 at 12:13 UTC on the testbench
before the rates build and stopped at 12:23, once an 8 ms window showed 38
to 47 us/s, which would have needed until about 21:00.
The runs were started on a machine shared with other jobs (load 20 to 37
on 15 cores). All three were stopped at 11:19:06, 2 h 51 min to 3 h 32 min
into them, to free the machine for a clean-checkout CI run, before any had
finished, so the rate report, the comparison with the model
and the SRAM and Ethernet figures are not here. The figures below are the
simulated time read from the processes at 11:16 and the pulses in their
records.

| Commit | Case | Started (UTC) | Simulated at 11:16 | CPU | Pulses in the record so far |
|---|---|---|---|---|---|
| 62852f8 (RTL before the restart-number merge) | `rates` | 07:46 | 559.6 ms | 3 h 32 min | 161 |
| f97b717 | `rates` | 08:18 | 398.1 ms | 2 h 51 min | 122 |
| f97b717 | `seams_full` (held for 19 minutes so that the two chain models do not run at once) | 08:18 | 348.8 ms | 2 h 33 min | 81 |

The pulses follow each other every 295,040 proc_clk cycles (1,844 ticks of
160 cycles), as configured, and none is missing from the records so far
(a record is written in blocks of 4 KB, so it trails the simulation by up
to 40 pulses). Between 10:52 and 11:16 the runs made 38 to 45 us of
simulated time per CPU second, so a run needs eight to nine hours in all:
the 62852f8 run would have ended at about 16:00 and the f97b717 runs at
about 18:15 and 18:45, not within the three hours aimed at
(runs/testbench_speed.md). At the end each run also needs the chain model
(5 minutes and 12 GB for one such record).

Both cases were started again on commit c8a95c4 at 11:22 and stopped at
11:36, because at these rates they could not end (between about 20:00 and
21:30) within the working day. A full run needs a machine to itself for
eight to nine hours.

## Not checked

The rates build has no drifting clocks and no board skews, the SRAM
command timing is checked at the FPGA's pins only (the zbt checks cover it
at the SRAM), and the receive clock shares its edges with the transmit
clock, so neither case has an asynchronous Ethernet receive clock. Neither
run has a clock fault, a domain reset or a second register client. The
runs were made on the release RTL of 17d7226, not on the pulse timer change
of 1224363, whose outputs a k-induction proof shows equal to those of
17d7226 in every cycle.

## Staggered rate case on 5ffd3eb

`TOP_OUT=<folder> tests/top/run.sh rates stagger_rates` on a clean clone of
commit 5ffd3eb (the RTL before the twenty-third to twenty-eighth runs'
timing changes and before the PLL_PROC change, so with a crossing latency
of 10 samples in simulation), in the plain rates build, beside place and
route, coverage and unit runs on the same machine. It is the first time the
case ran to its end: 2:3 at T1 = 1,848 ticks, 1,840 gates, a complete table
load over the link, three dwells and the drain, time series on.

    compare: 87 of 87 moments frames, 0 of 0 invalid-radial messages and 4608 of 4608 time-series frames match the chain model
    rates: gates into the corner turn 706560, 478.5 kgates/s per channel from 12.934 to 1489.685 ms
    rates: both banks busy for 302.7 ms, 0 dwells dropped, 0 gates found the write queue full
    rates: Ethernet time series    4608 frames,     6755328 bytes on the wire, 32.89 Mb/s, 3.29 % of the link
    rates: Ethernet total 4.25 % of the link over 1643.143 ms, 0 frames with a bad FCS
    rates: 17479 register reads during the run, slowest 12.8 us
    rates: 0 errors
    - Verilator: $finish at 2s; walltime 17313.427 s; speed 108.905 us/s

| Case | Result | Simulated | Wall time | Gate rate per channel |
|---|---|---|---|---|
| `stagger_rates` | pass | 1,643 ms | 4 h 49 min | 478.5 kgates/s (the 2:3 mean PRT of 2,310 ticks) |

The gate rate is the staggered scan's own: 1,840 gates every 1,848 or
2,772 ticks of 600 kHz. No bank was ever full, and the link carried 4.25 %.
This was before the final RTL and the profiled build; the release 1.1
runs are below.

## Release 1.1 runs

In the release run of 1ea4298 (RTL of 87ad107) the three cases ran to
their end in the profiled build: `PASS rates (14071 s)`, `PASS seams_full
(13612 s)` and `PASS stagger_rates (17337 s)`, at 95.2, 95.7 and 96.9 us/s,
every frame equal to the chain model. The two uniform cases gave the
figures of the release 1.0 table above to the last digit, and
`stagger_rates` those of its run on 5ffd3eb but for the slowest register
read (12.5 us) and 302.8 ms with both banks busy
(runs/release/release_1_1.md).

In the release run of 69ee127 the three cases ran in the profiled build
and were stopped at 14:11, after 3 h 10 min, at 791, 797 and 778 ms of
simulated time (`rates`, `seams_full`, `stagger_rates`), with no frame
compared (runs/release/release_1_1.md).
