# Corner-turn model

`corner_turn.m` is the corner turn's bank ownership and ZBT pipeline as of
release 1.1, one rule firing per proc_clk cycle. Each firing picks whether a
gate arrives, whether the clutter filter is ready, whether a table load holds
the drain (`tables_loading`) and, at a dwell start, one of two PRT settings.
It then updates the same registers as the RTL: bank states with each bank's
dwell number and setting, `older_full`, writer, write queue, reader,
ping-pong halves and their radial copy, the four command stages and the SRAM
array. There is no fault input, because a clock fault reaches the unit only
as `proc_rst`.

`murphi/run.sh` generates the checker with rumur, compiles it with
`-O2 -mcx16` and runs it with a five-minute limit. The output goes to
`build/corner/murphi/`, and `THREADS` sets the thread count (4 by default).

| Property | Kind |
|---|---|
| write only into a filling bank, read only from a draining one | assertion |
| captured word written in the dwell of its buffer half | assertion |
| radials in dwell order, gates in gate order | assertion |
| every beat carries its own dwell's setting | assertion |
| no drain starts at an edge with `tables_loading` high | assertion |
| of two full banks, `older_full` names and the reader takes the one filled first | invariant, assertion |
| FPGA and SRAM never drive in the same cycle | invariant |
| no command directly after one of the other direction | invariant |
| a whole radial can always still leave, the banks can always drain | liveness |
| both banks full, a dwell dropped with both full, two settings in the banks | cover |

A cover that is never reached fails the run, as an error does.

The model is cut to two pulses by two gates per dwell, a write queue of two
gate pairs, dwell numbers modulo 4 as data and two settings. Only accepted
dwells take a number, so the three that can be in the unit at once never
share one. It leaves out `proc_rst`, the cut-dwell rule, the registers,
`radial_drop`, the pulse-context table, the clutter filter's side of a load
and the radial information other than the dwell number and setting. With
two threads it explores 206,137 states in about 15 s with no error (working
tree on top of 5ffd3eb). What it found and the faults planted to see each
check fail are in the corner turn specification, section Model checking.

Idle fields (empty queue slots, empty buffer halves, invalid pipeline
stages, a free bank's number and setting) are undefined rather than zero,
which keeps the state count down.
