Pulse timer and azimuth encoder
===============================

The pulse timer paces the whole proc_clk domain. It runs the 160-cycle gate
grid, issues the transmitter trigger and the receiver blanking pulse, and
tells every unit which pulse is in flight and which grid ticks are gates.
The azimuth encoder reader runs in ctrl_clk and hands the antenna position to
the timer, which stamps it into each pulse.

Gate grid and pulses
--------------------

``grid_phase`` counts 0 to 159 from the first cycle after ``proc_rst`` is
released, and ``grid_tick`` is high when it is 0. Every trigger falls on a
grid tick, so the downconverters can run freely and gate g of every pulse is
taken at the same offset from its trigger.

Intervals come from a two-entry PRT table in gate ticks. Pulse i of a dwell
uses entry ``i mod 2`` as the interval to the next trigger, so equal entries
give uniform PRT and a committed pair (T1, T2) gives staggered PRT (below).
A dwell is 128 pulses. Inside a pulse, tick t counts from the trigger tick
(t = 0), and tick t is gate ``t - blank`` when ``blank <= t < blank +
gates``. The first
gate is therefore the first grid tick after blanking ends, and the trigger
tick is never a gate.

For example, with PRT 12, blanking 2 and 8 gates, a pulse triggered at cycle
160 has its gates on the ticks at cycles 480 to 1,600, and the next trigger
is at cycle 2,080.

Every tick gets a ``tick_tag`` (``gate_en``, ``first``, ``last``, gate number
and the pulse number of the latest trigger). ``pulse_start`` is a one-cycle
strobe on the trigger tick with ``pulse_info`` (pulse number, radial, index
in the dwell, azimuth, PRT entry, gate count, and the dwell's ratio class,
T1 and the interval that follows the pulse), held until the next trigger.
``interval`` is the entry that the pulse uses, and ``t1`` is entry 0, so a
uniform dwell has ``t1`` and ``interval`` both equal to its PRT.
``radial_open`` is strobed with the first pulse of every dwell, with
``radial`` and ``azimuth``. On the same edge ``open_toggle`` flips and
``open_radial`` and ``open_azimuth`` take the same two values. These three
are reset only by ``cfg_rst``, so the supervisor gets the notice even when
``proc_rst`` follows at once. Pulse numbers count from 0 after reset and
radials from 0 at the first dwell. Because every dwell is complete, each
dwell starts at a pulse number that is a multiple of 128, and the index in
the dwell equals the pulse number mod 128.

``trig_out`` and ``blank_out`` go high in the trigger cycle and stay high for
``TRIG_WIDTH`` and ``BLANK_WIDTH`` proc_clk cycles. A width of 0 keeps the
pin low. ``BLANK_WIDTH`` drives the receiver protection and is independent
of the gate blanking in ticks.

Configuration and the dwell boundary
------------------------------------

Register writes go to shadow registers. The timer decides each tick during
the last five cycles of the grid period before it. In the cycle with
``grid_phase`` 155 it copies the shadow registers into a snapshot. In cycle
156 it prepares the tag and the pulse widths, in 157 and 158 it checks the
snapshot, and in cycle 159 it decides. A write strobed at ``grid_phase`` 154
or earlier is therefore seen at the next tick, and a later one a tick after
that.

The snapshot is taken into use only at a dwell boundary, that is when the
last pulse of a dwell ends or when the timer is idle. A write in the middle
of a dwell, including a disable, takes effect at the next boundary, so a
dwell always runs 128 pulses with one setting.

A setting is legal when all of the following hold:

* 1 <= ``GATES`` <= 1,840
* 1 <= ``BURST_LENGTH`` <= 32
* ``BURST_START + BURST_LENGTH + WINDOW_MARGIN <= 20 x BLANK``, so the
  burst window ends ``WINDOW_MARGIN`` B samples (8 cycles each) before
  blanking ends
* both PRT entries >= ``BLANK + GATES``
* ``TRIG_WIDTH`` and ``BLANK_WIDTH`` < 160 x the shorter PRT entry

Every table that the timer takes has entry 0 no longer than entry 1 (see
the split table below), so it checks entry 0 only.

The third rule implies ``BLANK`` >= 1 and that the burst window lies within
the PRT. ``WINDOW_MARGIN`` (9 with the current downconverter latencies) is
derived under Fit queue and R11 in Burst phase fit and gate derotator.

At a boundary where the snapshot is enabled but not legal, the setting is
refused: no trigger is issued, ``running`` goes low, and the sticky
``refused`` status bit is set. The check is repeated at every tick while the
timer is idle, and the first tick after the setting has become legal starts
a new dwell. Triggers never stop in the middle of a dwell.

