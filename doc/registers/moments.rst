Moment estimator registers
==========================

The moment estimator block sits at base 0x1500 in proc_clk. Every register is
32 bits wide, offsets are bytes from the base, and an unlisted offset reads
as zero and ignores writes. Unused high bits read as zero.

The settings are cleared only by ``cfg_rst``, which is ``ctrl_rst``
synchronized into proc_clk. A ``proc_rst`` alone, as in a clock-fault
restart, keeps them, so the calibration and noise powers need not be written
again. The two counters describe the gates that passed and are cleared by
``proc_rst``. The port ignores reads and writes while either reset is
asserted, and an access in the first cycle after the release is served
normally.

The settings are copied when a gate's sums reach the sequencer, so a write
applies to every gate whose sequencing starts after it, and a gate already in
the sequencer finishes with the old values.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Cleared by
     - Contents
   * - 0x00
     - CONTROL
     - RW
     - 0
     - ``cfg_rst``
     - Bit 0 selects the width estimator: 0 for lag 0 over lag 1 with noise
       correction, 1 for lag 1 over lag 2. A staggered dwell always uses
       lag 0 over R(T1) and ignores the bit.
   * - 0x04
     - NOISE_H
     - RW
     - 0
     - ``cfg_rst``
     - Bits 23:0 are the H noise power per sample, I² + Q² in LSB² of the
       filtered samples, unsigned with 4 fraction bits. Zero turns noise
       correction and the H SNR test off.
   * - 0x08
     - NOISE_V
     - RW
     - 0
     - ``cfg_rst``
     - The same for V.
   * - 0x0C
     - Z_CAL
     - RW
     - 0
     - ``cfg_rst``
     - Bits 15:0 are the reflectivity constant in 0.01 dB, two's complement.
   * - 0x10
     - ZDR_CAL
     - RW
     - 0
     - ``cfg_rst``
     - Bits 15:0 are the ZDR offset in 0.01 dB, two's complement.
   * - 0x14
     - PHIDP_OFFSET
     - RW
     - 0
     - ``cfg_rst``
     - Bits 15:0 are the system differential phase, 65,536 per turn,
       subtracted from every gate.
   * - 0x18
     - RANGE_OFFSET
     - RW
     - 16
     - ``cfg_rst``
     - Bits 7:0 place the range of gate 0 in sixteenths of a gate, so gate g
       lies at (16g + RANGE_OFFSET) / 16 gate spacings.
   * - 0x1C
     - SNR_THRESHOLD
     - RW
     - 0x8000
     - ``cfg_rst``
     - Bits 15:0 are the SNR threshold in 0.01 dB, two's complement. The reset
       value (-327.68 dB) censors nothing on SNR.
   * - 0x20
     - SQI_THRESHOLD
     - RW
     - 0
     - ``cfg_rst``
     - Bits 15:0 are the signal quality index threshold ``|R1| / S``, unsigned
       with 16 fraction bits. Zero turns the test off. In a staggered dwell
       the index is ``2 |R(T1)| / S``, because R(T1) sums 64 pairs against
       the 128 samples of S.
   * - 0x24
     - GATES
     - R
     - 0
     - ``proc_rst``
     - Gates produced on ``mom_valid`` since reset, wrapping at 2^32.
   * - 0x28
     - OVERRUNS
     - R
     - 0
     - ``proc_rst``
     - Bits 15:0 count gates dropped because they ended while the previous
       gate was still in the lag pass. The count stops at 0xFFFF. Drop
       beats from the clutter filter are not counted.
   * - 0x2C
     - UNFOLD_ORDER
     - RW
     - 0x080E
     - ``cfg_rst``
     - Bits 5:0 are the highest filter order at which a 2:3 gate's velocity
       is unfolded reliably, bits 13:8 the same for 3:4. A staggered gate
       filtered at a higher order gets flag bits 7 and 1, and a bypassed
       gate never does. Bits 7:6 read as zero. The reset value (14 and 8)
       is the model's and is set by the unit's parameters
       ``UNFOLD_ORDER_2_3`` and ``UNFOLD_ORDER_3_4``.
