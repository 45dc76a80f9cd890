# PLL_PROC phase and the top-level CI case

PLL_PROC now feeds back from CLKOS2, which puts proc_clk 150 degrees
(4.340 ns) after adc_h_clk (clock plan, section "Choosing the phase"). At
the same time the EHXPLLL model takes its reference `SIM_REFERENCE_DELAY`
(1.977 ns) after CLKI, because without it release 1.0's proc_clk edge fell
in the same time step as the H pointer change. Both changes move the ADC
crossings in simulation, so we had to show that in uniform PRT the rest of
the RTL still gives release 1.0's frames, and find out what the phase
itself changes.

## Runs

Every run is the CI case of the top-level testbench (scenario
`tests/cases/top_ci.txt`, `+equal_adc_timing`), made by the compatibility
tool `tests/compat/run.sh` (record "Release 1.0 frames on main"). The tool
exports release 1.0's tree from 7c66995 and main's tree, runs the case in
each with that tree's own testbench and `tests/top/run.sh`, and compares
every frame on the wire, the offsets of the record and the register reads
per epoch. Only the clock model differs between the modes:

| Run | Tree | `clock_gen` | EHXPLLL model |
|---|---|---|---|
| A | release 1.0 | release 1.0, CLKOP feedback | release 1.0 |
| E | main | release 1.0, CLKOP feedback | release 1.0 |
| B | release 1.0 | release 1.0, CLKOP feedback | main's, with reference delay |
| D | main | release 1.0, CLKOP feedback | main's, with reference delay |
| C | main | main's, CLKOS2 feedback, 20 eighths | main's, with reference delay |

The three comparisons were made on main at 14bb6d2 with

    tests/compat/run.sh --out <folder> --main 14bb6d2 ci full                            (A and E)
    tests/compat/run.sh --out <folder> --main 14bb6d2 --pll-model main ci                (B and D)
    tests/compat/run.sh --out <folder> --main 14bb6d2 --pll-model main --plant pll ci    (B and C)

`--pll-model main` gives release 1.0's tree main's EHXPLLL model and main's
copy release 1.0's `clock_gen` only, and the `pll` plant leaves main its
own `clock_gen`. The first command ran the CI case in the full build beside
the thirteen other cases, the other two in the CI build, with `TOP_JOBS=2
TOP_BUILD_JOBS=2` at nice 5.

| Run | Result | Crossing latency, epoch 1 and 2 | Own comparison |
|---|---|---|---|
| A | PASS | 10 samples at 1,038,045,189 and 5,957,412,997 ps | 2 of 2 moments, 318 of 319 time-series frames |
| E | PASS | 10 samples at 1,038,045,189 and 5,957,412,997 ps | 2 of 2 moments, 0 of 0 invalid-radial messages, 318 of 319 time-series frames |
| B | PASS | 9 samples at 1,038,036,749 and 5,957,404,557 ps | 2 of 2 moments, 318 of 319 time-series frames |
| D | PASS | 9 samples at 1,038,036,749 and 5,957,404,557 ps | as E |
| C | PASS | 9 samples at 1,038,041,089 and 5,957,398,481 ps | as E |

The frame that each run leaves out is the one that the case cuts on the
wire at the restart. The tool printed

    PASS ci: epoch 1: 1 of 1 moments, 0 of 0 invalid-radial, 190 of 190 time series; epoch 2: 1 of 1 moments, 0 of 0 invalid-radial, 128 of 128 time series; 3 of 3 alarm, 1 of 1 ARP frames; 1 and 1 cut on the wire; 43 of 43 accesses equal, 0 listed; 70 of 70 link replies equal, 0 listed; 6 of 6 offsets equal

for E against A and, word for word, for D against B. For C against B it
failed (first lines of its report):

      ci: moments frame of epoch 2, radial 0, frame 0 differs at byte 67
      ci: time-series frame of epoch 2, radial 0, pulse 0, frame 0 differs at byte 59
      ...
      ci: record epoch 2: trigger lines differ from line 1 (384 and 384 lines)
      ci: record epoch 2: offset lines differ from line 1 (3 and 3 lines)
    FAIL ci: epoch 1: 1 of 1 moments, 0 of 0 invalid-radial, 190 of 190 time series; epoch 2: 0 of 1 moments, 0 of 0 invalid-radial, 0 of 128 time series; ...; 3 of 6 offsets equal

| Comparison | Epoch 1 | Epoch 2 |
|---|---|---|
| E against A | offsets equal, 1 of 1 moments and 190 of 190 time-series frames equal | offsets equal, 1 of 1 moments and 128 of 128 time-series frames equal |
| D against B | offsets equal, 1 of 1 moments and 190 of 190 time-series frames equal | offsets equal, 1 of 1 moments and 128 of 128 time-series frames equal |
| C against B | offsets equal, 1 of 1 moments and 190 of 190 time-series frames equal | offsets one sample lower (571,850 against 571,851 on H), 0 of 1 moments and 0 of 128 time-series frames equal |

So with release 1.0's clocking, either PLL model, main's RTL gives release
1.0's frames bit for bit in both epochs, and the one-sample shift of epoch 2
comes from the PLL setting alone. The frame cut at the restart differs
between the releases. In the compatibility run on 617b247, which has the
clocking of runs A and E (record "Release 1.0 frames on main", section
"Run on 617b247"), it is 51 bytes long on main and 55 bytes on release 1.0,
and the probe logs its end 24 ns earlier on main. We have not traced which
change of release 1.1 moves the cut. The host drops that frame in both
releases, and the tool counts such frames without comparing them.

Release 1.1 made the same comparisons on the RTL of 537e3c8 and 87ad107
with a script that was never committed. Those figures, and a comparison of
run B against run A that the tool cannot make, because it always sets
main's tree against release 1.0's, are left out.

## Latency

Run A shows 10 samples because the release 1.0 model lines CLKOP up with
CLKI exactly. The proc_clk edge and the H pointer change then fall in one
time step, and the synchronizer takes the old pointer. With the reference
delay the edge comes about 2 ns after the change (runs B and D) or about
6.3 ns after it (run C), and all three give 9 samples. The capture
specification's latency rule gives the same answer for both phases, so the
new phase leaves the latency alone. Runs A and E, whose crossings race in
the same time step, resolve the race the same way on both RTLs, so the
comparison holds in that clocking too. It does not make the race a property
of the device.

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
give main release 1.0's `clock_gen`, as the tool does, or stop at the first
restart.

## Not checked

These runs compare the CI case only. The other cases of release 1.0's list
ran with release 1.0's clock model (record "Release 1.0 frames on main"),
and none ran with main's own PLL setting against release 1.0. The
reference delay is an assumed figure, so the simulated latency holds for
that figure and not for a measured board.
