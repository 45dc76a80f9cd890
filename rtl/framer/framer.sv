// Framer. Moments of up to 64 gates collect in one half of a ping-pong
// buffer and go to the moments FIFO as one frame once the half closes,
// written only when the FIFO has room for all of it, and rewritten from the
// buffer if the FIFO is reset under it. Time-series gates are packed nine
// bytes each and streamed straight into the time-series FIFO, a frame of up
// to 160 gates at a time, and a frame without room is dropped and counted.
// Invalid-radial messages wait in a queue of four, each behind the moments
// frames that were waiting when it was asked for, and the radial of a
// request that finds no room goes to the supervisor for an alarm instead.
// A staggered dwell's PRT setting goes into header fields that are zero in
// a uniform dwell. The time-series settings are cleared by cfg_rst only, so
// they survive a reset on rst.
module framer
  import rsp_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               cfg_rst,

  input  logic               mom_valid,
  input  logic [10:0]        mom_gate,
  input  moments_t           mom,
  input  radial_info_t       mom_radial,
  input  logic               mom_last_gate,

  // The pulse number and index come from pulse_info, and a pulse ends by
  // its gate count, so the tag's index and last and the fit's pulse are
  // not needed.
  input  logic               gate_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  gate_tag_t          gate_tag,
  input  iq_t                gate_h,
  input  iq_t                gate_v,
  input  fit_t               gate_fit,
  /* verilator lint_on UNUSEDSIGNAL */

  // T1 is not sent with the time series, and the interval never reaches
  // bit 15.
  input  logic               pulse_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pulse_info_t        pulse_info,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic               radial_drop,
  input  radial_info_t       radial_info,
  input  logic               mom_cut,
  input  radial_info_t       cut_radial,
  input  logic [7:0]         restart,

  output logic               mom_commit,
  output logic [15:0]        commit_radial,

  output logic               overrun_valid,
  output logic [15:0]        overrun_radial,
  input  logic               overrun_ready,

  output logic               mom_fifo_valid,
  output logic [32:0]        mom_fifo_data,
  output logic               mom_fifo_commit,
  output logic               mom_fifo_discard,
  input  logic               mom_fifo_ready,
  input  logic [11:0]        mom_fifo_free,

  output logic               ts_fifo_valid,
  output logic [32:0]        ts_fifo_data,
  output logic               ts_fifo_commit,
  output logic               ts_fifo_discard,
  input  logic               ts_fifo_ready,
  input  logic [11:0]        ts_fifo_free,

  input  logic               cfg_wr,
  input  logic               cfg_rd,
  input  logic [7:0]         cfg_addr,
  // no register is wider than 12 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        cfg_rdata
);

  localparam logic [3:0] KIND_MOMENTS     = 4'd1;
  localparam logic [3:0] KIND_TIME_SERIES = 4'd2;
  localparam logic [3:0] TYPE_MOMENTS     = 4'd1;
  localparam logic [3:0] TYPE_TIME_SERIES = 4'd2;
  localparam logic [3:0] TYPE_INVALID     = 4'd3;
  localparam int         TS_GATES         = 160;

  // register port, closed while either reset is asserted
  logic port_open, write, read;

  assign port_open = !rst && !cfg_rst;
  assign write     = cfg_wr && port_open;
  assign read      = cfg_rd && port_open;

  // registers
  logic        ts_enable;
  logic [10:0] ts_first_gate;
  logic [11:0] ts_gate_count;
  logic [15:0] ts_dropped, ts_frames, mom_frames, mom_lost;
  logic        message_overflow;

  always_ff @(posedge clk or posedge cfg_rst)
    if (cfg_rst) begin
      ts_enable     <= 1'b0;
      ts_first_gate <= '0;
      ts_gate_count <= 12'd2048;
    end else if (write) begin
      case (cfg_addr)
        8'h00: ts_enable     <= cfg_wdata[0];
        8'h04: ts_first_gate <= cfg_wdata[10:0];
        8'h08: ts_gate_count <= cfg_wdata[11:0];
        default: ;
      endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cfg_rdata <= '0;
    end else if (read) begin
      case (cfg_addr)
        8'h00: cfg_rdata <= 32'(ts_enable);
        8'h04: cfg_rdata <= 32'(ts_first_gate);
        8'h08: cfg_rdata <= 32'(ts_gate_count);
        8'h0C: cfg_rdata <= 32'(ts_dropped);
        8'h10: cfg_rdata <= 32'(ts_frames);
        8'h14: cfg_rdata <= 32'(mom_frames);
        8'h18: cfg_rdata <= 32'(mom_lost);
        8'h1C: cfg_rdata <= 32'(message_overflow);
        default: cfg_rdata <= '0;
      endcase
    end

  // moments buffer

  logic [31:0] gate_buffer [512];
  logic [8:0]  buffer_write_address, buffer_read_address;
  logic [31:0] buffer_write_data, buffer_read_data;
  logic        buffer_write;

  always_ff @(posedge clk) begin
    if (buffer_write) gate_buffer[buffer_write_address] <= buffer_write_data;
    buffer_read_data <= gate_buffer[buffer_read_address];
  end

  // per-half frame context
  radial_info_t half_radial [2];
  logic [15:0]  half_number [2];
  logic [4:0]   half_index  [2];
  logic [10:0]  half_first  [2];
  logic [6:0]   half_count  [2];
  logic [1:0]   half_full;
  logic [1:0]   half_last;
  logic         gate_lost, last_lost, last_alone;

  // incoming gate
  typedef enum logic [2:0] {FILL_IDLE, FILL_CHECK, FILL_OPEN, FILL_WRITE, FILL_CLOSE} fill_state_t;
  fill_state_t  fill_state;
  logic         fill_half, fill_open;
  logic [1:0]   fill_word;
  logic [10:0]  in_gate;
  moments_t     in_moments;
  radial_info_t in_radial;
  logic         in_last;

  always_ff @(posedge clk)
    if (mom_valid && fill_state == FILL_IDLE) begin
      in_gate    <= mom_gate;
      in_moments <= mom;
      in_radial  <= mom_radial;
      in_last    <= mom_last_gate;
    end

  logic same_frame;
  assign same_frame = half_number[fill_half] == in_radial.radial && half_index[fill_half] == in_gate[10:6];

  assign buffer_write_address = {fill_half, half_count[fill_half][5:0], fill_word};
  assign buffer_write         = fill_state == FILL_WRITE;
  always_comb
    case (fill_word)
      2'd0:    buffer_write_data = {5'b0, in_gate, in_moments.flags};
      2'd1:    buffer_write_data = {in_moments.reflectivity, in_moments.velocity};
      2'd2:    buffer_write_data = {in_moments.width, in_moments.zdr};
      default: buffer_write_data = {in_moments.phidp, in_moments.rhohv};
    endcase

  // emitter side
  typedef enum logic [1:0] {EMIT_IDLE, EMIT_WAIT, EMIT_SEND} emit_state_t;
  emit_state_t  emit_state;
  logic         emit_half, emit_invalid, emit_done, half_done;
  logic [8:0]   emit_word, emit_last;
  radial_info_t emit_radial;

  always_ff @(posedge clk)
    if (fill_state == FILL_OPEN) begin
      half_radial[fill_half] <= in_radial;
      half_number[fill_half] <= in_radial.radial;
      half_index[fill_half]  <= in_gate[10:6];
      half_first[fill_half]  <= in_gate;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_state <= FILL_IDLE;
      fill_half  <= 1'b0;
      fill_open  <= 1'b0;
      fill_word  <= '0;
      half_full  <= '0;
      half_last  <= '0;
      half_count[0] <= '0;
      half_count[1] <= '0;
    end else begin
      case (fill_state)
        FILL_IDLE:
          if (mom_valid) fill_state <= FILL_CHECK;
        // a gate of another frame closes the open one first
        FILL_CHECK:
          if (fill_open && !same_frame) begin
            half_full[fill_half] <= 1'b1;
            half_last[fill_half] <= 1'b0;
            fill_half <= !fill_half;
            fill_open <= 1'b0;
          end else if (fill_open) begin
            fill_state <= FILL_WRITE;
          end else if (half_full[fill_half]) begin
            fill_state <= FILL_IDLE;
          end else begin
            fill_state <= FILL_OPEN;
          end
        FILL_OPEN: begin
          half_count[fill_half] <= '0;
          fill_open  <= 1'b1;
          fill_state <= FILL_WRITE;
        end
        FILL_WRITE: begin
          fill_word <= fill_word + 1'b1;
          if (fill_word == 2'd3) begin
            half_count[fill_half] <= half_count[fill_half] + 1'b1;
            if (in_last || in_gate[5:0] == 6'd63) fill_state <= FILL_CLOSE;
            else fill_state <= FILL_IDLE;
          end
        end
        FILL_CLOSE: begin
          half_full[fill_half] <= 1'b1;
          half_last[fill_half] <= in_last;
          fill_half  <= !fill_half;
          fill_open  <= 1'b0;
          fill_state <= FILL_IDLE;
        end
        default: fill_state <= FILL_IDLE;
      endcase
      if (half_done) half_full[emit_half] <= 1'b0;
      if (last_lost && !last_alone) half_last[!fill_half] <= 1'b1;
    end

  // Lost gates: the next half is still waiting for the FIFO. A lost last
  // gate hands the last bit to the newer waiting half of its radial, or, if
  // that half is of another radial, asks for an invalid-radial message.
  // A gate that comes while the one before is still being written is
  // counted and dropped. The moment estimator spaces its gates far wider.
  logic gate_busy;

  assign gate_busy  = mom_valid && fill_state != FILL_IDLE;
  assign gate_lost  = fill_state == FILL_CHECK && !fill_open && half_full[fill_half];
  assign last_lost  = gate_lost && in_last;
  assign last_alone = last_lost && half_number[!fill_half] != in_radial.radial;

  // Invalid-radial requests, slot 0 radial_drop, 1 mom_cut, 2 lost gate.
  // Each one keeps the number of halves waiting when it came, less those
  // committed since, and goes out once that number is 0.
  logic [2:0]   request, stage_valid, stage_pick, stage_stay, stage_take, stage_repeat;
  radial_info_t request_radial [3];
  radial_info_t stage_radial [3];
  logic [1:0]   stage_after [3];
  logic [1:0]   waiting;
  logic         drop_before_cut, drop_before_lost, cut_before_lost;

  // the framer's own lost last gate is an overrun, as the corner turn's drop
  radial_info_t gate_radial;

  always_comb begin
    gate_radial        = in_radial;
    gate_radial.reason = INVALID_OVERRUN;
  end

  assign half_done         = emit_done && !emit_invalid;
  assign waiting           = 2'(half_full[0]) + 2'(half_full[1]) - 2'(half_done);
  assign request           = {last_alone, mom_cut, radial_drop};
  assign request_radial[0] = radial_info;
  assign request_radial[1] = cut_radial;
  assign request_radial[2] = gate_radial;

  // oldest first, ties in slot order
  assign stage_pick[0] = stage_valid[0] && (!stage_valid[1] || drop_before_cut)
                         && (!stage_valid[2] || drop_before_lost);
  assign stage_pick[1] = stage_valid[1] && (!stage_valid[0] || !drop_before_cut)
                         && (!stage_valid[2] || cut_before_lost);
  assign stage_pick[2] = stage_valid[2] && (!stage_valid[0] || !drop_before_lost)
                         && (!stage_valid[1] || !cut_before_lost);

  // A source that asks again before its slot is free loses the new request.
  assign stage_stay   = stage_valid & ~stage_pick;
  assign stage_take   = request & ~stage_stay;
  assign stage_repeat = request & stage_stay;

  // A free slot loads its source in every cycle, so that a request, which
  // can come late in the cycle, drives only the valid and order bits.
  always_ff @(posedge clk)
    for (int s = 0; s < 3; s++)
      if (!stage_stay[s]) stage_radial[s] <= request_radial[s];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage_valid      <= '0;
      drop_before_cut  <= 1'b1;
      drop_before_lost <= 1'b1;
      cut_before_lost  <= 1'b1;
      for (int s = 0; s < 3; s++) stage_after[s] <= '0;
    end else begin
      stage_valid <= stage_stay | request;
      for (int s = 0; s < 3; s++)
        if (!stage_stay[s]) stage_after[s] <= waiting;
        else if (half_done && stage_after[s] != 0) stage_after[s] <= stage_after[s] - 1'b1;
      if (stage_take[0] || stage_take[1]) drop_before_cut  <= !(stage_take[0] && stage_stay[1]);
      if (stage_take[0] || stage_take[2]) drop_before_lost <= !(stage_take[0] && stage_stay[2]);
      if (stage_take[1] || stage_take[2]) cut_before_lost  <= !(stage_take[1] && stage_stay[2]);
    end

  // message queue
  radial_info_t message_radial [4];
  logic [1:0]   message_after [4];
  logic [1:0]   message_head, message_tail;
  logic [2:0]   message_count;
  logic         message_insert, message_lost, message_write, message_take;
  radial_info_t insert_radial;
  logic [1:0]   insert_after, repeat_lost;

  assign message_insert = stage_valid != 0;
  assign message_lost   = message_insert && message_count == 3'd4;
  assign message_write  = message_insert && message_count != 3'd4;
  assign insert_radial  = stage_pick[0] ? stage_radial[0] : stage_pick[1] ? stage_radial[1] : stage_radial[2];
  assign insert_after   = stage_pick[0] ? stage_after[0] : stage_pick[1] ? stage_after[1] : stage_after[2];

  always_ff @(posedge clk)
    if (message_write) message_radial[message_tail] <= insert_radial;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      message_head  <= '0;
      message_tail  <= '0;
      message_count <= '0;
      repeat_lost   <= '0;
      for (int k = 0; k < 4; k++) message_after[k] <= '0;
    end else begin
      for (int k = 0; k < 4; k++)
        if (message_write && message_tail == 2'(k))
          message_after[k] <= insert_after - 2'(half_done && insert_after != 0);
        else if (half_done && message_after[k] != 0)
          message_after[k] <= message_after[k] - 1'b1;
      if (message_write) message_tail <= message_tail + 1'b1;
      if (message_take)  message_head <= message_head + 1'b1;
      message_count <= message_count + 3'(message_write) - 3'(message_take);
      repeat_lost   <= 2'(stage_repeat[0]) + 2'(stage_repeat[1]) + 2'(stage_repeat[2]);
    end

  // Lost requests
  // A request that leaves the stage for a full queue, or that its source
  // repeats too early, waits in its source's slot until the supervisor takes
  // the radial for an overrun alarm. A source asks at most once in 544
  // cycles and a slot waits for at most three crossings of about 40 cycles,
  // so a slot is always free for the next loss of its source.
  logic [2:0]  overrun_slot, overrun_new, overrun_take;
  logic [15:0] overrun_slot_radial [3];

  assign overrun_new     = stage_repeat | (message_lost ? stage_pick : 3'b000);
  assign overrun_valid   = overrun_slot != 0;
  assign overrun_take    = overrun_ready ? overrun_slot & -overrun_slot : 3'b000;
  assign overrun_radial  = overrun_slot[0] ? overrun_slot_radial[0]
                         : overrun_slot[1] ? overrun_slot_radial[1] : overrun_slot_radial[2];

  always_ff @(posedge clk)
    for (int s = 0; s < 3; s++)
      if (overrun_new[s])
        overrun_slot_radial[s] <= stage_repeat[s] ? request_radial[s].radial : stage_radial[s].radial;

  always_ff @(posedge clk or posedge rst)
    if (rst) overrun_slot <= '0;
    else     overrun_slot <= (overrun_slot & ~overrun_take) | overrun_new;

`ifndef SYNTHESIS
  // the disable reads rst synchronously, which is harmless in a checker
  /* verilator lint_off SYNCASYNCNET */
  overrun_slot_free: assert property (@(posedge clk) disable iff (rst)
                                      (overrun_new & overrun_slot & ~overrun_take) == 0)
    else $error("framer: a source lost a second invalid-radial request before the supervisor took the first");
  /* verilator lint_on SYNCASYNCNET */
`endif

  // frame selection and FIFO writes
  // T1 never reaches bit 15, because a staggered T2 is at most 32,767.
  /* verilator lint_off UNUSEDSIGNAL */
  radial_info_t frame_radial;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]   frame_index;
  logic [5:0]   frame_count;
  logic [10:0]  frame_first;
  logic [6:0]   frame_gates;
  logic         frame_last;
  logic [15:0]  payload_bytes;
  logic         choose_half, choose_invalid;

  // no half goes ahead of a request still in the stage
  assign choose_half    = half_full[emit_half] && stage_valid == 0
                          && (message_count == 0 || message_after[message_head] != 0);
  assign choose_invalid = message_count != 0 && message_after[message_head] == 0;
  assign message_take   = emit_state == EMIT_IDLE && choose_invalid;

  always_ff @(posedge clk)
    if (message_take) emit_radial <= message_radial[message_head];

  assign frame_radial  = emit_invalid ? emit_radial : half_radial[emit_half];
  assign frame_index   = emit_invalid ? '0 : half_index[emit_half];
  assign frame_first   = emit_invalid ? '0 : half_first[emit_half];
  assign frame_gates   = emit_invalid ? '0 : half_count[emit_half];
  assign frame_last    = emit_invalid ? 1'b1 : half_last[emit_half];
  assign frame_count   = emit_invalid ? 6'd1 : 6'((12'(frame_radial.gates) + 12'd63) >> 6);
  assign payload_bytes = 16'd20 + {5'b0, frame_gates, 4'b0000};

  // PRT setting, zero in a uniform dwell
  logic [14:0] frame_t1;
  logic [7:0]  frame_reason;

  assign frame_t1     = frame_radial.ratio == RATIO_UNIFORM ? '0 : frame_radial.t1[14:0];
  assign frame_reason = emit_invalid ? {4'd0, frame_radial.reason} : 8'h00;

  assign buffer_read_address = {emit_half, 8'(emit_word - 9'd5)};

  // Header word, last flag and word select are registered one word ahead.
  // The queue's write port sits across the die, and the header mux in front
  // of it missed proc_clk on one seed. Each is loaded with word 0 in
  // EMIT_WAIT and with the next word when the emitter moves on, and held
  // otherwise, so none waits for the FIFO's ready. The frame's fields are
  // fixed from EMIT_WAIT on.
  logic [31:0] header_ahead, header_following;
  logic        last_ahead, header_select, advance;
  logic [2:0]  following;

  assign advance   = emit_state == EMIT_SEND && mom_fifo_ready && !last_ahead;
  assign following = emit_state == EMIT_WAIT ? 3'd0 : 3'(emit_word[2:0] + 3'd1);

  always_comb
    case (following)
      3'd0:    header_following = {KIND_MOMENTS, 12'h000, payload_bytes};
      3'd1:    header_following = {frame_radial.radial, 3'b000, frame_index,
                                   emit_invalid ? TYPE_INVALID : TYPE_MOMENTS, 1'b0, frame_radial.ratio,
                                   frame_last};
      3'd2:    header_following = {2'b00, frame_count, restart, 5'b0, frame_radial.gates};
      3'd3:    header_following = {frame_radial.azimuth_first, frame_radial.azimuth_last};
      3'd4:    header_following = {5'b0, frame_first, 9'b0, frame_gates};
      default: header_following = {frame_radial.missing_fits, frame_t1[14:8], emit_invalid || frame_radial.invalid,
                                   frame_reason, frame_t1[7:0]};
    endcase

  always_ff @(posedge clk)
    if (emit_state == EMIT_WAIT) begin
      header_ahead  <= header_following;
      last_ahead    <= 1'b0;
      header_select <= 1'b1;
    end else if (advance) begin
      header_ahead  <= header_following;
      last_ahead    <= emit_word + 1'b1 == emit_last;
      header_select <= emit_word < 9'd5;
    end

  assign mom_fifo_valid   = emit_state == EMIT_SEND;
  assign mom_fifo_data    = {last_ahead, header_select ? header_ahead : buffer_read_data};
  assign mom_fifo_commit  = emit_state == EMIT_SEND && mom_fifo_ready && last_ahead;
  assign mom_fifo_discard = emit_state == EMIT_SEND && !mom_fifo_ready;
  assign emit_done        = mom_fifo_commit;

  // commit notice for the supervisor's account of an eth_tx reset
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mom_commit    <= 1'b0;
      commit_radial <= '0;
    end else begin
      mom_commit    <= emit_done;
      commit_radial <= frame_radial.radial;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      emit_state   <= EMIT_IDLE;
      emit_half    <= 1'b0;
      emit_invalid <= 1'b0;
      emit_word    <= '0;
      emit_last    <= '0;
    end else begin
      case (emit_state)
        EMIT_IDLE:
          if (choose_half || choose_invalid) begin
            emit_invalid <= !choose_half;
            emit_last    <= choose_half ? 9'd5 + {half_count[emit_half], 2'b00} : 9'd5;
            emit_state   <= EMIT_WAIT;
          end
        EMIT_WAIT: begin
          emit_word <= '0;
          if (mom_fifo_ready && 12'(emit_last) < mom_fifo_free) emit_state <= EMIT_SEND;
        end
        EMIT_SEND:
          // A reset of the FIFO drops ready and flushes what was written, so
          // the frame starts again from the buffer once ready is back.
          if (!mom_fifo_ready) begin
            emit_state <= EMIT_WAIT;
          end else if (emit_word == emit_last) begin
            if (!emit_invalid) emit_half <= !emit_half;
            emit_state <= EMIT_IDLE;
          end else begin
            emit_word <= emit_word + 1'b1;
          end
        default: emit_state <= EMIT_IDLE;
      endcase
    end

  // time series

  // pulse contexts waiting for their gates
  typedef struct packed {
    ratio_t      ratio;
    logic [14:0] interval;
    logic [15:0] pulse;
    logic [15:0] radial;
    logic [6:0]  index;
    logic [15:0] azimuth;
    logic        prt_sel;
    logic [10:0] gates;
  } ts_pulse_t;

  ts_pulse_t   pulse_queue [4];
  logic [1:0]  queue_write, queue_read;
  logic [2:0]  queue_count;

  always_ff @(posedge clk)
    if (pulse_start)
      pulse_queue[queue_write] <= '{ratio: pulse_info.ratio, interval: pulse_info.interval[14:0],
                                    pulse: pulse_info.pulse, radial: pulse_info.radial,
                                    index: pulse_info.index, azimuth: pulse_info.azimuth,
                                    prt_sel: pulse_info.prt_sel, gates: pulse_info.gates};

  typedef enum logic [3:0] {
    TS_IDLE, TS_PLAN, TS_RANGE, TS_NUMBER, TS_COUNT, TS_CHECK, TS_SIZE, TS_ROOM, TS_HEADER,
    TS_APPEND, TS_BYTES, TS_FLUSH, TS_BOOK
  } ts_state_t;
  ts_state_t    ts_state;

  logic [10:0]  ts_gate;
  logic         ts_first;
  logic [71:0]  ts_sample;
  logic [15:0]  ts_phase, ts_amplitude;
  logic         ts_missing;
  ts_pulse_t    ts_pulse;
  logic         ts_pulse_enable, ts_pulse_known;
  logic [11:0]  ts_start, ts_end, ts_number, ts_remaining;
  logic [10:0]  ts_frame_first;
  logic [7:0]   ts_frame_index, ts_frame_count;
  logic [7:0]   ts_frame_gates, ts_position;
  logic         ts_frame_open;
  logic [2:0]   ts_header_word;
  logic [10:0]  ts_words;
  logic [15:0]  ts_payload;

  // gate bytes go into the word one at a time, first byte in bits 31:24
  logic [71:0]  byte_shift;
  logic [3:0]   bytes_left;
  logic [1:0]   lane;
  logic [31:0]  word, word_next;

  always_ff @(posedge clk)
    if (gate_valid && ts_state == TS_IDLE) begin
      ts_gate      <= gate_tag.gate;
      ts_first     <= gate_tag.first;
      ts_sample    <= {gate_h, gate_v};
      ts_phase     <= gate_fit.phase;
      ts_amplitude <= gate_fit.amplitude;
      ts_missing   <= gate_fit.missing;
    end

  // gates of the pulse that go out, and how many frames they take
  logic [11:0] range_limit;
  logic [6:0]  range_rounded;
  logic [14:0] range_fifths;
  assign range_limit   = 12'(ts_first_gate) + ts_gate_count;
  // ceil(n / 160) as ((n + 159) / 32) * 205 / 1024, exact up to n = 2048
  assign range_rounded = 7'((ts_number + 12'(TS_GATES - 1)) >> 5);
  assign range_fifths  = (15'(range_rounded) << 7) + (15'(range_rounded) << 6) + (15'(range_rounded) << 3)
                         + (15'(range_rounded) << 2) + 15'(range_rounded);

  logic        in_range, frame_end;
  logic [7:0]  next_frame_gates;
  assign in_range         = ts_pulse_enable && 12'(ts_gate) >= ts_start && 12'(ts_gate) < ts_end;
  assign next_frame_gates = ts_remaining > 12'(TS_GATES) ? 8'(TS_GATES) : ts_remaining[7:0];
  assign frame_end        = ts_position == ts_frame_gates - 1'b1;

  // interval after the pulse, zero in a uniform dwell
  logic [14:0] ts_interval;
  assign ts_interval = ts_pulse.ratio == RATIO_UNIFORM ? '0 : ts_pulse.interval;

  logic [31:0] ts_header;
  always_comb
    case (ts_header_word)
      3'd0:    ts_header = {KIND_TIME_SERIES, 12'h000, ts_payload};
      3'd1:    ts_header = {ts_pulse.radial, ts_frame_index, TYPE_TIME_SERIES, 1'b0, ts_pulse.ratio,
                            ts_frame_index == ts_frame_count - 1'b1};
      3'd2:    ts_header = {ts_pulse.pulse, ts_pulse.index, ts_pulse.prt_sel, ts_frame_count};
      3'd3:    ts_header = {ts_pulse.azimuth, 5'b0, ts_frame_first};
      3'd4:    ts_header = {restart, ts_frame_gates, ts_interval, ts_missing};
      default: ts_header = {ts_phase, ts_amplitude};
    endcase

  always_comb begin
    word_next = word;
    case (lane)
      2'd0: word_next[31:24] = byte_shift[71:64];
      2'd1: word_next[23:16] = byte_shift[71:64];
      2'd2: word_next[15:8]  = byte_shift[71:64];
      2'd3: word_next[7:0]   = byte_shift[71:64];
    endcase
  end

  // FIFO writes
  logic        ts_room, ts_drop, ts_word_full, ts_last_word;
  logic        ts_write, ts_commit, ts_discard;
  logic [32:0] ts_write_data;
  assign ts_room      = ts_fifo_ready && 12'(ts_words) <= ts_fifo_free;
  assign ts_word_full = ts_state == TS_BYTES && lane == 2'd3;
  assign ts_last_word = (ts_state == TS_FLUSH) || (ts_word_full && frame_end && bytes_left == 4'd1);

  always_comb begin
    ts_write      = 1'b0;
    ts_write_data = '0;
    ts_commit     = 1'b0;
    if (ts_frame_open) begin
      if (ts_state == TS_HEADER) begin
        ts_write      = 1'b1;
        ts_write_data = {1'b0, ts_header};
      end else if (ts_word_full || ts_state == TS_FLUSH) begin
        ts_write      = 1'b1;
        ts_write_data = {ts_last_word, word_next};
        ts_commit     = ts_last_word && ts_fifo_ready;
      end
    end
  end

  // Room for the whole frame is checked before it opens, so ready can only
  // drop under an open frame when the FIFO is reset, which flushes the
  // frame's first words. Ready is therefore watched every cycle, not only
  // when a word goes out. A frame cut this way, or by a pulse that starts
  // early, is discarded and counted with the frames that found no room.
  assign ts_discard = ts_frame_open && (!ts_fifo_ready || (ts_state == TS_PLAN && ts_first));
  assign ts_drop    = ts_discard || (ts_state == TS_ROOM && !ts_room);

  // Write port register, so that the queue's write and commit enables,
  // placed with the MAC, start from a flop. The room check still sees every
  // word, because a word takes two cycles to show in the free count and at
  // least five cycles without a write come between a frame's last word and
  // the next room check.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ts_fifo_valid   <= 1'b0;
      ts_fifo_commit  <= 1'b0;
      ts_fifo_discard <= 1'b0;
    end else begin
      ts_fifo_valid   <= ts_write;
      ts_fifo_commit  <= ts_commit;
      ts_fifo_discard <= ts_discard;
    end

  always_ff @(posedge clk)
    ts_fifo_data <= ts_write_data;

  always_ff @(posedge clk) begin
    if (ts_state == TS_APPEND) begin
      byte_shift <= ts_sample;
      bytes_left <= 4'd9;
    end else if (ts_state == TS_BYTES) begin
      byte_shift <= byte_shift << 8;
      bytes_left <= bytes_left - 1'b1;
    end
    if (ts_state == TS_ROOM || ts_word_full || ts_state == TS_FLUSH) word <= '0;
    else if (ts_state == TS_BYTES) word <= word_next;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ts_state        <= TS_IDLE;
      queue_write     <= '0;
      queue_read      <= '0;
      queue_count     <= '0;
      ts_pulse_known  <= 1'b0;
      ts_pulse_enable <= 1'b0;
      ts_frame_open   <= 1'b0;
      ts_position     <= '0;
      ts_frame_index  <= '0;
      ts_header_word  <= '0;
      lane            <= '0;
    end else begin
      if (pulse_start) queue_write <= queue_write + 1'b1;
      queue_count <= queue_count + 3'(pulse_start && queue_count != 3'd4)
                     - 3'(ts_state == TS_PLAN && ts_first && queue_count != 0);

      case (ts_state)
        TS_IDLE:
          if (gate_valid) ts_state <= TS_PLAN;

        TS_PLAN:
          if (ts_first) begin
            ts_pulse       <= pulse_queue[queue_read];
            ts_pulse_known <= queue_count != 0;
            if (queue_count != 0) queue_read <= queue_read + 1'b1;
            ts_position    <= '0;
            ts_frame_index <= '0;
            ts_state       <= TS_RANGE;
          end else begin
            ts_state <= TS_CHECK;
          end

        TS_RANGE: begin
          ts_pulse_enable <= ts_enable && ts_pulse_known;
          ts_start        <= 12'(ts_first_gate);
          ts_end          <= range_limit > 12'(ts_pulse.gates) ? 12'(ts_pulse.gates) : range_limit;
          ts_state        <= TS_NUMBER;
        end

        TS_NUMBER: begin
          ts_number    <= ts_end > ts_start ? ts_end - ts_start : '0;
          ts_remaining <= ts_end > ts_start ? ts_end - ts_start : '0;
          ts_state     <= TS_COUNT;
        end

        TS_COUNT: begin
          ts_frame_count <= 8'(range_fifths >> 10);
          ts_state       <= TS_CHECK;
        end

        TS_CHECK:
          if (!in_range) begin
            ts_state <= TS_IDLE;
          end else if (ts_position == 0) begin
            ts_frame_gates <= next_frame_gates;
            ts_frame_first <= ts_gate;
            ts_state       <= TS_SIZE;
          end else begin
            ts_state <= TS_APPEND;
          end

        // nine bytes a gate
        TS_SIZE: begin
          ts_payload <= 16'd20 + (16'(ts_frame_gates) << 3) + 16'(ts_frame_gates);
          ts_words   <= 11'd6 + 11'(((12'(ts_frame_gates) << 3) + 12'(ts_frame_gates) + 12'd3) >> 2);
          ts_state   <= TS_ROOM;
        end

        TS_ROOM: begin
          if (ts_room) begin
            ts_frame_open  <= 1'b1;
            ts_header_word <= '0;
            lane           <= '0;
            ts_state       <= TS_HEADER;
          end else begin
            ts_state <= TS_APPEND;
          end
        end

        TS_HEADER:
          if (ts_header_word == 3'd5 || !ts_frame_open) ts_state <= TS_APPEND;
          else ts_header_word <= ts_header_word + 1'b1;

        TS_APPEND:
          ts_state <= ts_state_t'(ts_frame_open ? TS_BYTES : TS_BOOK);

        TS_BYTES: begin
          lane <= lane + 1'b1;
          if (bytes_left == 4'd1)
            ts_state <= ts_state_t'(frame_end && lane != 2'd3 ? TS_FLUSH : TS_BOOK);
        end

        TS_FLUSH: begin
          lane     <= '0;
          ts_state <= TS_BOOK;
        end

        TS_BOOK: begin
          if (frame_end) begin
            ts_position    <= '0;
            ts_frame_open  <= 1'b0;
            ts_frame_index <= ts_frame_index + 1'b1;
          end else begin
            ts_position <= ts_position + 1'b1;
          end
          ts_remaining <= ts_remaining - 1'b1;
          ts_state     <= TS_IDLE;
        end

        default: ts_state <= TS_IDLE;
      endcase

      if (ts_discard) ts_frame_open <= 1'b0;
    end

  // counters
  logic [2:0] lost_count;
  assign lost_count = 3'(gate_busy) + 3'(gate_lost) + 3'(message_lost) + 3'(repeat_lost);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ts_dropped <= '0;
      ts_frames  <= '0;
      mom_frames <= '0;
      mom_lost   <= '0;
      message_overflow <= 1'b0;
    end else begin
      if (ts_drop)                      ts_dropped <= ts_dropped + 1'b1;
      if (ts_commit)                    ts_frames  <= ts_frames + 1'b1;
      if (emit_done)                    mom_frames <= mom_frames + 1'b1;
      mom_lost <= mom_lost + 16'(lost_count);
      if (message_lost || repeat_lost != 0)
        message_overflow <= 1'b1;
      else if (write && cfg_addr == 8'h1C && cfg_wdata[0])
        message_overflow <= 1'b0;
    end

endmodule
