Frame formats
=============

Every frame the board sends or accepts is an Ethernet II frame at 1000 Mb/s.
Apart from ARP, all of them carry IPv4 and UDP. Multi-byte fields are
big-endian on the wire, and byte offsets below count from the first byte of
the destination address. Frames shorter than 60 bytes are padded with zeros
before the FCS, and no frame is longer than 1,518 bytes with its FCS, which
limits a UDP payload to 1,472 bytes.

Encapsulation
-------------

The board sends IPv4 with a 20-byte header and no options. Its fixed fields
are version 4, header length 5, type of service 0, identification 0, the
don't-fragment flag set, fragment offset 0, TTL 64 and protocol 17. The header
checksum is computed over the 20 bytes, and the UDP checksum is sent as zero.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value sent by the board
   * - 0-5
     - destination MAC
     - the host's address from HOST_MAC, or the requester's source address for a reply
   * - 6-11
     - source MAC
     - OUR_MAC
   * - 12-13
     - EtherType
     - 0x0800 (0x0806 for ARP)
   * - 14-33
     - IPv4 header
     - total length = payload + 28
   * - 26-29
     - source IP
     - OUR_IP
   * - 30-33
     - destination IP
     - HOST_IP, or the requester's address for a reply
   * - 34-35
     - UDP source port
     - 5001 for data and alarm frames, 5000 for register replies
   * - 36-37
     - UDP destination port
     - HOST_PORT, or the requester's port for a reply
   * - 38-39
     - UDP length
     - payload + 8
   * - 40-41
     - UDP checksum
     - 0
   * - 42-
     - payload
     -

Moments, invalid-radial and time-series frames go from port 5001 to
HOST_PORT, and the MAC sends their payloads unchanged, in the order the
framer wrote them.

Received frames are accepted when they are addressed to OUR_MAC or to the
broadcast address, carry a good FCS, are between 64 and 132 bytes long with
the FCS, and are not PAUSE frames. A register request must also carry IPv4
with a 20-byte header, a correct header checksum, no fragmentation, protocol
17, destination OUR_IP and UDP destination port 5000. The UDP checksum of a
request is not checked.

Moments frame
-------------

A frame carries up to 64 gates of one radial. Frame k holds the gates
64k to 64k + 63, so a radial of G gates takes ceil(G / 64) frames (29 for
1,840 gates) and the longest payload is 20 + 64 x 16 = 1,044 bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-1
     - radial number
   * - 2
     - frame index within the radial (gate of its first slot / 64)
   * - 3
     - bits 7:4 message type (1 moments, 3 invalid radial), bits 2:1 ratio
       class of the dwell (0 uniform, 1 2:3, 2 3:4), bit 0 last frame of the
       radial, bit 3 zero
   * - 4
     - frame count, ceil(gates / 64)
   * - 5
     - restart number
   * - 6-7
     - gates in the radial
   * - 8-9
     - azimuth of the first pulse (65,536 per turn)
   * - 10-11
     - azimuth of the last pulse
   * - 12-13
     - gate number of the first gate in the frame
   * - 14-15
     - number of gates in the frame (n)
   * - 16
     - missing fits in the dwell
   * - 17
     - bit 0 invalid radial, bits 7:1 bits 14:8 of T1
   * - 18
     - reason of an invalid radial (2 overrun, 5 tables loading, 6 class
       mismatch), zero otherwise
   * - 19
     - bits 7:0 of T1
   * - 20 + 16i to 35 + 16i
     - gate i, below

.. list-table::
   :header-rows: 1

   * - Offset in the gate
     - Field
   * - 0-1
     - gate number
   * - 2-3
     - flags
   * - 4-5
     - reflectivity
   * - 6-7
     - velocity
   * - 8-9
     - width
   * - 10-11
     - ZDR
   * - 12-13
     - differential phase
   * - 14-15
     - correlation

