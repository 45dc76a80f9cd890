Moment estimator
================

The moment estimator turns each filtered gate (128 pulses of H and V) into
reflectivity, velocity, width, ZDR, differential phase and correlation, with
censor flags. It works in three stages that overlap across gates:

1. The 128 beats of a gate are written into a ping-pong sample buffer (two
   EBR, one per channel) at whatever rate the clutter filter sends them.
2. When beat 127 arrives, a lag pass reads the gate back one pulse every
   three cycles and forms seven sums with eight multipliers: the lag-0 power,
   lag-1 and lag-2 autocorrelations of H and V, and the lag-0 cross sum.
3. A sequencer subtracts the gate's noise terms and reduces the sums to the
   six codes with one shared shift-add multiplier, a vectoring CORDIC, a
   log2 unit and a square-root unit.

A staggered dwell (``flt_radial.ratio`` 2:3 or 3:4) goes through the same
stages in the same number of cycles. Its two lag slots hold R(T1) and R(T2)
instead of lags 1 and 2, and velocity is unfolded from their two angles as
the Staggered PRT section of the specification defines. A uniform dwell
gives release 1.0's codes bit for bit.

The sums are exact. Every later step is integer arithmetic that
``model/moments.py`` repeats bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width or type
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - proc_clk and proc_rst
   * - ``cfg_rst``
     - in
     - 1
     - configuration reset, ``ctrl_rst`` synchronized into proc_clk
   * - ``flt_valid``
     - in
     - 1
     - one beat of the gate
   * - ``flt_h``, ``flt_v``
     - in
     - ``iq_t``
     - filtered samples, 18-bit I and Q
   * - ``flt_index``
     - in
     - 7
     - pulse index of the beat, 127 ends the gate
   * - ``flt_gate``, ``flt_radial``, ``flt_last_gate``
     - in
     - 11, ``radial_info_t``, 1
     - passed to the output unchanged. ``flt_radial.ratio`` selects the
       uniform or staggered arithmetic.
   * - ``flt_drop``
     - in
     - 1
     - marks a drop beat, which stands for the dropped last gate of a
       radial and carries no samples (see Cuts)
   * - ``flt_order``, ``flt_bypass``
     - in
     - 6, 1
     - filter order and bypass, copied into the flags
   * - ``flt_noise0``, ``flt_noise1``, ``flt_noise2``
     - in
     - 18 each
     - noise terms of the gate's filter (see Noise correction)
   * - ``cfg_*``
     - in, out
     - bus
     - registers at 0x1500
   * - ``mom_valid``
     - out
     - 1
     - one strobe per gate
   * - ``mom_gate``, ``mom_radial``, ``mom_last_gate``
     - out
     - 11, ``radial_info_t``, 1
     - the gate's side values
   * - ``mom``
     - out
     - ``moments_t``
     - codes and flags, held until the next strobe
   * - ``mom_cut``, ``cut_radial``
     - out
     - 1, ``radial_info_t``
     - a radial that ends with no gate of it left in the unit, with its
       invalid-radial reason (see Cuts). ``cut_radial`` is valid only in
       the cycle of ``mom_cut``.

The side values (gate, radial, last gate, order, bypass and noise terms) are
sampled with beat 127. Beats are written at the address given by
``flt_index``, so the order of beats does not matter as long as all 128 come
before beat 127.

Sums
----

With h\ :sub:`n` and v\ :sub:`n` the complex samples of pulse n, the lag pass
forms

.. math::

   R_0^h = \sum_{n=0}^{127} |h_n|^2, \qquad
   R_k^h = \sum_{n=k}^{127} h_n h_{n-k}^*, \; k = 1, 2, \qquad
   C_0 = \sum_{n=0}^{127} h_n v_n^*

and the same for V. A product of two 18-bit values is below 2^35 in
magnitude and a sum of 128 of them below 2^43, so the 48-bit accumulators
never overflow. Each lane of four multipliers feeds a three-deep rotating
accumulator, so every sum meets its own register without a select. Lane A
takes the two powers in phase 0 and the H lags in phases 1 and 2. Lane B
takes the cross sum and the V lags.

In a staggered dwell pulse pair (n, n - 1) is T1 apart for odd n and T2
apart for even n, so the lag pass forms

.. math::

   R^h(T_1) = \sum_{n\ \mathrm{odd}} h_n h_{n-1}^*, \qquad
   R^h(T_2) = \sum_{n\ \mathrm{even},\, n \ge 2} h_n h_{n-1}^*

