// Simulation model of the ECP5 ODDRX1F: D0 and D1 are sampled on a rising SCLK edge, Q carries D0 while SCLK is high and D1 while it is low
`timescale 1ns / 1ps

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  logic SCLK,
  input  logic RST,
  input  logic D0,
  input  logic D1,
  output logic Q
);

  logic high_bit, low_bit;

  // GSR clears both registers when the device wakes up
  initial if (GSR == "ENABLED") begin
    high_bit = 1'b0;
    low_bit  = 1'b0;
  end

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      high_bit <= 1'b0;
      low_bit  <= 1'b0;
    end else begin
      high_bit <= D0;
      low_bit  <= D1;
    end

  assign Q = SCLK ? high_bit : low_bit;

endmodule
