# RSP pins, I/O standards and clocks, LFE5U-85F-8BG381
# Banks 0, 1, 3 and 8 run at 3.3 V and banks 2, 6 and 7 at 2.5 V

# ADC H, adc_h_clk, bank 6
LOCATE COMP "adc_h_dco" SITE "G2";
IOBUF PORT "adc_h_dco" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
FREQUENCY PORT "adc_h_dco" 96 MHZ;
LOCATE COMP "adc_h_data[0]" SITE "H2";
LOCATE COMP "adc_h_data[1]" SITE "J4";
LOCATE COMP "adc_h_data[2]" SITE "J3";
LOCATE COMP "adc_h_data[3]" SITE "K2";
LOCATE COMP "adc_h_data[4]" SITE "H1";
LOCATE COMP "adc_h_data[5]" SITE "L4";
LOCATE COMP "adc_h_data[6]" SITE "M4";
IOBUF PORT "adc_h_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_h_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_h_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_h_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_h_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_h_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_h_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;

# ADC V, adc_v_clk, bank 7
LOCATE COMP "adc_v_dco" SITE "G3";
IOBUF PORT "adc_v_dco" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
FREQUENCY PORT "adc_v_dco" 96 MHZ;
LOCATE COMP "adc_v_data[0]" SITE "F2";
LOCATE COMP "adc_v_data[1]" SITE "H4";
LOCATE COMP "adc_v_data[2]" SITE "H5";
LOCATE COMP "adc_v_data[3]" SITE "D2";
LOCATE COMP "adc_v_data[4]" SITE "C1";
LOCATE COMP "adc_v_data[5]" SITE "A2";
LOCATE COMP "adc_v_data[6]" SITE "F4";
IOBUF PORT "adc_v_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_v_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_v_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_v_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_v_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_v_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_v_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;

# ADC B, adc_b_clk, bank 2
LOCATE COMP "adc_b_dco" SITE "J19";
IOBUF PORT "adc_b_dco" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
FREQUENCY PORT "adc_b_dco" 96 MHZ;
LOCATE COMP "adc_b_data[0]" SITE "J20";
LOCATE COMP "adc_b_data[1]" SITE "G19";
LOCATE COMP "adc_b_data[2]" SITE "J18";
LOCATE COMP "adc_b_data[3]" SITE "E20";
LOCATE COMP "adc_b_data[4]" SITE "F20";
LOCATE COMP "adc_b_data[5]" SITE "C20";
LOCATE COMP "adc_b_data[6]" SITE "K16";
IOBUF PORT "adc_b_data[0]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_b_data[1]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_b_data[2]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_b_data[3]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_b_data[4]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_b_data[5]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;
IOBUF PORT "adc_b_data[6]" IO_TYPE=LVDS DIFFRESISTOR=100 PULLMODE=NONE;

# proc_clk and sram_clk, PLL_PROC
# PLL_PROC takes its reference from adc_h_dco and sits in the lower-left
# corner. Both PLL sites are fixed by BEL attributes in clock_gen, because
# nextpnr-ecp5 applies LOCATE to I/O cells only.
FREQUENCY NET "proc_clk" 96 MHZ;
FREQUENCY NET "sram_phase_clk" 96 MHZ;

# radar timing, proc_clk, bank 2
LOCATE COMP "trig_out" SITE "H18";
LOCATE COMP "blank_out" SITE "H17";
IOBUF PORT "trig_out" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "blank_out" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;

# ZBT SRAM, proc_clk, banks 0 and 1
LOCATE COMP "sram_clk" SITE "D11";
IOBUF PORT "sram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_we_n" SITE "E11";
LOCATE COMP "sram_ce_n" SITE "B12";
LOCATE COMP "sram_adv_ld_n" SITE "C12";
IOBUF PORT "sram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_ce_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_adv_ld_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_a[0]" SITE "E10";
LOCATE COMP "sram_a[1]" SITE "B9";
LOCATE COMP "sram_a[2]" SITE "C10";
LOCATE COMP "sram_a[3]" SITE "A9";
LOCATE COMP "sram_a[4]" SITE "B10";
LOCATE COMP "sram_a[5]" SITE "A10";
LOCATE COMP "sram_a[6]" SITE "A11";
LOCATE COMP "sram_a[7]" SITE "B11";
LOCATE COMP "sram_a[8]" SITE "C11";
LOCATE COMP "sram_a[9]" SITE "D12";
LOCATE COMP "sram_a[10]" SITE "E12";
LOCATE COMP "sram_a[11]" SITE "A12";
LOCATE COMP "sram_a[12]" SITE "A13";
LOCATE COMP "sram_a[13]" SITE "B13";
LOCATE COMP "sram_a[14]" SITE "C13";
LOCATE COMP "sram_a[15]" SITE "D13";
LOCATE COMP "sram_a[16]" SITE "E13";
LOCATE COMP "sram_a[17]" SITE "A14";
LOCATE COMP "sram_a[18]" SITE "C14";
LOCATE COMP "sram_a[19]" SITE "D14";
IOBUF PORT "sram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_a[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sram_dq[0]" SITE "A6";
LOCATE COMP "sram_dq[1]" SITE "B6";
LOCATE COMP "sram_dq[2]" SITE "E6";
LOCATE COMP "sram_dq[3]" SITE "D6";
LOCATE COMP "sram_dq[4]" SITE "E7";
LOCATE COMP "sram_dq[5]" SITE "D7";
LOCATE COMP "sram_dq[6]" SITE "C6";
LOCATE COMP "sram_dq[7]" SITE "C7";
LOCATE COMP "sram_dq[8]" SITE "E8";
LOCATE COMP "sram_dq[9]" SITE "D8";
LOCATE COMP "sram_dq[10]" SITE "C8";
LOCATE COMP "sram_dq[11]" SITE "B8";
LOCATE COMP "sram_dq[12]" SITE "A7";
LOCATE COMP "sram_dq[13]" SITE "A8";
LOCATE COMP "sram_dq[14]" SITE "D9";
LOCATE COMP "sram_dq[15]" SITE "E9";
LOCATE COMP "sram_dq[16]" SITE "C9";
LOCATE COMP "sram_dq[17]" SITE "D10";
LOCATE COMP "sram_dq[18]" SITE "E14";
LOCATE COMP "sram_dq[19]" SITE "A15";
LOCATE COMP "sram_dq[20]" SITE "B15";
LOCATE COMP "sram_dq[21]" SITE "C15";
LOCATE COMP "sram_dq[22]" SITE "D15";
LOCATE COMP "sram_dq[23]" SITE "E15";
LOCATE COMP "sram_dq[24]" SITE "A16";
LOCATE COMP "sram_dq[25]" SITE "B16";
LOCATE COMP "sram_dq[26]" SITE "C16";
LOCATE COMP "sram_dq[27]" SITE "D16";
LOCATE COMP "sram_dq[28]" SITE "B17";
LOCATE COMP "sram_dq[29]" SITE "C17";
LOCATE COMP "sram_dq[30]" SITE "A17";
LOCATE COMP "sram_dq[31]" SITE "B18";
LOCATE COMP "sram_dq[32]" SITE "A18";
LOCATE COMP "sram_dq[33]" SITE "B19";
LOCATE COMP "sram_dq[34]" SITE "A19";
LOCATE COMP "sram_dq[35]" SITE "B20";
IOBUF PORT "sram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;
IOBUF PORT "sram_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=DOWN;