with 64 and 63 pairs, and the same for V. Both lag phases then multiply by
the previous pulse. Phase 1 keeps the product for odd n and phase 2 for even
n, and the other phase multiplies by zero, so R(T1) lands in the lag-1 slot
and R(T2) in the lag-2 slot with the lanes, the accumulators and the cycle
count unchanged. The dwell's class is taken from ``flt_radial`` with beat
127 and holds for the whole gate.

Noise correction
----------------

The clutter filter removes part of the white noise and colours the rest, so
the noise to subtract depends on the gate's filter order. The filter sends
three factors per gate, each the mean over n of (I - H\ :sub:`P`)[n, n+m]
for lag m, where H\ :sub:`P` is the projection onto orders 0 to P. That is
the share of unit white noise that one product of lag m sees after the
filter.

.. list-table::
   :header-rows: 1

   * - Input
     - Format
     - Meaning
   * - ``flt_noise0``
     - unsigned, 2^16 = 1
     - lag-0 factor, (128 - P - 1) / 128 after order P, 1 for a bypassed gate
   * - ``flt_noise1``
     - two's complement, 2^16 = 1
     - lag-1 factor (negative after a fit), 0 for a bypassed gate
   * - ``flt_noise2``
     - two's complement, 2^16 = 1
     - lag-2 factor, 0 for a bypassed gate

With N the NOISE_H or NOISE_V register (2^-4 LSB² per sample), f the
factor and c the number of products in the sum, the noise in a sum is
N f c / 2^20, rounded down. The divisor follows from 2^-4 x 2^-16 = 2^-20.

.. list-table::
   :header-rows: 1

   * - Sum
     - Factor
     - c, uniform
     - c, staggered
   * - lag 0
     - ``flt_noise0``
     - 128
     - 128
   * - lag-1 slot
     - ``flt_noise1``
     - 127
     - 64 (R(T1))
   * - lag-2 slot
     - ``flt_noise2``
     - 126
     - 63 (R(T2))

In a staggered class the filter's lag-1 and lag-2 entries hold f\ :sub:`T1`
and f\ :sub:`T2`, each the mean over its own pairs. For lag 0 the term is
N f\ :sub:`0` / 2^13. The lag slots form 127 or 126 times N f with a shift
and a subtraction and shift right by 20. In a staggered dwell they form 128
or 126 times N f and shift right by 21, which gives 64 and 63 exactly. The
corrected values are

.. math::

   S_h = R_0^h - N_{0h}, \qquad
   R_1 = (R_1^h - N_{1h}) + (R_1^v - N_{1v}), \qquad
   R_2 = (R_2^h - N_{2h}) + (R_2^v - N_{2v}), \qquad S = S_h + S_v

and the same for S\ :sub:`v`, with R\ :sub:`1` and R\ :sub:`2` standing for
R(T1) and R(T2) in a staggered dwell. The lag terms are real, because
the filter is real and the noise is white before it. Velocity and width use
the sum of both channels, which halves the variance at no cost.

Fixed-point steps
-----------------

Logarithms are log2 in units of 1/4096 octave. The log unit finds the leading
one of a 48-bit value (position p), takes the next 12 bits as the address m
of a 4,096-entry table round(4096 log2(1 + m/4096)), and returns
4096 p + table[m]. Zero and negative inputs give 0, and the flags say where
that matters.

The CORDIC first shifts both parts left until the larger one has bit length
45, folds the left half-plane over with a half-turn, and runs 18 rotations
with angles round(2^20 atan(2^-i) / 2 pi). The angle is rounded to 16 bits
(65,536 per turn). The magnitude log is the log of the final x, minus 4096
times the shift, minus 2948 (the log of the CORDIC gain 1.64676).

A log difference d converts to 0.01 dB as (d x 77064 + 2^19) / 2^20, rounded
down, where 77064 = round(2^20 x 1000 log10(2) / 4096).

Codes
-----

.. list-table::
   :header-rows: 1

   * - Code
     - Format
     - Definition
   * - reflectivity
     - signed, 0.01 dB
     - 10 log10(S\ :sub:`h` / 128) + 20 log10(r / 250 m) + Z_CAL, where
       r = (16 g + RANGE_OFFSET) / 16 gate spacings. Saturates at -32768 and
       32767.
   * - velocity
     - signed, v\ :sub:`a` / 32768
     - minus the angle of R\ :sub:`1`. A receding target has a negative phase
       step and a positive code. The angle -32768 reads as 32767. A
       staggered gate is unfolded (see Staggered velocity and width).
   * - width
     - unsigned, v\ :sub:`a` / 32768
     - Gaussian-spectrum width from the ratio below, 0 when the ratio is 1
       or less, saturating at 65535
   * - zdr
     - signed, 0.01 dB
     - 10 log10(S\ :sub:`h` / S\ :sub:`v`) + ZDR_CAL, saturating
   * - phidp
     - unsigned, 65,536 per turn
     - angle of C\ :sub:`0` (phase of H minus phase of V) minus PHIDP_OFFSET
   * - rhohv
     - unsigned, 65535 = 1
     - \|C\ :sub:`0`\| / sqrt(S\ :sub:`h` S\ :sub:`v`), 65535 when the ratio
       reaches 1
   * - flags
     - bits
     - see Censoring

