Downconverters
==============

The downconverter unit (``rtl/ddc/ddc.sv``) turns the three 96 MS/s ADC
streams into complex baseband. The horizontal (H) and vertical (V) receivers
are decimated by 160 to one gate per 160 proc_clk cycles (600 kS/s), and the
transmitter's forward sample (B) is decimated by 8 to 12 MS/s for the burst
phase fit. One 32-bit NCO phase accumulator drives all three mixers. Each
channel then runs a chain of halfband decimators, HB1 to HB5 for H and V and
HB1 to HB3 for B, and H and V end in FIR5, the matched filter, which decimates
by five onto the gate grid.

H and V are two instances of the same modules with the same coefficients and
read the same NCO table, so the polarimetric variables see identical filters.
B shares the first three stages and their coefficients.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Type
     - Meaning
   * - ``proc_clk``, ``proc_rst``
     - in
     - logic
     - clock and active-high domain reset
   * - ``cfg_rst``
     - in
     - logic
     - configuration reset, ``ctrl_rst`` synchronized into proc_clk
   * - ``grid_phase[7:0]``
     - in
     - logic
     - gate-grid phase from the pulse timer, 0 to 159
   * - ``cfg_wr``, ``cfg_rd``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - logic
     - configuration port of block 0x1100
   * - ``cfg_rdata[31:0]``
     - out
     - logic
     - read data, valid in the cycle after ``cfg_rd``
   * - ``adc_h_data``, ``adc_v_data``, ``adc_b_data``
     - in
     - ``adc_sample_t``
     - ADC samples, 14-bit two's complement
   * - ``adc_h_valid``, ``adc_v_valid``, ``adc_b_valid``
     - in
     - logic
     - sample valid, an invalid sample enters the chain as zero
   * - ``hv_valid``
     - out
     - logic
     - one-cycle strobe per gate, H and V in the same cycle
   * - ``h_iq``, ``v_iq``
     - out
     - ``iq_t``
     - H and V gate samples, valid with ``hv_valid``
   * - ``b_valid``
     - out
     - logic
     - one-cycle strobe every 8 cycles
   * - ``b_iq``
     - out
     - ``iq_t``
     - B sample, valid with ``b_valid``

The registers are listed in the downconverter register table.

NCO and mixers
--------------

The phase accumulator adds the frequency word (register NCO_FREQ, reset
0x5000_0000, which is 30 MHz) every cycle. It is cleared while ``proc_rst`` is
asserted, so the sample taken in cycle n after the release is mixed with phase
n times the word. The phase is not reset at a trigger. It does not need to be,
because the burst and its echoes are mixed by the same accumulator, so the
phase step from one pulse to the next appears on both and cancels in
derotation.

The top 12 bits of the phase address a quarter-wave table of 1,024 entries of
17-bit magnitude (amplitude 131,071), stored once per two channels. One EBR
serves H and V, and a second one serves B. The table holds
sin(2 pi (n + 0.5) / 4096), so the second and fourth quadrants read it with
the address bits inverted and no entry is duplicated. The half-sample offset
is a fixed phase of 0.044 degrees on every channel. Cosine and sine come from
the two read ports of the same EBR.

Truncating the phase to 12 bits limits the spurious-free range to about
6 dB per bit. The worst spur measured over 65,536 samples was -72.0 dBc at
word 0x5123_4567 and -70.0 dBc at 0x2AAA_AAAB. The reset word has no bits
below the table address, so it has no truncation spurs, and its worst spur
is -112.8 dBc from the 17-bit amplitude.

Each mixer multiplies the ADC code by the signed cosine and by the negated
sine (I = x cos, Q = -x sin) in two registered multipliers, and rounds the
32-bit products half up to 17 bits by dropping 14 bits. Because the code is at
least -8,192 and the table at most 131,071 in magnitude, the result stays
within plus or minus 65,535 and needs no saturation, which leaves room for
the pre-adder of HB1.

Decimation chain
----------------

Every halfband has a centre tap that is a power of two (or the sum of two
powers of two) and outer taps at odd offsets from it, so a stage with T outer
taps needs T products per rail per output. A stage whose output comes every
2^k cycles needs ceil(T / 2^k) multipliers per rail, which gives the lane
counts below. Each lane steps through its taps in consecutive cycles and
accumulates in 40 bits, and lane 0 starts from the centre term plus the
rounding offset. HB1 pre-adds mirrored taps, because its 17-bit input keeps
the sum within 18 bits. Later stages carry 18-bit words, where a pre-add
would overflow the 18-bit multiplier port, so they multiply every tap.

