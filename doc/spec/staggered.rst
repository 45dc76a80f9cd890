Staggered PRT
=============

Release 1.1 adds staggered PRT. The transmitter alternates two intervals T1
and T2 inside every dwell, the clutter filter uses a basis over the real,
nonuniform pulse times, and the moment estimator takes two lag-1 sums, one
per interval, and unfolds velocity from their difference. Release 1.1 runs
as the update image over a release 1.0 factory image, so its pins, clocks,
flash layout, boot record, confirm procedure and register link are those of
release 1.0, every release 1.0 register keeps its address and meaning, and
with uniform PRT and release 1.0's settings every frame is the same as
release 1.0's, bit for bit. New header fields therefore go where release
1.0 sends zeros, and they are zero in a uniform dwell.

One change of release 1.1 moves the processing clock against the data
clocks. PLL_PROC now puts proc_clk 4.34 ns later than release 1.0 did, so
that every ADC crossing samples its write pointer inside the clock plan's
window and the crossing latency is the same 9 samples on H, V and B after
every restart (doc/clocks.rst). In release 1.0 the V and B pointers landed
on the sampling edge, so their latency could differ from H's by one sample
from one restart to the next. On a board the trigger and blanking pins
therefore leave 4.34 ns later against the ADC samples, which moves every
echo 0.65 m out, within the range calibration. In simulation both releases
give the same frames in the CI case when both run with release 1.0's PLL
setting, on the RTL of release 1.1 as well (87ad107), and with their own
settings they differ only after a restart, whose release falls on another
proc_clk edge (runs/pll_latency.md).

This section fixes the formats and rules that the units share. Each unit's
own section gives its part in detail.

The dwell setting
-----------------

A dwell runs with one PRT setting: T1 in gate ticks and a ratio class.

.. list-table::
   :header-rows: 1

   * - Class
     - Code
     - T2
     - T1 must be
     - Extended Nyquist velocity
   * - uniform
     - 0
     - T1
     - at least 1
     - lambda / (4 T1)
   * - 2:3
     - 1
     - 3 T1 / 2
     - even
     - lambda / (4 (T2 - T1)) = 2 lambda / (4 T1)
   * - 3:4
     - 2
     - 4 T1 / 3
     - a multiple of 3
     - lambda / (4 (T2 - T1)) = 3 lambda / (4 T1)

Pulse i of a dwell is followed by T1 for even i and by T2 for odd i, and
every dwell starts at index 0, so every dwell of one setting has the same
pulse times. At T1 = 1,848 ticks (3.080 ms, legal in both classes) the
extended Nyquist velocity is 17.4 m/s at 2:3 and 26.1 m/s at 3:4, against
8.70 m/s uniform at 1,844 ticks.

The host writes T1 and the class in one register (``PRT_STAGGER``, zero
after ``cfg_rst``) and commits them with a second (``PRT_COMMIT``). The
commit works out T2 and checks the setting over the next 17 proc_clk
cycles, and then writes both table entries and the class into the timer's
shadow registers at one clock edge. The timer takes them at the next dwell
boundary with its other shadow registers, so a dwell never runs a
half-written pair. A register access takes longer than the 17 cycles, so no
other write can land inside a commit. A commit is refused, and the old table
kept, when T1 is zero, when T2 is not a whole number of ticks, when T2 is
above 32,767 ticks (the width of the header fields below), when ``BLANK +
GATES`` exceeds T1, or for class code 3. Since T2 is at least T1, the last rule
also keeps every pulse's gates inside its interval, so every pulse of a
dwell has the same gates.

Release 1.0's ``PRT_DATA`` keeps its meaning for a uniform table. A write
sets the addressed entry and the class to uniform, as a release 1.0 host
expects. A uniform table whose two entries differ is a pair caught between
its two writes, so the timer keeps the previous PRT pair and class at that
boundary and takes the table once both entries agree. Release 1.0 ran such
a table as an unnamed staggered pair, which the update does not support.

Each pulse carries the setting in ``pulse_info`` (class, T1 and the
interval that follows the pulse), and the corner turn stores it with each
bank, so the setting of a dwell travels in ``radial_info`` from the corner
turn through the clutter filter and the moment estimator to the framer.

Clutter tables and the load
---------------------------

