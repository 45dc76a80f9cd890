Corner turn and SRAM controller
===============================

The derotator delivers gates pulse by pulse, and the clutter filter wants all
128 pulses of one gate at a time. The corner turn writes every derotated gate
into a 1M x 36 pipelined ZBT SRAM and reads it back gate by gate once the
dwell is complete. The SRAM is split into two banks, so one dwell can fill
while the one before it drains. The unit is ``corner_turn``
(``rtl/corner/corner_turn.sv``), which contains the SRAM controller
``zbt_ctrl`` and sits entirely in proc_clk.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Meaning
   * - ``proc_clk``, ``proc_rst``
     - in
     - processing clock and its reset
   * - ``cfg_rst``
     - in
     - configuration reset, ``ctrl_rst`` synchronized into proc_clk
   * - ``fault``
     - in
     - clock-fault level from the supervisor (ctrl_clk), synchronized here
       by ``cdc_sync`` and shown in STATUS bit 9 only
   * - ``tables_loading``
     - in
     - high while a load of the clutter tables is open (clutter filter,
       proc_clk). No drain starts while it is high.
   * - ``pulse_start``, ``pulse_info``
     - in
     - pulse context from the pulse timer (radial, azimuth, gate count,
       ratio class and T1)
   * - ``gate_valid``, ``gate_tag``, ``gate_h``, ``gate_v``, ``gate_fit``
     - in
     - derotated gates, no back-pressure
   * - ``vec_*``
     - out
     - gate-vector stream to the clutter filter, with ``vec_ready``
   * - ``radial_drop``, ``radial_info``
     - out
     - one strobe per dwell dropped on overrun
   * - ``cfg_*``
     - in/out
     - configuration port of block 0x1300
   * - ``sram_clk_phase``
     - in
     - PLL_PROC CLKOS from clock_gen, at the phase set in the I/O timing budgets
   * - ``sram_clk``
     - out
     - forwarded SRAM clock (ODDRX1F), straight to the pin
   * - ``sram_a``, ``sram_we_n``, ``sram_ce_n``
     - out
     - address and control from the I/O output registers
   * - ``sram_dq_o``, ``sram_dq_t``, ``sram_dq_i``
     - out/out/in
     - data bus, split per pin (see below)
   * - ``sram_bw_n``, ``sram_adv_ld_n``, ``sram_cke_n``, ``sram_oe_n``,
       ``sram_zz``
     - out
     - tied to 0 (all bytes, load, clock enabled, outputs enabled, awake)

The data bus is not an inout port. Each bit has an output
(``sram_dq_o``), an active-high tristate (``sram_dq_t``) and an input
(``sram_dq_i``), and the top level places one ``BB`` per pin with
``.I(sram_dq_o[k]), .T(sram_dq_t[k]), .O(sram_dq_i[k])`` and nothing in
between. All three registers of a pin are ECP5 I/O register cells that
nextpnr packs into that pin's IOLOGIC: ``OFS1P3JX`` for the tristate,
``OFS1P3IX`` for the output and ``IFS1P3IX`` for the input. Address, write
enable and chip select use the same cells. The cells are instantiated
rather than inferred, because synthesis merges the 36 inferred enable flops
(they share one input) into a single flop that no I/O cell can take. The
parameter ``IO_CELLS`` (default 1) selects fabric flops and a plain clock
pass-through instead, which is only meant for out-of-context runs where there
are no pads.

Address map
-----------

The SRAM word address is {bank, channel, gate[10:0], pulse[6:0]}, with
channel 0 for H and 1 for V. Each word is one ``iq_t``, I in bits 35:18 and Q
in bits 17:0. A bank holds 2 x 2,048 x 128 = 524,288 words, and a full dwell
of 1,840 gates uses 2 x 1,840 x 128 = 471,040 of them. For example, H of
gate 5, pulse 3 in bank 1 is at 0x80283.

The writer writes H and then V of one gate in successive words, so writes
land with a stride of 128 words, which costs nothing on a ZBT part. The
reader reads H of pulses 0 to 127 and then V of pulses 0 to 127 for one gate.

Banks
-----

Each bank is in one of four states.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - State
     - Code
     - Leaves the state
   * - free
     - 0
     - to filling when a dwell starts and this is the lowest-numbered free
       bank
   * - filling
     - 1
     - to full at the edge where the last queued word of the dwell goes to
       the SRAM, once the writer has let the bank go at an earlier edge
   * - full
     - 2
     - to draining in the next cycle if the reader is idle and
       ``tables_loading`` is low
   * - draining
     - 3
     - to free once the last read command of the bank has been issued and
       its data captured

