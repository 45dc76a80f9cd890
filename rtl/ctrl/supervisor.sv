// Clock supervision and restart. We watch the three data-clock presence
// toggles, the PLL_PROC lock and the three crossing slip flags, and on any
// failure gate proc_clk, hold the proc and ADC domains and the PLL in reset,
// and hand every radial still in flight to the alarm framer as invalid. The
// restart waits for 1 ms of all three data clocks, releases the ADC and PLL
// resets, waits for lock, runs the lane check and then lets proc_clk go.
module supervisor
  import ctrl_pkg::*;
#(
  parameter int QUIET_CYCLES = 2 * CYCLES_PER_US,
  parameter int RUN_CYCLES   = 1000 * CYCLES_PER_US,
  parameter int LOCK_CYCLES  = 1000 * CYCLES_PER_US,
  parameter int ENABLE_HOLD  = 16,
  parameter int LIST_DEPTH   = 4,
  parameter int SETTLE_CYCLES = 32
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [2:0]  adc_present_toggle,
  input  logic        proc_locked,
  input  logic [2:0]  slip,

  input  logic        test_proc_rst,
  input  logic [2:0]  test_adc_rst,

  output logic        proc_clk_en,
  output logic        proc_rst_req,
  output logic [2:0]  adc_rst_req,
  output logic        pll_proc_rst,
  output logic        fault,
  output logic [15:0] status_event,
  output logic [15:0] state_view,

  output logic        align_start,
  output logic        align_cancel,
  input  logic        align_busy,
  input  logic        align_done,
  input  logic        align_ok,

  input  logic        proc_clk,
  input  logic        proc_rst,
  input  logic        open_toggle,
  input  logic [15:0] open_radial,
  input  logic [15:0] open_azimuth,
  input  logic        mom_commit,
  input  logic [15:0] commit_radial,
  output logic [7:0]  proc_restart,

  input  logic        eth_tx_rst,
  input  logic        radial_sent,
  input  logic [15:0] sent_radial,

  output logic        alarm_push,
  output logic [15:0] alarm_radial,
  output logic [15:0] alarm_azimuth,
  output logic [7:0]  alarm_restart,
  output logic [3:0]  alarm_reason
);

  typedef enum logic [2:0] {
    WAIT_CLOCKS, WAIT_LOCK, ALIGN, ENABLE, RUN, FLUSH
  } state_t;

  // inputs into ctrl_clk
  logic [2:0] toggle_sync, toggle_last, slip_sync;
  logic       locked_sync;

  cdc_sync #(.WIDTH(7)) input_sync (
    .clk, .rst, .d({adc_present_toggle, slip, proc_locked}),
    .q({toggle_sync, slip_sync, locked_sync})
  );

  // presence: a clock is alive while its toggle moved within QUIET_CYCLES
  logic [2:0] alive;
  logic [2:0][$clog2(QUIET_CYCLES+1)-1:0] quiet;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      toggle_last <= '0;
      quiet       <= '0;
      alive       <= '0;
    end else begin
      toggle_last <= toggle_sync;
      for (int c = 0; c < 3; c++) begin
        if (toggle_sync[c] != toggle_last[c]) begin
          quiet[c] <= '0;
          alive[c] <= 1'b1;
        end else if (int'(quiet[c]) == QUIET_CYCLES - 1) begin
          alive[c] <= 1'b0;
        end else begin
          quiet[c] <= quiet[c] + 1'b1;
        end
      end
    end

  // restart sequence
  state_t state;
  logic [$clog2(RUN_CYCLES+1)-1:0] timer;
  logic       flushing, flush_all, list_overflow;
  logic [15:0] events;
  logic [3:0] flush_reason;
  logic       test_proc_last;
  logic       failure;

  assign failure = alive != 3'b111 || !locked_sync || slip_sync != 0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state        <= WAIT_CLOCKS;
      timer        <= '0;
      proc_clk_en  <= 1'b0;
      proc_rst_req <= 1'b1;
      adc_rst_req  <= '1;
      pll_proc_rst <= 1'b1;
      fault        <= 1'b0;
      align_start  <= 1'b0;
      align_cancel <= 1'b0;
      events       <= '0;
      flush_all    <= 1'b0;
      flush_reason <= REASON_CLOCK_FAULT;
      test_proc_last <= 1'b0;
    end else begin
      align_start  <= 1'b0;
      events       <= '0;
      flush_all    <= 1'b0;
      timer        <= timer + 1'b1;

      case (state)
        WAIT_CLOCKS: begin
          proc_clk_en  <= 1'b0;
          proc_rst_req <= 1'b1;
          adc_rst_req  <= '1;
          pll_proc_rst <= 1'b1;
          if (alive != 3'b111 || align_busy) timer <= '0;
          else if (int'(timer) == RUN_CYCLES - 1) begin
            timer        <= '0;
            adc_rst_req  <= '0;
            pll_proc_rst <= 1'b0;
            state        <= WAIT_LOCK;
          end
        end

        WAIT_LOCK:
          if (alive != 3'b111 || int'(timer) == LOCK_CYCLES - 1) begin
            timer <= '0;
            state <= WAIT_CLOCKS;
          end else if (locked_sync) begin
            align_start  <= 1'b1;
            align_cancel <= 1'b0;
            state        <= ALIGN;
          end

        ALIGN:
          if (alive != 3'b111 || !locked_sync) begin
            align_cancel <= 1'b1;
            timer        <= '0;
            state        <= WAIT_CLOCKS;
          end else if (align_done) begin
            events[ST_ALIGN_FAILED] <= !align_ok;
            proc_clk_en <= 1'b1;
            timer       <= '0;
            state       <= ENABLE;
          end

        ENABLE:
          if (alive != 3'b111 || !locked_sync) begin
            timer <= '0;
            state <= WAIT_CLOCKS;
          end else if (int'(timer) == ENABLE_HOLD - 1) begin
            proc_rst_req <= test_proc_rst;
            fault        <= 1'b0;
            state        <= RUN;
          end

        RUN: begin
          adc_rst_req  <= test_adc_rst;
          proc_rst_req <= test_proc_rst;
          test_proc_last <= test_proc_rst;

          // a test reset of the proc domain drops the radials in flight
          if (test_proc_rst && !test_proc_last) begin
            events[ST_DOMAIN_RESET] <= 1'b1;
            flush_all    <= 1'b1;
            flush_reason <= REASON_DOMAIN_RESET;
          end

          if (failure) begin
            proc_clk_en  <= 1'b0;
            proc_rst_req <= 1'b1;
            adc_rst_req  <= '1;
            pll_proc_rst <= 1'b1;
            fault        <= 1'b1;
            events[ST_CLOCK_FAULT]   <= 1'b1;
            events[ST_PRESENCE_LOST] <= alive != 3'b111;
            events[ST_LOCK_LOST]     <= !locked_sync;
            events[ST_SLIP_H]        <= slip_sync[0];
            events[ST_SLIP_V]        <= slip_sync[1];
            events[ST_SLIP_B]        <= slip_sync[2];
            flush_all    <= 1'b1;
            flush_reason <= REASON_CLOCK_FAULT;
            timer        <= '0;
            state        <= FLUSH;
          end
        end

        default: begin
          timer <= '0;
          if (!flushing && !flush_all) state <= WAIT_CLOCKS;
        end
      endcase

      if (state != RUN) test_proc_last <= 1'b0;
      if (align_cancel && !align_busy) align_cancel <= 1'b0;
    end

  // restart number, counted at every release of proc_rst_req but the first
  logic [7:0] restart_number;
  logic       proc_released, proc_rst_req_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      restart_number    <= '0;
      proc_released     <= 1'b0;
      proc_rst_req_last <= 1'b1;
    end else begin
      proc_rst_req_last <= proc_rst_req;
      if (proc_rst_req_last && !proc_rst_req) begin
        if (proc_released) restart_number <= restart_number + 1'b1;
        proc_released <= 1'b1;
      end
    end

  assign state_view = {restart_number, locked_sync, alive, fault, state};

  // The proc copy is sent again and again, so it is fresh a few cycles after
  // every release of proc_rst, long before a frame header can use it.
  logic       restart_valid;
  logic [7:0] restart_copy;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH(8), .BACK_WIDTH(1)) restart_crossing (
    .src_clk(clk), .src_rst(rst),
    .src_valid(1'b1), .src_data(restart_number), .src_ready(),
    .src_done(), .src_abort(), .src_back(),
    .dst_clk(proc_clk), .dst_rst(proc_rst),
    .dst_valid(restart_valid), .dst_data(restart_copy), .dst_done(1'b1), .dst_back(1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst)           proc_restart <= '0;
    else if (restart_valid) proc_restart <= restart_copy;

  // radial of the last moments frame committed, captured when eth_tx_rst
  // rises; no commit can happen once the queue's write side is in reset
  logic        tx_reset_seen, tx_reset_last, queued_valid, flush_toggle;
  logic [15:0] queued_radial;
  logic [16:0] flush_word;

  cdc_sync #(.INIT(1'b1)) tx_reset_sync (.clk(proc_clk), .rst(proc_rst), .d(eth_tx_rst), .q(tx_reset_seen));

  always_ff @(posedge proc_clk or posedge proc_rst)
    if (proc_rst) begin
      tx_reset_last <= 1'b1;
      queued_valid  <= 1'b0;
      queued_radial <= '0;
      flush_toggle  <= 1'b0;
      flush_word    <= '0;
    end else begin
      tx_reset_last <= tx_reset_seen;
      if (mom_commit) begin
        queued_valid  <= 1'b1;
        queued_radial <= commit_radial;
      end
      if (tx_reset_seen && !tx_reset_last) begin
        flush_toggle <= !flush_toggle;
        flush_word   <= {queued_valid, queued_radial};
      end
    end

  // Notices into ctrl_clk. Each word changes on the same edge as its toggle
  // and then holds for far longer than the crossing, so the word is taken
  // one cycle after the toggle is seen, when every bit has settled.
  logic        open_toggle_sync, open_toggle_last, open_valid;
  logic [31:0] open_data;
  logic        flush_toggle_sync, flush_toggle_last, flush_valid;
  logic [16:0] flush_data;

  cdc_sync #(.WIDTH(33)) open_sync (
    .clk, .rst, .d({open_toggle, open_radial, open_azimuth}), .q({open_toggle_sync, open_data})
  );

  cdc_sync #(.WIDTH(18)) flush_sync (
    .clk, .rst, .d({flush_toggle, flush_word}), .q({flush_toggle_sync, flush_data})
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      open_toggle_last  <= 1'b0;
      open_valid        <= 1'b0;
      flush_toggle_last <= 1'b0;
      flush_valid       <= 1'b0;
    end else begin
      open_toggle_last  <= open_toggle_sync;
      open_valid        <= open_toggle_sync != open_toggle_last;
      flush_toggle_last <= flush_toggle_sync;
      flush_valid       <= flush_toggle_sync != flush_toggle_last;
    end

  // eth_tx reset as seen in ctrl_clk, released on our own clock
  logic eth_tx_down;
  rst_sync eth_tx_view (.clk, .rst_in(eth_tx_rst), .rst_out(eth_tx_down));

  // in-flight list
  logic [LIST_DEPTH-1:0]        used, lost, marked;
  logic [LIST_DEPTH-1:0][15:0]  radials, azimuths;
  logic [LIST_DEPTH-1:0][7:0]   restarts;
  logic [$clog2(LIST_DEPTH)-1:0] free_slot, next_used, next_lost;
  logic                          any_free, any_used, any_lost;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle;
  logic                          draining;

  always_comb begin
    any_free  = 1'b0;
    any_used  = 1'b0;
    any_lost  = 1'b0;
    free_slot = '0;
    next_used = '0;
    next_lost = '0;
    for (int i = LIST_DEPTH - 1; i >= 0; i--) begin
      if (!used[i]) begin
        any_free  = 1'b1;
        free_slot = i[$clog2(LIST_DEPTH)-1:0];
      end
      if (used[i]) begin
        any_used  = 1'b1;
        next_used = i[$clog2(LIST_DEPTH)-1:0];
      end
      if (lost[i]) begin
        any_lost  = 1'b1;
        next_lost = i[$clog2(LIST_DEPTH)-1:0];
      end
    end
  end

  // an entry opened no later than the captured radial had a frame committed
  always_comb
    for (int i = 0; i < LIST_DEPTH; i++)
      marked[i] = flush_valid && flush_data[16] && used[i] && 16'(flush_data[15:0] - radials[i]) < 16'h8000;

  // the flush goes first; lost entries wait until eth_tx is out of reset
  logic                          push;
  logic [$clog2(LIST_DEPTH)-1:0] push_slot;

  assign draining  = flushing && settle == 0;
  assign push      = draining ? any_used : any_lost && !eth_tx_down;
  assign push_slot = draining ? next_used : next_lost;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      used          <= '0;
      lost          <= '0;
      list_overflow <= 1'b0;
      flushing      <= 1'b0;
      settle        <= '0;
      alarm_push    <= 1'b0;
      alarm_reason  <= '0;
      alarm_radial  <= '0;
      alarm_azimuth <= '0;
      alarm_restart <= '0;
    end else begin
      alarm_push    <= 1'b0;
      list_overflow <= open_valid && !any_free;

      // a proc reset empties the list after the settle time
      if (flush_all) begin
        flushing <= 1'b1;
        settle   <= $clog2(SETTLE_CYCLES)'(SETTLE_CYCLES - 1);
      end else if (settle != 0) begin
        settle <= settle - 1'b1;
      end

      lost <= lost | marked;

      if (radial_sent)
        for (int i = 0; i < LIST_DEPTH; i++)
          if (used[i] && radials[i] == sent_radial) begin
            used[i] <= 1'b0;
            lost[i] <= 1'b0;
          end

      if (draining && !any_used && !flush_all) flushing <= 1'b0;

      if (push) begin
        used[push_slot] <= 1'b0;
        lost[push_slot] <= 1'b0;
        alarm_push      <= 1'b1;
        alarm_radial    <= radials[push_slot];
        alarm_azimuth   <= azimuths[push_slot];
        alarm_restart   <= restarts[push_slot];
        alarm_reason    <= draining ? flush_reason : REASON_DOMAIN_RESET;
      end

      if (open_valid && any_free) begin
        used[free_slot] <= 1'b1;
        lost[free_slot] <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (open_valid && any_free) begin
      radials[free_slot]  <= open_data[31:16];
      azimuths[free_slot] <= open_data[15:0];
      restarts[free_slot] <= restart_number;
    end

  assign status_event = events | (16'(list_overflow) << ST_LIST_OVERFLOW);

endmodule
