# Top-level testbench runs

## Main's RTL with the trigger look-ahead

`make top-full` (`tests/top/run.sh full`) ran on commit 3122e1e, whose RTL
is that of 1224363 (the release RTL 17d7226 with the pulse timer's
look-ahead pins), from a fresh clone with `TOP_JOBS=6`, from 15:51 to
16:48 UTC beside the two rate runs (load 2 to 8 on 15 cores). Every case
of the CI and full lists and every small check passed:

| Case | Result | Time |
|---|---|---|
| ci | PASS | 174 s |
| basic | PASS | 1,579 s |
| link | PASS | 725 s |
| registers | PASS | 777 s |
| slip | PASS | 1,429 s |
| stop | PASS | 972 s |
| pause | PASS | 709 s |
| cut | PASS | 2,269 s |
| resets | PASS | 1,749 s |
| span | PASS | 1,586 s |
| seams | PASS | 1,819 s |
| window | PASS | 609 s |
| flash_update | PASS | 223 s |
| gate | PASS | 153 s |

The nine SRAM pin checks (three of them failing as they must) and the
four-state smoke test passed as well, `24 passed, 0 failed`. On 17d7226
the same 14 cases passed in the coverage build (runs/release/coverage.md).

## Landed RTL of 9704be1

`tests/top/run.sh full` cases, each built and run alone with the commands
of that script, side by side on one machine. The RTL of every run is commit
9704be1's (the landed RTL). The testbench is that of commit db0e605, except
`window`, which ran with the testbench of commit bb74844 (its read, write,
read check applies only to three dwells), and `registers`, which ran with
that of commit 22dd26a. Times are wall clock under a full machine.

| Case | Review items | Result | Frames matched against the chain model | Time |
|---|---|---|---|---|
| basic | R1, R11 | PASS | 3 of 3 moments, 384 of 384 time series; 139 read, write, read sequences at the SRAM pins | 1,806 s |
| link | R2 | PASS | 1 of 1 moments, 147 of 147 time series | 832 s |
| slip | R4 | PASS | 1 of 1 moments, 319 of 319 time series | 1,653 s |
| stop | R5 | PASS | 1 of 1 moments, 207 of 207 time series | 1,104 s |
| pause | R9 | PASS | 1 of 1 moments, 147 of 147 time series | 821 s |
| cut | R10 | PASS | 3 of 4 moments, 550 of 551 time series; the missing ones follow the eth_tx reset inside a moments frame, which the case allows | 2,392 s |
| span | R7 | PASS | 3 of 3 moments, 384 of 384 time series | 1,762 s |
| seams | R8 | PASS | 3 of 3 moments, 384 of 384 time series | 2,376 s |
| window | R11 | PASS | 1 of 1 moments, 128 of 128 time series | 622 s |
| registers | | PASS | no frames compared; 793 register checks | 988 s |
| resets | | FAIL | | 3,393 s |
| seams_full | R8 | not run | | about 18 hours at 18 us/s |

`resets` holds each domain in reset in turn through TEST_RESET. The proc
domain and the three ADC domains recovered; after the write that set the
eth_tx bit no access was answered:

             9080394000 test reset 3 released, register 0300 reads 00000000
            21057174000 host: no reply to the access of 0018
            31080534000 host: write of 00000000 to 0018 completed with status 255
            51137254000 FAIL supervisor not in run after 10000000000 (SUPERVISION 00000000)

The README lists it among the known issues, with the design weakness it
points at.

## Domain resets to the TEST_RESET pulse rules

The `resets` case was rewritten for TEST_RESET pulses (one pulse of 64
ctrl_clk cycles per written bit, the Ethernet bits after their reply has
left) and the reset guard was added to every case (testbench of commit
2b27aad). It ran on the landed RTL, built with `-j 4` on a loaded machine
(about 50 minutes to build), alongside `basic` and `slip` to see that the
guard raises nothing where no port misbehaves.

| Case | Result | Frames matched | Reset guard | Time |
|---|---|---|---|---|
| basic | PASS | 3 of 3 moments, 384 of 384 time series | 0 transfers in reset, 33 proc edges in reset watched | 2,758 s |
| slip | PASS | 1 of 1 moments, 319 of 319 time series | 0 transfers in reset, 138 proc edges in reset watched | 2,666 s |
| resets | FAIL, as expected on this RTL | 1 of 3 moments, 171 of 484 time series | 0 transfers in reset | 2,947 s |

`resets` fails for the reason it is there: the landed TEST_RESET holds a
domain in reset until the bit is written 0. Each ADC and the proc reset
were cleared by a second write so that the case could go on, and the eth_tx
bit cut the link for good:

              2549474000 FAIL ADC H reset: 1 pulses, still asserted 100 us after the write
             12610810000 FAIL proc reset: 1 pulses, still asserted 100 us after the write
             33410974000 host: no reply to the access of 0018
             33510974000 FAIL eth_tx reset: 1 pulses, still asserted 100 us after the write
             33510974000 FAIL time-series frame 2.0.0.0 (epoch.radial.pulse.index) differs from the model

