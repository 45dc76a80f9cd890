// Adaptive regression clutter filter for the H and V channels with the bypass map
//
// Each gate vector is stored, projected onto the orthonormal polynomials of
// orders 0 to the loaded class's top order (plus one pass for its energy), and
// the energy in the low orders of H and V against the rest picks one order
// through the threshold table. Both channels then subtract the fit of that
// order, unless the bypass map marks the gate clean in every row the dwell
// swept. A gate that meets an open table load or a dwell class other than the
// loaded one is dropped with the rest of its radial, and the radial's last
// gate leaves as a single drop beat that carries the reason. An armed close
// reads every table entry back between gates, one CRC-32 bit per cycle, and
// is taken only when that CRC matches the one the host wrote.
module clutter_filter
  import rsp_pkg::*;
  import clutter_tables_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         vec_valid,
  output logic         vec_ready,
  input  iq_t          vec_h,
  input  iq_t          vec_v,
  input  logic [6:0]   vec_index,
  input  logic [10:0]  vec_gate,
  input  radial_info_t vec_radial,
  input  logic         vec_last_gate,

  output logic         flt_valid,
  output iq_t          flt_h,
  output iq_t          flt_v,
  output logic [6:0]   flt_index,
  output logic [10:0]  flt_gate,
  output radial_info_t flt_radial,
  output logic         flt_last_gate,
  output logic         flt_drop,
  output logic [5:0]   flt_order,
  output logic         flt_bypass,
  output logic [17:0]  flt_noise0,
  output logic [17:0]  flt_noise1,
  output logic [17:0]  flt_noise2,

  output logic         tables_loading,

  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata
);

  localparam logic [5:0]  BYPASS_ORDER = 6'd31;
  localparam logic [17:0] NOISE_ONE    = 18'd65536;

  // The noise tables fill three 16-entry RAM cells, and rows 37 to 47 are
  // never written, so they read zero for the table check.
  localparam int         NOISE_ROWS = 48;
  localparam logic [5:0] NOISE_ZERO = 6'd47;

  localparam logic [7:0] REG_CONTROL     = 8'h00;
  localparam logic [7:0] REG_STATUS      = 8'h04;
  localparam logic [7:0] REG_CSR         = 8'h08;
  localparam logic [7:0] REG_INFO        = 8'h0C;
  localparam logic [7:0] REG_THRESHOLD   = 8'h10;
  localparam logic [7:0] REG_MAP_DATA    = 8'h20;
  localparam logic [7:0] REG_MAP_WRITE   = 8'h24;
  localparam logic [7:0] REG_BASIS_WRITE = 8'h30;
  localparam logic [7:0] REG_NOISE_WRITE = 8'h34;
  localparam logic [7:0] REG_TABLE_LOAD  = 8'h38;
  localparam logic [7:0] REG_DROPPED     = 8'h3C;
  localparam logic [7:0] REG_TABLE_CRC   = 8'h40;
  localparam logic [7:0] REG_SWEEP_CRC   = 8'h44;

  // refusal reasons in TABLE_LOAD [4:2]
  localparam logic [2:0] REFUSED_THRESHOLDS = 3'd1;
  localparam logic [2:0] REFUSED_CRC        = 3'd2;
  localparam logic [2:0] REFUSED_RESET      = 3'd3;
  localparam logic [2:0] REFUSED_WRITE      = 3'd4;
  localparam logic [2:0] REFUSED_CLASS      = 3'd5;

  // Configuration survives proc_rst because a restart after a clock fault
  // must not need the host. Writes are ignored while the domain is in reset.
  logic        map_enable, force_enable;
  logic [5:0]  force_order, low_orders, threshold_index;
  logic [31:0] map_staged, map_last, basis_last, noise_last;

  logic               host_write;
  logic signed [15:0] threshold_mem [THRESHOLD_ENTRIES];
  logic        [17:0] noise0_mem [NOISE_ROWS], noise1_mem [NOISE_ROWS], noise2_mem [NOISE_ROWS];

  // The class tag and the loading mark are set only at configuration, like
  // the tables, so a load cut by a restart stays open until the host closes
  // it. The top order and the pass count follow the tag. The record of
  // threshold entries written since the open and the refused-close flag
  // are kept the same way, so a load cut by a restart still needs every
  // threshold entry that it has not yet written.
  logic                     loading, close_refused;
  ratio_t                   table_class;
  logic [5:0]               top_order, order_count;
  logic [P_MAX_STAGGERED:1] threshold_written;

  // table check, kept like the loading mark
  logic        check_armed, check_running, close_unchecked;
  logic [2:0]  refusal;
  logic [1:0]  check_class;
  logic [31:0] table_crc, sweep_crc;
  logic        reset_seen;

  // end of the sweep, from the check sequencer below
  logic        sweep_verdict, crc_match;
  logic [31:0] crc;

  // late copy of CONTROL and NOISE_WRITE writes
  logic        control_write, control_clamp;
  logic [2:0]  noise_write;
  logic [5:0]  noise_order;
  logic [21:0] write_data;

  initial begin
    map_enable      = 1'b1;
    force_enable    = 1'b0;
    force_order     = '0;
    low_orders      = 6'(P_MAX + 1);
    threshold_index = '0;
    map_staged      = '0;
    map_last        = '0;
    basis_last      = '0;
    noise_last      = '0;
    loading         = 1'b0;
    close_refused   = 1'b0;
    threshold_written = '0;
    check_armed     = 1'b0;
    check_running   = 1'b0;
    close_unchecked = 1'b0;
    refusal         = '0;
    check_class     = '0;
    table_crc       = '0;
    sweep_crc       = '0;
    reset_seen      = 1'b0;
    table_class     = RATIO_UNIFORM;
    top_order       = 6'(P_MAX);
    order_count     = 6'(P_MAX + 1);
    control_write   = 1'b0;
    control_clamp   = 1'b0;
    noise_write     = '0;
    for (int entry = 0; entry < THRESHOLD_ENTRIES; entry++)
      threshold_mem[entry] = THRESHOLD_INIT[entry];
    for (int order = 0; order < NOISE_ROWS; order++) begin
      noise0_mem[order] = order < TABLE_ORDERS ? NOISE_INIT[order * 4] : '0;
      noise1_mem[order] = order < TABLE_ORDERS ? NOISE_INIT[order * 4 + 1] : '0;
      noise2_mem[order] = order < TABLE_ORDERS ? NOISE_INIT[order * 4 + 2] : '0;
    end
  end

  assign host_write     = cfg_wr && !rst;
  assign tables_loading = loading;

  // top order of the class in a closing write, and whether its thresholds are all in
  logic [5:0] close_top;
  logic       close_ready;

  assign close_top   = cfg_wdata[9:8] == 2'd0 ? 6'(P_MAX) : 6'(P_MAX_STAGGERED);
  assign close_ready = cfg_wdata[9:8] == 2'd0 ? &threshold_written[P_MAX:1]
                     : cfg_wdata[9:8] != 2'd3 && &threshold_written;

  // writes that change a table entry or the expected CRC, and opens
  logic table_write, open_write;

  assign table_write = host_write && (cfg_addr == REG_THRESHOLD && !cfg_wdata[31]
                                      || cfg_addr == REG_BASIS_WRITE && cfg_wdata[30:18] < 13'(BASIS_WORDS)
                                      || cfg_addr == REG_NOISE_WRITE && cfg_wdata[27:22] < 6'(TABLE_ORDERS)
                                         && cfg_wdata[21:20] != 2'd3
                                      || cfg_addr == REG_TABLE_CRC);
  assign open_write  = host_write && cfg_addr == REG_TABLE_LOAD && cfg_wdata[0];

  // proc_rst is asserted without regard to the clock, so the check's refusal
  // and the sweep's synchronous clear take it from this one flop rather than
  // sampling it in every flop. The clock runs for at least two edges into a
  // clock fault and again before the release, so the refusal is recorded.
  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge clk) reset_seen <= rst;
  /* verilator lint_on SYNCASYNCNET */

  always_ff @(posedge clk) begin
    control_clamp <= 1'b0;

    if (host_write) case (cfg_addr)
      REG_THRESHOLD: begin
        threshold_index <= cfg_wdata[21:16];
        if (!cfg_wdata[31]) begin
          threshold_mem[cfg_wdata[21:16]] <= cfg_wdata[15:0];
          for (int entry = 1; entry <= P_MAX_STAGGERED; entry++)
            if (cfg_wdata[21:16] == 6'(entry)) threshold_written[entry] <= 1'b1;
        end
      end
      REG_MAP_DATA:  map_staged <= cfg_wdata;
      REG_MAP_WRITE: map_last   <= cfg_wdata;
      REG_BASIS_WRITE: basis_last <= cfg_wdata;
      REG_NOISE_WRITE: noise_last <= cfg_wdata;
      REG_TABLE_CRC: begin
        table_crc <= cfg_wdata;
        if (loading) check_armed <= 1'b1;
      end

      // A close counts only inside a load, so the tag never changes under a
      // gate that is being filtered. It is refused, and the load kept open,
      // until every threshold entry up to the class's top order has been
      // written since the open, so a class never runs on another class's
      // thresholds. An armed close starts the check instead of closing.
      // Settings above the new top order are clamped in the next cycle.
      REG_TABLE_LOAD:
        if (cfg_wdata[0]) begin
          loading           <= 1'b1;
          close_refused     <= 1'b0;
          refusal           <= '0;
          threshold_written <= '0;
          check_armed       <= 1'b0;
          check_running     <= 1'b0;
        end else if (loading && !check_running) begin
          if (cfg_wdata[9:8] == 2'd3) begin
            close_refused <= 1'b1;
            refusal       <= REFUSED_CLASS;
          end else if (!close_ready) begin
            close_refused <= 1'b1;
            refusal       <= REFUSED_THRESHOLDS;
          end else if (check_armed) begin
            check_running <= 1'b1;
            check_class   <= cfg_wdata[9:8];
          end else begin
            loading         <= 1'b0;
            close_refused   <= 1'b0;
            refusal         <= '0;
            close_unchecked <= 1'b1;
            table_class     <= ratio_t'(cfg_wdata[9:8]);
            top_order       <= close_top;
            order_count     <= close_top + 6'd1;
            control_clamp   <= 1'b1;
          end
        end

      default: ;
    endcase

    // outcome of a running check
    if (reset_seen && check_running) begin
      check_running <= 1'b0;
      close_refused <= 1'b1;
      refusal       <= REFUSED_RESET;
    end else if (check_running && table_write) begin
      check_running <= 1'b0;
      close_refused <= 1'b1;
      refusal       <= REFUSED_WRITE;
    end else if (check_running && sweep_verdict && !open_write) begin
      check_running <= 1'b0;
      sweep_crc     <= crc;
      if (crc_match) begin
        loading         <= 1'b0;
        close_refused   <= 1'b0;
        refusal         <= '0;
        check_armed     <= 1'b0;
        close_unchecked <= 1'b0;
        table_class     <= ratio_t'(check_class);
        top_order       <= check_class == 2'd0 ? 6'(P_MAX) : 6'(P_MAX_STAGGERED);
        order_count     <= check_class == 2'd0 ? 6'(P_MAX + 1) : 6'(P_MAX_STAGGERED + 1);
        control_clamp   <= 1'b1;
      end else begin
        close_refused <= 1'b1;
        refusal       <= REFUSED_CRC;
      end
    end
  end

  // CONTROL and the noise tables take their writes a cycle late, from
  // registers of their own, to keep the bus decode off their write enables.
  // The bridge spaces its strobes far wider than a cycle, so no register
  // access can tell.
  always_ff @(posedge clk) begin
    control_write <= host_write && cfg_addr == REG_CONTROL;
    for (int lag = 0; lag < 3; lag++)
      noise_write[lag] <= host_write && cfg_addr == REG_NOISE_WRITE
                          && cfg_wdata[27:22] < 6'(TABLE_ORDERS) && cfg_wdata[21:20] == 2'(lag);
    noise_order <= cfg_wdata[27:22];
    write_data  <= cfg_wdata[21:0];
  end

  always_ff @(posedge clk)
    if (control_write) begin
      map_enable   <= write_data[0];
      force_enable <= write_data[1];
      force_order  <= write_data[13:8] > top_order ? top_order : write_data[13:8];
      low_orders   <= write_data[21:16] == 0 ? 6'd1 : write_data[21:16] > order_count ? order_count : write_data[21:16];
    end else if (control_clamp) begin
      if (force_order > top_order) force_order <= top_order;
      if (low_orders > order_count) low_orders <= order_count;
    end

  always_ff @(posedge clk) begin
    if (noise_write[0]) noise0_mem[noise_order] <= write_data[17:0];
    if (noise_write[1]) noise1_mem[noise_order] <= write_data[17:0];
    if (noise_write[2]) noise2_mem[noise_order] <= write_data[17:0];
  end

  // gate sequence
  typedef enum logic [3:0] {
    LOAD, PROJECT, PROJECT_DRAIN, SQUARE, SQUARE_DRAIN, COMBINE, LOG, SCAN, DECIDE, FIT, FIT_DRAIN, DROP
  } gate_state_t;
  gate_state_t state;

  logic [5:0] pass, project_order;
  logic [7:0] step;
  logic [5:0] term;
  logic [3:0] drain;
  logic [5:0] order;
  logic       bypass;
  logic       lookup_busy, lookup_clean;

  logic        issue_valid, issue_last, issue_energy, issue_fit;
  logic [6:0]  issue_sample;
  logic [5:0]  issue_pass;
  logic [12:0] basis_next;

  logic        sweeping;
  logic [14:0] sweep_entry;
  logic [2:0]  sweep_bank;
  logic [5:0]  coef_addr;
  logic [7:0]  store_addr;

  logic [3:0] square_step;
  logic [5:0] square_order;
  logic [5:0] scan_order;
  logic       log_done;

  logic       accept, first_beat;
  logic [6:0] loaded;
  logic       drop;
  logic       taking_beats;

  assign accept     = vec_valid && vec_ready;
  assign first_beat = accept && loaded == 7'd0;
  assign vec_ready  = taking_beats && !rst;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= LOAD;
      loaded       <= '0;
      pass          <= '0;
      project_order <= '0;
      step          <= '0;
      term          <= '0;
      drain        <= '0;
      square_order <= '0;
      square_step  <= '0;
      scan_order   <= '0;
      issue_valid  <= 1'b0;
      issue_last   <= 1'b0;
      issue_fit    <= 1'b0;
    end else begin
      issue_valid <= 1'b0;
      issue_last  <= 1'b0;
      case (state)
        LOAD: if (accept) begin
          loaded <= loaded + 7'd1;
          if (loaded == 7'd127) begin
            state <= drop ? DECIDE : PROJECT;
            pass  <= '0;
            step  <= '0;
          end
        end

        // pass 0 sums x*x, pass p sums x*b for order p-1, each 128 products and a gap
        PROJECT: begin
          if (step[7]) begin
            step          <= '0;
            pass          <= pass + 6'd1;
            project_order <= pass;
            if (pass == order_count) begin
              state <= PROJECT_DRAIN;
              drain <= '0;
            end
          end else begin
            step        <= step + 8'd1;
            issue_valid <= 1'b1;
            issue_last  <= step == 8'd127;
          end
        end

        PROJECT_DRAIN: begin
          drain <= drain + 4'd1;
          if (drain == 4'd7) begin
            state        <= SQUARE;
            square_order <= '0;
            square_step  <= '0;
          end
        end

        // twelve products per order: hi*hi, hi*lo, lo*lo of H I, H Q, V I, V Q
        SQUARE: begin
          square_step <= square_step == 4'd11 ? '0 : square_step + 4'd1;
          if (square_step == 4'd11) begin
            square_order <= square_order + 6'd1;
            if (square_order == low_orders - 6'd1) begin
              state <= SQUARE_DRAIN;
              drain <= '0;
            end
          end
        end

        SQUARE_DRAIN: begin
          drain <= drain + 4'd1;
          if (drain == 4'd5) begin
            state <= COMBINE;
            drain <= '0;
          end
        end

        COMBINE: begin
          drain <= drain + 4'd1;
          if (drain == 4'd3) state <= LOG;
        end

        LOG: if (log_done) begin
          state      <= SCAN;
          scan_order <= 6'd1;
        end

        SCAN: begin
          scan_order <= scan_order + 6'd1;
          if (scan_order == order_count) state <= DECIDE;
        end

        // a dropped gate comes here straight from LOAD and waits only for its lookup
        DECIDE: if (!lookup_busy) begin
          state <= drop ? DROP : FIT;
          step  <= '0;
          term  <= '0;
        end

        // one fit per sample: order+1 products and a gap
        FIT: begin
          if (term == order + 6'd1) begin
            term <= '0;
            step <= step + 8'd1;
            if (step == 8'd127) begin
              state <= FIT_DRAIN;
              drain <= '0;
            end
          end else begin
            term        <= term + 6'd1;
            issue_valid <= 1'b1;
            issue_last  <= term == order;
          end
        end

        FIT_DRAIN: begin
          drain <= drain + 4'd1;
          if (drain == 4'd9) state <= LOAD;
        end

        DROP: state <= LOAD;

        default: state <= LOAD;
      endcase
      issue_fit <= state == FIT;
    end

  // A copy of state == LOAD in a register of its own, because the decode in
  // front of vec_ready and first_beat's wide fan-out made the unit's worst
  // path. It follows the transitions into and out of LOAD above, and the
  // assertion below checks that the two agree.
  always_ff @(posedge clk or posedge rst)
    if (rst)
      taking_beats <= 1'b1;
    else if (state == LOAD && accept && loaded == 7'd127)
      taking_beats <= 1'b0;
    else if (state == DROP || (state == FIT_DRAIN && drain == 4'd9))
      taking_beats <= 1'b1;

`ifndef SYNTHESIS
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst) taking_beats == (state == LOAD))
    else $error("clutter_filter: taking_beats %0d in state %s", taking_beats, state.name());
  /* verilator lint_on SYNCASYNCNET */
`endif

  // addresses issued with the strobes above
  always_ff @(posedge clk) begin
    issue_energy <= state == PROJECT && pass == 6'd0;
    issue_pass   <= pass;
    issue_sample <= step[6:0];
    coef_addr    <= state == FIT ? term : square_order;

    if (state == PROJECT || (state == FIT && term == order + 6'd1))
      store_addr <= {1'b0, step[6:0]};
    else if (state == FIT)
      store_addr <= {2'b10, term};
    else
      store_addr <= {2'b10, square_order};
  end

  // strobe pipeline: read at +1, registered again at +2, operands at +3,
  // product at +4, sum complete at +5, sample out at +10 (flt_valid)
  logic [4:1] valid_delay;
  logic [9:1] last_delay, fit_delay;
  logic [2:1] energy_delay;
  logic [5:0] pass_delay [5:1];
  logic [6:0] sample_delay [9:1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      valid_delay <= '0;
      last_delay  <= '0;
      fit_delay   <= '0;
    end else begin
      valid_delay <= {valid_delay[3:1], issue_valid};
      last_delay  <= {last_delay[8:1], issue_last};
      fit_delay   <= {fit_delay[8:1], issue_fit};
    end

  always_ff @(posedge clk) begin
    energy_delay    <= {energy_delay[1], issue_energy};
    pass_delay[1]   <= issue_pass;
    sample_delay[1] <= issue_sample;
    for (int stage = 2; stage <= 5; stage++) pass_delay[stage] <= pass_delay[stage - 1];
    for (int stage = 2; stage <= 9; stage++) sample_delay[stage] <= sample_delay[stage - 1];
  end

  logic idle_clear;
  logic project_accumulate, project_clear, capture, capture_energy;
  logic fit_accumulate, fit_clear;
  logic [5:0] capture_order;

  assign idle_clear         = taking_beats;
  assign project_accumulate = valid_delay[4] && !fit_delay[4];
  assign project_clear      = idle_clear || (last_delay[5] && !fit_delay[5]);
  assign capture            = last_delay[5] && !fit_delay[5];
  assign capture_energy     = pass_delay[5] == 6'd0;
  assign capture_order      = pass_delay[5] - 6'd1;
  assign fit_accumulate     = valid_delay[4] && fit_delay[4];
  assign fit_clear          = idle_clear || (last_delay[5] && fit_delay[5]);

  // Basis table as banks of 1,024 x 18 written out by hand, because the
  // inferred memory put a multiplexer of three LUT levels behind the block
  // outputs. The banks take the next address, so their data comes a cycle
  // early and the merge gets a register of its own. A bank that does not hold
  // the entry clears its output with its own synchronous reset. A read that
  // meets a host write to its entry is undefined (no_rw_check), which a table
  // written outside a load allows anyway.
  localparam int BASIS_BANKS = (BASIS_WORDS + 1023) / 1024;
  localparam int BASIS_PAIRS = (BASIS_BANKS + 1) / 2;

  // Projection pass p reads order p - 1, the fit reads order term. The
  // sweep's entry joins the projection's side of the order bits, kept as a
  // net of its own so that synthesis cannot fold it behind the state decode,
  // whose path to the bank selects stays as it was. The sample bits take a
  // plain 2:1 mux. No sweep runs during a fit.
  (* keep *) logic [5:0] order_side;

  assign order_side       = sweeping ? {sweep_bank, sweep_entry[11:9]} : project_order;
  assign basis_next[12:7] = state == FIT ? term : order_side;
  assign basis_next[6:0]  = sweeping ? sweep_entry[8:2] : step[6:0];

  logic [12:0]                  basis_entry;
  logic                         basis_write;
  logic [BASIS_BANKS-1:0][17:0] basis_bank_read;
  logic signed [17:0]           basis;

  assign basis_entry = cfg_wdata[30:18];
  assign basis_write = host_write && cfg_addr == REG_BASIS_WRITE && basis_entry < 13'(BASIS_WORDS);

  for (genvar bank = 0; bank < BASIS_BANKS; bank++) begin : g_basis
    (* no_rw_check *) logic [17:0] basis_mem [1024];

    initial begin
      for (int word = 0; word < 1024; word++) basis_mem[word] = '0;
      for (int word = 0; word < 1024 && bank * 1024 + word < BASIS_WORDS; word++)
        basis_mem[word] = BASIS_INIT[bank * 1024 + word];
    end

    always_ff @(posedge clk) begin
      if (basis_write && basis_entry[12:10] == 3'(bank))
        basis_mem[basis_entry[9:0]] <= cfg_wdata[17:0];
      if (basis_next[12:10] == 3'(bank)) basis_bank_read[bank] <= basis_mem[basis_next[9:0]];
      else                               basis_bank_read[bank] <= '0;
    end
  end

  logic [2*BASIS_PAIRS-1:0][17:0] basis_pad_read;
  logic [BASIS_PAIRS-1:0][17:0]   basis_pair;

  assign basis_pad_read = (2*BASIS_PAIRS*18)'(basis_bank_read);

  always_ff @(posedge clk) begin
    logic [17:0] merged;
    for (int pair = 0; pair < BASIS_PAIRS; pair++)
      basis_pair[pair] <= basis_pad_read[2 * pair] | basis_pad_read[2 * pair + 1];
    merged = '0;
    for (int pair = 0; pair < BASIS_PAIRS; pair++) merged = merged | basis_pair[pair];
    basis <= merged;
  end

  // channels
  logic signed [34:0] coef_h_i, coef_h_q, coef_v_i, coef_v_q;
  logic [42:0]        energy_h, energy_v;
  logic               coef_zero;
  iq_t                filtered_h, filtered_v;

  assign coef_zero = bypass;

  clutter_channel #(.ORDERS(TABLE_ORDERS)) u_channel_h (
    .clk, .in_write(accept), .in_addr(vec_index), .in_data(vec_h),
    .store_addr, .basis, .energy_pass(energy_delay[2]),
    .project_accumulate, .project_clear, .capture, .capture_energy, .capture_order,
    .coef_addr, .coef_zero, .fit_accumulate, .fit_clear,
    .coef_i(coef_h_i), .coef_q(coef_h_q), .energy(energy_h), .filtered(filtered_h)
  );

  clutter_channel #(.ORDERS(TABLE_ORDERS)) u_channel_v (
    .clk, .in_write(accept), .in_addr(vec_index), .in_data(vec_v),
    .store_addr, .basis, .energy_pass(energy_delay[2]),
    .project_accumulate, .project_clear, .capture, .capture_energy, .capture_order,
    .coef_addr, .coef_zero, .fit_accumulate, .fit_clear,
    .coef_i(coef_v_i), .coef_q(coef_v_q), .energy(energy_v), .filtered(filtered_v)
  );

  // low-order energy: exact squares of the 35-bit coefficients in three partial sums
  logic [3:0]         square_step_read [3];
  logic [1:0]         square_index, square_part;
  logic signed [34:0] square_value;
  logic signed [17:0] square_a, square_b;
  logic signed [35:0] square_product;
  logic [1:0]         part_delay [5:4];
  logic [5:1]         square_valid_delay;
  logic signed [41:0] sum_high, sum_cross, sum_low;

  assign square_index = square_step_read[2] < 4'd3 ? 2'd0 : square_step_read[2] < 4'd6 ? 2'd1
                      : square_step_read[2] < 4'd9 ? 2'd2 : 2'd3;
  assign square_part  = 2'(square_step_read[2] - 4'd3 * 4'(square_index));

  always_comb
    case (square_index)
      2'd0:    square_value = coef_h_i;
      2'd1:    square_value = coef_h_q;
      2'd2:    square_value = coef_v_i;
      default: square_value = coef_v_q;
    endcase

  always_ff @(posedge clk) begin
    square_step_read[0] <= square_step;
    square_step_read[1] <= square_step_read[0];
    square_step_read[2] <= square_step_read[1];
    square_a         <= square_part == 2'd2 ? 18'({1'b0, square_value[16:0]}) : square_value[34:17];
    square_b         <= square_part == 2'd0 ? square_value[34:17] : 18'({1'b0, square_value[16:0]});
    square_product   <= square_a * square_b;
    part_delay[4]    <= square_part;
    part_delay[5]    <= part_delay[4];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) square_valid_delay <= '0;
    else     square_valid_delay <= {square_valid_delay[4:1], state == SQUARE};

  always_ff @(posedge clk) begin
    if (idle_clear) begin
      sum_high  <= '0;
      sum_cross <= '0;
      sum_low   <= '0;
    end else if (square_valid_delay[5]) begin
      if (part_delay[5] == 2'd0) sum_high  <= sum_high + 42'(square_product);
      if (part_delay[5] == 2'd1) sum_cross <= sum_cross + 42'(square_product);
      if (part_delay[5] == 2'd2) sum_low   <= sum_low + 42'(square_product);
    end
  end

  // energy over the rest, then both as log2 codes
  logic [43:0]        energy_total;
  logic signed [77:0] low_partial, low_energy, rest_energy;
  logic [76:0]        low_norm, rest_norm;
  logic [6:0]         low_exponent, rest_exponent;
  logic               low_stop, rest_stop;
  logic signed [13:0] csr;

  always_ff @(posedge clk) begin
    energy_total <= 44'(energy_h) + 44'(energy_v);
    low_partial  <= (78'(sum_high) <<< 34) + (78'(sum_cross) <<< 18);
    low_energy   <= low_partial + 78'(sum_low);
    rest_energy  <= (78'(energy_total) <<< 26) - low_energy;
  end

  assign low_stop  = low_norm[76] || low_exponent == 0;
  assign rest_stop = rest_norm[76] || rest_exponent == 0;
  assign log_done  = low_stop && rest_stop;

  always_ff @(posedge clk) begin
    if (state == COMBINE) begin
      low_norm      <= low_energy[76:0];
      rest_norm     <= rest_energy < 0 ? '0 : rest_energy[76:0];
      low_exponent  <= 7'd76;
      rest_exponent <= 7'd76;
    end else if (state == LOG) begin
      if (!low_stop) begin
        low_norm     <= low_norm << 1;
        low_exponent <= low_exponent - 7'd1;
      end
      if (!rest_stop) begin
        rest_norm     <= rest_norm << 1;
        rest_exponent <= rest_exponent - 7'd1;
      end
    end
    csr <= 14'({low_exponent, low_norm[75:70]}) - 14'({rest_exponent, rest_norm[75:70]});
  end

  // threshold scan, one entry per cycle from a registered read, and decision
  logic signed [15:0] threshold;
  logic [5:0]         threshold_order;
  logic               threshold_valid;

  always_ff @(posedge clk) begin
    threshold       <= threshold_mem[sweeping ? sweep_entry[5:0] : scan_order];
    threshold_order <= scan_order;
    threshold_valid <= state == SCAN && scan_order <= top_order;
  end

  always_ff @(posedge clk) begin
    if (state == LOG)
      order <= '0;
    else if (threshold_valid && 16'(csr) >= threshold)
      order <= threshold_order;
    else if (state == DECIDE && !lookup_busy) begin
      if (map_enable && lookup_clean) begin
        order  <= '0;
        bypass <= 1'b1;
      end else begin
        if (force_enable) order <= force_order;
        bypass <= 1'b0;
      end
    end
  end

  // Table check. The sweep starts only between gates, and every gate that
  // arrives while it runs meets the open load and is dropped before it reads
  // a table, so the sweep has the three read ports to itself. It fetches the
  // next entry while the current word is shifted out, one bit per cycle.
  typedef enum logic [1:0] {SWEEP_BASIS, SWEEP_NOISE, SWEEP_THRESHOLD} sweep_part_t;
  sweep_part_t sweep_part;
  logic [4:0]  sweep_bit;
  logic        sweep_start, sweep_shift, sweep_load, sweep_last, sweep_end;
  logic        part_basis, part_threshold;
  logic [2:0]  noise_select;
  logic [5:0]  noise_address [3];
  logic [17:0] noise0_read, noise1_read, noise2_read, sweep_value;
  logic [31:0] sweep_word, crc_next;

  assign sweep_start = check_running && !sweeping && taking_beats && loaded == 7'd0;
  assign sweep_shift = sweeping && !sweep_end;
  assign sweep_load  = sweep_bit == 5'd0;

  assign part_basis     = sweep_part == SWEEP_BASIS;
  assign part_threshold = sweep_part == SWEEP_THRESHOLD;

  // The bank bits and the noise selects follow the entry a cycle late, long
  // before the value is used, which keeps their decode off the table reads.
  always_ff @(posedge clk) begin
    sweep_bank <= part_basis ? sweep_entry[14:12] : 3'b111;
    for (int lag = 0; lag < 3; lag++)
      noise_select[lag] <= sweep_part == SWEEP_NOISE && sweep_entry[5:4] == 2'(lag);
  end

  // noise read ports, shared by the gate's factors and the sweep
  for (genvar lag = 0; lag < 3; lag++) begin : g_lag
    assign noise_address[lag] = !sweeping ? order : noise_select[lag] ? sweep_entry[11:6] : NOISE_ZERO;
  end

  assign noise0_read = noise0_mem[noise_address[0]];
  assign noise1_read = noise1_mem[noise_address[1]];
  assign noise2_read = noise2_mem[noise_address[2]];

  // Every read port but the one of the entry's table gives zero, so the
  // value is a plain OR of the ports. The basis banks read zero for bank 7,
  // which does not exist, and the noise tables for their unused rows.
  always_ff @(posedge clk)
    sweep_value <= basis | noise0_read | noise1_read | noise2_read | {2'd0, threshold & {16{part_threshold}}};

  // The entry counter runs in the entry field of the register word
  // (bits 30:16), so a word is that field ORed with the value.
  always_ff @(posedge clk)
    if (sweep_start)     sweep_word <= 32'(check_class);
    else if (sweep_load) sweep_word <= {1'b0, sweep_entry, 16'd0} | 32'(sweep_value);
    else                 sweep_word <= {1'b0, sweep_word[31:1]};

  // The CRC register holds the complement of the usual reflected CRC-32, so
  // it presets to zero and reads out as the finished CRC with no inversion.
  assign crc_next = {1'b1, crc[31:1]} ^ (crc[0] == sweep_word[0] ? 32'hEDB88320 : 32'd0);

  // class code, then each entry in image order
  logic [14:0] entry_step;
  logic        part_end;

  always_comb
    case (sweep_part)
      SWEEP_BASIS: begin
        entry_step = 15'd4;
        part_end   = sweep_entry == 15'((BASIS_WORDS - 1) << 2);
      end
      SWEEP_NOISE: begin
        entry_step = sweep_entry[5:4] == 2'd2 ? 15'd32 : 15'd16;
        part_end   = sweep_entry[11:4] == 8'((TABLE_ORDERS - 1) * 4 + 2);
      end
      default: begin
        entry_step = 15'd1;
        part_end   = sweep_entry[5:0] == 6'(TABLE_ORDERS - 1);
      end
    endcase

  always_ff @(posedge clk)
    if (reset_seen || sweep_start) begin
      sweep_part  <= SWEEP_BASIS;
      sweep_entry <= '0;
      sweep_bit   <= 5'd7;
      sweep_last  <= 1'b0;
      crc         <= '0;
    end else if (sweep_shift) begin
      crc       <= crc_next;
      sweep_bit <= sweep_bit - 5'd1;
      if (sweep_load && part_end) begin
        sweep_part  <= sweep_part == SWEEP_BASIS ? SWEEP_NOISE : SWEEP_THRESHOLD;
        sweep_entry <= '0;
        sweep_last  <= part_threshold;
      end else if (sweep_load)
        sweep_entry <= sweep_entry + entry_step;
    end

  // start, end and verdict
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweeping      <= 1'b0;
      sweep_end     <= 1'b0;
      sweep_verdict <= 1'b0;
    end else if (sweep_start) begin
      sweeping      <= 1'b1;
      sweep_end     <= 1'b0;
      sweep_verdict <= 1'b0;
    end else if (!check_running || sweep_verdict) begin
      sweeping      <= 1'b0;
      sweep_end     <= 1'b0;
      sweep_verdict <= 1'b0;
    end else if (sweep_end)
      sweep_verdict <= 1'b1;
    else if (sweep_shift && sweep_load && sweep_last)
      sweep_end <= 1'b1;

  always_ff @(posedge clk)
    if (sweep_end) crc_match <= crc == table_crc;

`ifndef SYNTHESIS
  // The sweep starts between gates and no gate reads a table while it runs.
  // The close is taken or refused 156,296 to 156,400 cycles after the start.
  logic [17:0] sweep_cycles;

  always_ff @(posedge clk) begin
    if (sweep_start) sweep_cycles <= '0;
    else if (sweeping) sweep_cycles <= sweep_cycles + 18'd1;

    if (!rst && sweep_start && !(state == LOAD && loaded == 7'd0))
      $error("clutter_filter: sweep started in state %s with %0d beats in", state.name(), loaded);
    if (!rst && sweeping && (!(state == LOAD || state == DECIDE || state == DROP) || issue_valid
                             || valid_delay != '0 || (state != LOAD && !drop)))
      $error("clutter_filter: a gate in state %s reads the tables during the sweep", state.name());
    if (!rst && check_running && sweep_verdict && !(sweep_cycles >= 18'd156295 && sweep_cycles <= 18'd156399))
      $error("clutter_filter: check decided %0d cycles after the sweep started", sweep_cycles + 18'd1);
  end

  // tables_loading rises only after an open and falls only after a taken close
  logic loading_before, loading_rise_allowed, loading_fall_allowed;

  initial loading_before = 1'b0;

  always_ff @(posedge clk) begin
    loading_before       <= loading;
    loading_rise_allowed <= open_write;
    loading_fall_allowed <= host_write && cfg_addr == REG_TABLE_LOAD && !cfg_wdata[0] && !check_armed
                            || check_running && sweep_verdict && crc_match;
    if (loading && !loading_before && !loading_rise_allowed)
      $error("clutter_filter: tables_loading rose without an open");
    if (!loading && loading_before && !loading_fall_allowed)
      $error("clutter_filter: tables_loading fell without a taken close");
  end
`endif

  clutter_map u_map (
    .clk, .rst,
    .host_write(host_write && cfg_addr == REG_MAP_WRITE),
    .host_addr(cfg_wdata[30:16]), .host_data({cfg_wdata[3:0], map_staged}),
    .start(first_beat), .gate(vec_gate),
    .azimuth_first(vec_radial.azimuth_first), .azimuth_last(vec_radial.azimuth_last),
    .busy(lookup_busy), .clean(lookup_clean)
  );

  // side values, held for the gate
  logic [15:0]  gate_count;
  logic [13:0]  csr_last;
  logic [10:0]  gate_held;
  radial_info_t radial_held;
  logic         last_gate_held;

  always_ff @(posedge clk)
    if (first_beat) begin
      gate_held      <= vec_gate;
      radial_held    <= vec_radial;
      last_gate_held <= vec_last_gate;
    end

  // A gate is dropped when it arrives during a load, when its class is not
  // the loaded one, or when its radial has lost a gate already. A load that
  // opens before the gate's last beat drops it too, and the beats not yet
  // sent are held back, because the fit could read basis entries that the
  // load has already rewritten. A beat that leaves in the cycle after the
  // load opens is still clean, since its reads were ten cycles earlier.
  logic       radial_dropping, same_radial, carried, final_sent, gate_open, gate_end;
  logic [3:0] drop_reason, radial_reason;
  logic       beat_out, final_beat, drop_beat;

  assign same_radial = vec_radial.radial == radial_held.radial;
  assign carried     = radial_dropping && same_radial;
  assign gate_open   = (state != LOAD || loaded != 7'd0) && !final_sent;
  assign gate_end    = state == DROP || (state == FIT_DRAIN && drain == 4'd9);
  assign beat_out    = last_delay[9] && fit_delay[9];
  assign final_beat  = beat_out && sample_delay[9] == 7'd127;
  assign drop_beat   = last_gate_held && ((final_beat && drop) || state == DROP);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      drop            <= 1'b0;
      final_sent      <= 1'b0;
      radial_dropping <= 1'b0;
    end else begin
      if (first_beat) begin
        drop            <= loading || carried || vec_radial.ratio != table_class;
        final_sent      <= 1'b0;
        radial_dropping <= carried;
      end else if (gate_open && loading && !final_beat)
        drop <= 1'b1;

      if (final_beat)       final_sent      <= 1'b1;
      if (gate_end && drop) radial_dropping <= !last_gate_held;
    end

  always_ff @(posedge clk) begin
    if (first_beat)
      drop_reason <= carried ? radial_reason : loading ? INVALID_LOADING : INVALID_MISMATCH;
    else if (gate_open && loading && !final_beat && !drop)
      drop_reason <= INVALID_LOADING;

    if (gate_end && drop) radial_reason <= drop_reason;
  end

  always_ff @(posedge clk) begin
    if (state == FIT && step == 8'd0 && term == 6'd0) begin
      flt_gate      <= gate_held;
      flt_radial    <= radial_held;
      flt_last_gate <= last_gate_held;
      flt_order     <= bypass ? BYPASS_ORDER : order;
      flt_bypass    <= bypass;
      flt_noise0    <= bypass ? NOISE_ONE : noise0_read;
      flt_noise1    <= bypass ? '0 : noise1_read;
      flt_noise2    <= bypass ? '0 : noise2_read;
      csr_last      <= csr;
    end

    // drop beat in place of the radial's last gate
    if (state == DROP && last_gate_held) begin
      flt_gate      <= gate_held;
      flt_radial    <= radial_held;
      flt_last_gate <= 1'b1;
    end
    if (drop_beat) begin
      flt_radial.invalid <= 1'b1;
      flt_radial.reason  <= drop_reason;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) gate_count <= '0;
    else if (state == FIT_DRAIN && drain == 4'd9 && !drop) gate_count <= gate_count + 16'd1;

  // filtered output
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      flt_valid <= 1'b0;
      flt_drop  <= 1'b0;
    end else begin
      flt_valid <= (beat_out && !drop) || drop_beat;
      flt_drop  <= drop_beat;
    end

  always_ff @(posedge clk) begin
    flt_h     <= drop_beat ? '0 : filtered_h;
    flt_v     <= drop_beat ? '0 : filtered_v;
    flt_index <= state == DROP ? 7'd127 : sample_delay[9];
  end

  // dropped radials by reason, each count stopping at its top
  logic [15:0] dropped_loading, dropped_mismatch;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      dropped_loading  <= '0;
      dropped_mismatch <= '0;
    end else if (flt_valid && flt_drop) begin
      if (flt_radial.reason == INVALID_LOADING && dropped_loading != 16'hFFFF)
        dropped_loading <= dropped_loading + 16'd1;
      if (flt_radial.reason == INVALID_MISMATCH && dropped_mismatch != 16'hFFFF)
        dropped_mismatch <= dropped_mismatch + 16'd1;
    end

  // register reads
  always_ff @(posedge clk)
    if (cfg_rd) case (cfg_addr)
      REG_CONTROL:     cfg_rdata <= {10'd0, low_orders, 2'd0, force_order, 6'd0, force_enable, map_enable};
      REG_STATUS:      cfg_rdata <= {gate_count, 7'd0, flt_bypass, 2'd0, flt_order};
      REG_CSR:         cfg_rdata <= 32'(signed'(csr_last));
      REG_INFO:        cfg_rdata <= 32'(top_order);
      REG_THRESHOLD:   cfg_rdata <= {10'd0, threshold_index, threshold_mem[threshold_index]};
      REG_MAP_DATA:    cfg_rdata <= map_staged;
      REG_MAP_WRITE:   cfg_rdata <= map_last;
      REG_BASIS_WRITE: cfg_rdata <= basis_last;
      REG_NOISE_WRITE: cfg_rdata <= noise_last;
      REG_TABLE_LOAD:  cfg_rdata <= {22'd0, table_class, close_unchecked, check_armed, check_running,
                                     refusal, close_refused, loading};
      REG_DROPPED:     cfg_rdata <= {dropped_mismatch, dropped_loading};
      REG_TABLE_CRC, REG_SWEEP_CRC: cfg_rdata <= cfg_addr[2] ? sweep_crc : table_crc;
      default:         cfg_rdata <= '0;
    endcase

endmodule
