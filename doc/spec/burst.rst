Burst phase fit and gate derotator
==================================

The klystron's phase changes from pulse to pulse, so we measure it on the B
channel for every pulse and rotate every H and V gate of that pulse back by
it. ``burst_fit`` turns the B samples inside the burst window into one fit
per pulse, and ``derotator`` keeps the last four fits in a queue and applies
the right one from gate 0 of each pulse onward. Both sit in proc_clk and take
their pacing from the pulse timer (see Pulse timer and azimuth encoder).

Burst fit
---------

The pulse timer gives the burst window in B samples after the trigger
(``burst_start``, ``burst_length`` from 1 to 32). B sample n of a pulse is the
B output whose input was taken 8n cycles after the trigger, so it arrives on
``b_iq`` ``B_LATENCY`` + 8n cycles after ``pulse_start``. The fit counts
``b_valid`` strobes from that point and takes samples ``burst_start`` to
``burst_start + burst_length - 1``.

Each sample, shifted left by 5 bits, goes through a vectoring CORDIC and
gives a magnitude and an angle. A shared front end turns the vector into the
right half-plane and performs iteration 0, and four iterative engines then
take the samples in turn for iterations 1 to 15. An engine spends two cycles
on each iteration, one for the barrel shifts and one for the adds, so it is
busy for 31 cycles, and with a sample every 8 cycles four engines are
needed. The angle and magnitude of each sample are kept in a 32-entry store
in one DP16KD, and the window sum of I and Q is accumulated as the samples
arrive. Nine cycles after the last sample the window sum enters the engine
after the last sample's, which is just finishing the sample three before,
and its angle is the angle of the amplitude-weighted mean phasor.

A second pass over the store then forms, for each sample, the residual
against the mean phasor angle and the weight A^2, and accumulates the sums
of ``w`` and ``w r``. The weighted least-squares line through the residuals
passes through their weighted centroid, so its value at the weighted centre
of the window is exactly the weighted mean residual ``sum(w r) / sum(w)``,
and the slope is not needed for the phase. The pulse phase is the mean
phasor angle plus that offset. Because residuals are taken against the mean
phasor, they stay near zero and never wrap for phase wander of a few
degrees.

The amplitude of the burst is the mean CORDIC magnitude. When it is below
the ``THRESHOLD`` register the fit is marked missing, its phase is 0 and the
derotator rotates the pulse by zero.

Fixed-point format
~~~~~~~~~~~~~~~~~~

Angles are binary, 2^20 per turn inside the fit and 2^16 per turn in
``fit.phase``. All shifts are arithmetic (floor).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Definition
   * - CORDIC x, y
     - 25 bits signed
     - sample I, Q shifted left 5 (at most 2^22), or the window sum (at most
       32 x 2^17 = 2^22), growing to at most 1.6468 x sqrt(2) x 2^22 < 2^24
   * - CORDIC angle z
     - 20 bits, mod 2^20
     - quarter-turn pre-rotation, then 16 iterations with
       ``atan(2^-i) / 2 pi x 2^20`` rounded
   * - magnitude m
     - 16 bits unsigned
     - CORDIC x shifted right 8, that is 0.2058 times the magnitude of
       ``b_iq`` (gain 1.6468 x 32 / 256), at most 38,156
   * - residual r
     - 18 bits signed
     - sample angle minus mean angle, wrapped to 20 bits, saturated to
       +-2^17 (+-45 degrees)
   * - weight w
     - 17 bits unsigned
     - m^2 shifted right 14, at most 88,867
   * - sum of w
     - 22 bits unsigned
     - at most 32 x 88,867
   * - sum of w r
     - 40 bits signed
     - products of 35 bits, 32 of them
   * - offset
     - 19 bits signed
     - ``round(sum(w r) / sum(w))``, half away from zero, 0 when the sum of
       w is 0
   * - amplitude
     - 16 bits unsigned
     - ``floor(sum(m) / burst_length)``
   * - phase
     - 16 bits
     - ``(mean angle + offset + 8) >> 4``, mod 2^16

The two divisions are restoring dividers with one quotient bit per cycle.
Their quotients are bounded (``|offset| <= 2^17`` because ``|r| <= 2^17``,
and the amplitude is below 2^16), so the offset takes 19 steps and the
amplitude 16.

Latency
~~~~~~~

``fit_valid`` comes ``FIT_BASE_LATENCY`` + ``burst_length`` cycles after the
``b_valid`` of the last window sample, with ``FIT_BASE_LATENCY`` = 68. Of
these, 40 go to the CORDIC of the window sum (it enters its engine 9 cycles
after the last sample and spends 31 there), 6 plus the window length to the
second pass, and 22 to the offset division, the rounding and the final sum.
The store's read data is registered twice because the DP16KD's
clock-to-output alone takes about half the cycle.
The derotator needs ``QUEUE_WRITE_LATENCY`` = 37 more cycles for the sine
and cosine before the fit is in the queue. For a 32-sample window that is
68 + 32 + 37 = 137 cycles (``FIT_QUEUE_LATENCY``), within the budget of 192
cycles (2 us). The testbench checks these figures on every pulse.

