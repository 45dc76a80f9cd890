# ADC crossing window on the routed design

The clock plan asks that every write-pointer change of the three ADC
crossings reach its synchronizer at least 2.5 ns away from the proc_clk edge
that samples it. Until now that was never checked after routing, because it
needs the DCO skew between the ADCs. We added `scripts/adc_window.py`,
which computes the pointer phase of every pointer bit from the routed
netlist and SDF, with the assumed `adc_dco_skew` of 1.0 ns either way
(doc/io_timing.rst), and `flow/pnr_checks.sh` now runs it on every seed.
It ran on seed 1 of the twenty-second run (routed design of commit e8580bd),
with the scripts and documents of the working tree on top of 5ffd3eb, on a
copy of that run's folder:

    python3 scripts/adc_window.py <run folder> --sdf <run folder>/routed.sdf

It takes about 36 s and fails on every channel:

    FAIL  H capture_h.core.crossing.write_gray_TRELLIS_FF_Q -> capture_h.core.crossing.pointer_sync.meta_TRELLIS_FF_Q: 0.176 to 2.030 ns, margins -2.324 and 5.886
          launch clock 0.000 to 0.000 after the shared path (3 segments), clock to Q 0.329 to 0.395, route 0.463 to 0.561, capture clock 1.132 to 2.822
    clocks.pll_proc feedback CLKOP -> CLKFB 0.628 to 0.718 ns over the fabric

      channel  pointer to edge  low margin  high margin  DCO skew allowed
      H         0.176 to 2.182     -2.324       5.734  on chip
      V        -1.324 to 2.849     -3.824       5.067  -6.067 to -2.824
      B        -0.970 to 2.900     -3.470       5.016  -6.016 to -2.470

    0 passed, 6 failed

## Cause

PLL_PROC is fed back from CLKOP over the fabric, before the gate DCCA, so
it lines CLKOP up with its reference input and leaves the proc_clk network
uncompensated. Its reference comes over the H DCO's primary network. The
proc_clk edge at the synchronizers therefore trails the adc_h_clk edge at
the write flops by the insertion at the PLL input (2.0 to 3.0 ns assumed)
less the 0.63 to 0.72 ns feedback route plus 0.15 ns, and the pointer takes
0.64 to 0.96 ns to get there. The change lands 0.2 to 2.2 ns ahead of the
edge for H. V and B add their DCO skew, and their pointer routes are up to
1.06 ns long. With the insertion left at nextpnr's zero the change would
land about 1.4 ns after the edge, which misses too.

| Channel | Before | Seed 1, pointer phase ns | Worst margin ns |
|---|---|---|---|
| H | 2.5 to 7.9 ns stated, not checked | 0.176 to 2.182 | -2.324 |
| V | 2.5 to 7.9 ns stated, not checked | -1.324 to 2.849 | -3.824 |
| B | 2.5 to 7.9 ns stated, not checked | -0.970 to 2.900 | -3.470 |

## Fix

The sampling edge had to move about 4 ns later against the pointer. To size
it we first raised the route from the H DCO's DCCA to the PLL reference
input in a copy of the seed 1 SDF from 0 to 4.34 ns (20 VCO eighths). All
six bits then passed with at least 0.516 ns to spare. That copy only showed
what the shift would give.

PLL_PROC is now fed back over the fabric from CLKOS2 (divider 6, CPHASE 5,
FPHASE 4), which sits 28 eighths after CLKOP. The loop aligns CLKOS2 with
the reference, so CLKOP and proc_clk follow it by 20 eighths (4.340 ns,
150 degrees). CLKOS keeps its 34 eighths on CLKOP, so sram_clk against
proc_clk does not move. The clock plan derives the 20 eighths from the
window, and `scripts/adc_window.py` now takes the phase from the PLL
settings and accepts a feedback from any enabled PLL output at the
reference frequency.

`make pnr SEED=2` ran on the working tree on top of 5ffd3eb with this change
and the gate binding of the twenty-third run, so the netlist differs from
that run's seed 2 only in `clock_gen`. The window check passes on every bit:

    clocks.pll_proc feedback CLKOS2 -> CLKFB 0.628 to 0.718 ns over the fabric, CLKOP 20 eighths of the VCO (4.340 ns) after CLKOS2

      channel  pointer to edge  low margin  high margin  DCO skew allowed
      H         4.497 to 6.522      1.997       1.394  on chip
      V         3.151 to 7.522      0.651       0.394  -1.394 to 1.651
      B         3.543 to 7.399      1.043       0.517  -1.517 to 2.043

    6 passed, 0 failed