T1 is the dwell's first interval in gate ticks and is zero in a uniform
dwell, as are the class bits, so a uniform dwell's frames are those of
release 1.0. The codes and flags are defined under Codes and Censoring in the
moment estimator section of the specification. In a staggered dwell the
velocity and width codes are in units of the extended Nyquist velocity over
32,768, and flags bit 14 holds bit 5 of the filter order. The extended
Nyquist velocity is m lambda / (4 T1), with T1 from the header in gate ticks
of 1/600 kHz and m = 2 at 2:3 and 3 at 3:4. At T1 = 1,848 ticks and a
wavelength of 0.107 m it is 17.4 m/s at 2:3 and 26.1 m/s at 3:4. Flags bit
7, always with bit 1, marks a staggered gate whose velocity is censored
because the gate was filtered above its class's ``UNFOLD_ORDER``. Note that
in the bit-exact model every staggered gate under clutter 50 dB over the
noise is filtered above the reset ``UNFOLD_ORDER`` of both classes, so
such gates carry no velocity. Every gate carries its number, so a
gate lost on the way leaves a gap. Bit 0 of byte 17 is also set, with reason
0, in the frames of a dwell that the corner turn closed early because the
next dwell started (corner turn ``ERRORS`` bit 1).

Invalid-radial message
~~~~~~~~~~~~~~~~~~~~~~

A radial whose dwell was dropped, or that lost its last gate with no frame
of its own left to carry the last-frame bit, ends with an invalid-radial
message instead of a last moments frame. So does a radial whose gates the
clutter filter dropped while its tables were loading (reason 5) or because
the dwell's class differs from the tables' (reason 6). The message has the
20-byte header above and no gates: type 3, the class bits, the last-frame
bit, frame index 0, frame count 1, the radial's gate count and azimuths,
zero in bytes 12 to 15, the radial's missing-fit count in byte 16, bit 0 of
byte 17 set with T1 in the rest of bytes 17 and 19, and the reason in byte
18. For a dropped dwell the missing-fit count is that of its first pulse
only.

Time-series frame
-----------------

The gates from TS_FIRST_GATE up to TS_FIRST_GATE + TS_GATE_COUNT - 1 that the
pulse has are sent, up to 160 in a frame. A pulse of n gates in range
therefore takes ceil(n / 160) frames, and the longest payload is
20 + 160 x 9 = 1,460 bytes. Both payload limits are under the 1,472 bytes
that keep a frame within 1,518 bytes on the wire.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0-1
     - radial number
   * - 2
     - frame index within the pulse
   * - 3
     - bits 7:4 message type (2), bits 2:1 ratio class of the dwell, bit 0
       last frame of the pulse, bit 3 zero
   * - 4-5
     - pulse number
   * - 6
     - bits 7:1 pulse index in the dwell, bit 0 PRT select (set for an
       odd pulse index, which T2 follows in a staggered dwell)
   * - 7
     - frame count of the pulse
   * - 8-9
     - azimuth at the trigger
   * - 10-11
     - gate number of the first gate in the frame
   * - 12
     - restart number
   * - 13
     - number of gates in the frame (n)
   * - 14-15
     - bits 15:1 interval that follows the pulse in gate ticks in a
       staggered dwell (zero in a uniform dwell), bit 0 missing fit
   * - 16-17
     - burst phase (65,536 per turn)
   * - 18-19
     - burst amplitude
   * - 20 + 9i to 28 + 9i
     - gate i: H I, H Q, V I, V Q, each 18 bits two's complement, packed
       most significant bit first into 72 bits

The last word is padded with zero bytes. For example a frame of one gate has
a 29-byte payload in eight words, the last of which holds one byte.

Alarm and status frame
----------------------

Alarm frames go to the host's data port like moments. The payload is 12
bytes plus 8 bytes for each listed alarm, at most 16 alarms (140 bytes).

An alarm frame is built when an alarm is pushed or a status bit rises, and
every 1 ms while a status bit set since the last acknowledge is still set or
an alarm is listed. It is built only while no other alarm frame waits in its
queue, and alarms pushed in the cycle it is built wait for the next one. A
write to the system ``STATUS`` register acknowledges (see Requests that
meet). The sequence number is 0 after ``ctrl_rst``.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - message type, 0x01
   * - 1
     - number of listed alarms n
   * - 2-3
     - alarm frame sequence number, one more for every alarm frame sent
   * - 4-7
     - status word from the supervisor
   * - 8-9
     - alarms lost because the list was full, since the last acknowledge
   * - 10-11
     - zero
   * - 12 + 8k, 13 + 8k
     - radial of alarm k
   * - 14 + 8k, 15 + 8k
     - azimuth of alarm k at the radial's first pulse
   * - 16 + 8k
     - restart number of the radial's own restart period
   * - 17 + 8k, 18 + 8k
     - zero
   * - 19 + 8k
     - reason in bits 3:0 (1 clock fault, 2 overrun, 3 missing fit, 4 domain reset)

