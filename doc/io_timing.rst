I/O timing budgets
==================

Every external interface of the RSP has a timing budget, recomputed from the
routed design by ``make io-timing SEED=n``. The target runs
``scripts/io_budget.py`` on ``build/pnr/seedn``. For each port it follows
the routed netlist from the pad to the register behind it and adds up three
kinds of figure:

* route and fabric cell delays from ``routed.sdf``, the SDF that nextpnr-ecp5
  writes for the routed design,
* the pad buffers and the registers of the I/O logic, from the speed 8 cell
  timing of the Trellis database, because nextpnr does not time them,
* assumed part, board and clock-network figures, all in one table below.

The script reads that table from this document, so the figures below are the
ones it uses. It fails when the SDF or the routed netlist is missing, when a
port of an interface is not in the routed design or has no register behind
it, when an SDF line or a table value cannot be parsed, when a port of
``rsp_top`` has neither a budget nor a written reason for having none, and
when any margin is negative. Its report goes to
``build/pnr/seedn/io_budget.txt``. Times are in ns, T is the period of the
clock concerned, and a range "a to b" is the minimum and maximum corner.

What the model gives
--------------------

nextpnr-ecp5 0.11.1 times the fabric well but leaves most of the I/O path
out. The table lists what its SDF holds for the I/O cells and what the budget
uses instead.

=====================================  ======================================  ==========================================
Figure                                 nextpnr's SDF                           Budget
=====================================  ======================================  ==========================================
pad buffer (PIO), in and out           absent                                  Trellis database by I/O standard
I/O register clock to output           absent for OREG, TSREG and ODDRX1F,     Trellis database by register mode
                                       a 0.5 ns placeholder on inputs
I/O register setup, hold               0.1 and 0 ns placeholders               Trellis database by register mode
DELAYF and DELAYG tap delay            absent (0.1 ns from INDD to DI)         the ADC alignment absorbs it; a DELAYG
                                                                               or a tied DELAYF adds DEL_VALUE assumed
                                                                               steps
clock pad or PLL output to DCCA        0.25 ns from a pad, 0.15 ns from a PLL  SDF
primary clock network                  0 ns from the DCCA to every clock pin   ``global_insertion`` and ``clock_skew``
                                                                               assumed
PLL phase between CLKOP and CLKOS      absent                                  from the PLL's phase settings
USRMCLK to the MCLK pin                absent                                  ``usrmclk_delay`` assumed
fabric flops, LUTs and routes          full                                    SDF
=====================================  ======================================  ==========================================

Because the clock network has no delay in the model, an interface whose
launch and capture clocks both come from the same root loses nothing by it
except the skew, which the budget takes as ``clock_skew``. The RGMII receive
path is the exception. Its data pass a fixed delay while RXC passes through
the clock network, so the budget needs the absolute insertion delay and the
tap delay, and both are assumptions.

Assumed figures
---------------

No ADC, SRAM, PHY or flash part has been bought and no board laid out, so
every part and board figure is assumed. The clock-network figures are
assumed too, because neither nextpnr nor the Trellis database has them. The
MDIO figures are those that IEEE 802.3 clause 22 requires of every PHY.

