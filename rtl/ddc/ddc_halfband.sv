// Halfband decimator by two for one complex stream.
//
// A sample whose grid phase is a multiple of the output spacing is shifted
// into the even delay line and starts one output. The other samples go into
// the odd line, which only feeds the centre tap. Each lane walks its share of
// the outer taps in consecutive cycles with one registered multiplier per
// rail, and the lane sums plus the centre term are rounded half up and
// saturated to 18 bits. Where the steps end before the next input, each lane
// rotates its segment of the even line instead of selecting taps through a
// multiplexer, and reads the taps in reverse order. With LOOKAHEAD the line
// controls are registered a cycle early from the upstream stage's next_valid
// and next_phase, which keeps their high fanout off the input compare.
module ddc_halfband
  import rsp_pkg::*;
  import ddc_coef_pkg::coef_t;
#(
  parameter int    TAPS         = 8,
  parameter int    LANES        = 1,
  parameter int    ALIGN_BITS   = 1,
  parameter bit    PREADD       = 1'b0,
  parameter bit    LOOKAHEAD    = 1'b0,
  parameter int    COEF_FRAC    = 18,
  parameter int    CENTRE       = 131072,
  parameter logic [TAPS*18-1:0] COEF = '0
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       in_valid,
  input  logic [7:0] in_phase,
  input  iq_t        in_data,
  // read only with LOOKAHEAD, and then only the alignment bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       in_next_valid,
  input  logic [7:0] in_next_phase,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic       out_next_valid,
  output logic [7:0] out_next_phase,
  output logic       out_valid,
  output logic [7:0] out_phase,
  output iq_t        out_data
);

  // With PREADD each coefficient serves a pair of taps mirrored about the
  // centre, so the even line is twice as long as the coefficient list.
  localparam int STEPS     = TAPS / LANES;
  localparam int EVEN_TAPS = PREADD ? 2 * TAPS : TAPS;
  localparam int ODD_TAPS  = EVEN_TAPS / 2;
  localparam int STEP_BITS = STEPS > 1 ? $clog2(STEPS) : 1;
  localparam int ACC_BITS  = 40;
  localparam int WHOLE_BITS = ACC_BITS - COEF_FRAC;

  localparam logic signed [ACC_BITS-1:0] ROUND_HALF = ACC_BITS'(1) <<< (COEF_FRAC - 1);

  // A rotation must be undone before the next aligned sample arrives, which
  // is 2 ** ALIGN_BITS cycles after the last one.
  localparam bit ROTATE = !PREADD && STEPS < 2 ** ALIGN_BITS;

  // line controls
  logic                 aligned, running;
  logic [EVEN_TAPS-1:0] even_enable;
  logic [ODD_TAPS-1:0]  odd_enable;
  logic [STEP_BITS-1:0] step;
  wire                  last_step = step == STEP_BITS'(STEPS - 1);

  if (LOOKAHEAD) begin : g_lookahead
    wire aligned_next = in_next_valid && in_next_phase[ALIGN_BITS-1:0] == '0;
    wire running_next = aligned || (running && !last_step);

    always_ff @(posedge clk or posedge rst)
      if (rst) aligned <= 1'b0;
      else     aligned <= aligned_next;

    // One enable flop per tap. The keep on each process stops Yosys from
    // merging the copies back into one flop that drives the whole line.
    for (genvar n = 0; n < EVEN_TAPS; n++) begin : g_even_copy
      logic copy;

      (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst) copy <= 1'b0;
        else     copy <= aligned_next || (ROTATE && running_next);

      assign even_enable[n] = copy;
    end

    for (genvar n = 0; n < ODD_TAPS; n++) begin : g_odd_copy
      logic copy;

      (* keep *) always_ff @(posedge clk or posedge rst)
        if (rst) copy <= 1'b0;
        else     copy <= in_next_valid && !aligned_next;

      assign odd_enable[n] = copy;
    end

