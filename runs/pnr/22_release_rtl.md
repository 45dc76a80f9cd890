# Twenty-second place and route: release 1.1 RTL of e8580bd

`make pnr-seeds` on a clean clone of commit e8580bd, the first commit with
every RTL change of the staggered update and of the fixes, and with the two
causes found in the twenty-first run fixed: the moment estimator's cut
queue no longer enables `cut_radial` from its release compare (5cc0581), and
the supervisor registers the radial-sent strobe and word before its
in-flight compare (e8580bd). The clutter filter's close refusal (7f69f45)
came later and is not in this netlist.

| Seed | proc_clk | eth_tx_clk | Hold | Crossings | State |
|---|---|---|---|---|---|
| 1 | 100.83 MHz | 125.17 MHz | no negative slack, worst 0.359 ns | 22 of 22 | routed, every clock met |
| 2 (committed) | | | | | not placed |
| 3 | | | | | not placed |
| 4 | | | | | not placed |

Seed 1 routed and met every clock, every crossing bound and hold. Its
proc_clk endpoints under 1 ns of slack are the clutter filter's noise
tables written from the register bus copy (worst 0.498 ns), the derotator
into the corner turn (0.512 ns) and the pulse timer (0.769 ns). eth_tx_clk
met by 0.03 %, on the transmitter's flush logic that seed 1 of the
twenty-first run missed by 0.30 ns. The design took 41,190 TRELLIS_COMB and
39,890 TRELLIS_FF of 83,640, 69 of 208 DP16KD and 81 of 156 MULT18X18D.

    Info: Max frequency for clock              '$glbnet$eth_tx_clk': 125.17 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                        'proc_clk': 100.83 MHz (PASS at 96.01 MHz)
    Clock proc_clk: 96.006 MHz, period 10.416 ns, 81521 endpoints, 80 under the threshold, worst slack 0.498 ns
    22 passed, 0 failed

Seeds 2, 3 and 4 reached the static placer's final strict legalisation of
51,148 cells within a few minutes, like seed 1, and were still in it more
than an hour later, with no further line in their logs:

    Info: Strict legalising 51148 cells...

In the twenty-first run, on a netlist a few hundred cells smaller, every
seed passed that step within seconds. The cause was not found. The
floorplan's regions, the clutter filter's three extra block RAMs and the
machine's load (the run shared fifteen cores with simulations) are the
first things to look at; the run records of the fourteenth run describe
how the regions were set.

Not run: the I/O budgets, the bitstream and the gate-level run on this
netlist.
