Flash controller and field update
=================================

The configuration flash holds two images. The ECP5 always loads the factory
image at offset 0 at power-up, and that image carries a multiboot address
(BOOTADDR) that points at the update slot, which the device uses only at the
next PROGRAMN. The flash controller in ctrl_clk (``rtl/ctrl/flash_ctrl.sv``
with the SPI engine ``rtl/flash/flash_spi.sv``) gives the host read, erase
and program access to the flash, counts the boots of the board, keeps a
small boot record, and decides at start whether to enter the update, stay
in the factory image, or fall back to it. The flash clock leaves through ``USRMCLK`` on the MCLK pin, and the
reboot line ``reboot_n`` drives PROGRAMN on the board.

Flash layout
------------

We assume a 16 MiB SPI NOR part with 4 KiB and 64 KiB erase sectors and
3-byte addresses (the part is not chosen yet). Each bitstream slot begins
with 256 bytes of 0xFF, as the vendor tools write them, and the bitstream
follows. An uncompressed LFE5U-85F bitstream is 1,927,725 bytes, so a 4 MiB
slot has room for it twice over.

====================  ====================  ==========================================
Range                 Contents              Host access
====================  ====================  ==========================================
0x000000 - 0x3FFFFF   factory image         refused
0x400000 - 0x40FFFF   boot record sector    refused (the controller's own)
0x410000 - 0x7FFFFF   free                  open
0x800000 - 0xBFFFFF   update slot           open
0xC00000 - 0xFEFFFF   free                  open
0xFF0000 - 0xFFFFFF   jump-table sector     refused
====================  ====================  ==========================================

The factory image is packed with BOOTADDR 0x800000 and the update image with
BOOTADDR 0, so a PROGRAMN pulse from the factory image loads the update and
one from the update loads the factory image. The last 256 bytes of the flash
(0xFFFF00) hold the dual-boot jump record with golden address 0, so a
bitstream that fails its CRC makes the configuration logic fall back to the
factory image. The factory image and the jump record are written at
manufacture and never again, which is why the controller refuses any erase
or program that touches them. A refused command never reaches the flash.

Flash images
~~~~~~~~~~~~

Release 1.1 reaches the units as an update image only. Their factory image
is release 1.0 (commit 7c66995), which the controller never rewrites, so the
field flash image pairs release 1.0's factory bitstream with release 1.1's
update bitstream. ``make bitstream SEED=n`` builds both and assembles the
flash image:

=========  ======================================  ==============================================  =============================  ============
Image      Built from                              Packed with                                     Written to                     In the flash
=========  ======================================  ==============================================  =============================  ============
factory    commit 7c66995, its own flow, seed 2    ``ecppack --compress --bootaddr 0x800000``      ``build/factory/factory.bit``  0x000100
update     this tree, seed n (``make route``)      ``ecppack --compress --bootaddr 0``             ``build/flash/update.bit``     0x800100
=========  ======================================  ==============================================  =============================  ============

Both images are compressed, so each is about 1.1 MB against the 1,927,725
bytes of an uncompressed bitstream.

The factory image is rebuilt by ``flow/factory_image.sh``. It extracts the
commit with ``git archive`` into ``build/factory/tree`` and runs that tree's
own ``make bitstream SEED=2``, so synthesis, floorplan, place and route and
packing are those of release 1.0 on its committed seed. The script stops
with an error if the commit is not in the checkout's history, as in a
shallow clone. Because the old tree never changes, the stage is redone only
when the script, the commit or the seed changes (the stamp of
``flow/stage.sh``). The release 1.0 record gives the size of its factory
bitstream but no hash, and the check fails unless the rebuilt one has the
same 1,133,062 bytes (``FACTORY_BYTES``, counted without the trailing 0xFF
bytes, as the check prints it).

The update configuration is this tree's routed configuration with the INIT
word of ``image_lut`` cleared (``scripts/image_config.py``, see the ports
below). With ``ROUTED=folder`` on the command line the update is packed from
the ``routed.json`` and ``rsp_top.config`` of another routed design, and
``make route`` is skipped. The hold and clock-gate checks of ``make pnr``
are not a condition of packing.

``--bootaddr`` takes a 64 KiB-aligned address (ecppack refuses any other),
writes its bits 23 to 16 into the 8-bit ``BOOTADDR`` word of the
``EFB1_PICB1`` tile, and sets bit 20 of control register 0, the multiboot
flag, so the two images carry control register 0 = 0x40100000 against
0x40000000 without the option. We read this from the Project Trellis source
of ``ecppack`` and its bitstream writer and confirmed it on packed
bitstreams. Unpacking gives ``BOOTADDR 10000000`` for the factory image and
no BOOTADDR word for the update, whose address is 0, so the check tells an
update packed with ``--bootaddr 0`` from one packed without it only by the
multiboot flag.

The target then runs ``flash_image.py build`` into ``build/flash/flash.bin``
and two checks on the result:

* ``flash_image.py check`` of this tree, with the controller RTL of both
  releases, both packed bitstreams and both routed designs
* release 1.0's own ``flash_image.py check`` with its RTL and both
  bitstreams, which fails if a region has moved from where release 1.0
  puts it

It fails if any step finds an error. The check unpacks each slot with
``ecpunpack``, which refuses a bitstream whose CRC does not match, and reads
BOOTADDR and the INIT word of ``image_lut`` from the unpacked text. That
word must be all ones in the factory slot and all zeros in the update slot.
Note that Trellis stores LUT bits inverted, so ``ecpunpack`` leaves out an
INIT word of all ones, and the check reads a missing word as all ones.
Nothing packed is committed.

The fallback that this layout relies on, loading the golden image when a
pattern fails its check, is described in the introduction of "LatticeECP3,
LatticeECP2/M, ECP5 and ECP5-5G Dual Boot and Multiple Boot Feature"
(Technical Note TN1216). The multiboot section of the ECP5 sysCONFIG Usage
Guide was not available to us, so how the device uses BOOTADDR and the
multiboot flag at PROGRAMN is taken from Project Trellis and not from the
vendor's description.

The boot record sector is the controller's own. Its first three 4 KiB
sectors hold the boot record (0x400000), the epoch tally (0x401000 to
0x4011FF) and the count tally (0x402000 to 0x4021FF), and the rest stays
erased.

Boot record
-----------

The record is five bytes at 0x400000: the magic ``RSPB`` and one flag byte.
The flags are active low, so an erased record (all 0xFF) means no update, and
setting a flag needs only a program of one byte, never an erase.

=====  ================  =======================================================
Bit    Flag (when 0)     Meaning
=====  ================  =======================================================
0      update valid      the host has written the update slot and read it back
1      attempt pending   the factory image has entered the update once
2      update confirmed  a host has reached the running update and said so
3      attempt failed    the factory image found the attempt pending and
                         unconfirmed at start
=====  ================  =======================================================

When the controller rewrites the record it erases the 4 KiB sector, programs
the flag byte and programs the magic last. A rewrite cut short by a power
loss therefore reads back as no record, which keeps the factory image.

Boot count
----------

The register link puts the low byte of the boot count into every session
number, so the count must change at every configuration of the device, at
power-up and at every PROGRAMN. We keep it in the flash without an erase per
boot. The count tally is 512 bytes at 0x402000 in which every boot programs
one more bit from 1 to 0, starting at bit 7 of the first byte. A second
tally of the same size at 0x401000 counts epochs, that is, the times the
count tally has been filled and erased. Each tally sits in its own 4 KiB
erase sector, so the record rewrite (which erases 0x400000) never touches
them, and the controller never erases the epoch sector.

The value of a tally is the position of its first erased bit (0 to 4,096),
and the boot count is

    count = epoch x 4,096 + tally

For example, an epoch byte of 0x1F (three bits programmed) and a count tally
of 125 bytes of 0x00 followed by 0x0F give 3 x 4,096 + 1,004 = 13,292. In
normal operation the first erased bit is also the number of programmed bits.

After ``ctrl_rst`` the controller reads each tally word by word (four bytes
per read frame) up to the first word that is not 0x00000000, and finds the
first erased bit in it. It then programs that bit in the count tally and
waits for the flash to finish. Only then does ``boot_count_valid`` go high,
with ``boot_count`` showing the low 16 bits of the new count. Before that,
``boot_count`` reads 0. The first boot of a fresh flash therefore reads 1.

When the count tally is full (4,096 bits), the boot rolls into the next
epoch in this order: program the next epoch bit, erase the count sector
(20h at 0x402000), program the first count bit. The new count is
(epoch + 1) x 4,096 + 1. Programming the epoch bit first keeps the count
increasing if the power fails at any point of the roll. A roll cut after
the epoch bit leaves a full count tally under the higher epoch, which the
next boot rolls again, and an erase cut short leaves some bits programmed,
which only raises the count. Programmed bits left above the first erased
bit are skipped over once the count reaches them, so they too can only
make the count jump forward. When both tallies are full the count stays
at 4,097 x 4,096 = 16,781,312, and ``boot_count_valid`` still goes high.

A count write that the flash still reports busy after 2^19 status reads
(``COUNT_POLL_LOG2``, about 0.84 s at 77 ctrl_clk cycles per read, above the
assumed 400 ms erase maximum) is given up. ``boot_count`` then stays 0 with ``boot_count_valid`` low, STATUS
bit 9 is set, and the start goes on with the record, so a dead flash cannot
keep the factory image from its start-up rules. The other waits have limits
of their own (Flash waits below).

Endurance and capacity
~~~~~~~~~~~~~~~~~~~~~~

The count sector is erased once every 4,096 boots. At an erase limit of
100,000 cycles per sector (assumed, the part is not chosen) it lasts
100,000 x 4,096 = 409.6 million boots. The epoch tally runs out first,
after 4,096 rolls or 16.8 million boots (about 32 years at one boot a
minute), when the count sector has been erased only 4,096 times. The 16-bit
``BOOT_COUNT`` of the system block wraps every 65,536 boots, and the session
byte every 256.

Start-up time
~~~~~~~~~~~~~

At the 12 MHz flash clock, one read frame of a tally word is 64 SCLK periods
(opcode, address and four bytes), which with chip select, the deselect time
and the handshake is about 270 ctrl_clk cycles (5.6 us). A boot reads
floor(epoch / 32) + 1 words of the epoch tally and floor(tally / 32) + 1 words
of the count tally, at most 128 of each, so at most 256 words or 1.44 ms. The program of the count
bit takes a write enable frame, the program frame (3.6 us) and status polls
(1.6 us each) until the flash is done, which is the part's page program time
(3 ms maximum, assumed). Start-up to ``boot_count_valid`` is therefore at
most about 4.5 ms. A roll, once every 4,096 boots, adds one more program and
a 4 KiB erase (400 ms maximum, assumed). With the flash model's busy times
(2 us program, 20 us 4 KiB erase) the testbench measures 19.0 us for an empty
tally and 767 us for a full one (``make ci`` in the release run of 1ea4298).

The record read and the start-up rules below follow the count, so a factory
image that enters the update has counted its own boot first, and a power-up
that enters the update adds two to the count.

The register link reads the count once, at the first session open after
``ctrl_rst``, and an open that arrived before ``boot_count_valid`` would take
0. Start-up normally ends long before the PHY has a link, but nothing in
this block enforces that order. A program cut short by a power loss can
leave a bit that reads differently from one start to the next, and the count
could then repeat one value. The flash model does not cover that case.

Start-up rules
--------------

Once the boot count is valid the controller reads the record and acts on it
before it takes any command.

=======  ========================================  ================================================
Image    Record                                    Action
=======  ========================================  ================================================
factory  none, or update not valid                 stay
factory  valid, no attempt pending                 mark the attempt pending, pulse reboot_n
factory  valid, attempt pending, confirmed         stay, report the failed update (STATUS bit 6)
factory  valid, attempt pending, not confirmed     mark the attempt failed if it is not marked
                                                   yet, stay, report the failed update
update   none, update not valid, or attempt        pulse reboot_n at once
         failed
update   valid and confirmed                       clear the attempt if it is pending
update   valid, not confirmed                      start the confirm timer
=======  ========================================  ================================================

The update image tries its rows in this order, so a record with the attempt
failed reboots even if it is also confirmed (the controller never writes
such a record). Each mark is a program of the flag byte alone, and it
finishes before the controller takes a command or pulses ``reboot_n``.

Update procedure
----------------

The host updates the board like this:

1. erase the update slot, 64 KiB at a time (COMMAND 2 at 0x800000 to
   0xBF0000), polling STATUS bit 0 after each erase
2. write the new bitstream through DATA, one byte per write, each write
   with its absolute address
3. read the slot back (COMMAND 1) and compare
4. mark the update valid (COMMAND 4)
5. request a reboot through the system block

The factory image then marks the attempt pending and the update loads. The
update is unconfirmed until a host writes the confirm key to CONFIRM, which
rewrites the record as valid and confirmed with the attempt cleared. From
then on every power-up enters the update, and the update clears the attempt
at once. An update marked valid again (for example after a newer bitstream
is written) starts unconfirmed.

If the new bitstream is corrupt, the configuration logic falls back through
the jump record, and the factory image finds the attempt still pending and
unconfirmed. If the update loads but cannot be reached, for example with a
dead Ethernet path, nobody confirms it. It then reboots after
CONFIRM_TIMEOUT seconds (600 by default) without touching the record, and
the factory image finds the attempt pending and unconfirmed in the same
way. In both cases the factory image marks the attempt failed and stays, at
this and every later power-up, until a host marks an update valid again.
COMMAND 4 rewrites the whole record as valid alone, which clears the
attempt-failed flag with the others, so the next reboot enters the new
update as a first attempt.

Reboots from the factory image
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the factory image carries BOOTADDR 0x800000, every PROGRAMN from it
loads the update slot, whatever the record says. A host reboot of the
factory image after a failed update, or with no valid update, would
therefore run the update image, which would start its confirm timer and
only hand back after CONFIRM_TIMEOUT. The start-up rules prevent this on
the update side. An update image that finds no record, an update that is
not valid, or the attempt-failed flag, pulses ``reboot_n`` as soon as it has
read the record. It starts no timer, takes no command and leaves the record
alone, and its PROGRAMN loads the factory image again. We keep REBOOT
working in every state rather than refusing it in the factory image,
because it is the host's only way to reconfigure the device remotely.

The table gives what a host sees for each record when it writes REBOOT in
the factory image. The REBOOT reply is sent before any pulse, so it is
``RB_OK`` in every state. The factory image's STATUS is shown as read at
the first session after it is back.

=====================  ===============================  =====  ===============  ============
Record at the reboot   Configurations that follow       Count  Factory STATUS   Record after
=====================  ===============================  =====  ===============  ============
none                   update (reboots at once),        +2     0x0020           none
                       factory
valid, attempt failed  update (reboots at once),        +2     0x106E           0xF4
(0xF4)                 factory
valid, attempt         update, which clears the         +1     (update runs)    0xFA
pending, confirmed     attempt and runs confirmed
(0xF8)
valid, no attempt      update, first attempt with the   +1     (update runs)    0xFC
(0xFE)                 confirm timer
=====================  ===============================  =====  ===============  ============

The count column is how far ``BOOT_COUNT`` (and the session number) has
moved when the factory image, or the update, is running again. A reboot
that passes through the update image costs two configurations from the
flash and the update's start-up in between, that is its boot count (at
most about 4.5 ms, 400 ms when a tally rolls), two record read frames and
the 1 us pulse. The configuration time depends on the bitstream and the
master clock rate and is not set by this block. If the slot holds no
bitstream that loads (erased, or the corrupt update of a failed attempt),
the configuration falls back through the jump record instead, and the
factory image is back after one configuration with the count one higher.

