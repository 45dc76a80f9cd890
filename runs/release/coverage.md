# Line coverage of rtl/ from the top-level list

## Release RTL

`make coverage` ran on commit 17d7226, the release RTL, from a fresh clone
(snapshot of the tree at 13:30 UTC, 0 changed files). Both testbenches were
built with `--coverage-line` at `-j 4`, and the 14 cases of the CI and full
lists ran four at a time beside the eighteenth place and route, the
gate-level run and the rate runs (load 6 to 14 on 15 cores). The cases took
5,344 s and every one passed:

| Case | Result | Wall time | Lines alone |
|---|---|---|---|
| ci | pass | 275 s | 84.1 % |
| basic | pass | 1,969 s | 83.7 % |
| link | pass | 987 s | 84.6 % |
| registers | pass | 1,025 s | 94.0 % |
| slip | pass | 1,808 s | 84.6 % |
| stop | pass | 1,216 s | 84.6 % |
| pause | pass | 916 s | 83.9 % |
| cut | pass | 2,606 s | 84.7 % |
| resets | pass | 2,034 s | 84.9 % |
| span | pass | 1,882 s | 83.7 % |
| seams | pass | 2,043 s | 83.7 % |
| window | pass | 797 s | 82.7 % |
| flash_update | pass | 397 s | 45.8 % |
| gate | pass | 211 s | 82.6 % |

The coverage build differs from the plain one only in its counters and in
ending a failed case with `$finish`, so these are also the release's results
of the full top-level list on the release RTL.

    total        4569/  4757     96.0%
    units below 90%: none
    top-level line coverage 96.0% against 90%, every unit at least 90%: PASS

| Unit | Lines covered | Coverage |
|---|---|---|
| capture | 192 of 196 | 98.0 % |
| ddc | 239 of 241 | 99.2 % |
| burst | 401 of 416 | 96.4 % |
| corner | 235 of 260 | 90.4 % |
| clutter | 366 of 375 | 97.6 % |
| moments | 539 of 554 | 97.3 % |
| framer | 305 of 331 | 92.1 % |
| eth | 922 of 954 | 96.6 % |
| ctrl | 1,143 of 1,202 | 95.1 % |
| flash | 56 of 57 | 98.2 % |
| top | 49 of 49 | 100.0 % |
| common | 122 of 122 | 100.0 % |
| total | 4,569 of 4,757 | 96.0 % |

Of the 188 uncovered lines, 151 have a reason in
`tests/release/coverage_reasons.txt`. The lowest unit is still the corner
turn (90.4 %), whose 25 uncovered lines are the dead abort path (21), the
cut dwell (2), a dwell start with no free bank and the write-queue
overflow. The one new uncovered line, the in-range `return` of HB5's
`saturate()` moved by the pipelined enables, is of the uncounted kind and
got its reason after the run; the report was made again from the same
coverage files with it. The 37 lines without a reason (framer 22, eth_rx,
eth_tx and eth_mdio 12, moments 3) are traced in the last section. The
`rates` and `seams_full` cases of the rates list were left out, so the row
seam from 359 to 0 of the bypass map (3 lines of clutter_map) is not
counted here.

## Earlier run on 8307f9b

`make coverage` (`tests/release/coverage.sh`) was run once on commit 85440b2,
whose RTL is that of main at 8307f9b. The commits between them change only the
top-level runner, the two top-level testbenches and the coverage scripts. The
copy of the tree was taken at 09:11 UTC with no changed files. Both testbenches
were built with `--coverage-line` at `-j 4` and the cases ran four at a time
(`TOP_JOBS=4`) on a machine shared with other jobs. The whole run took
8,263 s, of which the two builds took about 15 minutes.

At 8307f9b `tb_top` did not build. The reset guard still named the supervisor's
old open handshake (`open_pending`, `open_ready`), which the move to an open
toggle had removed. It now watches the pulse timer's toggle update
(`decide && start_dwell`) in commit 85440b2, and main carries the same fix
since.

### Cases

Every case of the CI and full lists ran, the field update on its own testbench
(`tb_top_flash`) included. A failed case still writes its coverage file,
because the coverage build ends a failed case with `$finish`.