The halfbands were designed as Kaiser-windowed halfbands whose window was
chosen for the best alias rejection after quantization
(``model/ddc_coefficients.py``, which writes ``rtl/ddc/ddc_coef_pkg.sv``).
The protected band is the band that must survive the stage unaliased: 2 MHz
for HB1 to HB3, so that the B channel keeps a flat 2 MHz around the burst,
and 1 MHz for HB4 and HB5, which covers the main lobe of a 1.0 us pulse.
The stopband is the band that folds onto the protected band, from the
output sample rate less the protected band up to the input Nyquist
frequency, and alias rejection is the worst attenuation over it. Ripple is
the worst deviation over the protected band, which is the passband. The
coefficients are real, so the bands are given for positive frequencies and
the response is the same below zero.

.. list-table::
   :header-rows: 1

   * - Stage
     - Rate in, out (MS/s)
     - Taps
     - Coefficient LSB
     - DC gain
     - Passband
     - Stopband
     - Ripple (dB)
     - Alias rejection (dB)
     - Multipliers per rail
   * - HB1
     - 96, 48
     - 15
     - 2^-17
     - 2
     - 2 MHz
     - 46 to 48 MHz
     - 0.00004
     - 107.1
     - 2 (pre-added)
   * - HB2
     - 48, 24
     - 15
     - 2^-18
     - 1
     - 2 MHz
     - 22 to 24 MHz
     - 0.0003
     - 88.7
     - 2
   * - HB3
     - 24, 12
     - 19
     - 2^-18
     - 1
     - 2 MHz
     - 10 to 12 MHz
     - 0.0002
     - 91.3
     - 2
   * - HB4
     - 12, 6
     - 19
     - 2^-18
     - 1.5
     - 1 MHz
     - 5 to 6 MHz
     - 0.0002
     - 91.0
     - 1
   * - HB5
     - 6, 3
     - 39
     - 2^-18
     - 1
     - 1 MHz
     - 2 to 3 MHz
     - 0.0001
     - 96.2
     - 1
   * - FIR5
     - 3, 0.6
     - 16
     - 2^-16, register table
     - 1
     - matched
     -
     - see below
     - see below
     - 1

In HB3, HB4, HB5 and FIR5 the taps of one output are read before the next
input arrives. There each lane rotates its segment of the delay line by one
place per step and always reads the same position, so the taps come out in
reverse order without a read multiplexer. This saved about 3,600 LUTs
against a first version that picked every tap through a multiplexer. HB1 and
HB2 are busy every cycle and select their taps through small multiplexers
instead.

FIR5 matched filter
-------------------

FIR5 holds 16 taps at 3 MS/s in two sets, chosen by FIR5_SELECT on each grid
tick and shared by H and V. The table's select sits between two flops, the
filter's step index and the coefficient register, and the tap waits one
cycle in a flop beside it, so neither the start decision nor the route to
the multipliers passes through the 32-way select. The reset contents are rectangular matched
filters for the two transmitted pulse widths that we serve.

.. list-table::
   :header-rows: 1

   * - Set
     - Pulse
     - Taps
     - Receiver bandwidth, 3 dB
     - Noise bandwidth
   * - 0
     - 1.67 us
     - five of 0.2 (13,107)
     - 0.54 MHz
     - 0.595 MHz
   * - 1
     - 1.0 us
     - three of 1/3 (21,845)
     - 0.93 MHz
     - 0.983 MHz

A 1.67 us pulse spans exactly five samples at 3 MS/s, which is also one gate
(250 m), so set 0 integrates one gate. The 1.0 us pulse spans three samples.
Both bandwidths are for the whole chain and are two-sided.

FIR5 rounds to the nearest with ties to even, while the halfbands round half
up. A set with power-of-two coefficients (for example three taps of 0.5) puts
every other sum on an exact half, and rounding those up would add a quarter
LSB of DC. In the halfbands an exact half has a probability near 2^-17 and
the offset of rounding half up is negligible.

Gain, headroom and saturation
-----------------------------

