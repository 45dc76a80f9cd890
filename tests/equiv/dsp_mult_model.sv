// Behavioural stand-in for dsp_mult with its two clocks of latency, used by
// both sides of an equivalence run so that no black box sits in the proof
module dsp_mult (
  input  logic               clk,
  input  logic signed [17:0] a,
  input  logic signed [17:0] b,
  output logic signed [35:0] p
);

  logic signed [17:0] a_reg, b_reg;

  always_ff @(posedge clk) begin
    a_reg <= a;
    b_reg <= b;
    p     <= a_reg * b_reg;
  end

endmodule
