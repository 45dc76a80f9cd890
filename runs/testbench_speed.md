# Top-level testbench speed

The top-level testbench took 25 minutes to build and simulated about
18 us a second, so CI spent an hour on it and a 1,840-gate run would have
taken most of a day. We measured the build and the run on the testbench of
commit d0962b2 and fixed what the measurements pointed at. The machine was
shared with other jobs throughout (load 15 to 45 on 15 cores), so wall
times vary by up to a factor of two; the slot counts do not, and the
run-time comparisons below were made side by side under the same load.

## Build

Verilator wrote 25.3 MB of C++ in 34 files (54 s). One file,
`Vtb_top___024root__0.cpp` (15.6 MB), held a single C++ coroutine of
195,457 lines: the testbench's main process, into which Verilator had
inlined every task call. It had 139 copies of the PHY model's `send_frame`,
102 of the host's `access` and 385 of `access_check`. Timing each compile
with an `OBJCACHE` wrapper gave

| File | Compile, CPU s |
|---|---|
| `Vtb_top___024root__0.cpp` (the coroutine) | 1,749 |
| the other 33 files and the runtime, summed | 165 |

so with `-j 8` the make took 29 min 18 s, all but a minute of it on that
one file. Verilator cannot keep a task out of line when it uses module
variables (`no_inline_task` gives IMPURE errors), so the frame sender, the
link requests and the register accesses each moved into a process of their
own, and the tasks that the cases call only hand over their arguments and
wait. The coroutine is now 69,417 lines, verilation takes 19 s and the file
202 s, and the whole build 209 s with `-j 8` (commit 69ac004). With
`-j 4` on the loaded machine it took 4.5 to 10 minutes. `-O1` for that file
would save another quarter of its compile time (150 s) and was left out,
because the same file holds the clock and PLL coroutines, which run on
every edge. `--output-split` cannot help either, since it splits files
between functions and the time went into one function.

## Run

Verilator evaluates the whole design's triggers once per pass, and every
distinct event time (time slot) costs several passes. A `-DVL_DEBUG` build
with a main that reads the delay queue showed, over 200 us of `basic` after
the lane alignment, 70 time slots per 10.417 ns ADC period:

| Source | Time slots per period |
|---|---|
| ADC lane outputs (`adc_model.sv`, two edges, seven skews per ADC) | 38 |
| ADC DCOs | 6 |
| locked ADC data clocks (skew plus 3 ps jitter on every edge) | 6 |
| free-running oscillators | 3.5 |
| PLL outputs and their free-run watchdog | 8.9 |
| RGMII receive clock | 2.6 |
| PHY sampling 2 ns after each `rgmii_txc` edge | 2.6 |
| SRAM clock pin delay | 2 |

`perf` put 29 % of the time in the act-region trigger computation (282
triggers), 22 % in the act-region dispatch (812 blocks), 13 % in the
coroutine scheduler and 8 % in the NBA region; user probes counted 4.7
trigger computations per time slot in a run with equal ADC timing. At 6.9 us per slot that is 22 us of
simulated time per second. The DUT's own logic is a small part of it, and
the SRAM model's pin checks cost 2 % because the SRAM is busy in only a few
percent of the cycles. The frames kept as hex text, the `$realtime`
arithmetic and the stimulus lookups each stay under 1 %, and the build has
no waveform or coverage option and already used `--x-assign fast
--x-initial fast`.

| Testbench | ADC timing | Slots per period | CPU per slot | Simulated per CPU second |
|---|---|---|---|---|
| 69ac004 (models of d0962b2) | pin level | 70.0 | 6.9 to 9.9 us | 15.0 to 22.1 us |
| 69ac004, lanes and clocks given one delay in the source | equal | 21.3 | 10.0 to 13.7 us | 35.6 to 48.9 us |
| c259524 | pin level | 66.5 | 8.3 to 11.0 us | 14.2 to 18.9 us |
| c259524 | equal (`+equal_adc_timing`) | 17.8 | 14.6 to 17.1 us | 34.1 to 40.0 us |

