# Pipelined HB5 line enables and frame FIFO ready

The sixteenth full place and route (`runs/pnr/16_final_rtl.md`) left two
near-critical proc_clk paths. On seed 2 the HB5 stage missed by 0.767 ns.
Its `aligned` compare of `in_valid` and `in_phase` went through the
`running` LUT into the clock enables of the 720 `even_line` flops, with
4.9 ns of routing on that one enable net. On seed 1 the framer's
time-series write strobe reached `wr_ready` of the time-series queue
through 13 levels (0.354 ns of slack), because the strobe fed the
`wr_ptr + 1` carry, the `wr_ptr_next` mux and then the `wr_ptr_next -
rd_ptr_seen` carry. Both fixes keep every output sequence and the latency
of both units unchanged.

## HB5

`ddc_halfband` has a new parameter `LOOKAHEAD`. With it set, the stage
takes `in_next_valid` and `in_next_phase` from the stage in front (its
`sum_valid` and `phase_sum`, which `out_valid` and `out_phase` copy one
cycle later) and registers `aligned` a cycle early. The even and odd line
enables are registered from the same early signals and from the next
value of `running`, one flop per tap (20 even and 10 odd per instance).
Each copy sits in its own `(* keep *)` process, because a keep on the
signal alone did not stop Yosys from merging all 20 copies back into one
flop. In the synthesized netlist of `ddc_narrow` the 720 `even_line` flops
now take their clock enable from 20 distinct flops, 36 each, and the 360
`odd_line` flops from 10. The shift or rotate select is the registered
`aligned`. Only HB5 in `ddc_narrow` (H and V) uses the lookahead. HB1 to
HB4 keep the direct compare and tie the new inputs low.

The lookahead relies on `next_valid` and `next_phase` leading the input by
exactly one cycle. A simulation check in the stage stops the run with an
error whenever the registered `aligned` differs from the direct compare.
With `in_next_valid` wired to `hb4_valid` instead (one cycle late), the
downconverter testbench stopped in its first case with that error.

Out of context, `flow/ooc.sh ddc ddc 128`, seed 1, endpoints listed by
`scripts/timing_paths.py`:

| Run | Fmax (MHz) | LUTs | FFs | Worst HB5 `even_line` enable: arrival, levels | Worst HB5 `odd_line` enable |
|---|---|---|---|---|---|
| before (commit a9150b0) | 156.0 | 10,006 | 14,982 | 4.548 ns, 3 | 4.116 ns, 3 |
| after | 178.1 | 10,006 | 15,042 | 1.644 ns, 0 | 1.883 ns, 0 |

    before  392  3.264  4.548  3  1.487  h_narrow.hb4_phase[4] -> h_narrow.hb5.even_line[548] (CE)
    after 15079  6.168  1.644  0  1.249  v_narrow.hb5.even_enable[19] -> v_narrow.hb5.even_line[2] (CE)

The worst path of the unit moved from an HB3 coefficient into a multiplier
(before) to the HB5 step counter through the coefficient index subtractor
into a multiplier (after):

    Info:   clk-to-q  0.40  0.40 Source v_narrow.hb5.running_LUT4_D_Z_TRELLIS_FF_CE_1_Q_TRELLIS_FF_Q_1.Q
    Info:      logic  0.18  4.27 Source v_narrow.hb5.g_lane[0].multiply_i.b_LUT4_Z_13.F
    Info:    routing  1.30  5.57 Net v_narrow.hb5.coef[14] (100,54) -> (101,58)
    Info: Max frequency for clock 'proc_clk': 178.06 MHz (PASS at 128.00 MHz)

The Fmax gain is mostly placement, since the worst path is not the one we
changed.

## Frame FIFO write side

The free count and ready of `cdc_frame_fifo` now come from three
candidates worked out from flops alone (hold, step and fall back to the
commit point), and the write and discard strobes only select among them.
Each candidate takes at most one carry chain. `wr_ptr_full` is
`rd_ptr_seen` plus DEPTH, which only flips the top bit, so the free count
is `wr_ptr_full - ptr`, the stepped count is `wr_ptr_full + ~wr_ptr`, and
ready is a compare with `wr_ptr_full`. The commit pointer now also selects
`wr_ptr + 1` instead of adding the strobe as a carry in.

`wr_free` and `wr_ready` are the same as before in every cycle. A Yosys
`equiv_make`, `equiv_simple -seq 5` and `equiv_induct -seq 5` run against
the cell of commit a9150b0 (WIDTH 3, DEPTH_LOG2 2, 4 and 11, memory mapped
to flops, asynchronous resets made synchronous on both sides) proved 94,
164 and 6,379 `$equiv` cells with none unproven. The same run with the
stepped ready computed from the held pointer left `wr_ready` unproven.
This run was not part of the checks in `tests/` then. The `equiv` check
(`tests/equiv/run.sh`) now repeats it at the same three depths in CI, and
proves HB5 with the look-ahead equal to HB5 without it, behind a register
that makes next_valid and next_phase lead by one cycle (3,033 `$equiv`
cells). Each proof is also run on a planted fault, which it must fail.