For example, at v\ :sub:`a` = 8.72 m/s a gate at 5 m/s away reads
velocity 18789 and a width of 2 m/s reads 7516.

A Gaussian spectrum gives \|R(m)\| = S exp(-m² pi² sigma² / 2 v\ :sub:`a`\ ²).
Taking logs of two lags and solving for sigma gives the two estimators:

.. math::

   \sigma = \frac{\sqrt{2}\, v_a}{\pi} \sqrt{\ln \frac{S}{|R_1|}} \quad
   \text{(CONTROL bit 0 clear)}, \qquad
   \sigma = \frac{v_a}{\pi} \sqrt{\tfrac{2}{3} \ln \frac{|R_1|}{|R_2|}} \quad
   \text{(bit 0 set)}

With d the log difference in 1/4096 octave, the code is
isqrt(256 d) x W / 2^16, with W = 785973 for the first estimator and 453782
for the second (d is limited to 2^20 - 1). The first is the usual one and
relies on the noise correction. The second ignores white noise but is
noisier at wide spectra.

For rhohv the sequencer forms d = (L\ :sub:`h` + L\ :sub:`v`) / 2 - L\ :sub:`c`
(rounded down), and reads 2^(-d) from a 1,024-entry table of
round(65535 x 2^(-k/1024)) at k = bits 11:2 of d, shifted right by d / 4096.

Staggered velocity and width
----------------------------

In a staggered dwell the velocity and width codes are in units of the
extended Nyquist velocity v\ :sub:`e` over 32,768, and m is 2 at 2:3 and 3
at 3:4. With p1 and p2 minus the angles of R(T1) and R(T2) (16 bits, signed,
so the angle -32,768 gives -32,768), the sequencer forms

* d = p2 - p1, wrapped to 16 bits and signed,
* e = m d - p1, without wrapping,
* k from e by the rule table of the Staggered PRT section (-1, 0 and 1
  around zero, and 1 below -98,304 and -1 from 98,304, which only 3:4
  reaches),
* the velocity (p1 + 65,536 k + 1) / m, rounded down and wrapped to 16 bits.

The last step is (p1 + 65,536 k) / m rounded half up, since a quotient by 3
never ends in exactly one half. For example, at 2:3 with T1 = 1,848 ticks
(v\ :sub:`e` = 17.37 m/s) a target receding at 12 m/s turns R(T1) by 0.691 turn
and R(T2) by 1.036 turns, so p1 = -20,261 and p2 = 2,376. Then d = 22,637
is the coarse estimate, e = 65,535 gives k = 1, and the code is
(-20,261 + 65,536 + 1) / 2 = 22,638, against 22,637.5 for 12 m/s.

ANGLE2 is the last CORDIC step of a gate, so the CORDIC output still holds
the angle of R(T2) afterwards. Four register stages form p1, d, e, k and
the dividend while LOG2 runs, and a restoring divider by m, one quotient bit
per cycle, runs for 19 cycles from the start of LOG_H. The dividend is
p1 + 65,536 k + 1 + 6 x 65,536, which is positive and below 2^19, and the
added 6 x 65,536 divided by m is a whole number of wraps, so the low 16 bits
of the quotient are the code. No step is added to the sequence.

Width uses the first estimator with T1 as the lag. R(T1) has 64 pairs
against the 128 samples of S, so its log is raised by one octave (4,096)
before it is compared with S, both for width and for SQI. With
v\ :sub:`a` = v\ :sub:`e` / m at T1, the width scale is W = 785973 / m,
rounded, which is 392987 at 2:3 and 261991 at 3:4. CONTROL bit 0 is ignored.
At 2:3 and T1 = 1,848 ticks a width of 2 m/s reads 3773.

Censoring
---------

