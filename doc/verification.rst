Top-level verification
======================

The top-level testbench runs ``rsp_top`` as a whole on Verilator, with every
pin driven or watched by a model. The radar is brought up through the register
link exactly as a host would do it, so nothing inside the design is set by the
testbench. The expected output comes from the bit-exact chain model, and every
moments and time-series frame seen on the RGMII pins is compared with it byte
for byte, headers and padding included.

How the comparison works
------------------------

The ADC drivers play noise on every sample and, from each rising edge of
``trig_out``, the next stored pulse: the klystron burst on B, and weather and
clutter echoes on H and V. Where each pulse lands depends on things only the
run fixes, such as when the host enabled the timer and how long the restart
after a fault took. So the testbench keeps a record and hands it to the model
at the end of the run:

* for every release of ``proc_rst`` (an epoch), the ADC sample of each channel
  that sits on ``adc_x_data`` in cycle 0, found by matching the first 48
  valid samples against what the drivers sent,
* every ``pulse_start`` with its cycle and ``pulse_info``, the PRT setting
  (class, T1 and the interval after the pulse) included,
* the ADC sample at which each pulse's waveform started on each channel,
* at the clutter filter, the cycle at which each of its register writes
  lands, each gate's first beat in and beat 127 out, each drop beat, and
  each dwell that the corner turn dropped for want of a free bank,
* the cycle at which each moments gate reaches the framer, and, once a case
  has stopped ``osc_25m``, every stretch of cycles in which the moments
  queue is not ready.

``model/chain.py`` rebuilds every code on ``adc_x_data`` from the stimulus and
the record, then runs the unit models in the order of the signal path (down
converters, burst fit, derotator, corner turn, clutter filter, moments,
framer, Ethernet framing). It writes one line per expected frame, and the
testbench compares. Invalid-radial messages are compared in the same way,
one per radial, and a message that the model does not expect fails unless
an alarm listed the radial.

While the run goes on, every later sample on each ``adc_x_data`` is also
checked against the driver's sample at the same offset, so a capture error
or a silent slip fails at once. The crossing latency found in each epoch must
equal that of the first epoch.

Radial and pulse numbers start again at 0 after every ``proc_rst``, so a frame
is placed in the epoch in which it reached the host. This works because the
frames of an epoch have left the MAC long before the restart that follows it
ends (at least 1 ms), and because ``proc_rst`` flushes the moments and
time-series queues. Every moments and time-series frame must also carry the
restart number of its epoch (byte 5 and byte 12 of the payload), which is the
epoch counted from 0 at the first release of ``proc_rst``, modulo 256. This
check does not depend on the chain model, so it holds the RTL to the
specification even where the model and the RTL agree on a wrong number.
An alarm entry can arrive after the next release (a proc test reset lasts
1.3 us), so the ``resets`` case places each entry by its restart number.

An ADC domain reset drops ``adc_x_valid`` for a few cycles in the middle of an
epoch. The testbench writes every such run into the record (``gap`` lines),
and the model feeds zeros there, as the downconverter does.

A radial cut by a fault may arrive as a prefix of its frames, as long as an
alarm frame listed it as invalid. A time-series frame of a pulse that ended
within a few gates of a cut is optional. Any other missing, extra or different
frame fails the case. At the end every radial that was opened must have been
completed or reported invalid.

Models
------

.. list-table::
   :header-rows: 1

   * - Model
     - File
     - What it does
   * - Clocks
     - ``sim/tb/clock_source.sv``
     - ``clock_source`` is an oscillator whose error wanders within its
       tolerance. ``locked_clock`` copies a reference with a fixed board skew
       and 3 ps of jitter, can drop a given number of cycles, and can be
       stopped and started.
   * - ADCs
     - ``sim/tb/adc_model.sv``
     - one per channel, with its SPI port, test patterns and DCO. The model
       has no input for arbitrary samples, so the testbench writes each
       sample into its ramp register on the falling edge before the sample
       is launched. The lane skews are those of the capture unit's cases (up
       to 2.3 ns), so every restart goes through the lane alignment.
   * - SRAM
     - ``sim/tb/zbt_model.sv``
     - 1M x 36 pipelined ZBT part with its board traces, checked at the pins
   * - PHY and host
     - ``sim/tb/rgmii_phy_model.sv``, ``sim/tb/tb_top_host.sv``
     - ARP, sessions, register accesses with retransmission, PAUSE, bad FCS,
       two clients, and the collection of every frame the board sends. A
       frame with a bad FCS is dropped as a host would drop it, after the
       check that the case allows it. The PHY samples ``rgmii_txd`` 2 ns
       after each edge of ``rgmii_txc`` from a rise of ``rgmii_tx_ctl`` to
       the first idle cycle after the frame.
   * - Rate report
     - ``sim/tb/tb_top_rates.sv``
     - bound into ``tb_top``, idle unless the run has ``+rates``: gates
       counted into the corner turn and out of the clutter filter, the time
       each SRAM bank spends in each state, frames and wire bytes of each
       frame class, and the loss counters polled through the register link
       every millisecond while the timer runs. A dropped dwell, a full SRAM
       write queue, a bad frame or a loss counter that moves fails the case.
       ``+equal_adc_timing`` gives every ADC lane, data clock and DCO one
       board delay and no jitter
   * - Encoder, flash
     - ``sim/tb/encoder_model.sv``, ``sim/tb/flash_model.sv``
     - the encoder turns at 18 deg/s unless the scenario says otherwise

The clocks of the run are these:

.. list-table::
   :header-rows: 1

   * - Clock
     - Nominal
     - Error
   * - radar reference
     - 96 MHz
     - starts at -20 ppm, wanders within +/-50 ppm
   * - ADC H, V, B sample clocks
     - locked to the reference
     - board skew 40, 260 and 520 ps, 3 ps jitter (none of either with
       ``+equal_adc_timing``)
   * - ``osc_25m``, ``osc_48m``
     - 25 and 48 MHz
     - start at +35 and -41 ppm, wander within +/-50 ppm
   * - ``rgmii_rxc``
     - 125 MHz
     - none: the host asks for +100 ppm (8.0008 ns), but Verilator rounds
       each half period to 4.000 ns

SRAM pin model
~~~~~~~~~~~~~~

The model delays every FPGA output by the I/O and trace figures of the I/O
timing budget before the SRAM sees it, and delays its own read data by the
trace and the FPGA input buffer. It checks the assumed part figures at the
SRAM pins and the input register at the FPGA, for one of two corners.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - address and control setup, hold
     - 1.5 ns, 0.5 ns at the SRAM, on every edge with CKE asserted
   * - write data setup, hold
     - 1.5 ns, 0.5 ns at the edge two cycles after the write command, and the
       FPGA must be driving
   * - read data at the FPGA
     - valid from tKQ (3.5 ns) after the edge that follows the command until
       tOH (1.5 ns) after the next one, and stable 0.317 ns before and
       0.258 ns after the third proc_clk edge after the command was launched,
       at the input register behind its buffer
   * - bus contention
     - the SRAM counts as driving from tLZ to tHZ after its edges, the FPGA
       from its earliest turn-on to its latest turn-off, and the two must
       never overlap
   * - ZZ
     - no command while ZZ is high or within two edges after it falls

Corner 0 takes the late outputs (3.21 ns plus 1.0 ns of bank 3 trace), the
early clock (2.46 ns) and the short read trace, which is the worst case for
command setup and read hold. Corner 1 takes the early outputs (3.04 ns), the
late clock (3.84 ns) and the long read trace, the worst case for command hold
and read setup. Against a minimal controller (``sim/tb/tb_top_zbt.sv``) the
model reproduces the window of the I/O timing budget: 200 and 255 degrees pass
in corner 0, 255 and 310 degrees pass in corner 1, 190 degrees fails on read
data and 320 degrees fails on command hold. Without the idle cycle at a change
of bus direction it reports contention.

The rates build runs the model with ``PIN_TIMING`` off. The SRAM then takes
address, control and write data at its clock pin with no trace, and sends
its read data the clock trace's delay after its edge, so the FPGA sees the
same read window and the contention check the same drivers. Command setup
and hold at the SRAM are not checked there, which the zbt checks of every
top-level list cover. Two of those checks run the model this way: 255
degrees in corner 0 passes and 190 degrees still fails on read data.

Note that the budget's sentence that a 3.3 V input must "stay 0.66 ns after"
the edge conflicts with its own read-hold condition, which uses minus 0.66 ns
(the input buffer delays the data more than the register needs for hold). The
model follows the condition.

Stimulus
~~~~~~~~

``tests/top/stimulus.py`` turns a scenario file ``tests/cases/top_*.txt``
into the sample files, the register writes of the bring-up and the values the
testbench needs. The IF is 30 MHz, the reset NCO frequency. The burst has
3,000 codes of amplitude and 2 degrees rms of phase jitter per pulse, which
also rides on the echoes. Weather has 5 m/s mean velocity and 2 m/s width,
clutter 0.25 m/s width at zero velocity, V is 1 dB below H and 30 degrees
ahead. Noise is 6 codes rms on every channel.

