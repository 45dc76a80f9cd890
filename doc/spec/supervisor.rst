Supervision, restart and register decode
========================================

The control plane runs on the 48 MHz ``ctrl_clk``, which depends neither on
the radar reference nor on the PHY. The supervisor watches the three data
clocks, the PLL_PROC lock and the three crossing slip flags. When one of them
fails it stops the processing domain and the ADC domains, flags the loss and
hands every radial in flight to the alarm framer as invalid. When the clocks
are back it brings the domains up again in the same order as at power-up.
Nothing is reconfigured on the way.

Supervision
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
     - Figure
   * - Data clock present
     - ``adc_present_toggle[x]`` (an edge every 16 data clock cycles, 167 ns) has changed within the window
     - 96 ``ctrl_clk`` cycles, 2.0 us
   * - PLL_PROC locked
     - ``proc_locked`` high
     -
   * - Crossing in step
     - ``slip[x]`` low
     -
   * - Clocks back
     - all three present without a break
     - 48,000 cycles, 1 ms
   * - Lock after the PLL reset
     - ``proc_locked`` seen high
     - within 1 ms, else the PLL reset is applied again

All of these come from other clock domains and go through two-flop
synchronizers. The toggles are made outside the ADC domain resets, so the
supervisor sees a clock come back while its domain is still held.

Fault and restart
-----------------

The supervisor runs one sequence at power-up and after every fault.

.. list-table::
   :header-rows: 1

   * - State
     - Outputs
     - Leaves when
   * - Wait for clocks
     - ``proc_clk_en`` low, ``proc_rst_req``, ``adc_rst_req[2:0]`` and ``pll_proc_rst`` high
     - all three clocks have run for 1 ms and no lane check is still busy
   * - Wait for lock
     - ADC resets and ``pll_proc_rst`` released
     - lock (to the lane check), or a clock lost or 1 ms gone (back to wait)
   * - Lane check
     - the ADC sequencer runs (below)
     - sequencer done, or a clock or the lock lost (back to wait)
   * - Enable
     - ``proc_clk_en`` high
     - 16 cycles later
   * - Run
     - ``proc_rst_req`` released, ``fault`` low
     - any check fails
   * - Flush
     - everything held as in the first state, ``fault`` high
     - every radial in flight handed over

The lane check is done by the ADC block, one channel after the other. It sets
the ADC to the checkerboard over SPI and runs the word check. A channel that
fails is set to the fixed word, searched, set back to the checkerboard and
checked again. Every ADC is then put back to normal output. A channel still
failing sets ``ALIGN_FAILED`` in the status word and the restart goes on,
so the host can see which lanes are bad in ``LANE_SUMMARY``.

A fault is declared in the cycle after the failing check is seen. It sets
``CLOCK_FAULT`` and its cause in the sticky status word, counts one fault,
drops ``proc_clk_en`` and raises all resets in the same cycle. ``fault``
stays high from the declaration until the run state is reached again. At
power-up the sequence starts in the first state with ``fault`` low.

Timeline of a loss
~~~~~~~~~~~~~~~~~~

A loss of the reference stops all three data clocks. The presence window
starts at the last toggle edge, which comes before the stop, so the presence
check declares the fault within 2.0 us plus two synchronizer cycles. A slip or a lock loss usually comes
sooner. The status bit is set in the next cycle. The MAC crosses it to
``eth_tx_clk`` (under 1 us), waits for at most one frame of 1,518 bytes
(12.3 us) and sends the alarm frame (about 1 us). The loss is therefore on the
wire within 2 + 1 + 12.3 + 1 = 16.3 us, against the requirement of 100 us.

The restart after the clocks return takes 1 ms, the PLL lock time, about
15 us of SPI and checks per channel (three 24-bit SPI frames at 6 MHz and a
264-cycle check), 0.83 ms more for each channel that needs a search, and 16
cycles. Acquisition starts again with the next dwell.

Radials in flight
-----------------

The supervisor keeps a list of the radials that have been opened and not yet
finished, so that every radial is accounted for. A radial is opened by the
pulse timer's ``radial_open`` and ends in exactly one of three ways: its last
moments frame leaves the MAC (``radial_sent``), an invalid-radial message in
the moments stream (which is a last frame too, so it also raises
``radial_sent``), or an alarm entry pushed from this list. The list holds 4
entries. At most three radials are between their first pulse and their last
frame (one filling, one draining and one whose last frames wait in the
transmit FIFO), and the fourth covers a new radial that opens before the sent
notice of an old one arrives. A notice that finds the list full sets
``LIST_OVERFLOW``. A ``radial_sent`` for a radial that is no longer on the
list is ignored.

Each entry holds the radial, its azimuth, the restart number of the period in
which it opened and a lost flag. An entry leaves the list at the first of
these events:

.. list-table::
   :header-rows: 1

   * - Event
     - Entries that leave
     - Alarm reason
   * - ``radial_sent``
     - every entry with that radial number
     - none
   * - clock fault
     - every entry, 32 cycles after the declaration
     - 1
   * - proc test reset
     - every entry, 32 cycles after the pulse starts
     - 4
   * - eth_tx reset
     - the entries marked lost, once eth_tx is out of reset
     - 4

Entries are pushed to the alarm framer one per cycle, with the restart number
that they carry, so the radials cut by a fault carry the number from before
the restart. The MAC's alarm input must therefore take up to four pushes on
consecutive cycles. The status word itself raises the alarm frame, so a fault
with no radial in flight still reaches the host.

Open notice
~~~~~~~~~~~

The pulse timer flips ``open_toggle`` and loads ``open_radial`` and
``open_azimuth`` on the same proc_clk edge that raises ``radial_open``. These
three flops are reset only by ``cfg_rst``, so a ``proc_rst`` that follows at
once cannot take the notice back, and no later proc_clk edge is needed to
send it. The supervisor synchronizes the toggle and the word with
``cdc_sync`` and takes the word one ctrl_clk cycle after the toggle change is
seen, when every bit has settled (the next notice comes a dwell later). A
notice reaches the list within five ctrl_clk cycles of the edge, at any state
of the supervisor. When proc_rst asserts at the very edge that would raise
``radial_open``, the toggle may flip while ``radial_open`` stays low, and the
radial is then reported although no ``radial_open`` was seen. It is never
the other way round.

Flush on a proc reset
~~~~~~~~~~~~~~~~~~~~~

A clock fault or a proc test reset asserts ``proc_rst``, which clears the
moments queue with every frame in it, so no radial on the list can finish
normally. The supervisor waits 32 ctrl_clk cycles and then pushes every
entry. The wait lets a notice from the last proc_clk cycles before the reset
reach the list, and lets a last frame that had already left the queue
whole (its transmission is not cut) raise ``radial_sent`` first. Both take
under 16 cycles. The proc test reset pulse lasts 64 cycles, and no radial of
the next period can open for several hundred cycles after it, so the flush
never meets a new radial.

Lost frames on an eth_tx reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An eth_tx reset cuts the frame on the wire and flushes every frame in the
moments queue, while the framer writes again the frame it was writing. The
framer reports every commit to the moments queue (``mom_commit`` with the
radial number), and the supervisor keeps the radial of the last commit since
``proc_rst`` in proc_clk. When eth_tx_rst, synchronized into proc_clk, rises,
that radial is captured and sent to ctrl_clk with a toggle, the same way as
the open notice. No commit can happen from the moment the reset asserts, so
the captured radial is the last one committed before the reset began. Every
entry opened no later than that radial (``(captured - radial) mod 65,536``
below 32,768) is marked lost. Once ``eth_tx_rst``, seen through an
``rst_sync`` in ctrl_clk, is released, the marked entries are pushed with
reason 4 and leave the list.

The marked set is a superset of the radials that lost a frame. It is every
radial on the list at least one of whose moments frames (or its
invalid-radial message) had been committed to the moments queue before the
reset began, whether or not those frames had already left. Because frames
leave in the order they are committed, a radial opened after the last
committed radial had no frame in the queue, is not marked and completes
normally. The control plane only learns when a radial's last frame leaves,
so a radial whose earlier frames had all left and whose next frame was not
yet committed is reported too. Its later frames still go out, and their
``radial_sent`` is ignored.

Restart number
--------------

The supervisor keeps the 8-bit restart number in ctrl_clk. It is 0 after
``ctrl_rst`` and goes up by one, wrapping at 256, every time
``proc_rst_req`` falls after the first fall that follows ``ctrl_rst``. Each
fall releases ``proc_rst`` once, a few proc_clk cycles later, so this counts
every restart after a clock fault and every proc test reset. It is read in
``SUPERVISION`` bits 15:8 and written into each list entry when the entry is
filled. A ``cdc_handshake`` sends it to proc_clk again and again, where the
framer puts it into every frame header. The proc copy is reset with
``proc_rst`` and holds the new number within 1 us of the release, while the
first frame of a new period cannot be written until at least 320 proc_clk
cycles (two grid periods) after it.

Domain resets
-------------

