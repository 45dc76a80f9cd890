ADC registers (0x0300)
======================

The ADC block gives the host the ADC SPI bus and the lane alignment of each
channel. Commands are started by a register write that completes at once. A
command that finds its resource busy, or finds the restart sequencer running,
completes with ``RB_REFUSED`` and does nothing. The host polls the status
register for the result. Unlisted offsets read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - ``SPI_CMD``
     - W
     - 31 read, 25:24 ADC (0 H, 1 V, 2 B), 20:8 ADC register address, 7:0
       write data. ADC 3 selects no chip, so the write is refused and no
       frame is sent.
   * - 0x04
     - ``SPI_STATUS``
     - R
     - 31 busy, 7:0 data of the last read
   * - 0x08
     - ``ALIGN_CMD``
     - W
     - 25:24 channel, 13:0 alignment command (below). Channel 3 is
       refused.
   * - 0x0C
     - ``ALIGN_STATUS``
     - R
     - 31 busy, 30 the last command was aborted by an ADC reset (its outcome is unknown)
   * - 0x10
     - ``ALIGN_RESULT``
     - R
     - 15:0 result of the last command, 0xFFFF after an aborted one
   * - 0x14
     - ``CONTROL``
     - RW, reset 0
     - 0 ``adc_pdn``, 3:1 bit order of H, V, B (1 for an ADC that sends the even bit first)
   * - 0x18
     - ``LANE_SUMMARY``
     - R
     - lane errors after the last restart in 6:0 (H), 14:8 (V), 22:16 (B), 26:24 channels that needed a search

Alignment commands
------------------

.. list-table::
   :header-rows: 1

   * - Command (13:11)
     - Fields
     - Result
   * - 1 search
     -
     - 6:0 lanes with an eye under 16 taps, 15:8 narrowest eye in taps
   * - 2 check
     -
     - 6:0 lanes in error on the checkerboard
   * - 3 read
     - 10:8 lane
     - 6:0 tap, 7 half-cycle pairing
   * - 4 set lane
     - 10:8 lane, 7 pairing, 6:0 tap
     - 0

The ADC must be set to the right pattern first: the fixed word for a search
and the checkerboard for a check. A search of one channel takes about
0.83 ms.

ADC registers used
------------------

The SPI frame is 24 bits, MSB first: read flag, two zero bits, 13-bit address
and one data byte. SCLK runs at 6 MHz. The image uses these ADC registers,
which are assumed and must be matched to the part that is fitted.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - 0x001
     - chip identity (the simulation model reads 0x4A)
   * - 0x00D
     - test pattern: 0 normal, 1 fixed word 0x2AAA, 2 checkerboard 0x2AAA and 0x1555
   * - 0x014
     - output mode, bit 0 sends the even bit first