The controller itself never writes a record that is present but not
valid. A record that is pending and unconfirmed without the
attempt-failed flag is never seen by a host reboot, because the factory
image marks it during its start-up. A confirmed update is unaffected. The
factory image stays with a confirmed record only when the attempt is still
pending (power lost between the mark and the clear, or a confirmed
bitstream that no longer loads), and a host reboot then enters the update,
which clears the attempt as at power-up.

Data port
---------

Each DATA write names its own flash address, so a write that the register
link repeats after a lost reply programs the same byte with the same value
again, which changes nothing in a NOR flash. The write completes with status
done once the flash reports the program done, or 24,000 cycles (0.5 ms,
``DATA_ANSWER``) after the write, whichever comes first, so the register bus
never reaches its 1 ms time-out on a slow program, against an assumed page
program maximum of 3 ms. The controller counts those cycles with the same
counter as the wait bound below, which starts one cycle after the write,
when the program leaves IDLE. After an early answer the program goes on, STATUS bit 0
stays set until it ends, and a COMMAND, DATA or CONFIRM write meanwhile is
refused as busy, as during any other operation. A host that needs the byte
in the flash polls STATUS bit 0 or writes the same word again. A write to a
protected address, or while an erase, a record rewrite, an earlier program
or an armed reboot is in progress, completes at once with ``RB_REFUSED``.