# ZBT SRAM remainder, proc_clk, bank 3
LOCATE COMP "sram_bw_n[0]" SITE "P20";
LOCATE COMP "sram_bw_n[1]" SITE "R20";
LOCATE COMP "sram_bw_n[2]" SITE "T20";
LOCATE COMP "sram_bw_n[3]" SITE "U20";
LOCATE COMP "sram_cke_n" SITE "T19";
LOCATE COMP "sram_oe_n" SITE "R18";
LOCATE COMP "sram_zz" SITE "U19";
IOBUF PORT "sram_bw_n[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_bw_n[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_bw_n[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_bw_n[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_cke_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_oe_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "sram_zz" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# eth_tx_clk, PLL_ETH
# osc_25m sits on the dedicated input of the lower-right PLL.
LOCATE COMP "osc_25m" SITE "U16";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "osc_25m" 25 MHZ;
FREQUENCY NET "eth_tx_clk" 125 MHZ;

# RGMII transmit, eth_tx_clk, bank 3
LOCATE COMP "rgmii_txc" SITE "N16";
LOCATE COMP "rgmii_tx_ctl" SITE "M17";
LOCATE COMP "rgmii_txd[0]" SITE "N18";
LOCATE COMP "rgmii_txd[1]" SITE "P17";
LOCATE COMP "rgmii_txd[2]" SITE "N17";
LOCATE COMP "rgmii_txd[3]" SITE "R16";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# RGMII receive, eth_rx_clk, bank 3
LOCATE COMP "rgmii_rxc" SITE "L20";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl" SITE "M20";
LOCATE COMP "rgmii_rxd[0]" SITE "M19";
LOCATE COMP "rgmii_rxd[1]" SITE "L18";
LOCATE COMP "rgmii_rxd[2]" SITE "M18";
LOCATE COMP "rgmii_rxd[3]" SITE "L17";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS33 PULLMODE=NONE;
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# ctrl_clk, bank 3
LOCATE COMP "osc_48m" SITE "L19";
IOBUF PORT "osc_48m" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "osc_48m" 48 MHZ;

# PHY management, ctrl_clk, bank 3
LOCATE COMP "phy_mdc" SITE "R17";
LOCATE COMP "phy_mdio" SITE "T16";
LOCATE COMP "phy_rst_n" SITE "N19";
LOCATE COMP "phy_int_n" SITE "N20";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=UP;
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "phy_int_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# ADC SPI, encoder and reboot, ctrl_clk, bank 2
LOCATE COMP "adc_sclk" SITE "E16";
LOCATE COMP "adc_sdio" SITE "F16";
LOCATE COMP "adc_cs_n[0]" SITE "D18";
LOCATE COMP "adc_cs_n[1]" SITE "E17";
LOCATE COMP "adc_cs_n[2]" SITE "E18";
LOCATE COMP "adc_pdn" SITE "F18";
LOCATE COMP "ssi_clk" SITE "F17";
LOCATE COMP "ssi_data" SITE "G18";
LOCATE COMP "reboot_n" SITE "G16";
IOBUF PORT "adc_sclk" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "adc_sdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=DOWN;
IOBUF PORT "adc_cs_n[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "adc_cs_n[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "adc_cs_n[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "adc_pdn" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "ssi_clk" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "ssi_data" IO_TYPE=LVCMOS25 PULLMODE=NONE;
IOBUF PORT "reboot_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;

# configuration flash, ctrl_clk, bank 8
# The flash clock has no user pin. It leaves on MCLK through USRMCLK.
LOCATE COMP "flash_cs_n" SITE "R2";
LOCATE COMP "flash_mosi" SITE "W2";
LOCATE COMP "flash_miso" SITE "V2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33 PULLMODE=NONE;

# status LEDs, ctrl_clk, banks 6 and 7
LOCATE COMP "led[0]" SITE "P1";
LOCATE COMP "led[1]" SITE "P2";
LOCATE COMP "led[2]" SITE "C3";
LOCATE COMP "led[3]" SITE "D3";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
