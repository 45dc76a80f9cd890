// Register link engine. Received frames are parsed into one held request
// (ARP, session open or register access), which the executor runs against a
// table of four sessions keyed by the client's IP address and UDP port. An
// access within the window goes out on the register bus, its reply is stored
// in the session and queued for transmit, and the engine takes no further
// request until that reply has left the wire. A repeat of the access being
// executed is dropped, and every other request out of the window gets a
// negative reply without touching the bus.
module eth_link
  import eth_pkg::*;
  import rsp_pkg::*;
#(
  parameter logic [15:0] BOOT_COUNT_ADDRESS = 16'h0008,
  parameter int          BUS_TIMEOUT = 65535,
  parameter int          REGBUS_TIMEOUT = 48000,
  parameter int          SENT_TIMEOUT = 48000
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         rx_flush,
  input  logic         rx_valid,
  // The byte count of the last word is not needed, because every field is
  // taken from a fixed offset and short frames are rejected by word count.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0]  rx_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rx_ready,

  input  logic [47:0]  our_mac,
  input  logic [31:0]  our_ip,

  output logic         out_valid,
  output logic [32:0]  out_data,
  output logic         out_commit,
  input  logic         out_ready,

  input  logic         tx_done,

  output logic         rb_req,
  output logic         rb_write,
  output logic [15:0]  rb_addr,
  output logic [31:0]  rb_wdata,
  input  logic         rb_done,
  input  logic [31:0]  rb_rdata,
  input  rb_status_t   rb_status,

  output logic [15:0]  requests,
  output logic [15:0]  negatives,
  output logic [15:0]  duplicates,
  output logic [15:0]  timeouts
);

  localparam int SESSIONS = 4;

  typedef enum logic [1:0] { REQ_ARP, REQ_OPEN, REQ_ACCESS } request_t;

  // parser: fields are checked and kept as the words go by
  typedef enum logic [1:0] { P_READ, P_CHECK, P_DECODE, P_HOLD } parse_state_t;

  parse_state_t parse_state;
  logic [3:0]   word_index;
  logic [31:0]  word;
  logic [15:0]  ethertype;
  logic         ip_fields, arp_fields, arp_type;
  logic [31:0]  target_ip;
  logic [19:0]  header_sum;
  logic [7:0]   link_kind;

  assign rx_ready = parse_state == P_READ;
  assign word     = rx_data[31:0];
  assign arp_type = ethertype == 16'h0806;

  // IPv4 header halves, bytes 14 to 33 of the frame
  logic [15:0] sum_high, sum_low;
  assign sum_high = word_index >= 4'd4 && word_index <= 4'd8 ? word[31:16] : 16'd0;
  assign sum_low  = word_index >= 4'd3 && word_index <= 4'd7 ? word[15:0] : 16'd0;

  // The field checks are registered in P_CHECK, so that P_DECODE only
  // combines flags and the wide compares and the checksum fold stay out of
  // the request type and counter logic.
  logic ip_ok, arp_ok, target_ok, sum_ok, kind_ok;
  logic ip_request, arp_request;
  assign ip_request  = ip_ok && target_ok && sum_ok && kind_ok;
  assign arp_request = arp_ok && target_ok;

  // the held request
  request_t    held_type;
  logic [47:0] held_mac;
  logic [31:0] held_ip;
  logic [15:0] held_port, held_session, held_seq, held_address;
  logic        held_write;
  logic [31:0] held_data;

  // the request being executed
  typedef enum logic [2:0] {
    E_IDLE, E_LOOKUP, E_COMPARE, E_DECIDE, E_BOOT, E_ACCESS, E_REPLY, E_SENT
  } exec_state_t;

  exec_state_t exec_state;
  request_t    cur_type;
  logic [47:0] cur_mac;
  logic [31:0] cur_ip;
  logic [15:0] cur_port, cur_session, cur_seq, cur_address;
  logic        cur_write;
  logic [31:0] cur_data;
  logic        take;

  assign take = parse_state == P_HOLD && exec_state == E_IDLE;

  logic duplicate;
  assign duplicate = parse_state == P_HOLD && exec_state != E_IDLE &&
                     held_type == REQ_ACCESS && cur_type == REQ_ACCESS &&
                     held_ip == cur_ip && held_port == cur_port &&
                     held_session == cur_session && held_seq == cur_seq;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      parse_state  <= P_READ;
      word_index   <= '0;
      ethertype    <= '0;
      ip_fields    <= 1'b0;
      arp_fields   <= 1'b0;
      target_ip    <= '0;
      header_sum   <= '0;
      link_kind    <= '0;
      ip_ok        <= 1'b0;
      arp_ok       <= 1'b0;
      target_ok    <= 1'b0;
      sum_ok       <= 1'b0;
      kind_ok      <= 1'b0;
      held_type    <= REQ_ARP;
      held_mac     <= '0;
      held_ip      <= '0;
      held_port    <= '0;
      held_session <= '0;
      held_seq     <= '0;
      held_address <= '0;
      held_write   <= 1'b0;
      held_data    <= '0;
      requests     <= '0;
      duplicates   <= '0;
    end else
      case (parse_state)
        // a reset of the receive side takes the rest of the frame with it
        P_READ:
          if (rx_flush) begin
            word_index <= '0;
          end else if (rx_valid) begin
            if (word_index != 4'd15) word_index <= word_index + 4'd1;
            if (rx_data[34]) parse_state <= P_CHECK;
            header_sum <= word_index == 4'd0 ? 20'd0 : header_sum + 20'(sum_high) + 20'(sum_low);

            case (word_index)
              4'd1: held_mac[47:32] <= word[15:0];
              4'd2: held_mac[31:0]  <= word;
              4'd3: begin
                ethertype  <= word[31:16];
                ip_fields  <= word[15:8] == 8'h45;
                arp_fields <= word[15:0] == 16'h0001;
              end
              4'd4: begin
                ip_fields  <= ip_fields && word[31:16] >= 16'd40;
                arp_fields <= arp_fields && word == 32'h08000604;
              end
              4'd5: begin
                ip_fields  <= ip_fields && word[29:16] == 14'd0 && word[7:0] == 8'd17;
                arp_fields <= arp_fields && word[31:16] == 16'h0001;
              end
              4'd6: held_ip[31:16] <= word[15:0];
              4'd7:
                if (arp_type) begin
                  held_ip <= word;
                end else begin
                  held_ip[15:0]    <= word[31:16];
                  target_ip[31:16] <= word[15:0];
                end
              4'd8: begin
                target_ip[15:0] <= word[31:16];
                held_port       <= word[15:0];
              end
              4'd9: begin
                ip_fields <= ip_fields && word[31:16] == LINK_PORT && word[15:0] >= 16'd20;
                if (arp_type) target_ip[31:16] <= word[15:0];
              end
              4'd10: begin
                link_kind  <= word[15:8];
                held_write <= word[0];
                if (arp_type) target_ip[15:0] <= word[31:16];
              end
              4'd11: {held_session, held_seq} <= word;
              4'd12: begin
                held_address      <= {word[31:18], 2'b00};
                held_data[31:16]  <= word[15:0];
              end
              4'd13: held_data[15:0] <= word[31:16];
              default: ;
            endcase
          end

        P_CHECK: begin
          ip_ok       <= ethertype == 16'h0800 && ip_fields && word_index >= 4'd14;
          arp_ok      <= arp_type && arp_fields && word_index >= 4'd11;
          target_ok   <= target_ip == our_ip;
          sum_ok      <= fold(header_sum) == 16'hFFFF;
          kind_ok     <= link_kind == LINK_OPEN || link_kind == LINK_ACCESS;
          parse_state <= P_DECODE;
        end

        P_DECODE: begin
          word_index  <= '0;
          parse_state <= P_READ;
          if (ip_request) begin
            parse_state <= P_HOLD;
            requests    <= requests + 16'd1;
            if (link_kind == LINK_OPEN) held_type <= REQ_OPEN;
            else                        held_type <= REQ_ACCESS;
          end else if (arp_request) begin
            parse_state <= P_HOLD;
            held_type   <= REQ_ARP;
          end
        end

        P_HOLD:
          if (take) begin
            parse_state <= P_READ;
          end else if (duplicate) begin
            parse_state <= P_READ;
            duplicates  <= duplicates + 16'd1;
          end

        default: parse_state <= P_READ;
      endcase

  // session table
  logic        slot_valid     [SESSIONS];
  logic [31:0] slot_ip        [SESSIONS];
  logic [15:0] slot_port      [SESSIONS];
  logic [31:0] slot_nonce     [SESSIONS];
  logic [15:0] slot_session   [SESSIONS];
  logic [15:0] slot_last      [SESSIONS];
  logic        slot_has_reply [SESSIONS];
  logic [1:0]  slot_status    [SESSIONS];
  logic [15:0] slot_address   [SESSIONS];
  logic [31:0] slot_data      [SESSIONS];

  logic       hit, free;
  logic [1:0] hit_index, free_index, victim, open_slot;

  assign open_slot = hit ? hit_index : free ? free_index : victim;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      hit        <= 1'b0;
      free       <= 1'b0;
      hit_index  <= '0;
      free_index <= '0;
    end else if (exec_state == E_LOOKUP) begin
      hit  <= 1'b0;
      free <= 1'b0;
      for (int i = SESSIONS - 1; i >= 0; i--) begin
        if (slot_valid[i] && slot_ip[i] == cur_ip && slot_port[i] == cur_port) begin
          hit       <= 1'b1;
          hit_index <= 2'(i);
        end
        if (!slot_valid[i]) begin
          free       <= 1'b1;
          free_index <= 2'(i);
        end
      end
    end

  // reply being built
  logic [7:0]  reply_kind, reply_status;
  logic [15:0] reply_session, reply_seq, reply_address;
  logic [31:0] reply_data, reply_info;
  logic [3:0]  reply_word;
  logic [3:0]  reply_words;

  logic [31:0] boot_count;
  logic        boot_known;
  logic [7:0]  open_count;
  logic [16:0] wait_count;

  // An ARP reply carries its first four payload words in the reply
  // registers too, so both kinds share one word table.
  logic        arp_reply;
  logic [31:0] reply_payload;
  assign arp_reply = cur_type == REQ_ARP;

  always_comb
    case (reply_word)
      4'd0:    reply_payload = arp_reply ? {KIND_ARP, 12'd0, 16'd28} : {KIND_REPLY, 12'd0, 16'd16};
      4'd1:    reply_payload = cur_mac[47:16];
      4'd2:    reply_payload = {cur_mac[15:0], cur_port};
      4'd3:    reply_payload = cur_ip;
      4'd4:    reply_payload = {reply_kind, reply_status, reply_session};
      4'd5:    reply_payload = {reply_seq, reply_address};
      4'd6:    reply_payload = reply_data;
      4'd7:    reply_payload = reply_info;
      4'd8:    reply_payload = {our_ip[15:0], cur_mac[47:32]};
      4'd9:    reply_payload = cur_mac[31:0];
      default: reply_payload = cur_ip;
    endcase

  assign out_data = {reply_word == reply_words - 4'd1, reply_payload};
  assign out_valid = exec_state == E_REPLY;
  assign out_commit = exec_state == E_REPLY && out_ready && reply_word == reply_words - 4'd1;

  // session compares, registered in E_COMPARE for E_DECIDE
  logic [15:0] next_seq;
  logic        nonce_match, session_match, seq_repeat, seq_next;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      next_seq      <= '0;
      nonce_match   <= 1'b0;
      session_match <= 1'b0;
      seq_repeat    <= 1'b0;
      seq_next      <= 1'b0;
    end else if (exec_state == E_COMPARE) begin
      next_seq      <= slot_last[hit_index] + 16'd1;
      nonce_match   <= hit && slot_nonce[hit_index] == cur_data;
      session_match <= hit && slot_session[hit_index] == cur_session;
      seq_repeat    <= cur_seq == slot_last[hit_index] && slot_has_reply[hit_index];
      seq_next      <= cur_seq == slot_last[hit_index] + 16'd1;
    end

  logic [7:0]  new_count;
  logic [15:0] new_session;
  logic        open_new, access_end;

  // session numbers carry the boot count so none is reused across a reboot
  assign new_count   = open_count == 8'd255 ? 8'd1 : open_count + 8'd1;
  assign new_session = {boot_count[7:0], new_count};
  assign open_new    = exec_state == E_DECIDE && cur_type == REQ_OPEN && boot_known && !nonce_match;
  assign access_end  = exec_state == E_ACCESS && (rb_done || wait_count == 17'(BUS_TIMEOUT));

  always_ff @(posedge clk) begin
    if (open_new) begin
      slot_ip[open_slot]      <= cur_ip;
      slot_port[open_slot]    <= cur_port;
      slot_nonce[open_slot]   <= cur_data;
      slot_session[open_slot] <= new_session;
      slot_last[open_slot]    <= '0;
    end
    if (access_end) begin
      slot_last[hit_index]    <= cur_seq;
      slot_status[hit_index]  <= rb_done ? rb_status : RB_DOMAIN_DOWN;
      slot_address[hit_index] <= cur_address;
      slot_data[hit_index]    <= rb_done ? rb_rdata : 32'd0;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      exec_state    <= E_IDLE;
      cur_type      <= REQ_ARP;
      cur_mac       <= '0;
      cur_ip        <= '0;
      cur_port      <= '0;
      cur_session   <= '0;
      cur_seq       <= '0;
      cur_address   <= '0;
      cur_write     <= 1'b0;
      cur_data      <= '0;
      victim        <= '0;
      reply_kind    <= '0;
      reply_status  <= '0;
      reply_session <= '0;
      reply_seq     <= '0;
      reply_address <= '0;
      reply_data    <= '0;
      reply_info    <= '0;
      reply_word    <= '0;
      reply_words   <= '0;
      boot_count    <= '0;
      boot_known    <= 1'b0;
      open_count    <= '0;
      wait_count    <= '0;
      rb_req        <= 1'b0;
      rb_write      <= 1'b0;
      rb_addr       <= '0;
      rb_wdata      <= '0;
      negatives     <= '0;
      timeouts      <= '0;
      for (int i = 0; i < SESSIONS; i++) begin
        slot_valid[i]     <= 1'b0;
        slot_has_reply[i] <= 1'b0;
      end
    end else begin
      rb_req <= 1'b0;

      case (exec_state)
        E_IDLE:
          if (take) begin
            cur_type    <= held_type;
            cur_mac     <= held_mac;
            cur_ip      <= held_ip;
            cur_port    <= held_port;
            cur_session <= held_session;
            cur_seq     <= held_seq;
            cur_address <= held_address;
            cur_write   <= held_write;
            cur_data    <= held_data;
            exec_state  <= E_LOOKUP;
          end

        E_LOOKUP:
          exec_state <= E_COMPARE;

        E_COMPARE:
          exec_state <= E_DECIDE;

        E_DECIDE: begin
          reply_word    <= '0;
          reply_words   <= 4'd8;
          reply_session <= cur_session;
          reply_seq     <= cur_seq;
          reply_address <= cur_address;
          reply_data    <= '0;
          reply_info    <= '0;
          reply_status  <= '0;
          exec_state    <= E_REPLY;

          case (cur_type)
            REQ_ARP: begin
              reply_words <= 4'd11;
              {reply_kind, reply_status, reply_session} <= 32'h00010800;
              {reply_seq, reply_address} <= 32'h06040002;
              reply_data <= our_mac[47:16];
              reply_info <= {our_mac[15:0], our_ip[31:16]};
            end

            REQ_OPEN:
              if (nonce_match) begin
                // a repeated open gets its own session again
                reply_kind    <= LINK_OPEN_REPLY;
                reply_session <= slot_session[hit_index];
                reply_seq     <= slot_last[hit_index];
                reply_address <= '0;
                reply_data    <= cur_data;
                reply_info    <= boot_count;
              end else if (!boot_known) begin
                rb_req     <= 1'b1;
                rb_write   <= 1'b0;
                rb_addr    <= BOOT_COUNT_ADDRESS;
                wait_count <= '0;
                exec_state <= E_BOOT;
              end else begin
                if (!hit && !free) victim <= victim + 2'd1;
                open_count <= new_count;
                slot_valid[open_slot]     <= 1'b1;
                slot_has_reply[open_slot] <= 1'b0;
                reply_kind    <= LINK_OPEN_REPLY;
                reply_session <= new_session;
                reply_seq     <= '0;
                reply_address <= '0;
                reply_data    <= cur_data;
                reply_info    <= boot_count;
              end

            default:
              if (!session_match) begin
                reply_kind   <= LINK_NEGATIVE;
                reply_status <= NEG_NO_SESSION;
                negatives    <= negatives + 16'd1;
              end else if (seq_repeat) begin
                reply_kind    <= LINK_ACCESS_REPLY;
                reply_status  <= {6'd0, slot_status[hit_index]};
                reply_address <= slot_address[hit_index];
                reply_data    <= slot_data[hit_index];
              end else if (seq_next) begin
                rb_req     <= 1'b1;
                rb_write   <= cur_write;
                rb_addr    <= cur_address;
                rb_wdata   <= cur_data;
                wait_count <= '0;
                exec_state <= E_ACCESS;
              end else begin
                reply_kind   <= LINK_NEGATIVE;
                reply_status <= NEG_WINDOW;
                reply_info   <= {16'd0, next_seq};
                negatives    <= negatives + 16'd1;
              end
          endcase
        end

        E_BOOT: begin
          wait_count <= wait_count + 17'd1;
          if (rb_done || wait_count == 17'(BUS_TIMEOUT)) begin
            boot_known <= 1'b1;
            if (rb_done && rb_status == RB_OK) boot_count <= rb_rdata;
            exec_state <= E_DECIDE;
          end
        end

        // The register bus answers a silent target with domain down after
        // REGBUS_TIMEOUT cycles, and nothing else answers that late, so the
        // answer's time tells a time-out from a domain that is down. Our own
        // BUS_TIMEOUT is a longer backstop.
        E_ACCESS: begin
          wait_count <= wait_count + 17'd1;
          if (rb_done || wait_count == 17'(BUS_TIMEOUT)) begin
            if (!rb_done || (rb_status == RB_DOMAIN_DOWN && wait_count > 17'(REGBUS_TIMEOUT)))
              timeouts <= timeouts + 16'd1;
            slot_has_reply[hit_index] <= 1'b1;
            reply_kind   <= LINK_ACCESS_REPLY;
            reply_status <= {6'd0, rb_done ? rb_status : RB_DOMAIN_DOWN};
            reply_data   <= rb_done ? rb_rdata : 32'd0;
            exec_state   <= E_REPLY;
          end
        end

        E_REPLY:
          if (out_ready) begin
            reply_word <= reply_word + 4'd1;
            if (reply_word == reply_words - 4'd1) begin
              wait_count <= '0;
              exec_state <= E_SENT;
            end
          end

        // The next request waits until this reply is on the wire, and then
        // a further 16 cycles so that the reboot logic has seen the reply
        // before a reboot write can reach it.
        E_SENT: begin
          wait_count <= wait_count + 17'd1;
          if (tx_done && wait_count < 17'(SENT_TIMEOUT - 16))
            wait_count <= 17'(SENT_TIMEOUT - 16);
          if (wait_count == 17'(SENT_TIMEOUT))
            exec_state <= E_IDLE;
        end

        default: exec_state <= E_IDLE;
      endcase
    end

endmodule
