// Ethernet unit: RGMII MAC, transmit queues, alarm framer, register link
// engine, block registers and MDIO master. Frames cross into eth_tx_clk
// through whole-frame FIFOs from proc_clk (moments, time series) and ctrl_clk
// (alarms, replies), and received frames cross from eth_rx_clk to ctrl_clk
// after their FCS check. Events back to ctrl_clk use the handshake cell.
module eth_top
  import rsp_pkg::*;
#(
  parameter logic [15:0] BOOT_COUNT_ADDRESS = 16'h0008,
  parameter int          BUS_TIMEOUT = 65535,
  parameter int          REGBUS_TIMEOUT = 48000,
  parameter int          SENT_TIMEOUT = 48000,
  parameter int          TICK_CYCLES = 48000,
  parameter int          PHY_RESET_CYCLES = 480000,
  parameter int          PHY_SETTLE_CYCLES = 240000
) (
  input  logic         ctrl_clk,
  input  logic         ctrl_rst,
  input  logic         proc_clk,
  input  logic         proc_rst,
  input  logic         eth_tx_clk,
  input  logic         eth_tx_rst,
  input  logic         eth_rx_rst_req,

  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,
  input  logic         rgmii_rxc,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
  output logic         phy_mdc,
  inout  wire          phy_mdio,
  output logic         phy_rst_n,
  input  logic         phy_int_n,

  // framer queues, proc_clk
  input  logic         mom_fifo_valid,
  input  logic [32:0]  mom_fifo_data,
  input  logic         mom_fifo_commit,
  input  logic         mom_fifo_discard,
  output logic         mom_fifo_ready,
  output logic [11:0]  mom_fifo_free,
  input  logic         ts_fifo_valid,
  input  logic [32:0]  ts_fifo_data,
  input  logic         ts_fifo_commit,
  input  logic         ts_fifo_discard,
  output logic         ts_fifo_ready,
  output logic [11:0]  ts_fifo_free,

  // register bus master, ctrl_clk
  output logic         rb_req,
  output logic         rb_write,
  output logic [15:0]  rb_addr,
  output logic [31:0]  rb_wdata,
  input  logic         rb_done,
  input  logic [31:0]  rb_rdata,
  input  rb_status_t   rb_status,

  // supervisor, ctrl_clk
  input  logic         alarm_push,
  input  logic [15:0]  alarm_radial,
  input  logic [15:0]  alarm_azimuth,
  input  logic [7:0]   alarm_restart,
  input  logic [3:0]   alarm_reason,
  input  logic [31:0]  status,
  input  logic         status_ack,
  input  logic         alarm_ack,
  input  logic [15:0]  alarm_ack_number,
  output logic         radial_sent,
  output logic [15:0]  sent_radial,

  // eth_tx_clk strobe: a register reply has left the wire
  output logic         reply_sent,
  // ctrl_clk strobe: a register or ARP reply has left the wire
  output logic         reply_left,

  // own register block, ctrl_clk
  input  logic         eth_blk_req,
  input  logic         eth_blk_write,
  input  logic [7:0]   eth_blk_addr,
  input  logic [31:0]  eth_blk_wdata,
  output logic         eth_blk_done,
  output logic [31:0]  eth_blk_rdata,
  output logic [1:0]   eth_blk_status
);

  // ctrl_clk reset of the crossings
  // Every crossing takes ctrl_rst through this flop, set at once by
  // ctrl_rst. Straight from ctrl_rst's wide net the reset took 7.0 ns into
  // the receive reset synchronizer on one seed, against the 8.0 ns bound.
  logic crossing_rst;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) crossing_rst <= 1'b1;
    else          crossing_rst <= 1'b0;

  // receive clock and reset
  logic eth_rx_clk, eth_rx_rst, rx_rst_in;
  assign eth_rx_clk = rgmii_rxc;
  assign rx_rst_in  = crossing_rst | eth_tx_rst | eth_rx_rst_req;
  rst_sync rx_reset (.clk(eth_rx_clk), .rst_in(rx_rst_in), .rst_out(eth_rx_rst));

  // pins
  logic [7:0] gmii_txd, gmii_rxd;
  logic       gmii_tx_en, gmii_tx_er, gmii_rx_dv, gmii_rx_er;

  eth_rgmii_io pins (
    .tx_clk(eth_tx_clk), .txd(gmii_txd), .tx_en(gmii_tx_en), .tx_er(gmii_tx_er),
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .rx_clk(eth_rx_clk), .rgmii_rxd, .rgmii_rx_ctl,
    .rxd(gmii_rxd), .rx_dv(gmii_rx_dv), .rx_er(gmii_rx_er)
  );

  // PHY interrupt into ctrl_clk
  logic phy_interrupt;
  cdc_sync phy_interrupt_sync (.clk(ctrl_clk), .rst(ctrl_rst), .d(!phy_int_n), .q(phy_interrupt));

  // registers
  logic [47:0] our_mac, host_mac;
  logic [31:0] our_ip, host_ip;
  logic [15:0] host_port;
  logic [31:0] phy_setup [4];
  logic [4:0]  phy_address, mdio_phy, mdio_register;
  logic        phy_restart, mdio_access, mdio_write, mdio_busy, mdio_init_done;
  logic [15:0] mdio_data, mdio_read_data;
  logic [15:0] counters [11];

  eth_regs registers (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .blk_req(eth_blk_req), .blk_write(eth_blk_write), .blk_addr(eth_blk_addr),
    .blk_wdata(eth_blk_wdata), .blk_done(eth_blk_done), .blk_rdata(eth_blk_rdata),
    .blk_status(eth_blk_status),
    .our_mac, .our_ip, .host_mac, .host_ip, .host_port,
    .phy_setup, .phy_address, .phy_restart,
    .mdio_access, .mdio_write, .mdio_phy, .mdio_register, .mdio_data,
    .mdio_busy, .mdio_init_done, .mdio_read_data,
    .phy_interrupt,
    .counters
  );

  // PHY management
  logic mdio_out, mdio_oe, mdio_in;

  eth_mdio #(.RESET_CYCLES(PHY_RESET_CYCLES), .SETTLE_CYCLES(PHY_SETTLE_CYCLES)) management (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .restart(phy_restart), .phy_address, .setup(phy_setup),
    .access(mdio_access), .access_write(mdio_write), .access_phy(mdio_phy),
    .access_register(mdio_register), .access_data(mdio_data),
    .busy(mdio_busy), .init_done(mdio_init_done), .read_data(mdio_read_data),
    .phy_rst_n, .mdc(phy_mdc), .mdio_out, .mdio_oe, .mdio_in
  );

  assign phy_mdio = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in  = phy_mdio;

  // Handshake outputs that these crossings do not use. The reply queue never
  // holds more than one frame, so its free count is not needed, and the
  // receiver works from the receive queue's free count instead of its ready.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0] spare_ready, spare_done, spare_abort, spare_back;
  logic [9:0] reply_wr_free;
  logic       reply_token, rx_wr_ready;
  /* verilator lint_on UNUSEDSIGNAL */

  // addresses into eth_tx_clk and eth_rx_clk, sent again and again so that a
  // reset of either side is followed by a fresh copy
  logic         tx_config_valid;
  logic [175:0] tx_config;
  logic [47:0]  tx_our_mac, tx_host_mac;
  logic [31:0]  tx_our_ip, tx_host_ip;
  logic [15:0]  tx_host_port;

  cdc_handshake #(.WIDTH(176), .BACK_WIDTH(1)) tx_config_crossing (
    .src_clk(ctrl_clk), .src_rst(crossing_rst), .src_valid(1'b1),
    .src_data({our_mac, our_ip, host_mac, host_ip, host_port}),
    .src_ready(spare_ready[0]), .src_done(spare_done[0]), .src_abort(spare_abort[0]), .src_back(spare_back[0]),
    .dst_clk(eth_tx_clk), .dst_rst(eth_tx_rst), .dst_valid(tx_config_valid),
    .dst_data(tx_config), .dst_done(1'b1), .dst_back(1'b0)
  );

  // The address copies keep their values through an eth_tx or eth_rx reset,
  // so a frame in the first cycle after one still carries or matches our
  // addresses. They start at zero at configuration.
  initial {tx_our_mac, tx_our_ip, tx_host_mac, tx_host_ip, tx_host_port} = '0;

  always_ff @(posedge eth_tx_clk)
    if (tx_config_valid)
      {tx_our_mac, tx_our_ip, tx_host_mac, tx_host_ip, tx_host_port} <= tx_config;

  logic        rx_config_valid;
  logic [47:0] rx_config, rx_our_mac;

  cdc_handshake #(.WIDTH(48), .BACK_WIDTH(1)) rx_config_crossing (
    .src_clk(ctrl_clk), .src_rst(crossing_rst), .src_valid(1'b1), .src_data(our_mac),
    .src_ready(spare_ready[1]), .src_done(spare_done[1]), .src_abort(spare_abort[1]), .src_back(spare_back[1]),
    .dst_clk(eth_rx_clk), .dst_rst(eth_rx_rst), .dst_valid(rx_config_valid),
    .dst_data(rx_config), .dst_done(1'b1), .dst_back(1'b0)
  );

  initial rx_our_mac = '0;

  always_ff @(posedge eth_rx_clk)
    if (rx_config_valid) rx_our_mac <= rx_config;

  // receive
  logic        rx_wr_valid, rx_wr_commit, rx_wr_discard;
  logic [34:0] rx_wr_data;
  logic [9:0]  rx_wr_free;
  logic [15:0] rx_good, rx_bad_fcs, rx_pause, rx_dropped;

  eth_rx receiver (
    .clk(eth_rx_clk), .rst(eth_rx_rst),
    .rxd(gmii_rxd), .rx_dv(gmii_rx_dv), .rx_er(gmii_rx_er), .our_mac(rx_our_mac),
    .queue_valid(rx_wr_valid), .queue_data(rx_wr_data), .queue_commit(rx_wr_commit),
    .queue_discard(rx_wr_discard), .queue_free(rx_wr_free),
    .frames_good(rx_good), .frames_bad_fcs(rx_bad_fcs), .frames_pause(rx_pause),
    .frames_dropped(rx_dropped)
  );

  logic        rx_rd_valid, rx_rd_ready;
  logic [34:0] rx_rd_data;

  cdc_frame_fifo #(.WIDTH(35), .DEPTH_LOG2(9)) rx_queue (
    .wr_clk(eth_rx_clk), .wr_rst(eth_rx_rst), .wr_valid(rx_wr_valid), .wr_data(rx_wr_data),
    .wr_commit(rx_wr_commit), .wr_discard(rx_wr_discard), .wr_ready(rx_wr_ready),
    .wr_free(rx_wr_free),
    .rd_clk(ctrl_clk), .rd_rst(crossing_rst), .rd_valid(rx_rd_valid), .rd_data(rx_rd_data),
    .rd_ready(rx_rd_ready)
  );

  // register link
  logic rx_flush;
  rst_sync rx_flush_sync (.clk(ctrl_clk), .rst_in(rx_rst_in), .rst_out(rx_flush));

  logic        reply_wr_valid, reply_wr_commit, reply_wr_ready, tx_reply_done;
  logic [32:0] reply_wr_data;
  logic [15:0] link_requests, link_negatives, link_duplicates, link_timeouts;

  eth_link #(
    .BOOT_COUNT_ADDRESS(BOOT_COUNT_ADDRESS), .BUS_TIMEOUT(BUS_TIMEOUT), .REGBUS_TIMEOUT(REGBUS_TIMEOUT),
    .SENT_TIMEOUT(SENT_TIMEOUT)
  ) link (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .rx_flush, .rx_valid(rx_rd_valid), .rx_data(rx_rd_data), .rx_ready(rx_rd_ready),
    .our_mac, .our_ip,
    .out_valid(reply_wr_valid), .out_data(reply_wr_data), .out_commit(reply_wr_commit),
    .out_ready(reply_wr_ready),
    .tx_done(tx_reply_done),
    .rb_req, .rb_write, .rb_addr, .rb_wdata, .rb_done, .rb_rdata, .rb_status,
    .requests(link_requests), .negatives(link_negatives), .duplicates(link_duplicates),
    .timeouts(link_timeouts)
  );

  // alarms
  logic        alarm_wr_valid, alarm_wr_commit, alarm_wr_ready;
  logic [32:0] alarm_wr_data;
  logic [9:0]  alarm_wr_free;
  logic [15:0] alarm_frames, alarm_left_number;
  logic        alarm_left;

  eth_alarm #(.TICK_CYCLES(TICK_CYCLES)) alarms (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .alarm_push, .alarm_radial, .alarm_azimuth, .alarm_restart, .alarm_reason, .status, .status_ack,
    .number_ack(alarm_ack), .ack_number(alarm_ack_number),
    .frame_left(alarm_left), .left_number(alarm_left_number),
    .out_valid(alarm_wr_valid), .out_data(alarm_wr_data), .out_commit(alarm_wr_commit),
    .out_ready(alarm_wr_ready), .out_empty(alarm_wr_free == 10'd512),
    .frames(alarm_frames)
  );

  // transmit queues, in priority order
  logic [3:0]  queue_valid, queue_ready;
  logic [32:0] queue_data [4];

  cdc_frame_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) alarm_queue (
    .wr_clk(ctrl_clk), .wr_rst(crossing_rst), .wr_valid(alarm_wr_valid), .wr_data(alarm_wr_data),
    .wr_commit(alarm_wr_commit), .wr_discard(1'b0), .wr_ready(alarm_wr_ready),
    .wr_free(alarm_wr_free),
    .rd_clk(eth_tx_clk), .rd_rst(eth_tx_rst), .rd_valid(queue_valid[0]),
    .rd_data(queue_data[0]), .rd_ready(queue_ready[0])
  );

  cdc_frame_fifo #(.WIDTH(33), .DEPTH_LOG2(9)) reply_queue (
    .wr_clk(ctrl_clk), .wr_rst(crossing_rst), .wr_valid(reply_wr_valid), .wr_data(reply_wr_data),
    .wr_commit(reply_wr_commit), .wr_discard(1'b0), .wr_ready(reply_wr_ready), .wr_free(reply_wr_free),
    .rd_clk(eth_tx_clk), .rd_rst(eth_tx_rst), .rd_valid(queue_valid[1]),
    .rd_data(queue_data[1]), .rd_ready(queue_ready[1])
  );

  cdc_frame_fifo #(.WIDTH(33), .DEPTH_LOG2(11)) moments_queue (
    .wr_clk(proc_clk), .wr_rst(proc_rst), .wr_valid(mom_fifo_valid), .wr_data(mom_fifo_data),
    .wr_commit(mom_fifo_commit), .wr_discard(mom_fifo_discard), .wr_ready(mom_fifo_ready),
    .wr_free(mom_fifo_free),
    .rd_clk(eth_tx_clk), .rd_rst(eth_tx_rst), .rd_valid(queue_valid[2]),
    .rd_data(queue_data[2]), .rd_ready(queue_ready[2])
  );

  cdc_frame_fifo #(.WIDTH(33), .DEPTH_LOG2(11)) timeseries_queue (
    .wr_clk(proc_clk), .wr_rst(proc_rst), .wr_valid(ts_fifo_valid), .wr_data(ts_fifo_data),
    .wr_commit(ts_fifo_commit), .wr_discard(ts_fifo_discard), .wr_ready(ts_fifo_ready),
    .wr_free(ts_fifo_free),
    .rd_clk(eth_tx_clk), .rd_rst(eth_tx_rst), .rd_valid(queue_valid[3]),
    .rd_data(queue_data[3]), .rd_ready(queue_ready[3])
  );

  // The transmitter must know when a queue was flushed by its write side's
  // reset. These copies assert and release exactly like the queues' own.
  logic ctrl_flush, proc_flush;
  rst_sync ctrl_flush_sync (.clk(eth_tx_clk), .rst_in(crossing_rst), .rst_out(ctrl_flush));
  rst_sync proc_flush_sync (.clk(eth_tx_clk), .rst_in(proc_rst), .rst_out(proc_flush));

  // transmit
  logic        radial_done, reply_done;
  logic [15:0] radial_number, tx_frames, tx_failed;

  eth_tx transmitter (
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .queue_valid, .queue_data, .queue_ready,
    .queue_flush({proc_flush, proc_flush, ctrl_flush, ctrl_flush}),
    .our_mac(tx_our_mac), .our_ip(tx_our_ip), .host_mac(tx_host_mac), .host_ip(tx_host_ip),
    .host_port(tx_host_port),
    .txd(gmii_txd), .tx_en(gmii_tx_en), .tx_er(gmii_tx_er),
    .radial_done, .radial_number, .reply_done, .register_reply_done(reply_sent),
    .frames_sent(tx_frames), .frames_failed(tx_failed)
  );

  // events and counters back into ctrl_clk
  logic radial_pending, radial_start, radial_ready;
  assign radial_start = radial_pending && radial_ready;

  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst)
    if (eth_tx_rst)                       radial_pending <= 1'b0;
    else if (radial_done)                 radial_pending <= 1'b1;
    else if (radial_start)                radial_pending <= 1'b0;

  cdc_handshake #(.WIDTH(16), .BACK_WIDTH(1)) radial_crossing (
    .src_clk(eth_tx_clk), .src_rst(eth_tx_rst), .src_valid(radial_pending),
    .src_data(radial_number), .src_ready(radial_ready), .src_done(spare_done[4]), .src_abort(spare_abort[4]), .src_back(spare_back[4]),
    .dst_clk(ctrl_clk), .dst_rst(crossing_rst), .dst_valid(radial_sent), .dst_data(sent_radial),
    .dst_done(1'b1), .dst_back(1'b0)
  );

  assign reply_left = tx_reply_done;

  logic reply_pending, reply_start, reply_ready;
  assign reply_start = reply_pending && reply_ready;

  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst)
    if (eth_tx_rst)                       reply_pending <= 1'b0;
    else if (reply_done)                  reply_pending <= 1'b1;
    else if (reply_start)                 reply_pending <= 1'b0;

  cdc_handshake #(.WIDTH(1), .BACK_WIDTH(1)) reply_crossing (
    .src_clk(eth_tx_clk), .src_rst(eth_tx_rst), .src_valid(reply_pending), .src_data(1'b0),
    .src_ready(reply_ready), .src_done(spare_done[5]), .src_abort(spare_abort[5]), .src_back(spare_back[5]),
    .dst_clk(ctrl_clk), .dst_rst(crossing_rst), .dst_valid(tx_reply_done), .dst_data(reply_token),
    .dst_done(1'b1), .dst_back(1'b0)
  );

  // Alarm frames that have left the pins, by frame number. Alarm words enter
  // the transmitter one at a time and only while their frame is being sent,
  // so once the last word is in, the next frame counted sent or failed is
  // this one. The number is payload word 1.
  logic [1:0]  alarm_word;
  logic        alarm_tail, sent_parity, failed_parity, left_pending, left_ready;
  logic [15:0] alarm_number, left_number_tx;
  logic        left_start;

  assign left_start = left_pending && left_ready;

  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst)
    if (eth_tx_rst) begin
      alarm_word     <= '0;
      alarm_tail     <= 1'b0;
      alarm_number   <= '0;
      sent_parity    <= 1'b0;
      failed_parity  <= 1'b0;
      left_pending   <= 1'b0;
      left_number_tx <= '0;
    end else begin
      sent_parity   <= tx_frames[0];
      failed_parity <= tx_failed[0];
      if (left_start) left_pending <= 1'b0;

      if (ctrl_flush) begin
        alarm_word   <= '0;
        alarm_tail   <= 1'b0;
        left_pending <= 1'b0;
      end else begin
        if (queue_valid[0] && queue_ready[0]) begin
          if (queue_data[0][32]) begin
            alarm_word <= '0;
            alarm_tail <= 1'b1;
          end else if (alarm_word != 2'd2) begin
            alarm_word <= alarm_word + 2'd1;
          end
          if (alarm_word == 2'd1) alarm_number <= queue_data[0][15:0];
        end

        if (alarm_tail && sent_parity != tx_frames[0]) begin
          alarm_tail     <= 1'b0;
          left_pending   <= 1'b1;
          left_number_tx <= alarm_number;
        end else if (alarm_tail && failed_parity != tx_failed[0]) begin
          alarm_tail <= 1'b0;
        end
      end
    end

  cdc_handshake #(.WIDTH(16), .BACK_WIDTH(1)) alarm_left_crossing (
    .src_clk(eth_tx_clk), .src_rst(eth_tx_rst), .src_valid(left_pending),
    .src_data(left_number_tx), .src_ready(left_ready), .src_done(spare_done[6]), .src_abort(spare_abort[6]),
    .src_back(spare_back[6]),
    .dst_clk(ctrl_clk), .dst_rst(crossing_rst), .dst_valid(alarm_left), .dst_data(alarm_left_number),
    .dst_done(1'b1), .dst_back(1'b0)
  );

  logic        rx_counts_valid, tx_counts_valid;
  logic [63:0] rx_counts, rx_counts_held;
  logic [31:0] tx_counts, tx_counts_held;

  cdc_handshake #(.WIDTH(64), .BACK_WIDTH(1)) rx_count_crossing (
    .src_clk(eth_rx_clk), .src_rst(eth_rx_rst), .src_valid(1'b1),
    .src_data({rx_good, rx_bad_fcs, rx_pause, rx_dropped}),
    .src_ready(spare_ready[2]), .src_done(spare_done[2]), .src_abort(spare_abort[2]), .src_back(spare_back[2]),
    .dst_clk(ctrl_clk), .dst_rst(crossing_rst), .dst_valid(rx_counts_valid), .dst_data(rx_counts),
    .dst_done(1'b1), .dst_back(1'b0)
  );

  cdc_handshake #(.WIDTH(32), .BACK_WIDTH(1)) tx_count_crossing (
    .src_clk(eth_tx_clk), .src_rst(eth_tx_rst), .src_valid(1'b1),
    .src_data({tx_frames, tx_failed}),
    .src_ready(spare_ready[3]), .src_done(spare_done[3]), .src_abort(spare_abort[3]), .src_back(spare_back[3]),
    .dst_clk(ctrl_clk), .dst_rst(crossing_rst), .dst_valid(tx_counts_valid), .dst_data(tx_counts),
    .dst_done(1'b1), .dst_back(1'b0)
  );

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      rx_counts_held <= '0;
      tx_counts_held <= '0;
    end else begin
      if (rx_counts_valid) rx_counts_held <= rx_counts;
      if (tx_counts_valid) tx_counts_held <= tx_counts;
    end

  assign counters[0]  = rx_counts_held[63:48];
  assign counters[1]  = rx_counts_held[47:32];
  assign counters[2]  = rx_counts_held[31:16];
  assign counters[3]  = rx_counts_held[15:0];
  assign counters[4]  = tx_counts_held[31:16];
  assign counters[5]  = tx_counts_held[15:0];
  assign counters[6]  = link_requests;
  assign counters[7]  = link_negatives;
  assign counters[8]  = link_duplicates;
  assign counters[9]  = link_timeouts;
  assign counters[10] = alarm_frames;

endmodule
