# Twenty-sixth place and route: PLL_PROC moved into the ADC window

`make pnr-seeds` on a clone of commit 451d248 with the PLL_PROC change and
the ADC window check copied in from the working tree, so that its RTL and
flow are those of commit cff8705 and of every later commit up to the one
that records this run. PLL_PROC is fed back from CLKOS2, and proc_clk and
sram_clk are 20 VCO eighths later (doc/clocks.rst).

| Seed | proc_clk, worst slack | eth_tx_clk | Hold, worst | Gate enable before the rising edge | Crossings | ADC window, worst margin | Every check |
|---|---|---|---|---|---|---|---|
| 1 | 93.98 MHz, -0.225 ns | 151.86 MHz | 0.359 ns | 1.390 ns | 22 of 22 | 6 of 6, 0.518 ns | no |
| 2 | 92.39 MHz, -0.408 ns | 131.89 MHz | 0.317 ns | 1.522 ns | 22 of 22 | 6 of 6, 0.518 ns | no |
| 3 (committed) | 96.53 MHz, 0.056 ns | 129.08 MHz | 0.359 ns | 1.462 ns | 22 of 22 | 6 of 6, 0.534 ns | yes |
| 4 | 96.39 MHz, 0.042 ns | 128.52 MHz | 0.359 ns | 1.412 ns | 22 of 22 | 6 of 6, 0.391 ns | yes |

    seeds passing every check: 3, 4; committed seed 2 does not pass, 2 other(s) pass

With seed 3 as the committed seed the release rule held on this netlist:
seed 3 met every clock, hold, the gate rule, all 22 crossing bounds and
the ADC window, and seed 4 did too, while seed 2 missed by 0.408 ns. The
committed seed only names the routed design whose update image is packed.
The twenty-seventh run replaced this netlist. The I/O budgets
(`scripts/io_budget.py`) give 32 margins over 179 port timings on seeds 2,
3 and 4, worst 0.090 ns at the RGMII receive setup, none negative.

Every pointer bit of the three ADC crossings lands inside the 2.5 to
7.9 ns window on every seed, with the assumed DCO skew of 1.0 ns either
way:

    seed 3  H  4.297 to 6.392   margins 1.797 and 1.524
            V  3.350 to 7.382   margins 0.850 and 0.534
            B  3.370 to 7.382   margins 0.870 and 0.534

The two misses are long routes, not logic:

    seed 1  -0.225  corner.sram.s1_write [zbt_ctrl:100] -> data_pin[4] drive flop, 0 levels, 10.25 ns route
    seed 2  -0.408  frames.fill_half [framer:201] -> frames.in_last [framer:201], 9 levels, 3.60 ns first route
            -0.100  corner.sram.s1_write [zbt_ctrl:100] -> data_pin[0] drive flop, 10.12 ns route

The per-pin enable flops of 3f01aed now sit beside their pins, so the
distance from the controller to the top edge shows up one stage earlier,
on the single flop that feeds them. The corner turn has no floorplan
region, and on these seeds the moment estimator, whose region covers the
top band, keeps the controller away from the SRAM pins. On seed 2 the
framer's fill state sits 12 tiles from the half records it reads. Seeds 3
and 4 pass with 0.056 and 0.042 ns to spare, so the margin is thin; a
two-stage enable copy per pin and the moment estimator's one-hot operand
select went into the twenty-seventh run.

`make bitstream SEED=3` in the same clone packed the update image from
seed 3 (1,161,066 bytes) beside release 1.0's factory image rebuilt from
7c66995 (1,133,062 bytes, sha256 583083...b1fb, the same file as two
earlier rebuilds), and both releases' checkers found 0 errors in the flash
image. The gate-level run was started on this netlist and stopped when the
next run replaced it.
