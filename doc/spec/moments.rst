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
     - passed to the output unchanged
   * - ``flt_order``, ``flt_bypass``
     - in
     - 5, 1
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
     - a radial whose last gate was dropped with no gate of it left (Timing
       and rate)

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

The lag-m sum has 128 - m products, so with N the NOISE_H or NOISE_V
register (2^-4 LSB² per sample) and f\ :sub:`m` the factor, the noise in it
is N f\ :sub:`m` (128 - m) / 2^20, rounded down. The divisor follows from
2^-4 x 2^-16 = 2^-20. For lag 0 this is N f\ :sub:`0` / 2^13. For lags 1 and
2 the product is multiplied by 127 or 126 with a shift and a subtraction.
The corrected values are

.. math::

   S_h = R_0^h - N_{0h}, \qquad
   R_1 = (R_1^h - N_{1h}) + (R_1^v - N_{1v}), \qquad
   R_2 = (R_2^h - N_{2h}) + (R_2^v - N_{2v}), \qquad S = S_h + S_v

and the same for S\ :sub:`v`. The lag-1 and lag-2 terms are real, because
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
       step and a positive code. The angle -32768 reads as 32767.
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

Censoring
---------

SNR is 10 log10 of the corrected power over the subtracted noise, in 0.01 dB,
per channel. SQI is \|R\ :sub:`1`\| / S, compared in the log domain against
the log of SQI_THRESHOLD / 2^16. A set flag marks a censored moment. Codes
are always computed, so a censored code still holds a value and the host
must use the flags.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set when
   * - 0 (reflectivity)
     - H fails the SNR test
   * - 1, 2 (velocity, width)
     - H fails the SNR test, or SQI is below its threshold
   * - 3, 4 (ZDR, differential phase)
     - H or V fails the SNR test
   * - 5 (correlation)
     - as bit 3, or C\ :sub:`0` is zero
   * - 6
     - S\ :sub:`h` or S\ :sub:`v` is zero or negative after noise correction
   * - 8
     - the gate was bypassed
   * - 13:9
     - the filter order
   * - 7, 15:14
     - zero

A channel passes the SNR test when its corrected power is positive and
either its noise register is zero or its SNR is at least SNR_THRESHOLD. The
SQI test passes when SQI_THRESHOLD is zero, or when S is positive, R\ :sub:`1`
is not zero and log2 \|R\ :sub:`1`\| - log2 S is at least
log2 SQI_THRESHOLD - 16.

Timing and rate
---------------

The lag pass takes 390 cycles from beat 127 to the hand-off of the sums, and
the sequencer 536 cycles from hand-off to ``mom_valid``, so a gate's moments
appear 926 cycles after its last beat. The lag pass of one gate runs while
the sequencer works on the one before, so the unit keeps up with one gate
every 544 cycles (the sequencer time plus margin), measured from last beat
to last beat. The clutter filter projects every gate, bypassed or not, onto
all its orders before it sends the gate, which takes thousands of cycles,
so the rule holds with a wide margin. At the shortest PRT a gate vector
comes once per 20,480 cycles on average.

A gate whose beat 127 arrives while the lag pass still holds the previous
gate is dropped and counted in OVERRUNS. Its beats were written into the
bank being filled, and the next gate overwrites them. When the dropped gate
is the last of its radial, its last-gate flag is not lost. It moves to the
gate in the lag pass if that gate has the same radial number (also when the
hand-off to the sequencer happens in that cycle), so ``mom_last_gate`` comes
with that gate. Otherwise the radial has no gate left in the unit, and a
one-cycle ``mom_cut`` with ``cut_radial`` (the dropped gate's radial
information) asks the framer for an invalid-radial message.

Reset
-----

``proc_rst`` clears the counters, the bank pointers and every control
state. A gate in the buffer, the lag pass or the sequencer is lost, and no
``mom_valid`` follows for it. Beats that arrive during reset are ignored.
The datapath registers have no reset, because each gate overwrites them
before use.

The settings (width mode, noise powers, calibration constants, range offset
and thresholds) are cleared only by ``cfg_rst``, which is asserted at
power-up and with every ``ctrl_rst``. They survive ``proc_rst``, so after a
clock-fault restart the first gate is estimated with the host's calibration
and noise powers and nothing has to be written again. The port ignores
reads and writes while either reset is asserted, and an access in the first
cycle after the release is served normally.

Resources
---------

Out of context at 128 MHz the unit reaches 146.6, 151.0 and 140.4 MHz on
seeds 1, 2 and 3, with 6,044 LUTs, 4,963 flip-flops, 6 DP16KD and 8 MULT18X18D
(budget 7,000, 26 and 12). The EBR are the two sample buffers, three for the
4,096 x 12 log table and one for the 1,024 x 16 correlation table. ``moments_log_rom.sv`` and
``moments_exp_rom.sv`` are written by ``python3 -m model.moments --tables
rtl/moments``.

Staggered PRT
-------------

The field update alternates two intervals T1 and T2 (ratio 2:3 or 3:4). In
a staggered dwell the pulse pairs (n, n-1) alternate between spacing T1 and
spacing T2, so the hook is in the lag pass and the sequencer, and no port
changes apart from one register for the ratio.