A polynomial basis does not change when the time axis is scaled, so the
clutter tables depend on the ratio class alone. ``model/basis_gen.py``
computes for each class the basis over the dwell's 128 pulse times, the
noise factors of each order and the order thresholds. The highest order is
28 for the uniform class, as in release 1.0, and 36 for both staggered
classes. The table holds 37 basis vectors (4,736 words), the order code has
six bits, and bypassed gates keep order code 31 with the bypass flag.

The host loads a class with one explicit load:

1. A write of 1 to ``TABLE_LOAD`` opens the load, and the tables are marked
   loading.
2. Basis, noise and threshold writes follow, each carrying its entry.
3. A write of 0 with the class code in bits 9:8 closes it and sets the
   tables' class tag. The close is taken only when every threshold entry
   from 1 to that class's highest order has been written since the open.
   Otherwise it is ignored, the load stays open and ``TABLE_LOAD`` bit 1
   (close refused) is set until the next open or a close that is taken. A
   close with no load open changes nothing. So a class is never tagged
   with another class's thresholds (S2). The basis and noise entries have
   no such check, and the host must write every one of them.

While the tables are loading, no drain starts in the corner turn, and every
gate that reaches the clutter filter is dropped. The radial that such a gate
belongs to ends with an invalid-radial message of reason 5 (tables loading),
and its gates that follow are dropped too, also after the load has closed.
A gate whose dwell class differs from the tag is dropped in the same way,
with reason 6 (class mismatch), so no dwell is ever filtered with another
class's tables. A release 1.0 host never opens a load and keeps the
uniform tag and tables.

A load that opens while a gate is inside the filter drops that gate too, so
no fit uses a basis in change. If the gate was already leaving, the beats
sent stay, the rest are held back, and the moment estimator discards a gate
that never reaches beat 127. A close with no load open is ignored. A close
clamps the stored forced order and L of ``CONTROL`` to the new class, so a
forced order of 36 cannot outlive a return to uniform.

The tag and the loading mark are set at configuration (uniform, not
loading), and no processing reset touches them. A load cut by a clock fault
or a host restart therefore stays open, and every dwell drained meanwhile
goes out invalid until the host loads the tables again and closes.

Lag sums and velocity unfolding
-------------------------------

In a staggered dwell the product of pulse pair (n, n - 1) goes to R(T1) for
odd n and to R(T2) for even n, which gives 64 pairs at T1 and 63 at T2. The
lag-2 sum of the uniform mode has no use here, so its slot holds R(T2). Each
sum is corrected with its own noise factor from the table (f_T1 and f_T2 in
the lag-1 and lag-2 entries of a staggered class, each the mean over its own
pairs) times its own pair count.

With p1 and p2 the phase codes (65,536 per turn) of R(T1) and R(T2), taken
with the sign of the velocity code, and m = 2 at 2:3 or 3 at 3:4, the phase
of the target over one pulse pair is u m / 2 turns at T1 and u (m + 1) / 2 at
T2, where u is the velocity as a fraction of the extended Nyquist velocity.
So the wrapped difference d = p2 - p1 (16 bits, signed) is a coarse velocity
code in units of the extended Nyquist velocity over 32,768, and the fine
estimate is (p1 + 65,536 k) / m for the integer k that the rule table picks:

.. list-table::
   :header-rows: 1

   * - e = m d - p1 (turns of 65,536)
     - k
   * - below -98,304
     - 1
   * - -98,304 to -32,769
     - -1
   * - -32,768 to 32,767
     - 0
   * - 32,768 to 98,303
     - 1
   * - 98,304 and above
     - -1

The outer two rows matter only at 3:4. Near either end of the extended
interval the noise can wrap d by a turn, which moves e by m = 3 turns, and
k is then taken modulo three, so the wrapped velocity code comes out the
same. At 2:3 e stays within 1.5 turns.

The velocity code is then (p1 + 65,536 k) / m, rounded half up to a whole code
and wrapped to 16 bits, in units of the extended Nyquist velocity over
32,768. Width is taken from S over abs(R(T1)) with T1 as the lag, and its
code uses the same unit as velocity. Reflectivity, ZDR, differential phase
and correlation use lag 0 as in the uniform mode.

