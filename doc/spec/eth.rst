Ethernet unit
=============

The Ethernet unit (``eth_top``) is the board's only network port. It sends
moments, time series, alarms and register replies on one RGMII link at
1000 Mb/s full duplex, and it receives ARP and register requests. A received
register request is run on the control register bus by the register link
engine, which keeps the session rules that make every access happen exactly
once, or report that its outcome is unknown.

The unit has four clock domains. The MAC transmit side and its output pins
run on ``eth_tx_clk`` (125 MHz from PLL_ETH). The receive side runs on
``eth_rx_clk``, which is the PHY's RXC (``rgmii_rxc``) used directly as a
clock. The register link engine, the alarm framer, the block registers and the
MDIO master run on ``ctrl_clk`` (48 MHz). The framer writes the moments and
time-series queues from ``proc_clk``. Frame formats are in the Frame formats
document, and the registers in the Ethernet registers document.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Use
   * - ``ctrl_clk``, ``ctrl_rst``
     - in
     -
     - control clock and its synchronized reset
   * - ``proc_clk``, ``proc_rst``
     - in
     -
     - write side of the framer queues
   * - ``eth_tx_clk``, ``eth_tx_rst``
     - in
     -
     - transmit clock from clock_gen and its synchronized reset
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - eth_tx_clk DDR
     - RGMII transmit, ODDRX1F on every pin
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - eth_rx_clk DDR
     - RGMII receive, a DELAYG of ``RX_DELAY_TAPS`` and an IDDRX1F on data and control
   * - ``phy_mdc``, ``phy_mdio``, ``phy_rst_n``, ``phy_int_n``
     - out, inout, out, in
     - ctrl_clk
     - PHY management, reset and interrupt (``phy_int_n`` through ``cdc_sync``)
   * - ``mom_fifo_*``, ``ts_fifo_*``
     - in, out
     - proc_clk
     - framer queue write ports (``valid``, ``data[32:0]``, ``commit``,
       ``discard``, ``ready``, ``free[11:0]``)
   * - ``rb_*``
     - out, in
     - ctrl_clk
     - register bus master
   * - ``alarm_push``, ``alarm_radial[15:0]``, ``alarm_azimuth[15:0]``,
       ``alarm_restart[7:0]``, ``alarm_reason[3:0]``, ``status[31:0]``,
       ``status_ack``
     - in
     - ctrl_clk
     - supervisor alarms and the sticky status word
   * - ``alarm_ack``, ``alarm_ack_number[15:0]``
     - in
     - ctrl_clk
     - strobe and frame number of a write to the system block's ``ALARM_ACK``
   * - ``radial_sent``, ``sent_radial[15:0]``
     - out
     - ctrl_clk
     - strobe when the last moments frame of a radial has left the pins
   * - ``reply_sent``
     - out
     - eth_tx_clk
     - strobe when a register reply frame has left the pins
   * - ``reply_left``
     - out
     - ctrl_clk
     - strobe when a register reply or ARP reply has left the pins, the
       engine's own notice, for the eth test resets
   * - ``eth_blk_*``
     - in, out
     - ctrl_clk
     - the unit's own register block, ctrl block shape

``reply_sent`` is an eth_tx_clk strobe because the reboot logic takes it
through its own toggle crossing. ``radial_sent`` is already in ctrl_clk.

Transmit
--------

Four queues feed the transmitter, in fixed priority: alarms, replies,
moments, time series. The choice is made only when the transmitter is idle
after the inter-frame gap, so a frame in flight is never cut for a more urgent
one. The pick is registered, so it reflects the queues one eth_tx_clk cycle
before the transmitter starts. A frame that reaches a higher queue in that
cycle goes out after the current one. Every queued frame starts with a
descriptor word (kind in bits 31:28, payload length in bytes in bits 15:0). Replies and ARP answers carry three
more words with the destination MAC, port and IP. The transmitter builds the
Ethernet, IPv4 and UDP headers (or the Ethernet header of an ARP reply), sends
the payload words big-endian, pads to 60 bytes, appends the FCS and keeps 12
idle byte times before the next frame.

The longest wait of an alarm is one maximum frame in flight. That is 1,518
bytes plus 8 bytes of preamble and 12 of gap, 1,538 x 8 ns = 12.3 us. A PAUSE
frame does not change this because PAUSE is ignored.

