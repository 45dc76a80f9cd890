RSP interface
=============

This document gives what is seen at the pins, in the registers and in the
frames of the receiver and signal processor, in enough detail to verify the
image from outside. The pin plan is in the pinout document and the clocks in
the clock plan.

Ports
-----

The pinout document gives the pin, bank, I/O standard and termination of
every top-level port, and the pin check holds it to the constraint file and
the device database. The table below gives the direction of each group, the
clock it is timed to and what it does in reset.

.. list-table::
   :header-rows: 1
   :widths: 26 8 14 52

   * - Ports
     - Dir
     - Clock
     - Behaviour
   * - ``adc_h_dco``, ``adc_v_dco``, ``adc_b_dco``
     - in
     - own, 96 MHz
     - Data clock of each ADC. It clocks that ADC's capture and a presence
       divider that no reset stops.
   * - ``adc_h_data[6:0]``, ``adc_v_data[6:0]``, ``adc_b_data[6:0]``
     - in
     - adc_x_clk, both edges
     - Two bits of the 14-bit sample per lane and DCO period, paired and
       ordered as the ADC registers set them.
   * - ``trig_out``, ``blank_out``
     - out
     - proc_clk
     - High from the trigger cycle for TRIG_WIDTH and BLANK_WIDTH cycles.
       Low at power-up, while proc_rst is asserted and for a width of 0.
       Release 1.1 launches both 4.34 ns later against the ADC samples than
       release 1.0, which moves every echo 0.65 m out against a range
       calibration made with release 1.0.
   * - ``adc_sclk``, ``adc_sdio``, ``adc_cs_n[2:0]``
     - out, inout, out
     - ctrl_clk
     - Three-wire SPI at 6 MHz in 24-bit frames. Between frames SCLK is
       low, every chip select high and SDIO released. ``adc_cs_n[0]``
       selects H, ``[1]`` V and ``[2]`` B.
   * - ``adc_pdn``
     - out
     - ctrl_clk
     - ADC ``CONTROL`` bit 0, low after ctrl_rst.
   * - ``ssi_clk``, ``ssi_data``
     - out, in
     - ctrl_clk
     - Encoder clock, high between frames. The data line passes a two-flop
       synchronizer.
   * - ``reboot_n``
     - out
     - ctrl_clk
     - High, and low for 48 ctrl_clk cycles (1 us) to reconfigure the
       device.
   * - ``sram_clk``
     - out
     - PLL_PROC CLKOS
     - 96 MHz, 255 degrees from proc_clk, through an ODDRX1F. It is not
       gated with proc_clk and runs whenever PLL_PROC runs.
   * - ``sram_a[19:0]``, ``sram_ce_n``, ``sram_we_n``
     - out
     - proc_clk
     - One command per cycle from registers in the I/O cells. They power
       up at no operation (``sram_ce_n`` and ``sram_we_n`` high, address
       0), and proc_rst returns them to it synchronously.
   * - ``sram_dq[35:0]``
     - inout
     - proc_clk
     - Driven two cycles after a write command, captured at the third
       proc_clk edge after a read command, and released otherwise.
   * - ``sram_bw_n[3:0]``, ``sram_adv_ld_n``, ``sram_cke_n``, ``sram_oe_n``,
       ``sram_zz``
     - out
     - none
     - Held low, because every access moves a whole word with no burst,
       clock stop or sleep.
   * - ``rgmii_txc``
     - out
     - eth_tx_clk
     - 125 MHz through an ODDRX1F with its edges aligned to the data, so the
       PHY adds the clock delay. It runs whenever PLL_ETH runs, in
       eth_tx_rst too.
   * - ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - eth_tx_clk, both edges
     - RGMII transmit. TX_CTL stays low while eth_tx_rst is asserted.
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - eth_rx_clk, both edges
     - RGMII receive. RXC is eth_rx_clk itself, and data and control pass
       a DELAYG before their IDDRX1F.
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - ctrl_clk
     - Clause 22 management at 2.4 MHz. Between frames MDC is low and MDIO
       released.
   * - ``phy_rst_n``
     - out
     - ctrl_clk
     - Low for 10 ms after ctrl_rst and after a ``PHY_CONTROL`` restart,
       then high.
   * - ``phy_int_n``
     - in
     - none
     - Active low, read as ``MDIO`` bit 16 through a two-flop synchronizer.
   * - ``osc_25m``, ``osc_48m``
     - in
     - own
     - PLL_ETH reference and ctrl_clk.
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - out, out, in
     - ctrl_clk
     - SPI mode 0 at 12 MHz, with the clock on MCLK through ``USRMCLK``.
       Chip select is high between frames.
   * - ``led[3:0]``
     - out
     - ctrl_clk
     - ``LED`` register, low after ctrl_rst.

