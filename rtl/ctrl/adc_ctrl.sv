// ADC register block and lane-check sequencer. The host reaches the ADC SPI
// ports and the per-channel alignment engines through command registers that
// complete at once, with RB_REFUSED while the resource is busy. After a
// restart the supervisor starts the sequencer, which checks every channel on
// the checkerboard, runs a delay search and a second check on a channel that
// fails, and puts every ADC back into normal output.
module adc_ctrl
  import rsp_pkg::*;
  import ctrl_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              blk_req,
  input  logic              blk_write,
  input  logic [7:0]        blk_addr,
  // command bits 30:26, 23:21 and 14 are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]       blk_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              blk_done,
  output logic [31:0]       blk_rdata,
  output logic [1:0]        blk_status,

  input  logic              seq_start,
  input  logic              seq_cancel,
  output logic              seq_busy,
  output logic              seq_done,
  output logic              seq_ok,

  output logic [2:0]        align_valid,
  output logic [13:0]       align_cmd,
  input  logic [2:0]        align_ready,
  input  logic [2:0]        align_done,
  input  logic [2:0]        align_abort,
  input  logic [2:0][15:0]  align_result,
  output logic [2:0]        bit_swap,

  output logic              adc_sclk,
  output logic [2:0]        adc_cs_n,
  output logic              sdio_out,
  output logic              sdio_oe,
  input  logic              sdio_in,
  output logic              adc_pdn
);

  localparam logic [12:0] ADC_TEST_MODE  = 13'h00D;
  localparam logic [7:0]  PATTERN_NORMAL = 8'd0;
  localparam logic [7:0]  PATTERN_FIXED  = 8'd1;
  localparam logic [7:0]  PATTERN_CHECK  = 8'd2;

  localparam logic [7:0] REG_SPI_CMD      = 8'h00;
  localparam logic [7:0] REG_SPI_STATUS   = 8'h04;
  localparam logic [7:0] REG_ALIGN_CMD    = 8'h08;
  localparam logic [7:0] REG_ALIGN_STATUS = 8'h0C;
  localparam logic [7:0] REG_ALIGN_RESULT = 8'h10;
  localparam logic [7:0] REG_CONTROL      = 8'h14;
  localparam logic [7:0] REG_SUMMARY      = 8'h18;

  // SPI master, shared by host and sequencer
  logic        spi_start, spi_busy, spi_done, spi_read;
  logic [1:0]  spi_select;
  logic [12:0] spi_addr;
  logic [7:0]  spi_wdata, spi_rdata;

  adc_spi spi (
    .clk, .rst, .start(spi_start), .select(spi_select), .read(spi_read),
    .addr(spi_addr), .wdata(spi_wdata), .busy(spi_busy), .done(spi_done),
    .rdata(spi_rdata), .adc_sclk, .adc_cs_n, .sdio_out, .sdio_oe, .sdio_in
  );

  // alignment command port, shared likewise
  logic        align_pending, align_waiting, align_aborted;
  logic [1:0]  align_channel;
  logic [15:0] align_last;

  logic        host_spi, host_align;
  logic        seq_spi, seq_align;
  logic [1:0]  seq_channel;
  logic [7:0]  seq_pattern;
  logic [13:0] seq_cmd;

  typedef enum logic [3:0] {
    SEQ_IDLE, SEQ_CHECKERBOARD, SEQ_CHECK, SEQ_FIXED, SEQ_SEARCH,
    SEQ_CHECKERBOARD_AGAIN, SEQ_CHECK_AGAIN, SEQ_NORMAL
  } seq_state_t;

  seq_state_t  seq_state;
  logic        seq_issued;
  logic [2:0][6:0] lane_errors;
  logic [2:0]  searched;

  logic align_busy;
  assign align_busy = align_pending || align_waiting;
  assign seq_busy   = seq_state != SEQ_IDLE;

  // host commands
  logic host_write_spi, host_write_align;
  assign host_write_spi   = blk_req && blk_write && blk_addr == REG_SPI_CMD;
  assign host_write_align = blk_req && blk_write && blk_addr == REG_ALIGN_CMD;
  assign host_spi   = host_write_spi && !seq_busy && !spi_busy && blk_wdata[25:24] != 2'd3;
  assign host_align = host_write_align && !seq_busy && !align_busy && blk_wdata[25:24] != 2'd3;

  always_comb begin
    spi_start  = host_spi || seq_spi;
    spi_select = seq_busy ? seq_channel : blk_wdata[25:24];
    spi_read   = seq_busy ? 1'b0 : blk_wdata[31];
    spi_addr   = seq_busy ? ADC_TEST_MODE : blk_wdata[20:8];
    spi_wdata  = seq_busy ? seq_pattern : blk_wdata[7:0];
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      align_pending <= 1'b0;
      align_waiting <= 1'b0;
      align_aborted <= 1'b0;
      align_channel <= '0;
      align_cmd     <= '0;
      align_last    <= '0;
    end else begin
      if (host_align || seq_align) begin
        align_pending <= 1'b1;
        align_aborted <= 1'b0;
        align_channel <= seq_align ? seq_channel : blk_wdata[25:24];
        align_cmd     <= seq_align ? seq_cmd : blk_wdata[13:0];
      end else if (align_pending && align_ready[align_channel]) begin
        align_pending <= 1'b0;
        align_waiting <= 1'b1;
      end else if (align_pending && seq_cancel && seq_busy) begin
        align_pending <= 1'b0;
        align_aborted <= 1'b1;
      end

      if (align_waiting && align_done[align_channel]) begin
        align_waiting <= 1'b0;
        align_last    <= align_result[align_channel];
      end else if (align_waiting && align_abort[align_channel]) begin
        align_waiting <= 1'b0;
        align_aborted <= 1'b1;
        align_last    <= '1;
      end
    end

  always_comb begin
    align_valid = '0;
    if (align_pending) align_valid[align_channel] = 1'b1;
  end

  // sequencer
  logic step_done;
  assign step_done = seq_issued &&
                     (((seq_state == SEQ_CHECK || seq_state == SEQ_SEARCH ||
                        seq_state == SEQ_CHECK_AGAIN) && !align_busy) ||
                      (seq_state != SEQ_CHECK && seq_state != SEQ_SEARCH &&
                       seq_state != SEQ_CHECK_AGAIN && spi_done));

  always_comb begin
    seq_pattern = PATTERN_NORMAL;
    seq_cmd     = '0;
    case (seq_state)
      SEQ_CHECKERBOARD, SEQ_CHECKERBOARD_AGAIN: seq_pattern = PATTERN_CHECK;
      SEQ_FIXED:                                seq_pattern = PATTERN_FIXED;
      default:                                  seq_pattern = PATTERN_NORMAL;
    endcase
    case (seq_state)
      SEQ_SEARCH: seq_cmd = {ALIGN_SEARCH, 11'b0};
      default:    seq_cmd = {ALIGN_CHECK, 11'b0};
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      seq_state   <= SEQ_IDLE;
      seq_issued  <= 1'b0;
      seq_spi     <= 1'b0;
      seq_align   <= 1'b0;
      seq_channel <= '0;
      seq_done    <= 1'b0;
      seq_ok      <= 1'b0;
      lane_errors <= '0;
      searched    <= '0;
    end else begin
      seq_spi   <= 1'b0;
      seq_align <= 1'b0;
      seq_done  <= 1'b0;

      if (seq_state == SEQ_IDLE) begin
        seq_issued <= 1'b0;
        if (seq_start) begin
          seq_state   <= SEQ_CHECKERBOARD;
          seq_channel <= '0;
          searched    <= '0;
          lane_errors <= '0;
        end
      end else if (!seq_issued) begin
        // wait for a host access still in flight before taking over
        if (!spi_busy && !align_busy && !spi_start) begin
          seq_issued <= 1'b1;
          if (seq_state == SEQ_CHECK || seq_state == SEQ_SEARCH || seq_state == SEQ_CHECK_AGAIN)
            seq_align <= 1'b1;
          else
            seq_spi <= 1'b1;
        end
      end else if (step_done && !seq_spi && !seq_align) begin
        seq_issued <= 1'b0;
        if (seq_cancel) begin
          seq_state <= SEQ_IDLE;
        end else begin
          case (seq_state)
            SEQ_CHECKERBOARD: seq_state <= SEQ_CHECK;
            SEQ_CHECK:
              if (!align_aborted && align_last[6:0] == 0) begin
                seq_state <= SEQ_NORMAL;
              end else begin
                seq_state <= SEQ_FIXED;
              end
            SEQ_FIXED:  seq_state <= SEQ_SEARCH;
            SEQ_SEARCH: begin
              searched[seq_channel] <= 1'b1;
              seq_state <= SEQ_CHECKERBOARD_AGAIN;
            end
            SEQ_CHECKERBOARD_AGAIN: seq_state <= SEQ_CHECK_AGAIN;
            SEQ_CHECK_AGAIN: begin
              lane_errors[seq_channel] <= align_aborted ? 7'h7F : align_last[6:0];
              seq_state <= SEQ_NORMAL;
            end
            default:
              if (seq_channel == 2'd2) begin
                seq_state <= SEQ_IDLE;
                seq_done  <= 1'b1;
                seq_ok    <= lane_errors == '0;
              end else begin
                seq_channel <= seq_channel + 1'b1;
                seq_state   <= SEQ_CHECKERBOARD;
              end
          endcase
        end
      end
    end

  // registers
  logic [3:0] control;
  assign adc_pdn  = control[0];
  assign bit_swap = control[3:1];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      control    <= '0;
      blk_done   <= 1'b0;
      blk_status <= RB_OK;
      blk_rdata  <= '0;
    end else begin
      blk_done   <= blk_req;
      blk_status <= RB_OK;
      blk_rdata  <= '0;
      if (blk_req) begin
        if (blk_write) begin
          if ((blk_addr == REG_SPI_CMD && !host_spi) ||
              (blk_addr == REG_ALIGN_CMD && !host_align))
            blk_status <= RB_REFUSED;
          if (blk_addr == REG_CONTROL) control <= blk_wdata[3:0];
        end else begin
          case (blk_addr)
            REG_SPI_STATUS:   blk_rdata <= {spi_busy || seq_busy, 23'b0, spi_rdata};
            REG_ALIGN_STATUS: blk_rdata <= {align_busy || seq_busy, align_aborted, 30'b0};
            REG_ALIGN_RESULT: blk_rdata <= {16'b0, align_last};
            REG_CONTROL:      blk_rdata <= {28'b0, control};
            REG_SUMMARY:      blk_rdata <= {5'b0, searched, 1'b0, lane_errors[2], 1'b0,
                                            lane_errors[1], 1'b0, lane_errors[0]};
            default:          blk_rdata <= '0;
          endcase
        end
      end
    end

endmodule
