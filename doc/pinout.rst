Pin and bank plan
=================

The RSP uses 151 of the 205 user pins of the LFE5U-85F in CABGA381. The three
ADCs sit on the left and right sides at 2.5 V, where the device has true LVDS
receivers with on-chip 100 ohm termination, and the SRAM, the PHY and the
configuration flash take the 3.3 V banks. Each ADC gets its own bank, so its
data clock (DCO) comes in on a PCLK pair of the same bank and reaches its
capture registers without crossing the device. Every pin, bank and pin
function below was taken from the Trellis database of the device, and no pin,
I/O standard or clock may change once boards exist.

Banks
-----

=====  =====  =============  ====  ====
Bank   VCCIO  Side           Used  Pins
=====  =====  =============  ====  ====
0      3.3    top            27    27
1      3.3    top            33    33
2      2.5    right, upper   27    34
3      3.3    right, lower   25    33
6      2.5    left, lower    18    33
7      2.5    left, upper    18    32
8      3.3    configuration  3     13
Total                        151   205
=====  =====  =============  ====  ====

A differential input counts both pins of its pair. The counts follow the
architecture's bank plan: 16 pins for each ADC, 27 on bank 2, 60 on banks 0
and 1, 25 on bank 3 and 3 on bank 8, plus the four status LEDs, two each on
banks 6 and 7.

The SRAM needs 67 pins and the PHY 16, all at 3.3 V. Banks 0 and 1 have only
60 pins between them, so seven SRAM pins move to bank 3. They are the four
byte writes, clock enable, output enable and sleep, which the controller can
hold steady because it writes whole words, and the SRAM budget allows for
their longer traces. Address,
data, clock, chip enable, write enable and ADV/LD stay on the top edge, with
the address and control pins in the middle (columns 54 to 85) and one half of
the data bus on either side of them.

Differential inputs
-------------------

Each ADC data lane and each DCO is one port on the true pin of a pair (PIO A
or C of a left or right PIC). nextpnr places the complement pin itself, and
the pin check fails if any other port is given it. The tables show every pair
as true/complement. ``IO_TYPE=LVDS`` is the nextpnr name of the LVDS25
standard. ``DIFFRESISTOR=100`` enables the on-chip 100 ohm termination, which
the device offers on the true pins of banks 2, 3, 6 and 7, so the board needs
no external termination resistor on these pairs.

Clock inputs
------------

=========  ===  ==============  =========
Port       Pin  Function        Frequency
=========  ===  ==============  =========
adc_h_dco  G2   PCLKT6_1        96
adc_v_dco  G3   PCLKT7_1        96
adc_b_dco  J19  PCLKT2_1        96
rgmii_rxc  L20  PCLKT3_1        125
osc_48m    L19  PCLKT3_0        48
osc_25m    U16  LRC_GPLL0T_IN   25
=========  ===  ==============  =========

Frequencies are in MHz. The 25 MHz oscillator enters on the dedicated input of
the lower-right PLL, which is the site of PLL_ETH. PLL_PROC takes adc_h_dco
from the clock network and is placed in the lower-left corner. Both PLL sites
are fixed in ``clock_gen`` (see the clock plan), and every full place and
route routes both from these pins.

Ports
-----

The termination column gives the on-chip termination or pull. Outputs carry
none, and any series resistors are a board matter. Every port states its
pull in the constraints, outputs with ``PULLMODE=NONE``, because the device
would otherwise keep its default pull on the pin, and the pin check fails on
a port without one. Outputs at 3.3 V use
``DRIVE=8`` with fast slew on the SRAM and RGMII and ``DRIVE=4`` with slow
slew elsewhere. The 2.5 V outputs use slow slew and the default drive,
because the Trellis database can set the drive strength on 3.3 V pins only.
The direction of each port, the clock it is timed to and its state in reset
are in the interface document.

ADC H (bank 6)
~~~~~~~~~~~~~~

=============  =======  ====  ========  ===============
Port           Pin      Bank  IO_TYPE   Termination
=============  =======  ====  ========  ===============
adc_h_dco      G2/F1    6     LVDS      100 ohm on chip
adc_h_data[0]  H2/G1    6     LVDS      100 ohm on chip
adc_h_data[1]  J4/J5    6     LVDS      100 ohm on chip
adc_h_data[2]  J3/K3    6     LVDS      100 ohm on chip
adc_h_data[3]  K2/J1    6     LVDS      100 ohm on chip
adc_h_data[4]  H1/K1    6     LVDS      100 ohm on chip
adc_h_data[5]  L4/L5    6     LVDS      100 ohm on chip
adc_h_data[6]  M4/N5    6     LVDS      100 ohm on chip
=============  =======  ====  ========  ===============

ADC V (bank 7)
~~~~~~~~~~~~~~

