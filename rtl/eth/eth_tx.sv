// Transmit side of the MAC. At each frame boundary it takes the highest
// priority queue that has a frame (alarm, reply, moments, time series), reads
// the descriptor, puts the Ethernet, IPv4 and UDP headers (or the Ethernet
// header of an ARP reply) in front of the payload words and closes the frame
// with padding, FCS and the inter-frame gap. Bytes leave through a two-stage
// output so that the FCS is taken from a registered CRC.
module eth_tx
  import eth_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // queues in priority order: 0 alarm, 1 reply, 2 moments, 3 time series
  input  logic [3:0]   queue_valid,
  input  logic [32:0]  queue_data [4],
  output logic [3:0]   queue_ready,
  input  logic [3:0]   queue_flush,

  input  logic [47:0]  our_mac,
  input  logic [31:0]  our_ip,
  input  logic [47:0]  host_mac,
  input  logic [31:0]  host_ip,
  input  logic [15:0]  host_port,

  output logic [7:0]   txd,
  output logic         tx_en,
  output logic         tx_er,

  output logic         radial_done,
  output logic [15:0]  radial_number,
  output logic         reply_done,
  output logic         register_reply_done,
  output logic [15:0]  frames_sent,
  output logic [15:0]  frames_failed
);

  typedef enum logic [3:0] {
    IDLE, CHECK, DEST, PREAMBLE, HEADER, PAYLOAD, PAD, FCS, GAP, DRAIN
  } state_t;

  state_t       state;
  logic [1:0]   queue;
  logic [3:0]   kind;
  logic [10:0]  length;
  logic [10:0]  count;
  logic [10:0]  frame_bytes;
  logic [1:0]   lane;
  logic         first_word, saw_last, failed, flushed;
  logic         radial_last;
  logic [47:0]  dest_mac;
  logic [31:0]  dest_ip;
  logic [15:0]  dest_port;

  // One register per queue in front of the logic, because block RAM data
  // arrive late in the cycle. A register takes a new word only once it is
  // empty, which keeps the queue's read enable off our own decode. That costs
  // a cycle per word, so the payload takes its word at the first byte and
  // sends the other three from a copy.
  logic [3:0]  held_valid, take;
  logic [32:0] held_data [4];
  logic        head_valid;
  logic [32:0] head;
  logic        pop;
  logic [1:0]  pick;
  logic [3:0]  pick_select, queue_select;
  logic        pick_ready, start, pop_on_valid;
  logic        header_end, pad_end, gap_report, gap_end;

  assign queue_ready = ~held_valid;

  logic [3:0] held_next;

  always_comb
    for (int i = 0; i < 4; i++)
      if (queue_flush[i])      held_next[i] = 1'b0;
      else if (queue_ready[i]) held_next[i] = queue_valid[i];
      else if (take[i])        held_next[i] = 1'b0;
      else                     held_next[i] = held_valid[i];

  // head_valid is a flop copy of held_valid[queue], so that the state
  // machine does not start behind the queue mux. It follows the new queue
  // one cycle late, in CHECK, where it is not used.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      held_valid <= '0;
      head_valid <= 1'b0;
    end else begin
      held_valid <= held_next;
      if (|(queue_flush & queue_select))     head_valid <= 1'b0;
      else if (!(|(held_valid & queue_select))) head_valid <= |(queue_valid & queue_select);
      else                                    head_valid <= !pop;
    end

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      if (queue_ready[i]) held_data[i] <= queue_data[i];

  assign head       = held_data[queue];

  // The priority pick is registered, so the transmitter starts on the
  // choice it saw one cycle earlier. That choice is trusted only when
  // nothing can have taken the picked word in between, which holds in IDLE
  // and in the last GAP cycle, and when its queue is not being flushed.
  logic [1:0] first;
  logic       settled;

  always_comb
    casez (held_valid)
      4'b???1: first = 2'd0;
      4'b??10: first = 2'd1;
      4'b?100: first = 2'd2;
      default: first = 2'd3;
    endcase

  assign settled = state == IDLE || (state == GAP && gap_end && (saw_last || flushed));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick        <= '0;
      pick_select <= 4'b0001;
      pick_ready  <= 1'b0;
    end else begin
      pick        <= first;
      pick_select <= 4'b0001 << first;
      pick_ready  <= settled && |held_valid && !queue_flush[first];
    end

  assign start = state == IDLE && pick_ready;

  // The queue takes are decoded from one-hot copies of pick and queue,
  // because the binary selects put the held flags eight LUTs behind the
  // state register, which missed eth_tx_clk on some seeds.
  always_comb
    for (int i = 0; i < 4; i++)
      take[i] = (start && pick_select[i]) || (queue_select[i] && pop_on_valid && head_valid);

  // header fields
  logic        is_arp;
  logic [5:0]  header_end_count;
  logic [15:0] ip_length, udp_length, source_port, ip_checksum;

  always_ff @(posedge clk) begin
    ip_length  <= 16'(length + 11'd28);
    udp_length <= 16'(length + 11'd8);
  end

  // The IPv4 checksum is summed one term per preamble byte through a single
  // adder, with the term picked a cycle ahead. The fixed header words and
  // the 28 of the length are in the start value 0xC52D, and the last two
  // steps fold the carries back in.
  logic [19:0] checksum_sum;
  logic [15:0] checksum_term;
  logic [2:0]  checksum_step;

  always_ff @(posedge clk) begin
    checksum_step <= count[2:0];
    case (count[2:0])
      3'd0:    checksum_term <= 16'(length);
      3'd1:    checksum_term <= our_ip[31:16];
      3'd2:    checksum_term <= our_ip[15:0];
      3'd3:    checksum_term <= dest_ip[31:16];
      default: checksum_term <= dest_ip[15:0];
    endcase
  end

  always_ff @(posedge clk)
    if (state == PREAMBLE && count[2:0] != 3'd0)
      case (checksum_step)
        3'd0:       checksum_sum <= 20'hC52D + 20'(checksum_term);
        3'd1, 3'd2, 3'd3, 3'd4:
                    checksum_sum <= checksum_sum + 20'(checksum_term);
        default:    checksum_sum <= 20'(checksum_sum[15:0]) + 20'(checksum_sum[19:16]);
      endcase

  assign ip_checksum = ~checksum_sum[15:0];

  // The header is read two cycles ahead, a 16-bit pair first and then the
  // byte, because a single 42-way byte mux is too deep for eth_tx_clk.
  logic [5:0]  header_index;
  logic [15:0] header_pair;
  logic        header_odd;
  logic [7:0]  header_hold;

  always_ff @(posedge clk) begin
    case (header_index[5:1])
      5'd0:    header_pair <= dest_mac[47:32];
      5'd1:    header_pair <= dest_mac[31:16];
      5'd2:    header_pair <= dest_mac[15:0];
      5'd3:    header_pair <= our_mac[47:32];
      5'd4:    header_pair <= our_mac[31:16];
      5'd5:    header_pair <= our_mac[15:0];
      5'd6:    header_pair <= {8'h08, is_arp ? 8'h06 : 8'h00};
      5'd7:    header_pair <= 16'h4500;
      5'd8:    header_pair <= ip_length;
      5'd10:   header_pair <= 16'h4000;
      5'd11:   header_pair <= 16'h4011;
      5'd12:   header_pair <= ip_checksum;
      5'd13:   header_pair <= our_ip[31:16];
      5'd14:   header_pair <= our_ip[15:0];
      5'd15:   header_pair <= dest_ip[31:16];
      5'd16:   header_pair <= dest_ip[15:0];
      5'd17:   header_pair <= source_port;
      5'd18:   header_pair <= dest_port;
      5'd19:   header_pair <= udp_length;
      default: header_pair <= 16'h0000;
    endcase
    header_odd  <= header_index[0];
    header_hold <= header_odd ? header_pair[7:0] : header_pair[15:8];
  end

  logic [23:0] current;
  logic [7:0]  payload_byte;
  always_comb
    case (lane)
      2'd0:    payload_byte = head[31:24];
      2'd1:    payload_byte = current[23:16];
      2'd2:    payload_byte = current[15:8];
      default: payload_byte = current[7:0];
    endcase

  always_ff @(posedge clk)
    if (state == PAYLOAD && lane == 2'd0) current <= head[23:0];

  // first output stage: byte, enable, error and what the CRC does with it
  logic [7:0]  stage_byte;
  logic        stage_en, stage_er, stage_crc, stage_fcs, stage_start;
  logic [1:0]  stage_fcs_index;

  // payload end and padding are known ahead as flags
  logic [10:0] bytes_left;
  logic        payload_end, needs_pad, descriptor_bad;
  logic        count_sent, count_failed;

  // Counter compares are registered one count early. Each of these counts
  // steps by one per cycle in the state that uses the flag, and GAP is
  // entered with count zero, so the flag is true exactly on the count
  // that the state machine waits for.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_end <= 1'b0;
      pad_end    <= 1'b0;
      gap_report <= 1'b0;
      gap_end    <= 1'b0;
    end else begin
      header_end <= state == HEADER && count[5:0] == header_end_count;
      pad_end    <= frame_bytes == 11'd58;
      gap_report <= state == GAP && count == 11'd3;
      gap_end    <= state == GAP && count == 11'd12;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state         <= IDLE;
      queue         <= '0;
      queue_select  <= 4'b0001;
      kind          <= '0;
      length        <= '0;
      bytes_left    <= '0;
      payload_end   <= 1'b0;
      needs_pad     <= 1'b0;
      descriptor_bad <= 1'b0;
      is_arp        <= 1'b0;
      source_port   <= '0;
      header_end_count <= '0;
      count_sent    <= 1'b0;
      count_failed  <= 1'b0;
      count         <= '0;
      frame_bytes   <= '0;
      lane          <= '0;
      first_word    <= 1'b0;
      saw_last      <= 1'b0;
      failed        <= 1'b0;
      flushed       <= 1'b0;
      radial_last   <= 1'b0;
      radial_number <= '0;
      radial_done   <= 1'b0;
      reply_done    <= 1'b0;
      register_reply_done <= 1'b0;
      frames_sent   <= '0;
      frames_failed <= '0;
      stage_byte    <= '0;
      header_index  <= '0;
      stage_en      <= 1'b0;
      stage_er      <= 1'b0;
      stage_crc     <= 1'b0;
      stage_fcs     <= 1'b0;
      stage_start   <= 1'b0;
      stage_fcs_index <= '0;
      dest_mac      <= '0;
      dest_ip       <= '0;
      dest_port     <= '0;
    end else begin
      radial_done <= 1'b0;
      reply_done  <= 1'b0;
      count_sent  <= 1'b0;
      count_failed <= 1'b0;
      frames_sent   <= frames_sent + 16'(count_sent);
      frames_failed <= frames_failed + 16'(count_failed);
      register_reply_done <= 1'b0;
      stage_en    <= 1'b0;
      stage_er    <= 1'b0;
      stage_crc   <= 1'b0;
      stage_fcs   <= 1'b0;
      stage_start <= 1'b0;
      stage_byte  <= 8'h00;

      // A queue flushed by a reset of its write side has lost the rest of the
      // frame, so there is nothing left to drain.
      if (state != IDLE && |(queue_flush & queue_select)) flushed <= 1'b1;

      case (state)
        // descriptor taken and checked, acted on in CHECK
        IDLE:
          if (start) begin
            queue       <= pick;
            queue_select <= pick_select;
            is_arp      <= held_data[pick][31:28] == KIND_ARP;
            source_port <= held_data[pick][31:28] == KIND_REPLY ? LINK_PORT : DATA_PORT;
            descriptor_bad <= held_data[pick][15:0] == 16'd0 ||
                              held_data[pick][15:0] > 16'(UDP_PAYLOAD_MAX) ||
                              held_data[pick][31:28] == 4'd0 || held_data[pick][31:28] > KIND_ARP;
            kind        <= held_data[pick][31:28];
            length      <= held_data[pick][10:0];
            count       <= '0;
            saw_last    <= held_data[pick][32];
            failed      <= 1'b0;
            flushed     <= 1'b0;
            radial_last <= 1'b0;
            dest_mac    <= host_mac;
            dest_ip     <= host_ip;
            dest_port   <= host_port;
            state       <= CHECK;
          end

        CHECK: begin
          bytes_left  <= length - 11'd1;
          payload_end <= length == 11'd1;
          header_end_count <= is_arp ? 6'd12 : 6'd40;
          needs_pad   <= length < (is_arp ? 11'd46 : 11'd18);
          if (saw_last || descriptor_bad) begin
            count_failed <= 1'b1;
            if (saw_last) state <= IDLE;
            else          state <= DRAIN;
          end else if (kind >= KIND_REPLY)
            state <= DEST;
          else
            state <= PREAMBLE;
        end

        DEST:
          if (flushed) begin
            state <= IDLE;
          end else if (head_valid) begin
            count <= count + 11'd1;
            case (count[1:0])
              2'd0: dest_mac[47:16] <= head[31:0];
              2'd1: {dest_mac[15:0], dest_port} <= head[31:0];
              default: begin
                dest_ip <= head[31:0];
                count   <= '0;
                state   <= PREAMBLE;
              end
            endcase
          end

        PREAMBLE: begin
          stage_en    <= 1'b1;
          stage_byte  <= count[2:0] == 3'd7 ? 8'hD5 : 8'h55;
          stage_start <= 1'b1;
          count       <= count + 11'd1;
          header_index <= count[2:0] == 3'd6 ? 6'd1 : count[2:0] == 3'd7 ? 6'd2 : 6'd0;
          if (count[2:0] == 3'd7) begin
            count       <= '0;
            frame_bytes <= '0;
            state       <= HEADER;
          end
        end

        HEADER: begin
          stage_en    <= 1'b1;
          stage_crc   <= 1'b1;
          stage_byte  <= header_hold;
          header_index <= header_index + 6'd1;
          count       <= count + 11'd1;
          frame_bytes <= frame_bytes + 11'd1;
          if (header_end) begin
            count      <= '0;
            lane       <= '0;
            first_word <= 1'b1;
            state      <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          stage_en    <= 1'b1;
          stage_crc   <= 1'b1;
          frame_bytes <= frame_bytes + 11'd1;
          if (lane == 2'd0 && (!head_valid || saw_last)) begin
            // the queue ran dry or the frame is shorter than its descriptor
            stage_er <= 1'b1;
            failed   <= 1'b1;
            state    <= GAP;
            count    <= '0;
          end else begin
            stage_byte <= payload_byte;
            count      <= count + 11'd1;
            lane       <= lane + 2'd1;
            if (lane == 2'd0) begin
              first_word <= 1'b0;
              saw_last   <= head[32];
              if (first_word && kind == KIND_MOMENTS) begin
                radial_number <= head[31:16];
                radial_last   <= head[0];
              end
            end
            bytes_left  <= bytes_left - 11'd1;
            payload_end <= bytes_left == 11'd1;
            if (payload_end) begin
              count <= '0;
              if (needs_pad) state <= PAD;
              else           state <= FCS;
            end
          end
        end

        PAD: begin
          stage_en    <= 1'b1;
          stage_crc   <= 1'b1;
          frame_bytes <= frame_bytes + 11'd1;
          if (pad_end) state <= FCS;
        end

        FCS: begin
          stage_en        <= 1'b1;
          stage_fcs       <= 1'b1;
          stage_fcs_index <= count[1:0];
          count           <= count + 11'd1;
          if (count[1:0] == 2'd3) begin
            count <= '0;
            state <= GAP;
          end
        end

        GAP: begin
          count <= count + 11'd1;
          // the last FCS byte has left the pins by now
          if (gap_report) begin
            count_sent    <= !failed;
            count_failed  <= failed;
            radial_done   <= !failed && kind == KIND_MOMENTS && radial_last;
            reply_done    <= !failed && kind >= KIND_REPLY;
            register_reply_done <= !failed && kind == KIND_REPLY;
          end
          if (gap_end)
            if (saw_last || flushed) state <= IDLE;
            else                     state <= DRAIN;
        end

        DRAIN:
          if (flushed || (head_valid && head[32])) state <= IDLE;

        default: state <= IDLE;
      endcase
    end

  // words leave the queue at their first byte, and the rest of a
  // cut or refused frame is thrown away
  always_comb begin
    pop_on_valid = 1'b0;
    case (state)
      DEST:    pop_on_valid = 1'b1;
      PAYLOAD: pop_on_valid = !saw_last && lane == 2'd0;
      DRAIN:   pop_on_valid = 1'b1;
      default: pop_on_valid = 1'b0;
    endcase
  end

  assign pop = start || (pop_on_valid && head_valid);

  // second output stage with the FCS
  logic [31:0] crc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      crc   <= '1;
      txd   <= '0;
      tx_en <= 1'b0;
      tx_er <= 1'b0;
    end else begin
      if (stage_start)
        crc <= '1;
      else if (stage_crc)
        crc <= crc_step(crc, stage_byte);

      tx_en <= stage_en;
      tx_er <= stage_er;
      if (stage_fcs)
        txd <= ~crc[8*stage_fcs_index +: 8];
      else
        txd <= stage_byte;
    end

endmodule
