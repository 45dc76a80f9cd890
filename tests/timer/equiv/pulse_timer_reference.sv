// Reference for the equivalence check only: rtl/ctrl/pulse_timer.sv of commit
// 06cf839, before the pins' look-ahead, with the module renamed and the
// staggered commit, the split table and the pulse's setting added as in the
// timer.
// Pulse timer. A free-running 160-cycle gate grid paces every proc unit, and
// triggers fall on grid ticks with intervals that alternate between the two
// entries of a PRT table. Settings go to shadow registers, cleared by cfg_rst
// only, and are checked and taken only at a dwell boundary, so each dwell of
// 128 pulses runs one setting and a proc_rst restarts with the host's setting.
// A staggered pair enters the table through a checked commit that derives T2
// from T1 over a few cycles, and a uniform table caught between its two
// writes is held back. Every tick gets a tag that says whether it is a gate of
// the current pulse.
module pulse_timer_reference
  import rsp_pkg::*;
#(
  parameter int WINDOW_MARGIN = burst_pkg::WINDOW_MARGIN,
  parameter bit IO_CELLS = 1'b1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              cfg_rst,

  input  logic              cfg_wr,
  input  logic              cfg_rd,
  input  logic [7:0]        cfg_addr,
  // no register is wider than 18 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]       cfg_rdata,

  input  logic [15:0]       encoder_azimuth,

  output logic [7:0]        grid_phase,
  output logic              grid_tick,
  output logic              pulse_start,
  output pulse_info_t       pulse_info,
  output tick_tag_t         tick_tag,
  output logic [7:0]        burst_start,
  output logic [5:0]        burst_length,

  output logic              trig_out,
  output logic              blank_out,

  output logic              radial_open,
  output logic [15:0]       radial,
  output logic [15:0]       azimuth,

  output logic              open_toggle,
  output logic [15:0]       open_radial,
  output logic [15:0]       open_azimuth
);

  // The decision for the next tick is spread over the last five cycles of
  // the grid period to keep each step short: snapshot, registered sums,
  // checks, legality with the prepared state, decide.
  localparam logic [7:0] PHASE_SNAPSHOT = 8'(GRID_CYCLES - 5);
  localparam logic [7:0] PHASE_LEGAL    = 8'(GRID_CYCLES - 3);
  localparam logic [7:0] PHASE_PREPARE  = 8'(GRID_CYCLES - 2);
  localparam logic [7:0] PHASE_DECIDE   = 8'(GRID_CYCLES - 1);

  typedef struct packed {
    logic        enable;
    ratio_t      ratio;
    logic [15:0] prt0;
    logic [15:0] prt1;
    logic [7:0]  blank;
    logic [10:0] gates;
    logic [7:0]  burst_start;
    logic [5:0]  burst_length;
    logic [15:0] trig_width;
    logic [15:0] blank_width;
  } timer_config_t;

  localparam timer_config_t CONFIG_RESET = '{
    enable:       1'b0,
    ratio:        RATIO_UNIFORM,
    prt0:         16'd1900,
    prt1:         16'd1900,
    blank:        8'd4,
    gates:        11'd1840,
    burst_start:  8'd8,
    burst_length: 6'd32,
    trig_width:   16'd96,
    blank_width:  16'd640
  };

  timer_config_t shadow, snapshot;

  // active.enable is never read because a dwell starts only when enabled
  /* verilator lint_off UNUSEDSIGNAL */
  timer_config_t active;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          prt_addr;
  logic          snapshot_legal;
  logic          running, refused, commit_refused;

  // register port, closed while either reset is asserted
  logic port_open, write, read;

  assign port_open = !rst && !cfg_rst;
  assign write     = cfg_wr && port_open;
  assign read      = cfg_rd && port_open;

  // Staggered commit. The check and T2 = T1 + T1 / m (m = 2 at 2:3, 3 at
  // 3:4) are worked out one bit a cycle from the LSB, with T1 rotating once
  // through its register, so the table write lands in the 17th cycle after
  // the commit's strobe. At 3:4 the quotient q follows from q = T1 - 2q,
  // which is exact when T1 mod 3 is 0, and the residue is kept to check that.
  logic [17:0] stagger;
  logic [4:0]  commit_step;
  logic [1:0]  commit_class;
  logic [15:0] commit_t1, commit_t2;
  logic [7:0]  commit_blank;
  logic [10:0] commit_gates;
  logic        quotient_last, quotient_borrow, sum_carry, t1_nonzero;
  logic [1:0]  span_borrow, residue;
  logic        t1_bit, quotient_bit, sum_bit;
  logic [1:0]  span_borrow_next;
  logic [2:0]  residue_sum;
  logic        class_fits, commit_done, commit_legal;

  assign t1_bit = commit_t1[0];

  always_comb
    case (commit_class)
      2'(RATIO_2_3): quotient_bit = commit_step != 5'd2 && commit_t1[1];
      2'(RATIO_3_4): quotient_bit = t1_bit ^ quotient_last ^ quotient_borrow;
      default:       quotient_bit = 1'b0;
    endcase

  assign sum_bit     = t1_bit ^ quotient_bit ^ sum_carry;
  assign residue_sum = 3'(residue) + (commit_step[0] ? 3'd1 : 3'd2);

  // T1 - BLANK - GATES is taken bit by bit too, and a borrow left at the end
  // means the gates do not fit.
  assign span_borrow_next = 2'((3'(commit_blank[0]) + 3'(commit_gates[0]) + 3'(span_borrow)
                                + 3'(!t1_bit)) >> 1);

  always_comb
    case (commit_class)
      2'(RATIO_UNIFORM): class_fits = 1'b1;
      2'(RATIO_2_3):     class_fits = !commit_t1[0];
      2'(RATIO_3_4):     class_fits = residue == 2'd0;
      default:           class_fits = 1'b0;
    endcase

  assign commit_done  = commit_step == 5'd1;
  assign commit_legal = class_fits && t1_nonzero && span_borrow == 2'd0
                     && !sum_carry && !commit_t2[15];

  // register writes
  always_ff @(posedge clk or posedge cfg_rst)
    if (cfg_rst) begin
      shadow           <= CONFIG_RESET;
      prt_addr         <= 1'b0;
      stagger          <= '0;
      commit_step      <= '0;
      commit_class     <= '0;
      commit_t1        <= '0;
      commit_t2        <= '0;
      commit_blank     <= '0;
      commit_gates     <= '0;
      quotient_last    <= 1'b0;
      quotient_borrow  <= 1'b0;
      sum_carry        <= 1'b0;
      span_borrow      <= '0;
      residue          <= '0;
      t1_nonzero       <= 1'b0;
    end else begin
      if (write)
        case (cfg_addr)
          8'h00: shadow.enable       <= cfg_wdata[0];
          8'h08: prt_addr            <= cfg_wdata[0];
          8'h0C: begin
            if (prt_addr) shadow.prt1 <= cfg_wdata[15:0];
            else          shadow.prt0 <= cfg_wdata[15:0];
            shadow.ratio <= RATIO_UNIFORM;
            prt_addr     <= ~prt_addr;
          end
          8'h10: shadow.blank        <= cfg_wdata[7:0];
          8'h14: shadow.gates        <= cfg_wdata[10:0];
          8'h18: shadow.burst_start  <= cfg_wdata[7:0];
          8'h1C: shadow.burst_length <= cfg_wdata[5:0];
          8'h20: shadow.trig_width   <= cfg_wdata[15:0];
          8'h24: shadow.blank_width  <= cfg_wdata[15:0];
          8'h34: stagger             <= cfg_wdata[17:0];
          default: ;
        endcase
      else if (read && cfg_addr == 8'h0C)
        prt_addr <= ~prt_addr;

      if (write && cfg_addr == 8'h38 && cfg_wdata[0]) begin
        commit_step     <= 5'd17;
        commit_class    <= stagger[17:16];
        commit_t1       <= stagger[15:0];
        commit_blank    <= shadow.blank;
        commit_gates    <= shadow.gates;
        quotient_last   <= 1'b0;
        quotient_borrow <= 1'b0;
        sum_carry       <= 1'b0;
        span_borrow     <= '0;
        residue         <= '0;
        t1_nonzero      <= 1'b0;
      end else if (commit_step > 5'd1) begin
        commit_step     <= commit_step - 5'd1;
        commit_t1       <= {t1_bit, commit_t1[15:1]};
        commit_t2       <= {sum_bit, commit_t2[15:1]};
        commit_blank    <= commit_blank >> 1;
        commit_gates    <= commit_gates >> 1;
        quotient_last   <= quotient_bit;
        quotient_borrow <= !t1_bit && (quotient_last || quotient_borrow)
                           || quotient_last && quotient_borrow;
        sum_carry       <= t1_bit && quotient_bit || sum_carry && (t1_bit ^ quotient_bit);
        span_borrow     <= span_borrow_next;
        if (t1_bit) residue <= residue_sum >= 3'd3 ? 2'(residue_sum - 3'd3) : residue_sum[1:0];
        t1_nonzero      <= t1_nonzero || t1_bit;
      end else if (commit_done) begin
        commit_step <= '0;
      end

      // the commit's table write wins over a PRT_DATA write in its cycle
      if (commit_done && commit_legal) begin
        shadow.prt0  <= commit_t1;
        shadow.prt1  <= commit_t2;
        shadow.ratio <= ratio_t'(commit_class);
      end
    end

  // register reads
  always_ff @(posedge clk or posedge rst)
    if (rst) cfg_rdata <= '0;
    else if (read)
      case (cfg_addr)
        8'h00: cfg_rdata <= {31'd0, shadow.enable};
        8'h04: cfg_rdata <= {29'd0, commit_refused, refused, running};
        8'h08: cfg_rdata <= {31'd0, prt_addr};
        8'h0C: cfg_rdata <= {16'd0, prt_addr ? shadow.prt1 : shadow.prt0};
        8'h10: cfg_rdata <= {24'd0, shadow.blank};
        8'h14: cfg_rdata <= {21'd0, shadow.gates};
        8'h18: cfg_rdata <= {24'd0, shadow.burst_start};
        8'h1C: cfg_rdata <= {26'd0, shadow.burst_length};
        8'h20: cfg_rdata <= {16'd0, shadow.trig_width};
        8'h24: cfg_rdata <= {16'd0, shadow.blank_width};
        8'h28: cfg_rdata <= {16'd0, pulse_info.pulse};
        8'h2C: cfg_rdata <= {16'd0, pulse_info.radial};
        8'h30: cfg_rdata <= {16'd0, pulse_info.azimuth};
        8'h34: cfg_rdata <= {14'd0, stagger};
        8'h3C: cfg_rdata <= {14'd0, active.ratio, active.prt0};
        default: cfg_rdata <= '0;
      endcase

  // gate grid
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      grid_phase <= '0;
      grid_tick  <= 1'b1;
    end else begin
      grid_phase <= (grid_phase == PHASE_DECIDE) ? '0 : grid_phase + 8'd1;
      grid_tick  <= (grid_phase == PHASE_DECIDE);
    end

  // legality of the snapshot
  logic [15:0] prt_min;
  logic [16:0] blank_plus_gates;
  logic [12:0] window_limit;
  logic [8:0]  window_end;
  logic [23:0] prt_min_cycles;
  logic [5:0]  checks;

  // A uniform table with unequal entries is a host caught between its two
  // PRT_DATA writes. Its snapshot is marked split, and the dwell it starts
  // keeps the running pair and class, which the load of the active setting
  // and every user of the snapshot's T1 and class below respect.
  logic        table_split, snapshot_split;
  logic [15:0] snapshot_t1;
  ratio_t      snapshot_ratio;

  assign table_split    = shadow.ratio == RATIO_UNIFORM && shadow.prt0 != shadow.prt1;
  assign snapshot_t1    = snapshot_split ? active.prt0 : snapshot.prt0;
  assign snapshot_ratio = snapshot_split ? active.ratio : snapshot.ratio;

  // The sums are registered every cycle; the snapshot is stable from the
  // cycle after PHASE_SNAPSHOT, so they are settled two cycles before the
  // checks at PHASE_LEGAL read them. A pair that is taken never has prt1
  // below prt0 (T2 is above T1, and a split table is not taken), so T1 is
  // the shorter interval. prt_min also gives the T1 of a new dwell.
  always_ff @(posedge clk) begin
    prt_min          <= snapshot_t1;
    blank_plus_gates <= {9'd0, snapshot.blank} + {6'd0, snapshot.gates};
    window_limit     <= {snapshot.blank, 4'd0} + {3'd0, snapshot.blank, 2'd0};
    window_end       <= {1'b0, snapshot.burst_start} + {3'd0, snapshot.burst_length};
    prt_min_cycles   <= {1'b0, snapshot_t1, 7'd0} + {3'd0, snapshot_t1, 5'd0};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snapshot       <= CONFIG_RESET;
      snapshot_split <= 1'b0;
      checks         <= '0;
      snapshot_legal <= 1'b0;
    end else begin
      if (grid_phase == PHASE_SNAPSHOT) begin
        snapshot       <= shadow;
        snapshot_split <= table_split;
      end
      if (grid_phase == PHASE_LEGAL)
        checks <= {snapshot.gates != 0 && snapshot.gates <= 11'(GATES_MAX),
                   snapshot.burst_length != 0 && snapshot.burst_length <= 6'(BURST_MAX),
                   {4'd0, window_end} + 13'(WINDOW_MARGIN) <= window_limit,
                   {1'b0, prt_min} >= blank_plus_gates,
                   {8'd0, snapshot.trig_width} < prt_min_cycles,
                   {8'd0, snapshot.blank_width} < prt_min_cycles};
      if (grid_phase == PHASE_PREPARE) snapshot_legal <= &checks;
    end

  // pulse sequencing
  logic [15:0]   tick_count;
  logic [15:0]   next_pulse;
  logic [15:0]   next_radial;
  logic [6:0]    index;
  logic          decide, start_dwell, trigger, gate_next;
  logic          pulse_over, dwell_over, gate_continues, last_continues;
  logic [10:0]   gate_continued;
  logic [10:0]   pulse_gates;
  logic [15:0]   pulse_trig_width, pulse_blank_width;
  logic [16:0]   gate_offset;
  logic [15:0]   trig_remaining, blank_remaining;

  // prepared one cycle ahead from state that is stable through the period
  assign gate_offset = {1'b0, tick_count + 16'd1} - {9'd0, active.blank};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pulse_over        <= 1'b1;
      dwell_over        <= 1'b1;
      gate_continues    <= 1'b0;
      last_continues    <= 1'b0;
      gate_continued    <= '0;
      pulse_gates       <= '0;
      pulse_trig_width  <= '0;
      pulse_blank_width <= '0;
    end else if (grid_phase == PHASE_PREPARE) begin
      pulse_over     <= !running || tick_count == pulse_info.interval - 16'd1;
      dwell_over     <= !running || index == 7'(PULSES - 1);
      gate_continues <= tick_count + 16'd1 >= {8'd0, active.blank}
                     && gate_offset < {6'd0, active.gates};
      last_continues <= gate_offset == {6'd0, active.gates} - 17'd1;
      gate_continued <= gate_offset[10:0];
      if (!running || (tick_count == pulse_info.interval - 16'd1 && index == 7'(PULSES - 1))) begin
        pulse_gates       <= snapshot.gates;
        pulse_trig_width  <= snapshot.trig_width;
        pulse_blank_width <= snapshot.blank_width;
      end else begin
        pulse_gates       <= active.gates;
        pulse_trig_width  <= active.trig_width;
        pulse_blank_width <= active.blank_width;
      end
    end

  // decide and the load of the active setting come from flops set in the
  // prepare cycle, because the active setting is wide and its enable would
  // otherwise carry the phase compare across the device
  logic load_active;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      decide      <= 1'b0;
      load_active <= 1'b0;
    end else begin
      decide      <= grid_phase == PHASE_PREPARE;
      load_active <= grid_phase == PHASE_PREPARE
                  && (!running || tick_count == pulse_info.interval - 16'd1)
                  && (!running || index == 7'(PULSES - 1))
                  && snapshot.enable && &checks;
    end

  assign start_dwell = pulse_over && dwell_over && snapshot.enable && snapshot_legal;
  assign trigger     = pulse_over && (!dwell_over || start_dwell);

  // The trigger tick is never a gate because blanking is at least one tick.
  assign gate_next   = running && !pulse_over && gate_continues;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active          <= CONFIG_RESET;
      running         <= 1'b0;
      refused         <= 1'b0;
      commit_refused  <= 1'b0;
      tick_count      <= '0;
      index           <= '0;
      next_pulse      <= '0;
      next_radial     <= '0;
      pulse_start     <= 1'b0;
      radial_open     <= 1'b0;
      pulse_info      <= '0;
    end else begin
      pulse_start <= 1'b0;
      radial_open <= 1'b0;

      if (write && cfg_addr == 8'h04 && cfg_wdata[1]) refused <= 1'b0;
      if (write && cfg_addr == 8'h04 && cfg_wdata[2]) commit_refused <= 1'b0;
      if (commit_done && !commit_legal) commit_refused <= 1'b1;

      // a split snapshot leaves the running pair and class in place
      if (load_active) begin
        active <= snapshot;
        if (snapshot_split) begin
          active.ratio <= active.ratio;
          active.prt0  <= active.prt0;
          active.prt1  <= active.prt1;
        end
      end

      if (decide) begin
        if (!pulse_over) begin
          tick_count <= tick_count + 16'd1;
        end else if (!dwell_over) begin
          index      <= index + 7'd1;
          tick_count <= '0;
        end else if (start_dwell) begin
          running     <= 1'b1;
          index       <= '0;
          tick_count  <= '0;
          radial_open <= 1'b1;
          next_radial <= next_radial + 16'd1;
        end else begin
          running <= 1'b0;
          if (snapshot.enable) refused <= 1'b1;
        end

        if (trigger) begin
          pulse_start        <= 1'b1;
          next_pulse         <= next_pulse + 16'd1;
          pulse_info.pulse   <= next_pulse;
          pulse_info.index   <= dwell_over ? 7'd0 : index + 7'd1;
          pulse_info.azimuth <= encoder_azimuth;
          pulse_info.prt_sel <= dwell_over ? 1'b0 : ~index[0];
          pulse_info.gates   <= pulse_gates;
          if (dwell_over) begin
            pulse_info.radial   <= next_radial;
            pulse_info.ratio    <= snapshot_ratio;
            pulse_info.t1       <= prt_min;
            pulse_info.interval <= prt_min;
          end else begin
            pulse_info.interval <= index[0] ? active.prt0 : active.prt1;
          end
        end
      end
    end

  // The supervisor's copy of the open notice is kept out of proc_rst and set
  // on the edge that raises radial_open, so a reset right after that edge
  // cannot take the notice back.
  always_ff @(posedge clk or posedge cfg_rst)
    if (cfg_rst) begin
      open_toggle  <= 1'b0;
      open_radial  <= '0;
      open_azimuth <= '0;
    end else if (decide && start_dwell) begin
      open_toggle  <= !open_toggle;
      open_radial  <= next_radial;
      open_azimuth <= encoder_azimuth;
    end

  // trigger and blanking pins
  logic trig_next, blank_next;

  always_comb
    if (decide && trigger) begin
      trig_next  = pulse_trig_width != 0;
      blank_next = pulse_blank_width != 0;
    end else begin
      trig_next  = trig_remaining != 0;
      blank_next = blank_remaining != 0;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      trig_remaining  <= '0;
      blank_remaining <= '0;
    end else if (decide && trigger) begin
      trig_remaining  <= (pulse_trig_width != 0) ? pulse_trig_width - 16'd1 : '0;
      blank_remaining <= (pulse_blank_width != 0) ? pulse_blank_width - 16'd1 : '0;
    end else begin
      if (trig_remaining != 0)  trig_remaining  <= trig_remaining - 16'd1;
      if (blank_remaining != 0) blank_remaining <= blank_remaining - 16'd1;
    end

  // The pin flops sit in the I/O cells, so their delay from proc_clk does
  // not move with placement and the range of gate 0 keeps its calibration
  // from one build to the next. They keep the asynchronous clear on rst.
  // Out-of-context runs have no pads and use fabric flops instead.
  if (IO_CELLS) begin : pin_cells
    OFS1P3DX #(.GSR("ENABLED")) trig_cell (.D(trig_next), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(trig_out));
    OFS1P3DX #(.GSR("ENABLED")) blank_cell (.D(blank_next), .SP(1'b1), .SCLK(clk), .CD(rst), .Q(blank_out));
  end else begin : pin_flops
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        trig_out  <= 1'b0;
        blank_out <= 1'b0;
      end else begin
        trig_out  <= trig_next;
        blank_out <= blank_next;
      end
  end

  assign radial       = pulse_info.radial;
  assign azimuth      = pulse_info.azimuth;
  assign burst_start  = active.burst_start;
  assign burst_length = active.burst_length;

  // tag of the coming tick
  always_ff @(posedge clk or posedge rst)
    if (rst) tick_tag <= '0;
    else if (decide) begin
      tick_tag.gate_en <= gate_next;
      tick_tag.gate    <= gate_next ? gate_continued : 11'd0;
      tick_tag.first   <= gate_next && gate_continued == 0;
      tick_tag.last    <= gate_next && last_continues;
      if (trigger) tick_tag.pulse <= next_pulse;
    end

endmodule