The ranges are runs of the same binary over the same 1 ms of `basic` (1.5
to 2.5 ms) at different machine loads. Side by side at a load of about 31,
the pin-level testbench of 69ac004 made 15.0 us/s, that of c259524 14.2
us/s at pin level and 35.1 us/s with equal ADC timing. c259524 has 3.5
fewer slots per period at pin level (the PHY samples only while TX_CTL
shows a frame, and the SRAM clock pin delays only rising edges) but also
the newer RTL of the control plane and framer, which costs up to about a
tenth within the noise of these runs (the same testbench on the older RTL
made 40.0 against 37.3 us/s side by side).

A bound module that only reads design signals is not free: the rate
module, waiting for `+rates`, made a pin-level run 9 % slower (642 against
584 us of CPU per ADC period, side by side), so only the rates list builds
it in.

These did not pay and were left out:

| Tried | Result |
|---|---|
| `-Os` for the hot files | 38.0 against 48.0 us/s |
| profile-guided `-O2` (one 600 us training run) | 44.4 against 41.6 us/s, within the load noise |
| `--threads 2` (CI build, equal ADC timing) | 35.0 s of wall time against 32.3 s for the same 1 ms, with 2.5 times the CPU, because the passes over the triggers stay serial |
| `--no-sched-zero-delay` | needs every `#0` gone; writing the zero-tap DELAYF and the zero-skew lanes as `if (d == 0) x <= v; else x <= #(d) v;` changed their behaviour in Verilator (the capture testbench failed 33 of 134 checks), so both stayed as they were |

The equal ADC timing keeps every model at the pins (the lanes still run
through DELAYF and IDDRX1F and are aligned after every restart) but drops
the board skews, so it is used only where the case list says so: the CI
case and the two 1,840-gate cases. The chain model needs 5 minutes and
11.9 GB for a 1.2 s record of 1,840-gate radials.

## CI

Four clean-checkout runs of `.ci/run` were made while this machine also ran
the 1,840-gate cases and other people's synthesis and place and route:

| Commit | Load | Wall | Top-level check | Pins check | Faults |
|---|---|---|---|---|---|
| 4c2c662 | 20 to 37 | 20 min 52 s | 1,250 s (build 1,040 s, `ci` 210 s) | 1,146 s | 105 s |
| 9f35c15 | 30 to 40 | 30 min 59 s | 1,858 s (build 1,581 s, `ci` 277 s) | 1,658 s | 161 s |
| f7f433c | 24 to 35 | 21 min 28 s | 1,071 s (build 356 s, `ci` 669 s) | 1,183 s | 104 s |
| c897ba2 (after a merge that added two checks) | 20 to 34 | 17 min 24 s | 854 s (build 281 s, `ci` 535 s) | 942 s | 100 s |

All four passed (21 checks each, 23 in the last). In the second the testbench build was
the longest step, so from f7f433c on the CI list builds only the `ci` and
`basic` cases into the main process (`TB_TOP_CI_CASES`). Its coroutine is
then 4,625 lines instead of 69,417, and the build took 112 s with `-j 4`
at a load of about 21 (the `ci` case then 151 s), where the full testbench
took 301 to 503 s. The pins check, with whole-design synthesis, and the
planted faults after it are now the longest path, and every step runs two
to four times slower at a load of 35 than at 20. Before these changes the
top-level list alone took about 60 minutes.

## Rate runs

`make rates` needed 8 to 10 hours for each 1.35 s case. On the rates build
of commit 0197604, built with `TB_TOP_CI_CASES` as the CI list is, `perf`
over the steady part of the `rates` case gave

```
23.21%  Vtb_top___024root___eval_act
20.50%  Vtb_top___024root___eval_triggers_vec__act
 7.47%  Vtb_top___024root___eval_nba
 6.25%  VlTriggerScheduler::resume
 4.87%  VlTriggerScheduler::moveToResumeQueue
 2.62%  Vtb_top___024root___timing_resume
```

