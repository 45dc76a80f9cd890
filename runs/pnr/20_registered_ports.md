# Twentieth full place and route: registered time-series port and fault level

The netlist of commit 32d7c88. Against release 1.0 (7c66995, RTL of
1224363) it registers the framer's time-series write port once before the
queue, registers the corner turn's synchronized fault level before it
fans out (runs/ooc/ts_port_fault.md), and stops a restart from taking a
running ADC test pulse into the ADC reset request. `make pnr-seeds` ran
seeds 1 to 4 side by side with the floorplan from 18:31 to 18:52 UTC,
beside the release run's rate cases and coverage (load 10 to 17 on 15
cores).

| Seed | Router2 | proc_clk | Other clocks | Hold, worst | Gate enable before the rising edge | Crossings | Every check |
|---|---|---|---|---|---|---|---|
| 1 | 58 iterations | 98.49 MHz, met (0.263 ns) | met | 0.359 ns | 1.490 ns | 22 of 22 | yes |
| 2 | 57 iterations | 108.15 MHz, met (1.170 ns) | met | 0.317 ns | 1.839 ns | 22 of 22 | yes, committed |
| 3 | 70 iterations | 100.68 MHz, met (0.484 ns) | met | 0.317 ns | 1.619 ns | 22 of 22 | yes |
| 4 | 40 iterations | 96.32 MHz, met (0.034 ns) | met | 0.359 ns | 1.378 ns | 21 of 22 | no |

    seeds passing every check: 1, 2, 3; committed seed 2 passes, 2 other(s) pass

Both paths of the nineteenth run's misses are gone from every seed's
near-critical list. What is left under 1 ns:

    seed 1:  3  0.263  framer -> ethernet.moments_queue   (the moments write port, still combinational)
    seed 3: 12  0.484  corner_turn -> corner_turn
    seed 4:  9  0.034  clutter_filter -> clutter           (clutter.step[1] into flt_noise2 LSR, 4 levels, 3.57 ns route)

Seed 4 meets every clock but fails the crossing check on ctrl_clk to
eth_tx_clk, 8.60 ns against the 8.0 ns bound. The path is not a data
crossing. It is ctrl_rst from its flop through a 7.49 ns route into the
reset input of a transmit-side `rst_sync` (the counter crossing's source
reset), which asserts asynchronously:

    Info:   clk-to-q  0.40  0.40 Source adc_control.rst_TRELLIS_FF_Q.Q
    Info:    routing  7.49  7.88 Net ctrl_rst (54,87) -> (107,74)
    Info:      setup  0.29  8.60 Source ethernet.tx_count_crossing.src_reset.chain_TRELLIS_FF_Q_1.LSR

nextpnr reports one worst path per clock pair, so this reset path hides
the pair's data crossings on that seed. The same kind of path into the
adc_b reset synchronizer was fixed in 17d7226 with a ctrl_clk flop per
reset request, and the same fix, or a crossing check that takes
asynchronous reset inputs of `rst_sync` as reset crossings and reports
the data paths of the pair separately, is the next step.

Not run on this netlist: the I/O budgets, the bitstream, the top-level
lists, the rate runs and a release.