A regression fit of high order also removes part of the weather where the
odd and even pulses each see a slowly varying signal, which happens at
k lambda / (2 (T1 + T2)) (6.96 and 13.9 m/s at 2:3 with T1 = 1,844 ticks).
That moves the two lag phases apart and unfolds the gate into the wrong
interval. The model fixes for each class the highest order at which
unfolding stays within the bound below, the moment estimator holds both in
``UNFOLD_ORDER``, and a gate filtered above its class's order gets the
velocity censor flag and flag bit 7.

Because the selector raises the order with the clutter, this censor also
decides up to which clutter level a staggered dwell gives velocity at all.
``python3 -m model.stats`` on the working tree on top of 14bb6d2 runs
weather 2 m/s wide, spread over the extended interval, under 0.25 m/s
clutter at zero velocity from 0 to 50 dB over the noise in 5 dB steps, with
the selector's orders and ``UNFOLD_ORDER`` at its reset value. Velocity is
censored from these clutter-to-noise ratios of that grid:

.. list-table::
   :header-rows: 1

   * - Class
     - SNR
     - In at least half the gates
     - In every gate
   * - 2:3
     - 10 dB
     - 15 dB
     - 25 dB
   * - 2:3
     - 20 dB
     - 25 dB
     - 35 dB
   * - 3:4
     - 10 dB
     - 10 dB
     - 20 dB
   * - 3:4
     - 20 dB
     - 20 dB
     - 25 dB

So half the gates lose their velocity once the clutter is 0 to 5 dB
stronger than the weather, and every gate once it is 15 dB stronger at 2:3
or 5 to 10 dB at 3:4. At 3:4 the censor takes 10 to 15 % of the gates even
at 0 dB, where the selector reads weather near a blind velocity as clutter.
At every point of the grid, at most 0.15 % of the gates that keep their
velocity unfold into the wrong interval.

Unfolding bound
~~~~~~~~~~~~~~~

The wrong-interval share is bounded at 1 % of the gates whose velocity is
not censored, for weather 2 m/s wide at 10 and 20 dB SNR with velocities
spread over the whole extended interval, without clutter and with 0.25 m/s
clutter 50 dB over the noise at the orders that the selector picks. The
bound was fixed from the following arithmetic before the model was run.

The rule picks the wrong k when e moves by half a turn. The error of e is
m dp2 - (m + 1) dp1, where dp1 and dp2 are the phase errors of the two sums.
For Gaussian weather of width sigma the correlation at lag T is
exp(-8 (pi sigma T / lambda)^2) times SNR / (1 + SNR), and the phase of a sum
of M disjoint pairs has a variance of about (1 - rho^2) / (2 M rho^2). At
T1 = 1,848 ticks and 10 dB SNR:

.. list-table::
   :header-rows: 1

   * - Class
     - rho(T1)
     - rho(T2)
     - rms dp1
     - rms dp2
     - rms error of e
     - half a turn in rms
   * - 2:3
     - 0.700
     - 0.505
     - 0.090 rad
     - 0.152 rad
     - 0.065 turn
     - 7.7
   * - 3:4
     - 0.700
     - 0.571
     - 0.090 rad
     - 0.128 rad
     - 0.084 turn
     - 6.0

A Gaussian error would leave fewer than 10^-8 of the gates in the wrong
interval. The phase of a sum at these correlations has heavier tails than a
Gaussian, and the filter's notch takes part of the weather, so the bound is
set at 1 %, which 2,000 gates per point resolve to 20 gates.

Registers
---------