Registers
---------

The host reaches every register through the register link (see the frame
formats). Registers are 32 bits wide at byte addresses that are multiples of
four, and bits 1:0 of a request's address are ignored. One access runs at a
time for the whole board.

.. list-table::
   :header-rows: 1

   * - Base
     - Block
     - Clock
   * - 0x0000
     - system
     - ctrl_clk
   * - 0x0100
     - Ethernet
     - ctrl_clk
   * - 0x0200
     - flash controller
     - ctrl_clk
   * - 0x0300
     - ADC
     - ctrl_clk
   * - 0x0400
     - azimuth encoder
     - ctrl_clk
   * - 0x1000
     - pulse timer
     - proc_clk
   * - 0x1100
     - downconverters
     - proc_clk
   * - 0x1200
     - burst fit and derotator
     - proc_clk
   * - 0x1300
     - corner turn
     - proc_clk
   * - 0x1400
     - clutter filter and bypass map
     - proc_clk
   * - 0x1500
     - moment estimator
     - proc_clk
   * - 0x1600
     - framer
     - proc_clk

Each block spans 256 bytes. Every access ends with one status, which the
access reply carries:

.. list-table::
   :header-rows: 1
   :widths: 16 8 76

   * - Status
     - Code
     - Given when
   * - done
     - 0
     - the access was carried out
   * - domain down
     - 1
     - a proc_clk block is reached while proc_clk is gated or the proc
       reset is requested (at once, nothing is done), or the proc domain
       went down during the access (its outcome is unknown), or a block did
       not answer within 48,000 ctrl_clk cycles (1 ms). A block that timed
       out answers every later access with this status at once, until its
       late answer arrives. Each proc_clk block keeps its own flag, and an
       access to another proc block waits for the owed late answer first,
       up to the same 1 ms (register decode in the supervision section of
       the specification).
   * - no register
     - 2
     - the address lies outside the blocks above, or on an unused offset of
       the encoder block
   * - refused
     - 3
     - a write that its block will not carry out, as the block's table
       states. Nothing changes.

Read data is zero with every status but done. In every block but the
encoder an unlisted offset reads as zero and ignores writes, a write to a
read-only register is ignored, and a read of a write-only register returns
zero, all with status done. The encoder answers an unused offset with no
register and a write to a read-only register with refused.

A proc_clk block ignores its port while ``proc_rst`` is asserted (and
``cfg_rst``, where the block has one), and serves an access in the first
cycle after the release. An access to a proc_clk block takes about 12
ctrl_clk cycles.

.. include:: registers/system.rst
.. include:: registers/eth.rst
.. include:: registers/flash.rst
.. include:: registers/adc.rst
.. include:: registers/encoder.rst
.. include:: registers/timer.rst
.. include:: registers/ddc.rst
.. include:: registers/burst.rst
.. include:: registers/corner.rst
.. include:: registers/clutter.rst
.. include:: registers/moments.rst
.. include:: registers/framer.rst

Frames
------

.. include:: frames.rst

Domain resets
-------------

