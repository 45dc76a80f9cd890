# Eighteenth full place and route: the release RTL

The netlist of commit 17d7226, whose RTL is that of this release. Against
the seventeenth run (2f1c609) it only feeds each ADC reset synchronizer
from a ctrl_clk flop of its own. `make pnr-seeds` ran seeds 1 to 4 side by
side with the floorplan, each followed by `flow/pnr_checks.sh`, on a
machine also running simulations (load 9 to 14 on 15 cores).

| Seed | Router2 | proc_clk | Other clocks | Hold, worst | Gate enable before the rising edge | Crossings | Every check |
|---|---|---|---|---|---|---|---|
| 1 | 52 iterations, 228 s | 86.41 MHz, missed (-1.157 ns) | met | 0.359 ns, met | 1.641 ns, met | 22 of 22 | no |
| 2 | 57 iterations, 240 s | 102.41 MHz, met (0.651 ns) | met | 0.359 ns, met | 1.484 ns, met | 22 of 22 | yes, committed |
| 3 | 49 iterations, 237 s | 101.97 MHz, met (0.609 ns) | met | 0.317 ns, met | 1.497 ns, met | 22 of 22 | yes |
| 4 | 81 iterations, 291 s | 96.23 MHz, met (0.024 ns) | eth_tx_clk 123.99 MHz of 125, missed | 0.317 ns, met | 1.462 ns, met | 22 of 22 | no |

Seeds 2 and 3 pass every check, and the reset crossing that failed on
seed 3 of the seventeenth run is within its bound on all four. Seed 2 is
now the committed seed (`SEED` in the Makefile), and `make pnr-seeds`
passes when every seed has routed and been reported, the committed seed
passes every check and at least one other does (scripts/pnr_summary.py):

    seeds passing every check: 2, 3; committed seed 2 passes, 1 other(s) pass

Seed 1 misses proc_clk on the trigger output. The pulse timer's `decide`
flop was placed on the left of the die and the pin register of trig_out
(H18) is on the right, and the combinational `trig_next` runs the whole
way in one cycle:

    Info:   clk-to-q  0.40  0.40 Source timer.decide_TRELLIS_FF_Q.Q
    Info:    routing  4.07  4.47 Net timer.decide (18,42) -> (82,39)
    Info:    routing  2.48  7.12 Net timer.blank_next_LUT4_Z_C[0] (82,39) -> (76,29)
    Info:    routing  3.08  11.47 Net timer.trig_next (76,29) -> (126,20)
    Info:      setup  0.10  11.57 Source trig_out$tr_io$IOL.TXDATA0

The same path had 0.948 ns of slack on seed 1 of the seventeenth run. The
fix is to register `trig_next` and `blank_next` a cycle ahead, as HB5's
enables are, so the pins keep their cycle; it is not in this RTL. Seed 4
misses eth_tx_clk by 0.06 ns (8.06 ns) on an eight-LUT path of the
transmitter's flush logic, placed within a few tiles (x 113 to 117, y 51 to 53), so the delay is in its levels rather than in distance.

Below 1 ns on the committed seed there are 21 proc_clk endpoints, the
worst in the moment estimator (0.651 ns) and the corner turn (0.832 ns).

On seed 2, `make io-timing SEED=2` found 32 margins over 179 port timings,
worst 0.090 ns (RGMII receive setup), none negative, and `make bitstream
SEED=2` packed both images and checked the flash image:

    factory: 1133764 bytes from 0x000100 to 0x114dc4, device 0x41113043, control 0x40100000, BOOTADDR 0x800000
    update: 1133768 bytes from 0x800100 to 0x914dc8, device 0x41113043, control 0x40100000, BOOTADDR 0x000000
    flash image check: 0 errors

Resources: 39,846 TRELLIS_COMB and 39,257 TRELLIS_FF of 83,640, 66 of 208
DP16KD, 81 of 156 MULT18X18D, 2 of 4 EHXPLLL, 127 of 365 I/O.

Not checked: the I/O budgets of seeds 1, 3 and 4, and a bitstream on a
board. 18_release_rtl.png is seed 2.
