# Nineteenth full place and route: the trigger pins' look-ahead

The netlist of commit 1224363. Against the release RTL of the eighteenth
run (17d7226) it changes only the pulse timer: `trig_next` and `blank_next`
are flops loaded a cycle ahead of `decide`, so nothing but a route sits in
front of the trig_out and blank_out output registers (runs/ooc/pulse_timer_pins.md).
`tests/timer/equiv.sh` proves the new timer equal to the old one at every
output in every cycle by k-induction. `make pnr-seeds` ran seeds 1 to 4 side
by side with the floorplan on a machine also running the rate runs, the CI
check and the gate-level run (load 8 to 18 on 15 cores).

| Seed | Router2 | proc_clk | Other clocks | Hold, worst | Gate enable before the rising edge | Crossings | Every check |
|---|---|---|---|---|---|---|---|
| 1 | 39 iterations, 186 s | 88.07 MHz, missed (-0.939 ns) | met | 0.317 ns, met | 1.684 ns, met | 22 of 22 | no |
| 2 | 64 iterations, 222 s | 102.99 MHz, met (0.706 ns) | met | 0.317 ns, met | 1.412 ns, met | 22 of 22 | yes, committed |
| 3 | 73 iterations, 240 s | 95.17 MHz, missed (-0.091 ns) | met | 0.359 ns, met | 1.462 ns, met | 22 of 22 | no |
| 4 | 62 iterations, 216 s | 103.92 MHz, met (0.793 ns) | met | 0.317 ns, met | 1.250 ns, met | 22 of 22 | yes |

    seeds passing every check: 2, 4; committed seed 2 passes, 1 other(s) pass

The trigger path is gone from every seed's near-critical list. The two misses
are paths that were already near-critical in the seventeenth run:

    seed 1: 12  -0.939  framer -> cdc_frame_fifo   (time-series length compare, ts_fifo_data and ts_fifo_commit into the queue's commit pointer enable)
    seed 3: 16  -0.091  cdc_sync -> corner_turn    (the corner turn's synchronized fault into the capture_valid logic, two long routes)

In the first, the framer's time-series write port is combinational from its
gate count compare to the FIFO's commit enable, 9.1 of 11.4 ns in routing:

    Info:   clk-to-q  0.40  0.40 Source frames.ts_frame_gates_TRELLIS_FF_Q_6.Q
    Info:    routing  1.42  10.43 Net ts_fifo_commit (95,48) -> (110,42)
    Info:      setup  0.00  11.35 Source ethernet.timeseries_queue.rd_to_wr.q_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z_LUT4_D_Z_LUT4_Z_D_TRELLIS_FF_DI.CE
    Info: 2.23 ns logic, 9.12 ns routing

Registering the framer's write port, and the corner turn's fault level
before it fans out, are the next paths to pipeline.

On the committed seed 2, `make io-timing SEED=2` found 32 margins over 179
port timings, worst 0.090 ns (RGMII receive setup), none negative, and
`make bitstream SEED=2` packed both images and checked the flash image:

    factory: 1133062 bytes from 0x000100 to 0x114b06, device 0x41113043, control 0x40100000, BOOTADDR 0x800000
    update: 1133071 bytes from 0x800100 to 0x914b0f, device 0x41113043, control 0x40100000, BOOTADDR 0x000000
    flash image check: 0 errors

Resources: 39,870 TRELLIS_COMB and 39,260 TRELLIS_FF of 83,640, 66 of 208
DP16KD, 81 of 156 MULT18X18D.

Not checked: the I/O budgets of seeds 1, 3 and 4, the coverage, gate-level
and rate runs on this RTL (they ran on 17d7226), and a bitstream on a
board. 19_trigger_lookahead.png is seed 2.
