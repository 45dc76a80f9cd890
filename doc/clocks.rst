Clock and reset plan
====================

The RSP runs in eight clock domains from four sources. The three ADC data
clocks come in on their own pins and clock the capture logic directly. One of
them, adc_h_clk, is the reference of PLL_PROC, which makes proc_clk for the
whole signal chain and the phase-shifted sram_clk, so the processing clock is
frequency-locked to the samples. The Ethernet transmit clock comes from a
25 MHz oscillator through PLL_ETH, the receive clock comes from the PHY, and
the control clock comes from a 48 MHz oscillator that depends on neither the
radar reference nor the PHY, so it can supervise both. All clocks are made or
passed through in ``rtl/top/clock_gen.sv``.

Clocks
------

============  =========  ==================================  ====================================================
Clock         Frequency  Source                              Domain contents
============  =========  ==================================  ====================================================
adc_h_clk     96 MHz     adc_h_dco, G2 (PCLKT6_1)            ADC H capture, lane alignment, crossing write side
adc_v_clk     96 MHz     adc_v_dco, G3 (PCLKT7_1)            ADC V, likewise
adc_b_clk     96 MHz     adc_b_dco, J19 (PCLKT2_1)           ADC B, likewise
proc_clk      96 MHz     PLL_PROC CLKOP through DCCA         pulse timer, signal chain, corner turn, framer
sram_clk      96 MHz     PLL_PROC CLKOS, 255 degrees         the ODDRX1F that forwards the SRAM clock
eth_tx_clk    125 MHz    PLL_ETH CLKOP                       MAC transmit, RGMII TXC forwarded by ODDRX1F
eth_rx_clk    125 MHz    rgmii_rxc, L20 (PCLKT3_1)           MAC receive and frame filter
ctrl_clk      48 MHz     osc_48m, L19 (PCLKT3_0)             register link and bus, supervision, alarms, SPI, MDIO
============  =========  ==================================  ====================================================

Inside ``clock_gen`` the PLL_PROC CLKOS output is called ``sram_phase_clk``,
because the top-level port ``sram_clk`` is the forwarded copy of it. A single
ECP5 PLL cannot make both 125.000 and 48.000 MHz from one reference (a 48 MHz
reference gives 124.8 MHz at best, and 25 MHz gives 46.875 MHz), which is why
the board carries two oscillators.

PLL settings
------------

PLL_ETH is fed back from CLKOP, so CLKOP is aligned to CLKI at the PLL.
PLL_PROC is fed back from CLKOS2, an output that exists only for the loop.
The loop aligns CLKOS2 with CLKI, and CLKOP, which drives proc_clk, can then
sit at a phase of its own. Both feedbacks are routed over the fabric. The
CLKOP and CLKOS settings of PLL_PROC and the settings of PLL_ETH were computed
with ``ecppll`` (Project Trellis 1.4) using these commands, and the instance
parameters in ``clock_gen`` are copied from its output::

   ecppll -n pll_proc -i 96 -o 96 --clkout1 96 --phase1 255 --reset
   ecppll -n pll_eth -i 25 -o 125

``ecppll`` has no option for the feedback output, so CLKOS2 and
``FEEDBK_PATH`` were added by hand. CLKOS2 takes CLKOP's divider, and its
phase is counted from CLKOP's CPHASE and FPHASE like the phase of CLKOS.

==========  =========  ========  =========  ===  ==========  =========  ======  ======  ==============
PLL         Site       CLKI      CLKI_DIV   FB   VCO         Output     DIV     CPHASE  FPHASE
==========  =========  ========  =========  ===  ==========  =========  ======  ======  ==============
PLL_PROC    LL corner  96 MHz    1          1    576 MHz     CLKOP      6       2       0
PLL_PROC                                                     CLKOS      6       6       2
PLL_PROC                                                     CLKOS2     6       5       4
PLL_ETH     LR corner  25 MHz    1          5    625 MHz     CLKOP      5       2       0
==========  =========  ========  =========  ===  ==========  =========  ======  ======  ==============

