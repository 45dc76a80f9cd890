Framer registers
================

The framer block sits at base 0x1600 in proc_clk. Every register is 32 bits
wide, offsets are bytes from the base, and an unlisted offset reads as zero
and ignores writes. Unused high bits read as zero. The counters are 16 bits
and wrap.

The time-series settings are cleared only by ``cfg_rst``, which is
``ctrl_rst`` synchronized into proc_clk, and a ``proc_rst`` alone keeps them.
The counters and MOM_STATUS describe the frames that passed and are cleared
by ``proc_rst``. The port ignores reads and writes while either reset is
asserted, and an access in the first cycle after the release is served
normally.

The time-series settings are taken at gate 0 of each pulse, so a pulse is
always framed with one setting.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Cleared by
     - Contents
   * - 0x00
     - TS_CONTROL
     - RW
     - 0
     - ``cfg_rst``
     - Bit 0 enables time-series frames.
   * - 0x04
     - TS_FIRST_GATE
     - RW
     - 0
     - ``cfg_rst``
     - Bits 10:0 are the first gate sent as time series.
   * - 0x08
     - TS_GATE_COUNT
     - RW
     - 2048
     - ``cfg_rst``
     - Bits 11:0 are the number of gates sent from TS_FIRST_GATE on. Gates
       beyond the pulse's own gate count are not sent.
   * - 0x0C
     - TS_DROPPED
     - R
     - 0
     - ``proc_rst``
     - Time-series frames dropped, either for lack of room in the FIFO or
       cut by a FIFO reset.
   * - 0x10
     - TS_FRAMES
     - R
     - 0
     - ``proc_rst``
     - Time-series frames committed to the FIFO.
   * - 0x14
     - MOM_FRAMES
     - R
     - 0
     - ``proc_rst``
     - Moments and invalid-radial frames committed to the FIFO.
   * - 0x18
     - MOM_LOST
     - R
     - 0
     - ``proc_rst``
     - Moments gates lost because both frame buffers were still waiting for
       the FIFO or because the gate came while the one before was still
       being written, plus invalid-radial requests lost at the full queue
       or to a repeat of their source in the stage. The radial of a lost
       request still reaches the host, as an overrun alarm. A gate lost to
       the buffers and strobed on ``mom_valid`` in cycle c is counted at
       the end of cycle c + 1, or c + 2 when it first closes the open
       frame, and one lost to the busy writer at the end of cycle c.
   * - 0x1C
     - MOM_STATUS
     - R, W1C
     - 0
     - ``proc_rst``
     - Bit 0 is set when an invalid-radial request is lost and stays set
       until a 1 is written to it. A loss in the cycle of that write keeps it
       set.