`eval_act` has no hot spot: its time is spread thinly over the tests and
bodies of several hundred blocks, and like the trigger computation it runs
on every pass. The flops in the NBA region (`eval_nba`) are a small part,
and a run costs what its time slots, its passes per slot and its scheduled
events cost. We took out slots, zero delays and processes, each step measured on
the same 8 ms of `rates` (stimulus of tests/cases/top_rates.txt, `+case=basic
+rates +equal_adc_timing`) with a main that counts the slots and the CPU
time from 3 ms on, where the bring-up has ended. Each step ran side by side
with the one before it, because the load of the machine (3 to 15 on 15
cores) moved single figures by a quarter.

| Step | Commit | Slots per ADC period | us/s, step | us/s, the one before |
|---|---|---|---|---|
| rates build as `make rates` built it, every case | 0197604 | 20.6 | 39.4 | |
| rates build with `TB_TOP_CI_CASES` | 0197604 | 20.6 | 49.5 | |
| disabled PLL outputs and the PHY's undelayed RXC take no slots | c12fadd | 15.1 | 51.5 | 49.5 |
| fixed clock periods, gate counter as an always block | 3098d8c (part) | 9.8 | 71.2 | 51.5 |
| SRAM without its traces | 28d459b, 3098d8c | 8.8 | 74.4 | 64.0 |
| data clocks and ADC lanes without zero delays | 3098d8c | 8.8 | 84.8 | 63.4 |
| zero-tap DELAYF without a zero delay | 55fafd9 | 8.8 | 134.1 | 101.3 |

The build of the rates list at f79776c, run side by side with the
`TB_TOP_CI_CASES` build of 0197604, made 128.9 against 49.4 us/s over 3 to
8 ms and took 59.9 against 156.9 s of CPU for the whole 8 ms, 2.6 times
less. Started together with the rates build of 0197604 that has every case,
it made 120.2 against 39.4 us/s and took 71.2 against 209.3 s, three times
less (the older build went on alone for its last two minutes). A 30 ms run
of the same build made 123.2 us/s from 3 to 30 ms (8.8 slots per period, at
a load of about 10), with the first dwell filling and time series at 43.8
Mb/s. At 123 to 144 us/s a 1.35 s case needs 2.6 to 3.0 hours. Every window
measured lies in the fill of the first dwell: the drain, with SRAM reads,
the clutter filter and the moments frames, starts only after 393 ms, and
its speed is not measured. The same record (`record.txt`) and log came out
of every exact step, and the rates build differs from the drifting clocks
only by its times.

The PLL and PHY changes are exact and apply to every build. A disabled
EHXPLLL output still ran its edge process, which woke the simulator at
edges nobody used (a slot per period for PLL_PROC's CLKOS2 and CLKOS3 and
about one for PLL_ETH). The PHY model's own RXC toggled 2.75 ns ahead of
`rgmii_rxc`, in slots of its own, and only the sender used it. Note that
the host's RX_PERIOD of 8.0008 ns gives exactly 8 ns in Verilator, because
each half period is rounded to 4.000 ns.

The rest is the rates build (`TB_TOP_RATES`, `DELAYF_ZERO_TAP_DIRECT`),
which only the rates list uses:

* Fixed periods of whole picoseconds: 10,416 ps for the radar reference
  (64 ppm fast), 20,832 ps for `osc_48m` with its edges on those of the
  reference, and 40,000 ps for `osc_25m`, started so that the 125 MHz
  transmit clock falls on the edges of `rgmii_rxc`. PLL_PROC then measures
  a period of exactly 48 eighths, and its CLKOP fall and free-run check
  share the slot of the DCO's falling edge.
* The SRAM model without its traces (`PIN_TIMING` off). Its read data
  leave the SRAM CLOCK_DELAY after the edge, so the FPGA sees the same
  read window. The command setup and hold at the SRAM are then not
  checked at the pins; the zbt checks of every top-level list cover them,
  and two new ones run the model without traces (the 255 degree case
  passes, the 190 degree read hold case still fails at the same instant).