Staggered setting
-----------------

A staggered dwell alternates T1 after even pulses and T2 after odd ones,
with T2 fixed by the ratio class: 3 T1 / 2 at 2:3 and 4 T1 / 3 at 3:4. The
host writes T1 and the class into ``PRT_STAGGER`` and then writes 1 to
``PRT_COMMIT``. The commit checks the setting and, when it passes, writes T1
into entry 0, T2 into entry 1 and the class into the shadow setting, all at
one edge. The next snapshot then carries the pair like any other setting,
so the pair takes effect at a dwell boundary and never inside a dwell.

A commit is refused, and the table left as it was, when any of these holds:

* the class code is 3;
* T1 is odd at 2:3, or not a multiple of 3 at 3:4;
* T1 is 0;
* T2 is above 32,767 ticks (uniform, where T2 is T1, included);
* ``BLANK + GATES`` exceeds T1, with the shadow ``BLANK`` and ``GATES``.

A refusal sets bit 2 of ``STATUS``, which stays set until a 1 is written to
it. Since T2 is at least T1, the last rule keeps the gates of every pulse
inside its interval. For example, with ``BLANK`` 4 and ``GATES`` 1,840, T1 =
1,848 passes at 2:3 (T2 = 2,772) and at 3:4 (T2 = 2,464), while T1 = 1,844
passes at 2:3 only, because it is not a multiple of 3.

T2 needs a division by 2 or 3, which we do not want in a single cycle. The
commit therefore works one bit a cycle, from the LSB. T1 rotates once
through a 16-bit register, and each step takes one bit of the quotient q
= T1 / m, adds it to T1 into T2, subtracts ``BLANK`` and ``GATES`` from T1
with a small borrow, and at 3:4 keeps T1 mod 3 from the bit weights 1, 2,
1, 2 and so on. At 2:3 the quotient bit is simply the next bit of T1. At
3:4 it comes from q = T1 - 2q, which the LSB-first order makes causal (bit
k of q needs only bit k - 1 of q). That q is T1 / 3 exactly when T1 is a
multiple of 3, and the residue tells when it is not. A uniform commit adds
zero. The whole check costs one rotating register, three shift registers
and a handful of gates.

The values taken are those the registers hold in the cycle of the commit's
strobe (cycle c). The sixteen steps run in cycles c + 1 to c + 16, and the
table, the class and the refusal bit change at the edge that ends cycle
c + 17, so a read or a snapshot sees them from cycle c + 18. Writes in the
meantime do not change the commit in progress, except that a second
commit in cycles c + 1 to c + 16 starts over with the newer values, and a
commit that passes overrides a ``PRT_DATA`` write in cycle c + 17 for the
table and the class (the pointer still moves). Every access of the register link comes in a
request frame of its own, at least 672 ns (64 proc_clk cycles) apart on the
wire, so a host never sees a commit in progress. A testbench that writes in
successive cycles does.

``PRT_DATA`` keeps its release 1.0 meaning for a uniform table. A write sets
the addressed entry and also sets the class to uniform. A uniform table
whose entries differ is a host caught between its two writes, and the timer
treats its snapshot as split. A dwell that starts from a split snapshot
keeps the PRT pair and class of the dwell before it, and every other setting
of the snapshot is taken as usual. The legality checks and the ``t1`` of
``pulse_info`` use that kept T1 as well. Once both entries agree, the table
is taken at the next boundary. After a ``proc_rst`` the kept pair is the
reset one (1,900 ticks, uniform).

For example, a release 1.0 host running uniform PRT 12 that writes 15 to
both entries, with a boundary between its two writes, gets one more dwell
at 12 and then dwells at 15. Release 1.0 ran the dwell in between as a
staggered pair of 15 and 12, which the update does not support.

``SETTING`` reads the T1 and class of the running dwell (the last one that
started, or the reset setting before any).

