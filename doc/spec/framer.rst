Framer
======

The framer builds the UDP payloads of moments and time-series frames in
proc_clk and writes them into the two frame FIFOs of the MAC unit. Each frame
in a FIFO is one descriptor word followed by the payload, 32-bit words with
the payload bytes big-endian in each word and bit 32 set on the frame's last
word. The MAC prepends the Ethernet, IPv4 and UDP headers and sends exactly
the number of payload bytes that the descriptor gives.

Moments gates collect in one half of a ping-pong buffer (one EBR, 64 gates of
four words per half). When a half closes it is written to the moments FIFO
as one frame, and only once the FIFO has room for the whole frame, so a
moments frame is never discarded. Time-series gates are packed nine bytes
each and streamed into the time-series FIFO as they arrive, and a frame
without room is dropped and counted.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width or type
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1
     - proc_clk and proc_rst
   * - ``cfg_rst``
     - in
     - 1
     - configuration reset, ``ctrl_rst`` synchronized into proc_clk
   * - ``mom_valid``, ``mom_gate``, ``mom``, ``mom_radial``, ``mom_last_gate``
     - in
     - 1, 11, ``moments_t``, ``radial_info_t``, 1
     - one gate from the moment estimator
   * - ``gate_valid``, ``gate_tag``, ``gate_h``, ``gate_v``, ``gate_fit``
     - in
     - 1, ``gate_tag_t``, ``iq_t``, ``iq_t``, ``fit_t``
     - derotated gates, the time-series tap
   * - ``pulse_start``, ``pulse_info``
     - in
     - 1, ``pulse_info_t``
     - pulse context from the pulse timer
   * - ``radial_drop``, ``radial_info``
     - in
     - 1, ``radial_info_t``
     - a dwell dropped by the corner turn
   * - ``mom_cut``, ``cut_radial``
     - in
     - 1, ``radial_info_t``
     - a radial whose every gate the moment estimator dropped
   * - ``restart``
     - in
     - 8
     - restart number from the supervisor
   * - ``mom_commit``, ``commit_radial``
     - out
     - 1, 16
     - a moments frame committed to the moments FIFO, and its radial
   * - ``overrun_valid``, ``overrun_radial``
     - out
     - 1, 16
     - a radial whose invalid-radial request was lost, for the supervisor's
       overrun alarm
   * - ``overrun_ready``
     - in
     - 1
     - the supervisor takes ``overrun_radial`` in a cycle with both high
   * - ``mom_fifo_valid``, ``mom_fifo_data``, ``mom_fifo_commit``, ``mom_fifo_discard``
     - out
     - 1, 33, 1, 1
     - write side of the moments FIFO
   * - ``mom_fifo_ready``, ``mom_fifo_free``
     - in
     - 1, 12
     - FIFO ready and free words
   * - ``ts_fifo_*``
     - both
     - as above
     - the same for the time-series FIFO
   * - ``cfg_*``
     - in, out
     - bus
     - registers at 0x1600

Descriptor
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - kind, 1 for moments and invalid-radial frames, 2 for time series
   * - 27:16
     - zero
   * - 15:0
     - payload length in bytes, without the descriptor

Moments payload
---------------

A frame carries up to 64 gates of one radial, and its fields are given in
the frame formats of the interface document. The first payload word is the
one the MAC reads for ``radial_sent`` (radial in bits 31:16, last frame in
bit 0).

A half closes on the gate in its last slot (gate number 63 modulo 64), on
the radial's last gate (which also sets the last-frame bit), or when a gate
of another frame or radial arrives.

A ``radial_drop`` strobe produces an invalid-radial message (frame formats)
in the moments FIFO. It completes the radial for ``radial_sent``. ``mom_cut``
produces the same message for a radial that the moment estimator cut, and so
does a lost last gate (below). The messages wait in a queue, which also sets
their place among the moments frames.