A dwell starts at the first gate (``gate_tag.first``) of pulse index 0. If a
bank is free the writer takes it and copies the radial, first azimuth and gate
count of pulse 0 into the bank's radial information, together with the ratio
class and T1 that the timer gave pulse 0, and a reason of 0. The unit keeps
the class and T1 of the latest pulse 0 in one register, since the gates of a
pulse 0 arrive long before the next pulse 0 starts. Every gate vector of the
bank carries them in ``vec_radial``, so the clutter filter, the moment
estimator and the framer see the dwell's own setting even when the timer
has moved on to another. At the first gate of
every later pulse it updates the last azimuth and counts missing fits. The
dwell ends at the last gate of pulse 127. All pulses of a dwell are assumed
to have the gate count of pulse 0.

The overrun rule is simple. If no bank is free when a dwell starts, the
whole dwell is dropped, every gate of it is ignored, and ``radial_drop`` is
pulsed one cycle later with ``radial_info`` of pulse 0 (both azimuths from
pulse 0, the missing flag of pulse 0 only, ``invalid`` set, reason 2 for
overrun, and the class and T1 of pulse 0). With the cycle
budget below this only happens when the clutter filter holds ``vec_ready``
low for longer than its budget.

While the clutter filter loads its tables, ``tables_loading`` is high and
no full bank starts to drain. A drain that has already started goes on, and
the clutter filter drops its gates. The writer goes on filling, so both banks
can become full, and the reader then takes the bank that became full first
(``older_full``), which keeps radials in dwell order. A dwell that starts
with both banks taken is dropped with reason 2 as above. For example, a load
that opens while dwell 0 drains and stays open for longer than two dwells
lets dwell 0 finish, holds dwells 1 and 2 full, drops dwell 3, and drains
dwells 1 and 2 in that order once the load closes.

A dwell start that arrives while the writer is still filling means the pulse
timer cut a dwell short, which it never does in normal operation. The
unfinished dwell is then closed as it stands with ``invalid`` set and drains
normally, so its missing pulses hold stale words, and the ERRORS register
records it. Its bank becomes full one cycle after that dwell start at the
earliest, because the full decision reads the writer's registers and not the
gate in hand. The same holds for a dwell whose last gate finds the write
queue full.

The pulse context is kept in a four-entry table indexed by the low two bits of
the pulse index, written on ``pulse_start`` and read at each gate. A pulse's
gates must therefore arrive before the pulse four indices later starts, which
holds while the derotator latency is under three PRTs.

Writes are queued in a four-entry queue of gate pairs. Each pair needs at
most three cycles (a turnaround and two writes), and pairs arrive at most
once per 160 cycles, so the queue never holds more than one. A gate that
finds the queue full is lost and sets the overflow bit in ERRORS.

SRAM pipeline
-------------

At 96 MHz the ZBT round trip does not fit in two cycles, so read data is
captured at the third proc_clk edge after its command. The pipeline is the
same for every command. Cycle t is the cycle in which the command is on the
pins, that is, the output registers took it at the edge that starts cycle t.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Cycle
     - Write
     - Read
   * - t
     - address, ``we_n`` = 0, ``ce_n`` = 0
     - address, ``we_n`` = 1, ``ce_n`` = 0
   * - t + 2
     - FPGA drives the data (``sram_dq_t`` = 0)
     - SRAM drives the data
   * - t + 3
     - bus released
     - SRAM may still drive, input register holds the word
       taken at the edge that starts t + 3

The SRAM registers a command several nanoseconds after the proc_clk edge
that launched it, so its read data reaches into cycle t + 3 of proc_clk. A
write directly after a read would then drive the bus while the SRAM still
does, and a read directly after a write would start driving before the FPGA
has let go. The controller therefore inserts one
idle cycle (``ce_n`` = 1) between a read and a write and also between a write
and a read, which leaves one cycle with nobody driving at every change of
direction. The sram_clk phase window and the turnaround margins, from the
assumed part's tKQ, tAS, tOH, tLZ and tHZ, are derived in the ZBT SRAM
section of the I/O timing budgets.

Writes have priority. A read is only issued when the write queue is empty,
and a queued write waits at most for the turnaround cycle.

The SRAM pin registers are reset synchronously by ``proc_rst`` and power up
idle through GSR (``ce_n``, ``we_n`` and the tristates set, the rest clear).
At a clock fault proc_clk stops while sram_clk runs on, and an asynchronous
reset would move a pin at any point of the sram_clk period, inside the
SRAM's setup window too. The supervisor asserts proc_rst in the same
ctrl_clk cycle in which it closes the gate, and the gate passes at least two
more proc_clk edges, so the pins go idle at a launch edge like any command
and stay idle while proc_clk is stopped. The first of those edges can sample
the reset inside the register's setup time. The register then settles late
within that cycle, to idle or to the command it held, and the SRAM samples it
7.4 ns after the edge.