Field update
------------

The field update of the flash controller runs on its own testbench,
``sim/tb/tb_top_flash.sv``, because it needs both images of the design on one
flash. The two instances of ``rsp_top`` differ in ``FACTORY_IMAGE``, which sets
the contents of ``image_lut``, and both take a short ``TICKS_PER_SECOND``
for the confirm timer. The testbench holds one instance of each
image beside one flash model and one host, and gives the clocks, the RGMII
pins and the flash pins to whichever image the configuration has loaded. The
ADC, SRAM and encoder pins stay idle, so the processing domain never gets its
clock and only the control and Ethernet domains run.
``TICKS_PER_SECOND`` is 480, the only timeout the case shortens, so a
confirm-timer second is 10 us and the default timeout of 600 seconds runs out
after 6 ms.

The testbench plays the device's configuration engine. At power-up it loads
the bitstream at 0, and at a falling edge of ``reboot_n`` (PROGRAMN) it loads
the one at the BOOTADDR of the bitstream that is running. A bitstream is
accepted when its preamble comes within the first 4 KiB of its slot, its
VERIFY_ID names the LFE5U-85 and the CRC-16 of every frame matches. Otherwise
the engine reads the jump record at 0xFFFF00 and loads the golden address it
names, and if that fails too the device stays unconfigured and the case
fails. The bitstreams are stand-ins with the command structure described in
Project Trellis's notes on the bitstream format (Basic Structure, Control
Commands, Configuration Data): preamble, LSC_RESET_CRC, VERIFY_ID,
LSC_PROG_CNTRL0, LSC_INIT_ADDRESS, LSC_PROG_INCR_RTI with two frames of 142
bytes each followed by its CRC-16 (polynomial 0x8005), and
ISC_PROGRAM_DONE. The first frame names the image and holds its BOOTADDR. At
the start the flash model gets the factory bitstream with BOOTADDR 0x800000
and the jump record with golden address 0, laid out as
``scripts/flash_image.py`` writes it. An image is started by clearing its
power-on counter and the flash controller's reply toggle and letting its
clocks run.

The emulation leaves out these parts of the device's configuration:

* the read through the MSPI pins. The engine reads the model's memory
  directly, and a load takes 20 us rather than the time that the
  1,162,761 bytes of the packed update image need;
* the rest of a real bitstream: the comment header, compression, the other
  13,292 frames, block RAM data, USERCODE, and BOOTADDR as a configuration
  word of the EFB rather than a field of the first frame;
* the clearing of every flop and block RAM. Only the power-on counter and
  the reply toggle are cleared and the power-on reset does the rest, so a
  flop without a reset keeps its value across a restart;
* DONE, INITN, the tristate of the pins during configuration, the minimum
  width of the PROGRAMN pulse (the engine acts on its falling edge), and any
  retry or status that the device keeps across a PROGRAMN;
* a power-down of the flash itself, whose memory and state stay.

The rules of the engine come from the flash layout section of the
specification and the dual-boot technical note for the LatticeECP3,
LatticeECP2/M, ECP5 and ECP5-5G (Introduction). They have not been compared
with the dual-boot, multiboot, PROGRAMN and jump-table sections of the ECP5
sysCONFIG usage guide, which were not at hand.

The case ``flash_update`` goes through sixteen configurations, each checked for
its image, its boot count (in the flash tally, at ``BOOT_COUNT`` of both
blocks and in the high byte of the new session number) and the flash
controller's ``STATUS``:

.. list-table::
   :header-rows: 1

   * - Step
     - Configurations (image, boot count)
     - What is checked
   * - power-up of a fresh board
     - factory 1
     - six erases and six programs of the factory image, the record sector
       and the jump-table sector, each refused with STATUS bits 11:10 at 1
       and not one SPI frame at the flash
   * - update written from the factory image, host reboot
     - update 2
     - the slot erased in 64 sectors, 334 bytes written through ``DATA`` and
       590 read back, record 0xFE after COMMAND 4 and 0xFC after the
       reboot, a wrong confirm key refused, 0xFA after ``CONFIRM``, and two
       erases and two programs of protected addresses refused by the update
       image
   * - two power-ups
     - factory 3, update 4, factory 5, update 6
     - the factory image enters the confirmed update without a request, and
       the update clears the attempt (record 0xFA)
   * - newer update with one corrupt byte in its second frame, written from
       the running update, host reboot
     - factory 7, factory 8 (fallback), then factory 9 at a power-up
     - one fallback through the jump record, the failed update reported
       (STATUS 0x106E), record 0xF4 (attempt pending, marked failed by the
       factory image)
   * - third update, host reboot, never confirmed
     - update 10, factory 11, then factory 12 at a power-up
     - PROGRAMN from the update 600 seconds after it loaded, record 0xF4
       once the factory image is back, the factory image stays
   * - host reboot with the attempt failed
     - update 13, factory 14
     - the update image hands back with no request: its only frames after
       its count are two 03h reads, PROGRAMN comes within the start-up
       bound (4.5 ms, two read frames and the pulse), two pulses and no
       fallback, the two count bits the only writes, STATUS 0x106E and
       record 0xF4 once the factory image is back
   * - COMMAND 5, host reboot with no record
     - update 15, factory 16
     - the same hand-back, STATUS 0x0020 and the record still erased
   * - over the whole run
     -
     - no program or erase below 0x400000 or at 0xFF0000 and above, the
       factory image and the jump-table sector byte for byte as made, the
       tally equal to the number of configurations, no flash protocol error,
       no host error

Every STATUS read of the case compares bits 12 to 0, so the attempt-failed
flag (bit 12) is checked wherever STATUS is.

``+plant=`` runs the same case with one fault planted in the testbench, and
each must fail: ``crc`` (the engine ignores frame CRCs), ``confirm`` (the host
never confirms the first update), ``jump`` (the jump record names the update
slot), ``leak`` (the testbench sends a program frame to the flash after the
first refused program) and ``timeout`` (the host sets a 300-second confirm
timeout in the third update).

The two reboots through the update image have no plant of their own. Their
checks were shown to fail by hand, with throw-away copies of the controller
that were built into the case once and not kept (results below). The same
faults are planted for good in the unit test, ``tests/flash/run.sh``.

Field update from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The units in the field keep release 1.0 as their factory image, and release
1.2 reaches them as the update, as release 1.1 did before it. The case
``field_update`` runs the testbench above with release 1.0's RTL in the
factory role and the working tree's in the update role. Before the build
the runner takes ``rtl/`` and ``sim/prim/`` of release 1.0 (commit 7c66995)
out of the git history with ``git archive`` into its build folder, and ``tests/field/release_rtl.py`` prefixes every
module and package declared in that release's ``rtl/files.f`` with ``r10_``,
in declarations and references alike, so that both releases of ``rsp_top``
fit in one Verilator model. Each primitive model of release 1.0 that is
not byte for byte today's (release 1.1 changed the PLL model,
``EHXPLLL.sv``) is taken from the release too and renamed with its RTL, so
that the factory role runs on the models that release 1.0 was verified
with; the models that did not change are shared. The testbench is then built with ``TB_TOP_FIELD``
defined, which puts ``r10_rsp_top`` into the factory board
(``sim/tb/tb_top_field_board.sv``, the same board but without the flash wait
bounds, which release 1.0 does not have) and runs the field scenario. Nothing
extracted is committed.

A checkout without 7c66995 in its history, such as a shallow clone, cannot
build the case, and the case then fails. A copy of the tree without its
``.git`` folder names the checkout's git folder in ``FIELD_GIT_DIR``.

Every image of the case is written through release 1.0's flash registers, by
the procedure of the specification (erase, ``DATA`` writes, read-back,
COMMAND 4, reboot). The first frame of each stand-in bitstream carries a
release code beside its image kind and BOOTADDR, 0x10 in the factory image
and 0x12 in release 1.2. The engine starts the release 1.0 model for a
bitstream that names the factory image and the release 1.2 model for one
that names the update. The release 1.2 stand-in is 334 bytes, and its
corrupt copy has one byte of the second frame changed. At every
configuration the host reads ``VERSION`` first, which must give 0x00010000
in release 1.0 and 0x00010002 in release 1.2 (``flash_update`` reads
0x00010002 in both roles).