Flash waits
-----------

Every program and erase ends with status reads until the write-in-progress
bit clears. Each of these waits has a bound, counted in ctrl_clk cycles from
the write enable frame that starts the program or erase, so it includes the
two frames (about 210 cycles for a program):

.. list-table::
   :header-rows: 1

   * - Wait
     - Bound
     - At 48 MHz
   * - page program (DATA byte, record flag byte, record bytes)
     - ``PROGRAM_WAIT`` = ``TICKS_PER_SECOND`` / 100
     - 10 ms
   * - sector erase (host 64 KiB erase, record sector erase)
     - ``ERASE_WAIT`` = 5 x ``TICKS_PER_SECOND``
     - 5 s
   * - boot count program or tally erase at start
     - 2^19 status reads (``COUNT_POLL_LOG2``)
     - about 0.84 s

The program bound is over three times the assumed page program maximum of
3 ms, and the erase bound over twelve times the assumed 4 KiB erase maximum
of 400 ms. No 64 KiB erase time is assumed, since the part is not chosen.
A flash that still reports busy in the first status read that ends after
its bound is given up on. The operation is abandoned
where it stands, STATUS bit 13 is set, and the controller is idle again and
takes commands. Bit 13 stays set until the next COMMAND, DATA or CONFIRM
write that is accepted. A DATA write still waiting for its answer completes
then with status done. Nothing in the record state is updated, so a mark or
rewrite that was given up leaves the flags as they were read, and the host
reads the record back before it trusts it. An armed reboot goes ahead once
the controller is idle. In particular, a factory image that marks the
attempt pending before it enters an update pulses ``reboot_n`` when that
mark is given up, so a flash that stays busy cannot keep a requested reboot
from happening. The boot count keeps its own limit from release 1.0.