A descriptor with kind 0 or above 5, length 0 or length over 1,472 is
refused. The transmitter then drops the words up to the frame's last flag and
counts the frame in TX_FAILED. If a queue runs dry in the middle of a
payload, the byte is sent with TX_ER, the frame ends there and the rest of it
is dropped. With intact queues this does not happen, because a frame
becomes visible only after it is committed and the published pointer walks at
one word per write clock, faster than the 31.25 M words/s that the wire
takes. It does happen when a reset of the write side (``proc_rst`` for
moments and time series, ``ctrl_rst`` for alarms and replies) flushes the
queue under a frame. The transmitter sees that reset through its own
``rst_sync`` copy, which asserts and releases like the queue's, and then ends
the frame without draining, so the next frame in that queue is not lost.

For a moments frame the first payload word carries the radial number in bits
31:16 and the radial's last-frame flag in bit 0. When a frame with the flag
set has left the pins whole, the radial number crosses to ctrl_clk through
``cdc_handshake`` and ``radial_sent`` pulses for one cycle. A cut frame does
not raise it.

Receive
-------

The receiver finds the preamble and start delimiter, runs every byte through
the CRC and delays the bytes by four, so the FCS never reaches the queue.
Bytes are packed into big-endian words with a last flag and a byte count. A
frame is committed to the receive queue when it is addressed to OUR_MAC or to
broadcast, its FCS is good, it is 64 to 132 bytes long with the FCS, no
receive error was signalled, it is not a PAUSE frame and at least two words
are free. Anything else is discarded, so the ctrl side never sees a partial
frame. Every frame we need is short (a register request is 60 bytes padded,
an ARP request 60), so the 132-byte limit costs nothing.

Register link
-------------

The engine takes one request at a time. The parser reads a frame from the
receive queue, checks the ARP or IPv4 and UDP fields as the words go by, and
holds one parsed request. The executor takes the held request, runs it and
queues exactly one reply. It then waits until that reply has left the pins
(plus 16 cycles) before it takes the next request. With at most one reply in
flight, ``reply_sent`` after a reboot write belongs to the reboot's own reply.

Sessions are kept for four clients, keyed by IP address and UDP port. Each
session holds the open nonce, the session number, the last executed sequence
number and the stored reply of that access (bus status, address, read data).

.. list-table::
   :header-rows: 1

   * - Request
     - Condition
     - Action
   * - open
     - a session with this key and this nonce exists
     - reply with that session and its last sequence number, change nothing
   * - open
     - otherwise
     - new session in the key's slot, a free slot, or the next slot in turn;
       last sequence 0; reply with the new session and the boot count
   * - access
     - no session with this key and session number
     - negative reply, reason no session
   * - access
     - sequence equals the last executed one and a reply is stored
     - send the stored reply again, no bus access
   * - access
     - sequence is the last plus one (16 bits, wrapping)
     - run the access, store and send its reply
   * - access
     - any other sequence
     - negative reply, reason out of window, with the expected number
   * - access
     - arrives while the same key, session and sequence is running
     - dropped

The session number is the low byte of the boot count followed by an 8-bit
open counter that runs from 1 to 255 and wraps to 1. The boot count is read
once after ``ctrl_rst`` from the system block (address 0x0008), at the first
open. An access that gets no ``rb_done`` within 65,535 ctrl_clk cycles
(1.37 ms) completes with status domain down, and the same status is stored.
That is only a backstop, because the register bus answers a block that stays
silent with domain down after its own time-out of 48,000 cycles
(``REGBUS_TIMEOUT``). ``LINK_TIMEOUTS`` counts the accesses that ended
because their block did not answer within that time-out. Nothing but the
bus's time-out answers domain down that late, so the engine counts every
domain-down answer that comes more than 48,000 cycles after its request,
and every access that reaches the backstop.
A reply that is not seen to leave within 48,000 cycles (1 ms, for example
after an eth_tx reset flushed it) releases the engine without ``reply_sent``.

A host keeps to these rules:

* it draws a fresh 32-bit nonce for every new open and repeats the same nonce
  only when it repeats that open;
* it sends sequence 1 first after an open and the next number only after the
  reply to the previous one;