.. list-table:: Assumed part, board and clock-network figures
   :header-rows: 1

   * - Name
     - Figure
     - Value ns
     - Source
   * - ``global_insertion``
     - PCLK pin through DCCA and the primary network to an I/O register
     - 2.0 to 3.0
     - assumed, not in the timing database
   * - ``clock_skew``
     - skew between two clock pins of one primary clock, of two outputs of one PLL, or of two primary
       clocks at fabric flops
     - 0.3
     - assumed, not in the timing database
   * - ``delay_step``
     - DELAYF and DELAYG step, 0.025 nominal (the simulation models' figure) +/- 12 %
     - 0.022 to 0.028
     - assumed, not in the timing database
   * - ``delay_range``
     - DELAYF range, 128 steps
     - 2.816 to 3.584
     - assumed, 128 x ``delay_step``
   * - ``usrmclk_delay``
     - USRMCLK input to the MCLK pin
     - 0 to 10
     - assumed, not in the timing database
   * - ``adc_valid``
     - ADC data valid before and after each DCO edge
     - 1.5
     - assumed ADC part
   * - ``adc_pattern_delay``
     - chip select rising at the end of a test-pattern write to the new pattern at the ADC pins, 13 samples
     - 0 to 135
     - assumed ADC part
   * - ``adc_dco_skew``
     - DCO of ADC V or B at its FPGA pin against the H DCO at its pin
     - -1.0 to 1.0
     - assumed ADC part and board
   * - ``adc_lane_skew``
     - pair-to-pair skew of one ADC on the board
     - 0.1
     - assumed board
   * - ``adc_drift``
     - drift after alignment, temperature and supply
     - 0.3
     - assumed ADC part and board
   * - ``sram_tkq``
     - SRAM clock to data valid
     - 3.5
     - assumed SRAM part
   * - ``sram_toh``
     - SRAM data hold from clock
     - 1.5
     - assumed SRAM part
   * - ``sram_tas``
     - SRAM address and control setup
     - 1.5
     - assumed SRAM part
   * - ``sram_tah``
     - SRAM address and control hold
     - 0.5
     - assumed SRAM part
   * - ``sram_tds``
     - SRAM data setup
     - 1.5
     - assumed SRAM part
   * - ``sram_tdh``
     - SRAM data hold
     - 0.5
     - assumed SRAM part
   * - ``sram_tlz``
     - SRAM clock to output low-Z
     - 1.5
     - assumed SRAM part
   * - ``sram_thz``
     - SRAM clock to output high-Z
     - 3.5
     - assumed SRAM part
   * - ``sram_trace``
     - SRAM trace, every pin and the clock
     - 0.2 to 0.6
     - assumed board
   * - ``phy_txc_delay``
     - PHY internal TXC delay
     - 1.5 to 2.5
     - assumed PHY part
   * - ``phy_setup``
     - PHY setup after its TXC delay
     - 1.0
     - assumed PHY part
   * - ``phy_hold``
     - PHY hold after its TXC delay
     - 1.0
     - assumed PHY part
   * - ``rgmii_tx_board_skew``
     - TXD and TX_CTL against TXC at the PHY
     - 0.3
     - assumed board
   * - ``phy_rx_valid``
     - RXD and RX_CTL valid before and after each RXC edge at the FPGA pins, PHY delay on
     - 1.2
     - assumed PHY part and board
   * - ``slow_trace``
     - trace of the MDIO, SPI and encoder lines
     - 0 to 2
     - assumed board
   * - ``mdio_setup``
     - MDIO setup to MDC at the PHY
     - 10
     - IEEE 802.3 clause 22
   * - ``mdio_hold``
     - MDIO hold from MDC at the PHY
     - 10
     - IEEE 802.3 clause 22
   * - ``mdio_output``
     - PHY MDC to MDIO output
     - 0 to 300
     - IEEE 802.3 clause 22
   * - ``adc_spi_setup``
     - ADC SDIO setup to SCLK
     - 5
     - assumed ADC part
   * - ``adc_spi_hold``
     - ADC SDIO hold from SCLK
     - 5
     - assumed ADC part
   * - ``adc_spi_output``
     - ADC SCLK falling edge to SDIO output
     - 0 to 20
     - assumed ADC part
   * - ``flash_setup``
     - flash data setup
     - 2
     - assumed flash part
   * - ``flash_hold``
     - flash data hold
     - 3
     - assumed flash part
   * - ``flash_output``
     - flash clock falling edge to MISO
     - 0 to 8
     - assumed flash part
   * - ``ssi_encoder_delay``
     - encoder clock to data, with its line drivers
     - 150
     - assumed encoder
   * - ``ssi_cable_delay``
     - SSI cable, per metre
     - 5
     - assumed cable

Device figures
--------------

These are the speed 8 figures of the Trellis database that the budget adds
to the SDF. The database holds no clock-network, DELAYF or USRMCLK figure.

====================================  =====  =====
Path (speed 8)                        Min    Max
====================================  =====  =====
OREG, clock to pad driver             1.018  1.018
ODDRX1F, clock to pad driver          0.739  0.743
TSREG, clock to enable                0.763  0.763
LVCMOS33 output buffer                1.819  2.193
LVCMOS33 output enable to pad         2.113  2.542
LVCMOS33 input buffer                 0.921  0.970
LVCMOS25 output buffer                1.736  1.766
LVCMOS25 input buffer                 0.826  0.876
LVDS input buffer                     0.437  0.437
IREG setup, hold                      0.317  0.258
IDDRX1F setup, hold                   0.305  0.197
====================================  =====  =====

Results
-------

The figures below come from ``scripts/io_budget.py`` on seed 2, the
committed seed, of the eighteenth place and route, the netlist of commit
17d7226 (runs/pnr/18_release_rtl.md). Every margin is positive. The I/O
cell paths are those given here for seed 2 of the fifteenth run to the last
digit, except the SRAM read data to its input register, given then as 0.971
to 1.020 ns with the same read margins, and the fabric paths of the slow interfaces moved by a fraction
of a nanosecond with placement.

=================  ===================================  ==========
Interface          Check                                Margin ns
=================  ===================================  ==========
ADC H, V and B     sampling eye                         1.670
ADC H, V and B     DELAYF range against one bit         0.106
ZBT SRAM           command setup                        4.525
ZBT SRAM           command hold                         1.739
ZBT SRAM           write data setup                     4.525
ZBT SRAM           write data hold                      1.739
ZBT SRAM           read setup                           4.081
ZBT SRAM           read hold                            1.933
ZBT SRAM           read to write, one idle cycle        8.544
ZBT SRAM           write to read, one idle cycle        7.681
RGMII transmit     PHY setup                            0.200
RGMII transmit     PHY hold                             0.200
RGMII receive      setup                                0.090
RGMII receive      hold                                 0.098
PHY management     write setup, hold                    196.3, 194.4
PHY management     read setup, hold                     105.7, 5.081
ADC SPI            write setup, hold                    75.11, 75.72
ADC SPI            read setup, hold                     48.16, 92.50
flash              write setup, hold                    34.65, 27.81
flash              read setup, hold                     10.63, 49.03
SSI encoder        cable round trip (28 m of cable)     277.6
trigger, blanking  delay spread within one sample       9.386
=================  ===================================  ==========

Release 1.1 was checked the same way on seed 2, its committed seed, of the
twenty-eighth run (runs/pnr/28_grouped_enables.md), and again by ``make
io-timing`` in the release run of 1ea4298 on the same placement. That
report gives every margin of the ADC, SRAM and RGMII rows exactly as in the
table, because the PLL_PROC change moves proc_clk and sram_clk together and
the I/O cell paths did not change. The slow interfaces moved with placement
by fractions of a nanosecond (PHY management read hold 4.500 ns, ADC SPI
read setup 47.80 ns), and seeds 1, 3 and 4 of the twenty-eighth run give the
same worst margin of 0.090 ns at the RGMII receive setup.

The routed paths behind them are short and alike, because nearly every fast
pin has its register in the I/O cell. The table gives the device part of
each path at the minimum and maximum corner.

==============================================  ===============  =============================================
Path (seed 2)                                   ns               Made of
==============================================  ===============  =============================================
ADC lane, pad to IDDRX1F                        0.587            LVDS buffer, PADDI and DELAYF (SDF) at tap 0
ADC DCO, pad to the IDDRX1F clock pins          0.687            LVDS buffer, pad to DCCA, plus the insertion
proc_clk root to an SRAM OREG pin               3.087 to 3.461   0.150 PLL to DCCA, OREG, IOLDO, buffer
sram_clk root to its pin                        2.808 to 3.186   0.150 PLL to DCCA, ODDRX1F, IOLDO, buffer
SRAM data pin to its IREG                       0.821 to 0.870   buffer and PADDI
eth_tx_clk root to TXC, TXD and TX_CTL          2.808 to 3.186   every pin alike, so no skew at one corner
RGMII data pin to its IDDRX1F                   3.315 to 3.976   buffer, PADDI, DELAYG (0.100 in the SDF) and
                                                                 102 taps at 0.022 to 0.028
RXC pad to the IDDRX1F clock pins               1.171 to 1.220   buffer and pad to DCCA, plus the insertion
osc_48m pad to the 4,042 ctrl_clk clock pins    1.171 to 1.220   buffer and pad to DCCA, plus the insertion
MDC, MDIO, SPI, flash and SSI outputs           4.1 to 7.5       osc_48m pad to pin through fabric flops
trig_out, blank_out                             3.004 to 3.034   0.150 PLL to DCCA, OREG, IOLDO, buffer
==============================================  ===============  =============================================

The trigger and blanking pins leave from OREG cells, so their delay no
longer depends on placement. On seed 1 of the twelfth run, from fabric
flops, it was 4.0 to 4.4 ns.

ADC LVDS data
-------------

Each ADC sends 14 bits per sample on seven pairs at 192 Mb/s (5.21 ns per
bit) with its data clock (DCO) at 96 MHz. The DCO enters a PCLK pair of its
own bank and clocks an IDDRX1F on every lane, and each lane passes through a
DELAYF before the IDDRX1F.

The ADC gives a valid window of 2 x ``adc_valid`` = 3.0 ns in each bit. The
IDDRX1F needs 0.50 ns of it, the board skew and the drift after alignment
take 2 x (0.10 + 0.30) = 0.80 ns, the longest DELAYF step 0.028 ns, and what is left
must also cover the routed lane-to-lane skew of the data paths and of the
seven capture clock pins. The DCO reaches the IDDRX1F through the clock
network, so the sampling point sits later in the bit by an insertion delay
that we do not know. The lane alignment removes it by delaying the data. The
DELAYF range of 3.2 ns plus the 2.5 ns of usable window covers a whole bit,
so a passing tap exists for any insertion delay, and the alignment takes the
middle of the passing taps. The bit-order select handles the case where the
middle lands on the other DDR phase. Because the alignment searches the
taps, the budget needs no DELAYF insertion delay or tap figure beyond the
assumed step and range. The range is taken at the shortest step, 2.816 ns,
which with the 2.498 ns of usable window still covers the 5.208 ns bit.

DCO skew
~~~~~~~~

proc_clk is locked to the H DCO, so the V and B crossings into proc_clk
also depend on how far their DCOs sit from the H DCO at the FPGA pins. That
skew is made of the reference clock fanout to the three ADCs, the clock and
DCO traces, and the spread of the ADC's clock-to-DCO delay from part to
part. No ADC part has been chosen and no board laid out, so
``adc_dco_skew`` in the table above is an assumption. It is read from there
by ``scripts/adc_window.py``, which checks the pointer phase of the ADC
crossings as derived in the clock plan (section "ADC crossing window"), and
not by the I/O budget.

With proc_clk 150 degrees after adc_h_clk, seed 2 of the release 1.1
netlist (twenty-eighth run) allows a V DCO from 1.517 ns ahead of the H DCO
to 1.663 ns behind it, and a B DCO from 1.524 ns ahead to 2.001 ns behind,
so the assumed 1.0 ns either way fits. Seed 1 of that run allows V only
1.023 ns behind. With
release 1.0's phase no skew in that range would have fitted, because V
needed its DCO 2.69 to 5.73 ns ahead of the H DCO, and H itself missed the
window.

ZBT SRAM
--------

The SRAM is a 1M x 36 pipelined ZBT part. The address and control are
registered by the SRAM on a rising sram_clk edge, the read data are driven
``sram_tkq`` after the following edge and held until ``sram_toh`` after the
one after that, and write data follow their address by two edges. Address,
chip enable, write enable and data leave from OREG cells on proc_clk, the
bus enables from TSREG cells, the read data are captured in IREG cells on
proc_clk, and sram_clk is PLL_PROC CLKOS forwarded by an ODDRX1F. The byte
writes, clock enable, output enable, ADV/LD and sleep are tied, so they have
no budget.

Let P be the time by which sram_clk leads proc_clk at the PLL, which the
script takes from the PLL's phase settings (34 eighths of the 576 MHz VCO,
7.38 ns or 255 degrees). Taking the proc_clk edge at the clock root as time
zero, the sram_clk edge reaches the SRAM at

   K = P + (forwarded clock to pad) + ``sram_trace`` +/- ``clock_skew``

