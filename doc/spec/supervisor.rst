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
     - 16 cycles later, or a clock or the lock lost (back to wait)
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

A loss in wait for lock, the lane check or enable is no new declaration. It
sets no status bit, counts no fault and raises no alarm, and ``fault`` keeps
its level, high after a declaration and low at power-up.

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

The supervisor keeps every radial that has been opened and not yet
finished, so that every radial is accounted for. A radial is opened by the
pulse timer's ``radial_open`` and ends in exactly one of three ways: its last
moments frame leaves the MAC (``radial_sent``), an invalid-radial message in
the moments stream (which is a last frame too, so it also raises
``radial_sent``), or an alarm entry pushed by the supervisor. The sent notice reaches the
supervisor through a handshake whose word stays in an eth_tx_clk register,
so the supervisor copies the strobe and the word into ctrl_clk registers
and acts on them a cycle later. Used straight, the word ran 10.0 to 10.9 ns
through the in-flight compare against the 8.0 ns crossing bound in the
twenty-first place and route. The framer
hands over the radial of an invalid-radial request that it had to drop
(overrun notice, below), and the supervisor ends it with an alarm. At a clock
fault or a proc test reset every radial opened and not yet sent gets its own
alarm entry, however many are open.

The pulse timer numbers the radials one after the other from 0 after every
``proc_rst``, and every ``proc_rst`` empties the supervisor's record, so the
open radials are always a run of consecutive numbers. We keep them as a
range: the oldest open radial, a 16-bit count of the radials opened from it
on, and finished flags for the 8 radials from the oldest up (``WINDOW``). A
``radial_sent`` inside the range sets its radial's flag, and the range moves
up past each finished radial at its bottom, one per cycle. A ``radial_sent``
outside the range, for example one for a radial already reported, is
ignored. The range holds up to 65,535 radials.

Radials finish out of order by a few places only. A dwell that finds no free
bank is dropped at its first pulse, and its invalid-radial message can
overtake the radials still ahead of it in the chain: the one whose bank is
full, the one being drained and the one whose last frames wait in the
transmit FIFO. A flag is therefore needed at most three places above the
oldest radial, and 8 flags leave a margin of five. A radial that stays open
while radials far above it finish does not occur in this design, since even
a radial whose invalid-radial request the framer lost ends through the
overrun notice. We still keep the range from blocking on one. When a notice
arrives 8 or more places above the bottom, the range moves up until it fits,
and an unfinished radial that leaves the range this way goes into a queue of
eight stragglers in distributed RAM, which the flush and the eth_tx reset
report like the range. No notice reaches a straggler, since nothing can end
it later. A straggler that finds the queue full is dropped and sets
``LIST_OVERFLOW``.

For example, with radials 500 to 520 open and 501 to 520 sent in order, the
notice of 508 moves 500 into a straggler slot, the range follows the notices
up to 520 and ends empty, and a fault then reports 500 alone.

Each radial's azimuth goes into an 8-entry table indexed by the low three
bits of its number, so the oldest radial's azimuth is still there while at
most 8 radials are open. With more open, its alarm entry carries azimuth
0xFFFF, and so does every entry until the open count is down to 8. A
straggler always carries 0xFFFF. All radials of the range and the stragglers
opened in one restart period, so the range keeps one restart number, taken
when its first radial opens.

A radial leaves the range at the first of these events:

.. list-table::
   :header-rows: 1

   * - Event
     - Radials that leave
     - Alarm reason
   * - ``radial_sent``
     - that radial, once every radial below it has left
     - none
   * - overrun notice
     - that radial, pushed at once and then left like a sent one
     - 2
   * - clock fault
     - every radial, one per cycle from 32 cycles after the declaration
     - 1
   * - proc test reset
     - every radial, one per cycle from 32 cycles after the pulse starts
     - 4
   * - eth_tx reset
     - the radials marked lost, once eth_tx is out of reset
     - 4

Radials are pushed to the alarm framer one per cycle, stragglers first and
then the range from its bottom up, with the range's restart number, so the
radials cut by a fault carry the number from before the restart. The MAC's
alarm input must therefore take a push on every cycle. Its list holds 16
entries and counts the pushes beyond as lost (Ethernet specification). The status word itself raises the alarm frame, so
a fault with no radial in flight still reaches the host.

Open notice
~~~~~~~~~~~

The pulse timer flips ``open_toggle`` and loads ``open_radial`` and
``open_azimuth`` on the same proc_clk edge that raises ``radial_open``. These
three flops are reset only by ``cfg_rst``, so a ``proc_rst`` that follows at
once cannot take the notice back, and no later proc_clk edge is needed to
send it. The supervisor synchronizes the toggle and the word with
``cdc_sync`` and takes the word one ctrl_clk cycle after the toggle change is
seen, when every bit has settled (the next notice comes a dwell later). A
notice reaches the range within five ctrl_clk cycles of the edge, at any state
of the supervisor. When proc_rst asserts at the very edge that would raise
``radial_open``, the toggle may flip while ``radial_open`` stays low, and the
radial is then reported although no ``radial_open`` was seen. It is never
the other way round.