| Case | List | Testbench | Result | Wall time | Lines alone |
|---|---|---|---|---|---|
| ci | ci | tb_top | pass | 583 s | 84.1 % |
| basic | full | tb_top | pass | 3,959 s | 83.8 % |
| link | full | tb_top | pass | 2,204 s | 84.6 % |
| registers | full | tb_top | fail | 2,383 s | 94.1 % |
| slip | full | tb_top | pass | 3,591 s | 84.7 % |
| stop | full | tb_top | pass | 2,215 s | 84.7 % |
| pause | full | tb_top | pass | 1,595 s | 83.9 % |
| cut | full | tb_top | pass | 3,268 s | 84.9 % |
| resets | full | tb_top | pass | 2,659 s | 85.0 % |
| span | full | tb_top | pass | 2,361 s | 83.8 % |
| seams | full | tb_top | pass | 2,461 s | 83.8 % |
| window | full | tb_top | pass | 853 s | 82.8 % |
| flash_update | full | tb_top_flash | pass | 300 s | 45.5 % |

`registers` failed on four register checks that still expect the held
`TEST_RESET` bits, as the README expects on this RTL:

    FAIL  read 0018: status 0 data 00000000, expected status 0 data 00000001 under 0000003f
    FAIL  read 1100: status 0 data 12345678, expected status 1 data 00000000 under ffffffff

Its coverage is counted. `resets` passed here, on the pulse RTL.

Left out: `rates` and `seams_full` of the rates list. Each simulates about
1.35 s of 1,840-gate radials and takes about nine hours of CPU time. Not run
either: the SRAM pin-model and four-state checks of the runner, which cover
`sim/` only.

### Result

    total        4547/  4734     96.0%
    units below 90%: none
    top-level line coverage 96.0% against 90%, every unit at least 90%: PASS

| Unit | Lines covered | Coverage |
|---|---|---|
| capture | 192 of 196 | 98.0 % |
| ddc | 225 of 226 | 99.6 % |
| burst | 401 of 416 | 96.4 % |
| corner | 235 of 260 | 90.4 % |
| clutter | 370 of 379 | 97.6 % |
| moments | 539 of 554 | 97.3 % |
| framer | 305 of 331 | 92.1 % |
| eth | 922 of 954 | 96.6 % |
| ctrl | 1,137 of 1,196 | 95.1 % |
| flash | 56 of 57 | 98.2 % |
| top | 46 of 46 | 100.0 % |
| common | 119 of 119 | 100.0 % |
| total | 4,547 of 4,734 | 96.0 % |

No unit is below 90 %, so no unit needs its uncovered lines explained for
the release. The report lists them all the same. Of the 187 uncovered lines,
150 have a reason in `tests/release/coverage_reasons.txt`:

| Kind | Lines | Largest groups |
|---|---|---|
| reachable, no case drives it | 74 | the alignment retry after a failed first check (adc_ctrl), a clock loss during start-up (supervisor), the boot tally past its first word (flash_ctrl), a proc domain going down in the bridge, a cut dwell, a dwell over row 359 to 0 |
| unreachable in the top level | 35 | the corner turn's abort (21 lines), state machine defaults |
| error path no case reaches | 25 | bus time-out, gate 0 without its fit, malformed preamble, bad transmit descriptor, write-queue overflow, a count write that never ends |
| ran, not counted by Verilator | 16 | every `saturate()` branch and `log_pick_of()` item, each ending in `return` |
| no reason recorded | 37 | framer (22 lines), eth_rx and eth_tx flush and drain, moments clamps |

The corner turn's abort is dead logic in the top level. The supervisor raises
`fault` on the same ctrl_clk edge as `proc_rst_req`, and the corner turn's
fault synchronizer is reset by `proc_rst`, so `abort` never rises before the
reset has cleared the same state. It clears `fault` on the edge that releases
the reset.

Verilator 5.046 never counts the point of a branch whose statement is a
function's `return`: the return leaves before the count. A small module showed
this, where a function called four times left every `return` line at zero.
Such lines stay uncovered however often they run.