Read side
---------

The reader starts when a bank is full and the reader is idle. For each gate it
issues 256 reads into one half of a ping-pong buffer (two halves of 128 H and
128 V words, in two DP16KD), waiting only until that half is empty before the
first read. Each half keeps its own copy of the gate number, the last-gate
flag and the radial information, because the bank can be released and filled
again before the half has been sent.

A half is sent once all 256 words have arrived. Each beat carries H and V of
one pulse, 128 beats per gate in pulse order, and a beat moves on ``vec_valid``
and ``vec_ready``. ``vec_radial``, ``vec_gate`` and ``vec_last_gate`` are held
for the whole gate. A stalled beat keeps its values.

Capacity and bandwidth
----------------------

A gate arrives every 160 cycles at the most and becomes two writes, so writes
take 2 / 160 of the cycles, which is 1.2 M of 96 M per second. A dwell of G
gates is read in the time the next one fills, which is 128 x 160 x G cycles
at the shortest PRT, so reads average 2 x 128 x G words in the same time, or
another 1.2 M per second. Together that is 2.4 M accesses of 96 M (2.5 %).
The turnaround adds at most two idle cycles per gate, another 1.2 M per
second.

Per gate vector the read schedule needs 256 read cycles. In the 20,480 cycles
that one gate vector may take, 128 gates arrive and cost 128 x (2 writes + 2
idle) = 512 cycles, so the reader needs at most 256 + 512 = 768 of the 20,480
cycles, about 4 %. The rest is margin for the clutter filter holding
``vec_ready`` low. In the testbench at full rate (16 gates per pulse, one
gate every 160 cycles, ``vec_ready`` high) successive gate vectors of a dwell
started at most 264 cycles apart.

Resets and faults
-----------------

A ``proc_rst`` loses everything the unit holds: both banks return to free,
the write queue, the ping-pong buffer, the radial information and the
counters are cleared, and the SRAM contents are abandoned. Reads in flight
are dropped, and up to two writes already issued complete with undriven data
into an abandoned bank. The first dwell start after the release of
``proc_rst`` is accepted normally. Radials that were in the unit are reported
invalid by the supervisor from its in-flight list, so the unit sends no
``radial_drop`` for them.

The unit holds no configuration, so nothing here needs to survive a
``proc_rst`` and ``cfg_rst`` clears nothing. It only closes the register
port, as in the other proc units. While ``cfg_rst`` alone is asserted the
datapath runs on, reads and writes are ignored, and an access in the first
cycle after the release is served normally.

A clock fault reaches the unit as ``proc_rst``. The supervisor raises
``fault`` and ``proc_rst_req`` in the same ctrl_clk cycle and drops them
together at the end of the restart, so ``proc_rst`` clears both banks and
everything else listed above, and the radials that were in the unit go out
as invalid from the supervisor's in-flight list. Release 1.0 also had a
synchronous abort driven by ``fault``, but its synchronizer is held in
``proc_rst`` for as long as ``fault`` is high, so the abort could never act
in the full design, and it has been removed.

The ``fault`` input now only feeds STATUS bit 9 through its two-flop
synchronizer. In the full design that bit reads 0, because the port is
closed while ``proc_rst`` holds the synchronizer. A testbench that drives
``fault`` alone sees the bit set once the level has passed the
synchronizer, and the datapath running on.

Registers
---------

The registers are listed in the corner-turn register table (0x1300).

Model checking
--------------

The bank ownership and the SRAM pipeline were model-checked in Murphi
(``murphi/corner_turn.m``, run by ``murphi/run.sh`` with rumur) before the RTL
was written. The model has since been brought to release 1.1 and, for
release 1.2, given ``proc_rst`` and the cut-dwell rule. It steps once per
proc_clk cycle with the registers of the RTL: each bank's filling flag
(kept by the writer) and stage (kept by the reader) with the bank's dwell
number, setting and invalid flag, ``older_full``, the writer, a write queue
of two gate pairs, the reader, the ping-pong halves with their copy of the
radial information, the four pipeline stages and the SRAM array. A half's
copy is written in the cycle after its first read, as in the RTL. Words
carry the number of their dwell.

Every cycle the environment chooses whether a gate arrives (at least three
cycles apart), whether ``vec_ready`` is high and whether ``tables_loading``
is high. At a dwell start it picks one of two settings and a dwell number
that appears nowhere in the unit. Any gate of a dwell that is still being
written may instead be the first gate of the next dwell, which is how the
model cuts a dwell short. ``murphi/run.sh corner_turn`` runs the model
twice. The first run cuts dwells at any gate and checks every property but
the progress one, and the second cuts them at pulse boundaries only and
checks the progress property too.