Overrun notice
~~~~~~~~~~~~~~

The framer offers the radial of an invalid-radial request that it had to
drop on ``overrun_valid`` and ``overrun_radial`` in proc_clk, and the
supervisor takes it with ``overrun_ready`` into a ``cdc_handshake`` to
ctrl_clk (framer specification). The ctrl side holds one such radial, and
the handshake keeps the next one until the held one is gone, so the
framer's slot stays full meanwhile. A held radial waits for a cycle with no
sent notice and no other alarm push. If the radial is in the range, it then
gets an alarm entry with reason 2, its azimuth while at most 8 radials are
open (0xFFFF otherwise) and the range's restart number, and it is marked
finished, so no flush reports it again. A radial no longer in the range
gets nothing. A ``proc_rst`` resets the crossing with the
framer's slots, and the flush reports a radial that was still on its way.
The handshake carries one radial at a time, about 280 ns each, and a held
radial is taken off within a few cycles, so the framer's three slots drain
well inside the spacing of 544 proc_clk cycles between two requests of one
source.

Flush on a proc reset
~~~~~~~~~~~~~~~~~~~~~

A clock fault or a proc test reset asserts ``proc_rst``, which clears the
moments queue with every frame in it, so no radial in the range can finish
normally. The supervisor waits 32 ctrl_clk cycles and then pushes every
radial of the range. The wait lets a notice from the last proc_clk cycles
before the reset reach the range, and lets a last frame that had already
left the queue whole (its transmission is not cut) raise ``radial_sent``
first. Both take under 16 cycles.

A flush of n radials ends 32 + n cycles after the fault or the start of the
pulse, and it must end before a radial of the next period opens. After a
clock fault the restart takes more than 1 ms. After a proc test reset the
64-cycle pulse, the proc reset synchronizer and the pulse timer's first
decision, 159 proc_clk cycles (about 80 ctrl_clk cycles) after its reset,
come first, and the notice takes a few cycles more, so the next period's
first radial reaches the supervisor at least 144 cycles after the pulse
starts. The flush therefore never meets it while fewer than 100 radials are
open, against at most four in normal operation.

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
radial of the range opened no later than that radial
(``(captured - radial) mod 65,536`` below 32,768) is marked lost, which is
kept as the captured radial, compared with the bottom of the range. Every
straggler is marked, because a radial 8 or more places above it finished,
and so had its last frame committed, before it left the range. Once
``eth_tx_rst``, seen through an ``rst_sync`` in ctrl_clk, is released, the
marked radials that have not finished are pushed with reason 4 and leave the
range.

