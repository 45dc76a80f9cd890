System registers (0x0000)
=========================

The system block holds the identity of the image, the sticky status word that
drives the alarm frames, and the controls used in test. Every register is
32 bits. An unused address reads as zero and ignores writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``IDENTITY``
     - R
     - 0x52535030
     - "RSP0"
   * - 0x04
     - ``VERSION``
     - R
     - 0x00010002
     - the image's release, major in 31:16 and minor in 15:0, from the
       ``RELEASE`` parameter of ``rsp_top``. Release 1.0 reads 0x00010000,
       and release 1.1 as built reads the same value. A host tells release
       1.1 from release 1.0 by the moment estimator's ``UNFOLD_ORDER``
       (0x152C), which release 1.1 resets to 0x080E and release 1.0 does not
       decode, so it reads zero there
   * - 0x08
     - ``BOOT_COUNT``
     - R
     - from flash
     - boot count in 15:0, from the boot record
   * - 0x0C
     - ``STATUS``
     - R, write 1 to clear
     -  0
     - sticky status word (below). A bit set in the cycle of the write stays set. Every write also acknowledges the alarm frames (``status_ack``): the 1 ms repeats stop for the bits set at that moment, and the alarm entries carried by frames that have left the MAC are removed (see Requests that meet).
   * - 0x10
     - ``FAULT_COUNT``
     - R
     - 0
     - clock faults since the control-plane reset, 15:0, stops at 65,535
   * - 0x14
     - ``SUPERVISION``
     - R
     - 0
     - 2:0 supervisor state (0 wait for clocks, 1 wait for lock, 2 lane check, 3 enable, 4 run, 5 flush), 3 ``fault``, 4 H, 5 V and 6 B data clock present, 7 PLL_PROC locked, 15:8 restart number
   * - 0x18
     - ``TEST_RESET``
     - R, write 1 to start
     - 0
     - one reset pulse of a domain per bit: 0 proc, 1 ADC H, 2 ADC V, 3 ADC B, 4 eth_tx, 5 eth_rx (below)
   * - 0x1C
     - ``REBOOT``
     - W
     -
     - writing 0x52454254 ("REBT") requests a reboot from the flash controller, which pulses ``reboot_n`` once the reply has left the MAC. Any other value completes with ``RB_REFUSED``.
   * - 0x20
     - ``LED``
     - RW
     - 0
     - ``led[3:0]``
   * - 0x24
     - ``SCRATCH``
     - RW
     - 0
     - free for link tests
   * - 0x28
     - ``ALARM_ACK``
     - W
     -
     - bits 15:0 are the sequence number of an alarm frame that the host has received (payload bytes 2 and 3). Every alarm entry that this frame or an earlier one carried is removed, and entries first listed in a later frame stay. A number of no frame sent since ``ctrl_rst`` removes nothing. Reads as zero.

Status word
-----------

Bits 15:0 are set by the control plane. Bits 31:16 are kept for the other
units and read as zero in this image, because the top level ties their
events to zero.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``CLOCK_FAULT``
     - a clock fault is declared
   * - 1
     - ``PRESENCE_LOST``
     - a data clock was quiet for 2 us at the declaration
   * - 2
     - ``LOCK_LOST``
     - PLL_PROC was unlocked at the declaration
   * - 3, 4, 5
     - ``SLIP_H``, ``SLIP_V``, ``SLIP_B``
     - that crossing had slipped at the declaration
   * - 6
     - ``ALIGN_FAILED``
     - the lane check after a restart left a lane in error
   * - 7
     - ``LIST_OVERFLOW``
     - a radial was dropped from the supervisor's radials in flight: it was still open when a radial 8 or more places after it finished, and the queue of eight stragglers was full (supervisor specification)
   * - 8
     - ``DOMAIN_RESET``
     - the proc test reset was raised and the radials in flight were dropped

Test resets
-----------

Writing 1 to a bit of ``TEST_RESET`` starts one reset pulse of that domain.
Writing 0 has no effect, and a 1 written to a bit whose pulse is running is
ignored. The pulse lasts exactly 64 ctrl_clk cycles at the control plane, and
the domain's own ``rst_sync`` then adds its release stages. A bit reads 1
while its pulse runs and 0 otherwise, so the host never has to clear it.

Bits 0 to 3 act through the supervisor as a fault does, but only on their
own domain. A proc pulse sends the dwells in flight out invalid with
reason 4 (domain reset). Bits 4 (eth_tx) and 5 (eth_rx) start their pulse
only once the reply to the write has left the MAC, the same way ``REBOOT``
waits for ``reply_sent``, so the write is always answered. Until then the
bit reads 0. If that reply never leaves (for example because PLL_ETH lost
lock and flushed it), the pulse starts when the next reply leaves.

What each reset loses is listed in the domain-reset tables of the supervisor
and Ethernet specifications. A request that arrives while eth_rx or eth_tx is
in reset is lost with the receive queue, so the host repeats it as it would
any lost request.

Restart number
--------------

The restart number in ``SUPERVISION`` bits 15:8 is 0 after ``ctrl_rst``. It
goes up by one, wrapping at 256, at every release of ``proc_rst`` after the
first one that follows ``ctrl_rst``, that is at every restart after a clock
fault and after every proc test reset. Moments frames, time-series frames and
alarm entries carry it, and together with the radial number (and the pulse
number for time series) it names a radial uniquely between two ``ctrl_rst``.
