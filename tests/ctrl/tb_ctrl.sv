// Control-plane testbench
`timescale 1ps/1ps
module tb_ctrl;
  import rsp_pkg::*;
  import ctrl_pkg::*;

  localparam int PERIOD      = 10416;
  localparam int CTRL_PERIOD = 20832;
  localparam int PROC_PHASE  = 7000;
  localparam int LOCK_TIME   = 20_000_000;

  int passed = 0;
  int failed = 0;

  function automatic void expect_that(bit condition, string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // reference and gated ADC clocks
  logic ref_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  always #(PERIOD / 2) ref_clk = !ref_clk;
  always #(CTRL_PERIOD / 2) ctrl_clk = !ctrl_clk;

  logic [2:0] run = '0, gate = '0;
  always @(negedge ref_clk) gate <= run;

  logic [2:0] sample_clk, dco;
  assign sample_clk = {3{ref_clk}} & gate;

  // presence dividers, outside every reset as in the clock generator
  logic [2:0][3:0] divider = '0;
  logic [2:0]      adc_present_toggle = '0;
  for (genvar c = 0; c < 3; c++) begin : presence
    always @(posedge dco[c]) begin
      divider[c] <= divider[c] + 1'b1;
      if (divider[c] == 4'hF) adc_present_toggle[c] <= !adc_present_toggle[c];
    end
  end

  // PLL_PROC: the VCO keeps running without its reference, lock needs it
  logic pll_out = 1'b0, proc_locked = 1'b0, pll_proc_rst;
  realtime last_reference = 0;
  always @(ref_clk) pll_out <= #(PROC_PHASE - PERIOD / 2) !ref_clk;
  always @(posedge dco[0]) last_reference = $realtime;
  initial forever begin
    #(PERIOD);
    if (pll_proc_rst || $realtime - last_reference > 2 * PERIOD) proc_locked = 1'b0;
  end
  always @(negedge pll_proc_rst) begin
    realtime start;
    start = $realtime;
    while (!pll_proc_rst && $realtime - start < LOCK_TIME) #(PERIOD);
    if (!pll_proc_rst && $realtime - last_reference < 2 * PERIOD) proc_locked = 1'b1;
  end

  // DCCA: the enable is taken while the clock is low
  logic proc_clk_en, proc_enable_low = 1'b0, proc_clk;
  always @(negedge pll_out) proc_enable_low <= proc_clk_en;
  assign proc_clk = pll_out & proc_enable_low;

  // resets
  logic       ctrl_rst_in = 1'b1, ctrl_rst, proc_rst_req, proc_rst;
  logic [2:0] adc_rst_req, adc_rst;
  rst_sync ctrl_reset (.clk(ctrl_clk), .rst_in(ctrl_rst_in), .rst_out(ctrl_rst));
  rst_sync proc_reset (.clk(proc_clk), .rst_in(proc_rst_req), .rst_out(proc_rst));

  // ADCs on one SPI bus
  logic [6:0] pins [3];
  logic       adc_sclk, sdio_out, sdio_oe, adc_pdn;
  logic [2:0] adc_cs_n;
  wire        adc_sdio;
  assign adc_sdio = sdio_oe ? sdio_out : 1'bz;

  adc_model #(.PERIOD_PS(PERIOD)) adc_h (.sample_clk(sample_clk[0]), .dco(dco[0]), .data(pins[0]),
    .sclk(adc_sclk), .cs_n(adc_cs_n[0]), .sdio(adc_sdio), .pdn(adc_pdn));
  adc_model #(.PERIOD_PS(PERIOD)) adc_v (.sample_clk(sample_clk[1]), .dco(dco[1]), .data(pins[1]),
    .sclk(adc_sclk), .cs_n(adc_cs_n[1]), .sdio(adc_sdio), .pdn(adc_pdn));
  adc_model #(.PERIOD_PS(PERIOD)) adc_b (.sample_clk(sample_clk[2]), .dco(dco[2]), .data(pins[2]),
    .sclk(adc_sclk), .cs_n(adc_cs_n[2]), .sdio(adc_sdio), .pdn(adc_pdn));

  // captures
  logic [2:0]       bit_swap, align_valid, align_ready, align_done, align_abort, slip, adc_valid;
  logic [13:0]      align_cmd;
  logic [2:0][15:0] align_result;
  adc_sample_t      adc_data [3];

  for (genvar c = 0; c < 3; c++) begin : channels
    rst_sync adc_reset (.clk(dco[c]), .rst_in(adc_rst_req[c]), .rst_out(adc_rst[c]));

    adc_capture capture (
      .adc_clk(dco[c]), .adc_rst(adc_rst[c]), .adc_pins(pins[c]),
      .ctrl_clk, .ctrl_rst, .bit_swap(bit_swap[c]),
      .align_valid(align_valid[c]), .align_cmd, .align_ready(align_ready[c]),
      .align_done(align_done[c]), .align_abort(align_abort[c]), .align_result(align_result[c]),
      .proc_clk, .proc_rst, .adc_data(adc_data[c]), .adc_valid(adc_valid[c]), .slip(slip[c])
    );
  end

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

  // proc units: one register file each, kept over proc_rst
  logic [PROC_UNITS-1:0]        cfg_wr, cfg_rd;
  logic [7:0]                   cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic [PROC_UNITS-1:0][31:0]  cfg_rdata;
  logic [31:0]                  unit_regs [PROC_UNITS][4];
  int                           proc_writes = 0;

  proc_bridge bridge (
    .ctrl_clk, .ctrl_rst, .pb_req, .pb_write(blk_write), .pb_unit, .pb_addr(blk_addr),
    .pb_wdata(blk_wdata), .pb_done, .pb_rdata, .pb_status, .proc_clk_en, .proc_rst_req,
    .proc_clk, .proc_rst, .cfg_wr, .cfg_rd, .cfg_addr, .cfg_wdata, .cfg_rdata
  );

  always @(posedge proc_clk)
    for (int u = 0; u < PROC_UNITS; u++) begin
      if (cfg_wr[u]) begin
        unit_regs[u][cfg_addr[3:2]] <= cfg_wdata;
        proc_writes++;
      end
      if (cfg_rd[u]) cfg_rdata[u] <= unit_regs[u][cfg_addr[3:2]];
    end

  // ctrl blocks: system and ADC for real, Ethernet and flash as simple
  // answering stubs, the encoder never answers
  logic [31:0] status;
  logic        status_ack, reboot_req, test_proc_rst, test_eth_tx_rst, test_eth_rx_rst;
  logic [2:0]  test_adc_rst;
  logic [3:0]  led;
  logic [15:0] supervisor_events;
  logic [15:0] supervision;
  logic        reply_left = 1'b0;

  sys_regs system (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .blk_req(blk_req[BLK_SYSTEM]), .blk_write, .blk_addr, .blk_wdata,
    .blk_done(blk_done[BLK_SYSTEM]), .blk_rdata(blk_rdata[BLK_SYSTEM]), .blk_status(blk_status[BLK_SYSTEM]),
    .boot_count(16'd3), .status_event({16'b0, supervisor_events}), .supervision, .reply_left,
    .status, .status_ack, .test_proc_rst, .test_adc_rst, .test_eth_tx_rst, .test_eth_rx_rst,
    .reboot_req, .led
  );

  logic seq_start, seq_cancel, seq_busy, seq_done, seq_ok;

  adc_ctrl adc (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .blk_req(blk_req[BLK_ADC]), .blk_write, .blk_addr, .blk_wdata,
    .blk_done(blk_done[BLK_ADC]), .blk_rdata(blk_rdata[BLK_ADC]), .blk_status(blk_status[BLK_ADC]),
    .seq_start, .seq_cancel, .seq_busy, .seq_done, .seq_ok,
    .align_valid, .align_cmd, .align_ready, .align_done, .align_abort, .align_result, .bit_swap,
    .adc_sclk, .adc_cs_n, .sdio_out, .sdio_oe, .sdio_in(adc_sdio), .adc_pdn
  );

  always @(posedge ctrl_clk) begin
    blk_done[BLK_ETH]    <= blk_req[BLK_ETH];
    blk_done[BLK_FLASH]  <= blk_req[BLK_FLASH];
  end
  assign blk_rdata[BLK_ETH]    = 32'hE7E7_0001;
  assign blk_rdata[BLK_FLASH]  = 32'hF1A5_0002;
  assign blk_status[BLK_ETH]   = RB_OK;
  assign blk_status[BLK_FLASH] = RB_OK;
  assign blk_done[BLK_ENCODER]   = 1'b0;
  assign blk_rdata[BLK_ENCODER]  = '0;
  assign blk_status[BLK_ENCODER] = RB_OK;

  // supervisor and radial bookkeeping
  logic        fault, alarm_push, open_toggle = 1'b0, radial_sent = 1'b0;
  logic        mom_commit = 1'b0, eth_tx_rst = 1'b0;
  logic [15:0] open_radial = '0, open_azimuth = '0, sent_radial = '0, commit_radial = '0;
  logic [15:0] alarm_radial, alarm_azimuth;
  logic [7:0]  alarm_restart, proc_restart;
  logic [3:0]  alarm_reason;

  supervisor supervise (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .adc_present_toggle, .proc_locked, .slip,
    .test_proc_rst, .test_adc_rst,
    .proc_clk_en, .proc_rst_req, .adc_rst_req, .pll_proc_rst, .fault,
    .status_event(supervisor_events), .state_view(supervision),
    .align_start(seq_start), .align_cancel(seq_cancel), .align_busy(seq_busy),
    .align_done(seq_done), .align_ok(seq_ok),
    .proc_clk, .proc_rst, .open_toggle, .open_radial, .open_azimuth,
    .mom_commit, .commit_radial, .proc_restart,
    .eth_tx_rst, .radial_sent, .sent_radial,
    .alarm_push, .alarm_radial, .alarm_azimuth, .alarm_restart, .alarm_reason
  );

  // alarm log
  logic [15:0] alarm_radials [$];
  logic [3:0]  alarm_reasons [$];
  logic [7:0]  alarm_restarts [$];
  always @(posedge ctrl_clk)
    if (alarm_push) begin
      alarm_radials.push_back(alarm_radial);
      alarm_reasons.push_back(alarm_reason);
      alarm_restarts.push_back(alarm_restart);
    end

  // length of each test reset pulse in ctrl_clk cycles
  int proc_pulse_cycles = 0, eth_pulse_cycles = 0, proc_pulse_run = 0, eth_pulse_run = 0;
  always @(posedge ctrl_clk) begin
    if (test_proc_rst) proc_pulse_run++;
    else if (proc_pulse_run != 0) begin
      proc_pulse_cycles = proc_pulse_run;
      proc_pulse_run = 0;
    end
    if (test_eth_tx_rst) eth_pulse_run++;
    else if (eth_pulse_run != 0) begin
      eth_pulse_cycles = eth_pulse_run;
      eth_pulse_run = 0;
    end
  end

  // register access through the bus; returns the cycles it took. Outputs
  // are looked at 1 ps after the edge, clear of the edge's own updates.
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
    while (!rb_done) begin
      @(posedge ctrl_clk);
      #1;
      cycles++;
    end
    rdata  = rb_rdata;
    result = rb_status;
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] wdata, rb_status_t expected, string what);
    logic [31:0] rdata;
    rb_status_t  result;
    int          cycles;
    access(1'b1, addr, wdata, rdata, result, cycles);
    expect_that(result == expected, $sformatf("%s: write %h status %0d, expected %0d", what, addr, result, expected));
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] rdata, input rb_status_t expected, string what);
    rb_status_t result;
    int         cycles;
    access(1'b0, addr, '0, rdata, result, cycles);
    expect_that(result == expected, $sformatf("%s: read %h status %0d, expected %0d", what, addr, result, expected));
  endtask

  task automatic wait_us(int us);
    #(us * 1_000_000);
  endtask

  function automatic logic [13:0] adc_ramp(int c);
    case (c)
      0: return adc_h.ramp;
      1: return adc_v.ramp;
      default: return adc_b.ramp;
    endcase
  endfunction

  // samples between ADC launch and adc_x_data, or -1 while not running
  task automatic measure_latency(int c, output int latency);
    int first = -1, consistent = 1;
    for (int i = 0; i < 64; i++) begin
      @(posedge proc_clk);
      #1;
      if (!adc_valid[c]) begin
        latency = -1;
        return;
      end
      if (first < 0) first = int'(14'(adc_ramp(c) - 1'b1 - 14'(adc_data[c])));
      else if (first != int'(14'(adc_ramp(c) - 1'b1 - 14'(adc_data[c])))) consistent = 0;
    end
    latency = consistent ? first : -2;
  endtask

  task automatic wait_running(int limit_us, string what);
    int waited = 0;
    while ((fault || proc_rst || adc_valid != 3'b111 || supervision[2:0] != 3'd4) && waited < limit_us) begin
      wait_us(1);
      waited++;
    end
    expect_that(waited < limit_us, $sformatf("%s: acquisition running after %0d us", what, waited));
  endtask

  // the pulse timer's notice: word and toggle change on one proc_clk edge
  task automatic open_radial_now(logic [15:0] radial, logic [15:0] azimuth);
    @(posedge proc_clk);
    #1;
    open_toggle  = !open_toggle;
    open_radial  = radial;
    open_azimuth = azimuth;
    repeat (20) @(posedge ctrl_clk);
  endtask

  // one-cycle strobes, changed on the falling edge
  task automatic commit_now(logic [15:0] radial);
    @(negedge proc_clk) {mom_commit, commit_radial} = {1'b1, radial};
    @(negedge proc_clk) mom_commit = 1'b0;
  endtask

  task automatic reply_now();
    @(negedge ctrl_clk) reply_left = 1'b1;
    @(negedge ctrl_clk) reply_left = 1'b0;
  endtask

  task automatic send_radial(logic [15:0] radial);
    @(posedge ctrl_clk);
    #1;
    radial_sent = 1'b1;
    sent_radial = radial;
    @(posedge ctrl_clk);
    #1;
    radial_sent = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    rb_status_t  result;
    int          cycles, latency_before [3], latency_after, spi_activity;
    realtime     stop_time, flag_time;

    // stagger the ADC boards a little
    adc_v.dco_delay_ps = 3104;
    adc_b.dco_delay_ps = 2404;
    foreach (adc_h.skew_ps[k]) adc_h.skew_ps[k] = 120 * k;
    // V lanes 0 to 2 sit on a data edge at tap 0, so the first check fails
    adc_v.skew_ps = '{3050, 3080, 3100, 2000, 1000, 500, 0};
    foreach (adc_b.skew_ps[k]) adc_b.skew_ps[k] = 80 * k;
    adc_h.jitter_ps = 30;
    adc_v.jitter_ps = 30;
    adc_b.jitter_ps = 30;

    // power-up: the same path as a restart
    run = '1;
    #200000;
    ctrl_rst_in = 1'b0;
    wait_running(3000, "power-up");
    read_reg(16'h0318, value, RB_OK, "lane summary");
    expect_that(value[25] && value[22:0] == 0,
      $sformatf("power-up searched V and left no lane errors (%h)", value));
    for (int c = 0; c < 3; c++) begin
      measure_latency(c, latency_before[c]);
      expect_that(latency_before[c] > 0, $sformatf("channel %0d steady latency %0d", c, latency_before[c]));
    end

    // decode and system block
    read_reg(16'h0000, value, RB_OK, "identity");
    expect_that(value == 32'h5253_5030, "identity word");
    read_reg(16'h0008, value, RB_OK, "boot count");
    expect_that(value == 3, "boot count passed through");
    write_reg(16'h0024, 32'hCAFE_F00D, RB_OK, "scratch");
    read_reg(16'h0024, value, RB_OK, "scratch");
    expect_that(value == 32'hCAFE_F00D, "scratch reads back");
    read_reg(16'h0040, value, RB_OK, "unused system address");
    expect_that(value == 0, "unused address reads zero");
    read_reg(16'h0800, value, RB_NO_REGISTER, "unmapped block");
    read_reg(16'h1700, value, RB_NO_REGISTER, "proc space beyond the framer");
    read_reg(16'h0104, value, RB_OK, "Ethernet stub");
    expect_that(value == 32'hE7E7_0001, "Ethernet stub data");
    write_reg(16'h001C, 32'h1234_5678, RB_REFUSED, "reboot with a wrong key");
    write_reg(16'h0020, 32'h5, RB_OK, "LEDs");
    expect_that(led == 4'h5, "LED outputs follow the register");

    // proc bridge
    write_reg(16'h1304, 32'h0BAD_CAFE, RB_OK, "corner turn register");
    write_reg(16'h1008, 32'h1111_2222, RB_OK, "pulse timer register");
    read_reg(16'h1304, value, RB_OK, "corner turn register");
    expect_that(value == 32'h0BAD_CAFE, "corner turn register reads back");
    read_reg(16'h1008, value, RB_OK, "pulse timer register");
    expect_that(value == 32'h1111_2222, "pulse timer register reads back");

    // ADC SPI read of the chip identity
    write_reg(16'h0300, 32'h8000_0000 | (1 << 24) | (13'h001 << 8), RB_OK, "SPI read command");
    write_reg(16'h0300, 32'h8000_0000, RB_REFUSED, "SPI command while busy");
    do read_reg(16'h0304, value, RB_OK, "SPI status"); while (value[31]);
    expect_that(value[7:0] == 8'h4A, $sformatf("ADC V chip identity %h", value[7:0]));

    // SPI_CMD and ALIGN_CMD to ADC 3: refused, and nothing on the SPI pins
    fork
      begin
        write_reg(16'h0300, (32'd3 << 24) | (32'h00D << 8) | 32'h01, RB_REFUSED, "SPI write command to ADC 3");
        write_reg(16'h0300, 32'h8000_0000 | (32'd3 << 24) | (32'h001 << 8), RB_REFUSED,
                  "SPI read command to ADC 3");
        read_reg(16'h0304, value, RB_OK, "SPI status after ADC 3");
        expect_that(!value[31] && value[7:0] == 8'h4A,
          $sformatf("SPI idle and last read kept after ADC 3 (%h)", value));
        write_reg(16'h0308, (32'd3 << 24) | (32'd2 << 11), RB_REFUSED, "ALIGN_CMD to channel 3");
      end
      begin
        spi_activity = 0;
        repeat (400) begin
          @(posedge ctrl_clk);
          if (adc_sclk || adc_cs_n != 3'b111) spi_activity++;
        end
      end
    join
    expect_that(spi_activity == 0,
      $sformatf("no SPI frame for ADC 3 (%0d cycles with SCLK high or a chip select)", spi_activity));

    // a block that never answers: DOMAIN_DOWN after 1 ms, then at once
    access(1'b0, 16'h0400, '0, value, result, cycles);
    expect_that(result == RB_DOMAIN_DOWN && cycles >= BUS_TIMEOUT && cycles < BUS_TIMEOUT + 8,
      $sformatf("silent encoder times out (%0d cycles, status %0d)", cycles, result));
    access(1'b0, 16'h0404, '0, value, result, cycles);
    expect_that(result == RB_DOMAIN_DOWN && cycles < 4,
      $sformatf("stale encoder answers at once (%0d cycles)", cycles));
    read_reg(16'h0000, value, RB_OK, "identity after a time-out");

    // radials in flight: 1 and 3 stay open, 2 is sent
    open_radial_now(16'd1, 16'h1000);
    open_radial_now(16'd2, 16'h2000);
    open_radial_now(16'd3, 16'h3000);
    send_radial(16'd2);

    // all three data clocks stop for 50 us
    alarm_radials.delete();
    alarm_reasons.delete();
    alarm_restarts.delete();
    expect_that(supervision[15:8] == 0, $sformatf("restart number 0 after power-up (%0d)", supervision[15:8]));
    @(negedge ref_clk);
    run = '0;
    stop_time = $realtime;
    wait (status[ST_CLOCK_FAULT]);
    flag_time = $realtime;
    expect_that(flag_time - stop_time < 2_200_000,
      $sformatf("clock loss flagged %0d ns after the stop", int'((flag_time - stop_time) / 1000)));
    expect_that(fault && !proc_clk_en && proc_rst_req && adc_rst_req == 3'b111 && pll_proc_rst,
      "fault gates proc_clk and holds the proc, ADC and PLL resets");
    access(1'b1, 16'h1304, 32'hDEAD_0000, value, result, cycles);
    expect_that(result == RB_DOMAIN_DOWN && cycles < 4,
      $sformatf("proc write during the fault is refused at once (%0d cycles)", cycles));
    access(1'b0, 16'h0000, '0, value, result, cycles);
    expect_that(result == RB_OK, "system block answers during the fault");
    repeat (50) @(posedge ctrl_clk);
    expect_that(alarm_radials.size() == 2 && alarm_radials[0] == 1 && alarm_radials[1] == 3 &&
                alarm_reasons[0] == REASON_CLOCK_FAULT && alarm_reasons[1] == REASON_CLOCK_FAULT &&
                alarm_restarts[0] == 0 && alarm_restarts[1] == 0,
      $sformatf("radials 1 and 3 handed over as invalid with restart 0 (%0d alarms)", alarm_radials.size()));
    wait_us(50);
    run = '1;
    wait_running(3000, "all clocks back");
    read_reg(16'h1304, value, RB_OK, "corner turn register after restart");
    expect_that(value == 32'h0BAD_CAFE, "proc registers survive the fault");
    for (int c = 0; c < 3; c++) begin
      measure_latency(c, latency_after);
      expect_that(latency_after == latency_before[c],
        $sformatf("channel %0d latency %0d after restart, %0d before", c, latency_after, latency_before[c]));
    end
    read_reg(16'h0010, value, RB_OK, "fault count");
    expect_that(value == 1, $sformatf("one fault counted (%0d)", value));
    read_reg(16'h0014, value, RB_OK, "supervision");
    expect_that(value[15:8] == 1 && proc_restart == 1,
      $sformatf("restart number 1 after the fault (%0d, proc copy %0d)", value[15:8], proc_restart));
    write_reg(16'h000C, 32'hFFFF_FFFF, RB_OK, "status acknowledge");
    read_reg(16'h000C, value, RB_OK, "status after acknowledge");
    expect_that(value == 0, $sformatf("status clears on acknowledge (%h)", value));

    // adc_b_clk alone stops for 50 us
    @(negedge ref_clk);
    run[2] = 1'b0;
    wait_us(4);
    expect_that(fault && status[ST_CLOCK_FAULT] && (status[ST_PRESENCE_LOST] || status[ST_SLIP_B]),
      $sformatf("B clock loss is a fault (status %h)", status));
    wait_us(46);
    run[2] = 1'b1;
    wait_running(3000, "B clock back");
    for (int c = 0; c < 3; c++) begin
      measure_latency(c, latency_after);
      expect_that(latency_after == latency_before[c],
        $sformatf("channel %0d latency %0d after the B restart, %0d before", c, latency_after, latency_before[c]));
    end

    // a 97-cycle gap on adc_v_clk is too short for presence but slips the crossing
    write_reg(16'h000C, 32'hFFFF_FFFF, RB_OK, "status acknowledge");
    @(negedge ref_clk);
    run[1] = 1'b0;
    repeat (97) @(negedge ref_clk);
    run[1] = 1'b1;
    wait_us(2);
    expect_that(status[ST_CLOCK_FAULT] && status[ST_SLIP_V] && !status[ST_PRESENCE_LOST],
      $sformatf("97-cycle V gap is a slip fault (status %h)", status));
    wait_running(3000, "after the V gap");
    for (int c = 0; c < 3; c++) begin
      measure_latency(c, latency_after);
      expect_that(latency_after == latency_before[c],
        $sformatf("channel %0d latency %0d after the V gap, %0d before", c, latency_after, latency_before[c]));
    end

    // proc test reset while samples stream and a radial is open, then an
    // access in the first cycle after it
    // access in the first cycle after it; radial 8 opens on the edge the
    // reset starts and must still be reported
    open_radial_now(16'd7, 16'h7000);
    alarm_radials.delete();
    alarm_reasons.delete();
    alarm_restarts.delete();
    fork
      write_reg(16'h0018, 32'h1, RB_OK, "proc test reset pulse");
      begin
        @(posedge test_proc_rst);
        @(posedge proc_clk);
        #1;
        open_toggle  = !open_toggle;
        open_radial  = 16'd8;
        open_azimuth = 16'h8000;
      end
    join
    read_reg(16'h0018, value, RB_OK, "test reset during the pulse");
    expect_that(value == 32'h1, $sformatf("proc bit reads 1 while its pulse runs (%h)", value));
    write_reg(16'h0018, 32'h0, RB_OK, "zero written during the pulse");
    access(1'b0, 16'h1304, '0, value, result, cycles);
    expect_that(result == RB_DOMAIN_DOWN && cycles < 4, "proc access during the test reset is refused at once");
    wait (!test_proc_rst);
    repeat (2) @(posedge ctrl_clk);
    expect_that(proc_pulse_cycles == 64, $sformatf("proc pulse of %0d ctrl_clk cycles", proc_pulse_cycles));
    expect_that(alarm_radials.size() == 2 && alarm_radials[0] == 7 && alarm_radials[1] == 8 &&
                alarm_reasons[0] == REASON_DOMAIN_RESET && alarm_reasons[1] == REASON_DOMAIN_RESET &&
                alarm_restarts[0] == 3 && alarm_restarts[1] == 3,
      $sformatf("radials 7 and 8 handed over with reason 4 and restart 3 (%0d alarms)", alarm_radials.size()));
    wait (!proc_rst);
    access(1'b0, 16'h1304, '0, value, result, cycles);
    expect_that(result == RB_OK && value == 32'h0BAD_CAFE,
      $sformatf("first access after the proc reset completes (status %0d, %0d cycles)", result, cycles));
    read_reg(16'h0018, value, RB_OK, "test reset after the pulse");
    expect_that(value == 0, $sformatf("proc bit reads 0 after its pulse (%h)", value));
    wait_running(100, "after the proc test reset");
    read_reg(16'h0014, value, RB_OK, "supervision");
    expect_that(value[15:8] == 4 && proc_restart == 4,
      $sformatf("restart number 4 after the proc test reset (%0d, proc copy %0d)", value[15:8], proc_restart));

    // the proc domain goes down under an access in flight: it must end at once
    // with either status, and the next access must work
    fork
      access(1'b1, 16'h1308, 32'h5555_AAAA, value, result, cycles);
      begin
        repeat (4) @(posedge ctrl_clk);
        force proc_rst_req = 1'b1;
      end
    join
    expect_that((result == RB_DOMAIN_DOWN || result == RB_OK) && cycles < 20,
      $sformatf("access caught by the domain going down ends (status %0d, %0d cycles)", result, cycles));
    release proc_rst_req;
    // the forced release counts as a restart, so the number is 5 from here
    access(1'b0, 16'h1304, '0, value, result, cycles);
    expect_that(result == RB_OK && value == 32'h0BAD_CAFE,
      $sformatf("next access after the in-flight loss completes (status %0d)", result));

    // ADC test reset of V alone: V stops and comes back at its latency
    write_reg(16'h0018, 32'h4, RB_OK, "ADC V test reset pulse");
    repeat (8) @(posedge ctrl_clk);
    expect_that(!adc_valid[1] && adc_valid[0] && adc_valid[2] && !fault, "V held in reset, H and B running");
    wait_us(3);
    measure_latency(1, latency_after);
    expect_that(latency_after == latency_before[1],
      $sformatf("V latency %0d after its test reset, %0d before", latency_after, latency_before[1]));

    // eth_tx test reset: the pulse waits for the write's reply, and a 1
    // written while it runs is ignored
    write_reg(16'h0018, 32'h10, RB_OK, "eth_tx test reset");
    repeat (20) @(posedge ctrl_clk);
    read_reg(16'h0018, value, RB_OK, "test reset before the reply");
    expect_that(!test_eth_tx_rst && value == 0, "eth_tx pulse waits for the reply");
    reply_now();
    @(posedge ctrl_clk);
    #1;
    expect_that(test_eth_tx_rst, "eth_tx pulse starts in the cycle after the reply notice");
    write_reg(16'h0018, 32'h10, RB_OK, "eth_tx bit written during its pulse");
    read_reg(16'h0018, value, RB_OK, "test reset during the eth_tx pulse");
    expect_that(value == 32'h10, $sformatf("eth_tx bit reads 1 while its pulse runs (%h)", value));
    wait (!test_eth_tx_rst);
    reply_now();
    repeat (4) @(posedge ctrl_clk);
    expect_that(eth_pulse_cycles == 64 && !test_eth_tx_rst,
      $sformatf("one eth_tx pulse of %0d cycles, the second write ignored", eth_pulse_cycles));

    // eth_tx reset with frames of radials 20 and 21 committed: those two are
    // reported once it ends, 22 stays on the list until the next flush
    open_radial_now(16'd20, 16'h2000);
    open_radial_now(16'd21, 16'h2100);
    open_radial_now(16'd22, 16'h2200);
    commit_now(16'd20);
    commit_now(16'd21);
    alarm_radials.delete();
    alarm_reasons.delete();
    alarm_restarts.delete();
    eth_tx_rst = 1'b1;
    repeat (40) @(posedge ctrl_clk);
    expect_that(alarm_radials.size() == 0, "nothing reported while eth_tx is in reset");
    eth_tx_rst = 1'b0;
    repeat (20) @(posedge ctrl_clk);
    expect_that(alarm_radials.size() == 2 && alarm_radials[0] == 20 && alarm_radials[1] == 21 &&
                alarm_reasons[0] == REASON_DOMAIN_RESET && alarm_reasons[1] == REASON_DOMAIN_RESET &&
                alarm_restarts[0] == 5,
      $sformatf("radials 20 and 21 reported after the eth_tx reset (%0d alarms, restart %0d)",
                alarm_radials.size(), alarm_restarts[0]));
    send_radial(16'd20);
    alarm_radials.delete();
    alarm_reasons.delete();
    write_reg(16'h0018, 32'h1, RB_OK, "proc test reset pulse");
    wait (!test_proc_rst);
    expect_that(alarm_radials.size() == 1 && alarm_radials[0] == 22,
      $sformatf("only radial 22 left for the proc flush (%0d alarms)", alarm_radials.size()));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "control testbench failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "control testbench timed out");
  end

endmodule