``proc_rst`` can rise in any cycle. The registers with an asynchronous reset
clear at once, and the pin registers go idle at the next edge. When the
reset meets that edge inside the register's setup time, the pins may take
the command that the arbiter offered instead, which the FPGA then neither
drives nor captures. Commands already in flight lose the FPGA the same way,
so their writes store undefined data and their reads are not captured. The
reset is held for at least two edges and can end after any later one. From
the second edge on, proc_clk can stop while the SRAM goes on sampling the
pins, as at a clock fault. There is no ``fault`` input, because a clock
fault reaches the unit only as ``proc_rst``. Registers that the RTL does not
reset (the banks' radial information, the queue entries, the halves' copies
and the capture registers) are undefined in the model after the reset, so
any use of them before they are written again stops the run.

.. list-table::
   :header-rows: 1
   :widths: 76 24

   * - Property
     - Kind
   * - a write only goes to a filling bank and a read only to a draining one
     - assertion
   * - every captured word was written in the dwell of its buffer half, and
       for a cut dwell every word before the cut
     - assertion
   * - read data only returns into a half that is being loaded
     - assertion
   * - radials leave in dwell order and gates in gate order
     - assertion
   * - every beat carries the setting of its own dwell, and ``invalid``
       exactly when its dwell was cut
     - assertion
   * - no full bank starts to drain at an edge where ``tables_loading`` is
       high
     - assertion
   * - with both banks full, ``older_full`` names the one filled first and
       the reader takes that one
     - invariant, assertion
   * - the FPGA and the SRAM never drive in the same cycle
     - invariant
   * - no command follows one of the other direction directly
     - invariant
   * - no command is on the pins while proc_clk is stopped
     - assertion
   * - a dwell number is always free for the next dwell
     - invariant
   * - once no more resets come, the unit can always empty (second run)
     - liveness

A liveness property is checked as reachable from every state. A reset would
empty the unit on its own, so the environment can decide at any point to
raise no more resets, and the property must hold in every state after that
decision. "The unit empties" asks for both banks free, the reader idle, the
queue and both halves empty and every accepted radial sent, so it shows that
no load pattern, reset or cut leaves the unit stuck and that every radial in
the unit can leave. The run also fails when a cover statement is never
reached. The covers include both banks full, a dwell dropped with both
banks full, two banks holding different settings, a cut dwell sent, a cut
whose next dwell is dropped, an undriven write under ``proc_rst``, a command
taken late by the pins and a gate in the first cycle after ``proc_rst``.

.. list-table::
   :header-rows: 1

   * - Model
     - Run
     - States
     - Result
   * - release 1.2, at two pulses by two gates per dwell, with ``proc_rst``
       and dwells cut at any gate, without the progress property
     - ``THREADS=2 murphi/run.sh corner_turn``, twice, working tree on top
       of 453c42b
     - 462,448 states and 3,396,428 rules in 43 to 45 s
     - no error, every cover hit
   * - the same, with dwells cut at pulse boundaries and the progress
       property
     - the same two runs, 102 to 111 s for both with generating and
       compiling
     - 183,920 states and 1,307,600 rules in 33 to 40 s
     - no error, liveness proved, every cover hit
   * - release 1.1, same size
     - working tree on top of 5ffd3eb, the runner's rumur and compiler
       options with two threads
     - 206,137 in 12 to 18 s
     - no error, liveness proved, the cover of both banks full hit 5,760
       times and that of a dwell dropped with both full 1,920 times
       (``make model`` in the release run of 1ea4298, record
       ``runs/release/release_1_1.md``)
   * - release 1.0 (fault abort, at most one full bank), same size
     - four threads
     - 604,800 in 17 s
     - no error

What the model found and what we decided:

* The first model released a drained bank in the cycle its last read was
  issued, because the release looked at the issue flag being set in that
  same cycle. The writer then took the bank while that read was still on the
  pins (a read of a word never written in the new dwell). A bank is now
  released only once the last read has been issued in an earlier cycle and
  no read of it is left in stages 1 to 3, so it is free from the fifth cycle
  after its last read command.
* A radial can be in three places at once: its last gate vectors in the
  ping-pong buffer, the next dwell in the other bank and a third dwell
  already refilling the bank just released. The radial information therefore
  travels with each buffer half, not with the bank.
* In release 1.0 at most one bank was ever full, because a dwell takes far
  longer to fill than the reader takes to start. A table load holds the
  drain, so both banks can be full, and the reader must take the one filled
  first. A reader that takes bank 0 first, as release 1.0's did, sends the
  younger radial first.
