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

## Staggered PRT cases

The testbench now records each pulse's setting and, at the clutter filter,
the cycle of every clutter register write, each gate's first beat in and
beat 127 out, each drop beat and each dwell the corner turn dropped. The
chain model replays the table loads against those cycles with the clutter
filter's drop rule, and invalid-radial messages are compared like the other
frames. The staggered cases use the new `script` case, and they run with
equal ADC timing.

The release 1.0 check came first. `ci` passed on the new testbench (160 s,
2 of 2 moments frames and 318 of 319 time-series frames, the missing one
optional as before), and the model of commit 61c0083 run on the same record
wrote an expected file identical byte for byte to the new model's, so the
replay path changes nothing in uniform PRT.

A 2:3 load is 4,888 writes, 4,886 of them the tables. In `stagger_ci` they
landed in 1,120,494 proc_clk cycles (11.7 ms, 2.37 us a write) and took
about 130 s of wall time with the timer off. The whole case simulates 20 ms
in 322 to 384 s, beside the 150 to 160 s of `ci`, so CI loads the tables in
full and needs no shortcut.

### CI list

`TOP_OUT=<own folder> TOP_BUILD_JOBS=1 TOP_JOBS=2 bash tests/top/run.sh ci`
on the working tree on top of a365635 ended with `12 passed, 0 failed` in
about 13 minutes of wall time. The CI build took 190 s on one job, `ci`
passed in 148 s and `stagger_ci` in 403 s:

    compare: 2 of 2 moments frames, 0 of 0 invalid-radial messages and 318 of 319 time-series frames match the chain model
    compare: 2 of 2 moments frames, 0 of 0 invalid-radial messages and 256 of 256 time-series frames match the chain model
    gate 5 censored in 2 staggered frames

### Runs

Every run below used the CI build of the testbench (`TB_TOP_CI_CASES`,
which keeps `basic` and `script`, the only cases these use) on the working
tree on top of 48e0686, which held the moment estimator of d78d78d before
its commit, except the second `stagger_faults` run. Each case ran with the
runner's command line and `+equal_adc_timing`, two or three side by side.
The full build of the same testbench compiles (549 s on one job) but ran no
case.

| Case | Result | Frames equal to the model (moments, invalid radial, time series) | Simulated | Wall |
|---|---|---|---|---|
| `ci` | pass | 2/2, 0/0, 318/319 | 9 ms | 160 s |
| `stagger_ci` | pass | 2/2, 0/0, 256/256 | 20 ms | 383 s |
| `return_uniform` | pass | 2/2, 4/4 (reason 6), 768/768 | 30 ms | 517 s |
| `mode_change` | pass | 11/11, 9/9, 2,560/2,560 | 58 ms | 1,044 s |
| `load_drain` | pass | 8/8, 4/4, 1,408/1,408 | 30 ms | 574 s |
| `load_cut` | pass | 6/6, 7/8, 1,892/1,892 | 50 ms | 928 s |
| `basis_noise` | pass | 5/5, 4/4, 1,152/1,152 | 30 ms | 527 s |
| `t1_change` | pass | 6/6, 0/0, 768/768 | 39 ms | 777 s |
| `s5_commit` | pass | 5/5, 0/0, 640/640 | 33 ms | 656 s |
| `s6_split` | pass | 4/4, 0/0, 512/512 | 14 ms | 270 s |
| `s4_censor` | pass | 2/2, 0/0, 256/256 | 20 ms | 342 s |
| `stagger_23` | pass | 3/3, 0/0, 384/384 | 23 ms | 510 s |
| `stagger_34` | pass | 3/3, 0/0, 384/384 | 23 ms | 452 s |
| `stagger_faults` | pass, second run (below) | 5/5, 0/0, 821/821 | 35 ms | 579 s |

