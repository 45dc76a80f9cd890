// Register bus and proc bridge: a proc block that misses the bus timeout
`timescale 1ps/1ps
module tb_bus;
  import rsp_pkg::*;
  import ctrl_pkg::*;

  localparam int CTRL_PERIOD = 20832;
  localparam int PROC_PERIOD = 10416;

  `include "tally.svh"

  // clocks; proc_clk stops while proc_run is low, with proc_clk_en still high
  logic ctrl_clk = 1'b0, pll_out = 1'b0, proc_run = 1'b1, proc_enable_low = 1'b1, proc_clk;
  always #(CTRL_PERIOD / 2) ctrl_clk = !ctrl_clk;
  always #(PROC_PERIOD / 2) pll_out = !pll_out;
  always @(negedge pll_out) proc_enable_low <= proc_run;
  assign proc_clk = pll_out & proc_enable_low;

  // resets
  logic ctrl_rst_in = 1'b1, ctrl_rst, proc_rst;
  logic proc_clk_en = 1'b1, proc_rst_req = 1'b0;
  rst_sync ctrl_reset (.clk(ctrl_clk), .rst_in(ctrl_rst_in), .rst_out(ctrl_rst));
  rst_sync proc_reset (.clk(proc_clk), .rst_in(ctrl_rst_in), .rst_out(proc_rst));

  // register bus
  logic        rb_req = 1'b0, rb_write = 1'b0, rb_done;
  logic [15:0] rb_addr = '0;
  logic [31:0] rb_wdata = '0, rb_rdata;
  rb_status_t  rb_status;

  logic [CTRL_BLOCKS-1:0]       blk_req, blk_done;
  logic                         blk_write;
  logic [7:0]                   blk_addr;
  logic [31:0]                  blk_wdata;
  logic [CTRL_BLOCKS-1:0][31:0] blk_rdata;
  logic [CTRL_BLOCKS-1:0][1:0]  blk_status;
  logic                         pb_req, pb_done;
  logic [2:0]                   pb_unit;
  logic [31:0]                  pb_rdata;
  logic [1:0]                   pb_status;

  regbus decode (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .rb_req, .rb_write, .rb_addr, .rb_wdata, .rb_done, .rb_rdata, .rb_status,
    .blk_req, .blk_write, .blk_addr, .blk_wdata, .blk_done, .blk_rdata, .blk_status,
    .pb_req, .pb_unit, .pb_done, .pb_rdata, .pb_status
  );

  // ctrl blocks answer in the next cycle with their index
  always @(posedge ctrl_clk) blk_done <= blk_req;
  for (genvar b = 0; b < CTRL_BLOCKS; b++) begin : blocks
    assign blk_rdata[b]  = 32'hC000_0000 | b;
    assign blk_status[b] = RB_OK;
  end

  // proc units: four registers each, with their strobes counted
  logic [PROC_UNITS-1:0]        cfg_wr, cfg_rd;
  logic [7:0]                   cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic [PROC_UNITS-1:0][31:0]  cfg_rdata;
  logic [31:0]                  unit_regs [PROC_UNITS][4];
  int                           unit_writes [PROC_UNITS];

  proc_bridge bridge (
    .ctrl_clk, .ctrl_rst, .pb_req, .pb_write(blk_write), .pb_unit, .pb_addr(blk_addr),
    .pb_wdata(blk_wdata), .pb_done, .pb_rdata, .pb_status, .proc_clk_en, .proc_rst_req,
    .proc_clk, .proc_rst, .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .cfg_rdata
  );

  initial foreach (unit_writes[u]) unit_writes[u] = 0;

  always @(posedge proc_clk)
    for (int u = 0; u < PROC_UNITS; u++) begin
      if (cfg_wr[u]) begin
        unit_regs[u][cfg_addr[3:2]] <= cfg_wdata;
        unit_writes[u]++;
      end
      if (cfg_rd[u]) cfg_rdata[u] <= unit_regs[u][cfg_addr[3:2]];
    end

  // one access; outputs are read 1 ps after the edge
  task automatic access(bit write, logic [15:0] addr, logic [31:0] wdata,
                        output logic [31:0] rdata, output rb_status_t result, output int cycles);
    @(posedge ctrl_clk);
    #1;
    rb_req   = 1'b1;
    rb_write = write;
    rb_addr  = addr;
    rb_wdata = wdata;
    @(posedge ctrl_clk);
    #1;
    rb_req = 1'b0;
    cycles = 1;
    while (!rb_done && cycles < 2 * BUS_TIMEOUT) begin
      @(posedge ctrl_clk);
      #1;
      cycles++;
    end
    rdata  = rb_rdata;
    result = rb_status;
  endtask

  function automatic logic [15:0] unit_address(int unit, int offset);
    return 16'h1000 | 16'(unit << 8) | 16'(offset);
  endfunction

  function automatic logic [31:0] unit_word(int unit);
    return 32'hB000_0000 | 32'(unit);
  endfunction

  // every proc block answers its own word
  task automatic check_all_units(string what);
    logic [31:0] value;
    rb_status_t  result;
    int          cycles;
    for (int u = 0; u < PROC_UNITS; u++) begin
      access(1'b0, unit_address(u, 4), '0, value, result, cycles);
      expect_that(result == RB_OK && value == unit_word(u),
        $sformatf("%s: unit %0d reads %h with status %0d in %0d cycles", what, u, value, result, cycles));
    end
  endtask

  initial begin
    logic [31:0] value;
    rb_status_t  result;
    int          cycles, corner_writes;

    #200_001;
    ctrl_rst_in = 1'b0;
    #2_000_000;

    for (int u = 0; u < PROC_UNITS; u++) begin
      access(1'b1, unit_address(u, 4), unit_word(u), value, result, cycles);
      expect_that(result == RB_OK, $sformatf("unit %0d write status %0d", u, result));
    end
    check_all_units("before the stall");

    // proc_clk stops under a corner-turn read, which times out
    @(posedge ctrl_clk);
    proc_run = 1'b0;
    #1_000_000;
    access(1'b0, unit_address(UNIT_CORNER, 4), '0, value, result, cycles);
    expect_that(result == RB_DOMAIN_DOWN && cycles >= BUS_TIMEOUT && cycles < BUS_TIMEOUT + 8,
      $sformatf("corner-turn read with proc_clk stopped: status %0d after %0d cycles", result, cycles));

    // the corner turn answers domain down at once until its late answer comes
    access(1'b0, unit_address(UNIT_CORNER, 8), '0, value, result, cycles);
    expect_that(result == RB_DOMAIN_DOWN && cycles < 4,
      $sformatf("corner turn while stale: read status %0d after %0d cycles", result, cycles));
    corner_writes = unit_writes[UNIT_CORNER];
    access(1'b1, unit_address(UNIT_CORNER, 4), 32'hDEAD_0003, value, result, cycles);
    expect_that(result == RB_DOMAIN_DOWN && cycles < 4,
      $sformatf("corner turn while stale: write status %0d after %0d cycles", result, cycles));
    access(1'b0, 16'h0000, '0, value, result, cycles);
    expect_that(result == RB_OK && value == 32'hC000_0000,
      $sformatf("system block while the corner turn is stale: status %0d, %h", result, value));

    // moments read, answered once proc_clk runs again
    fork
      access(1'b0, unit_address(UNIT_MOMENTS, 4), '0, value, result, cycles);
      begin
        repeat (2000) @(posedge ctrl_clk);
        proc_run = 1'b1;
      end
    join
    expect_that(result == RB_OK && value == unit_word(UNIT_MOMENTS) && cycles >= 2000 && cycles < 2200,
      $sformatf("moments read while the corner turn is stale: %h with status %0d after %0d cycles",
                value, result, cycles));

    repeat (100) @(posedge ctrl_clk);

    // the late answer has cleared the corner turn, and no refused write landed
    access(1'b0, unit_address(UNIT_CORNER, 4), '0, value, result, cycles);
    expect_that(result == RB_OK && value == unit_word(UNIT_CORNER) && unit_writes[UNIT_CORNER] == corner_writes,
      $sformatf("corner turn after its late answer: %h with status %0d, %0d writes while stale", value, result,
                unit_writes[UNIT_CORNER] - corner_writes));
    check_all_units("after the stall");
    access(1'b1, unit_address(UNIT_FRAMER, 8), 32'h600D_0006, value, result, cycles);
    access(1'b0, unit_address(UNIT_FRAMER, 8), '0, value, result, cycles);
    expect_that(result == RB_OK && value == 32'h600D_0006,
      $sformatf("framer write and read after the stall: %h with status %0d", value, result));

    finish();
  end

  initial watchdog(20ms);

endmodule
