// Pulse timer testbench: register accesses and resets from a file, every
// output event logged
module tb_timer;
  import rsp_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic cfg_rst = 1'b1;
  always #5 clk = ~clk;

  logic        cfg_wr, cfg_rd;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata, cfg_rdata;
  logic [15:0] encoder_azimuth;
  logic [7:0]  grid_phase;
  logic        grid_tick, pulse_start, trig_out, blank_out, radial_open;
  pulse_info_t pulse_info;
  tick_tag_t   tick_tag;
  logic [7:0]  burst_start;
  logic [5:0]  burst_length;
  logic [15:0] radial, azimuth;
  logic        open_toggle, open_toggle_last;
  logic [15:0] open_radial, open_azimuth;

  pulse_timer dut (.*, .clk(clk), .rst(rst), .cfg_rst(cfg_rst));

  int unsigned cycle = 0;
  int unsigned cycles;
  int          stimulus, log_file;
  int unsigned access_cycle;
  string       access_kind;
  int unsigned access_addr, access_data;
  logic        access_pending;
  logic        read_pending;
  int unsigned read_cycle;
  logic [7:0]  read_addr;
  logic        trig_last, blank_last;
  int unsigned reset_left = 0, epoch = 0;

  assign encoder_azimuth = 16'(7 * cycle);

  always @(posedge clk) open_toggle_last <= open_toggle;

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
    if (!$value$plusargs("log=%s", path)) $fatal(1, "no +log");
    log_file = $fopen(path, "w");
    next_access();
    $fdisplay(log_file, "M 0 %0d %0d %0d", ddc_pkg::B_LATENCY, ddc_pkg::HV_LATENCY,
              dut.WINDOW_MARGIN);
    cfg_wr = 1'b0;
    cfg_rd = 1'b0;
    repeat (3) @(posedge clk);
    @(negedge clk) begin
      rst     = 1'b0;
      cfg_rst = 1'b0;
    end
  end

  // accesses are driven from the falling edge to stay clear of the DUT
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
      cfg_wr    <= access_kind == "w";
      cfg_rd    <= access_kind == "r";
      cfg_addr  <= 8'(access_addr);
      cfg_wdata <= access_data;
      next_access();
      if (access_pending && access_cycle <= cycle && !(access_kind inside {"reset", "resetall"}))
        $fatal(1, "access at cycle %0d is out of order", access_cycle);
    end
  end

  always @(posedge clk) if (rst) cycle <= 0; else begin
    if (grid_tick)
      $fdisplay(log_file, "T %0d %0d %0d %0d %0d %0d", cycle, tick_tag.gate_en,
                tick_tag.first, tick_tag.last, tick_tag.gate, tick_tag.pulse);
    if (grid_tick != (grid_phase == 0)) $fdisplay(log_file, "X %0d grid", cycle);
    if (pulse_start)
      $fdisplay(log_file, "P %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle, pulse_info.pulse,
                pulse_info.radial, pulse_info.index, pulse_info.azimuth,
                pulse_info.prt_sel, pulse_info.gates, burst_start, burst_length,
                pulse_info.ratio, pulse_info.t1, pulse_info.interval);
    if (radial_open) $fdisplay(log_file, "O %0d %0d %0d", cycle, radial, azimuth);
    // the supervisor's notice flips with radial_open and nowhere else
    if (cycle > 0 && (open_toggle != open_toggle_last) != radial_open)
      $fdisplay(log_file, "X %0d notice toggle", cycle);
    if (radial_open && (open_radial != radial || open_azimuth != azimuth))
      $fdisplay(log_file, "X %0d notice word", cycle);
    if (cycle > 0 && blank_out != blank_last) $fdisplay(log_file, "E %0d blank %0d", cycle, blank_out);
    if (cycle > 0 && trig_out != trig_last) $fdisplay(log_file, "E %0d trig %0d", cycle, trig_out);
    if (cycle == 0 && (blank_out || trig_out)) $fdisplay(log_file, "X %0d pins", cycle);
    if (read_pending && read_cycle + 1 == cycle)
      $fdisplay(log_file, "D %0d %0d %0d", read_cycle, read_addr, cfg_rdata);
    trig_last    <= trig_out;
    blank_last   <= blank_out;
    read_pending <= cfg_rd;
    read_cycle   <= cycle;
    read_addr    <= cfg_addr;

    cycle <= cycle + 1;
    if (cycle + 1 == cycles && reset_left == 0
        && !(access_pending && access_kind inside {"reset", "resetall"})) begin
      $fclose(log_file);
      $finish;
    end
  end
endmodule