* Data clocks that follow the reference (`locked_clock` with `BYPASS`) and
  ADC lanes driven at the clock edge, where zero skew and jitter had
  scheduled a zero delay on every edge. The build stops at once without
  `+equal_adc_timing`.
* DELAYF passes A straight through at zero taps. With equal ADC timing no
  DELAYF output had a slot of its own in the window, so every lane sat at
  tap 0 and a zero delay was scheduled for each of the 21 lanes on every
  data edge. The earlier attempt to do this in every build failed 33 of
  134 capture checks (above), so only the rates build does it. With equal
  timing a DCO edge is 2,604 ps from a data edge at the pins and a tap is
  25 ps, so no lane edge can meet a DCO edge.

Sampled for 15 s in that 30 ms run, the final rates build gave

```
31.65%  Vtb_top___024root___eval_act
18.09%  Vtb_top___024root___eval_triggers_vec__act
 6.54%  Vtb_top___024root___eval_nba
 5.35%  VlTriggerScheduler::resume
 4.07%  VlTriggerScheduler::moveToResumeQueue
 1.87%  Vtb_top_zbt_model__Pz11___act_comb__TOP__tb_top__DOT__sram__3
```

with 200 act triggers instead of 289 and 8,446 lines of `eval_act` instead
of 8,855.

These did not pay or were not needed:

| Tried | Result |
|---|---|
| clang++-14 for the rates build (with the coroutine flag of the Verilator build replaced by `-std=c++20`) | 123.0 against 144.1 us/s for g++, side by side, same record |
| DELAYF with LOADN and MOVE not used as events | a verilation without the tap logic had 42 fewer triggers (247 of 289) and 445 fewer lines of `eval_act` (8,410 of 8,855); not built, since the logic cannot go and a copy read as levels would need a clock that DELAYF does not have |
| PLL free-run watchdog in fewer processes | not needed: with the fixed periods its wake shares a slot with the DCO's falling edge |

## CI after the change

`tests/top/run.sh ci` on commit 9dcfd44 ended with `11 passed, 0 failed`:
the testbench built in 58 s, `ci` passed in 162 s, and the nine zbt checks
and the four-state smoke test gave their results. With the changed models
the capture (134 passed), control (143 passed), Ethernet (47 passed), pins
(20 passed) and field-update (23 passed) checks pass, as does `make lint`.
The rates build stops with a fatal error when run without
`+equal_adc_timing`, and the `ci` case run on it stops at its 97-cycle gap,
because the bypassed data clocks cannot drop edges.

## What is left

The rates build spends 8 to 9 us on each of its 8.8 slots per ADC period,
still mostly in the act region's trigger tests and blocks, which every pass
runs whatever changed. The slots left are the reference and DCO edges (4),
CLKOS of PLL_PROC (2), the 125 MHz clocks (2.6) and the PHY's sampling of
frames. Other builds keep their drifting clocks and pin-level models at
about 15 slots per period with equal ADC timing.

## The staggered rate case

`stagger_rates` loads the 2:3 tables over the link and then runs three
128-pulse dwells of 1,840 gates at T1 = 1,848 ticks. T2 is then 2,772 ticks
and a dwell lasts 64 x 4,620 ticks (492.8 ms), where a uniform rate case
takes 393.4 ms. With the load, the three dwells and the drain of the last
one, the case simulates about 1.65 s. That figure takes 160 ms for the last
drain, which has not been simulated. It is the 126 ms of the uniform `rates`
case, scaled by the drain budgets (25,600 against 20,480 cycles per gate
vector).

We measured the rates build of 537e3c8 on this case with one option changed
at a time. A probe module, bound into `tb_top` for these runs only and not
part of the repository, printed the simulated time, the pulse count and the
host's sequence number every 500 us. It only waits on a delay and was built
into every build compared. Each probe line was stamped with the wall time
and the CPU time of the simulation. The runs used the stimulus of
`tests/cases/top_stagger_rates.txt` and the case's own options:

    tb_top +case=basic +stim=<folder> +limit_ms=24 +record=<folder>/record.txt \
      +expected=<folder>/expected.txt +rates +equal_adc_timing +probe_us=500

