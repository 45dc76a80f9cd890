Design review
=============

The plan was read against the requirements by engineers who had no part in
it, working concrete cases through it and recomputing its budgets. The table
keeps each fault they could show, its fix and the test or run that covers
it. Rows R1 to R11 come from the first reading, rows R12 to R14 from a second
reading of the plan, and rows M1 to M6 from the Murphi models and the
bit-exact model. Rows S1 to S5 come from a reading of the staggered-PRT
update's plan, rows S6 to S9 from writing its specification, and row S10
from the window check on the routed design. Rows U1 to U6 come from a
reading of release 1.2's plan. The last column names each covering check exactly: a check
of the CI list (tests/checks.txt) and its cases, a top-level case
(tests/top/cases.txt, marked where it is not in CI), an assertion, a Murphi
model or a run record. The document check (scripts/check_docs.py) fails when
a name does not exist. Where a fault or part of it has no covering check,
the row says so and why.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Read data cannot be captured two cycles after the read command:
       address out, tKQ, board and input setup add to about 10.7 ns of the
       10.42 ns period. A read after a write contends on the bus.
     - serious
     - Capture at the third proc_clk edge, sram_clk at 255 degrees (inside
       the 188 to 315 degree window of the routed I/O budget, 193 to 315
       with the plan's figures, which the SRAM pin model uses), one idle
       cycle at every change of bus direction.
     - Check ``corner``, case ``read_write_read`` (1,827 direction
       changes against the contention-checking SRAM model in ``make ci`` of
       the release run of 1ea4298). Check ``top``,
       cases ``zbt_phase255_setup``, ``zbt_phase255_hold``,
       ``zbt_phase190_read_hold``, ``zbt_phase320_command_hold`` and
       ``zbt_no_turnaround``, where the last three must fail. Top-level
       case ``basic`` (full list, not in CI) made 139 read, write, read
       sequences at 255 degrees with no pin error on the release 1.0 RTL,
       record ``runs/top_level.md``, and passed on the release 1.1 RTL in
       the coverage run of the release of 69ee127, whose sequence count was
       not recorded. The window from routed I/O delays is 188 to
       315 degrees on seed 1, record ``runs/pnr/12_io_budget.md``.
   * - R2
     - The register link locks out or misanswers: a host restarting at
       sequence 1, a reboot whose reply is lost, two clients with equal
       numbers, a write to a dead domain that blocks the bus.
     - serious
     - Session open, four sessions keyed by client address and port, stored
       reply per session, negative reply out of window, domain-down status at
       once, reboot reply on the wire before PROGRAMN.
     - Murphi model ``murphi/register_link.m`` (two cuts, no error,
       record ``runs/murphi.md``). Check ``eth``, cases
       ``host_restart_open``, ``host_restart_sequence_1``,
       ``old_session_refused``, ``write_b1`` (a second client at sequence
       1), ``write_a3_reply_lost``, ``repeat_a3``, ``out_of_window``,
       ``domain_down``, ``target_never_answers``, ``reboot_reply`` and
       ``evicted_session``. Check ``flash``, case ``no reboot before the
       reply has left``. Check ``ctrl``, case ``proc write during the fault
       is refused at once``. Top-level case ``link`` (full list, not in
       CI), with a bypass-map write repeated three times across a clock
       fault.
   * - R3
     - Every power cycle runs the factory image, a corrupt update leaves the
       device unconfigured, and the jump table is not protected.
     - serious
     - Flash layout with boot record and jump table, boot attempt record,
       controller refuses the factory image, boot record, tally and
       jump-table sectors.
     - Check ``flash``, cases ``flash image builds and checks``,
       ``factory_bootaddr``, ``update_bootaddr``, ``update_no_multiboot``,
       ``jump_address``, ``record_overrun``, ``jump_sector_data``,
       ``tally_gap``, ``count_sector_data`` and ``rtl_ranges`` (nine
       planted bad images, each caught), ``no refused command reached the
       flash`` and ``factory stays and reports the failed update``.
       Top-level case ``flash_update`` (full list, not in CI): 16 refused
       erases and programs of the factory image, record sector and
       jump-table sector reach the flash with no frame, and a corrupt update
       falls back through the jump record to the factory image under an
       emulated configuration engine. No covering check: the fallback on a
       board, which needs the device's own configuration engine.
   * - R4
     - A data-clock gap shorter than the presence window slips a crossing by
       one sample silently (97 cycles on adc_v_clk gives 112.5 degrees of
       differential phase at a 30 MHz IF).
     - serious
     - Per-cycle pointer-offset check in each crossing, a slip is a clock
       fault with the full restart.
     - Check ``capture``, cases ``gap of 97 cycles slips V only``,
       ``gap of 98 cycles slips V only`` and ``gap of 99 cycles slips V
       only``, each followed by the V stream at its model latency. Check
       ``ctrl``, case ``97-cycle V gap is a slip fault``, with the latency
       of every channel unchanged after the restart. Top-level case ``ci``
       (in CI) has a 97-cycle gap on adc_v_clk with its alarm and restart.
       Top-level case ``slip`` (full list, not in CI) has gaps of 97, 98 and
       99 cycles.
   * - R5
     - The restart never happens because the presence dividers are held in
       reset with the ADC domains.
     - serious
     - Presence dividers and toggles outside the ADC resets.
     - Check ``ctrl``, cases ``clock loss flagged``, ``all clocks
       back``, ``B clock loss is a fault`` and ``B clock back``: all data
       clocks stopped for 50 us, then adc_b_clk alone, and both restart.
       Top-level case ``stop`` (full list, not in CI).
   * - R6
     - One fixed noise power per channel is wrong after an order-24 filter,
       which removes 25/128 of the noise: weather at 0 dB SNR reads 1.37 dB
       low.
     - serious
     - Per-order lag-0, lag-1 and lag-2 noise terms from a table built with
       the basis.
     - Record ``runs/stats.md`` (``make stats``, not in CI): filtered
       -0.09 dB against bypassed +0.02 dB at 0 dB SNR, and -1.17 dB when
       the noise is treated as white. Check ``clutter``, case ``tables up
       to date``, and the three noise terms of every gate compared with the
       model.
   * - R7
     - Bypass by the first pulse's azimuth lets clutter through when the
       dwell spans a clean row and a cluttered one.
     - moderate
     - Bypass only where every row the dwell swept is clean, walking either
       way across 0 degrees.
     - Check ``clutter``, case ``bypass outcomes``: a dwell over a
       clean row 100 and a cluttered row 101 is filtered, and sweeps across
       0 degrees both ways. Top-level case ``span`` (full list, not in
       CI).
   * - R8
     - The bypass map fits 36 EBR only with dense packing across rows.
     - moderate
     - Rows of 52 words of 36 bits in 37 EBR banks of 512 x 36, written
       out by hand.
     - Check ``clutter``, case ``bypass outcomes``, with the three seam
       bins written and then looked up. Record ``runs/ooc/release_1_1.md``:
       46 EBR for the clutter unit out of context on the release 1.1 RTL,
       37 of them the map, at 140.3 MHz with the heap placer (record
       ``runs/ooc/clutter_heap.md``). Top-level case ``seams``
       (full list, not in CI) covers a word seam inside one row. Top-level
       case ``seams_full`` (rates list, not in CI) passed on the release 1.0
       RTL and on the release 1.1 RTL in the release run of 1ea4298,
       record ``runs/top_rates.md``.
   * - R9
     - A received 0xFFFF PAUSE holds transmit for 33.5 ms and the alarm
       misses 100 us.
     - moderate
     - PAUSE counted and ignored, no pause advertised.
     - Check ``eth``, cases ``pause_then_alarm`` and
       ``pause_counted``. Top-level case ``pause`` (full list, not in CI)
       puts the alarm on the wire within 100 us after a PAUSE 0xFFFF, and
       top-level case ``link`` (full list, not in CI) sees the link answer
       within 100 us of one.
   * - R10
     - Resets drop committed frames and a radial's last gates without a
       trace.
     - moderate
     - Radial stays in flight until its last frame has left the MAC, frames
       carry radial, index and count, alarms repeat until acknowledged,
       configuration kept across a proc reset, each domain reset's losses
       stated in the supervision section.
     - Check ``ctrl``, cases ``radials 1 and 3 handed over as invalid
       with restart 0`` and ``radials 20 and 21 reported after the eth_tx
       reset``. Check ``supervisor``, cases ``proc test reset reports radial
       10 with reason 4 and restart 0`` and ``eth_tx reset reports radial
       200 only, with reason 4``. The configuration kept across a proc
       reset: check ``timer`` case ``timer_keep_config``, check ``burst``
       case ``burst_keep_config``, check ``ddc`` case ``keep_config``, check
       ``moments`` case ``keep_settings`` and check ``framer`` case
       ``keep_settings``. Top-level case ``cut`` (full list, not in CI)
       passed on the landed RTL, record ``runs/top_level.md``. Top-level case ``resets`` (full list, not in
       CI) resets each domain alone through one TEST_RESET pulse in
       mid-traffic. It passed on a41f6b1 with no transfer taken in reset,
       record ``runs/top_level.md``, and on the release 1.1 RTL in the
       coverage run of the release of 69ee127, record
       ``runs/release/release_1_1.md``.
   * - R11
     - Fit-before-gate-0 was assumed, not stated. With the built
       downconverter the H and V chains are only 62 cycles longer than B,
       so a window ending at the end of blanking leaves no margin.
     - moderate
     - Inequality stated with its figures in the burst-fit section; the
       window must end 9 B samples before blanking ends, and the pulse timer
       refuses a setting that breaks it.
     - Assertion ``gate0_has_fit`` in the derotator. Check ``burst``,
       case ``burst_r11`` at the shortest blanking and longest window, and
       the same case with the fit held back one cycle more than its
       smallest slack, which must fire the assertion. Top-level case
       ``ci`` (in CI) and top-level case ``window`` (full list, not in CI)
       run with the assertion. No covering check: the pulse timer's refusal
       of a window that ends inside the margin, because no timer or burst
       case writes such a window before a dwell boundary.
   * - R12
     - An update that loads but cannot be reached over Ethernet clears its
       boot attempt and is entered again at every power-up.
     - serious
     - The attempt stays pending until a host confirms the running update;
       an unconfirmed update reboots into the factory image after a
       timeout.
     - Check ``flash``, cases ``attempt marked pending before the
       reboot``, ``unconfirmed update reboots at the timeout without a
       request``, ``attempt left pending`` and ``failed mark not
       programmed again at the next start``, and cases
       ``no_pending_mark``, ``timeout_ignored`` and ``factory_reenters``,
       each a fault in a copy of the controller that must be caught. Top-level
       case ``flash_update`` (full list, not in CI): an update that loads
       and is never confirmed reboots 600 timer seconds after it loaded,
       the factory image stays at that and the next power-up, and a
       confirmed update is entered at two later power-ups.
   * - R13
     - A clock fault can discard a radial's last moments frame from the
       transmit FIFO after the radial has left the in-flight list.
     - serious
     - A radial leaves the in-flight list only when the MAC reports that its
       last moments frame has been fully transmitted.
     - Check ``ctrl``, cases ``radials 1 and 3 handed over as invalid
       with restart 0`` (radial 2 was sent) and ``only radial 22 left for
       the proc flush`` (radials 20 and 21 were reported at an eth_tx
       reset, and a later sent notice of 20 is ignored). Check ``eth``, case
       ``moments_radial_sent``: radial_sent rises after the frame's last
       byte. No covering check: a clock fault while the last moments frame
       waits behind a time-series frame, which only a top-level case could
       reach.
   * - R14
     - A bypass-map write reported as domain-down may already have been
       applied, so a repeated write lands one word later.
     - serious
     - Every map write carries its absolute word address, so repeating it is
       harmless. Domain-down leaves the outcome of an access in progress
       unknown, as the interface document states.
     - Check ``clutter``, case ``collision seen``: a host write meets
       the lookup of the same word, and every map write is made by address.
       Top-level case ``link`` (full list, not in CI): a bypass-map write
       sent three times during a clock fault is answered with domain down
       each time, and after the restart it is written again and MAP_WRITE
       reads back the same word.
   * - M1
     - Corner-turn model: a drained bank was freed in the cycle its last
       read was issued, so the writer took it with that read on the pins.
     - serious
     - A bank is free from the fifth cycle after its last read command.
     - Check ``corner``, cases ``release_-2`` to ``release_6``.
       Murphi model ``murphi/corner_turn.m``, record ``runs/murphi.md``.
   * - M2
     - Register-link model: a repeat answered from the store while its
       original still runs gets the previous reply.
     - serious
     - A repeat that arrives while its original runs is dropped.
     - Check ``eth``, case ``duplicate_while_running``. Murphi model
       ``murphi/register_link.m``.
   * - M3
     - Register-link model: session numbers that restart after a reboot let
       a request delayed across the reboot run in the new session.
     - serious
     - Session numbers carry the boot count, which the flash controller
       keeps in a tally that grows at every boot.
     - Check ``eth``, cases ``old_boot_request_refused`` and
       ``stale_session_after_reboot``. Check ``flash``, cases ``boot count
       becomes valid``, ``empty tally counts the first boot as 1`` and
       ``full tally rolls into the next epoch``. Top-level case
       ``flash_update`` (full list, not in CI) reads the boot count in the
       high byte of every new session number.
   * - M4
     - Register-link model: a host that reuses an open nonce takes stale
       replies as its own.
     - moderate
     - An open that repeats the live session's nonce returns that session
       unchanged; hosts never reuse a nonce (interface document).
     - Check ``eth``, case ``open_repeated_nonce``. Murphi model
       ``murphi/register_link.m``.
   * - M5
     - Bit-exact model: order thresholds that leave the clutter residue
       6 dB under the noise bias reflectivity by +1.33 dB at 0 dB SNR.
     - serious
     - Thresholds leave the residue 14 dB under the noise.
     - Record ``runs/stats.md`` (``make stats``, not in CI): +1.33 dB
       at 0 dB SNR with the residue 6 dB under the noise, -0.09 dB with 14
       dB. Check ``clutter``, case ``tables up to date``, with every gate
       compared with the model at the regenerated thresholds.
   * - M6
     - Corner-turn Murphi model with ``proc_rst``: reads still in the SRAM
       pipeline at the reset must not return into a buffer half. A copy of
       the RTL that keeps them passed every corner-turn case of release
       1.1, because no half is loaded again that soon.
     - minor
     - None needed in the RTL, which drops them. The testbench checks that
       read data only returns into a half that is loading.
     - Check ``corner``, cases ``fault_reset_reads`` (a two-edge
       ``proc_rst`` with reads in all four stages) and
       ``fault_reset_drain``. Murphi model ``murphi/corner_turn.m``
       (``make model``).
   * - S1
     - A table load corrupts the dwell being filtered. Loaded word by word
       while gates are filtered every 213 us or less, a uniform dwell
       drained during a 2:3 load with basis vectors 0 to 9 overwritten gets
       40.2 dB instead of 52.7 dB. A load cut by a host restart or a clock
       fault leaves a part-new table on every later dwell.
     - serious
     - Explicit load. The opening write marks the tables loading, no drain
       starts, the dwell being drained ends invalid (reason 5), and the
       closing write sets the class tag. Nothing but configuration clears
       the mark.
     - Check ``clutter``, case ``table_load`` (a load opened across a
       drain, one opened during a gate, and one cut by proc_rst).
       Top-level cases ``load_drain``, ``load_cut`` and ``mode_change``
       (full list, not in CI) open a load while a dwell drains, which then
       ends with reason 5, and cut a 2:3 load halfway by a clock fault,
       which stays open across the restart while no dwell drains until a
       full load closes it, every frame equal to the model, record
       ``runs/top_level.md``. Top-level case ``stagger_ci`` (in CI) loads
       the 2:3 tables in full through the link.
   * - S2
     - The order thresholds are outside the class check. A host that keeps
       release 1.0's thresholds (top class at order 28) and switches to 2:3
       filters its strongest clutter at order 28, 47.5 dB.
     - serious
     - Thresholds are computed per class by the basis generator and loaded
       and tagged with the basis and noise terms in the same load. A close
       is taken only once every threshold entry of its class was written
       since the open, otherwise the load stays open.
     - Check ``clutter``, case ``close_refused``. A 2:3 load without
       threshold 36, or with threshold 1 only selected, is refused at the
       close (bit 1 of the load register set), and the 2:3 and uniform dwells that
       follow end with reason 5. Once the entry is written the close is
       taken and a 2:3 dwell is filtered above order 28, and a uniform load
       of threshold entries 1 to 28 is taken. Case ``table_load`` covers a
       close with class code 3. Top-level case ``basis_noise`` (full list,
       not in CI) loads only the 2:3 basis and noise terms and closes with
       class 2:3. The close is refused (the load register reads 3), and while
       the load stays open no 2:3 dwell goes out valid. One waits in the
       corner turn and the next four are dropped with reason 2. After the
       host writes the 2:3 thresholds and closes again, the held dwell is
       filtered at orders up to 33, with every frame equal to the model
       (working tree on top of c3ba719, record ``runs/top_level.md``). The
       same case fails on c3ba719, which takes the first close.
   * - S3
     - Tagging the tables with the interval pair is wrong, because a
       polynomial basis does not change when time is scaled. A release 1.0
       host that changes its uniform PRT would get invalid radials, and
       exempting uniform dwells lets a return from 2:3 filter with the 2:3
       basis (40.7 dB at order 24).
     - serious
     - Tables are tagged with the ratio class, uniform at configuration.
       T1 travels with the dwell for velocity scaling only.
     - Check ``clutter``, case ``table_load`` (a dwell whose class differs
       from the tag is dropped with reason 6). Top-level cases
       ``return_uniform``, ``t1_change``, ``mode_change`` and ``s6_split``
       (full list, not in CI) end every uniform dwell with reason 6 after a
       return to uniform without a reload, filter every 2:3 dwell across a
       T1 change from 12 to 18 ticks without a reload, and change a uniform
       PRT through release 1.0's two writes with no table write, every
       frame equal to the model. Top-level case ``ci`` (in CI) runs release
       1.0's register script, every frame equal to the model.
   * - S4
     - High-order fits unfold staggered gates into the wrong interval. At
       2:3, order 30 and 50 dB clutter, weather at +14.0 m/s and 20 dB SNR
       lands in the wrong interval on 85 % of gates.
     - serious
     - The model fixes the highest reliable order per class
       (UNFOLD_ORDER), and gates filtered above it get the velocity
       censor flag. The unfolding bound is checked under clutter at the
       selected orders.
     - Top-level case ``s4_censor`` (full list, not in CI): weather at
       14 m/s and 20 dB SNR under 50 dB clutter at 2:3, the clutter gates
       filtered at orders 26 to 28 and each with flag bits 7 and 1, every
       frame equal to the model, record ``runs/top_level.md``. Top-level
       case ``stagger_ci`` (in CI)
       checks the censor on a gate filtered at order 22. The unfolding
       figures come from ``make stats``.
   * - S5
     - Two interval entries cannot be changed legally one at a time. From
       2:3 at (1,000, 1,500) to (1,844, 2,766) the timer passes through an
       illegal pair, and a dwell boundary between the writes splits the
       change.
     - moderate
     - One committed setting (``PRT_STAGGER`` and ``PRT_COMMIT``), checked
       at the commit and taken at the next dwell boundary.
     - Check ``timer``, cases ``timer_s5`` (a dwell boundary between the
       two writes and a commit at pulse 57, each dwell with one legal
       setting), ``timer_stagger`` and ``timer_commit_timing``.
       Top-level case ``s5_commit`` (full list, not in CI) commits a new
       2:3 T1 at pulse 57, reads the new T1 back from the timer only from
       the next dwell on, and holds every pulse of each dwell to one
       setting and its intervals.
   * - S6
     - Release 1.0's own path has the same split. A host changing its
       uniform PRT writes ``PRT_DATA`` twice, and a boundary between the
       writes runs a whole dwell as an unnamed staggered pair with uniform
       tables.
     - moderate
     - A uniform table whose entries differ is held back at the boundary,
       and the timer keeps the previous pair until both entries agree.
     - Check ``timer``, case ``timer_held_back``. Top-level case
       ``s6_split`` (full list, not in CI) writes the first interval entry
       at pulse 120 and the second after the next dwell boundary.
       The dwell between them keeps the old PRT of 12 ticks on every
       pulse, the next one runs at 16, and every frame equals the model.
   * - S7
     - The time-series and moments headers have 15 free bits for an
       interval, and a staggered T2 of up to 65,535 ticks would not fit.
     - minor
     - The commit refuses T2 above 32,767 ticks (54.6 ms).
     - Check ``timer``, case ``timer_commit_refused``.
   * - S8
     - A radial cut in the clutter filter while its earlier gates are still
       in the moment estimator would reach the framer before them, so the
       invalid-radial message would come before the radial's last gates.
     - moderate
     - The moment estimator holds a drop until none of the radial's gates
       is left in it, and only then raises ``mom_cut``.
     - Check ``moments``, cases ``drop_cut`` and ``drop_overrun``.
   * - S9
     - Clamping the forced order and L at the new highest order changes
       what a release 1.0 host reads back. A forced order of 30 reads 28 in
       release 1.0 and would read 30.
     - minor
     - Both are clamped at the write to the loaded class's highest order
       (28 for uniform).
     - Check ``clutter``, case ``staggered`` (forced order and L clamps in
       the uniform and the staggered classes).
   * - S10
     - The ADC crossings' write pointers reach their proc_clk synchronizers
       0.2 to 2.2 ns (H) and -1.3 to 2.9 ns (V and B) before the sampling
       edge on the routed release 1.0 clocking, against the clock plan's
       2.5 to 7.9 ns, because PLL_PROC's fabric feedback leaves the proc_clk
       network uncompensated. After a restart V or B can take one sample
       more latency than H.
     - major
     - PLL_PROC is fed back from CLKOS2 and CLKOP and CLKOS move 20 VCO
       eighths (4.34 ns) later, so every pointer lands inside the window
       with the assumed DCO skew. The simulation model takes its reference
       after the uncompensated insertion, so it shows the routed latency.
     - Run record ``runs/pnr/adc_window.md`` (the window check of every
       seed in ``make pnr-seeds``) and record ``runs/pll_latency.md``.
   * - U1
     - A release 1.1 host can never close a load. It sends the 4,886
       writes that release 1.1's generator prints and never writes the CRC
       register, so every close would mismatch, the load stay open and
       every radial end with reason 5, also after the documented retry.
     - serious
     - The ``TABLE_CRC`` write arms the check for that load, and every
       open disarms it. An unarmed close follows release 1.1's threshold
       rule and sets the unchecked bit of ``TABLE_LOAD``.
     - Top-level cases ``mode_change``, ``load_drain``, ``load_cut`` and
       ``return_uniform`` (full list, not in CI), release 1.1's load cases
       with their scenario files unchanged and no CRC write. Top-level case
       ``load_unchecked`` (full list, not in CI) reads the unchecked bit set
       after an unarmed close and clear after an armed one. Check
       ``clutter``, case ``checked_close``.
   * - U2
     - The class code is outside the CRC. Every class loads the same entry
       set, so a 3:4 image closed as 2:3 would match, be tagged 2:3 and
       filter 2:3 dwells with a basis that is not orthonormal over their
       pulse times, all valid.
     - serious
     - The CRC starts with the class code, and the sweep seeds it with the
       close's class code.
     - Check ``clutter``, case ``checked_close``: a 3:4 image with its own
       CRC closed with the 2:3 code and a uniform image closed as 2:3 are
       refused with reason 2, and the next correct load closes.
   * - U3
     - The release 1.0 frame comparison cannot pass. Release 1.0's
       ``registers`` case reads ``VERSION`` and ``UNFOLD_ORDER``, which
       release 1.2 answers differently by design, and with main's own PLL
       setting every epoch after a restart starts one sample earlier (0 of
       1 moments and 0 of 128 time-series frames equal in epoch 2 of the
       CI case).
     - serious
     - Both builds take release 1.0's clock model. A committed list of the
       reads that differ by design, each checked against its own expected
       value, and every other difference fails. The planted difference
       lies outside that list.
     - Record ``runs/compat.md``: the compatibility step of the release
       run (make compat) over every case of release 1.0's list, and its
       planted-difference run.
   * - U4
     - A sweep cut by a clock fault leaves no trace. After the restart
       ``TABLE_LOAD`` would read like an open load never closed, so a host
       polling for the close or a refusal waits while every radial is
       dropped.
     - minor
     - A ``proc_rst`` during the check refuses the close with reason 3,
       kept with the load state.
     - Check ``clutter``, case ``check_events`` (``proc_rst`` inside the
       sweep, reason 3, the load open, the next armed close taken).
       Top-level case ``check_cut`` (full list, not in CI), a clock fault
       inside the check.
   * - U5
     - The sweep does not own the read ports. A load holds only drain
       starts, so a gate already inside the unit (up to about 5,000 cycles
       of projection and threshold scan at order 36) still reads the basis
       and thresholds, and a fast thresholds-only reload would sweep
       against that gate and mismatch.
     - minor
     - The sweep starts only when no gate is inside the unit.
     - Check ``clutter``, case ``check_events`` (a close written while a
       gate is inside the filter waits for it and is taken).
   * - U6
     - The clutter unit's LUT budget is tight. Release 1.1 leaves about
       365 LUTs under the tenth (4,933 of about 5,298), and a word-wide
       CRC-32 with read-back multiplexers and comparator is about 330 to
       450 LUTs.
     - minor
     - A bit-serial CRC (1.63 ms of sweep) and the unit's figure in the
       growth table before landing.
     - ``make unit-stat`` against release 1.0's baseline, record
       ``runs/update/unit_growth.md``.
