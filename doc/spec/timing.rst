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
give uniform PRT and different entries give staggered PRT. A dwell is 128
pulses. Inside a pulse, tick t counts from the trigger tick (t = 0), and
tick t is gate ``t - blank`` when ``blank <= t < blank + gates``. The first
gate is therefore the first grid tick after blanking ends, and the trigger
tick is never a gate.

For example, with PRT 12, blanking 2 and 8 gates, a pulse triggered at cycle
160 has its gates on the ticks at cycles 480 to 1,600, and the next trigger
is at cycle 2,080.

Every tick gets a ``tick_tag`` (``gate_en``, ``first``, ``last``, gate number
and the pulse number of the latest trigger). ``pulse_start`` is a one-cycle
strobe on the trigger tick with ``pulse_info`` (pulse number, radial, index
in the dwell, azimuth, PRT entry, gate count), held until the next trigger.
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

The third rule implies ``BLANK`` >= 1 and that the burst window lies within
the PRT. ``WINDOW_MARGIN`` (9 with the current downconverter latencies) is
derived under Fit queue and R11 in Burst phase fit and gate derotator.

At a boundary where the snapshot is enabled but not legal, the setting is
refused: no trigger is issued, ``running`` goes low, and the sticky
``refused`` status bit is set. The check is repeated at every tick while the
timer is idle, and the first tick after the setting has become legal starts
a new dwell. Triggers never stop in the middle of a dwell.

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
and the position is kept. Gray code is converted when the ``gray`` bit was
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
cleared. A pulse in flight is cut. The shadow registers and the PRT table
pointer keep their values, because they are cleared only by ``cfg_rst``
(``ctrl_rst`` synchronized into proc_clk), which is asserted at power-up and
with every ``ctrl_rst``. After a clock-fault restart the timer therefore
takes the host's setting at the first snapshot and, if it is enabled and
legal, starts a dwell at tick 1 (cycle 160) with no register access. The
encoder's ``azimuth`` output is cleared and refilled by the next good frame.

Note that the PRT table pointer survives too. A host whose write of
``PRT_DATA`` was cut by the restart cannot tell which entry it reached, so
it should write ``PRT_ADDR`` before filling the table again.

``cfg_rst`` alone returns the shadow registers and the pointer to their
defaults and leaves the running dwell alone. The dwell ends with its own
setting, and the next boundary sees ``enable`` low.

``ctrl_rst`` alone stops the SSI frame in progress and returns the encoder
registers to their defaults with ``enable`` low. The proc_clk ``azimuth``
keeps its last value. The first frame after re-enabling may find the line
still low from the encoder's monoflop and count one error.

Both ports ignore accesses while any of their resets is asserted and accept
one in the first cycle after the release.

Tests
-----

``tests/timer/run.py`` compares the timer, cycle for cycle, with
``model/timing.py`` on every tick tag, pulse, radial open, pin edge and
register read, and runs the encoder testbench against
``sim/tb/encoder_model.sv`` turning at 18 degrees per second.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``timer_sequence``
     - uniform then staggered PRT, a mid-dwell change, a window at the latest
       legal end, a refused setting and its recovery, disable, unused
       address
   * - ``timer_boundary``
     - PRT of 2 ticks, widths one cycle below the PRT, writes 6 and 5 cycles
       before a tick, refused widths and gate count
   * - ``timer_reset``
     - ``proc_rst`` with ``cfg_rst`` in the middle of a pulse, the setting
       back at reset, accesses from the first cycle after the release
   * - ``timer_keep_config``
     - ``proc_rst`` alone in the middle of a staggered dwell, every setting
       and the PRT pointer read back unchanged from the first cycle after the
       release, one dwell with them and no access, then ``cfg_rst`` alone
       with reads in the first cycle after it and triggers stopping at the
       next boundary
   * - encoder
     - Gray at 20 kHz and binary at 10 kHz against the model's latched
       position, every proc_clk value checked, a disconnected line, refused
       writes, ``ctrl_rst`` in the middle of a frame and ``proc_rst`` while
       positions cross

The last run gave 55 passed, 0 failed. With the shadow registers planted
back on ``proc_rst`` in a copy of the RTL, the five checks of
``timer_keep_config`` after its reset failed.

``tests/timer/equiv.sh`` proves with SBY that the timer and
``tests/timer/equiv/pulse_timer_reference.sv``, the RTL from before the pins
were fed from flops, give the same value on every output in every cycle. The
register accesses, both resets and the encoder input are free in every
cycle, and both resets are asserted in the first. The proof is unbounded, by
k-induction at depth 6 (smtbmc with z3, which closes from depth 3), and
holds because the miter also asserts that the two timers' state agrees, that
the prepared state differs only in cycles 157 and 158, and that the revised
counters hold the reference counters' next values. It takes about 5 seconds.

The proof failed on copies of the timer in which the look-ahead read
``snapshot_legal`` instead of the checks, the prepare step ran in cycle 155,
the trigger was a cycle short, the blanking pin took the trigger width, or
the phase flag came a cycle late. The unit tests above failed on each of
these copies as well.