* a negative reply for no session means that the outcome of the access it
  was waiting for is unknown, and the host opens again;
* a domain-down status means the outcome is unknown as well. Repeating the
  same sequence returns the stored status and never runs the access again.

Model checking
--------------

The register link was checked in Murphi (``murphi/register_link.m``, run by
``make model``) before its RTL was written. The model has hosts, a board and a
wire that loses, duplicates and reorders frames. A frame that a state does not
expect is an assertion failure, so every stale frame that a host ignores is
ignored by an explicit rule. It covers two clients, a host restart (new nonce,
sequence 1), a board reboot by command or power cycle, a register target that
is down, and one that never answers and may still apply the access late. The
checks are:

* data: an access is applied at most once, and a confirmed access was
  applied exactly once;
* ownership: a reply accepted by a host belongs to that host's outstanding
  operation;
* order: the accesses of one host run in the order it issued them;
* the reboot happens only after its reply is on the wire;
* liveness: from every state each host can still finish, unless the board
  has run out of session numbers in the model;
* deadlock: no state without a successor.

To stay under five minutes it runs in two cuts: two clients with one access
each and two frames on the wire, and one client with two accesses and three
frames on the wire. Both have one reboot, one host restart per client, four
session numbers per boot and four nonces. Left out are the fifth client
replacing a session, sequence and counter wrap-around, ARP, and the reply
wait (a reply is on the wire the moment it is made).

The model produced three counterexamples. Each became a design rule and a
testbench case.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Rule
     - Testbench case
   * - A repeat of the running access is answered from the store and gets the
       previous access's reply, which the host takes as its own.
     - Drop a repeat of the running access.
     - ``duplicate_while_running``
   * - After a reboot the session numbers start again, and a request delayed
       from before the reboot runs in the new session of the same number.
     - Session numbers carry the boot count.
     - ``old_boot_request_refused``, ``stale_session_after_reboot``
   * - A host that reuses an open nonce takes a stale open reply and then a
       stale access reply as the answer to its new access.
     - A host never reuses a nonce, and an open with the live session's nonce
       returns that session unchanged.
     - ``open_repeated_nonce``

Alarms
------

Each ``alarm_push`` adds an entry (radial, azimuth, restart number, reason)
to a 16-entry list. Pushes beyond 16 are counted as lost. An alarm frame
carries the status word and every listed entry, and its sequence number
(payload bytes 2 and 3) counts up from 0 after ``ctrl_rst``. A frame is
queued when an alarm is pushed or a status bit rises, and every millisecond
while any status bit set since the last ``STATUS`` acknowledge is still set
or any entry is listed. A new frame is built only when the alarm queue is
empty, so at most one alarm frame waits.

The framer remembers which frame listed each entry first. The entries that
one frame lists for the first time form a batch, kept with that frame's
number in a 16-deep table, oldest first. An acknowledge removes whole
batches from the oldest on:

* ``alarm_ack`` (a write to ``ALARM_ACK``) removes the batches of the
  frame it names and of every earlier frame, which are exactly the entries
  that frame carried. Entries first listed in a later frame stay. A number
  of no frame built since ``ctrl_rst`` removes nothing.
* ``status_ack`` (a write to ``STATUS``) stops the repeats for the status
  bits set at that moment and returns the lost count to 0, as in release
  1.0, and removes the batches of the frames that have left the MAC.

Frame numbers are compared by how far back from the next number they lie,
so an acknowledge is exact for any of the last 65,535 frames, over a minute
of repeats. For example, after frames 7 (entries A, B) and 8 (A, B, C), an
acknowledge of 7 leaves C listed, and one of 8 leaves nothing. Acknowledges
wait until the framer is between frames and take one cycle per batch.

The framer learns which frames have left from the transmitter side. Alarm
words enter the transmitter one at a time and only while their frame is
being sent, so once the last word of an alarm frame is in, the next frame
that the transmitter counts as sent is that one, and its number (payload
word 1) crosses to ctrl_clk through ``cdc_handshake``. A frame that the
transmitter counts as failed, or that an eth_tx reset cuts or flushes,
raises no notice, so its entries stay listed for the next frame.

PHY management
--------------

After ``ctrl_rst`` the MDIO master holds ``phy_rst_n`` low for 10 ms, waits
5 ms and writes, at MDC = 2.4 MHz:

.. list-table::
   :header-rows: 1

   * - Register
     - Value
     - Meaning
   * - 9 (1000BASE-T control)
     - 0x0200
     - advertise 1000BASE-T full duplex only
   * - 4 (autonegotiation advertisement)
     - 0x0001
     - IEEE 802.3 selector, no 10/100 abilities, no pause
   * - PHY_SETUP0 to 3
     - see registers
     - internal RGMII delays, vendor registers, values assumed
   * - 0 (control)
     - 0x1340
     - autonegotiation on and restarted, 1000 Mb/s, full duplex

The PHY address is 1 after reset (PHY_CONTROL). The TXC edges leave with the
data, and the PHY adds the clock delay in both directions.

Pipeline and latency
--------------------

Our own eth_tx_clk and eth_rx_clk logic is built for 167 MHz out of context,
a third above the link's 125 MHz, and the ctrl_clk parts for 64 MHz, so that
the full device keeps its margin. We get there by taking most decisions from
flops that were set a cycle earlier. None of this changes a frame. The table
lists what is registered and which latencies move.

.. list-table::
   :header-rows: 1

   * - Place
     - What is registered
     - Effect on timing at the ports
   * - transmit arbitration
     - the priority pick and a flag that the pick is still valid
     - a frame that finds the transmitter idle starts one eth_tx_clk cycle
       later, and a refused or drained frame is followed by one more idle
       cycle. Frames sent back to back keep their spacing.
   * - descriptor check
     - the refusal flag, set when the descriptor is taken
     - none
   * - transmit header
     - a 16-bit pair of the header, then the byte, two cycles ahead of the
       wire
     - none
   * - IPv4 checksum
     - one 20-bit adder that takes a term per preamble byte
     - none
   * - end of header, payload, padding and gap
     - flags set one count early
     - none
   * - TX_FRAMES, TX_FAILED
     - an increment strobe
     - the counters move one eth_tx_clk cycle later
   * - receive input
     - ``rxd``, ``rx_dv`` and ``rx_er`` before any decode
     - every receive event is one eth_rx_clk cycle later
   * - receive verdict
     - the FCS and minimum length checks, in the cycle after the frame
     - none
   * - request parser
     - the field, address, checksum and kind checks, in a cycle of their own
     - a request is held one ctrl_clk cycle later
   * - executor
     - the session compares (nonce, session number, sequence), in a cycle of
       their own
     - every reply is queued one ctrl_clk cycle later

The checksum runs through the seven preamble cycles after the first. The
constant header words and the 28 bytes that the IPv4 length adds to the
payload length are in the start value,
0x4500 + 0x4000 + 0x4011 + 28 = 0xC52D. The next four steps add the payload
length and the two halves of our address and of the destination address. The
last two add the carries above bit 15 back in, which gives the same 16 bits
as the end-around fold of the full sum. For example, a 16-byte register reply
from 192.168.1.10 to 192.168.1.100 sums to 0x248FB, folds to 0x48FD and is
sent as 0xB702.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Queue
     - Words x bits
     - DP16KD
     - Sizing
   * - moments
     - 2,048 x 33
     - 4
     - free count is 12 bits; holds seven maximum moments frames of 262 words
   * - time series
     - 2,048 x 33
     - 4
     - five maximum frames of 369 words
   * - receive
     - 512 x 35
     - 1
     - sixteen frames of 32 words (128 bytes without the FCS)
   * - reply
     - 512 x 33
     - 1
     - one reply of at most 11 words at a time
   * - alarm
     - 512 x 33
     - 1
     - one alarm frame of at most 36 words at a time

The total is 11 DP16KD. The session table and the alarm list are in
distributed RAM.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Lost
   * - ``ctrl_rst``
     - sessions, boot count, block registers (back to their reset values),
       alarm list, the receive path and everything in the receive, reply and
       alarm queues; the PHY is reset and set up again
   * - ``eth_tx_rst``
     - the frame in flight (cut on the wire), every frame in the four transmit
       queues, the receive path; the radials that had a moments frame
       committed are reported with reason 4 once it is released, and the
       entries of a lost alarm frame stay listed for the next one
   * - ``eth_rx_rst``
     - the frame being received and the words of the receive queue not yet
       taken by the link engine
   * - ``proc_rst``
     - every frame in the moments and time-series queues, committed or not

