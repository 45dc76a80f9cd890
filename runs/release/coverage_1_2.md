# Line coverage of the release 1.2 RTL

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
