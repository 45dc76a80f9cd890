// Lane alignment of one ADC in its own data clock domain. Each lane's two
// bits of a sample are paired in time order (from one DCO cycle, or across
// two for a half-cycle lane) and become bits 2k+1 and 2k of the word, or 2k
// and 2k+1 when the bit-order swap is set. A search sweeps each lane's DELAYF
// in turn over the fixed-word test pattern, keeps the longest stable run and
// parks the lane in its middle, and a check runs the checkerboard pattern
// through the assembled word. Tap positions and pairings are reset only by
// cfg_rst, so they survive an ADC reset.
module adc_align
  import ctrl_pkg::*;
#(
  parameter int SETTLE        = 8,
  parameter int SAMPLES       = 64,
  parameter int CHECK_SAMPLES = 256,
  parameter int MIN_EYE       = 16,
  parameter int STEP_CYCLES   = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_rst,

  input  logic        swap,
  input  logic [6:0]  rise,
  input  logic [6:0]  fall,
  output logic [6:0]  delay_load_n,
  output logic [6:0]  delay_move,
  output logic [13:0] word,

  input  logic        cmd_valid,
  input  logic [13:0] cmd,
  output logic        cmd_done,
  output logic [15:0] result
);

  localparam int TAPS = 128;

  typedef enum logic [3:0] {
    IDLE, SWEEP_LOAD, SWEEP_SETTLE, SWEEP_SAMPLE, SWEEP_SCORE, SWEEP_MOVE,
    SWEEP_PLACE, GOTO_LOAD, GOTO_STEP, CHECK_SETTLE, CHECK_RUN, CHECK_DONE, DONE
  } state_t;

  // command fields
  align_op_t  op;
  logic [2:0] cmd_lane;
  logic       cmd_half;
  logic [6:0] cmd_tap;
  assign op       = align_op_t'(cmd[13:11]);
  assign cmd_lane = cmd[10:8];
  assign cmd_half = cmd[7];
  assign cmd_tap  = cmd[6:0];

  // settings kept over an ADC reset. tap_now follows the DELAYF of the lane
  // being moved, and each lane's tap is filed once it is parked.
  logic [6:0] half;
  logic [6:0] tap_now;
  logic [6:0] lane_tap [8];
  logic [7:0] tap_filed;

  // word assembly: pair the two bits of each sample in time order, then
  // put them in bit order
  logic [6:0] rise_now, fall_now, rise_last, fall_last, first_bit, second_bit;

  assign first_bit  = (half & fall_last) | (~half & rise_last);
  assign second_bit = (half & rise_now)  | (~half & fall_last);

  always_ff @(posedge clk) begin
    rise_now  <= rise;
    fall_now  <= fall;
    rise_last <= rise_now;
    fall_last <= fall_now;
    for (int k = 0; k < 7; k++) begin
      word[2*k+1] <= swap ? second_bit[k] : first_bit[k];
      word[2*k]   <= swap ? first_bit[k]  : second_bit[k];
    end
  end

  // engine, one lane at a time
  state_t     state;
  logic [8:0] timer;
  logic [2:0] lane;
  logic       searching;
  logic [6:0] sweep_tap, target;
  logic [6:0] failed, errors;
  logic [7:0] narrowest;
  logic [1:0] seen, first, run_value, best_value;
  logic       stable;
  logic [6:0] run_start, best_start;
  logic [7:0] run_length, best_length;
  logic       run_continues, run_longer;
  logic [6:0][1:0] previous;

  // the search sees the lane in bit order, so 2'b10 always means the rising
  // edge sits in the first bit of the fixed word
  assign seen = swap ? {fall_now[lane], rise_now[lane]} : {rise_now[lane], fall_now[lane]};

  // requests to the settings
  logic set_half, half_value, loading, moving;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= IDLE;
      timer        <= '0;
      lane         <= '0;
      searching    <= 1'b0;
      delay_load_n <= '1;
      delay_move   <= '0;
      loading      <= 1'b0;
      moving       <= 1'b0;
      set_half     <= 1'b0;
      cmd_done     <= 1'b0;
      result       <= '0;
    end else begin
      cmd_done <= 1'b0;
      loading  <= 1'b0;
      moving   <= 1'b0;
      set_half <= 1'b0;
      timer    <= timer + 1'b1;

      case (state)
        IDLE: begin
          timer <= '0;
          if (cmd_valid)
            case (op)
              ALIGN_SEARCH: begin
                lane      <= '0;
                searching <= 1'b1;
                failed    <= '0;
                narrowest <= 8'(TAPS);
                state     <= SWEEP_LOAD;
              end
              ALIGN_CHECK:
                state <= CHECK_SETTLE;
              ALIGN_READ: begin
                result <= {8'b0, half[cmd_lane], lane_tap[cmd_lane] & {7{tap_filed[cmd_lane]}}};
                state  <= DONE;
              end
              ALIGN_SET_LANE: begin
                lane       <= cmd_lane;
                searching  <= 1'b0;
                target     <= cmd_tap;
                half_value <= cmd_half;
                set_half   <= 1'b1;
                state      <= GOTO_LOAD;
              end
              default: begin
                result <= 16'hFFFF;
                state  <= DONE;
              end
            endcase
        end

        // sweep the lane from tap 0 to 127
        SWEEP_LOAD: begin
          delay_load_n[lane] <= 1'b0;
          loading     <= 1'b1;
          sweep_tap   <= '0;
          run_length  <= '0;
          best_length <= '0;
          best_start  <= '0;
          best_value  <= 2'b10;
          if (timer == 1) begin
            delay_load_n <= '1;
            timer        <= '0;
            state        <= SWEEP_SETTLE;
          end
        end

        SWEEP_SETTLE:
          if (int'(timer) == SETTLE - 1) begin
            timer  <= '0;
            first  <= seen;
            stable <= 1'b1;
            state  <= SWEEP_SAMPLE;
          end

        // The run comparisons are taken during the sample window, where
        // their inputs hold, to keep them out of the scoring cycle.
        SWEEP_SAMPLE: begin
          if (seen != first) stable <= 1'b0;
          run_continues <= run_length != 0 && run_value == first;
          run_longer    <= run_length + 1'b1 > best_length;
          if (int'(timer) == SAMPLES - 2) state <= SWEEP_SCORE;
        end

        SWEEP_SCORE: begin
          if (stable && first[1] != first[0]) begin
            if (run_continues) begin
              run_length <= run_length + 1'b1;
              if (run_longer) begin
                best_length <= run_length + 1'b1;
                best_start  <= run_start;
                best_value  <= run_value;
              end
            end else begin
              run_length <= 8'd1;
              run_start  <= sweep_tap;
              run_value  <= first;
              if (best_length == 0) begin
                best_length <= 8'd1;
                best_start  <= sweep_tap;
                best_value  <= first;
              end
            end
          end else begin
            run_length <= '0;
          end
          timer <= '0;
          state <= (int'(sweep_tap) == TAPS - 1) ? SWEEP_PLACE : SWEEP_MOVE;
        end

        SWEEP_MOVE: begin
          if (timer == 0) begin
            delay_move[lane] <= 1'b1;
            moving <= 1'b1;
          end else if (timer == 2) begin
            delay_move <= '0;
          end
          if (int'(timer) == STEP_CYCLES - 1) begin
            sweep_tap <= sweep_tap + 1'b1;
            timer     <= '0;
            state     <= SWEEP_SETTLE;
          end
        end

        // the middle of the longest run, and the pairing seen there
        SWEEP_PLACE: begin
          target       <= best_start + 7'(best_length >> 1);
          half_value   <= best_value == 2'b01;
          set_half     <= 1'b1;
          failed[lane] <= best_length < 8'(MIN_EYE);
          if (best_length < narrowest) narrowest <= best_length;
          timer        <= '0;
          state        <= GOTO_LOAD;
        end

        // park the lane at its target
        GOTO_LOAD: begin
          delay_load_n[lane] <= 1'b0;
          if (timer == 0) loading <= 1'b1;
          if (timer == 1) begin
            delay_load_n <= '1;
            timer        <= '0;
            state        <= GOTO_STEP;
          end
        end

        GOTO_STEP: begin
          if (timer == 0) begin
            if (tap_now < target) begin
              delay_move[lane] <= 1'b1;
              moving <= 1'b1;
            end else if (searching && lane != 3'd6) begin
              lane  <= lane + 1'b1;
              timer <= '0;
              state <= SWEEP_LOAD;
            end else begin
              result <= searching ? {narrowest, 1'b0, failed} : 16'b0;
              state  <= DONE;
            end
          end else if (timer == 2) begin
            delay_move <= '0;
          end
          if (int'(timer) == STEP_CYCLES - 1) timer <= '0;
        end

        // checkerboard through the assembled word
        CHECK_SETTLE:
          if (int'(timer) == SETTLE - 1) begin
            timer  <= '0;
            errors <= '0;
            state  <= CHECK_RUN;
            for (int k = 0; k < 7; k++) previous[k] <= {word[2*k+1], word[2*k]};
          end

        CHECK_RUN: begin
          for (int k = 0; k < 7; k++) begin
            previous[k] <= {word[2*k+1], word[2*k]};
            if ({word[2*k+1], word[2*k]} == previous[k] ||
                word[2*k+1] == word[2*k] ||
                {word[2*k+1], word[2*k]} != {word[1], word[0]})
              errors[k] <= 1'b1;
          end
          if (int'(timer) == CHECK_SAMPLES - 1) state <= CHECK_DONE;
        end

        CHECK_DONE: begin
          result <= {9'b0, errors};
          state  <= DONE;
        end

        default: begin
          searching <= 1'b0;
          cmd_done  <= 1'b1;
          state     <= IDLE;
        end
      endcase
    end

  // settings
  logic filing;

  assign filing = state == GOTO_STEP && timer == 0 && tap_now >= target;

  always_ff @(posedge clk or posedge cfg_rst)
    if (cfg_rst) begin
      half      <= '0;
      tap_now   <= '0;
      tap_filed <= '0;
    end else begin
      if (set_half) half[lane] <= half_value;
      if (loading) tap_now <= '0;
      else if (moving && tap_now != 7'(TAPS - 1)) tap_now <= tap_now + 1'b1;
      if (filing) tap_filed[lane] <= 1'b1;
    end

  always_ff @(posedge clk)
    if (filing) lane_tap[lane] <= tap_now;

endmodule