A reset of either side of a queue flushes both sides (``cdc_frame_fifo``),
and the write side shows not ready until both are out of reset.

The eth test resets of ``TEST_RESET`` are pulses of 64 ctrl_clk cycles that
start on ``reply_left`` after the write, so the write's own reply always
leaves first. The eth_tx pulse goes into the ``eth_tx_rst`` synchronizer
with ``ctrl_rst`` and the PLL_ETH lock, and the eth_rx pulse into the
receive reset (``eth_rx_rst_req``). The next request is served normally once
the link engine sees the receive path out of reset. One that arrives during
the pulse is lost and repeated by the host. The parser
and the transmitter follow the reset of the far side through their own
``rst_sync`` copies and drop the frame they were reading. A moments frame
flushed by ``eth_tx_rst`` or ``proc_rst`` never raises ``radial_sent``. The
supervisor accounts for its radial instead: on ``proc_rst`` it flushes its
whole list, and on ``eth_tx_rst`` it reports every radial with a committed
moments frame (supervisor specification). The moments frame that the framer
was writing when the queue went down is written again from its buffer. The
addresses and receive counters are sent across by ``cdc_handshake`` again and
again. The address copies in eth_tx_clk and eth_rx_clk are not cleared by
either domain reset, so a frame sent or received in the first cycle after
one still carries or matches our addresses. The counters are fresh within a
few cycles.

Verification
------------

``tests/eth/run_tests.py`` builds the stimulus and the expected frames from
``model/eth.py``, runs ``tests/eth/tb_eth.sv`` on Verilator with the PHY and
host model ``sim/tb/rgmii_phy_model.sv`` and compares every step. The PHY's
receive clock runs 200 ppm slow against eth_tx_clk. The testbench shortens
the PHY reset to 100 cycles, the bus timeout to 2,000 cycles and the alarm
period to 100 us.

.. list-table::
   :header-rows: 1

   * - Cases
     - Result
   * - MDIO setup writes and their order
     - pass
   * - ARP for our address, and for another address (no reply)
     - pass
   * - open, write, read, a lost reply and its repeat, a repeat while the
       original runs, an out-of-window sequence
     - pass
   * - second client, a client using another's session, two clients back
       to back
     - pass
   * - open repeated with the same nonce, host restart at sequence 1, the old
       session refused
     - pass
   * - domain down with two repeats, target that never answers
     - pass
   * - bad FCS ignored then the same request intact, PAUSE 0xFFFF followed by
       an alarm within 20 us, both counters read through the link
     - pass
   * - moments frame with ``radial_sent`` after it, priority of alarm over
       moments over time series, alarm repeats and their acknowledge
     - pass
   * - a refused descriptor whose frame is drained, then a good frame in the
       same queue: one frame counted failed, one sent, ``radial_sent`` for
       the good one only (``refused_then_drained``)
     - pass
   * - eth_tx reset inside a frame, link working after it
     - pass
   * - ``proc_rst`` inside a time-series frame, a moments frame written as soon
       as the queue is ready again, and its ``radial_sent``
     - pass
   * - reboot reply before ``reply_sent``, requests of the old boot refused,
       a fifth client replacing the oldest session
     - pass

``tb_eth`` ends with ``47 passed, 0 failed``. Four faults were planted once
and removed again: without the duplicate drop ``duplicate_while_running``
failed, session numbers without the boot count made six cases fail, a
transmitter that drains a flushed queue failed ``proc_reset_mid_frame``, and
with the pick-validity guard removed (``settled`` tied high)
``refused_then_drained`` counted two failed frames instead of one, because
the transmitter started from the drained word that the pick still showed.
That edit was reverted and never committed.