``ecppll`` reports "VCO frequency: 576" and "clkout1 phase shift: 255 degrees"
for PLL_PROC, and "VCO frequency: 625" and "clkout0 frequency: 125 MHz" for
PLL_ETH. Both VCOs are inside the 400 to 800 MHz range. The phase of an
output is set in eighths of a VCO period, which at 576 MHz is 0.217 ns or
7.5 degrees of proc_clk. CLKOS leads CLKOP by (6 - 2) x 8 + 2 = 34 eighths,
which is 255 degrees or 7.38 ns. CLKOS2 sits (5 - 2) x 8 + 4 = 28 eighths
after CLKOP, so with CLKOS2 aligned to the reference CLKOP follows it by
48 - 28 = 20 eighths, which is 150 degrees or 4.34 ns. The reason for that
phase is given under "Choosing the phase" below. CLKOS keeps its distance
from CLKOP, so the SRAM timing is the same as with CLKOP as the feedback.

PLL_PROC has its reset input enabled and driven by ``pll_proc_rst`` from the
supervisor. PLL_ETH runs from power-up without a reset. Both LOCK outputs
leave ``clock_gen`` unsynchronized as ``proc_locked`` and ``eth_locked``.

The PLL sites are fixed by ``BEL`` attributes on the instances, because
nextpnr-ecp5 applies ``LOCATE`` only to I/O cells and would otherwise pick the
PLL nearest the reference pin. PLL_ETH must sit in the lower-right corner,
where osc_25m (U16) is the dedicated PLL input. PLL_PROC is fed from the
adc_h_dco clock network and sits in the lower-left corner, the site nearest
bank 6. Every full place and route in runs/pnr routes both PLLs at these two
sites from these pins. The other two sites were not tried.

The sram_clk phase
~~~~~~~~~~~~~~~~~~

The SRAM read data is captured on the third proc_clk edge after the read
command, and sram_clk must reach the SRAM late enough for the command to be
set up and early enough for the read data to be held at that third edge. The
I/O timing budget works both limits out from the assumed SRAM figures and the
routed I/O delays and finds a window from 188 to 315 degrees on seed 2 of the
fifteenth run. We set the phase to 255 degrees, close to the middle, which
leaves 1.9 and 1.7 ns at the two edges of the window for board and
clock-tree figures that are not yet known.

The proc_clk gate
~~~~~~~~~~~~~~~~~

proc_clk is the PLL_PROC CLKOP output through a DCCA. Its enable comes from
``proc_clk_en`` in ctrl_clk. We pass it through two flops on the ungated
CLKOP and one flop on the falling edge of CLKOP, so the DCCA enable only ever
changes while the clock is low and no shortened pulse can reach the proc
domain. The gate follows ``proc_clk_en`` within four proc_clk cycles. The
retiming flops have no reset.

nextpnr does not time a DCCA enable, so ``scripts/timing_paths.py --hold``
compares the window in which ``gate_open`` changes at the DCCA with the low
phase of CLKOP there after every place and route. The three gate flops get
CLKOP over fabric routing, and left to the placer they sit far from the
DCCA: in the ninth run the enable arrived 9.6 to 10.7 ns after the falling
edge that launches it, in the next high phase (runs/pnr/hold.md). The
floorplan therefore holds them to a region beside the DCCA
(doc/floorplan.rst). With it the enable changes 2.98 to 3.82 ns after the
falling edge on all four seeds of the fourteenth run, at least 1.39 ns before
the rising edge (runs/pnr/14_floorplan.md), at least 1.367 ns before it
on all four seeds of the sixteenth run (runs/pnr/16_final_rtl.md) and at
least 1.250 ns before it on all four seeds of the nineteenth
(runs/pnr/19_trigger_lookahead.md), and at least 1.322 ns before it on all
four seeds of the twenty-eighth, the release 1.1 netlist
(runs/pnr/28_grouped_enables.md). The check fails a run in which it finds
no gate enable.

A PLL reset can end a CLKOP high phase early, and such a runt pulse would
reach block RAMs whose contents are kept across a restart. ``clock_gen``
therefore holds the PLL_PROC reset off until the gate has closed, so the
supervisor may drop ``proc_clk_en`` and raise ``pll_proc_rst`` in the same
cycle. If CLKOP has stopped, the reset waits until it runs again, which is
harmless because a stopped clock makes no pulses.

Clock presence
~~~~~~~~~~~~~~

