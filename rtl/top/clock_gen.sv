// Clock generation for the RSP. PLL_PROC locks proc_clk and the sram_clk
// phase to the H ADC's data clock, with proc_clk 150 degrees late so that the
// ADC crossings sample their write pointers mid-period. PLL_ETH makes the
// 125 MHz transmit clock from the 25 MHz oscillator, and the other clocks pass
// straight from their pins. proc_clk goes through a DCCA so the supervisor can
// stop it during a clock fault, and each data clock drives a free-running
// divider whose toggle tells the supervisor that the clock is alive.
module clock_gen (
  input  logic       adc_h_dco,
  input  logic       adc_v_dco,
  input  logic       adc_b_dco,
  input  logic       rgmii_rxc,
  input  logic       osc_25m,
  input  logic       osc_48m,

  input  logic       pll_proc_rst,
  input  logic       proc_clk_en,

  output logic       adc_h_clk,
  output logic       adc_v_clk,
  output logic       adc_b_clk,
  output logic       proc_clk,
  output logic       sram_phase_clk,
  output logic       eth_tx_clk,
  output logic       eth_rx_clk,
  output logic       ctrl_clk,

  output logic       proc_locked,
  output logic       eth_locked,
  output logic [2:0] adc_present_toggle
);

  assign adc_h_clk  = adc_h_dco;
  assign adc_v_clk  = adc_v_dco;
  assign adc_b_clk  = adc_b_dco;
  assign eth_rx_clk = rgmii_rxc;
  assign ctrl_clk   = osc_48m;

  // Unused PLL outputs are left open.
  /* verilator lint_off PINCONNECTEMPTY */

  // PLL_PROC: 96 MHz in, VCO 576 MHz, all outputs 96 MHz
  // Both PLLs are kept even where a build leaves their outputs unused, so
  // that their sites and input routes are always checked by place and route.
  // The sites are fixed here with BEL because nextpnr-ecp5 takes LOCATE from
  // the constraint file for I/O cells only.
  //
  // CLKOS2 carries the feedback, so the loop aligns it and not CLKOP with the
  // reference. CLKOS2 runs 210 degrees behind CLKOP, which puts proc_clk
  // 150 degrees (20 VCO eighths) after adc_h_clk and the ADC write-pointer
  // changes in the middle of the proc_clk period. CLKOS keeps its 255 degrees
  // on CLKOP, so the SRAM timing does not move.
  logic proc_pll_clk, proc_feedback_clk, pll_proc_reset, gate_open;

  (* FREQUENCY_PIN_CLKI = "96" *)
  (* FREQUENCY_PIN_CLKOP = "96" *)
  (* FREQUENCY_PIN_CLKOS = "96" *)
  (* FREQUENCY_PIN_CLKOS2 = "96" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  (* keep *) (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .PLLRST_ENA       ("ENABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .FEEDBK_PATH      ("CLKOS2"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (6),
    .CLKOS_CPHASE     (6),
    .CLKOS_FPHASE     (2),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (6),
    .CLKOS2_CPHASE    (5),
    .CLKOS2_FPHASE    (4)
  ) pll_proc (
    .CLKI         (adc_h_clk),
    .CLKFB        (proc_feedback_clk),
    .RST          (pll_proc_reset),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (proc_pll_clk),
    .CLKOS        (sram_phase_clk),
    .CLKOS2       (proc_feedback_clk),
    .CLKOS3       (),
    .LOCK         (proc_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL_ETH: 25 MHz in, VCO 625 MHz, CLKOP 125 MHz
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* ICP_CURRENT = "12" *) (* LPF_RESISTOR = "8" *)
  (* MFG_ENABLE_FILTEROPAMP = "1" *) (* MFG_GMCREF_SEL = "2" *)
  (* keep *) (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0)
  ) pll_eth (
    .CLKI         (osc_25m),
    .CLKFB        (eth_tx_clk),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (eth_tx_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (eth_locked),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  /* verilator lint_on PINCONNECTEMPTY */

  // proc_clk gate
  // proc_clk_en comes from ctrl_clk, so we retime it onto the ungated PLL
  // output and change the DCCA enable only on a falling edge, while the clock
  // is low. The flops have no reset, which could otherwise move the enable
  // while the clock is high.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] gate_sync = '0;
  /* verilator lint_on PROCASSINIT */

  initial gate_open = 1'b0;

  always_ff @(posedge proc_pll_clk)
    gate_sync <= {gate_sync[0], proc_clk_en};

  always_ff @(negedge proc_pll_clk)
    gate_open <= gate_sync[1];

  // The supervisor drops proc_clk_en and raises pll_proc_rst in the same
  // ctrl_clk cycle. We hold the PLL reset back until the gate has closed,
  // because a reset can end a CLKOP high phase early and the runt pulse
  // would reach block RAMs whose contents survive a restart.
  assign pll_proc_reset = pll_proc_rst && !gate_open;

  (* keep *)
  DCCA proc_gate (
    .CLKI (proc_pll_clk),
    .CE   (gate_open),
    .CLKO (proc_clk)
  );

  // data clock presence
  // The dividers have no reset at all. They must keep running while the ADC
  // domains are held in reset, or a returning clock would never be seen.
  logic [2:0] data_clk;
  assign data_clk = {adc_b_clk, adc_v_clk, adc_h_clk};

  // The initial values are the power-up state, which the simulation also
  // needs because nothing else ever clears these flops.
  /* verilator lint_off PROCASSINIT */
  for (genvar lane = 0; lane < 3; lane++) begin : presence
    logic [3:0] count = '0;
    logic       toggle = 1'b0;

    always_ff @(posedge data_clk[lane]) begin
      count <= count + 1'b1;
      if (count == 4'hf)
        toggle <= ~toggle;
    end

    assign adc_present_toggle[lane] = toggle;
  end
  /* verilator lint_on PROCASSINIT */

endmodule