``run_tests.py`` then runs ``tests/eth/tb_eth_system.sv``, the unit behind
the real ``regbus`` and system block as ``rsp_top`` connects them. The flash
and ADC blocks answer at once, the encoder only when the script says so, and
the proc bridge answers domain down at once, as it does while proc_clk is
gated. The bus time-out is the real 48,000 cycles. The alarm period is
65,535 cycles, the most that ``TICK_CYCLES`` holds, and the host acknowledges
an alarm frame by the number it read from that frame, so no check depends on
where the repeats fall. The testbench can stop eth_tx_clk and hold
``eth_tx_rst`` across its restart.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - ``LINK_TIMEOUTS`` read after power-up, after a read of the silent
       encoder, after reads of the stale encoder and of a proc unit, and
       after a second encoder time-out that follows its late answer
     - 0, 1, 1 and 2; each time-out replied as domain down 1.0 to 1.1 ms
       after the request, the other two within 20 us
   * - alarms 101 and 102 in turn, then ``ALARM_ACK`` (0x0028) with the
       number of a frame that listed 101 alone
     - every later frame lists 102 and not 101
   * - ``ALARM_ACK`` with the last frame's number plus 1,000, then ``SCRATCH``
       (0x0024) written and read
     - nothing removed, ``SCRATCH`` reads back
   * - ``ALARM_ACK`` with the last frame's number
     - no alarm frame in the next 1.5 ms
   * - alarm 106, then a ``STATUS`` write once its frame has left
     - no alarm frame in the next 1.5 ms
   * - eth_tx_clk stopped, alarm 201, a ``STATUS`` write, an eth_tx reset
       across the restart of the clock, then alarm 202
     - no frame while the clock is stopped; every frame after the reset
       lists 201, the last one 201 and 202
   * - ``LINK_TIMEOUTS`` read after the eth_tx reset
     - 2

On the working tree on top of 43b9740 ``python3 tests/eth/run_tests.py``
printed ``tb_eth: 47 passed, 0 failed``, ``tb_eth_system: 27 passed, 0
failed`` and ``74 passed, 0 failed``. On the RTL of release 1.0 (7c66995),
with the two ``ALARM_ACK`` ports left out of the testbench because that RTL
has none, ``tb_eth_system`` ended with ``17 passed, 10 failed``.
``LINK_TIMEOUTS`` stays 0 there, ``ALARM_ACK`` is an unused address, so the
frames after it still list every entry, and the ``STATUS`` write while
eth_tx_clk was stopped removed radial 201, whose frame the reset then lost.
Every other check of ``tb_eth_system`` was seen to fail once on a throw-away
copy of the RTL with one fault planted (a count of every domain-down answer,
a bus time-out of half, ``ALARM_ACK`` moved onto ``SCRATCH``, refused or
ignored acknowledges, a wrong radial in the list, a clock that never stops,
among others). Those copies are not part of the script.

Not covered: MDIO reads (the PHY model decodes only writes), the IDDRX1F and
ODDRX1F timing at the pins, a receive queue overflow, the time-series drop
path (the framer's), and a ``ctrl_rst`` in the middle of a reply other than
the reboot case.

Known issues
------------

* The MAC and framer take 7,478 LUTs in ``make unit-stat`` on 87ad107
  (record ``runs/update/unit_growth.md``) against 4,000 budgeted. The
  Ethernet part alone last measured about 5,140 LUTs out of context, before
  release 1.1 (record ``runs/ooc/eth.md``).
* In the whole unit out of context, eth_rx_clk and proc_clk stop below
  167 MHz inside ``cdc_frame_fifo``. The write side computes ``wr_free`` and
  ``wr_ready`` from the next write pointer, so the pointer increment, the
  subtraction and the compare sit in one cycle. With both computed from the
  stored pointer instead, eth_rx_clk passes 167 MHz. On seed 1 eth_tx_clk
  also stops at 162.6 MHz inside the same cell, in the Gray-to-binary
  conversion on its read side.
* The transmitter trusts its registered pick only after a cycle in IDLE or
  the last GAP cycle, because a word taken in the last DRAIN or DEST cycle
  may be the picked one. Only ``refused_then_drained`` reaches that order,
  through the last DRAIN cycle. The DEST exit on a flushed queue is not
  reached by any case.
* An access that times out may still complete on the bus later. The
  register bus times out first, after 48,000 cycles, marks the block stale
  and drops its late answer (Supervision section, Register decode), so a
  late ``rb_done`` never reaches the engine. The engine's own limit of
  65,535 cycles is only a backstop.
* The reboot logic must see ``reply_sent`` before the next request can reach
  the reboot register. The engine waits 16 ctrl_clk cycles after the reply
  has left, against about four for the reboot logic's synchronizer.