`mode_change` lost the dwells that the specification lists for a mode
change. Radial 0 was draining at the 2:3 open and ended with reason 5,
radial 1 waited through the load and met the 2:3 tag with reason 6,
radials 3 and 4 found no bank (reason 2), and radial 2 was the first 2:3
dwell filtered. The return to uniform lost radial 8 (2:3, reason 6) and
radials 10 to 13 (reason 2). In `load_cut` the 2:3 load was cut after
2,400 writes by a clock fault, `TABLE_LOAD` read 1 after the restart, and
radials 0 and 1 of the new epoch waited in the corner turn until the full
load closed, while radials 2 to 7 found no bank. The one invalid-radial
message not seen is radial 1 of the first epoch, which the fault cut and
the alarm listed.

`basis_noise` first showed that S2 stayed open with a host that leaves the
thresholds out of its load: the close set the 2:3 tag, and the 2:3 dwells
went out valid and filtered through the uniform thresholds, so no order went
above 28 (the model on the same gates gives 26 with the uniform thresholds
and 33 with the 2:3 ones). The clutter filter now refuses such a close.
Rerun on the working tree on top of c3ba719 with that change, the case
printed 11 passed, 0 failed: the first close is refused, no 2:3 dwell goes
out valid while the load stays open (one waits in the corner turn, four are
dropped with reason 2), and after the host writes the 2:3 thresholds and
closes again the held dwell is filtered at orders up to 33, 4 of 4 moments
frames, 6 of 6 invalid-radial messages and 1,280 of 1,280 time-series
frames equal to the model. On c3ba719 itself the case fails, because the
first close is taken. The table row above is the first run.

`s4_censor` put weather at 14 m/s and 20 dB SNR under 50 dB clutter. Gates
6 and 7 were filtered at orders 26 to 28 and carry flags bits 7 and 1 in
both dwells.

### Failed runs and their fixes

The first `s4_censor` run failed its censor check on gates 2 to 4 (orders 0
to 10) with every frame equal to the model. The derotated gate power showed
why: an echo reaches the gate about four gates after the one the scenario
places it on, and the clutter of amplitude 305 reached 45.3 dB over the
noise, not 50 dB. The scenario now puts the clutter on gates 2 to 7 at
amplitude 525, the weather at 17, and checks gates 6 and 7.

The first `load_drain` run passed but opened its load at pulse 40, after
radial 1 had drained (its last gate left 22,000 cycles earlier), so no
dwell ended with reason 5. The load now opens at pulse 12 of radial 2,
while gate 4 of radial 1 is in the filter, and gates 4 to 7 are dropped and
radial 1 ends with reason 5.

The first `stagger_faults` run failed with every frame equal to the model:
radial 1 of the second epoch was "neither completed nor reported invalid".
The proc test reset had cut it, and its alarm entry (reason 4, restart
number 1) arrived after the next release, so the script case placed it in
the third epoch. The script case now places alarm entries by their restart
number, as `resets` does, and the second run, on the working tree on top
of e8ad108, passed with the clock fault, the three ADC resets, the proc,
eth_tx and eth_rx resets in three epochs.

### Planted faults

Each fault went into a throw-away copy of the RTL outside the repository,
was built into the CI testbench and run once.

| Fault | Case | First failures |
|---|---|---|
| clutter filter without the class check | `return_uniform` | invalid-radial messages of radials 2 to 5 (reason 6) missing, their moments frames extra, 0 of 4 invalid-radial messages |
| pulse timer with the two interval entries swapped | `stagger_ci` | pulse 1 index 1 class 1 T1 12: interval 12, expected 18 (the frames still match, since the model reads the interval from the record) |
| moment estimator without the unfolding censor | `stagger_ci` | radial 0 gate 5: flags 2c00 without the velocity censor, 0 of 2 moments frames |

### Full-length case

`stagger_rates` was built with the rates defines on the working tree on top
of d78d78d and run with limits of 20 and 50 ms. The 2:3 load and the first
ten pulses of 1,840 gates ran in 431 s, 120 of 120 time-series frames
matched the model, and the case then failed on its time limit as it must.
It has not been run to the end, which takes about 1.5 s of simulated time.