Each data clock drives a four-bit counter and a toggle flop that changes
whenever the counter wraps, so ``adc_present_toggle[n]`` is a 3 MHz square
wave with a half period of 167 ns, or eight ctrl_clk cycles. The supervisor
synchronizes the toggles with ``cdc_sync`` and declares a clock lost when its
toggle has not changed for 2 us, which is six half periods. The counters and
toggles have no reset and are not in any ADC domain reset. They keep running
while the ADC domains are held in reset, so a returning clock is seen at once.
Bit 0 is adc_h_clk, bit 1 adc_v_clk and bit 2 adc_b_clk.

Clock crossings
---------------

Every signal that leaves its domain goes through one of the shared cells in
``rtl/common`` or through the ADC crossing. The routed-delay bound is the
largest delay allowed from the launching flop to the first flop of the
receiving side. It keeps a Gray pointer or a held data word from arriving
later than the synchronizer expects. nextpnr does not hold these paths to a
constraint, but after routing it reports the worst delay between every pair
of clocks, and ``scripts/check_crossings.py`` compares each with the bound of
its pair below.

==============================  ==================================  ==============================  =========
Crossing                        Signals                             Method                          Bound
==============================  ==================================  ==============================  =========
adc_x_clk to proc_clk (x3)      ADC samples, write pointer          four-entry buffer, fixed read   see below
                                                                    point, slip check (adc_cross)
ctrl_clk to proc_clk and back   cfg_wr, cfg_rd, cfg_addr,           cdc_handshake (proc_bridge)     10.4 ns
                                cfg_wdata, cfg_rdata
ctrl_clk to adc_x_clk and back  lane alignment control and status   cdc_handshake, cdc_sync         10.4 ns
proc_clk to ctrl_clk            open notice with radial, azimuth    toggle, cdc_sync (supervisor)   20.8 ns
proc_clk to ctrl_clk            eth_tx flush notice with radial     toggle, cdc_sync (supervisor)   20.8 ns
proc_clk to ctrl_clk            slip[2:0]                           cdc_sync                        20.8 ns
ctrl_clk to proc_clk            restart number                      cdc_handshake (supervisor)      10.4 ns
ctrl_clk to proc_clk            azimuth                             cdc_handshake (encoder)         10.4 ns
ctrl_clk to proc_clk            ``fault`` as a level                cdc_sync and a register         10.4 ns
                                                                    (corner_turn)
ctrl_clk to adc_x_clk           bit order (``CONTROL`` 3:1)         cdc_sync (adc_capture_core)     10.4 ns
eth_tx_clk to proc_clk          eth_tx_rst as a level               cdc_sync (supervisor)           8.0 ns
eth_tx_clk to ctrl_clk          eth_tx_rst released                 rst_sync (supervisor)           none
adc_x_clk to ctrl_clk           adc_present_toggle[2:0]             toggle, cdc_sync                20.8 ns
PLL lock to ctrl_clk            proc_locked                         cdc_sync (supervisor)           20.8 ns
PLL lock to eth_tx_clk          eth_locked into the eth_tx reset    rst_sync (rsp_top)              none
ctrl_clk to proc_clk gate       proc_clk_en                         two flops and a falling-edge    10.4 ns
                                                                    flop on CLKOP (clock_gen)
proc_clk to eth_tx_clk          moments and time-series frames      cdc_frame_fifo, Gray pointers   8.0 ns
ctrl_clk to eth_tx_clk          alarm, status and reply frames      cdc_frame_fifo, Gray pointers   8.0 ns
eth_rx_clk to ctrl_clk          received frames after the FCS       cdc_frame_fifo, Gray pointers   8.0 ns
eth_tx_clk to ctrl_clk          radial_sent, reply_left             cdc_handshake (eth_top)         8.0 ns
eth_tx_clk to ctrl_clk          reply_sent for the reboot           toggle, cdc_sync (flash_ctrl)   8.0 ns
ctrl_clk to eth_tx_clk          addresses and host port             cdc_handshake (eth_top)         8.0 ns
ctrl_clk to eth_rx_clk          OUR_MAC                             cdc_handshake (eth_top)         8.0 ns
eth_tx_clk to ctrl_clk          TX_FRAMES, TX_FAILED                cdc_handshake (eth_top)         8.0 ns
eth_rx_clk to ctrl_clk          receive counters                    cdc_handshake (eth_top)         8.0 ns
phy_int_n pin to ctrl_clk       PHY interrupt level                 cdc_sync (eth_top)              none
ssi_data pin to ctrl_clk        encoder data line                   cdc_sync (encoder)              none
ctrl_clk to every domain        domain resets                       rst_sync                        none
eth_tx_clk to eth_rx_clk        eth_tx_rst into the receive reset   rst_sync (eth_top)              none
proc_clk, ctrl_clk to eth_tx    queue flush for the transmitter     rst_sync (eth_top)              none
==============================  ==================================  ==============================  =========