Reboot sequence
---------------

The reboot register of the system block raises ``reboot_req``. The
controller arms the reboot and refuses further commands, waits for
``reply_sent`` from the MAC, which comes when the reply to that request has
left the wire, and only then pulses ``reboot_n`` low for 48 ctrl_clk cycles
(1 us). In the factory image with a valid update and no attempt pending it
marks the attempt pending between the reply and the pulse. Reboots that no
host asked for (entering the update at power-up, the confirm timeout, and
an update image that finds no valid update or the attempt failed) pulse at
once.

``reply_sent`` is a one-cycle strobe in eth_tx_clk. The controller turns it
into a toggle on eth_tx_clk and passes the toggle through ``cdc_sync``. The
toggle flop has no reset, because clearing it in an eth_tx reset would look
like a reply.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - ctrl_clk and ctrl_rst
   * - ``blk_req`` ... ``blk_status``
     - in, out
     - block port
     - register block at 0x0200, see the register table
   * - ``reboot_req``
     - in
     - 1
     - one-cycle strobe from the system block's reboot register
   * - ``eth_tx_clk``, ``reply_sent``
     - in
     - 1
     - reply strobe from the MAC in eth_tx_clk
   * - ``reboot_n``
     - out
     - 1
     - to the top-level port, wired to PROGRAMN
   * - ``boot_count``
     - out
     - 16
     - low 16 bits of the boot count, 0 until ``boot_count_valid``, to the
       system block's ``BOOT_COUNT``
   * - ``boot_count_valid``
     - out
     - 1
     - level, high once the count tally has been advanced, low in
       ``ctrl_rst``
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - out, out, in
     - 1
     - flash pins of bank 8, the clock goes through ``USRMCLK``