* The lag pass sends the phase-1 products to one of two lag-1 slots by the
  parity of n, giving R(T1) and R(T2). The lag-2 sum (spacing T1 + T2) is no
  use for width, so its slot can hold the second lag-1 sum and the lanes and
  cycle count stay as they are.
* The sequencer runs the CORDIC on both sums. The difference of the two
  angles, scaled by the interval ratio, picks the Nyquist interval of the
  extended velocity from a small table, and the T1 estimate is placed in that
  interval. Width uses S over R(T1).

We expect about 500 more LUTs and one small table, well inside the tenth that
the update may add. It is not built.

Verification
------------

``tests/moments/run_tests.py`` builds the unit with Verilator and drives the
cases listed in ``tests/cases/moments.txt``: weather at random power,
velocity, width and correlation, uniform random samples and registers at
full scale and at one LSB, zero gates, saturating calibration constants, a
phasor at exactly minus the Nyquist velocity, noise above the signal, SNR and
SQI thresholds one code either side of a gate's own value, a dropped gate,
a dropped last gate whose flag moves to the gate in the lag pass and a
dropped one-gate radial that raises ``mom_cut`` (``last_overrun``),
gates at the shortest period, and resets in mid-gate and mid-sequence with a
register access in the first cycle after. Every code and register read is
compared with ``model/moments.py`` bit for bit. The two reset cases are
these:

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

The last run printed ``12 passed, 0 failed``. With the flag hand-over removed
in a copy of the RTL, ``last_overrun`` failed. With the sign of the cross product's
imaginary part flipped in a copy of the RTL an earlier run printed
``0 passed, 10 failed``.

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
       radial 3
   * - radial 4 of three gates, gate 1 dropped, gate 2 in time
     - gates 0 and 2 leave, the flag with gate 2, no ``mom_cut``

An earlier RTL failed two of these (gate 0 of radial 1 left without the
flag, and no ``mom_cut`` came for radial 3). Since the fix the check
passes, and in the release run's CI list on 7c66995 it printed ``4
passed, 0 failed``.

Statistics
----------

``python3 -m model.stats`` runs this model behind ``model/clutter.py``
(``filter_dwell`` with its default tables, each dwell as one gate). The
conditions are a wavelength of 10.7 cm, PRF 326.1 Hz (v\ :sub:`a` 8.72 m/s),
128 pulses, weather at 5 m/s with 2 m/s width and rhohv 0.98, noise of
1,000 LSB² per sample, and on filtered gates clutter at 0 m/s with 0.25 m/s
width at 50 dB over the noise, 2,000 dwells per point, seed 1. The bias is
taken on the mean linear power. The target is 1 dB from 0 dB SNR up.

.. list-table::
   :header-rows: 1

   * - SNR (dB)
     - Z bias, filtered (dB)
     - Z bias, bypassed (dB)
     - Z bias, filtered, noise taken as white (dB)
     - rhohv bias, filtered
     - rhohv bias, bypassed
   * - 0
     - +1.33
     - +0.02
     - +0.65
     - -0.0074
     - -0.0196
   * - 1
     - +1.24
     - -0.00
     - +0.69
     - -0.0042
     - -0.0135
   * - 2
     - +1.19
     - +0.00
     - +0.76
     - -0.0026
     - -0.0097
   * - 3
     - +1.04
     - -0.03
     - +0.69
     - +0.0003
     - -0.0066
   * - 5
     - +0.93
     - -0.02
     - +0.71
     - +0.0028
     - -0.0016
   * - 10
     - +0.73
     - +0.02
     - +0.67
     - +0.0046
     - +0.0006
   * - 20
     - +0.75
     - +0.03
     - +0.74
     - +0.0038
     - +0.0005

The filter chose orders 16 to 28 (mean 24.5 at 0 dB SNR, 18.8 at 20 dB).
The target is missed from 0 to 3 dB SNR, by up to 0.33 dB. The error is
positive and present at 20 dB SNR too, so it is clutter left in the gate,
not noise. The filter picks the lowest order whose suppression reaches the
clutter-to-noise estimate less a 6 dB margin, which leaves clutter about
6 dB under the noise (+1 dB at 0 dB SNR). The bypassed gates, which share
this model's noise correction, are within 0.06 dB.

Further runs of the same functions, 600 dwells per point at 0, 3 and 20 dB
SNR, settle the cause. Without clutter and with the clutter model forced to
order 24, the filtered error was -0.36, -0.39 and -0.35 dB (the order-24
notch takes a little of the weather spectrum), and with the noise taken as
white it was -1.39, -0.88 and -0.36 dB, which is the fault that the
per-order factors fix. The stand-in filter in ``model/stats.py`` gave the
same figures. With clutter, and the clutter model's thresholds rebuilt for
a larger order margin, the filtered error was:

.. list-table::
   :header-rows: 1

   * - Order margin (dB)
     - 0 dB SNR
     - 3 dB SNR
     - 20 dB SNR
   * - 6 (default)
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

The noise correction is exact to within the notch loss, and a margin of
10 dB or more in the clutter filter's order thresholds would meet the
target. The noise-as-white column in the first table is lower than the
scaled one because it subtracts noise that the filter already removed, which
there happens to offset part of the clutter error. It is not a fix.