Each message carries the reason of its radial information in byte 18:
``radial_info.reason`` for a dropped dwell (2 from the corner turn) and
``cut_radial.reason`` for a cut radial (2 for the estimator's own lost gate,
5 or 6 for a radial that the clutter filter dropped). A lost last gate of
the framer's own is sent with reason 2. These are the cases in which
release 1.0 wrote 2, so a uniform dwell's message is unchanged. A moments
frame keeps byte 18 at zero, also with ``invalid`` set.

PRT setting
~~~~~~~~~~~

A staggered dwell's setting goes into header bits that release 1.0 sends as
zero, and a uniform dwell (class 0) leaves them zero, so its frames are
those of release 1.0 bit for bit.

.. list-table::
   :header-rows: 1

   * - Frame
     - Bytes
     - Contents
   * - moments, invalid radial
     - 3, bits 2:1
     - ``ratio`` of the radial information
   * - moments, invalid radial
     - 17, bits 7:1, and 19
     - ``t1`` bits 14:8 and 7:0, zero when the class is uniform
   * - time series
     - 3, bits 2:1
     - ``pulse_info.ratio``
   * - time series
     - 14, and 15 bits 7:1
     - ``pulse_info.interval`` bits 14:7 and 6:0, zero when the class is
       uniform

Bit 15 of T1 and of the interval is not sent, because a staggered T2 is at
most 32,767 ticks. For example, pulse 1 of a 2:3 dwell at T1 = 1,848 is
followed by 2,772 ticks, so bytes 14 and 15 of its time-series frames read
0x15A8 plus the missing-fit bit, and the moments frames of that dwell carry
0x0E in byte 17 (with ``invalid`` clear) and 0x38 in byte 19.

Every moments frame carries the restart number of the period in which its
radial was acquired, in byte 5, and every time-series frame in byte 12. The
framer takes it from ``restart`` when it writes the header. ``mom_commit``
pulses with the commit of every moments frame and invalid-radial message,
with its radial number in ``commit_radial``, for the supervisor's account of
an eth_tx reset.

Radial end
~~~~~~~~~~

Every radial that reaches the framer ends with a frame that has the last bit
set, or with an overrun alarm from the supervisor, even when its last gate
is lost on the way:

* The moment estimator drops a gate that comes too soon after the one
  before. When the dropped gate is the radial's last, the estimator moves
  the last-gate flag to the gate in its lag pass if that gate belongs to the
  same radial, and that gate's frame closes the radial. If the gate in the
  lag pass belongs to another radial, the dropped radial had no gate left,
  and the estimator raises ``mom_cut`` with its radial, which becomes an
  invalid-radial message with reason 2.
* The framer loses a gate of a new frame when both halves still wait for the
  FIFO. When that gate is the radial's last, the newer waiting half takes
  the last bit if it belongs to the same radial, and otherwise the framer
  sends an invalid-radial message for it with reason 2.

In either case the last frame may hold a lower frame index than frame count
minus one, and the missing gates are visible as gaps in the gate numbers.

Invalid-radial queue
~~~~~~~~~~~~~~~~~~~~

Three events ask for an invalid-radial message, and we call each one a
request. Any two or all three can come in the same cycle.

.. list-table::
   :header-rows: 1

   * - Source
     - Request cycle
     - Radial information in the message
   * - ``radial_drop``
     - the strobe
     - ``radial_info``
   * - ``mom_cut``
     - the strobe
     - ``cut_radial``
   * - lost last gate (above)
     - c + 1 for a gate strobed on ``mom_valid`` in cycle c, or c + 2 when
       that gate first closes the open frame
     - ``mom_radial`` of the gate, with reason 2

A request is first held in a stage with one slot per source. In every cycle
the oldest request in the stage moves to the queue, which holds four
messages, so a request stays one to three cycles in the stage. Requests of
one cycle count as oldest in the order ``radial_drop``, ``mom_cut``, lost
gate. The emitter takes the message at the head of the queue into its own
register once no frame waits ahead of it, also while the FIFO has no room,
and from then on the message holds no queue entry.

