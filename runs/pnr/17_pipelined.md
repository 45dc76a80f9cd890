# Seventeenth full place and route: the pipelined near-critical paths

The netlist of commit 2f1c609. Against the sixteenth run's RTL (a41f6b1) it
multiplies in the clutter MACs with `dsp_mult`, so the operand and product
registers sit inside the MULT18X18D (e0b9c82); registers HB5's line enables
a cycle early from HB4's next valid and phase, one enable flop per tap
(6623d57); and lets the frame FIFO's write strobes only select among free
counts and ready values worked out from flops (b817ccb). The
out-of-context figures of the last two are in runs/ooc/pipeline_enable.md.
`make pnr-seeds` ran seeds 1 to 4 side by side with the floorplan, each
followed by `flow/pnr_checks.sh`, on a machine also running simulations
(load 9 to 12 on 15 cores).

| Seed | Router2 | proc_clk | Other clocks | Hold, worst | Gate enable before the rising edge | Crossings | proc_clk worst slack |
|---|---|---|---|---|---|---|---|
| 1 | 46 iterations, 276 s | 101.66 MHz, met | met | 0.359 ns, met | 1.851 ns, met | 22 of 22 | 0.579 ns |
| 2 | 57 iterations, 351 s | 99.95 MHz, met | met | 0.359 ns, met | 1.462 ns, met | 22 of 22 | 0.411 ns |
| 3 | 52 iterations, 267 s | 98.93 MHz, met | met | 0.317 ns, met | 1.522 ns, met | 21 of 22 | 0.308 ns |
| 4 | 52 iterations, 255 s | 96.44 MHz, met | met | 0.359 ns, met | 1.502 ns, met | 22 of 22 | 0.047 ns |

Every seed meets every clock, hold and the gate rule, against two of four
in the sixteenth run. None of the three paths named there is near-critical
any more. What remains under 1 ns is spread over the design:

    seed 4:  7  0.047  framer -> ethernet.moments_queue   (mom_fifo_ready into the queue RAM data, 9 levels)
    seed 3: 10  0.308  cdc_sync -> corner_turn            (fault synchronizer into capture_valid enables)
    seed 2:  2  0.411  derotator -> corner_turn           (queue_push into last_read_gate enables)
    seed 1:  2  0.579  clutter -> clutter_filter          (square step read into square_a)

Seed 3 failed one crossing. Its worst ctrl_clk to adc_b_clk path was not a
data crossing but the reset request, from ctrl_rst's wide net through the
OR gate into the reset synchronizer of adc_b_clk:

    Info:   clk-to-q  0.40  0.40 Source adc_control.rst_TRELLIS_FF_Q.Q
    Info:    routing  9.61  10.01 Net ctrl_rst (53,85) -> (72,57)
    Info:      logic  0.18  10.19 Source adc_b_reset.rst_in_LUT4_Z.F
    Info:    routing  0.91  11.10 Net adc_b_reset.rst_in (72,57) -> (71,69)
    Info:      setup  0.29  11.38 Source adc_b_reset.chain_TRELLIS_FF_Q.LSR
    FAIL  ctrl_clk -> adc_b_clk: 11.38 ns over the bound of 10.4 ns

The routed report gives one path per clock pair, so the plan holds reset
paths to the pair's data bound (doc/clocks.rst). Commit 17d7226 feeds each
ADC reset synchronizer from a ctrl_clk flop of its own, set at once by
ctrl_rst, which makes the crossing a single route. The eighteenth run
places that RTL.

Resources: 39,879 TRELLIS_COMB and 39,254 TRELLIS_FF of 83,640 (the MAC
operand registers moved into the multipliers), 66 of 208 DP16KD, 81 of 156
MULT18X18D.

Not run on these seeds: the I/O budgets and the bitstream. 17_pipelined.png
is seed 1.
