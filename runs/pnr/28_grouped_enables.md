# Twenty-eighth place and route: the release 1.1 netlist

`make pnr-seeds` on a clone of commit 4390612 with the RTL that the next
commit lands: the moment estimator's operands picked from the one-hot step
(as in the twenty-seventh run), and the SRAM controller with one stage-1
write flag per group of four neighbouring data pins and one stage-2 flag
per pin, which splits the route from the controller to the top edge over
two cycles for 8 flip-flops more than the twenty-sixth run's netlist
instead of 36. The PLL_PROC setting and the ADC window check are those of
cff8705. The clone's committed seed was 4.

| Seed | proc_clk, worst slack | eth_tx_clk | Hold, worst | Gate enable before the rising edge | Crossings | ADC window, worst margin | Every check |
|---|---|---|---|---|---|---|---|
| 1 | 101.48 MHz, 0.562 ns | 144.74 MHz | 0.317 ns | 1.498 ns | 22 of 22 | 6 of 6, 0.023 ns | yes |
| 2 (committed) | 106.28 MHz, 1.007 ns | 142.41 MHz | 0.359 ns | 1.322 ns | 22 of 22 | 6 of 6, 0.517 ns | yes |
| 3 | 97.03 MHz, 0.110 ns | 152.70 MHz | 0.359 ns | 1.412 ns | 22 of 22 | 6 of 6, 0.389 ns | yes |
| 4 | 102.60 MHz, 0.669 ns | 149.03 MHz | 0.359 ns | 1.462 ns | 22 of 22 | 6 of 6, 0.517 ns | yes |

    seeds passing every check: 1, 2, 3, 4; committed seed 4 passes, 3 other(s) pass

Every seed passes every check, for the first time since release 1.0's
netlist. Seed 2 has the widest proc_clk margin and, with seed 4, the widest
ADC window margin, so it is the committed seed again, as in release 1.0.
The design took 41,272 TRELLIS_COMB and 40,029 TRELLIS_FF of 83,640, 69 of
208 DP16KD, 81 of 156 MULT18X18D and 2 of 4 PLLs. The I/O budgets give 32
margins over 179 port timings on all four seeds, worst 0.090 ns at the
RGMII receive setup, none negative.

The ADC window check on the committed seed, with the assumed DCO skew of
1.0 ns either way:

    H  3.927 to 6.392   margins 1.427 and 1.524
    V  3.163 to 7.399   margins 0.663 and 0.517
    B  3.501 to 7.392   margins 1.001 and 0.524

On seed 1 the V pointer lands 0.023 ns inside the window, because its
route is about 0.9 ns longer than on the other seeds; its allowed DCO skew
is -1.866 to 1.023 ns.

The closest path of the run is the framer's fill logic on seed 3 (0.110 ns,
the path that missed on seed 2 of the twenty-sixth run). The clutter
filter's record of written threshold entries, decoded from the register bus
copy, missed on seed 3 of the twenty-seventh run, is above 1 ns here and is
unchanged.