=============  =======  ====  ========  ===============
Port           Pin      Bank  IO_TYPE   Termination
=============  =======  ====  ========  ===============
adc_v_dco      G3/F3    7     LVDS      100 ohm on chip
adc_v_data[0]  F2/E2    7     LVDS      100 ohm on chip
adc_v_data[1]  H4/G5    7     LVDS      100 ohm on chip
adc_v_data[2]  H5/H3    7     LVDS      100 ohm on chip
adc_v_data[3]  D2/E1    7     LVDS      100 ohm on chip
adc_v_data[4]  C1/D1    7     LVDS      100 ohm on chip
adc_v_data[5]  A2/B1    7     LVDS      100 ohm on chip
adc_v_data[6]  F4/E3    7     LVDS      100 ohm on chip
=============  =======  ====  ========  ===============

ADC B (bank 2)
~~~~~~~~~~~~~~

=============  =======  ====  ========  ===============
Port           Pin      Bank  IO_TYPE   Termination
=============  =======  ====  ========  ===============
adc_b_dco      J19/K19  2     LVDS      100 ohm on chip
adc_b_data[0]  J20/K20  2     LVDS      100 ohm on chip
adc_b_data[1]  G19/H20  2     LVDS      100 ohm on chip
adc_b_data[2]  J18/K18  2     LVDS      100 ohm on chip
adc_b_data[3]  E20/F19  2     LVDS      100 ohm on chip
adc_b_data[4]  F20/G20  2     LVDS      100 ohm on chip
adc_b_data[5]  C20/D19  2     LVDS      100 ohm on chip
adc_b_data[6]  K16/K17  2     LVDS      100 ohm on chip
=============  =======  ====  ========  ===============

