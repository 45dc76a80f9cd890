// Factory board of the field-update case, on release 1.0's RTL
`timescale 1ns / 1ps
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */

// The same board as tb_top_flash_board, but around r10_rsp_top, which
// tests/field/release_rtl.py makes from release 1.0's commit at build time.
// Release 1.0 has no flash wait bounds, so only the second is shortened.
module tb_top_field_board #(
  parameter int TICKS_PER_SECOND = 480
) (
  input  logic       osc_25m,
  input  logic       osc_48m,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  output logic       phy_mdc,
  output logic       phy_mdio_level,
  output logic       phy_rst_n,
  output logic       flash_sclk,
  output logic       flash_cs_n,
  output logic       flash_mosi,
  input  logic       flash_miso,
  output logic       reboot_n
);

  // clock gates, moved only while each clock is low
  logic powered = 1'b0;
  logic gate_25 = 1'b0, gate_48 = 1'b0, gate_rx = 1'b0;

  always @(negedge osc_25m) gate_25 = powered;
  always @(negedge osc_48m) gate_48 = powered;
  always @(negedge rgmii_rxc) gate_rx = powered;

  wire        adc_sdio, phy_mdio;
  wire [35:0] sram_dq;

  r10_rsp_top #(.FACTORY_IMAGE(1'b1), .TICKS_PER_SECOND(TICKS_PER_SECOND)) chip (
    .adc_h_data(7'd0), .adc_h_dco(1'b0), .adc_v_data(7'd0), .adc_v_dco(1'b0),
    .adc_b_data(7'd0), .adc_b_dco(1'b0),
    .trig_out(), .blank_out(), .adc_sclk(), .adc_sdio, .adc_cs_n(), .adc_pdn(),
    .ssi_clk(), .ssi_data(1'b1), .reboot_n,
    .sram_clk(), .sram_a(), .sram_dq, .sram_bw_n(), .sram_we_n(), .sram_ce_n(),
    .sram_adv_ld_n(), .sram_cke_n(), .sram_oe_n(), .sram_zz(),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rgmii_rxc(rgmii_rxc & gate_rx), .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_rst_n, .phy_int_n(1'b1),
    .osc_25m(osc_25m & gate_25), .osc_48m(osc_48m & gate_48),
    .flash_cs_n, .flash_mosi, .flash_miso,
    .led()
  );

  assign flash_sclk     = chip.flash.mclk_out.MCLK;
  assign phy_mdio_level = phy_mdio;

  // power-on counter and reply toggle cleared as in tb_top_flash_board
  task automatic power_off();
    powered = 1'b0;
    force chip.power_on_count = '0;
    force chip.flash.reply_toggle = 1'b0;
  endtask

  task automatic power_on();
    release chip.power_on_count;
    release chip.flash.reply_toggle;
    powered = 1'b1;
  endtask

  initial power_off();

endmodule