.. list-table::
   :header-rows: 1

   * - Step
     - Configurations (image, boot count)
     - What is checked
   * - power-up of a unit as shipped
     - factory 1
     - STATUS 0x0020, two erases and two programs of protected addresses
       refused by release 1.0 without a frame at the flash
   * - corrupt release 1.2 written from release 1.0, host reboot
     - factory 2 (fallback), factory 3 at a power-up
     - the slot erased in 64 sectors, 334 bytes written and 590 read back,
       record 0xFE after COMMAND 4, one PROGRAMN pulse and one fallback
       through the jump record, the failed update reported by release 1.0
       (STATUS 0x106E, record 0xF4) at both starts
   * - intact release 1.2 written from release 1.0, host reboot, never
       confirmed
     - update 4, factory 5
     - record 0xFC marked by release 1.0 and taken by release 1.2, which
       runs its confirm timer (STATUS 0x010E), PROGRAMN 600 seconds after
       it loaded, then record 0xF4 and STATUS 0x106E in release 1.0
   * - host reboot of release 1.0 with the attempt failed
     - update 6, factory 7
     - release 1.2 hands back with no request, with the checks of the same
       step of ``flash_update``
   * - release 1.2 written again, host reboot, confirmed
     - update 8
     - record 0xFC, a wrong confirm key refused, record 0xFA after
       ``CONFIRM``
   * - two power-ups
     - factory 9, update 10, factory 11, update 12
     - release 1.0 enters the confirmed update without a request, and
       release 1.2 clears the attempt (record 0xFA)
   * - host reboot of release 1.2
     - factory 13, update 14
     - PROGRAMN at BOOTADDR 0 loads release 1.0, which enters release 1.2
       again, STATUS 0x0016 and record 0xFA
   * - over the whole run
     -
     - as in ``flash_update``: no program or erase in the protected ranges,
       the factory image and the jump-table sector as made, the tally equal
       to the number of configurations, no flash protocol or host error

The ``+plant=`` faults of ``flash_update`` apply to this case as well.

Besides the parts of the configuration that the engine leaves out (listed
above), the case leaves out these parts of a field update:

* the packed bitstreams. The two releases run as RTL models side by side,
  so the case does not show that the packed release 1.2 image is the one
  that runs, or that release 1.0's factory bitstream in the units behaves
  as its RTL does here;
* the real image size. A write of the 1,162,761-byte update image through
  ``DATA`` and its read-back take far longer than the 334 bytes here, and
  the case says nothing about the link over that time;
* the processing domains of both releases, which never get their clocks,
  and any register outside the system and flash blocks. Release 1.2's
  frames against release 1.0's are the subject of the compatibility step
  (``tests/compat/run.sh``);
* a power loss during the write, the mark or the confirm, and a flash that
  stays busy. The flash unit test covers the busy flash with the flash
  controller of main in both roles;
* the host's own update tool, in place of which the testbench's host model
  makes every access.

Staggered PRT
-------------

A staggered dwell goes through the same comparison. Each pulse's setting
comes from the record, so the model builds the radial's setting from pulse
0, filters with the pulse times of its class and unfolds velocity as the
moment estimator does. Two checks do not use the model. Every pulse must
carry T1 after an even index and T2 after an odd one, and within a dwell
every pulse must have the setting of pulse 0 and follow the one before it
by exactly that pulse's interval in gate ticks.

The clutter filter's tables change while the run goes on, so the model
replays them. It starts from the tables at configuration, applies each
recorded clutter write at its cycle, and takes the gates of the drained
dwells in the order of their first beats. Each gate goes through the unit
model's drop rule with the tables as they stood at its first beat. A gate
also counts as met by a load when an opening write lands from its first
beat on and more than two cycles before its beat 127 leaves, the rule of
the clutter filter's section. The moment estimator's model then turns drop
beats into cuts, and the framer's model sends an invalid-radial message for
each cut and for each dwell that the corner turn dropped. The tables, the
tag and the loading mark carry over from one epoch to the next, and only
the drop state and counters clear at ``proc_rst``.

An armed close only starts the check, and the model decides the close
from its own tables at the check's end. The record gives every edge of
``tables_loading``, and the end of a check is taken to be the cycle before
the fall that follows its close. With no such fall the check ends 156,401
cycles after the close's write, its latest end when it starts at once, or
is cut by the end of the epoch, which refuses it with reason 3. A close
that the model takes and the filter refuses, or the other way round, then
shows as dropped or filtered dwells that differ. The testbench also checks
the fall itself. An unarmed close must lower ``tables_loading`` in the
cycle after its write, and an armed one from 156,297 to 166,901 cycles
after it (the sweep of 156,296 to 156,400 cycles, a start at most 10,500
cycles late and one cycle for the flop).

The model takes from the record which dwells the corner turn dropped, so a
dwell dropped with a bank free would only show as a compare with the
model's invalid-radial message, and nothing checks the choice itself at
this level. The corner turn's own cases check it. The message of a dropped
dwell is built from its pulse 0 alone, as the corner turn sends it, so a
dwell that a clock fault cuts after its drop still has its message
expected, and the testbench counts that message as the radial's end.

The gate-level run has no ``vec_valid`` in its netlist and writes none of
the clutter filter lines. The model then takes the tables that all of the
run's writes leave, as it always did for uniform runs.

Scripted cases
~~~~~~~~~~~~~~

