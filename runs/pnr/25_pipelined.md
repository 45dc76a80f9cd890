# Twenty-fifth place and route: the pipelined netlist before the PLL change

`make pnr-seeds` on a clone of commit 537e3c8 with the working-tree RTL of
3f01aed copied in (clutter filter, corner turn, SRAM controller and framer),
so the RTL is that of 3f01aed. The ADC window check was written into the
flow only after this run, so this run has no window figures, and its PLL
setting is release 1.0's.

| Seed | proc_clk, worst slack | Crossings | Hold | Gate enable before the rising edge | Every check of the flow of that time |
|---|---|---|---|---|---|
| 1 | 102.29 MHz, 0.640 ns | 22 of 22 | passed | 1.577 ns | yes |
| 2 (committed) | 96.73 MHz, 0.078 ns | 22 of 22 | passed | 1.759 ns | yes |
| 3 | 102.50 MHz, 0.660 ns | 22 of 22 | passed | 1.840 ns | yes |
| 4 | 93.00 MHz, -0.337 ns | 22 of 22 | passed | 1.590 ns | no |

    seeds passing every check: 1, 2, 3; committed seed 2 passes, 2 other(s) pass

Every path of the twenty-fourth run's list is gone. Seed 4 missed, and
seed 2 came within 0.078 ns, on the moment estimator's operand mux, whose
LUTs were placed 40 tiles below the unit on that seed:

    1  -0.337  10.753  7  2.342  estimator.cordic_start~ [moments:779] -> estimator.mul_a_held[5] [moments:438] (DI)

A version that picks the operands from the one-hot copy of the step passed
the unit test (19 passed) and went into the twenty-seventh run.