Each clock domain has its own reset (clock plan). Only ``ctrl_rst`` is tied
to configuration, and the others can be raised alone through ``TEST_RESET``
or by the supervisor. This is what each one does at the ports and in the
registers.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Registers
     - Frames and pins
   * - ``ctrl_rst``, power-up only
     - Every register returns to its reset value, the proc configuration
       through ``cfg_rst`` and the clutter filter's settings and tables at
       configuration. ``BOOT_COUNT`` reads 0 until the flash controller has
       advanced the count.
     - Sessions, the alarm list and the receive, reply and alarm queues
       start empty. The PHY is reset and set up again, and the supervisor
       runs the power-up sequence with the proc and ADC domains held.
   * - ``proc_rst`` alone, from a clock fault or ``TEST_RESET`` bit 0
     - Blocks 0x1000 to 0x16FF answer domain down while the reset is
       requested. Their counters and status bits return to zero, except where
       their register table says otherwise, and their configuration is kept. The restart number goes up by one at the
       release.
     - Every frame in the moments and time-series queues is lost, and a
       frame of theirs on the wire is cut. The radials in flight are
       reported as alarm entries (reason 1 for a fault, 4 for a test reset).
       ``trig_out`` and ``blank_out`` go low and the SRAM command pins go to
       no operation. The pulse timer starts a dwell, if enabled and legal, at
       the first tick after the release with the setting it holds.
   * - ``adc_x_rst`` alone, ``TEST_RESET`` bits 1 to 3
     - An alignment command running on that channel is aborted
       (``ALIGN_STATUS`` bit 30, ``ALIGN_RESULT`` 0xFFFF). Tap positions,
       pairings and bit order are kept.
     - That channel gives no samples until its crossing is out of reset,
       and then comes back at its fixed latency. The downconverter takes
       the missing samples as zeros, so the gates of a pulse that the reset
       cuts hold what it makes of them, and the radial is sent as valid.
   * - ``eth_tx_rst``, from a PLL_ETH lock loss or ``TEST_RESET`` bit 4
     - ``TX_FRAMES`` and ``TX_FAILED`` return to 0, and the receive
       counters with the eth_rx reset that follows.
     - The frame on the wire is cut and all four transmit queues are
       flushed, with the receive path. A register reply in the queue is
       lost and the host repeats its request. An alarm frame in the queue
       is lost, and its entries stay listed and go out again at the next
       1 ms repeat. Radials with a
       committed moments frame are reported with reason 4 after the release.
   * - ``eth_rx_rst`` alone, ``TEST_RESET`` bit 5
     - ``RX_GOOD``, ``RX_BAD_FCS``, ``RX_PAUSE`` and ``RX_DROPPED`` return to
       0.
     - The frame being received and the receive queue are lost.

Requests that meet
------------------

