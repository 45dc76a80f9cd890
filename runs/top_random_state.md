# Top-level cases from random state

The register documents give two stores a value after configuration that
the RTL never sets. The clutter filter registers (Map word address and bit)
say that the map is all zero after configuration, but the 37 `bank_mem`
banks of `rtl/clutter/clutter_map.sv` have no initial value. The capture
specification (Delay search) says that tap positions and pairings are reset
only by `cfg_rst`, and alignment command 3 returns the tap and pairing, but
`lane_tap` of `rtl/capture/adc_align.sv` has neither a reset nor an initial
value. Synthesis and the zero-initialised builds give zeros in both, so no
case saw it.

We added a second build of the testbench with `--x-initial unique`, used by
every case whose plusargs hold `+verilator+rand+reset+2`, and two cases on
it, each under two seeds. `power_map` runs one dwell of 6 gates with the map
and `CONTROL` never written and requires every gate to be filtered.
`lane_readback` reads every lane of every channel after a power-up that
needed no search, sets it to what it read and checks the checkerboard again.
All runs were made on the working tree on top of 617b247 with
`tests/top/run.sh ci`, four jobs, on the shared machine.

## Results

| Run | RTL | Result |
|---|---|---|
| `power_map_seed2` | 617b247 | fail (48 s): gates 1, 4 and 5 bypassed, moments frame differs from the model |
| `power_map_seed5` | 617b247 | fail (60 s): gate 0 bypassed, moments frame differs from the model |
| `lane_readback_seed1` | 617b247 | fail (29 s): every lane reads tap 94 (H), 90 (V), 83 (B), normal pairing |
| `lane_readback_seed5` | 617b247 | fail (25 s): H lanes read tap 110, and after the set the check reports lanes 1111111 in error; V reads 60, B 24 |
| the four cases | 617b247 with both stores zeroed in a local copy | pass: 54, 57, 27 and 21 s |
| `ci`, `stagger_ci` from random state, seed 5 | 617b247 with both stores zeroed | pass: 2 of 2 moments and 318 of 319 time-series frames, and 2 of 2 and 256 of 256, equal to the model |

Lines from the failing runs:

    3295774492 FAIL radial 0 gate 1 bypassed (flags 3f00, order code 31) with the map all zero
    compare: 0 of 1 moments frames, 0 of 0 invalid-radial messages and 128 of 128 time-series frames match the chain model
    1078194000 FAIL ADC H lane 0 reads tap 110 with normal pairing, expected tap 0 with normal pairing
    1102614000 FAIL ADC H check after lane 0 was set to its own reading (tap 110): lanes 1111111 in error

The local copy gave each bank an initial loop of zeros and reset `lane_tap`
with `cfg_rst`, and was not kept. The whole CI list on 617b247 gave
`12 passed, 4 failed` in 6 min 5 s, the four being the new cases, with `ci`
(136 s), `stagger_ci` (307 s) and every SRAM and four-state check passing.
The build from random state took 29 s beside 29 s for the CI build.

The RTL mend (ad0a109) gives the map banks a zero initial value and masks
the tap that alignment command 3 returns with one flag per lane, which
`cfg_rst` clears and parking a lane sets. On f13d3d1, which has it, the CI
list (`tests/top/run.sh ci`, six jobs) gave `16 passed, 0 failed`:
`power_map_seed2` 51 s, `power_map_seed5` 51 s, `lane_readback_seed1`
23 s, `lane_readback_seed5` 21 s, `ci` 127 s and `stagger_ci` 290 s.

## Power-up in random state

Before the seeds were chosen, the first runs failed on things that only the
simulator's random start makes. A reset that is high from time 0 makes no
event in Verilator, so every flop keeps its power-up value until the first
edge of its clock:

- the moment estimator's `unique case` on `step_hot` stops the run at time 0,
  because the one-hot step is random until `proc_rst` acts;
- the reset guard saw a transfer in reset at the first edge of a clock in 7
  of 8 seeds (up to 9 ports, for example the proc bridge strobe at the first
  `proc_clk` edge, 1,037 us);
- in 7 of the 16 seeds tried on `lane_readback` (5, 6, 9, 10, 13, 15 and 16),
  `tx_er` of `eth_tx` starts at 1, the TX_CTL register takes it at the first
  `eth_tx_clk` edge (45 ns), and TX_CTL is high from 49 to 53 ns while
  `eth_tx_rst` is asserted, which the host model counts as a bad frame;
- with seed 5, `proc_rst` falls at time 0 as the power-up values settle, and
  the testbench took it for a release, so every frame landed in epoch 2.

The device clears every flop at configuration, so none of these can happen
on the board, and a four-state simulator gives those resets an edge at time
0. The testbench now lets each of them through at power-up only (documents,
Top-level verification, Random state). The reset guard still fails on a
transfer in reset at any later edge. A throw-away copy that forced `rb_req`
high across the second and third `ctrl_clk` edges of `ctrl_rst` gave
`FAIL reset guard: register bus request takes a transfer in reset` twice.

## Checks seen to fail

- `no_bypass` with no dwell before it: `no_bypass: no valid moments frame to check`.
- `lane_readback` with a throw-away skew of 4 ns on V lane 2, so that V
  needed a search: `LANE_SUMMARY 02000000 after power-up`, and V lanes 0 to 3
  reading taps 88, 84, 64 and 80 with half-cycle pairing.
- A runner copy whose random build took an unknown option printed
  `FAIL tb_top build from random state` and
  `FAIL lane_readback_seed1 (no testbench from random state)`.

## Not checked

Verilator 5.046 gives every element of an unpacked array the same random
value, so each case sees one word pattern per map bank and one tap for all
seven lanes of a channel. Only seed 5 ran `ci` and `stagger_ci` from random
state, and the full list has not been run from random state. With the zero
start the lanes also pass the power-up check at tap 0 under the board skews
of the full list, so `lane_readback` would need no search there either, but
the cases run only with equal ADC timing.