### Before and after

| Run | Cases | RTL | Lines | Coverage |
|---|---|---|---|---|
| previous record | `basic` and `registers` | 067ea1c snapshot | 4,337 of 4,602 | 94.2 % |
| this run | 13 cases of the CI and full lists | 8307f9b | 4,547 of 4,734 | 96.0 % |

With this run the union of `ci`, `link` and `registers` already gave 95.3 %.
`flash_update` added 37 lines of flash_ctrl, and the fault, span, seams and
window cases added none.

### Check of the check

The report step was seen to fail on a bad input each time:

* an unparsed line added to `window.dat`: `FAIL ...window.dat:5092: unparsed line`, exit 1;
* `seams.dat` moved away: `FAIL no coverage file from case seams`, exit 1;
* a file that is not a coverage file: `not a Verilator coverage file`, exit 1;
* a reason whose first line no longer matched the source, and a reason line
  with a missing field: exit 1;
* the `ci` case alone: `units below 90%: ctrl, eth, capture, corner`, total
  84.1 %, exit 1.

### Not checked

The RTL on main changed after 8307f9b (flash controller, pulse timer, RGMII
I/O), and a `gate` case joined the full list. Neither was measured here. When
main was merged, the flash_ctrl entries of the reasons file were moved with
their source lines (matched by text), not measured again, so a report made
from this run's kept coverage files no longer matches the new reasons file.
The 37 lines without a reason were not traced.

## Lines without a recorded reason in the release run

The report of the release run on 7c66995 still lists 37 uncovered lines
with no entry in `tests/release/coverage_reasons.txt`. We traced each of them
by reading the RTL around it, the top-level stimulus (`tests/top/stimulus.py`
and the scenario files) and the unit testbenches named below. Nothing was
simulated for this, and none of the stimuli proposed here has been run.
In the last column a case is named only where we read that it drives the
condition. No unit testbench was run with coverage for this, so that was not
measured either. The line numbers are those of the report. `rtl/` has not
changed since 7c66995, and it differs from 17d7226 only in the pulse timer,
so the same lines apply to the run above.

Several of the framer's lines are reached only when a transmit queue has no
room. The MAC drains every queue at line rate and ignores PAUSE, so a queue
lacks room only while its write side is held in reset by eth_tx_rst. A
`TEST_RESET` pulse does that for 64 ctrl_clk cycles, which can catch a frame
being written but is far too short to fill both halves of the moments
buffer. A longer outage comes from stopping `osc_25m`. PLL_ETH then loses
lock, and eth_tx_rst is held for as long as the oscillator stays stopped.

