// Testbench clocks: drifting oscillators and reference-locked data clocks
`timescale 1ps / 1ps
// Testbench code: widths, initial values and computed delays follow the
// test and never reach synthesis.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */

// Free-running oscillator. The frequency error wanders between -TOLERANCE_PPM
// and +TOLERANCE_PPM in a bounded random walk, and the edge times are kept in
// real picoseconds so the average frequency stays right although each delay
// is rounded to 1 ps. stop() holds the clock low at its next falling edge and
// start() restarts it half a period later.
/* verilator lint_off BLKSEQ */
module clock_source #(
  parameter real PERIOD_PS     = 10416.667,
  parameter real TOLERANCE_PPM = 50.0,
  parameter real START_PPM     = 0.0,
  parameter real STEP_PPM      = 0.05,
  parameter int  SEED          = 1,
  parameter real START_PS      = 0.0
) (
  output logic clk
);

  real error_ppm = START_PPM;
  real now_ps    = 0.0;
  real edge_ps;
  bit  running   = 1'b1;
  int  seed      = SEED;

  initial clk = 1'b0;

  task automatic stop();
    running = 1'b0;
  endtask

  task automatic start();
    running = 1'b1;
  endtask

  function automatic real next_error();
    real step;
    step = STEP_PPM * (real'($urandom(seed) % 2001) - 1000.0) / 1000.0;
    seed = seed + 1;
    if (error_ppm + step > TOLERANCE_PPM || error_ppm + step < -TOLERANCE_PPM) step = -step;
    return error_ppm + step;
  endfunction

  // one half period per iteration
  initial begin
    if (START_PS > 0.0) #(START_PS);
    edge_ps = real'($realtime);
    forever begin
      if (!running) begin
        clk = 1'b0;
        wait (running);
        edge_ps = real'($realtime) + PERIOD_PS / 2.0;
        #(PERIOD_PS / 2.0);
      end
      clk = !clk;
      if (!clk) error_ppm = next_error();
      edge_ps = edge_ps + PERIOD_PS * (1.0 + error_ppm * 1.0e-6) / 2.0;
      now_ps = real'($realtime);
      #(edge_ps - now_ps);
    end
  end

endmodule

// Copy of a reference clock with a fixed board skew and a few ps of random
// jitter on every edge. gap(n) drops n rising edges and the falling edges
// between them, as a stopped source would. stop() and start() act at the
// next edge of the reference. BYPASS passes the reference straight through,
// which is zero skew and jitter without a zero delay on every edge, and
// leaves out stop, start and gap.
module locked_clock #(
  parameter real SKEW_PS   = 0.0,
  parameter real JITTER_PS = 3.0,
  parameter int  SEED      = 1,
  parameter bit  BYPASS    = 1'b0
) (
  input  logic reference,
  output logic clk
);

  bit  running   = 1'b1;
  int  dropped   = 0;
  int  seed      = SEED;
  real skew_ps   = SKEW_PS;
  real jitter_ps = JITTER_PS;

  task automatic stop();
    if (BYPASS) $fatal(1, "locked_clock: stop() with BYPASS");
    running = 1'b0;
  endtask

  task automatic start();
    if (BYPASS) $fatal(1, "locked_clock: start() with BYPASS");
    running = 1'b1;
  endtask

  task automatic gap(input int cycles);
    if (BYPASS) $fatal(1, "locked_clock: gap() with BYPASS");
    dropped = cycles;
  endtask

  function automatic real jitter();
    real value;
    value = jitter_ps * (real'($urandom(seed) % 2001) - 1000.0) / 1000.0;
    seed = seed + 1;
    return value;
  endfunction

  // The edge is moved by skew_ps + jitter, which is never negative because
  // the skew is at least the jitter in every instance of the testbench. A
  // testbench may change both at any time, and the next edge takes them.
  if (BYPASS) begin : bypass
    assign clk = reference;
  end else begin : locked
    initial clk = 1'b0;

    always @(posedge reference) begin
      automatic real delay = skew_ps + jitter();
      if (dropped > 0) dropped = dropped - 1;
      else if (running) clk <= #(delay) 1'b1;
    end

    always @(negedge reference) begin
      automatic real delay = skew_ps + jitter();
      clk <= #(delay) 1'b0;
    end
  end

endmodule
