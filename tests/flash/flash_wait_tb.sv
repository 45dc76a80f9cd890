// Flash controller on a slow and on a stuck flash: DATA writes over 0.5 ms and bounded waits
`timescale 1ns / 1ps

module flash_wait_tb;

  import rsp_pkg::*;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s (at %0t)", what, $time);
    end
  endtask

  localparam real CYCLE = 20.8333;
  logic clk = 1'b0, eth_tx_clk = 1'b0;
  always #(CYCLE / 2) clk = ~clk;
  always #4 eth_tx_clk = ~eth_tx_clk;

  // The slow pair is an update image with the real second and a flash whose
  // page program takes 1.5 ms. The bounded pair is a factory image whose
  // second is 480,000 cycles, so that its 5 s erase bound lasts 50 ms.
  localparam int  DATA_CYCLES     = 24_000;
  localparam int  SLOW_TICKS      = 48_000_000;
  localparam real SLOW_PROGRAM_NS = 1_500_000.0;
  localparam int  BOUND_TICKS     = 480_000;

  localparam int SLOW_PROGRAM_BOUND  = SLOW_TICKS / 100;
  localparam int BOUND_PROGRAM_BOUND = BOUND_TICKS / 100;
  localparam int BOUND_ERASE_BOUND   = 5 * BOUND_TICKS;

  localparam logic [31:0] KEY   = 32'h434F_4E46;
  localparam logic [31:0] MAGIC = 32'h5253_5042;

  localparam int SLOW = 0, BOUNDED = 1;

  logic [1:0]  rst = 2'b11, req = '0, reboot_req = '0, done, reboot_n, cs_n, mosi, miso, sclk;
  logic        blk_write = 1'b0, reply_sent = 1'b0;
  logic [7:0]  blk_addr = '0;
  logic [31:0] blk_wdata = '0;
  logic [31:0] rdata [2];
  logic [1:0]  status [2];
  logic [15:0] boot_count [2];
  logic [1:0]  boot_count_valid;

  flash_ctrl #(.TICKS_PER_SECOND(SLOW_TICKS)) slow (
    .clk, .rst(rst[SLOW]), .factory_image(1'b0),
    .blk_req(req[SLOW]), .blk_write, .blk_addr, .blk_wdata,
    .blk_done(done[SLOW]), .blk_rdata(rdata[SLOW]), .blk_status(status[SLOW]),
    .reboot_req(reboot_req[SLOW]), .eth_tx_clk, .reply_sent, .reboot_n(reboot_n[SLOW]),
    .boot_count(boot_count[SLOW]), .boot_count_valid(boot_count_valid[SLOW]),
    .flash_cs_n(cs_n[SLOW]), .flash_mosi(mosi[SLOW]), .flash_miso(miso[SLOW])
  );

  flash_ctrl #(.TICKS_PER_SECOND(BOUND_TICKS)) bounded (
    .clk, .rst(rst[BOUNDED]), .factory_image(1'b1),
    .blk_req(req[BOUNDED]), .blk_write, .blk_addr, .blk_wdata,
    .blk_done(done[BOUNDED]), .blk_rdata(rdata[BOUNDED]), .blk_status(status[BOUNDED]),
    .reboot_req(reboot_req[BOUNDED]), .eth_tx_clk, .reply_sent, .reboot_n(reboot_n[BOUNDED]),
    .boot_count(boot_count[BOUNDED]), .boot_count_valid(boot_count_valid[BOUNDED]),
    .flash_cs_n(cs_n[BOUNDED]), .flash_mosi(mosi[BOUNDED]), .flash_miso(miso[BOUNDED])
  );

  assign sclk = {bounded.mclk_out.MCLK, slow.mclk_out.MCLK};

  flash_model #(.PROGRAM_NS(SLOW_PROGRAM_NS)) slow_flash (
    .sclk(sclk[SLOW]), .cs_n(cs_n[SLOW]), .mosi(mosi[SLOW]), .miso(miso[SLOW])
  );

  flash_model bounded_flash (
    .sclk(sclk[BOUNDED]), .cs_n(cs_n[BOUNDED]), .mosi(mosi[BOUNDED]), .miso(miso[BOUNDED])
  );

  // reboot pulses of the bounded controller
  int      pulses = 0;
  realtime pulse_fell = 0, pulse_width = 0;
  always @(negedge reboot_n[BOUNDED]) begin
    pulses++;
    pulse_fell = $realtime;
  end
  always @(posedge reboot_n[BOUNDED]) pulse_width = $realtime - pulse_fell;

  realtime slow_busy_fell = 0;
  always @(negedge slow_flash.busy) slow_busy_fell = $realtime;

  function automatic int cycles_since(realtime start);
    return int'(($realtime - start) / CYCLE);
  endfunction

  task automatic wait_until(realtime moment);
    if ($realtime < moment) #(moment - $realtime);
  endtask

  // one register access; cycles counts from the request to the answer
  task automatic access(input int which, input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] value, output logic [1:0] result, output int cycles);
    @(posedge clk);
    blk_write  <= write;
    blk_addr   <= addr;
    blk_wdata  <= wdata;
    req[which] <= 1'b1;
    @(posedge clk);
    req[which] <= 1'b0;
    cycles = 1;
    while (!done[which] && cycles < 3_000_000) begin
      @(posedge clk);
      cycles++;
    end
    value  = rdata[which];
    result = status[which];
    if (!done[which]) check(1'b0, $sformatf("access to 0x%02x of controller %0d never answered", addr, which));
  endtask

  task automatic write_reg(input int which, input logic [7:0] addr, input logic [31:0] wdata,
                           output logic [1:0] result, output int cycles);
    logic [31:0] unused;
    access(which, 1'b1, addr, wdata, unused, result, cycles);
  endtask

  task automatic read_status(input int which, output logic [31:0] value);
    logic [1:0] unused_result;
    int         unused_cycles;
    access(which, 1'b0, 8'h00, 32'd0, value, unused_result, unused_cycles);
  endtask

  task automatic wait_idle(input int which, input int limit_cycles, output int waited);
    logic [31:0] value;
    realtime     start = $realtime;
    do read_status(which, value);
    while (value[0] && cycles_since(start) < limit_cycles);
    waited = cycles_since(start);
  endtask

  task automatic load_record(input int which, input logic [7:0] flags);
    for (int i = 0; i < 5; i++) begin
      logic [7:0] value = i < 4 ? MAGIC[31 - 8 * i -: 8] : flags;
      if (which == SLOW) slow_flash.load_byte(24'h40_0000 + i, value);
      else               bounded_flash.load_byte(24'h40_0000 + i, value);
    end
  endtask

  task automatic start(input int which);
    int waited = 0;
    @(posedge clk) rst[which] <= 1'b0;
    while (!boot_count_valid[which] && waited < 1_000_000) begin
      @(posedge clk);
      waited++;
    end
    check(boot_count_valid[which], $sformatf("controller %0d counted its boot", which));
    wait_idle(which, 1_000_000, waited);
  endtask

  // bounded flash held busy from the end of its next frame
  realtime stuck_at;

  task automatic stick_after(input bit erase);
    int programs = bounded_flash.programs;
    int erases   = bounded_flash.erases;
    int waited   = 0;
    while ((erase ? bounded_flash.erases == erases : bounded_flash.programs == programs) && waited < 100_000) begin
      @(posedge clk);
      waited++;
    end
    force bounded_flash.busy = 1'b1;
    stuck_at = $realtime;
    check(erase ? bounded_flash.erases != erases : bounded_flash.programs != programs,
          $sformatf("%s frame reached the flash before it was held busy", erase ? "erase" : "program"));
  endtask

  task automatic unstick();
    release bounded_flash.busy;
    bounded_flash.busy = 1'b0;
  endtask

  // busy until the bound, then idle with bit 13
  task automatic expect_timeout(input string what, input int bound);
    logic [31:0] value;
    int          waited;
    wait_until(stuck_at + 0.9 * bound * CYCLE);
    read_status(BOUNDED, value);
    check(value[0] && !value[13], $sformatf("%s: still busy at 0.9 of the bound (STATUS %04x)", what, value[15:0]));
    wait_idle(BOUNDED, bound / 10 + 2_000, waited);
    read_status(BOUNDED, value);
    waited = cycles_since(stuck_at);
    check(!value[0] && value[13] && waited < bound + 2_000,
          $sformatf("%s: STATUS %04x %0d cycles after the stuck frame, bound %0d", what, value[15:0], waited, bound));
  endtask

  // STATUS bit 13 survives a refused command and clears at the next accepted one
  task automatic clear_timeout(input string what);
    logic [31:0] value;
    logic [1:0]  result;
    int          cycles, waited;
    write_reg(BOUNDED, 8'h08, 32'd7, result, cycles);
    read_status(BOUNDED, value);
    check(result == RB_REFUSED && value[13], $sformatf("%s: bit 13 kept over a refused command (%04x)", what,
                                                       value[15:0]));
    unstick();
    write_reg(BOUNDED, 8'h08, 32'd3, result, cycles);
    wait_idle(BOUNDED, 10_000, waited);
    read_status(BOUNDED, value);
    check(result == RB_OK && !value[13] && !value[0],
          $sformatf("%s: bit 13 cleared by the next accepted command (%04x)", what, value[15:0]));
  endtask

  initial begin
    logic [31:0] value;
    logic [1:0]  result;
    int          cycles, waited, programs_before;

    #500;
    load_record(SLOW, 8'hFC);
    load_record(BOUNDED, 8'hFC);

    // DATA write over a 1.5 ms program
    start(SLOW);
    read_status(SLOW, value);
    check(!value[0] && value[8] && !value[5], $sformatf("slow update image running its confirm timer (%04x)",
                                                        value[15:0]));
    programs_before = slow_flash.programs;
    write_reg(SLOW, 8'h10, {8'h5A, 24'h80_0010}, result, cycles);
    check(result == RB_OK && cycles >= DATA_CYCLES - 4 && cycles <= DATA_CYCLES + 16,
          $sformatf("DATA write over a 1.5 ms program: status %0d after %0d cycles", result, cycles));
    read_status(SLOW, value);
    check(slow_flash.busy && value[0] && value[11:10] == 2'd0,
          $sformatf("program goes on after the DATA write: STATUS %04x, flash busy %0d", value[15:0], slow_flash.busy));

    write_reg(SLOW, 8'h08, 32'd1, result, cycles);
    read_status(SLOW, value);
    check(result == RB_REFUSED && cycles < 8 && value[11:10] == 2'd2,
          $sformatf("COMMAND during the program: status %0d after %0d cycles, result %0d", result, cycles,
                    value[11:10]));
    write_reg(SLOW, 8'h10, {8'h5A, 24'h80_0010}, result, cycles);
    read_status(SLOW, value);
    check(result == RB_REFUSED && cycles < 8 && value[11:10] == 2'd2,
          $sformatf("repeated DATA write during the program: status %0d after %0d cycles, result %0d", result,
                    cycles, value[11:10]));
    write_reg(SLOW, 8'h14, KEY, result, cycles);
    read_status(SLOW, value);
    check(result == RB_REFUSED && cycles < 8 && value[11:10] == 2'd2 && value[8] && !value[4],
          $sformatf("CONFIRM during the program: status %0d after %0d cycles, STATUS %04x", result, cycles,
                    value[15:0]));

    wait_idle(SLOW, 200_000, waited);
    read_status(SLOW, value);
    check(!value[0] && !slow_flash.busy && cycles_since(slow_busy_fell) < 1_000 && !value[13],
          $sformatf("busy until the program ends: STATUS %04x, %0d cycles after the flash finished", value[15:0],
                    cycles_since(slow_busy_fell)));

    // the host repeats the write once the controller is idle: harmless
    write_reg(SLOW, 8'h10, {8'h5A, 24'h80_0010}, result, cycles);
    check(result == RB_OK && cycles <= DATA_CYCLES + 16,
          $sformatf("repeated DATA write when idle: status %0d after %0d cycles", result, cycles));
    wait_idle(SLOW, 200_000, waited);
    check(slow_flash.memory[24'h80_0010] == 8'h5A && slow_flash.programs == programs_before + 2 &&
          slow_flash.protocol_errors == 0,
          $sformatf("byte %02x after two programs, %0d programs, %0d flash protocol errors",
                    slow_flash.memory[24'h80_0010], slow_flash.programs - programs_before,
                    slow_flash.protocol_errors));

    // failed mark on a flash that stays busy, with a reboot armed
    fork
      begin
        wait (bounded_flash.programs == 2);
        force bounded_flash.busy = 1'b1;
        stuck_at = $realtime;
      end
    join_none
    @(posedge clk) rst[BOUNDED] <= 1'b0;
    wait (bounded_flash.programs == 2);
    #1000;
    check(boot_count_valid[BOUNDED] && boot_count[BOUNDED] == 16'd1, "bounded controller counted its boot");
    check(bounded_flash.busy && bounded_flash.last_program_address == 24'h40_0004,
          $sformatf("bounded flash stuck after the mark at %06x", bounded_flash.last_program_address));
    @(posedge clk) reboot_req[BOUNDED] <= 1'b1;
    @(posedge clk) reboot_req[BOUNDED] <= 1'b0;
    @(posedge eth_tx_clk) reply_sent <= 1'b1;
    @(posedge eth_tx_clk) reply_sent <= 1'b0;
    wait_until(stuck_at + 0.9 * BOUND_PROGRAM_BOUND * CYCLE);
    check(pulses == 0, "no reboot pulse before the bound");
    while (pulses == 0 && cycles_since(stuck_at) < BOUND_PROGRAM_BOUND + 2_000) @(posedge clk);
    #2000;
    check(pulses == 1 && int'(pulse_width / CYCLE) == 48,
          pulses == 0 ? "armed reboot pulses once the mark is given up: no pulse" :
          $sformatf("armed reboot pulses once the mark is given up: %0d pulses, the first %0d cycles after the stuck frame",
                    pulses, int'((pulse_fell - stuck_at) / CYCLE)));
    read_status(BOUNDED, value);
    check(!value[0] && value[13], $sformatf("after the given-up mark: STATUS %04x", value[15:0]));
    clear_timeout("mark");

    // a 64 KiB erase that never finishes is given up at 5 s
    wait_idle(BOUNDED, 100_000, waited);
    write_reg(BOUNDED, 8'h04, 32'h80_0000, result, cycles);
    fork
      write_reg(BOUNDED, 8'h08, 32'd2, result, cycles);
      stick_after(1'b1);
    join
    expect_timeout("erase", BOUND_ERASE_BOUND);
    clear_timeout("erase");

    // a record rewrite stuck at its flag byte is given up at 10 ms
    wait_idle(BOUNDED, 100_000, waited);
    fork
      write_reg(BOUNDED, 8'h08, 32'd4, result, cycles);
      stick_after(1'b0);
    join
    check(bounded_flash.last_program_address == 24'h40_0004,
          $sformatf("record rewrite stuck at %06x", bounded_flash.last_program_address));
    expect_timeout("record write", BOUND_PROGRAM_BOUND);
    clear_timeout("record write");

    // DATA write on a flash that stays busy
    programs_before = slow_flash.programs;
    fork
      write_reg(SLOW, 8'h10, {8'hA5, 24'h80_0020}, result, cycles);
      begin
        wait (slow_flash.programs != programs_before);
        force slow_flash.busy = 1'b1;
        stuck_at = $realtime;
      end
    join
    check(result == RB_OK && cycles >= DATA_CYCLES - 4 && cycles <= DATA_CYCLES + 16,
          $sformatf("DATA write on a stuck flash: status %0d after %0d cycles", result, cycles));
    wait_until(stuck_at + 0.9 * SLOW_PROGRAM_BOUND * CYCLE);
    read_status(SLOW, value);
    check(value[0] && !value[13], $sformatf("stuck DATA program still busy at 0.9 of the bound (%04x)", value[15:0]));
    wait_idle(SLOW, SLOW_PROGRAM_BOUND / 10 + 2_000, waited);
    read_status(SLOW, value);
    waited = cycles_since(stuck_at);
    check(!value[0] && value[13] && waited < SLOW_PROGRAM_BOUND + 2_000,
          $sformatf("stuck DATA program: STATUS %04x %0d cycles after the program frame, bound %0d", value[15:0],
                    waited, SLOW_PROGRAM_BOUND));
    release slow_flash.busy;
    slow_flash.busy = 1'b0;

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "flash wait test failed");
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "flash wait test timed out");
  end

endmodule
