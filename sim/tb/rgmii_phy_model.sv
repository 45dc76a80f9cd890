// RGMII PHY and host model: frames both ways at 1000 Mb/s and MDIO write decode
`timescale 1ns / 1ps

module rgmii_phy_model #(
  parameter real RX_PERIOD = 8.0,
  // RXC pad to DCCA (0.25 ns) plus the middle of global_insertion (2.5 ns),
  // both from the I/O timing budgets
  parameter real RXC_NETWORK_DELAY = 2.75
) (
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd,
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       phy_mdc,
  input  wire        phy_mdio,
  input  logic       phy_rst_n
);

  localparam int BUFFER = 2048;

  // Receive clock, free-running from its own oscillator. The simulation
  // has no clock network, while the device delays RXC on its way to the
  // IDDRX1F cells and delays the data to match, so the model adds the
  // network's delay to RXC and the design captures where the device does.
  // Only the delayed clock is driven, and the sender works out the PHY's own
  // edges from it, so that each edge costs the simulator one time slot
  // instead of two.
  realtime rxc_edge = RXC_NETWORK_DELAY, rxc_half = RX_PERIOD / 2.0;

  initial begin
    realtime started;
    rgmii_rxc = 1'b0;
    #(RXC_NETWORK_DELAY);
    forever begin
      started = $realtime;
      #(RX_PERIOD / 2.0);
      rxc_half = $realtime - started;
      rxc_edge = $realtime;
      rgmii_rxc = ~rgmii_rxc;
    end
  end

  initial begin
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd    = 4'h0;
  end

  function automatic logic [31:0] crc_step(logic [31:0] crc, logic [7:0] data);
    logic [31:0] c;
    c = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
    return c;
  endfunction

  // host to board
  logic [7:0] send_buffer [BUFFER];
  logic       sending = 1'b0;

  // Each nibble goes out a quarter period after an edge of the PHY's clock,
  // the low one after a falling edge. The PHY's clock leads rgmii_rxc by
  // RXC_NETWORK_DELAY and has the same level after each edge.
  task automatic put_byte(input logic [7:0] value, input logic enable);
    realtime fall;
    int      step;
    step = rgmii_rxc ? 1 : 2;
    fall = rxc_edge - RXC_NETWORK_DELAY + step * rxc_half;
    while (fall <= $realtime) fall += 2.0 * rxc_half;
    #(fall - $realtime + RX_PERIOD / 4.0);
    rgmii_rxd    = value[3:0];
    rgmii_rx_ctl = enable;
    #(rxc_half);
    rgmii_rxd    = value[7:4];
    rgmii_rx_ctl = enable;
  endtask

  // One process puts every frame on the wire, and send_frame only hands the
  // frame over and waits. Verilator inlines a task at each call, so this
  // keeps the testbench's C++ small.
  int  send_length;
  bit  send_bad_fcs;
  bit  send_request = 1'b0;

  task automatic send_frame(input int length, input bit bad_fcs);
    wait (!sending);
    sending = 1'b1;
    send_length  = length;
    send_bad_fcs = bad_fcs;
    send_request = 1'b1;
    wait (!send_request);
    sending = 1'b0;
  endtask

  initial forever begin
    wait (send_request);
    transmit(send_length, send_bad_fcs);
    send_request = 1'b0;
  end

  task automatic transmit(input int length, input bit bad_fcs);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < 7; i++) put_byte(8'h55, 1'b1);
    put_byte(8'hD5, 1'b1);
    for (int i = 0; i < length; i++) begin
      put_byte(send_buffer[i], 1'b1);
      crc = crc_step(crc, send_buffer[i]);
    end
    crc = ~crc;
    if (bad_fcs) crc[0] = ~crc[0];
    for (int i = 0; i < 4; i++) put_byte(crc[8*i +: 8], 1'b1);
    for (int i = 0; i < 12; i++) put_byte(8'h00, 1'b0);
  endtask

  // board to host
  logic [7:0] frame [BUFFER];
  int         frame_length;
  bit         frame_good;
  int         frames_seen = 0;

  logic [7:0] capture [BUFFER + 16];
  int         captured = 0;
  bit         capture_error = 0;
  logic [3:0] low_nibble;
  logic       low_enable;

  // Sampled a quarter period after each edge, where the PHY's internal
  // delay would put its sampling point. Each sample costs the simulator a
  // time slot of its own, so the wire is sampled only from a rise of TX_CTL
  // until the first idle cycle with nothing captured.
  bit listening = 1'b0;

  always @(posedge rgmii_tx_ctl) if (!listening) begin
    listening = 1'b1;
    if (rgmii_txc) begin
      #2;
      low_nibble = rgmii_txd;
      low_enable = rgmii_tx_ctl;
    end
  end

  always @(posedge rgmii_txc) if (listening) begin
    #2;
    low_nibble = rgmii_txd;
    low_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) if (listening) begin
    #2;
    if (low_enable) begin
      if (captured < BUFFER + 16) capture[captured] = {rgmii_txd, low_nibble};
      captured = captured + 1;
      if (!rgmii_tx_ctl) capture_error = 1;
    end else if (captured != 0) begin
      finish_frame();
      captured = 0;
      capture_error = 0;
    end
    if (!low_enable && captured == 0 && !rgmii_tx_ctl) listening = 1'b0;
  end

  task automatic finish_frame();
    logic [31:0] crc;
    int start;
    start = 0;
    while (start < captured && capture[start] == 8'h55) start++;
    frame_good = !capture_error && start == 7 && captured > 12 && capture[start] == 8'hD5;
    start++;
    frame_length = captured - start - 4;
    if (frame_length < 0 || frame_length > BUFFER) begin
      frame_length = 0;
      frame_good = 0;
    end
    crc = '1;
    for (int i = 0; i < captured - start; i++) crc = crc_step(crc, capture[start + i]);
    if (crc != 32'hDEBB20E3) frame_good = 0;
    for (int i = 0; i < frame_length; i++) frame[i] = capture[start + i];
    frames_seen++;
  endtask

  // MDIO writes, as a clause 22 PHY sees them on the rising edge of MDC
  logic [15:0] mdio_register [32];
  int          mdio_writes = 0;
  logic [63:0] mdio_shift = '0;
  logic [4:0]  mdio_last_register;

  always @(posedge phy_mdc) begin
    mdio_shift = {mdio_shift[62:0], phy_mdio === 1'b1};
    if (mdio_shift[63:32] == 32'hFFFFFFFF && mdio_shift[31:28] == 4'b0101 && mdio_shift[17:16] == 2'b10) begin
      mdio_register[mdio_shift[22:18]] = mdio_shift[15:0];
      mdio_last_register = mdio_shift[22:18];
      mdio_writes++;
      mdio_shift = '0;
    end
  end

  logic unused_reset;
  assign unused_reset = phy_rst_n;

endmodule
