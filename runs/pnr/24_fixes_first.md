# Twenty-fourth place and route: the fixes of the twenty-third run

`make pnr-seeds` on a clean clone of commit 537e3c8, which carries the
three fixes that the twenty-third run called for (moment estimator's lag
noise, the framer's moments header one word ahead, the Ethernet crossing
resets) and the transmitter change of b73040f.

| Seed | proc_clk, worst slack | Crossings | Hold | Every check |
|---|---|---|---|---|
| 1 | 78.86 MHz, -2.265 ns | 22 of 22 | passed | no |
| 2 (committed) | 94.41 MHz, -0.176 ns | 22 of 22 | passed | no |
| 3 | 90.03 MHz, -0.691 ns | 22 of 22 | passed | no |
| 4 | 94.72 MHz, -0.141 ns | 22 of 22 | passed | no |

eth_tx_clk met on every seed (128.75 to 149.97 MHz), and no seed failed a
crossing bound, so the transmitter and the crossing resets did what they
were meant to. proc_clk missed on every seed:

    seed 1  -2.265  corner.sram.s2_valid [zbt_ctrl:102] -> sram_data_pin[0].pad (TSDATA0), 1 level, 11.33 ns route
            -0.643  derotator -> corner_turn
            -0.416  framer -> framer
    seed 2  -0.176  clutter.final_beat [clutter_filter:211] -> flt_noise0[4] (LSR), 5 levels
    seed 3  -0.691  frames.buffer_read_address [framer:488] -> frames.header_ahead [framer:466], 9 levels
    seed 4  -0.141  frames.last_ahead [framer:488] -> frames.header_ahead [framer:466], 10 levels

The framer paths are our own: the first version of the header look-ahead
computed the next word number, compared it with the last and decoded it in
one cycle. It now loads word 0 in EMIT_WAIT and the following word when
the emitter moves on, from registers only. On seed 1 the SRAM data pins'
output enable came from one flop of the SRAM controller, which fanned out
to 36 I/O cells along the whole top edge; each pin now has an enable flop
of its own. The clutter filter's control writes and the corner turn's
drain decision were changed at the same time (3f01aed).

Not run on this netlist: the I/O budgets, the bitstream and the gate-level
run.
