// 1M x 36 pipelined ZBT SRAM with its board traces, checked at the pins
`timescale 1ns / 1ps
// Testbench code: widths, initial values and computed delays follow the
// test and never reach synthesis.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */

// The model sits on the FPGA pins. It delays the FPGA outputs by the I/O and
// trace figures of one corner before the SRAM sees them, and delays its own
// read data by the trace on the way back, so every setup, hold, valid and
// contention check is made with the budget figures of the I/O timing
// document. CORNER 0 takes late outputs, an early clock and the short read
// trace (command setup, read hold). CORNER 1 takes early outputs, a late
// clock and the long read trace (command hold, read setup).
/* verilator lint_off BLKSEQ */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off SYNCASYNCNET */
module zbt_model #(
  parameter int  CORNER  = 0,
  parameter bit  PIN_TIMING = 1'b1,
  parameter real PERIOD  = 10.417,

  // assumed part
  parameter real T_KQ    = 3.5,
  parameter real T_OH    = 1.5,
  parameter real T_AS    = 1.5,
  parameter real T_AH    = 0.5,
  parameter real T_DS    = 1.5,
  parameter real T_DH    = 0.5,
  parameter real T_LZ    = 1.5,
  parameter real T_HZ    = 3.5,
  parameter int  WAKE_EDGES = 2,

  // FPGA input register behind its buffer
  parameter real REG_SETUP = 0.317,
  parameter real REG_HOLD  = 0.258
) (
  input  logic        sram_clk,
  input  logic [19:0] sram_a,
  inout  wire  [35:0] sram_dq,
  input  logic [3:0]  sram_bw_n,
  input  logic        sram_we_n,
  input  logic        sram_ce_n,
  input  logic        sram_adv_ld_n,
  input  logic        sram_cke_n,
  input  logic        sram_oe_n,
  input  logic        sram_zz,

  // probes of the FPGA side: proc_clk and the data output enables
  input  logic        fpga_clk,
  input  logic        fpga_drive
);

  // delays from the FPGA pin to the SRAM pin, by corner
  localparam real OUT_DELAY   = CORNER == 0 ? 3.21 + 1.0 : 2.84 + 0.2;
  localparam real CLOCK_DELAY = CORNER == 0 ? 2.56 + 0.2 - 0.3 : 2.94 + 0.6 + 0.3;
  localparam real TRACE       = CORNER == 0 ? 0.2 : 0.6;
  localparam real IN_BUFFER   = CORNER == 0 ? 0.921 : 0.970;
  localparam real ENABLE_ON   = 0.763 + 2.113 + 0.2;
  localparam real ENABLE_OFF  = 0.763 + 2.542 + 0.6;

  // Without PIN_TIMING the address, control and write data reach the SRAM
  // at once and its clock edge takes effect at the FPGA pin, which saves
  // the simulator the time slots of the traces. The read data then leave
  // the SRAM CLOCK_DELAY later than its edge, so that the FPGA sees them
  // exactly where it does with the traces. The setup and hold checks at the
  // SRAM then only see the FPGA's own launch timing.
  localparam real OUT_PIN   = PIN_TIMING ? OUT_DELAY : 0.0;
  localparam real CLOCK_PIN = PIN_TIMING ? CLOCK_DELAY : 0.0;
  localparam real LATE      = CLOCK_DELAY - CLOCK_PIN;

  int errors = 0;
  int reads  = 0;
  int writes = 0;
  int read_write_turns = 0;
  int back_to_back = 0;
  real phase_ns = -1.0;
  bit  verbose = 1'b1;

  task automatic fail(input string message);
    errors++;
    if (verbose && errors <= 20) $display("%t zbt_model: %s", $realtime, message);
  endtask

  // pins as the SRAM sees them
  logic        clock_edge = 1'b0;
  logic [19:0] address_pin;
  logic [3:0]  byte_pin;
  logic        we_pin, ce_pin, adv_pin, cke_pin, oe_pin, zz_pin;
  logic [35:0] data_in_pin;

  // The SRAM uses only the rising edge of its clock, so only that edge is
  // carried over the trace, and the falling edge costs the simulator no
  // time slot of its own. A rise reaches the SRAM if the clock then stays
  // high for CLOCK_DELAY, as through the inertial delay of a continuous
  // assignment.
  realtime clock_rise = -100.0;

  // OE gates the read data on their way to the FPGA, so it keeps its trace
  assign #(OUT_DELAY) oe_pin = sram_oe_n;

  if (PIN_TIMING) begin : traces
    always @(posedge sram_clk) begin
      clock_rise = $realtime;
      clock_edge <= #(CLOCK_DELAY) !clock_edge;
    end

    assign #(OUT_DELAY) address_pin = sram_a;
    assign #(OUT_DELAY) byte_pin    = sram_bw_n;
    assign #(OUT_DELAY) we_pin      = sram_we_n;
    assign #(OUT_DELAY) ce_pin      = sram_ce_n;
    assign #(OUT_DELAY) adv_pin     = sram_adv_ld_n;
    assign #(OUT_DELAY) cke_pin     = sram_cke_n;
    assign #(OUT_DELAY) zz_pin      = sram_zz;
    assign #(OUT_DELAY) data_in_pin = sram_dq;
  end else begin : pins
    always @(posedge sram_clk) begin
      clock_rise = $realtime;
      clock_edge <= !clock_edge;
    end

    assign address_pin = sram_a;
    assign byte_pin    = sram_bw_n;
    assign we_pin      = sram_we_n;
    assign ce_pin      = sram_ce_n;
    assign adv_pin     = sram_adv_ld_n;
    assign cke_pin     = sram_cke_n;
    assign zz_pin      = sram_zz;
    assign data_in_pin = sram_dq;
  end

  // The FPGA counts as driving from its earliest turn-on until its latest
  // turn-off, so the contention check covers every corner at once.
  logic fpga_on_early, fpga_on_late, fpga_on_pin;

  assign #(ENABLE_ON) fpga_on_early = fpga_drive;
  assign #(ENABLE_OFF) fpga_on_late = fpga_drive;
  assign fpga_on_pin = fpga_on_early || fpga_on_late;

  // last change of each input group at the SRAM
  real control_changed = -100.0, data_changed = -100.0;
  real last_edge = -100.0;
  bit  data_hold_pending = 1'b0;

  always @(address_pin or byte_pin or we_pin or ce_pin or adv_pin or cke_pin or zz_pin) begin
    control_changed = $realtime;
    if ($realtime - last_edge < T_AH)
      fail($sformatf("address or control hold %.3f ns < %.2f", $realtime - last_edge, T_AH));
  end

  always @(data_in_pin) begin
    data_changed = $realtime;
    if (data_hold_pending && $realtime - last_edge < T_DH)
      fail($sformatf("write data hold %.3f ns < %.2f", $realtime - last_edge, T_DH));
  end

  // memory and pipeline
  bit [35:0] memory [1 << 20];

  typedef struct packed {
    logic        valid;
    logic        write;
    logic [19:0] address;
    logic [3:0]  bytes;
    logic        burst_start;
  } command_t;

  // The pipeline starts empty. A run with random initial values would
  // otherwise see a read that no edge registered.
  command_t stage [2] = '{default: '0};
  int       stage_launch [2] = '{default: -1};
  command_t burst = '0;
  int       history [3] = '{default: 0};
  int       awake_edges = WAKE_EDGES;

  // read output: the SRAM side and the same delayed by the trace
  logic        out_on = 1'b0;
  logic [35:0] out_data = '0;
  logic        pin_on;
  logic [35:0] pin_data;
  logic        sram_env = 1'b0;
  real         pin_changed = -100.0;

  // Read data reach the FPGA's input register through the trace and the
  // input buffer. The buffer delay is applied here because the FPGA model
  // captures its pin with no delay, and it is what makes a pin hold time of
  // minus 0.66 ns legal.
  assign #(TRACE + IN_BUFFER) pin_on = out_on;
  assign #(TRACE + IN_BUFFER) pin_data = out_data;
  always @(pin_data or pin_on) pin_changed = $realtime;

  assign sram_dq = pin_on && !oe_pin ? pin_data : 'z;

  // drive window of one registered read, at the FPGA pin
  real read_valid_from [$];
  real read_valid_until [$];
  int  read_launch [$];
  logic [35:0] read_expected [$];

  // proc_clk edges for the capture check
  int  fpga_edges = 0;
  real fpga_edge_time [8];

  always @(posedge fpga_clk) begin
    fpga_edge_time[fpga_edges % 8] = $realtime;
    fpga_edges++;
    while (read_launch.size() > 0 && fpga_edges > read_launch[0] + 3) begin
      void'(read_launch.pop_front());
      void'(read_valid_from.pop_front());
      void'(read_valid_until.pop_front());
      void'(read_expected.pop_front());
    end
    if (read_launch.size() > 0 && fpga_edges == read_launch[0] + 3) capture_check();
  end

  task automatic capture_check();
    automatic real         edge_time = $realtime;
    automatic real         from = read_valid_from[0];
    automatic logic [35:0] expected = read_expected[0];
    if (edge_time - REG_SETUP < from)
      fail($sformatf("read data valid at the input register %.3f ns before the capture edge, needs %.3f",
                     edge_time - from, REG_SETUP));
    fork
      begin
        #(REG_HOLD);
        if (pin_changed > edge_time - REG_SETUP || pin_data != expected || !pin_on || oe_pin)
          fail($sformatf("read data not stable or wrong around the capture edge (%h, expected %h)",
                         pin_data, expected));
      end
    join_none
  endtask

  // index of the proc_clk edge that launched a command registered now
  function automatic int launch_edge(input real now);
    for (int back = 1; back <= 7; back++) begin
      automatic int number = fpga_edges - back;
      if (number >= 0 && fpga_edge_time[number % 8] <= now - OUT_PIN) return number + 1;
    end
    return -1;
  endfunction

  always @(clock_edge) if (sram_clk && $realtime - clock_rise >= CLOCK_PIN - 0.0005) begin
    automatic command_t incoming = '0;
    automatic real      now = $realtime;
    automatic int       launched = launch_edge(now);

    // phase of sram_clk against proc_clk, taken from the first clean edge
    if (phase_ns < 0.0 && launched > 0)
      phase_ns = now - CLOCK_PIN - fpga_edge_time[(launched - 1) % 8];

    if (zz_pin) begin
      awake_edges = 0;
      if (!ce_pin && !adv_pin && !cke_pin) fail("command while ZZ is high");
    end else if (awake_edges < WAKE_EDGES) begin
      awake_edges++;
      if (!ce_pin && !adv_pin && !cke_pin) fail("command within the ZZ recovery time");
    end

    if (!cke_pin) begin
      if (now - control_changed < T_AS)
        fail($sformatf("address or control setup %.3f ns < %.2f", now - control_changed, T_AS));

      // write data of the command two edges back
      data_hold_pending = 1'b0;
      if (stage[1].valid && stage[1].write) begin
        if (now - data_changed < T_DS)
          fail($sformatf("write data setup %.3f ns < %.2f", now - data_changed, T_DS));
        if (!fpga_on_late || !fpga_on_early)
          fail("write data not driven by the FPGA at the sampling edge");
        for (int b = 0; b < 4; b++)
          if (!stage[1].bytes[b]) memory[stage[1].address][9*b +: 9] = data_in_pin[9*b +: 9];
        data_hold_pending = 1'b1;
        writes++;
      end

      // new command, or the next address of a burst
      if (!zz_pin && !adv_pin && !ce_pin) begin
        incoming.valid   = 1'b1;
        incoming.write   = !we_pin;
        incoming.address = address_pin;
        incoming.bytes   = byte_pin;
        incoming.burst_start = 1'b1;
        burst = incoming;
      end else if (!zz_pin && adv_pin && burst.valid) begin
        burst.address[1:0] = burst.address[1:0] + 2'd1;
        burst.bytes = byte_pin;
        burst.burst_start = 1'b0;
        incoming = burst;
      end else if (!adv_pin) begin
        burst = '0;
      end

      // history holds the direction of the last three runs of commands, so
      // a read, a run of writes (H and V of a gate) and a read count once
      if (incoming.valid && history[0] != (incoming.write ? 2 : 1)) begin
        if (history[0] != 0) read_write_turns++;
        history[2] = history[1];
        history[1] = history[0];
        history[0] = incoming.write ? 2 : 1;
        if (history[0] == 1 && history[1] == 2 && history[2] == 1) back_to_back++;
      end

      stage[1] = stage[0];
      stage[0] = incoming;
      stage_launch[1] = stage_launch[0];
      stage_launch[0] = launched;

      // output register: data of the read registered one edge ago
      if (stage[1].valid && !stage[1].write) begin
        automatic logic [35:0] value = memory[stage[1].address];
        reads++;
        if (!out_on) out_on <= #(LATE + T_LZ) 1'b1;
        out_data <= #(LATE + T_OH) ~value;
        out_data <= #(LATE + T_KQ) value;
        sram_env <= #(LATE + T_LZ + 0.2) 1'b1;
        read_valid_from.push_back(now + LATE + T_KQ + TRACE + IN_BUFFER);
        read_valid_until.push_back(now + LATE + PERIOD + T_OH + TRACE + IN_BUFFER);
        read_launch.push_back(stage_launch[1]);
        read_expected.push_back(value);
      end else if (out_on) begin
        out_data <= #(LATE + T_OH) ~out_data;
        out_on   <= #(LATE + T_HZ) 1'b0;
        sram_env <= #(LATE + T_HZ + 0.6) 1'b0;
      end
      last_edge = now;
    end
  end

  // both sides driving sram_dq at the FPGA pin
  always @(sram_env or fpga_on_pin)
    if (sram_env && fpga_on_pin) fail("bus contention on sram_dq");

  final if (verbose)
    $display("zbt_model: %0d reads, %0d writes, %0d read-write turns, %0d read-write-read, phase %.2f ns, %0d errors",
             reads, writes, read_write_turns, back_to_back, phase_ns, errors);

endmodule