`ifndef SYNTHESIS
    // The upstream stage must give next_valid and next_phase exactly one
    // cycle ahead of in_valid and in_phase. The check reads the reset
    // synchronously, which is harmless in a checker.
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
      if (!rst && aligned != (in_valid && in_phase[ALIGN_BITS-1:0] == '0))
        $error("ddc_halfband: next_valid or next_phase does not lead the input by one cycle");
    /* verilator lint_on SYNCASYNCNET */
`endif
  end else begin : g_direct
    assign aligned     = in_valid && in_phase[ALIGN_BITS-1:0] == '0;
    assign even_enable = {EVEN_TAPS{aligned || (ROTATE && running)}};
    assign odd_enable  = {ODD_TAPS{in_valid && !aligned}};
  end

  // delay lines
  // Cleared at reset because the first outputs after a restart would
  // otherwise carry samples from before it.
  iq_t even_line [EVEN_TAPS];
  iq_t odd_line  [ODD_TAPS];
  iq_t even_feed [EVEN_TAPS];
  iq_t odd_feed  [ODD_TAPS];

  always_comb begin
    even_feed[0] = in_data;
    odd_feed[0]  = in_data;
    for (int n = 1; n < EVEN_TAPS; n++) even_feed[n] = even_line[n-1];
    for (int n = 1; n < ODD_TAPS; n++)  odd_feed[n]  = odd_line[n-1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int n = 0; n < EVEN_TAPS; n++) even_line[n] <= '0;
    end else begin
      for (int n = 0; n < EVEN_TAPS; n++)
        if (even_enable[n])
          even_line[n] <= ROTATE && !aligned ? even_line[n % STEPS == 0 ? n + STEPS - 1 : n - 1]
                                             : even_feed[n];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int n = 0; n < ODD_TAPS; n++) odd_line[n] <= '0;
    end else begin
      for (int n = 0; n < ODD_TAPS; n++)
        if (odd_enable[n]) odd_line[n] <= odd_feed[n];
    end

  // step sequence

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      running <= 1'b0;
      step    <= '0;
    end else if (aligned) begin
      running <= 1'b1;
      step    <= '0;
    end else if (running) begin
      running <= !last_step;
      step    <= last_step ? '0 : step + 1'b1;
    end

  logic operand_valid, operand_first, operand_last;
  logic product_valid, product_first, product_last;
  logic sum_ready, sum_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      {operand_valid, operand_first, operand_last} <= '0;
      {product_valid, product_first, product_last} <= '0;
      {sum_ready, sum_valid, out_valid}            <= '0;
    end else begin
      operand_valid <= running;
      operand_first <= running && step == '0;
      operand_last  <= running && last_step;
      product_valid <= operand_valid;
      product_first <= operand_first;
      product_last  <= operand_last;
      sum_ready     <= product_valid && product_last;
      sum_valid     <= sum_ready;
      out_valid     <= sum_valid;
    end

  // grid phase of each output
  logic [7:0] phase_run, phase_operand, phase_product, phase_ready, phase_sum;

  assign out_next_valid = sum_valid;
  assign out_next_phase = phase_sum;

  always_ff @(posedge clk) begin
    if (aligned) phase_run <= in_phase;
    if (running && last_step) phase_operand <= phase_run;
    phase_product <= phase_operand;
    phase_ready   <= phase_product;
    phase_sum     <= phase_ready;
    out_phase     <= phase_sum;
  end

  // centre tap and rounding offset, first added by lane 0
  // The centre coefficient has at most a few bits set, so it is built from
  // shifts rather than taking a multiplier.
  iq_t                        centre;
  logic signed [ACC_BITS-1:0] init_i, init_q;

  always_ff @(posedge clk) begin
    if (aligned) centre <= odd_line[ODD_TAPS-1];
    init_i <= centre_term(centre.i) + ROUND_HALF;
    init_q <= centre_term(centre.q) + ROUND_HALF;
  end

  function automatic logic signed [ACC_BITS-1:0] centre_term(input logic signed [IQ_BITS-1:0] value);
    logic signed [ACC_BITS-1:0] term;
    term = '0;
    for (int shift = 0; shift < 31; shift++)
      if (CENTRE[shift]) term = term + (ACC_BITS'(value) <<< shift);
    return term;
  endfunction

  // lanes
  localparam int COEF_BITS = TAPS > 1 ? $clog2(TAPS) : 1;
  localparam int TAP_BITS  = $clog2(EVEN_TAPS);

  logic signed [IQ_BITS-1:0]  operand_i [LANES], operand_q [LANES];
  coef_t                      coef      [LANES];
  logic signed [35:0]         product_i [LANES], product_q [LANES];
  logic signed [ACC_BITS-1:0] acc_i     [LANES], acc_q     [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    wire [COEF_BITS-1:0] index = ROTATE ? COEF_BITS'(lane * STEPS + STEPS - 1) - COEF_BITS'(step)
                                        : COEF_BITS'(lane * STEPS) + COEF_BITS'(step);

    iq_t tap_sample;

    if (ROTATE) begin : g_rotate
      assign tap_sample = even_line[lane * STEPS + STEPS - 1];
      assign operand_i[lane] = tap_sample.i;
      assign operand_q[lane] = tap_sample.q;
    end else if (PREADD) begin : g_preadd
      // inputs of a pre-added stage stay within 17 bits, so the sum fits 18
      wire [TAP_BITS-1:0] mirror = TAP_BITS'(EVEN_TAPS - 1) - TAP_BITS'(index);
      iq_t                mirror_sample;

      assign tap_sample    = even_line[TAP_BITS'(index)];
      assign mirror_sample = even_line[mirror];

      assign operand_i[lane] = tap_sample.i + mirror_sample.i;
      assign operand_q[lane] = tap_sample.q + mirror_sample.q;
    end else begin : g_select
      assign tap_sample = even_line[index];
      assign operand_i[lane] = tap_sample.i;
      assign operand_q[lane] = tap_sample.q;
    end

    // operands and coefficient are registered inside the multipliers
    assign coef[lane] = COEF[index * 18 +: 18];

    dsp_mult multiply_i (.clk, .a(operand_i[lane]), .b(coef[lane]), .p(product_i[lane]));
    dsp_mult multiply_q (.clk, .a(operand_q[lane]), .b(coef[lane]), .p(product_q[lane]));

    always_ff @(posedge clk) begin
      if (product_valid) begin
        acc_i[lane] <= (product_first ? (lane == 0 ? init_i : '0) : acc_i[lane]) + ACC_BITS'(product_i[lane]);
        acc_q[lane] <= (product_first ? (lane == 0 ? init_q : '0) : acc_q[lane]) + ACC_BITS'(product_q[lane]);
      end
    end
  end

  // lane sum, round and saturate
  logic signed [WHOLE_BITS-1:0] sum_i, sum_q;

  if (LANES == 1) begin : g_one_lane
    always_ff @(posedge clk)
      if (sum_ready) begin
        sum_i <= WHOLE_BITS'(acc_i[0] >>> COEF_FRAC);
        sum_q <= WHOLE_BITS'(acc_q[0] >>> COEF_FRAC);
      end
  end else begin : g_two_lanes
    always_ff @(posedge clk)
      if (sum_ready) begin
        sum_i <= WHOLE_BITS'((acc_i[0] + acc_i[1]) >>> COEF_FRAC);
        sum_q <= WHOLE_BITS'((acc_q[0] + acc_q[1]) >>> COEF_FRAC);
      end
  end

  always_ff @(posedge clk)
    if (sum_valid) begin
      out_data.i <= saturate(sum_i);
      out_data.q <= saturate(sum_q);
    end

  function automatic logic signed [IQ_BITS-1:0] saturate(input logic signed [WHOLE_BITS-1:0] whole);
    logic [WHOLE_BITS-IQ_BITS:0] top;
    top = whole[WHOLE_BITS-1:IQ_BITS-1];
    if (&top || ~|top) return whole[IQ_BITS-1:0];
    return {top[WHOLE_BITS-IQ_BITS], {(IQ_BITS-1){!top[WHOLE_BITS-IQ_BITS]}}};
  endfunction

  initial if (LANES > 2 || STEPS * LANES != TAPS) $error("ddc_halfband: unsupported lane split");

endmodule
