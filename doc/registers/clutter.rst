Clutter filter registers (0x1400)
=================================

The block sits in proc_clk behind the proc bridge. Offsets are bytes from
0x1400. Every writable register keeps its value through ``proc_rst``, so a restart
after a clock fault needs no host access. Writes that arrive while
``proc_rst`` is asserted are ignored. Unlisted offsets read as zero and
ignore writes.

Several limits follow the class of the loaded tables, which ``TABLE_LOAD``
reads back. The highest order is 28 for the uniform class and 36 for the
2:3 and 3:4 classes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - CONTROL
     - R/W
     - [0] map enable. [1] force order. [13:8] forced order, values above
       the loaded class's highest order stored as that order. [21:16] low
       orders L of the order estimate, stored clamped to 1 up to the highest
       order plus one. After configuration the register reads 0x001D0001.
   * - 0x04
     - STATUS
     - R
     - [5:0] order of the last gate (31 when bypassed), [8] bypass of the
       last gate, [31:16] gates finished since ``proc_rst``, wrapping. A
       dropped gate is not counted, and only a gate cut during its fit
       changes [8:0]. Bits 8:0 of STATUS and CSR have no defined value
       until the first gate, and ``proc_rst`` leaves them as they are.
   * - 0x08
     - CSR
     - R
     - Order estimate of the last gate that was filtered or bypassed, in
       1/64 of a factor of two, sign-extended.
   * - 0x0C
     - INFO
     - R
     - [5:0] highest order of the loaded class (28 or 36).
   * - 0x10
     - THRESHOLD
     - R/W
     - Write: [15:0] threshold (signed), [21:16] order index, [31] select
       only. The entry is written unless bit 31 is set, and the index is kept
       for reads either way. Read: [15:0] entry at the kept index, [21:16]
       that index. The order scan reads entries 1 to the highest order.
   * - 0x20
     - MAP_DATA
     - R/W
     - Bits 31:0 of the next map word.
   * - 0x24
     - MAP_WRITE
     - R/W
     - Write: [3:0] bits 35:32 of the word, [30:16] word address. Writes the
       whole 36-bit word, with bits 31:0 from MAP_DATA, to that address.
       Addresses from 18,720 up are ignored. Read: the last value written.
   * - 0x30
     - BASIS_WRITE
     - R/W
     - Write: [17:0] basis value (signed, 17 fraction bits), [30:18] entry
       (order x 128 + pulse, orders 0 to 36). Entries from 4,736 up are
       ignored. Read: the last value written.
   * - 0x34
     - NOISE_WRITE
     - R/W
     - Write: [17:0] noise factor (signed, 16 fraction bits), [27:20] entry
       (order x 4 + lag, orders 0 to 36, lags 0 to 2). Lag 3 and orders
       above 36 are ignored. In a staggered class lags 1 and 2 hold f_T1
       and f_T2. Read: the last value written.
   * - 0x38
     - TABLE_LOAD
     - R/W
     - Write: 1 in bit 0 opens a load. 0 in bit 0 with the class code in
       [9:8] (0 uniform, 1 for 2:3, 2 for 3:4) closes an open load (Table
       loads, below). A close with no load open, or while a check runs, is
       ignored. Read: [0] loading, [1] close refused, [4:2] reason of the
       refusal, [5] check running, [6] check armed, [7] the last close taken
       was unchecked, [9:8] class tag. Set only at configuration, where it
       reads 0 (uniform, not loading).
   * - 0x3C
     - DROPPED
     - R
     - [15:0] radials ended with reason 5 (tables loading), [31:16] radials
       ended with reason 6 (class mismatch), each stopping at 0xFFFF.
       Cleared by ``proc_rst``.
   * - 0x40
     - TABLE_CRC
     - R/W
     - Write: CRC-32 of the image that the open load is to hold. Written
       while a load is open, it arms the check of that load's close. Read:
       the last value written. Set only at configuration, where it reads 0.
   * - 0x44
     - SWEEP_CRC
     - R
     - CRC-32 that the last check computed from the tables, whether the
       close was taken or not. A check stopped before its end leaves it
       unchanged. Set only at configuration, where it reads 0.

Map word address and bit
------------------------

Radial r (0 to 359) and gate g (0 to 1,839) are bit ``g mod 36`` of word
``52 r + floor(g / 36)``. A set bit marks the bin clean. The map is all zero
after configuration, so every gate is filtered until the host loads it.

For example, gate 1,839 of radial 359 is bit 3 of word 18,719. To mark it
clean and leave the other gates of that word cluttered, the host writes
0x00000008 to MAP_DATA and then 0x491F0000 to MAP_WRITE.

Repeating a MAP_DATA and MAP_WRITE pair writes the same word again and has
no further effect. A MAP_WRITE on its own reuses the bits 31:0 last written
to MAP_DATA.

Table loads
-----------

The threshold, basis and noise tables each take one write per entry, and
every write carries its own entry number, so the order of writes does not
matter. The tables hold the uniform class after configuration.

