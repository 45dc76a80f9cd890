ADC capture and lane alignment
==============================

Each of the three ADCs (H, V, B) sends a 14-bit two's complement sample per
period of its own 96 MHz data clock on seven LVDS pairs at 192 Mb/s, with the
DCO pair as clock. One ``adc_capture`` per ADC takes the seven pairs through a
DELAYF and an IDDRX1F each, turns the bit pairs into sample words in the
``adc_x_clk`` domain, and hands the words to ``proc_clk`` through a fixed-latency
crossing. The logic behind the I/O cells is ``adc_capture_core``, which is also
the unit that is timed out of context.

Lane mapping
------------

Pair k (``adc_x_data[k]``, k = 0 to 6) carries two bits of every sample. The
first bit in time is bit 2k+1 and the second is bit 2k. The ADC launches the
first bit at the start of its sample period and the DCO rising edge falls in
the middle of it, so with no added delay the IDDRX1F takes bit 2k+1 on the
rising edge (Q0) and bit 2k on the falling edge (Q1).

.. list-table::
   :header-rows: 1

   * - Pair
     - First bit (DCO high)
     - Second bit (DCO low)
   * - 0
     - D1
     - D0
   * - 1
     - D3
     - D2
   * - 2
     - D5
     - D4
   * - 3
     - D7
     - D6
   * - 4
     - D9
     - D8
   * - 5
     - D11
     - D10
   * - 6
     - D13
     - D12

An ADC set to send the even bit first reverses every row. The bit-order bit
of the channel (``CONTROL`` in the ADC register block) must then be set, and
the word is built with bit 2k from the first bit and bit 2k+1 from the second.
The bit order is taken into the ADC domain through a two-flop synchronizer,
so it must only be changed while the ADC sends a test pattern.

Test patterns
-------------

The alignment uses two patterns, selected in the ADC over SPI.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Words
     - Seen on every pair
     - Used by
   * - Fixed word
     - 0x2AAA on every sample
     - 1 then 0 in each DCO period, so a data edge at every bit boundary
     - delay search
   * - Checkerboard
     - 0x2AAA and 0x1555 on alternate samples
     - 1 0 0 1 1 0 0 1 ..., so each sample's two bits differ and change from one sample to the next
     - word check

Neither pattern can tell a wrong bit order from a one-sample shift by itself.
A wrong bit order is found because the search then pairs the bits of two
different samples, which the checkerboard shows as equal bits (example: pair
k reads 1 1 where it should read 1 0).

Delay search
------------

The ADC is set to the fixed word and each lane is swept in turn. The lane's
DELAYF is loaded to tap 0 and stepped up one tap at a time to tap 127. At each
tap we wait 8 cycles and then watch the lane's bit pair for 64 cycles. The tap
is stable if the pair never changed and its two bits differ. The lane is then
parked in the middle of the longest run of stable taps with one pair value
(the first run on a tie), by loading tap 0 and stepping up again.

A DELAYF step is about 25 ps (the value the simulation model uses), so the
line covers 3.2 ns, about 0.6 of the 5.2 ns bit. A lane whose longest run is
shorter than 16 taps (0.4 ns) is reported as failed.

The pair value in the chosen run also fixes how the lane's bits are paired
into words. Added delay only moves the sampling point earlier in the data, and
at tap 0 the rising edge sits inside the first bit of its own sample. The
rising edge therefore sees either the first bit of sample n (pair 1 0, a
normal lane) or the second bit of sample n-1 (pair 0 1, a half-cycle lane).
A normal lane takes both bits of sample n from one DCO cycle. A half-cycle
lane takes the first bit from the falling edge of that cycle and the second
bit from the rising edge of the next one. Both pairings give sample n in the
same cycle, so the latency does not depend on which eye the search chose.
This holds as long as the DCO rising edge at tap 0 is inside the first bit
(between 0 and 5.2 ns after it starts), which the ADC's DCO timing and the
board skew must keep.

Tap positions and pairings are reset only by the control-plane reset (through
``cfg_rst`` in the ADC domain), so an ADC reset or a clock fault keeps them.
A search takes about 118 us per lane at 96 MHz (128 taps of 80 cycles plus
parking), so 0.83 ms per channel.

Word check
----------

With the ADC on the checkerboard, the check watches the assembled word for
256 cycles after 8 cycles of settling. The first word it takes left the ADC
about 14 samples after chip select rose at the end of the test-pattern
write, give or take one sample with the phase of ctrl_clk against the data
clock in the crossing. The ADC must therefore show the new pattern within
13 samples (``adc_pattern_delay`` in the I/O timing). An ADC that takes 15
samples fails the check on some or all channels, depending on that phase. Lane k is in error if its pair in the
word ever has two equal bits, repeats the pair of the previous word, or
differs from the pair of lane 0.

Crossing to proc_clk
--------------------

The word goes into a four-entry buffer on every ``adc_x_clk`` edge. The write
pointer is a two-bit Gray count, synchronized into ``proc_clk`` by two flops.
Every ``proc_clk`` cycle the reader takes the entry one behind the
synchronized pointer and checks that the synchronized pointer is exactly one
ahead of its own read pointer. Both clocks run at the same frequency, so this
distance never changes while both run.

