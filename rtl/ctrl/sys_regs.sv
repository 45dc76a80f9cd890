// System register block at 0x0000
module sys_regs
  import rsp_pkg::*;
  import ctrl_pkg::*;
#(
  parameter logic [31:0] IDENTITY = 32'h5253_5030,
  parameter logic [31:0] VERSION  = 32'h0001_0000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        blk_req,
  input  logic        blk_write,
  input  logic [7:0]  blk_addr,
  input  logic [31:0] blk_wdata,
  output logic        blk_done,
  output logic [31:0] blk_rdata,
  output logic [1:0]  blk_status,

  input  logic [15:0] boot_count,
  input  logic [31:0] status_event,
  input  logic [15:0] supervision,
  input  logic        reply_left,
  output logic [31:0] status,
  output logic        status_ack,
  output logic        alarm_ack,
  output logic [15:0] alarm_ack_number,

  output logic        test_proc_rst,
  output logic [2:0]  test_adc_rst,
  output logic        test_eth_tx_rst,
  output logic        test_eth_rx_rst,
  output logic        reboot_req,
  output logic [3:0]  led
);

  localparam logic [7:0] REG_IDENTITY    = 8'h00;
  localparam logic [7:0] REG_VERSION     = 8'h04;
  localparam logic [7:0] REG_BOOT_COUNT  = 8'h08;
  localparam logic [7:0] REG_STATUS      = 8'h0C;
  localparam logic [7:0] REG_FAULT_COUNT = 8'h10;
  localparam logic [7:0] REG_SUPERVISION = 8'h14;
  localparam logic [7:0] REG_TEST_RESET  = 8'h18;
  localparam logic [7:0] REG_REBOOT      = 8'h1C;
  localparam logic [7:0] REG_LED         = 8'h20;
  localparam logic [7:0] REG_SCRATCH     = 8'h24;
  localparam logic [7:0] REG_ALARM_ACK   = 8'h28;

  // a reboot needs this exact word, so a stray write cannot restart the board
  localparam logic [31:0] REBOOT_KEY = 32'h5245_4254;

  localparam int PULSE_CYCLES = 64;

  logic [15:0] fault_count;
  logic [31:0] scratch;

  // test reset pulses
  // The eth bits wait in eth_armed for the write's own reply to leave,
  // because the register link runs through those domains.
  logic [5:0] test_reset, start;
  logic [1:0] eth_armed;
  logic [5:0][$clog2(PULSE_CYCLES)-1:0] pulse_count;
  logic       test_write;

  assign {test_eth_rx_rst, test_eth_tx_rst, test_adc_rst, test_proc_rst} = test_reset;

  assign test_write = blk_req && blk_write && blk_addr == REG_TEST_RESET;
  assign start[3:0] = test_write ? blk_wdata[3:0] & ~test_reset[3:0] : 4'b0;
  assign start[5:4] = reply_left ? eth_armed : 2'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      test_reset  <= '0;
      eth_armed   <= '0;
      pulse_count <= '0;
    end else begin
      if (reply_left) eth_armed <= '0;
      if (test_write) eth_armed <= (reply_left ? 2'b0 : eth_armed) | (blk_wdata[5:4] & ~test_reset[5:4]);

      for (int i = 0; i < 6; i++)
        if (start[i]) begin
          test_reset[i]  <= 1'b1;
          pulse_count[i] <= '0;
        end else if (test_reset[i]) begin
          pulse_count[i] <= pulse_count[i] + 1'b1;
          if (int'(pulse_count[i]) == PULSE_CYCLES - 1) test_reset[i] <= 1'b0;
        end
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      status      <= '0;
      status_ack  <= 1'b0;
      alarm_ack   <= 1'b0;
      alarm_ack_number <= '0;
      fault_count <= '0;
      reboot_req  <= 1'b0;
      led         <= '0;
      scratch     <= '0;
      blk_done    <= 1'b0;
      blk_status  <= RB_OK;
      blk_rdata   <= '0;
    end else begin
      status_ack <= 1'b0;
      alarm_ack  <= 1'b0;
      reboot_req <= 1'b0;
      blk_done   <= blk_req;
      blk_status <= RB_OK;
      blk_rdata  <= '0;

      // a bit set in the same cycle as its acknowledge stays set
      if (blk_req && blk_write && blk_addr == REG_STATUS) begin
        status     <= (status & ~blk_wdata) | status_event;
        status_ack <= 1'b1;
      end else begin
        status <= status | status_event;
      end

      if (status_event[ST_CLOCK_FAULT] && fault_count != 16'hFFFF)
        fault_count <= fault_count + 1'b1;

      if (blk_req && blk_write)
        case (blk_addr)
          REG_REBOOT:
            if (blk_wdata == REBOOT_KEY) reboot_req <= 1'b1;
            else blk_status <= RB_REFUSED;
          REG_LED:     led     <= blk_wdata[3:0];
          REG_SCRATCH: scratch <= blk_wdata;
          REG_ALARM_ACK: begin
            alarm_ack        <= 1'b1;
            alarm_ack_number <= blk_wdata[15:0];
          end
          default: ;
        endcase

      if (blk_req && !blk_write)
        case (blk_addr)
          REG_IDENTITY:    blk_rdata <= IDENTITY;
          REG_VERSION:     blk_rdata <= VERSION;
          REG_BOOT_COUNT:  blk_rdata <= {16'b0, boot_count};
          REG_STATUS:      blk_rdata <= status;
          REG_FAULT_COUNT: blk_rdata <= {16'b0, fault_count};
          REG_SUPERVISION: blk_rdata <= {16'b0, supervision};
          REG_TEST_RESET:  blk_rdata <= {26'b0, test_reset};
          REG_LED:         blk_rdata <= {28'b0, led};
          REG_SCRATCH:     blk_rdata <= scratch;
          default:         blk_rdata <= '0;
        endcase
    end

endmodule
