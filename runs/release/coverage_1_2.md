# Line coverage of the release 1.2 RTL

## RTL of ad0a109

`TOP_JOBS=6 make coverage` on main at f7b3169, whose RTL is that of
ad0a109, beside the four seeds, the gate-level run and the out-of-context
run. All 37 cases of the CI and full lists passed in about 78 minutes,
among them the four cases from random state (`power_map_seed2`,
`power_map_seed5`, `lane_readback_seed1`, `lane_readback_seed5`).

That report failed at 97.0 %. Nine reasons in
`tests/release/coverage_reasons.txt` matched no uncovered line
(`ddc_fir5.sv:157`, `ddc_halfband.sv:291`, `moments.sv:726`,
`eth_alarm.sv:213`, `eth_link.sv:506`, `pulse_timer.sv:143`,
`supervisor.sv:512-517`, `regbus.sv:103-105`, `proc_bridge.sv:71-75`),
because the cases from random state reached them: their flops hold random
values until the first edge of their clock, so for example a bus access
can look owed to a unit or a straggler radial held in the supervisor at
power-up. Those lines are
not coverage of the design, so `tests/release/line_coverage.py` now runs
such cases but leaves their coverage files out of the merge, with the
reason in the report's "Cases left out". The report stage was run again on
the same data with that script, and every uncovered line has its reason
again, which shows that only the random-state cases had reached the nine.

```
Per unit
  unit               lines  coverage
  capture       194/   198     98.0%
  ddc           239/   241     99.2%
  burst         403/   421     95.7%
  corner        244/   246     99.2%
  clutter       591/   603     98.0%
  moments       601/   615     97.7%
  framer        358/   362     98.9%
  eth           992/  1024     96.9%
  ctrl         1280/  1369     93.5%
  flash          56/    57     98.2%
  top            53/    53    100.0%
  common        122/   122    100.0%
  total        5133/  5311     96.6%
```

The report ends "top-level line coverage 96.6% against 90%, every unit at
least 90%: PASS". The capture unit has two more lines than on e5480d2 (the
lane flags), both covered.

## RTL of e5480d2

`TOP_JOBS=6 tests/release/coverage.sh snapshot top` on a copy of the
working tree on top of ab1badd (15 changed files: the clutter filter's
checked load, which e5480d2 then committed unchanged, and the top-level
testbench and cases of e67ddd0 in progress), then the report stage. All 33
cases of the CI and full lists passed in 8,345 s, the three checked-load
cases among them.

The first report passed at 96.6 % but listed seven lines of the clutter
filter with no reason: the refusal of a close with class code 3 and the
refusal of a check stopped by a table write. No top-level case makes
either, and the clutter unit test's `table_load` and `check_events`
cases do, so both went into `tests/release/coverage_reasons.txt` as
untested at the top level. The report stage run again on the same data
lists no line without a reason.

```
Per unit
  unit               lines  coverage
  capture       192/   196     98.0%
  ddc           239/   241     99.2%
  burst         403/   421     95.7%
  corner        244/   246     99.2%
  clutter       589/   601     98.0%
  moments       601/   615     97.7%
  framer        358/   362     98.9%
  eth           992/  1024     96.9%
  ctrl         1280/  1369     93.5%
  flash          56/    57     98.2%
  top            53/    53    100.0%
  common        122/   122    100.0%
  total        5129/  5307     96.6%

units below 90%: none
top-level line coverage 96.6% against 90%, every unit at least 90%: PASS
```

This is not the release run's coverage, which runs on the release commit.
