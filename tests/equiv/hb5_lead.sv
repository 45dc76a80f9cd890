// HB5 behind a register that makes next_valid and next_phase lead the input
// by exactly one cycle, as HB4 gives them in ddc_narrow
module hb5_lead
  import rsp_pkg::*;
  import ddc_pkg::*;
  import ddc_coef_pkg::*;
#(
  parameter bit LOOKAHEAD = 1'b0
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       next_valid,
  input  logic [7:0] next_phase,
  input  iq_t        data,
  output logic       out_valid,
  output logic [7:0] out_phase,
  output iq_t        out_data
);

  logic       in_valid;
  logic [7:0] in_phase;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid <= 1'b0;
      in_phase <= '0;
    end else begin
      in_valid <= next_valid;
      in_phase <= next_phase;
    end

  /* verilator lint_off PINCONNECTEMPTY */
  ddc_halfband #(
    .TAPS(HB5_TAPS), .LANES(HB5_LANES), .ALIGN_BITS(5),
    .COEF_FRAC(18), .CENTRE(HB5_CENTRE), .COEF(HB5_COEF), .LOOKAHEAD(LOOKAHEAD)
  ) hb5 (
    .clk, .rst,
    .in_valid, .in_phase, .in_data(data),
    .in_next_valid(next_valid), .in_next_phase(next_phase),
    .out_next_valid(), .out_next_phase(),
    .out_valid, .out_phase, .out_data
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