A moments frame waits for the FIFO from the cycle after it closes up to and
including the cycle of its commit. For a gate strobed in cycle c that is
in the frame's last slot or is the radial's last gate, it waits from cycle
c + 7 if the frame was already open, c + 8 if the gate opened it and c + 9
if the gate first closed another frame. A frame closed by a gate of another
frame or radial waits from cycle c + 2. Each request takes the number of
frames waiting in its cycle, less one if a moments frame commits in that
cycle (0, 1 or 2). Every later commit of a moments frame lowers that number
by one for each request in the stage and the queue that is not yet at 0. The emitter starts the head message only
once its number is 0, and it starts no moments frame while the stage holds a
request. So:

* a message goes out after every moments frame that was waiting in its
  request cycle and not committed in it, and ahead of every moments frame
  that starts waiting later;
* messages go out in the order of their requests.

For example, with radials 7 and 8 waiting in the two halves for room,
``radial_drop`` for radial 11 and ``mom_cut`` for radial 9 in one cycle give
the frame of 7, the frame of 8, the message for 11 and the message for 9.

A request is lost in two cases:

* it leaves the stage in a cycle in which the queue holds four messages;
* its source requests again while the previous request from that source is
  still in the stage. A request alone in the stage leaves in the cycle after
  its own, so this needs a repeat within two cycles behind other requests.

A lost request adds one to MOM_LOST and sets bit 0 of MOM_STATUS, both by
the end of the third cycle after the request. A lost last gate whose
request is lost too therefore counts twice. The queue depth and the
conditions for a loss are derived under Rates and limits.

No frame ends the radial of a lost request, so the framer hands its number
to the supervisor instead. The request goes into a slot of its own source
(``radial_drop``, ``mom_cut`` or lost gate) at the edge that loses it, and
the lowest full slot is offered on ``overrun_valid`` and ``overrun_radial``.
The supervisor carries it to ctrl_clk with a ``cdc_handshake``, takes the
radial off its in-flight list and pushes an alarm entry with reason 2 and
the azimuth it holds for that radial (supervisor specification). A slot is
free again at the edge where ``overrun_ready`` takes it. For a repeat the
slot holds the radial of the later request, which is the one lost, and
for a full queue that of the request leaving the stage.

Three slots are enough because a source never loses twice while its slot
waits. One crossing takes about 9 ctrl_clk and 9 proc_clk cycles (two
synchronizers each way and a register on each side, 280 ns) and the
supervisor adds at most a few ctrl_clk cycles for an alarm or a sent notice
of its own, so a slot is taken within three crossings, under 150 proc_clk
cycles, while a source requests at most once in 544 cycles (the spacings
under Rates and limits). A simulation assertion (``overrun_slot_free``)
fails if a loss finds its slot still full. A ``proc_rst`` empties the slots
and resets the crossing, and the supervisor's flush then reports every
radial in flight, these too.

Time-series payload
-------------------

The gates from TS_FIRST_GATE up to TS_FIRST_GATE + TS_GATE_COUNT - 1 that the
pulse has are sent, up to 160 in a frame, with the fields given in the frame
formats of the interface document.

The radial, pulse number, index, PRT select, azimuth, ratio class and
interval come from ``pulse_info``, which the framer queues at each
``pulse_start`` (four entries) and takes at gate 0 of the pulse. Phase, amplitude and the missing
flag come from ``gate_fit``. The pulse's gate count in ``pulse_info`` fixes
the number of frames before the first gate is sent.

FIFO rules
----------

A frame is opened only when ``ready`` is high and ``free`` covers the
descriptor, the header and all of its data words. Only the framer writes the
FIFO, so once a frame is open ``ready`` can drop only through a FIFO reset,
which also flushes the frame's first words. The framer therefore watches
``ready`` in every cycle of an open frame.

* A moments frame whose FIFO drops ready is discarded and written again from
  the buffer when ready returns. Its half stays full until the frame is
  committed.
* A time-series frame that finds no room is not started. One cut by a FIFO
  reset, or left open when the next pulse begins, is discarded. Both are
  counted in TS_DROPPED, and the gates of that frame are skipped.

Commit is asserted with the last word. Discard is asserted in the cycle in
which ready is seen low and writes nothing.