Each domain reset can also be raised alone through ``TEST_RESET`` in the
system block, as a pulse of 64 ctrl_clk cycles. The proc and ADC test resets
go through the supervisor, so they are seen by the bridge and the lane
settings in the same way as a fault. The eth_tx and eth_rx pulses start only
once the reply to the write has left the MAC.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - ``ctrl_rst``
     - every ctrl register, the status word, the fault count, the restart number, the in-flight list and the ADC lane settings, and it starts the power-up sequence
     - nothing
   * - ``proc_rst`` alone
     - the stream state of every proc unit, the dwells being acquired or drained (their radials go out as invalid with reason 4), the read side of the three crossings and the slip flags; the restart number goes up by one at the release
     - every proc configuration register and table, and the ADC domains
   * - ``adc_x_rst`` alone
     - the channel's capture pipeline, its alignment command in progress (aborted, outcome unknown) and both sides of its crossing (``adc_x_valid`` goes low)
     - tap positions, pairings and bit order, the presence toggle, the other channels
   * - ``eth_tx_rst`` alone
     - see the Ethernet unit; the radials that lost a moments frame leave the list with reason 4 once it is released
     - the list entries of radials with no committed frame
   * - clock fault
     - the union of ``proc_rst`` and all three ADC resets, with ``proc_clk`` gated and the PLL reset
     - as for ``proc_rst`` and ``adc_x_rst``

The proc configuration is kept by a rule for every proc unit. Its
configuration registers and tables are reset only by ``proc_cfg_rst``, which
is ``ctrl_rst`` synchronized into ``proc_clk``, and never by ``proc_rst``.
During a fault ``proc_clk`` is gated, so they hold their values. We chose this
over a ctrl-side shadow because indirect tables (bypass map, thresholds, PRT
table) cannot be replayed from a register shadow. After a restart a channel
comes back at its own fixed latency, 7 samples in the testbench.

Register decode
---------------

``regbus`` takes one access at a time from the link engine. Bits 15:12 and
11:8 of ``rb_addr`` select the target.

.. list-table::
   :header-rows: 1

   * - Address
     - Target
   * - 0x0000 to 0x04FF
     - ctrl block 0 to 4 (system, Ethernet, flash, ADC, encoder)
   * - 0x1000 to 0x16FF
     - proc bridge, unit 0 to 6 (pulse timer, downconverters, burst fit, corner turn, clutter filter, moments, framer)
   * - anything else
     - none, the access completes in the next cycle with ``RB_NO_REGISTER``

The request goes out one cycle after ``rb_req`` as a one-cycle ``blk_req``
(or ``pb_req``) with the address, write flag and data held until the next
access. The target's ``blk_done`` completes the access and its data and status
are passed on with ``rb_done``. A target that has not answered within 48,000
cycles (1 ms) completes the access with ``RB_DOMAIN_DOWN`` and is marked
stale. Every access to a stale target completes in the next cycle with
``RB_DOMAIN_DOWN``, until the late answer arrives and is dropped. A target
that never answers therefore costs the link 1 ms once, not on every access.

Proc bridge
-----------

The bridge carries an access to ``proc_clk`` with ``cdc_handshake``. There
it becomes a one-cycle ``cfg_wr`` or ``cfg_rd`` for the selected unit, with
``cfg_addr`` and ``cfg_wdata``. The top level registers a copy of these for
each unit, so that the bus does not fan out across the device from one set
of flops, and the bridge takes the unit's ``cfg_rdata`` two cycles after its
strobe. A proc access takes about 12 ``ctrl_clk`` cycles.

The bridge answers ``RB_DOMAIN_DOWN`` at once (the access completes within
three cycles of ``rb_req``) whenever ``proc_clk_en`` is low or
``proc_rst_req`` is high, so a dead domain never holds up the link. An access already in flight when the domain goes down also
ends with ``RB_DOMAIN_DOWN``, and its outcome is unknown: a write may or may
not have been applied, and a read returns nothing. The host must read back
such a register after the domain is up. In the first cycles after
``proc_rst`` is released, an access waits until the handshake sees the proc
side out of reset and then completes normally.

Verification
------------

``tests/ctrl/run.sh`` runs the whole control plane with the three captures,
three ADC models on one SPI bus, a PLL model whose VCO runs on without its
reference, a DCCA model and register files as proc units.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - Power-up through the restart sequence, V lanes forced through a search
     - pass
   * - Decode, unmapped addresses, unused registers, refused reboot key, LEDs, proc bridge read and write, ADC SPI read
     - pass
   * - Encoder that never answers: ``RB_DOMAIN_DOWN`` after 48,000 cycles, then at once
     - pass
   * - All data clocks stopped for 50 us: flag within 2.2 us, resets and gating, proc access refused at once, radials 1 and 3 invalid (2 was sent), restart, latencies and proc registers unchanged
     - pass
   * - ``adc_b_clk`` alone stopped for 50 us: fault and restart, latencies unchanged
     - pass
   * - 97-cycle gap on ``adc_v_clk``: slip fault without presence loss, restart, latencies unchanged
     - pass
   * - Proc test reset pulse with samples streaming and a radial open, and a second radial whose notice flips on the first proc_clk edge of the pulse: bit reads 1 during the pulse and 0 after, a written 0 changes nothing, the pulse lasts 64 cycles, access refused, both radials invalid with reason 4 and restart number 3, first access after release completes, restart number 4 after it
     - pass
   * - Restart number 0 after power-up, 1 after the first fault in ``SUPERVISION`` and in the proc copy, alarms of the fault carry 0
     - pass
   * - eth_tx test reset: no pulse until the reply notice, pulse from the next cycle, a 1 written during it ignored, one pulse of 64 cycles
     - pass
   * - eth_tx reset with frames of radials 20 and 21 committed and 22 open: nothing pushed during the reset, 20 and 21 pushed with reason 4 after it, a later ``radial_sent`` of 20 ignored, 22 alone left for the next proc flush
     - pass
   * - ``proc_rst_req`` forced high four cycles into a proc write: the access ends within 20 cycles, the next one completes
     - pass
   * - ADC V test reset alone: V stops, H and B run, V back at its latency
     - pass

