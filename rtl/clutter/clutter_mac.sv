// Registered 18x18 multiply feeding an accumulator with synchronous clear
module clutter_mac #(
  parameter int WIDTH = 43
) (
  input  logic                    clk,
  input  logic signed [17:0]      a,
  input  logic signed [17:0]      b,
  input  logic                    accumulate,
  input  logic                    clear,
  output logic signed [WIDTH-1:0] sum
);

  logic signed [35:0] product;

  // Operands and product are registered inside the block. With fabric flops
  // Yosys merged the equal operand registers of several channels, and the
  // shared flop's route to a distant multiplier missed proc_clk.
  dsp_mult multiply (.clk, .a, .b, .p(product));

  // The clear is a synchronous reset of the sum register, so the feedback
  // loop holds only the adder. A clear costs one idle cycle between sums.
  always_ff @(posedge clk)
    if (clear)           sum <= '0;
    else if (accumulate) sum <= sum + WIDTH'(product);

endmodule