* Marking a bank full when its last gate arrives, rather than when its last
  word is written, lets the reader start while queued writes still go into
  the bank. The model rejects it, so the bank becomes full at the edge where
  its last word goes out.
* A cut dwell has no last gate, so the model no longer marks a bank full on
  its last word. It takes the rule of the RTL instead: a bank is full once
  the writer has let it go and none of its words is left in the queue, both
  read from registers. A bank that is full while the writer still holds it,
  or while its words wait in the queue, is rejected.
* A cut dwell holds stale words from its cut onward, so its words are
  compared only up to the gate at which it was cut, and every beat must
  carry ``invalid`` exactly when its dwell was cut.
* Reads in flight at ``proc_rst`` must be dropped. In the RTL the
  controller's stage flags do this. Without it the data of the reads in
  flight would come back in the first cycles after the reset into an empty
  half. Nothing is loaded that soon after a reset, so no beat would change,
  and no earlier case of the testbench failed on an RTL copy that kept those
  reads (table below). The model rejects it as a word captured into a half
  not being loaded, the testbench now checks the same at every returned
  read, and case ``fault_reset_reads`` raises a two-edge ``proc_rst`` with
  reads in every stage.
* With cuts at any gate and the progress property together, the model
  explored 924,896 states in 139 s once and ran past its five-minute limit
  the next time, in the liveness proof, whose length varies widely between
  runs of the same model (record ``runs/murphi.md``). The progress property
  is therefore checked only in the run with cuts at pulse boundaries, where
  the proof took 17 to 26 s.
* With at least two edges under ``proc_rst``, every command that the reset
  abandoned has finished its data phase before the first command after the
  reset reaches the pins. A cover of a new command on the pins beside an
  abandoned one in stage 2 or 3 is never hit, so the turnaround and the bus
  are never at risk across a reset.
* When the reset meets the first edge inside the setup time and the pins
  take the offered command, that command is undriven or not captured and
  leaves the pins at the second edge. The gate must therefore pass two
  edges. With one, proc_clk could stop with a command on the pins, which the
  SRAM would then repeat every cycle.
* Only accepted dwells take a number. When dropped dwells took one too, two
  drops between accepted dwells gave two dwells in the unit the same number
  modulo 4, and the order check compared the wrong pair. The numbers are now
  a scalarset, and a new dwell takes one that appears nowhere in the unit,
  the SRAM and the pipeline included, so stale data can never pass for the
  new dwell's. Rumur's symmetry reduction then merges states that differ
  only in naming, and settings are a scalarset too. An earlier version of
  this model with the numbers counted modulo 4 had not finished its liveness
  proof after ten minutes (record ``runs/murphi.md``).

To see the checks work, we planted one fault at a time in copies of the
model. ``murphi/run.sh corner_faults`` makes every copy of the table from
``murphi/corner_faults.py``, each from the first run's model and the one
that only the progress property can find from the second's, and fails
unless each gives the error named there. The figures are from its run with
two threads on the working tree on top of 453c42b, 23 caught and 0 missed
in 443 s. The state count at which a fault is found moves from run to run
with the threads' timing.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``proc_rst`` leaves the buffer halves as they are
     - assertion "radial out of dwell order", 6,025 states
   * - reads in flight at ``proc_rst`` are still captured
     - assertion "word captured into a half not being loaded", 1,021 states
   * - ``proc_rst`` leaves the write queue as it is
     - assertion "write into a bank not being filled", 23 states
   * - ``proc_rst`` leaves the reader as it is
     - assertion "read of a bank not being drained", 230 states
   * - ``proc_rst`` leaves the writer's filling flags
     - a bank's invalid flag read while undefined, 5 states
   * - proc_clk may stop after one edge under ``proc_rst``
     - assertion "command on the pins while proc_clk is stopped", 14 states
   * - a cover of a new command on the pins beside one abandoned at
       ``proc_rst``
     - run failed with the cover not hit, 462,448 states
   * - a cut dwell is not marked invalid
     - assertion "beat of a cut dwell sent valid, or of a whole dwell sent
       invalid", 1,787 states
   * - the writer stays on the cut dwell's bank
     - assertion "cut dwell is not the latest accepted", 93 states
   * - a bank is full while the writer still holds it
     - assertion "write into a bank not being filled", 44 states
   * - a bank is full while its words are still queued
     - assertion "write into a bank not being filled", 329 states
   * - three dwell numbers only
     - invariant "a dwell number free for the next dwell", 5,867 states
   * - the reader takes bank 0 first when both banks are full
     - assertion "younger of two full banks drained first", 19,097 states
   * - ``older_full`` also follows the banks while both are full
     - invariant "older full bank", 227 states
   * - a drain starts whatever ``tables_loading`` is
     - assertion "drain started during a table load", 59 states
   * - a half takes the setting of the dwell being written instead of its
       bank's
     - assertion "beat sent with another dwell's setting", 1,339 states
   * - no drain starts while both banks are full (second run)
     - liveness "unit empties" violated, 175,944 states
   * - a write directly after a read (turnaround removed)
     - invariant "turnaround", 178 states
   * - the same, with the turnaround invariant taken out
     - invariant "bus contention", 432 states
   * - reads go to the other bank
     - assertion "read returned a word of another dwell", 359 states
   * - the output half never swaps
     - assertion "new radial before the last one ended", 25,329 states
   * - the reader stops after gate 0 of a dwell
     - assertion "new radial before the last one ended", 23,990 states
   * - the cover "both halves loaded" made unreachable
     - run failed with the cover not hit, 462,448 states

