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
       changes [8:0].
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
       [9:8] (0 uniform, 1 for 2:3, 2 for 3:4) closes an open load and sets
       the class tag, but only if every THRESHOLD entry from 1 to the
       class's highest order has been written since the open. A close that
       misses an entry, or has class code 3, is refused and the load stays
       open. A close with no load open is ignored. Read: [0] loading, [1]
       close refused, [9:8] class tag. Bit 1 is set by a refused close and
       cleared by the next open or a close that is taken. Set only at
       configuration, where it reads 0 (uniform, not loading).
   * - 0x3C
     - DROPPED
     - R
     - [15:0] radials ended with reason 5 (tables loading), [31:16] radials
       ended with reason 6 (class mismatch), each stopping at 0xFFFF.
       Cleared by ``proc_rst``.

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
threshold entry of the new class, and closes with its class code. For
example, a change to 2:3 is a write of 0x00000001 to TABLE_LOAD, 4,884
table writes and a write of 0x00000100 to TABLE_LOAD, which are the 4,886
lines that ``model/basis_gen.py --load 2:3`` prints. While the load is
open the unit drops every gate it receives,
and the corner turn starts no drain. After the close, a dwell whose class
differs from the tag is dropped as well, so the host must load the tables
of each class it runs. The close also clamps the forced order and L of
CONTROL to the new class's limits. A release 1.0 host never opens a load
and keeps the uniform tag.

The unit checks the thresholds at the close. It records every THRESHOLD
write with bit 31 clear, and the open clears the record. A close is taken
only when entries 1 to 28 (uniform) or 1 to 36 (2:3 and 3:4) are all in
the record. Otherwise TABLE_LOAD bit 1 is set and the load stays open, and
the unit goes on dropping gates until the host writes the missing entries
and closes again. A select-only write (bit 31 set) and a write made before
the open do not count, and entry 0 is not needed. Basis and noise entries
are not checked, and the host must write every one of them.

Writes to the tables are still taken outside a load, as in release 1.0, and
take effect for the next gate that reads the entry. A gate in flight can
then use a mix of old and new entries, so such writes should be made only
while no dwell is processed. Threshold and CONTROL writes take effect for
the next gate that reaches its order decision.

A second open leaves the load open and clears the record, so every
threshold entry must then be written again. A second close after a taken
one finds no load open and changes nothing. The loading mark, the tag, the
record and bit 1 survive ``proc_rst``, so a load cut by a clock fault stays
open until the host closes it, and every radial drained meanwhile ends
invalid. The threshold entries written before the fault still count at
that close.