The time-series port is registered once on its way to the FIFO, because
the FIFO is placed with the MAC, far from the framer. Its write, data,
commit and discard therefore reach the FIFO one cycle after the framer
decides them, while ``ready`` and ``free`` are used as the FIFO gives them.
The room check still sees every word of the frame before. A word shows in
``free`` two cycles after it is decided, and at least five cycles without a
write (TS_BOOK, TS_IDLE, TS_PLAN, TS_CHECK and TS_SIZE) come between a
frame's last word and the next room check. When a FIFO reset cuts a frame,
the word in the port register reaches the FIFO while it is still in reset,
and the discard follows while ``ready`` is still low, because ``ready``
stays low for the whole reset and one cycle after it. TS_FRAMES and
TS_DROPPED count in the cycle of the decision, one cycle ahead of the FIFO.
The moments port is not registered.

Rates and limits
----------------

A moments frame takes 6 + 4n cycles to write (262 for 64 gates). With room
in the FIFO the emitter needs 8 + 4n cycles from choosing a frame to
choosing the next one (264 for 64 gates), and 8 for an invalid-radial
message. Gates arrive at least 544 cycles apart, so a half is written long
before the other fills, unless the MAC holds the FIFO full. If both halves
are still waiting when a gate of a new frame arrives, that gate is lost and
counted in MOM_LOST.

The fill logic is busy for up to eight cycles after a gate's ``mom_valid``
(check, close of the open frame, open, four words and close). A gate
strobed while it is busy is dropped and counted in MOM_LOST in its own
cycle. The moment
estimator's spacing of 544 cycles never lets this happen in the design, so
the count only shows a source that breaks the spacing, a testbench for
example. Every moments gate that the framer does not put into a frame is
then counted.

The invalid-radial queue is sized for a transmitter that takes moments
frames. The FIFO then has room for every frame that the emitter chooses.
The framer writes at most one 262-word frame per 64 gates (34,816 cycles at
the fastest gate rate), and the transmitter empties the FIFO's 2,048 words
in about 70 us with only alarms and register replies ahead of moments. A request
then reaches the emitter within 555 cycles: at most two moments frames
(2 x 264) and three messages (3 x 8) are ahead of it, and the stage adds at
most three cycles. In 555 cycles at most four requests can come:

.. list-table::
   :header-rows: 1

   * - Source
     - Shortest spacing
     - Requests in 555 cycles
   * - lost last gate
     - 544 cycles, the moments gate spacing
     - 2
   * - ``mom_cut``
     - 4,693 cycles, at most one per gate from the clutter filter
     - 1
   * - ``radial_drop``
     - 40,960 cycles, one dwell of 128 pulses at the shortest legal PRT of
       two ticks
     - 1

Four entries therefore hold every request, and the message in the emitter
is margin. The same spacings keep a source from requesting twice while its
previous request is in the stage.

A loss needs five requests outstanding at once. At the spacings above five
requests span at least 1,088 cycles (11.3 us), about twice the longest wait
with room, so the FIFO must have refused frames for a good part of that
time. That happens only when the transmitter stops taking moments frames,
because ``eth_tx_clk`` has stopped or because alarms and register replies
fill the wire.

A time-series gate takes at most 26 cycles, so ``gate_valid`` must come at
least 32 cycles apart (the gate grid gives 160). At full rate the time
series is 600,000 gates of 72 bits a second, 43.2 Mb/s plus headers.

Reset
-----

``proc_rst`` clears the counters, MOM_STATUS, the buffer state, the
invalid-radial stage and queue and the pulse queue. A frame being written is
left uncommitted, and the FIFO, which takes the same reset on its write
side, flushes it. Gates, pulses and invalid-radial requests held in the
framer are lost, and the supervisor reports their radials. After the reset
the next ``pulse_start`` refills the pulse queue, and a time-series pulse
whose context was lost in the reset is not sent.

The time-series settings are cleared only by ``cfg_rst``, which is asserted
at power-up and with every ``ctrl_rst``. They survive ``proc_rst``, so after
a clock-fault restart time series are framed again from the next pulse
with the host's range of gates. The port ignores reads and writes while
either reset is asserted, and an access in the first cycle after the release
is served normally.

