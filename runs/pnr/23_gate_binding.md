# Twenty-third place and route: gate flops bound before placement

`make pnr-seeds` on a clean clone of commit 5ffd3eb (the netlist of the
twenty-second run plus the clutter filter's close refusal of 7f69f45),
with `flow/gate_place.py` and the `flow/pnr.sh` that runs it added to the
clone. The script binds the three proc_clk gate flops to free flip-flop
sites beside the gate DCCA before placement. The transmitter change of
b73040f is not in this netlist.

In the twenty-second run seeds 2 to 4 never left the static placer's final
legalisation. nextpnr legalises a region-bound cell by trying random sites
around its solved position with a slowly growing radius, and only the gate
flops were region-bound logic. Their region is six by eight tiles inside the
downconverter, and a gate flop needs a slice whose other flop shares its
clock. With the binding, all four seeds passed both legalisations within
seconds:

    gate placement: clocks.gate_open_TRELLIS_FF_Q at X3/Y45
    gate placement: clocks.gate_sync_TRELLIS_FF_Q at X3/Y47
    gate placement: clocks.gate_sync_TRELLIS_FF_Q_1 at X3/Y47
    Info: Strict legalising 51220 cells...
    Info: HPWL after legalise: 330132.000000 (delta: 54845.656250)

| Seed | proc_clk | eth_tx_clk | Hold, worst | Gate enable before the rising edge | Crossings | Every check |
|---|---|---|---|---|---|---|
| 1 | 98.66 MHz, met (0.280 ns) | 141.62 MHz | 0.359 ns | 1.484 ns | 21 of 22 | no |
| 2 (committed) | 106.34 MHz, met (1.012 ns) | 143.10 MHz | 0.359 ns | 1.461 ns | 22 of 22 | yes |
| 3 | 91.39 MHz, missed (-0.526 ns) | 128.68 MHz | 0.359 ns | 1.469 ns | 22 of 22 | no |
| 4 | 94.31 MHz, missed (-0.187 ns) | 155.91 MHz | 0.359 ns | 1.627 ns | 22 of 22 | no |

    seeds passing every check: 2; committed seed 2 passes, 0 other(s) pass

The design took 41,232 TRELLIS_COMB and 39,928 TRELLIS_FF, 69 DP16KD and
81 MULT18X18D.

## Misses and their fixes

Seed 3 missed on the moment estimator's lag-sum noise terms, 35 levels from
the radial's ratio in the `side` register through the mode's select in front
of a 53-bit subtractor into `n1h`:

    1  -0.526  10.942     35  3.741  estimator.side~ [moments:390] -> estimator.n1h[17] [moments:632] (M)

The function now forms both differences and lets the mode pick at the end.
The new and the old function were proved equal for every input with
Yosys `sat -prove` (a copy with one shift changed failed the proof).

Seed 4 missed on the framer's moments write port, where the header word is
muxed from the half's radial record and crosses the die to the queue's block
RAM (5 levels, 5.39 ns of route):

    1  -0.187  10.424      5  5.390  frames.half_radial.0.7_DO~ [framer:467] -> ethernet.moments_queue.mem.0.2 (DIA5)

The framer now registers the header word, the last-word flag and the word
select one word ahead, so only a two-way mux of registers is left in front
of the port. Seed 1 of the twentieth run had the same port at 0.263 ns.

Seed 1 failed one crossing bound, ctrl_clk to eth_rx_clk, 8.57 ns against
8.0 ns. It is ctrl_rst's wide net (7.03 ns of route) into the receive reset
synchronizer, the same kind of path as release 1.0's seed 4 failure into an
eth_tx reset synchronizer (runs/pnr/20_registered_ports.md):

    routing 7.029 adc_control.rst_TRELLIS_FF_Q -> ethernet.rx_flush_sync.rst_in_LUT4_Z D
    routing 0.682 ethernet.rx_flush_sync.rst_in_LUT4_Z -> ethernet.eth_rx_rst_TRELLIS_FF_Q LSR

Every crossing of the Ethernet unit now takes its ctrl_clk reset from one
flop set at once by ctrl_rst, and the eth_tx reset request from one flop of
its own in rsp_top, as the ADC reset requests already do.

Seed 1 also left the moment estimator's cut queue at 0.280 ns (`est_drop`
into `cut_head`), which is not changed yet.

Not run on this netlist: the I/O budgets, the ADC window check (written
after this run), the bitstream and the gate-level run.