The "before" column of the window rows is the same routed netlist with
CLKOP's phase set back to zero in a copy, which is release 1.0's clocking.
The other rows compare with seed 2 of the twenty-third run.

| Seed 2 | Before | After |
|---|---|---|
| ADC window, H | 0.157 to 2.182 ns, fails | 4.497 to 6.522 ns, margin 1.394 |
| ADC window, V | -1.189 to 3.182 ns, fails | 3.151 to 7.522 ns, margin 0.394 |
| ADC window, B | -0.797 to 3.059 ns, fails | 3.543 to 7.399 ns, margin 0.517 |
| proc_clk | 106.34 MHz | 100.02 MHz (worst slack 0.418 ns) |
| eth_tx_clk | 143.10 MHz | 143.55 MHz |
| Hold, worst | 0.359 ns | 0.359 ns |
| Gate enable before the rising edge | 1.461 ns | 1.605 ns |
| Crossing bounds | 22 of 22 | 22 of 22 |
| sram_clk phase window | 188 to 315 degrees (fifteenth run) | 188 to 315 degrees, set at 255 |
| I/O budgets | not run | 32 margins over 179 port timings, worst 0.090 ns |

The proc_clk figure moves with placement and is met either way. The
bitstream of the routed seed 2 was packed with `ecppack` and unpacked again
with `ecpunpack`, which read it back without error.

The phase choice, checked on the same netlist in planted copies:

| CLKOP after CLKOS2 | Worst margin | Result |
|---|---|---|
| 0 eighths | -3.689 ns (V) | 0 passed, 6 failed |
| 19 eighths | 0.434 ns (V) | 6 passed, 0 failed |
| 20 eighths, as built | 0.394 ns (V) | 6 passed, 0 failed |
| 21 eighths | 0.177 ns (V) | 6 passed, 0 failed |

## Planted inputs

Each planted copy links the run's netlist and report and replaces the SDF
or a copy of the I/O timing document. Every edit was confirmed to change
its file.

| Input | Expected | Exit | Printed |
|---|---|---|---|
| PLL reference 4.34 ns later | pass | 0 | 6 passed, 0 failed |
| as above, V pointer bit 0 route 1.0 ns longer | fail | 1 | 5 passed, 1 failed (V low margin -0.484) |
| as above the first, `adc_dco_skew` widened to 2.0 ns | fail | 1 | 2 passed, 4 failed |
| an SDF delay with a unit written into it | error | 2 | unparsed interconnect at line 13 |
| H pointer bit 0 route left out | error | 2 | reaches 0 registers outside its own domain |
| TIMINGCHECK of the H synchronizer flop left out | error | 2 | has no setup check in the SDF |
| `adc_dco_skew` row left out | error | 2 | assumed figure adc_dco_skew is not in the table |
| no SDF | error | 2 | routed.sdf is missing |
| seed 2, feedback set to `INT_OS2` | error | 2 | only an output fed back over the fabric has a rule here |
| seed 2, feedback set to CLKOS while CLKFB comes from CLKOS2 | error | 2 | not from its own CLKOS |
| seed 2, CLKOS2 divider 12 | error | 2 | must both run at the reference frequency |

`scripts/io_budget.py` reads the same table and fails on a figure that no
budget uses, so it now leaves `adc_dco_skew` to the window check. On the
same seed it still gives 32 margins over 179 port timings, worst 0.090 ns
(RGMII receive setup), and passes.

## Not checked

Seeds 1, 3 and 4 were not routed with the new PLL setting. Seed 1 has only
the planted SDF copy above. The four-entry buffer's data paths are not part
of the window check. They are covered by the crossing bound of 10.4 ns and
by the one-period argument of the capture specification. The static phase
offset and jitter of PLL_PROC and the synchronizer's setup and hold have no
figures and must fit in the 2.5 ns guard. The insertion delay at the PLL
reference input is taken as the assumed `global_insertion`, which was meant
for I/O registers. None of this is measured, and a board should measure the
proc_clk phase against the H DCO.