Telling frames apart
--------------------

Alarm frames and data frames share UDP port 5001, and the alarm frame has
no type field where the data frames keep theirs. Its byte 0 holds 0x01,
which is also the high byte of radials 256 to 511, and its byte 3 holds the
sequence number's low byte. A host therefore sorts the frames from port 5001
by the alarm frame's fixed fields. A frame is an alarm frame when byte 0 is
0x01, byte 1 (n) is at most 16, the payload is 12 + 8n bytes, bytes 10 and
11 are zero, and every entry k has zero in bytes 17 + 8k and 18 + 8k and 1
to 4 in byte 19 + 8k. Any other frame is a data frame, whose type is in
byte 3 bits 7:4 (1 moments, 2 time series, 3 invalid radial).

Every alarm frame passes this rule, and so does no uniform moments frame,
because its byte 19 holds bits 7:0 of T1, which are zero, and no
invalid-radial message, because its byte 17 has bit 0 set. Two kinds of
data frame can still pass it when their values happen to fit:

* a moments frame of a staggered dwell with T1 of 1 to 4 ticks, radial
  number 256 + 2g + 1 for the g gates of the frame (g from 1 to 7), an
  azimuth of zero at its last pulse and gate values that fill the entries
  above entry 0 with the zero bytes and reasons,
* a time-series frame of 8 gates of radial 266 (0x010A) whose first gate
  is gate 0, with a burst amplitude of 1 to 4, the low byte of its burst
  phase zero and gate values that fill entries 1 to 9 in the same way.

No rule over the fields as sent separates these from alarm frames, which
is a fault of the format that the uniform frames of release 1.0 keep.

Register link
-------------

Requests go to UDP port 5000 of the board and are 12 bytes long. Replies come
back from port 5000 to the port and address that sent the request, and are 16
bytes long. The first byte gives the kind. A request of another kind, or with
a UDP length under 20 bytes, is dropped without a reply, as is one that fails
any check of the receive rules above.

.. list-table:: Request
   :header-rows: 1

   * - Bytes
     - Session open (kind 0x01)
     - Register access (kind 0x02)
   * - 0
     - 0x01
     - 0x02
   * - 1
     - zero
     - bit 0 set for a write, bits 7:1 ignored
   * - 2-3
     - zero
     - session number
   * - 4-5
     - zero
     - sequence number
   * - 6-7
     - zero
     - register byte address (bits 1:0 are ignored)
   * - 8-11
     - open nonce
     - write data

.. list-table:: Reply
   :header-rows: 1

   * - Bytes
     - Open reply (0x81)
     - Access reply (0x82)
     - Negative reply (0x83)
   * - 0
     - 0x81
     - 0x82
     - 0x83
   * - 1
     - zero
     - bus status (0 done, 1 domain down, 2 no register, 3 refused)
     - reason (1 out of window, 2 no session)
   * - 2-3
     - session number
     - session number
     - session number of the request
   * - 4-5
     - last executed sequence number (0 for a new session)
     - sequence number
     - sequence number of the request
   * - 6-7
     - zero
     - register address, bits 1:0 zero
     - register address of the request, bits 1:0 zero
   * - 8-11
     - open nonce of the request
     - read data (zero for a write and for any status but done)
     - zero
   * - 12-15
     - boot count
     - zero
     - expected sequence number in bytes 14-15 for reason 1, zero for reason 2

For example, a host at 192.168.1.100 port 40000 that opens with nonce
0x00001111 on a board with boot count 7 gets session 0x0701. Its first write
of 0xCAFEF00D to 0x1004 is the request
``02 01 07 01 00 01 10 04 CA FE F0 0D``, and the reply is
``82 00 07 01 00 01 10 04 00 00 00 00 00 00 00 00``.

ARP
---

The board answers an ARP request (hardware type 1, protocol 0x0800, lengths 6
and 4, operation 1) whose target protocol address is OUR_IP. The reply goes
to the Ethernet source address of the request, with operation 2, OUR_MAC and
OUR_IP as sender and the request's source address and sender IP as target.
It is padded to 60 bytes. The board sends no ARP requests of its own, so the
host's MAC address is set in HOST_MAC.

PAUSE
-----

A frame to 01-80-C2-00-00-01 with EtherType 0x8808 and opcode 0x0001 is
counted in RX_PAUSE and otherwise ignored, whatever its pause time.