and each command launched at time zero reaches the SRAM at the routed
clock-to-pad delay of its pin plus ``sram_trace``. The budget checks:

1. command setup, K min - command max - ``sram_tas``
2. command hold, T + command min - K max - ``sram_tah``
3. write data setup and hold, the same with ``sram_tds`` and ``sram_tdh``,
   because write data leave two cycles after their command and are
   registered two edges later
4. read setup, the data of the read registered at K are at the IREG by
   K + T + ``sram_tkq`` + trace + pad to register and must be set up before
   the capture edge at 3T
5. read hold, the next read's data reach the IREG no earlier than
   K + 2T + ``sram_toh`` + trace + pad to register, after 3T plus the hold
   time
6. turnaround, one idle cycle at each change of bus direction; with it the
   FPGA starts driving at 4T plus the enable delay, after the SRAM has let
   go by K + 2T + ``sram_thz``, and when a read follows a write the SRAM
   drives from K + 3T + ``sram_tlz``, after the FPGA has let go at 3T plus
   the enable delay

Two cycles are not enough for the read data. At the second edge the read
setup would need P + (about 3.8) + T + 3.5 + 0.6 + 1.3 <= 2T, so P <= 1.2,
which contradicts command setup. Without an idle cycle the two turnaround
conditions need P <= 5.6 and P >= 10.2, which contradict read hold and the
window itself. The controller therefore inserts exactly one idle cycle at
every change of bus direction.