For the handshakes the bound is one period of the receiving clock, because the
held data word is sampled no earlier than two receiving edges after the
request toggles. For the Gray pointers and toggles it is one period of the
faster of the two clocks, so that at most one bit of a pointer is in flight
when it is sampled. A reset crossing needs no bound because ``rst_sync``
asserts asynchronously and releases on the receiving clock. An input pin
with no clock of its own, such as ``phy_int_n`` or ``ssi_data``, carries a
single level, so it needs no bound either. nextpnr reports its path as asynchronous, and the
crossing check lists it without a verdict.

The routed report gives one worst path per pair of clocks, which may be a
reset path or a data path, so each pair is held to the tightest bound of the
crossings it carries. For that reason each ADC reset synchronizer is fed by
a ctrl_clk flop of its own (``adc_reset_in``, set at once by ctrl_rst)
rather than by a gate on ctrl_rst's wide net, which took 11.4 ns into
adc_b_clk on one seed of the seventeenth run. The Ethernet unit's crossings
take their ctrl_clk reset from one such flop (``crossing_rst`` in
``eth_top``), and the eth_tx reset request from another (``eth_tx_reset_in``
in ``rsp_top``), because the same net took 7.5 ns into an eth_tx reset
synchronizer on seed 4 of the twentieth run and 7.0 ns into the receive
reset on seed 1 of the twenty-third, against the 8.0 ns bound. The flop
asserts with ctrl_rst and releases one ctrl_clk cycle after it, so these
crossings stay in reset one cycle longer than the rest of the control
plane, and their ports read as not ready meanwhile. A pair that the routed
design has and this table does not is an unlisted crossing and fails the
check.

Routed-delay bounds by clock pair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Bound ns
     - Crossings
   * - ctrl_clk
     - proc_clk
     - 10.4
     - register bridge request, azimuth, restart number, fault level, reset of the crossing cells
   * - proc_clk
     - ctrl_clk
     - 10.4
     - register bridge reply, open notice, eth_tx flush notice, slip flags
   * - ctrl_clk
     - proc_pll_clk
     - 10.4
     - proc_clk_en into the gate flops of clock_gen
   * - ctrl_clk
     - adc_h_clk
     - 10.4
     - lane alignment command, bit order, domain reset
   * - ctrl_clk
     - adc_v_clk
     - 10.4
     - lane alignment command, bit order, domain reset
   * - ctrl_clk
     - adc_b_clk
     - 10.4
     - lane alignment command, bit order, domain reset
   * - adc_h_clk
     - ctrl_clk
     - 10.4
     - alignment result, presence toggle
   * - adc_v_clk
     - ctrl_clk
     - 10.4
     - alignment result, presence toggle
   * - adc_b_clk
     - ctrl_clk
     - 10.4
     - alignment result, presence toggle
   * - adc_h_clk
     - proc_clk
     - 10.4
     - ADC samples and write pointer (the window check below is separate)
   * - adc_v_clk
     - proc_clk
     - 10.4
     - ADC samples and write pointer
   * - adc_b_clk
     - proc_clk
     - 10.4
     - ADC samples and write pointer
   * - proc_clk
     - adc_h_clk
     - 10.4
     - reset of the ADC crossing
   * - proc_clk
     - adc_v_clk
     - 10.4
     - reset of the ADC crossing
   * - proc_clk
     - adc_b_clk
     - 10.4
     - reset of the ADC crossing
   * - proc_clk
     - eth_tx_clk
     - 8.0
     - frame FIFO write pointers and resets
   * - eth_tx_clk
     - proc_clk
     - 8.0
     - frame FIFO read pointers and resets, eth_tx_rst level to the supervisor
   * - ctrl_clk
     - eth_tx_clk
     - 8.0
     - alarm, status and reply FIFO pointers, transmit configuration, resets
   * - eth_tx_clk
     - ctrl_clk
     - 8.0
     - FIFO read pointers, radial_sent, reply_sent, counters, eth_tx_rst release
   * - ctrl_clk
     - eth_rx_clk
     - 8.0
     - receive FIFO read pointer, receive configuration, resets
   * - eth_rx_clk
     - ctrl_clk
     - 8.0
     - receive FIFO write pointer, counters
   * - eth_tx_clk
     - eth_rx_clk
     - 8.0
     - eth_tx_rst into the receive reset

