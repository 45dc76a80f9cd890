// Framer: restart number in the headers, commit notices and radial ends
module tb_framer_accounting;
  import rsp_pkg::*;

  `include "framer_bench.svh"

  // No request is lost here, so the crossing is always free and no radial
  // may be offered to the supervisor.
  assign overrun_ready = 1'b1;

  int overrun_cycles = 0;
  string overrun_radials = "";

  always @(posedge clk)
    if (!rst && overrun_valid !== 1'b0) begin
      overrun_cycles++;
      if (overrun_cycles <= 8) overrun_radials = {overrun_radials, $sformatf(" %0d", overrun_radial)};
    end

  assign mom_fifo_free = 12'd2048;

  `include "tally.svh"

  // committed frames, header words only
  typedef struct {
    logic [31:0] words [6];
  } frame_t;

  frame_t      moments_frames [$], series_frames [$];
  logic [15:0] commit_notices [$];
  logic [31:0] mom_words [$], ts_words [$];

  task automatic collect(input logic written, input logic [31:0] data, input logic commit,
                         input logic discard, ref logic [31:0] words [$], ref frame_t frames [$]);
    frame_t frame;
    if (written) words.push_back(data);
    if (discard) words.delete();
    if (commit) begin
      foreach (frame.words[k]) frame.words[k] = words[k + 1];
      frames.push_back(frame);
      words.delete();
    end
  endtask

  always @(posedge clk)
    if (!rst) begin
      collect(mom_fifo_valid && mom_fifo_ready, mom_fifo_data[31:0], mom_fifo_commit, mom_fifo_discard,
              mom_words, moments_frames);
      collect(ts_fifo_valid && ts_fifo_ready, ts_fifo_data[31:0], ts_fifo_commit, ts_fifo_discard,
              ts_words, series_frames);
      if (mom_commit) commit_notices.push_back(commit_radial);
    end

  // payload fields of a moments frame
  function automatic int radial_of(frame_t f);       return int'(f.words[0][31:16]); endfunction
  function automatic int kind_of(frame_t f);         return int'(f.words[0][7:4]);   endfunction
  function automatic bit last_of(frame_t f);         return f.words[0][0];           endfunction
  function automatic int restart_of(frame_t f);      return int'(f.words[1][23:16]); endfunction
  function automatic int reason_of(frame_t f);       return int'(f.words[4][15:8]);  endfunction

  function automatic string frame_list();
    string text = "";
    foreach (moments_frames[i])
      text = {text, $sformatf(" (radial %0d type %0d last %0d)", radial_of(moments_frames[i]),
                              kind_of(moments_frames[i]), last_of(moments_frames[i]))};
    return text == "" ? " none" : text;
  endfunction

  // stimulus
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    cfg_wr    = 1'b1;
    cfg_addr  = address;
    cfg_wdata = value;
    cycles(1);
    cfg_wr = 1'b0;
  endtask

  function automatic radial_info_t info(int radial, int gates);
    return '{ratio: RATIO_UNIFORM, t1: 16'd0, reason: 4'd0, radial: 16'(radial),
             azimuth_first: 16'(radial * 3), azimuth_last: 16'(radial * 3 + 1),
             gates: 11'(gates), missing_fits: 8'd0, invalid: 1'b0};
  endfunction

  // one moments gate; the framer needs about 12 cycles per gate
  task automatic gate(int radial, int gates, int number);
    mom_valid     = 1'b1;
    mom_gate      = 11'(number);
    mom           = '{flags: 16'(number), default: 16'(radial)};
    mom_radial    = info(radial, gates);
    mom_last_gate = number == gates - 1;
    cycles(1);
    mom_valid = 1'b0;
    cycles(20);
  endtask

  task automatic gates(int radial, int count, int first, int last);
    for (int g = first; g <= last; g++) gate(radial, count, g);
  endtask

  task automatic cut(int radial, int count);
    mom_cut    = 1'b1;
    cut_radial = info(radial, count);
    cut_radial.reason = INVALID_OVERRUN;
    cycles(1);
    mom_cut = 1'b0;
    cycles(20);
  endtask

  task automatic settle();
    cycles(600);
  endtask

  task automatic clear();
    moments_frames.delete();
    series_frames.delete();
    commit_notices.delete();
  endtask

  initial begin
    int count;

    restart = 8'h5A;
    cycles(4);
    rst = 1'b0;
    cfg_rst = 1'b0;
    cycles(2);

    // restart number in a moments frame and an invalid-radial message
    gates(1, 3, 0, 2);
    radial_drop = 1'b1;
    radial_info = '{ratio: RATIO_UNIFORM, t1: 16'd0, reason: INVALID_OVERRUN, radial: 16'd2,
                    azimuth_first: 16'd6, azimuth_last: 16'd6, gates: 11'd3, missing_fits: 8'd0,
                    invalid: 1'b1};
    cycles(1);
    radial_drop = 1'b0;
    settle();
    expect_that(moments_frames.size() == 2, $sformatf("radial 1 and the drop of radial 2 framed:%s", frame_list()));
    foreach (moments_frames[i])
      expect_that(restart_of(moments_frames[i]) == 8'h5A, $sformatf("moments frame %0d carries restart %02x in byte 5",
                                                                   i, restart_of(moments_frames[i])));

    // every commit is announced once, with its radial
    expect_that(commit_notices.size() == moments_frames.size(),
      $sformatf("%0d commit notices for %0d moments frames", commit_notices.size(), moments_frames.size()));
    foreach (commit_notices[i])
      if (i < moments_frames.size())
        expect_that(int'(commit_notices[i]) == radial_of(moments_frames[i]),
          $sformatf("commit notice %0d names radial %0d, frame has %0d", i, commit_notices[i],
                    radial_of(moments_frames[i])));

    // restart number in a time-series frame: two gates of one pulse
    clear();
    restart = 8'hC3;
    write_register(8'h04, 32'd0);
    write_register(8'h08, 32'd2);
    write_register(8'h00, 32'd1);
    pulse_start = 1'b1;
    pulse_info  = '{ratio: RATIO_UNIFORM, t1: 16'd0, interval: 16'd0, pulse: 16'd7, radial: 16'd3,
                    index: 7'd7, azimuth: 16'd9, prt_sel: 1'b0, gates: 11'd2};
    cycles(1);
    pulse_start = 1'b0;
    for (int g = 0; g < 2; g++) begin
      cycles(40);
      gate_valid = 1'b1;
      gate_tag   = '{index: 7'd7, gate: 11'(g), first: g == 0, last: g == 1};
      gate_h     = '{i: 18'(g + 1), q: 18'(g + 2)};
      gate_v     = '{i: 18'(g + 3), q: 18'(g + 4)};
      gate_fit   = '{pulse: 16'd7, phase: 16'h1234, amplitude: 16'h0567, missing: 1'b0};
      cycles(1);
      gate_valid = 1'b0;
    end
    settle();
    expect_that(series_frames.size() == 1 && series_frames[0].words[3][31:24] == 8'hC3,
      $sformatf("time-series frame carries restart C3 in byte 12 (%0d frames%s)", series_frames.size(),
                series_frames.size() > 0 ? $sformatf(", byte 12 %02x", series_frames[0].words[3][31:24]) : ""));
    expect_that(commit_notices.size() == 0, "no commit notice for a time-series frame");
    write_register(8'h00, 32'd0);

    // a radial cut by the moment estimator gets an invalid-radial message
    clear();
    gates(4, 3, 0, 2);
    cut(5, 5);
    settle();
    count = 0;
    foreach (moments_frames[i])
      if (radial_of(moments_frames[i]) == 5 && kind_of(moments_frames[i]) == 3 && last_of(moments_frames[i])
          && reason_of(moments_frames[i]) == 2)
        count++;
    expect_that(count == 1, $sformatf("mom_cut of radial 5 gives one invalid-radial message:%s", frame_list()));

    // Both halves wait for the FIFO and the radial's last gate arrives: it is
    // lost, and the newer waiting half, of the same radial, ends the radial.
    clear();
    mom_fifo_ready = 1'b0;
    gates(6, 129, 0, 127);
    gate(6, 129, 128);
    mom_fifo_ready = 1'b1;
    settle();
    expect_that(moments_frames.size() == 2 && radial_of(moments_frames[1]) == 6 && last_of(moments_frames[1])
                && !last_of(moments_frames[0]),
      $sformatf("lost last gate of radial 6: the second frame ends the radial:%s", frame_list()));

    // The same with the waiting halves of other radials: an invalid-radial
    // message ends radial 9.
    clear();
    mom_fifo_ready = 1'b0;
    gates(7, 100, 0, 63);
    gates(8, 100, 0, 63);
    gate(9, 1, 0);
    mom_fifo_ready = 1'b1;
    settle();
    count = 0;
    foreach (moments_frames[i])
      if (radial_of(moments_frames[i]) == 9 && last_of(moments_frames[i])) count++;
    expect_that(count == 1 && moments_frames.size() == 3 && kind_of(moments_frames[2]) == 3
                && reason_of(moments_frames[2]) == 2,
      $sformatf("lost only gate of radial 9: an invalid-radial message ends it:%s", frame_list()));

    expect_that(overrun_cycles == 0, $sformatf("no radial offered on overrun_valid (%0d cycles:%s)",
                                               overrun_cycles, overrun_radials));

    finish();
  end

  initial watchdog(5ms);

endmodule
