# Twenty-ninth place and route: the release 1.2 netlist

`make pnr-seeds` in the working tree on top of ab1badd, whose RTL is that
of e5480d2: the clutter filter's checked table load, the derotator that
follows the downconverter's valid, and `VERSION` from `rsp_top`'s
`RELEASE`. Flow, constraints, floorplan and PLL setting are those of the
twenty-eighth run. This is a run of the working tree, not the release run.

| Seed | proc_clk, worst slack | eth_tx_clk | Hold, worst | Gate enable before the rising edge | Crossings | ADC window, worst margin | Every check |
|---|---|---|---|---|---|---|---|
| 1 | 101.73 MHz, 0.586 ns | 150.47 MHz | 0.359 ns | 1.933 ns | 22 of 22 | 6 of 6, 0.523 ns | yes |
| 2 (committed) | 98.52 MHz, 0.266 ns | 142.84 MHz | 0.359 ns | 1.624 ns | 22 of 22 | 6 of 6, 0.517 ns | yes |
| 3 | 104.12 MHz, 0.812 ns | 125.98 MHz | 0.359 ns | 1.217 ns | 22 of 22 | 6 of 6, 0.560 ns | yes |
| 4 | 105.62 MHz, 0.948 ns | 137.70 MHz | 0.359 ns | 1.642 ns | 22 of 22 | 6 of 6, 0.533 ns | yes |

    seeds passing every check: 1, 2, 3, 4; committed seed 2 passes, 3 other(s) pass

Every seed passes every check again. The design takes 41,563
TRELLIS_COMB and 40,215 TRELLIS_FF of 83,640 (291 and 186 more than the
twenty-eighth run), 69 of 208 DP16KD, 81 of 156 MULT18X18D and 2 of 4 PLLs.

The margins moved with the placement rather than with the new logic. The
worst proc_clk path of the committed seed is the pulse timer's grid phase
counter, whose RTL did not change:

    1   0.266  10.150      5  3.682  grid_phase[6] [pulse_timer:252] -> grid_phase[5] [pulse_timer:252] (DI)

On seed 1 the closest paths end in the clutter filter's table-load state,
from the register bus copy of the address:

    1   0.586   9.830     10  2.659  unit_addr[37] [rsp_top:233] -> tables_loading [clutter_filter:184] (DI)

The sweep's own logic, the noise read into the OR register, is above 1 ns
on every seed. The ADC window is wider than in the twenty-eighth run on
every seed (worst 0.517 ns against 0.023 ns on its seed 1), and seed 3's
eth_tx_clk, at 125.98 MHz, keeps 0.06 ns. The I/O budgets, the bitstream
and the gate-level run were not run on this netlist; they are steps of the
release run.
