// Four-state check of the outputs of rsp_top from power-up into the first dwell
`timescale 1ns / 1ps
// Testbench code: widths, initial values and computed delays follow the
// test and never reach synthesis.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */
/* verilator lint_off BLKSEQ */

// We watch every output from 2 us after power-up until the pulse timer has
// issued three triggers of its first dwell, on every change of any of them. The ADCs answer the lane check with their test patterns, and the
// host enables the timer over the link once proc_rst has fallen.
module tb_top_smoke;

  // clocks
  logic osc_25m = 1'b0, osc_48m = 1'b0, sample_clk = 1'b0;

  always #20.0   osc_25m = !osc_25m;
  always #10.417 osc_48m = !osc_48m;
  always #5.208  sample_clk = !sample_clk;

  // pins
  logic [6:0]  adc_h_data, adc_v_data, adc_b_data;
  logic        adc_h_dco, adc_v_dco, adc_b_dco;
  logic        trig_out, blank_out, adc_sclk, adc_pdn, ssi_clk, reboot_n;
  logic [2:0]  adc_cs_n;
  wire         adc_sdio, phy_mdio;
  logic        sram_clk, sram_we_n, sram_ce_n, sram_adv_ld_n, sram_cke_n, sram_oe_n, sram_zz;
  logic [19:0] sram_a;
  wire  [35:0] sram_dq;
  logic [3:0]  sram_bw_n, rgmii_txd, rgmii_rxd, led;
  logic        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic        phy_mdc, phy_rst_n, flash_cs_n, flash_mosi;

  rsp_top dut (
    .adc_h_data, .adc_h_dco, .adc_v_data, .adc_v_dco, .adc_b_data, .adc_b_dco,
    .trig_out, .blank_out, .adc_sclk, .adc_sdio, .adc_cs_n, .adc_pdn, .ssi_clk, .ssi_data(1'b1),
    .reboot_n,
    .sram_clk, .sram_a, .sram_dq, .sram_bw_n, .sram_we_n, .sram_ce_n, .sram_adv_ld_n,
    .sram_cke_n, .sram_oe_n, .sram_zz,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_rst_n, .phy_int_n(1'b1),
    .osc_25m, .osc_48m,
    .flash_cs_n, .flash_mosi, .flash_miso(1'b1),
    .led
  );

  // ADCs and host
  adc_model #(.EQUAL_TIMING(1'b1)) adc_h (
    .sample_clk, .dco(adc_h_dco), .data(adc_h_data), .sclk(adc_sclk), .cs_n(adc_cs_n[0]),
    .sdio(adc_sdio), .pdn(adc_pdn));
  adc_model #(.EQUAL_TIMING(1'b1)) adc_v (
    .sample_clk, .dco(adc_v_dco), .data(adc_v_data), .sclk(adc_sclk), .cs_n(adc_cs_n[1]),
    .sdio(adc_sdio), .pdn(adc_pdn));
  adc_model #(.EQUAL_TIMING(1'b1)) adc_b (
    .sample_clk, .dco(adc_b_dco), .data(adc_b_data), .sclk(adc_sclk), .cs_n(adc_cs_n[2]),
    .sdio(adc_sdio), .pdn(adc_pdn));

  rgmii_phy_model #(.RX_PERIOD(8.0)) phy (
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_rst_n);

  // The board's pull-ups hold SDIO and MDIO while no one drives them, so an
  // X from the FPGA shows on the pin and a released line does not. No SRAM
  // is fitted, and a weak pull-down stands in for its data bus.
  pullup (adc_sdio);
  pullup (phy_mdio);
  for (genvar k = 0; k < 36; k++) begin : sram_data_pull
    pulldown (sram_dq[k]);
  end

  // watched outputs
  // Besides every output port, we watch the output enables of the sram_dq
  // pads and the configuration flash clock, which leaves through USRMCLK and
  // not through a port.
  localparam int PORTS = 29;

  string port_name [PORTS] = '{
    "trig_out", "blank_out", "adc_sclk", "adc_sdio", "adc_cs_n", "adc_pdn", "ssi_clk", "reboot_n",
    "sram_clk", "sram_bw_n", "sram_we_n", "sram_ce_n", "sram_adv_ld_n", "sram_cke_n", "sram_oe_n",
    "sram_zz", "sram_dq output enable", "rgmii_txc", "rgmii_tx_ctl", "phy_mdc", "phy_mdio",
    "phy_rst_n", "flash_cs_n", "flash_mosi", "flash clock (USRMCLK)", "led", "sram_a", "rgmii_txd", "sram_dq"
  };
  int port_width [PORTS] = '{
    1, 1, 1, 1, 3, 1, 1, 1,
    1, 4, 1, 1, 1, 1, 1,
    1, 36, 1, 1, 1, 1,
    1, 1, 1, 1, 4, 20, 4, 36
  };

  wire [35:0] sram_dq_enable = ~dut.sram_dq_t;
  wire        flash_clock = dut.\flash.mclk_out .MCLK;

  wire [128:0] control = {
    trig_out, blank_out, adc_sclk, adc_sdio, adc_cs_n, adc_pdn, ssi_clk, reboot_n,
    sram_clk, sram_bw_n, sram_we_n, sram_ce_n, sram_adv_ld_n, sram_cke_n, sram_oe_n,
    sram_zz, sram_dq_enable, rgmii_txc, rgmii_tx_ctl, phy_mdc, phy_mdio,
    phy_rst_n, flash_cs_n, flash_mosi, flash_clock, led, sram_a, rgmii_txd, sram_dq
  };

  // watch on every change
  bit      watching = 1'b0;
  bit      unknown [PORTS];
  int      failures = 0, changes = 0;

  task automatic report();
    automatic int top = $bits(control);
    for (int p = 0; p < PORTS; p++) begin
      for (int k = port_width[p] - 1; k >= 0 && !unknown[p]; k--)
        if (control[top - port_width[p] + k] !== 1'b0 && control[top - port_width[p] + k] !== 1'b1) begin
          unknown[p] = 1'b1;
          failures++;
          $display("%t %s bit %0d is %b", $realtime, port_name[p], k, control[top - port_width[p] + k]);
        end
      top -= port_width[p];
    end
  endtask

  always @(control or watching) if (watching) begin
    changes++;
    if ($isunknown(control)) report();
  end

  // An unknown output ends the run a microsecond later, so the outputs that
  // follow it are listed too.
  initial begin
    wait (failures != 0);
    #1000;
    $display("tb_top_smoke: %0d of %0d outputs X or Z", failures, PORTS);
    $fatal(1, "four-state smoke test failed");
  end

  // checkpoints
  realtime proc_rst_fall = 0, adc_rst_fall [3] = '{0, 0, 0}, first_trigger = 0;
  int      triggers = 0;

  task automatic stop(input string message);
    $display("%t tb_top_smoke: %s", $realtime, message);
    $fatal(1, "four-state smoke test stopped");
  endtask

  always @(posedge trig_out) if (trig_out === 1'b1) begin
    triggers++;
    if (triggers == 1) first_trigger = $realtime;
  end

  always @(negedge dut.proc_rst)
    if (dut.proc_rst === 1'b0 && proc_rst_fall == 0) begin
      proc_rst_fall = $realtime;
      $display("%t tb_top_smoke: proc_rst fell at %.3f us", $realtime, proc_rst_fall / 1000.0);
    end

  always @(posedge dut.proc_rst) if (proc_rst_fall != 0) stop("proc_rst rose again");

  for (genvar channel = 0; channel < 3; channel++) begin : adc_reset_watch
    wire adc_rst = channel == 0 ? dut.adc_h_rst : channel == 1 ? dut.adc_v_rst : dut.adc_b_rst;
    always @(negedge adc_rst)
      if (adc_rst === 1'b0 && adc_rst_fall[channel] == 0) begin
        adc_rst_fall[channel] = $realtime;
        $display("%t tb_top_smoke: ADC reset %0d fell at %.3f us", $realtime, channel, adc_rst_fall[channel] / 1000.0);
      end

    always @(posedge adc_rst)
      if (adc_rst_fall[channel] != 0) stop($sformatf("ADC reset %0d rose again", channel));
  end

  // register link client
  // tb_top_host needs unpacked structs, which Icarus lacks, so the few
  // requests of this run are framed here on the same PHY model.
  localparam logic [47:0] BOARD_MAC = 48'h025253500001;
  localparam logic [47:0] CLIENT_MAC = 48'h020000000010;
  localparam logic [31:0] BOARD_IP = 32'hC0A8010A;
  localparam logic [31:0] CLIENT_IP = 32'hC0A80101;
  localparam realtime REPLY_LIMIT = 50_000.0;

  logic [15:0] session = '0, sequence_number = '0;
  logic [7:0]  reply_kind, reply_status;
  logic [15:0] reply_session, reply_sequence;
  bit          replied;

  task automatic send_request(input logic [7:0] kind, input logic [7:0] flags, input logic [15:0] address,
                              input logic [31:0] data);
    logic [7:0]  header [42];
    logic [7:0]  payload [12];
    logic [31:0] sum;
    {header[0], header[1], header[2], header[3], header[4], header[5]} = BOARD_MAC;
    {header[6], header[7], header[8], header[9], header[10], header[11]} = CLIENT_MAC;
    {header[12], header[13]} = 16'h0800;
    {header[14], header[15], header[16], header[17]} = {16'h4500, 16'd40};
    {header[18], header[19], header[20], header[21]} = 32'h00004000;
    {header[22], header[23], header[24], header[25]} = {16'h4011, 16'h0000};
    {header[26], header[27], header[28], header[29]} = CLIENT_IP;
    {header[30], header[31], header[32], header[33]} = BOARD_IP;
    sum = 0;
    for (int k = 14; k < 34; k += 2) sum += {header[k], header[k + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    {header[24], header[25]} = ~sum[15:0];
    {header[34], header[35], header[36], header[37]} = {16'd6000, 16'd5000};
    {header[38], header[39], header[40], header[41]} = {16'd20, 16'd0};
    {payload[0], payload[1], payload[2], payload[3]} = {kind, flags, session};
    {payload[4], payload[5], payload[6], payload[7]} = {sequence_number, address};
    {payload[8], payload[9], payload[10], payload[11]} = data;
    for (int k = 0; k < 42; k++) phy.send_buffer[k] = header[k];
    for (int k = 0; k < 12; k++) phy.send_buffer[42 + k] = payload[k];
    for (int k = 54; k < 60; k++) phy.send_buffer[k] = 8'h00;
    replied = 1'b0;
    phy.send_frame(60, 1'b0);
  endtask

  // replies from the link port
  always @(phy.frames_seen)
    if (phy.frame_good && phy.frame_length >= 54 && {phy.frame[12], phy.frame[13]} == 16'h0800
        && {phy.frame[34], phy.frame[35]} == 16'd5000) begin
      reply_kind     = phy.frame[42];
      reply_status   = phy.frame[43];
      reply_session  = {phy.frame[44], phy.frame[45]};
      reply_sequence = {phy.frame[46], phy.frame[47]};
      replied        = 1'b1;
    end

  task automatic wait_reply(input logic [7:0] kind, output bit found);
    automatic realtime deadline = $realtime + REPLY_LIMIT;
    while (!(replied && reply_kind == kind && reply_sequence == sequence_number) && $realtime < deadline) #100;
    found = replied && reply_kind == kind && reply_sequence == sequence_number;
  endtask

  task automatic open_session();
    bit found;
    found = 1'b0;
    for (int attempt = 0; attempt < 4 && !found; attempt++) begin
      send_request(8'h01, 8'h00, 16'h0000, 32'h1234_0001);
      wait_reply(8'h81, found);
    end
    if (!found) stop("no session from the register link");
    session = reply_session;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    bit found;
    sequence_number++;
    send_request(8'h02, 8'h01, address, data);
    wait_reply(8'h82, found);
    if (!found) stop($sformatf("no reply to the write of %04h", address));
    if (reply_status != 0) stop($sformatf("write of %04h completed with status %0d", address, reply_status));
  endtask

  // The timer gets the shortest PRT the CI case uses (12 ticks of 160
  // proc_clk cycles, 20 us) and 8 gates, so three triggers come within 45 us
  // of the enable.
  localparam realtime PROC_RST_LIMIT = 2_000_000.0;
  localparam realtime DWELL_LIMIT = 200_000.0;

  realtime deadline;
  int      table_bits = 0;

  initial begin
    #2000;
    foreach (port_width[p]) table_bits += port_width[p];
    if (table_bits != $bits(control)) stop("port table and watched bits differ");
    watching = 1'b1;
    $display("%t tb_top_smoke: watching %0d outputs (%0d bits)", $realtime, PORTS, $bits(control));

    while (proc_rst_fall == 0 && $realtime < PROC_RST_LIMIT) #1000;
    if (proc_rst_fall == 0) stop("proc_rst never fell");
    foreach (adc_rst_fall[channel])
      if (adc_rst_fall[channel] == 0) stop($sformatf("ADC reset %0d never fell", channel));

    open_session();
    $display("%t tb_top_smoke: session %04h open", $realtime, session);
    write_register(16'h100C, 32'd12);
    write_register(16'h100C, 32'd12);
    write_register(16'h1014, 32'd8);
    write_register(16'h1000, 32'd1);
    $display("%t tb_top_smoke: timer enabled", $realtime);

    deadline = $realtime + DWELL_LIMIT;
    while (triggers < 3 && $realtime < deadline) #1000;
    if (triggers < 3) stop($sformatf("%0d triggers within %.0f us of the enable", triggers, DWELL_LIMIT / 1000.0));
    while (blank_out !== 1'b0 && $realtime < deadline) #100;
    if (blank_out !== 1'b0) stop("blank_out still high");
    #1000;
    watching = 1'b0;

    $display("%t tb_top_smoke: first trigger at %.3f us, %0d triggers", $realtime, first_trigger / 1000.0, triggers);
    $display("%t tb_top_smoke: window from 2.000 us to %.3f us, %.3f us after proc_rst fell, %0d changes seen",
             $realtime, $realtime / 1000.0, ($realtime - proc_rst_fall) / 1000.0, changes);
    $display("tb_top_smoke: %0d of %0d outputs X or Z", failures, PORTS);
    if (failures != 0) $fatal(1, "four-state smoke test failed");
    $finish;
  end

endmodule