The read entry is safe by one full period on each side. The pointer sampled
at proc edge p-2 names the entry written at the last DCO edge before p-2. That
entry was written more than one period before it is read at edge p, and it
is overwritten four DCO edges after its write, which is more than one period
after p. The write pointer must be sampled at least 2.5 ns from its own
transition. PLL_PROC places proc_clk 150 degrees after adc_h_clk for that
reason, and the board must keep the V and B DCOs within the skew that the
clock plan allows (section "ADC crossing window").

Latency
~~~~~~~

The word of sample n is written five DCO edges after the rising edge that
took its first bit (IDDRX1F, two alignment registers, the word register, the
buffer). With the synchronizer's two edges the crossing then gives

   latency = 7 samples if the DCO edge comes before the proc_clk edge in the period, else 8,

counted from the sample's launch at the ADC pins to the ``adc_x_data``
register. In the testbench (DCO 2.6 ns and proc_clk 7.0 ns after the launch)
it is 7 samples. It depends only on the fixed phases, so it is the same after
every restart.

On the device the pointer change reaches the synchronizer 3.16 to 7.40 ns
before the proc_clk edge that samples it (seed 2 of the twenty-eighth place
and route, record ``runs/pnr/28_grouped_enables.md``), which is the first case,
so the latency is 7 samples on every channel. The top-level testbench counts
from its own launch counter to its probe of ``adc_x_data``, which adds two,
and reports 9 samples.

Release 1.0 had proc_clk 150 degrees earlier. Its H pointer change reached
the synchronizer inside the guard, and the V and B changes fell on either
side of the edge depending on the DCO skew, so their latency could change
from one restart to the next. Its simulation reported 10 samples, because
the PLL model of that release put the proc_clk edge in the same time step as
the DCO edge and the synchronizer took the old pointer. The model now
delays its reference as the board does (clock plan, section "Crossing phase
in simulation"), and release 1.0's design then gives 9 samples as well.

Slip check
~~~~~~~~~~

The reader starts once it has seen the synchronized pointer move twice after
both sides leave reset. From then on any change of the distance raises
``slip``. A stopped, gapped or wandering data clock changes the distance
within three ``proc_clk`` cycles (example: a 97-cycle gap on ``adc_v_clk``
stops the V write pointer while the reader goes on). ``slip`` is sticky until
the reader's reset, which is ``proc_rst`` or the channel's ADC reset, because
a reset of either side flushes both sides. ``adc_x_valid`` is low until the
reader starts.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``adc_clk``, ``adc_rst``
     - in
     - 1
     -
     - the channel's data clock (DCO after its clock buffer) and domain reset
   * - ``adc_pins``
     - in
     - 7
     - ``adc_clk`` DDR
     - the seven data pairs
   * - ``ctrl_clk``, ``ctrl_rst``
     - in
     - 1
     -
     - control clock and reset (also resets the lane settings)
   * - ``bit_swap``
     - in
     - 1
     - ``ctrl_clk``
     - even bit first
   * - ``align_valid``, ``align_cmd``
     - in
     - 1, 14
     - ``ctrl_clk``
     - alignment command, held until ``align_ready``
   * - ``align_ready``
     - out
     - 1
     - ``ctrl_clk``
     - the ADC domain is out of reset and idle
   * - ``align_done``, ``align_abort``
     - out
     - 1
     - ``ctrl_clk``
     - completion, or the ADC domain went into reset during the command
   * - ``align_result``
     - out
     - 16
     - ``ctrl_clk``
     - result, valid with ``align_done``
   * - ``proc_clk``, ``proc_rst``
     - in
     - 1
     -
     - processing clock and reset
   * - ``adc_data``, ``adc_valid``
     - out
     - 14, 1
     - ``proc_clk``
     - ``adc_x_data`` and ``adc_x_valid``
   * - ``slip``
     - out
     - 1
     - ``proc_clk``
     - sticky slip flag

The commands and results are listed with the ADC registers.

Verification
------------

``model/capture.py`` holds the lane mapping, the word assembly, the search,
the check and the latency formula. For each testbench channel it computes the
taps the search may choose (a range, because taps near a data edge are stable
or not depending on the jitter), the pairing it must choose and the latency,
and writes them to ``tests/cases/capture_lanes.txt``. The testbench
(``tests/capture/run.sh``) checks the RTL against that file.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - H and V with lane skews 0 to 2.3 ns: taps within the model's range, pairings equal, checkerboard clean
     - pass
   * - B sending the even bit first: errors with the bit order unset, clean once set
     - pass
   * - Ramp continuous, latency 7 samples on every channel
     - pass
   * - Gaps of 97, 98 and 99 cycles on ``adc_v_clk``: V slips alone, H runs on, V back at 7 samples after its ADC reset
     - pass
   * - ADC reset keeps taps and pairings, check still clean
     - pass
   * - ``proc_rst`` alone: every channel back at 7 samples
     - pass

The run gives ``134 passed, 0 failed`` (``make ci`` in the release run of
1ea4298) with the primitive models in
``sim/prim`` (DELAYF steps of 25 ps, IDDRX1F Q0 from the rising edge and Q1
from the following falling edge). The testbench drives ideal clocks with
30 ps of data jitter, so it shows that the search and the pairing rule work,
not that the eye is wide enough on the board.