Radar timing, ADC control, encoder and reboot (bank 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========  =======  ====  ========  ===============
Port         Pin      Bank  IO_TYPE   Termination
===========  =======  ====  ========  ===============
trig_out     H18      2     LVCMOS25  none
blank_out    H17      2     LVCMOS25  none
adc_sclk     E16      2     LVCMOS25  none
adc_sdio     F16      2     LVCMOS25  pull-down
adc_cs_n[0]  D18      2     LVCMOS25  none
adc_cs_n[1]  E17      2     LVCMOS25  none
adc_cs_n[2]  E18      2     LVCMOS25  none
adc_pdn      F18      2     LVCMOS25  none
ssi_clk      F17      2     LVCMOS25  none
ssi_data     G18      2     LVCMOS25  none
reboot_n     G16      2     LVCMOS25  none
===========  =======  ====  ========  ===============

``reboot_n`` is wired to PROGRAMN on the board and must stay high except for
the reboot pulse. ``ssi_clk`` idles high.

ZBT SRAM (banks 0, 1 and 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =======  ====  ========  ===============
Port           Pin      Bank  IO_TYPE   Termination
=============  =======  ====  ========  ===============
sram_clk       D11      1     LVCMOS33  none
sram_we_n      E11      1     LVCMOS33  none
sram_ce_n      B12      1     LVCMOS33  none
sram_adv_ld_n  C12      1     LVCMOS33  none
sram_a[0]      E10      0     LVCMOS33  none
sram_a[1]      B9       0     LVCMOS33  none
sram_a[2]      C10      0     LVCMOS33  none
sram_a[3]      A9       0     LVCMOS33  none
sram_a[4]      B10      0     LVCMOS33  none
sram_a[5]      A10      0     LVCMOS33  none
sram_a[6]      A11      0     LVCMOS33  none
sram_a[7]      B11      0     LVCMOS33  none
sram_a[8]      C11      0     LVCMOS33  none
sram_a[9]      D12      1     LVCMOS33  none
sram_a[10]     E12      1     LVCMOS33  none
sram_a[11]     A12      1     LVCMOS33  none
sram_a[12]     A13      1     LVCMOS33  none
sram_a[13]     B13      1     LVCMOS33  none
sram_a[14]     C13      1     LVCMOS33  none
sram_a[15]     D13      1     LVCMOS33  none
sram_a[16]     E13      1     LVCMOS33  none
sram_a[17]     A14      1     LVCMOS33  none
sram_a[18]     C14      1     LVCMOS33  none
sram_a[19]     D14      1     LVCMOS33  none
sram_dq[0]     A6       0     LVCMOS33  pull-down
sram_dq[1]     B6       0     LVCMOS33  pull-down
sram_dq[2]     E6       0     LVCMOS33  pull-down
sram_dq[3]     D6       0     LVCMOS33  pull-down
sram_dq[4]     E7       0     LVCMOS33  pull-down
sram_dq[5]     D7       0     LVCMOS33  pull-down
sram_dq[6]     C6       0     LVCMOS33  pull-down
sram_dq[7]     C7       0     LVCMOS33  pull-down
sram_dq[8]     E8       0     LVCMOS33  pull-down
sram_dq[9]     D8       0     LVCMOS33  pull-down
sram_dq[10]    C8       0     LVCMOS33  pull-down
sram_dq[11]    B8       0     LVCMOS33  pull-down
sram_dq[12]    A7       0     LVCMOS33  pull-down
sram_dq[13]    A8       0     LVCMOS33  pull-down
sram_dq[14]    D9       0     LVCMOS33  pull-down
sram_dq[15]    E9       0     LVCMOS33  pull-down
sram_dq[16]    C9       0     LVCMOS33  pull-down
sram_dq[17]    D10      0     LVCMOS33  pull-down
sram_dq[18]    E14      1     LVCMOS33  pull-down
sram_dq[19]    A15      1     LVCMOS33  pull-down
sram_dq[20]    B15      1     LVCMOS33  pull-down
sram_dq[21]    C15      1     LVCMOS33  pull-down
sram_dq[22]    D15      1     LVCMOS33  pull-down
sram_dq[23]    E15      1     LVCMOS33  pull-down
sram_dq[24]    A16      1     LVCMOS33  pull-down
sram_dq[25]    B16      1     LVCMOS33  pull-down
sram_dq[26]    C16      1     LVCMOS33  pull-down
sram_dq[27]    D16      1     LVCMOS33  pull-down
sram_dq[28]    B17      1     LVCMOS33  pull-down
sram_dq[29]    C17      1     LVCMOS33  pull-down
sram_dq[30]    A17      1     LVCMOS33  pull-down
sram_dq[31]    B18      1     LVCMOS33  pull-down
sram_dq[32]    A18      1     LVCMOS33  pull-down
sram_dq[33]    B19      1     LVCMOS33  pull-down
sram_dq[34]    A19      1     LVCMOS33  pull-down
sram_dq[35]    B20      1     LVCMOS33  pull-down
sram_bw_n[0]   P20      3     LVCMOS33  none
sram_bw_n[1]   R20      3     LVCMOS33  none
sram_bw_n[2]   T20      3     LVCMOS33  none
sram_bw_n[3]   U20      3     LVCMOS33  none
sram_cke_n     T19      3     LVCMOS33  none
sram_oe_n      R18      3     LVCMOS33  none
sram_zz        U19      3     LVCMOS33  none
=============  =======  ====  ========  ===============

RGMII PHY and oscillators (bank 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =======  ====  ========  ===============
Port          Pin      Bank  IO_TYPE   Termination
============  =======  ====  ========  ===============
osc_25m       U16      3     LVCMOS33  none
rgmii_txc     N16      3     LVCMOS33  none
rgmii_tx_ctl  M17      3     LVCMOS33  none
rgmii_txd[0]  N18      3     LVCMOS33  none
rgmii_txd[1]  P17      3     LVCMOS33  none
rgmii_txd[2]  N17      3     LVCMOS33  none
rgmii_txd[3]  R16      3     LVCMOS33  none
rgmii_rxc     L20      3     LVCMOS33  none
rgmii_rx_ctl  M20      3     LVCMOS33  none
rgmii_rxd[0]  M19      3     LVCMOS33  none
rgmii_rxd[1]  L18      3     LVCMOS33  none
rgmii_rxd[2]  M18      3     LVCMOS33  none
rgmii_rxd[3]  L17      3     LVCMOS33  none
osc_48m       L19      3     LVCMOS33  none
phy_mdc       R17      3     LVCMOS33  none
phy_mdio      T16      3     LVCMOS33  pull-up
phy_rst_n     N19      3     LVCMOS33  none
phy_int_n     N20      3     LVCMOS33  pull-up
============  =======  ====  ========  ===============

Configuration flash and LEDs (banks 8, 6 and 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  =======  ====  ========  ===============
Port        Pin      Bank  IO_TYPE   Termination
==========  =======  ====  ========  ===============
flash_cs_n  R2       8     LVCMOS33  none
flash_mosi  W2       8     LVCMOS33  none
flash_miso  V2       8     LVCMOS33  none
led[0]      P1       6     LVCMOS25  none
led[1]      P2       6     LVCMOS25  none
led[2]      C3       7     LVCMOS25  none
led[3]      D3       7     LVCMOS25  none
==========  =======  ====  ========  ===============

The flash pins are the configuration pins of bank 8: CSSPIN (R2), D0/MOSI
(W2) and D1/MISO (V2). The flash clock is the dedicated MCLK pin, which user
logic drives through the ``USRMCLK`` primitive, so it has no port of its own.

Checking the plan
-----------------

``scripts/check_pins.py`` compares ``constraints/rsp.lpf`` with the tables of
this page, with the Trellis database and with the ports of a synthesized
``rsp_top`` netlist. It checks the bank of every pin, that every
differential port is on a true pin with its complement free, that every
clock input is on a PCLK pin or on the dedicated input of its own PLL, that
the I/O standards agree with the bank VCCIO, and that every port has a pin
and an I/O standard. ``tests/pins/run.sh`` runs it on the real files and on
deliberately broken copies, and nextpnr places the ``rsp_top`` I/O ring with
this constraint file and no unconstrained pins allowed.