The run ends with ``143 passed, 0 failed`` with the primitive models in
``sim/prim``. It does not cover a second fault during the lane check, a lock
that never comes or a reset of the control plane.

``tests/ctrl/supervisor.sh`` (check ``supervisor``) runs the supervisor with
the system block alone, with a restart of 10 us instead of 1 ms
(``RUN_CYCLES`` and ``LOCK_CYCLES`` of 480), so that it can restart a few
hundred times. Stand-ins drive the open notice as the pulse timer does it
(toggle and word on the ``radial_open`` edge, reset by ``cfg_rst`` only), the
framer's ``mom_commit``, ``radial_sent`` and an ``eth_tx_rst`` from its own
``rst_sync``. A fault is a four-cycle pulse on ``slip[0]``.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - power-up, a proc test reset with radial 10 open, a fault with radial
       11 open
     - restart number 0, 1 and 2 in ``SUPERVISION`` 15:8 and in proc_clk;
       radial 10 reported with reason 4 and restart 0, radial 11 with reason
       1 and restart 1; ``TEST_RESET`` bit 0 reads 0 100 cycles after the
       write
   * - one radial opened at each proc_clk cycle from 40 cycles before the
       slip pulse to 16 after it, then a fault and a restart
     - every radial that opened (1 to 48 cycles before ``proc_rst``)
       reported exactly once, with reason 1 and the number of its own
       period; nothing reported where the open came too late
   * - radial 200 with a commit, radial 201 without, then ``eth_tx_rst``
     - nothing during the reset, radial 200 with reason 4 after it, 201 not
       reported; a sent notice for 201 and a late one for 200, and the list
       empty at the next fault
   * - proc test resets until the number wraps, then ``ctrl_rst``
     - 0 after 256 restarts, 1 after the next, 0 after ``ctrl_rst``
   * - after a fault, an ADC test reset whose pulse runs in the last cycle
       of the wait for clocks, starting 64 or 1 cycles before it (H, V and
       B in turn), and all three starting 32 cycles before it
     - the run state within 1,109 cycles of the fault, the lane check of
       that ADC started after the wait, ``adc_rst_req`` low once the pulse
       is over, ``TEST_RESET`` reading 0
   * - the same with a pulse that ends one cycle before that cycle or
       starts in it
     - as above
   * - a proc test reset 32 cycles before and 16 after the end of the wait
       for clocks, and 32 and 1 cycles before the run state
     - the run state within 1,109 cycles of the fault, ``proc_rst``
       released once the pulse is over and not asserted again in the next
       200 cycles

The test resets are placed by ``ctrl_clk`` cycle against a restart without
one, in which the wait for clocks ended 514 cycles after the fault and the
run state came 138 cycles later. Every case checks that its own restart
kept that timing and that each pulse lasted 64 cycles, and the restart
number must read 18 after these 18 restarts. The bound of 1,109
cycles adds the 32-cycle flush, the wait for clocks and the wait for lock
(480 each), one 64-cycle pulse that the lane check may have to wait out,
three channel checks, the 16-cycle enable hold and 16 cycles for state
changes and synchronizers. The testbench's lane check takes the channels
in turn, 7 cycles each, and starts a channel only once its
``adc_rst_req`` bit is low, because the ADC block cannot hand a command to
a domain held in reset.

On the RTL of e3984c7 the testbench prints ``440 passed, 23 failed``. Every
failure belongs to the seven cases whose pulse runs in the last cycle of
the wait for clocks. The supervisor takes the running pulse as
``adc_rst_req`` when it leaves that state, and neither the wait for lock,
the lane check nor the enable updates it, so that ADC stays in reset and
the restart stops in the lane check (``SUPERVISION`` state 2). Each of
these cases fails the bound, the lane check of its ADCs and the released
reset. The testbench then drops the PLL lock to leave the lane check, and the
next restart completes. The edge cases and the proc cases pass. With that
assignment changed to 0, in a copy that was thrown away and ran these
cases alone, all 141 checks passed.
