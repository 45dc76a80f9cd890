// Burst fit and derotator testbench: pulse timer, stand-in downconverter
// streams from files, and a log of fits, queue writes and gates
module tb_burst;
  import rsp_pkg::*;

  localparam int B_LATENCY  = ddc_pkg::B_LATENCY;
  localparam int HV_LATENCY = ddc_pkg::HV_LATENCY;
  localparam int B_SAMPLES  = 1 << 18;
  localparam int HV_SAMPLES = 1 << 14;
  localparam int EPOCHS     = 2;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cfg_rst = 1'b1;
  always #5 clk = ~clk;

  logic        cfg_wr, cfg_rd;
  logic [15:0] cfg_address;
  logic [31:0] cfg_wdata;
  logic [31:0] timer_rdata, fit_rdata, derotator_rdata;
  logic        timer_wr, timer_rd, burst_wr, burst_rd;
  logic [7:0]  grid_phase;
  logic        grid_tick, pulse_start, trig_out, blank_out, radial_open;
  pulse_info_t pulse_info;
  tick_tag_t   tick_tag;
  logic [7:0]  burst_start;
  logic [5:0]  burst_length;
  logic [15:0] radial, azimuth;
  logic        b_valid, hv_valid, fit_valid, derotator_fit_valid, gate_valid;
  iq_t         b_iq, h_iq, v_iq, gate_h, gate_v;
  fit_t        fit, derotator_fit, gate_fit;
  gate_tag_t   gate_tag;

  assign timer_wr = cfg_wr && cfg_address[15:8] == 8'h10;
  assign timer_rd = cfg_rd && cfg_address[15:8] == 8'h10;
  assign burst_wr = cfg_wr && cfg_address[15:8] == 8'h12;
  assign burst_rd = cfg_rd && cfg_address[15:8] == 8'h12;

  pulse_timer timer (
    .clk, .rst, .cfg_rst,
    .cfg_wr(timer_wr), .cfg_rd(timer_rd), .cfg_addr(cfg_address[7:0]), .cfg_wdata,
    .cfg_rdata(timer_rdata),
    .encoder_azimuth(16'd0),
    .grid_phase, .grid_tick, .pulse_start, .pulse_info, .tick_tag, .burst_start,
    .burst_length, .trig_out, .blank_out, .radial_open, .radial, .azimuth
  );

  burst_fit fitter (
    .clk, .rst, .cfg_rst,
    .cfg_wr(burst_wr), .cfg_rd(burst_rd), .cfg_addr(cfg_address[7:0]), .cfg_wdata,
    .cfg_rdata(fit_rdata),
    .pulse_start, .pulse_info, .burst_start, .burst_length, .b_valid, .b_iq,
    .fit_valid, .fit
  );

  derotator rotator (
    .clk, .rst, .cfg_rst,
    .cfg_wr(burst_wr), .cfg_rd(burst_rd), .cfg_addr(cfg_address[7:0]), .cfg_wdata,
    .cfg_rdata(derotator_rdata),
    .fit_valid(derotator_fit_valid), .fit(derotator_fit),
    .grid_tick, .tick_tag, .hv_valid, .h_iq, .v_iq,
    .gate_valid, .gate_tag, .gate_h, .gate_v, .gate_fit
  );

  // a late fit path, used only to show that the gate-0 assertion fires
  int unsigned fit_delay = 0;
  logic        delayed_valid [256];
  fit_t        delayed_fit   [256];

  always @(posedge clk) begin
    delayed_valid[0] <= fit_valid;
    delayed_fit[0]   <= fit;
    for (int s = 1; s < 256; s++) begin
      delayed_valid[s] <= delayed_valid[s-1];
      delayed_fit[s]   <= delayed_fit[s-1];
    end
  end

  assign derotator_fit_valid = fit_delay == 0 ? fit_valid : delayed_valid[fit_delay-1];
  assign derotator_fit       = fit_delay == 0 ? fit : delayed_fit[fit_delay-1];

  // stand-in downconverter outputs, each stretch between resets reading its
  // own part of the sample files
  int unsigned cycle = 0;
  int unsigned reset_left = 0, epoch = 0;
  logic [35:0] b_memory  [B_SAMPLES];
  logic [71:0] hv_memory [HV_SAMPLES];
  int unsigned b_number, hv_number;

  // +hv_offset moves the H and V stream, its first output included, away
  // from HV_LATENCY after each release of rst
  int          hv_offset = 0;
  int unsigned hv_first;

  assign hv_first = HV_LATENCY + hv_offset;
  assign b_valid  = !rst && cycle >= B_LATENCY && (cycle - B_LATENCY) % 8 == 0;
  assign hv_valid = !rst && cycle >= hv_first && (cycle - hv_first) % 160 == 0;
  assign b_number  = epoch * (B_SAMPLES / EPOCHS) + (cycle - B_LATENCY) / 8;
  assign hv_number = epoch * (HV_SAMPLES / EPOCHS) + (cycle - hv_first) / 160;
  assign b_iq = b_valid && b_number < B_SAMPLES ? b_memory[b_number] : 'x;
  assign h_iq = hv_valid && hv_number < HV_SAMPLES ? hv_memory[hv_number][71:36] : 'x;
  assign v_iq = hv_valid && hv_number < HV_SAMPLES ? hv_memory[hv_number][35:0] : 'x;

  // register accesses
  int unsigned cycles;
  int          stimulus, log_file;
  int unsigned access_cycle, access_addr, access_data;
  string       access_kind;
  logic        access_pending;
  logic        read_pending;
  int unsigned read_cycle;
  logic [15:0] read_address;

  task automatic next_access();
    access_pending = ($fscanf(stimulus, "%s %d %h %h\n", access_kind, access_cycle,
                              access_addr, access_data) == 4);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no +stimulus");
    stimulus = $fopen(path, "r");
    if (stimulus == 0) $fatal(1, "cannot open %s", path);
    void'($fscanf(stimulus, "cycles %d\n", cycles));
    if (!$value$plusargs("b=%s", path)) $fatal(1, "no +b");
    $readmemh(path, b_memory);
    if (!$value$plusargs("hv=%s", path)) $fatal(1, "no +hv");
    $readmemh(path, hv_memory);
    void'($value$plusargs("fit_delay=%d", fit_delay));
    void'($value$plusargs("hv_offset=%d", hv_offset));
    if (hv_offset <= -HV_LATENCY || hv_offset >= 160)
      $fatal(1, "hv_offset %0d out of range", hv_offset);
    if (!$value$plusargs("log=%s", path)) $fatal(1, "no +log");
    log_file = $fopen(path, "w");
    $fdisplay(log_file, "L 0 %0d %0d %0d %0d %0d", B_LATENCY, HV_LATENCY, timer.WINDOW_MARGIN,
              burst_pkg::FIT_BASE_LATENCY, burst_pkg::QUEUE_WRITE_LATENCY);
    if (cycles < 2) $finish;
    next_access();
    cfg_wr = 1'b0;
    cfg_rd = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk) begin
      rst     = 1'b0;
      cfg_rst = 1'b0;
    end
  end

  always @(negedge clk) begin
    cfg_wr <= 1'b0;
    cfg_rd <= 1'b0;

    // A reset line holds rst, rst with cfg_rst, or cfg_rst alone for the
    // given number of cycles. The cycle count starts again from 0 when rst
    // is released and runs on through cfg_rst alone.
    if (reset_left == 1) begin
      if (rst) begin
        epoch++;
        $fdisplay(log_file, "R %0d", epoch);
      end
      rst     = 1'b0;
      cfg_rst = 1'b0;
    end
    if (reset_left != 0) reset_left--;

    if (cfg_rst && !rst && access_pending && access_cycle == cycle)
      $fatal(1, "access at cycle %0d falls inside cfg_rst", access_cycle);

    if (!rst && !cfg_rst && access_pending && access_cycle == cycle
        && access_kind inside {"reset", "resetall", "cfgreset"}) begin
      rst        = access_kind != "cfgreset";
      cfg_rst    = access_kind != "reset";
      reset_left = access_addr;
      next_access();
    end else if (!rst && !cfg_rst && access_pending && access_cycle == cycle) begin
      cfg_wr      <= access_kind == "w";
      cfg_rd      <= access_kind == "r";
      cfg_address <= 16'(access_addr);
      cfg_wdata   <= access_data;
      next_access();
      if (access_pending && access_cycle <= cycle && !(access_kind inside {"reset", "resetall"}))
        $fatal(1, "access at cycle %0d is out of order", access_cycle);
    end
  end

  // log
  always @(posedge clk) if (rst) begin
    cycle <= 0;
    if (fit_valid || gate_valid || derotator_fit_valid)
      $fdisplay(log_file, "X %0d transfer in reset", cycle);
  end else begin
    if (pulse_start)
      $fdisplay(log_file, "P %0d %0d %0d %0d", cycle, pulse_info.pulse, burst_start,
                burst_length);
    if (fit_valid)
      $fdisplay(log_file, "F %0d %0d %0d %0d %0d", cycle, fit.pulse, fit.phase,
                fit.amplitude, fit.missing);
    if (rotator.queue_write)
      $fdisplay(log_file, "Q %0d %0d %0d %0d", cycle, rotator.rotate_fit.pulse,
                rotator.rotate_fit.missing ? 18'sd65536 : 18'(rotator.rotate_x),
                rotator.rotate_fit.missing ? 18'sd0 : 18'(rotator.rotate_y));
    if (hv_valid && rotator.pop && rotator.tag_store[rotator.tag_read].first)
      $fdisplay(log_file, "Z %0d %0d", cycle, rotator.tag_store[rotator.tag_read].pulse);
    if (gate_valid)
      $fdisplay(log_file, "G %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle,
                gate_tag.index, gate_tag.gate, gate_tag.first, gate_tag.last,
                gate_h.i, gate_h.q, gate_v.i, gate_v.q,
                gate_fit.pulse, gate_fit.phase, gate_fit.amplitude, gate_fit.missing);
    if (read_pending && read_cycle + 1 == cycle)
      $fdisplay(log_file, "D %0d %0d %0d", read_cycle, read_address,
                read_address[15:8] == 8'h10 ? timer_rdata : fit_rdata | derotator_rdata);
    read_pending <= cfg_rd;
    read_cycle   <= cycle;
    read_address <= cfg_address;

    cycle <= cycle + 1;
    if (cycle + 1 == cycles && reset_left == 0
        && !(access_pending && access_kind inside {"reset", "resetall"})) begin
      $fclose(log_file);
      $display("DONE");
      $finish;
    end
  end
endmodule
