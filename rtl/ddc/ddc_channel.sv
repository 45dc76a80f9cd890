// Mixer and HB1 to HB3 of one channel, ending at 12 MS/s.
//
// The ADC sample is delayed to meet its NCO cosine and sine, multiplied in
// two registered multipliers and rounded to 17 bits, which leaves room for
// the pre-adder in HB1. A sample marked invalid enters as zero so that every
// stage keeps its place on the gate grid.
module ddc_channel
  import rsp_pkg::*;
  import ddc_pkg::*;
  import ddc_coef_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  adc_sample_t adc_data,
  input  logic        adc_valid,
  input  logic [7:0]  grid_phase,

  input  logic [16:0] cos_magnitude,
  input  logic        cos_negative,
  input  logic [16:0] sin_magnitude,
  input  logic        sin_negative,

  output logic        out_valid,
  output logic [7:0]  out_phase,
  output iq_t         out_data
);

  // align with the NCO table
  adc_sample_t sample_delay [2];
  logic [7:0]  phase_delay  [4];
  logic [3:0]  valid_delay;

  always_ff @(posedge clk) begin
    sample_delay[0] <= adc_valid ? adc_data : '0;
    sample_delay[1] <= sample_delay[0];
    phase_delay[0]  <= grid_phase;
    for (int n = 1; n < 4; n++) phase_delay[n] <= phase_delay[n-1];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) valid_delay <= '0;
    else     valid_delay <= {valid_delay[2:0], 1'b1};

  // mixer, I = x cos and Q = -x sin
  logic signed [17:0] sample_operand, cos_operand, negated_sin_operand;
  logic signed [31:0] product_i, product_q;
  iq_t                mixed;
  logic               mixed_valid;
  logic [7:0]         mixed_phase;

  // operands are registered inside the multipliers
  // |x| <= 8192 and |table| <= 131071 leave the top product bits as sign copies
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] full_product_i, full_product_q;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sample_operand      = 18'(sample_delay[1]);
  assign cos_operand         = cos_negative ? -$signed({1'b0, cos_magnitude}) : $signed({1'b0, cos_magnitude});
  assign negated_sin_operand = sin_negative ? $signed({1'b0, sin_magnitude}) : -$signed({1'b0, sin_magnitude});

  dsp_mult multiply_i (.clk, .a(sample_operand), .b(cos_operand), .p(full_product_i));
  dsp_mult multiply_q (.clk, .a(sample_operand), .b(negated_sin_operand), .p(full_product_q));

  assign product_i = 32'(full_product_i);
  assign product_q = 32'(full_product_q);

  always_ff @(posedge clk) begin
    // |x| <= 8192 and |table| <= 131071 keep the result within +-65535
    mixed.i     <= 18'((product_i + 32'sd8192) >>> 14);
    mixed.q     <= 18'((product_q + 32'sd8192) >>> 14);
    mixed_phase <= phase_delay[3];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) mixed_valid <= 1'b0;
    else     mixed_valid <= valid_delay[3];

  // halfbands
  logic       hb1_valid, hb2_valid;
  logic [7:0] hb1_phase, hb2_phase;
  iq_t        hb1_data, hb2_data;

  /* verilator lint_off PINCONNECTEMPTY */

  ddc_halfband #(
    .TAPS(HB1_TAPS), .LANES(HB1_LANES), .ALIGN_BITS(1), .PREADD(1'b1),
    .COEF_FRAC(17), .CENTRE(HB1_CENTRE), .COEF(HB1_COEF)
  ) hb1 (
    .clk, .rst,
    .in_valid(mixed_valid), .in_phase(mixed_phase), .in_data(mixed),
    .in_next_valid(1'b0), .in_next_phase('0),
    .out_next_valid(), .out_next_phase(),
    .out_valid(hb1_valid), .out_phase(hb1_phase), .out_data(hb1_data)
  );

  ddc_halfband #(
    .TAPS(HB2_TAPS), .LANES(HB2_LANES), .ALIGN_BITS(2),
    .COEF_FRAC(18), .CENTRE(HB2_CENTRE), .COEF(HB2_COEF)
  ) hb2 (
    .clk, .rst,
    .in_valid(hb1_valid), .in_phase(hb1_phase), .in_data(hb1_data),
    .in_next_valid(1'b0), .in_next_phase('0),
    .out_next_valid(), .out_next_phase(),
    .out_valid(hb2_valid), .out_phase(hb2_phase), .out_data(hb2_data)
  );

  ddc_halfband #(
    .TAPS(HB3_TAPS), .LANES(HB3_LANES), .ALIGN_BITS(3),
    .COEF_FRAC(18), .CENTRE(HB3_CENTRE), .COEF(HB3_COEF)
  ) hb3 (
    .clk, .rst,
    .in_valid(hb2_valid), .in_phase(hb2_phase), .in_data(hb2_data),
    .in_next_valid(1'b0), .in_next_phase('0),
    .out_next_valid(), .out_next_phase(),
    .out_valid, .out_phase, .out_data
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