The model leaves out the registers (among them the cut bit of ERRORS and
STATUS), ``radial_drop`` and its radial information, and the clutter
filter's side of a load, which drops the gates of a drain already under way.
It takes the setting with the first gate of the dwell, where the RTL copies
it at ``pulse_start`` of pulse 0 into one register, and it has no
pulse-context table. Gates come at least three cycles apart, so the write
queue never fills. A gate lost to a full queue is therefore not modelled,
and neither is a dwell closed because its last gate found the queue full or
a cut bank whose words are still queued when the writer lets it go. A cut
comes only while the writer fills a dwell, because a dwell start while the
writer is idle is an ordinary dwell start, and the progress property is
checked only with cuts at pulse boundaries. ``proc_rst`` lasts at least two
edges, as the three-stage ``rst_sync`` and the supervisor's gate give, and a
late pin capture takes the whole offered command or none of it. Radial
information is reduced to the dwell number, a setting of two values and the
invalid flag, the sizes to two pulses by two gates, the queue to two pairs
(four in the RTL), and data to the dwell number.

Verification
------------

``tests/corner/run.sh`` builds a Verilator testbench around the unit with a
functional ZBT model (``tests/corner/zbt_sram.sv``) and the behavioural I/O
cells in ``sim/prim``. The SRAM model takes commands from the pins,
writes the data driven in cycle t + 2, drives read data only in cycle t + 2
(a marker word otherwise), and flags contention, a missing turnaround cycle,
a write phase not driven by the FPGA and any other fixed pin out of its
state. The testbench also checks bank ownership against the pins every cycle,
that no bank goes from full to draining at an edge where
``tables_loading`` is high, and that read data only returns into a buffer
half that is being loaded. ``tests/corner/check.py`` compares every beat and
every drop, radial information and PRT setting included, with
``model/corner.py``, and fails a case with a load in which no full bank was
held. The cases are in ``tests/cases/corner.txt``. ``RTL_DIR`` names the RTL
under test and ``OUT_DIR`` the output folder.