The input ``factory_image`` is high in the factory image and low in the
update image. It comes from one kept LUT in ``rsp_top`` (``image_lut``), whose
contents the top-level parameter ``FACTORY_IMAGE`` sets in simulation. A
release is synthesized, placed and routed in the factory setting, and its
update bitstream is that routed design with the LUT cleared, so the update
keeps the routed placement, routing and timing. Release 1.1 packs only its
update bitstream, and the factory slot holds release 1.0's (Flash images
above). ``TICKS_PER_SECOND`` (48,000,000, also a
parameter of ``rsp_top``) sets the second of the confirm timer and is made
small in the testbench, as is ``COUNT_POLL_LOG2``.

Flash interface
---------------

The SPI engine runs mode 0 at ctrl_clk / 4 (12 MHz) with at least 8 ctrl_clk
cycles (167 ns) of chip select high between frames. The controller uses 03h
read, 02h page program (one byte), 06h write enable, 05h status read, 20h
4 KiB erase for the record and the count tally, and D8h 64 KiB erase for
the host. Every program and erase is preceded by a write enable and
followed by status reads until the busy bit clears. The timing budget of these pins is in the I/O timing
budgets.

Verification
------------

``tests/flash/run.sh`` runs the testbench ``tests/flash/flash_ctrl_tb.sv``
in Verilator. It holds a factory and an update instance on one flash model
(``sim/tb/flash_model.sv``), gives the flash pins to whichever image is
"configured", and takes them through power-ups, reboots and host accesses.
The flash model counts protocol errors (a command while busy, a program or
erase without write enable, a frame cut inside a byte) and every program and
erase that reaches it.