Every margin above moves one for one with P, so the script also reports the
window that P may move in. On seed 2 of the fifteenth run it is 5.445 to
9.117 ns (188 to 315 degrees), and the 255 degrees that we chose sit 1.93 ns above its lower end
(read hold) and 1.74 ns below its upper end (command hold).

RGMII transmit
--------------

The MAC sends TXD[3:0] and TX_CTL at 125 MHz double data rate from ODDRX1F
cells on eth_tx_clk and forwards TXC from an ODDRX1F with D0 = 1 and D1 = 0,
so clock and data leave edge-aligned. The PHY adds its own delay to TXC
(internal delay mode, set through MDIO), and no delay is added in the FPGA
or on the board.

Data are stable at the PHY from skew after a TXC edge until skew before the
next one, where skew is the routed difference between data and TXC at one
corner plus ``rgmii_tx_board_skew``. The PHY samples ``phy_txc_delay``
after the edge, so

* setup margin = ``phy_txc_delay`` min - skew - ``phy_setup``
* hold margin = T/2 - skew - ``phy_txc_delay`` max - ``phy_hold``

RGMII receive
-------------

The PHY also delays RXC internally, so RXD and RX_CTL arrive at the pins
with ``phy_rx_valid`` of setup and hold around each RXC edge. RXC enters a
PCLK pin and reaches the IDDRX1F cells through the clock network, so its
edge arrives later than the data by ``global_insertion`` on top of the routed
pad-to-DCCA path. To bring the edge back into the window, each receive line
passes a DELAYG with a fixed ``DEL_VALUE`` (``RX_DELAY_TAPS`` in
``eth_rgmii_io``) before its IDDRX1F. nextpnr packs the DELAYG into the
IOLOGIC beside the IDDRX1F with its control pins tied, and its SDF gives the
delay line 0.1 ns whatever the tap count, so the budget adds the taps at
``delay_step`` itself. With D the delay of the taps,