Timer ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - 1, 1
     - in
     - proc_clk, proc_rst
   * - ``cfg_rst``
     - 1
     - in
     - configuration reset, ``ctrl_rst`` synchronized into proc_clk
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr``, ``cfg_wdata``, ``cfg_rdata``
     - 1, 1, 8, 32, 32
     - in, out
     - configuration port of block 0x1000
   * - ``encoder_azimuth``
     - 16
     - in
     - azimuth from the encoder reader, proc_clk
   * - ``grid_phase``, ``grid_tick``
     - 8, 1
     - out
     - gate grid
   * - ``pulse_start``, ``pulse_info``
     - 1, ``pulse_info_t``
     - out
     - trigger strobe and pulse context
   * - ``tick_tag``
     - ``tick_tag_t``
     - out
     - valid on every ``grid_tick``
   * - ``burst_start``, ``burst_length``
     - 8, 6
     - out
     - burst window of the running dwell
   * - ``trig_out``, ``blank_out``
     - 1, 1
     - out
     - pins, bank 2
   * - ``radial_open``, ``radial``, ``azimuth``
     - 1, 16, 16
     - out
     - first pulse of each dwell
   * - ``open_toggle``, ``open_radial``, ``open_azimuth``
     - 1, 16, 16
     - out
     - the same notice as a toggle and a held word, to the supervisor

The parameter ``WINDOW_MARGIN`` defaults to ``burst_pkg::WINDOW_MARGIN``.
``trig_out`` and ``blank_out`` come from output registers in their I/O cells
(OFS1P3DX, cleared asynchronously by ``rst``), so their delay from proc_clk
does not change with placement. With ``IO_CELLS`` = 0, as in the
out-of-context run, they are fabric flops with the same timing in cycles.

Each output register is fed by a fabric flop (``trig_next``, ``blank_next``)
that holds the pin's value for the next cycle, so no logic sits between the
timer and the pad. The timer works out in cycle 158 whether the decision in
159 will trigger, which it can because every term of that decision is
settled by then. The prepared state and ``snapshot.enable`` do not change
after cycle 156, and the checks that ``snapshot_legal`` takes on the edge
into 159 are already registered. The widths' counters run one cycle ahead
of the pins in the same way.

Azimuth encoder
---------------

The reader is an SSI master for a 16-bit absolute encoder. At every
``SAMPLE_PERIOD`` ctrl_clk cycles it checks that the data line is high
(idle), gives 17 clock pulses of ``2 x HALF_PERIOD`` cycles and samples the
data line just before falling edges 2 to 17, MSB first. Half a period after
the last rising edge the line must be low, which the encoder holds until its
monoflop time ends. A frame that fails either check is counted as an error
and the position is kept. A frame that finds the line low at its start gives
no clock pulses and counts one error. Gray code is converted when the ``gray`` bit was
set at the start of the frame.

The defaults are a 1 MHz SSI clock (half period 24 cycles) and 20 kHz
sampling (2,400 cycles). A frame takes 34 half periods plus one, 17.5 us,
and with a 20 us monoflop the encoder is ready again 37.5 us after the start
of a frame, inside the 50 us period. The slowest legal rate is set by the
requirement of at least 10 kHz (``SAMPLE_PERIOD`` <= 4,800). The data line
passes a two-flop synchronizer, so a half period of at least 4 cycles is
used even when less is programmed.

Each good position plus ``OFFSET`` crosses to proc_clk through
``cdc_handshake``. A position that arrives while a crossing is still in
flight waits, and only the newest one is sent. The crossing takes a few
cycles of each clock, far less than the sampling period. In proc_clk the
value is held as ``azimuth`` until the next one, and the timer latches it in
the last cycle before each trigger. At 18 degrees per second the antenna
moves 3,277 counts per second. The position is latched at the first falling
edge of a frame and reaches proc_clk about one frame (17.5 us) plus the
crossing later, and it is replaced every sampling period, so the azimuth in
``pulse_info`` lags the antenna by at most about 70 us, or 0.23 counts, at
20 kHz.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst``
     - 1, 1
     - in
     - ctrl_clk, ctrl_rst
   * - ``blk_req``, ``blk_write``, ``blk_addr``, ``blk_wdata``
     - 1, 1, 8, 32
     - in
     - ctrl block port of block 0x0400
   * - ``blk_done``, ``blk_rdata``, ``blk_status``
     - 1, 32, 2
     - out
     - completion one cycle after ``blk_req``
   * - ``ssi_clk``, ``ssi_data``
     - 1, 1
     - out, in
     - pins, bank 2
   * - ``proc_clk``, ``proc_rst``
     - 1, 1
     - in
     - proc_clk domain of the crossing
   * - ``azimuth``
     - 16
     - out
     - azimuth in proc_clk

Resets
------

``proc_rst`` clears the running sequence of the timer. The grid restarts at
phase 0, the snapshot and the active setting return to their defaults,
pulse and radial numbers start again from 0, and the status bits are
cleared. A pulse in flight is cut. The shadow registers, ``PRT_STAGGER``,
a commit in progress and the PRT table pointer keep their values, because
they are cleared only by ``cfg_rst`` (``ctrl_rst`` synchronized into
proc_clk), which is asserted at power-up and with every ``ctrl_rst``. After a clock-fault restart the timer therefore
takes the host's setting at the first snapshot and, if it is enabled and
legal, starts a dwell at tick 1 (cycle 160) with no register access. The
encoder's ``azimuth`` output is cleared and refilled by the next good frame.

