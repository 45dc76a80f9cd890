// 14-bit LVDS ADC: seven DDR pairs and DCO, test patterns, three-wire SPI
`timescale 1ps/1ps
module adc_model #(
  parameter int PERIOD_PS = 10417,
  parameter bit EQUAL_TIMING = 1'b0
) (
  input  logic       sample_clk,
  output logic       dco,
  output logic [6:0] data,
  input  logic       sclk,
  input  logic       cs_n,
  inout  wire        sdio,
  input  logic       pdn
);

  // board and ADC timing, set by the testbench before the clock starts.
  // Every data edge is late by jitter_ps on average, so no delay is negative.
  int dco_delay_ps = PERIOD_PS / 4;
  int skew_ps [7];
  int jitter_ps    = 0;

  // SPI registers
  localparam logic [12:0] REG_CHIP_ID   = 13'h001;
  localparam logic [12:0] REG_TEST_MODE = 13'h00D;
  localparam logic [12:0] REG_OUTPUT    = 13'h014;
  localparam logic [7:0]  CHIP_ID       = 8'h4A;

  logic [7:0]  test_mode = 8'd0;
  logic [7:0]  output_mode = 8'd0;

  // samples: a ramp stands in for the analog input in normal mode
  logic [13:0] ramp = '0;
  logic [13:0] launched = '0;
  logic        odd_sample = 1'b0;
  logic [6:0]  first_bit, second_bit;
  event        launch;

  // DCO sits a quarter period after the launch, in the middle of the first bit
  always @(sample_clk) dco <= #(dco_delay_ps) sample_clk;

  always @(posedge sample_clk) begin
    case (test_mode)
      8'd1:    launched = 14'h2AAA;
      8'd2:    launched = odd_sample ? 14'h1555 : 14'h2AAA;
      default: launched = ramp;
    endcase
    if (pdn) launched = '0;
    ramp       = ramp + 1'b1;
    odd_sample = !odd_sample;
    for (int lane = 0; lane < 7; lane++) begin
      first_bit[lane]  = output_mode[0] ? launched[2*lane]   : launched[2*lane+1];
      second_bit[lane] = output_mode[0] ? launched[2*lane+1] : launched[2*lane];
    end
    -> launch;
  end

  // EQUAL_TIMING drives every lane at the clock edge itself, as zero skew
  // and jitter would, without a zero delay for each bit. Nothing samples the
  // lanes at that edge, so only the order within the time slot changes.
  for (genvar lane = 0; lane < 7; lane++) begin : lanes
    logic out_bit = 1'b0;
    assign data[lane] = out_bit;
    if (EQUAL_TIMING) begin : equal
      always @(launch) out_bit <= first_bit[lane];
      always @(negedge sample_clk) out_bit <= second_bit[lane];
    end else begin : skewed
      always @(launch) out_bit <= #(skew_ps[lane] + jitter_ps + jitter()) first_bit[lane];
      always @(negedge sample_clk) out_bit <= #(skew_ps[lane] + jitter_ps + jitter()) second_bit[lane];
    end
  end

  function automatic int jitter();
    if (jitter_ps == 0) return 0;
    return int'($urandom_range(2 * jitter_ps)) - jitter_ps;
  endfunction

  // SPI slave: sample SDIO on rising SCLK, drive read data after falling SCLK
  int          bit_count;
  logic [15:0] instruction;
  logic [7:0]  write_byte, read_byte;
  logic        drive = 1'b0, drive_bit = 1'b0;

  assign sdio = drive ? drive_bit : 1'bz;

  always @(negedge cs_n) begin
    bit_count = 0;
    drive     = 1'b0;
  end

  always @(posedge cs_n) drive = 1'b0;

  always @(posedge sclk) if (!cs_n) begin
    if (bit_count < 16) instruction = {instruction[14:0], sdio};
    else if (!instruction[15]) write_byte = {write_byte[6:0], sdio};
    bit_count++;
    if (bit_count == 16 && instruction[15])
      case (instruction[12:0])
        REG_CHIP_ID:   read_byte = CHIP_ID;
        REG_TEST_MODE: read_byte = test_mode;
        REG_OUTPUT:    read_byte = output_mode;
        default:       read_byte = 8'h00;
      endcase
    if (bit_count == 24 && !instruction[15])
      case (instruction[12:0])
        REG_TEST_MODE: test_mode   = write_byte;
        REG_OUTPUT:    output_mode = write_byte;
        default: ;
      endcase
  end

  always @(negedge sclk) if (!cs_n && instruction[15] && bit_count >= 16 && bit_count < 24) begin
    drive     = 1'b1;
    drive_bit = read_byte[23 - bit_count];
  end

endmodule