The builds of one round were started together and ran side by side at a
machine load of 12 to 23 on 15 cores. The plain build's figures moved by up
to half between rounds, so only figures of one round can be compared. Every
build wrote the same `record.txt` as the plain build up to the point where
it stopped.

### The load

The load is 4,922 register writes, each a link request and its reply, at 421
writes per millisecond (2.38 us each). They run from 1.1 to 12.8 ms of
simulated time, and the first trigger follows at 12.9 ms. The plain build
took 96 to 120 s of wall time for the load, at 91.5 to 115.0 us/s. In four
rounds of five that was 3 to 25 % slower than the first dwell of the same
run. `perf` over 25 s of the load gave the profile of the fill (32 %
`eval_act`, 18 % trigger computation, 7 % NBA), with no process of the host
or PHY model above 1 %. The load is under 1 % of the case's simulated and
wall time, so its link traffic is not worth making faster.

### Results

Simulated time per wall second over 1 to 12 ms (the load) and over
14 to 23 ms (the first dwell filling), or 14 to 38 ms in round D:

| Round | Build | Load, us/s | Fill, us/s |
|---|---|---|---|
| A | rates build as run.sh builds it | 102.3 | 133.0 |
| A | `-CFLAGS -O3` | 119.5 | 129.5 |
| A | `-CFLAGS -flto=2 -LDFLAGS -flto=2` | 112.6 | 133.1 |
| B | rates build | 98.1 | 86.8 |
| B | `-CFLAGS -march=x86-64-v3` | 118.0 | 108.0 |
| B | jemalloc through `LD_PRELOAD` | 100.6 | 96.2 |
| B | profile of `stagger_rates`, 0 to 25 ms | 157.6 | 132.4 |
| C | rates build | 115.0 | 119.0 |
| C | `--threads 2` | 100.3 | 95.3 |
| D | rates build | 100.3 | 129.4 |
| D | `-flto=2` | 111.3 | 121.4 |
| D | profile of `stagger_rates`, 0 to 25 ms | 144.2 | 164.0 |
| D | profile of `stagger_ci` | 133.3 | 163.0 |
| E | rates build | 91.5 | 118.3 |
| E | `-march=x86-64-v3` | 95.5 | 107.8 |
| F, alone | `--threads 4` | 81.9 | 65.4 (14 to 16.5 ms) |

Only the profile paid. The build compiled with `-fprofile-generate`, run
once, and compiled again with `-fprofile-use` made the fill 1.26 times
faster in round D (163.0 against 129.4 us/s) and the load 1.33 times. The
profile of the CI case `stagger_ci` (8 gates, the same 2:3 load, one dwell
with its drain, clutter filter and moments) did as well as one taken from
the first 25 ms of `stagger_rates` itself. It also covers the drain, which
those 25 ms do not reach, so it is the one to use. With
`-fprofile-partial-training`, code that the training run never reached is
optimised as usual rather than for size. `perf` over 12 s of the fill in the
profiled build gave the same split as the plain one (29 % `eval_act`, 22 %
trigger computation, 7 % NBA), so the profile runs the same work faster and
takes none of it away. The profile-guided trial of the first speed-up was
trained on 600 us of the CI build and ended within the load noise.

The first `make release` of release 1.1, on a fresh clone of 37f0fef,
stopped the rates build with `FAIL tb_top build without its profile`: gcc
warned that three objects of the host package had no profile. Those
objects hold string functions that the binary never calls, so the link
leaves them out of the training binary and the training run writes no
profile for them. The runner now reads the warnings with
`tests/top/profile_check.py`, which fails only when a profile that the
training run wrote was not found, when the training run wrote none, or on
a warning line it cannot read; each of the three was seen to fail on that
run's logs with a profile list altered to match.

