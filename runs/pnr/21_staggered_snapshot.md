# Twenty-first place and route: a snapshot of the release 1.1 RTL

`make pnr-seeds` on a copy of the working tree on top of d78d78d, so with
every staggered-PRT unit of the update and with the control-plane, corner
turn and framer fixes as they stood then, before they were committed. It is
not the netlist of any commit. The run took 22 minutes for the four seeds
side by side. It was made to find early what the update puts on the
near-critical lists, and it decides the fixes listed below.

| Seed | proc_clk | eth_tx_clk | Hold | Clock gates | Crossings |
|---|---|---|---|---|---|
| 1 | 102.51 MHz | 120.54 MHz, missed | passed | passed | 21 of 22 |
| 2 (committed) | 93.06 MHz, missed | 126.77 MHz | passed | passed | 21 of 22 |
| 3 | 102.20 MHz | 128.95 MHz | passed | passed | 21 of 22 |
| 4 | 102.48 MHz | 145.86 MHz | passed | passed | 21 of 22 |

No seed passes every check. Every other clock met on every seed. The
design took 41,151 TRELLIS_COMB and 39,835 TRELLIS_FF of 83,640, 69 of 208
DP16KD and 81 of 156 MULT18X18D.

## Causes

On seed 2 the new cut queue of the moment estimator missed proc_clk. The
queue's read pointer addresses a distributed RAM, its head's radial number
is compared with the radials in the lag pass and the sequencer, and the
result enabled the 90 flops of `cut_radial`:

    rank   slack arrival levels  route  start -> end (port)
       1  -0.330  10.746      6  3.792  estimator.cut_read[0] [moments:883] -> cut_radial[41] [moments:883] (CE)
      13   0.036  10.380      7  2.984  estimator.ratio_3_4 [moments:390] -> estimator.n1h[21] [moments:632] (M)

Commit 5cc0581 loads `cut_radial` in every cycle, valid with `mom_cut` only,
which takes the compare out of the enable. The second path, the class
select into the noise multiplier, keeps 0.036 ns and is the next to
pipeline if it comes back.

Every seed failed the crossing bound from eth_tx_clk into ctrl_clk (9.99 to
10.85 ns against 8.0 ns). The held radial of the "radial sent" handshake
goes straight from the Ethernet unit's hold register into the supervisor's
new in-flight logic, through a 16-bit compare and its carry chain:

    clk-to-q  0.40  0.40 Source ethernet.radial_crossing.data_hold_TRELLIS_FF_Q_9.Q
       logic  0.18  2.11 Source supervision_unit.notice_radial_LUT4_Z_10.F
       logic  0.35  3.94 Source supervision_unit.kept_azimuth.0.1_DO_..._CCU2C_S1$CCU2_COMB1.FCO
       logic  0.18 10.23 Source supervision_unit.eth_tx_down_..._LUT4_Z_2.F

The held word is stable while the handshake runs, so the path is not a
timing fault inside ctrl_clk, but the crossing rule of the clock plan
bounds every routed crossing at the faster period. The fix is to take the
word into a ctrl_clk register when the handshake's request is seen, and
compare the register.

Seed 1 missed eth_tx_clk by 0.30 ns on the transmitter's flush logic
(`proc_flush`), eight LUT levels from the frame state, the same kind of path
that seed 4 of the eighteenth run missed by 0.06 ns. It was near-critical in
release 1.0 already and is the third fix to make.

## Not checked

The I/O budgets, the bitstream and the gate-level run were not made on this
snapshot, and no seed was run again after the fixes.