Fit queue and R11
-----------------

On ``fit_valid`` the derotator computes the cosine and sine of minus the
phase with an iterative rotating CORDIC (18 iterations of two cycles, one
for the barrel shifts and one for the adds, start vector 39,797 =
2^16 / 1.64676, so the result is in Q1.16 with 1.0 = 65,536) and writes fit,
cosine and sine into the next of four entries. A missing fit is
stored with cosine 65,536 and sine 0.

The derotator pops one tick tag per ``hv_valid``. When the tag is gate 0 of
a pulse, it looks for the queue entry with that pulse number in the next
cycle. So the fit of a pulse must be written no later than the cycle of
gate 0's ``hv_valid``. With trigger at cycle 0, gate 0 reaches the
derotator at ``160 blank + HV_LATENCY`` and the fit is written at
``B_LATENCY + 8 (burst_start + burst_length - 1) + FIT_QUEUE_LATENCY``
(taking the longest window for the fit time). The condition is therefore

  B_LATENCY + 8 (burst_start + burst_length - 1) + FIT_QUEUE_LATENCY
  <= 160 blank + HV_LATENCY

The pulse timer refuses any setting with
``burst_start + burst_length + WINDOW_MARGIN > 20 blank``. Putting the
latest legal window end into the condition gives

  WINDOW_MARGIN >= (B_LATENCY + FIT_QUEUE_LATENCY - 8 - HV_LATENCY) / 8

and ``burst_pkg`` takes the smallest such integer. With the current
``ddc_pkg`` latencies (B_LATENCY = 31, HV_LATENCY = 93) that is
(31 + 137 - 8 - 93) / 8 = 8.4, so WINDOW_MARGIN = 9 (72 cycles). A 32-sample
window then needs a blanking of at least 3 ticks, and the slack at the
shortest blanking and longest window (blank 3 ticks, samples 19 to 50) is
72 - 67 = 5 cycles. The downconverter's extra stages (HB4, HB5, FIR5)
give only 62 cycles here, less than the fit takes, which is why the window
must end before blanking does by a margin instead of merely before it.
``derotator`` checks the inequality at elaboration and ``burst_pkg``
recomputes the margin whenever ``ddc_pkg`` changes.

Four entries are enough. The entry of pulse k is overwritten only when four
later fits have been written, and the fourth of them comes at least
4 x 2 x 160 = 1,280 cycles after pulse k's trigger (PRT is at least 2
ticks), while gate 0 of pulse k is used at ``160 blank + HV_LATENCY`` after
it. That holds for HV_LATENCY up to 1,120 cycles at the shortest PRT.

If gate 0 arrives and no entry matches, the pulse is rotated by zero, its
``gate_fit`` is marked missing with phase and amplitude 0, the ``late``
status bit is set and ``LATE_COUNT`` counts it. In simulation the SVA
property ``gate0_has_fit`` in ``derotator`` fails at that point.

Derotation
----------

Each gate of a pulse is multiplied by cosine + j sine of that pulse's
entry, H in one cycle and V in the next on four shared MULT18X18D:

  out_i = (i c - q s + 2^15) >> 16, out_q = (i s + q c + 2^15) >> 16

saturated to 18 bits. ``gate_valid`` comes 8 cycles after ``hv_valid``
(``GATE_LATENCY``), only for ticks with ``gate_en``, with ``gate_tag.index``
equal to the pulse number mod 128. The index is right because every dwell
starts at a pulse number that is a multiple of 128 (see Pulse timer and
azimuth encoder).

The tick tag queue holds ``ceil(HV_LATENCY / 160) + 1`` tags, rounded up to
a power of two, which is 2 for HV_LATENCY = 93. The derotator follows the
downconverter's valid for its first output. It pops one tag for every
``hv_valid`` strobe from the first one after ``proc_rst``, whatever cycle
that strobe comes on, and counts no cycles from reset. Release 1.1 instead
ignored the strobes of the first ``HV_LATENCY`` cycles after reset, so a
downconverter whose first output came a cycle early would have shifted
every gate onto the previous tick's tag. In simulation the assertion
``tag_on_time`` in ``derotator`` also checks that every strobe pops a tag
pushed exactly ``HV_LATENCY`` cycles before it, and a strobe that finds the
queue empty fails it too. A change of the downconverter's latency therefore
fails every top-level case, even though the gates would still carry their
own tags, because the R11 margin is computed from ``HV_LATENCY``. A pop from an empty queue sets the
``underflow`` bit and a push into a full one sets ``overflow``. Neither can
happen with fixed latencies and is only there to make a broken chain
visible.