### Unchecked

The full build ran no case, and no case of the full list other than the
staggered ones ran on the new testbench. `stagger_rates` has not run to its
end. No staggered case ran with the board skews and jitter at the time; three
did later (below). The corner
turn's choice of the dwell it drops is taken by the model from the record
and not checked at this level.

## Staggered cases with the board skews

The staggered cases of the full list run with `+equal_adc_timing`. Three of
them ran once without it, with the board skews and jitter of the other
full-list cases, on a copy of the tree of 37f0fef (RTL and testbench those
of 69ee127) in which only that option was taken out of `tests/top/cases.txt`:
`tests/top/run.sh full stagger_23 stagger_34 stagger_faults`, three cases
side by side at low priority beside another run.

| Case | Result | Frames equal to the model (moments, invalid radial, time series) | Simulated | Wall |
|---|---|---|---|---|
| `stagger_23` | pass | 3/3, 0/0, 384/384 | 23 ms | 2,110 s |
| `stagger_34` | pass | 3/3, 0/0, 384/384 | 23 ms | 2,094 s |
| `stagger_faults` | pass | 5/5, 0/0, 821/821 | 35 ms | 2,965 s |

The small checks of the run (the SRAM pin model and the four-state run)
passed too, 13 passed, 0 failed. The other nine staggered cases were not
run with the board skews.

## New registers in the `registers` case

The `registers` case read `UNFOLD_ORDER` (0x152C) only at its reset value
and never read the clutter filter's `DROPPED` (0x143C), which the coverage
run of the release showed. It now reads `DROPPED` as zero, writes all ones
to `UNFOLD_ORDER` and reads back 0x3F3F (bits 7:6 and above 13 read as
zero), and writes the reset value back before the scenario's dwell.
`tests/top/run.sh full registers` on a copy of the working tree on top of
a7167f2 printed `PASS registers (1341 s)` and 11 passed, 0 failed. A copy
with the 3:4 field of `UNFOLD_ORDER` cut to five bits and bit 0 of
`DROPPED` forced high failed as it must:

    FAIL  read 143c: status 0 data 00000001, expected status 0 data 00000000 under ffffffff
    FAIL  read 152c: status 0 data 00001f3f, expected status 0 data 00003f3f under ffffffff

## Checked table loads and VERSION

Release 1.2 gives the clutter filter a checked close and `VERSION` its own
value. The `registers` case now reads 0x00010002 at 0x0004, and
`field_update` and `flash_update` read `VERSION` at every configuration:
0x00010000 from release 1.0 in the factory role of `field_update`, and
0x00010002 from every image of main's RTL. Three scripted cases were added
to the full list. `load_missing` opens a checked change to 2:3 while radial
1 drains and leaves out basis vector 10, `load_unchecked` loads 2:3 at
bring-up with release 1.1's writes and then reloads it checked, and
`check_cut` stops the data clocks 300 us into the check of a uniform
reload. The testbench gained a `poll` step, records every edge of
`tables_loading` and checks when each close lowers it, and the chain model
decides each armed close from its own tables at the end of the check
(Top-level verification, sections Cases and Scripted cases).

### On the release 1.1 RTL

The new testbench, before the fix below, ran on a copy of the working tree
on top of 453c42b with `rtl/` of 453c42b, the release 1.1 RTL with no
checked close and `VERSION` at 0x00010000:

    TOP_OUT=<own folder> FIELD_GIT_DIR=<checkout>/.git TOP_BUILD_JOBS=3 TOP_JOBS=4 nice -n 5 \
      bash tests/top/run.sh full registers load_missing load_unchecked check_cut field_update

It printed `10 passed, 5 failed`, the ten being the small checks. Every
case failed, each first on the read or close that release 1.2 changes:

| Case | First failures |
|---|---|
| `registers` | `read 0004: status 0 data 00010000, expected status 0 data 00010002` |
| `field_update` | `VERSION of the update image: 0004 reads 00010000, expected 00010002`, at each of the five connections to the update (release 1.0's reads passed) |
| `load_missing` | `armed close taken 1 cycles after its write`, `1438 reads 00000100, expected 0000004b under 000003ff`, `SWEEP_CRC` 0, and radials 2, 3, 6 and 7 other than the model expects |
| `load_unchecked` | `1438 reads 00000100, expected 00000180 under 000003ff` after the release 1.1 load, `armed close taken 1 cycles after its write` |
| `check_cut` | `armed close taken 1 cycles after its write`, `1438 reads 00000000, expected 00000061`, then `expected 0000004f` after the restart |

### Runs

The cases below ran on a copy of the working tree on top of ab1badd whose
RTL is that of e5480d2 (the checked close), unchanged in cf82fa0, with the
command above and the case names of the table, ten cases side by side four
at a time. The testbench then also kept two counters of closes that nothing
read, taken out afterwards. The run printed `20 passed, 0 failed` with the
small checks.

| Case | Result | Frames equal to the model (moments, invalid radial, time series) | Simulated | Wall |
|---|---|---|---|---|
| `load_missing` | pass | 7/7, 7/7, 1,664/1,664 | 42 ms | 1,131 s |
| `load_unchecked` | pass | 8/8, 4/4, 1,408/1,408 | 49 ms | 1,365 s |
| `check_cut` | pass | 7/7, 5/7, 1,790/1,790 | 39 ms | 1,013 s |
| `mode_change` | pass | 11/11, 9/9, 2,560/2,560 | 58 ms | 1,863 s |
| `return_uniform` | pass | 2/2, 4/4, 768/768 | 30 ms | 985 s |
| `load_drain` | pass | 8/8, 4/4, 1,408/1,408 | 30 ms | 997 s |
| `load_cut` | pass | 6/6, 7/8, 1,892/1,892 | 50 ms | 1,299 s |
| `registers` | pass | none compared, 795 register checks | 15 ms | 1,226 s |
| `field_update` | pass | 7,573 checks | 30 ms | 255 s |
| `flash_update` | pass | 7,661 checks | 30 ms | 273 s |

In `load_missing` the check refused the close with reason 2:

     19539922000 1438 reads 0000004b after 1639.0 us
     27877508269   armed close taken 156300 cycles after its write
     27889634000 1438 reads 00000100 after 1639.1 us

`SWEEP_CRC` read 0x250CF700 after the refusal, the CRC of the 2:3 image
with the uniform vector 10, and 0xD8FF766C after the close. Radial 1 ended
with reason 5 (`DROPPED` read 1), radial 2, uniform and held through the
load, with reason 6 after the 2:3 close, radials 4 to 8 found no bank, and
radial 3 and radials 9 to 12 went out filtered at 2:3. `load_unchecked`
read 0x180 after the bring-up load and 0x100 after the checked reload, and
`check_cut` read 0x61 while its check ran, 0x4F after the restart and 0 once
the close alone was written again. The two invalid-radial messages of
`check_cut` not seen are radials 2 and 3 of the first epoch, held full in
the corner turn through the load and listed by the alarm at the fault.
Every armed close lowered `tables_loading` 156,300 cycles after its write,
and every unarmed one in the next cycle. Release 1.1's four load cases ran
with their scenario files unchanged, without a `TABLE_CRC` write, and gave
the tallies of their release 1.1 runs.

The chain model of 453c42b, run on the records of those four cases,
wrote expected files identical byte for byte to the new model's, so the
replay of the checked close changes nothing for unarmed loads.

The CI list ran with the testbench as it stands, on a copy of the working
tree on top of cf82fa0 (`TOP_BUILD_JOBS=3 TOP_JOBS=2 tests/top/run.sh ci`),
and printed `12 passed, 0 failed`: `ci` matched 2 of 2 moments frames and
318 of 319 time-series frames (the missing one optional, as before), and
`stagger_ci` 2 of 2 and 256 of 256, its bring-up close taken in the cycle
after its write.

### Failed run and its fix

The first run on the working tree, with an earlier copy of the checked
close, passed every case but `check_cut`, which failed with every frame
equal to the model:

    FAIL radial 1.6 (epoch.radial) neither completed nor reported invalid
    FAIL invalid-radial message of radial 1.6 that the model does not expect (reason 02)

Radial 6 had found both banks held by the open load, so the corner turn
dropped it at its first pulse and sent its message, and the clock fault
came 241,338 cycles later, in the middle of its pulses. The radial was
therefore reported but never complete, and the chain model built drop
messages only for complete dwells. The model now builds the message of
every dropped dwell from its pulse 0, as the corner turn does, and the
testbench counts an invalid-radial message as the end of a radial. The
records of release 1.1's four load cases from that run give the same
expected files with the change.

### Planted faults

One throw-away copy of the clutter filter took two faults: `tables_loading`
a register later than `loading`, and a sweep that never reaches its
verdict. `load_unchecked` on it failed as it must:

    FAIL unarmed close taken 2 cycles after its write
    FAIL 1438 still reads 000001e1 after 2500 us, expected 00000000 under 00000020
    FAIL 1438 reads 000001e1, expected 00000100 under 000003ff
    FAIL moments frame 0 of radial 1 (epoch 1) missing

A `load_checked` or `sweep_crc` step with anything but a class or a class,
`without` and a vector stops `tests/top/stimulus.py` with an error.

### Unchecked

The three new cases ran with `+equal_adc_timing` only, not with the board
skews, and not in the coverage build. No other case of the full list ran
on the release 1.2 RTL here. A close written while a check runs, a table
write that stops a check, and a sweep that waits for a gate inside the
filter are left to the clutter filter's unit cases.

## The nine other staggered cases with the board skews

The nine staggered cases of the full list that had run only with equal ADC
timing ran once with the board skews and jitter of the other full-list
cases, on an export of 453c42b (the release 1.1 RTL of 87ad107) in which
only `+equal_adc_timing` was taken out of their rows of
`tests/top/cases.txt`: `tests/top/run.sh full mode_change return_uniform
load_drain load_cut basis_noise t1_change s5_commit s6_split s4_censor`,
nine cases side by side at low priority beside other work. Every case
passed, with the same frame counts as with equal timing.

| Case | Result | Frames equal to the model (moments, invalid radial, time series) | Simulated | Wall |
|---|---|---|---|---|
| `mode_change` | pass | 11/11, 9/9, 2,560/2,560 | 58 ms | 5,695 s |
| `return_uniform` | pass | 2/2, 4/4, 768/768 | 30 ms | 3,517 s |
| `load_drain` | pass | 8/8, 4/4, 1,408/1,408 | 30 ms | 3,554 s |
| `load_cut` | pass | 6/6, 7/8, 1,892/1,892 | 50 ms | 5,127 s |
| `basis_noise` | pass | 4/4, 6/6, 1,280/1,280 | 33 ms | 3,680 s |
| `t1_change` | pass | 6/6, 0/0, 768/768 | 39 ms | 4,277 s |
| `s5_commit` | pass | 5/5, 0/0, 640/640 | 33 ms | 3,694 s |
| `s6_split` | pass | 4/4, 0/0, 512/512 | 14 ms | 2,280 s |
| `s4_censor` | pass | 2/2, 0/0, 256/256 | 20 ms | 2,777 s |

`load_cut` leaves out one invalid-radial message, the one that its clock
fault cuts, as its equal-timing run does. The release run now has these
nine cases as the `skews` list of `tests/top/cases.txt` (`make skews`), so
they run with the board skews on the RTL of every release from 1.2 on.
This run was on release 1.1's RTL, before the release 1.2 changes.