Resources
---------

Out of context at 128 MHz the framer reaches 156.3 MHz with 2,236 LUTs,
1,448 flip-flops, one DP16KD and no multipliers on the release 1.1 RTL
(``make ooc`` on 87ad107, record ``runs/ooc/release_1_1.md``). An earlier
run, whose log is not kept in runs/ (``flow/ooc.sh`` with the static placer,
working tree on top of 48e0686), gave 142.3 MHz on seed 1 with 2,267 LUTs
and 1,414 flip-flops. The three overrun
slots and the count of gates that find the writer busy cost 85 LUTs and 49
flip-flops against the framer of 61c0083 in the same run (2,182 LUTs, 1,365
flip-flops, 159.7 MHz). The critical path of the new run is the time-series
range check, which neither change touches. Before that, the same run on
85844bf gave 143.6 MHz, 1,991 LUTs and 1,247 flip-flops, so the PRT setting
in the headers costs 191 LUTs and 118 flip-flops. Most of that carries the
21 new bits of radial information (class, T1 and reason) through the two
halves, the invalid-radial stage, queue and emitter, and the multiplexers
between them. Earlier figures on seeds 1, 2 and 3 were 146.7, 146.6 and
145.6 MHz with 1,994 LUTs (runs/ooc/ts_port_fault.md). The invalid-radial
stage and queue added 171 LUTs, 17 LUT RAM blocks and 231 flip-flops
(runs/ooc/framer_queue.md), and the time-series port register 36
flip-flops. The framer shares the MAC unit's budget (4,000 LUTs and 22
EBR), and the aim of about 1,500 LUTs is exceeded by 736.

Verification
------------

``tests/framer/run_tests.py`` drives the cases listed in
``tests/cases/framer.txt`` through Verilator, collects the words that a FIFO
would commit (dropping uncommitted words on discard and reset), and compares
every committed frame and register read with ``model/framer.py`` bit for bit.
It also flags any frame whose descriptor was written without room for the
whole frame. For the time-series FIFO it keeps the room word by word, as the
FIFO's free count does one edge after each write, and frees a frame at its
commit or discard. Any word written while ``free`` is 0 and its frame is not
discarded in the same cycle is flagged as an overflow. The cases cover radials of 150, 64, 128 and one gate, a missing
gate 63, a missing last gate, invalid radials alone and behind frames that
wait for room, a FIFO reset in mid-frame, a lost gate with both halves
waiting (the radial's last gate, so the frame before it takes the last
bit), time-series ranges that are empty, one gate, exactly 160 gates and
161 gates, a missing fit, frames dropped for room and for a FIFO reset, room
for exactly the 366 words of a 160-gate frame and then for 365
(``ts_room_exact``, where the 160-gate frame is sent with 366 and dropped
with 365, and the 40-gate frame after it is sent both times), and a reset
in mid-frame followed by a register access in the first cycle after.
Five cases cover the PRT setting:

* ``stagger_moments``: the class and T1 of 2:3 and 3:4 radials, up to the
  largest T1 of each class, with missing fits, a gap and the cut-dwell
  ``invalid`` bit;
* ``stagger_invalid``: invalid-radial messages from ``radial_drop`` (reason
  2) and ``mom_cut`` (reasons 2, 5 and 6) in every class, one of them
  uniform with a T1 in its radial information that must not be sent;
* ``stagger_lost``: a 2:3 radial whose only gate is lost with both halves
  waiting, which gets reason 2 and its own class and T1;
* ``stagger_time_series``: the class and the interval after each pulse in
  2:3 and 3:4, with T2 of 32,766 and odd intervals;
* ``uniform_release``: a uniform dwell whose pulse and radial context
  carries T1 and the interval. Its expected frames must equal the model's
  frames of the same dwell without a setting, which are release 1.0's, and
  the runner stops if they do not.

Two cases cover the moments FIFO reset and the busy fill logic:

* ``moments_fifo_reset``: gate 63 of a 64-gate radial closes its frame,
  and 60 cycles later, while the 262 words are being written, the FIFO
  drops ``ready`` for 7 cycles. The frame must be written again whole, and
  the testbench logs every moments discard with the words it flushed, so
  the case fails unless exactly one frame was discarded after at least
  one word. No other case may discard a moments frame.
* ``moments_busy``: gates 3 and 6 of an 8-gate radial come one and four
  cycles after the gate before, while it is still being written. Both are
  left out of the frame and MOM_LOST reads 2, and the next radial is framed
  normally.

The testbench also logs every radial that the framer hands to the
supervisor on ``overrun_valid`` and ``overrun_ready`` (held high), and no
case here may hand one over.

The two reset cases are these:

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
   * - ``reset``
     - ``proc_rst`` alone in the middle of a moments frame and a time-series
       frame, then an access in the first cycle after the release
   * - ``keep_settings_10``
     - time series enabled for gates 5 to 174, ``proc_rst`` alone while a
       pulse and a moments frame are open, the settings read back unchanged
       from the first cycle after the release and the next pulse framed with
       them, then ``proc_rst`` with ``cfg_rst``, the settings back at reset
       and no time series for the following pulse

.. list-table::
   :header-rows: 1

   * - Framer RTL
     - Result
   * - release 1.1 (RTL of 87ad107), ``make ci`` in the release run of
       1ea4298
     - 17 passed, 0 failed
   * - working tree on top of d78d78d, framer with the overrun hand-over
       and the busy count (``python3 tests/framer/run_tests.py --build ...``)
     - 17 passed, 0 failed
   * - 61c0083
     - 16 passed, 1 failed: ``moments_busy``, MOM_LOST 0 for 2
   * - working tree on top of b86fcb6 (framer unchanged since 43b9740),
       before ``moments_busy`` and the discard check
     - 16 passed, 0 failed
   * - before the staggered update (framer of 85844bf)
     - 12 passed, 4 failed: the four ``stagger`` cases, while
       ``uniform_release`` passes

With the missing-fit bit inverted in a copy of the RTL an earlier run
printed ``5 passed, 4 failed``. A copy whose room check allowed one word
more printed ``10 passed, 1 failed``, with ``ts_room_exact`` flagged for
room and for an overflow at the frame's 366th word. Until 61c0083
``moments_fifo_reset`` dropped ``ready`` 360 cycles after gate 63, once the
frame had been committed, so it never reached the FIFO reset path. On a
copy of 61c0083 without that path (the emitter goes on writing when
``ready`` drops), the old case still passed (``16 passed, 0 failed``) and
the new one failed with ``15 passed, 1 failed``, seven moments discards
and a cut frame committed. Copies of the framer of 43b9740 with one fault
each for the PRT setting gave these results.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - T1 sent in a uniform dwell
     - 14 passed, 2 failed (``stagger_invalid``, ``uniform_release``)
   * - the interval sent in a uniform dwell
     - 15 passed, 1 failed (``uniform_release``)
   * - a lost last gate sent with its gate's reason (0) instead of 2
     - 15 passed, 1 failed (``stagger_lost``), and in ``framer_accounting``
       10 passed, 1 failed and in ``framer_queue`` 966 passed, 8 failed

``tests/framer/accounting.sh`` (check ``framer_accounting``) is a directed
testbench for the restart number and the radial ends. It reads the committed
frames' headers and does not use the model.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - a moments frame and an invalid-radial message with ``restart`` at
       0x5A
     - byte 5 of both is 0x5A, one ``mom_commit`` per frame with its radial
   * - a time-series frame of two gates with ``restart`` at 0xC3
     - byte 12 is 0xC3, no ``mom_commit``
   * - ``mom_cut`` for radial 5
     - one invalid-radial message for radial 5 with reason 2
   * - FIFO not ready while radial 6 (129 gates) fills both halves, its last
       gate lost
     - two frames, the second with the last bit
   * - FIFO not ready while radials 7 and 8 each fill a half, the only gate of
       radial 9 lost
     - a third frame, an invalid-radial message for radial 9 with reason 2

