// Ethernet unit behind the real register bus and system block: plays a command script and logs what leaves
`timescale 1ns / 1ps

module tb_eth_system;
  import rsp_pkg::*;
  import ctrl_pkg::*;

  logic ctrl_clk = 0, proc_clk = 0, eth_tx_clk = 0, tx_running = 1;
  logic ctrl_rst_in = 1, ctrl_rst, proc_rst = 1, eth_tx_rst = 1;

  always #10.4167 ctrl_clk = ~ctrl_clk;
  always #5.2083 proc_clk = ~proc_clk;
  always #4.0 eth_tx_clk = tx_running ? ~eth_tx_clk : 1'b0;

  rst_sync ctrl_reset (.clk(ctrl_clk), .rst_in(ctrl_rst_in), .rst_out(ctrl_rst));

  wire        phy_mdio;
  logic       rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl, phy_mdc, phy_rst_n;
  logic [3:0] rgmii_txd, rgmii_rxd;

  logic        mom_ready, ts_ready;
  logic [11:0] mom_free, ts_free;

  logic        rb_req, rb_write, rb_done;
  logic [15:0] rb_addr;
  logic [31:0] rb_wdata, rb_rdata;
  rb_status_t  rb_status;

  logic        alarm_push = 0;
  logic [15:0] alarm_radial = '0, alarm_azimuth = '0;
  logic [3:0]  alarm_reason = '0;
  logic [7:0]  alarm_restart = '0;
  logic [31:0] status;
  logic        status_ack, alarm_ack;
  logic [15:0] alarm_ack_number;
  logic        radial_sent, reply_sent, reply_left;
  logic [15:0] sent_radial;

  // register bus: system and Ethernet blocks for real, flash and ADC answer
  // at once, the encoder answers only when the script says so, and the
  // bridge answers domain down at once as it does while proc_clk is gated
  logic [CTRL_BLOCKS-1:0]       blk_req, blk_done;
  logic                         blk_write;
  logic [7:0]                   blk_addr;
  logic [31:0]                  blk_wdata;
  logic [CTRL_BLOCKS-1:0][31:0] blk_rdata;
  logic [CTRL_BLOCKS-1:0][1:0]  blk_status;
  logic                         pb_req, pb_done;
  logic [2:0]                   pb_unit;
  logic [31:0]                  pb_rdata;
  logic [1:0]                   pb_status;
  logic                         encoder_answer = 0;

  regbus decode (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .rb_req, .rb_write, .rb_addr, .rb_wdata, .rb_done, .rb_rdata, .rb_status,
    .blk_req, .blk_write, .blk_addr, .blk_wdata, .blk_done, .blk_rdata, .blk_status,
    .pb_req, .pb_unit, .pb_done, .pb_rdata, .pb_status
  );

  sys_regs system (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .blk_req(blk_req[BLK_SYSTEM]), .blk_write, .blk_addr, .blk_wdata,
    .blk_done(blk_done[BLK_SYSTEM]), .blk_rdata(blk_rdata[BLK_SYSTEM]), .blk_status(blk_status[BLK_SYSTEM]),
    .boot_count(16'd7), .status_event(32'd0), .supervision(16'd0), .reply_left,
    .status, .status_ack, .alarm_ack, .alarm_ack_number,
    .test_proc_rst(), .test_adc_rst(), .test_eth_tx_rst(), .test_eth_rx_rst(), .reboot_req(), .led()
  );

  always @(posedge ctrl_clk) begin
    blk_done[BLK_FLASH] <= blk_req[BLK_FLASH];
    blk_done[BLK_ADC]   <= blk_req[BLK_ADC];
    pb_done             <= pb_req;
  end
  assign blk_done[BLK_ENCODER] = encoder_answer;
  for (genvar b = BLK_FLASH; b < CTRL_BLOCKS; b++) begin : stubs
    assign blk_rdata[b]  = 32'hC000_0000 | b;
    assign blk_status[b] = RB_OK;
  end
  assign pb_rdata  = '0;
  assign pb_status = RB_DOMAIN_DOWN;

  eth_top #(
    .TICK_CYCLES(65_535), .PHY_RESET_CYCLES(100), .PHY_SETTLE_CYCLES(100)
  ) dut (
    .ctrl_clk, .ctrl_rst, .proc_clk, .proc_rst, .eth_tx_clk, .eth_tx_rst, .eth_rx_rst_req(1'b0),
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_rst_n, .phy_int_n(1'b1),
    .mom_fifo_valid(1'b0), .mom_fifo_data('0), .mom_fifo_commit(1'b0),
    .mom_fifo_discard(1'b0), .mom_fifo_ready(mom_ready), .mom_fifo_free(mom_free),
    .ts_fifo_valid(1'b0), .ts_fifo_data('0), .ts_fifo_commit(1'b0),
    .ts_fifo_discard(1'b0), .ts_fifo_ready(ts_ready), .ts_fifo_free(ts_free),
    .rb_req, .rb_write, .rb_addr, .rb_wdata, .rb_done, .rb_rdata, .rb_status,
    .alarm_push, .alarm_radial, .alarm_azimuth, .alarm_restart, .alarm_reason, .status, .status_ack,
    .alarm_ack, .alarm_ack_number,
    .radial_sent, .sent_radial, .reply_sent, .reply_left,
    .eth_blk_req(blk_req[BLK_ETH]), .eth_blk_write(blk_write), .eth_blk_addr(blk_addr),
    .eth_blk_wdata(blk_wdata), .eth_blk_done(blk_done[BLK_ETH]), .eth_blk_rdata(blk_rdata[BLK_ETH]),
    .eth_blk_status(blk_status[BLK_ETH])
  );

  rgmii_phy_model #(.RX_PERIOD(8.0016)) phy (
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_rst_n
  );

  int log_file;

  // numbers of the last alarm frame seen and of the marked one
  logic [15:0] last_alarm = '0, marked_alarm = '0;

  always @(phy.frames_seen) begin
    string text;
    text = "";
    for (int i = 0; i < phy.frame_length; i++) text = {text, $sformatf("%02x", phy.frame[i])};
    if (text == "") text = "-";
    $fdisplay(log_file, "frame %s %s %0t", phy.frame_good ? "ok" : "bad", text, $time);
    if (phy.frame_good && phy.frame_length >= 54 && {phy.frame[34], phy.frame[35]} == 16'd5001 &&
        phy.frame[42] == 8'h01)
      last_alarm = {phy.frame[44], phy.frame[45]};
  end

  always @(negedge ctrl_clk)
    if (alarm_ack) $fdisplay(log_file, "alarm_ack %0d %0t", alarm_ack_number, $time);

  function automatic int hex_digit(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    return character - "A" + 10;
  endfunction

  initial begin
    string script, log_name, command, hex;
    int fd, code, number, radial, azimuth, reason, restart;

    if (!$value$plusargs("script=%s", script)) $fatal(1, "no script");
    if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no log");
    fd = $fopen(script, "r");
    log_file = $fopen(log_name, "w");
    if (fd == 0 || log_file == 0) $fatal(1, "cannot open script or log");

    #200;
    ctrl_rst_in = 0;
    proc_rst = 0;
    eth_tx_rst = 0;

    while (!$feof(fd)) begin
      code = $fscanf(fd, "%s", command);
      if (code != 1) break;
      case (command)
        "step": begin
          code = $fscanf(fd, "%s", hex);
          $fdisplay(log_file, "step %s %0t", hex, $time);
        end
        // A request whose data word, frame bytes 50 to 53, becomes an alarm
        // frame number plus an offset. The UDP checksum is zero and the PHY
        // adds the FCS, so nothing else changes.
        "send", "send_number": begin
          string       which;
          logic [31:0] data;
          code = $fscanf(fd, "%s", hex);
          for (int i = 0; i < hex.len() / 2; i++)
            phy.send_buffer[i] = 8'(hex_digit(hex[2*i]) * 16 + hex_digit(hex[2*i + 1]));
          if (command == "send_number") begin
            code = $fscanf(fd, "%s %d", which, number);
            data = 32'(which == "marked" ? marked_alarm : last_alarm) + 32'(number);
            {phy.send_buffer[50], phy.send_buffer[51], phy.send_buffer[52], phy.send_buffer[53]} = data;
            $fdisplay(log_file, "number %0d", data);
          end
          $fdisplay(log_file, "sent %0t", $time);
          phy.send_frame(hex.len() / 2, 1'b0);
        end
        "mark": begin
          marked_alarm = last_alarm;
          $fdisplay(log_file, "marked %0d", marked_alarm);
        end
        "wait": begin
          code = $fscanf(fd, "%d", number);
          #(number * 1ns);
        end
        "alarm": begin
          code = $fscanf(fd, "%d %d %d %d", radial, azimuth, reason, restart);
          @(posedge ctrl_clk);
          #1;
          alarm_push    = 1'b1;
          alarm_radial  = 16'(radial);
          alarm_azimuth = 16'(azimuth);
          alarm_reason  = 4'(reason);
          alarm_restart = 8'(restart);
          @(posedge ctrl_clk);
          #1;
          alarm_push = 1'b0;
        end
        "encoder_answer": begin
          @(posedge ctrl_clk);
          #1;
          encoder_answer = 1'b1;
          @(posedge ctrl_clk);
          #1;
          encoder_answer = 1'b0;
        end
        // eth_tx_clk stops and starts; a reset can be held across
        "tx_clock": begin
          code = $fscanf(fd, "%d", number);
          tx_running = number != 0;
        end
        "tx_reset_hold": begin
          code = $fscanf(fd, "%d", number);
          eth_tx_rst = number != 0;
        end
        "end": break;
        default: $fatal(1, "unknown command %s", command);
      endcase
    end

    $fdisplay(log_file, "end %0t", $time);
    $fclose(log_file);
    $finish;
  end

endmodule
