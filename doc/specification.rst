Receiver and signal processor specification
===========================================

The receiver and signal processor (RSP) samples the horizontal (H) and
vertical (V) receivers and the transmitter's forward sample (B) at 96 MS/s,
downconverts all three with one NCO, measures the phase of every transmitted
pulse on the B channel and derotates every H and V gate by it. Derotated
gates go pulse by pulse into a 1M x 36 ZBT SRAM and come back gate by gate
once a dwell of 128 pulses is complete. Each gate is clutter-filtered and
reduced to six moments. Moments, raw time series and register traffic leave
through one RGMII port at 1000 Mb/s. The device is the LFE5U-85F-8BG381.

This page gives the sizes and margins that follow from the rates. Each unit's
own section follows it, and the ports, registers and frames seen from outside
are in the interface document.

Main sizes and margins
----------------------

Gate grid
~~~~~~~~~

The decimation from 96 MS/s to the 600 kS/s gate rate is 2^5 x 5 = 160, so a
gate is 160 proc_clk cycles (1.667 us, 250 m). The B chain decimates by 8 to
12 MS/s. Every trigger is issued on the 160-cycle grid, so every decimator
runs freely and gate g of every pulse is taken at the same offset from its
trigger.

Per-gate cycle budget
~~~~~~~~~~~~~~~~~~~~~

The pulse repetition time is at least the number of gates times 160 cycles.
A dwell of 128 pulses must be drained while the next one fills, so one gate
vector (128 H and 128 V samples) is available every 128 x 160 = 20,480
cycles at the shortest PRT. The clutter filter and the moment estimator work
on successive gates in a pipeline, and each is given at most 16,384 cycles
per gate so that the reader and the ping-pong swap have the rest.

At order 24 the clutter filter projects each channel's 128 complex samples
onto 25 real basis vectors and subtracts the fit, which is
2 x 25 x 128 x 2 = 12,800 real multiply-accumulates per channel per gate.
The figures of the built filter are in its section.

Burst fit
~~~~~~~~~

The fit must be queued within 2 us of the last burst sample, which is 192
proc_clk cycles. The burst window holds at most 32 samples at 12 MS/s
(2.67 us).

Loss flag
~~~~~~~~~

A stopped data clock is flagged within 100 us. Detection takes at most 2 us
(presence toggle quiet), the crossing into ctrl_clk and the alarm framer
under 1 us, the wait behind one frame already on the wire at most 12.3 us
(1,518 bytes plus 8 bytes of preamble and 12 of gap, at 8 ns a byte), and
the alarm frame itself under 1 us. The alarm therefore starts on the wire
within about 16.3 us. Received PAUSE frames are counted and ignored, because
one 0xFFFF pause would hold the transmitter for 65,535 x 512 bit times
(33.5 ms).

SRAM capacity and bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM address is {bank, channel, gate[10:0], pulse[6:0]}. A bank holds
2 x 2,048 x 128 = 524,288 words, of which a full dwell of 1,840 gates uses
2 x 1,840 x 128 = 471,040. At the shortest PRT the writer stores
2 x 600,000 words per second and the reader fetches the same, so the SRAM
runs 2.4 M of its 96 M accesses per second (2.5 %). One idle cycle at each
change of bus direction costs at most one cycle per access, which still
leaves the port more than 90 % idle.

Changes to the architecture
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three figures of the architecture changed, each for a reason worked out in
the documents named here.

* sram_clk runs at 255 degrees, not about 210. The SRAM budget in the I/O
  timing document gives a window of 188 to 315 degrees for the third-edge
  capture on seed 2 of the fifteenth run. There 210 degrees leaves only
  0.63 ns of read hold, and 255 degrees leaves 1.9 and 1.7 ns at the two
  edges.
* The burst window must end 9 B samples before blanking ends, not merely
  before it. The built H and V chains are only 62 cycles longer than the B
  chain, so the fit-before-gate-0 inequality needs the margin (burst fit
  section).
* The clutter filter's maximum order is 28 in uniform PRT, above the 24
  that the 50 dB target needs, and 36 in both staggered classes (Staggered
  PRT section), and its order thresholds leave the clutter residue 14 dB
  under the noise (clutter filter section). The lower margin of 6 dB missed
  the reflectivity target at low SNR in the bit-exact model.

Ethernet load
~~~~~~~~~~~~~

At full rate the time series carries 1.2 M gates per second of 36 bits,
43.2 Mb/s before framing. Moments are 14 bytes per gate, 1,840 gates per
radial, one radial per 128 pulses (0.39 s at 326 Hz), under 0.6 Mb/s. With
headers the port carries under 10 % of its 1000 Mb/s. The framer section
gives the exact figure for its format.

Statistics conditions
~~~~~~~~~~~~~~~~~~~~~

The model's statistics use the full-size dwell: wavelength 10.7 cm, PRT
1,840 x 160 cycles at 96 MHz (3.067 ms, PRF 326.1 Hz), Nyquist velocity
v_a = lambda x PRF / 4 = 8.72 m/s, 128 pulses per dwell. The burst has 2
degrees rms of transmit phase jitter and 50 dB SNR. Clutter is Gaussian,
0.25 m/s wide at zero velocity. Weather is 5 m/s from zero velocity and
2 m/s wide. The clutter-to-noise ratios, SNRs and dwell counts of each
statistic are in the section of the unit that produces it.

Staggered PRT
~~~~~~~~~~~~~

Release 1.1 adds staggered PRT as an update over the release 1.0 image. Its
setting, tables, lag sums, frame fields and budgets are in the Staggered PRT
section at the end of this specification.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the next update image over the same factory image. It keeps
release 1.1's pins, standards, clocks, register addresses, frames, flash
layout and boot procedure, and adds no signal processing. It closes three
weaknesses that a field unit can meet:

* ``VERSION`` reads the image's own release (0x00010002) from the
  ``RELEASE`` parameter of ``rsp_top``, where release 1.1 read release
  1.0's value.
* A table load can be checked before its close is taken. The host writes
  the CRC-32 of the class's image into the new ``TABLE_CRC`` register, and
  the clutter filter then reads back every basis, noise and threshold entry
  and takes the close only on a match (clutter filter, Checked close). A
  load without that write closes as in release 1.1, so a release 1.1 host
  keeps working, and ``TABLE_LOAD`` marks such a close as unchecked. The
  two new registers (``TABLE_CRC`` and ``SWEEP_CRC``) sit at offsets that
  release 1.0 and 1.1 read as zero, and read zero after configuration.
* The derotator follows the downconverter's valid for its first output
  instead of counting ``HV_LATENCY`` cycles from reset (burst fit,
  Derotation).

The check is bit-serial, one CRC bit per cycle, because a word-wide CRC-32
with its read-back multiplexers would take most of the clutter unit's
remaining tenth. At 1.63 ms it is short against the 11.7 ms that the
writes of a load take over the link.

.. include:: spec/units.rst
.. include:: spec/timing.rst
.. include:: spec/capture.rst
.. include:: spec/ddc.rst
.. include:: spec/burst.rst
.. include:: spec/corner.rst
.. include:: spec/clutter.rst
.. include:: spec/moments.rst
.. include:: spec/framer.rst
.. include:: spec/eth.rst
.. include:: spec/supervisor.rst
.. include:: spec/flash.rst
.. include:: spec/staggered.rst
