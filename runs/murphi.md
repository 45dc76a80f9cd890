# Murphi runs

`make model` at commit ca22c62 (rumur 2025.02.02 from Debian, generated C
built with `-O2 -mcx16`, four threads), 4 min 41 s of wall time in all.

| Model | Cut | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| corner turn | two banks, 2 pulses x 2 gates per dwell, fault in any cycle | 604,800 | 3,392,288 | 17 s | no error, liveness proved |
| register link | two clients with one access each | 14,026,821 | 83,862,975 | 200 s | no error |
| register link | one client with two accesses | 2,666,815 | 19,529,613 | 46 s | no error |

The full register-link model (two clients with two accesses each) was
stopped after 30 minutes while it was being written, so it runs in the two
cuts above; murphi/register_link.md says what each cut leaves out (client
eviction, sequence and counter wrap, ARP). The corner-turn model leaves out
the cut-dwell rule, the registers and the proc_rst path
(murphi/corner_turn.md).

## Corner turn of release 1.1

The corner-turn model was brought to release 1.1 (no fault abort, both
banks may be full while a table load holds the drain, a setting per bank)
and run alone with the runner's rumur and compiler options on two threads,
on the working tree on top of 5ffd3eb:

| Model | Cut | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| corner turn, release 1.1 | two banks, 2 pulses x 2 gates per dwell, `tables_loading` in any cycle | 206,137 | 1,266,252 | 13 to 18 s | no error, liveness proved, every cover reached |

The model now leaves out proc_rst (and so the clock fault), the cut-dwell
rule, the registers, `radial_drop` and the clutter filter's side of a table
load (murphi/corner_turn.md). The release 1.0 row above is kept as the
record of that run. `make model` has not been run with this model yet.

The counterexamples found while the models were written are rows M1 to M4
of the review table, each with the testbench case that now covers it.

## Corner turn of release 1.2

The corner-turn model gained `proc_rst` with the clock fault and the
cut-dwell rule (murphi/corner_turn.md, corner turn specification, section
Model checking). It ran alone with the runner's rumur and compiler options
on two threads, on the working tree on top of 453c42b, with `MODEL_OUT`
naming a folder outside the checkout:

    THREADS=2 murphi/run.sh corner_turn

Dwell numbers and settings are scalarsets, a new dwell takes a number that
appears nowhere in the unit, one liveness property covers progress, and a
cut is taken only while the writer fills a dwell. These choices, and the
covers that replaced two never hit (a cut bank with words still queued, and
a new write beside a command abandoned at the reset, now a planted cover of
`corner_faults`), came from versions of the model that were not kept, so
their figures are left out here.

With both constants at 1 the committed model runs as one search. That
model ran once in 139 s, no error and every cover hit:

    trying to prove remaining liveness constraints...
         460764 constraints remaining
    Status:
        No error found.
    State Space Explored:
        924896 states, 6586342 rules fired in 139s.

The same file ran again after a comment change and was stopped by the
runner's limit, with the search over in 83 s and the liveness proof still
running:

         1815 further liveness constraints proved in 1s, with 317313 remaining
    Command exited with non-zero status 124
    wall 315.20 s

The proof walks the stored states again and again until nothing new is
learnt. We take the number of passes to depend on where the threads' timing
put each state in the table, since the same model's proof took about 58 s
in the first run and over 220 s in the second. The runner now makes two
runs of the model. The first lets a dwell be cut at any gate and checks
every property but the progress one (`PROGRESS` 0), and the second cuts
dwells at pulse boundaries only and checks the progress property too
(`ANY_GATE` 0).

| Run | Cut | States | Rules fired | Time | Result |
|---|---|---|---|---|---|
| corner turn, release 1.1 | two banks, 2 pulses x 2 gates per dwell, `tables_loading` in any cycle | 206,137 | 1,266,252 | 13 to 18 s | no error, liveness proved, every cover hit |
| corner turn, release 1.2, whole model | the same, with `proc_rst` in any cycle (at least two edges, proc_clk stopped after the second) and a cut at any gate of a dwell being written | 924,896 | 6,586,342 | 139 s once, past 300 s the next time | no error in the first run, the second stopped in its liveness proof |
| corner turn, release 1.2, first run | cuts at any gate, progress property left out | 462,448 | 3,396,428 | 43 and 45 s | no error, every cover hit |
| corner turn, release 1.2, second run | cuts at pulse boundaries, progress property checked | 183,920 | 1,307,600 | 33 and 40 s | no error, liveness proved, every cover hit |

Both pairs of runs took 102 and 111 s of wall time with generating and
compiling. The second run's liveness proof took 17 and 26 s.

The planted faults ran with the same options, each on the first run's
model, and the one that only the progress property finds on the second's:

    THREADS=2 murphi/run.sh corner_faults

It printed `23 caught, 0 missed` after 443 s. Every copy failed with the
error that `murphi/corner_faults.py` names for it, and the corner turn
specification lists them.

`make model` as a whole has not run with this model. The register-link
model is unchanged, and we ran only the corner turn on two threads. The
register link's larger cut took 223 s on four threads in the release run of
1ea4298.

## Both models on the release 1.2 RTL tree

`make model` on main at 937f368, with rumur 2025.02.02 installed by the
target itself from Debian and the runner's four threads, took 4 min 7 s
with compiling and found no error in any of its four runs:

| Run | States | Rules fired | Time |
|---|---|---|---|
| corner turn, cuts at any gate | 462,448 | 3,396,428 | 14 s |
| corner turn, cuts at pulse boundaries with progress | 183,920 | 1,307,600 | 15 s |
| register link, two clients | 14,026,821 | 83,862,975 | 160 s |
| register link, one client with two accesses | 2,666,815 | 19,529,613 | 36 s |

The models have not changed since the corner turn's runs above, and this
is the first run of the whole target on them.