.. list-table::
   :header-rows: 1
   :widths: 20 52 28

   * - Case
     - What it does
     - Result
   * - basic, stall
     - 3 and 4 dwells, fill and drain overlapping, ``vec_ready`` high or 30 %
     - pass
   * - read_write_read
     - 8 gates every 5 cycles against a busy reader, 1,827 direction changes
     - pass
   * - full_rate
     - 16 gates per pulse, one every 160 cycles, 3 dwells
     - pass, 264 cycles per vector
   * - overrun
     - ``vec_ready`` low until dwell 2 has started
     - pass, dwell 2 dropped
   * - reset
     - ``proc_rst`` in the middle of filling and draining, then a pulse
       start and a register read in the first cycle after the reset and the
       next dwell's first gate in the second. No beat of a dwell in flight
       may move after cycle r + 2 for a reset driven in cycle r.
     - pass
   * - fault_reset, fault_reset_drain
     - ``fault`` raised and dropped with ``proc_rst``, as the supervisor
       drives them, in the middle of filling and draining (dwell 1, pulse
       50) or while dwell 1 drains and dwell 2 fills (dwell 2, pulse 3).
       STATUS must show both banks free in the first cycle after the reset,
       and every later dwell must match the model.
     - pass
   * - fault_reset_reads
     - as ``fault_reset``, with ``proc_rst`` held for two edges only and
       raised in the first cycle from pulse 2 of dwell 1 in which every
       stage of the SRAM controller holds a read, while dwell 0 drains at
       60 % ready. The case fails if the reset is never raised.
     - pass
   * - fault, fault_stream
     - ``fault`` alone for 20 cycles from cycle f, while dwell 0 drains at
       10 % ready and dwell 1 fills, or while a gate vector streams with
       ``vec_ready`` high. STATUS bit 9 must read 1 when read in f + 10
       and 0 in f + 30, and every dwell must drain whole, as without the
       fault.
     - pass
   * - config_reset
     - ``cfg_rst`` alone for 6 cycles in the middle of dwell 1. A counter
       clear and a read during it are
       ignored, a read in the first cycle after it returns the count from
       before, and every beat still matches the model.
     - pass
   * - three_radials
     - dwell 2 refills bank 0 while dwell 0 waits in the buffer
     - pass
   * - ``release_-2`` to ``release_6``
     - dwell start from 2 cycles before to 6 after the last read of a drained
       bank, the other bank full
     - pass, dropped up to +4, accepted from +5
   * - cut
     - dwell 0 stops after pulse 39 and dwell 1 starts normally. Dwell 0
       must drain whole with ``invalid`` set, its last azimuth and missing
       fits from pulses 0 to 39 and its words of those pulses intact.
     - pass
   * - overflow
     - pulse 5 of dwell 0 brings its 16 gates one cycle apart, so the write
       queue fills. The lost gates' words are not compared.
     - pass, 5 gates lost
   * - setting, setting_three
     - each dwell with its own class and T1 (bits 14:0 used), carried with
       every beat of its bank, also while the buffer keeps a radial whose
       bank is refilled
     - pass
   * - setting_drop
     - a dropped dwell with a staggered setting: reason 2, class and T1 of
       pulse 0
     - pass, dwell 2 dropped
   * - setting_first_pulse
     - pulses 1 to 127 carry the next dwell's setting, so only pulse 0 has
       the dwell's own
     - pass, dwell 2 dropped
   * - loading_hold
     - ``tables_loading`` high from pulse 5 of dwell 1 for 15,000 cycles
       while dwell 0 drains. Dwell 0 drains whole, and dwell 1 waits full
       until the load closes.
     - pass, 4,216 cycles held
   * - loading_drop
     - a load from pulse 120 of dwell 0 for 14,000 cycles holds both banks
       full, so dwell 2 is dropped, and the two full banks drain in dwell
       order
     - pass, 13,336 cycles held
   * - loading_reset
     - ``proc_rst`` at pulse 50 of dwell 1 under a load that stays open
       after it, then a pulse start and a register read in the first cycle
       after the reset
     - pass, 3,887 cycles held
   * - clear_counters
     - as ``overrun``, with a clear of DROPS in the cycle of the
       ``radial_drop`` strobe, of RADIALS_IN in the cycle of every dwell
       start and of RADIALS_OUT in the cycle that loads the last beat of
       every radial (the cycle in which beat 126 of the last gate moves
       with ``vec_ready`` high). Each counter must read 1 at the end.
     - pass
   * - clear_cut, clear_overflow
     - as ``cut`` and ``overflow``, with ERRORS bit 1 cleared in the cycle
       of the dwell start that cuts dwell 0, or bit 0 in the cycle of every
       gate that finds the write queue full, and the counters as above.
       The bit must still be set at the end.
     - pass
   * - clear_counters_late, clear_cut_late, clear_overflow_late
     - the same clears one cycle after each event, which must leave every
       counter at 0 and ERRORS at 0
     - pass

At the end of every case the testbench reads ERRORS, writes 1 to both bits
and reads it again, then reads DROPS, RADIALS_IN and RADIALS_OUT. ERRORS
must read 2 after ``cut`` and ``clear_cut``, 1 after ``overflow`` and
``clear_overflow``, and 0 after every other case, and 0 after the write. The
counters are checked in the clear cases only.

.. list-table::
   :header-rows: 1

   * - Corner-turn RTL
     - Result
   * - release 1.1 (RTL of 87ad107) in the working tree on top of 453c42b,
       with the returned-read check and ``fault_reset_reads``
       (``OUT_DIR=... bash tests/corner/run.sh``)
     - 34 passed, 0 failed
   * - release 1.1 (RTL of 87ad107), ``make ci`` in the release run of
       1ea4298
     - 33 passed, 0 failed
   * - working tree on top of d78d78d, corner turn with the clear and
       abort fixes (``OUT_DIR=... bash tests/corner/run.sh``)
     - 33 passed, 0 failed
   * - 61c0083, with the abort and the clears of release 1.0
     - 28 passed, 5 failed: ``fault`` and ``fault_stream`` (the abort cut
       dwells 0 and 1 short, 10 and 62 of 512 beats of dwell 0 sent), and
       ``clear_counters``, ``clear_cut`` and ``clear_overflow`` (the
       cleared event lost, so DROPS, RADIALS_IN and RADIALS_OUT read 0 and
       ERRORS 0 for 2 and 0 for 1)
   * - working tree on top of b86fcb6 (corner turn unchanged since
       43b9740), before the clear and fault cases
     - 25 passed, 0 failed
   * - before the staggered update (corner turn of 85844bf) with a
       ``tables_loading`` port that nothing reads
     - 13 passed, 12 failed: the seven cases that drop a dwell (reason 0),
       ``setting``, ``setting_three`` (class and T1 zero) and the three
       ``loading`` cases (a bank drained under the load)

