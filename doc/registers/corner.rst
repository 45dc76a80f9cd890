Corner turn registers (0x1300)
==============================

The block sits in proc_clk behind the proc bridge. Offsets are bytes from
0x1300. Unlisted offsets read as zero and ignore writes. The counters wrap at
2^32.

The unit holds no configuration. Every register describes the dwells that
passed and is cleared by ``proc_rst``. A write that clears a counter or an
ERRORS bit never loses an event of the same cycle. The event counts after
the clear, so the counter reads 1, and the error bit stays set. ``cfg_rst`` (``ctrl_rst`` synchronized
into proc_clk) clears nothing here, but the port ignores reads and writes
while it or ``proc_rst`` is asserted, as in the other proc units. An access
in the first cycle after either release is served normally.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 62

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - STATUS
     - R
     - [1:0] bank 0 state, [3:2] bank 1 state (0 free, 1 filling, 2 full,
       3 draining, and a bank stays full while the clutter tables load),
       [5] half being sent, [6] half being loaded, [7] reader
       busy, [8] writer filling a bank, [9] ``fault`` high (after its
       synchronizer). Bit 9 reads 0 in the full design, because
       ``proc_rst`` is asserted for as long as ``fault`` is high.
   * - 0x04
     - DROPS
     - R, write clears
     - Dwells dropped because no bank was free.
   * - 0x08
     - ERRORS
     - R, write 1 clears
     - [0] a gate found the write queue full and was lost. [1] a dwell
       started while the one before was still being written, and the earlier
       one was closed invalid.
   * - 0x0C
     - RADIALS_IN
     - R, write clears
     - Dwells given a bank.
   * - 0x10
     - RADIALS_OUT
     - R, write clears
     - Radials whose last beat has been loaded for the clutter filter.