* setup margin = ``phy_rx_valid`` - (data max + D max) + RXC min - setup
* hold margin = ``phy_rx_valid`` + (data min + D min) - RXC max - hold

where data is the pad-to-IDDRX1F path without the taps and RXC includes
``global_insertion``.

The tap count comes from these routed figures, which seed 1 of the twelfth
run and seed 2 of the fifteenth share. The data reach the
IDDRX1F in 1.071 to 1.120 ns (the LVCMOS33 buffer, 0.050 ns of PADDI and the
0.100 ns through the delay cell). RXC reaches the capture clock pins in
1.171 to 1.220 ns, so with the insertion it arrives at 3.171 to 4.220 ns.
The IDDRX1F needs 0.305 ns of setup and 0.197 ns of hold. The delay must
therefore stay within

* D max <= 1.2 - 1.120 + 3.171 - 0.305 = 2.946 ns (setup)
* D min >= 4.220 + 0.197 - 1.2 - 1.071 = 2.146 ns (hold)

which is a window of 0.800 ns centred on 2.546 ns. At a step of 0.022 to
0.028 ns, N taps give 0.022 N to 0.028 N, and the two margins
2.946 - 0.028 N and 0.022 N - 2.146 are equal at N = 5.092 / 0.050 = 101.8.
We set ``DEL_VALUE`` = 102, which is 2.244 to 2.856 ns (2.55 ns at the
nominal step) and leaves 0.090 ns of setup and 0.098 ns of hold margin. The
script reports the same window and the balanced tap count from every routed
run, so a change of the routed paths shows up there.