SNR is 10 log10 of the corrected power over the subtracted noise, in 0.01 dB,
per channel. SQI is \|R\ :sub:`1`\| / S, or 2 \|R(T1)\| / S in a staggered
dwell, compared in the log domain against the log of SQI_THRESHOLD / 2^16.
A set flag marks a censored moment. Codes are always computed, so a
censored code still holds a value and the host must use the flags.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - 0 (reflectivity)
     - H fails the SNR test
   * - 1 (velocity)
     - H fails the SNR test, or SQI is below its threshold, or bit 7 is set
   * - 2 (width)
     - H fails the SNR test, or SQI is below its threshold
   * - 3, 4 (ZDR, differential phase)
     - H or V fails the SNR test
   * - 5 (correlation)
     - as bit 3, or C\ :sub:`0` is zero
   * - 6
     - S\ :sub:`h` or S\ :sub:`v` is zero or negative after noise correction
   * - 7
     - a staggered gate, not bypassed, was filtered above its class's entry
       in UNFOLD_ORDER, where unfolding is unreliable
   * - 8
     - the gate was bypassed
   * - 13:9
     - bits 4:0 of the filter order
   * - 14
     - bit 5 of the filter order
   * - 15
     - zero

A channel passes the SNR test when its corrected power is positive and
either its noise register is zero or its SNR is at least SNR_THRESHOLD. The
SQI test passes when SQI_THRESHOLD is zero, or when S is positive, R\ :sub:`1`
is not zero and log2 \|R\ :sub:`1`\| - log2 S is at least
log2 SQI_THRESHOLD - 16 (with the octave added to R(T1) in a staggered
dwell). A bypassed gate keeps order code 31, so bits 14:9 read 31 and bit 7
stays clear. The UNFOLD_ORDER entries are copied with the other settings at
the hand-off.

Timing and rate
---------------

The lag pass takes 390 cycles from beat 127 to the hand-off of the sums, and
the sequencer 536 cycles from hand-off to ``mom_valid``, so a gate's moments
appear 926 cycles after its last beat. The figures are the same for uniform
and staggered gates (measured in simulation on the working tree on top of
48e0686, with uniform, 2:3 and 3:4 gates back to back). The lag pass of one
gate runs while the sequencer works on the one before, so the unit keeps up
with one gate every 544 cycles (the sequencer time plus margin), measured
from last beat to last beat. The clutter filter projects every gate,
bypassed or not, onto all its orders before it sends the gate, which takes
thousands of cycles, so the rule holds with a wide margin. At the shortest
PRT a gate vector comes once per 20,480 cycles on average, and a staggered
dwell gives at least 23,893.

A gate whose beat 127 arrives while the lag pass still holds the previous
gate is dropped and counted in OVERRUNS. Its beats were written into the
bank being filled, and the next gate overwrites them. When the dropped gate
is the last of its radial, its last-gate flag is not lost. It moves to the
gate in the lag pass if that gate has the same radial number (also when the
hand-off to the sequencer happens in that cycle), so ``mom_last_gate`` comes
with that gate. Otherwise the radial has no gate left in the unit and is
cut (see Cuts).

Cuts
----

A one-cycle ``mom_cut`` with ``cut_radial`` asks the framer for an
invalid-radial message. There are two sources:

.. list-table::
   :header-rows: 1

   * - Source
     - ``cut_radial``
     - Raised
   * - our own dropped last gate, when the lag pass holds no gate of its
       radial
     - the dropped gate's ``flt_radial`` with reason 2 (overrun)
     - two cycles after the dropped beat 127, or later when cuts wait
       ahead of it
   * - a drop beat (``flt_valid`` and ``flt_drop``, with ``flt_index`` 127
       and ``flt_last_gate``)
     - the beat's ``flt_radial`` as the clutter filter sent it (``invalid``
       set, reason 5 or 6)
     - once no gate of its radial is left in the lag pass or the sequencer

A drop beat writes nothing into the sample buffer, starts no lag pass and is
not counted in OVERRUNS. The radial's earlier gates go out without the
last-gate flag, and the cut follows the last of them. When the filter drops
a gate that was already leaving it, the beats already sent stay in the bank
being filled and the next gate overwrites them, so a gate that never reaches
beat 127 leaves nothing behind. For example, when the drop beat of radial 30
comes while gate 0 of it is in the sequencer and gate 1 in the lag pass,
``mom_cut`` rises in the cycle after gate 1's ``mom_valid``, and gate 0 of
radial 31, which can only enter the lag pass once gate 1 has left it, comes
535 cycles or more after the cut.

Both sources share one queue of 16 cuts, and the cuts leave in the order
they were requested. Only the head can wait, and it leaves when the radial
number of neither the lag pass's gate nor the sequencer's gate (where
present) matches its own. A cut with nothing ahead of it and nothing to wait
for rises two cycles after its request.

