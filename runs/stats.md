# Statistics from the bit-exact model

## Staggered-PRT update

`make stats`, that is `python3 -m model.stats OUTPUT_FILE`, on the working
tree on top of 2decb95, 140 s of wall time on one core (23 s in release
1.0's release run). The run covers the three ratio classes, with the staggered ones
at T1 = 1,848 ticks over their own pulse times, and adds the velocity
unfolding of the staggered classes. It ends "9 passed, 2 failed" and exits 1.

| Statistic | Class | Target | Release 1.0 | Update |
|---|---|---|---|---|
| Residual phase | every class | at most 0.1 deg rms | 0.0227 deg rms | 0.0227 deg rms |
| Clutter suppression, 50 dB clutter | uniform | at least 50 dB | 64.9 dB, orders 26 to 28 | 64.9 dB, orders 26 to 28 |
| | 2:3 | at least 50 dB | not run | 63.0 dB, orders 31 to 36 |
| | 3:4 | at least 50 dB | not run | 64.7 dB, orders 30 to 36 |
| Reflectivity error, filtered gates | uniform | within 1 dB | -0.07 to -0.17 dB | -0.07 to -0.17 dB |
| | 2:3 | within 1 dB | not run | -0.13 to -0.33 dB |
| | 3:4 | within 1 dB | not run | -0.13 to -0.23 dB |
| Highest forced order within the unfolding bound (UNFOLD_ORDER) | 2:3 | | not run | 14 (15 gives 1.85 %) |
| | 3:4 | | not run | 8 (9 gives 1.60 %) |
| Wrong-interval share, selector orders, no clutter | 2:3 | at most 1 % | not run | 0.00 %, none censored |
| | 3:4 | at most 1 % | not run | 0.00 %, 24.8 % censored |
| Wrong-interval share, selector orders, 50 dB clutter | 2:3, 3:4 | at most 1 % | not run | not shown, every gate censored |

```
  PASS  UNFOLD_ORDER, 2:3: 14 within the bound, 15 over it at 10 dB, -13.90 m/s, 1.85 %
  FAIL  unfolding bound, 2:3: worst 0.00 % (0 of 2000) at 10 dB, -13.90 m/s, no clutter; censored by
        UNFOLD_ORDER 0.0 % with no clutter, 100.0 % with clutter 50 dB over the noise; no valid gate with
        clutter 50 dB over the noise, so the bound is not shown there
  PASS  UNFOLD_ORDER, 3:4: 8 within the bound, 9 over it at 10 dB, -22.33 m/s, 1.60 %
  FAIL  unfolding bound, 3:4: worst 0.00 % (0 of 2000) at 10 dB, -22.33 m/s, no clutter; [...]
9 passed, 2 failed
```

The uniform figures, every row of the reflectivity table included, are
release 1.0's digit for digit, because uniform PRT runs the same signals
through the same arithmetic. The release 1.0 clutter and moment testbenches,
run on release 1.0's RTL with the new model and the regenerated table
package in a copy of the tree, printed "60 passed, 0 failed" and "12 passed,
0 failed" (with the two reads of the new UNFOLD_ORDER register left out).

UNFOLD_ORDER is the highest forced order at which every point stays within
the bound: weather 2 m/s wide without clutter at 10 and 20 dB SNR, 2,000
gates at each blind velocity and 2,000 spread over the extended interval.
The run checks that the reset values pass and that one order higher fails.
The outermost blind velocity fails first in both classes (13.90 m/s at 2:3,
22.33 m/s at 3:4).

With the selector's orders the bound holds without clutter, but under
clutter 50 dB over the noise every staggered gate is filtered at order 22 or
more, above both UNFOLD_ORDER values, and its velocity is censored. No gate
is then left to show the bound, so the run counts that condition as a miss
rather than as 0 %. The first run of the update counted it as met, and the
check was changed to fail where a condition has no valid gate. This is a
limit of the S4 fix: a regression filter of the order that 50 dB clutter
needs removes enough of the weather at the blind velocities to break the
unfolding, so the update gives no staggered velocity in strong clutter.

The first run also found the rule table incomplete at 3:4. Near either end
of the extended interval the noise wraps d by a turn, e then reaches two
turns, and the table's clamp to k = 1 or -1 put 17 to 25 % of the gates at
0.98 of the extended Nyquist velocity (25.53 m/s) in the wrong interval,
0.86 % over the interval. The specification now takes k modulo three there
(two outer rows), and the same points give 0 of 2,000.

Three faults were planted in a copy of the tree and run together. A division
by zero in the residual phase, UNFOLD_ORDER for 2:3 reset to 13 and the
censoring switched off at 3:4 each failed their own target ("could not
complete", "order 14 is within the bound too", 95.55 % wrong under clutter
at 22.33 m/s), the summary read "8 passed, 3 failed" and the command exited
with 1. `model/basis_gen.py --check` exited with 1 on a package with one
basis word changed, on a margin of 13 dB (the uniform tables then differ
from release 1.0's digest), and on a basis scale of 2^19 (an entry leaves
18 bits).

Not run: the RTL of the update was not compared with these figures, and
`make stats` was run as its Python command with the output file outside the
shared build folder.

### A per-gate censor under strong clutter, a model study

Because the order censor leaves no staggered gate valid under 50 dB
clutter, a study outside the repository asked whether a per-gate test
could keep gates valid there within the 1 % bound. It reused the stimulus
and chain of `unfolding_point` in model/stats.py on the same grid (with
today's censor applied afterwards it gave the figures above), acted only
on gates that today's censor censors, picked each threshold on three
seed sets and reported the others, never used for picking. The scripts
are not committed, and the RTL was not changed.

Thresholds on the rule residual, on |R(T1)| or |R(T2)| against the
power, or on the filter's power loss do not separate the wrong gates: at
the outer blind velocities the two filtered lag phases agree with the
wrong interval, and wrong gates even have the smaller residual (median
0.25 against 0.34 of a rule step at 2:3). What does separate them is
where they land (+13.9 m/s reads -3.3 to -7.1 m/s at 2:3). A censor on
bands of the unfolded velocity, in gates filtered above `UNFOLD_ORDER`,
gave:

| Class | Valid gates under 50 dB clutter | Worst share on seeds not used for picking | Without clutter |
|---|---|---|---|
| 2:3 | 66 to 67 % (0 % today) | 0.41 to 0.85 % on six seed sets | 100 % valid, as today |
| 3:4 | about 30 % | 0.31 to 9.09 %, over 1 % on three of six sets, at 10 dB at the outer blind velocities | 100 % valid (75 % today) |

At 3:4 only 0.5 to 3 % of the gates at 22.33 m/s and 10 dB stay valid, so
one stray noise gate among them breaks the bound. Between the grid's
points, single velocities near the blind ones went over 1 % in both
classes, although the share over the whole interval stayed under 0.15 %.
So no candidate meets the bound at every point of both classes, and the
2:3 band censor, which would cost about 10 LUTs as a fixed table on six
bits of the velocity, meets it on the grid with a thin margin only.

## Release 1.0

`make stats` (model/stats.py), run on the tree of commit 1d9e202 plus the
clutter threshold change recorded below, 18 s of wall time.

| Statistic | Target | Figure | Conditions |
|---|---|---|---|
| Residual phase | at most 0.1 deg rms | 0.0227 deg rms | 20,000 pulses, 2.0 deg rms transmit jitter, 50 dB burst SNR |
| Clutter suppression | at least 50 dB | 64.9 dB | 400 dwells of 0.25 m/s clutter at CNR 50 dB, orders 26 to 28 |
| Reflectivity error, filtered gates | within 1 dB from 0 dB SNR | -0.07 to -0.17 dB | weather 5 m/s, 2 m/s wide, clutter at CNR 50 dB, 2,000 dwells per SNR point |

### Clutter order margin

The first run, with the order thresholds set so the clutter residue sits
6 dB under the noise, missed the reflectivity target at low SNR:

| SNR dB | 0 | 1 | 2 | 3 |
|---|---|---|---|---|
| filtered Z bias, 6 dB margin | +1.33 | +1.24 | +1.19 | +1.04 |
| filtered Z bias, 14 dB margin | -0.09 | -0.11 | -0.07 | -0.12 |

The cause was clutter left in the gate, not the noise correction. With no
clutter and the filter forced to order 24 the bias is a flat -0.36 dB, and
treating the noise as white instead of using the per-order terms gives
-1.17 dB at 0 dB SNR (the R6 case). A residue 6 dB under the noise adds
about a quarter of the noise power, which at 0 dB SNR is +1 dB. The margin
in model/basis_gen.py is now 14 dB, which puts the residue 14 dB under the
noise; the regenerated threshold table passes the clutter testbench
(60 passed, 0 failed).

### R6 comparison at 0 to 3 dB SNR

| SNR dB | filtered Z bias | bypassed Z bias | noise as white | filtered rhohv bias | bypassed rhohv bias |
|---|---|---|---|---|---|
| 0 | -0.09 | +0.02 | -1.17 | -0.0151 | -0.0196 |
| 1 | -0.11 | -0.00 | -0.94 | -0.0104 | -0.0135 |
| 2 | -0.07 | +0.00 | -0.71 | -0.0079 | -0.0097 |
| 3 | -0.12 | -0.03 | -0.62 | -0.0043 | -0.0066 |

Filter orders on the filtered gates ran from 19 to 28 (mean 26.7 at 0 dB
SNR, 21.5 at 20 dB). The residual phase comes from the burst fit on
12 MS/s samples made directly by model/burst.py, not through the
downconverter model.