The frames of the second epoch differ because the model now expects the
restart number (1) in time-series byte 12 and moments byte 5, which the
landed framer sends as 0. The eth_tx write landed on the moments frame of
the second epoch's radial 0, as the case intends, and that frame was cut on
the wire. The power-up ARP request whose first nibble came in the first
eth_rx_clk cycle after the receive reset was answered.

The case was also run against an uncommitted copy of the RTL whose system
block makes the 64-cycle pulses and holds bits 4 and 5 until the reply has
left, without the restart number or the radial rule for eth_tx. The three
ADC resets and the proc reset passed every check of their own (64 cycles at
the control plane, about 1.36 us at the domain, taps kept, one run of
`adc_x_valid` low each, one alarm entry for the proc reset). After the
eth_tx reset the request that began in the first eth_rx_clk cycle of the
receive reset's release was not answered, and its retransmission was. The
same happened after the eth_rx reset:

             23575798000 eth_tx reset: request 64 ctrl_clk cycles, domain reset 1.350 us
             23776454000 FAIL eth_tx reset: the request that began in the first eth_rx_clk cycle was not answered
             27447894000 eth_rx reset: request 64 ctrl_clk cycles, domain reset 1.353 us
             27648510000 FAIL eth_rx reset: the request that began in the first eth_rx_clk cycle was not answered

The eth_tx reset caught the moments frame of the second epoch's radial 0, as
intended, and with no alarm entry for it the case failed that frame as lost
without one. The second epoch's frames differed on the restart-number byte.
The reset guard saw no transfer in reset in that run either (164 proc_clk
edges in reset watched). The run took 1,975 s.

By our reading, not confirmed by a probe, the receiver compares the
destination address with its copy of OUR_MAC, which the reset clears and
the address handshake refills only some 17 eth_rx_clk cycles after the
release, while the address bytes arrive from about the twelfth. A register
request in that window is dropped although the Ethernet reset table does
not list it as lost.

The reset guard was made to fail once in a throw-away build that forces a
receive-queue write for two eth_rx_clk edges while eth_rx is held at
power-up (`basic`, 1 ms): it printed `FAIL reset guard: RGMII receive into
the receive queue takes a transfer in reset` at both edges and ended with
`2 transfers taken in reset`.

Unchecked: the case has not passed on any RTL yet. The restart numbers
(moments byte 5, time-series byte 12, alarm byte 16) and the eth_tx radial
rule are not in the landed RTL or in the throw-away copy, so those checks
have only been seen to fail. A second write of a bit while its pulse runs
is not made at the top level, because a link round trip is longer than the
1.3 us pulse.

## The pulse RTL and the address copies

The address copies of eth_tx_clk and eth_rx_clk no longer take a domain
reset (commit 0f10bca), which closes the dropped first-cycle request above.
Two runs followed, with the testbench built from each commit's own tree.

The coverage run of commit 85440b2 (`make coverage`, RTL of main at 09:11,
with the TEST_RESET pulses, the restart number, the radial accounting and
the address copies, before the flash controller's failed-attempt mark and
the RGMII receive delay) ran 13 cases four at a time:

| Case | Result | Wall time |
|---|---|---|
| `ci` | pass | 583 s |
| `basic` | pass | 3,959 s |
| `link` | pass | 2,204 s |
| `registers` | fail, on the held TEST_RESET checks only (since changed to the pulse rule) | 2,383 s |
| `slip`, `stop`, `pause`, `cut` | pass | 3,591, 2,215, 1,595, 3,268 s |
| `resets` | pass | 2,659 s |
| `span`, `seams`, `window` | pass | 2,361, 2,461, 853 s |
| `flash_update` | pass | 300 s |

On the landed RTL (commit a41f6b1, `tests/top/run.sh full` with six cases
side by side) `ci` (624 s), `registers` (2,121 s), `link` (1,996 s) and
`flash_update` (768 s) passed, and so did `resets` (3,178 s):

    12498000 power-up: ARP request from the first eth_rx_clk cycle answered
    23577938000 eth_tx reset: request from the first eth_rx_clk cycle answered
    24250130000 eth_rx reset: request from the first eth_rx_clk cycle answered
    compare: 2 of 3 moments frames and 431 of 431 time-series frames match the chain model
    reset guard: 0 transfers taken in reset
    case resets: PASS

The third moments frame is the one the eth_tx reset cut, which the case
allows with its alarm entry. `basic` passed too (3,017 s), so the run
ended 14 passed, 0 failed with the SRAM and four-state checks.

Unchecked: the fault cases on the landed RTL, and the rates list on any
RTL.
