# Pulse timer pins fed from flops, out of context

On seed 1 of the eighteenth full run the pin register of trig_out (H18) took
`trig_next` as a combinational function of `decide`, `trigger`, the pulse
widths and the remaining counts, and the timer's flops had been placed on
the other side of the die. The path missed proc_clk by 1.157 ns, nearly all
of it in routing (runs/pnr/18_release_rtl.md).

In 47cfbc5, `trig_next` and `blank_next` are flops, and they and the width
counters run one cycle ahead of the old ones. The prepare step moves from
grid phase 158 to 156, and in 158 the timer works out the trigger of the
coming decide from a registered phase flag, the prepared `pulse_over` and
`dwell_over`, `snapshot.enable` and the registered checks. The pins keep
their values in every cycle. `tests/timer/equiv.sh` proves that every output
of the timer equals that of the previous RTL in every cycle.

Both runs used `flow/ooc.sh pulse_timer pulse_timer 128` with
`-G IO_CELLS=0`, as in `flow/ooc_all.sh`, at seed 1. The pin registers are
then fabric flops. The before run is 06cf839.

| | 06cf839 | 47cfbc5 |
|---|---|---|
| Fmax (target 128 MHz) | 157.36 MHz | 146.43 MHz |
| Worst path | 6.36 ns, `gate_offset` to the gate flag of the tag | 6.83 ns, `gate_offset` to `pulse_gates` |
| Arrival at the trig_out register | 3.969 ns, from a LUT | 0.711 ns, from the `trig_next` flop |
| Arrival at the blank_out register | 3.660 ns, from a LUT | 0.711 ns, from the `blank_next` flop |
| Arrival at `trig_next`, `blank_next` | | 5.336 ns, 5.671 ns |
| TRELLIS_COMB, TRELLIS_FF | 820, 674 | 844, 677 |

The arrivals come from nextpnr's `detailed_net_timings` in report.json. The
worst path of both runs is the gate compare of the prepare step, whose logic
did not change, so the 0.47 ns between them comes from placement. In the
revised run the pin registers take their flops on the M input:

    trig_out_TRELLIS_FF_Q.M    net trig_next     driver trig_next_TRELLIS_FF_Q    0.711 ns
    blank_out_TRELLIS_FF_Q.M   net blank_next    driver blank_next_TRELLIS_FF_Q   0.711 ns

The logic ahead of `trig_next` and `blank_next` is six LUT levels deep on
its longest path. In the full design those two flops can be placed with the
timer, and only a route is left between them and the I/O cells.

Not run: the full place and route, so seed 1's proc_clk figure with this RTL
is unknown, and the out-of-context run at other seeds.
