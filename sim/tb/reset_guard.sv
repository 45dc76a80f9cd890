// No port of rsp_top takes a transfer while the logic behind it is in reset
`timescale 1ns / 1ps
/* verilator lint_off DECLFILENAME */

// One port. A transfer happens at a clock edge where accept is high, and it
// is an error if reset is high at that edge. Both are read before the edge
// updates them, as the flops of the port read them.
module reset_watch #(
  parameter string NAME = "port"
) (
  input  logic clk,
  input  logic reset,
  input  logic accept
);

  int edges_in_reset = 0;
  int violations = 0;

  // From random state (+verilator+rand+reset) the first edge of the clock
  // is not held to the rule. Flops keep their power-up values until that
  // edge, because a synchronous reset acts there, and so does an
  // asynchronous one that was high from time 0, since such a reset makes no
  // event in this simulator.
  bit clock_started;

  initial clock_started = !$test$plusargs("verilator+rand+reset+");

  always @(posedge clk) begin
    if (reset === 1'b1) begin
      edges_in_reset++;
      if (accept === 1'b1 && clock_started) begin
        violations++;
        if (violations <= 5) $display("%t FAIL reset guard: %s takes a transfer in reset", $realtime, NAME);
      end
    end
    clock_started = 1'b1;
  end

endmodule

module reset_guard (
  input logic ctrl_clk, ctrl_rst,
  input logic proc_clk, proc_rst,
  input logic eth_tx_clk, eth_tx_rst,
  input logic eth_rx_clk, eth_rx_rst, rx_flush,
  input logic [2:0] adc_clk, adc_rst,

  // register bus, proc bridge and the per-unit copies
  input logic rb_req,
  input logic cfg_access, unit_access,

  // ADC crossings and lane commands
  input logic [2:0] adc_valid, adc_write_moved, align_command,

  // SRAM command pin
  input logic sram_ce_n,

  // Ethernet queues: rx write, rx read by the parser, then alarm, reply,
  // moments and time-series writes and the transmitter's takes
  input logic rx_write, rx_read,
  input logic alarm_write, reply_write, moments_write, series_write,
  input logic [3:0] transmit_take,
  input logic tx_config, rx_config,
  input logic radial_open_taken, radial_open_seen
);

  // The SRAM command on the pins at an edge was launched at the edge before,
  // so it is held against the reset seen at that earlier edge.
  logic proc_rst_last = 1'b0;
  always @(posedge proc_clk) proc_rst_last <= proc_rst;

  reset_watch #(.NAME("register bus request")) bus (.clk(ctrl_clk), .reset(ctrl_rst), .accept(rb_req));
  reset_watch #(.NAME("proc bridge strobe")) bridge (.clk(proc_clk), .reset(proc_rst), .accept(cfg_access));
  reset_watch #(.NAME("proc unit register strobe")) units (.clk(proc_clk), .reset(proc_rst), .accept(unit_access));
  reset_watch #(.NAME("SRAM command")) sram (.clk(proc_clk), .reset(proc_rst_last), .accept(!sram_ce_n));

  for (genvar n = 0; n < 3; n++) begin : adc
    reset_watch #(.NAME($sformatf("ADC %0d word into the crossing", n))) write (
      .clk(adc_clk[n]), .reset(adc_rst[n]), .accept(adc_write_moved[n]));
    reset_watch #(.NAME($sformatf("ADC %0d sample into proc_clk", n))) read (
      .clk(proc_clk), .reset(adc_rst[n] | proc_rst), .accept(adc_valid[n]));
    reset_watch #(.NAME($sformatf("ADC %0d lane command", n))) command (
      .clk(adc_clk[n]), .reset(adc_rst[n]), .accept(align_command[n]));
  end

  reset_watch #(.NAME("RGMII receive into the receive queue")) receive (
    .clk(eth_rx_clk), .reset(eth_rx_rst), .accept(rx_write));
  reset_watch #(.NAME("receive queue into the parser")) parser (
    .clk(ctrl_clk), .reset(rx_flush | ctrl_rst), .accept(rx_read));
  reset_watch #(.NAME("alarm queue write")) alarm (
    .clk(ctrl_clk), .reset(ctrl_rst | eth_tx_rst), .accept(alarm_write));
  reset_watch #(.NAME("reply queue write")) reply (
    .clk(ctrl_clk), .reset(ctrl_rst | eth_tx_rst), .accept(reply_write));
  reset_watch #(.NAME("moments queue write")) moments (
    .clk(proc_clk), .reset(proc_rst | eth_tx_rst), .accept(moments_write));
  reset_watch #(.NAME("time-series queue write")) series (
    .clk(proc_clk), .reset(proc_rst | eth_tx_rst), .accept(series_write));
  reset_watch #(.NAME("alarm queue into the transmitter")) take_alarm (
    .clk(eth_tx_clk), .reset(eth_tx_rst | ctrl_rst), .accept(transmit_take[0]));
  reset_watch #(.NAME("reply queue into the transmitter")) take_reply (
    .clk(eth_tx_clk), .reset(eth_tx_rst | ctrl_rst), .accept(transmit_take[1]));
  reset_watch #(.NAME("moments queue into the transmitter")) take_moments (
    .clk(eth_tx_clk), .reset(eth_tx_rst | proc_rst), .accept(transmit_take[2]));
  reset_watch #(.NAME("time-series queue into the transmitter")) take_series (
    .clk(eth_tx_clk), .reset(eth_tx_rst | proc_rst), .accept(transmit_take[3]));
  reset_watch #(.NAME("address copy into eth_tx_clk")) tx_addresses (
    .clk(eth_tx_clk), .reset(eth_tx_rst), .accept(tx_config));
  reset_watch #(.NAME("address copy into eth_rx_clk")) rx_addresses (
    .clk(eth_rx_clk), .reset(eth_rx_rst), .accept(rx_config));
  reset_watch #(.NAME("radial_open notice out of proc_clk")) open_source (
    .clk(proc_clk), .reset(proc_rst), .accept(radial_open_taken));
  reset_watch #(.NAME("radial_open notice into ctrl_clk")) open_target (
    .clk(ctrl_clk), .reset(ctrl_rst), .accept(radial_open_seen));

  function automatic int violations();
    int sum = bus.violations + bridge.violations + units.violations + sram.violations + receive.violations
              + parser.violations + alarm.violations + reply.violations + moments.violations + series.violations
              + take_alarm.violations + take_reply.violations + take_moments.violations + take_series.violations
              + tx_addresses.violations + rx_addresses.violations + open_source.violations + open_target.violations;
    sum += adc[0].write.violations + adc[0].read.violations + adc[0].command.violations;
    sum += adc[1].write.violations + adc[1].read.violations + adc[1].command.violations;
    sum += adc[2].write.violations + adc[2].read.violations + adc[2].command.violations;
    return sum;
  endfunction

  // reset cycles each port was watched over
  task automatic report();
    $display("reset guard: edges in reset watched: bus %0d, bridge %0d, units %0d, SRAM %0d, receive %0d, parser %0d",
             bus.edges_in_reset, bridge.edges_in_reset, units.edges_in_reset, sram.edges_in_reset,
             receive.edges_in_reset, parser.edges_in_reset);
    $display("reset guard: ADC write %0d %0d %0d, ADC read %0d %0d %0d, moments %0d, time series %0d, transmitter %0d",
             adc[0].write.edges_in_reset, adc[1].write.edges_in_reset, adc[2].write.edges_in_reset,
             adc[0].read.edges_in_reset, adc[1].read.edges_in_reset, adc[2].read.edges_in_reset,
             moments.edges_in_reset, series.edges_in_reset, take_moments.edges_in_reset);
    $display("reset guard: %0d transfers taken in reset", violations());
  endtask

endmodule