| Line | Code | Why no case reaches it | Reachable at the top level by | Unit testbench |
|---|---|---|---|---|
| framer.sv:207-211 | `if (fill_open && !same_frame) begin` | A gate of another frame arrives while a half is open, so the open half never saw its gate 63 or its radial's last gate. At the top level every radial reaches the framer whole and in order. A gate can only go missing upstream when the moment estimator drops it on overrun (moments.sv:170). | Unreachable, for the reason given at moments.sv:170 | tb_framer `moments_gaps` (gate 63 and a last gate left out) |
| framer.sv:215 | `fill_state <= FILL_IDLE;` | A gate that finds both halves waiting for the moments queue is lost. That needs the queue without room while two halves close, which takes thousands of cycles, and a test reset holds it for about 130 proc_clk cycles. | `osc_25m` stopped for more than three dwells | tb_framer `moments_lost`, tb_framer_accounting (lost last gates of radials 6 and 9) |
| framer.sv:299 | `else if (half_done && stage_after[s] != 0) ...` | The else branch runs only while an invalid-radial request stays in the stage. That takes two requests in one cycle, or a second request of one source before its slot is free, and no top-level case makes even one request (framer.sv:332). | No directed stimulus. The top-level sources are `radial_drop` and a lost last gate (`mom_cut` needs a moments overrun), and two of them would have to meet in one cycle. | tb_framer_queue "drop and cut together" and the other cases with two or three requests in one cycle |
| framer.sv:332-333 | `if (message_write && message_tail == 2'(k))` | No invalid-radial message is ever queued. That needs `radial_drop` from the corner turn, `mom_cut` from the moment estimator or a lost last gate (framer.sv:215). | A dwell dropped by the corner turn (listed for corner_turn.sv:474), or `osc_25m` stopped until a whole radial is lost | tb_framer `drops`, tb_framer_queue, tb_framer_accounting |
| framer.sv:335 | `message_after[k] <= message_after[k] - 1'b1;` | A queued message that waits behind moments frames and counts them down as they commit. It needs a message first. | `osc_25m` stopped as for framer.sv:332. The lost radial's message waits behind both halves and counts down once the clock returns. | tb_framer `drops` (two frames held by a short FIFO, then a drop) |
| framer.sv:422-423 | `if (!mom_fifo_ready) begin` | The moments queue drops ready while a frame is being written, one word per cycle for 6 + 4n cycles (n gates). `resets` places its eth_tx pulse after the frame has been committed, and `cut` resets eth_tx while the frame is on the wire. | `TEST_RESET` bit 4 timed so that the pulse starts while the framer writes a moments frame, just after a radial's last moments gate | None found. tb_framer `moments_fifo_reset` aims at it, but by our count of its commands ready drops about 90 cycles after the frame's commit. |
| framer.sv:615-616 | `if (!in_range) begin` | A gate outside the time-series range. Every scenario enables time series over all gates (`TS_FIRST_GATE` 0, `TS_GATE_COUNT` 2048). | A scenario with `ts_first_gate` above 0 or `ts_gate_count` below the gate count, or `TS_CONTROL` cleared while pulses run | tb_framer `time_series` (pulse 1 before `TS_CONTROL` is set, first gate 10) |
| framer.sv:638-639 | `end else begin` | A time-series frame that finds no room is dropped. A frame checks for room once, at its first gate, and no case's eth_tx reset has covered that cycle. | `TEST_RESET` bit 4 timed over the first gate of a pulse, or `osc_25m` stopped for longer than one PRT | tb_framer `ts_drops` (room held at 50 words) |
| framer.sv:656-658 | `TS_FLUSH: begin` | A frame whose gate count is not a multiple of four ends in a partial word. The frames of the cases have 4, 8, 32 or 40 gates. | A scenario with a gate count or `ts_gate_count` that is not a multiple of four (for example `ts_gate_count = 6`) | tb_framer `time_series` (one-gate frames of pulses 4, 6 and 9) |
| framer.sv:695-696 | `if (message_lost \|\| repeat_lost != 0)` | A fifth queued message, or a repeat in the stage. It needs invalid-radial requests first. | `osc_25m` stopped for about seven dwells, which loses the last gates of five radials while the two waiting halves hold the messages back | tb_framer_queue "queue of four among frames" and "cut repeated behind a drop" |
| framer.sv:698 | `message_overflow <= 1'b0;` | Only a write of 1 to `MOM_STATUS` clears the flag, and no case makes it. | A write of 1 to `MOM_STATUS`, with nothing else needed | tb_framer_queue "MOM_STATUS" (every case of that testbench also starts with the write) |
| eth_mdio.sv:117 | `step <= step + 3'd1;` | A setup write that is switched off (bit 31 of `PHY_SETUP0` to `PHY_SETUP3` clear). The setup runs at power-up and after a restart, both times with the reset values, which enable all four. | Bit 31 of one `PHY_SETUPn` written as 0, then bit 31 of `PHY_CONTROL` written as 1 | Not reached. tb_eth keeps the reset values, and its MDIO check expects all seven writes. |
| eth_rx.sv:182-184 | `queue_valid <= space;` | A kept frame whose length without FCS is not a multiple of four, so a partial word follows the held word. Both host models pad a frame to 60 bytes, and every frame that the cases send has a length that is a multiple of four, as the run shows. | A register request or ARP frame padded to 61 to 63 bytes | Not reached. tb_eth sends only 60-byte frames (`model/eth.py`). |
| eth_rx.sv:204 | `queue_data <= {1'b1, lane - 2'd1, word};` | The partial last word of such a frame. | As for eth_rx.sv:182 | Not reached, as for eth_rx.sv:182 |
| eth_tx.sv:344-345 | `if (flushed) begin` | The reply queue, the only one whose frames pass through DEST, is flushed by ctrl_rst alone. In `rsp_top` ctrl_rst also drives eth_tx_rst, and both synchronizers assert at once, so the transmitter is already in reset. | Unreachable (ctrl_rst also comes only at power-up) | Not reached. tb_eth applies `ctrl_reset` only together with `tx_reset`, after the reply has left. |
| eth_tx.sv:449 | `else                     state <= DRAIN;` | A frame whose words go on past the length in its descriptor. Every writer's descriptor matches its words: 20 + 16n bytes for moments, 20 + 9n for time series, 12 + 8 per alarm entry, 16 for a reply and 28 for ARP. | Unreachable | Not reached. The frames that tb_eth queues match their descriptors, apart from the refused one, which goes to DRAIN from CHECK. |
| eth_tx.sv:452-453 | `DRAIN:` | DRAIN follows only a refused descriptor (eth_tx.sv:333-336, an error path) or eth_tx.sv:449. | Unreachable | tb_eth `refused_then_drained` (a descriptor of length 0, then a good frame) |
| eth_tx.sv:455 | `default: state <= IDLE;` | Default branch of a state machine whose ten listed states are the only ones entered. Unlike the other defaults of this kind, it has no entry in the reasons file. | Unreachable | Not applicable |
| eth_tx.sv:467 | `DRAIN:   pop = head_valid;` | As for eth_tx.sv:452 | Unreachable | tb_eth `refused_then_drained` |
| moments.sv:170 | `if (pass_last) sums_side.last_gate <= 1'b1;` | A radial's last gate dropped on overrun while the lag pass holds a gate of the same radial. The clutter filter sends a gate once per several thousand cycles, and the estimator takes one every 544 (moments specification, Timing and rate). | Unreachable | tb_moments `last_overrun` (radial 5), tb_moments_cut (radial 1) |
| moments.sv:572 | `if (x > 25'sd32767)       clamp16 = 16'sh7fff;` | Reflectivity or ZDR above the top of the 16-bit code. The configuration writes only the unit's noise registers, so `Z_CAL` and `ZDR_CAL` stay 0 and the codes stay far below. | `ZDR_CAL` written as 0x7FFF. V is 1 dB below H in every scenario, so the uncalibrated ZDR is positive. | tb_moments `extremes` (`Z_CAL` and `ZDR_CAL` at 0x7FFF with a full-scale gate) |
| moments.sv:645 | `if (width_distance <= 0)           width <= '0;` | In the default width mode the width comes from log S less log \|R1\|. Without a noise correction \|R1\| cannot exceed S, and the scenarios' noise registers (0 or 256) leave S above \|R1\| on every gate. | `NOISE_H` and `NOISE_V` far above the channel noise (0xFFFFFF, for example), which makes S negative | tb_moments `extremes` (`NOISE_H` at 0xFFFFFF on a small steady phasor) |