The window is narrow because the assumed insertion alone spreads by 1.0 ns.
A fixed delay fits only while its own spread stays inside what is left,
which at 102 taps means a step within 15.7 % of its nominal value. A
measured insertion delay, or a tighter figure for the step, would widen the
margins.

The simulation has no clock network, so without help the testbenches would
capture the delayed data half a period late. The RGMII PHY model
(``sim/tb/rgmii_phy_model.sv``) therefore delays the RXC it drives into the
design by ``RXC_NETWORK_DELAY`` = 0.25 + 2.5 = 2.75 ns, the SDF's pad-to-DCCA
delay and the middle of ``global_insertion``. The DELAYG model delays the
data by 102 x 0.025 = 2.55 ns, so the simulated capture edge sits 0.20 ns
after the middle of the data eye. In the device, at nominal figures, it sits
0.05 ns after it, because the simulation leaves out the 0.15 ns of PADDI and
delay-cell routing on the data. With ``RXC_NETWORK_DELAY`` at 0 the Ethernet
unit testbench fails.

PHY management
--------------

MDC is ctrl_clk divided by 20 (2.4 MHz). MDIO changes in the cycle in which
MDC falls and MDC rises ten cycles (208 ns) later. On a read the PHY drives
MDIO up to ``mdio_output`` after a rising MDC edge, and the master samples
it in the cycle in which it raises MDC again, one MDC period later. MDC,
MDIO and the sampling flop are fabric flops on ctrl_clk, so every figure of
this interface is in the SDF except the pad buffers.

ADC SPI
-------

SCLK is ctrl_clk divided by 8 (6 MHz, 83.3 ns half period) and idles low.
The master changes SDIO in the cycle in which SCLK falls and the ADC samples
it on the rising edge 83 ns later. On a read the ADC drives SDIO within
``adc_spi_output`` of a falling edge and the master samples it in the cycle
in which SCLK rises. The chip selects change only while SCLK is low.