Every release 1.0 register keeps its offset and meaning. The new registers
and fields are these, and the register tables of each block give them in
full.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Block
     - Register
     - New contents
   * - pulse timer
     - 0x04 ``STATUS``
     - [2] commit refused, sticky, cleared by writing 1
   * - pulse timer
     - 0x34 ``PRT_STAGGER``
     - R/W, cleared by ``cfg_rst``. [15:0] T1 in gate ticks, [17:16] class
   * - pulse timer
     - 0x38 ``PRT_COMMIT``
     - W. Writing 1 in bit 0 checks ``PRT_STAGGER`` and, when it is legal,
       writes T1 and T2 into the two ``PRT_DATA`` entries and the class into
       the shadow setting at one clock edge, 17 cycles after the write.
       Reads as zero.
   * - pulse timer
     - 0x3C ``SETTING``
     - R. [15:0] T1 and [17:16] class of the running dwell
   * - clutter filter
     - 0x00 ``CONTROL``
     - [13:8] forced order and [21:16] low orders L, each clamped at the
       write to the loaded class's highest order (28 or 36) and to that
       plus one
   * - clutter filter
     - 0x04 ``STATUS``
     - [5:0] order of the last gate (31 when bypassed)
   * - clutter filter
     - 0x0C ``INFO``
     - [5:0] highest order of the loaded class (28 uniform, 36 staggered)
   * - clutter filter
     - 0x10 ``THRESHOLD``
     - [21:16] order index, entries 1 to 36
   * - clutter filter
     - 0x30 ``BASIS_WRITE``
     - [30:18] entry (order x 128 + pulse), entries from 4,736 up ignored
   * - clutter filter
     - 0x34 ``NOISE_WRITE``
     - [27:20] entry (order x 4 + lag), orders 0 to 36. In a staggered
       class lags 1 and 2 hold f_T1 and f_T2.
   * - clutter filter
     - 0x38 ``TABLE_LOAD``
     - R/W, set only at configuration. Write 1 in bit 0 to open a load,
       write 0 in bit 0 with the class in [9:8] to close it (class code 3,
       or a close before every threshold entry 1 to the class's highest
       order was written, is ignored and the load stays open). Read: [0]
       loading, [1] a close was refused since the last open or taken
       close, [9:8] class tag
   * - clutter filter
     - 0x3C ``DROPPED``
     - R, cleared by ``proc_rst``. [15:0] radials ended with reason 5,
       [31:16] with reason 6, each stopping at 0xFFFF
   * - moment estimator
     - 0x2C ``UNFOLD_ORDER``
     - R/W, cleared by ``cfg_rst`` to the model's figures. [5:0] highest
       order with reliable unfolding at 2:3, [13:8] at 3:4

Release 1.1 also carries fixes of release 1.0 weaknesses, which add the
system register ``ALARM_ACK`` at 0x0028 (0x0024 stays ``SCRATCH``) and flash
``STATUS`` bit 13 (flash timed out). Their register tables give them.

The threshold, basis and noise tables still take writes outside a load, as
in release 1.0, and a release 1.0 host that writes them between dwells gets
the same result as before. Only the load protects a dwell from a table in
change.

Unit interfaces
---------------

The update adds these signals between units. Everything else keeps its
release 1.0 port.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Signal
     - From, to
     - Meaning
   * - ``pulse_info.ratio``, ``.t1``, ``.interval``
     - timer, every user of ``pulse_info``
     - class and T1 of the running dwell, and the interval that follows
       this pulse (T1 for even index, T2 for odd)
   * - ``radial_info.ratio``, ``.t1``
     - corner turn, clutter filter, moment estimator, framer
     - the dwell's setting, from its first pulse
   * - ``radial_info.reason``
     - clutter filter, moment estimator, framer
     - invalid-radial reason of a cut or dropped radial, 0 otherwise
   * - ``tables_loading``
     - clutter filter, corner turn
     - high while a load is open. No drain starts while it is high.
   * - ``flt_order``
     - clutter filter, moment estimator
     - six bits, 31 with ``flt_bypass`` for a bypassed gate
   * - ``flt_drop``
     - clutter filter, moment estimator
     - marks a single beat (``flt_valid`` with ``flt_index`` 127 and
       ``flt_last_gate``) that stands for the dropped last gate of a
       radial. ``flt_radial`` carries ``invalid`` and the reason.

The clutter filter drops every gate of a radial from the first gate that it
drops, and sends the drop beat in place of the radial's last gate. The
moment estimator holds the drop until no gate of that radial is left in its
lag pass or sequencer, and then raises ``mom_cut`` with ``cut_radial``,
which carries the reason. Its own dropped last gate raises ``mom_cut`` with
reason 2, as in release 1.0. The framer ends the radial with an
invalid-radial message whose byte 18 is the reason. Because the moment
estimator keeps gates in order, the message always follows the radial's
last moments gate and comes before any gate of a later radial.