The mixer gives a complex amplitude of 4 A for a real tone of amplitude A
codes. HB1 doubles it and HB4 multiplies it by 1.5, so the gain from ADC code
amplitude to output magnitude is 12 for H and V and 8 for B. A full-scale
tone at the IF (8,191 codes) gives an output magnitude of 98,291 on H and V
and 65,527 on B.

Every stage saturates its output to 18 bits. The gain is placed so that no
stage saturates on a full-scale tone at the IF. With the tone switched on and
off as a pulse, so that the step response is included, the largest I or Q
values are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Mixer
     - HB1
     - HB2
     - HB3
     - HB4
     - HB5
     - FIR5
   * - Peak
     - 62,600
     - 68,936
     - 67,964
     - 67,064
     - 100,387
     - 101,854
     - 95,053

The limit is 131,071, so the smallest margin is 2.2 dB at HB5. HB4 takes the
extra gain because the mixer image at twice the IF is gone by then. A
full-scale tone with the NCO tuned to it stays clear of saturation for any
IF from 5 to 45 MHz. Near 0 or 48 MHz the image lands in the passband of the
first stages and they saturate.

Noise and quantization
----------------------

We take the ADC floor as 73 dBFS SNR, which is 1.33 codes rms of white noise
over the 48 MHz Nyquist band. At that floor the gate samples carry 1.81 LSB
rms per rail with set 0 and 2.30 LSB with set 1. The same chain without any
internal rounding would give 1.775 and 2.281 LSB, so quantization raises the
noise power by 0.17 dB (set 0) and 0.07 dB (set 1). That excess is an
additive noise that the noise-power measurement includes, and the output
mean stays within 0.04 LSB of zero. The extra gain sits in HB4 rather than
FIR5 for this reason, because FIR5 then sees finer steps. An earlier build
with all of it in FIR5 gave 0.43 dB in the same script. Larger gains would push
the noise further above the LSB but would let a full-scale tone overflow the
18-bit output.

Timing on the gate grid
-----------------------

Every decimation phase is taken from ``grid_phase``. Each sample carries its
grid phase down the chain, and a stage whose output spacing is 2^k cycles
computes an output when a sample whose phase is a multiple of 2^k arrives.
FIR5 computes one when the HB5 sample of phase 0 arrives. An output is
aligned to the newest ADC sample it contains. Because the grid has 160
cycles, a multiple of 32, these phases repeat identically in every gate.

.. list-table::
   :header-rows: 1

   * - Stage
     - Latency (cycles)
   * - Mixer
     - 5
   * - HB1, HB2, HB3
     - 7, 9, 10
   * - HB4, HB5
     - 15, 25
   * - FIR5
     - 22

A halfband takes its steps per lane plus five cycles, and FIR5 its 16 steps
plus six. The sums give the two constants of ``ddc_pkg``:

* ``B_LATENCY`` = 5 + 7 + 9 + 10 = 31 cycles from the B sample taken when
  ``grid_phase % 8 == 0`` to its ``b_valid``.
* ``HV_LATENCY`` = 31 + 15 + 25 + 22 = 93 cycles from the grid tick to
  ``hv_valid``.

The derotator's tick queue therefore needs ceil(93 / 160) + 1 = 2 entries.

The latency says when an output appears, not what it contains. The response
of an output is centred on the ADC sample ``B_GROUP_DELAY`` = 57 cycles (B)
or ``HV_GROUP_DELAY`` = 497 cycles (H and V, set 0, and 465 with set 1)
before the sample it is aligned to. For example, the gate strobed at tick
T + 93 mostly contains echoes that reached the ADC around cycle T - 497. This
offset belongs to the range calibration of gate 0. A symmetric stage of N
taps delays by (N - 1) / 2 of its input samples, which gives 7 + 14 + 36 = 57
cycles for B and 57 + 72 + 304 + 64 = 497 for H and V. The model gives the
same figures as the centroid of the response to a short IF burst.

Note that HV_LATENCY exceeds B_LATENCY by only 62 cycles. The fit of a
pulse is therefore ready before its gate 0 only if the time from the last
burst sample to the first gate tick covers the fit latency less 62 cycles.
The length of the H and V chains does not provide that margin.

Reset and configuration
-----------------------

