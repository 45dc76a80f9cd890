// Checks of the primitive simulation models used by the clock plan
`timescale 1ns / 1ps

module prim_models_tb;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // reference clocks
  logic ref_96 = 1'b0;
  logic ref_25 = 1'b0;
  logic ref_96_run = 1'b1;
  logic pll_rst = 1'b1;

  always #(10.41667 / 2) if (ref_96_run) ref_96 = ~ref_96;
  always #20 ref_25 = ~ref_25;

  // PLL_PROC and PLL_ETH settings
  logic proc_op, proc_os, proc_os2, proc_lock;
  logic eth_op, eth_lock;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOS2"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(6), .CLKOS_FPHASE(2),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(5), .CLKOS2_FPHASE(4),
    .PLLRST_ENA("ENABLED"), .SIM_LOCK_CYCLES(64)
  ) pll_proc (
    .CLKI(ref_96), .CLKFB(proc_os2), .RST(pll_rst), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(proc_op), .CLKOS(proc_os), .CLKOS2(proc_os2), .CLKOS3(), .LOCK(proc_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .SIM_LOCK_CYCLES(64)
  ) pll_eth (
    .CLKI(ref_25), .CLKFB(eth_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1),
    .PHASELOADREG(1'b1), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(eth_op), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(eth_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // edge time stamps
  realtime ref_rise = 0.0, op_rise = 0.0, os_rise = 0.0, os2_rise = 0.0, eth_rise = 0.0;
  realtime op_period = 0.0, eth_period = 0.0;
  int op_edges = 0;

  always @(posedge ref_96) ref_rise = $realtime;
  always @(posedge proc_op) begin
    if (op_rise > 0.0) op_period = $realtime - op_rise;
    op_rise = $realtime;
    op_edges++;
  end
  always @(posedge proc_os) os_rise = $realtime;
  always @(posedge proc_os2) os2_rise = $realtime;
  always @(posedge eth_op) begin
    if (eth_rise > 0.0) eth_period = $realtime - eth_rise;
    eth_rise = $realtime;
  end

  // DCCA, IDDRX1F, ODDRX1F, DELAYF
  logic gate_ce = 1'b0, gated;
  int gated_edges = 0;

  DCCA gate (.CLKI(proc_op), .CE(gate_ce), .CLKO(gated));
  always @(posedge gated) gated_edges++;

  logic ddr_in = 1'b0, q0, q1, ddr_out;
  logic sclk = 1'b0;

  IDDRX1F capture (.D(ddr_in), .SCLK(sclk), .RST(1'b0), .Q0(q0), .Q1(q1));
  ODDRX1F launch (.SCLK(sclk), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(ddr_out));

  logic delay_in = 1'b0, delay_out, cflag;
  logic loadn = 1'b1, move = 1'b0, direction = 1'b0;
  realtime delay_in_edge = 0.0, delay_out_edge = 0.0;

  DELAYF #(.DEL_VALUE(8)) tap (
    .A(delay_in), .LOADN(loadn), .MOVE(move), .DIRECTION(direction),
    .Z(delay_out), .CFLAG(cflag)
  );
  always @(posedge delay_in) delay_in_edge = $realtime;
  always @(posedge delay_out) delay_out_edge = $realtime;

  function automatic bit near(real value, real target, real tolerance);
    return value > target - tolerance && value < target + tolerance;
  endfunction

  // reference delay of the model, and CLKOP 20 VCO eighths after CLKOS2
  localparam real REFERENCE_DELAY = 1.977;
  localparam real OP_AFTER_OS2 = 20 * 10.41667 / 48;

  function automatic real since(realtime later, realtime earlier);
    real difference;
    difference = later - earlier;
    return difference < 0.0 ? difference + 10.41667 : difference;
  endfunction

  initial begin
    real phase;
    int edges_before;

    // lock and phase
    #100 pll_rst = 1'b0;
    #3000;
    check(proc_lock === 1'b1, "PLL_PROC locked");
    check(eth_lock === 1'b1, "PLL_ETH locked");
    @(posedge proc_os);
    #0.1;
    phase = (os_rise - op_rise) / 10.41667 * 360.0;
    check(near(phase, 255.0, 1.0), $sformatf("CLKOS phase %0.1f deg", phase));
    check(near(since(os2_rise, ref_rise), REFERENCE_DELAY, 0.01),
          $sformatf("CLKOS2 %0.3f ns after CLKI", since(os2_rise, ref_rise)));
    check(near(since(op_rise, os2_rise), OP_AFTER_OS2, 0.01),
          $sformatf("CLKOP %0.3f ns after CLKOS2", since(op_rise, os2_rise)));
    check(near(since(op_rise, ref_rise), REFERENCE_DELAY + OP_AFTER_OS2, 0.01),
          $sformatf("CLKOP %0.3f ns after CLKI", since(op_rise, ref_rise)));
    check(near(op_period, 10.41667, 0.01), $sformatf("CLKOP period %0.3f ns", op_period));
    check(near(eth_period, 8.0, 0.01), $sformatf("PLL_ETH period %0.3f ns", eth_period));

    // gate
    edges_before = gated_edges;
    #200;
    check(gated_edges == edges_before, "DCCA closed");
    @(negedge proc_op) gate_ce = 1'b1;
    #104.1667;
    check(gated_edges - edges_before == 10, "DCCA open");

    // reference stops: lock drops, outputs run on
    ref_96_run = 1'b0;
    #100;
    check(proc_lock === 1'b0, "lock lost with reference stopped");
    edges_before = op_edges;
    #1000;
    check(op_edges - edges_before > 80, "outputs run on unlocked");

    // reference returns
    ref_96_run = 1'b1;
    #2000;
    check(proc_lock === 1'b1, "relocked");

    // PLL reset stops the outputs
    pll_rst = 1'b1;
    #50;
    edges_before = op_edges;
    #200;
    check(op_edges == edges_before && proc_lock === 1'b0, "reset stops outputs");
    pll_rst = 1'b0;

    // DDR in: 1 on the rising edge, 0 on the falling edge
    repeat (3) begin
      ddr_in = 1'b1; #2.5 sclk = 1'b1; #2.5;
      ddr_in = 1'b0; #2.5 sclk = 1'b0; #2.5;
    end
    #1 check(q0 === 1'b1 && q1 === 1'b0, "IDDRX1F bit order");

    // DDR out
    #1 sclk = 1'b1; #1;
    check(ddr_out === 1'b1, "ODDRX1F D0 in high phase");
    #4 sclk = 1'b0; #1;
    check(ddr_out === 1'b0, "ODDRX1F D1 in low phase");

    // input delay taps
    #10 delay_in = 1'b1; #10;
    check(near(delay_out_edge - delay_in_edge, 8 * 0.025, 0.002), "DELAYF load value");
    delay_in = 1'b0;
    repeat (4) begin #5 move = 1'b1; #5 move = 1'b0; end
    #10 delay_in = 1'b1; #10;
    check(near(delay_out_edge - delay_in_edge, 12 * 0.025, 0.002), "DELAYF move up");
    loadn = 1'b0; #5 loadn = 1'b1;
    direction = 1'b1;
    repeat (10) begin #5 move = 1'b1; #5 move = 1'b0; end
    check(cflag === 1'b1, "DELAYF CFLAG at tap 0");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "primitive model check failed");
    $finish;
  end

endmodule