Configuration flash
-------------------

The flash clock leaves on MCLK through USRMCLK, whose delay to the pin is
neither in the SDF nor in the database and is assumed to be 0 to 10 ns. The
SDF gives the route from the clock flop to the USRMCLK input. The flash
controller runs SCLK at ctrl_clk / 4 (12 MHz, 41.7 ns half period). MOSI
changes with the falling edge and the flash samples it on the rising edge,
and MISO is sampled by the controller at the rising edge following the
falling edge that launched it.

SSI azimuth encoder
-------------------

ssi_clk idles high and runs at ctrl_clk / (2 x half_period), 1 MHz with the
reset value of 24. The encoder answers each falling edge after its own delay
plus the round trip of the cable and its line drivers, and the encoder
reader samples ssi_data through a two-flop synchronizer, so the sample lags
by up to three ctrl_clk cycles (62.5 ns). What is left of the half period
after the lag, the I/O paths and ``ssi_encoder_delay`` is the budget for the
cable's round trip, which the report also gives in metres of cable. A longer
cable needs a larger half period.

Trigger and blanking
--------------------

trig_out and blank_out leave from OREG cells (OFS1P3DX) on proc_clk as
LVCMOS25. What matters for the radar is that their delay is the same after
every restart and in every build. It is, because proc_clk is locked to the
ADC data clock and the output register takes placement out of the path. The
OREG is fed by a fabric flop that holds the pin's next value and keeps its
asynchronous clear on proc_rst, so the pins change on the same proc_clk
edges as before and the trigger-to-first-gate arithmetic of the pulse timer
specification is unchanged. The absolute delay to the
transmitter and the receiver protector is a calibration of the range of
gate 0. The budget requires the spread of the pin delay over the corners,
together with the spread of the assumed clock insertion, to stay below one
96 MHz sample (1.56 m of range).

PLL_PROC now places proc_clk 150 degrees (4.34 ns) later against adc_h_clk
than release 1.0 did, and the ADC crossings keep their latency in samples.
The trigger and blanking pins therefore leave 4.34 ns later against the ADC
samples of the same pulse, which moves the range of gate 0 by 0.65 m (a
target appears 0.65 m further out). That is a fixed offset of every build,
well inside one sample, and it is taken up by the range calibration of
gate 0, which must be repeated when a site moves from release 1.0.

Checking the script
-------------------

``tests/sta/io_budget.sh`` runs the script on a routed run and then on
planted copies of its inputs, each of which must fail with its own message:
no SDF, an SDF delay with a unit written into it, a port renamed in the
netlist, a table value written as "3.5 ns", a figure left out of the table,
an SRAM with ``sram_tkq`` at 9.5 ns, which must give a negative read setup
margin, and a routed design with every RGMII receive delay set to zero taps,
which must fail the receive hold check.

What has not been checked
-------------------------

None of these budgets has been measured. Every part and board figure is
assumed, and so are the clock-network insertion delay and skew, the DELAYF
and DELAYG step, its tolerance and range, and the USRMCLK delay, for which
no device figure is available to us. The delay cell's own delay at tap 0 is
the SDF's 0.1 ns placeholder. The RGMII receive margins depend on these
assumptions more than any other budget, and a board should measure the
insertion delay of RXC before the tap count is taken as final. The SDF gives
nextpnr's minimum and maximum corners, which the budget uses as they are,
with no further derate. nextpnr checks the fabric paths into the OREG cells
of the SRAM, trigger and blanking pins against its 0.1 ns setup
placeholder, not against a database figure. The ADC crossing's
2.5 to 7.916 ns window (clock plan) is held on every seed of the
twenty-eighth run, with at least 0.517 ns to spare on the committed seed
and 0.023 ns on seed 1, but it rests on ``adc_dco_skew`` and on the assumed
insertion delay at the PLL_PROC reference input, which are not measured.