Ports
-----

.. list-table:: burst_fit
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
     - configuration port of block 0x1200, offsets 0x00 to 0x7F
   * - ``pulse_start``, ``pulse_info``
     - 1, ``pulse_info_t``
     - in
     - from the pulse timer, only the pulse number is used
   * - ``burst_start``, ``burst_length``
     - 8, 6
     - in
     - burst window in B samples
   * - ``b_valid``, ``b_iq``
     - 1, ``iq_t``
     - in
     - B channel at 12 MS/s
   * - ``fit_valid``, ``fit``
     - 1, ``fit_t``
     - out
     - one per pulse

.. list-table:: derotator
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Meaning
   * - ``clk``, ``rst``, ``cfg_rst``
     - 1, 1, 1
     - in
     - as for ``burst_fit``
   * - ``cfg_*``
     - as above
     - in, out
     - configuration port of block 0x1200, offsets 0x80 to 0xFF
   * - ``fit_valid``, ``fit``
     - 1, ``fit_t``
     - in
     - from ``burst_fit``
   * - ``grid_tick``, ``tick_tag``
     - 1, ``tick_tag_t``
     - in
     - one tag per grid tick
   * - ``hv_valid``, ``h_iq``, ``v_iq``
     - 1, ``iq_t``, ``iq_t``
     - in
     - H and V gates, one strobe per 160 cycles
   * - ``gate_valid``, ``gate_tag``, ``gate_h``, ``gate_v``, ``gate_fit``
     - 1, ``gate_tag_t``, ``iq_t``, ``iq_t``, ``fit_t``
     - out
     - derotated gates of the current pulse

The top gives each module the strobes of its own half of block 0x1200 (by
address bit 7) and selects its ``cfg_rdata``. Each module also reads back
zero for offsets it does not own.

Reset
-----

``proc_rst`` clears the stream state of both modules. A window being
collected, a fit in progress and every queue entry are lost, and the tick
tag queue is emptied. The counters, the latest fit and the status bits are
cleared too. While ``proc_rst`` is asserted ``fit_valid`` and ``gate_valid``
stay low. The pulse timer is reset with them, so the first pulse after the
release gets a fresh fit.

``THRESHOLD`` is the only setting and is cleared only by ``cfg_rst``
(``ctrl_rst`` synchronized into proc_clk), so it survives a clock-fault
restart and the first fits after it use the host's value. The derotator has
no setting, and ``cfg_rst`` only closes its port. Both modules ignore
accesses while either reset is asserted and serve one in the first cycle
after the release. ``cfg_rst`` alone does not touch the stream, and every fit
that comes out after it is asserted uses the reset threshold of 64.

Resources and timing
--------------------

Out of context on the LFE5U-85F on the release 1.1 RTL (``make ooc`` on
87ad107, record ``runs/ooc/release_1_1.md``):

.. list-table::
   :header-rows: 1

   * - Module
     - Fmax (MHz)
     - LUTs
     - FFs
     - EBR
     - MULT18X18D
   * - ``burst_fit``
     - 162.1
     - 3,632
     - 1,498
     - 1
     - 2
   * - ``derotator``
     - 164.4
     - 1,259
     - 1,255
     - 0
     - 4

Together that is 4,891 of the 5,000 LUTs, 1 of 4 EBR and 6 of 8
MULT18X18D. The four CORDIC engines take most of the fit's LUTs, mainly in
their barrel shifters.

Residual phase
--------------

``model/burst.py`` runs the bit-exact fit over many pulses and reports the
rms of the fitted minus the true pulse phase. Each pulse has a random phase
with 2 degrees rms jitter and a linear phase wander drawn uniformly up to
+-3 degrees across the window, and the noise is 50 dB below the burst power
in the B band. The true phase is the noise-free phase at the centre of the
window.

We run it in two ways. ``residual_phase`` generates the B samples directly
at 12 MS/s (20,000 pulses). ``residual_phase_through_ddc`` generates ADC
codes at 96 MS/s, a 30 MHz IF burst of 560 cycles per pulse on the gate
grid, and passes them through the downconverter model (2,000 pulses). There
the true phase is taken at the window centre less the group delay of HB1
to HB3 (computed from their centre taps), and the constant phase of the NCO
and the filters is removed as the circular mean of the error. The ADC noise
is set 6 dB above the B-band figure because the B band holds a quarter of
it.

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Window (B samples)
     - Amplitude
     - Fitted minus true (deg rms)
   * - direct, 12 MS/s
     - 32
     - 65,536 (B counts)
     - 0.0227
   * - direct, 12 MS/s
     - 32
     - 4,096 (B counts)
     - 0.0227
   * - direct, 12 MS/s
     - 16
     - 65,536 (B counts)
     - 0.0323
   * - direct, 12 MS/s
     - 8
     - 65,536 (B counts)
     - 0.0452
   * - ADC codes through the downconverter model
     - 32 (from sample 16)
     - 4,096 (ADC codes)
     - 0.0227

