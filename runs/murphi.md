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
