// Vectoring CORDIC. The input is shifted up until its larger part reaches
// bit 44, then 18 rotations drive the imaginary part to zero. Each rotation
// takes two cycles, one for the shifts and one for the adds, to keep the
// 48-bit carry chains short.
module moments_cordic (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [47:0] re,
  input  logic signed [47:0] im,
  output logic               done,
  output logic [15:0]        angle,
  output logic [47:0]        magnitude,
  output logic [5:0]         shift,
  output logic               zero
);

  localparam int STEPS = 18;
  localparam logic [19:0] HALF_TURN = 20'h80000;

  function automatic logic [19:0] step_angle(logic [4:0] i);
    case (i)
      5'd0:  step_angle = 20'd131072;
      5'd1:  step_angle = 20'd77376;
      5'd2:  step_angle = 20'd40884;
      5'd3:  step_angle = 20'd20753;
      5'd4:  step_angle = 20'd10417;
      5'd5:  step_angle = 20'd5213;
      5'd6:  step_angle = 20'd2607;
      5'd7:  step_angle = 20'd1304;
      5'd8:  step_angle = 20'd652;
      5'd9:  step_angle = 20'd326;
      5'd10: step_angle = 20'd163;
      5'd11: step_angle = 20'd81;
      5'd12: step_angle = 20'd41;
      5'd13: step_angle = 20'd20;
      5'd14: step_angle = 20'd10;
      5'd15: step_angle = 20'd5;
      5'd16: step_angle = 20'd3;
      5'd17: step_angle = 20'd1;
      default: step_angle = '0;
    endcase
  endfunction

  // bit length found per byte first, then across bytes, to keep it shallow
  function automatic logic [3:0] byte_length(logic [7:0] x);
    byte_length = '0;
    for (int i = 0; i < 8; i++)
      if (x[i]) byte_length = 4'(i + 1);
  endfunction

  function automatic logic [5:0] bit_length(logic [5:0][3:0] lengths);
    bit_length = '0;
    for (int g = 0; g < 6; g++)
      if (lengths[g] != 0) bit_length = 6'(8 * g) + 6'(lengths[g]);
  endfunction

  logic [5:0][3:0] byte_lengths;

  typedef enum logic [2:0] {IDLE, BYTES, SPAN, NORMALIZE, FOLD, SHIFT, ROTATE, FINISH} state_t;
  state_t state;

  logic signed [47:0] x, y, x_shifted, y_shifted, x_view, y_view;
  logic [47:0] span;
  logic [19:0] z;
  // The shifters and the angle table read their own copy of the step
  // index, because their fan-out put long routes into the step count.
  (* keep *) logic [4:0] shift_index;
  logic [4:0]  index;

  // magnitudes of both parts, ORed
  logic [47:0] re_abs, im_abs;
  assign re_abs = re[47] ? 48'(-re) : 48'(re);
  assign im_abs = im[47] ? 48'(-im) : 48'(im);

  always_ff @(posedge clk) begin
    case (state)
      IDLE:
        if (start) begin
          x    <= re;
          y    <= im;
          span <= re_abs | im_abs;
        end
      BYTES:
        for (int g = 0; g < 6; g++) byte_lengths[g] <= byte_length(span[8*g +: 8]);
      SPAN: begin
        shift <= 6'd45 - bit_length(byte_lengths);
        zero  <= span == '0;
      end
      NORMALIZE: begin
        x <= x <<< shift;
        y <= y <<< shift;
      end
      FOLD: begin
        if (x < 0) begin
          x <= -x;
          y <= -y;
          z <= HALF_TURN;
        end else begin
          z <= '0;
        end
        index       <= '0;
        shift_index <= '0;
      end
      SHIFT: begin
        x_shifted <= x_view >>> shift_index;
        y_shifted <= y_view >>> shift_index;
      end
      ROTATE: begin
        if (!y[47]) begin
          x <= x + y_shifted;
          y <= y - x_shifted;
          z <= z + step_angle(shift_index);
        end else begin
          x <= x - y_shifted;
          y <= y + x_shifted;
          z <= z - step_angle(shift_index);
        end
        index       <= index + 1'b1;
        shift_index <= shift_index + 1'b1;
      end
      FINISH: begin
        angle     <= 16'((z + 20'd8) >> 4);
        magnitude <= x;
      end
      default: ;
    endcase
  end

  // The shifter reads its own copies of x and y, written in the same states,
  // because x and y also feed the adders, the normalizing shift and the
  // sign fold, and that fan-out put long routes in front of the shifter.
  (* keep *)
  always_ff @(posedge clk)
    case (state)
      IDLE:
        if (start) begin
          x_view <= re;
          y_view <= im;
        end
      NORMALIZE: begin
        x_view <= x <<< shift;
        y_view <= y <<< shift;
      end
      FOLD:
        if (x < 0) begin
          x_view <= -x;
          y_view <= -y;
        end
      ROTATE:
        if (!y[47]) begin
          x_view <= x + y_shifted;
          y_view <= y - x_shifted;
        end else begin
          x_view <= x - y_shifted;
          y_view <= y + x_shifted;
        end
      default: ;
    endcase

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= IDLE;
      done  <= 1'b0;
    end else begin
      done <= state == FINISH;
      case (state)
        IDLE:      if (start) state <= BYTES;
        BYTES:     state <= SPAN;
        SPAN:      state <= NORMALIZE;
        NORMALIZE: state <= FOLD;
        FOLD:      state <= SHIFT;
        SHIFT:     state <= ROTATE;
        ROTATE:    if (index == 5'(STEPS - 1)) state <= FINISH;
                   else state <= SHIFT;
        default:   state <= IDLE;
      endcase
    end

endmodule