Most staggered cases run the ``script`` case, which brings the radar up,
writes the scenario's configuration and then carries out the scenario's
``step`` lines in order. A ``load`` step becomes the register writes of a
full class load as ``model/basis_gen.py`` gives them without the CRC write
(4,886 writes at 2:3, release 1.1's load), ``load_checked`` the checked
load with its ``TABLE_CRC`` write (4,887), ``load_part`` a slice of an
unchecked load, and ``stagger`` a ``PRT_STAGGER`` write and its
``PRT_COMMIT``.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
   * - ``write A D``
     - register write through the link
   * - ``expect A D M``
     - register read whose value under the mask M must equal D
   * - ``poll A D M T``
     - register reads 10 us apart until the value under M equals D, for at
       most T microseconds
   * - ``load_checked C``, ``load_checked C without V``
     - the checked load of class C, with the 128 writes of basis vector V
       left out if given
   * - ``basis_vector C V``
     - the 128 ``BASIS_WRITE`` writes of vector V of class C
   * - ``sweep_crc C``, ``sweep_crc C without V``
     - ``SWEEP_CRC`` must read the CRC of class C's image, with vector V as
       the uniform tables hold it if given
   * - ``enable``, ``disable``
     - timer on or off
   * - ``pulses N``, ``index N``, ``radial N``
     - wait for N more pulses, for the next pulse with dwell index N, or
       for radial N of the epoch
   * - ``us N``
     - wait N microseconds
   * - ``fault``
     - all data clocks stopped for 50 us, the alarm, the restart
   * - ``reset B``
     - one ``TEST_RESET`` pulse of bit B and the restart
   * - ``finish``
     - end the dwell in progress and wait for its frames
   * - ``osc_stop N``
     - wait for the first word of a moments frame into its queue, then stop
       ``osc_25m`` for N microseconds and wait for eth_tx to leave reset
   * - ``pad N``
     - pad every later host frame to N bytes without FCS (60 by default)
   * - ``encoder P``
     - set the encoder model's position to P (hex)
   * - ``no_bypass``
     - every gate of the valid moments frames so far must have been
       filtered (flags bit 8 clear)

After the steps every radial must have ended, the moment estimator's
overrun count and the derotator's late count must read zero, and each gate
in ``censor_gates`` must carry flag bits 7 and 1 in every staggered moments
frame that holds it. The framer's lost-moments count must read zero, or
above zero once an ``osc_stop`` step has run.

Stopping ``osc_25m`` takes PLL_ETH out of lock within 1.5 reference periods,
and eth_tx stays in reset until the oscillator is back and the PLL has
locked again (256 reference periods in the PLL model). Its transmit clock
runs on meanwhile, as an unlocked VCO would. The framer holds at most two
moments frames while the queue is in reset. The model replays the record's
holds against the gate arrivals: a closed half leaves once the queue has
been ready for the whole of its write (6 + 4n words and a few cycles), and
a gate that would open a frame while its half still waits is lost. A lost
last gate becomes an invalid-radial message with reason 2, or gives the
last bit to the newer waiting half if that half is of the same radial.
Gates reach the framer at least 544 cycles apart, so the model can be off
only for a gate that arrives within a frame's write of the release, and the
scenarios keep their gates well away from it. A time-series frame is
optional when its pulse started during a hold, or less than one pulse's
gates plus 20,000 cycles before it, because such a frame may still have
been in its queue. A radial whose
message finds the queue of four full ends as an overrun alarm, which
excuses its missing message, as any alarm does.

The scenario key ``zdr_cal`` writes ``ZDR_CAL`` at bring-up when it is not
zero.

The scenario keys ``ratio``, ``t1`` and ``load`` commit a setting and load a
class at bring-up. The echoes are made over the pulse times of the
scenario's first class, and ``echo_t1`` gives their phase steps the T1 of a
full-size PRT, so that 14 m/s lies beyond the uniform Nyquist velocity of
8.7 m/s although the timer runs at 12 ticks. A mode-change case keeps the
echoes of its first class after the change, which the comparison does not
care about. An echo reaches the derotated gate about four gates after the
one the scenario places it on, because the downconverter's delay is not
taken out of the stimulus. Clutter of amplitude 305 on consecutive gates
gave 45.3 dB over the noise of 6 codes there (measured on the derotated
gates of the model), so ``s4_censor`` uses 525 for 50 dB and weather of 17
for 20 dB.

A class load takes 11.7 ms of simulated time over the link, 2.37 us a write,
and the testbench runs at about 60 us/s with equal ADC timing when idle.
The CI list therefore loads the 2:3 tables in full in its own case,
``stagger_ci``, which runs beside ``ci``.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - List
     - What it shows
     - Review fault
   * - ``zbt_*`` (9 runs)
     - CI
     - the SRAM pin model against a minimal controller, with back-to-back
       read, write, read sequences at legal and illegal phases and without
       the turnaround cycle, two of them without the board traces
     - R1
   * - ``icarus_smoke``
     - CI
     - no output of ``rsp_top`` is X or Z from 2 us after power-up through
       the release of the ADC and proc resets and three triggers of the first
       dwell, in a four-state simulation of the elaborated RTL, and three
       planted copies fail (Four-state run, below)
     -
   * - ``ci``
     - CI
     - bring-up through the link, dwells of 8 gates at the shortest PRT
       (12 ticks), so every moments and time-series frame is short, the
       first dwell draining while the second fills, an IDENTITY read sent
       with a bad FCS and then intact, a 97-cycle gap on ``adc_v_clk`` in
       the second dwell with its alarm, the restart of the proc domain (a
       frame cut on the wire by the queue flush is allowed) and the dwell
       after it, every frame compared with the chain model, every radial
       ended, error counters at zero. It runs with ``+equal_adc_timing``
     - R1, R4, R11 (assertion)
   * - ``stagger_ci``
     - CI
     - a full 2:3 load through the link at bring-up, then two 2:3 dwells of
       8 gates at T1 = 12 ticks, one draining while the other fills, with
       clutter, weather at 14 m/s for a full-size T1 and two clean bins,
       every frame compared with the chain model. It runs with
       ``+equal_adc_timing``
     - S1, S3
   * - ``power_map_seed2``, ``power_map_seed5``
     - CI
     - from random state (below), one dwell of 6 gates at a PRT of 7 ticks
       with the antenna still and neither ``CONTROL`` nor the map written.
       No gate may come back bypassed, and the frames are compared with the
       chain model. It runs with ``+equal_adc_timing``
     -
   * - ``lane_readback_seed1``, ``lane_readback_seed5``
     - CI
     - from random state, the power-up lane check passes at tap 0 with no
       search (``LANE_SUMMARY`` 0). On every channel, with the ADC on the
       checkerboard, the check gives 0, and every lane then reads tap 0 with
       normal pairing, is set to what it read and leaves the check at 0. It
       runs with ``+equal_adc_timing``
     -
   * - ``basic``
     - full
     - bring-up through the link (ARP, session, identity, supervisor in run,
       every register write of the configuration), three dwells of 128 pulses
       and 32 gates so that fill and drain overlap, every frame compared with
       the chain model, the SRAM pin checks on the real traffic, framer,
       moments and derotator error counters at zero
     - R1, R11 (assertion)
   * - ``registers``
     - full
     - bring-up, then the registers of every block read after bring-up
       (``VERSION`` 0x00010002) and the scenario's settings read back, the
       clutter filter's ``DROPPED`` read as zero and ``UNFOLD_ORDER``
       written with all ones (it reads 0x3F3F) and restored, one dwell of
       32 gates, whose frames the case does not compare with the chain
       model, with the system registers and link counters read while it
       runs, and
       the encoder, Ethernet address and flash registers with their refusals
     -
   * - ``link``
     - full
     - lost request (bad FCS), host restart with a new session at sequence
       1, refused old session, two clients at equal sequence numbers, lost
       reply answered from the stored reply without a second write, duplicate
       in flight, out-of-window request, PAUSE 0xFFFF, and a bypass-map
       write sent three times during a clock fault, each answered with
       domain down within 50 us while ``STATUS`` stays readable
     - R2, R9
   * - ``slip``
     - full
     - gaps of 97, 98 and 99 cycles on ``adc_v_clk`` in mid-dwell: alarm with
       ``CLOCK_FAULT`` and ``SLIP_V``, radials in flight reported invalid,
       restart, the same crossing latency on every channel afterwards
     - R4
   * - ``stop``
     - full
     - all data clocks stopped for 50 us, then ``adc_b_clk`` alone, each
       followed by a restart and new pulses
     - R5
   * - ``pause``
     - full
     - PAUSE 0xFFFF and then a reference loss, the alarm on the RGMII pins
       within 100 us
     - R9
   * - ``cut``
     - full
     - ``eth_tx`` reset for 10 cycles inside a moments frame, and a clock
       fault 200 us after the last gate vector of a radial left the corner
       turn, every radial whole or reported invalid
     - R10
   * - ``resets``
     - full
     - each domain reset alone through one ``TEST_RESET`` pulse with
       acquisition running: ADC H, V and B in the first dwell, proc after
       the first moments frame, eth_tx timed so that a moments frame is in
       its queue, then eth_rx. Every frame is compared with the model and
       every loss is held to the allowance below. Requests start in the first
       eth_rx_clk cycle after the receive reset ends, at power-up and after
       the two Ethernet resets
     - R10
   * - ``span``
     - full
     - a dwell that sweeps from row 99 into row 100 is filtered at a gate that
       only row 99 marks clean
     - R7
   * - ``seams``
     - full
     - gates 35 and 36 on both sides of a word seam, bins in the rows above
       and below that must not leak in
     - R8
   * - ``window``
     - full
     - blanking of 3 ticks with a 32-sample window ending at the limit, fits
       queued before gate 0 (the assertion below)
     - R11
   * - ``gate``
     - full
     - one dwell of 4 gates at a PRT of 8 ticks with clutter on gates 1 and
       2, the scenario of the gate-level run below
     -
   * - ``stagger_23``, ``stagger_34``
     - full
     - three dwells at 2:3 (T1 12, T2 18) and at 3:4 (T1 12, T2 16) with
       their class loaded, clutter, two clean bins and weather at 14 and
       20 m/s for a full-size T1
     -
   * - ``mode_change``
     - full
     - uniform to 2:3 and back while the timer runs, each change a commit
       and a full load: the dwell draining at the open ends with reason 5,
       dwells that find no bank with reason 2, uniform dwells left after
       the 2:3 close with reason 6
     - S1, S3
   * - ``return_uniform``
     - full
     - a 2:3 scan returns to uniform without a reload, and every uniform
       dwell ends with reason 6
     - S3
   * - ``load_drain``
     - full
     - a uniform reload that opens while a dwell drains
     - S1
   * - ``load_cut``
     - full
     - a 2:3 load cut halfway by a clock fault stays open across the
       restart (``TABLE_LOAD`` reads 1), no dwell drains until a full load
       closes it
     - S1
   * - ``basis_noise``
     - full
     - a change to 2:3 whose load leaves out the thresholds: the close is
       refused and no 2:3 dwell goes out valid until the thresholds are
       written and the load closed again
     - S2
   * - ``t1_change``
     - full
     - a 2:3 scan whose T1 goes from 12 to 18 ticks without a reload, every
       dwell filtered
     - S3
   * - ``s5_commit``
     - full
     - a 2:3 commit at pulse 57, taken at the next dwell boundary
       (``SETTING``)
     - S5
   * - ``s6_split``
     - full
     - a uniform PRT change through the two ``PRT_DATA`` writes with a dwell
       boundary between them, the pair held back until both agree
     - S6
   * - ``s4_censor``
     - full
     - weather at 14 m/s and 20 dB SNR under 50 dB clutter at 2:3, every
       clutter gate censored
     - S4
   * - ``stagger_faults``
     - full
     - a clock fault inside a 2:3 dwell, then a test reset of each domain
       in turn in the 2:3 scan
     -
   * - ``load_missing``
     - full
     - a checked change to 2:3 that opens while radial 1 drains and leaves
       out basis vector 10: the check refuses the close with reason 2
       (``TABLE_LOAD`` 0x4B), ``SWEEP_CRC`` holds the CRC of the mixed
       tables, radial 1 ends with reason 5 and no dwell drains while the
       load stays open. The vector is written, the repeated close is taken
       (0x100) and the 2:3 dwells are filtered
     -
   * - ``load_unchecked``
     - full
     - release 1.1's 2:3 load at bring-up, after which ``TABLE_LOAD`` bit 7
       reads 1, then a checked reload while radial 1 drains, after which it
       reads 0
     - U1
   * - ``check_cut``
     - full
     - a checked uniform reload with a clock fault 300 us into its check:
       ``TABLE_LOAD`` reads 0x4F after the restart (loading, refused with
       reason 3, armed), no dwell drains, and a close alone is then taken
     - U4
   * - ``edges``
     - full
     - three 8-gate dwells with the antenna turning backwards at 90 deg/s
       from 0.35 deg, so that the second dwell sweeps from row 0 into row
       359 and the map lookup starts from its last row and wraps past 359.
       Gate 7 is clean in both rows and gate 6 in row 359 only. Time series
       of gates 3 to 7 (45 bytes, so each frame ends in a partial word),
       ``NOISE_H`` and ``NOISE_V`` at 0xFFFFFF so that the width distance
       goes negative, IDENTITY reads padded to 61, 62 and 63
       bytes, a write of 1 to ``MOM_STATUS``, and a PHY restart with
       ``PHY_SETUP3`` switched off, after which the setup must report done
     -
   * - ``osc_stop``
     - full
     - 8-gate dwells with ``ZDR_CAL`` at 0x7FFF, so that the ZDR codes
       clamp, then ``osc_25m`` stopped for 16.6 ms from the first word of
       radial 0's moments frame. The frame is written again after the
       release. Radials 2 to 5 are lost in the framer and queue their
       invalid-radial messages behind the two waiting halves, radial 6
       finds the message queue full and ends as an overrun alarm,
       ``MOM_STATUS`` reads 1 and is cleared, time-series frames find no
       room, and three dwells follow the release
     -
   * - ``rates``
     - rates
     - three dwells of 1,840 gates at the shortest PRT (1,844 ticks),
       clutter on every gate, time series of every gate (about 43 Mb/s),
       moments, the rate report and its register polling, every frame
       compared with the chain model
     -
   * - ``seams_full``
     - rates
     - 1,840-gate radials over rows 359, 0 and 1 with the seam bins clean,
       with the rate report
     - R8
   * - ``stagger_rates``
     - rates
     - a full 2:3 load, then three 2:3 dwells of 1,840 gates at T1 = 1,848
       ticks with clutter on every gate, time series of every gate and the
       rate report
     -
   * - ``flash_update``
     - full
     - the field update through the register link with the factory and
       update image on one flash and an emulated configuration engine (see
       Field update above): refused writes to the protected ranges, a
       confirmed update, a corrupt one and one never confirmed, and host
       reboots through the update image after the failed update and with
       no record, over sixteen configurations
     - R3, R12
   * - ``field_update``
     - full
     - the field update with release 1.0's RTL in the factory role (see
       Field update from release 1.0 above): a corrupt and an unconfirmed
       release 1.2 left for release 1.0, then release 1.2 confirmed and
       entered at every power-up and host reboot, over fourteen
       configurations, with ``VERSION`` read at each
     - R3, R12