By kind, the 37 lines come out as follows. A line counts under its
top-level kind, and separately under whether a unit case drives it.

| Kind | Lines |
|---|---|
| reachable at the top level with the stimulus named | 23 |
| unreachable in the top level | 13 |
| no directed top-level stimulus (framer.sv:299) | 1 |
| driven by a unit testbench case, as read | 26 |
| not driven by any unit testbench case that we read | 11 |

Apart from the default branch, the unreachable lines guard against
conditions that other units rule out: a moments overrun and the gap it would
leave in the framer's input, a flush of the reply queue without a reset of
the transmitter, and a transmit descriptor that is refused or shorter than
its frame. None of them looks like a bug. The DEST flush in eth_tx (344-345) is dead
logic in `rsp_top`, because ctrl_rst resets the transmitter in the same
instant. It is still reachable where eth_top stands alone.

The framer's rewrite of a moments frame after its queue is reset under it
(framer.sv:422-423) may have no test at all. In `moments_fifo_reset` the last
gate is followed by 360 idle cycles before ready drops for 7 cycles, while
the 64-gate frame is committed about 270 cycles after that gate. The case
passes either way, because a frame written once and a frame written twice
look the same at the sink. This was read from the commands, not run.

These reasons are not yet in `tests/release/coverage_reasons.txt`, so the
report still lists the 37 lines as having no reason.

