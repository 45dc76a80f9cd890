# PLL_PROC phase and the top-level CI case

PLL_PROC now feeds back from CLKOS2, which puts proc_clk 150 degrees
(4.340 ns) after adc_h_clk (clock plan, section "Choosing the phase"). At
the same time the EHXPLLL model takes its reference `SIM_REFERENCE_DELAY`
(1.977 ns) after CLKI, because without it release 1.0's proc_clk edge fell
in the same time step as the H pointer change. Both changes move the ADC
crossings in simulation, so we had to show that in uniform PRT the rest of
the release 1.1 RTL still gives release 1.0's frames, and find out what the
phase itself changes.

## Runs

Every run is the CI case of the top-level testbench (scenario
`tests/cases/top_ci.txt`, `+equal_adc_timing`), started with

    TOP_OUT=<folder> TOP_BUILD_JOBS=2 TOP_JOBS=1 bash tests/top/run.sh ci ci

in a checkout of its own, so that the four builds differ only as listed.
"Release 1.0" is an export of 7c66995 with its own testbench and flow.
"Release 1.1" is the working tree on top of 537e3c8 with this change, in
which only `clock_gen` differs between runs C and D. `clock_gen` of 7c66995
and of 537e3c8 are the same file.

| Run | RTL and testbench | `clock_gen` | EHXPLLL model | Result | Crossing latency |
|---|---|---|---|---|---|
| A | release 1.0 | release 1.0, CLKOP feedback | release 1.0 | PASS | 10 samples |
| B | release 1.0 | release 1.0, CLKOP feedback | with reference delay | PASS | 9 samples |
| C | release 1.1 | CLKOS2 feedback, 20 eighths | with reference delay | PASS | 9 samples |
| D | release 1.1 | release 1.0, CLKOP feedback | with reference delay | PASS | 9 samples |

Each run's own comparison against the chain model printed

    compare: 2 of 2 moments frames, 0 of 0 invalid-radial messages and 318 of 319 time-series frames match the chain model

(release 1.0's testbench prints the same line without the invalid-radial
count). The frame it leaves out is the one that the case cuts on the wire.
The chain model runs from the record of its own simulation, so two runs
give the same frames exactly when their expected frames and the offsets in
their records agree. We compared those per epoch with a short script that
is not part of the repository. It was seen to fail on a copy of run B's
files with one character of one time-series frame changed (1 difference)
and on a copy with one offset of epoch 2 raised by one.

| Comparison | Epoch 1 | Epoch 2 |
|---|---|---|
| D against B | offsets equal, 1 of 1 moments and 191 of 191 time-series frames equal | offsets equal, 1 of 1 moments and 128 of 128 time-series frames equal |
| C against B | offsets equal, 1 of 1 moments and 191 of 191 time-series frames equal | offset one sample lower, 0 of 1 moments and 0 of 128 time-series frames equal |
| B against A | offset one sample higher, no frame equal | offset one sample higher, no frame equal |

Runs B and D also report every crossing latency at the same simulation
time (1,038,036,749 ps in epoch 1 and 5,957,404,557 ps in epoch 2). With
release 1.0's clocking, the release 1.1 RTL therefore gives release 1.0's
frames bit for bit in both epochs, and the remaining difference of run C
comes from the PLL setting alone.

## Repeated on the release 1.1 RTL

The runs above used the RTL of 537e3c8, and later commits changed the
framer header, the corner-turn reader, the SRAM controller and the moment
estimator, so runs B, C and D were made again on the RTL of 87ad107, the
RTL of release 1.1. B is an export of 7c66995 with the EHXPLLL model of
1ea4298, D an export of 1ea4298 with release 1.0's `clock_gen`, and C an
export of 39e0ad1 (whose RTL and testbench are those of 1ea4298)
unchanged. `diff -rq` against clean exports showed only those files
changed. Each ran alone on two cores with the command above.

| Run | Result | Crossing latency, epoch 1 and 2 | Own comparison |
|---|---|---|---|
| B | PASS, 11 passed, 0 failed | 9 samples at 1,038,036,749 and 5,957,404,557 ps | 2 of 2 moments, 318 of 319 time-series frames |
| D | PASS, 11 passed, 0 failed | 9 samples at 1,038,036,749 and 5,957,404,557 ps | 2 of 2 moments, 0 of 0 invalid-radial messages, 318 of 319 time-series frames |
| C | PASS, 11 passed, 0 failed | 9 samples at 1,038,041,089 and 5,957,398,481 ps | as D |

| Comparison | Epoch 1 | Epoch 2 |
|---|---|---|
| D against B | offsets equal, 1 of 1 moments and 191 of 191 time-series frames equal | offsets equal, 1 of 1 moments and 128 of 128 time-series frames equal |
| C against B | offsets equal, 1 of 1 moments and 191 of 191 time-series frames equal | offset one sample lower, 0 of 1 moments and 0 of 128 time-series frames equal |

D's expected frames are byte for byte B's, and so are its offset, pulse
and trigger lines. The comparison script is again not part of the
repository. It printed no difference for B against itself, and failed on a
copy of B's files with one hex digit of one time-series frame changed (190
of 191 in epoch 1), on a copy with one offset of epoch 2 raised by one, and
on a missing folder, an unparsed expected line and a log without its
compare line. So with release 1.0's clocking the release 1.1 RTL still gives
release 1.0's frames bit for bit in both epochs, with the same one-sample
shift of epoch 2 from the PLL setting alone. Run A was not repeated.

## Latency

Run A shows 10 samples because the release 1.0 model lined CLKOP up with
CLKI exactly. The proc_clk edge and the H pointer change then fell in one
time step, and the synchronizer took the old pointer. With the reference
delay the edge comes about 2 ns after the change (runs B and D) or about
6.3 ns after it (run C), and all three give 9 samples. The capture
specification's latency rule gives the same answer for both phases, so the
new phase leaves the latency alone. The one-sample offset between A and B
is that same period, seen from the testbench's launch counter.

## Epoch 2

The second epoch begins after the restart that follows the 97-cycle gap on
adc_v_clk. The supervisor ends that restart on ctrl_clk edges, and
`proc_rst` is released on the next proc_clk edge. In run C the latency
lines of epoch 1 come 4.340 ns later than in run B, which is the same
proc_clk edge at the new phase. Those of epoch 2 come 6.076 ns earlier,
which is 10.416 - 4.340 ns, so the release fell one proc_clk edge earlier
against the ADC samples. The ctrl_clk edge that ended the restart lay
between the two proc_clk phases, where the later phase catches it in the
same ADC period and the earlier phase only in the next one.

Epoch 2 therefore starts one sample earlier in run C. The testbench places
its echoes by launch count and not by trigger, so the same echoes land one
sample later in the gates of that epoch, and every frame of it differs from
release 1.0's while still matching the chain model. On the board the
restart is asynchronous to the ADC samples in both releases, so this is not
a change of behaviour. A comparison with release 1.0 frame by frame must
use release 1.0's `clock_gen` (run D) or stop at the first restart.

## Not checked

Only the CI case was compared, on both RTLs, and the full list was not run with either
clocking. The invocation that produced run C also started the `stagger_ci`
case, which was stopped before it finished and has no result here. The
reference delay is an assumed figure, so the simulated latency holds for
that figure and not for a measured board.
