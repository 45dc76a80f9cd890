# Statistics from the bit-exact model

## Staggered velocity availability

`make stats` also reports, for each staggered class, how many gates keep a
valid velocity as the clutter grows and how many of those unfold into the
wrong interval. This is a report and not a target. While its two sections
complete they add no line to the summary, so the tally and the two known
misses stay as they were. A section that cannot complete adds a FAIL line,
which the release verdict does not take as a known miss.

Each point has 2,000 gates of weather 2 m/s wide at velocities spread
evenly over the extended interval, 10 or 20 dB over the noise, with 0.25
m/s clutter at zero velocity from 0 to 50 dB over the noise, through the
same stimulus and chain as the unfolding bound. The orders are the
selector's, with each class's tables as `model/basis_gen.py` loads them,
and `UNFOLD_ORDER` is at its reset value (14 at 2:3, 8 at 3:4). A gate is
valid when flags bit 1 is clear, and it is wrong as in the unfolding bound.

`python3 -m model.stats OUTPUT_FILE` (the command of `make stats`, with the
output file outside the shared build folder) on the working tree on top of
14bb6d2 took 192 s on a loaded machine. It ends "9 passed, 2 failed" and
exits 1, as in the release run of 1ea4298, and every line before the new
sections equals that of a run of the 453c42b tree (compared with `diff`,
the summary's time aside). The two sections took 38 s when run alone, so
they add about a third to the 118 s of the release run.

Valid gates, with the wrong-interval share of the valid ones in
parentheses:

| CNR dB | 2:3, 10 dB SNR | 2:3, 20 dB SNR | 3:4, 10 dB SNR | 3:4, 20 dB SNR |
|---|---|---|---|---|
| 0 | 100 % (0.00 %) | 100 % (0.00 %) | 85.3 % (0.00 %) | 89.6 % (0.00 %) |
| 5 | 100 % (0.00 %) | 100 % (0.00 %) | 66.4 % (0.15 %) | 87.7 % (0.00 %) |
| 10 | 97.4 % (0.05 %) | 100 % (0.00 %) | 7.3 % (0.00 %) | 85.5 % (0.00 %) |
| 15 | 33.9 % (0.00 %) | 100 % (0.00 %) | 0.05 % (0 of 1) | 63.7 % (0.00 %) |
| 20 | 0.05 % (0 of 1) | 96.5 % (0.00 %) | 0 % | 6.7 % (0.00 %) |
| 25 | 0 % | 24.8 % (0.00 %) | 0 % | 0 % |
| 30 | 0 % | 0.20 % (0 of 4) | 0 % | 0 % |
| 35 to 50 | 0 % | 0 % | 0 % | 0 % |

```
velocity availability, 2:3: selector orders with the 2:3 tables, UNFOLD_ORDER 14, not a target
  10 dB SNR: velocity censored in at least half the gates from 15 dB CNR, in every gate from 25 dB CNR
  20 dB SNR: velocity censored in at least half the gates from 25 dB CNR, in every gate from 35 dB CNR
velocity availability, 3:4: selector orders with the 3:4 tables, UNFOLD_ORDER 8, not a target
  10 dB SNR: velocity censored in at least half the gates from 10 dB CNR, in every gate from 20 dB CNR
  20 dB SNR: velocity censored in at least half the gates from 20 dB CNR, in every gate from 25 dB CNR
```

Velocity goes as the selector's order passes `UNFOLD_ORDER`, which happens
once the clutter is about as strong as the weather. Half the gates are
censored from 0 to 5 dB of clutter over the weather, and every gate from
15 dB at 2:3 and from 5 to 10 dB at 3:4. The gates that stay valid stay
within the unfolding bound at every point.

The sections check every gate they count. The order censor (flags bit 7,
with bit 1) must be set exactly when the gate was filtered above
`UNFOLD_ORDER`, and the velocity code must lie within half a candidate
spacing, plus 4 codes, of the coarse code d, which the run works out in
floating point from the gate's own noise-corrected lag sums. The rule table
guarantees that bound, so a gate outside it means the model no longer
unfolds as specified, and the section stops.

Both checks were seen to fail in copies of the model outside the
repository. In the first copy the 2:3 rule gave k = 0 for e from 32,768 to
39,999, and the order censor was switched off at 3:4:

```
velocity availability, 2:3: could not complete: ValueError('gate 13: velocity code 9607 is -18703 codes from the coarse code, beyond half the spacing of 16384')
velocity availability, 3:4: could not complete: ValueError('gate 6 at order 9 against UNFOLD_ORDER 8 has flags 0x1200')
  FAIL  velocity availability, 2:3: could not complete (ValueError)
  FAIL  velocity availability, 3:4: could not complete (ValueError)
8 passed, 5 failed
```

`flow/release_verdict.py` on that report, with a stand-in step summary in
which every other step passed, printed "stats target 'velocity availability, 3:4' fails and
is not a known miss" and "release failed". Without the new sections the
3:4 fault would have gone through, because the only other target it breaks
is the unfolding bound at 3:4, which is already a known miss. On the report
of the working tree the verdict printed "release passed, 2 known misses".

In the second copy the 3:4 rule table lost its two outer rows again (k
clamped to 1 or -1, as in the first run of the update below). Every scored
target then gave the figures of the working tree but one, the known miss
at 3:4, whose worst share without clutter rose from 0.00 % to 0.86 %, still
inside the bound. Only the new section caught it, and the verdict failed
on it:

```
velocity availability, 3:4: could not complete: ValueError('gate 8: velocity code 53393 is +18643 codes from the coarse code, beyond half the spacing of 10923')
  FAIL  velocity availability, 3:4: could not complete (ValueError)
9 passed, 3 failed
verdict: FAIL stats target 'velocity availability, 3:4' fails and is not a known miss
```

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
clutter, we asked whether a per-gate test could keep gates valid there
within the 1 % bound. The study is `model/censor_study.py`, run from the
repository root:

    python3 -m model.censor_study --jobs 2 OUTPUT_FILE

It reuses the stimulus and chain of `unfolding_point` in model/stats.py on
the same grid (the blind velocities and the whole interval, 10 and 20 dB
SNR, no clutter and 50 dB, 2,000 gates per point) on nine seed sets. Set 1
has the seeds of `make stats`, and with the order censor alone it gives the
figures above (valid 100.0 % and 0.0 % at 2:3, 75.2 % and 0.0 % at 3:4,
worst share 0.00 %). A candidate acts only on gates that the order censor
censors and keeps such a gate valid when its test passes. Each threshold
is picked on sets 1 to 3, as the most permissive one that keeps every
point of those sets within the bound, and judged on sets 4 to 9, which are
never used for picking. The run on the working tree on top of 14bb6d2 took
825 s with one job and 415 s with two, with the same figures. The RTL was
not changed.

The tests were the rule residual (the distance of e from the centre of its
row of the rule table, in turns), |R(T1)| and |R(T2)| against the power
(each per pair, over the lag-0 power per sample), and the filter's power
loss. For the power loss the tool passes the weather and noise alone
through the gate's own fit, which the model can do and the unit cannot, so
it bounds what any test on the power could give. None of them separates
the wrong gates well enough, as the table shows. At the outer blind
velocities the two filtered lag phases agree with the wrong interval, and
wrong gates even have the smaller residual (median 0.30 against 0.37 of a turn at 13.90 m/s at 2:3, 0.18
against 0.42 at 22.33 m/s at 3:4). What does separate them is where they
land (+13.90 m/s reads -6.37 to -4.26 m/s at 2:3, 5th to 95th percentile of
23,560 wrong gates). A censor on bands of the unfolded velocity takes the
top six bits of the velocity code in gates filtered above `UNFOLD_ORDER`
and censors the fewest bands, in order of the wrong share of their gates,
that keep the picking sets within the bound (24 of 64 at 2:3, 45 at 3:4).
On the six report sets:

| Test | Class | Valid gates under 50 dB clutter | Worst share | Sets over 1 % | Valid without clutter |
|---|---|---|---|---|---|
| rule residual | both | no threshold keeps a gate | | | as today |
| \|R(T1)\| against the power | 2:3 | 3.9 to 4.3 % | 0.00 to 1.33 % | 1 | 100 % |
| | 3:4 | 0.0 to 0.1 % | 0.00 to 7.14 % | 1 | 75.3 % |
| \|R(T2)\| against the power | 2:3 | 8.7 to 9.3 % | 0.14 to 100 % | 2 | 100 % |
| | 3:4 | no threshold keeps a gate | | | as today |
| filter power loss | 2:3 | 41.9 to 42.0 % | 0.35 to 9.09 % | 1 | 100 % |
| | 3:4 | no threshold keeps a gate | | | as today |
| velocity bands | 2:3 | 65.1 to 65.8 % (0 % today) | 0.34 to 0.77 % | 0 | 100 %, as today |
| | 3:4 | 26.8 to 27.1 % | 0.00 to 100 % | 3, at 10 dB, 22.33 and 7.44 m/s | 96.8 % (75 % today) |

A share of 100 % or 50 % is a point where one or two gates stay valid and
are wrong. At 3:4 only 0.0 to 0.1 % of the gates at 22.33 m/s stay valid,
so one stray gate among them breaks the bound. Between the grid's points
(set 10, 0.25, 0.5 and 1 m/s either side of each blind velocity, 50 dB
clutter) single velocities near the blind ones went over 1 % in both
classes, 4 of 60 at 2:3 (worst 6.25 %, 1 wrong of 16 valid gates at
+5.95 m/s and 20 dB) and 5 of 84 at 3:4, although the share over the whole interval stayed at
0.19 % or less. So no candidate meets the bound at every point of both
classes, and the 2:3 band censor, a fixed table on six bits of the
velocity code, meets it on the grid with a thin margin only.

The figures first recorded here came from scripts outside the repository,
and the tool gives slightly different ones, with the same findings. At 2:3
the band censor kept 66 to 67 % with a worst share of 0.41 to 0.85 %, at
3:4 about 30 % with 0.31 to 9.09 %, 0.5 to 3 % of the gates at 22.33 m/s
and every gate without clutter, the residual medians were 0.25 against
0.34, the wrong gates landed at -3.3 to -7.1 m/s and the whole interval
stayed under 0.15 %. The tool's band table keeps fewer 3:4 gates valid,
most of all at 22.33 m/s. The earlier estimate of about 10 LUTs for the
band table came from no tool and is left out.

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