The longest wait is that of a drop beat right behind a gate that entered
the lag pass the cycle after the previous gate's hand-off. That gate waits
145 cycles for the sequencer after its 390-cycle lag pass, so its moments
come 1,071 cycles after its beat 127, and ``mom_cut`` 1,071 cycles after the
drop beat. Every cut request needs a gate end or a drop beat, and the
clutter filter loads 128 beats for each gate that it passes or drops, so
with requests at least 128 cycles apart no more than ten cuts wait at once.
A testbench assertion in the RTL fails when a request finds the queue full.

Reset
-----

``proc_rst`` clears the counters, the bank pointers, the cut queue and every
control state. A gate in the buffer, the lag pass or the sequencer is lost,
and no ``mom_valid`` follows for it. A cut waiting in the queue is lost too,
since the framer is in the same reset. Beats that arrive during reset are
ignored. The datapath registers have no reset, because each gate overwrites
them before use.

The settings (width mode, noise powers, calibration constants, range offset,
thresholds and unfolding orders) are cleared only by ``cfg_rst``, which is
asserted at power-up and with every ``ctrl_rst``. They survive ``proc_rst``,
so after a clock-fault restart the first gate is estimated with the host's
calibration and noise powers and nothing has to be written again. The port
ignores reads and writes while either reset is asserted, and an access in
the first cycle after the release is served normally.

Resources
---------

The update may grow the unit by a tenth of its release 1.0 figures in the
hierarchical synthesis of the whole design (``flow/unit_stat.sh``, Yosys
0.69, ``synth_ecp5 -nowidelut -noflatten``), where LUT counts LUT4 + 2 x
CCU2C + 4 x TRELLIS_DPR16X4. On the working tree on top of 48e0686:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Growth
     - Limit
   * - LUT
     - 5,881
     - 6,303
     - +7.2 %
     - 6,469
   * - FF
     - 4,759
     - 5,011
     - +5.3 %
     - 5,234
   * - EBR (DP16KD)
     - 6
     - 6
     - 0
     - 6
   * - MULT18X18D
     - 8
     - 8
     - 0
     - 8

The cut queue takes 23 TRELLIS_DPR16X4 (92 LUTs). The 22 bits that
``radial_info_t`` gained for the update cost 88 flip-flops in the four
registers that hold it, and the one-hot copy of the sequencer's step
another 32. The unfolding uses its own 19-cycle divider, not a multiplier,
and no new table.

Out of context at 128 MHz (``flow/ooc.sh``, nextpnr-ecp5 0.11.1, static
placer, same tree) the unit reaches 149.4 MHz on seed 1 and 147.5 MHz on
seed 2, with 6,592 TRELLIS_COMB, 4,995 TRELLIS_FF, 6 DP16KD and 8
MULT18X18D (the requirements' budget is 7,000 LUTs, 26 EBR and 12
multipliers). The worst path is the step into the CORDIC's operand register
on seed 1 and the cut queue's read pointer through the queue and the radial
compares into the enable of ``cut_radial`` on seed 2. Release 1.0 reached
146.6, 151.0 and 140.4 MHz on seeds 1, 2 and 3. Seeds 3 and 4 were not run.
An earlier version of the update reached only 124.6 MHz on seed 1, on
release 1.0's path from the step decode into the result enables. The result
enables now read the one-hot copy of the step, and the CORDIC's shifters
and angle table their own copy of its step index.

The EBR are the two sample buffers, three for the 4,096 x 12 log table and
one for the 1,024 x 16 correlation table. ``moments_log_rom.sv`` and
``moments_exp_rom.sv`` are written by ``python3 -m model.moments --tables
rtl/moments``.

Staggered PRT
-------------

The arithmetic of a staggered dwell is given with each step above. The model
adds one figure per class, the highest filter order at which unfolding can
be trusted, which is the reset value of UNFOLD_ORDER.

A regression fit of high order removes part of the weather at the blind
velocities k lambda / (2 (T1 + T2)), where the odd and even pulses each see a
slowly varying signal. The two lag phases then move apart and the gate is
unfolded into the wrong interval. To find the order, ``python3 -m
model.stats`` forces the clutter filter to one order and runs weather 2 m/s
wide at 10 and 20 dB SNR without clutter, at T1 = 1,848 ticks, with 2,000
gates at each blind velocity inside the extended interval and 2,000 at
velocities spread over the whole interval. A gate is in the wrong interval
when its velocity code is further than 32,768 / m from the true velocity,
taken round the 16-bit wrap. The reset value must keep every point within
the specification's 1 % bound, and one order higher must break it. The run
on the working tree on top of 2decb95 gave:

