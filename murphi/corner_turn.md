# Corner-turn model

`corner_turn.m` is the corner turn's bank ownership and ZBT pipeline as of
release 1.2, with `proc_rst` and cut dwells, one rule firing per proc_clk
cycle. Each edge picks whether a gate arrives, whether the clutter filter is
ready and whether a table load holds the drain (`tables_loading`). A dwell
start also picks one of two PRT settings and a dwell number that appears
nowhere in the unit, and any gate of an unfinished accepted dwell may
instead start the next dwell, which cuts the first one short. The state is
that of the RTL: each bank's filling flag (the writer's) and stage (the
reader's) with its dwell number, setting and invalid flag, `older_full`, the
writer, a write queue of two gate pairs, the reader, the ping-pong halves
and their radial copy, the four command stages and the SRAM array.

`proc_rst` can rise in any cycle. What the RTL resets asynchronously clears
at once, and the pin registers, which reset synchronously, go idle at the
next edge. If the reset meets that edge inside the setup window, the pins
take the command that the arbiter offered instead, and the FPGA no longer
drives its data or captures it. The reset is held for at least two edges
and can end after any later one. After the second edge proc_clk can stop
while the SRAM goes on sampling the pins, as at a clock fault. There is no
`fault` input, because a clock fault reaches the unit only as `proc_rst`.
The environment can stop raising resets at any point, and from then on the
unit must be able to empty.

`murphi/run.sh corner_turn` runs the model twice, with one of two constants
set to 0. The first run may cut a dwell at any gate while it is being
written and checks every property but the progress one (`PROGRESS` 0). The
second cuts dwells at pulse boundaries only and checks the progress
property as well (`ANY_GATE` 0). For each the runner generates the checker
with rumur, compiles it with `-O2 -mcx16` and runs it with a five-minute
limit. The output goes to `build/corner/murphi/` (`MODEL_OUT` names another
folder in place of `build`), and `THREADS` sets the thread count (4 by
default). `murphi/run.sh corner_faults` runs the planted faults of
`murphi/corner_faults.py` and fails unless every copy gives its own error.

| Property | Kind |
|---|---|
| write only into a filling bank, read only from a draining one | assertion |
| captured word written in the dwell of its buffer half, up to the cut for a cut dwell | assertion |
| a read returns only into a half being loaded | assertion |
| radials in dwell order, gates in gate order | assertion |
| every beat carries its own dwell's setting, and is invalid exactly when its dwell was cut | assertion |
| no drain starts at an edge with `tables_loading` high | assertion |
| of two full banks, `older_full` names and the reader takes the one filled first | invariant, assertion |
| FPGA and SRAM never drive in the same cycle | invariant |
| no command directly after one of the other direction | invariant |
| no command on the pins while proc_clk is stopped | assertion |
| a dwell number is always free for the next dwell | invariant |
| once no more resets come, the unit can always empty (second run only) | liveness |
| two full banks, a dwell dropped with both full, two settings, a cut dwell sent, an undriven write under `proc_rst`, a late pin command, a gate in the first cycle after `proc_rst` | cover |

A cover that is never reached fails the run, as an error does.

The model is cut to two pulses by two gates per dwell, a write queue of two
gate pairs, gates at least three cycles apart and two settings. Dwell
numbers and settings are scalarsets, so rumur's symmetry reduction merges
states that differ only in how they are named. It leaves out the registers,
`radial_drop`, the pulse-context table, the clutter filter's side of a load,
a cut while the writer is idle, a gate lost to a full write queue and the
radial information other than the dwell number, setting and invalid flag.
With two threads the first run explores 462,448 states and fires
3,396,428 rules in 43 to 45 s, the second 183,920 states and 1,307,600
rules in 33 to 40 s, both with no error, 102 to 111 s in all with
generating and compiling (`THREADS=2 murphi/run.sh corner_turn`, twice,
working tree on top of 453c42b). The whole model, with both constants at
1, explored 924,896 states in 139 s once and ran past the five-minute limit
in its liveness proof the next time, whose length varies widely from run to
run (runs/murphi.md). What the model found and the faults planted to see
each check fail are in the corner turn specification, section Model
checking.

Idle fields (empty queue slots, empty buffer halves, invalid pipeline
stages, a free bank's number, setting and memory) are undefined rather than
zero, which keeps the state count down. The registers that the RTL does not
reset are undefined after `proc_rst` too, so a use before they are written
again is an error.
