// Polarimetric moment estimator. Each gate's 128 filtered H and V samples
// land in a ping-pong buffer, and a lag pass over the buffer forms the
// power, lag and cross sums of both channels with eight multipliers, three
// cycles per pulse (R(T1) and R(T2) in the lag slots of a staggered dwell).
// A sequencer subtracts the noise terms and turns the sums into the six
// moment codes and the censor flags with a shared multiplier, CORDIC, log
// and square-root unit, and unfolds a staggered gate's velocity beside it.
// The settings are cleared by cfg_rst only, so they outlive a proc_rst.
module moments
  import rsp_pkg::*;
#(
  // UNFOLD_ORDER reset values, highest order with reliable unfolding
  parameter logic [5:0] UNFOLD_ORDER_2_3 = 6'd14,
  parameter logic [5:0] UNFOLD_ORDER_3_4 = 6'd8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               cfg_rst,

  input  logic               flt_valid,
  input  iq_t                flt_h,
  input  iq_t                flt_v,
  input  logic [6:0]         flt_index,
  input  logic [10:0]        flt_gate,
  input  radial_info_t       flt_radial,
  input  logic               flt_last_gate,
  input  logic               flt_drop,
  input  logic [5:0]         flt_order,
  input  logic               flt_bypass,
  input  logic [17:0]        flt_noise0,
  input  logic [17:0]        flt_noise1,
  input  logic [17:0]        flt_noise2,

  input  logic               cfg_wr,
  input  logic               cfg_rd,
  input  logic [7:0]         cfg_addr,
  // no register is wider than 24 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        cfg_rdata,

  output logic               mom_valid,
  output logic [10:0]        mom_gate,
  output moments_t           mom,
  output radial_info_t       mom_radial,
  output logic               mom_last_gate,

  output logic               mom_cut,
  output radial_info_t       cut_radial
);

  typedef struct packed {
    logic [10:0]  gate;
    radial_info_t radial;
    logic         last_gate;
    logic [5:0]   order;
    logic         bypass;
    logic [17:0]  noise0;
    logic [17:0]  noise1;
    logic [17:0]  noise2;
  } side_t;

  typedef struct packed {
    logic        width_mode;
    logic [23:0] noise_h;
    logic [23:0] noise_v;
    logic [15:0] z_cal;
    logic [15:0] zdr_cal;
    logic [15:0] phidp_offset;
    logic [7:0]  range_offset;
    logic [15:0] snr_threshold;
    logic [15:0] sqi_threshold;
    logic [5:0]  unfold_2_3;
    logic [5:0]  unfold_3_4;
  } settings_t;

  localparam logic [6:0] LAST_INDEX = 7'(PULSES - 1);
  localparam int         ACC_BITS   = 48;

  typedef logic signed [ACC_BITS-1:0] acc_t;

  // register port, closed while either reset is asserted
  logic port_open, write, read;

  assign port_open = !rst && !cfg_rst;
  assign write     = cfg_wr && port_open;
  assign read      = cfg_rd && port_open;

  // registers
  settings_t   settings;
  logic [31:0] gate_count;
  logic [15:0] overrun_count;

  always_ff @(posedge clk or posedge cfg_rst)
    if (cfg_rst) begin
      settings               <= '0;
      settings.range_offset  <= 8'd16;
      settings.snr_threshold <= 16'h8000;
      settings.unfold_2_3    <= UNFOLD_ORDER_2_3;
      settings.unfold_3_4    <= UNFOLD_ORDER_3_4;
    end else if (write) begin
      case (cfg_addr)
        8'h00: settings.width_mode    <= cfg_wdata[0];
        8'h04: settings.noise_h       <= cfg_wdata[23:0];
        8'h08: settings.noise_v       <= cfg_wdata[23:0];
        8'h0C: settings.z_cal         <= cfg_wdata[15:0];
        8'h10: settings.zdr_cal       <= cfg_wdata[15:0];
        8'h14: settings.phidp_offset  <= cfg_wdata[15:0];
        8'h18: settings.range_offset  <= cfg_wdata[7:0];
        8'h1C: settings.snr_threshold <= cfg_wdata[15:0];
        8'h20: settings.sqi_threshold <= cfg_wdata[15:0];
        8'h2C: begin
          settings.unfold_2_3 <= cfg_wdata[5:0];
          settings.unfold_3_4 <= cfg_wdata[13:8];
        end
        default: ;
      endcase
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cfg_rdata <= '0;
    end else if (read) begin
      case (cfg_addr)
        8'h00: cfg_rdata <= 32'(settings.width_mode);
        8'h04: cfg_rdata <= 32'(settings.noise_h);
        8'h08: cfg_rdata <= 32'(settings.noise_v);
        8'h0C: cfg_rdata <= 32'(settings.z_cal);
        8'h10: cfg_rdata <= 32'(settings.zdr_cal);
        8'h14: cfg_rdata <= 32'(settings.phidp_offset);
        8'h18: cfg_rdata <= 32'(settings.range_offset);
        8'h1C: cfg_rdata <= 32'(settings.snr_threshold);
        8'h20: cfg_rdata <= 32'(settings.sqi_threshold);
        8'h24: cfg_rdata <= gate_count;
        8'h28: cfg_rdata <= 32'(overrun_count);
        8'h2C: cfg_rdata <= 32'({settings.unfold_3_4, 2'b00, settings.unfold_2_3});
        default: cfg_rdata <= '0;
      endcase
    end

  // sample buffer, never written by a drop beat

  logic [35:0] buffer_h [2*PULSES];
  logic [35:0] buffer_v [2*PULSES];
  logic        write_bank;
  logic [7:0]  read_address;
  logic [35:0] read_h, read_v;

  always_ff @(posedge clk)
    if (flt_valid && !flt_drop) begin
      buffer_h[{write_bank, flt_index}] <= flt_h;
      buffer_v[{write_bank, flt_index}] <= flt_v;
    end

  always_ff @(posedge clk) begin
    read_h <= buffer_h[read_address];
    read_v <= buffer_v[read_address];
  end

  // gate end and hand-off to the lag pass
  logic  gate_end, sums_busy, sums_start;
  side_t sums_side;

  assign gate_end   = flt_valid && !flt_drop && !rst && flt_index == LAST_INDEX;
  assign sums_start = gate_end && !sums_busy;

  // A dropped last gate passes its flag to the gate in the lag pass when
  // that gate is of the same radial; otherwise the radial has nothing left
  // here and the framer is asked for an invalid-radial message.
  logic dropped_last, pass_last;
  assign dropped_last = gate_end && sums_busy && flt_last_gate;
  assign pass_last    = dropped_last && sums_side.radial.radial == flt_radial.radial;

  // cut requests, from our own dropped last gate or a drop beat
  logic         cut_request;
  radial_info_t cut_request_radial;

  assign cut_request = (flt_valid && flt_drop && !rst) || (dropped_last && !pass_last);

  always_comb begin
    cut_request_radial = flt_radial;
    if (!flt_drop) cut_request_radial.reason = INVALID_OVERRUN;
  end

  always_ff @(posedge clk)
    if (pass_last) sums_side.last_gate <= 1'b1;
    else if (sums_start) begin
      sums_side.gate      <= flt_gate;
      sums_side.radial    <= flt_radial;
      sums_side.last_gate <= flt_last_gate;
      sums_side.order     <= flt_order;
      sums_side.bypass    <= flt_bypass;
      sums_side.noise0    <= flt_noise0;
      sums_side.noise1    <= flt_noise1;
      sums_side.noise2    <= flt_noise2;
    end

  // lag pass, one pulse every three cycles

  logic       read_bank, walking;
  logic [6:0] pulse;
  logic [1:0] phase;
  logic [4:0] valid_pipe;
  logic [1:0] phase_pipe [4];
  logic [8:0] sums_left;
  logic       sums_done, handoff;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_bank <= 1'b0;
      read_bank  <= 1'b0;
      walking    <= 1'b0;
      pulse      <= '0;
      phase      <= '0;
    end else begin
      if (sums_start) begin
        write_bank <= !write_bank;
        read_bank  <= write_bank;
        walking    <= 1'b1;
        pulse      <= '0;
        phase      <= '0;
      end else if (walking) begin
        phase <= phase == 2'd2 ? 2'd0 : phase + 1'b1;
        if (phase == 2'd2) begin
          pulse <= pulse + 1'b1;
          if (pulse == LAST_INDEX) walking <= 1'b0;
        end
      end
    end

  assign read_address = {read_bank, pulse};

  always_ff @(posedge clk or posedge rst)
    if (rst) valid_pipe <= '0;
    else     valid_pipe <= {valid_pipe[3:0], walking};

  always_ff @(posedge clk) begin
    phase_pipe[0] <= phase;
    for (int i = 1; i < 4; i++) phase_pipe[i] <= phase_pipe[i-1];
  end

  // In a staggered dwell both lag phases take the lag-1 pair (n, n-1),
  // phase 1 for odd n into R(T1) and phase 2 for even n into R(T2), and the
  // other phase multiplies by zero.
  logic       staggered_pass;
  logic [1:0] near_pipe, zero_pipe;

  assign staggered_pass = sums_side.radial.ratio != RATIO_UNIFORM;

  always_ff @(posedge clk) begin
    near_pipe <= {near_pipe[0], staggered_pass || phase == 2'd1};
    zero_pipe <= {zero_pipe[0], staggered_pass && (phase[0] ^ pulse[0])};
  end

  // taps: current pulse and the two before it, zero ahead of pulse 0
  iq_t h0, h1, h2, v0, v1, v2;

  always_ff @(posedge clk)
    if (sums_start) begin
      h0 <= '0;
      h1 <= '0;
      v0 <= '0;
      v1 <= '0;
    end else if (valid_pipe[0] && phase_pipe[0] == 2'd0) begin
      h2 <= h1;
      h1 <= h0;
      h0 <= read_h;
      v2 <= v1;
      v1 <= v0;
      v0 <= read_v;
    end

  // operand select: lane A takes the powers and the H lags, lane B the
  // cross product and the V lags
  // Operands and products are registered inside the multipliers, because
  // the placer can put a MULT18X18D far from the unit.
  logic signed [17:0] x_a [4], y_a [4], x_b [4], y_b [4];
  logic signed [35:0] p_a [4], p_b [4];
  iq_t h_lag, v_lag;

  assign h_lag = zero_pipe[1] ? '0 : near_pipe[1] ? h1 : h2;
  assign v_lag = zero_pipe[1] ? '0 : near_pipe[1] ? v1 : v2;

  always_comb begin
    if (phase_pipe[1] == 2'd0) begin
      x_a[0] = h0.i; y_a[0] = h0.i;
      x_a[1] = h0.q; y_a[1] = h0.q;
      x_a[2] = v0.i; y_a[2] = v0.i;
      x_a[3] = v0.q; y_a[3] = v0.q;
      x_b[0] = h0.i; y_b[0] = v0.i;
      x_b[1] = h0.q; y_b[1] = v0.q;
      x_b[2] = h0.q; y_b[2] = v0.i;
      x_b[3] = h0.i; y_b[3] = v0.q;
    end else begin
      x_a[0] = h0.i; y_a[0] = h_lag.i;
      x_a[1] = h0.q; y_a[1] = h_lag.q;
      x_a[2] = h0.q; y_a[2] = h_lag.i;
      x_a[3] = h0.i; y_a[3] = h_lag.q;
      x_b[0] = v0.i; y_b[0] = v_lag.i;
      x_b[1] = v0.q; y_b[1] = v_lag.q;
      x_b[2] = v0.q; y_b[2] = v_lag.i;
      x_b[3] = v0.i; y_b[3] = v_lag.q;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    dsp_mult multiply_a (.clk, .a(x_a[k]), .b(y_a[k]), .p(p_a[k]));
    dsp_mult multiply_b (.clk, .a(x_b[k]), .b(y_b[k]), .p(p_b[k]));
  end

  // lane sums, the power phase adding where the lags subtract
  acc_t sum_a_re, sum_a_im, sum_b_re, sum_b_im;

  always_ff @(posedge clk) begin
    sum_a_re <= acc_t'(p_a[0]) + acc_t'(p_a[1]);
    sum_a_im <= phase_pipe[3] == 2'd0 ? acc_t'(p_a[2]) + acc_t'(p_a[3])
                                      : acc_t'(p_a[2]) - acc_t'(p_a[3]);
    sum_b_re <= acc_t'(p_b[0]) + acc_t'(p_b[1]);
    sum_b_im <= acc_t'(p_b[2]) - acc_t'(p_b[3]);
  end

  // Each lane output feeds a three-deep rotating accumulator, so slot 0
  // always meets the sum of its own phase and no select is needed. After
  // the last pulse slot 2 holds lag 0, slot 1 lag 1 and slot 0 lag 2.
  acc_t acc_a_re [3], acc_a_im [3], acc_b_re [3], acc_b_im [3];
  logic [1:0] clear_left;

  always_ff @(posedge clk)
    if (valid_pipe[4]) begin
      acc_a_re[0] <= (clear_left != 0 ? acc_t'(0) : acc_a_re[2]) + sum_a_re;
      acc_a_im[0] <= (clear_left != 0 ? acc_t'(0) : acc_a_im[2]) + sum_a_im;
      acc_b_re[0] <= (clear_left != 0 ? acc_t'(0) : acc_b_re[2]) + sum_b_re;
      acc_b_im[0] <= (clear_left != 0 ? acc_t'(0) : acc_b_im[2]) + sum_b_im;
      for (int i = 1; i < 3; i++) begin
        acc_a_re[i] <= acc_a_re[i-1];
        acc_a_im[i] <= acc_a_im[i-1];
        acc_b_re[i] <= acc_b_re[i-1];
        acc_b_im[i] <= acc_b_im[i-1];
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sums_busy  <= 1'b0;
      sums_left  <= '0;
      clear_left <= '0;
      sums_done  <= 1'b0;
    end else begin
      if (sums_start) begin
        sums_busy  <= 1'b1;
        sums_left  <= 9'(3 * PULSES);
        clear_left <= 2'd3;
      end else if (valid_pipe[4]) begin
        sums_left <= sums_left - 1'b1;
        if (clear_left != 0) clear_left <= clear_left - 1'b1;
      end
      if (valid_pipe[4] && sums_left == 9'd1) sums_done <= 1'b1;
      else if (handoff) sums_done <= 1'b0;
      if (handoff) sums_busy <= 1'b0;
    end

  // sequencer

  typedef enum logic [4:0] {
    IDLE, NOISE0_H, NOISE0_V, NOISE1_H, NOISE1_V, NOISE2_H, NOISE2_V,
    CORRECT, TOTAL, ANGLE1, LOG1, ANGLE_C, LOG_C, ANGLE2, LOG2,
    LOG_H, LOG_V, LOG_S, LOG_NOISE_H, LOG_NOISE_V, LOG_RANGE, LOG_SQI,
    SNR_H, SNR_V, REFLECTIVITY, ZDR, RATIOS, RHOHV, ROOT, WIDTH, CENSOR, FINISH
  } step_t;

  step_t       step;
  logic [31:0] step_hot;
  logic [7:0]  log_pick;
  logic        issued, step_done;
  logic        finish_now;

  // inputs of the gate
  settings_t held;
  side_t     side;
  acc_t      r0h, r0v, c0_re, c0_im, r1h_re, r1h_im, r1v_re, r1v_im;
  acc_t      r2h_re, r2h_im, r2v_re, r2v_im;

  assign handoff = sums_done && step == IDLE;

  logic staggered, ratio_3_4;
  assign staggered = side.radial.ratio != RATIO_UNIFORM;
  assign ratio_3_4 = side.radial.ratio[1];

  always_ff @(posedge clk)
    if (handoff) begin
      held   <= settings;
      side   <= sums_side;
      if (pass_last) side.last_gate <= 1'b1;
      r0h    <= acc_a_re[2];
      r0v    <= acc_a_im[2];
      c0_re  <= acc_b_re[2];
      c0_im  <= acc_b_im[2];
      r1h_re <= acc_a_re[1];
      r1h_im <= acc_a_im[1];
      r1v_re <= acc_b_re[1];
      r1v_im <= acc_b_im[1];
      r2h_re <= acc_a_re[0];
      r2h_im <= acc_a_im[0];
      r2v_re <= acc_b_re[0];
      r2v_im <= acc_b_im[0];
    end

  // shared units
  logic               mul_start, mul_done;
  logic signed [20:0] mul_a;
  logic        [23:0] mul_b;
  logic signed [44:0] product;

  logic               log_start, log_done;
  logic        [47:0] log_in;
  logic        [18:0] log_out;

  logic               cordic_start, cordic_done, cordic_zero;
  acc_t               cordic_re, cordic_im;
  logic        [15:0] cordic_angle;
  logic        [47:0] cordic_magnitude;
  logic        [5:0]  cordic_shift;

  logic               root_start, root_done;
  logic        [27:0] root_in;
  logic        [13:0] root_out;

  // Operands are registered on their way into the units, so the step
  // decode and operand arithmetic get a cycle of their own.
  logic               mul_go, log_go, cordic_go, root_go;
  logic signed [20:0] mul_a_held;
  logic        [23:0] mul_b_held;
  logic        [47:0] log_in_held;
  acc_t               cordic_re_held, cordic_im_held;
  logic        [27:0] root_in_held;

  always_ff @(posedge clk) begin
    mul_a_held     <= mul_a;
    mul_b_held     <= mul_b;
    log_in_held    <= log_in;
    cordic_re_held <= cordic_re;
    cordic_im_held <= cordic_im;
    root_in_held   <= root_in;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mul_go    <= 1'b0;
      log_go    <= 1'b0;
      cordic_go <= 1'b0;
      root_go   <= 1'b0;
    end else begin
      mul_go    <= mul_start;
      log_go    <= log_start;
      cordic_go <= cordic_start;
      root_go   <= root_start;
    end

  moments_mul multiplier (
    .clk, .rst, .start(mul_go), .a(mul_a_held), .b(mul_b_held),
    .done(mul_done), .product
  );

  moments_log logarithm (
    .clk, .rst, .start(log_go), .value(log_in_held),
    .done(log_done), .result(log_out)
  );

  moments_cordic vectoring (
    .clk, .rst, .start(cordic_go), .re(cordic_re_held), .im(cordic_im_held),
    .done(cordic_done), .angle(cordic_angle), .magnitude(cordic_magnitude),
    .shift(cordic_shift), .zero(cordic_zero)
  );

  moments_sqrt square_root (
    .clk, .rst, .start(root_go), .value(root_in_held),
    .done(root_done), .root(root_out)
  );

  logic [15:0] exp_data, exp_value;
  logic [9:0]  exp_address;

  moments_exp_rom exp_table (.clk, .addr(exp_address), .data(exp_data));

  // working values
  logic signed [30:0] n0h, n0v, n1h, n1v, n2h, n2v;
  acc_t               sh, sv, s, r1_re, r1_im, r2_re, r2_im;
  logic        [15:0] angle1, angle_c;
  logic        [47:0] magnitude_held;
  logic        [5:0]  shift_held;
  logic               zero1, zero_c;
  logic signed [19:0] l1, lc, l2, lh, lv, ls, lnh, lnv, lr, lq;
  logic signed [24:0] snr_h, snr_v, z_db, zdr_db;
  logic signed [19:0] rho_distance, width_distance, sqi_difference, sqi_limit;
  logic        [15:0] rhohv, width;
  logic        [1:0]  rho_wait;

  localparam logic [23:0] DB_SCALE        = 24'd77064;
  localparam logic [23:0] WIDTH_SCALE_R0  = 24'd785973;
  localparam logic [23:0] WIDTH_SCALE_R2  = 24'd453782;
  localparam logic [23:0] WIDTH_SCALE_2_3 = 24'd392987;
  localparam logic [23:0] WIDTH_SCALE_3_4 = 24'd261991;
  localparam int          CORDIC_GAIN_LOG = 2948;
  localparam int          LOG_ONE         = 4096;

  function automatic logic [47:0] positive(acc_t x);
    positive = x > 0 ? 48'(x) : '0;
  endfunction

  // The clamped log inputs are registered as soon as their sums are set,
  // which is many steps before the log steps read them, so the compare and
  // clamp stay out of the operand select.
  logic [47:0] sh_positive, sv_positive, s_positive, n0h_positive, n0v_positive;

  always_ff @(posedge clk) begin
    sh_positive  <= positive(sh);
    sv_positive  <= positive(sv);
    s_positive   <= positive(s);
    n0h_positive <= positive(acc_t'(n0h));
    n0v_positive <= positive(acc_t'(n0v));
  end

  // magnitude log after the CORDIC: undo its gain and the normalizing shift
  logic signed [19:0] log_of_magnitude;
  assign log_of_magnitude = 20'(log_out) - 20'(shift_held) * 20'(LOG_ONE)
                            - 20'(CORDIC_GAIN_LOG);

  // Operands by step, picked from the one-hot copy of the step. The
  // binary decode in front of the 21-bit mux left the held operand 7 levels
  // deep and 0.34 ns short on one seed.
  always_comb begin
    mul_a     = '0;
    mul_b     = '0;
    cordic_re = '0;
    cordic_im = '0;
    unique case (1'b1)
      step_hot[NOISE0_H]:     begin mul_a = 21'({1'b0, side.noise0}); mul_b = held.noise_h; end
      step_hot[NOISE0_V]:     begin mul_a = 21'({1'b0, side.noise0}); mul_b = held.noise_v; end
      step_hot[NOISE1_H]:     begin mul_a = 21'(signed'(side.noise1)); mul_b = held.noise_h; end
      step_hot[NOISE1_V]:     begin mul_a = 21'(signed'(side.noise1)); mul_b = held.noise_v; end
      step_hot[NOISE2_H]:     begin mul_a = 21'(signed'(side.noise2)); mul_b = held.noise_h; end
      step_hot[NOISE2_V]:     begin mul_a = 21'(signed'(side.noise2)); mul_b = held.noise_v; end
      step_hot[ANGLE1]:       begin cordic_re = r1_re; cordic_im = r1_im; end
      step_hot[ANGLE_C]:      begin cordic_re = c0_re; cordic_im = c0_im; end
      step_hot[ANGLE2]:       begin cordic_re = r2_re; cordic_im = r2_im; end
      step_hot[SNR_H]:        begin mul_a = 21'(lh - lnh); mul_b = DB_SCALE; end
      step_hot[SNR_V]:        begin mul_a = 21'(lv - lnv); mul_b = DB_SCALE; end
      step_hot[REFLECTIVITY]: begin
        mul_a = 21'(lh) - 21'(7 * LOG_ONE) + 21'(2) * (21'(lr) - 21'(4 * LOG_ONE));
        mul_b = DB_SCALE;
      end
      step_hot[ZDR]:          begin mul_a = 21'(lh - lv); mul_b = DB_SCALE; end
      step_hot[WIDTH]:        begin
        mul_a = 21'({1'b0, root_out});
        if (staggered)             mul_b = ratio_3_4 ? WIDTH_SCALE_3_4 : WIDTH_SCALE_2_3;
        else if (held.width_mode)  mul_b = WIDTH_SCALE_R2;
        else                       mul_b = WIDTH_SCALE_R0;
      end
      default: ;
    endcase
  end

  // The logarithm's operand is picked by a one-hot register that is set
  // together with the step, because a decode of the step drove 48 wide
  // selects across the unit.
  always_comb
    log_in = ({48{log_pick[0]}} & magnitude_held)
           | ({48{log_pick[1]}} & sh_positive)
           | ({48{log_pick[2]}} & sv_positive)
           | ({48{log_pick[3]}} & s_positive)
           | ({48{log_pick[4]}} & n0h_positive)
           | ({48{log_pick[5]}} & n0v_positive)
           | ({48{log_pick[6]}} & (48'({side.gate, 4'b0000}) + 48'(held.range_offset)))
           | ({48{log_pick[7]}} & 48'(held.sqi_threshold));

  // which unit each step waits on
  logic uses_mul, uses_log, uses_cordic, uses_root;

  always_comb begin
    uses_mul    = 1'b0;
    uses_log    = 1'b0;
    uses_cordic = 1'b0;
    uses_root   = 1'b0;
    case (step)
      NOISE0_H, NOISE0_V, NOISE1_H, NOISE1_V, NOISE2_H, NOISE2_V,
      SNR_H, SNR_V, REFLECTIVITY, ZDR, WIDTH:            uses_mul = 1'b1;
      LOG1, LOG_C, LOG2, LOG_H, LOG_V, LOG_S, LOG_NOISE_H,
      LOG_NOISE_V, LOG_RANGE, LOG_SQI:                    uses_log = 1'b1;
      ANGLE1, ANGLE_C, ANGLE2:                           uses_cordic = 1'b1;
      ROOT:                                              uses_root = 1'b1;
      default: ;
    endcase
  end

  assign mul_start    = uses_mul && !issued;
  assign log_start    = uses_log && !issued;
  assign cordic_start = uses_cordic && !issued;
  assign root_start   = uses_root && !issued;

  // Only one unit runs at a time, so any done ends the step. That keeps the
  // step decode out of the sequencer's enable path.
  always_comb
    case (step)
      CORRECT, TOTAL, RATIOS, CENSOR, FINISH: step_done = 1'b1;
      RHOHV:                  step_done = rho_wait == 2'd3;
      default:                step_done = mul_done || log_done || cordic_done || root_done;
    endcase

  logic [19:0] width_clipped;
  assign width_clipped = width_distance[19] ? '0 : 20'(width_distance);
  assign root_in       = {width_clipped, 8'h00};
  assign exp_address   = rho_distance[11:2];

  function automatic logic signed [15:0] clamp16(logic signed [24:0] x);
    if (x > 25'sd32767)       clamp16 = 16'sh7fff;
    else if (x < -25'sd32768) clamp16 = 16'sh8000;
    else                      clamp16 = 16'(x);
  endfunction

  // The lag factors are means over the products of each sum, so the lag
  // sums take 127 and 126 times N x factor, or 64 and 63 in a staggered
  // dwell. The staggered counts are 128 and 126 shifted one place further.
  // Both differences are formed and the dwell's mode picks one at the end,
  // because a mode select in front of the subtractor put the side register
  // 35 levels from n1h and missed proc_clk on one seed.
  function automatic logic signed [30:0] lag_noise(logic signed [44:0] p, logic lag2, logic half);
    logic signed [52:0] shifted, less_one, less_two;
    shifted  = 53'(p) <<< 7;
    less_one = shifted - 53'(p);
    less_two = shifted - (53'(p) <<< 1);
    if (lag2) lag_noise = half ? 31'(less_two >>> 21) : 31'(less_two >>> 20);
    else      lag_noise = half ? 31'(shifted >>> 21)  : 31'(less_one >>> 20);
  endfunction

  function automatic logic signed [24:0] rounded_db(logic signed [44:0] p);
    rounded_db = 25'((p + 45'sd524288) >>> 20);
  endfunction

  always_ff @(posedge clk) begin
    unique case (1'b1)
      step_hot[NOISE0_H]:       if (mul_done) n0h <= 31'(product >>> 13);
      step_hot[NOISE0_V]:       if (mul_done) n0v <= 31'(product >>> 13);
      step_hot[NOISE1_H]:       if (mul_done) n1h <= lag_noise(product, 1'b0, staggered);
      step_hot[NOISE1_V]:       if (mul_done) n1v <= lag_noise(product, 1'b0, staggered);
      step_hot[NOISE2_H]:       if (mul_done) n2h <= lag_noise(product, 1'b1, staggered);
      step_hot[NOISE2_V]:       if (mul_done) n2v <= lag_noise(product, 1'b1, staggered);
      step_hot[CORRECT]: begin
        sh    <= r0h - acc_t'(n0h);
        sv    <= r0v - acc_t'(n0v);
        r1_re <= r1h_re - acc_t'(n1h) + r1v_re - acc_t'(n1v);
        r1_im <= r1h_im + r1v_im;
        r2_re <= r2h_re - acc_t'(n2h) + r2v_re - acc_t'(n2v);
        r2_im <= r2h_im + r2v_im;
      end
      step_hot[TOTAL]: s <= sh + sv;
      step_hot[ANGLE1], step_hot[ANGLE_C], step_hot[ANGLE2]:
        if (cordic_done) begin
          magnitude_held <= cordic_magnitude;
          shift_held     <= cordic_shift;
          if (step_hot[ANGLE1]) begin angle1 <= cordic_angle; zero1 <= cordic_zero; end
          if (step_hot[ANGLE_C]) begin angle_c <= cordic_angle; zero_c <= cordic_zero; end
        end
      // R(T1) has 64 pairs against 128 powers, so it is raised an octave
      step_hot[LOG1]:
        if (log_done) l1 <= log_of_magnitude + (staggered ? 20'(LOG_ONE) : 20'd0);
      step_hot[LOG_C]:          if (log_done) lc <= log_of_magnitude;
      step_hot[LOG2]:           if (log_done) l2 <= log_of_magnitude;
      step_hot[LOG_H]:          if (log_done) lh <= 20'(log_out);
      step_hot[LOG_V]:          if (log_done) lv <= 20'(log_out);
      step_hot[LOG_S]:          if (log_done) ls <= 20'(log_out);
      step_hot[LOG_NOISE_H]:    if (log_done) lnh <= 20'(log_out);
      step_hot[LOG_NOISE_V]:    if (log_done) lnv <= 20'(log_out);
      step_hot[LOG_RANGE]:      if (log_done) lr <= 20'(log_out);
      step_hot[LOG_SQI]:        if (log_done) lq <= 20'(log_out);
      step_hot[SNR_H]:          if (mul_done) snr_h <= rounded_db(product);
      step_hot[SNR_V]:          if (mul_done) snr_v <= rounded_db(product);
      step_hot[REFLECTIVITY]:   if (mul_done) z_db <= rounded_db(product) + 25'(signed'(held.z_cal));
      step_hot[ZDR]:            if (mul_done) zdr_db <= rounded_db(product) + 25'(signed'(held.zdr_cal));
      step_hot[RATIOS]: begin
        sqi_difference <= l1 - ls;
        sqi_limit      <= lq - 20'(16 * LOG_ONE);
        rho_distance   <= ((lh + lv) >>> 1) - lc;
        width_distance <= held.width_mode && !staggered ? l1 - l2 : ls - l1;
      end
      // the table's output is registered once before the shift, because
      // the block RAM's own output is slow
      step_hot[RHOHV]: begin
        exp_value <= exp_data;
        if (rho_wait == 2'd3) begin
          if (rho_distance <= 0)                 rhohv <= 16'hffff;
          else if (rho_distance[19:12] >= 8'd16) rhohv <= '0;
          else                                   rhohv <= exp_value >> rho_distance[15:12];
        end
      end
      step_hot[WIDTH]:
        if (mul_done) begin
          if (width_distance <= 0)           width <= '0;
          else if (product[44:16] > 29'd65535) width <= 16'hffff;
          else                               width <= product[31:16];
        end
      default: ;
    endcase
  end

  // Velocity unfolding. ANGLE2 is the gate's last CORDIC step, so the
  // CORDIC output keeps the angle of R(T2). The stages run freely and
  // settle during LOG2, and the divider loads at the start of LOG_H.
  logic signed [15:0] phase1, difference;
  logic signed [18:0] turns;
  logic        [18:0] dividend;
  logic        [2:0]  wraps;

  // wraps holds 6 + k, so the dividend carries 6 x 65,536 on top of
  // p1 + 65,536 k + 1. That keeps it positive, and the offset divided by m
  // is a whole number of wraps. The outer rows of k occur only at 3:4,
  // where a wrap of d moves e by three turns.
  always_ff @(posedge clk) begin
    phase1     <= -angle1;
    difference <= angle1 - cordic_angle;
    turns      <= (19'(difference) <<< 1) + (ratio_3_4 ? 19'(difference) : 19'sd0) - 19'(phase1);
    if (turns < -19'sd98304)      wraps <= 3'd7;
    else if (turns < -19'sd32768) wraps <= 3'd5;
    else if (turns < 19'sd32768)  wraps <= 3'd6;
    else if (turns < 19'sd98304)  wraps <= 3'd7;
    else                          wraps <= 3'd5;
    dividend   <= 19'(phase1) + 19'sd1 + {wraps, 16'h0000};
  end

  // restoring division by m, one quotient bit per cycle
  logic [18:0] quotient;
  logic [1:0]  remainder;
  logic [2:0]  trial;
  logic [4:0]  divide_left;
  logic        divide_start;

  assign divide_start = step_hot[LOG_H] && !issued;
  assign trial        = {remainder, quotient[18]};

  always_ff @(posedge clk)
    if (divide_start) begin
      quotient  <= dividend;
      remainder <= '0;
    end else if (divide_left != 0) begin
      if (trial >= (ratio_3_4 ? 3'd3 : 3'd2)) begin
        remainder <= 2'(trial - (ratio_3_4 ? 3'd3 : 3'd2));
        quotient  <= {quotient[17:0], 1'b1};
      end else begin
        remainder <= trial[1:0];
        quotient  <= {quotient[17:0], 1'b0};
      end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)                   divide_left <= '0;
    else if (divide_start)     divide_left <= 5'd19;
    else if (divide_left != 0) divide_left <= divide_left - 1'b1;

  // sequence control
  step_t step_next;

  assign step_next = step_t'(step == FINISH ? IDLE : step + 1'b1);

  function automatic logic [7:0] log_pick_of(step_t next);
    case (next)
      LOG1, LOG_C, LOG2: return 8'b0000_0001;
      LOG_H:             return 8'b0000_0010;
      LOG_V:             return 8'b0000_0100;
      LOG_S:             return 8'b0000_1000;
      LOG_NOISE_H:       return 8'b0001_0000;
      LOG_NOISE_V:       return 8'b0010_0000;
      LOG_RANGE:         return 8'b0100_0000;
      LOG_SQI:           return 8'b1000_0000;
      default:           return 8'b0000_0000;
    endcase
  endfunction

  // The result enables read a one-hot copy of the step, set with it,
  // because the decode of the step into them was the unit's longest path.
  // The steps run in order, so the copy only rotates.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      step     <= IDLE;
      step_hot <= 32'd1 << IDLE;
      log_pick <= '0;
      issued   <= 1'b0;
      rho_wait <= '0;
    end else begin
      if (step == IDLE) begin
        if (handoff) begin
          step     <= NOISE0_H;
          step_hot <= {step_hot[30:0], step_hot[31]};
        end
      end else if (step_done) begin
        step     <= step_next;
        step_hot <= {step_hot[30:0], step_hot[31]};
        log_pick <= log_pick_of(step_next);
        issued   <= 1'b0;
        rho_wait <= '0;
      end else begin
        issued <= 1'b1;
        if (step == RHOHV) rho_wait <= rho_wait + 1'b1;
      end
    end

  assign finish_now = step_hot[FINISH];

  // censoring
  logic snr_h_ok, snr_v_ok, sqi_ok, unfold_censor;
  logic signed [24:0] threshold;

  assign threshold = 25'(signed'(held.snr_threshold));

  always_ff @(posedge clk)
    if (step_hot[CENSOR]) begin
      snr_h_ok <= sh > 0 && (n0h == 0 || snr_h >= threshold);
      snr_v_ok <= sv > 0 && (n0v == 0 || snr_v >= threshold);
      sqi_ok   <= held.sqi_threshold == 0
                  || (s > 0 && !zero1 && sqi_difference >= sqi_limit);
      unfold_censor <= staggered && !side.bypass
                       && side.order > (ratio_3_4 ? held.unfold_3_4 : held.unfold_2_3);
    end

  logic [15:0] flags;
  always_comb begin
    flags     = '0;
    flags[0]  = !snr_h_ok;
    flags[1]  = !(snr_h_ok && sqi_ok) || unfold_censor;
    flags[2]  = !(snr_h_ok && sqi_ok);
    flags[3]  = !(snr_h_ok && snr_v_ok);
    flags[4]  = !(snr_h_ok && snr_v_ok);
    flags[5]  = !(snr_h_ok && snr_v_ok) || zero_c;
    flags[6]  = sh <= 0 || sv <= 0;
    flags[7]  = unfold_censor;
    flags[8]  = side.bypass;
    flags[13:9] = side.order[4:0];
    flags[14] = side.order[5];
  end

  // output
  logic [15:0] velocity;
  assign velocity = angle1 == 16'h8000 ? 16'h7fff : 16'(-angle1);

  always_ff @(posedge clk)
    if (finish_now) begin
      mom_gate           <= side.gate;
      mom_radial         <= side.radial;
      mom_last_gate      <= side.last_gate;
      mom.reflectivity   <= clamp16(z_db);
      mom.velocity       <= staggered ? quotient[15:0] : velocity;
      mom.width          <= width;
      mom.zdr            <= clamp16(zdr_db);
      mom.phidp          <= angle_c - held.phidp_offset;
      mom.rhohv          <= rhohv;
      mom.flags          <= flags;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mom_valid     <= 1'b0;
      gate_count    <= '0;
      overrun_count <= '0;
    end else begin
      mom_valid <= finish_now;
      if (finish_now) gate_count <= gate_count + 1'b1;
      if (gate_end && sums_busy && overrun_count != 16'hffff) overrun_count <= overrun_count + 1'b1;
    end

  // Cut queue. A cut leaves once no gate of its radial is left in the lag
  // pass or the sequencer. Only a drop beat's cut ever waits for that, and
  // the cuts behind it wait too, so they leave in radial order. cut_radial
  // follows the head in every cycle and holds only with mom_cut, because an
  // enable from the release compare missed proc_clk in the full design.
  localparam int CUT_DEPTH = 16;

  // The pointers carry one bit more than the address, which tells a full
  // queue from an empty one without a count on the release path.
  radial_info_t cut_queue [CUT_DEPTH];
  radial_info_t cut_head;
  logic [4:0]   cut_write, cut_read;
  logic         cut_waiting, cut_full, cut_blocked, cut_release;

  always_ff @(posedge clk)
    if (cut_request) cut_queue[cut_write[3:0]] <= cut_request_radial;

  assign cut_head    = cut_queue[cut_read[3:0]];
  assign cut_waiting = cut_write != cut_read;
  assign cut_full    = cut_write == {!cut_read[4], cut_read[3:0]};
  assign cut_blocked = (sums_busy && sums_side.radial.radial == cut_head.radial)
                       || (!step_hot[IDLE] && side.radial.radial == cut_head.radial);
  assign cut_release = cut_waiting && !cut_blocked;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      cut_write  <= '0;
      cut_read   <= '0;
      mom_cut    <= 1'b0;
      cut_radial <= '0;
    end else begin
      if (cut_request) cut_write <= cut_write + 1'b1;
      if (cut_release) cut_read <= cut_read + 1'b1;
      mom_cut    <= cut_release;
      cut_radial <= cut_head;
    end

`ifndef SYNTHESIS
  // With a gate or drop beat at most every 128 cycles no more than ten
  // cuts can wait. The disable reads rst synchronously, which is harmless
  // in a checker.
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) disable iff (rst) cut_request |-> !cut_full)
    else $error("moments: cut queue full, the cut of radial %0d is lost", cut_request_radial.radial);

  assert property (@(posedge clk) disable iff (rst) step_hot == 32'd1 << step)
    else $error("moments: one-hot step %h does not match step %0d", step_hot, step);
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