.. list-table::
   :header-rows: 1

   * - Class
     - UNFOLD_ORDER
     - Worst point at that order
     - Worst point one order higher
   * - 2:3
     - 14
     - 0.60 % at -13.90 m/s, 10 dB
     - 1.85 % at -13.90 m/s, 10 dB
   * - 3:4
     - 8
     - 0.95 % at +22.33 m/s, 10 dB
     - 1.60 % at -22.33 m/s, 10 dB

The register therefore resets to 0x080E. The outermost blind velocity inside
the interval always fails first, and the lower ones (6.95 m/s at 2:3, 7.44
and 14.89 m/s at 3:4) stay clean at these orders.

The censoring has a price. Without clutter the selector reads weather near a
blind velocity as clutter, so at 3:4 it censors 44 to 54 % of the gates at
14.89 m/s, 91 to 95 % at 0 m/s and 7 to 10 % of the gates spread over the
interval. At 2:3 the selector stays at order 14 or below and censors none.
Under clutter 50 dB over the noise the selector picks orders 22 to 36 in
both classes, all above UNFOLD_ORDER, so every staggered gate under strong
clutter has its velocity censored.

At 3:4 the rule table of the specification also misplaces gates near the
ends of the extended interval. There the phase of R(T1) approaches 1.5 turns,
noise wraps p1 by a turn, and e reaches about 2 turns, which the table maps
to k = 1 where k = -1 (the same code after the 16-bit wrap as k = 2) is
right. At 0.98 of the extended Nyquist velocity (25.53 m/s) 17 to 25 % of
the gates land in the wrong interval, and over the whole interval this is
0.61 to 0.86 % of the valid gates, most of what the bound allows. At 2:3, e
stays within 1.5 turns and the table is complete. In a copy of the model
with two more rows at 3:4 (e of 98,304 or more gives k = -1, e below
-98,304 gives k = 1) the same run gave no wrong gate at 25.53 m/s or over
the whole interval. The 3:4 value of UNFOLD_ORDER comes from the points at
22.33 m/s, which these rows do not change.

Verification
------------

``tests/moments/run_tests.py`` (check ``moments``) builds the unit with
Verilator and drives the cases listed in ``tests/cases/moments.txt``. Every
code, side value, register read and ``cut_radial`` is compared with
``model/moments.py`` bit for bit, and the testbench logs the cycle of every
``mom_valid``, ``mom_cut``, drop beat and gate end for the timing checks
below.

The release 1.0 cases are the regression of the uniform path: weather at
random power, velocity, width and correlation, uniform random samples and
registers at full scale and at one LSB, zero gates, saturating calibration
constants, a phasor at exactly minus the Nyquist velocity, noise above the
signal, SNR and SQI thresholds one code either side of a gate's own value, a
dropped gate, a dropped last gate whose flag moves to the gate in the lag
pass and a dropped one-gate radial that raises ``mom_cut``
(``last_overrun``), gates at the shortest period, and resets in mid-gate and
mid-sequence with a register access in the first cycle after. They drive
the wider ``radial_info_t`` with the new fields at zero, and the cut of
``last_overrun`` now carries reason 2, as the Cuts table gives. The 294
uniform gates of all the cases give the same codes with release 1.0's model
(7c66995) as with the current one. The two reset cases are these:

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``reset``
     - ``proc_rst`` after 60 beats of a gate and while the sequencer runs,
       an access in the first cycle after each release, and a gate whose
       first half was cut by the reset
   * - ``keep_settings_13``
     - random settings and noise powers, ``proc_rst`` alone after 90 beats
       of a gate, every setting read back unchanged from the first cycle
       after the release and three gates estimated with them, then
       ``proc_rst`` with ``cfg_rst``, the settings read back at reset and a
       gate estimated with the reset values

