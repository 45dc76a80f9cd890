// Alarm framer. Pushed alarms are kept in a 16-entry list and every alarm
// frame carries the status word and the whole list. A frame is queued when an
// alarm arrives or a status bit rises, and again every millisecond while a
// status bit or a listed alarm is unacknowledged. An acknowledge by frame
// number removes the entries that frame and earlier ones carried, and a
// STATUS acknowledge removes those carried by frames that have left the MAC.
module eth_alarm
  import eth_pkg::*;
#(
  parameter int TICK_CYCLES = 48000
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         alarm_push,
  input  logic [15:0]  alarm_radial,
  input  logic [15:0]  alarm_azimuth,
  input  logic [7:0]   alarm_restart,
  input  logic [3:0]   alarm_reason,
  input  logic [31:0]  status,
  input  logic         status_ack,
  input  logic         number_ack,
  input  logic [15:0]  ack_number,
  input  logic         frame_left,
  input  logic [15:0]  left_number,

  output logic         out_valid,
  output logic [32:0]  out_data,
  output logic         out_commit,
  input  logic         out_ready,
  input  logic         out_empty,

  output logic [15:0]  frames
);

  localparam int ENTRIES = 16;

  logic [15:0] entry_radial  [ENTRIES];
  logic [15:0] entry_azimuth [ENTRIES];
  logic [7:0]  entry_restart [ENTRIES];
  logic [3:0]  entry_reason  [ENTRIES];

  logic [3:0]  head;
  logic [4:0]  count, sent, listed;
  logic [15:0] lost;
  logic [31:0] acked, seen;
  logic        fresh, ack_pending, number_pending, left_valid, removing;
  logic [15:0] tick;
  logic        due;

  typedef enum logic [1:0] { IDLE, WRITE } state_t;
  state_t      state;
  logic [5:0]  word;
  logic [5:0]  words;
  logic [15:0] sequence_number;
  logic        wrapped;

  logic        accept;
  logic [3:0]  tail;
  assign accept = alarm_push && count != 5'(ENTRIES);
  assign tail   = head + count[3:0];

  always_ff @(posedge clk)
    if (accept) begin
      entry_radial[tail]  <= alarm_radial;
      entry_azimuth[tail] <= alarm_azimuth;
      entry_restart[tail] <= alarm_restart;
      entry_reason[tail]  <= alarm_reason;
    end

  // entry k of the frame sits at head + k, two words each
  logic [3:0] entry;
  assign entry = head + 4'(word[5:1] - 5'd2);

  always_comb
    case (word)
      6'd0:    out_data = {1'b0, KIND_ALARM, 12'd0, 16'(12 + 8 * sent)};
      6'd1:    out_data = {1'b0, 8'h01, 3'd0, sent, sequence_number};
      6'd2:    out_data = {1'b0, status};
      6'd3:    out_data = {words == 6'd4, lost, 16'd0};
      default: out_data = word[0] ? {word == words - 6'd1, entry_restart[entry], 20'd0, entry_reason[entry]}
                                  : {1'b0, entry_radial[entry], entry_azimuth[entry]};
    endcase

  assign out_valid  = state == WRITE;
  assign out_commit = state == WRITE && out_ready && word == words - 6'd1;

  assign due = fresh || (tick == 16'(TICK_CYCLES - 1) && ((status & ~acked) != 0 || count != 0));

  // Batches: the entries first listed in one frame, with that frame's number,
  // oldest first. An acknowledge pops every batch of its frame or earlier.
  logic [15:0] batch_number [ENTRIES];
  logic [4:0]  batch_size   [ENTRIES];
  logic [3:0]  batch_head;
  logic [4:0]  batch_count;
  logic [3:0]  batch_tail;
  logic        starting;

  assign batch_tail = batch_head + batch_count[3:0];
  assign starting   = state == IDLE && !ack_pending && !number_pending && !removing && due && out_empty;

  always_ff @(posedge clk)
    if (starting && count != listed) begin
      batch_number[batch_tail] <= sequence_number;
      batch_size[batch_tail]   <= count - listed;
    end

  // Frames are compared by age, counted back from the next number, so an
  // acknowledge is exact within the last 65,535 frames.
  logic        pop;
  logic [15:0] number_held, left_held, remove_age, batch_age;
  logic [4:0]  popped;

  assign batch_age = sequence_number - batch_number[batch_head];
  assign pop       = removing && batch_count != 0 && batch_age >= remove_age;
  assign popped    = pop ? batch_size[batch_head] : 5'd0;

  // A number is of a frame sent when it lies behind the next number, which
  // before the first wrap means below it.
  logic        number_valid, ahead;
  logic [15:0] target_age;
  assign {ahead, target_age} = {1'b0, sequence_number} - {1'b0, ack_pending ? left_held : number_held};
  assign number_valid = target_age != 16'd0 && (wrapped || !ahead);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      head            <= '0;
      count           <= '0;
      sent            <= '0;
      listed          <= '0;
      lost            <= '0;
      acked           <= '0;
      seen            <= '0;
      fresh           <= 1'b0;
      ack_pending     <= 1'b0;
      number_pending  <= 1'b0;
      number_held     <= '0;
      left_valid      <= 1'b0;
      left_held       <= '0;
      removing        <= 1'b0;
      remove_age      <= '0;
      batch_head      <= '0;
      batch_count     <= '0;
      tick            <= '0;
      state           <= IDLE;
      word            <= '0;
      words           <= '0;
      sequence_number <= '0;
      wrapped         <= 1'b0;
      frames          <= '0;
    end else begin
      tick <= tick == 16'(TICK_CYCLES - 1) ? 16'd0 : tick + 16'd1;

      if (status_ack) ack_pending <= 1'b1;
      if (number_ack) begin
        number_pending <= 1'b1;
        number_held    <= ack_number;
      end
      if (frame_left) begin
        left_valid <= 1'b1;
        left_held  <= left_number;
      end

      if (alarm_push || (status & ~seen) != 0) fresh <= 1'b1;
      seen <= status;

      if (alarm_push && !accept) lost <= lost + 16'd1;

      head   <= head + popped[3:0];
      count  <= count - popped + 5'(accept);
      listed <= listed - popped;
      if (pop) begin
        batch_head  <= batch_head + 4'd1;
        batch_count <= batch_count - 5'd1;
      end

      case (state)
        IDLE:
          if (removing) begin
            if (!pop) removing <= 1'b0;
          end else if (ack_pending) begin
            ack_pending <= 1'b0;
            acked       <= status;
            lost        <= '0;
            removing    <= left_valid;
            remove_age  <= target_age;
          end else if (number_pending) begin
            number_pending <= 1'b0;
            removing       <= number_valid;
            remove_age     <= target_age;
          end else if (starting) begin
            // the entries pushed in this cycle wait for the next frame
            fresh  <= alarm_push || (status & ~seen) != 0;
            sent   <= count;
            listed <= count;
            words  <= 6'd4 + 6'(2 * count);
            word   <= '0;
            state  <= WRITE;
            if (count != listed) batch_count <= batch_count + 5'd1;
          end

        WRITE:
          if (out_ready) begin
            word <= word + 6'd1;
            if (word == words - 6'd1) begin
              sequence_number <= sequence_number + 16'd1;
              if (sequence_number == 16'hFFFF) wrapped <= 1'b1;
              frames <= frames + 16'd1;
              state  <= IDLE;
            end
          end

        default: state <= IDLE;
      endcase
    end

endmodule