=====================================================================  ================
Case                                                                   Result
=====================================================================  ================
power-up with an empty tally                                           count 1
power-up with epoch 3 and tally 1,003                                  count 13,292
programmed bit above the first erased one                              skipped, count +1
power-up with a full tally and epoch 3                                 count 16,385
roll cut after the epoch bit (epoch 5, tally full)                     count 24,577
both tallies full                                                      count held
host reboot through ``reboot_n``, then a new start                     count +1
program at 402000 and 401000, erase at 402000                          refused
every start-up                                                         0 until valid
erase at 000000, 3F0000, 400000, 40FFFF, FF0000, FFFF00                refused, none reached the flash
program at 000100, 3FFFFF, 400004, 40FFFF, FFFF00                      refused, none reached the flash
erase at 410000 and program at FEFFFF, at the edges of the open range  done
program while an erase runs                                            refused as busy
five DATA writes with one repeated, read back                          11223344
factory, no record                                                     stays
factory, valid, host reboot                                            waits for reply_sent, marks the attempt, pulses
update, valid and pending                                              timer runs, wrong key refused, confirm clears the attempt
factory, valid and confirmed, power-up                                 marks the attempt, pulses without a request
update, valid, pending and confirmed                                   clears the attempt at once
update, new update marked valid, never confirmed                       reboots at the timeout, attempt left pending
factory, valid, pending and unconfirmed (0xFC)                         marks the attempt failed (0xF4) with one program before the first command, stays, STATUS 0x106E
factory, attempt failed, next start                                    nothing written, stays, STATUS 0x106E
factory, attempt failed, host reboot                                   refused as busy while armed, one pulse of 48 cycles after the reply, nothing written
update, attempt failed (0xF4)                                          reboots at once, nothing written
factory, back from that update                                         stays, STATUS 0x106E
update, attempt failed and confirmed (0xF0)                            reboots at once, nothing written
update, magic with the update not valid (0xFF, 0xF9)                   reboots at once, nothing written
update, rewrite cut before the magic (flags 0xFE, no magic)            reboots at once, nothing written
factory, attempt failed, COMMAND 4                                     record 0xFE, the next reboot marks a first attempt, the update runs its timer
factory, valid, pending and confirmed (0xF8)                           stays without a mark, STATUS 0x007E, host reboot writes nothing
update, valid, pending and confirmed                                   clears the attempt (0xFA), keeps running
factory, no record, host reboot                                        one pulse after the reply, record left erased
update, no record                                                      reboots at once, nothing written
factory, back from that update                                         stays, STATUS 0x0020
flash protocol errors over the whole run                               0
flash held busy at start-up (after the protocol error count)           count given up, record read
=====================================================================  ================

At every start-up the testbench also requires ``boot_count`` to read 0 while
``boot_count_valid`` is low, and the tally in the flash model to have moved
on by exactly one when it rises. A full tally must cost one 4 KiB erase at
0x402000 and nothing else, both tallies full must program nothing, and the
refused host commands must reach the flash not at all.

An update image that reboots at once is held to the figures of the start-up
rules and the reboot sequence. From the moment its count is valid the
testbench writes CONFIRM with the key, COMMAND 1 and reads STATUS in a loop,
and every answer before the pulse must be a refusal with STATUS bits 11:10 at
2 (busy) and bit 8 clear. The flash must see exactly two frames between the
count and the pulse, both 03h reads, and the pulse must last 48 cycles. No
request or reply is given, CONFIRM_ELAPSED must still read 0 after 1.5
timer seconds, and the flash must have taken the count bit and nothing else.
"Nothing written" in the table means no program beyond the count bit and no
erase. In the run at commit 88e9300 the pulse came 9.25 us (444 cycles)
after the count was valid for each of the six records, and 74 polls were
refused before it.