Note that the PRT table pointer survives too. A host whose write of
``PRT_DATA`` was cut by the restart cannot tell which entry it reached, so
it should write ``PRT_ADDR`` before filling the table again.

A commit that ends while ``proc_rst`` is asserted still writes the table,
but a refusal in that cycle is not recorded in ``STATUS``.

``cfg_rst`` alone returns the shadow registers, ``PRT_STAGGER`` and the
pointer to their defaults, abandons a commit in progress and leaves the
running dwell alone. The dwell ends with its own setting, and the next
boundary sees ``enable`` low.

``ctrl_rst`` alone stops the SSI frame in progress and returns the encoder
registers to their defaults with ``enable`` low. The proc_clk ``azimuth``
keeps its last value. The first frame after re-enabling may find the line
still low from the encoder's monoflop and count one error.

Both ports ignore accesses while any of their resets is asserted and accept
one in the first cycle after the release.

Tests
-----

``tests/timer/run.py`` compares the timer, cycle for cycle, with
``model/timing.py`` on every tick tag, pulse (class, T1 and interval
included), radial open, pin edge and register read, and runs the encoder
testbench against ``sim/tb/encoder_model.sv`` turning at 18 degrees per
second. ``--rtl`` names the tree under test and ``--build`` the output
folder.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``timer_sequence``
     - uniform PRT, then 2:3 from a commit in the middle of a dwell, a window
       at the latest legal end, a refused setting and its recovery, disable,
       unused address
   * - ``timer_boundary``
     - PRT of 2 ticks, widths one cycle below the PRT, writes 6 and 5 cycles
       before a tick, refused widths and gate count
   * - ``timer_reset``
     - ``proc_rst`` with ``cfg_rst`` in the middle of a pulse, the setting
       back at reset, accesses from the first cycle after the release
   * - ``timer_keep_config``
     - ``proc_rst`` alone in the middle of a 2:3 dwell, every setting,
       ``PRT_STAGGER`` and the PRT pointer read back unchanged from the first
       cycle after the release, one dwell with them and no access, then
       ``cfg_rst`` alone with reads (``SETTING`` first) in the first cycle
       after it and triggers stopping at the next boundary
   * - ``timer_stagger``
     - two 2:3 and two 3:4 dwells from commits, T1 after every even pulse
       and T2 after every odd one from index 0, a return to uniform by two
       ``PRT_DATA`` writes and by a commit of class 0, ``SETTING`` in each
   * - ``timer_s5``
     - changes that meet a boundary (design review, S5 and S6): a release
       1.0 host's two ``PRT_DATA`` writes with a boundary between them,
       commits at pulse 57, and a single ``PRT_DATA`` write at pulse 57 of a
       2:3 dwell, which keeps 2:3 for the next dwell
   * - ``timer_held_back``
     - a uniform table of 6 and 7, as release 1.0 ran a staggered pair,
       held back for three dwells without a refusal until both entries agree
   * - ``timer_commit_refused``
     - each refusal rule (odd T1 at 2:3, T1 not a multiple of 3 at 3:4,
       class 3, T1 of 0, T2 above 32,767 in each class, ``BLANK + GATES``
       above T1 with the shadow values), the table kept, ``STATUS`` bit 2
       and its clearing, the largest legal T2 of each class, the bit
       cleared by ``proc_rst``
   * - ``timer_commit_timing``
     - reads in cycles c + 17 and c + 18 of a commit, commits whose
       c + 17 falls on the last snapshot cycle of a boundary and one cycle
       after it, a second commit that starts over, a ``PRT_DATA`` write in
       c + 17, a commit that ends inside ``proc_rst`` (table written,
       refusal dropped) and one abandoned by ``cfg_rst``
   * - encoder
     - Gray at 20 kHz and binary at 10 kHz against the model's latched
       position, every proc_clk value checked, a disconnected line, refused
       writes, ``ctrl_rst`` in the middle of a frame and ``proc_rst`` while
       positions cross

Apart from ``timer_commit_timing``, no case reads the table, the class or
``STATUS``, or reaches a snapshot, within 17 cycles of a commit, so only
that case depends on the commit's latency. Release 1.0's ``timer_sequence``
and ``timer_keep_config`` ran unequal ``PRT_DATA`` entries as a staggered
pair. Both now commit their 2:3 setting, and ``timer_held_back`` keeps the
unequal table as a check of the held-back rule.