Before the restart number, the commit notice and ``mom_cut`` were built it
printed ``2 passed, 7 failed``. Its ``radial_drop`` and ``mom_cut`` carry
reason 2 in their radial information, as the corner turn and the moment
estimator send them. The last run printed ``11 passed, 0 failed`` on the
framer of 43b9740 (working tree on top of b86fcb6) and on that of 85844bf.

``tests/framer/tb_framer_queue.sv`` (checks ``framer_queue`` and
``framer_queue_head``, both through ``accounting.sh``) tests the
invalid-radial queue. It drives each request in a cycle worked out from the
rules above, with gates at least 544 cycles apart, and holds the FIFO full
by giving it no room. Every moments frame and message that the FIFO commits
is listed in commit order and compared with the order the rules give.
Registers are read with ``cfg_rd`` in the named cycle, so "read in r + 4"
sees the state at the end of cycle r + 3. In the table A and B are one-gate
radials that wait in the two halves, and Z is a one-gate radial whose gate
is lost in cycle c.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - drop and cut in one cycle, with room
     - drop, cut
   * - A and B wait with the FIFO full, drop and cut in c + 1
     - A, B, drop, cut, Z
   * - the same with a cut alone in c + 1, or a drop alone in c + 2
     - A, B, cut, Z, or A, B, Z, drop
   * - A waits, B is open and Z closes it in cycle c, cut in c + 1, c + 2 or
       c + 3
     - A, cut, B, Z, or A, B, cut, Z, or A, B, Z, cut
   * - with room, a drop 6 or 7 cycles after gate 63 or after a radial's
       last gate, and 7 or 8 cycles after the gate of a one-gate radial
     - the message ahead of the frame in the earlier cycle, behind it in
       the later one
   * - with room, an open frame X closed in cycle c by the gate of a
       one-gate radial Y, drop in c + 1, c + 2, c + 8 or c + 9
     - drop, X, Y, or X, drop, Y (twice), or X, Y, drop
   * - a drop in the commit cycle of the first of two waiting frames, or of
       the only one, then another frame
     - the message after the waiting frames and ahead of the later one
   * - FIFO full: A waits, cut, B waits, drop, cut, drop, then a cut, a drop
       and the gate of Z
     - A, cut, B, drop, cut, drop; MOM_LOST up by one for the cut and the
       drop when read in r + 4, and by two for Z; MOM_STATUS bit 0 set in
       r + 6
   * - A and B wait, three requests queued, Z in c, drop and cut in c + 1
     - the drop kept, the cut and Z's request lost (MOM_LOST up by 2 or 3
       in c + 5, by 3 later)
   * - room for one message only: a drop, and once its descriptor is written
       (cycle s) a drop and a cut, in s + 3 a drop and a cut, in s + 5 a
       drop
     - five messages, the last drop lost
   * - a drop in q and again in q + 1
     - both messages, no loss
   * - drop and cut in q, cut again in q + 1
     - one loss, the drop's message and one cut's; the count in q + 4 if
       the first cut was lost, in q + 5 if the second
   * - drop and cut in q, cut again in q + 2
     - three messages, no loss
   * - A and B wait, Z in c, cut in c + 1, drop in c + 2 and again in c + 3
     - A, B, cut, Z, one drop; MOM_LOST up by 2
   * - a request in cycle r lost at a full queue, MOM_STATUS written
     - bit 0 set in r + 4; a 0 written leaves it; a 1 clears it; a 1
       written in r or r + 1 (the cycle of the loss) leaves it set; a 1
       written in r + 4 clears it
   * - Z lost with room in the queue
     - MOM_LOST up by 1, MOM_STATUS bit 0 clear, Z's message sent
   * - ``proc_rst`` with four messages queued and bit 0 set
     - MOM_LOST and MOM_STATUS read 0 from the first cycle after the
       release, no queued message sent, a later drop gets its message
   * - every message
     - descriptor 0x10000014, six words with bit 32 on the last, bytes
       0-11 as given above with the radial information of its own source
       and the restart number of the case, zero gates in the frame, byte 17
       0x01, reason 2, byte 19 zero, and one ``mom_commit`` per frame

