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
  parameter int WINDOW       = 8,
  parameter int STRAGGLERS   = 8,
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
  input  logic        overrun_valid,
  input  logic [15:0] overrun_radial,
  output logic        overrun_ready,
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

  // Radials whose invalid-radial request the framer lost. The crossing holds
  // the next one until the last has been taken off the record.
  logic        overrun_offer, overrun_held, overrun_take;
  logic [15:0] overrun_crossed, overrun_held_radial;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH(16), .BACK_WIDTH(1)) overrun_crossing (
    .src_clk(proc_clk), .src_rst(proc_rst),
    .src_valid(overrun_valid), .src_data(overrun_radial), .src_ready(overrun_ready),
    .src_done(), .src_abort(), .src_back(),
    .dst_clk(clk), .dst_rst(rst),
    .dst_valid(overrun_offer), .dst_data(overrun_crossed), .dst_done(overrun_take), .dst_back(1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  logic overrun_waiting;
  assign overrun_take = (overrun_offer || overrun_waiting) && !overrun_held;

  always_ff @(posedge clk or posedge rst)
    if (rst) overrun_waiting <= 1'b0;
    else     overrun_waiting <= (overrun_offer || overrun_waiting) && overrun_held;

  // eth_tx reset as seen in ctrl_clk, released on our own clock
  logic eth_tx_down;
  rst_sync eth_tx_view (.clk, .rst_in(eth_tx_rst), .rst_out(eth_tx_down));

  // Radials in flight. Radial numbers open one after the other between two
  // proc resets and mostly finish in order, so we keep the open radials as a
  // range from the oldest one, with finished flags for the next WINDOW of
  // them, because a dropped dwell's invalid radial can overtake the dwell
  // being drained. Azimuths are kept for the last WINDOW radials opened.
  logic [15:0]       first, count;
  logic [WINDOW-1:0] finished;
  logic [7:0]        range_restart;
  logic [15:0]       kept_azimuth [WINDOW];
  logic              pending, pending_alarm;
  logic [15:0]       pending_radial;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle;
  logic              draining;

  always_ff @(posedge clk)
    if (open_valid) kept_azimuth[open_data[16 +: $clog2(WINDOW)]] <= open_data[15:0];

  // A radial still open when one WINDOW places above it finishes would
  // block the range, so it moves out into a queue of stragglers, oldest
  // first. The lost ones are always the oldest, so they are kept as a count.
  localparam int HELD_BITS = $clog2(STRAGGLERS);

  logic [15:0]        held_radial [STRAGGLERS];
  logic [HELD_BITS-1:0] held_head;
  logic [HELD_BITS:0]   held_count, held_lost;

  logic held_in;

  always_ff @(posedge clk)
    if (held_in) held_radial[held_head + held_count[HELD_BITS-1:0]] <= first;

  logic held_push, flush_push, lost_push, evict, advance, straggle;

  // The sent radial is read straight from the handshake's hold register in
  // eth_tx_clk, so it is taken into a ctrl_clk register before any logic.
  // The word is held until long after the strobe, so the copy is exact.
  logic        sent_notice;
  logic [15:0] sent_notice_radial;

  always_ff @(posedge clk or posedge rst)
    if (rst) sent_notice <= 1'b0;
    else     sent_notice <= radial_sent;

  always_ff @(posedge clk)
    sent_notice_radial <= sent_radial;

  // One notice a cycle: a sent notice, one held back, then an overrun. An
  // overrun takes the radial off the record with an alarm of its own, so
  // it waits for a cycle in which no other alarm is pushed.
  logic        notice, notice_alarm, alarm_blocked, overrun_turn, in_range, fits;
  logic [15:0] notice_radial, offset;

  assign overrun_turn  = overrun_held && !sent_notice && !pending && !draining;
  assign notice_alarm  = sent_notice ? 1'b0 : pending ? pending_alarm : 1'b1;
  assign alarm_blocked = notice_alarm && (held_push || flush_push || lost_push);
  assign notice        = (sent_notice || pending || overrun_turn) && !alarm_blocked;
  assign notice_radial = sent_notice ? sent_notice_radial : pending ? pending_radial : overrun_held_radial;
  assign offset        = notice_radial - first;
  assign in_range      = notice && offset < count;
  assign fits          = offset < 16'(WINDOW);


  // Radials opened no later than the captured radial had a frame committed.
  // We keep that radial and compare it with the bottom of the range. A
  // straggler is always marked, because a radial WINDOW places above it
  // finished before it left the range.
  logic        marking, lost_valid, bottom_lost;
  logic [15:0] lost_radial;

  assign marking     = flush_valid && flush_data[16];
  assign bottom_lost = lost_valid && 16'(lost_radial - first) < 16'h8000;

  // The flush goes first, stragglers ahead of the range, lost radials wait
  // until eth_tx is out of reset, and a sent notice beyond the window moves
  // the range up to make room.

  assign draining   = flushing && settle == 0;
  assign held_push  = draining ? held_count != 0 : held_lost != 0 && !eth_tx_down;
  assign flush_push = draining && held_count == 0 && count != 0 && !finished[0];
  assign lost_push  = !draining && !held_push && bottom_lost && !eth_tx_down && count != 0 && !finished[0];
  assign evict      = !draining && in_range && !fits;
  assign advance    = count != 0 && (finished[0] || flush_push || lost_push || evict);
  assign straggle   = evict && !finished[0] && !lost_push;
  assign held_in    = straggle && held_count != STRAGGLERS[HELD_BITS:0];

  // A notice just above the window is marked in the cycle that moves the
  // range up by one. One further up waits in pending for more moves.
  logic              mark_above, wait_above, overrun_push;
  logic [WINDOW-1:0] finish_mark;
  assign mark_above   = in_range && advance && offset == 16'(WINDOW);
  assign wait_above   = in_range && !fits && !mark_above;
  assign finish_mark  = in_range && fits ? WINDOW'(1) << offset[$clog2(WINDOW)-1:0] : '0;
  assign overrun_push = notice_alarm && in_range && !wait_above;

  // One read of the azimuth table a cycle, since an overrun never meets
  // another push. While at most WINDOW radials are open, all are kept.
  logic                      azimuth_kept;
  logic [$clog2(WINDOW)-1:0] azimuth_slot;
  assign azimuth_kept = count <= 16'(WINDOW);
  assign azimuth_slot = flush_push || lost_push ? first[$clog2(WINDOW)-1:0]
                                                : notice_radial[$clog2(WINDOW)-1:0];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      first          <= '0;
      count          <= '0;
      finished       <= '0;
      range_restart  <= '0;
      pending        <= 1'b0;
      pending_alarm  <= 1'b0;
      pending_radial <= '0;
      overrun_held   <= 1'b0;
      overrun_held_radial <= '0;
      lost_valid     <= 1'b0;
      lost_radial    <= '0;
      held_head      <= '0;
      held_count     <= '0;
      held_lost      <= '0;
      list_overflow  <= 1'b0;
      flushing       <= 1'b0;
      settle         <= '0;
      alarm_push     <= 1'b0;
      alarm_reason   <= '0;
      alarm_radial   <= '0;
      alarm_azimuth  <= '0;
      alarm_restart  <= '0;
    end else begin
      alarm_push    <= 1'b0;
      list_overflow <= straggle && held_count == STRAGGLERS[HELD_BITS:0];

      // a proc reset empties the range after the settle time
      if (flush_all) begin
        flushing <= 1'b1;
        settle   <= $clog2(SETTLE_CYCLES)'(SETTLE_CYCLES - 1);
      end else if (settle != 0) begin
        settle <= settle - 1'b1;
      end

      if (draining && held_count == 0 && count == 0 && !flush_all) flushing <= 1'b0;

      if (wait_above) begin
        pending        <= 1'b1;
        pending_alarm  <= notice_alarm;
        pending_radial <= notice_radial;
      end else if (!sent_notice && !(pending && alarm_blocked)) begin
        pending <= 1'b0;
      end

      if (overrun_take) begin
        overrun_held        <= 1'b1;
        overrun_held_radial <= overrun_crossed;
      end else if (overrun_turn && !alarm_blocked) begin
        overrun_held <= 1'b0;
      end

      // lost radials, until the range has moved past them
      if (marking) begin
        lost_valid  <= 1'b1;
        lost_radial <= flush_data[15:0];
      end else if (count == 0 || !bottom_lost) begin
        lost_valid <= 1'b0;
      end

      // stragglers
      if (held_push) held_head <= held_head + 1'b1;
      held_count <= held_count - (HELD_BITS+1)'(held_push) + (HELD_BITS+1)'(held_in);
      if (marking) held_lost <= held_count - (HELD_BITS+1)'(held_push) + (HELD_BITS+1)'(held_in);
      else         held_lost <= held_lost - (HELD_BITS+1)'(held_push && held_lost != 0)
                                          + (HELD_BITS+1)'(held_in && bottom_lost);

      // alarm entries
      if (held_push) begin
        alarm_push    <= 1'b1;
        alarm_radial  <= held_radial[held_head];
        alarm_azimuth <= 16'hFFFF;
        alarm_restart <= range_restart;
        alarm_reason  <= draining ? flush_reason : REASON_DOMAIN_RESET;
      end else if (flush_push || lost_push) begin
        alarm_push    <= 1'b1;
        alarm_radial  <= first;
        alarm_azimuth <= azimuth_kept ? kept_azimuth[azimuth_slot] : 16'hFFFF;
        alarm_restart <= range_restart;
        alarm_reason  <= draining ? flush_reason : REASON_DOMAIN_RESET;
      end else if (overrun_push) begin
        alarm_push    <= 1'b1;
        alarm_radial  <= notice_radial;
        alarm_azimuth <= in_range && azimuth_kept ? kept_azimuth[azimuth_slot] : 16'hFFFF;
        alarm_restart <= range_restart;
        alarm_reason  <= REASON_OVERRUN;
      end

      // range
      finished <= ((finished | finish_mark) >> advance) | {mark_above, {WINDOW-1{1'b0}}};
      count    <= count - 16'(advance) + 16'(open_valid);
      if (advance) first <= first + 1'b1;

      if (open_valid && count == 0) begin
        first         <= open_data[31:16];
        finished      <= '0;
        range_restart <= restart_number;
      end
    end

  assign status_event = events | (16'(list_overflow) << ST_LIST_OVERFLOW);

endmodule
