// Gate derotator and fit queue. Each fit is written, with the cosine and sine
// of minus its phase from an iterative rotating CORDIC, into a four-entry
// queue tagged by pulse number. Tick tags are queued on every grid tick and
// popped one per hv_valid, and at gate 0 of a pulse the queue entry with that
// pulse number becomes the current rotation. Every gate of the pulse is
// multiplied by it on four shared multipliers, H first and V the next cycle.
module derotator
  import rsp_pkg::*;
#(
  parameter int B_LATENCY  = ddc_pkg::B_LATENCY,
  parameter int HV_LATENCY = ddc_pkg::HV_LATENCY
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,

  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [7:0]  cfg_addr,
  // only the three status bits are writable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] cfg_rdata,

  input  logic        fit_valid,
  input  fit_t        fit,

  input  logic        grid_tick,
  input  tick_tag_t   tick_tag,

  input  logic        hv_valid,
  input  iq_t         h_iq,
  input  iq_t         v_iq,

  output logic        gate_valid,
  output gate_tag_t   gate_tag,
  output iq_t         gate_h,
  output iq_t         gate_v,
  output fit_t        gate_fit
);

  localparam int ITERATIONS  = 18;
  localparam int TAG_ENTRIES = (HV_LATENCY + GRID_CYCLES - 1) / GRID_CYCLES + 1;
  localparam int TAG_BITS    = $clog2(TAG_ENTRIES) < 1 ? 1 : $clog2(TAG_ENTRIES);

  localparam logic signed [19:0] ROTATE_START = 20'sd39797;
  localparam logic signed [17:0] UNITY        = 18'sd65536;

  localparam logic [19:0] ATAN [ITERATIONS] = '{
    20'd131072, 20'd77376, 20'd40884, 20'd20753, 20'd10417, 20'd5213, 20'd2607, 20'd1304,
    20'd652, 20'd326, 20'd163, 20'd81, 20'd41, 20'd20, 20'd10, 20'd5, 20'd3, 20'd1
  };

  // R11: the fit must be in the queue before gate 0 of its pulse arrives,
  // which the timer's window margin guarantees for these latencies
  if (B_LATENCY + burst_pkg::FIT_QUEUE_LATENCY - 8 - 8 * burst_pkg::WINDOW_MARGIN
      > HV_LATENCY) begin : r11_check
    $error("derotator: window margin too small for B_LATENCY and HV_LATENCY");
  end

  // The unit has no settings, only status that describes the gates, so
  // cfg_rst just closes the port as in the other proc units.
  logic port_open, write, read;

  assign port_open = !rst && !cfg_rst;
  assign write     = cfg_wr && port_open;
  assign read      = cfg_rd && port_open;

  // status registers
  logic        late_fit, tag_underflow, tag_overflow;
  logic [15:0] late_count;
  logic        late_event, underflow_event, overflow_event;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      late_fit      <= 1'b0;
      tag_underflow <= 1'b0;
      tag_overflow  <= 1'b0;
      late_count    <= '0;
    end else begin
      if (write && cfg_addr == 8'h80) begin
        if (cfg_wdata[0]) late_fit      <= 1'b0;
        if (cfg_wdata[1]) tag_underflow <= 1'b0;
        if (cfg_wdata[2]) tag_overflow  <= 1'b0;
      end
      if (late_event)      late_fit      <= 1'b1;
      if (underflow_event) tag_underflow <= 1'b1;
      if (overflow_event)  tag_overflow  <= 1'b1;
      if (late_event && late_count != 16'hFFFF) late_count <= late_count + 16'd1;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) cfg_rdata <= '0;
    else if (read)
      case (cfg_addr)
        8'h80: cfg_rdata <= {29'd0, tag_overflow, tag_underflow, late_fit};
        8'h84: cfg_rdata <= {16'd0, late_count};
        default: cfg_rdata <= '0;
      endcase

  // sine and cosine of each fit, two cycles per iteration to keep the
  // barrel shifters and the adders in separate cycles
  logic                rotate_busy, rotate_add, queue_write;
  logic [4:0]          rotate_step;
  logic signed [19:0]  rotate_x, rotate_y, shift_x, shift_y;
  logic [19:0]         rotate_z, start_z, angle_step;
  fit_t                rotate_fit;

  assign start_z = {16'(-fit.phase), 4'd0};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rotate_busy <= 1'b0;
      rotate_add  <= 1'b0;
      rotate_step <= '0;
      queue_write <= 1'b0;
    end else begin
      queue_write <= rotate_busy && rotate_add && rotate_step == 5'(ITERATIONS - 1);
      if (fit_valid) begin
        rotate_busy <= 1'b1;
        rotate_add  <= 1'b0;
        rotate_step <= '0;
      end else if (rotate_busy) begin
        rotate_add <= !rotate_add;
        if (rotate_add) rotate_step <= rotate_step + 5'd1;
        if (rotate_add && rotate_step == 5'(ITERATIONS - 1)) rotate_busy <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (rotate_busy && !rotate_add) begin
      shift_x    <= rotate_x >>> rotate_step;
      shift_y    <= rotate_y >>> rotate_step;
      angle_step <= ATAN[rotate_step];
    end

  // start within a quarter turn of zero, otherwise from the opposite vector
  always_ff @(posedge clk)
    if (fit_valid) begin
      rotate_fit <= fit;
      rotate_y   <= '0;
      if (start_z[19:18] == 2'b00 || start_z[19:18] == 2'b11) begin
        rotate_x <= ROTATE_START;
        rotate_z <= start_z;
      end else begin
        rotate_x <= -ROTATE_START;
        rotate_z <= start_z + 20'h80000;
      end
    end else if (rotate_busy && rotate_add) begin
      if (!rotate_z[19]) begin
        rotate_x <= rotate_x - shift_y;
        rotate_y <= rotate_y + shift_x;
        rotate_z <= rotate_z - angle_step;
      end else begin
        rotate_x <= rotate_x + shift_y;
        rotate_y <= rotate_y - shift_x;
        rotate_z <= rotate_z + angle_step;
      end
    end

  // fit queue, written in turn
  logic               entry_valid  [4];
  fit_t               entry_fit    [4];
  logic signed [17:0] entry_cosine [4];
  logic signed [17:0] entry_sine   [4];
  logic [1:0]         entry_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int e = 0; e < 4; e++) entry_valid[e] <= 1'b0;
      entry_next <= '0;
    end else if (queue_write) begin
      entry_valid[entry_next] <= 1'b1;
      entry_next <= entry_next + 2'd1;
    end

  always_ff @(posedge clk)
    if (queue_write) begin
      entry_fit[entry_next]    <= rotate_fit;
      entry_cosine[entry_next] <= rotate_fit.missing ? UNITY : 18'(rotate_x);
      entry_sine[entry_next]   <= rotate_fit.missing ? 18'sd0 : 18'(rotate_y);
    end

  // Pops follow hv_valid alone, from the first strobe after rst, so the
  // downconverter's own valid decides when its first output comes.
  tick_tag_t             tag_store [1 << TAG_BITS];
  logic [TAG_BITS-1:0]   tag_write, tag_read;
  logic [TAG_BITS:0]     tag_count;
  logic                  pop, push;

  assign pop  = hv_valid && tag_count != 0;
  assign push = grid_tick && tag_count != (1 << TAG_BITS);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_write <= '0;
      tag_read  <= '0;
      tag_count <= '0;
    end else begin
      if (push) tag_write <= tag_write + 1'b1;
      if (pop)  tag_read  <= tag_read + 1'b1;
      if (push && !pop)      tag_count <= tag_count + 1'b1;
      else if (pop && !push) tag_count <= tag_count - 1'b1;
    end

  always_ff @(posedge clk)
    if (push) tag_store[tag_write] <= tick_tag;

  assign underflow_event = hv_valid && tag_count == 0;
  assign overflow_event  = grid_tick && tag_count == (1 << TAG_BITS);

  // popped gate and its rotation
  logic      pick_valid;
  // gate_en is already folded into pick_valid
  /* verilator lint_off UNUSEDSIGNAL */
  tick_tag_t pick_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  iq_t       pick_h, pick_v;

  always_ff @(posedge clk or posedge rst)
    if (rst) pick_valid <= 1'b0;
    else     pick_valid <= pop && tag_store[tag_read].gate_en;

  always_ff @(posedge clk)
    if (pop) begin
      pick_tag <= tag_store[tag_read];
      pick_h   <= h_iq;
      pick_v   <= v_iq;
    end

  logic               match_found;
  logic [1:0]         match_entry;
  logic signed [17:0] current_cosine, current_sine;
  fit_t               current_fit;

  always_comb begin
    match_found = 1'b0;
    match_entry = '0;
    for (int e = 0; e < 4; e++)
      if (entry_valid[e] && entry_fit[e].pulse == pick_tag.pulse) begin
        match_found = 1'b1;
        match_entry = 2'(e);
      end
  end


  // The match is registered before the entry is read, to keep the pulse
  // compare and the entry select in separate cycles. The entry matched stays
  // in the queue for four more fits, far longer than this cycle.
  logic       look_valid, look_found;
  logic [1:0] look_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  tick_tag_t  look_tag;
  /* verilator lint_on UNUSEDSIGNAL */
  iq_t        look_h, look_v;

  always_ff @(posedge clk or posedge rst)
    if (rst) look_valid <= 1'b0;
    else     look_valid <= pick_valid;

  always_ff @(posedge clk)
    if (pick_valid) begin
      look_found <= match_found;
      look_entry <= match_entry;
      look_tag   <= pick_tag;
      look_h     <= pick_h;
      look_v     <= pick_v;
    end

  assign late_event = look_valid && look_tag.first && !look_found;

  always_ff @(posedge clk)
    if (look_valid && look_tag.first) begin
      if (look_found) begin
        current_cosine <= entry_cosine[look_entry];
        current_sine   <= entry_sine[look_entry];
        current_fit    <= entry_fit[look_entry];
      end else begin
        current_cosine <= UNITY;
        current_sine   <= '0;
        current_fit    <= '{pulse: look_tag.pulse, phase: 16'd0, amplitude: 16'd0, missing: 1'b1};
      end
    end

  // complex multiply, H then V
  logic               stage_valid, stage_valid_late;
  gate_tag_t          stage_tag;
  iq_t                stage_h, stage_v;
  logic [3:0]         lane_valid;
  logic signed [17:0] multiply_i, multiply_q, multiply_cosine, multiply_sine;
  logic signed [35:0] product_ic, product_qs, product_is, product_qc;
  logic signed [36:0] sum_i, sum_q;
  iq_t                rounded, rounded_h;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_valid      <= 1'b0;
      stage_valid_late <= 1'b0;
      lane_valid       <= '0;
    end else begin
      stage_valid      <= look_valid;
      stage_valid_late <= stage_valid;
      lane_valid       <= {lane_valid[2:0], stage_valid};
    end

  always_ff @(posedge clk) begin
    if (look_valid) begin
      stage_tag <= '{index: look_tag.pulse[6:0], gate: look_tag.gate,
                     first: look_tag.first, last: look_tag.last};
      stage_h   <= look_h;
      stage_v   <= look_v;
    end

    if (stage_valid) begin
      multiply_i <= stage_h.i;
      multiply_q <= stage_h.q;
    end else if (stage_valid_late) begin
      multiply_i <= stage_v.i;
      multiply_q <= stage_v.q;
    end
    multiply_cosine <= current_cosine;
    multiply_sine   <= current_sine;

    product_ic <= multiply_i * multiply_cosine;
    product_qs <= multiply_q * multiply_sine;
    product_is <= multiply_i * multiply_sine;
    product_qc <= multiply_q * multiply_cosine;

    sum_i <= 37'(product_ic) - 37'(product_qs);
    sum_q <= 37'(product_is) + 37'(product_qc);

    if (lane_valid[2]) rounded_h <= rounded;
  end

  // (value + 2^15) >> 16 taken as ((value >> 15) + 1) >> 1, on a short adder
  function automatic logic signed [17:0] saturate(input logic signed [36:0] value);
    logic signed [21:0] half;
    logic signed [20:0] shifted;
    half    = 22'(value >>> 15) + 22'sd1;
    shifted = 21'(half >>> 1);
    if (shifted > 21'sd131071)       return 18'sh1FFFF;
    else if (shifted < -21'sd131072) return -18'sh20000;
    else                             return shifted[17:0];
  endfunction

  assign rounded = '{i: saturate(sum_i), q: saturate(sum_q)};

  always_ff @(posedge clk or posedge rst)
    if (rst) gate_valid <= 1'b0;
    else     gate_valid <= lane_valid[3];

  always_ff @(posedge clk)
    if (lane_valid[3]) begin
      gate_tag <= stage_tag;
      gate_h   <= rounded_h;
      gate_v   <= rounded;
      gate_fit <= current_fit;
    end

`ifndef SYNTHESIS
  // gate 0 must find its pulse's fit in the queue; the disable reads rst
  // synchronously, which is harmless in a checker
  /* verilator lint_off SYNCASYNCNET */
  property gate0_has_fit;
    @(posedge clk) disable iff (rst) (pick_valid && pick_tag.first) |-> match_found;
  endproperty
  assert property (gate0_has_fit)
    else $error("derotator: gate 0 of pulse %0d arrived without its fit", pick_tag.pulse);

  // push cycle of each queued tag
  int unsigned cycle_count;
  int unsigned tag_cycle [1 << TAG_BITS];

  always_ff @(posedge clk or posedge rst)
    if (rst) cycle_count <= 0;
    else     cycle_count <= cycle_count + 1;

  always_ff @(posedge clk)
    if (push) tag_cycle[tag_write] <= cycle_count;

  // A strobe that finds the queue empty fails too, because it stands for a
  // strobe with no tick behind it.
  property tag_on_time;
    @(posedge clk) disable iff (rst)
      hv_valid |-> pop && cycle_count - tag_cycle[tag_read] == 32'(HV_LATENCY);
  endproperty
  assert property (tag_on_time)
    else if (pop)
      $error("derotator: hv_valid took the tick tag pushed %0d cycles before it, not %0d",
             cycle_count - tag_cycle[tag_read], HV_LATENCY);
    else
      $error("derotator: hv_valid found the tick tag queue empty");
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
