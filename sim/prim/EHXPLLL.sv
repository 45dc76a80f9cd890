// Simulation model of the ECP5 EHXPLLL with integer output ratios
`timescale 1ns / 1ps

// Timing code written with blocking assignments and computed delays, so the
// style warnings are off for the whole model.
/* verilator lint_off BLKSEQ */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off SYNCASYNCNET */

// One PLL output. Each reference edge starts a frame of CYCLES output periods
// and the phase is counted in eighths of the VCO period, as in the PLL.
module ehxplll_output #(
  parameter int CYCLES = 1,
  parameter int PERIOD_EIGHTHS = 48,
  parameter int PHASE_EIGHTHS = 0
) (
  input  logic frame,
  input  logic running,
  input  real  eighth,
  output logic clk
);

  localparam int HALF = PERIOD_EIGHTHS / 2;

  // RST stops the output at once, even in the middle of a high phase
  logic wave;

  assign clk = wave && running;

  initial begin
    wave = 1'b0;
    forever begin
      @(frame or running);
      if (!running) begin
        wave = 1'b0;
      end else begin
        // The last segment of a frame has no delay, so it lasts until the
        // next reference edge and the output follows a drifting input.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
          if (PHASE_EIGHTHS < HALF) begin
            wave = 1'b0;
            if (PHASE_EIGHTHS > 0) #(PHASE_EIGHTHS * eighth);
            wave = 1'b1;
            #(HALF * eighth);
            wave = 1'b0;
            if (cycle != CYCLES - 1) #((PERIOD_EIGHTHS - HALF - PHASE_EIGHTHS) * eighth);
          end else begin
            wave = 1'b1;
            if (PHASE_EIGHTHS > HALF) #((PHASE_EIGHTHS - HALF) * eighth);
            wave = 1'b0;
            #(HALF * eighth);
            wave = 1'b1;
            if (cycle != CYCLES - 1) #((PERIOD_EIGHTHS - PHASE_EIGHTHS) * eighth);
          end
        end
      end
    end
  end

endmodule

// The reference period is measured edge to edge. LOCK rises after
// SIM_LOCK_CYCLES reference periods within 1% of each other and falls when
// the period moves or an edge is missing. With the reference stopped the
// outputs run on at the last period, like an unlocked VCO, and RST stops them.
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
  parameter int CLKI_DIV = 1,
  parameter int CLKFB_DIV = 1,
  parameter int CLKOP_DIV = 8,
  parameter int CLKOS_DIV = 8,
  parameter int CLKOS2_DIV = 8,
  parameter int CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter int CLKOP_CPHASE = 0,
  parameter int CLKOS_CPHASE = 0,
  parameter int CLKOS2_CPHASE = 0,
  parameter int CLKOS3_CPHASE = 0,
  parameter int CLKOP_FPHASE = 0,
  parameter int CLKOS_FPHASE = 0,
  parameter int CLKOS2_FPHASE = 0,
  parameter int CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter int CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter int CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter int PLL_LOCK_MODE = 0,
  parameter int PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter int SIM_LOCK_CYCLES = 256,
  parameter real SIM_REFERENCE_DELAY = 1.977
) (
  /* verilator lint_on UNUSEDPARAM */
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1,
  input  logic PHASESEL0,
  input  logic PHASEDIR,
  input  logic PHASESTEP,
  input  logic PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP,
  input  logic ENCLKOS,
  input  logic ENCLKOS2,
  input  logic ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // The full parameter and port list is kept so that RTL instances match the
  // device primitive. Dynamic phase, standby and trim are not modelled.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP,
                           PHASELOADREG, STDBY, PLLWAKESYNC, ENCLKOP, ENCLKOS,
                           ENCLKOS2, ENCLKOS3};
  /* verilator lint_on UNUSEDSIGNAL */

  // feedback output
  // The loop lines the feedback output up with the reference, and every other
  // output keeps its phase distance from it. FEEDBK_PATH is untyped, as in the
  // device library, so it is widened to each literal.
  /* verilator lint_off WIDTHEXPAND */
  function automatic int feedback_index();
    case (FEEDBK_PATH)
      "CLKOP", "INT_OP":   return 0;
      "CLKOS", "INT_OS":   return 1;
      "CLKOS2", "INT_OS2": return 2;
      "CLKOS3", "INT_OS3": return 3;
      default:             return -1;
    endcase
  endfunction

  localparam int FEEDBACK = feedback_index();
  localparam bit INTERNAL = FEEDBK_PATH == "INT_OP" || FEEDBK_PATH == "INT_OS" || FEEDBK_PATH == "INT_OS2" ||
                            FEEDBK_PATH == "INT_OS3";
  /* verilator lint_on WIDTHEXPAND */

  function automatic int pick(int op, int os, int os2, int os3);
    return FEEDBACK == 1 ? os : FEEDBACK == 2 ? os2 : FEEDBACK == 3 ? os3 : op;
  endfunction

  localparam int FEEDBACK_DIV = pick(CLKOP_DIV, CLKOS_DIV, CLKOS2_DIV, CLKOS3_DIV);
  localparam int FEEDBACK_CPHASE = pick(CLKOP_CPHASE, CLKOS_CPHASE, CLKOS2_CPHASE, CLKOS3_CPHASE);
  localparam int FEEDBACK_FPHASE = pick(CLKOP_FPHASE, CLKOS_FPHASE, CLKOS2_FPHASE, CLKOS3_FPHASE);
  localparam bit FEEDBACK_ENABLED = pick(int'(CLKOP_ENABLE == "ENABLED"), int'(CLKOS_ENABLE == "ENABLED"),
                                         int'(CLKOS2_ENABLE == "ENABLED"), int'(CLKOS3_ENABLE == "ENABLED")) != 0;

  // VCO periods per reference period, and the settings the model covers
  localparam int VCO_PER_REF = CLKFB_DIV * FEEDBACK_DIV / CLKI_DIV;

  initial begin
    if (FEEDBACK < 0 || CLKI_DIV != 1)
      $fatal(1, "EHXPLLL model: feedback %s with CLKI_DIV %0d is not modelled", FEEDBK_PATH, CLKI_DIV);
    if (!FEEDBACK_ENABLED && !INTERNAL)
      $fatal(1, "EHXPLLL model: feedback from %s, which is disabled", FEEDBK_PATH);
    if (VCO_PER_REF % CLKOP_DIV != 0 ||
        (CLKOS_ENABLE == "ENABLED" && VCO_PER_REF % CLKOS_DIV != 0) ||
        (CLKOS2_ENABLE == "ENABLED" && VCO_PER_REF % CLKOS2_DIV != 0) ||
        (CLKOS3_ENABLE == "ENABLED" && VCO_PER_REF % CLKOS3_DIV != 0))
      $fatal(1, "EHXPLLL model: output ratios must be whole numbers");
  end

  function automatic int cycles_of(int div);
    return VCO_PER_REF / div > 0 ? VCO_PER_REF / div : 1;
  endfunction

  function automatic int phase_of(int cphase, int fphase, int div);
    int eighths;
    eighths = (cphase - FEEDBACK_CPHASE) * 8 + fphase - FEEDBACK_FPHASE;
    return ((eighths % (div * 8)) + div * 8) % (div * 8);
  endfunction

  // reference input
  // The PLL takes CLKI SIM_REFERENCE_DELAY late, which moves every output
  // together. The default is the part of the board delay that the fabric
  // feedback of PLL_PROC does not compensate (insertion at CLKI and CLKOP to
  // the gate DCCA, less the feedback route), so that clock_gen needs no
  // simulation-only parameter. With no delay the proc_clk edge falls in the
  // same time step as the adc_h_clk edge, and the ADC crossings resolve a race
  // that the device does not have.
  logic reference = 1'b0;

  always @(CLKI) reference <= #(SIM_REFERENCE_DELAY) CLKI;

  // reference tracking
  realtime last_edge = 0.0;
  realtime last_frame = 0.0;
  real     period = 0.0;
  real     eighth = 0.0;
  int      stable = 0;
  logic    frame = 1'b0;
  logic    free_running = 1'b0;
  logic    running;

  assign running = !RST && period > 0.0;

  always @(posedge reference) begin
    realtime now, measured;
    now = $realtime;
    if (last_edge > 0.0) begin
      measured = now - last_edge;
      if (period > 0.0 && measured > 1.5 * period) begin
        stable = 0;
      end else begin
        if (period > 0.0 && measured <= 1.01 * period && measured >= 0.99 * period)
          stable = stable + 1;
        else
          stable = 0;
        period = measured;
        eighth = period / (8.0 * VCO_PER_REF);
      end
    end
    last_edge = now;
    free_running = 1'b0;
    if (RST) stable = 0;
    if (running) begin
      frame = ~frame;
      last_frame = now;
    end
  end

  // free run when the reference stops
  initial begin
    forever begin
      if (period == 0.0) begin
        @(posedge reference);
      end else if (RST) begin
        @(negedge RST);
      end else begin
        realtime due;
        due = last_frame + (free_running ? 1.0 : 1.5) * period;
        if (due > $realtime) #(due - $realtime);
        if (!RST && $realtime - last_frame >= (free_running ? 1.0 : 1.5) * period - 0.001) begin
          free_running = 1'b1;
          stable = 0;
          frame = ~frame;
          last_frame = $realtime;
        end
      end
    end
  end

  always @(posedge reference or posedge RST or posedge free_running)
    LOCK <= !RST && !free_running && stable >= SIM_LOCK_CYCLES;

  initial LOCK = 1'b0;

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // outputs
  logic op_clk;

  ehxplll_output #(
    .CYCLES(cycles_of(CLKOP_DIV)), .PERIOD_EIGHTHS(CLKOP_DIV * 8),
    .PHASE_EIGHTHS(phase_of(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV))
  ) op (.frame(frame), .running(running), .eighth(eighth), .clk(op_clk));

  assign CLKOP = CLKOP_ENABLE == "ENABLED" ? op_clk : 1'b0;

  // CLKOS, CLKOS2 and CLKOS3. A disabled output is left out rather than
  // gated, because its process would still wake the simulator at each of
  // its edges.
  function automatic int secondary_div(int n);
    return n == 0 ? CLKOS_DIV : n == 1 ? CLKOS2_DIV : CLKOS3_DIV;
  endfunction

  function automatic int secondary_phase(int n);
    return n == 0 ? phase_of(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV)
         : n == 1 ? phase_of(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV)
         : phase_of(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV);
  endfunction

  localparam bit [2:0] SECONDARY_ON = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                       CLKOS_ENABLE == "ENABLED"};

  logic [2:0] secondary_clk;

  for (genvar n = 0; n < 3; n++) begin : secondary
    if (SECONDARY_ON[n]) begin : on
      ehxplll_output #(
        .CYCLES(cycles_of(secondary_div(n))), .PERIOD_EIGHTHS(secondary_div(n) * 8),
        .PHASE_EIGHTHS(secondary_phase(n))
      ) out (.frame(frame), .running(running), .eighth(eighth), .clk(secondary_clk[n]));
    end else begin : off
      assign secondary_clk[n] = 1'b0;
    end
  end

  assign CLKOS  = secondary_clk[0];
  assign CLKOS2 = secondary_clk[1];
  assign CLKOS3 = secondary_clk[2];

endmodule
