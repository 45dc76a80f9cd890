# Thirtieth place and route: the map and lane tap power-up values

`make pnr-seeds` on main at 446c256, whose RTL is that of ad0a109: the
bypass map's 37 banks start all zero, and the tap that alignment command 3
returns is masked by one flag per lane that `cfg_rst` clears. Flow,
constraints, floorplan and PLL setting are those of the twenty-ninth run.
The netlist has 41,641 TRELLIS_COMB and 40,239 TRELLIS_FF of 83,640 (78
and 24 more than the twenty-ninth run), 69 DP16KD, 81 MULT18X18D and 2
PLLs.

| Seed | proc_clk, worst slack | eth_tx_clk | Hold, worst | Gate enable before the rising edge | Crossings | ADC window, worst margin | Every check |
|---|---|---|---|---|---|---|---|
| 1 | 90.37 MHz, -0.650 ns | 128.52 MHz | 0.359 ns | 1.627 ns | 22 of 22 | 6 of 6, 0.391 ns | no, proc_clk missed |
| 2 (committed) | 101.35 MHz, 0.549 ns | 128.75 MHz | 0.359 ns | 1.545 ns | 22 of 22 | 6 of 6, 0.530 ns | yes |
| 3 | 94.45 MHz, -0.172 ns | 138.01 MHz | 0.359 ns | 1.305 ns | 22 of 22 | 6 of 6, 0.517 ns | no, proc_clk missed |
| 4 | 101.74 MHz, 0.587 ns | 133.49 MHz | 0.359 ns | 1.498 ns | 22 of 22 | 6 of 6, 0.518 ns | yes |

    seeds passing every check: 2, 4; committed seed 2 passes, 1 other(s) pass

The release rule holds: the committed seed and one of the three others
meet every clock, hold too. In the twenty-ninth run all four seeds passed.

Seeds 1 and 3 miss on one path class only, the one that was closest on
seed 1 of the twenty-ninth run (0.586 ns there). It starts at the register
bus copy of the address and ends in the clutter filter's table-load state:

    1  -0.650  11.066     10  1.475  unit_addr[39] [rsp_top:233] -> clutter.close_unchecked [clutter_filter:184] (DI)
    1  -0.172  10.588      9  1.622  unit_addr[32] [rsp_top:233] -> clutter.top_order[0] [clutter_filter:184] (DI)

The chain on seed 1 passes ten LUTs: the address decode, the write of a
table entry (`table_write`), the refusal of a write during the check, the
check's verdict and the close. Seven of its ten routes are over 0.7 ns,
because the verdict logic sits near the basis tables at (62..66, 72) and
the address copy at (70, 66). The new flags and the initial values add no
logic to this path. The twenty-ninth run had the same chain at 9.83 ns on
seed 1, so the miss is the placement moving by about 1.2 ns on a path of
ten levels. Registering `table_write` would take the address decode out
of the verdict's cycle, but a write in the verdict's cycle would then land
after the close instead of refusing it, which the checked-close rule would
have to state. That change was not made or placed.

On the committed seed the closest path is the same class at 0.549 ns:

    1   0.549   9.867      9  2.370  unit_addr[32] [rsp_top:233] -> tables_loading [clutter_filter:184] (DI)

The I/O budgets on seed 2 (`make io-timing SEED=2` on this run) give 32
margins over 179 port timings, worst 0.090 ns at the RGMII receive setup,
none negative.

`make bitstream` on this run's seed 2 packed the update image (BOOTADDR 0,
1,169,296 bytes) and rebuilt release 1.0's factory image from 7c66995 with
its own flow and seed, sha256 583083534b99325d as in the release records.
Both releases' checkers found 0 errors in the 16 MiB flash image. The
update image's sha256 begins 5dd0b25329e01970.

The placement picture is 30_power_up_values.png (seed 2).