Radial accounting and restart number
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules for the end of a radial and for the restart number are tested
at the unit level, where each one can be reached cycle by cycle. The
top-level cases that restart the proc domain (``slip``, ``stop``, ``cut``
and ``resets``) also check that every radial ended and, with the comparison
above, the restart number of every frame. Every case of the CI and full
lists runs with the restart number check, and all 30 passed with it in the
coverage run of the release run of 69ee127.

.. list-table::
   :header-rows: 1

   * - Rule
     - Check
     - Testbench
   * - a radial opened in the last proc_clk cycles before a fault is
       reported with reason 1
     - ``supervisor``
     - ``tests/ctrl/tb_supervisor.sv``, one open per proc_clk cycle from 48
       cycles before ``proc_rst`` to the last one
   * - a radial with a committed moments frame is reported with reason 4
       after an eth_tx reset, one without is not
     - ``supervisor``, ``framer_accounting``
     - the supervisor's account, and the framer's ``mom_commit``
   * - a radial whose last gate is lost upstream still ends
     - ``moments_cut``, ``framer_accounting``
     - the moment estimator's dropped gate, the framer's lost gate with
       both halves waiting
   * - restart number in ``SUPERVISION``, in alarms, and in moments and
       time-series frames
     - ``supervisor``, ``framer_accounting``, top-level comparison
     - across a proc test reset, faults, the wrap at 256 and ``ctrl_rst``
   * - frame FIFO commit and discard in one cycle, capacity DEPTH + 2
     - ``fifo_collide``, ``common``
     - ``tests/common/tb_frame_fifo.sv``
   * - the framer's invalid-radial requests get their messages in request
       order, behind the frames waiting at the request and ahead of later
       ones, four wait at most, and each loss is counted in MOM_LOST and
       MOM_STATUS
     - ``framer_queue``, ``framer_queue_head``
     - ``tests/framer/tb_framer_queue.sv``, requests of two and three
       sources in one cycle, each cycle boundary that the framer
       specification states, the full queue, repeats in the stage, the
       MOM_STATUS write and ``proc_rst``

The alarm entry's restart byte on the wire
(byte 16 + 8k) is not compared by any testbench. The supervisor checks the
number it pushes with each entry, and the Ethernet unit's own testbench
does not yet drive ``alarm_restart``.

Domain resets
~~~~~~~~~~~~~

The ``resets`` case writes each ``TEST_RESET`` bit once and requires one
pulse: the control-plane request into the domain's ``rst_sync`` is high for
exactly 64 ctrl_clk cycles, the domain reset is asserted once and released,
``TEST_RESET`` reads 0 afterwards, no clock fault is declared and the
supervisor stays in run. For eth_rx the reset must begin after the reply to
its write has left. What each reset may lose follows the reset tables of the
supervision and Ethernet sections.

.. list-table::
   :header-rows: 1

   * - Reset
     - Allowed to lose
     - Also checked
   * - ADC H, V, B
     - nothing. The samples while ``adc_x_valid`` is low reach the chain
       model as zeros, and every frame must match
     - no new epoch, exactly one run of ``adc_x_valid`` low on that channel,
       lane 0's tap read through the lane command before and after is the
       same
   * - proc
     - the radials in flight, each in one alarm entry with reason 4, and the
       time-series frames of pulses triggered within one PRT plus 131 us
       before the reset (the time to make a frame and to send a full moments
       queue and a full time-series queue ahead of it), one frame cut on the
       wire
     - one new epoch, ``DOMAIN_RESET`` set, a proc setting kept
   * - eth_tx
     - the radials with a moments frame in the queue, held by the transmitter
       or on the wire, each in one alarm entry with reason 4, the time-series
       frames in the same window as for proc, one frame cut on the wire
     - a moments frame was caught (else the rule is not exercised and the
       case fails), the request from the first eth_rx_clk cycle answered
   * - eth_rx
     - nothing
     - no alarm entry, the request from the first eth_rx_clk cycle answered

At the end every radial that was opened must have exactly one ending: its
last moments frame, an invalid-radial message or an alarm entry. A missing
moments frame needs an alarm entry for its radial, and an alarm entry that
arrives after an ADC or eth_rx reset fails. ``MOM_LOST``, the moment
estimator's overruns and the derotator's late count must stay at zero.

First-cycle transfers
~~~~~~~~~~~~~~~~~~~~~

Where the top level drives the port, the port model starts a transfer in the
first cycle of the domain after its reset ends. The PHY model starts a
register read of ``OUR_MAC`` (an ARP request at power-up) at the release of
the receive reset. Its first nibble is set up after the falling RXC edge that
follows the release and must be taken at the next rising edge, and the
request must be answered without a retransmission. The receive reset follows
eth_tx_rst, so after an eth_tx reset this is also the host access that
arrives as the link comes back. The ADC models send a sample in every cycle,
so the sample in the first cycle after an ADC reset is there by construction.
The crossing discards it while its reader starts, and every sample it does
pass must equal the driver's.

``ctrl_rst`` is reached at power-up only. It comes from a power-on counter in
ctrl_clk, no pin resets it, and it also resets every other domain, so the top
level cannot raise it alone. Nor can the top level time a transfer into the
first cycle of an internal port. These stay with the unit testbenches.

.. list-table::
   :header-rows: 1

   * - Internal port
     - First cycle after its reset
   * - proc unit register ports
     - downconverter (an access in the first cycle after the release), pulse
       timer (``timer_reset``), burst fit (``burst_reset_gate``), corner turn,
       clutter filter, moment estimator and framer reset cases
   * - encoder register port after ctrl_rst
     - encoder testbench
   * - frame FIFO write side after either side's reset
     - frame FIFO testbench (the writer holds a word through the reset, so
       the first cycle with ``wr_ready`` takes it)
   * - proc bridge (ctrl_clk to proc_clk)
     - not pinned to the first cycle. The control-plane testbench makes the
       next access after the test reset clears, which waits for the proc side
       and completes
   * - ``cdc_handshake`` (lane commands, radial_open, address copies)
     - not pinned to the first cycle. The handshake testbench requires a
       transfer to complete after each side's reset
   * - ADC crossing read side after proc_rst or the ADC reset
     - capture testbench (the ADC streams in every cycle, and the stream
       after the reset must match)
   * - Ethernet receive queue and parser after eth_rx_rst alone
     - not in the Ethernet testbench, which ties ``eth_rx_rst_req`` low. Only
       the top-level case reaches it

Reset guard
~~~~~~~~~~~

``sim/tb/reset_guard.sv`` is instantiated in ``tb_top``, so it runs in every
case. At every edge of a port's clock it fails the case if the port takes a
transfer while the logic behind it is in reset (both read before the edge).

