Ethernet registers
==================

The Ethernet block sits at base 0x0100 in ctrl_clk. Every register is 32 bits
wide, offsets are bytes from the base, and an unlisted offset reads as zero
and ignores writes. Unused high bits read as zero. ``ctrl_rst`` returns every
register to its reset value. The counters are 16 bits and wrap. The receive
and transmit counters are copied into ctrl_clk continuously, so a read may
lag the wire by about a microsecond, and they clear on a reset of their own
domain.

Address registers take effect for the next frame. A frame that is in
progress when OUR_MAC or OUR_IP changes may leave with the old source
fields.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - OUR_MAC_HIGH
     - RW
     - 0x0252
     - Bits 15:0 are bits 47:32 of the board's MAC address.
   * - 0x04
     - OUR_MAC_LOW
     - RW
     - 0x53500001
     - Bits 31:0 of the board's MAC address.
   * - 0x08
     - OUR_IP
     - RW
     - 0xC0A8010A
     - The board's IPv4 address (192.168.1.10).
   * - 0x0C
     - HOST_MAC_HIGH
     - RW
     - 0xFFFF
     - Bits 15:0 are bits 47:32 of the MAC address that data and alarm frames go to.
   * - 0x10
     - HOST_MAC_LOW
     - RW
     - 0xFFFFFFFF
     - Bits 31:0 of that address. The reset value sends data as broadcast.
   * - 0x14
     - HOST_IP
     - RW
     - 0xC0A80101
     - IPv4 address of the host for data and alarm frames.
   * - 0x18
     - HOST_PORT
     - RW
     - 5002
     - Bits 15:0 are the host's UDP port for data and alarm frames.
   * - 0x1C to 0x28
     - PHY_SETUP0 to PHY_SETUP3
     - RW
     - see below
     - Vendor writes made during the PHY setup, in order. Bit 31 enables the
       write, bits 20:16 are the register and bits 15:0 the value. Bits
       30:21 read back as written.
   * - 0x2C
     - PHY_CONTROL
     - RW
     - 1
     - Bits 4:0 are the PHY address used by the setup. Writing bit 31 as 1
       resets the PHY and runs the setup again (reads as 0).
   * - 0x30
     - MDIO
     - RW
     - 0x8000_0000
     - Reads as busy (bit 31) while the PHY reset and the setup run, about
       15 ms after the control-plane reset, and 0 once they are done. A
       write starts one management access unless one is running: bit 31 set
       for a write, bits 25:21 the PHY address, bits 20:16 the register, bits
       15:0 the write data. A read returns bit 31 busy, bit 30 setup done, bit
       16 the PHY interrupt (phy_int_n low, through a two-flop synchronizer
       in ctrl_clk, so up to three ctrl_clk cycles old) and in bits 15:0 the
       data of the last read access.
   * - 0x40
     - RX_GOOD
     - R
     - 0
     - Frames passed to the register link.
   * - 0x44
     - RX_BAD_FCS
     - R
     - 0
     - Frames with a bad FCS, a receive error or under 64 bytes.
   * - 0x48
     - RX_PAUSE
     - R
     - 0
     - PAUSE frames received and ignored.
   * - 0x4C
     - RX_DROPPED
     - R
     - 0
     - Frames for us that were too long or found the receive queue full.
   * - 0x50
     - TX_FRAMES
     - R
     - 0
     - Frames sent whole.
   * - 0x54
     - TX_FAILED
     - R
     - 0
     - Frames cut by a queue that ran dry, and descriptors refused.
   * - 0x58
     - LINK_REQUESTS
     - R
     - 0
     - Register link requests accepted by the parser.
   * - 0x5C
     - LINK_NEGATIVES
     - R
     - 0
     - Negative replies sent.
   * - 0x60
     - LINK_DUPLICATES
     - R
     - 0
     - Repeats dropped while their original was running.
   * - 0x64
     - LINK_TIMEOUTS
     - R
     - 0
     - Accesses that ended with domain-down status because their block did
       not answer within the bus time-out of 48,000 ctrl_clk cycles (1 ms).
       The engine counts a domain-down answer that comes more than 48,000
       cycles after its request, which only the register bus's time-out
       gives, and an access with no answer at all within its own backstop
       of 65,535 cycles. A domain-down answer given at once, by a block
       that timed out before or by a proc block while the proc domain is
       down, is not counted.
   * - 0x68
     - ALARM_FRAMES
     - R
     - 0
     - Alarm frames queued.

The reset values of PHY_SETUP0 to PHY_SETUP3 turn on the PHY's internal RGMII
delays on a PHY with paged vendor registers: page 0x0D08 selected through
register 31, register 17 set to 0x0109 (transmit delay), register 21 set to
0x0019 (receive delay) and page 0 selected again. These values are assumed
and must be checked against the PHY on the board. A PHY that takes its delays
from strap pins needs bit 31 cleared in all four.