Wherever two requests can reach one address or resource at the same time,
the outcome is fixed as follows. The unit sections give the cycle-level
detail.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Resource
     - Outcome
   * - Register link
     - One access runs at a time for the whole board. Requests of different
       sessions are served in arrival order. A repeat of a session's last
       sequence number gets the stored reply and is not executed, and a
       repeat that arrives while its original runs is dropped. Any other
       out-of-window number gets a negative reply and executes nothing.
       The engine takes the next request only once the last reply has left
       the MAC, or after 1 ms. Frames received meanwhile wait in the receive
       queue, and one that finds the queue full is dropped and counted in
       ``RX_DROPPED``.
   * - Access to a domain that goes down
     - An access that finds its domain in reset or its clock stopped
       completes with domain-down status and is not executed. An access
       already in flight when the domain goes down also completes with
       domain-down status, and its outcome is unknown: it may or may not
       have been applied. The host reads back or repeats it. A data port
       that carries its own address (bypass map, clutter tables, flash
       ``DATA``) can be repeated as it stands. ``FIR5_DATA`` and
       ``PRT_DATA`` step their pointer on every access, so the host writes
       ``FIR5_ADDR`` or ``PRT_ADDR`` again before it repeats them.
   * - Bypass map write against a lookup
     - A write takes effect in the second cycle after the register write.
       A lookup in the same cycle as a write to the same word is repeated
       and sees the new word. A radial in progress may use old or new bits
       for the rows it has not yet read. The order between a host write and
       the radial that it is meant for is free unless the host waits for a
       dwell boundary.
   * - Pulse timer configuration written mid-dwell
     - Writes go to shadow registers and take effect together at the next
       dwell boundary. A setting that breaks the legality rules is refused
       there, and triggers stop with a status bit set until a legal set is
       written. A write strobed after grid phase 154 of the tick that ends a
       dwell misses that boundary and waits for the next. Writing 0 to the
       enable lets the running dwell finish. A ``PRT_COMMIT`` lands in the
       shadow table 17 cycles after its write, so it takes effect at the
       first boundary whose snapshot (grid phase 155) comes after that. A
       uniform table whose two entries differ, as between the two
       ``PRT_DATA`` writes of a uniform change, is held back at a boundary:
       that dwell keeps the previous PRT pair and class and takes every
       other setting.
   * - Downconverter configuration
     - A new NCO frequency word takes effect in the next cycle without a
       phase jump. A write to the FIR5 coefficient set in use takes effect
       at once, so the host writes the other set and switches at a grid
       tick.
   * - Clutter thresholds, basis and noise tables
     - Threshold and control writes take effect for the next gate that
       reaches order selection. Written outside a load, as in release 1.0,
       the basis and noise tables should change only between dwells, since
       a gate filtered while they change uses a mix. Inside a load
       (``TABLE_LOAD``) no gate is filtered: every radial with a gate that
       reaches the filter while the load is open ends invalid with reason 5,
       no drain starts until the close, and a dwell whose class differs from
       the closed tables' ends with reason 6. A clock fault or a processing
       reset inside a load leaves it open. A change from uniform to 2:3 is
       a commit of the 2:3 setting, the opening write, the class's 4,884
       table writes, its CRC and the close. A uniform dwell draining when the load
       opens ends with reason 5. Dwells that fill while it is open wait in
       the corner turn, and one that finds both banks taken is dropped with
       reason 2. Uniform dwells still in the corner turn after the close end
       with reason 6, and the first 2:3 dwell is filtered and sent normally.
       A return to uniform without a reload ends every uniform dwell with
       reason 6, and a change of T1 inside one class needs no reload.
       A close armed by a ``TABLE_CRC`` write waits for the gate inside the
       filter to leave and is taken about 1.63 ms later only if the tables
       read back match the CRC. Meanwhile the load stays open, a close is
       ignored, a table or ``TABLE_CRC`` write refuses the close (reason 4)
       and a clock fault refuses it (reason 3), and in each case the load
       stays open and the check stays armed for the next close.
   * - Moment estimator and framer settings
     - The moment estimator copies its settings when a gate's sums reach
       its sequencer, so each gate uses one set, and a write applies to
       every gate whose sequencing starts after it. The framer takes the
       time-series settings at gate 0 of each pulse, so each pulse is
       framed with one setting. A radial whose gates straddle a write uses
       the old set for its earlier gates and the new one for the rest, so
       the host changes these settings between dwells.
   * - Flash controller
     - One operation runs at a time. A ``COMMAND``, ``DATA`` or ``CONFIRM``
       write that arrives while an operation, the start-up count and record
       read or an armed reboot is in progress is refused with the busy code
       and executes nothing. Program and erase of the protected ranges are
       refused at any time. A ``DATA`` write completes with status done
       once its byte is programmed or after 0.5 ms, whichever is first. A
       program that goes on after that keeps STATUS bit 0 set, and a
       ``COMMAND``, ``DATA`` or ``CONFIRM`` write is refused as busy until it
       ends. Every wait for the flash ends after a bound (10 ms for a
       program, 5 s for an erase), at which the operation is abandoned,
       STATUS bit 13 is set and the controller takes commands again. A
       ``REBOOT``
       write with the key is never refused. It arms the reboot, which waits
       for the operation in progress, ended or abandoned, and for its own
       reply to leave the MAC. A ``CONFIRM_TIMEOUT`` written while the confirm timer runs is
       compared with the elapsed seconds at the next whole second, so a
       value at or below them reboots then. A ``CONFIRM`` accepted in the
       cycle in which the timer expires, or in the cycle after, rewrites
       the record as confirmed and the reboot still follows.
   * - SRAM banks
     - The writer and reader never own one bank at the same time. The
       writer takes only a free bank at the first pulse of a dwell; the
       reader takes only a full bank. On the SRAM bus writes go before
       reads, and one idle cycle separates every change of direction. A
       dwell that finds no free bank is dropped whole and sent as an
       invalid radial.
   * - Frame priority on the transmit pins
     - At each frame boundary the highest waiting kind goes first: alarm
       and status, register reply and ARP reply, moments, time series. A
       frame in flight is never cut. The choice is registered one
       eth_tx_clk cycle before the frame starts, so a frame committed to a
       higher queue in that cycle goes out after it.
   * - Alarm acknowledge against a new alarm
     - A write to ``ALARM_ACK`` names an alarm frame by its sequence
       number. When the alarm framer is next between frames, the list loses
       the entries that this frame and earlier frames carried, and entries
       first listed in a later frame stay. A number of no frame sent since
       ``ctrl_rst`` removes nothing. Every write to the system ``STATUS``
       register also acknowledges: the lost count returns to 0, the 1 ms
       repeats stop for the status bits then set, and the list loses the
       entries carried by frames that have left the MAC. Entries of a frame
       still waiting or lost to an eth_tx reset stay listed and go out in
       the next frame.
   * - Host write against a hardware update of one register
     - In the sticky bits of system ``STATUS``, ``ROTATOR_STATUS``, the
       timer ``STATUS``, the encoder ``STATUS`` and ``MOM_STATUS``, a bit set
       by hardware in the cycle of a write of 1 stays set. In the corner
       turn the event is kept as well: an event in the cycle of a write
       that clears ``DROPS``, ``RADIALS_IN``, ``RADIALS_OUT`` or an
       ``ERRORS`` bit counts after the clear, so the counter reads 1 and the
       error bit stays set.
   * - ADC SPI and lane alignment
     - A host command that finds the SPI master or the alignment port busy,
       or the restart's lane check running, is refused. The lane check
       waits for a host command already running before it takes over.
   * - PHY management
     - A ``MDIO`` write while ``MDIO`` reads busy, and a ``PHY_CONTROL``
       restart written then, are ignored with status done. The host polls
       bit 31 first.
   * - ``TEST_RESET`` write
     - A 1 starts one pulse of 64 ctrl_clk cycles of that domain's reset. A
       1 written to a bit whose pulse is running is ignored, and a 0 does
       nothing. The eth_tx and eth_rx pulses start only once the reply to
       the write has left the MAC, so the write is always answered. Requests
       that arrive during an eth pulse are lost and repeated by the host.
       A proc pulse cuts a proc access in flight as a fault does (domain
       down, outcome unknown). The proc and ADC pulses act while the
       supervisor is in its run state. A proc pulse still running when a
       restart releases proc_rst holds the domain in reset until the pulse
       ends, and is then handled as a proc test reset (``STATUS`` bit 8,
       in-flight radials with reason 4). A restart releases the ADC resets
       whatever ADC pulse is running then, so an ADC pulse written during a
       restart reads 1 for its 64 cycles and resets nothing.
   * - Frame FIFO commit and discard in one cycle
     - The discard wins. The words written since the last commit, including
       one written in that cycle, are dropped and the commit is ignored. A
       frame FIFO of ``2**DEPTH_LOG2`` words holds that many words not yet
       fetched by its read side, committed or not, and two more in its
       output stages. ``wr_free`` counts only the first part. The moments
       and time-series queues hold 2,048 + 2 words, the receive, reply and
       alarm queues 512 + 2.
   * - End of a radial
     - Every radial opened by the pulse timer ends in exactly one of: its
       last moments frame leaves the MAC, an invalid-radial message, or an
       alarm entry (reason 1 for a clock fault, 4 for a proc test reset or
       for a moments frame lost to an eth_tx reset, 2 for an invalid-radial
       request that the framer could not queue). A later ``radial_sent`` for
       a radial already reported is ignored. The supervisor specification
       gives the rules and the one superset (a radial with a committed
       moments frame is reported after an eth_tx reset even if that frame
       had already left). However many radials are open, a clock fault or
       proc test reset reports each of them. The one exception would be a
       radial still open while radials 8 or more places after it finish,
       with eight such radials already held apart. The supervisor drops it
       (``STATUS`` bit 7). No unit of this design leaves a radial open that
       way.
   * - Invalid-radial requests in the framer
     - A dropped dwell, a radial cut by the moment estimator and a lost last
       gate can ask for invalid-radial messages in the same cycle. Unless
       the queue is full, each gets its message, in the order of the
       requests (in one cycle: dropped dwell, cut radial, lost gate),
       placed after the moments frames already waiting for the FIFO and
       ahead of later ones.