The testbench's second is 48,000 cycles (1 ms). It was 1,000 cycles up to
release 1.0, but the program bound of release 1.1 is a hundredth of a second,
and 10 cycles would give up every program of the flash model (2 us) at its
first status read. The testbench ends with "264 passed, 0 failed" at commit
88e9300, and with the second of 48,000 cycles both on the RTL of 7c66995 and
on the working tree on top of 43b9740. The same script then
builds ten copies of the controller with one fault planted in each (no
protection, the jump-table sector boundary off by one, no attempt mark
before entering the update, a reboot that does not wait for the reply, the
timeout ignored, a factory image that re-enters a pending update, a boot
count shown before it is valid, a roll that erases without the epoch bit,
a count write polled for ever, and a protected range that leaves the count
tally open) and requires each
to fail its check.

Thirteen more copies plant faults in the reboot through a failed or absent
update, each with the check that must catch it. On release 1.0 the whole
script took 885 s on a loaded machine and passed 36 of 36:

=============================  ==================================================  ==============================================
Copy                           Fault                                               Caught by
=============================  ==================================================  ==============================================
``update_tries_failed``        the update image ignores the attempt-failed flag    the update image reboots at once (0xF4)
``magic_ignored``              the update image ignores the magic                  the same, for a rewrite cut before the magic
``no_failed_mark``             the factory image never marks the attempt failed    the mark is in the flash before a command
``failed_mark_repeated``       the factory image marks it at every start           nothing written at the next start
``confirmed_marked_failed``    a pending confirmed record is marked failed too     the factory image marks nothing (0xF8)
``handback_waits_for_reply``   the update image waits for a reply before pulsing   the update image reboots at once (0xFF)
``handback_late``              the update image hands back through a one-second    commands refused as busy until the pulse
                               timer
``handback_starts_timer``      the update image also starts the confirm timer      no confirm timer
``handback_rewrites``          the update image rewrites the record first          two frames between the count and the pulse
``armed_accepts_commands``     an armed reboot takes commands                      commands refused as busy while armed
``reboot_remarks``             a host reboot marks a pending record again          the host reboot writes nothing
``valid_keeps_failed``         COMMAND 4 keeps the attempt-failed flag             COMMAND 4 clears the mark
``short_pulse``                a reboot pulse of 47 cycles                         the pulse lasts 48 cycles
=============================  ==================================================  ==============================================

The script also runs ``tests/flash/flash_wait_tb.sv``, two more controllers
on flash models of their own for the DATA answer and the flash waits. The
slow pair is an update image with the real second (48,000,000 cycles) on a
flash whose page program takes 1.5 ms. The bounded pair is a factory image
with a second of 480,000 cycles, so that its program bound is 4,800 cycles
and its erase bound 2,400,000 cycles (50 ms). A flash that stays busy is one
whose busy bit the testbench holds from the end of a program or erase frame.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - slow, record 0xFC: DATA write of a byte whose program takes 1.5 ms
     - ``RB_OK`` 23,996 to 24,016 cycles after the request, then STATUS bit 0
       set and bits 11:10 at 0 while the flash still programs
   * - slow: COMMAND 1, the same DATA word and CONFIRM with the key while the
       program runs
     - each ``RB_REFUSED`` within 8 cycles with bits 11:10 at 2, the confirm
       timer still running
   * - slow: STATUS polled until bit 0 clears, then the same DATA word again
     - bit 0 clear within 1,000 cycles of the end of the program, bit 13
       clear; the repeat answered ``RB_OK``, the byte unchanged, two programs
       and no protocol error in the flash model
   * - bounded, record 0xFC: the failed mark held busy, a reboot requested
       and replied
     - no pulse before 0.9 of the program bound, one pulse of 48 cycles
       within 2,000 cycles after it, then STATUS bit 0 clear and bit 13 set
   * - bounded: a 64 KiB erase held busy, and a record rewrite (COMMAND 4)
       held at its flag byte
     - busy at 0.9 of the erase or program bound, idle with bit 13 set within
       2,000 cycles after it
   * - bounded: after each of these three, COMMAND 7 and then COMMAND 3
     - bit 13 kept over the refused command, cleared by the accepted one
   * - slow: DATA write held busy after its program frame
     - ``RB_OK`` after 24,000 cycles, busy at 0.9 of the 10 ms bound, idle with
       bit 13 set within 2,000 cycles after it