Two bugs were planted in copies of the RTL, when there were 14 cases, to see
the checks fail: read capture at the second edge (all 14 cases fail on data)
and no idle cycle from read to write (all 14 fail on turnaround and
contention). Single runs with other planted bugs showed the ownership check
(bank full when its last gate arrives), the stalled-beat check (buffer read
while ``vec_ready`` is low) and the fixed-pin check (``sram_oe_n`` high)
failing. The cut-dwell rule and the overflow bit were each removed once in a
copy of the RTL, which was thrown away afterwards. With ``cut_dwell`` tied
low, ``cut`` failed on ERRORS (0 for 2) and on ``invalid`` clear in the first
beat of dwell 0. Without the line that sets the overflow bit, ``overflow``
failed on ERRORS (0 for 1). In a copy with a second abort register,
``fault_stream`` failed on a beat in f + 4, and the earlier bound of f + 2
failed the same case on the RTL with one register. That abort has since
been removed, and ``fault`` and ``fault_stream`` now check that a fault
alone aborts nothing.

The clear cases were also run on a copy of 61c0083 in which an event in the
cycle of its clear counts or sets its bit after the clear. There the three
cases with clears in the event's cycle passed, as on 61c0083 those one
cycle later did, so the clears meet each event in exactly its own cycle.
Copies of the corner turn of the working tree with one fault each gave
these results, on the named cases only.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - STATUS bit 9 tied to 0
     - ``fault`` and ``fault_stream`` failed, STATUS 0x1C7 in f + 12
   * - ``bank_state`` not cleared by ``proc_rst``
     - ``fault_reset`` and ``fault_reset_drain`` failed, STATUS showing
       both banks draining in the first cycle after the reset, dwells
       dropped and the run not finishing

The model's ``proc_rst`` and cut faults were planted in copies of the
release 1.1 corner turn too, in the working tree on top of 453c42b. The
named cases ran with the returned-read check, and the copy that keeps its
reads was also run on every case with the release 1.1 testbench.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - ``half_state`` not cleared by ``proc_rst``
     - ``reset``, ``fault_reset``, ``fault_reset_drain`` and
       ``fault_reset_reads`` failed on beats of dwell 0 after the reset
   * - stages 2 to 4 of the controller's read flags not cleared by
       ``proc_rst``, so the reads in flight return after it
     - with the release 1.1 testbench 33 passed, 0 failed, because no half
       is loaded again that soon and no beat changes. With the
       returned-read check 32 passed and 2 failed: ``fault_reset_drain``
       and ``fault_reset_reads`` (read data returned into an empty half)
   * - ``queue_depth`` not cleared by ``proc_rst``
     - only ``fault_reset_drain`` failed (write into bank 0 while it was
       free)
   * - ``reading`` not cleared by ``proc_rst``
     - ``reset``, ``fault_reset``, ``fault_reset_drain`` and
       ``fault_reset_reads`` failed (read of bank 0 while it was free)
   * - the filling flags not cleared by ``proc_rst``
     - ``reset``, ``loading_reset``, ``fault_reset``, ``fault_reset_drain``
       and ``fault_reset_reads`` failed, STATUS showing a bank filling in
       the first cycle after the reset
   * - the writer keeps the cut dwell's bank for the next dwell
     - ``cut`` and ``clear_cut`` failed, every reset case passed
   * - a bank is full while the writer still holds it (``bank_held``
       left out)
     - ``basic``, ``cut`` and ``fault_reset_reads`` failed (write into
       bank 0 while it drained)

With its reset moved to pulse 2,000 of dwell 1, after the last dwell,
``fault_reset_reads`` failed on "proc_rst was never driven", so a case
whose reset never comes cannot pass.

Copies of the corner turn of 43b9740 with one fault each gave these results.

.. list-table::
   :header-rows: 1

   * - Fault
     - Result
   * - a drain starts whatever ``tables_loading`` is
     - 22 passed, 3 failed (the three ``loading`` cases)
   * - the younger of two full banks drains first
     - 24 passed, 1 failed (``loading_drop``)
   * - a dropped dwell sent with reason 0
     - 17 passed, 8 failed (every case that drops a dwell)