.. list-table::
   :header-rows: 1

   * - Port
     - Transfer
     - In reset while
   * - register bus
     - ``rb_req``
     - ``ctrl_rst``
   * - proc bridge and the per-unit copies
     - any ``cfg_wr``, ``cfg_rd``
     - ``proc_rst``
   * - SRAM command pins
     - ``sram_ce_n`` low
     - ``proc_rst`` at the edge that launched it
   * - ADC crossing write side, per channel
     - the write pointer moves
     - ``adc_x_rst``
   * - ADC crossing read side, per channel
     - ``adc_x_valid``
     - ``adc_x_rst`` or ``proc_rst``
   * - lane command, per channel
     - the handshake's ``dst_valid``
     - ``adc_x_rst``
   * - RGMII receive into the receive queue
     - queue write
     - eth_rx_rst
   * - receive queue into the parser
     - queue read
     - the parser's copy of the receive reset, ``ctrl_rst``
   * - alarm and reply queues
     - queue write
     - ``ctrl_rst`` or ``eth_tx_rst``
   * - moments and time-series queues
     - queue write
     - ``proc_rst`` or ``eth_tx_rst``
   * - transmitter
     - a word taken from any queue
     - ``eth_tx_rst`` or the reset of that queue's write side
   * - address copies into eth_tx_clk and eth_rx_clk
     - the handshake's ``dst_valid``
     - that domain's reset
   * - radial_open notice
     - taken from proc_clk, seen in ctrl_clk
     - ``proc_rst``, ``ctrl_rst``

In a case from random state the first edge of each clock is not held to
the rule, because flops keep their power-up values until that edge (see
Random state). At the end of a
case the guard prints how many edges in reset it watched for each port and
the number of transfers taken in reset.

The R11 assertion runs in every case. For each pulse it takes the cycle of
``fit_valid``, adds ``burst_pkg::QUEUE_WRITE_LATENCY``, and requires the
result to be no later than the cycle in which gate 0 of the same pulse entered
the derotator (its ``gate_valid`` less 7 cycles). The smallest margin is
printed at the end.

Running
-------

``tests/top/run.sh`` builds the testbench while the SRAM and four-state
checks run, then runs the CI list and prints ``N passed, N failed``.
``tests/top/run.sh full`` (``make top-full``) runs the CI and full lists,
``tests/top/run.sh rates`` (``make rates``) the three 1,840-gate cases, and
``tests/top/run.sh full link slip`` the named cases only. Cases run side by
side, ``TOP_JOBS`` at a time (4), and the build uses ``TOP_BUILD_JOBS``
compile jobs (4). The CI list builds the testbench with ``TB_TOP_CI_CASES``
defined, which leaves every case but ``ci``, ``basic`` and ``script`` out of
the main process, so its build takes about a quarter of the full one's time. A case
that cannot build or run counts as failed, and a case with ``+rates`` fails
without its report. Each case writes its
stimulus, record, expected frames and log under ``build/top/run/``. The
last column of ``tests/top/cases.txt`` holds the plusargs of a case. The
field-update testbenches (``flash_update`` and ``field_update``) are
each built only when a listed case needs it.

Most of the simulator's time goes into its time slots: every distinct
event time costs several passes over the whole design's triggers. With the
board skews and jitter of the pin-level clocks a 96 MHz ADC period had
about 66 slots before the PLL and PHY models stopped taking slots of their
own, and with equal ADC timing it has 15 now. Every CI case, the twelve
staggered cases, ``edges``, ``osc_stop`` and the three 1,840-gate cases use
equal ADC timing, which keeps the lanes, DELAYF and IDDRX1F cells and the
lane alignment at the pins but gives them one board delay, and the case
list says so. The board skews and jitter therefore reach release 1.0's
full-list cases, and ``stagger_23``, ``stagger_34`` and ``stagger_faults``
ran once with them (runs/top_level.md).

The rates list builds the testbench for its three cases alone, with
``TB_TOP_CI_CASES``, ``TB_TOP_RATES`` and ``DELAYF_ZERO_TAP_DIRECT``
defined. ``TB_TOP_RATES`` gives every clock a fixed period of whole
picoseconds (10,416 ps for the radar reference, 20,832 ps for ``osc_48m``
and 40,000 ps for ``osc_25m``, placed so that the transmit clock's edges
fall on those of ``rgmii_rxc``), runs the SRAM model without its traces and
lets the data clocks and ADC lanes follow the reference with no scheduled
zero delay. The build stops at once without ``+equal_adc_timing``.
``DELAYF_ZERO_TAP_DIRECT`` lets a DELAYF at tap 0 pass its input straight
through, which is safe only where no data edge can meet a DCO edge, as with
equal ADC timing. A period then has about 9 slots and the rate cases run
2.6 times faster. runs/testbench_speed.md has the measurements.

Random state
~~~~~~~~~~~~

Every other build starts each flop and memory at zero (``--x-initial
fast``), which is also what the device's configuration gives. A case whose
plusargs hold ``+verilator+rand+reset+2`` runs instead on a second build of
the testbench with ``--x-initial unique``, built only when such a case is
listed. Every variable without a reset or an initial value then starts at a
value that ``+verilator+seed+N`` fixes, so a store that the documents give a
value after configuration but the RTL never sets shows up there. Verilator
5.046 gives every element of an unpacked array the same random value (one
word for each map bank, one tap for the seven lanes of a channel). Each
value depends only on the seed and the variable's own hierarchical name, so
adding other signals leaves it unchanged.

A flop also keeps its power-up value until the first edge of its clock, even
under a reset that is high from time 0, because such a reset makes no event
in Verilator. The testbench lets through what that makes at power-up and
nothing after it:

* the assertions are off until the first release of ``proc_rst`` (the
  runner adds ``+verilator+noassert``), because the moment estimator's
  one-hot step is random until then;
* one bad frame is allowed before the first release of ``eth_tx_rst``.
  Seed 5 gives ``tx_er`` of ``eth_tx`` a 1 at power-up, which the TX_CTL
  register takes at the first ``eth_tx_clk`` edge, so TX_CTL is high for the
  half cycle from 49 to 53 ns;
* a fall of ``proc_rst`` at time 0 is not an epoch;
* the reset guard skips the first edge of every clock in these cases
  only.

The runs that chose the seeds, their failures on the RTL without the two
stores' initial values and the power-up effects above are recorded in
runs/top_random_state.md.

Line coverage
~~~~~~~~~~~~~

``make coverage`` (``tests/release/coverage.sh``) measures the line coverage
of ``rtl/`` in the top-level testbench. It copies the tree and runs
``tests/top/run.sh full`` on the copy with ``TOP_COVERAGE`` set, which builds
both testbenches with ``--coverage-line`` and gives every case of the CI and
full lists its own coverage file, the field-update case on its own testbench
included. With ``LINE_COVERAGE`` defined a failed case ends with ``$finish``
instead of ``$fatal``, because ``$fatal`` exits before the file is written.
The runner still counts such a case as failed. The SRAM and four-state checks
do not run in this mode.

``tests/release/line_coverage.py`` reads every coverage file line by line,
merges them with ``verilator_coverage --write``, keeps the points in ``rtl/``
and lets ``verilator_coverage --annotate`` mark each line. A line counts as
covered when at least one of its points was hit in at least one instance, so
an ``if`` line whose ``else`` never ran still counts. A unit is a folder of
``rtl/`` (``capture``, ``ddc``, ``burst`` and so on). The report in
``build/release/coverage/report.txt`` gives the commit, the cases run and left
out with the reason, the figures per unit, per file and for each case alone,
and the uncovered lines of every unit grouped by reason.

