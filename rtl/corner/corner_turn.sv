// Dwell corner turn through the external ZBT SRAM. The writer puts each
// derotated gate into one of two banks pulse by pulse, taking a free bank at
// the first gate of every dwell and dropping the dwell when neither is free.
// The reader drains a full bank gate by gate through a two-vector ping-pong
// buffer and streams each gate's 128 pulses to the clutter filter with the
// dwell's radial information and PRT setting, but starts no bank while the
// clutter tables load. A clock fault clears both banks through proc_rst.
module corner_turn
  import rsp_pkg::*;
#(
  parameter bit IO_CELLS = 1'b1
) (
  input  logic         proc_clk,
  input  logic         proc_rst,
  input  logic         cfg_rst,
  input  logic         fault,
  input  logic         tables_loading,

  // Only the radial, azimuth, gate count and PRT setting of a pulse and the
  // missing flag of its fit are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         pulse_start,
  input  pulse_info_t  pulse_info,

  input  logic         gate_valid,
  input  gate_tag_t    gate_tag,
  input  iq_t          gate_h,
  input  iq_t          gate_v,
  input  fit_t         gate_fit,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         vec_valid,
  input  logic         vec_ready,
  output iq_t          vec_h,
  output iq_t          vec_v,
  output logic [6:0]   vec_index,
  output logic [10:0]  vec_gate,
  output radial_info_t vec_radial,
  output logic         vec_last_gate,

  output logic         radial_drop,
  output radial_info_t radial_info,

  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [7:0]   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  cfg_wdata,   // clear masks use bits 1:0 only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  cfg_rdata,

  input  logic         sram_clk_phase,
  output logic         sram_clk,
  output logic [19:0]  sram_a,
  output logic [35:0]  sram_dq_o,
  output logic [35:0]  sram_dq_t,
  input  logic [35:0]  sram_dq_i,
  output logic [3:0]   sram_bw_n,
  output logic         sram_we_n,
  output logic         sram_ce_n,
  output logic         sram_adv_ld_n,
  output logic         sram_cke_n,
  output logic         sram_oe_n,
  output logic         sram_zz
);

  typedef enum logic [1:0] {
    BANK_FREE     = 2'd0,
    BANK_FILLING  = 2'd1,
    BANK_FULL     = 2'd2,
    BANK_DRAINING = 2'd3
  } bank_state_t;

  typedef enum logic [1:0] {
    HALF_EMPTY   = 2'd0,
    HALF_LOADING = 2'd1,
    HALF_READY   = 2'd2
  } half_state_t;

  localparam int QUEUE = 4;

  // The supervisor raises fault together with proc_rst, which clears the
  // banks, so fault is only shown in STATUS.
  logic fault_level;

  cdc_sync fault_sync (
    .clk(proc_clk), .rst(proc_rst), .d(fault), .q(fault_level)
  );

  // pulse context by pulse index
  logic [15:0] context_radial  [4];
  logic [15:0] context_azimuth [4];
  logic [10:0] context_gates   [4];

  always_ff @(posedge proc_clk)
    if (pulse_start) begin
      context_radial[pulse_info.index[1:0]]  <= pulse_info.radial;
      context_azimuth[pulse_info.index[1:0]] <= pulse_info.azimuth;
      context_gates[pulse_info.index[1:0]]   <= pulse_info.gates;
    end

  logic [15:0] gate_radial, gate_azimuth;
  logic [10:0] gate_count;

  assign gate_radial  = context_radial[gate_tag.index[1:0]];
  assign gate_azimuth = context_azimuth[gate_tag.index[1:0]];
  assign gate_count   = context_gates[gate_tag.index[1:0]];

  // The setting of a dwell is that of its pulse 0, whose gates arrive long
  // before the next pulse 0 starts, so one copy is enough.
  ratio_t      dwell_ratio;
  logic [15:0] dwell_t1;

  always_ff @(posedge proc_clk)
    if (pulse_start && pulse_info.index == 7'd0) begin
      dwell_ratio <= pulse_info.ratio;
      dwell_t1    <= pulse_info.t1;
    end

  // bank ownership
  // The writer keeps its own filling flag per bank and the reader keeps the
  // rest of the state, so the drain side never decodes gate_valid. The
  // state that STATUS shows is put together from both.
  bank_state_t  bank_state [2], bank_stage [2];
  logic         bank_filling [2];
  radial_info_t bank_info  [2];

  always_comb
    for (int b = 0; b < 2; b++)
      if (bank_filling[b]) bank_state[b] = BANK_FILLING;
      else                 bank_state[b] = bank_stage[b];

  logic dwell_start, dwell_end;
  logic have_free, free_bank;

  assign dwell_start = gate_valid && gate_tag.first && gate_tag.index == 7'd0;
  assign dwell_end   = gate_valid && gate_tag.last && gate_tag.index == 7'(PULSES - 1);
  assign have_free   = bank_state[0] == BANK_FREE || bank_state[1] == BANK_FREE;
  assign free_bank   = bank_state[0] != BANK_FREE;

  // writer
  logic writer_active, writer_bank;
  logic queue_full, queue_push;

  assign queue_push = gate_valid && !queue_full && (dwell_start ? have_free : writer_active);

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      writer_active <= 1'b0;
      writer_bank   <= 1'b0;
    end else if (gate_valid) begin
      if (dwell_start) begin
        writer_active <= have_free;
        writer_bank   <= free_bank;
      end
      if (dwell_end)
        writer_active <= 1'b0;
    end

  // A dwell that is still being written when the next one starts is closed
  // as it stands and marked invalid, so the bank still drains in order.
  logic cut_dwell;

  assign cut_dwell = dwell_start && writer_active;

  always_ff @(posedge proc_clk)
    if (gate_valid && gate_tag.first) begin
      if (dwell_start && have_free) begin
        bank_info[free_bank].ratio         <= dwell_ratio;
        bank_info[free_bank].t1            <= dwell_t1;
        bank_info[free_bank].reason        <= '0;
        bank_info[free_bank].radial        <= gate_radial;
        bank_info[free_bank].azimuth_first <= gate_azimuth;
        bank_info[free_bank].azimuth_last  <= gate_azimuth;
        bank_info[free_bank].gates         <= gate_count;
        bank_info[free_bank].missing_fits  <= {7'd0, gate_fit.missing};
        bank_info[free_bank].invalid       <= 1'b0;
      end else if (writer_active && !dwell_start) begin
        bank_info[writer_bank].azimuth_last <= gate_azimuth;
        bank_info[writer_bank].missing_fits <= bank_info[writer_bank].missing_fits
                                               + {7'd0, gate_fit.missing};
      end
      if (cut_dwell)
        bank_info[writer_bank].invalid <= 1'b1;
    end

  // overrun
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) radial_drop <= 1'b0;
    else          radial_drop <= dwell_start && !have_free;

  always_ff @(posedge proc_clk)
    if (dwell_start) begin
      radial_info.ratio         <= dwell_ratio;
      radial_info.t1            <= dwell_t1;
      radial_info.reason        <= INVALID_OVERRUN;
      radial_info.radial        <= gate_radial;
      radial_info.azimuth_first <= gate_azimuth;
      radial_info.azimuth_last  <= gate_azimuth;
      radial_info.gates         <= gate_count;
      radial_info.missing_fits  <= {7'd0, gate_fit.missing};
      radial_info.invalid       <= 1'b1;
    end

  // write queue of gate pairs
  logic [1:0]  queue_read, queue_write;
  logic [2:0]  queue_depth;
  logic        queue_bank  [QUEUE];
  logic [10:0] queue_gate  [QUEUE];
  logic [6:0]  queue_pulse [QUEUE];
  iq_t         queue_h     [QUEUE];
  iq_t         queue_v     [QUEUE];
  logic        queue_chan;

  logic        wr_valid, wr_ready, queue_pop;
  logic [19:0] wr_addr;
  logic [35:0] wr_data;

  assign queue_full = queue_depth == 3'(QUEUE);
  assign wr_valid   = queue_depth != 3'd0;
  assign wr_addr    = {queue_bank[queue_read], queue_chan, queue_gate[queue_read],
                       queue_pulse[queue_read]};
  assign wr_data    = queue_chan ? queue_v[queue_read] : queue_h[queue_read];
  assign queue_pop  = wr_valid && wr_ready && queue_chan;

  always_ff @(posedge proc_clk)
    if (queue_push) begin
      queue_bank[queue_write]  <= dwell_start ? free_bank : writer_bank;
      queue_gate[queue_write]  <= gate_tag.gate;
      queue_pulse[queue_write] <= gate_tag.index;
      queue_h[queue_write]     <= gate_h;
      queue_v[queue_write]     <= gate_v;
    end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_depth <= '0;
      queue_chan  <= 1'b0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      if (wr_valid && wr_ready)
        queue_chan <= !queue_chan;
      queue_depth <= queue_depth + 3'(queue_push) - 3'(queue_pop);
    end

  // A bank becomes full at the edge where its last queued word goes out to
  // the SRAM, so no write can follow the reader into it. The decision uses
  // registers only. A filling bank gets a push only from the writer that
  // holds it, so this cycle's push can be left out, and a bank that the
  // writer lets go at a dwell start, or at a dwell end that finds the queue
  // full, becomes full a cycle after the release.
  logic [1:0] bank_queued, bank_held, bank_done;

  always_comb begin
    bank_queued = '0;
    for (int k = 0; k < QUEUE; k++)
      if (3'(k) < queue_depth && !(k == 0 && queue_pop))
        bank_queued[queue_bank[queue_read + 2'(k)]] = 1'b1;
  end

  assign bank_held[0] = writer_active && !writer_bank;
  assign bank_held[1] = writer_active && writer_bank;
  assign bank_done[0] = bank_filling[0] && !bank_queued[0] && !bank_held[0];
  assign bank_done[1] = bank_filling[1] && !bank_queued[1] && !bank_held[1];

  // reader
  // A full bank waits while the clutter tables load, so both banks can be
  // full, and the one filled first is drained first. A drain that has
  // started runs on, and the clutter filter drops its gates.
  logic        reading, issued_all, read_bank;
  logic        drain_start, drain_bank, older_full;
  logic [10:0] read_gate;
  logic [7:0]  read_word;
  logic        fill_half, out_half;
  half_state_t half_state [2];
  logic [7:0]  half_count [2];

  logic        rd_valid, rd_ready, read_issue;
  logic [19:0] rd_addr;
  logic [8:0]  rd_tag;
  logic        ret_valid, reads_pending;
  logic [35:0] ret_data;
  logic [8:0]  ret_tag;
  logic        last_read_gate;

  assign rd_valid       = reading && !issued_all
                          && (read_word != 8'd0 || half_state[fill_half] == HALF_EMPTY);
  assign rd_addr        = {read_bank, read_word[7], read_gate, read_word[6:0]};
  assign rd_tag         = {fill_half, read_word};
  assign read_issue     = rd_valid && rd_ready;
  assign last_read_gate = read_gate == bank_info[read_bank].gates - 11'd1;
  assign drain_start    = !reading && !tables_loading
                          && (bank_stage[0] == BANK_FULL || bank_stage[1] == BANK_FULL);
  assign drain_bank     = bank_stage[0] == BANK_FULL && bank_stage[1] == BANK_FULL
                          ? older_full : bank_stage[1] == BANK_FULL;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)
      older_full <= 1'b0;
    else if (bank_stage[0] != BANK_FULL || bank_stage[1] != BANK_FULL)
      older_full <= bank_stage[1] == BANK_FULL;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      reading    <= 1'b0;
      issued_all <= 1'b0;
      read_bank  <= 1'b0;
      read_gate  <= '0;
      read_word  <= '0;
      fill_half  <= 1'b0;
    end else if (!reading) begin
      if (drain_start) begin
        reading   <= 1'b1;
        read_bank <= drain_bank;
        read_gate <= '0;
        read_word <= '0;
      end
    end else if (issued_all) begin
      if (!reads_pending) begin
        reading    <= 1'b0;
        issued_all <= 1'b0;
      end
    end else if (read_issue) begin
      read_word <= read_word + 8'd1;
      if (read_word == 8'd255) begin
        fill_half <= !fill_half;
        if (last_read_gate) issued_all <= 1'b1;
        else                read_gate  <= read_gate + 11'd1;
      end
    end

  // bank state transitions
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      bank_filling[0] <= 1'b0;
      bank_filling[1] <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++)
        if (dwell_start && have_free && free_bank == 1'(b))
          bank_filling[b] <= 1'b1;
        else if (bank_done[b])
          bank_filling[b] <= 1'b0;
    end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      bank_stage[0] <= BANK_FREE;
      bank_stage[1] <= BANK_FREE;
    end else begin
      for (int b = 0; b < 2; b++) begin
        case (bank_stage[b])
          BANK_FREE:
            if (bank_done[b])
              bank_stage[b] <= BANK_FULL;
          BANK_FULL:
            if (drain_start && drain_bank == 1'(b))
              bank_stage[b] <= BANK_DRAINING;
          BANK_DRAINING:
            if (reading && issued_all && !reads_pending)
              bank_stage[b] <= BANK_FREE;
          default: ;
        endcase
      end
    end

  // SRAM
  zbt_ctrl #(.TAG_BITS(9), .IO_CELLS(IO_CELLS)) sram (
    .proc_clk, .proc_rst,
    .wr_valid, .wr_addr, .wr_data, .wr_ready,
    .rd_valid, .rd_addr, .rd_tag, .rd_ready,
    .ret_valid, .ret_data, .ret_tag, .reads_pending,
    .sram_clk_phase, .sram_clk, .sram_a, .sram_dq_o, .sram_dq_t, .sram_dq_i,
    .sram_bw_n, .sram_we_n, .sram_ce_n, .sram_adv_ld_n, .sram_cke_n, .sram_oe_n,
    .sram_zz
  );

  // ping-pong buffer, H and V by {half, pulse}
  iq_t buffer_h [256];
  iq_t buffer_v [256];

  always_ff @(posedge proc_clk)
    if (ret_valid && !ret_tag[7])
      buffer_h[{ret_tag[8], ret_tag[6:0]}] <= ret_data;

  always_ff @(posedge proc_clk)
    if (ret_valid && ret_tag[7])
      buffer_v[{ret_tag[8], ret_tag[6:0]}] <= ret_data;

  // Each half keeps its own copy of the radial, because the bank it came
  // from can be released and refilled before the half has been sent.
  logic [10:0]  half_gate   [2];
  logic         half_last   [2];
  radial_info_t half_radial [2];

  // The copy is written a cycle after the half's first read is issued, which
  // keeps the wide write enable off the route from the SRAM arbiter. The half
  // is not sent before all 256 of its reads have returned. The radial
  // information comes straight from the bank, which cannot change while it
  // drains.
  logic         capture_valid, capture_half, capture_last;
  logic [10:0]  capture_gate;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) capture_valid <= 1'b0;
    else          capture_valid <= read_issue && read_word == 8'd0;

  always_ff @(posedge proc_clk) begin
    capture_half   <= fill_half;
    capture_gate   <= read_gate;
    capture_last   <= last_read_gate;
  end

  always_ff @(posedge proc_clk)
    if (capture_valid) begin
      half_gate[capture_half]   <= capture_gate;
      half_last[capture_half]   <= capture_last;
      half_radial[capture_half] <= bank_info[read_bank];
    end

  // stream
  logic [6:0] out_beat;
  logic       out_load;

  assign out_load = half_state[out_half] == HALF_READY && (!vec_valid || vec_ready);

  always_ff @(posedge proc_clk)
    if (out_load) begin
      vec_h <= buffer_h[{out_half, out_beat}];
      vec_v <= buffer_v[{out_half, out_beat}];
    end

  always_ff @(posedge proc_clk)
    if (out_load) begin
      vec_index     <= out_beat;
      vec_gate      <= half_gate[out_half];
      vec_last_gate <= half_last[out_half];
      vec_radial    <= half_radial[out_half];
    end

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      vec_valid <= 1'b0;
      out_beat  <= '0;
      out_half  <= 1'b0;
    end else begin
      if (out_load) begin
        vec_valid <= 1'b1;
        out_beat  <= out_beat + 7'd1;
        if (out_beat == 7'd127)
          out_half <= !out_half;
      end else if (vec_ready) begin
        vec_valid <= 1'b0;
      end
    end

  // half states
  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      half_state[0] <= HALF_EMPTY;
      half_state[1] <= HALF_EMPTY;
      half_count[0] <= '0;
      half_count[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (read_issue && read_word == 8'd0 && fill_half == 1'(h)) begin
          half_state[h] <= HALF_LOADING;
          half_count[h] <= '0;
        end
        if (ret_valid && ret_tag[8] == 1'(h)) begin
          half_count[h] <= half_count[h] + 8'd1;
          if (half_count[h] == 8'd255)
            half_state[h] <= HALF_READY;
        end
        if (out_load && out_half == 1'(h) && out_beat == 7'd127)
          half_state[h] <= HALF_EMPTY;
      end
    end

  // register port
  // The unit holds no configuration, so every register stays on proc_rst.
  // cfg_rst only closes the port, as in the other proc units.
  logic port_open, register_write, register_read;

  assign port_open      = !proc_rst && !cfg_rst;
  assign register_write = cfg_wr && port_open;
  assign register_read  = cfg_rd && port_open;

  // counters and status
  // An event in the cycle of a clear counts after it, and sets its error bit
  // again.
  logic [31:0] drop_count, radial_in_count, radial_out_count;
  logic        queue_overflow, cut_seen;
  logic        clear_drops, clear_in, clear_out, clear_overflow, clear_cut;
  logic        radial_in, radial_out, overflow_event;

  assign clear_drops    = register_write && cfg_addr == 8'h04;
  assign clear_in       = register_write && cfg_addr == 8'h0c;
  assign clear_out      = register_write && cfg_addr == 8'h10;
  assign clear_overflow = register_write && cfg_addr == 8'h08 && cfg_wdata[0];
  assign clear_cut      = register_write && cfg_addr == 8'h08 && cfg_wdata[1];
  assign radial_in      = dwell_start && have_free;
  assign radial_out     = out_load && out_beat == 7'd127 && half_last[out_half];
  assign overflow_event = gate_valid && queue_full;

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      drop_count       <= '0;
      radial_in_count  <= '0;
      radial_out_count <= '0;
      queue_overflow   <= 1'b0;
      cut_seen         <= 1'b0;
    end else begin
      drop_count       <= (clear_drops ? '0 : drop_count) + 32'(radial_drop);
      radial_in_count  <= (clear_in ? '0 : radial_in_count) + 32'(radial_in);
      radial_out_count <= (clear_out ? '0 : radial_out_count) + 32'(radial_out);
      queue_overflow   <= (queue_overflow && !clear_overflow) || overflow_event;
      cut_seen         <= (cut_seen && !clear_cut) || cut_dwell;
    end

  // register read
  always_ff @(posedge proc_clk)
    if (register_read)
      case (cfg_addr)
        8'h00:   cfg_rdata <= {22'd0, fault_level, writer_active, reading, fill_half, out_half,
                               1'b0, bank_state[1], bank_state[0]};
        8'h04:   cfg_rdata <= drop_count;
        8'h08:   cfg_rdata <= {30'd0, cut_seen, queue_overflow};
        8'h0c:   cfg_rdata <= radial_in_count;
        8'h10:   cfg_rdata <= radial_out_count;
        default: cfg_rdata <= '0;
      endcase

endmodule