The ADC crossings are mesochronous. The write side moves one entry every
data clock and the read side reads one entry behind the synchronized write
pointer. Because proc_clk is locked to adc_h_clk, the read point after every
restart is the same only if the write pointer never changes within 2.5 ns of
the proc_clk edge that samples it. We call the time from the arrival of a
pointer change at the data pin of the first synchronizer flop
(``pointer_sync.meta``) to the next proc_clk edge at that flop's clock pin
the pointer phase. With a period of 10.416 ns it must lie between 2.5 and
7.916 ns, for all three ADCs. The 2.5 ns guard on each side must also hold
the flop's setup and hold time and the static phase offset and jitter of
PLL_PROC, for which we have no figures. A sample of H-V skew moves the system
differential phase by 360 deg x f_IF / 96 MHz, so a crossing that lands on
the other side of an edge after a restart is a real error and not a cosmetic
one.

ADC crossing window
~~~~~~~~~~~~~~~~~~~

Take time zero at the adc_h_dco pin. The write-pointer flop of channel x is
clocked at

   s + (LVDS buffer) + (pad to DCCA) + G_x

where s is the DCO skew of ADC x against ADC H at the FPGA pins (zero for H,
``adc_dco_skew`` for V and B) and G_x is the insertion delay of its primary
network. PLL_PROC takes CLKI from the adc_h_dco network after an insertion
G_ref. Its feedback CLKFB is routed over the fabric from CLKOS2 in
F = 0.628 to 0.718 ns (seeds 1 and 2). The PLL lines CLKOS2 + F up with CLKI
and CLKOP follows CLKOS2 by the phase P, so the synchronizer flop is clocked
at

   (LVDS buffer) + (pad to DCCA) + G_ref - F + P + 0.150 + G_p

with 0.150 ns from CLKOP to the gate DCCA and G_p the proc_clk insertion.
The loop does not compensate the proc_clk network, because the feedback
leaves the PLL before the DCCA. The pad terms are alike for the three DCOs
(for H they are the same path), so the pointer phase is

   G_ref - F + P + 0.150 + (G_p - G_x) - s - (clock to Q) - route

We take G_ref over the whole ``global_insertion`` range of 2.0 to 3.0 ns,
and G_p - G_x within +/- ``clock_skew``, because both are primary networks
that end at fabric flops. Every other term comes from the routed SDF. For
example, bit 0 of the H pointer on seed 2 has a clock to Q of 0.329 to
0.395 ns and a route of 0.311 to 0.380 ns, which gives at the early end

   2.0 - 0.718 + 4.340 + 0.150 - 0.3 - 0.395 - 0.380 = 4.697 ns

and 6.522 ns at the late end, both inside the window.

Choosing the phase
~~~~~~~~~~~~~~~~~~

Release 1.0 fed PLL_PROC back from CLKOP itself, which is P = 0. The H
pointer change then lands 0.2 to 2.2 ns ahead of the edge, and V and B, with
their DCO skew and longer pointer routes, land anywhere from 1.2 ns after
the edge to 3.2 ns before it. On seed 2, with P set back to zero in a copy
of the routed netlist, the six pointer bits span -1.189 to 3.182 ns (V sets
both ends). That spread of 4.371 ns fits the 5.416 ns window with about 0.52
ns on each side, and it is centred when

   P = (2.5 + 7.916) / 2 - (-1.189 + 3.182) / 2 = 4.21 ns

Seed 1 of the twenty-second run gives 4.42 ns by the same rule. P is set in
VCO eighths of 0.217 ns, and 20 eighths (4.340 ns, 150 degrees) lies
between the two. On seed 2 of that netlist (``make pnr SEED=2`` on the
working tree on top of 5ffd3eb) it left 0.394 ns at the worst end, against
0.434 ns for 19 eighths and 0.177 ns for 21.

The phase of the feedback output itself is taken out by the loop, so CLKOP
can only move against the reference if another output carries the feedback.
CLKOS is taken by sram_clk, and CLKOS2 is free. We kept the feedback on the
fabric, as in release 1.0, because its route F is in the SDF and the window
check reads it from there. An internal feedback path has no figure in the
SDF.