To change class the host opens a load, writes every basis, noise and
threshold entry of the new class, writes the image's CRC to ``TABLE_CRC``
and closes with the class code. For example, a change to 2:3 is a write of
0x00000001 to ``TABLE_LOAD``, 4,884 table writes, a write of 0xD8FF766C to
``TABLE_CRC`` and a write of 0x00000100 to ``TABLE_LOAD``. These are the
4,887 lines that ``model/basis_gen.py --load 2:3`` prints. While the load
is open the unit drops every gate it receives, and the corner turn starts
no drain. After the close, a dwell whose class differs from the tag is
dropped as well, so the host must load the tables of each class it runs.
A taken close also clamps the forced order and L of ``CONTROL`` to the new
class's limits. A release 1.0 host never opens a load and keeps the uniform
tag.

The image of a class is its 4,884 entries in entry order: basis entries 0
to 4,735, noise entries of orders 0 to 36 with lags 0 to 2 (order by order),
and threshold entries 0 to 36. Each entry counts as the register word that
writes it, with its entry number in it, so the image is exactly the list of
table writes that ``model/basis_gen.py --load`` prints. Its CRC is the
CRC-32 of IEEE 802.3 (the Ethernet FCS polynomial, reflected, preset and
final inversion) over the class code as one byte, followed by each word in
four bytes, least significant byte first. The class code is part of the
image, so a 3:4 image closed with class code 1 does not match. The CRCs of
the three classes are 0x3FB9B61E (uniform), 0xD8FF766C (2:3) and
0x611E0E67 (3:4).

Every close is first held against the threshold rule. The unit records
every ``THRESHOLD`` write with bit 31 clear, and the open clears the record.
The close passes the rule only when entries 1 to 28 (uniform) or 1 to 36
(2:3 and 3:4) are all in the record. A select-only write (bit 31 set) and a
write made before the open do not count, and entry 0 is not needed. A close
that fails the rule, or has class code 3, is refused. Class code 3 gives
reason 5 even when entries are missing as well.

A close that passes the rule is taken at once unless the check is armed.
This is release 1.1's close, and ``TABLE_LOAD`` bit 7 then reads 1 to mark
the tables in use as unchecked. A ``TABLE_CRC`` write while the load is open
arms the check, and every open and every taken close disarms it. An armed close starts the check
instead (bit 5). The unit waits until no gate is inside it, reads back every
basis, noise and threshold entry of the image from its own tables, and
computes the CRC from the close's class code and those entries. The close is
taken only when that CRC equals ``TABLE_CRC``, and bit 7 then reads 0.
Otherwise it is refused and the load stays open. The check takes about
1.63 ms, against the 11.7 ms that the writes of a load take over the link,
and ``SWEEP_CRC`` then holds the CRC that it computed, so the host can find
which part of the image differs.

A refused close sets bit 1 and leaves the load open, and the unit goes on
dropping gates until the host writes the missing or wrong entries and
closes again. The check stays armed for that second close. Bits [4:2] give
the reason:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - [4:2]
     - Reason
   * - 0
     - none (no close refused since the last open or taken close)
   * - 1
     - threshold entries missing from the record
   * - 2
     - the CRC of the tables differs from ``TABLE_CRC``
   * - 3
     - the check was cut by ``proc_rst``
   * - 4
     - a table entry or ``TABLE_CRC`` was written while the check ran
   * - 5
     - class code 3

Bits 1 and [4:2] are cleared by the next open and by a close that is
taken. The host polls ``TABLE_LOAD`` after an armed close until bit 5 reads
0. Bit 0 then reads 0 if the close was taken, and bit 1 and [4:2] say why
if it was not. For example, a 2:3 load in which one basis vector was left
out reads 0x0000004B after its armed close (loading, close refused, reason 2,
armed), and
once the vector is written and the close repeated, 0x00000100. While the
repeated check runs, bits 1 and [4:2] still give the earlier refusal, so
the same load reads 0x0000006B (check running, armed, and the earlier
reason 2) until the check ends.

While a check runs, a table write (``THRESHOLD`` with bit 31 clear,
``BASIS_WRITE`` or ``NOISE_WRITE`` to an entry that exists) or a
``TABLE_CRC`` write is taken as usual and stops the check, which refuses
the close with reason 4. A close written while the check runs is ignored,
and an open stops the check and opens the load afresh. ``CONTROL``, map and
select-only writes do not touch the check.

Writes to the tables are still taken outside a load, as in release 1.0, and
take effect for the next gate that reads the entry. A gate in flight can
then use a mix of old and new entries, so such writes should be made only
while no dwell is processed. Threshold and ``CONTROL`` writes take effect
for the next gate that reaches its order decision.

A second open leaves the load open, clears the record and disarms the
check, so every threshold entry and the CRC must then be written again. A
second close after a taken one finds no load open and changes nothing.
Every field of ``TABLE_LOAD``, the record and ``TABLE_CRC`` survive
``proc_rst``, so a load cut by a clock fault stays open until the host
closes it, and every radial drained meanwhile ends invalid. The threshold
entries written before the fault still count at that close. A ``proc_rst``
while a check runs refuses the close with reason 3 and leaves the check
armed, so the host only has to close again.

A release 1.1 host never writes ``TABLE_CRC``, so its closes are taken as
release 1.1 took them, with bit 7 set after each. A host that tests bits 0,
1 and [9:8] of ``TABLE_LOAD`` reads what release 1.1 gave it.