The staggered cases run at T1 = 1,848 ticks over each class's own pulse
times, with the noise factors of ``model/basis_gen.py`` for the gate's
order:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it covers
   * - ``staggered_weather_21``, ``_22``
     - 14 gates per class, weather from -0.98 to +0.98 of the extended
       Nyquist velocity and five more at random (both signs past the
       uniform Nyquist velocity), widths up to a fifth of it, noise
       correction with f_T1 and f_T2 at orders 0 to 36 and a bypassed gate,
       SNR and SQI thresholds set, CONTROL bit 0 set for half of the gates,
       and a uniform gate after each class
   * - ``unfold_edges``
     - steady phasors built so that R(T1) and R(T2) read chosen p1 and p2,
       which puts e on both sides of every edge of the rule table
       (32,768 at 2:3, 32,768 and 98,304 at 3:4, each with both signs), at
       its extremes of 131,069 and -131,071 and at p1 of -32,768
   * - ``unfold_order``
     - UNFOLD_ORDER read after reset (its value is taken from
       ``model/moments.py``), orders at and one above it in both classes,
       order 31 filtered and bypassed, orders 32 and 36 (flag 14), writes
       of 0xFFFFFFFF (reads 0x3F3F) and of 5 and 20 with gates either side,
       CONTROL bit 0 with a staggered and a uniform gate, and ``cfg_rst``
       back to the reset value
   * - ``sustained_mixed_14``
     - uniform, 2:3 and 3:4 gates in turn at the shortest period, beats
       every cycle, no overrun
   * - ``drop_cut``
     - drop beats while the radial's gate is in the lag pass, while it is
       in the sequencer, and with gate 0 in the sequencer and gate 1 in the
       lag pass, of a radial with no gate left, of a radial other than the
       one in the lag pass, and a ``proc_rst`` with a cut waiting, which is
       lost with its gate
   * - ``drop_overrun``
     - a held drop beat with the unit's own overrun cut of the next radial
       behind it, and an own overrun cut followed in the next cycle by the
       drop beat of an empty radial

The timing checks take their figures from Cuts. A held cut must rise in
the cycle after its radial's last ``mom_valid``, a cut with nothing to wait
for two cycles after its drop beat or dropped beat 127, two queued cuts in
consecutive cycles, and the next radial's moments 535 cycles or more after
the cut. Each case also checks on the model's side that it reaches what it
was written for (velocities past the uniform Nyquist velocity, flags 7 and
14, e on both sides of each edge).

On the working tree on top of 48e0686,
``python3 tests/moments/run_tests.py`` printed ``19 passed, 0 failed``.
These faults, each planted alone in a copy of that ``moments.sv``, made the
listed cases fail:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Failing cases
   * - parity of the R(T1) and R(T2) split inverted
     - ``staggered_weather`` (both), ``unfold_edges``, ``unfold_order``,
       ``sustained_mixed_14``, ``drop_cut``, ``drop_overrun``
   * - e wrapped to 16 bits
     - ``staggered_weather`` (both), ``unfold_edges``, ``unfold_order``,
       ``sustained_mixed_14``, ``drop_cut``, ``drop_overrun``
   * - rule table without its two outer rows
     - ``unfold_edges``
   * - drop held for the lag pass only, not the sequencer
     - ``drop_cut``, ``drop_overrun``
   * - drop beat counted in OVERRUNS
     - ``drop_cut``, ``drop_overrun``
   * - 3:4 width scale used at 2:3
     - ``staggered_weather`` (both), ``unfold_order``,
       ``sustained_mixed_14``, ``drop_cut``, ``drop_overrun``
   * - lag noise of a staggered dwell shifted by 20
     - ``staggered_weather`` (both), ``unfold_order``,
       ``sustained_mixed_14``, ``drop_overrun``
   * - censor flag at UNFOLD_ORDER itself
     - ``staggered_weather`` (both), ``unfold_order``
   * - flag 14 never set
     - ``staggered_weather`` (both), ``unfold_order``
   * - CONTROL bit 0 used in a staggered gate
     - ``staggered_weather`` (both), ``unfold_order``
   * - UNFOLD_ORDER reset value 15 at 2:3
     - ``random_3``, ``random_4``, ``staggered_weather`` (both),
       ``unfold_order``
   * - own cut without its reason
     - ``last_overrun``, ``drop_overrun``, and the cut check below

In release 1.0, with the flag hand-over removed in a copy of the RTL,
``last_overrun`` failed, and with the sign of the cross product's imaginary
part flipped an earlier run printed ``0 passed, 10 failed``.

``tests/moments/cut.sh`` (check ``moments_cut``) drives beats one per cycle,
so that a gate ends while the previous one is still in the lag pass, and
checks where the last-gate flag of a dropped gate goes.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - radial 1 of two gates, gate 1 dropped
     - gate 0 leaves with ``mom_last_gate``, no ``mom_cut``
   * - radial 2 of one gate, then radial 3 of one gate too soon
     - radial 2 whole, one ``mom_cut`` with the radial information of
       radial 3 and reason 2
   * - radial 4 of three gates, gate 1 dropped, gate 2 in time
     - gates 0 and 2 leave, the flag with gate 2, no ``mom_cut``