.. list-table::
   :header-rows: 1

   * - Timer RTL
     - Result
   * - working tree on top of b86fcb6 (timer unchanged since 43b9740)
     - 108 passed, 0 failed
   * - before the staggered update (timer of 85844bf, release 1.0's)
     - 55 passed, 53 failed: every staggered case, ``timer_held_back``,
       ``timer_keep_config`` and ``timer_sequence``, and the pulse checks of
       ``timer_boundary`` and ``timer_reset``, which have no class, T1 or
       interval

Copies of the timer of 43b9740 with one planted fault each, not committed,
gave these results on the same cases.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - odd T1 taken at 2:3
     - 103 passed, 5 failed (``timer_commit_refused``, ``timer_commit_timing``)
   * - T2 above 32,767 taken
     - 104 passed, 4 failed (``timer_commit_refused``)
   * - a uniform table with unequal entries taken
     - 98 passed, 10 failed (``timer_held_back``, ``timer_s5``)
   * - a ``PRT_DATA`` write keeps the class
     - 101 passed, 7 failed (``timer_stagger``, ``timer_s5``)
   * - the table written one cycle late
     - 102 passed, 6 failed (``timer_commit_timing``)
   * - a second commit does not start over
     - 107 passed, 1 failed (``timer_commit_timing``)
   * - a ``PRT_DATA`` write in c + 17 wins over the commit
     - 107 passed, 1 failed (``timer_commit_timing``)

With the shadow registers planted back on ``proc_rst`` in a copy of the
release 1.0 RTL, the five checks of ``timer_keep_config`` after its reset
failed.

``tests/timer/commit_all.py`` (check ``timer_commit``) commits every T1 of
the register's range in every class code, 262,144 commits, and compares
each outcome with ``model/timing.py`` (``commit_legal`` and
``second_interval``): the table written or kept, the class, T2 and the
intermediate terms of the serial commit, ``STATUS`` before and after the
table write, ``PRT_STAGGER``, ``BLANK`` and ``GATES``, and the commit's
latency. Eight copies of the timer share the range in one Verilator
testbench, and each commit starts from the table that the one before it
left. Three commits in four set ``BLANK + GATES`` to T1 - 1, T1 or T1 + 1,
so the span rule is checked on a sample of ``BLANK`` and ``GATES`` pairs,
not on every pair. On the working tree on top of ef9dd37 it printed 26
passed, 0 failed in 29 s, most of it the build. Copies of the timer with
one planted fault each, not committed, gave these results.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - 3:4 quotient borrow term dropped
     - 22 passed, 4 failed
   * - span borrow starting at 1 (``BLANK + GATES`` = T1 refused)
     - 15 passed, 11 failed
   * - T2 bit 15 check removed
     - 19 passed, 7 failed
   * - sum carry term changed
     - 20 passed, 6 failed
   * - residue reduced at 4 or more instead of 3
     - 22 passed, 4 failed
   * - table written a cycle late
     - 7 passed, 19 failed
   * - 2:3 quotient's top bit cut one step early
     - 25 passed, 1 failed (only the computed T2, since every T1 it
       touches is refused for a T2 above 32,767)
   * - 3:4 residue weights swapped
     - 26 passed, 0 failed. The fault is equivalent, because -T1 mod 3 is
       zero exactly when T1 mod 3 is.

``tests/timer/equiv.sh`` proves with SBY that the timer and
``tests/timer/equiv/pulse_timer_reference.sv``, the RTL from before the pins
were fed from flops, give the same value on every output in every cycle. The
reference carries the same staggered commit, split table and pulse setting
as the timer, because the proof is about the look-ahead only. The register
accesses, both resets and the encoder input are free in every cycle, and
both resets are asserted in the first. The proof is unbounded, by
k-induction at depth 6 (smtbmc with z3, which closes from depth 3), and
holds because the miter also asserts that the two timers' state agrees
(the commit's state and the split flag included), that the prepared state
differs only in cycles 157 and 158, and that the revised counters hold the
reference counters' next values. It takes about 10 seconds.

The proof failed on copies of the timer in which the look-ahead read
``snapshot_legal`` instead of the checks, the prepare step ran in cycle 155,
the trigger was a cycle short, the blanking pin took the trigger width, or
the phase flag came a cycle late. The unit tests above failed on each of
these copies as well. After the staggered change it failed again on a copy
whose pulses after the first took the other entry (induction step) and on
one that read ``PRT_STAGGER`` back without its class (base case, step 3).
