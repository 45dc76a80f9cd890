// HB4, HB5 and FIR5 of the H or V channel, 12 MS/s to the gate grid
module ddc_narrow
  import rsp_pkg::*;
  import ddc_pkg::*;
  import ddc_coef_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         in_valid,
  input  logic [7:0]                   in_phase,
  input  iq_t                          in_data,

  output logic                         coef_load,
  input  coef_t                        coef,

  output logic                         out_valid,
  output iq_t                          out_data
);

  logic       hb4_valid, hb5_valid, hb4_next_valid;
  logic [7:0] hb4_phase, hb5_phase, hb4_next_phase;
  iq_t        hb4_data, hb5_data;

  ddc_halfband #(
    .TAPS(HB4_TAPS), .LANES(HB4_LANES), .ALIGN_BITS(4),
    .COEF_FRAC(18), .CENTRE(HB4_CENTRE), .COEF(HB4_COEF)
  ) hb4 (
    .clk, .rst,
    .in_valid, .in_phase, .in_data,
    .in_next_valid(1'b0), .in_next_phase('0),
    .out_next_valid(hb4_next_valid), .out_next_phase(hb4_next_phase),
    .out_valid(hb4_valid), .out_phase(hb4_phase), .out_data(hb4_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  ddc_halfband #(
    .TAPS(HB5_TAPS), .LANES(HB5_LANES), .ALIGN_BITS(5),
    .COEF_FRAC(18), .CENTRE(HB5_CENTRE), .COEF(HB5_COEF), .LOOKAHEAD(1'b1)
  ) hb5 (
    .clk, .rst,
    .in_valid(hb4_valid), .in_phase(hb4_phase), .in_data(hb4_data),
    .in_next_valid(hb4_next_valid), .in_next_phase(hb4_next_phase),
    .out_next_valid(), .out_next_phase(),
    .out_valid(hb5_valid), .out_phase(hb5_phase), .out_data(hb5_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  ddc_fir5 #(
    .TAPS(FIR5_TAPS), .COEF_FRAC(FIR5_FRAC)
  ) fir5 (
    .clk, .rst,
    .in_valid(hb5_valid), .in_phase(hb5_phase), .in_data(hb5_data),
    .coef_load, .coef,
    .out_valid, .out_data
  );

endmodule
