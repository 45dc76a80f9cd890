# Release 1.0

Release 1.0 is commit 7c66995. `make release` (flow/release.sh) ran on a
fresh clone of it with an empty `build/` from 17:26 to 20:46 UTC on
2026-12-26. The clone's copy had no changed file. The RTL is that of
commit 1224363, and the commits between change tests, flow scripts,
records and documents only. The steps ran side by side on 15 cores (load
about 10 to 17, with two other jobs of this project sharing the machine
for part of the time).

    commit 7c66995c6e602faf861e3d0775e7aa26ce325384, 0 changed files
    started 2026-12-26T17:26:24Z
    synth: exit 0, 246 s
    pnr-seeds: exit 0, 1052 s
    io-timing: exit 0, 28 s
    bitstream: exit 0, 37 s
    gate-sim: exit 0, 3047 s
    ci: exit 0, 777 s
    stats: exit 0, 23 s
    model: exit 0, 314 s
    ooc: exit 0, 369 s
    smoke: exit 0, 89 s
    coverage: exit 0, 5169 s
    rates: exit 0, 11977 s
    top-level list: 14 passed, 0 failed
    ended 2026-12-26T20:46:01Z

Every step passed, in 3 h 20 min, the rate runs being the longest. The
summary's last column, the tail of each step's log, is left out above. The
figures below are from this run.

## Place and route

`make pnr-seeds` ran seeds 1 to 4 with the floorplan. The results are
those of the nineteenth run on the same netlist, to the last figure, and
the placement picture of seed 2 is byte for byte that of
runs/pnr/19_trigger_lookahead.png.

| Seed | proc_clk | Other clocks | Hold, worst | Gate enable before the rising edge | Crossings | Every check |
|---|---|---|---|---|---|---|
| 1 | 88.07 MHz, missed (-0.939 ns) | met | 0.317 ns | 1.684 ns | 22 of 22 | no |
| 2 | 102.99 MHz, met (0.706 ns) | met | 0.317 ns | 1.412 ns | 22 of 22 | yes, committed |
| 3 | 95.17 MHz, missed (-0.091 ns) | met | 0.359 ns | 1.462 ns | 22 of 22 | no |
| 4 | 103.92 MHz, met (0.793 ns) | met | 0.317 ns | 1.250 ns | 22 of 22 | yes |

    seeds passing every check: 2, 4; committed seed 2 passes, 1 other(s) pass

The release check asks for every clock on the committed seed and on one of
the three others, and seeds 2 and 4 meet it. The misses of seeds 1 and 3
are the framer's time-series write port and the corner turn's fault level,
as in the nineteenth run. Registering both is the next change of the RTL.

`make io-timing` on seed 2 found 32 margins over 179 port timings, worst
0.090 ns (RGMII receive setup), none negative. `make bitstream` packed both
images from seed 2 and checked the flash image:

    factory: 1133062 bytes from 0x000100 to 0x114b06, device 0x41113043, control 0x40100000, BOOTADDR 0x800000
    update: 1133071 bytes from 0x800100 to 0x914b0f, device 0x41113043, control 0x40100000, BOOTADDR 0x000000
    flash image check: 0 errors

## Simulation

| Run | Result | Time |
|---|---|---|
| CI list (`make ci`) | 25 passed, 0 failed, the four active planted faults caught | 777 s |
| Top-level full list with coverage | 14 of 14 cases pass, 96.0 % of rtl/, every unit at least 90.4 % (corner) | 5,169 s |
| Gate-level run | 7 passed, 0 failed, the chain on the netlist with 1 of 1 moments and 128 of 128 time-series frames equal to the chain model, in 2,182 s | 3,047 s |
| Four-state Icarus run (`make smoke`) | 0 control outputs X or Z after reset | 89 s |
| Rate runs (`make rates`) | `rates` and `seams_full` pass, see below | 11,977 s |
| Statistics (`make stats`) | residual phase 0.0227 deg rms, clutter suppression 64.9 dB, reflectivity bias -0.07 to -0.17 dB from 0 dB SNR | 23 s |
| Murphi models (`make model`) | no error in all three runs (18, 219 and 52 s) | 314 s |
| Units out of context (`make ooc`) | 28 passed, 0 failed, every unit at or above its target | 369 s |

Coverage per unit:

| Unit | Lines | Coverage |
|---|---|---|
| capture | 192 of 196 | 98.0 % |
| ddc | 239 of 241 | 99.2 % |
| burst | 401 of 416 | 96.4 % |
| corner | 235 of 260 | 90.4 % |
| clutter | 366 of 375 | 97.6 % |
| moments | 539 of 554 | 97.3 % |
| framer | 305 of 331 | 92.1 % |
| eth | 922 of 954 | 96.6 % |
| ctrl | 1,145 of 1,204 | 95.1 % |
| flash | 56 of 57 | 98.2 % |
| top | 49 of 49 | 100.0 % |
| common | 122 of 122 | 100.0 % |
| total | 4,571 of 4,759 | 96.0 % |

## Rate runs

Both 1,840-gate cases ran in the rates build beside the other steps, at
113.4 and 113.5 us of simulated time per second. Every figure is the same
as in the run on 17d7226 (runs/top_rates.md), which the pulse timer's
equivalence proof leads us to expect.

    PASS rates (11925 s)
    PASS seams_full (11587 s)

| Figure | `rates` | `seams_full` |
|---|---|---|
| Gates into the corner turn | 706,560, 598.7 kgates/s per channel from 1.320 to 1,181.396 ms | 706,560, 598.7 kgates/s per channel |
| SRAM bank 0: free, filling, full, draining | 269.3, 786.7 (2 dwells), 0.0, 251.9 ms | 305.2, 786.7, 0.0, 180.0 ms |
| SRAM bank 1: free, filling, full, draining | 788.6, 393.4 (1 dwell), 0.0, 125.9 ms | 788.5, 393.4, 0.0, 90.0 ms |
| Both banks busy, dwells dropped, write queue full | 251.8 ms, 0, 0 | 180.0 ms, 0, 0 |
| Time-series frames, wire rate | 4,608, 41.32 Mb/s (4.13 % of the link) | 4,608, 42.49 Mb/s (4.25 %) |
| Moments frames | 87, 0.59 Mb/s | 87, 0.60 Mb/s |
| Register replies | 14,067 frames, 7.23 Mb/s | 13,680, 7.23 Mb/s |
| Alarms, bad FCS | 0, 0 | 0, 0 |
| Link occupancy | 4.91 % over 1,307.8 ms | 5.03 % over 1,271.8 ms |
| Loss counters at the last poll | all 0 | all 0 |
| Register reads during the run, slowest | 14,014, 14.6 us | 13,629, 14.6 us |
| Frames equal to the chain model | 87 of 87 moments, 4,608 of 4,608 time series | 87 of 87, 4,608 of 4,608 |
| Transfers taken in reset | 0 | 0 |

The rates build has fixed clock periods, equal ADC timing and no fault or
domain reset in these cases (README known issues).

## Not checked, and noted

* The gate-level run does not check the R11 fit margin, because the
  netlist has no logic for the probe it reads, and does not build the reset
  guard.
* Coverage leaves out the two rate cases, which would take about nine
  hours each in the coverage build.
* The release checks the committed seed's I/O budget and bitstream only.
* Nothing here ran on a board.