The results on seed 2 of the release 1.1 netlist, the committed seed of
the twenty-eighth run (``make pnr-seeds`` on the RTL of 87ad107,
runs/pnr/28_grouped_enables.md), are below. The allowed DCO skew is the
assumed 1.0 ns plus the margin on that side.

======== ================ ========== =========== ================
Channel  Pointer phase ns Low margin High margin DCO skew allowed
======== ================ ========== =========== ================
H        3.927 to 6.392   1.427      1.524       (on chip)
V        3.163 to 7.399   0.663      0.517       -1.517 to 1.663
B        3.501 to 7.392   1.001      0.524       -1.524 to 2.001
======== ================ ========== =========== ================

Both V and B hold the assumed ``adc_dco_skew`` of 1.0 ns either way. Seed 1
of the same run leaves only 0.023 ns on V, because its pointer route is
about 0.9 ns longer, and allows a V DCO skew of -1.866 to 1.023 ns. A board
whose V skew may exceed that needs the committed seed's routing.

``scripts/adc_window.py`` does this for both pointer bits of every channel
on the routed netlist and SDF of one seed. It follows each write_gray flop
through any LUTs to the one register it reaches in another domain, traces
both clocks back to their pads and the PLL, takes P from the PLL's phase
settings, and reads the assumed figures from the I/O timing budget. It
reports the phase range of every bit, the margin to each end of the window,
and the range of DCO skew that would still fit. It fails on a phase outside
the window and exits with an error when the SDF is missing or has an
unparsed line, when a pointer flop, its path or the synchronizer's timing
check is missing, when PLL_PROC is not fed back over the fabric from one of
its own enabled outputs, when CLKOP or the feedback output runs at another
frequency than the reference, or when a figure is not in the table.
``flow/pnr_checks.sh`` runs it on every seed and writes ``adc_window.txt``
beside the routed design.

Crossing phase in simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The simulation has no clock-network delays. adc_h_clk reaches the PLL model
and the H write-pointer flops at the same instant, and the pointer changes in
the time step of its clock edge. A PLL model that lined its feedback output
up with CLKI exactly would put release 1.0's proc_clk edge in that same time
step, and the synchronizer would take the old pointer and deliver every
sample one period later than the device does. The EHXPLLL model therefore
takes its reference ``SIM_REFERENCE_DELAY`` after CLKI. The default is the
part of the board delay that the fabric feedback leaves uncompensated:

   SIM_REFERENCE_DELAY = G_ref - F + 0.150 = 2.5 - 0.673 + 0.150 = 1.977 ns

with the middle of the assumed ``global_insertion`` for G_ref, the middle of
the routed F, and G_p taken equal to G_x. It is an assumed figure, like the
insertion it comes from. Because it is the model's default, release 1.0's
``clock_gen`` gets it as well. It delays every output of the PLL together, so
sram_clk keeps its phase against proc_clk. PLL_ETH gets the same delay
against osc_25m, which no other logic sees.

In simulation the H pointer is then sampled about 2 ns after its change with
release 1.0's clocking and about 6.3 ns after it with P = 20 eighths. Both
fall in the first case of the latency rule in the capture specification, so
the latency does not change. The top-level testbench counts it from its own
launch counter to its probe of ``adc_x_data`` (runs/pll_latency.md):

=================================  =================  =======
Clocking                           EHXPLLL model      Latency
=================================  =================  =======
release 1.0, CLKOP feedback        release 1.0        10
release 1.0, CLKOP feedback        reference delay    9
release 1.1, CLKOS2 feedback       reference delay    9
=================================  =================  =======

The phase does move one thing in simulation. The supervisor ends a restart
on ctrl_clk edges, and when such an edge falls in the 4.34 ns between the two
proc_clk phases, the new phase sees it one proc_clk edge earlier against the
ADC samples. That epoch then starts one sample earlier. The testbench places
its echoes by launch count and not by trigger, so the frames of that epoch
differ from release 1.0's while the design still matches the chain model. In
the CI case this happens at the restart that opens the second epoch. On the
board a restart is asynchronous to the ADC samples in either release, and no
frame depends on where it falls.

Resets
------

