# Twenty-seventh place and route: two-stage SRAM enables, one-hot operands

`make pnr-seeds` on a clone of commit 5255136 with two RTL changes that the
twenty-fifth and twenty-sixth runs called for:

* The SRAM controller gives each data pin a stage-1 and a stage-2 write
  flag of its own, kept apart in synthesis, so that the route from the
  controller to the top edge is split over two cycles. In the twenty-sixth
  run the one stage-1 flag fanned out to the 36 enable flops beside the
  pins over 10.1 to 10.3 ns of route.
* The moment estimator picks its multiplier and CORDIC operands from the
  one-hot copy of the step, not from a decode of the step.

The netlist took 41,213 TRELLIS_COMB and 40,056 TRELLIS_FF of 83,640. The
36 stage-1 flags took the corner turn to +10.6 % of its release 1.0
flip-flops in `make unit-stat` on this clone, over the tenth, so this
version did not land; the twenty-eighth run has one stage-1 flag per group
of four pins instead.

| Seed | proc_clk, worst slack | eth_tx_clk | Hold, worst | Gate enable before the rising edge | Crossings | ADC window, worst margin | Every check |
|---|---|---|---|---|---|---|---|
| 1 | 99.96 MHz, 0.412 ns | 136.76 MHz | 0.317 ns | 1.627 ns | 22 of 22 | 6 of 6, 0.394 ns | yes |
| 2 | 98.15 MHz, 0.227 ns | 147.36 MHz | 0.317 ns | 1.552 ns | 22 of 22 | 6 of 6, 0.049 ns | yes |
| 3 | 91.09 MHz, -0.562 ns | 129.13 MHz | 0.317 ns | 1.508 ns | 22 of 22 | 6 of 6, 0.517 ns | no |
| 4 (committed) | 103.53 MHz, 0.757 ns | 130.82 MHz | 0.359 ns | 1.572 ns | 22 of 22 | 6 of 6, 0.518 ns | yes |

    seeds passing every check: 1, 2, 4; committed seed 2 passes, 2 other(s) pass

Three seeds passed every check. On seed 2 the V
pointer lands 2.549 ns before its sampling edge, 0.049 ns inside the
window with the assumed DCO skew, because its route is 1.0 ns longer than
on the other seeds. The I/O budgets give 32 margins over 179 port timings on
seeds 1, 2 and 4, worst 0.090 ns at the RGMII receive setup, none negative.

Seed 3 misses on the clutter filter's record of written threshold
entries, whose enables are decoded from the register bus copy in rsp_top
(7 levels, 3.90 ns of route):

    1  -0.562  10.978  7  3.901  unit_addr[33] [rsp_top:230] -> clutter.threshold_written[14] [clutter_filter:131] (CE)

The same decode reached the noise tables in the twenty-second run and was
registered in 3f01aed; the threshold table and its written record were left
as they are.