An earlier RTL failed two of these (gate 0 of radial 1 left without the
flag, and no ``mom_cut`` came for radial 3), and the release run's CI list
on 7c66995 printed ``4 passed, 0 failed``. The testbench now drives
``flt_drop`` and the new ``radial_info_t`` fields, and on the working tree
on top of 48e0686 ``bash tests/moments/cut.sh`` printed ``4 passed, 0
failed``. With the own cut's reason left out of a copy of the RTL it
printed ``3 passed, 1 failed``.

Not covered: no case fills the cut queue, so its assertion has not fired,
OVERRUNS is not run to its stop at 0xFFFF, and a beat offered during
``proc_rst`` is not tried.

Statistics
----------

``python3 -m model.stats`` runs this model behind ``model/clutter.py``
(``filter_dwell`` with each class's tables, each dwell as one gate). The
conditions are a wavelength of 10.7 cm, 128 pulses, weather at 5 m/s with
2 m/s width and rhohv 0.98, noise of 1,000 LSB² per sample, and on filtered
gates clutter at 0 m/s with 0.25 m/s width at 50 dB over the noise, 2,000
dwells per point, seed 1. Uniform PRT runs at PRF 326.1 Hz
(v\ :sub:`a` 8.72 m/s), and the staggered classes at T1 = 1,848 ticks over
their own pulse times. The bias is taken on the mean linear power, and the
target is 1 dB from 0 dB SNR up. The run on the working tree on top of
2decb95 gave these reflectivity errors (dB):

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - Uniform, filtered
     - Uniform, bypassed
     - 2:3, filtered
     - 2:3, bypassed
     - 3:4, filtered
     - 3:4, bypassed
   * - 0
     - -0.09
     - +0.02
     - -0.13
     - +0.02
     - -0.13
     - +0.00
   * - 1
     - -0.11
     - -0.00
     - -0.19
     - -0.02
     - -0.17
     - -0.02
   * - 2
     - -0.07
     - +0.00
     - -0.18
     - +0.01
     - -0.17
     - +0.00
   * - 3
     - -0.12
     - -0.03
     - -0.24
     - -0.02
     - -0.19
     - -0.03
   * - 5
     - -0.16
     - -0.02
     - -0.28
     - -0.02
     - -0.22
     - -0.03
   * - 10
     - -0.17
     - +0.02
     - -0.33
     - +0.01
     - -0.23
     - +0.01
   * - 20
     - -0.13
     - +0.03
     - -0.29
     - +0.01
     - -0.20
     - +0.01

The filter chose orders 19 to 28 uniform, 25 to 36 at 2:3 and 23 to 36 at
3:4. The target is met in every class with at least 0.67 dB to spare. The
uniform figures are release 1.0's, digit for digit. Filtered gates read a
little low because the notch also takes some of the weather spectrum, and
more so at the higher staggered orders. Taking the noise as white instead
of using the filter's factors gives -1.17, -1.54 and -1.44 dB at 0 dB SNR,
so the per-order factors are needed in every class.

The thresholds first placed the clutter residue 6 dB under the noise, which
gave +1.33 dB at 0 dB SNR in uniform PRT. Runs of the same functions with
the thresholds rebuilt for a larger margin, 600 dwells per point, settled
the margin at 14 dB:

.. list-table::
   :header-rows: 1

   * - Order margin (dB)
     - 0 dB SNR
     - 3 dB SNR
     - 20 dB SNR
   * - 6
     - +1.29
     - +0.98
     - +0.72
   * - 10
     - +0.34
     - +0.19
     - +0.13
   * - 14
     - -0.11
     - -0.18
     - -0.13

The same run checks velocity unfolding against the specification's bound
with the selector's orders and the reset UNFOLD_ORDER, over the blind
velocities and the whole interval as in Staggered PRT above:

.. list-table::
   :header-rows: 1

   * - Class
     - Clutter
     - Worst wrong-interval share
     - Gates spread over the interval, censored
   * - 2:3
     - none
     - 0.00 %
     - 0 %
   * - 2:3
     - 50 dB
     - no valid gate
     - 100 %
   * - 3:4
     - none
     - 0.00 %
     - 24.8 %
   * - 3:4
     - 50 dB
     - no valid gate
     - 100 %

The bound is met in both classes without clutter, with the cost in
censored gates described in Staggered PRT. Under 50 dB clutter every
staggered gate is censored, so no valid gate shows the bound, and
``make stats`` counts the two classes as failures. These are the release's
two known misses (runs/stats.md, release run of 1ea4298).