Every domain has one active-high reset named after its clock (``ctrl_rst``,
``proc_rst``, ``adc_h_rst`` and so on). It is asserted asynchronously and
released on a rising edge of its own clock by ``rst_sync``. proc_rst and
proc_cfg_rst reach nearly every flop of the processing domain, and their
release must reach all of them within one proc_clk cycle, so each leaves its
``rst_sync`` through a DCCA onto a primary clock net. A reset of either
side of a crossing flushes both sides, and the port reads as not ready until
both are out of reset. What each domain loses in its reset is stated in the
interface document.

Each ``rst_sync`` has three stages, so a reset is released on the third
rising edge of its own clock after its last source falls. A domain whose
clock has stopped stays in reset until the clock returns.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Asserted by
     - Released when
   * - ctrl_rst
     - power-up only (a 16-cycle counter cleared at configuration)
     - the counter has run out
   * - proc_cfg_rst
     - ctrl_rst
     - proc_clk runs after ctrl_rst, that is at the first proc_clk edges
       after the supervisor opens the gate
   * - adc_x_rst
     - ctrl_rst, supervisor (``adc_rst_req``), ``TEST_RESET`` bits 1 to 3
     - all three data clocks have run for 1 ms
   * - proc_rst
     - ctrl_rst, supervisor (``proc_rst_req``), ``TEST_RESET`` bit 0
     - lock, lane check and proc_clk enable are done
   * - eth_tx_rst
     - ctrl_rst, PLL_ETH unlocked, ``TEST_RESET`` bit 4
     - PLL_ETH is locked and no test pulse runs
   * - eth_rx_rst
     - ctrl_rst, eth_tx_rst, ``TEST_RESET`` bit 5
     - all three have ended and the PHY's RXC runs

At power-up the release order is ctrl_rst first, then eth_tx_rst once
PLL_ETH locks, and eth_rx_rst. The supervisor starts with the ADC domains,
the proc domain and PLL_PROC in reset and proc_clk gated. Once all three data
clocks have run for 1 ms it releases the ADC resets and ``pll_proc_rst``,
waits for ``proc_locked``, checks the lanes with the ADC test pattern, opens
the proc_clk gate and releases proc_rst 16 ctrl_clk cycles later. The
presence dividers are the only logic of the data clocks outside every reset.

Clock fault and restart
-----------------------

The supervisor declares a clock fault when a presence toggle is quiet for
2 us, when PLL_PROC loses lock, or when any ADC crossing reports a slip. It
then closes the proc_clk gate, asserts the proc and ADC domain resets and
``pll_proc_rst`` in the same ctrl_clk cycle, raises ``fault``, sets the sticky
clock-fault status bit and queues an alarm frame. Every radial on the
in-flight list is then sent to the alarm framer as invalid with the
clock-fault reason. proc_clk stops within four cycles, and the PLL reset
follows once the gate is closed. Because proc_rst is asserted in the same
ctrl_clk cycle and the gate passes at least two more proc_clk edges, the
synchronously reset SRAM pin registers are idle before proc_clk stops, while
sram_clk runs on.

The restart is the power-up sequence from the point where all three data
clocks have run for 1 ms. Nothing is reconfigured, and acquisition resumes
at the next dwell. A slip without a lost clock also goes through the full
restart, which is what brings the crossing back to its fixed read point. The
state machine, its timers and its status bits are specified in the supervisor
section of the specification.

Verification
------------

``tests/pins/run.sh`` runs the behavioural PLL model with the PLL_PROC and
PLL_ETH settings in Icarus and in Verilator. It checks lock, the CLKOS phase
(255 degrees within 1 degree), CLKOS2 at the reference delay after CLKI and
CLKOP 20 eighths after CLKOS2 (each within 10 ps), the CLKOP and PLL_ETH
periods, the DCCA gate, lock loss with the outputs running on when the
reference stops, relock, and the PLL reset. A second testbench drives ``clock_gen`` through five faults
with the gate and the PLL reset changed in the same ctrl_clk cycle at random
points of the proc_clk period and requires that no proc_clk phase is shorter
than 5 ns. It also checks that the presence toggles run, stop with their clock
and return with it. A copy of ``clock_gen`` without the reset hold-off is run
as well and must fail the runt-pulse check. The same script packs the
whole design with nextpnr, with every pin constrained. The routed-delay bounds
of the crossing table are checked on every full place and route by
``scripts/check_crossings.py``, and the ADC pointer phase by
``scripts/adc_window.py``.
