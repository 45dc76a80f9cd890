Pulse timer registers (0x1000)
==============================

Writes go to shadow registers and take effect at the next dwell boundary
(see Pulse timer and azimuth encoder, Configuration and the dwell boundary).
Reads of the setting registers return the shadow value. All registers are 32
bits wide and unused bits and addresses read as zero.

The shadow registers, ``PRT_STAGGER`` and the PRT table pointer are cleared
only by ``cfg_rst``, which is ``ctrl_rst`` synchronized into proc_clk. A
``proc_rst`` alone, as in a clock-fault restart, keeps them, so the timer
starts a new dwell with the host's setting at the first tick after the
release. The status bits and the pulse fields describe the running sequence
and are cleared by ``proc_rst``. The port ignores reads and writes while
either reset is asserted, and an access in the first cycle after the release
is served normally.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Cleared by
     - Bits and meaning
   * - 0x00
     - ``CONTROL``
     - R/W
     - 0
     - ``cfg_rst``
     - [0] enable
   * - 0x04
     - ``STATUS``
     - R, W1C
     - 0
     - ``proc_rst``
     - [0] running (read only), [1] refused, [2] commit refused. Bits 1 and
       2 are sticky, each cleared by writing 1 to it.
   * - 0x08
     - ``PRT_ADDR``
     - R/W
     - 0
     - ``cfg_rst``
     - [0] PRT table entry for the next ``PRT_DATA`` access
   * - 0x0C
     - ``PRT_DATA``
     - R/W
     - 1,900
     - ``cfg_rst``
     - [15:0] PRT of the addressed entry in gate ticks. Every read or write
       moves ``PRT_ADDR`` to the other entry, so two writes fill the table.
       A write also sets the class of the shadow setting to uniform, and a
       uniform table with unequal entries is not taken.
   * - 0x10
     - ``BLANK``
     - R/W
     - 4
     - ``cfg_rst``
     - [7:0] blanking in gate ticks after the trigger
   * - 0x14
     - ``GATES``
     - R/W
     - 1,840
     - ``cfg_rst``
     - [10:0] gates per pulse, 1 to 1,840
   * - 0x18
     - ``BURST_START``
     - R/W
     - 8
     - ``cfg_rst``
     - [7:0] first B sample of the burst window after the trigger
   * - 0x1C
     - ``BURST_LENGTH``
     - R/W
     - 32
     - ``cfg_rst``
     - [5:0] B samples in the burst window, 1 to 32
   * - 0x20
     - ``TRIG_WIDTH``
     - R/W
     - 96
     - ``cfg_rst``
     - [15:0] ``trig_out`` width in proc_clk cycles, 0 keeps the pin low
   * - 0x24
     - ``BLANK_WIDTH``
     - R/W
     - 640
     - ``cfg_rst``
     - [15:0] ``blank_out`` width in proc_clk cycles, 0 keeps the pin low
   * - 0x28
     - ``PULSE``
     - R
     - 0
     - ``proc_rst``
     - [15:0] number of the latest pulse
   * - 0x2C
     - ``RADIAL``
     - R
     - 0
     - ``proc_rst``
     - [15:0] radial of the latest pulse
   * - 0x30
     - ``AZIMUTH``
     - R
     - 0
     - ``proc_rst``
     - [15:0] azimuth latched at the latest trigger, 65,536 counts per turn
   * - 0x34
     - ``PRT_STAGGER``
     - R/W
     - 0
     - ``cfg_rst``
     - [15:0] T1 in gate ticks, [17:16] ratio class (0 uniform, 1 2:3, 2
       3:4). Takes effect only through ``PRT_COMMIT``.
   * - 0x38
     - ``PRT_COMMIT``
     - W
     - 0
     - none
     - Writing 1 in bit 0 checks ``PRT_STAGGER`` against the shadow
       ``BLANK`` and ``GATES`` and, when it passes, writes T1 and T2 into
       the two ``PRT_DATA`` entries and the class into the shadow setting at
       one edge, 17 cycles after the write. The commit is refused, and the
       table kept, for class code 3, for T1 = 0, for an odd T1 at 2:3 or a
       T1 that is not a multiple of 3 at 3:4, for T2 above 32,767 ticks
       (T2 is T1 in uniform), and when ``BLANK + GATES`` exceeds T1. A
       refusal sets ``STATUS`` bit 2. Reads as zero.
   * - 0x3C
     - ``SETTING``
     - R
     - 1,900
     - ``proc_rst``
     - [15:0] T1 and [17:16] class of the running dwell

The reset setting is legal, so writing 1 to ``CONTROL`` alone starts
acquisition with 1,840 gates at PRT 1,900 ticks. The reset ``PRT_STAGGER``
is refused if committed, because T1 is 0. For example, 2:3 at T1 = 1,848
ticks is a write of 0x10738 to ``PRT_STAGGER`` and of 1 to ``PRT_COMMIT``,
after which ``PRT_DATA`` reads 1,848 and 2,772.
