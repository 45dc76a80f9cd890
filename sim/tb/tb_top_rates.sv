// Rate report of the top-level testbench: gate rates, SRAM banks, Ethernet load and register traffic
`timescale 1ns / 1ps
// Testbench code: widths, initial values and computed delays follow the
// test and never reach synthesis.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */

// With +rates the module counts gates where they enter and leave the corner
// turn and the clutter filter, follows the two SRAM banks, sorts every frame
// the host receives by class, and polls the status and loss counters through
// the register link from the timer's start to the end of the run. A dropped
// dwell, a full write queue, a bad frame or a loss counter that moves fails
// the case at once. The figures are printed when the simulation ends. Its
// references into the design cost the other cases about a tenth of their
// speed even while it waits, so only the rates list builds it in.
/* verilator lint_off BLKSEQ */
module tb_top_rates;

  bit enabled = 1'b0;
  int poll_us = 1000;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    tb_top.fail({"rates: ", message});
  endtask

  initial begin
    enabled = $test$plusargs("rates");
    void'($value$plusargs("rates_poll_us=%d", poll_us));
  end

  // gate counts in proc_clk
  longint gates_in = 0, gates_to_clutter = 0, gates_filtered = 0, gates_moments = 0;
  realtime first_in = 0, last_in = 0, first_filtered = 0, last_filtered = 0;
  int      radial_drops = 0, queue_overflows = 0;

  always @(posedge tb_top.dut.proc_clk) if (enabled && !tb_top.dut.proc_rst) count_gates();

  task automatic count_gates();
    if (tb_top.dut.gate_valid) begin
      if (gates_in == 0) first_in = $realtime;
      last_in = $realtime;
      gates_in++;
    end
    if (tb_top.dut.vec_valid && tb_top.dut.vec_ready && tb_top.dut.vec_index == 7'd127) gates_to_clutter++;
    if (tb_top.dut.flt_valid && tb_top.dut.flt_index == 7'd127) begin
      if (gates_filtered == 0) first_filtered = $realtime;
      last_filtered = $realtime;
      gates_filtered++;
    end
    if (tb_top.dut.mom_valid) gates_moments++;
    if (tb_top.dut.radial_drop) begin
      radial_drops++;
      fail("a dwell was dropped for want of a free SRAM bank");
    end
    if (tb_top.dut.gate_valid && tb_top.dut.corner.queue_full) begin
      queue_overflows++;
      if (queue_overflows == 1) fail("a gate found the SRAM write queue full");
    end
  endtask

  // SRAM banks: time in each state and how often both were busy at once
  realtime bank_since [2];
  realtime bank_time [2][4];
  int      bank_last [2] = '{0, 0};
  int      bank_entries [2][4];
  realtime both_full_time = 0, both_busy_since = -1;

  initial begin
    wait (enabled);
    forever begin
      @(tb_top.dut.corner.bank_state[0] or tb_top.dut.corner.bank_state[1]);
      for (int b = 0; b < 2; b++) begin
        automatic int state = int'(tb_top.dut.corner.bank_state[b]);
        if (state != bank_last[b]) begin
          bank_time[b][bank_last[b]] += $realtime - bank_since[b];
          bank_since[b] = $realtime;
          bank_last[b] = state;
          bank_entries[b][state]++;
        end
      end
      if (bank_last[0] != 0 && bank_last[1] != 0 && both_busy_since < 0) both_busy_since = $realtime;
      if ((bank_last[0] == 0 || bank_last[1] == 0) && both_busy_since >= 0) begin
        both_full_time += $realtime - both_busy_since;
        both_busy_since = -1;
      end
    end
  end

  // frames on the wire by class, with preamble, FCS and gap
  localparam int CLASSES = 5;
  localparam string CLASS_NAME [CLASSES] = '{"time series", "moments", "link reply", "alarm", "other"};
  longint  wire_bytes [CLASSES];
  int      frame_count [CLASSES];
  int      bad_frames = 0;
  realtime first_frame = 0, last_frame = 0;

  initial begin
    wait (enabled);
    forever begin
      @(tb_top.host.phy.frames_seen);
      if (tb_top.host.phy.frames_seen > 0) sort_frame();
    end
  end

  task automatic sort_frame();
    automatic int length = tb_top.host.phy.frame_length;
    automatic int kind = 4;
    if (length >= 46 && {tb_top.host.phy.frame[12], tb_top.host.phy.frame[13]} == 16'h0800
        && tb_top.host.phy.frame[23] == 8'd17) begin
      automatic logic [15:0] source = {tb_top.host.phy.frame[34], tb_top.host.phy.frame[35]};
      if (source == 16'd5000) kind = 2;
      else if (source == 16'd5001 && tb_top.host.phy.frame[42] == 8'h01) kind = 3;
      else if (source == 16'd5001 && tb_top.host.phy.frame[45][7:4] == 4'd2) kind = 0;
      else if (source == 16'd5001) kind = 1;
    end
    if (!tb_top.host.phy.frame_good) begin
      bad_frames++;
      fail($sformatf("frame of %0d bytes with a bad FCS or preamble", length));
    end
    if (first_frame == 0) first_frame = $realtime;
    last_frame = $realtime;
    frame_count[kind]++;
    wire_bytes[kind] += (length < 60 ? 60 : length) + 4 + 8 + 12;
  endtask

  // register traffic while the timer runs
  localparam int WATCHED = 11;
  localparam logic [15:0] WATCH_ADDRESS [WATCHED] = '{
    16'h1300, 16'h1304, 16'h1308, 16'h160C, 16'h1618, 16'h1528, 16'h1224, 16'h0150, 16'h0154, 16'h1610, 16'h1614};
  localparam string WATCH_NAME [WATCHED] = '{
    "corner STATUS", "corner DROPS", "corner FLAGS", "TS_DROPPED", "MOM_LOST", "moments OVERRUNS",
    "derotator LATE_COUNT", "TX_FRAMES", "TX_FAILED", "TS_FRAMES", "MOM_FRAMES"};
  logic [31:0] watch_last [WATCHED];
  int          polls = 0;
  realtime     poll_worst = 0;

  initial begin
    wait (enabled && tb_top.timer_enabled);
    while (tb_top.timer_enabled && !tb_top.finishing) begin
      for (int n = 0; n < WATCHED; n++) begin
        automatic realtime sent = $realtime;
        tb_top.host.read_register(WATCH_ADDRESS[n], watch_last[n]);
        if ($realtime - sent > poll_worst) poll_worst = $realtime - sent;
        polls++;
      end
      if (watch_last[1] != 0 || watch_last[2][0] || watch_last[3] != 0 || watch_last[4] != 0
          || watch_last[5] != 0 || watch_last[6] != 0 || watch_last[8] != 0)
        fail($sformatf("loss counters during the run: DROPS %0d FLAGS %h TS_DROPPED %0d MOM_LOST %0d OVERRUNS %0d LATE %0d TX_FAILED %0d",
                       watch_last[1], watch_last[2], watch_last[3], watch_last[4], watch_last[5], watch_last[6],
                       watch_last[8]));
      #(poll_us * 1000.0);
    end
  end

  // report
  function automatic real rate(input longint count, input realtime from, input realtime to);
    return to > from ? real'(count) / ((to - from) * 1.0e-9) : 0.0;
  endfunction

  task automatic report();
    automatic realtime span = last_frame - first_frame;
    automatic longint  total_bytes = 0;
    for (int b = 0; b < 2; b++) begin
      bank_time[b][bank_last[b]] += $realtime - bank_since[b];
      bank_since[b] = $realtime;
    end
    $display("rates: gates into the corner turn %0d, %.1f kgates/s per channel from %.3f to %.3f ms",
             gates_in, rate(gates_in, first_in, last_in) / 1.0e3, first_in / 1.0e6, last_in / 1.0e6);
    $display("rates: gates to the clutter filter %0d, filtered %0d at %.1f kgates/s per channel, moments %0d",
             gates_to_clutter, gates_filtered, rate(gates_filtered, first_filtered, last_filtered) / 1.0e3,
             gates_moments);
    for (int b = 0; b < 2; b++)
      $display("rates: SRAM bank %0d: free %.1f ms, filling %.1f ms (%0d), full %.1f ms, draining %.1f ms (%0d)", b,
               bank_time[b][0] / 1.0e6, bank_time[b][1] / 1.0e6, bank_entries[b][1], bank_time[b][2] / 1.0e6,
               bank_time[b][3] / 1.0e6, bank_entries[b][3]);
    $display("rates: both banks busy for %.1f ms, %0d dwells dropped, %0d gates found the write queue full",
             both_full_time / 1.0e6, radial_drops, queue_overflows);
    foreach (wire_bytes[k]) total_bytes += wire_bytes[k];
    for (int k = 0; k < CLASSES; k++)
      $display("rates: Ethernet %-12s %6d frames, %11d bytes on the wire, %.2f Mb/s, %.2f %% of the link",
               CLASS_NAME[k], frame_count[k], wire_bytes[k], rate(8 * wire_bytes[k], first_frame, last_frame) / 1.0e6,
               span > 0 ? 100.0 * 8.0 * real'(wire_bytes[k]) / (span * 1.0e-9) / 1.0e9 : 0.0);
    $display("rates: Ethernet total %.2f %% of the link over %.3f ms, %0d frames with a bad FCS",
             span > 0 ? 100.0 * 8.0 * real'(total_bytes) / (span * 1.0e-9) / 1.0e9 : 0.0, span / 1.0e6, bad_frames);
    for (int n = 0; n < WATCHED; n++)
      $display("rates: last poll %-22s %0d", WATCH_NAME[n], watch_last[n]);
    $display("rates: %0d register reads during the run, slowest %.1f us", polls, poll_worst / 1000.0);
    $display("rates: %0d errors", errors);
  endtask

  final if (enabled) report();

endmodule
/* verilator lint_on BLKSEQ */

bind tb_top tb_top_rates rates ();