## Stimuli for the lines without a reason

Two cases of the full list now apply the stimuli named in the table above,
and the thirteen lines that the table calls unreachable have their reasons
in `tests/release/coverage_reasons.txt`. The lines were found again by
their text, because the staggered update moved them.

`edges` runs three 8-gate dwells with the encoder turning backwards at
90 deg/s from 0.35 deg, time series of gates 3 to 7, `NOISE_H` and
`NOISE_V` at 0xFFFFFF, IDENTITY reads padded to 61, 62 and 63 bytes, a write
of 1 to `MOM_STATUS` and a PHY restart with `PHY_SETUP3` switched off.
`osc_stop` sets `ZDR_CAL` to 0x7FFF and stops `osc_25m` for 16.6 ms from the
first word of radial 0's moments frame. Both ran with coverage on, from
their own output folder, on the working tree on top of 537e3c8 (other
units had uncommitted changes in the clutter filter and the corner turn):

    TOP_OUT=<own folder> TOP_COVERAGE=<own folder> TOP_BUILD_JOBS=3 TOP_JOBS=2 tests/top/run.sh full edges osc_stop
    PASS edges (552 s)
    PASS osc_stop (842 s)
    2 passed, 0 failed

| Case | Compared with the model |
|---|---|
| edges | 3 of 3 moments frames, 384 of 384 time-series frames |
| osc_stop | 6 of 6 moments frames, 4 of 5 invalid-radial messages, 576 of 1,408 time-series frames |

Both had passed with the same figures before, `osc_stop` on the working
tree on top of 5ffd3eb (770 s) and `edges` on top of b73040f (426 s), that
is before the framer's moments header was registered one word ahead. In
that first run `edges` printed `case script: PASS`, but the runner failed it
because the coverage folder did not exist yet.

In `osc_stop` the framer lost the 40 gates of radials 2 to 6 while the
queue was held:

    osc_25m stopped inside a moments frame write
    host: frame of 101 bytes cut on the wire, allowed here
    osc_25m running again, eth_tx out of reset
    MOM_LOST 41 after the moments queue was held
    alarm entry: epoch 1 radial 6 reason 2

Radials 2 to 5 came out as invalid-radial messages with reason 2, as the
model expected. Radial 6 found the message queue full and ended as the
overrun alarm above, which excuses its message. The hold ran from cycle
307,091 to 1,901,731, radial 6's last gate reached the framer 124,730
cycles before its end and radial 7's first gate 76,290 cycles after it.
The 832 time-series frames that did not arrive are those the model marks
optional around the hold.

The two coverage files, merged and annotated against the RTL they were built
from, mark every line of the 23 as covered (line numbers of 537e3c8):

| Line | Stimulus | Case | Count |
|---|---|---|---|
| framer.sv:225 | both halves waiting, gate lost | osc_stop | 40 |
| framer.sv:355-356 | invalid-radial message queued | osc_stop | 4 |
| framer.sv:358 | queued message counting down the halves | osc_stop | 8 |
| framer.sv:510-511 | queue reset under a moments frame write | osc_stop | 1 |
| framer.sv:743-744 | gate outside the time-series range | edges | 1,152 |
| framer.sv:766-767 | time-series frame without room | osc_stop | 831 |
| framer.sv:784-786 | partial last time-series word | edges | 384 |
| framer.sv:823-824 | fifth message lost | osc_stop | 1 |
| framer.sv:826 | `MOM_STATUS` cleared | both | 2 |
| eth_mdio.sv:117 | setup write switched off | edges | 1 |
| eth_rx.sv:182-184, 204 | frames of 61 to 63 bytes | edges | 3 |
| moments.sv:614 | `ZDR_CAL` 0x7FFF | osc_stop | 69 |
| moments.sv:696 | noise above the signal | edges | 23 |