In the second release run, on 69ee127, the three 1,840-gate cases ran in
the profiled build beside every other step of the release (load 13 to 19
on 15 cores). From their records, `rates` reached 221 ms of simulated
time in its first 65 minutes, about 57 us/s, and the three processes had
used about 80 % of a core each. Once the other steps had ended, with the
three rate cases and two light jobs on the machine, `stagger_rates` made
26.2 ms in 277 s, about 95 us/s. The three simulations, about 60 MB each,
do not fit the 35.8 MB L3 cache together, which is the likely reason that
they stay below the speed of one case alone. At 95 us/s `stagger_rates`
(1,643 ms) needs about 4 h 50 min, so the rate cases set the length of
`make release`.

`-O3`, LTO, `-march=x86-64-v3` and jemalloc stayed within the spread of
their rounds. The single `-march` gain of round B was not seen again in
round E. Verilator 5.046 builds `--threads` together with `--timing`, but it
places only the NBA region in parallel tasks (six `nba_mtask` functions with
two threads). The act region, about half of the time, stays on one thread,
so two threads ran slower for twice the CPU (48.1 us per CPU second) and
four threads, run alone at a machine load of 12 to 15, made 81.9 us/s in the
load for four times the CPU. A profile must come from a build with the same
flags. Built with `-march=x86-64-v3`, the `stagger_ci` profile of the plain
flags stopped the compile with `-Werror=coverage-mismatch`.

### The profiled build

The rates build with the profile has three steps: the rates build with
`-CFLAGS -fprofile-generate -LDFLAGS -fprofile-generate` in a folder of its
own, the `stagger_ci` case run in it with `+rates +equal_adc_timing` (it
passes, and its exit writes the `.gcda` files), then the rates build again
with those files copied into its folder and `-CFLAGS -fprofile-use -CFLAGS
-fprofile-partial-training -CFLAGS -Wmissing-profile -LDFLAGS
-fprofile-use`. gcc looks for each profile beside its object file.
`-fprofile-use=<folder>` does not work here, because it expects the names
mangled with the object's full path. A build that finds no profile prints
`profile count data file not found` for every file and still links, so the
runner must fail on that line, since the cases would otherwise run a quarter
slower unnoticed.

We ran this in a scratch copy of the runner with the case's limit cut to 16
ms (`TOP_OUT=<folder> TOP_BUILD_JOBS=2 TOP_JOBS=1 tests/top/run.sh rates
stagger_rates`). The three steps took 577 s, 292 s of them the training run,
where the plain build takes about 2 minutes. The case then stopped on its
limit as it must, and its record was the same as the plain build's. Built
with the same flags into a folder without the profile, gcc printed the line
for all 10 files and the check failed.

### Expected time

| Build | Fill, us/s | 1.65 s of the case |
|---|---|---|
| rates build, round D | 129.4 | 3 h 33 min |
| profiled, round D | 163.0 | 2 h 49 min |
| rates build on a machine loaded down to 75 us/s | 75 | 6 h 7 min |
| profiled at the same load, 1.26 times faster | 94.5 | 4 h 51 min |

Add about 10 minutes for the profiled build and the chain model at the end.
The model took 5 minutes and 11.9 GB for the 1.2 s record of a uniform case
and has not been run on a full staggered record. At the 113 us/s of the
release 1.0 rate runs, the profile would bring `stagger_rates` to about 3 h
15 min and the two uniform cases to about 2 h 40 min each.

### Not tried or not measured

| Item | Reason |
|---|---|
| Speed of the drain phase | reached only after 506 ms of simulated time. The release 1.0 rate runs averaged 113 us/s over the whole case, fill and drain together |
| Verilator's `--prof-pgo` | its profile only guides the thread schedule of a `--threads` build |
| The case split into pieces run in parallel | Verilator cannot save and restore a model built with `--timing` |
| `-march` levels other than x86-64-v3 | the machines of CI and of a release need not match this one |