Yosys does not share the arithmetic back through the mux. In the netlist of
the cell alone (`synth_ecp5 -nowidelut`, WIDTH 33, DEPTH_LOG2 11), the
logic between the `wr_valid`, `wr_discard` and `wr_commit` ports and the
first flop held 18 CCU2C and 18 LUT4 cells before and 59 LUT4 and no CCU2C
after.

Our first version took the stepped count as `(wr_ptr + 1) - rd_ptr_seen`,
two carry chains in a row. Out of context that made a flop-to-flop path
from `wr_ptr` to the free count with 14 levels and -1.101 ns at 128 MHz,
so we changed it to the single-chain forms above.

The out-of-context runs use `tests/framer/framer_queues.sv`, the framer
with its two proc_clk queues as `eth_top` connects them, so the strobe
starts at the framer's flops as in the full design:

    flow/ooc.sh queues framer_queues 128 -v <Yosys ecp5 cells_bb.v> \
        -v flow/ecp5_io_cells.sv -f rtl/files.f tests/framer/framer_queues.sv

| Run | proc_clk Fmax (MHz) | LUTs | FFs | Framer to FIFO worst slack at 128 MHz | Into `wr_free`/`wr_ready` |
|---|---|---|---|---|---|
| before (commit a9150b0) | 125.3 | 2,336 | 1,597 | -0.166 ns, 16 levels | -0.166 ns from the framer |
| after | 124.7 | 2,524 | 1,597 | 1.173 ns, 12 levels | 2.949 ns from `wr_ptr` |

Before, the worst path of the run was the one we were after:

    Info:      logic  0.18  2.04 Source g_queue[1].queue.mem.0.2_WEA_LUT4_Z.F
    Info:      logic  0.35  3.49 Source g_queue[1].queue.mem.0.2_WEA_CCU2C_A0$CCU2_COMB0.FCO
    Info:      logic  0.18  4.55 Source g_queue[1].queue.wr_ptr_next_LUT4_Z_9.F
    Info:      setup  0.00  7.98 Source frames.ts_first_LUT4_D_2_Z_LUT4_Z_1_D_LUT4_Z_B_CCU2C_COUT_B0_TRELLIS_FF_Q.DI
    Info: 3.12 ns logic, 4.86 ns routing

After, the framer's worst path into the time-series queue ends at the
commit pointer's enable. All of its carry steps are in the framer, and
the queue adds one LUT. The worst path of the run is now the framer's
`gate_buffer` read (4.26 ns block RAM clock-to-out) into the moments queue
data, which was already at 0.433 ns before and does not go through the
changed logic:

    Info:      logic  0.18  7.16 Source g_queue[0].queue.wr_data_LUT4_Z_16.F
    Info:      setup  0.18  8.02 Source g_queue[0].queue.mem.0.2.DIA2
    ERROR: Max frequency for clock   'proc_clk': 124.67 MHz (FAIL at 128.00 MHz)

The three candidates cost 94 LUTs per 2,048-word queue. The design has
five of these FIFOs (two of 2,048 words and three of 512), so we expect
about 400 more LUTs in the full design.

## Unit checks

| Check | Result |
|---|---|
| `make lint` | exit 0 |
| `python3 tests/ddc/run_tests.py` | 61 passed, 0 failed |
| `bash tests/common/run.sh` (cases and planted faults) | 36 passed, 0 failed |
| `bash tests/common/run.sh collide` | 3 passed, 0 failed |
| `python3 tests/eth/run_tests.py` | 47 passed, 0 failed |

Three planted faults in `tests/common/run.sh` (`fifo_ungated`,
`fifo_slow_walk` and `fifo_no_commit`) named lines that were rewritten.
Each now follows its line and plants the same fault, and all three are
still caught.

## Not checked

We did not run the full place and route, so the in-context slack of both
paths is not known yet. The out-of-context runs used seed 1 only. The top
testbench (`tests/top`) was not run. `tests/ddc/run_tests.py --icarus`
fails to compile because Icarus does not parse the concurrent assertion in
`ddc.sv`. The HB5 check is an immediate one, which Icarus accepts.
`tests/ddc/run_tests.py --plant` stops with a Python error because it
edits the wrong file in its source list. Both faults are in the test
script, and we left them as they are. No formal proof covers the HB5
change. The downconverter testbench compares every case bit for bit with
the model, and the lookahead check runs in every case. HB4 drives 360
flops from its own direct compare and could use the lookahead too if it
shows up in a later run.