On the working tree on top of 43b9740 it ends with "31 passed, 0 failed",
and ``bash tests/flash/run.sh`` passed 37 of 37 in 879 s. On the RTL of
release 1.0 (7c66995) it ends with "15 passed, 17 failed" and the script
with 36 of 37, its 23 planted faults all caught. There the DATA write
completes only after its program, 72,267 cycles after the request, and the
controller is idle and takes commands at once. The mark, the erase and the
rewrite on a held flash never end, so no reboot pulse comes and bit 13 is
never set, and a DATA write on a held flash is not answered within 3,000,000
cycles. Each check of the new testbench was also seen to fail on a
throw-away copy of the controller with one fault planted (an answer after
12,000 cycles, a program bound of half and an erase bound of 0.8 or 1.2
times the stated one, bit 13 never set, kept by a command or cleared by a
refusal, a controller idle while the flash still programs, a mark without a
bound). Those copies are not part of the script.

In ``handback_late`` the update image takes the CONFIRM key before its pulse
and confirms the failed update, which is the hazard that the refusal check
guards against.

``scripts/flash_image.py build`` assembles a 16 MiB image from the two
bitstreams, and ``check`` unpacks an image and checks the layout itself
(whole 64 KiB sectors, no two regions overlapping), the slots, the device ID
and control register 0 of both bitstreams, their CRCs and BOOTADDR (both
through ``ecpunpack``), the boot record sector with the two tallies (each
must be a run of programmed bits), the erased gaps, the jump record and,
given the RTL of one release or more, that each controller's record and
tally addresses match the layout and its protected ranges cover the factory
image, the record sector and the jump-table sector. Given the packed
bitstreams, it also requires each slot to hold its bitstream byte for byte,
and given the routed designs, the ``image_lut`` word of each slot. The test builds real bitstreams from a
small design (``tests/flash/image_top.sv``), whose uncompressed bitstream
has the same 1,927,725 bytes as any other on the device, and requires the
check to pass on the assembled image and to fail on nine planted images: a
factory bitstream that boots itself, an update that boots itself, an update
packed without ``--bootaddr``, a jump record with the wrong address, data in
the record sector, data in the jump-table sector, a count tally with a gap,
data in the count sector beyond the tally, and an RTL whose protected range
leaves the record sector open. A copy of the layout with the update slot
moved onto the factory image must fail the layout check. The test does not
cover the CRC, the ``image_lut`` word, a second RTL or the rebuild of the
factory image. Those checks were seen to fail on planted inputs in the runs
of the record "Field flash image of release 1.1", and not in CI.

The top-level case ``flash_update`` (``sim/tb/tb_top_flash.sv``, described in
the verification document) takes the whole design through the update
procedure over the register link, with the factory and the update image on
one flash model and the device's configuration engine played by the
testbench. Both images come from ``rsp_top``'s own parameters
(``FACTORY_IMAGE`` and ``TICKS_PER_SECOND``), and the confirm timer runs
with a second of 10 us. It shows the refused commands never reaching the flash, the record
at every step of the procedure, a confirmed update entered at every later
power-up, a corrupt update never entered, an unconfirmed update left
after its timeout for good, and host reboots of the factory image after the
failed update and with no record, each passing through the update image and
back without the confirm timer.

The board-level fallback has not been run. No board exists, so it has not
been shown that the device falls back through the jump record on a corrupt
update, that PROGRAMN from ``reboot_n`` reloads at BOOTADDR, or that
``USRMCLK`` drives the flash clock after configuration. The jump record
follows the layout that Project Trellis writes, and BOOTADDR is read back
with its unpacker, but neither has been checked against the device. The
top-level case emulates these rules and does not confirm them. The same holds
for the case ``field_update``, which runs release 1.0's RTL in the factory
role under the same emulated engine. It loads RTL models rather than the
packed bitstreams of either release, so it shows neither that release 1.0's
factory bitstream in the units boots the packed release 1.1 image nor that
the device falls back from a corrupt one.
