// Directed check of the ZBT pin model with a minimal controller
`timescale 1ns / 1ps
// Testbench code: widths, initial values and computed delays follow the
// test and never reach synthesis.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off INITIALDLY */

module tb_top_zbt #(
  parameter real PHASE_DEG    = 255.0,
  parameter int  IDLE_TURN    = 1,
  parameter int  CAPTURE_EDGE = 3,
  parameter int  CORNER       = 0,
  parameter bit  PIN_TIMING   = 1'b1
);

  localparam real PERIOD = 10.417;

  logic proc_clk = 1'b0, phase_clk = 1'b0;

  initial forever #(PERIOD / 2.0) proc_clk = !proc_clk;
  initial begin
    #(PERIOD * PHASE_DEG / 360.0);
    forever #(PERIOD / 2.0) phase_clk = !phase_clk;
  end

  // controller outputs, registered on proc_clk as in the I/O cells
  logic [19:0] address = '0;
  logic        we_n = 1'b1, ce_n = 1'b1, drive = 1'b0;
  logic [35:0] data_out = '0;
  wire  [35:0] sram_dq;

  assign sram_dq = drive ? data_out : 'z;

  zbt_model #(.CORNER(CORNER), .PERIOD(PERIOD), .PIN_TIMING(PIN_TIMING)) sram (
    .sram_clk(phase_clk), .sram_a(address), .sram_dq, .sram_bw_n(4'b0000),
    .sram_we_n(we_n), .sram_ce_n(ce_n), .sram_adv_ld_n(1'b0), .sram_cke_n(1'b0),
    .sram_oe_n(1'b0), .sram_zz(1'b0), .fpga_clk(proc_clk), .fpga_drive(drive)
  );

  // command list: 0 idle, 1 write, 2 read
  typedef struct {
    int          kind;
    logic [19:0] address;
    logic [35:0] data;
  } step_t;

  step_t steps [$];
  logic [35:0] expected [logic [19:0]];
  int failures = 0;
  int checked = 0;

  function automatic logic [35:0] pattern(input logic [19:0] where);
    return {where[15:0], ~where[19:0]} ^ 36'h5_A5A5_A5A5;
  endfunction

  task automatic add(input int kind, input logic [19:0] where);
    if (IDLE_TURN != 0 && steps.size() > 0 && steps[$].kind != 0 && steps[$].kind != kind)
      steps.push_back('{0, '0, '0});
    steps.push_back('{kind, where, pattern(where)});
  endtask

  // pipeline of the controller: write data two cycles after the command,
  // read data captured CAPTURE_EDGE edges after it
  int          kind_pipe [4] = '{default: 0};
  logic [19:0] address_pipe [4];
  logic [35:0] data_pipe [4];
  logic [35:0] captured;

  initial begin
    for (int k = 0; k < 16; k++) add(1, 20'(k * 128));
    for (int k = 0; k < 16; k++) add(2, 20'(k * 128));
    for (int k = 0; k < 24; k++) begin
      add(2, 20'(k * 128));
      add(1, 20'(k * 128 + 4096));
      add(2, 20'(k * 128 + 4096));
    end
    for (int k = 0; k < 8; k++) steps.push_back('{0, '0, '0});

    repeat (4) @(posedge proc_clk);
    foreach (steps[n]) begin
      @(posedge proc_clk);
      captured = sram_dq;
      if (kind_pipe[CAPTURE_EDGE - 1] == 2) begin
        checked++;
        if (captured !== expected[address_pipe[CAPTURE_EDGE - 1]]) failures++;
      end
      for (int k = 3; k > 0; k--) begin
        kind_pipe[k] = kind_pipe[k - 1];
        address_pipe[k] = address_pipe[k - 1];
        data_pipe[k] = data_pipe[k - 1];
      end
      kind_pipe[0] = steps[n].kind;
      address_pipe[0] = steps[n].address;
      data_pipe[0] = steps[n].data;
      if (steps[n].kind == 1) expected[steps[n].address] = steps[n].data;

      address <= steps[n].address;
      ce_n    <= steps[n].kind == 0;
      we_n    <= steps[n].kind != 1;
      drive   <= kind_pipe[2] == 1;
      data_out <= data_pipe[2];
    end
    repeat (8) @(posedge proc_clk);

    $display("tb_top_zbt: phase %.0f deg, idle turn %0d, capture edge %0d, corner %0d: %0d reads checked, %0d wrong, %0d model errors",
             PHASE_DEG, IDLE_TURN, CAPTURE_EDGE, CORNER, checked, failures, sram.errors);
    if (failures != 0 || sram.errors != 0 || checked == 0) $fatal(1, "tb_top_zbt failed");
    $finish;
  end

endmodule
