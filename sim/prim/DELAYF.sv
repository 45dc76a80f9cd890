// Simulation model of the ECP5 DELAYF input delay in USER_DEFINED mode, 128 taps of 25 ps
`timescale 1ns / 1ps

// LOADN low reloads DEL_VALUE. Each rising edge of MOVE steps one tap, up
// when DIRECTION is 0 and down when it is 1, and CFLAG is high while the tap
// is at the end it is moving towards.
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter int DEL_VALUE = 0,
  parameter real SIM_TAP_NS = 0.025
) (
  input  logic A,
  input  logic LOADN,
  input  logic MOVE,
  input  logic DIRECTION,
  output logic Z,
  output logic CFLAG
);

  initial
    if (DEL_MODE != "USER_DEFINED")
      $fatal(1, "DELAYF model: only USER_DEFINED mode is modelled");

  int tap;

  initial tap = DEL_VALUE;

  always @(negedge LOADN or posedge MOVE)
    if (!LOADN)
      tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127)
      tap <= tap + 1;
    else if (DIRECTION && tap > 0)
      tap <= tap - 1;

  assign CFLAG = DIRECTION ? tap == 0 : tap == 127;

  initial Z = 1'b0;

  // Zero taps is a legal zero delay. The full-size rate runs define
  // DELAYF_ZERO_TAP_DIRECT to pass A straight through at zero taps, which
  // saves a scheduled event for every data edge. That changes the order
  // within a time slot, so it is only right where no data edge can meet a
  // clock edge, as with the equal ADC timing of those runs.
  /* verilator lint_off ZERODLY */
`ifdef DELAYF_ZERO_TAP_DIRECT
  always @(A)
    if (tap == 0) Z <= A;
    else          Z <= #(tap * SIM_TAP_NS) A;
`else
  always @(A)
    Z <= #(tap * SIM_TAP_NS) A;
`endif
  /* verilator lint_on ZERODLY */

endmodule
