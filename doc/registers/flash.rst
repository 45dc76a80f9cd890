Flash controller registers
==========================

The flash controller block sits at base 0x0200 in ctrl_clk. Every register
is 32 bits wide, offsets are bytes from the base, and an unlisted offset
reads as zero and ignores writes. Unused high bits read as zero. ``ctrl_rst``
returns every register to its reset value, after which the controller
advances the boot count and reads the boot record before it accepts a
command.

A write that the controller will not carry out completes with
``RB_REFUSED`` and leaves the flash untouched, and STATUS bits 11:10 then
say why.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - STATUS
     - R
     - see text
     - Bit 0 busy (a flash operation, the start-up count and record read,
       or an armed reboot is in progress, including a program that goes on
       after its DATA write has completed). Bit 1 a boot record is present.
       Bit 2 update valid. Bit 3 boot attempt pending. Bit 4 update
       confirmed. Bit 5 this is the factory image. Bit 6 the factory image
       found an attempt still pending at start, so the last update failed.
       Bit 7 reboot armed. Bit 8 confirm timer running. Bit 9 the boot count
       write at start did not finish and the count was given up. Bits 11:10
       result of the last command: 0 done, 1 refused as protected, 2 refused
       as busy, 3 refused as not allowed. Bit 12 the record marks the boot
       attempt failed. Bit 13 the last program or erase was given up
       because the flash stayed busy past its bound (below). It stays set
       until the next COMMAND, DATA or CONFIRM write that is accepted.
   * - 0x04
     - ADDRESS
     - RW
     - 0
     - Bits 23:0 are the flash byte address for COMMAND.
   * - 0x08
     - COMMAND
     - W
     - none
     - Bits 2:0 start a command. 1 reads four bytes at ADDRESS into
       READ_DATA. 2 erases the 64 KiB sector that holds ADDRESS. 3 reads the
       flash status register into READ_DATA bits 7:0. 4 marks the update
       valid (attempt, failure and confirmation cleared). 5 clears the boot
       record. Any other value of bits 2:0 is refused as not allowed, and
       bits 31:3 are ignored. The write completes at once, and the host
       polls STATUS bit 0.
   * - 0x0C
     - READ_DATA
     - R
     - 0
     - Result of the last read. The byte at ADDRESS is in bits 31:24 and
       the byte at ADDRESS + 3 in bits 7:0. After start-up it holds the
       record's first word (at 0x400000) as the start-up read it.
   * - 0x10
     - DATA
     - W
     - none
     - Programs one byte. Bits 31:24 are the data and bits 23:0 the
       absolute flash address. The write completes with status done once
       the byte is programmed, or after 24,000 ctrl_clk cycles (0.5 ms) if
       the program takes longer. The program then goes on with STATUS bit 0
       set, and COMMAND, DATA and CONFIRM writes are refused as busy until
       it ends. The host polls STATUS bit 0 or writes the same word again,
       which is harmless.
   * - 0x14
     - CONFIRM
     - W
     - none
     - Writing 0x434F4E46 in the update image confirms the update and clears
       the boot attempt. Any other value, and any write in the factory
       image, is refused as not allowed. This refusal comes before the busy
       one.
   * - 0x18
     - CONFIRM_TIMEOUT
     - RW
     - 600
     - Bits 15:0 are the seconds an unconfirmed update may run before it
       reboots into the factory image. Zero, or any of bits 31:16 set, is
       refused as not allowed.
   * - 0x1C
     - CONFIRM_ELAPSED
     - R
     - 0
     - Bits 15:0 are the seconds the confirm timer has run.
   * - 0x20
     - BOOT_COUNT
     - R
     - 0
     - Bit 31 is set once the count has been advanced at this start. Bits
       24:0 are the whole count, epoch x 4,096 + tally. The system block's
       BOOT_COUNT shows bits 15:0.

Every wait for the flash to finish has a bound: 10 ms for a program (a
DATA byte, the record's flag byte or a byte of a record rewrite) and 5 s
for a sector erase, both counted from the write enable frame that starts
the program or erase. A flash that still reports busy in the first status
read that ends after its bound is given up on. The operation is abandoned,
STATUS bit 13 is set, the controller is idle again, and an armed reboot then
pulses ``reboot_n``. The boot count write at start keeps its own limit of
2^19 status reads and reports a failure in bit 9.

STATUS bit 5 is fixed by the build. The other bits reset to zero, and bits 1
to 4 and 12 follow the boot record once it has been read.