Frame fields
------------

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes
     - Field, zero in a uniform dwell
   * - moments and invalid radial
     - 3, bits 2:1
     - ratio class
   * - moments and invalid radial
     - 17, bits 7:1, and 19
     - T1 in gate ticks, bits 14:8 in byte 17 and 7:0 in byte 19
   * - invalid radial
     - 18
     - reason 5 (tables loading) and 6 (class mismatch), next to release
       1.0's reason 2
   * - time series
     - 3, bits 2:1
     - ratio class
   * - time series
     - 14, and 15 bits 7:1
     - interval that follows the pulse in gate ticks, bits 14:7 in byte 14
       and 6:0 in byte 15 bits 7:1, so that bytes 14 and 15 read as the
       interval times two plus the missing-fit bit
   * - moments gate
     - flags bit 14
     - bit 5 of the filter order (bits 13:9 keep bits 4:0)
   * - moments gate
     - flags bit 7
     - velocity censored because the gate was filtered above its class's
       ``UNFOLD_ORDER`` (bit 1 is set too)

In a staggered dwell the velocity and width codes are in units of the
extended Nyquist velocity over 32,768.

Budgets
-------

A staggered dwell lasts 64 (T1 + T2) ticks, so it drains in at least
64 (T1 + T2) x 160 / gates cycles per gate vector. With T1 at least the
gate count plus one, that is 25,600 cycles at 2:3 and 23,893 at 3:4,
against 20,480 uniform. At order 36 the clutter filter takes
128 + 38 x 129 + 12 x 37 + 77 + 37 + 128 x 38 + 30 = 10,482 cycles by the
count of its own section, inside its 16,384. The time-series rate does not
change, because a staggered dwell has fewer pulses per second than a
uniform one of the same T1.

Which dwells a mode change loses
--------------------------------

A host that changes from uniform to 2:3 commits the 2:3 setting, opens the
load, writes the 2:3 tables and closes it. The dwells then go out as
follows:

* A uniform dwell already draining when the load opens loses its remaining
  gates and ends with reason 5.
* Uniform dwells that fill while the load is open wait in the corner turn.
  Since no drain starts, a dwell that finds no free bank is dropped with
  reason 2 (overrun), as any dwell that finds both banks taken.
* Uniform dwells still in the corner turn after the close meet the 2:3 tag
  and end with reason 6.
* The first 2:3 dwell is filtered and sent normally.

A return to uniform without a reload ends every uniform dwell with reason 6
until the uniform tables are loaded and closed with class 0. A change of T1
inside one class needs no reload.

Model results
-------------

``python3 -m model.stats`` on the working tree on top of 2decb95 gives
these figures for the update. The staggered classes run at T1 = 1,848 ticks
over their own pulse times, and the unfolding figures use weather 2 m/s wide
at 10 and 20 dB SNR. The sections of the clutter filter and the moment
estimator derive the tables and UNFOLD_ORDER and give the conditions in
full.

.. list-table::
   :header-rows: 1

   * - Figure
     - Uniform
     - 2:3
     - 3:4
     - Target
   * - highest filter order
     - 28
     - 36
     - 36
     -
   * - suppression of 0.25 m/s clutter 50 dB over the noise
     - 64.9 dB
     - 63.0 dB
     - 64.7 dB
     - at least 50 dB
   * - largest reflectivity error, 0 to 20 dB SNR
     - 0.17 dB
     - 0.33 dB
     - 0.23 dB
     - within 1 dB
   * - UNFOLD_ORDER
     -
     - 14
     - 8
     -
   * - worst wrong-interval share, no clutter
     -
     - 0.00 %
     - 0.00 %
     - at most 1 %
   * - velocity censored without clutter
     -
     - 0 %
     - 24.8 %
     -
   * - velocity censored under 50 dB clutter
     -
     - 100 %
     - 100 %
     -

The residual phase is 0.0227 degree rms in every class, because the burst
fit works on each pulse alone.

The unfolding bound is met without clutter and not shown under 50 dB
clutter. There the selector filters every staggered gate at order 22 or
more, above both UNFOLD_ORDER values, so every velocity is censored and no
gate is left to measure the share. The run counts that as a miss. The
update therefore gives no staggered velocity where clutter is that strong,
which is the price of the censoring that S4 asks for.