The reasons are kept in ``tests/release/coverage_reasons.txt``. An entry names
a line range, the text of its first line, a kind (``unreachable`` in the top
level, a ``test`` mode, an ``error`` path that no case reaches, or
``untested`` when a case could reach it but none does, ``uncounted`` for a
branch that ends in a function's ``return``) and a short reason. Verilator
5.046 never counts the point of such a branch (the ``return`` leaves before
the count), so these lines stay uncovered however often they run.
An entry whose first line no longer reads as given stops the report, so that
it is looked at again after an RTL change, and an entry on a line that a
case now covers fails the report, because its reason was wrong or is out of
date. The first release run of release 1.1 found one of each (a moment
estimator entry two lines off after the last RTL change, and a framer
branch called unreachable that ``load_drain`` reaches).

The check fails on a case without a coverage file, on any line it cannot
parse in a coverage file, in the case list or in the reasons file, and when
the total or any unit is below 90 %. The rates list is left out because its
three 1,840-gate cases would take many hours each in the coverage build. ``coverage.sh report`` makes
the report again from the kept coverage files.

Results
-------

The latest results are those of the release runs in runs/release/, in
which every case of the CI and full lists passed (30 of 30 in the coverage
run of the release run of 69ee127). The rest of this section is the record
of the first integration and of the first staggered runs.

The last run of the CI list (``tests/top/run.sh``, commit 76d6d7e) ended
with ``9 passed, 0 failed``: the CI build of the testbench took 92 s with
four jobs, and ``ci`` passed in 238 s with 2 of 2 moments frames and 318
of 319 time-series frames equal to the chain model, the missing one being
the frame of pulse 190 cut on the wire by the restart (optional in the
model). It showed 320 pulses in two epochs, 13 read, write, read sequences
at the SRAM pins, the alarm 1.0 us after the gap and a smallest fit margin
of 253 cycles. The same case on commit c259524 with the moment estimator's
CORDIC selection planted off (row F005 of the fault table) fails. The
1,840-gate cases are recorded in runs/top_rates.md.

The staggered cases, run from the CI build of the testbench on the working
tree on top of 48e0686 (``stagger_faults`` on that of e8ad108), passed with
every frame equal to the model, and three planted faults (no class check in the clutter filter,
swapped interval entries in the timer, no unfolding censor in the moment
estimator) each failed a case. runs/top_level.md has the figures, the three
runs that failed or missed their aim first, and what was left unchecked.
``edges`` and ``osc_stop`` were run with coverage on, on the working tree on
top of 537e3c8. Both passed, ``edges`` in 552 s with 3 of 3 moments frames
and 384 of 384 time-series frames equal to the model, and ``osc_stop`` in
842 s with 6 of 6 moments frames and 4 of 5 invalid-radial messages (radial
6 ended as an overrun alarm) and 41 moments lost in the framer. A copy of the chain model without
the hold replay fails ``osc_stop`` on the missing frames and unexpected
messages of radials 2 to 5, and a stop of 2 ms fails it on ``MOM_STATUS``
and the lost-moments count. The record "Line coverage of rtl/ from the
top-level list", section "Stimuli for the lines without a reason", lists
the lines that the two cases cover.

``stagger_rates`` ran to its end on 5ffd3eb, before the closing runs'
timing changes and the PLL_PROC change, and on the release 1.1 RTL in the
release run of 1ea4298, with every frame equal to the model both times
(runs/top_rates.md).

The runs below were made on the RTL of the first integration of
``rsp_top``, while other units were still changing, on a machine shared with
other jobs, so the wall times are long. ``basic`` simulates 30 ms, which took
12 to 20 minutes of wall time under that load. ``slip``, ``stop`` and
``seams`` ran on the testbench as it stood before its last three changes
(letting the open dwell finish at the end of a fault case, waiting for the
first encoder reading before the first dwell, and optional time-series frames
at the very end of a run).

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - ``zbt_*``
     - the four legal runs pass, and 190 degrees (read hold), 320 degrees
       (command hold) and the missing turnaround cycle (contention) fail as
       they must
   * - ``icarus_smoke``
     - pass, and the copy with ``sram_zz`` undriven fails
   * - ``basic``
     - pass: 3 of 3 moments frames and 384 of 384 time-series frames equal
       to the chain model, 24,576 SRAM reads and writes without a pin error,
       crossing latency 10 samples on every channel, smallest fit margin 252
       cycles
   * - ``basic`` on a copy of the RTL whose derotator truncates instead of
       rounding
     - fail: 0 of 3 moments frames and 0 of 384 time-series frames match
   * - ``slip``
     - pass: each gap gave an alarm with ``CLOCK_FAULT`` and ``SLIP_V``
       about 1 us after the gap, radial 0 reported invalid, the latency
       after each restart unchanged, 319 of 319 time-series frames and the
       final radial equal to the model
   * - ``stop``
     - pass: ``CLOCK_FAULT`` with ``LOCK_LOST`` (the PLL loses lock before
       the 2 us presence window runs out), then ``SLIP_B`` for ``adc_b_clk``
       alone, acquisition resumed both times
   * - ``link``
     - pass: every link case as listed, the three copies of the map write
       answered with domain down during the fault, and the dwell after the
       restart equal to the model
   * - ``pause``
     - pass: the alarm with ``CLOCK_FAULT`` reached the RGMII pins about
       1 us after the clocks stopped, 2 us after PAUSE 0xFFFF
   * - ``cut``
     - fail, on one SRAM pin check only: at the clock fault the SRAM saw an
       address or control pin change 0.236 ns before a sram_clk edge. The
       SRAM control registers are reset asynchronously by ``proc_rst`` while
       sram_clk still runs, so the change can land anywhere in the period.
       Otherwise every radial was whole or reported invalid. The moments frame
       cut by the ``eth_tx`` reset belonged to radial 1, which stayed in
       flight and was reported invalid at the fault. One time-series frame was
       lost to the reset and one frame reached the host with a bad FCS.
   * - ``span``
     - pass: the dwell over rows 99 and 100 filtered gate 20 and bypassed
       gate 21
   * - ``window``
     - pass, smallest fit margin 4 cycles
   * - ``seams``
     - pass
   * - ``resets``
     - fail on the landed RTL, whose ``TEST_RESET`` holds a domain in reset
       until the bit is cleared: every reset is still asserted 100 us after
       its write, and the eth_tx bit cuts the link. The guard saw no transfer
       in reset there, nor in ``basic`` and ``slip`` (runs/top_level.md)
   * - ``seams_full``
     - not run to the end (it needs about 1.2 s of simulated time)

``flash_update`` ran with ``TOP_BUILD_JOBS=4 tests/top/run.sh full
flash_update`` at commit 42b8561, whose RTL is the landed RTL, and passed:
7,639 checks over sixteen configurations (six of them the update image), one
fallback through the jump record, eleven PROGRAMN pulses, 1,055 programs and
73 erases at the flash, and the unconfirmed update left 6.028 ms after it
loaded (600 seconds of 10 us and 28 us of start-up). In both reboots through
the update image, the update handed back 28.6 us after it loaded, with two
frames after its count. The case simulates 30 ms in 318 s of one core. The
plants were last run at commit 4cf6de7, on the twelve configurations of
that time, and have not been repeated on the longer case. Run from that
build with each plant, the case failed as it must:

.. list-table::
   :header-rows: 1

   * - Plant
     - First failure
   * - ``crc``
     - configuration 8 loaded the update image, expected the factory image
   * - ``confirm``
     - configuration 4 (update, count 4) did not happen, the factory image
       stayed and reported the failed update
   * - ``jump``
     - no bitstream loads after PROGRAMN, the device stays unconfigured
   * - ``leak``
     - refused program at 000100 reached the flash: 2 frames, 1 program
   * - ``timeout``
     - unconfirmed update left 3.029 ms after it loaded

The reboots through the update image were then shown to fail with five
throw-away copies of ``flash_ctrl.sv``, each built into the case once and
then deleted. The first four ran with the testbench of commit 283ff67, whose
2 ms wait for the factory image failed before the start-up bound could, and
the last with that of commit 42b8561:

.. list-table::
   :header-rows: 1

   * - Copy
     - Failures in the reboots through the update image
   * - the factory image never marks the attempt failed
     - STATUS 0x006E where 0x106E is expected at every factory start after
       the failed updates, record 0xFC, configuration 14 missing (the
       update runs its timer), one PROGRAMN pulse where two are expected
   * - the update image ignores the attempt-failed flag
     - configuration 14 missing, one PROGRAMN pulse, STATUS 0x110E (the
       update's own, timer running), one program where two are expected
   * - the update image rewrites the record before it hands back
     - 38 frames after the update's count where two are expected, 112
       programs and 14 erases, the count off by three
   * - the update image waits for a reply before its pulse
     - configuration 14 missing, one PROGRAMN pulse, no session afterwards
   * - the update image never hands back (every record goes on to the
       confirm rules)
     - in both reboots the update ran 6,028.4 us where the start-up bound
       is 4.51 ms, and nothing else failed

``field_update`` ran beside ``flash_update`` with ``TOP_BUILD_JOBS=1
TOP_JOBS=2 tests/top/run.sh full flash_update field_update`` on the working
tree on top of 5ffd3eb, and both passed. ``field_update`` made 7,553 checks
over fourteen configurations (six of them release 1.1), with one fallback
through the jump record, ten PROGRAMN pulses, 1,059 programs and 73 erases
at the flash. Release 1.1 left its unconfirmed attempt 6.028 ms after it
loaded, and in the reboot with the attempt failed it handed back to release
1.0 28.6 us after it loaded, both as in ``flash_update``. The case simulates
30 ms in 217 s of one core. With single-job builds the run took 1,674 s in
all: 595 s for ``tb_top``, which the runner always builds, 446 s for the
flash testbench and 401 s for the field testbench. ``flash_update`` passed
in the same run with 7,639 checks, as before the testbench took the field
case. The SRAM pin checks of that run passed, and its four-state check did
not finish. The field case alone, built and run with the runner's commands
for it on the working tree on top of 537e3c8, passed again with the same
7,553 checks (build 224 s with two jobs, run 242 s).

Run from the same build with each plant and a limit of 40 ms, the case
failed as it must:

.. list-table::
   :header-rows: 1

   * - Plant
     - First failure
   * - ``crc``
     - configuration 2 loaded the update image, expected the factory image
   * - ``confirm``
     - configuration 10 (update, count 10) did not happen
   * - ``jump``
     - no bitstream loads after PROGRAMN, the device stays unconfigured
   * - ``leak``
     - refused program at 000100 reached the flash: 2 frames, 1 program
   * - ``timeout``
     - unconfirmed update left 3.029 ms after it loaded

Two throw-away copies of release 1.1's ``flash_ctrl.sv`` were each built
into the case once and not kept. They break the agreement between the two
releases, which ``flash_update`` can only see through its own reading of the
flash, because there both roles share the fault.

.. list-table::
   :header-rows: 1

   * - Copy of release 1.1
     - Failures in ``field_update``
   * - record magic ``RSPC``
     - release 1.1 finds no record written by release 1.0 and hands back at
       once, so configuration 5 is release 1.0 where release 1.1 is expected
       (session and ``BOOT_COUNT`` at 5, expected 4), 37 failures in all.
       In ``flash_update`` the same copy runs every configuration as
       expected and fails only on the record bytes that the testbench
       reads (10 failures)
   * - ``CONFIRM`` leaves the attempt pending (record 0xF8)
     - STATUS 0x001E and record 0xF8 after the confirm, then release 1.0
       stays at the next power-up with the failed update reported, and
       configuration 10 (update, count 10) does not happen

A case that cannot be built was also seen to fail. In a shallow clone of
the checkout, a copy of the runner that skips the ``tb_top`` build printed
``FAIL release 1.0 RTL for tb_top_field`` (7c66995 is not a commit of the
history) and ``FAIL field_update (no testbench)``. In a copy of the tree
without ``.git`` the script stops at ``git rev-parse``. Before the script
took release 1.0's own PLL model, the case failed to build on the release
1.1 tree with ``sim/prim differs from the release in EHXPLLL.sv``.

Gate-level run
--------------

The release smoke test (``make gate-sim``, ``tests/release/gate_sim.sh``)
runs ``tb_top`` on the synthesized netlist with the ``gate`` scenario. Yosys
writes the flat netlist of ``build/synth/rsp_top.json`` as Verilog, and
Verilator runs it with the ECP5 cell models of the Yosys installation and the
project's primitive models in ``sim/prim``, the block RAM model among them.
The ADC, SRAM, PHY and host models, the record and the comparison with the
chain model are the same code as in the RTL runs, so the gate-level run
follows the RTL and the model when they change. Every flip-flop and memory
cell of the netlist has its power-up value in the cell models, and the
testbench models start from zero as in the RTL runs. The idle smoke test and the block RAM model check described in
``runs/release/gate_sim.md`` run beside it.

``tb_top`` reads some nets inside ``rsp_top`` for its record and its checks.
The flat netlist keeps most of them under their RTL names, and the script adds
the rest with ``tests/release/gate_probes.svh``, which it includes at the end
of the netlist's module:

.. list-table::
   :header-rows: 1

   * - Probe
     - In the netlist
     - In the gate-level run
   * - ``proc_clk``, ``proc_rst``, ``ctrl_rst``, ``eth_tx_clk``,
       ``adc_x_sample``, ``pulse_start``, ``pulse_info``, ``fit_valid``,
       ``fit``, ``gate_tag``, ``gate_valid``, ``test_eth_tx_rst``,
       ``sram_dq_t``, ``vec_last_gate``, ``vec_index``,
       ``ethernet.queue_ready``, ``flash.mclk_out.MCLK``
     - kept
     - read as in the RTL run; the script retypes ``pulse_info``, ``fit``,
       ``gate_fit`` and ``gate_tag`` to their structures
   * - ``adc_h_valid``, ``adc_v_valid``, ``adc_b_valid``
     - lost in synthesis
     - rebuilt from the crossing's ``running`` and ``read_rst`` nets, as the
       RTL writes the flop
   * - ``gate_fit.pulse``
     - no logic, because the corner turn never reads it
     - the R11 fit margin assertion is left out of the netlist build
       (``GATE_NETLIST``) and checked on the RTL only
   * - ``vec_valid``, ``vec_ready``
     - lost
     - constant stand-ins, which only ``cut`` reads
   * - ``ethernet.eth_rx_clk``, ``ethernet.eth_rx_rst``
     - kept
     - read through the probe instance, for the power-up ARP from the first
       eth_rx_clk cycle
   * - the reset guard's port nets, the reset requests, the moments queue
       and transmitter state
     - mostly lost
     - not built (``GATE_NETLIST``): the guard is a stand-in that reports
       zero, the reset probe watches constants, and the eth_tx-reset probe
       of ``cut`` is left out

A copy of the netlist with bit 5 of the H downconverter's input register
stuck at 0 must fail. The crossing output that ``tb_top`` checks against the
ADC keeps its true value, so the fault can only show in the frames, and the
script requires the failure to come from the comparison with the chain model
and not from the capture check.

The gate-level run does not check the following:

* the R11 fit margin; the derotator's own ``LATE_COUNT`` must still read zero,
* that no port takes a transfer in reset, because the reset guard is not
  built on the netlist,
* any case other than ``gate`` (link, fault, reset and seam cases run on the
  RTL only),
* timing, because every cell model has zero delay and no delays are annotated,
* unknown values, because Verilator has two states (the four-state check is
  ``icarus_smoke``),
* the primitive models themselves against vendor models.

On the release 1.1 netlist (RTL of 87ad107) ``make gate-sim`` in the release
run of 69ee127 printed 7 passed, 0 failed: the ``gate`` scenario passed with
1 of 1 moments and 128 of 128 time-series frames equal to the chain model,
and the planted copy failed on the comparison. The case is 3.6 ms of
simulated time, which took 3,755 s on the netlist beside the other release
steps. On release 1.0's netlist (commit 17d7226) it took 2,330 s against
340 s on the RTL (``runs/release/gate_sim.md``).

Four-state run
--------------

Verilator has two states, so the X and Z check runs in Icarus
(``make smoke``, ``tests/top/icarus_smoke.sh``). Yosys elaborates the RTL to
plain Verilog with ``proc`` only, so every flop keeps the reset it was
written with, and Icarus simulates that netlist with the primitive models of
``sim/prim``. The ODDRX1F model clears its registers at power-up as GSR does,
so ``sram_clk`` is low and not X until PLL_PROC starts. The testbench
(``sim/tb/tb_top_smoke.sv``) drives the three ADCs from ``adc_model`` with
equal timing and the receive side of the RGMII port from
``rgmii_phy_model``. Pull-ups hold ``adc_sdio`` and ``phy_mdio`` as on the
board, a weak pull-down stands in for the SRAM on ``sram_dq``, and
``flash_miso`` is held high, so the flash reads as erased.

The run follows the supervisor through power-up. The data clocks run for
1 ms, the ADC and PLL_PROC resets are released, the lane check passes on the
checkerboard and ``proc_rst`` falls. Because ``tb_top_host`` needs unpacked
structures, which Icarus lacks, the testbench frames its own link requests on
the PHY model. It opens a session and writes both ``PRT_DATA`` entries
(12 ticks), ``GATES`` (8) and ``ENABLE`` (1), and the pulse timer starts its
first dwell. The run ends 1 us after the blanking of the third trigger.

From 2 us after power-up to the end we check every output and inout port of
``rsp_top`` on each change of any of them, together with the output enables
of the ``sram_dq`` pads and the flash clock, which leaves through USRMCLK.
That is 29 signals of 129 bits. The run fails when one of them is X or Z,
when ``proc_rst`` or an ADC reset has not fallen 2 ms after power-up or rises
again, when a register write gets no reply within 50 us, when fewer than
three triggers come within 200 us of the enable, and when a simulation hits
its 15-minute time-out. The script also fails when an output port of the
elaborated ``rsp_top`` is missing from the testbench's table, or when a
checkpoint line is missing from the log.

Three planted copies of the elaborated RTL must each fail on their own
output:

.. list-table::
   :header-rows: 1

   * - Copy
     - Edit
     - Must fail on
   * - ``sram_zz``
     - ``sram_zz`` driven with Z
     - ``sram_zz``
   * - ``trigger``
     - the reset of the pulse timer's ``trig_remaining`` removed
     - ``trig_out``, after ``proc_rst`` falls
   * - ``sram_queue``
     - the reset of the corner turn's ``queue_depth`` removed
     - ``sram_ce_n``, after ``proc_rst`` falls

The pins behind the last two have resets of their own, so the missing flop
reset shows only after the release of ``proc_rst``.

``make smoke`` on main at faf5604, whose RTL is that of ad0a109, passed in
156 s of wall time, with the three long simulations side by side:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ADC resets released
     - 1,000.631 us after power-up
   * - ``proc_rst`` released
     - 1,037.510 us
   * - first trigger
     - 1,049.176 us
   * - end of the check, 1 us after the third trigger's blanking
     - 1,096.878 us, 59.4 us after the release of ``proc_rst``
   * - changes of the watched signals
     - 316,277
   * - signals X or Z
     - 0 of 29
   * - ``sram_zz`` copy
     - ``sram_zz bit 0 is z`` at 2.000 us
   * - ``trigger`` copy
     - ``trig_out bit 0 is x`` at 1,037.531 us
   * - ``sram_queue`` copy
     - ``sram_we_n``, ``sram_ce_n`` and ``sram_a`` X at 1,037.521 us,
       ``sram_dq`` and its output enables 21 ns later

The run does not check the following:

* the PHY management interface in use, because ``phy_rst_n`` is held for
  10 ms and the MDIO setup follows 5 ms later, so ``phy_mdc`` and
  ``phy_mdio`` are seen idle only,
* moments and time-series frames and SRAM reads, because the first dwell
  takes 2.56 ms, so ``rgmii_tx_ctl`` and ``rgmii_txd`` carry link replies only,
* the lane search, because the ADC models pass the first check,
* a restart after a clock fault and the test resets of each domain,
* unknown values inside the design that have not reached a port by the end.