The marked set is a superset of the radials that lost a frame. It is every
radial in the range at least one of whose moments frames (or its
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
``SUPERVISION`` bits 15:8 and kept for the range of radials in flight when
its first radial opens. A ``cdc_handshake`` sends it to proc_clk again and again, where the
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
     - every ctrl register, the status word, the fault count, the restart number, the radials in flight and the ADC lane settings, and it starts the power-up sequence
     - nothing
   * - ``proc_rst`` alone
     - the stream state of every proc unit, the dwells being acquired or drained (their radials go out as invalid with reason 4), the read side of the three crossings and the slip flags; the restart number goes up by one at the release
     - every proc configuration register and table, and the ADC domains
   * - ``adc_x_rst`` alone
     - the channel's capture pipeline, its alignment command in progress (aborted, outcome unknown) and both sides of its crossing (``adc_x_valid`` goes low)
     - tap positions, pairings and bit order, the presence toggle, the other channels
   * - ``eth_tx_rst`` alone
     - see the Ethernet unit; the radials that lost a moments frame leave the range with reason 4 once it is released
     - the radials in flight with no committed frame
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

Each of the five ctrl blocks and each of the seven proc units is a target
with its own stale flag, so a proc unit that times out answers domain down
at once on its own, and the other proc units answer normally. They still
share the bridge, which carries one access at a time and owes the timed-out
unit its late answer. An access to another proc unit therefore waits in
``regbus``, with its 1 ms running, until that late answer has come back and
been dropped, and then goes out. If the late answer does not come within
that 1 ms either, the waiting access ends with ``RB_DOMAIN_DOWN`` without
marking its unit, and every proc access answers domain down at once until
the late answer arrives, as every proc access did in release 1.0. A late
answer comes once proc_clk runs again or the domain goes down, because the
bridge then ends the access itself.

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
   * - ``SPI_CMD`` to ADC 3, a write and a read, and ``ALIGN_CMD`` to channel 3: each ``RB_REFUSED``, ``SPI_STATUS`` idle with the last read kept, no SCLK edge or chip select for 400 cycles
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

The testbench runs with the primitive models in ``sim/prim``. It does not
cover a second fault during the lane check, a lock that never comes or a
reset of the control plane.

The same script then runs ``tests/ctrl/tb_bus.sv``: ``regbus`` and the proc
bridge alone, with register files as proc units and a proc_clk that the
testbench stops while ``proc_clk_en`` stays high. Since the bridge reads
every unit two cycles after its strobe, a stopped proc_clk is how a proc unit
misses the bus time-out here.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - every proc unit written and read back
     - ``RB_OK`` and the unit's own word
   * - corner-turn read with proc_clk stopped
     - ``RB_DOMAIN_DOWN`` 48,000 to 48,007 cycles after the request
   * - corner-turn read and write while it is stale, then a system block read
     - the corner turn answers ``RB_DOMAIN_DOWN`` within 4 cycles, the system
       block ``RB_OK``
   * - moments read while the corner turn is stale, proc_clk started again
       2,000 cycles into it
     - ``RB_OK`` and the moments word, 2,000 to 2,199 cycles after the request
   * - every unit read 100 cycles later, then a framer write and read
     - ``RB_OK`` and each unit's own word; the refused corner-turn write never
       reached the unit

The script prints each testbench's tally and then their sum. On the working
tree on top of 43b9740, with the release 1.1 fixes under way, it printed
``149 passed, 0 failed``, ``28 passed, 0 failed`` and ``177 passed, 0
failed`` (``bash tests/ctrl/run.sh``, 192 s). On the RTL of release 1.0
(7c66995) it printed ``147 passed, 2 failed``, ``27 passed, 1 failed`` and
``174 passed, 3 failed``. There both SPI commands to ADC 3 complete as done,
and the moments read is answered domain down after one cycle, because the
seven proc units share one stale flag.

When proc_clk stays stopped past the moments read's own 1 ms, that read ends
with domain down after 48,001 cycles and every proc unit then answers domain
down at once until the late answer is back. A throw-away copy of
``tb_bus`` showed this on the same working tree, and with the flag behind it
tied low the next two proc reads waited 48,001 cycles each instead. This
path is not in the script.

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
   * - radials 300 to 319 open, 300 to 302 sent, then a fault; radials 400
       to 408 open, 400 sent, then a proc test reset
     - every radial not sent reported exactly once, with reason 1 or 4, the
       number of its own period and its own azimuth or 0xFFFF; no sent
       radial reported
   * - radials 500 to 520 open, 501 to 520 sent, then a fault; radials 700
       to 723 open, 703 to 723 sent, then a fault
     - 500 reported alone; 700, 701 and 702 reported once each
   * - radials 600 to 605 open, 600 and 602 sent, then a fault
     - 601, 603, 604 and 605 reported once each
   * - radials 800 to 805 open, 800 sent, 802 handed over on the framer's
       overrun crossing, then 803 and 804 back to back (the second waits
       for ``overrun_ready``), then a fault
     - 802, 803 and 804 reported once each with reason 2, the number of
       their period and their own azimuth or 0xFFFF, each taken within
       2,000 proc_clk cycles; the fault then reports 801 and 805 only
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

The radials in flight were checked on the working tree on top of 43b9740
(``bash tests/ctrl/supervisor.sh``), which printed ``559 passed, 2 failed``.
Both failures are in the case with 700 to 702 left open: radial 702 is not
reported at the fault (2 alarms, expected 3). That supervisor held two
radials that stayed open while radials 8 or more places above them
finished, and dropped a third one from the range, although it was opened
and never sent. The straggler list now holds eight, and the case passes
(569 passed, 0 failed below, and in ``make ci`` of the release run of
1ea4298). On the RTL of release 1.0 the testbench printed ``505 passed, 49
failed``. Besides the 23 failures of the ADC test-reset cases, whose fix
came later, the four-entry list reports only radial 303 of the first case,
401 to 403 of the proc test reset and 600 to 603 of the last case, so 26
checks fail. The 500 and 700 cases pass there, because the full list keeps
the oldest radials and takes none of the later ones.

The overrun case was added with the framer's overrun crossing. On the
working tree on top of d78d78d, with the supervisor of the fixes in
progress, the testbench printed ``569 passed, 0 failed``. On 61c0083 it
does not build, because that supervisor has no ``overrun_valid``,
``overrun_radial`` or ``overrun_ready`` port, so the check fails there. A
copy of the working tree's supervisor that pushed the overrun alarms with
reason 1 printed ``568 passed, 1 failed``.
