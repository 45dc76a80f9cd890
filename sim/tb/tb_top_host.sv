// Host side of the RGMII port: ARP, the register link and frame collection
`timescale 1ns / 1ps
// Testbench code: widths, initial values and computed delays follow the
// test and never reach synthesis.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off DECLFILENAME */

package tb_top_host_pkg;

  typedef struct {
    int          client;
    logic [7:0]  kind;
    logic [7:0]  status;
    logic [15:0] session;
    logic [15:0] seq;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] info;
    realtime     time_seen;
  } reply_t;

endpackage

/* verilator lint_off BLKSEQ */
module tb_top_host
  import tb_top_host_pkg::*;
#(
  parameter real RX_PERIOD = 8.0008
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

  rgmii_phy_model #(.RX_PERIOD(RX_PERIOD)) phy (
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_rst_n
  );

  localparam logic [47:0] BOARD_MAC = 48'h025253500001;
  localparam logic [31:0] BOARD_IP  = 32'hC0A8010A;
  localparam logic [15:0] LINK_PORT = 16'd5000;
  localparam logic [15:0] DATA_PORT = 16'd5001;

  localparam logic [7:0] LINK_OPEN         = 8'h01;
  localparam logic [7:0] LINK_ACCESS       = 8'h02;
  localparam logic [7:0] LINK_OPEN_REPLY   = 8'h81;
  localparam logic [7:0] LINK_ACCESS_REPLY = 8'h82;
  localparam logic [7:0] LINK_NEGATIVE     = 8'h83;

  int errors = 0;
  bit verbose = 1'b1;
  int bad_frames_allowed = 0;

  task automatic fail(input string message);
    errors++;
    if (verbose && errors <= 30) $display("%t host: %s", $realtime, message);
  endtask

  // clients
  localparam int CLIENTS = 2;
  logic [47:0] client_mac  [CLIENTS] = '{48'h020000000010, 48'h020000000020};
  logic [31:0] client_ip   [CLIENTS] = '{32'hC0A80101, 32'hC0A80102};
  logic [15:0] client_port [CLIENTS] = '{16'd6000, 16'd6001};
  logic [15:0] session     [CLIENTS];
  logic [15:0] sequence_number    [CLIENTS];
  logic [47:0] board_mac = BOARD_MAC;

  // outgoing frame
  logic [7:0] tx [$];

  task automatic put(input logic [63:0] value, input int bytes);
    for (int k = bytes - 1; k >= 0; k--) tx.push_back(value[8*k +: 8]);
  endtask

  int pad_to = 60;

  task automatic send(input bit bad_fcs);
    while (tx.size() < pad_to) tx.push_back(8'h00);
    foreach (tx[k]) phy.send_buffer[k] = tx[k];
    phy.send_frame(tx.size(), bad_fcs);
  endtask

  task automatic udp(input int client, input logic [15:0] dst_port, input logic [7:0] payload [$]);
    logic [31:0] sum;
    int          start;
    tx.delete();
    put(board_mac, 6);
    put(client_mac[client], 6);
    put(16'h0800, 2);
    start = tx.size();
    put(16'h4500, 2);
    put(16'(28 + payload.size()), 2);
    put(32'h00004000, 4);
    put(16'h4011, 2);
    put(16'h0000, 2);
    put(client_ip[client], 4);
    put(BOARD_IP, 4);
    sum = 0;
    for (int k = 0; k < 20; k += 2) sum += {tx[start + k], tx[start + k + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    tx[start + 10] = ~sum[15:8];
    tx[start + 11] = ~sum[7:0];
    put(client_port[client], 2);
    put(dst_port, 2);
    put(16'(8 + payload.size()), 2);
    put(16'h0000, 2);
    foreach (payload[k]) tx.push_back(payload[k]);
  endtask

  task automatic send_arp(input int client);
    tx.delete();
    put(48'hFFFFFFFFFFFF, 6);
    put(client_mac[client], 6);
    put(16'h0806, 2);
    put(32'h00010800, 4);
    put(32'h06040001, 4);
    put(client_mac[client], 6);
    put(client_ip[client], 4);
    put(48'h0, 6);
    put(BOARD_IP, 4);
    send(1'b0);
  endtask

  task automatic send_pause(input logic [15:0] quanta);
    tx.delete();
    put(48'h0180C2000001, 6);
    put(client_mac[0], 6);
    put(16'h8808, 2);
    put(16'h0001, 2);
    put(quanta, 2);
    send(1'b0);
  endtask

  // Link requests and register accesses are each carried out by one process
  // of their own. The tasks below only hand over their arguments and wait,
  // because Verilator inlines a task at every call and the testbench calls
  // these hundreds of times.
  typedef struct {
    int          client;
    logic [7:0]  kind;
    logic [7:0]  flags;
    logic [15:0] session_number;
    logic [15:0] seq;
    logic [15:0] address;
    logic [31:0] data;
    bit          bad_fcs;
  } link_request_t;

  link_request_t link_request;
  bit            link_busy = 1'b0, link_pending = 1'b0;

  task automatic send_link(input int client, input logic [7:0] kind, input logic [7:0] flags,
                           input logic [15:0] session_number, input logic [15:0] seq,
                           input logic [15:0] address, input logic [31:0] data, input bit bad_fcs);
    wait (!link_busy);
    link_busy = 1'b1;
    link_request = '{client, kind, flags, session_number, seq, address, data, bad_fcs};
    link_pending = 1'b1;
    wait (!link_pending);
    link_busy = 1'b0;
  endtask

  initial forever begin
    automatic logic [7:0] payload [$];
    wait (link_pending);
    payload = {link_request.kind, link_request.flags, link_request.session_number[15:8],
               link_request.session_number[7:0], link_request.seq[15:8], link_request.seq[7:0],
               link_request.address[15:8], link_request.address[7:0], link_request.data[31:24],
               link_request.data[23:16], link_request.data[15:8], link_request.data[7:0]};
    udp(link_request.client, LINK_PORT, payload);
    send(link_request.bad_fcs);
    link_pending = 1'b0;
  end

  // received frames
  reply_t replies [$];
  int     arp_replies = 0;

  // data frames as hex text with a few parsed fields
  string       moments_text [$];
  int          moments_radial [$];
  int          moments_index [$];
  int          moments_count [$];
  bit          moments_last [$];
  bit          moments_invalid [$];
  int          moments_azimuth_first [$];
  int          moments_azimuth_last [$];
  logic [15:0] moments_flags [$][$];
  realtime     moments_time [$];
  string       ts_text [$];
  int          ts_radial [$];
  int          ts_pulse [$];
  int          ts_index [$];
  realtime     ts_time [$];
  int          alarm_frames = 0;
  realtime     first_alarm_time = 0;
  logic [31:0] alarm_status [$];
  int          alarm_radial [$];
  int          alarm_reason [$];
  int          alarm_restart [$];
  realtime     alarm_time [$];
  int          data_frames = 0;
  int          other_frames = 0;
  realtime     last_data_time = 0;

  function automatic logic [31:0] field(input logic [7:0] frame [], input int start, input int bytes);
    logic [31:0] value = 0;
    for (int k = 0; k < bytes; k++) value = {value[23:0], frame[start + k]};
    return value;
  endfunction

  always @(phy.frames_seen) if (phy.frames_seen > 0) begin
    automatic int          length = phy.frame_length;
    automatic logic [7:0]  frame [] = new[length];
    automatic string       text = "";
    for (int k = 0; k < length; k++) frame[k] = phy.frame[k];
    if (!phy.frame_good && bad_frames_allowed > 0) begin
      bad_frames_allowed--;
      $display("%t host: frame of %0d bytes cut on the wire, allowed here", $realtime, length);
    end else if (!phy.frame_good) begin
      fail($sformatf("frame of %0d bytes with a bad FCS or preamble", length));
    end
    // a frame with a bad FCS is dropped as a receiver would drop it
    if (!phy.frame_good) begin
      other_frames++;
    end else if (length >= 42 && field(frame, 12, 2) == 16'h0806 && field(frame, 20, 2) == 2
        && field(frame, 28, 4) == BOARD_IP) begin
      arp_replies++;
      board_mac = {frame[22], frame[23], frame[24], frame[25], frame[26], frame[27]};
    end else if (length >= 42 && field(frame, 12, 2) == 16'h0800 && frame[23] == 8'd17) begin
      automatic int source = field(frame, 34, 2);
      automatic int target = field(frame, 36, 2);
      automatic int payload = field(frame, 38, 2) - 8;
      if (source == LINK_PORT) begin
        automatic reply_t reply;
        reply.client = -1;
        for (int c = 0; c < CLIENTS; c++) if (target == client_port[c]) reply.client = c;
        reply.kind    = frame[42];
        reply.status  = frame[43];
        reply.session = field(frame, 44, 2);
        reply.seq     = field(frame, 46, 2);
        reply.address = field(frame, 48, 2);
        reply.data    = field(frame, 50, 4);
        reply.info    = payload >= 16 ? field(frame, 54, 4) : 0;
        reply.time_seen = $realtime;
        replies.push_back(reply);
      end else if (source == DATA_PORT) begin
        data_frames++;
        last_data_time = $realtime;
        for (int k = 0; k < length; k++) text = {text, $sformatf("%02x", frame[k])};
        if (frame[42] == 8'h01 && payload == 12 + 8 * frame[43]) begin
          alarm_frames++;
          if (first_alarm_time == 0) first_alarm_time = $realtime;
          alarm_status.push_back(field(frame, 46, 4));
          for (int e = 0; e < frame[43]; e++) begin
            alarm_radial.push_back(field(frame, 54 + 8 * e, 2));
            alarm_restart.push_back(frame[58 + 8 * e]);
            alarm_reason.push_back(frame[61 + 8 * e][3:0]);
            alarm_time.push_back($realtime);
          end
        end else if (frame[45][7:4] == 4'd1 || frame[45][7:4] == 4'd3) begin
          automatic logic [15:0] flags [$];
          moments_text.push_back(text);
          moments_radial.push_back(field(frame, 42, 2));
          moments_index.push_back(frame[44]);
          moments_count.push_back(frame[46]);
          moments_last.push_back(frame[45][0]);
          moments_invalid.push_back(frame[59][0]);
          moments_azimuth_first.push_back(field(frame, 50, 2));
          moments_azimuth_last.push_back(field(frame, 52, 2));
          for (int g = 0; g < field(frame, 56, 2); g++) flags.push_back(field(frame, 64 + 16 * g, 2));
          moments_flags.push_back(flags);
          moments_time.push_back($realtime);
        end else if (frame[45][7:4] == 4'd2) begin
          ts_text.push_back(text);
          ts_radial.push_back(field(frame, 42, 2));
          ts_pulse.push_back(field(frame, 46, 2));
          ts_index.push_back(frame[44]);
          ts_time.push_back($realtime);
        end else begin
          fail($sformatf("data frame of unknown type %02x", frame[45]));
        end
      end else begin
        other_frames++;
      end
    end else begin
      other_frames++;
    end
  end

  // register link
  function automatic int find_reply(input int client, input logic [7:0] kind, input logic [15:0] seq);
    foreach (replies[k])
      if (replies[k].client == client && replies[k].kind == kind && replies[k].seq == seq) return k;
    foreach (replies[k])
      if (replies[k].client == client && replies[k].kind == LINK_NEGATIVE) return k;
    return -1;
  endfunction

  task automatic wait_reply(input int client, input logic [7:0] kind, input logic [15:0] seq,
                            input realtime timeout, output reply_t reply, output bit found);
    automatic realtime limit = $realtime + timeout;
    automatic int      k;
    found = 1'b0;
    while ($realtime < limit) begin
      k = find_reply(client, kind, seq);
      if (k >= 0) begin
        reply = replies[k];
        replies.delete(k);
        found = 1'b1;
        return;
      end
      #(100);
    end
  endtask

  task automatic arp(input int client);
    automatic int replies_before = arp_replies;
    for (int attempt = 0; attempt < 100 && arp_replies == replies_before; attempt++) begin
      send_arp(client);
      for (int wait_us = 0; wait_us < 50 && arp_replies == replies_before; wait_us++) #(1000);
    end
    if (arp_replies == replies_before) fail("no ARP reply");
    else if (board_mac != BOARD_MAC) fail($sformatf("ARP reply names %h", board_mac));
  endtask

  task automatic open_session(input int client, input logic [31:0] nonce);
    reply_t reply;
    bit     found;
    for (int attempt = 0; attempt < 4; attempt++) begin
      send_link(client, LINK_OPEN, 8'h00, 16'h0, 16'h0, 16'h0, nonce, 1'b0);
      wait_reply(client, LINK_OPEN_REPLY, 16'h0, 200000.0, reply, found);
      if (found) break;
    end
    if (!found || reply.kind != LINK_OPEN_REPLY || reply.data != nonce) begin
      fail($sformatf("session open of client %0d failed", client));
      return;
    end
    session[client]  = reply.session;
    sequence_number[client] = 16'd0;
  endtask

  // One access, retransmitted with the same number until a reply comes.
  int          access_client;
  bit          access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  logic [7:0]  access_status;
  logic [31:0] access_rdata;
  bit          access_busy = 1'b0, access_pending = 1'b0;

  task automatic access(input int client, input bit write, input logic [15:0] address,
                        input logic [31:0] data, output logic [7:0] status, output logic [31:0] rdata);
    wait (!access_busy);
    access_busy    = 1'b1;
    access_client  = client;
    access_write   = write;
    access_address = address;
    access_data    = data;
    access_pending = 1'b1;
    wait (!access_pending);
    status = access_status;
    rdata  = access_rdata;
    access_busy = 1'b0;
  endtask

  initial forever begin
    wait (access_pending);
    serve_access(access_client, access_write, access_address, access_data, access_status, access_rdata);
    access_pending = 1'b0;
  end

  task automatic serve_access(input int client, input bit write, input logic [15:0] address,
                              input logic [31:0] data, output logic [7:0] status, output logic [31:0] rdata);
    reply_t reply;
    bit     found = 1'b0;
    sequence_number[client]++;
    for (int attempt = 0; attempt < 5 && !found; attempt++) begin
      send_link(client, LINK_ACCESS, {7'd0, write}, session[client], sequence_number[client], address, data, 1'b0);
      wait_reply(client, LINK_ACCESS_REPLY, sequence_number[client], 2000000.0, reply, found);
    end
    status = 8'hFF;
    rdata  = '0;
    if (!found) begin
      fail($sformatf("no reply to the access of %04h", address));
    end else if (reply.kind != LINK_ACCESS_REPLY) begin
      fail($sformatf("negative reply %0d to the access of %04h, expected %0d", reply.status, address, reply.info));
    end else begin
      status = reply.status;
      rdata  = reply.data;
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [7:0]  status;
    logic [31:0] rdata;
    access(0, 1'b1, address, data, status, rdata);
    if (status != 0) fail($sformatf("write of %08h to %04h completed with status %0d", data, address, status));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    access(0, 1'b0, address, 32'h0, status, data);
    if (status != 0) fail($sformatf("read of %04h completed with status %0d", address, status));
  endtask

endmodule