The target is 0.1 degree rms. The figures follow the noise limit
``1 / sqrt(2 SNR N)`` (0.0226 degree for N = 32), so the fixed-point format
adds nothing measurable. At 40 dB both stimuli give 0.0718 degree, and a
wander of +-30 degrees through the downconverter raises the 32-sample figure
only to 0.0231 degree. ``python3 -m model.burst`` prints the two 32-sample
figures at full amplitude, and the other rows and figures come from calls
of the same functions with the arguments changed, all with seed 1.
Phase wander that is not linear across the window and bursts whose
amplitude changes across the window were not simulated.

Tests
-----

``tests/burst/run.py`` builds the pulse timer, ``burst_fit`` and
``derotator`` in Verilator with stand-in B and HV streams at the
``ddc_pkg`` latencies, and compares every fit, queue write, gate-0 arrival,
derotated gate and register read with ``model/burst.py`` and
``model/timing.py`` bit for bit and cycle for cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``burst_r11``
     - blank 3 ticks, 32-sample window ending at the latest legal sample,
       every seventh burst below threshold (missing fit)
   * - ``burst_r11`` with the fit held back
     - the same case with ``fit_valid`` delayed by one cycle more than the
       smallest slack, which must make ``gate0_has_fit`` fail
   * - ``burst_mixed``
     - staggered PRT at 3:4 and T1 = 30 ticks (pulses 30 and 40 ticks
       apart), one-sample and 17-sample windows, 3,000-count bursts, a
       threshold of 200, every fifth burst missing
   * - ``burst_reset``
     - ``proc_rst`` with ``cfg_rst`` in the middle of a burst window,
       register reads from the first cycle after the release (threshold
       back at 64), the timer set up again and a second run of pulses from
       pulse 0
   * - ``burst_reset_gate``
     - ``proc_rst`` alone while gate 0 of a pulse is in the multiply
       pipeline, then a second run of pulses with the kept settings and no
       write
   * - ``burst_keep_config``
     - staggered PRT at 3:4 and T1 = 9 ticks and a threshold of 20 with
       every third burst weak
       (amplitude about 31, so missing only at the reset threshold),
       ``proc_rst`` alone in mid-dwell, every setting read back unchanged
       from the first cycle after the release and one dwell fitted with
       them, then ``cfg_rst`` alone with reads in the first cycle after it,
       the threshold at 64 and weak bursts missing from then on
   * - ``burst_hv_early``, ``burst_hv_late``
     - the H and V stream, first output included, one cycle earlier and
       one cycle later than ``HV_LATENCY`` after each release, with
       ``proc_rst`` alone in mid-dwell. Every gate must carry its own
       tick's tag, and ``tag_on_time`` must report every strobe

Every case counts the reports of ``tag_on_time`` and requires none, except
the two moved-stream cases, which require one for every strobe. On release
1.1's derotator the early stream drops its first strobe without setting
``underflow``, and every gate after it leaves 160 cycles late with the
previous tick's tag (446 of 446 gates). The late stream was already paired
right, and fails there only on the missing reports. The runner printed 65
passed, 4 failed with release 1.1's derotator and 69 passed, 0 failed with
the new one.

The two staggered cases set their PRT as a host does, with ``PRT_STAGGER``
and ``PRT_COMMIT`` after ``BLANK`` and ``GATES`` and before ``CONTROL``,
and read ``PRT_STAGGER`` and ``SETTING`` back after the reset. A case file
may give the two intervals it must run at (``intervals 30 40``), and the
runner then checks that the timer model's pulses of every stretch follow
each other at those intervals in turn. Earlier the two cases wrote unequal
``PRT_DATA`` entries, which the timer holds back as a half-written uniform
table. ``burst_mixed`` then ran three pulses at 1,900 ticks and
``burst_keep_config`` one pulse before its reset. Those two files with
their intended intervals added (30 and 37, 9 and 10) fail the new check,
and the runner printed ``19 passed, 2 failed`` on them alone.

Every case also checks that no fit or gate is strobed while ``proc_rst`` is
asserted, and the run ends with the two 32-sample residual phase figures
against the 0.1 degree target. The last run, on the working tree on top of 14bb6d2
(``python3 tests/burst/run.py --build ...``), gave 69 passed, 0 failed. With
the threshold planted back on ``proc_rst`` in a copy of the RTL,
``burst_keep_config`` failed on its fits, queue writes, gates and register
reads.
