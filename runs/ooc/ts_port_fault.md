# Time-series write port and corner-turn fault level, out of context

The nineteenth full place and route (runs/pnr/19_trigger_lookahead.md)
missed proc_clk on two seeds, on paths that were near-critical before:

    seed 1: 12  -0.939  framer -> cdc_frame_fifo   (time-series length compare, ts_fifo_data and ts_fifo_commit into the queue's commit pointer enable)
    seed 3: 16  -0.091  cdc_sync -> corner_turn    (the corner turn's synchronized fault into the capture_valid logic, two long routes)

In the framer, the frame-end compare (`ts_position == ts_frame_gates - 1`)
fed `ts_last_word`, `ts_fifo_data[32]` and `ts_fifo_commit` without a flop,
so the carry chain, four LUTs and the route to the MAC's queue were one
path. In the corner turn, the output flop of `fault_sync` drove the 52 LUTs
of the abort logic directly, while its placement was also pulled toward the
synchronizer's first flop.

## Change

In 636e730 the framer registers the time-series port once: write, data,
commit and discard reach the queue one cycle after the framer decides them.
Ready and free are still used as the queue gives them. The room check
cannot see a stale count, because a word shows in the free count two cycles
after it is decided and at least five cycles without a write (TS_BOOK,
TS_IDLE, TS_PLAN, TS_CHECK, TS_SIZE) separate a frame's last word from the
next room check. The framer testbench now keeps the queue's room word by
word and flags a word written with no free word left (the no-overflow rule).

In 7b87bb2 the corner turn registers the synchronized fault level once
before it fans out. The abort rises in cycle f + 3 for a fault driven in
cycle f, one cycle later than before. The clock-fault bounds are unaffected
(doc/spec/corner.rst, Resets and faults).

## Runs

Each unit ran alone through `flow/ooc.sh` with the read arguments of
`flow/ooc_all.sh` (static placer, 128 MHz), seeds 1 to 3, one nextpnr at a
time on a machine shared with a release run. "Before" is e3984c7, "after"
is 636e730. The framer-to-queue path is only timed in `queues`, the
framer with both proc_clk queues as eth_top connects them
(`tests/framer/framer_queues.sv`). Paths come from `scripts/timing_paths.py
--clock proc_clk` on each routed run.

    flow/ooc.sh queues framer_queues 128 <read args> tests/framer/framer_queues.sv
    flow/ooc.sh corner corner_turn 128 <read args> -G IO_CELLS=0
    flow/ooc.sh framer framer 128 <read args>

| Run | Seed | proc_clk before (MHz) | proc_clk after (MHz) | LUTs before, after | FFs before, after |
|---|---|---|---|---|---|
| queues | 1 | 124.67, missed | 130.41 | 2,524, 2,518 | 1,597, 1,633 |
| queues | 2 | 130.99 | 133.94 | | |
| queues | 3 | 123.81, missed | 132.75 | | |
| corner | 1 | 154.34 | 153.05 | 1,145, 1,141 | 851, 852 |
| corner | 2 | 162.42 | 164.53 | | |
| corner | 3 | 160.46 | 165.48 | | |
| framer | 1 | 148.57 | 146.71 | 1,998, 1,994 | 1,211, 1,247 |
| framer | 2 | 157.83 | 146.61 | | |
| framer | 3 | 152.86 | 145.58 | | |

The targeted paths, worst slack at 128 MHz (7.812 ns) and LUT levels:

| Path | Seed | Before | After |
|---|---|---|---|
| framer to the time-series queue | 1 | 1.173 ns, 12 levels | 3.731 ns, 4 levels |
| | 2 | 1.095 ns, 11 levels | 3.532 ns, 4 levels |
| | 3 | 0.994 ns, 11 levels | 3.663 ns, 4 levels |
| endpoints whose worst path starts at the fault flop | 1 | 6.008 ns, 1 level | 5.665 ns, 1 level |
| | 2 | 2.511 ns, 6 levels (`capture_valid`) | 5.368 ns, 2 levels |
| | 3 | 5.210 ns, 2 levels | 5.133 ns, 2 levels |

Before, on seed 1, the framer path was the one of the full run, with the
long route at its end:

    31. slack 1.173, 12 levels, frames.ts_frame_gates[0] [framer:562] -> g_queue[1].queue.publish_ptr~ [cdc_frame_fifo:96] (CE)
          1.799  0.328  CCU2  FCI->F (67,71) frames.ts_first~ [framer:496]
          4.911  0.180  LUT   D->F (61,68) fifo_commit[1]
          5.953  1.042  route (61,68)->(57,76) 12 tiles  long
          6.639  0.000  setup CE

After, the worst framer path into the queue starts at the port register
(its flop took a name from another net):

    473. slack 3.731, 4 levels, frames.ts_discard~ [cdc_frame_fifo:96] -> g_queue[1].queue.publish_gray[4] [cdc_frame_fifo:96] (CE)
          0.395  0.395  FF    clock->Q (48,40) frames.ts_discard~ [cdc_frame_fifo:96]
          1.417  1.022  route (48,40)->(47,38) 3 tiles  long
          4.081  0.799  route (47,39)->(45,40) 3 tiles

The worst path of `queues` is the moments side in every run, the framer's
`gate_buffer` read into the moments queue's data (-0.209, 0.178 and
-0.265 ns before, 0.144, 0.346 and 0.279 ns after). That logic did not
change, so its gain is placement. The framer alone lost 2 to 11 MHz. Its
worst path after is the time-series range check in TS_CHECK (`ts_gate` to
`ts_frame_gates`, 16 to 17 levels, 0.943 to 0.996 ns of slack), which did
not change either and was the worst on seed 3 before. The port register
added 36 flip-flops. The queue-to-framer direction (`wr_ptr` through ready
into the framer) stays at 2.403 to 2.870 ns of slack after, 2.338 to 2.949
ns before.

In the corner turn, the abort net (52 LUT inputs) now starts from its own
flop, and no endpoint's worst path starts at it through more than two cells
(19 to 22 such endpoints per seed). The logic between abort and `capture_valid` did not change,
and the timing script lists only the worst path per endpoint, so its depth
after is not given here.

## Checks

| Check | Result |
|---|---|
| `make lint` | exit 0 |
| `python3 tests/framer/run_tests.py` | 11 passed, 0 failed (with `ts_room_exact`) |
| `bash tests/framer/accounting.sh` | 11 passed, 0 failed |
| `bash tests/framer/accounting.sh tb_framer_queue` | 974 passed, 0 failed |
| `bash tests/framer/accounting.sh tb_framer_queue +head_waits` | 81 passed, 0 failed |
| `bash tests/corner/run.sh` | 18 passed, 0 failed (with `fault_stream`) |

The new checks were seen to fail. A framer whose room check allowed one
word more failed `ts_room_exact` on room and on overflow, at the 366th
word (10 passed, 1 failed). With the earlier bound on beats after a fault
(f + 2), `fault_stream` failed on this RTL, and with the new bound (f + 3)
it failed on a copy with a second abort register. The framer testbench with
the overflow check passed on the framer of e3984c7 as well (11 passed).

## Not checked

No full place and route was run, so whether seeds 1 and 3 now meet
proc_clk is not known. Out of context the queue sits beside the framer,
so the die-crossing route of the full design is not reproduced. The
eth unit test was not run, as the MAC did not change. The top-level
testbench, coverage, gate-level and rate runs were not run on this RTL.
