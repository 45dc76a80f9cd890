// Configuration flash controller, boot count and boot record. The host reads,
// erases and programs the SPI flash through the register block, and any erase
// or program of the factory image, the boot record sector or the jump-table
// sector is refused. At start the controller first advances the boot count,
// a tally of programmed bits with an epoch tally above it, and then reads the
// boot record and applies the field-update rules: the factory image enters a
// valid update once by marking the attempt pending and pulsing reboot_n, and
// an unconfirmed update reboots at the confirm timeout with the attempt left
// pending, so the factory image stays and marks the attempt failed. An update
// image that finds no valid update or a failed attempt reboots at once.
module flash_ctrl
  import rsp_pkg::*;
#(
  parameter int          TICKS_PER_SECOND = 48_000_000,
  parameter int          HALF_PERIOD      = 2,
  parameter int          PULSE_CYCLES     = 48,
  parameter int          COUNT_POLL_LOG2  = 19,
  parameter int          DATA_ANSWER      = 24_000,
  parameter int          PROGRAM_WAIT     = TICKS_PER_SECOND / 100,
  parameter int          ERASE_WAIT       = 5 * TICKS_PER_SECOND,
  parameter logic [23:0] RECORD_BASE      = 24'h40_0000,
  parameter logic [23:0] EPOCH_BASE       = 24'h40_1000,
  parameter logic [23:0] TALLY_BASE       = 24'h40_2000,
  parameter logic [23:0] PROTECT_LOW_END  = 24'h41_0000,
  parameter logic [23:0] JUMP_SECTOR      = 24'hFF_0000
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        factory_image,

  input  logic        blk_req,
  input  logic        blk_write,
  input  logic [7:0]  blk_addr,
  input  logic [31:0] blk_wdata,
  output logic        blk_done,
  output logic [31:0] blk_rdata,
  output logic [1:0]  blk_status,

  input  logic        reboot_req,
  input  logic        eth_tx_clk,
  input  logic        reply_sent,
  output logic        reboot_n,

  output logic [15:0] boot_count,
  output logic        boot_count_valid,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  // registers
  localparam logic [7:0] REG_STATUS  = 8'h00;
  localparam logic [7:0] REG_ADDRESS = 8'h04;
  localparam logic [7:0] REG_COMMAND = 8'h08;
  localparam logic [7:0] REG_READ    = 8'h0C;
  localparam logic [7:0] REG_DATA    = 8'h10;
  localparam logic [7:0] REG_CONFIRM = 8'h14;
  localparam logic [7:0] REG_TIMEOUT = 8'h18;
  localparam logic [7:0] REG_ELAPSED = 8'h1C;
  localparam logic [7:0] REG_COUNT   = 8'h20;

  localparam logic [31:0] CONFIRM_KEY = 32'h434F_4E46;
  localparam logic [31:0] MAGIC       = 32'h5253_5042;

  // host commands
  localparam logic [2:0] CMD_READ   = 3'd1;
  localparam logic [2:0] CMD_ERASE  = 3'd2;
  localparam logic [2:0] CMD_STATUS = 3'd3;
  localparam logic [2:0] CMD_VALID  = 3'd4;
  localparam logic [2:0] CMD_CLEAR  = 3'd5;

  // results
  localparam logic [1:0] RESULT_OK        = 2'd0;
  localparam logic [1:0] RESULT_PROTECTED = 2'd1;
  localparam logic [1:0] RESULT_BUSY      = 2'd2;
  localparam logic [1:0] RESULT_REJECTED  = 2'd3;

  // flag bits of the record, active low so that setting one needs no erase
  localparam int FLAG_VALID     = 0;
  localparam int FLAG_PENDING   = 1;
  localparam int FLAG_CONFIRMED = 2;
  localparam int FLAG_FAILED    = 3;

  // Epoch and tally areas are 512 bytes each, MSB of the lowest byte first.
  localparam int          TALLY_WORDS = 128;
  localparam logic [12:0] TALLY_BITS  = 13'(TALLY_WORDS * 32);

  typedef enum logic [3:0] {
    JOB_NONE, JOB_LOAD, JOB_READ, JOB_STATUS, JOB_ERASE, JOB_PROGRAM,
    JOB_MARK, JOB_REWRITE, JOB_SCAN, JOB_COUNT
  } job_t;

  typedef enum logic [2:0] {
    IDLE, ENABLE, FRAME, POLL, STEP, PULSE
  } state_t;

  // SPI engine
  logic        spi_start, spi_done;
  logic [7:0]  spi_opcode, spi_data;
  logic        spi_with_address, spi_with_data;
  logic [23:0] spi_address;
  logic [2:0]  spi_read_bytes;
  logic [31:0] spi_read_data;
  logic        sclk;

  flash_spi #(.HALF_PERIOD(HALF_PERIOD)) spi (
    .clk, .rst,
    .start        (spi_start),
    .opcode       (spi_opcode),
    .with_address (spi_with_address),
    .address      (spi_address),
    .with_data    (spi_with_data),
    .data         (spi_data),
    .read_bytes   (spi_read_bytes),
    .done         (spi_done),
    .read_data    (spi_read_data),
    .sclk,
    .cs_n         (flash_cs_n),
    .mosi         (flash_mosi),
    .miso         (flash_miso)
  );

  USRMCLK mclk_out (.USRMCLKI(sclk), .USRMCLKTS(1'b0));

  // reply_sent crossing
  // The toggle has no reset, because clearing it in an eth_tx reset would
  // look like a reply to the ctrl side and could start a reboot early.
  /* verilator lint_off PROCASSINIT */
  logic reply_toggle = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic reply_toggle_sync, reply_toggle_last, reply_seen_now;

  always_ff @(posedge eth_tx_clk)
    if (reply_sent) reply_toggle <= ~reply_toggle;

  cdc_sync reply_sync (.clk, .rst, .d(reply_toggle), .q(reply_toggle_sync));

  always_ff @(posedge clk or posedge rst)
    if (rst) reply_toggle_last <= 1'b0;
    else     reply_toggle_last <= reply_toggle_sync;

  assign reply_seen_now = reply_toggle_sync != reply_toggle_last;

  // state
  state_t      state;
  job_t        job;
  logic [2:0]  step;
  logic [23:0] address;
  logic [23:0] job_address;
  logic [7:0]  job_data;
  logic [31:0] read_word;
  logic [1:0]  last_result;
  logic [7:0]  flags;
  logic [7:0]  new_flags;
  logic        record_ok;
  logic        update_failed;
  logic        host_waiting;
  logic        timed_out, giving_up;
  logic        reboot_wanted, reply_seen, reboot_after_job;
  logic [$clog2(PULSE_CYCLES + 1)-1:0] pulse_count;

  // boot count
  logic        scan_tally;
  logic [6:0]  scan_word;
  logic [12:0] epoch_count, tally_count, scanned;
  logic [24:0] full_count;
  logic        count_failed;
  logic [COUNT_POLL_LOG2:0] polls;

  // The count is the position of the first erased bit, which is also the bit
  // the next boot programs. Stray zeros above it, left by a cut erase, are
  // skipped once the count reaches them, so they can only make it jump ahead.
  function automatic logic [5:0] leading_zeros(logic [31:0] word);
    logic [5:0] zeros;
    zeros = 6'd32;
    for (int i = 0; i < 32; i++)
      if (word[i]) zeros = 6'(31 - i);
    return zeros;
  endfunction

  assign scanned    = 13'({scan_word, 5'b0}) + 13'(leading_zeros(read_word));
  assign full_count = {epoch_count, 12'b0} + 25'(tally_count);
  assign boot_count = boot_count_valid ? full_count[15:0] : 16'd0;

  // next bit of each tally, as a byte address and program data
  logic [23:0] epoch_address, tally_address;
  logic [7:0]  epoch_data, tally_data;

  assign epoch_address = EPOCH_BASE + 24'(epoch_count[11:3]);
  assign tally_address = TALLY_BASE + 24'(tally_count[11:3]);
  assign epoch_data    = ~(8'h80 >> epoch_count[2:0]);
  assign tally_data    = ~(8'h80 >> tally_count[2:0]);

  logic update_valid, attempt_pending, update_confirmed, attempt_failed;
  assign update_valid     = record_ok && !flags[FLAG_VALID];
  assign attempt_pending  = record_ok && !flags[FLAG_PENDING];
  assign update_confirmed = record_ok && !flags[FLAG_CONFIRMED];
  assign attempt_failed   = record_ok && !flags[FLAG_FAILED];

  // confirm timer
  logic [15:0] timeout_seconds, elapsed_seconds;
  logic [$clog2(TICKS_PER_SECOND + 1)-1:0] tick;
  logic        timer_running, timer_expired;

  // cycles since the step left IDLE, for the DATA answer and the wait bounds
  localparam int ELAPSED_BITS = $clog2((ERASE_WAIT > DATA_ANSWER ? ERASE_WAIT : DATA_ANSWER) + 1);
  logic [ELAPSED_BITS-1:0] elapsed;
  logic        wait_over, step_is_erase;

  // frame of the current step: write steps get WREN before and a poll after
  logic        step_is_write, step_last;
  logic [7:0]  step_opcode;
  logic [23:0] step_address;
  logic        step_with_data;
  logic [7:0]  step_data;
  logic [2:0]  step_read_bytes;

  always_comb begin
    step_is_write   = 1'b0;
    step_last       = 1'b1;
    step_opcode     = 8'h03;
    step_address    = job_address;
    step_with_data  = 1'b0;
    step_data       = job_data;
    step_read_bytes = 3'd0;

    case (job)
      JOB_LOAD: begin
        step_address    = step == 0 ? RECORD_BASE : RECORD_BASE + 24'd4;
        step_read_bytes = step == 0 ? 3'd4 : 3'd1;
        step_last       = step == 1;
      end
      JOB_READ:
        step_read_bytes = 3'd4;
      JOB_STATUS: begin
        step_opcode     = 8'h05;
        step_read_bytes = 3'd1;
      end
      JOB_ERASE: begin
        step_is_write = 1'b1;
        step_opcode   = 8'hD8;
      end
      JOB_PROGRAM: begin
        step_is_write  = 1'b1;
        step_opcode    = 8'h02;
        step_with_data = 1'b1;
      end
      JOB_MARK: begin
        step_is_write  = 1'b1;
        step_opcode    = 8'h02;
        step_address   = RECORD_BASE + 24'd4;
        step_with_data = 1'b1;
        step_data      = new_flags;
      end
      JOB_SCAN: begin
        step_address    = (scan_tally ? TALLY_BASE : EPOCH_BASE) + 24'({scan_word, 2'b00});
        step_read_bytes = 3'd4;
      end
      // An epoch roll programs the epoch bit before it erases the tally, so a
      // roll cut short by a power loss leaves a higher count, never a lower one.
      JOB_COUNT: begin
        step_is_write  = 1'b1;
        step_last      = step == 2;
        step_opcode    = step == 1 ? 8'h20 : 8'h02;
        step_with_data = step != 1;
        step_data      = step == 0 ? epoch_data : tally_data;
        case (step)
          3'd0:    step_address = epoch_address;
          3'd1:    step_address = TALLY_BASE;
          default: step_address = tally_address;
        endcase
      end
      JOB_REWRITE: begin
        // erase, then the flags, then the magic last, so that an interrupted
        // rewrite always reads back as no record. Clearing stops at the erase.
        step_is_write  = 1'b1;
        step_last      = step == 5 || new_flags == 8'hFF;
        step_opcode    = step == 0 ? 8'h20 : 8'h02;
        step_with_data = step != 0;
        step_address   = step <= 1 ? RECORD_BASE + (step == 1 ? 24'd4 : 24'd0)
                                   : RECORD_BASE + 24'(step - 3'd2);
        case (step)
          3'd1:    step_data = new_flags;
          3'd2:    step_data = MAGIC[31:24];
          3'd3:    step_data = MAGIC[23:16];
          3'd4:    step_data = MAGIC[15:8];
          default: step_data = MAGIC[7:0];
        endcase
      end
      default: ;
    endcase
  end

  assign step_is_erase = step_opcode == 8'hD8 || step_opcode == 8'h20;

  // protected ranges: factory image and boot record sector, jump-table sector
  function automatic logic protected_address(logic [23:0] flash_address);
    return flash_address < PROTECT_LOW_END || flash_address >= JUMP_SECTOR;
  endfunction

  logic idle_now;
  assign idle_now = state == IDLE && job == JOB_NONE && !reboot_wanted;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state            <= IDLE;
      job              <= JOB_SCAN;
      step             <= '0;
      address          <= '0;
      job_address      <= '0;
      job_data         <= '0;
      read_word        <= '0;
      last_result      <= RESULT_OK;
      flags            <= 8'hFF;
      new_flags        <= 8'hFF;
      record_ok        <= 1'b0;
      update_failed    <= 1'b0;
      host_waiting     <= 1'b0;
      timed_out        <= 1'b0;
      giving_up        <= 1'b0;
      elapsed          <= '0;
      wait_over        <= 1'b0;
      reboot_wanted    <= 1'b0;
      reply_seen       <= 1'b0;
      reboot_after_job <= 1'b0;
      pulse_count      <= '0;
      scan_tally       <= 1'b0;
      scan_word        <= '0;
      epoch_count      <= '0;
      tally_count      <= '0;
      boot_count_valid <= 1'b0;
      count_failed     <= 1'b0;
      polls            <= '0;
      reboot_n         <= 1'b1;
      spi_start        <= 1'b0;
      spi_opcode       <= '0;
      spi_with_address <= 1'b0;
      spi_address      <= '0;
      spi_with_data    <= 1'b0;
      spi_data         <= '0;
      spi_read_bytes   <= '0;
      timeout_seconds  <= 16'd600;
      elapsed_seconds  <= '0;
      tick             <= '0;
      timer_running    <= 1'b0;
      timer_expired    <= 1'b0;
      blk_done         <= 1'b0;
      blk_rdata        <= '0;
      blk_status       <= RB_OK;
    end else begin
      spi_start     <= 1'b0;
      blk_done      <= 1'b0;
      timer_expired <= 1'b0;

      // confirm timer
      if (timer_running) begin
        tick <= tick + 1'b1;
        if (int'(tick) == TICKS_PER_SECOND - 1) begin
          tick            <= '0;
          elapsed_seconds <= elapsed_seconds + 1'b1;
          if (elapsed_seconds + 1'b1 >= timeout_seconds) begin
            timer_running <= 1'b0;
            timer_expired <= 1'b1;
          end
        end
      end

      if (state == IDLE) begin
        elapsed   <= '0;
        wait_over <= 1'b0;
      end else begin
        elapsed <= elapsed + 1'b1;
        if (step_is_erase ? int'(elapsed) == ERASE_WAIT - 1 : int'(elapsed) == PROGRAM_WAIT - 1)
          wait_over <= 1'b1;
      end

      // The data port answers after DATA_ANSWER cycles even if the program
      // goes on, so a slow program cannot reach the bus time-out. The
      // program step leaves IDLE one cycle after the write, hence the 2.
      if (host_waiting && int'(elapsed) == DATA_ANSWER - 2) begin
        host_waiting <= 1'b0;
        blk_done     <= 1'b1;
        blk_status   <= RB_OK;
      end

      // reboot requests
      if (reboot_req) begin
        reboot_wanted <= 1'b1;
        reply_seen    <= 1'b0;
      end else if (reboot_wanted && reply_seen_now) begin
        reply_seen <= 1'b1;
      end

      // register block
      if (blk_req) begin
        blk_done   <= 1'b1;
        blk_status <= RB_OK;
        blk_rdata  <= '0;

        if (!blk_write) begin
          case (blk_addr)
            REG_STATUS:  blk_rdata <= {18'd0, timed_out, attempt_failed, last_result, count_failed, timer_running,
                                       reboot_wanted, update_failed, factory_image,
                                       update_confirmed, attempt_pending, update_valid,
                                       record_ok, !idle_now};
            REG_ADDRESS: blk_rdata <= {8'd0, address};
            REG_READ:    blk_rdata <= read_word;
            REG_TIMEOUT: blk_rdata <= {16'd0, timeout_seconds};
            REG_ELAPSED: blk_rdata <= {16'd0, elapsed_seconds};
            REG_COUNT:   blk_rdata <= {boot_count_valid, 6'd0, full_count};
            default: ;
          endcase
        end else begin
          case (blk_addr)
            REG_ADDRESS:
              address <= blk_wdata[23:0];

            REG_COMMAND:
              if (!idle_now) begin
                blk_status  <= RB_REFUSED;
                last_result <= RESULT_BUSY;
              end else begin
                last_result <= RESULT_OK;
                job_address <= address;
                step        <= '0;
                case (blk_wdata[2:0])
                  CMD_READ: begin
                    timed_out <= 1'b0;
                    job       <= JOB_READ;
                  end
                  CMD_STATUS: begin
                    timed_out <= 1'b0;
                    job       <= JOB_STATUS;
                  end
                  CMD_ERASE:
                    if (protected_address(address)) begin
                      blk_status  <= RB_REFUSED;
                      last_result <= RESULT_PROTECTED;
                    end else begin
                      timed_out <= 1'b0;
                      job       <= JOB_ERASE;
                    end
                  CMD_VALID: begin
                    timed_out <= 1'b0;
                    new_flags <= ~(8'd1 << FLAG_VALID);
                    job       <= JOB_REWRITE;
                  end
                  CMD_CLEAR: begin
                    timed_out <= 1'b0;
                    new_flags <= 8'hFF;
                    job       <= JOB_REWRITE;
                  end
                  default: begin
                    blk_status  <= RB_REFUSED;
                    last_result <= RESULT_REJECTED;
                  end
                endcase
              end

            REG_DATA:
              if (!idle_now) begin
                blk_status  <= RB_REFUSED;
                last_result <= RESULT_BUSY;
              end else if (protected_address(blk_wdata[23:0])) begin
                blk_status  <= RB_REFUSED;
                last_result <= RESULT_PROTECTED;
              end else begin
                blk_done     <= 1'b0;
                host_waiting <= 1'b1;
                timed_out    <= 1'b0;
                last_result  <= RESULT_OK;
                job_address  <= blk_wdata[23:0];
                job_data     <= blk_wdata[31:24];
                step         <= '0;
                job          <= JOB_PROGRAM;
              end

            REG_CONFIRM:
              if (factory_image || blk_wdata != CONFIRM_KEY) begin
                blk_status  <= RB_REFUSED;
                last_result <= RESULT_REJECTED;
              end else if (!idle_now) begin
                blk_status  <= RB_REFUSED;
                last_result <= RESULT_BUSY;
              end else begin
                last_result   <= RESULT_OK;
                timed_out     <= 1'b0;
                timer_running <= 1'b0;
                new_flags     <= ~((8'd1 << FLAG_VALID) | (8'd1 << FLAG_CONFIRMED));
                step          <= '0;
                job           <= JOB_REWRITE;
              end

            REG_TIMEOUT:
              if (blk_wdata[15:0] == 0 || blk_wdata[31:16] != 0) begin
                blk_status  <= RB_REFUSED;
                last_result <= RESULT_REJECTED;
              end else begin
                timeout_seconds <= blk_wdata[15:0];
              end

            default: ;
          endcase
        end
      end

      // unconfirmed update runs out of time: reboot, attempt left pending
      if (timer_expired) begin
        reboot_wanted <= 1'b1;
        reply_seen    <= 1'b1;
      end

      // flash sequencer
      case (state)
        IDLE:
          if (job != JOB_NONE) begin
            spi_start        <= 1'b1;
            spi_with_address <= step_is_write ? 1'b0 : job != JOB_STATUS;
            spi_opcode       <= step_is_write ? 8'h06 : step_opcode;
            spi_address      <= step_address;
            spi_with_data    <= 1'b0;
            spi_data         <= step_data;
            spi_read_bytes   <= step_is_write ? 3'd0 : step_read_bytes;
            if (step_is_write) state <= ENABLE;
            else               state <= FRAME;
          end else if (reboot_wanted && (reply_seen || reply_seen_now)) begin
            // a factory image entering a valid update marks the attempt first
            if (factory_image && update_valid && !attempt_pending) begin
              new_flags        <= flags & ~(8'd1 << FLAG_PENDING);
              job              <= JOB_MARK;
              step             <= '0;
              reboot_after_job <= 1'b1;
            end else begin
              reboot_wanted <= 1'b0;
              reply_seen    <= 1'b0;
              reboot_n      <= 1'b0;
              pulse_count   <= '0;
              state         <= PULSE;
            end
          end

        ENABLE:
          if (spi_done) begin
            spi_start        <= 1'b1;
            spi_opcode       <= step_opcode;
            spi_with_address <= 1'b1;
            spi_with_data    <= step_with_data;
            state            <= FRAME;
          end

        FRAME:
          if (spi_done) begin
            if (step_is_write) begin
              spi_start        <= 1'b1;
              spi_opcode       <= 8'h05;
              spi_with_address <= 1'b0;
              spi_with_data    <= 1'b0;
              spi_read_bytes   <= 3'd1;
              polls            <= '0;
              state            <= POLL;
            end else begin
              if (job == JOB_LOAD && step == 0) read_word <= spi_read_data;
              else if (job == JOB_LOAD)         flags <= spi_read_data[7:0];
              else                              read_word <= spi_read_data;
              state <= STEP;
            end
          end

        // Repeat the status read until the write-in-progress bit clears. A
        // count write that never finishes is given up after its poll limit,
        // so a dead flash cannot hold back the boot record and the update
        // rules, and the count stays invalid. Every other write is given up
        // at the first read that ends after its wait bound.
        POLL:
          if (spi_done) begin
            if (!polls[COUNT_POLL_LOG2]) polls <= polls + 1'b1;
            if (!spi_read_data[0]) begin
              state <= STEP;
            end else if (job == JOB_COUNT && polls[COUNT_POLL_LOG2]) begin
              count_failed <= 1'b1;
              job          <= JOB_LOAD;
              step         <= '0;
              state        <= IDLE;
            end else if (job != JOB_COUNT && wait_over) begin
              timed_out <= 1'b1;
              giving_up <= 1'b1;
              state     <= STEP;
            end else begin
              spi_start <= 1'b1;
            end
          end

        STEP:
          if (job == JOB_SCAN) begin
            state <= IDLE;
            if (read_word == 0 && int'(scan_word) != TALLY_WORDS - 1) begin
              scan_word <= scan_word + 1'b1;
            end else begin
              scan_word  <= '0;
              scan_tally <= 1'b1;
              if (!scan_tally) begin
                epoch_count <= scanned;
              end else begin
                tally_count <= scanned;
                if (scanned != TALLY_BITS) begin
                  job  <= JOB_COUNT;
                  step <= 3'd2;
                end else if (epoch_count != TALLY_BITS) begin
                  job  <= JOB_COUNT;
                  step <= 3'd0;
                end else begin
                  // both areas full: the count stays where it is
                  boot_count_valid <= 1'b1;
                  job              <= JOB_LOAD;
                  step             <= '0;
                end
              end
            end
          end else if (!step_last && !giving_up) begin
            step  <= step + 1'b1;
            state <= IDLE;
            if (job == JOB_COUNT && step == 0) epoch_count <= epoch_count + 1'b1;
            if (job == JOB_COUNT && step == 1) tally_count <= '0;
          end else begin
            // A job given up ends here too, but leaves the record state
            // alone, and an armed reboot still pulses.
            state     <= IDLE;
            job       <= JOB_NONE;
            step      <= '0;
            giving_up <= 1'b0;

            if (host_waiting) begin
              host_waiting <= 1'b0;
              blk_done     <= 1'b1;
              blk_status   <= RB_OK;
            end

            if (!giving_up) begin
              case (job)
                JOB_LOAD: begin
                  record_ok <= read_word == MAGIC;
                  if (read_word != MAGIC) flags <= 8'hFF;
                end
                JOB_MARK, JOB_REWRITE:
                  flags <= new_flags;
                JOB_COUNT: begin
                  tally_count      <= tally_count + 1'b1;
                  boot_count_valid <= 1'b1;
                  job              <= JOB_LOAD;
                end
                default: ;
              endcase
              if (job == JOB_REWRITE) record_ok <= new_flags != 8'hFF;
            end

            if (job == JOB_MARK && reboot_after_job) begin
              reboot_after_job <= 1'b0;
              reboot_n         <= 1'b0;
              pulse_count      <= '0;
              reboot_wanted    <= 1'b0;
              reply_seen       <= 1'b0;
              state            <= PULSE;
            end
          end

        PULSE: begin
          pulse_count <= pulse_count + 1'b1;
          if (int'(pulse_count) == PULSE_CYCLES - 1) begin
            reboot_n <= 1'b1;
            state    <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase

      // start-up policy, once the record is read
      if (state == STEP && step_last && job == JOB_LOAD) begin
        if (factory_image) begin
          if (read_word == MAGIC && !flags[FLAG_VALID]) begin
            if (flags[FLAG_PENDING]) begin
              reboot_wanted <= 1'b1;
              reply_seen    <= 1'b1;
            end else begin
              update_failed <= 1'b1;
              if (flags[FLAG_CONFIRMED] && flags[FLAG_FAILED]) begin
                new_flags <= flags & ~(8'd1 << FLAG_FAILED);
                job       <= JOB_MARK;
              end
            end
          end
        end else if (read_word != MAGIC || flags[FLAG_VALID] || !flags[FLAG_FAILED]) begin
          // Every PROGRAMN from the factory image lands here, so an update
          // with nothing to try hands back at once, not at its timeout.
          reboot_wanted <= 1'b1;
          reply_seen    <= 1'b1;
        end else if (!flags[FLAG_CONFIRMED]) begin
          if (!flags[FLAG_PENDING]) begin
            new_flags <= flags | (8'd1 << FLAG_PENDING);
            job       <= JOB_REWRITE;
          end
        end else begin
          timer_running <= 1'b1;
        end
      end
    end


endmodule