``proc_rst`` clears the NCO phase, every control flop and every delay line.
The delay lines are reset because otherwise the first outputs after a
restart would contain samples from before it. The first ``b_valid`` and
``hv_valid`` after a release follow the first aligned sample and the first
grid tick by their latencies. No strobe is produced while ``proc_rst`` is
asserted. A frequency word written in any cycle is used from the next one,
with no phase jump.

The registers and the FIR5 table are cleared only by ``cfg_rst``, which is
asserted at power-up and with every ``ctrl_rst``. They survive ``proc_rst``,
so after a clock-fault restart the unit runs on with the host's frequency
word and filter and nothing has to be written again. The port ignores reads
and writes while either reset is asserted and serves an access in the first
cycle after the release.

Resources
---------

.. list-table::
   :header-rows: 1

   * - Resource
     - H or V
     - B
     - Unit
     - Budget
   * - MULT18X18D
     - 20
     - 14
     - 54
     - 72
   * - DP16KD
     - 1
     - 1
     - 2
     - 12
   * - LUTs (TRELLIS_COMB)
     - 3,318
     -
     - 9,897
     - 13,500

The unit needs 54 multipliers: 2 in each mixer, 4 each in HB1, HB2 and HB3,
and 2 each in HB4, HB5 and FIR5. The only EBRs are the two NCO tables,
because the delay lines hold about 100 complex samples per H or V channel and
sit in flip-flops, where the rotation needs no read port. The H or V column
is one channel with its own NCO table, placed alone, and in the unit H and V
share one table. The table's unit column comes from an earlier
out-of-context run (record ``runs/ooc/ddc.md``), in which the unit used
17,448 flip-flops and reached 132.5 to 148.2 MHz on seeds 1 to 4. On the
release 1.1 RTL (``make ooc`` on 87ad107, record
``runs/ooc/release_1_1.md``) the unit takes 10,006 LUTs, 15,042 flip-flops,
2 DP16KD and 54 MULT18X18D and reaches 178.1 MHz against the 128 MHz
target.

Verification
------------

``model/ddc.py`` is the bit-exact model (``ddc_hv`` and ``ddc_b``), built on
the same coefficient package as the RTL. It processes a full 294,400-sample
pulse in about 0.3 s. ``tests/ddc/run_tests.py`` drives ``ddc`` in Verilator
from the cases in ``tests/cases/ddc.txt`` and compares every H, V and B sample
and its strobe cycle with the model, and reads back the registers. The
flip-flops without reset start from random values, so any pre-reset value
that leaks into an output fails the comparison.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
   * - if_tone, offset_tone
     - full-scale tone at the IF, a tone 0.4 MHz off it at grid phase 37
   * - noise_floor, noise_large
     - noise at 1.3 and 2,000 codes rms, the first with random invalid gaps
   * - pulse
     - one full pulse of 294,400 cycles with a burst on B and three echoes
   * - nco_write, fir5_set1
     - a frequency write in mid-stream, a custom FIR5 set 1 written and
       selected before the first tick
   * - reset_mid
     - a 17-cycle reset in mid-traffic, a write during it that must be
       ignored, and a write in the first cycle after it
   * - keep_config
     - a 25 MHz frequency word and a custom FIR5 set 1 selected, then
       ``proc_rst`` alone for 17 cycles in mid-traffic. The frequency reads
       back unchanged in the first cycle after the release, a new word is
       written two cycles later, and the outputs after the release match the
       model with the kept FIR5 set and the new word.
   * - reset_all
     - the same with ``cfg_rst`` asserted together with ``proc_rst``. The
       frequency reads back its reset value, and the outputs and the final
       reads follow the reset FIR5 setting.
   * - saturate, dc_fullscale
     - full-scale random codes and full-scale DC with the NCO at 0, which
       saturate HB1 and HB2 (random codes) and every stage (DC)

The testbench also checks that no strobe or read data is unknown after reset
and that the committed coefficient package matches its generator. The full
run gave 61 passed, 0 failed in ``make ci`` of the release run of 1ea4298. With ``--plant`` the runner builds the RTL with
one HB3 coefficient one LSB off while the model keeps the committed package,
and on the RTL of commit 747b548 that run gave 33 passed, 28 failed. The
runner has no four-state mode, because Icarus cannot parse the concurrent
assertion in ``ddc.sv``, and the top-level four-state run covers the unit.
``tests/ddc/figures.py`` prints every filter, NCO, gain,
headroom, group-delay and noise figure quoted here.