The bypass map's three lines (clutter_map.sv:168-170) were covered 8 times
in `edges`, whose second dwell swept from azimuth 0x0017 to 0xFFEE. That
branch is the lookup of a sweep whose last row comes before its first, so
the old reason was wrong: a forward crossing from row 359 to 0, as in
`seams_full`, gives a span of 1 and reads from its first row. The entry was
removed.

The lines still uncovered after both cases are the six of the table's
unreachable lines that lie in the framer (217-221) and the moment estimator
(187), and framer.sv:322, for which no directed stimulus exists. The eth_tx
lines of the new entries (351-352, 456, 459-460, 462, 473) were not hit in
either case.

The CI list ran on the working tree on top of b73040f, with the framer,
moment estimator and top-level changes of 537e3c8 already in it, and ended
with `12 passed, 0 failed`. Its two cases gave the frames of earlier runs,
so the stimulus of the existing cases is unchanged (the scenario writes and
steps of all 25 other scenario files also come out the same from the old
and the new `stimulus.py`):

    TOP_OUT=<own folder> TOP_BUILD_JOBS=1 TOP_JOBS=2 bash tests/top/run.sh ci
    compare: 2 of 2 moments frames, 0 of 0 invalid-radial messages and 318 of 319 time-series frames match the chain model
    compare: 2 of 2 moments frames, 0 of 0 invalid-radial messages and 256 of 256 time-series frames match the chain model

### Check of the check

* A copy of `model/chain.py` that skips the replay of the holds, run on the
  same stimulus, fails with `moments frame 0 of radial 2 (epoch 1) missing`
  for radials 2 to 5, `invalid-radial message of radial 1.2 that the model
  does not expect (reason 02)` for the same radials, and 6 of 11 moments
  frames matched.
* `osc_stop` with a stop of 2 ms, too short to lose a gate, fails with
  `161c reads 00000000, expected 00000001` and `MOM_LOST 0 after the
  moments queue was held`, while its frames still match the model.
* A reason whose first line was changed, and one without its reason field,
  stop the report with `no longer reads` and `unparsed reason line`.

### Not checked

The full list was not run with coverage on the current RTL, so the total and
the per-unit figures were not measured again, and that the thirteen new
entries match lines still uncovered in the whole list was read, not
measured. 38 older entries of the reasons file no longer match the current
RTL (the first is clutter_channel.sv:140), so `coverage.sh report` stops
until they are checked against a coverage run of the current RTL. The PHY
restart and the padded requests were judged by the register reads that
follow them, and no planted RTL fault was run against them.

The 38 entries were then checked against the RTL of 3f01aed by reading the
code, with no coverage run. 27 moved with their code and keep their reason
and kind. The bus time-out entry of regbus.sv now holds only the three lines
of its branch that the rewrite left unconditional (134-136). 11 were removed: the
six of the corner turn's fault abort, which release 1.1 deleted, the corner
turn's drop counter, overflow flag and cut flag, which are now assigned every
cycle and have no branch line left, and the unused-address defaults of the
clutter filter and the framer, which now take CONTROL writes (`registers`)
and `MOM_STATUS` writes (`edges`, `osc_stop`). `read_reasons()` reads all 58
entries on 3f01aed without an error. Whether each entry still matches an
uncovered line is known only after the next coverage run, which should also
show whether the new lines of this kind need reasons, for example the corner
turn's `bank_stage` default and the second `pass_last` line of moments.sv.

### Coverage of release 1.1

The release run of 69ee127 made that coverage run (runs/release/release_1_1.md).
Every one of the 30 cases passed. The report stopped on the log_pick_of()
entry of moments.sv, which the last RTL change had moved two lines down
(764 to 766), and one entry, the framer's gate of another frame while a
half is open, sat on a line that `load_drain` covers. With the first moved
and the second taken out, the report on the same data gave 96.7 % of rtl/
and every unit at least 93.5 % (ctrl). 41 of the 43 lines without a reason
got one by reading, and `registers` now makes the other two.