Some outcomes are left open by the rules above, or follow from them only
through a reading, and the testbench treats them as follows:

* A repeat in the stage may lose either request, so either message is
  accepted. The landed RTL keeps the earlier one.
* A repeat in the cycle in which the previous request leaves the stage is
  taken as no loss, which follows from a lone request leaving the stage in
  the cycle after its own.
* A 1 written to MOM_STATUS in r + 2 or r + 3 after a lost request may find
  bit 0 set or not, and is not tested.
* MOM_LOST is read late after a lost gate, so the cycle in which it counts
  (framer registers) is not checked.
* Bytes 12-13 and 16 of an invalid-radial message are not checked.
* A request that leaves the stage with four messages queued, in the cycle
  in which the emitter starts the head message, is not tested.

``framer_queue_head`` runs one more case, in which the first request finds
no frame waiting and the FIFO without room. The emitter takes its message
while it waits for room, so with a frame, a cut, a frame, a drop and a cut
behind it a fifth request still finds an entry and is not lost.

The testbench stands in for the supervisor's side of the overrun crossing.
It takes a radial at every edge where ``overrun_valid`` and
``overrun_ready`` are both high, and after each one holds ``overrun_ready``
low for a set number of cycles (none in the cases above, so there it stays
high). At the end of every case each radial whose last gate, drop or cut
was sent must have ended exactly once, by a frame with the last bit, by a
message or by going to the supervisor, and no other radial may have gone
there. In the ``proc_rst`` case a radial may also end in none of these
ways. Two more cases hold the crossing busy:

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - A and B wait, four requests queued, a drop and a cut in one cycle,
       then Z, with 40 cycles per crossing
     - A, B and the four messages, then the drop's, the cut's and Z's
       radials to the supervisor; MOM_LOST up by 2 in c + 5 and by 4 after
       Z, MOM_STATUS bit 0 set
   * - A and B wait, four requests queued, then three one-gate radials whose
       gates come 544 cycles apart, with 400 cycles per crossing
     - the three radials to the supervisor, MOM_LOST up by 6

In ``make ci`` of the release run of 1ea4298 (release 1.1 RTL)
``framer_queue`` printed ``1350 passed, 0 failed`` and ``framer_queue_head``
``95 passed, 0 failed``. On the working tree on top of d78d78d (framer of
the fixes in progress) ``framer_queue`` printed ``1350 passed, 0 failed`` and ``framer_queue_head``
``95 passed, 0 failed``. On 61c0083 ``framer_queue`` printed ``1313 passed,
18 failed``, every failure a radial whose request was lost and that never
ended: 176 to 178, 185, 187, 195, 204, 215 and 224 to 227 in the cases
above and the six radials of the two new cases. A copy of the working tree's
framer that hands over only requests lost at a full queue, not those lost
to a repeat, printed ``1346 passed, 2 failed`` (radials 204 and 215).
With the crossing held for 400 cycles in every case, a throw-away copy of
the testbench stopped on the framer's ``overrun_slot_free`` assertion in
the ``MOM_STATUS`` case, whose drops are lost a few tens of cycles apart, far
closer than the specification's spacing of ``radial_drop``.

On commit 7c66995 ``framer_queue`` printed ``974 passed, 0 failed`` and
``framer_queue_head`` ``81 passed, 0 failed``, and so they did on the framer
of 43b9740 (working tree on top of b86fcb6), with every drop and cut carrying
reason 2 in its radial information. Copies of the RTL
with one fault each, which were not committed, gave these results in
``framer_queue``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - a half may be chosen while a request is in the stage
     - ``970 passed, 4 failed``, the message behind the frame in the four
       cases where the drop comes one cycle before the frame starts waiting
   * - the queue holds three messages
     - ``900 passed, 14 failed``, a fourth request lost
   * - a drop and a cut of one cycle leave the stage cut first
     - ``981 passed, 8 failed``
   * - a commit in the request cycle still counted
     - ``972 passed, 2 failed``, the message behind the later frame
